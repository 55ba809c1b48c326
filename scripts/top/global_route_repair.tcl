# REPAIR ON THE GLOBAL ROUTES
# The placement estimate does not see where the global router detours. On the second trial a BUFx2
# that placement repair had sized for 81 um between the east channel and the strip drove 63.5 fF on
# its global route (417 ps of slew, 240 ps of wire) to u_errsum.error_i[73]; routed, a neighbouring
# net ran 340 um through the channel between lanes 1 and 3 and the die's bottom margin
# (runs/top_trial_2.rst). Slew, capacitance, setup and hold are therefore repaired on the global
# routes at the top's layer figures before the detailed route, and every net that a repair adds or
# legalisation moves gets its own global route, which the next round reads.
#
# The repair runs in a session of its own on the globally routed database. In the global route's
# session the shared tap's match swaps buffers, and repair_design then stopped on EST-0104
# (inconsistent parasitics state), before and inside an incremental route alike.
#
# Each round repairs on the global routes' parasitics, legalises (new and moved cells only), and
# routes the changed nets incrementally, as the flow's own repair after the global route does. The
# incremental routes run without the clock nets' non-default rules, whose known effect is GRT-0183
# (heap underflow); the rules are given back before the database is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set script_dir [file dirname [info script]]
source [file join $script_dir clock_common.tcl]
source [file join $script_dir global_route_rc.tcl]
source [file join $script_dir global_route_pre.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc report_round {label} {
  puts "global route repair, $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  puts "slew and capacitance violations [limit_violations]"
}

proc repair_round {label body} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend rules $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  uplevel 1 $body
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_$label.rpt
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  log_cmd estimate_parasitics -global_routing
  report_round "after $label"
}

log_cmd estimate_parasitics -global_routing
report_round before

# Each round's new nets are routed before the next round reads them, so a buffer whose route detours
# is repaired again in the next round, up to TOP_GRT_DESIGN_ROUNDS rounds.
for {set round 1} {$round <= $::env(TOP_GRT_DESIGN_ROUNDS) && [limit_violations] > 0} {incr round} {
  repair_round design_$round {
    log_cmd repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) \
      -cap_margin $::env(TOP_GRT_SLEW_MARGIN) -verbose
  }
}
repair_round timing {
  log_cmd repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -verbose
  log_cmd repair_timing -hold -setup_margin $::env(TOP_GRT_SETUP_MARGIN) \
    -hold_margin $::env(TOP_GRT_HOLD_MARGIN) -verbose
}
if {[limit_violations] > 0} {
  repair_round design_last {
    log_cmd repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) \
      -cap_margin $::env(TOP_GRT_SLEW_MARGIN) -verbose
  }
}
report_taps {u_lane0/clk u_lane2/clk u_lane1/clk u_lane3/clk u_shared/clk} "on the global routes, after repair"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
