source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The top's SDC gives every input a driving cell, which write_timing_model would count into every
# arc of the view. The command is skipped while the SDC is read, rather than guarded in the SDC,
# because any change to that file sends the top back through its floorplan.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(TOP_SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
set corner $::env(VIEW_CORNER)
write_timing_model -scene $corner $::env(VIEW_OUT)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$::env(DESIGN_NAME).lef
}
