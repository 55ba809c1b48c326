set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] partition_reports.tcl]

proc mean_register_arrival {} {
  sta::worst_slack_cmd max
  return [lindex [arrival_summary [register_clock_pins] slow] 2]
}

proc place_in_core {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}

proc new_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  place_in_core $inst $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The steps below that only the shared partition needs are off unless its settings name them.
proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc enabled {name} {
  return [expr {[setting $name] eq "1"}]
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

# TRUNK
# The tree's root stands at the middle of its sinks, 140 um from the pin buffer in the shared
# partition. Unrepeated, that wire was estimated at 31 ps and came to 70 ps once routed, while the
# ungated registers' delay line beside it did not move, so they ended 60 ps ahead of the rest. The
# trunk is repeated every CLOCK_TRUNK_STEP_UM instead. The tree's single-fanout buffers between the
# root and the first clock gate only re-drive a few microns of wire, so they are taken out.
if {[setting CLOCK_TRUNK_STEP_UM] ne ""} {
  set trunk_step $::env(CLOCK_TRUNK_STEP_UM)
  lassign [pin_centre [$pin_buffer findITerm Y]] pin_buffer_x pin_buffer_y
  foreach load [$pin_net getITerms] {
    if {[$load getInst] eq $pin_buffer} continue
    lassign [pin_centre $load] load_x load_y
    set distance [expr {(abs($load_x - $pin_buffer_x) + abs($load_y - $pin_buffer_y)) / double($dbu)}]
    if {$distance < $trunk_step} continue

    set sink $load
    while {1} {
      set inst [$sink getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set output [[$inst findITerm Y] getNet]
      set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
      if {[llength $loads] != 1} break
      set next [lindex $loads 0]
      $sink disconnect
      [$inst findITerm Y] disconnect
      $next disconnect
      puts "cts: trunk buffer [$inst getName] taken out"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set sink $next
    }
    if {[$sink getNet] eq "NULL"} {
      $sink connect $pin_net
    }

    set count [expr {int(ceil($distance / $trunk_step)) - 1}]
    set driven $sink
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($count + 1)}]
      set x [expr {round($pin_buffer_x + $fraction * ($load_x - $pin_buffer_x))}]
      set y [expr {round($pin_buffer_y + $fraction * ($load_y - $pin_buffer_y))}]
      set repeater [new_buffer $::env(CLOCK_PIN_BUFFER) clock_trunk_$index $x $y]
      set trunk_net [odb::dbNet_create $block clock_trunk_${index}_net]
      $trunk_net setSigType CLOCK
      $driven disconnect
      $driven connect $trunk_net
      [$repeater findITerm Y] connect $trunk_net
      [$repeater findITerm A] connect $pin_net
      set driven [$repeater findITerm A]
    }
    puts [format "cts: trunk of %.0f um to %s, %d repeaters" $distance [[$sink getInst] getName] $count]
  }
  estimate_parasitics -placement
}

# With SRAM_CLOCK_AT_TAP an SRAM's buffer stands at the tree pin that it taps, so the tree net
# carries only a pin and the long wire to the SRAM hangs on the buffer. Standing next to the SRAM,
# the shared partition's buffers put up to 60 um of wire each on the tree's upper nets, which moved
# the registers' mean by 35 ps.
proc tap_place {buffer taps net} {
  if {![enabled SRAM_CLOCK_AT_TAP]} return
  lassign [dict get $taps [$net getName]] x y
  place_in_core $buffer $x $y
}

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
  set taps {}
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
    dict set taps [$net getName] [pin_centre $iterm]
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
    tap_place $buffer $taps $net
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
      tap_place $buffer $taps $net_tried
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
  tap_place $buffer $taps $net
  [$buffer findITerm A] connect $net
  puts [format "cts: %s on %s by %s, %.1f ps, %.1f ps ahead" $sram_name [$net getName] $master_name \
    $arrival [expr {$register_mean - $arrival}]]
}
global_connect

# UNGATED REGISTERS
# The few registers that no clock gate drives hang on a delay line from the pin buffer, which the
# tree builder sizes against its own estimate of the gated branches. With CLOCK_UNGATED_TRIM the
# line is lengthened or shortened here until their mean meets the registers' mean, and its first
# buffer is then sized to close the rest.
proc clock_path {pin} {
  set gates 0
  set buffers 0
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } else {
      incr buffers
      set net [[$inst findITerm A] getNet]
    }
  }
  return [list $gates $buffers]
}

proc ungated_pins {} {
  set pins {}
  foreach pin [register_clock_pins] {
    if {[lindex [clock_path $pin] 0] == 0} { lappend pins $pin }
  }
  return $pins
}

proc ungated_error {pins} {
  sta::worst_slack_cmd max
  set all [lindex [arrival_summary [register_clock_pins] slow] 2]
  return [expr {$all - [lindex [arrival_summary $pins slow] 2]}]
}

set ungated {}
if {[enabled CLOCK_UNGATED_TRIM]} {
  set ungated [ungated_pins]
}
if {[llength $ungated]} {
  set head_iterm {}
  foreach load [$pin_net getITerms] {
    set inst [$load getInst]
    if {$inst eq $pin_buffer || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[string match clock_trunk_* [$inst getName]]} continue
    lappend head_iterm $load
  }
  if {[llength $head_iterm] != 1} {
    error "cts: expected one delay line on the pin net, found [llength $head_iterm]"
  }
  set head_iterm [lindex $head_iterm 0]
  set error [ungated_error $ungated]
  puts [format "cts: %d ungated registers %.1f ps ahead of the mean" [llength $ungated] $error]

  # whole stages
  set line_buffers 0
  while {$error > 10.0 && $line_buffers < 12} {
    set head [$head_iterm getInst]
    lassign [pin_centre $head_iterm] x y
    set line_buffer [new_buffer $::env(CLOCK_PIN_BUFFER) clock_line_$line_buffers $x $y]
    set line_net [odb::dbNet_create $block clock_line_${line_buffers}_net]
    $line_net setSigType CLOCK
    $head_iterm disconnect
    $head_iterm connect $line_net
    [$line_buffer findITerm Y] connect $line_net
    [$line_buffer findITerm A] connect $pin_net
    set head_iterm [$line_buffer findITerm A]
    incr line_buffers
    estimate_parasitics -placement
    set error [ungated_error $ungated]
  }
  while {$error < -10.0} {
    set head [$head_iterm getInst]
    set output [[$head findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [$output getITerms] [$head findITerm Y]]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set next [lindex $loads 0]
    $head_iterm disconnect
    [$head findITerm Y] disconnect
    $next disconnect
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
    $next connect $pin_net
    set head_iterm $next
    estimate_parasitics -placement
    set error [ungated_error $ungated]
    puts [format "cts: delay line stage taken out, %.1f ps" $error]
  }

  # last part of a stage
  set head [$head_iterm getInst]
  set best [list [expr {abs($error)}] [[$head getMaster] getName] $error]
  foreach master_name {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
      BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    $head swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set trial [ungated_error $ungated]
    if {abs($trial) < [lindex $best 0]} {
      set best [list [expr {abs($trial)}] $master_name $trial]
    }
  }
  $head swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics -placement
  puts [format "cts: delay line head %s by %s, ungated registers %.1f ps from the mean" [$head getName] \
    [lindex $best 1] [lindex $best 2]]
}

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

# The loop sizes only the newest pad, and with the one before it fixed the shared partition came
# no nearer than 5 ps over the target. With CLOCK_PAD_PAIR the last two pads are sized together.
if {[enabled CLOCK_PAD_PAIR] && $pads >= 2} {
  set previous [$block findInst clock_pad_[expr {$pads - 2}]]
  set last [$block findInst clock_pad_[expr {$pads - 1}]]
  set best {}
  foreach previous_master $pad_masters {
    foreach last_master $pad_masters {
      $previous swapMaster [[ord::get_db] findMaster $previous_master]
      $last swapMaster [[ord::get_db] findMaster $last_master]
      estimate_parasitics -placement
      set trial [mean_register_arrival]
      set error [expr {abs($::env(CLOCK_LATENCY_PS) - $trial)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $previous_master $last_master $trial]
      }
    }
  }
  lassign $best error previous_master last_master mean
  $previous swapMaster [[ord::get_db] findMaster $previous_master]
  $last swapMaster [[ord::get_db] findMaster $last_master]
  estimate_parasitics -placement
}
global_connect
puts [format "cts: %d pad buffers, register mean %.1f ps" $pads $mean]

# INPUT BUFFERS
# The placer leaves an input's buffer beside the registers it feeds, in the shared partition up to
# 185 um from the pin, and the port's own driver then drives that wire (refin_ref lost 158 ps so).
# With INPUT_BUFFER_AT_PIN each input's first buffer is moved to its pin before the repair below,
# which can then size and buffer the wire behind it.
if {[enabled INPUT_BUFFER_AT_PIN]} {
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq "clk"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      puts "cts: input [$bterm getName] drives [llength $loads] pins, not moved"
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      puts "cts: input [$bterm getName] drives [$inst getName], not moved"
      continue
    }
    lassign [pin_centre [lindex [$bterm getBPins] 0]] pin_x pin_y
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance < 5.0} continue
    place_in_core $inst $pin_x $pin_y
    incr moved
    puts [format "cts: input %s buffer %s moved %.1f um to its pin" [$bterm getName] [$inst getName] $distance]
  }
  puts "cts: $moved input buffers moved to their pins"
}

# INPUT CHAIN BUFFERS
# The placement stage's repair buffered each input towards where its register then stood. With
# PORT_REGISTER_AT_PIN the register has since moved towards the pin, and the buffers behind the
# first one stayed: in the shared partition's first routed build, refin_data[49] ran from its pin
# buffer at the south edge 174 um north to such a buffer and 92 um back south to its register,
# 131.4 ps in that buffer's wire, and missed setup by 17.8 ps at SS. Each input that reaches one
# register's data pin through single-load buffers alone has the buffers behind its first spread
# evenly on the line from the first buffer to the register.
if {[enabled PORT_REGISTER_AT_PIN]} {
  set moved 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] in {clk scan_en test_mode}} continue
    set chain {}
    set register ""
    for {set depth 0} {$depth < 6} {incr depth} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$load getMTerm] getName] eq "D"} {
        set register $inst
        break
      }
      if {![regexp {^(BUF|HB)} [$master getName]]} break
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} break
    }
    if {$register eq "" || [llength $chain] < 2} continue
    incr chains
    lassign [[lindex $chain 0] getLocation] first_x first_y
    lassign [$register getLocation] reg_x reg_y
    set count [llength $chain]
    for {set i 1} {$i < $count} {incr i} {
      set inst [lindex $chain $i]
      set x [expr {round($first_x + ($reg_x - $first_x) * double($i) / $count)}]
      set y [expr {round($first_y + ($reg_y - $first_y) * double($i) / $count)}]
      lassign [$inst getLocation] old_x old_y
      set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
      if {$distance < 5.0} continue
      place_in_core $inst $x $y
      incr moved
      puts [format "cts: input %s buffer %s moved %.1f um onto the line to %s" [$bterm getName] \
        [$inst getName] $distance [$register getName]]
    }
  }
  puts "cts: $moved buffers of $chains input chains moved onto the line to their registers"
}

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
