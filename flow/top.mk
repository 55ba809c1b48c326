TOP_BUILD = $(BUILD)/aec_top

# PARTITION VIEWS
# The top is built with the partitions as hardened blocks. Their own flow's abstracts are used once
# it has written them. Until then scripts/top/partition_views.py draws black boxes at the outlines
# of designs/aec_lane/config.mk and designs/aec_shared/config.mk, with the pins of their RTL.
partition_outline = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' designs/$(1)/config.mk))
abstract = $(wildcard $(BUILD)/$(1)/results/$(1).lef $(BUILD)/$(1)/results/$(1)_slow.lib $(BUILD)/$(1)/results/$(1)_fast.lib)
view = $(abspath $(if $(filter 3,$(words $(call abstract,$(1)))),$(BUILD)/$(1)/results/$(1)$(2),$(TOP_BUILD)/views/$(1)$(2)))

PARTITION_RTL ?= $(sort $(wildcard rtl/*.sv))
KIT_CELL_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram7_128x64.lib \
	fakeram7_256x32.lib asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib)
TOP_VIEW_FILES = $(foreach name,aec_lane aec_shared,$(foreach kind,.lef _slow.lib _fast.lib,$(call view,$(name),$(kind))))
TOP_VIEW_ARGS = LANE_LEF=$(call view,aec_lane,.lef) LANE_SLOW_LIB=$(call view,aec_lane,_slow.lib) \
	LANE_FAST_LIB=$(call view,aec_lane,_fast.lib) SHARED_LEF=$(call view,aec_shared,.lef) \
	SHARED_SLOW_LIB=$(call view,aec_shared,_slow.lib) SHARED_FAST_LIB=$(call view,aec_shared,_fast.lib)
TOP_RTL_ARG = $(if $(TOP_RTL),'TOP_RTL=$(abspath $(TOP_RTL))')
# With their abstracts the partitions bring their GDS. The black boxes have none, and neither have the
# kit's fakerams.
partition_gds = $(if $(filter 3,$(words $(call abstract,$(1)))),$(abspath $(BUILD)/$(1)/results/6_final.gds))
TOP_GDS_ARGS = 'ADDITIONAL_GDS=$(strip $(call partition_gds,aec_lane) $(call partition_gds,aec_shared))' \
	'GDS_ALLOW_EMPTY=fakeram.*$(if $(call partition_gds,aec_lane),,|aec_lane)$(if $(call partition_gds,aec_shared),,|aec_shared)'
orfs_top = $(call orfs,aec_top) $(TOP_VIEW_ARGS) $(TOP_RTL_ARG) $(TOP_GDS_ARGS)

# The views follow the partitions' outlines, not the rest of their settings. They are drawn afresh
# whenever the RTL changes, and a view replaces the old one only where it differs, so that an
# unchanged view does not send the top back through synthesis.
# The views' clock latency is the partitions' own tree target, which the top's leaf trees also meet.
PARTITION_CLOCK_LATENCY = $(shell sed -n 's/^export CLOCK_LATENCY_PS *= *//p' designs/partition_backend.mk)
$(TOP_BUILD)/stamps/views: FORCE
	@mkdir -p $(dir $@)
	@test -n '$(PARTITION_CLOCK_LATENCY)' || { echo "no CLOCK_LATENCY_PS in designs/partition_backend.mk"; exit 1; }
	@echo '$(call partition_outline,aec_lane) $(call partition_outline,aec_shared)' > $(TOP_BUILD)/stamps/outlines.new
	@cmp -s $(TOP_BUILD)/stamps/outlines.new $(TOP_BUILD)/stamps/outlines \
	  && rm $(TOP_BUILD)/stamps/outlines.new || mv $(TOP_BUILD)/stamps/outlines.new $(TOP_BUILD)/stamps/outlines
	@echo '$(PARTITION_CLOCK_LATENCY)' > $(TOP_BUILD)/stamps/clock_latency.new
	@cmp -s $(TOP_BUILD)/stamps/clock_latency.new $(TOP_BUILD)/stamps/clock_latency \
	  && rm $(TOP_BUILD)/stamps/clock_latency.new \
	  || mv $(TOP_BUILD)/stamps/clock_latency.new $(TOP_BUILD)/stamps/clock_latency
	$(call write_stamp,$@,scripts/top/partition_views.py $(PARTITION_RTL) $(TOP_BUILD)/stamps/outlines \
	  $(TOP_BUILD)/stamps/clock_latency)

$(TOP_BUILD)/views/aec_lane.lef: $(TOP_BUILD)/stamps/views
	rm -rf $(TOP_BUILD)/views.new
	python3 scripts/top/partition_views.py --out $(TOP_BUILD)/views.new \
	  --lane-size $(call partition_outline,aec_lane) --shared-size $(call partition_outline,aec_shared) \
	  --clock-latency $(PARTITION_CLOCK_LATENCY) \
	  $(addprefix --liberty ,$(KIT_CELL_LIBS)) $(PARTITION_RTL)
	@mkdir -p $(TOP_BUILD)/views
	@for view in $(TOP_BUILD)/views.new/*; do \
	  cmp -s $$view $(TOP_BUILD)/views/$$(basename $$view) || cp $$view $(TOP_BUILD)/views/; done
	rm -rf $(TOP_BUILD)/views.new

# STAGE STAMPS
$(TOP_BUILD)/stamps/synth: FORCE
	$(orfs_top) do-yosys-canonicalize
	$(call write_stamp,$@,$(TOP_BUILD)/results/1_1_yosys_canonicalize.rtlil designs/aec_top/config.mk)

$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/stamps/synth $(TOP_BUILD)/views/aec_lane.lef FORCE
	$(call write_stamp,$@,$< $(TOP_VIEW_FILES) $(TOP_BUILD)/stamps/clock_latency constraints/aec_top.sdc \
	  scripts/top/floorplan.tcl scripts/top/pins.tcl scripts/top/pdn.tcl scripts/top/pdn_post.tcl \
	  scripts/top/floorplan_post.tcl scripts/scan_swap.tcl)

$(TOP_BUILD)/stamps/global_place: $(TOP_BUILD)/stamps/floorplan FORCE
	$(call write_stamp,$@,$< scripts/top/pins.tcl scripts/top/global_place_post.tcl \
	  scripts/top/release_guides.tcl scripts/top/read_path.tcl scripts/top/scan_stitch.tcl \
	  scripts/top/place_repair.tcl scripts/top/wire_rc.tcl)

$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/stamps/global_place FORCE
	$(call write_stamp,$@,$< scripts/top/htree.tcl scripts/top/clock_common.tcl scripts/top/cts_post.tcl)

$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/stamps/cts FORCE
	@mkdir -p $(dir $@)
	@echo "$(subst $(CURDIR)/,,$(TOP_GRT_ARGS))" > $@_args
	$(call write_stamp,$@,$< $@_args scripts/top/global_route_pre.tcl scripts/top/global_route_post.tcl \
	  scripts/top/global_route_repair.tcl scripts/top/global_route_rc.tcl scripts/top/upper_layer_rc.tcl)

# STAGES
$(TOP_BUILD)/results/1_synth.odb: $(TOP_BUILD)/stamps/synth $(TOP_BUILD)/views/aec_lane.lef
	$(orfs_top) do-yosys do-1_synth

# The floorplan reads the SDC as written, not the copy that synthesis canonicalised. The database is
# read again from the netlist first, so that it takes the partitions' masters from the views of this
# run: synthesis itself reruns only on an RTL change, and a database kept from it held an earlier
# abstract of the lane (sign-off's macros check, 11 differences in the VT layers' obstructions).
$(TOP_BUILD)/results/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan $(TOP_BUILD)/results/1_synth.odb
	$(orfs_top) do-1_synth
	cp constraints/aec_top.sdc $(TOP_BUILD)/results/1_synth.sdc
	$(orfs_top) do-floorplan

$(TOP_BUILD)/results/3_3_place_gp.odb: $(TOP_BUILD)/stamps/global_place $(TOP_BUILD)/results/2_floorplan.odb
	$(orfs_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_BUILD)/results/3_place.odb: $(TOP_BUILD)/results/3_3_place_gp.odb
	$(orfs_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The clock tree step builds the H-tree, the leaf trees and their padding, and repairs timing.
$(TOP_BUILD)/results/4_cts.odb: $(TOP_BUILD)/stamps/cts $(TOP_BUILD)/results/3_place.odb
	rm -f $(TOP_BUILD)/reports/clock_taps.rpt
	$(orfs_top) do-4_1_cts do-4_cts

# The routing stages, from the global route on, run on TOP_ROUTE_CORES threads, since the top is
# routed with no partition build beside it; the stages before keep the top's pinned count. A count
# on make's command line (NUM_CORES) still overrides both.
TOP_ROUTE_CORES = 14
TOP_ROUTE_CORES_ARG = $(if $(filter command line,$(origin NUM_CORES)),,NUM_CORES=$(TOP_ROUTE_CORES))

# The global route's own settings are given here, so that its stamp, not synthesis, counts them.
# Timing-critical nets are steered to the upper layers, whose resistance is a quarter of M2's.
# The routed ECO's incremental routes take the same layer choice (global_route_pre.tcl reads it from
# GLOBAL_ROUTE_ARGS), so the ECO is given TOP_GLOBAL_ROUTE_ARG too.
TOP_GLOBAL_ROUTE_ARG = 'GLOBAL_ROUTE_ARGS=-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion \
	-verbose -resistance_aware -critical_nets_percentage 20'
TOP_GRT_ARGS = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/scripts/top/global_route_pre.tcl \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/scripts/top/global_route_post.tcl $(TOP_GLOBAL_ROUTE_ARG) \
	TOP_GRT_INCREMENTAL_ROUNDS=$(TOP_GRT_INCREMENTAL_ROUNDS) TOP_GRT_SLEW_MARGIN=10 TOP_GRT_SETUP_MARGIN=10 \
	TOP_GRT_HOLD_MARGIN=12 TOP_GRT_DESIGN_ROUNDS=4 TOP_GRT_REPAIR=$(TOP_GRT_REPAIR) MAX_REPAIR_ANTENNAS_ITER_GRT=
# The kit has no antenna diode, so the flow's antenna repair after the global route finds nothing to
# do; after a route that left overflow it dropped the routes all the same, and the next parasitics
# estimate stopped on EST-0005. It is left out here; the detailed route's own check still runs.
# Congestion rounds of each incremental global route (global_route_pre.tcl), at the top's ECO too.
TOP_GRT_INCREMENTAL_ROUNDS = 10
# The stock repair after global route stays off, since its incremental routes stopped on GRT-0183
# and a second full route of the repaired top ended with 1,438 gcells of overflow and setup at
# -390 ps. global_route_post.tcl matches the shared tap again on the global routes' parasitics, and
# global_route_repair.tcl then repairs slew, capacitance (up to TOP_GRT_DESIGN_ROUNDS rounds), setup
# and hold on them, with the clock nets' non-default rules off for its incremental routes (the known
# cause of GRT-0183).
# The repair on the global routes (global_route_repair.tcl) runs in a session of its own and writes
# 5_1_grt.odb again; a repair that stops leaves no database behind. It is off: on the rebuilt partitions
# it met setup and slew on the global routes, but its cells and routes at the strip's two mouths stalled
# the detailed route (6,366 markers after five rounds, against 143 for the same global route without it,
# runs/top_route_3.rst). It comes back on once the global route models the mouths' capacity.
TOP_GRT_REPAIR = 0
$(TOP_BUILD)/results/5_1_grt.odb: $(TOP_BUILD)/stamps/route $(TOP_BUILD)/results/4_cts.odb
	$(orfs_top) $(TOP_ROUTE_CORES_ARG) $(TOP_GRT_ARGS) do-5_1_grt
	$(if $(filter 1,$(TOP_GRT_REPAIR)),$(orfs_top) $(TOP_ROUTE_CORES_ARG) $(TOP_GRT_ARGS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/top/global_route_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
	  || { rm -f $@; exit 1; })

# Detailed routing stops after TOP_DRT_ITERATIONS rounds. On the routed partition abstracts the top
# came down to 26 markers by round 20 (1 h 30 min at 8 threads) and to 17 by round 32 (2 h 8 min), all
# of them at the strip's east end and the shared partition's south edge (reports/5_route_drc.rpt-*).
# What the router leaves is counted by sign-off's routing check.
TOP_DRT_ITERATIONS ?= 20
$(TOP_BUILD)/results/5_3_fillcell.odb: $(TOP_BUILD)/results/5_1_grt.odb
	$(orfs_top) $(TOP_ROUTE_CORES_ARG) DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_ITERATIONS) do-5_2_route do-5_3_fillcell

# ROUTED ECO
# Steps of repair on the routed top's own extraction (scripts/top/eco.tcl), each in its own session
# and each routing only the nets that it changed. A design step trims the H-tree's taps, mends the
# SRAM's clock branch and stray clock sinks, and repairs slew and capacitance on the extraction; a
# timing step repairs setup by sizing and then hold, on the step before's extraction; an all step
# repairs slew and capacitance again on that extraction and then timing, in one session. Slew and
# capacitance margins are in percent of the limit, setup and hold margins in ps, and the stray sink
# threshold is a clock pin's slew at SS. The design step trims every tap that arrives more than
# ECO_TAP_SPREAD_PS ahead of the latest,
# which leaves 4 ps of the plan's 20 for the reroute. Each step's stamp holds its own repair and the
# arguments, so a step added at the end reruns only itself.
TOP_ECO_STEPS = design all keep balance mend
# The ECO's incremental routes were once run without the first route's layer choice, which was given
# to the global route stage alone: a net that the design step's repair added between the east
# channel and the strip was routed on M2 to M4 over 257 um, for 153 um between its pins, and took
# 203.7 ps of wire (runs/top_route_4.rst).
TOP_ECO_ARGS = ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=12 ECO_CLOCK_SINK_SLEW_PS=60 \
	ECO_TAP_SPREAD_PS=16 ECO_DRT_ITERATIONS=20 \
	TOP_GRT_INCREMENTAL_ROUNDS=$(TOP_GRT_INCREMENTAL_ROUNDS) $(TOP_GLOBAL_ROUTE_ARG)
TOP_ECO_SCRIPTS = scripts/top/eco.tcl scripts/extract.tcl scripts/top/clock_common.tcl \
	scripts/top/global_route_pre.tcl scripts/partition_reports.tcl scripts/top/wire_rc.tcl
# Steps "keep", "balance" and "mend" run scripts of their own, which their stamps count too; the other
# steps' stamps count the same files as before they were added.
top_eco_script = $(if $(filter keep balance mend,$(1)),scripts/top/eco_$(1).tcl,scripts/top/eco.tcl)
# A keep step's hold repair is the hold mend of scripts/top/eco_keep.tcl: every endpoint under 12 ps
# at either corner, the ECO's hold margin, gets BUFx2 cells on its own pin up to that margin, at
# 10 ps of hold and 55 ps of setup a cell, the partitions' figures (designs/partition_eco.mk). Its
# arguments join the keep step's alone, so the other steps' stamps stay as they were.
TOP_ECO_KEEP_ARGS = ECO_HOLD_MEND_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_MEND_BELOW=12 ECO_HOLD_MEND_MARGIN=12 \
	ECO_HOLD_MEND_GAIN_PS=10 ECO_HOLD_MEND_SETUP_PS=55
# The balance step takes the keep step's hold mend and three clock figures from flat timing on the
# keep step's build (runs/top_balance.rst). The east leaf's registers must arrive at SS no earlier
# than 478 ps, where the rest of that leaf begins, before the trees are shifted. Each leaf tree's
# registers then arrive at 528 ps on the mean, the partitions' registers' mean (lanes 520.8 to 529.9
# ps, shared 541.9 ps). The core inputs' capture registers with under 24 ps of setup arrive 24 ps
# later again, which keeps the latest of them within 100 ps of the earliest clock pin flat, a lane
# SRAM at 473.8 ps.
TOP_ECO_BALANCE_ARGS = $(TOP_ECO_KEEP_ARGS) ECO_CLOCK_FLOOR_PS=478 ECO_CLOCK_FLOOR_AIM_PS=4 \
	ECO_LEAF_TARGET_PS=528 ECO_INPUT_CLOCK_SHIFT_PS=24
# The mend step reads the constraints afresh after the balance step and mends with the keep step's
# figures. Its ceiling keeps every top register within 100 ps of the earliest clock pin flat (a lane
# SRAM at 473.8 ps) with 12 ps left for the final extraction.
TOP_ECO_MEND_ARGS = $(TOP_ECO_KEEP_ARGS) ECO_CLOCK_CEILING_PS=562
top_eco_step_args = $(TOP_ECO_ARGS)$(if $(filter keep,$(1)), $(TOP_ECO_KEEP_ARGS))$(if $(filter balance,$(1)), $(TOP_ECO_BALANCE_ARGS))$(if $(filter mend,$(1)), $(TOP_ECO_MEND_ARGS))
top_eco_step_scripts = $(TOP_ECO_SCRIPTS) $(filter scripts/top/eco_keep.tcl scripts/top/eco_balance.tcl scripts/top/eco_mend.tcl,$(call top_eco_script,$(1)))
top_eco_input = $(if $(filter 1,$(1)),5_3_fillcell,5_4_eco_$(shell expr $(1) - 1))
TOP_ECO_LAST = 5_4_eco_$(words $(TOP_ECO_STEPS))

define top_eco_step
$$(TOP_BUILD)/stamps/eco_$(1): $$(TOP_BUILD)/results/$(call top_eco_input,$(1)).odb FORCE
	@mkdir -p $$(dir $$@)
	@echo "ECO_REPAIR=$(word $(1),$(TOP_ECO_STEPS)) $$(call top_eco_step_args,$(word $(1),$(TOP_ECO_STEPS)))" > $$@_args
	$$(call write_stamp,$$@,$$< $$@_args $$(call top_eco_step_scripts,$(word $(1),$(TOP_ECO_STEPS))))

$$(TOP_BUILD)/results/5_4_eco_$(1).odb: $$(TOP_BUILD)/stamps/eco_$(1)
	$$(orfs_top) $$(TOP_ROUTE_CORES_ARG) $$(call top_eco_step_args,$(word $(1),$(TOP_ECO_STEPS))) ECO_INPUT=$(call top_eco_input,$(1)) ECO_OUTPUT=5_4_eco_$(1) \
	  ECO_REPAIR=$(word $(1),$(TOP_ECO_STEPS)) run RUN_SCRIPT=$$(CURDIR)/$(call top_eco_script,$(word $(1),$(TOP_ECO_STEPS))) \
	  RUN_LOG_NAME_STEM=5_4_eco_$(1)
endef
$(foreach step,$(shell seq $(words $(TOP_ECO_STEPS))),$(eval $(call top_eco_step,$(step))))

# TOP ECO BAD INPUTS
# Each case under tests/cases/top_eco_* runs a top ECO step with its args on the top's database that
# its file input names (a stem under the top's results) and must stop with the message in its expect
# file. It writes into a folder of its own, so the top's results are left alone.
TOP_ECO_CASES = $(notdir $(wildcard tests/cases/top_eco_*))
.PHONY: test-top-eco $(addprefix top-eco-case-,$(TOP_ECO_CASES))
test-top-eco: $(addprefix top-eco-case-,$(TOP_ECO_CASES))
$(addprefix top-eco-case-,$(TOP_ECO_CASES)): top-eco-case-%:
	rm -rf $(BUILD)/top_eco_cases/$*
	mkdir -p $(BUILD)/top_eco_cases/$*/results
	input=$$(cat tests/cases/$*/input); test -f $(TOP_BUILD)/results/$$input.odb \
	  || { echo "$*: missing input $(TOP_BUILD)/results/$$input.odb"; exit 1; }; \
	ln -s $(abspath $(TOP_BUILD))/results/$$input.odb $(BUILD)/top_eco_cases/$*/results/
	if $(orfs_top) $(TOP_ECO_ARGS) $(TOP_ECO_KEEP_ARGS) ECO_INPUT=$$(cat tests/cases/$*/input) ECO_OUTPUT=eco_case \
	    run RUN_LOG_NAME_STEM=eco RESULTS_DIR=$(abspath $(BUILD))/top_eco_cases/$*/results \
	    LOG_DIR=$(abspath $(BUILD))/top_eco_cases/$* REPORTS_DIR=$(abspath $(BUILD))/top_eco_cases/$* \
	    OBJECTS_DIR=$(abspath $(BUILD))/top_eco_cases/$* $$(cat tests/cases/$*/args) > /dev/null 2>&1; then \
	  echo "$*: the ECO passed a bad input"; exit 1; fi
	if grep -qF "$$(cat tests/cases/$*/expect)" $(BUILD)/top_eco_cases/$*/eco.log; then \
	  echo "$*: failed as it must"; \
	else echo "$*: failed, but not as expected (see $(BUILD)/top_eco_cases/$*/eco.log)"; exit 1; fi

$(TOP_BUILD)/results/5_route.odb: $(TOP_BUILD)/results/$(TOP_ECO_LAST).odb
	cp $< $@
	$(orfs_top) $(TOP_ROUTE_CORES_ARG) do-5_route.sdc

$(TOP_BUILD)/results/6_final.odb: $(TOP_BUILD)/results/5_route.odb
	$(orfs_top) $(TOP_ROUTE_CORES_ARG) do-finish do-gds

# TOP TARGETS
.PHONY: views-aec_top synth-aec_top floorplan-aec_top global-place-aec_top place-aec_top cts-aec_top \
  global-route-aec_top route-aec_top eco-aec_top final-aec_top
views-aec_top: $(TOP_BUILD)/views/aec_lane.lef
synth-aec_top: $(TOP_BUILD)/results/1_synth.odb
floorplan-aec_top: $(TOP_BUILD)/results/2_floorplan.odb
global-place-aec_top: $(TOP_BUILD)/results/3_3_place_gp.odb
place-aec_top: $(TOP_BUILD)/results/3_place.odb
cts-aec_top: $(TOP_BUILD)/results/4_cts.odb
global-route-aec_top: $(TOP_BUILD)/results/5_1_grt.odb
route-aec_top: $(TOP_BUILD)/results/5_3_fillcell.odb
eco-aec_top: $(TOP_BUILD)/results/5_route.odb
final-aec_top: $(TOP_BUILD)/results/6_final.odb

# PLACED TIMING
.PHONY: timing-aec_top
timing-aec_top: $(TOP_BUILD)/results/3_place.odb
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/scripts/top/placed_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

# STAGE TIMING
# Slack, the worst endpoints and paths of a later stage's database, propagated clocks (TIMING_STAGE,
# 4_cts unless given).
TIMING_STAGE ?= 4_cts
.PHONY: stage-timing-aec_top
stage-timing-aec_top:
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/scripts/top/stage_timing.tcl RUN_LOG_NAME_STEM=$(TIMING_STAGE)_timing \
	  TIMING_STAGE=$(TIMING_STAGE)

# FLOORPLAN CHECK
# Each level's placed database against its floorplan and scan targets. FLOORPLAN_STAGE picks the
# database, 3_place (detailed placement) unless given. Before detailed placement the cells are not
# legal, so they are not held to the macro halos.
FLOORPLAN_STAGE ?= 3_place
FLOORPLAN_UNLEGALISED = $(if $(filter 3_1_% 3_2_% 3_3_% 3_4_%,$(FLOORPLAN_STAGE)),--global-placement)
LEVELS = aec_lane aec_shared aec_top
.PHONY: $(addprefix check-floorplan-,$(LEVELS)) test-floorplan-check
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%:
	openroad -python -exit scripts/check_floorplan.py --level $* \
	  --db $(BUILD)/$*/results/$(FLOORPLAN_STAGE).odb --config designs/$*/config.mk $(FLOORPLAN_UNLEGALISED)

# Each case under tests/cases/floorplan_* damages a copy of a placed database (damage.tcl), gives other
# settings (config.mk), names another database (db) or adds arguments (args). The database and settings
# are the top's unless the case names a level (level). The check must fail on the item named in its
# expect file.
FLOORPLAN_CASES = $(notdir $(wildcard tests/cases/floorplan_*))
floorplan_case_level = $(or $(if $(wildcard tests/cases/$(1)/level),$(shell cat tests/cases/$(1)/level)),aec_top)
test-floorplan-check: $(addprefix floorplan-case-,$(FLOORPLAN_CASES))
$(foreach case,$(FLOORPLAN_CASES),$(eval floorplan-case-$(case): \
  $(BUILD)/$(call floorplan_case_level,$(case))/results/$(FLOORPLAN_STAGE).odb))
floorplan-case-%:
	@mkdir -p $(TOP_BUILD)/floorplan_cases
	@case=tests/cases/$*; out=$(TOP_BUILD)/floorplan_cases/$*; level=$(call floorplan_case_level,$*); \
	db=$(BUILD)/$$level/results/$(FLOORPLAN_STAGE).odb; config=designs/$$level/config.mk; arguments=; \
	if [ -f $$case/damage.tcl ]; then \
	  CASE_IN=$$db CASE_OUT=$$out.odb openroad -no_init -exit $$case/damage.tcl > $$out.damage.log 2>&1 \
	    || { echo "$*: damage script failed (see $$out.damage.log)"; exit 1; }; \
	  db=$$out.odb; fi; \
	if [ -f $$case/db ]; then db=$$(cat $$case/db); fi; \
	if [ -f $$case/config.mk ]; then config=$$case/config.mk; fi; \
	if [ -f $$case/args ]; then arguments=$$(cat $$case/args); fi; \
	expected=$$(cat $$case/expect); \
	if openroad -python -exit scripts/check_floorplan.py --level $$level --db $$db --config $$config $$arguments \
	    > $$out.log 2>&1; then echo "$*: the floorplan check passed a bad input"; exit 1; fi; \
	if grep -q "^FAIL $$expected:" $$out.log; then echo "$*: failed on $$expected as it must"; \
	else echo "$*: failed, but not on $$expected (see $$out.log)"; exit 1; fi

# SRAM PIN ACCESS
.PHONY: pin-access-aec_top
pin-access-aec_top: $(TOP_BUILD)/results/3_place.odb
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/scripts/top/pin_access.tcl RUN_LOG_NAME_STEM=3_place_pin_access

# CLOCK REPORT
# Tap arrivals and the leaf trees' latency on the routed database with its extracted parasitics.
.PHONY: clock-report-aec_top
clock-report-aec_top: $(TOP_BUILD)/results/6_final.odb
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/scripts/top/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report

# TOP IR
# Static drop of the top's mesh with every partition loaded by its own sign-off run's power. The run
# fails when a partition has no figure.
LANE_POWER_REPORT ?= $(BUILD)/signoff/aec_lane/report.json
SHARED_POWER_REPORT ?= $(BUILD)/signoff/aec_shared/report.json
.PHONY: ir-aec_top test-ir-check
ir-aec_top: $(TOP_BUILD)/results/6_final.odb
	$(orfs_top) run RUN_SCRIPT=$(CURDIR)/scripts/top/ir_drop.tcl RUN_LOG_NAME_STEM=6_ir \
	  LANE_POWER_REPORT=$(abspath $(LANE_POWER_REPORT)) SHARED_POWER_REPORT=$(abspath $(SHARED_POWER_REPORT))

# The lane's report in tests/cases/ir_unloaded_partition has no power figure, so the run must fail
# on the load.
test-ir-check: $(TOP_BUILD)/results/6_final.odb
	@if $(MAKE) --no-print-directory ir-aec_top LANE_POWER_REPORT=tests/cases/ir_unloaded_partition/report.json \
	    > $(TOP_BUILD)/logs/6_ir_case.log 2>&1; then echo "ir_unloaded_partition: the IR run passed a bad input"; exit 1; fi
	@if grep -q "^FAIL load:" $(TOP_BUILD)/logs/6_ir_case.log; then echo "ir_unloaded_partition: failed on load as it must"; \
	else echo "ir_unloaded_partition: failed, but not on load (see $(TOP_BUILD)/logs/6_ir_case.log)"; exit 1; fi

# IR STACK
# Each rail's drop across the levels against the specification's 3% of the nominal supply: the top's
# drop at every partition copy's supply pins, from the last top IR run's log and voltage files, plus
# the worst drop of that partition's own sign-off run from its pins. The top's own rows count with
# the top's drop alone. The target reads the outputs of ir-aec_top and does not run it, since that
# run stops make when the top misses its own 2%. A partition report that was not run on the
# partition's database fails the stack.
TOP_IR_LOG ?= $(TOP_BUILD)/logs/6_ir.log
TOP_IR_REPORTS ?= $(TOP_BUILD)/reports
LANE_LAYOUT ?= $(BUILD)/aec_lane/results/6_final.odb
SHARED_LAYOUT ?= $(BUILD)/aec_shared/results/6_final.odb
IR_STACK_LIMITS = --supply 0.7 --limit-pct 3
.PHONY: ir-stack test-ir-stack
ir-stack:
	python3 scripts/top/ir_stack.py $(IR_STACK_LIMITS) --log $(TOP_IR_LOG) \
	  --voltage VDD=$(TOP_IR_REPORTS)/ir_VDD.voltage.csv --voltage VSS=$(TOP_IR_REPORTS)/ir_VSS.voltage.csv \
	  --partition aec_lane=$(LANE_POWER_REPORT) --partition aec_shared=$(SHARED_POWER_REPORT) \
	  --layout aec_lane=$(LANE_LAYOUT) --layout aec_shared=$(SHARED_LAYOUT) --report $(TOP_IR_REPORTS)/ir_stack.rpt

# tests/cases/ir_stack holds a small set of inputs that passes. Each tests/cases/ir_stack_* case
# replaces some of them and names in its expect file the item that the stack must fail on.
IR_STACK_FILES = 6_ir.log ir_VDD.voltage.csv ir_VSS.voltage.csv aec_lane.json aec_shared.json
IR_STACK_CASES = $(notdir $(wildcard tests/cases/ir_stack_*))
ir_stack_case = python3 scripts/top/ir_stack.py $(IR_STACK_LIMITS) --log $(1)/6_ir.log \
	--voltage VDD=$(1)/ir_VDD.voltage.csv --voltage VSS=$(1)/ir_VSS.voltage.csv \
	--partition aec_lane=$(1)/aec_lane.json --partition aec_shared=$(1)/aec_shared.json
test-ir-stack:
	@mkdir -p $(TOP_BUILD)/ir_stack_cases
	@if ! $(call ir_stack_case,tests/cases/ir_stack) > $(TOP_BUILD)/ir_stack_cases/ir_stack.log 2>&1; then \
	  echo "ir_stack: the good inputs failed (see $(TOP_BUILD)/ir_stack_cases/ir_stack.log)"; exit 1; fi
	@echo "ir_stack: passed as it must"
	@for case in $(IR_STACK_CASES); do \
	  inputs=$(TOP_BUILD)/ir_stack_cases/$$case; rm -rf $$inputs; mkdir -p $$inputs; \
	  cp $(addprefix tests/cases/ir_stack/,$(IR_STACK_FILES)) $$inputs/; \
	  for file in $(IR_STACK_FILES); do \
	    if [ -f tests/cases/$$case/$$file ]; then cp tests/cases/$$case/$$file $$inputs/; fi; done; \
	  if [ -f tests/cases/$$case/absent ]; then (cd $$inputs && rm -f $$(cat $(CURDIR)/tests/cases/$$case/absent)); fi; \
	  expected=$$(cat tests/cases/$$case/expect); \
	  if $(call ir_stack_case,$$inputs) > $$inputs.log 2>&1; then \
	    echo "$$case: the stack passed a bad input"; exit 1; fi; \
	  if grep -q "^FAIL $$expected:" $$inputs.log; then echo "$$case: failed on $$expected as it must"; \
	  else echo "$$case: failed, but not on $$expected (see $$inputs.log)"; exit 1; fi; \
	done

# LAYOUT PICTURE
.PHONY: image-aec_top
image-aec_top: $(TOP_BUILD)/results/3_place.odb
	QT_QPA_PLATFORM=offscreen $(orfs_top) run RUN_SCRIPT=$(CURDIR)/scripts/top/layout_image.tcl \
	  RUN_LOG_NAME_STEM=3_place_image IMAGE_STAGE=3_place IMAGE_FILE=$(abspath $(TOP_BUILD))/reports/3_place.png

.PHONY: routed-image-aec_top
routed-image-aec_top: $(TOP_BUILD)/results/6_final.odb
	QT_QPA_PLATFORM=offscreen $(orfs_top) run RUN_SCRIPT=$(CURDIR)/scripts/top/layout_image.tcl \
	  RUN_LOG_NAME_STEM=6_final_image IMAGE_STAGE=6_final IMAGE_FILE=$(CURDIR)/runs/aec_top_routed.png

# SIGN-OFF FEED POINTS
# signoff/aec_top.power.toml is committed and drawn from the floorplan. The check target fails when
# the floorplan's straps no longer match it.
.PHONY: power-sources-aec_top check-power-sources-aec_top
power-sources-aec_top: $(TOP_BUILD)/results/2_floorplan.odb
	openroad -python -exit scripts/top/power_sources.py $< signoff/aec_top.power.toml

check-power-sources-aec_top: $(TOP_BUILD)/results/2_floorplan.odb
	openroad -python -exit scripts/top/power_sources.py $< $(TOP_BUILD)/power_sources.toml
	cmp signoff/aec_top.power.toml $(TOP_BUILD)/power_sources.toml
