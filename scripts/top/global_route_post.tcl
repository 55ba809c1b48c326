source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]

# The top's layer figures are set after the global route, so that its resistance-aware layer choice
# is made on the platform's figures as before. The tap match and the report below read them.
source [file join [file dirname [info script]] global_route_rc.tcl]

# A swap drops the parasitics of the cell's nets, so each trial estimates them again.
proc update_timing {} {
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

proc lane_tap_mean {} {
  set total 0.0
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set total [expr {$total + [late_arrival $lane/clk]}]
  }
  return [expr {$total / 4}]
}

proc tap_mismatch {} {
  set early 0.0
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set early [expr {$early + [early_arrival $lane/clk] / 4}]
  }
  return [expr {abs([lane_tap_mean] - [late_arrival u_shared/clk]) + abs($early - [early_arrival u_shared/clk])}]
}

# SHARED TAP
# The lane taps' long arms and trunks come out 20 to 40 ps slower on their global routes than the
# placement estimate that matched them, and the shared tap's short chain hardly moves. The chain's
# buffers and the tap's own are sized again here, in turns, to meet the lanes. Only sizes change:
# a new net has no global route, and repair then stops on the mixed parasitics (EST-0104).
set tap_pins {u_lane0/clk u_lane2/clk u_lane1/clk u_lane3/clk u_shared/clk}
update_timing
report_taps $tap_pins "on the global routes, before the match"

set chain {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_match_[0-9]+$} [$inst getName]]} {
    lappend chain $inst
  }
}
lappend chain [$block findInst clk_tap_u_shared_buffer]
foreach buffer $chain {
  $buffer setDoNotTouch 0
}
foreach buffer $chain {
  set trimmed {}
  foreach master_name $::trim_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    update_timing
    set gap [tap_mismatch]
    if {$trimmed eq "" || $gap < [lindex $trimmed 1]} {
      set trimmed [list $master_name $gap]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $trimmed 0]]
}
foreach buffer $chain {
  $buffer setDoNotTouch 1
}
update_timing
puts [format "clock: shared chain sized %s, shared tap %+.1f ps from the lane taps" \
  [join [lmap buffer $chain {[$buffer getMaster] getName}] {, }] \
  [expr {[late_arrival u_shared/clk] - [lane_tap_mean]}]]
report_taps $tap_pins "on the global routes, after the match"

puts "setup on the global routes, the top's layer figures"
report_worst_slack -max -digits 1
report_tns -max -digits 1

