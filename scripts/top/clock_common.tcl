# BUFFERS
# Every clock buffer at the top is SLVT, as in the partitions' trees, so that the top's part of each
# path from the clk port tracks theirs between the corners.
set ::htree_buffer BUFx16f_ASAP7_75t_SL
set ::tap_buffer BUFx12f_ASAP7_75t_SL
set ::match_buffer BUFx4_ASAP7_75t_SL
set ::trim_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc pin_centre {iterm} {
  lassign [box_microns [$iterm getBBox]] left bottom right top
  return [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock: net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# Free sites are tracked row by row. Taps and every fixed or firm cell block their sites, and so do
# the clock buffers placed here, each with room for the largest size that trimming may give it.
proc clock_rows {} {
  if {[info exists ::clock_rows]} {
    return $::clock_rows
  }
  set ::clock_rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend ::clock_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
  }
  array set ::clock_blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
    set box [$inst getBBox]
    lappend ::clock_blocked([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $::clock_rows
}

proc site_free {y x0 x1} {
  if {![info exists ::clock_blocked($y)]} {
    return 1
  }
  foreach interval $::clock_blocked($y) {
    lassign $interval left right
    if {$x0 < $right && $x1 > $left} {
      return 0
    }
  }
  return 1
}

proc release_sites {name} {
  foreach y [array names ::clock_blocked] {
    set kept {}
    foreach interval $::clock_blocked($y) {
      if {[lindex $interval 2] ne $name} {
        lappend kept $interval
      }
    }
    set ::clock_blocked($y) $kept
  }
}

proc destroy_buffer {inst} {
  release_sites [$inst getName]
  odb::dbInst_destroy $inst
}

# A buffer on the free site nearest to x y, in its row's orientation, and firm, so that legalisation
# moves the logic around it and not the buffer.
proc place_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock: no cell $master_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [expr {max([$master getWidth], [[[ord::get_db] findMaster $::htree_buffer] getWidth])}]
  set best {}
  foreach row [clock_rows] {
    lassign $row bottom top left right orient site origin
    if {abs($bottom - $y) > 8 * ($top - $bottom) || $right - $left < $width} continue
    set start [expr {min(max($x, $left), $right - $width)}]
    set start [expr {$origin + (($start - $origin) / $site) * $site}]
    for {set step 0} {$step < 600} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set candidate [expr {$start + $offset}]
      if {$candidate < $left || $candidate + $width > $right} continue
      if {[site_free $bottom $candidate [expr {$candidate + $width}]]} {
        set distance [expr {abs($candidate - $x) + abs($bottom - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $candidate $bottom $orient]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "clock: no free site near [microns $x] [microns $y] for $name"
  }
  lassign $best distance x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::clock_blocked($y) [list $x [expr {$x + $width}] $name]
  return $inst
}

proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Late arrival at SS and early arrival at FF, with the constraints' derates, in ps.
proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc early_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

proc report_taps {pins label} {
  set lines [list "Partition clock taps, $label" \
    [format "%-14s %12s %12s" tap "SS late" "FF early"] \
    [format "%-14s %12.1f %12.1f" "root input" [late_arrival clk_root_buffer/A] [early_arrival clk_root_buffer/A]]]
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [late_arrival $pin]
    lappend early [early_arrival $pin]
    lappend lines [format "%-14s %12.1f %12.1f" $pin [lindex $late end] [lindex $early end]]
  }
  lappend lines [format "%-14s %12.1f %12.1f" spread \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
  set text [join $lines "\n"]
  puts $text
  set handle [open [file join $::env(REPORTS_DIR) clock_taps.rpt] a]
  puts $handle "$text\n"
  close $handle
}
