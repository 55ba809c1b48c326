export DESIGN_NAME = aec_lane
SRAMS = fakeram_256x128 fakeram7_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

# OUTLINE
# Sized from the routed lane's cell and SRAM area to the plan's 54% of the core, and to keep the top
# at 3:2 (runs/lane_outline.rst).
export DIE_AREA = 0 0 142.128 152.55
export CORE_AREA = 1.08 1.08 141.048 151.47
export MACRO_PLACEMENT_TCL = $(PROJECT_HOME)/scripts/aec_lane_macros.tcl

# The weight row's channels are 18.27 um wide, and past each 2 um halo they are kept clear, so the
# logic sits in the band. The placer refuses a density under the fill of the area that it may use
# (GPL-0019, 61.7%), so the density stands just above it.
export SRAM_CHANNEL_KEEPOUT_UM = fakeram_256x128 16.2
export PLACE_DENSITY = 0.62

# PINS AND SCAN
export PRE_IO_PLACEMENT_TCL = $(PROJECT_HOME)/scripts/aec_lane_pins.tcl
export SCAN_CHAINS = 2
