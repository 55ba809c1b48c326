# PARTITION BACK END
# Clock tree, routing, finishing, GDS, timing views and sign-off of the hardened partitions. The
# placed database is the first stage's input, so a change to a later stage's settings never sends
# the partition back through synthesis and placement. make place-NAME rebuilds it when its own
# inputs change.
BACKEND_SCRIPTS = scripts/partition_rc.tcl scripts/partition_reports.tcl
include designs/partition_eco.mk

# STAGE STAMPS
$(BUILD)/%/stamps/cts: FORCE
	@test -f $(BUILD)/$*/results/3_place.odb || $(MAKE) --no-print-directory place-$*
	$(call write_stamp,$@,$(BUILD)/$*/results/3_place.odb designs/partition.mk designs/partition_backend.mk designs/$*/config.mk \
	  constraints/$*.sdc $(BACKEND_SCRIPTS) scripts/cts_prepare.tcl scripts/cts_finish.tcl)

$(BUILD)/%/stamps/grt: $(BUILD)/%/results/4_cts.odb FORCE
	$(call write_stamp,$@,$< scripts/route_grt_report.tcl)

$(BUILD)/%/stamps/route: $(BUILD)/%/results/5_1_grt.odb FORCE
	$(call write_stamp,$@,$<)


$(BUILD)/%/stamps/final: $(BUILD)/%/results/5_route.odb FORCE
	$(call write_stamp,$@,$< scripts/route_final_report.tcl)

# The abstract gives each supply strap as rectangles of at most this length (scripts/abstract.tcl).
SUPPLY_PIN_PIECE_UM = 5.4
$(BUILD)/%/stamps/abstract: $(BUILD)/%/results/6_final.odb FORCE
	@echo 'SUPPLY_PIN_PIECE_UM=$(SUPPLY_PIN_PIECE_UM)' > $(BUILD)/$*/stamps/abstract_args
	$(call write_stamp,$@,$< $(BUILD)/$*/stamps/abstract_args constraints/$*.sdc scripts/abstract.tcl designs/partition_backend.mk)

# STAGES
$(BUILD)/%/results/4_cts.odb: $(BUILD)/%/stamps/cts
	$(call orfs,$*) do-4_1_cts do-4_cts

# Global routing repairs on its own parasitics and writes its slack and congestion, which are
# judged before detailed routing starts.
$(BUILD)/%/results/5_1_grt.odb: $(BUILD)/%/stamps/grt
	$(call orfs,$*) do-5_1_grt

$(BUILD)/%/results/5_3_fillcell.odb: $(BUILD)/%/stamps/route
	$(call orfs,$*) do-5_2_route do-5_3_fillcell

# ECO
# Each step of a partition's ECO_STEPS_NAME repairs on its input's own extraction and writes
# 5_4_eco_N.odb. The final stage reads 5_route.odb, which is the last step's database.
eco_args = ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_DRT_ITERATIONS=$(ECO_DRT_ITERATIONS) \
	ECO_HOLD_MEND_CELL=$(ECO_HOLD_MEND_CELL) ECO_HOLD_MEND_MARGIN=$(ECO_HOLD_MEND_MARGIN) \
	ECO_HOLD_MEND_GAIN_PS=$(ECO_HOLD_MEND_GAIN_PS) ECO_HOLD_MEND_SETUP_PS=$(ECO_HOLD_MEND_SETUP_PS) \
	ECO_HOLD_MEND_BELOW=$(ECO_HOLD_MEND_BELOW)
ECO_SCRIPTS = $(BACKEND_SCRIPTS) scripts/eco.tcl scripts/extract.tcl
eco_input = $(if $(filter 1,$(1)),5_3_fillcell,5_4_eco_$(shell expr $(1) - 1))
# A step "keep" runs scripts/eco_keep.tcl, which routes only the nets it changed; its stamp counts
# that script too. The other steps' stamps are as before.
eco_script = $(if $(filter keep,$(1)),scripts/eco_keep.tcl,scripts/eco.tcl)
eco_step_scripts = $(ECO_SCRIPTS) $(filter scripts/eco_keep.tcl,$(call eco_script,$(1)))

define eco_step
$$(BUILD)/$(1)/stamps/eco_$(2): $$(BUILD)/$(1)/results/$(call eco_input,$(2)).odb FORCE
	@mkdir -p $$(dir $$@)
	@echo "ECO_REPAIR=$(word $(2),$(ECO_STEPS_$(1))) $$(call eco_args,$(1))" > $$@_args
	$$(call write_stamp,$$@,$$< $$@_args $$(call eco_step_scripts,$(word $(2),$(ECO_STEPS_$(1)))))

$$(BUILD)/$(1)/results/5_4_eco_$(2).odb: $$(BUILD)/$(1)/stamps/eco_$(2)
	$$(call orfs,$(1)) $$(call eco_args,$(1)) ECO_INPUT=$(call eco_input,$(2)) ECO_OUTPUT=5_4_eco_$(2) \
	  ECO_REPAIR=$(word $(2),$(ECO_STEPS_$(1))) \
	  run RUN_SCRIPT=$$(CURDIR)/$(call eco_script,$(word $(2),$(ECO_STEPS_$(1)))) \
	  RUN_LOG_NAME_STEM=5_4_eco_$(2)
endef

define eco_rules
$(foreach step,$(shell seq $(words $(ECO_STEPS_$(1)))),$(eval $(call eco_step,$(1),$(step))))
$$(BUILD)/$(1)/results/5_route.odb: $$(BUILD)/$(1)/results/5_4_eco_$(words $(ECO_STEPS_$(1))).odb
	cp $$< $$@
	$$(call orfs,$(1)) do-5_route.sdc
endef
$(foreach partition,$(PARTITIONS),$(eval $(call eco_rules,$(partition))))

$(BUILD)/%/results/6_final.odb: $(BUILD)/%/stamps/final
	$(call orfs,$*) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(BUILD)/%/results/6_final.gds: $(BUILD)/%/results/6_final.odb
	$(call orfs,$*) do-gds

# ECO BAD INPUTS
# Each case under tests/cases/eco_* runs the ECO on the lane's routed database with its args and
# must stop with the message in its expect file. It writes into a folder of its own, so the lane's
# results are left alone.
ECO_CASES = $(notdir $(wildcard tests/cases/eco_*))
.PHONY: test-eco $(addprefix eco-case-,$(ECO_CASES))
test-eco: $(addprefix eco-case-,$(ECO_CASES))
$(addprefix eco-case-,$(ECO_CASES)): eco-case-%: $(BUILD)/aec_lane/results/5_3_fillcell.odb
	rm -rf $(BUILD)/eco_cases/$*
	mkdir -p $(BUILD)/eco_cases/$*/results
	ln -s $(abspath $<) $(abspath $(BUILD))/aec_lane/results/5_1_grt.sdc $(BUILD)/eco_cases/$*/results/
	if $(call orfs,aec_lane) $(call eco_args,aec_lane) ECO_INPUT=5_3_fillcell ECO_OUTPUT=eco_case ECO_REPAIR=design \
	    run RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
	    RESULTS_DIR=$(abspath $(BUILD))/eco_cases/$*/results LOG_DIR=$(abspath $(BUILD))/eco_cases/$* \
	    REPORTS_DIR=$(abspath $(BUILD))/eco_cases/$* OBJECTS_DIR=$(abspath $(BUILD))/eco_cases/$* \
	    $$(cat tests/cases/$*/args) > /dev/null 2>&1; then \
	  echo "$*: the ECO passed a bad input"; exit 1; fi
	if grep -qF "$$(cat tests/cases/$*/expect)" $(BUILD)/eco_cases/$*/eco.log; then \
	  echo "$*: failed as it must"; \
	else echo "$*: failed, but not as expected (see $(BUILD)/eco_cases/$*/eco.log)"; exit 1; fi

# TIMING VIEWS
# One session a corner: with both loaded, the fast view would take the slow clock-to-output.
define abstract_rule
$(BUILD)/$(1)/results/$(1).lef: $(BUILD)/$(1)/stamps/abstract
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_slow \
	  CORNERS=slow VIEW_CORNER=slow SUPPLY_PIN_PIECE_UM=$(SUPPLY_PIN_PIECE_UM)
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_fast \
	  CORNERS=fast VIEW_CORNER=fast
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_typ \
	  CORNERS=typ VIEW_CORNER=typ
endef
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rule,$(partition))))

# PARTITION TARGETS
BACKEND_STAGES = cts grt route eco final gds abstract signoff routed-image
.PHONY: $(foreach stage,$(BACKEND_STAGES),$(addprefix $(stage)-,$(PARTITIONS)))
$(addprefix cts-,$(PARTITIONS)): cts-%: $(BUILD)/%/results/4_cts.odb
$(addprefix grt-,$(PARTITIONS)): grt-%: $(BUILD)/%/results/5_1_grt.odb
$(addprefix route-,$(PARTITIONS)): route-%: $(BUILD)/%/results/5_3_fillcell.odb
$(addprefix eco-,$(PARTITIONS)): eco-%: $(BUILD)/%/results/5_route.odb
$(addprefix final-,$(PARTITIONS)): final-%: $(BUILD)/%/results/6_final.gds
$(addprefix gds-,$(PARTITIONS)): gds-%: $(BUILD)/%/results/6_final.gds
$(foreach partition,$(PARTITIONS),$(eval abstract-$(partition): $(BUILD)/$(partition)/results/$(partition).lef))

# SIGN-OFF
$(addprefix signoff-,$(PARTITIONS)): signoff-%: $(BUILD)/%/results/6_final.gds abstract-%
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* $(SIGNOFF_ARGS)

# ROUTED PICTURE
$(addprefix routed-image-,$(PARTITIONS)): routed-image-%: $(BUILD)/%/results/6_final.odb
	QT_QPA_PLATFORM=offscreen $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl \
	  RUN_LOG_NAME_STEM=6_final_image IMAGE_STAGE=6_final IMAGE_FILE=$(CURDIR)/runs/$*_routed.png
