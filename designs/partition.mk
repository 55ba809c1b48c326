PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# PLATFORM AND CORNERS
export PLATFORM = asap7
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT comes first, so flops and clock buffers are LVT and only repair reaches for SLVT.
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv))
export SDC_FILE = $(PROJECT_HOME)/constraints/$(DESIGN_NAME).sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_HOME)/scripts/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# The stock full-adder map and ABC's own pass inside synth give slow carry chains at this period.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_HOME)/scripts/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.55

# PARASITICS, REPAIR MARGIN AND LAYERS
# Placement reads these too.
# The tree is estimated and built on M5, whose resistance is well below the platform's clock wire.
export LAYER_PARASITICS_FILE = $(PROJECT_HOME)/scripts/partition_rc.tcl
export HOLD_SLACK_MARGIN = 10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# BACK END
# The clock tree, routing and finishing settings stand in a file of their own, which the clock tree
# stage's stamp reads, so a change there never sends a partition back through synthesis.
include $(PROJECT_HOME)/designs/partition_backend.mk
