# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each level, then our own checks:
# flat timing, insertion, skew, tap spread, hold-buffer area, SLVT share, utilization, the top's IR
# run with its partition loads and the scan shift through every chain of the final netlists. The
# partitions come first, since the top is built on their abstracts. Each step stops the target on a
# miss, so a clean pass of the whole target is the design's sign-off.
HANDOFF = $(BUILD)/handoff

.PHONY: signoff signoff-levels signoff-own
signoff: signoff-levels signoff-own
	@echo "SIGNOFF TARGET PASS"

signoff-levels: signoff-aec_lane signoff-aec_shared signoff-aec_top

# flow/top.mk picks the partitions' abstracts when it is read, so the top is made by a second make
# once they exist, and never on the black-box views.
.PHONY: signoff-aec_top
signoff-aec_top: abstract-aec_lane abstract-aec_shared gds-aec_lane gds-aec_shared
	$(MAKE) final-aec_top
	signoff run signoff/aec_top.toml --out $(BUILD)/signoff/aec_top $(SIGNOFF_ARGS)

signoff-own: signoff-levels
	$(MAKE) checks
	$(MAKE) ir-aec_top
	$(MAKE) scan-shift-aec_lane scan-shift-aec_shared scan-shift-aec_top SCAN_STAGE=6_final

# HAND-OFF VIEWS
# The views that chip integration takes for each level, copied out of the flow's results under one
# name scheme. A missing view stops the target.
handoff_files = $(BUILD)/$(1)/results/6_final.gds $(BUILD)/$(1)/results/$(1).lef \
	$(BUILD)/$(1)/results/$(1)_slow.lib $(BUILD)/$(1)/results/$(1)_typ.lib \
	$(BUILD)/$(1)/results/$(1)_fast.lib $(BUILD)/$(1)/results/6_final.v $(BUILD)/$(1)/results/6_final.spef $(BUILD)/$(1)/results/6_final.sdc

.PHONY: handoff $(addprefix handoff-,$(PARTITIONS))
handoff: $(addprefix handoff-,$(PARTITIONS)) handoff-aec_top

$(addprefix handoff-,$(PARTITIONS)): handoff-%: gds-% abstract-%
	@mkdir -p $(HANDOFF)/$*
	@for file in $(call handoff_files,$*); do test -f $$file || { echo "missing hand-off view $$file"; exit 1; }; done
	cp $(BUILD)/$*/results/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(BUILD)/$*/results/$*.lef $(BUILD)/$*/results/$*_slow.lib $(BUILD)/$*/results/$*_typ.lib \
	  $(BUILD)/$*/results/$*_fast.lib $(HANDOFF)/$*/
	cp $(BUILD)/$*/results/6_final.v $(HANDOFF)/$*/$*.v
	cp $(BUILD)/$*/results/6_final.spef $(HANDOFF)/$*/$*.spef
	cp constraints/$*.sdc $(HANDOFF)/$*/$*.sdc

# The top is handed off as the block that the SoC places, with its netlist, parasitics and the
# constraints it was signed off with. Its own abstract is not written yet.
.PHONY: handoff-aec_top
handoff-aec_top: signoff-aec_top
	@mkdir -p $(HANDOFF)/aec_top
	@for file in $(addprefix $(BUILD)/aec_top/results/,6_final.gds 6_final.v 6_final.spef); do \
	  test -f $$file || { echo "missing hand-off view $$file"; exit 1; }; done
	cp $(BUILD)/aec_top/results/6_final.gds $(HANDOFF)/aec_top/aec_top.gds
	cp $(BUILD)/aec_top/results/6_final.v $(HANDOFF)/aec_top/aec_top.v
	cp $(BUILD)/aec_top/results/6_final.spef $(HANDOFF)/aec_top/aec_top.spef
	cp constraints/aec_top.sdc $(HANDOFF)/aec_top/aec_top.sdc
