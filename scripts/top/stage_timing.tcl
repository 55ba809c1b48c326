source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
set_propagated_clock [all_clocks]
if {$::env(TIMING_STAGE) eq "5_1_grt"} {
  source [file join [file dirname [info script]] global_route_rc.tcl]
  estimate_parasitics -global_routing
} else {
  # As in the clock tree step, clock wires are estimated as M5, not at the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# WORST PATHS
puts "setup and hold, worst over the corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach group {clk reg_clk} {
  puts "worst setup path in group $group"
  report_checks -path_delay max -group_path_count 1 -path_group $group -format end -digits 1
}
puts "ten worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts "ten worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_design_area
