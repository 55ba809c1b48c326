# PARTITION BACK END SETTINGS
# Read by designs/partition.mk, hashed from the clock tree stage on (flow/partition_backend.mk).

# CLOCK TREE AND REPAIR
# SLVT buffers and gates: with LVT ones the shared partition's tree came to 359 ps at SS.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_PIN_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(PROJECT_HOME)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_HOME)/scripts/cts_finish.tcl

# Both partitions are padded at the clk pin to one latency. The shared partition's own tree comes
# to about 253 ps at SS once its trunk is repeated and its SRAMs are hung, so it takes two pads.
export CLOCK_LATENCY_PS = 288
export SRAM_CLOCK_LEAD_PS = 30

# SHARED PARTITION TREE
# Its clk pin sits 141 um below the tree's root, and its top gate drove one 242 um net into sixteen
# branch buffers at a buffer distance of 100 um, which spread its port registers over 46 ps. The
# lane keeps the settings above.
ifeq ($(DESIGN_NAME),aec_shared)
export CTS_BUF_DISTANCE = 50
export CLOCK_TRUNK_STEP_UM = 50
export SRAM_CLOCK_AT_TAP = 1
export CLOCK_UNGATED_TRIM = 1
export CLOCK_PAD_PAIR = 1
export INPUT_BUFFER_AT_PIN = 1
export PORT_REGISTER_AT_PIN = 1
endif

# The tree step's own repair would time the ports against the ideal clock, so repair runs in
# POST_CTS_TCL once the SDC has been read again on the built tree. The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_SDC = $(SDC_FILE)

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/scripts/route_grt_report.tcl

# FINISHING
# The typical view serves the top's power analysis, which sign-off runs at TT.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export POST_FINAL_REPORT_TCL = $(PROJECT_HOME)/scripts/route_final_report.tcl
