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
HANDOFF_CASES = $(patsubst handoff_%,%,$(notdir $(wildcard tests/cases/handoff_*)))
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
