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

# The top's levels check reads the partitions' own sign-off reports of their GDS, so the top's run starts
# once both have written theirs: run side by side with them (make -j3), it read the shared partition's
# folder while that run had emptied it, and failed on levels alone.
signoff-levels: signoff-aec_lane signoff-aec_shared
	$(MAKE) signoff-aec_top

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

.PHONY: handoff $(addprefix handoff-,$(PARTITIONS)) $(addprefix handoff-files-,$(PARTITIONS))
handoff: $(addprefix handoff-,$(PARTITIONS)) handoff-aec_top

$(addprefix handoff-,$(PARTITIONS)): handoff-%: gds-% abstract-%
	$(MAKE) --no-print-directory handoff-files-$*

# The copies alone, with no prerequisite that builds layout.
$(addprefix handoff-files-,$(PARTITIONS)): handoff-files-%:
	@mkdir -p $(HANDOFF)/$*
	@for file in $(call handoff_files,$*); do test -f $$file || { echo "missing hand-off view $$file"; exit 1; }; done
	cp $(BUILD)/$*/results/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(BUILD)/$*/results/$*.lef $(BUILD)/$*/results/$*_slow.lib $(BUILD)/$*/results/$*_typ.lib \
	  $(BUILD)/$*/results/$*_fast.lib $(HANDOFF)/$*/
	cp $(BUILD)/$*/results/6_final.v $(HANDOFF)/$*/$*.v
	cp $(BUILD)/$*/results/6_final.spef $(HANDOFF)/$*/$*.spef
	cp constraints/$*.sdc $(HANDOFF)/$*/$*.sdc

# The top is handed off as the block that the SoC places: its layout with the partitions merged in,
# its netlist with and without the partitions' hierarchy, its parasitics at each corner, one SDC a
# mode, and its own LEF and Liberty. The views are then loaded once each (check-views). Every part
# runs even when one before it fails, and the target fails if any did.
HANDOFF_CORNERS = SS FF TT
HANDOFF_MODES = func shift
TOP_SIGNOFF = $(BUILD)/signoff/aec_top
TOP_HANDOFF = $(HANDOFF)/aec_top
TOP_HANDOFF_PARTS = handoff-top-gds handoff-top-netlists handoff-top-parasitics handoff-top-constraints \
	handoff-top-abstract

.PHONY: handoff-aec_top handoff-files-aec_top $(TOP_HANDOFF_PARTS)
handoff-aec_top: signoff-aec_top
	@status=0; $(MAKE) --no-print-directory handoff-files-aec_top || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; exit $$status

handoff-files-aec_top:
	@$(MAKE) --no-print-directory -k $(TOP_HANDOFF_PARTS)

handoff-top-gds:
	@mkdir -p $(TOP_HANDOFF)
	@test -f $(BUILD)/aec_top/results/6_final.gds || { echo "missing hand-off view $(BUILD)/aec_top/results/6_final.gds"; exit 1; }
	cp $(BUILD)/aec_top/results/6_final.gds $(TOP_HANDOFF)/aec_top.gds

# The hierarchical netlist is the top's followed by one copy of each partition's. Yosys flattens it
# with the kit's cells and SRAMs as black boxes, and stops on a module that nothing defines.
TOP_NETLISTS = $(foreach level,aec_top $(PARTITIONS),$(BUILD)/$(level)/results/6_final.v)
HANDOFF_CELLS = $(CHECK_ss_LIBERTY)
flatten_script = $(foreach file,$(HANDOFF_CELLS),read_liberty -lib $(file);) read_verilog $(TOP_HANDOFF)/aec_top.v; \
	hierarchy -check -top aec_top; flatten; write_verilog -noattr $(TOP_HANDOFF)/aec_top_flat.v
handoff-top-netlists:
	@mkdir -p $(TOP_HANDOFF)/logs
	@rm -f $(TOP_HANDOFF)/aec_top.v $(TOP_HANDOFF)/aec_top_flat.v
	@for file in $(TOP_NETLISTS); do test -f $$file || { echo "missing hand-off view $$file"; exit 1; }; done
	cat $(TOP_NETLISTS) > $(TOP_HANDOFF)/aec_top.v
	@twice=$$(sed -n 's/^module \([^ (]*\).*/\1/p' $(TOP_HANDOFF)/aec_top.v | sort | uniq -d); \
	if [ -n "$$twice" ]; then echo "modules defined twice in $(TOP_HANDOFF)/aec_top.v: $$twice"; exit 1; fi
	yosys -q -l $(TOP_HANDOFF)/logs/flatten.log -p '$(flatten_script)'

# Sign-off's extraction of the routed top, one file a corner. The kit's RC rules have a single corner,
# so the three files hold the same parasitics. The partitions' parasitics are in their own folders.
handoff-top-parasitics:
	@mkdir -p $(TOP_HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do test -f $(TOP_SIGNOFF)/parasitics/$$corner.spef \
	  || { echo "missing hand-off view $(TOP_SIGNOFF)/parasitics/$$corner.spef"; exit 1; }; done
	for corner in $(HANDOFF_CORNERS); do cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(TOP_HANDOFF)/aec_top_$$corner.spef; done

# constraints/aec_top.sdc takes its mode from the sign-off tool's environment. Each mode's file has
# that block replaced by the mode, and still sources /opt/signoff/sdc.tcl for at_mean_arrival.
handoff-top-constraints:
	@mkdir -p $(TOP_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  sed '/^# MODE$$/,/^}$$/c\# MODE\nset mode '$$mode constraints/aec_top.sdc > $(TOP_HANDOFF)/aec_top_$$mode.sdc; \
	  if [ "$$(grep -c "^set mode $$mode$$" $(TOP_HANDOFF)/aec_top_$$mode.sdc)" != 1 ] \
	      || grep -q SIGNOFF_MODE $(TOP_HANDOFF)/aec_top_$$mode.sdc; then \
	    echo "no mode block in constraints/aec_top.sdc to set to $$mode"; rm -f $(TOP_HANDOFF)/aec_top_$$mode.sdc; exit 1; fi; \
	  echo "$(TOP_HANDOFF)/aec_top_$$mode.sdc: mode $$mode"; done

# The top's LEF and its Liberty at SS and FF, read from the final database with sign-off's
# extraction, one session a corner. Both sessions log to the hand-off folder.
TOP_VIEW_SPEF_slow = $(TOP_SIGNOFF)/parasitics/SS.spef
TOP_VIEW_SPEF_fast = $(TOP_SIGNOFF)/parasitics/FF.spef
top_abstract = $(orfs_top) run RUN_SCRIPT=$(CURDIR)/scripts/top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
	CORNERS=$(1) VIEW_CORNER=$(1) VIEW_DB=$(abspath $(BUILD))/aec_top/results/6_final.odb \
	VIEW_SPEF=$(abspath $(TOP_VIEW_SPEF_$(1))) VIEW_OUT=$(abspath $(TOP_HANDOFF)) LOG_DIR=$(abspath $(TOP_HANDOFF))/logs
handoff-top-abstract:
	@mkdir -p $(TOP_HANDOFF)/logs
	@rm -f $(TOP_HANDOFF)/aec_top.lef $(TOP_HANDOFF)/aec_top_slow.lib $(TOP_HANDOFF)/aec_top_fast.lib
	@for file in $(BUILD)/aec_top/results/6_final.odb $(TOP_VIEW_SPEF_slow) $(TOP_VIEW_SPEF_fast); do \
	  test -f $$file || { echo "missing input $$file"; exit 1; }; done
	$(call top_abstract,slow)
	$(call top_abstract,fast)
