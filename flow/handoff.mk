# HAND-OFF REPORTS
# Tables that go with the hand-off views: the top's pins by edge and layer, the partitions' port
# budgets beside flat timing, the clock insertion and taps at SS and FF, the scan chains with their
# shift protocol and a STIL file, the power of each level, and the worst flat setup and hold paths
# of both modes. Every input can be given on the command line (HANDOFF_PINS_DB, HANDOFF_PINS_INTENT,
# HANDOFF_<level>_NETLIST, _SPEF, _SDC, _TYP), and the libraries are those of the own checks
# (CHECK_ss_LIBERTY, CHECK_ff_LIBERTY) and the kit's TT.
HANDOFF_LEVELS = aec_lane aec_shared aec_top
HANDOFF_REPORTS ?= $(BUILD)/handoff/reports
HANDOFF_THREADS ?= 2
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_$(level)_NETLIST ?= $(BUILD)/$(level)/results/6_final.v))
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_$(level)_SPEF ?= $(BUILD)/$(level)/results/6_final.spef))
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_$(level)_SDC ?= constraints/$(level).sdc))
HANDOFF_PINS_DB ?= $(BUILD)/aec_top/results/6_final.odb
HANDOFF_PINS_INTENT ?= scripts/top/pins.tcl
HANDOFF_INSERTION_LIMIT = 595
HANDOFF_RECORDS = $(HANDOFF_REPORTS)/records

# One flat session at corner (2), with the script's own settings (3), in the functional mode unless
# mode (4) is given.
handoff_session = env FLAT_MODE=$(or $(4),func) FLAT_CORNER=$(2) FLAT_LIBERTY='$(CHECK_$(2)_LIBERTY)' \
	FLAT_TOP_NETLIST=$(HANDOFF_aec_top_NETLIST) FLAT_LANE_NETLIST=$(HANDOFF_aec_lane_NETLIST) \
	FLAT_SHARED_NETLIST=$(HANDOFF_aec_shared_NETLIST) FLAT_TOP_SPEF=$(HANDOFF_aec_top_SPEF) \
	FLAT_LANE_SPEF=$(HANDOFF_aec_lane_SPEF) FLAT_SHARED_SPEF=$(HANDOFF_aec_shared_SPEF) \
	FLAT_SDC=$(HANDOFF_aec_top_SDC) $(3) \
	sta -no_splash -threads $(HANDOFF_THREADS) -exit tools/handoff/$(1).tcl
handoff_inputs = $(foreach level,$(HANDOFF_LEVELS),--input '$(level) netlist $(HANDOFF_$(level)_NETLIST)' \
	--input '$(level) parasitics $(HANDOFF_$(level)_SPEF)')

# The sessions' logs go to HANDOFF_REPORTS/logs, through the own checks' runner.
.PHONY: handoff-reports report-pins report-budgets report-clock report-scan report-power report-flat
handoff-reports: report-pins report-budgets report-clock report-scan report-power report-flat
report-pins report-budgets report-clock report-power report-flat: CHECK_OUT = $(HANDOFF_REPORTS)

# The pin table fails on a missing database, an unplaced pin or a pin off the edge that the pin
# script gives it.
report-pins:
	@rm -f $(HANDOFF_REPORTS)/pins.rst
	$(call run_check,pins,openroad -threads 1 -python -exit tools/handoff/pins.py --db $(HANDOFF_PINS_DB) \
	  --intent $(HANDOFF_PINS_INTENT) --out $(HANDOFF_REPORTS)/pins.rst)

report-budgets:
	@rm -f $(HANDOFF_RECORDS)/budgets.tsv
	@mkdir -p $(HANDOFF_RECORDS)
	$(call run_check,budgets,$(call handoff_session,port_budgets,ss,BUDGET_LANE_SDC=$(HANDOFF_aec_lane_SDC) \
	  BUDGET_SHARED_SDC=$(HANDOFF_aec_shared_SDC) BUDGET_RECORDS=$(HANDOFF_RECORDS)/budgets.tsv))
	@python3 tools/handoff/tables.py budgets --records $(HANDOFF_RECORDS)/budgets.tsv \
	  --out $(HANDOFF_REPORTS)/budgets.rst $(handoff_inputs)

report-clock:
	@rm -f $(HANDOFF_RECORDS)/clock_ss.tsv $(HANDOFF_RECORDS)/clock_ff.tsv
	@mkdir -p $(HANDOFF_RECORDS)
	$(call run_check,clock_ss,$(call handoff_session,clock_handoff,ss,CLOCK_RECORDS=$(HANDOFF_RECORDS)/clock_ss.tsv))
	$(call run_check,clock_ff,$(call handoff_session,clock_handoff,ff,CLOCK_RECORDS=$(HANDOFF_RECORDS)/clock_ff.tsv))
	@python3 tools/handoff/tables.py clock --records $(HANDOFF_RECORDS)/clock_ss.tsv \
	  --records $(HANDOFF_RECORDS)/clock_ff.tsv --limit $(HANDOFF_INSERTION_LIMIT) \
	  --out $(HANDOFF_REPORTS)/clock.rst $(handoff_inputs)

report-scan:
	@python3 tools/handoff/scan_report.py --top aec_top --chains $(SCAN_CHAINS_aec_top) \
	  $(foreach level,aec_top aec_lane aec_shared,--netlist $(HANDOFF_$(level)_NETLIST)) \
	  --constraints $(HANDOFF_aec_top_SDC) --out $(HANDOFF_REPORTS)/scan.rst \
	  --stil $(HANDOFF_REPORTS)/scan_chains.stil

# POWER
# Leakage and idle power of each level at TT, and the average over a frame with the workload power
# that sign-off measured (POWER_SIGNOFF). The top's session reads the partitions' typical views,
# which carry no power, so it counts the top's own cells and SRAM.
POWER_LIBERTY = $(call platform_list,TC_NLDM_LIB_FILES) $(CHECK_SRAM_LIBS)
POWER_GATES_aec_lane = 2
POWER_GATES_aec_shared = 3
POWER_GATES_aec_top = 0
POWER_COPIES_aec_lane = 4
POWER_COPIES_aec_shared = 1
POWER_COPIES_aec_top = 1
# The top's idle data activity is the one that make idle-activity measures on the RTL.
POWER_DATA_ACTIVITY_aec_lane = 0
POWER_DATA_ACTIVITY_aec_shared = 0
POWER_DATA_ACTIVITY_aec_top ?= 0.0117
POWER_SIGNOFF ?= runs/signoff.csv
POWER_FRAME_CYCLES ?= 9000000
HANDOFF_aec_lane_TYP ?= $(call view,aec_lane,_typ.lib)
HANDOFF_aec_shared_TYP ?= $(call view,aec_shared,_typ.lib)
power_session = env POWER_LEVEL=$(1) POWER_GATES=$(POWER_GATES_$(1)) POWER_DATA_ACTIVITY=$(POWER_DATA_ACTIVITY_$(1)) \
	POWER_NETLIST=$(HANDOFF_$(1)_NETLIST) \
	POWER_SPEF=$(HANDOFF_$(1)_SPEF) POWER_SDC=$(HANDOFF_$(1)_SDC) POWER_RECORDS=$(HANDOFF_RECORDS)/power_$(1).tsv \
	POWER_LIBERTY='$(POWER_LIBERTY)$(if $(filter aec_top,$(1)), $(HANDOFF_aec_lane_TYP) $(HANDOFF_aec_shared_TYP))' \
	sta -no_splash -threads $(HANDOFF_THREADS) -exit tools/handoff/power.tcl

report-power:
	@rm -f $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RECORDS)/power_$(level).tsv)
	@mkdir -p $(HANDOFF_RECORDS)
	$(call run_check,power_aec_lane,$(call power_session,aec_lane))
	$(call run_check,power_aec_shared,$(call power_session,aec_shared))
	$(call run_check,power_aec_top,$(call power_session,aec_top))
	@python3 tools/handoff/tables.py power --top aec_top --signoff $(POWER_SIGNOFF) \
	  --frame-cycles $(POWER_FRAME_CYCLES) --out $(HANDOFF_REPORTS)/power.rst $(handoff_inputs) \
	  $(foreach level,$(HANDOFF_LEVELS),--records $(HANDOFF_RECORDS)/power_$(level).tsv \
	  --count $(level)=$(POWER_COPIES_$(level))) --input 'aec_lane typical view $(HANDOFF_aec_lane_TYP)' \
	  --input 'aec_shared typical view $(HANDOFF_aec_shared_TYP)'

# FLAT TIMING
# The ten worst setup paths at SS and hold paths at SS and FF in both modes, and the ten worst hold
# paths between levels, one session for each mode and corner.
flat_report_session = $(call run_check,flat_$(1)-$(2),$(call handoff_session,flat_report,$(2),\
	FLAT_RECORDS=$(HANDOFF_RECORDS)/flat_$(1)-$(2).tsv,$(1)))
FLAT_REPORT_SESSIONS = func-ss func-ff shift-ss shift-ff

report-flat:
	@rm -f $(foreach session,$(FLAT_REPORT_SESSIONS),$(HANDOFF_RECORDS)/flat_$(session).tsv)
	@mkdir -p $(HANDOFF_RECORDS)
	$(call flat_report_session,func,ss)
	$(call flat_report_session,func,ff)
	$(call flat_report_session,shift,ss)
	$(call flat_report_session,shift,ff)
	@python3 tools/handoff/tables.py flat $(foreach session,$(FLAT_REPORT_SESSIONS),\
	  --records $(HANDOFF_RECORDS)/flat_$(session).tsv) --out $(HANDOFF_REPORTS)/flat.rst $(handoff_inputs) \
	  --input 'constraints $(HANDOFF_aec_top_SDC)'

# Activity of the top's own logic in idle, from a trace of the workload run after its last frame.
.PHONY: idle-activity
idle-activity:
	GATE_OUT=$(BUILD)/clock_gates_idle bash tests/clock_gates/run.sh idle

# BAD INPUTS
# Each case under tests/cases/handoff_* runs the target that its file target names with other
# inputs (args), on a copy of one level's netlist changed by a sed script (level, damage.sed), on a
# copy of the top's database changed by an OpenROAD Python script (damage.py), or a mix. The run
# must fail with a FAIL line that matches its expect file.
HANDOFF_CASES = $(patsubst handoff_%,%,$(filter-out handoff_views_%,$(notdir $(wildcard tests/cases/handoff_*))))
handoff_netlists = $(foreach level,$(HANDOFF_LEVELS),netlist_$(level)=$(HANDOFF_$(level)_NETLIST);)
.PHONY: test-handoff-reports $(addprefix handoff-case-,$(HANDOFF_CASES))
test-handoff-reports:
	@$(MAKE) --no-print-directory -k -j1 $(addprefix handoff-case-,$(HANDOFF_CASES))
$(addprefix handoff-case-,$(HANDOFF_CASES)): handoff-case-%:
	@folder=tests/cases/handoff_$*; out=$(HANDOFF_REPORTS)/cases/$*; rm -rf $$out; mkdir -p $$out; \
	args="HANDOFF_REPORTS=$$out"; $(handoff_netlists) \
	if [ -f $$folder/damage.sed ]; then \
	  level=$$(cat $$folder/level); eval netlist=\$$netlist_$$level; \
	  sed -f $$folder/damage.sed $$netlist > $$out/$$level.v \
	    || { echo "$*: the damage failed"; exit 1; }; \
	  if cmp -s $$netlist $$out/$$level.v; then echo "$*: the damage changed nothing in $$netlist"; exit 1; fi; \
	  args="$$args HANDOFF_$${level}_NETLIST=$$out/$$level.v"; \
	fi; \
	if [ -f $$folder/damage.py ]; then \
	  openroad -threads 1 -python -exit $$folder/damage.py $(HANDOFF_PINS_DB) $$out/aec_top.odb > $$out/damage.log 2>&1 \
	    || { echo "$*: the damage failed (see $$out/damage.log)"; exit 1; }; \
	  args="$$args HANDOFF_PINS_DB=$$out/aec_top.odb"; \
	fi; \
	if [ -f $$folder/args ]; then args="$$args $$(cat $$folder/args)"; fi; \
	expected=$$(cat $$folder/expect); \
	if $(MAKE) --no-print-directory $$(cat $$folder/target) $$args > $$out/run.log 2>&1; then \
	  echo "$*: the report passed a bad input (see $$out/run.log)"; exit 1; fi; \
	if grep -qE "^FAIL $$expected" $$out/run.log; then \
	  echo "$*: failed on $$expected as it must"; grep -E "^FAIL $$expected" $$out/run.log | head -3; \
	else echo "$*: failed, but not on $$expected (see $$out/run.log)"; exit 1; fi

# VIEW LOADING
# Every view of the hand-off package is loaded once: the netlists linked in OpenSTA, the Liberty and
# LEF pins against the netlist's ports, the top's parasitics and each mode's constraints on the
# hierarchical netlist, and the GDS in KLayout with its cells and SRAMs. A session writes its records
# under VIEWS_OUT/records, and tools/handoff/views.py compares them and writes VIEWS_OUT/views.rst.
# Every view can be given on the command line (VIEW_<name>).
VIEWS ?= $(HANDOFF)
PYTHON_EXE ?= python3
VIEWS_OUT ?= $(VIEWS)/check
VIEWS_RECORDS = $(VIEWS_OUT)/records
VIEWS_SRAMS = 33
VIEWS_BLOCKS = aec_lane=4 aec_shared=1
VIEW_NETLIST ?= $(VIEWS)/aec_top/aec_top.v
VIEW_FLAT_NETLIST ?= $(VIEWS)/aec_top/aec_top_flat.v
$(foreach corner,slow fast,$(eval VIEW_aec_top_$(corner) ?= $(VIEWS)/aec_top/aec_top_$(corner).lib))
$(foreach level,$(PARTITIONS),$(foreach corner,slow typ fast,\
	$(eval VIEW_$(level)_$(corner) ?= $(VIEWS)/$(level)/$(level)_$(corner).lib)))
$(foreach level,$(HANDOFF_LEVELS),$(eval VIEW_$(level)_LEF ?= $(VIEWS)/$(level)/$(level).lef))
$(foreach level,$(HANDOFF_LEVELS),$(eval VIEW_$(level)_GDS ?= $(VIEWS)/$(level)/$(level).gds))
$(foreach level,$(PARTITIONS),$(eval VIEW_$(level)_SPEF ?= $(VIEWS)/$(level)/$(level).spef))
$(foreach corner,SS FF TT,$(eval VIEW_SPEF_$(corner) ?= $(VIEWS)/aec_top/aec_top_$(corner).spef))
$(foreach mode,func shift,$(eval VIEW_SDC_$(mode) ?= $(VIEWS)/aec_top/aec_top_$(mode).sdc))

VIEWS_LIBERTY = $(CHECK_ss_LIBERTY)
VIEW_LIBERTY_ARGS = $(foreach corner,slow fast,aec_top=$(VIEW_aec_top_$(corner))) \
	$(foreach level,$(PARTITIONS),$(foreach corner,slow typ fast,$(level)=$(VIEW_$(level)_$(corner))))
VIEW_LEF_ARGS = $(foreach level,$(HANDOFF_LEVELS),$(level)=$(VIEW_$(level)_LEF))
VIEW_GDS_ARGS = $(foreach level,$(HANDOFF_LEVELS),$(level)=$(VIEW_$(level)_GDS))
VIEW_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_CLOCKS_func = clk 889 reg_clk 4000
VIEWS_CLOCKS_shift = clk 5000 reg_clk 5000
VIEWS_CASE_func = test_mode 0 scan_en 0
VIEWS_CASE_shift = test_mode 1 scan_en 1

netlist_session = env VIEWS_KIND=$(1) VIEWS_NETLIST=$(2) VIEWS_LIBERTY='$(VIEWS_LIBERTY)' \
	VIEWS_RECORDS=$(VIEWS_RECORDS)/netlist_$(1).tsv sta -no_splash -threads $(HANDOFF_THREADS) -exit tools/handoff/load_netlist.tcl
# The top's parasitics are read one corner a session, each under the partitions' own. The modes'
# constraints are read on the bare netlist.
timing_session = env VIEWS_NETLIST=$(VIEW_NETLIST) VIEWS_LIBERTY='$(VIEWS_LIBERTY)' \
	VIEWS_RECORDS=$(VIEWS_RECORDS)/timing_$(1).tsv $(2) \
	sta -no_splash -threads $(HANDOFF_THREADS) -exit tools/handoff/load_timing.tcl
parasitics_session = $(call timing_session,$(1),VIEWS_TOP_SPEF=$(1)=$(VIEW_SPEF_$(1)) \
	VIEWS_PARTITION_SPEF='$(foreach lane,0 1 2 3,u_lane$(lane)=$(VIEW_aec_lane_SPEF)) u_shared=$(VIEW_aec_shared_SPEF)')
constraints_session = $(call timing_session,$(1),VIEWS_MODE=$(1) VIEWS_SDC=$(VIEW_SDC_$(1)) \
	VIEWS_CLOCKS='$(VIEWS_CLOCKS_$(1))' VIEWS_CASE='$(VIEWS_CASE_$(1))')

# The kit's SRAMs come as LEF and Liberty only, and the flow merges them as empty cells
# (GDS_ALLOW_EMPTY). They are counted and placed, but their layout is the memory vendor's, which the
# SoC merges, so an empty cell of these masters is listed and does not fail the GDS.
VIEWS_ABSTRACT_ONLY = fakeram*
VIEW_CHECKS = check-views-netlist check-views-flat check-views-liberty check-views-lef check-views-gds \
	check-views-SS check-views-FF check-views-TT check-views-func check-views-shift
.PHONY: check-views check-views-table $(VIEW_CHECKS)
check-views:
	@rm -rf $(VIEWS_RECORDS)
	@mkdir -p $(VIEWS_RECORDS)
	@status=0; $(MAKE) --no-print-directory -k -j1 $(VIEW_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-views-table || status=1; exit $$status

check-views-table:
	@python3 tools/handoff/views.py --records $(VIEWS_RECORDS) --srams $(VIEWS_SRAMS) \
	  $(addprefix --abstract-only ,$(VIEWS_ABSTRACT_ONLY)) \
	  $(addprefix --block ,$(VIEWS_BLOCKS)) $(addprefix --liberty ,$(VIEW_LIBERTY_ARGS)) \
	  $(addprefix --lef ,$(VIEW_LEF_ARGS)) $(addprefix --gds ,$(VIEW_GDS_ARGS)) \
	  --netlist hierarchical=$(VIEW_NETLIST) --netlist flat=$(VIEW_FLAT_NETLIST) \
	  --input 'hand-off package $(VIEWS)' --out $(VIEWS_OUT)/views.rst

$(VIEW_CHECKS): CHECK_OUT = $(VIEWS_OUT)
check-views-netlist:
	$(call run_check,views_netlist,$(call netlist_session,hierarchical,$(VIEW_NETLIST)))

check-views-flat:
	$(call run_check,views_flat,$(call netlist_session,flat,$(VIEW_FLAT_NETLIST)))

check-views-liberty:
	$(call run_check,views_liberty,env VIEWS_ABSTRACT_LIBERTY='$(VIEW_LIBERTY_ARGS)' \
	  VIEWS_RECORDS=$(VIEWS_RECORDS)/liberty.tsv sta -no_splash -exit tools/handoff/load_liberty.tcl)

check-views-lef:
	$(call run_check,views_lef,openroad -threads 1 -python -exit tools/handoff/load_lef.py --tech $(VIEW_TECH_LEF) \
	  $(addprefix --lef ,$(VIEW_LEF_ARGS)) --records $(VIEWS_RECORDS)/lef.tsv)

check-views-gds:
	$(call run_check,views_gds,$(PYTHON_EXE) tools/handoff/load_gds.py $(addprefix --gds ,$(VIEW_GDS_ARGS)) \
	  --records $(VIEWS_RECORDS)/gds.tsv)

check-views-SS check-views-FF check-views-TT: check-views-%:
	$(call run_check,views_$*,$(call parasitics_session,$*))

check-views-func check-views-shift: check-views-%:
	$(call run_check,views_$*,$(call constraints_session,$*))

# Each case under tests/cases/handoff_views_* runs the targets that its file target names on the
# package, with one view (the variable that its file view names) replaced by a copy changed by a sed
# script (damage.sed) or a KLayout script (damage.py), or with other inputs (args). The run must
# fail with a FAIL line that matches its expect file.
VIEWS_CASES = $(patsubst handoff_views_%,%,$(notdir $(wildcard tests/cases/handoff_views_*)))
.PHONY: test-handoff-views $(addprefix views-case-,$(VIEWS_CASES))
test-handoff-views:
	@$(MAKE) --no-print-directory -k -j1 $(addprefix views-case-,$(VIEWS_CASES))
$(addprefix views-case-,$(VIEWS_CASES)): views-case-%:
	@folder=tests/cases/handoff_views_$*; out=$(VIEWS_OUT)/cases/$*; rm -rf $$out; mkdir -p $$out/records; \
	args="VIEWS_OUT=$$out"; \
	if [ -f $$folder/view ]; then \
	  variable=$$(cat $$folder/view); source='$($(shell cat tests/cases/handoff_views_$*/view 2>/dev/null))'; \
	  damaged=$$out/$$(basename "$$source"); \
	  if [ -f $$folder/damage.sed ]; then sed -f $$folder/damage.sed "$$source" > $$damaged; \
	  else $(PYTHON_EXE) $$folder/damage.py "$$source" $$damaged > $$out/damage.log 2>&1; fi \
	    || { echo "$*: the damage failed"; exit 1; }; \
	  if cmp -s "$$source" $$damaged; then echo "$*: the damage changed nothing in $$source"; exit 1; fi; \
	  args="$$args $$variable=$$damaged"; \
	fi; \
	if [ -f $$folder/args ]; then args="$$args $$(cat $$folder/args)"; fi; \
	expected=$$(cat $$folder/expect); \
	if $(MAKE) --no-print-directory -k $$(cat $$folder/target) $$args > $$out/run.log 2>&1; then \
	  echo "$*: the views passed a bad input (see $$out/run.log)"; exit 1; fi; \
	if grep -qE "^FAIL $$expected" $$out/run.log; then \
	  echo "$*: failed on $$expected as it must"; grep -E "^FAIL $$expected" $$out/run.log | head -3; \
	else echo "$*: failed, but not on $$expected (see $$out/run.log)"; exit 1; fi
