PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = aec_top
export PLATFORM = asap7

# PARTITION VIEWS
# The partitions are hardened blocks here. flow/top.mk points these at their abstracts, or at the
# black boxes of scripts/top/partition_views.py while the partitions have none.
TOP_VIEWS ?= $(PROJECT_HOME)/build/aec_top/views
LANE_LEF ?= $(TOP_VIEWS)/aec_lane.lef
SHARED_LEF ?= $(TOP_VIEWS)/aec_shared.lef
LANE_SLOW_LIB ?= $(TOP_VIEWS)/aec_lane_slow.lib
LANE_FAST_LIB ?= $(TOP_VIEWS)/aec_lane_fast.lib
SHARED_SLOW_LIB ?= $(TOP_VIEWS)/aec_shared_slow.lib
SHARED_FAST_LIB ?= $(TOP_VIEWS)/aec_shared_fast.lib

# PLATFORM AND CORNERS
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(LANE_LEF) $(SHARED_LEF)
# Synthesis parses the partitions' RTL for their ports, so it needs their SRAMs' views as well.
PARTITION_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PARTITION_SRAM_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_SLOW_LIB) $(SHARED_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_FAST_LIB) $(SHARED_FAST_LIB)

# LVT comes first, so flops and clock buffers are LVT and only repair reaches for SLVT.
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
TOP_RTL ?= $(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_HOME)/constraints/aec_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = aec_lane aec_shared
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_HOME)/scripts/top/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# The stock full-adder map and ABC's own pass inside synth give slow carry chains at this period.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The lanes take the corners and the shared partition the centre column, above the strip, with one
# channel between neighbours. The core is two lanes, two channels and the shared partition across,
# and two lanes and a channel up, rounded up to whole sites (0.054 um) and rows (0.27 um), inside a
# margin of 2.16 um. The channel is the widest multiple of the 0.048 um M4 and M5 pitch below 12 um,
# so that every partition pin lands on a track.
export CHANNEL_WIDTH = 11.976
DIE_MARGIN = 2.16
LANE_OUTLINE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(PROJECT_HOME)/designs/aec_lane/config.mk))
SHARED_OUTLINE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(PROJECT_HOME)/designs/aec_shared/config.mk))
TOP_OUTLINE := $(shell awk -v lane="$(LANE_OUTLINE)" -v shared="$(SHARED_OUTLINE)" \
  -v channel=$(CHANNEL_WIDTH) -v margin=$(DIE_MARGIN) 'BEGIN { \
    split(lane, l, " "); split(shared, s, " "); \
    width = 2 * l[1] + 2 * channel + s[1]; height = 2 * l[2] + channel; \
    width = int(width / 0.054 + 0.9999) * 0.054; height = int(height / 0.27 + 0.9999) * 0.27; \
    printf "%.3f %.3f %.3f %.3f", width + 2 * margin, height + 2 * margin, width + margin, height + margin }')
export DIE_AREA = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA = $(DIE_MARGIN) $(DIE_MARGIN) $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
export MACRO_PLACEMENT_TCL = $(PROJECT_HOME)/scripts/top/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_HOME)/scripts/top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_HOME)/scripts/top/pdn_post.tcl

# SCAN
# The top's flops become scan flops on the database after the floorplan, as in the partitions, and
# are stitched into chains 12 to 15 once global placement has given them their places.
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/scripts/top/floorplan_post.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(PROJECT_HOME)/scripts/top/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/scripts/top/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_HOME)/scripts/top/place_repair.tcl
export PLACE_DENSITY = 0.60
# The placer's routability mode is off. With it, on the rebuilt partition views, global routing left
# 648 overflow on M5 and M7 at the west channel's foot, where the SRAM leaves only M5 and M7 for the
# way down, and detoured nets and the east arm of the H-tree around the channels: the east taps came
# 49 ps late and setup read -1019.5 ps on the global routes. Without it the trial on the earlier views
# routed globally with no overflow, though the channel mouths packed to 44% against 29% and the
# detailed route left 11 markers at the shared partition's lower corners. Global placement diverges
# once the strip's region finishes in every run with or without the mode, and the placer reverts to a
# snapshot (runs/top_trial_2.rst).
export GPL_ROUTABILITY_DRIVEN = 0

# CLOCK TREE AND REPAIR
# The H-tree to the partitions' clock pins is built by our own script before the tree builder, which
# then gets only the nets of the top's own register groups and reg_clk, and builds them from the
# partitions' SLVT buffer. The leaf latencies are padded and the SRAM given a branch of its own
# afterwards, and timing is repaired once the constraints are read again with the tree in place.
export PRE_CTS_TCL = $(PROJECT_HOME)/scripts/top/htree.tcl
# The tree builder's clock net repair is left off. The nets between the clock port and the leaf
# roots are the H-tree's own, sized and matched by htree.tcl and dont_touch, and since the placement
# wire figures were raised the repair tried to buffer clk_trunk_west and stopped on RSZ-3006.
export CTS_ARGS = -clk_nets {clk_leaf_west clk_leaf_east clk_leaf_strip reg_clk} \
  -buf_list BUFx12f_ASAP7_75t_SL -sink_clustering_enable
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_HOME)/scripts/top/cts_post.tcl
export TOP_SDC = $(PROJECT_HOME)/constraints/aec_top.sdc
export HOLD_SLACK_MARGIN = 10
# The leaf trees are padded to the partitions' own tree latency at SS, and the SRAM is clocked ahead
# of the strip's registers by the same lead as the partitions' SRAMs.
export PARTITION_CLOCK_LATENCY_PS := $(shell sed -n 's/^export CLOCK_LATENCY_PS *= *//p' \
  $(PROJECT_HOME)/designs/partition_backend.mk)
ifeq ($(PARTITION_CLOCK_LATENCY_PS),)
$(error no CLOCK_LATENCY_PS in designs/partition_backend.mk)
endif
export SRAM_CLOCK_LEAD_PS = 30

# WIRE PARASITICS
# Every stage that estimates wires from the placement reads the top's own signal figures. The layer
# figures stay the platform's, so the clock tree's M5 estimate and the drop analysis are unchanged.
export LAYER_PARASITICS_FILE = $(PROJECT_HOME)/scripts/top/wire_rc.tcl

# ROUTING
# Top signals may cross the partitions on M6 and M7. M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets that drive no register, the H-tree and the upper levels of the leaf trees, take M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
# The stock repair after global route is followed by incremental routes, which reran the congestion
# rounds (one had not ended after 70 minutes) or stopped on GRT-0183 (see flow/top.mk).
export SKIP_INCREMENTAL_REPAIR = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PROJECT_HOME)/scripts/top/upper_layer_rc.tcl
