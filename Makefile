FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8
# Each level's thread count is pinned, since a flow run repeats exactly only at one count: the two
# partitions are built side by side on 7 and 8 of the machine's 15 cores. NUM_CORES given on make's
# command line overrides them all.
CORES_aec_lane = 7
CORES_aec_shared = 8
CORES_aec_top = 8
cores = $(if $(filter command line,$(origin NUM_CORES)),$(NUM_CORES),$(or $(CORES_$(1)),$(NUM_CORES)))
BUILD ?= build
PARTITIONS = aec_lane aec_shared

# The platform's config.mk overwrites DONT_USE_CELLS, so the list goes on make's command line. It bars
# DFFHQx4, which has Q and no scan twin, and frees the SDFH scan flops that the platform bars, so that
# repair can size the flops that the scan swap puts in.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: all partitions FORCE
.SECONDARY:
all: partitions
partitions: $(addprefix place-,$(PARTITIONS))

# ORFS
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/designs/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD))/$(1) \
	RESULTS_DIR=$(abspath $(BUILD))/$(1)/results \
	LOG_DIR=$(abspath $(BUILD))/$(1)/logs \
	REPORTS_DIR=$(abspath $(BUILD))/$(1)/reports \
	OBJECTS_DIR=$(abspath $(BUILD))/$(1)/objects \
	NUM_CORES=$(call cores,$(1)) \
	'DONT_USE_CELLS=$(DONT_USE_CELLS)'

# STAGE STAMPS
# A stamp holds the hash of its stage's inputs and is rewritten only when that hash changes, so a
# fresh checkout, whose files are all new by date, reruns only the stages whose inputs differ.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -d ' ' -f 1; echo '$(DONT_USE_CELLS)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Yosys reads the RTL into a canonical RTLIL first (seconds), and that file stands for the RTL. A
# partition's own config.mk holds its outline and hooks, so it counts from the floorplan on.
$(BUILD)/%/stamps/synth: FORCE
	$(call orfs,$*) do-yosys-canonicalize
	$(call write_stamp,$@,$(BUILD)/$*/results/1_1_yosys_canonicalize.rtlil designs/partition.mk)

$(BUILD)/%/stamps/floorplan: $(BUILD)/%/stamps/synth FORCE
	$(call write_stamp,$@,$< designs/$*/config.mk constraints/$*.sdc scripts/scan_swap.tcl scripts/sram_placement.tcl scripts/$*_macros.tcl scripts/pdn.tcl)

$(BUILD)/%/stamps/global_place: $(BUILD)/%/stamps/floorplan FORCE
	$(call write_stamp,$@,$< scripts/$*_pins.tcl scripts/scan_stitch.tcl)

# STAGES
$(BUILD)/%/results/1_synth.odb: $(BUILD)/%/stamps/synth
	$(call orfs,$*) do-yosys do-1_synth

# The floorplan reads the SDC as written, not the copy that synthesis canonicalised.
$(BUILD)/%/results/2_floorplan.odb: $(BUILD)/%/stamps/floorplan $(BUILD)/%/results/1_synth.odb
	cp constraints/$*.sdc $(BUILD)/$*/results/1_synth.sdc
	$(call orfs,$*) do-floorplan

$(BUILD)/%/results/3_3_place_gp.odb: $(BUILD)/%/stamps/global_place $(BUILD)/%/results/2_floorplan.odb
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Setup repair after detailed placement, so that the clock tree starts from a placement that is
# already near timing.
$(BUILD)/%/results/3_place.odb: $(BUILD)/%/results/3_3_place_gp.odb
	$(call orfs,$*) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(BUILD)/$*/results/3_6_place_repair_timing.odb $@

# PARTITION TARGETS
.PHONY: $(foreach stage,synth floorplan global-place place ci-place,$(addprefix $(stage)-,$(PARTITIONS)))
$(addprefix synth-,$(PARTITIONS)): synth-%: $(BUILD)/%/results/1_synth.odb
$(addprefix floorplan-,$(PARTITIONS)): floorplan-%: $(BUILD)/%/results/2_floorplan.odb
$(addprefix global-place-,$(PARTITIONS)): global-place-%: $(BUILD)/%/results/3_3_place_gp.odb
$(addprefix place-,$(PARTITIONS)): place-%: $(BUILD)/%/results/3_place.odb

# One CMAC's cell count, synthesised alone with the partitions' settings.
.PHONY: synth-cmac
synth-cmac: $(BUILD)/aec_cmac/results/1_synth.odb
	@grep -E 'Chip area|cells$$' $(BUILD)/aec_cmac/reports/synth_stat.txt | tail -n 2

# PLACED REPORTS
# Slack after global placement, after detailed placement and after the repair that follows it, with
# the worst paths, in the partition's logs folder.
.PHONY: $(foreach stage,gp-report place-report,$(addprefix $(stage)-,$(PARTITIONS)))
$(addprefix gp-report-,$(PARTITIONS)): gp-report-%: $(BUILD)/%/results/3_3_place_gp.odb
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_3_report \
	  REPORT_STAGE=3_3_place_gp REPORT_SDC=2_floorplan.sdc
$(addprefix place-report-,$(PARTITIONS)): place-report-%: $(BUILD)/%/results/3_place.odb
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_5_report \
	  REPORT_STAGE=3_5_place_dp REPORT_SDC=3_place.sdc
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_6_report \
	  REPORT_STAGE=3_place REPORT_SDC=3_place.sdc

# LAYOUT PICTURE
.PHONY: $(addprefix image-,$(PARTITIONS))
$(addprefix image-,$(PARTITIONS)): image-%: $(BUILD)/%/results/3_place.odb
	QT_QPA_PLATFORM=offscreen $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl \
	  RUN_LOG_NAME_STEM=3_place_image IMAGE_STAGE=3_place IMAGE_FILE=$(abspath $(BUILD))/$*/reports/3_place.png

# FLOW GATE
# Global placement, then a check of the placed database that fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
$(addprefix ci-place-,$(PARTITIONS)): ci-place-%: $(BUILD)/%/results/3_3_place_gp.odb
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_3_flow_gate

# Each case is a patch that must make the gate fail, with the check it must trip on its first line.
# Alternatives are separated by '|'; an alternative may name the flow error that stops the run before
# the gate, which counts as the flow failing on that bad input.
# It runs on a patched copy of the tree that starts from this tree's synthesis. The cases run side by
# side at two threads each, and their global placement is neither timing nor routability driven, because
# none of the gate's checks depends on the quality of the placement.
GATE_CORES ?= 2
GATE_CASES = $(basename $(notdir $(wildcard tests/cases/flow_gate/*.patch)))
.PHONY: test-flow-gate $(addprefix flow-gate-case-,$(GATE_CASES))
test-flow-gate: $(addprefix flow-gate-case-,$(GATE_CASES))
$(addprefix flow-gate-case-,$(GATE_CASES)): flow-gate-case-%: $(BUILD)/aec_shared/results/1_synth.odb
	rm -rf $(BUILD)/flow_gate/$*
	mkdir -p $(BUILD)/flow_gate/$*/tree/build/aec_shared/results
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(BUILD)/flow_gate/$*/tree
	patch -s -p1 -d $(BUILD)/flow_gate/$*/tree < tests/cases/flow_gate/$*.patch
	cp -a $(BUILD)/aec_shared/stamps $(BUILD)/aec_shared/objects $(BUILD)/flow_gate/$*/tree/build/aec_shared/
	cp -a $(BUILD)/aec_shared/results/1_* $(BUILD)/flow_gate/$*/tree/build/aec_shared/results/
	rm -f $(BUILD)/flow_gate/$*/tree/build/aec_shared/stamps/floorplan $(BUILD)/flow_gate/$*/tree/build/aec_shared/stamps/global_place
	if $(MAKE) -C $(BUILD)/flow_gate/$*/tree NUM_CORES=$(GATE_CORES) GPL_TIMING_DRIVEN=0 \
	    GPL_ROUTABILITY_DRIVEN=0 ci-place-aec_shared > $(BUILD)/flow_gate/$*/gate.log 2>&1; then \
	  echo "$*: the flow gate passed a bad input"; exit 1; fi
	expected=$$(sed -n '1s/^Expect: *//p' tests/cases/flow_gate/$*.patch); \
	if grep -qE "^FAIL ($$expected):|^\[ERROR ($$expected)\]" $(BUILD)/flow_gate/$*/gate.log; then \
	  echo "$*: failed on $$expected as it must"; \
	else echo "$*: failed, but not on $$expected (see $(BUILD)/flow_gate/$*/gate.log)"; exit 1; fi

-include flow/partition_backend.mk
-include flow/top.mk
-include flow/ci.mk
-include flow/checks.mk
-include flow/scan.mk
-include flow/signoff.mk
-include flow/handoff.mk
