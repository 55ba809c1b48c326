set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] partition_reports.tcl]

proc mean_register_arrival {} {
  sta::worst_slack_cmd max
  return [lindex [arrival_summary [register_clock_pins] slow] 2]
}

proc new_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TREE NETS
# Buffer output nets below an SRAM's old clock net, each with its depth below it. The walk stops at
# clock gates, because a gated branch stops while the SRAM may still be clocked. Nets on the way to
# a clock gate are left out too, and so is the root: loading them moves every register behind
# them.
proc tree_nets {root} {
  set nets [list $root]
  set parent [dict create $root ""]
  set depth [dict create $root 0]
  set gated {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        lappend gated $net
        continue
      }
      if {![string match BUF* $master_name]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $parent $output]} continue
      dict set parent $output $net
      dict set depth $output [expr {[dict get $depth $net] + 1}]
      lappend nets $output
      lappend queue $output
    }
  }
  set upstream {}
  foreach net $gated {
    while {$net ne ""} {
      dict set upstream $net 1
      set net [dict get $parent $net]
    }
  }
  set free {}
  foreach net $nets {
    if {![dict exists $upstream $net] && [dict get $depth $net] >= 1} {
      lappend free $net
    }
  }
  return $free
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# PIN BUFFER
# The tree's root stands at the middle of its sinks, and the SDC's BUFx2 at the clk pin would drive
# the whole way there (70 ps in the shared partition). A CLOCK_PIN_BUFFER (BUFx12f) at the pin drives
# it instead.
set clock_net [$block findNet clk]
lassign [pin_centre [lindex [$clock_net getBTerms] 0]] port_x port_y
set pin_buffer [new_buffer $::env(CLOCK_PIN_BUFFER) clock_pin_buffer $port_x $port_y]
set pin_net [odb::dbNet_create $block clock_pin_net]
$pin_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $pin_net
}
[$pin_buffer findITerm A] connect $clock_net
[$pin_buffer findITerm Y] connect $pin_net
estimate_parasitics -placement

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own next to its clock pin, fed from the tree net that brings its
# arrival nearest SRAM_CLOCK_LEAD_PS ahead of the registers' mean. The fakerams need 50 ps of hold,
# and the lead gives most of it. The candidates are tried in order of predicted error, a few at most.
set sram_buffer BUFx4f_ASAP7_75t_L
set sram_buffer_ps 18.0
set slower_buffers {BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set lead $::env(SRAM_CLOCK_LEAD_PS)
set register_mean [mean_register_arrival]
set sram_target [expr {$register_mean - $lead}]
puts [format "cts: register mean %.1f ps, SRAM target %.1f ps" $register_mean $sram_target]

dict for {sram_name net_name} $::sram_clock_nets {
  set register_mean [mean_register_arrival]
  set sram_target [expr {$register_mean - $lead}]
  set sram [$block findInst $sram_name]
  set clock_pin [$sram findITerm clk]
  lassign [pin_centre $clock_pin] pin_x pin_y
  set box [$sram getBBox]
  set halo [expr {round(2.5 * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $halo - $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
  }

  # Each tree net is judged at its pin nearest the SRAM, where the new buffer will tap it. A long tap
  # loads the net and moves its registers, so nets within 60 um are tried first, and the rest only
  # when none of those comes within 10 ps.
  set candidates {}
  foreach net [tree_nets [$block findNet $net_name]] {
    if {[string match sram_clock_* [$net getName]]} continue
    set nearest {}
    foreach iterm [$net getITerms] {
      lassign [pin_centre $iterm] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $iterm]
      }
    }
    lassign $nearest distance iterm
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend candidates [list $net [arrival_ps $pin slow] $distance]
  }

  set buffer [new_buffer $sram_buffer sram_clock_[regsub -all {\W} $sram_name _] $buffer_x $pin_y]
  set buffered [odb::dbNet_create $block [$buffer getName]_net]
  $buffered setSigType CLOCK
  [$buffer findITerm Y] connect $buffered
  $clock_pin connect $buffered

  # The buffer's delay into the SRAM pin is learnt from each trial, and the candidates are ranked
  # again on it.
  set best {}
  set early {}
  set tried {}
  set offset $sram_buffer_ps
  for {set trial 0} {$trial < 8} {incr trial} {
    if {$trial == 4 && [llength $best] && [lindex $best 0] < 10.0} break
    set reach [expr {$trial < 4 ? 60.0 : 1e9}]
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net driver_arrival distance
      if {$net in $tried || $distance > $reach} continue
      set predicted [expr {$driver_arrival + $offset + 0.3 * $distance}]
      lappend ranked [list [expr {abs($predicted - $sram_target) + 1.0 * $distance}] $net $predicted]
    }
    if {![llength $ranked]} continue
    lassign [lindex [lsort -real -index 0 $ranked] 0] score net predicted
    lappend tried $net
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [arrival_ps [sta::find_pin $sram_name/clk] slow]
    set offset [expr {$offset + 0.5 * ($arrival - $predicted)}]
    set error [expr {abs($arrival - $sram_target)}]
    puts [format "cts: %s trial on %s, predicted %.1f ps, %.1f ps" $sram_name [$net getName] \
      $predicted $arrival]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $net $arrival]
    }
    if {$arrival <= $sram_target && (![llength $early] || $arrival > [lindex $early 1])} {
      set early [list $net $arrival]
    }
    [$buffer findITerm A] disconnect
    if {$error < 3.0} break
  }
  # The tree's levels stand 20 to 40 ps apart, so the trial nearest the target from the early side
  # is kept and its buffer slowed to close the rest.
  lassign $best error net arrival
  set master_name $sram_buffer
  foreach {net_tried arrival_tried} $early {
    if {$arrival_tried <= $sram_target && $sram_target - $arrival_tried < $error + 25.0} {
      [$buffer findITerm A] connect $net_tried
      foreach slower $slower_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $slower]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set trial_arrival [arrival_ps [sta::find_pin $sram_name/clk] slow]
        puts [format "cts: %s trial on %s with %s, %.1f ps" $sram_name [$net_tried getName] $slower \
          $trial_arrival]
        if {abs($trial_arrival - $sram_target) < $error} {
          set error [expr {abs($trial_arrival - $sram_target)}]
          set net $net_tried
          set arrival $trial_arrival
          set master_name $slower
        }
      }
      [$buffer findITerm A] disconnect
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $master_name]
  [$buffer findITerm A] connect $net
  puts [format "cts: %s on %s by %s, %.1f ps, %.1f ps ahead" $sram_name [$net getName] $master_name \
    $arrival [expr {$register_mean - $arrival}]]
}
global_connect

# LATENCY PADDING
# Buffers between the clk pin and the root bring the registers' mean to CLOCK_LATENCY_PS, so that
# every partition meets the top's taps with the same latency. The last one is sized to the rest.
set pad_masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set pads 0
estimate_parasitics -placement
set mean [mean_register_arrival]
while {$::env(CLOCK_LATENCY_PS) - $mean > 2.0 && $pads < 16} {
  set pad [new_buffer BUFx4f_ASAP7_75t_L clock_pad_$pads $port_x $port_y]
  set padded [odb::dbNet_create $block clock_pad_${pads}_net]
  $padded setSigType CLOCK
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $padded
  }
  [$pad findITerm A] connect $clock_net
  [$pad findITerm Y] connect $padded
  incr pads

  set best {}
  foreach master_name $pad_masters {
    $pad swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set trial [mean_register_arrival]
    set error [expr {abs($::env(CLOCK_LATENCY_PS) - $trial)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $master_name $trial]
    }
  }
  lassign $best error master_name trial
  $pad swapMaster [[ord::get_db] findMaster $master_name]
  if {$trial > $::env(CLOCK_LATENCY_PS) && $trial - $::env(CLOCK_LATENCY_PS) > $::env(CLOCK_LATENCY_PS) - $mean} {
    # One buffer more overshoots by more than it gains, so it comes out again.
    foreach iterm [$padded getITerms] {
      if {[$iterm getInst] eq $pad} continue
      $iterm disconnect
      $iterm connect $clock_net
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $padded
    incr pads -1
    break
  }
  set mean $trial
}
global_connect
puts [format "cts: %d pad buffers, register mean %.1f ps" $pads $mean]

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS ON THE TREE
# The port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# INSERTION REPORT
sta::worst_slack_cmd max
insertion_report $::env(REPORTS_DIR)/4_cts_insertion.rpt
puts [read [open $::env(REPORTS_DIR)/4_cts_insertion.rpt]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
