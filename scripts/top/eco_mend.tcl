# TOP ECO STEP: MEND AFTER THE CLOCK BALANCE
# The top's step "mend" (TOP_ECO_STEPS), on the balance step's routed database. The balance step
# read the constraints before it moved the leaf trees, so its port budgets counted from a reference
# register chosen on the old clock (at_mean_arrival), and OpenSTA can't replace an input delay that
# has a reference pin. Read afresh on the balance step's extraction, as sign-off reads them, the core
# inputs' hold was -12.1 ps at FF (s_axis_tdata[21] to u_ingress.beat_data[21], TNS -229.0 ps) and
# setup -0.7 ps at SS (u_egress.read_pointer[1] to m_axis_tdata[38]). This step reads them afresh,
# trims the capture branches' buffers under a ceiling, repairs setup by sizing and hold by the
# balance step's mend, and routes only the changed nets.
#
# The procedures below repeat those of scripts/top/eco_balance.tcl, whose text is part of the
# earlier steps' stamps.
source $::env(SCRIPTS_DIR)/load.tcl
set deferred [open $::env(RESULTS_DIR)/eco_deferred.sdc w]
puts $deferred "# constraints follow the extraction"
close $deferred
load_design $::env(ECO_INPUT).odb eco_deferred.sdc
set script_dir [file dirname [info script]]
source [file join $script_dir clock_common.tcl]
source [file join $script_dir .. partition_reports.tcl]

if {$::env(ECO_REPAIR) ne "mend"} {
  error "ECO_REPAIR is $::env(ECO_REPAIR); scripts/top/eco_mend.tcl runs only the step \"mend\""
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source [file join $script_dir global_route_pre.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# PARASITICS
# Each extraction runs in a process of its own on the database as written (scripts/top/eco.tcl
# says why). ASAP7 has one rule set, so both corners read the same file.
proc read_spef_corners {} {
  read_spef -corner slow $::env(ECO_EXTRACT_SPEF)
  read_spef -corner fast $::env(ECO_EXTRACT_SPEF)
}

proc read_extraction {stem} {
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/$stem.odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/$stem.spef
  file delete $::env(ECO_EXTRACT_SPEF)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join $::script_dir .. extract.tcl] \
    > $::env(LOG_DIR)/${stem}_extract.log 2>@1
  if {![file exists $::env(ECO_EXTRACT_SPEF)]} {
    error "extraction of $stem.odb wrote no SPEF (see $::env(LOG_DIR)/${stem}_extract.log)"
  }
  read_spef_corners
  # The SDC is read once, on the first extraction, as in scripts/top/eco.tcl.
  if {![info exists ::constraints_read]} {
    set ::clock_tree_built 1
    source $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    set ::constraints_read 1
  }
}

# FIGURES
proc limit_count {scene} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes $scene -digits 1
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)$} $line]} {
      incr count
    }
  }
  return $count
}

proc slack_line {scene side} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [$end slack]}]
  }
  set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    error "no $side paths at $scene"
  }
  puts [format "%-5s %-3s worst %7.1f ps  total %9.1f ps  failing endpoints %d" $scene $side \
    [sta::time_sta_ui [[lindex $worst 0] slack]] [sta::time_sta_ui $total] [llength $ends]]
}

proc figures {label} {
  puts "ECO figures $label"
  foreach scene {slow fast} {
    foreach side {max min} {
      slack_line $scene $side
    }
  }
  foreach scene {slow fast} {
    puts [format "%-5s pins over their slew or capacitance limit: %d" $scene [limit_count $scene]]
  }
  report_taps {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk u_shared/clk} "ECO mend step, $label"
}

# SNAPSHOT
proc cell_records {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
  return $cells
}

proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] \
      {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $nets
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set record [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $record} {
      lappend changed $name
    }
  }
  return $changed
}

# A cell's pin shapes in its master, pin by pin. The threshold-voltage flavours of an ASAP7 cell
# differ in their implant layers alone.
proc pin_shapes {master_name} {
  if {![info exists ::pin_shapes($master_name)]} {
    set shapes {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [$mterm getName] [lsort $boxes]
    }
    set ::pin_shapes($master_name) [lsort -stride 2 $shapes]
  }
  return $::pin_shapes($master_name)
}

# A net is routed again when its pins changed, or when one of its cells moved or took a master with
# other pin shapes. A cell that only changed flavour in place keeps its pins where the wires reach
# them, so its nets keep their wiring and the extraction that the repair read: the all step routed
# again every net of its 86 resized cells, 75 of them flavour swaps, and setup went from +10.2 ps in
# its session to -9.8 ps once routed and extracted.
proc changed_nets {cells_before pins_before} {
  set moved [dict create]
  set kept 0
  foreach name [changed_cells $cells_before] {
    if {[dict exists $cells_before $name]} {
      set before [dict get $cells_before $name]
      set inst [[ord::get_db_block] findInst $name]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[lrange $before 1 end] eq [lrange $now 1 end] &&
          [pin_shapes [lindex $before 0]] eq [pin_shapes [lindex $now 0]]} {
        incr kept
        continue
      }
    }
    dict set moved $name 1
  }
  puts "ECO mend: $kept cells changed master in place with the same pin shapes, and keep their wiring"
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
      continue
    }
    foreach pin $pins {
      if {[dict exists $moved [lindex $pin 0]]} {
        lappend changed $name
        break
      }
    }
  }
  return $changed
}

# CLOCK CEILING
# Routed, the capture branches of the balance step arrived up to 23 ps later than it read them on its
# session's parasitics, which have no wires for new nets: flat, the latest register was
# u_ingress.beat_data[50] at 578.8 ps against the earliest clock pin, a lane SRAM at 473.8 ps, 105.0 ps
# apart. Each branch's first buffer takes the size whose registers' latest arrival is the latest under
# ECO_CLOCK_CEILING_PS, on the balance step's extraction.
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sinks_late {sinks} {
  return [tcl::mathfunc::max {*}[lmap iterm $sinks \
    {late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
}

proc trim_capture_branches {ceiling} {
  set block [ord::get_db_block]
  set sizes [concat $::trim_buffers $::htree_buffer]
  set trimmed 0
  foreach inst [$block getInsts] {
    if {![regexp {^clk_capture_(\d+)_0$} [$inst getName] -> index]} continue
    set tail [$block findNet clk_capture_${index}_net_0]
    if {$tail eq "NULL"} {
      error "clock: no net clk_capture_${index}_net_0 for [$inst getName]"
    }
    set sinks [net_sinks $tail]
    set cell [get_cells [$inst getName]]
    set before [list [[$inst getMaster] getName] [sinks_late $sinks]]
    set best {}
    set fastest {}
    foreach size $sizes {
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      set late [sinks_late $sinks]
      if {$fastest eq "" || $late < [lindex $fastest 1]} {
        set fastest [list $size $late]
      }
      if {$late <= $ceiling && ($best eq "" || $late > [lindex $best 1])} {
        set best [list $size $late]
      }
    }
    if {$best eq ""} {
      puts [format "clock: %s cannot bring its registers under %.1f ps, %s gives %.1f ps" \
        [$inst getName] $ceiling {*}$fastest]
      set best $fastest
    }
    replace_cell $cell [lindex [get_lib_cells */[lindex $best 0]] 0]
    if {[lindex $best 0] ne [lindex $before 0]} {
      incr trimmed
    }
    puts [format "clock: %s, %d registers, %s at %.1f ps to %s at %.1f ps (SS, latest)" [$inst getName] \
      [llength $sinks] {*}$before {*}$best]
  }
  if {!$trimmed} {
    puts "clock: every capture branch is under the ceiling of $ceiling ps already"
  }
}

# HOLD MEND
# As in the keep step, with one change: where an endpoint's setup leaves no room for a cell on its
# own pin, the cells go on the first input pin along its hold path that has room, counted from the
# start, setup being read through that pin. The input capture
# registers' D pins carry s_axis_tvalid's enable path, which has the least setup, while each data
# bit's own path to its multiplexer has over 100 ps.
# The path searches are sorted by slack. With one path a group, the list holds a path of every group
# that reaches the pin, and taking the first of them once read 609.6 ps of setup at an input
# register's D pin, whose two new cells then left it at -21.5 ps.
proc setup_through {pin {side through}} {
  set paths [find_timing_paths -path_delay max -scenes slow -$side $pin -group_path_count 1 -sort_by_slack]
  return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e6}]
}

proc mend_hold {} {
  set cell [lindex [get_lib_cells */$::env(ECO_HOLD_MEND_CELL)] 0]
  if {$cell eq ""} {
    error "no library cell $::env(ECO_HOLD_MEND_CELL) for the hold mend"
  }
  set ends [dict create]
  foreach scene {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MEND_BELOW) -sort_by_slack] {
      set pin [$end pin]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name $pin]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
        dict set ends $name [list $slack $scene]
      }
    }
  }
  set added 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name record} $ends {
    lassign $record slack scene
    set count [expr {int(ceil(($::env(ECO_HOLD_MEND_MARGIN) - $slack) / $::env(ECO_HOLD_MEND_GAIN_PS)))}]
    set target [get_pins $name]
    set setup [setup_through $target to]
    set room [expr {int(floor(($setup - $::env(ECO_SETUP_MARGIN)) / $::env(ECO_HOLD_MEND_SETUP_PS)))}]
    if {$room < $count} {
      set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $target -group_path_count 1 \
        -sort_by_slack] 0]
      # The path's pins run from the clock source; the candidates are the data pins after its
      # startpoint, since a cell on the launch clock would move every register of that branch.
      set points [lreverse [[$path path] pins]]
      set first [lsearch -exact [lmap point $points {get_full_name $point}] \
        [get_full_name [[[$path path] start_path] pin]]]
      set candidates {}
      foreach point [lrange $points [expr {$first + 1}] end] {
        if {[$point is_top_level_port] || [get_property $point direction] ne "input"} continue
        lappend candidates $point
      }
      foreach point $candidates {
        set point_setup [setup_through $point]
        set point_room [expr {int(floor(($point_setup - $::env(ECO_SETUP_MARGIN)) / $::env(ECO_HOLD_MEND_SETUP_PS)))}]
        if {$point_room >= $count} {
          set target $point
          set setup $point_setup
          set room $point_room
          break
        }
      }
    }
    if {$room < $count} {
      puts [format "ECO hold mend: %s at %.1f ps wants %d cells, setup slack %.1f ps leaves room for %d" \
        $name $slack $count $setup $room]
      set count [expr {max($room, 0)}]
    }
    set inst [sta::sta_to_db_inst [$target instance]]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $target -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name hold_mend_cell -net_name hold_mend_net
      incr added
    }
    puts [format "ECO hold mend: %s at %.1f ps, %d cells on %s, setup slack %.1f ps" $name $slack $count \
      [get_full_name $target] $setup]
  }
  puts "ECO hold mend: $added cells on [dict size $ends] endpoints"
}

# ROUTING
proc route_arguments {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  return [concat $arguments -droute_end_iter $::env(ECO_DRT_ITERATIONS) \
    -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1]
}

# A pin without an access point stops the router (DRT-1231): that net's wires are cleared too and
# the router runs again, as in scripts/top/eco.tcl.
proc route_changed {} {
  set block [ord::get_db_block]
  set attempts 0
  file delete $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}[route_arguments]} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    incr attempts
    if {$attempts > 5 || ![regexp {DRT-1231\] (?:Pin|Inst pin) (\S+)/(\S+) } $output -> inst_name term_name]} {
      error "ECO detailed route: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    puts "ECO: pin $inst_name/$term_name has no access point, [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {![file exists $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt]} {
    error "detailed_route wrote no DRC report"
  }
}

# BEFORE
file delete -force $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
read_extraction $::env(ECO_INPUT)
figures before
set start [clock seconds]

log_cmd remove_fillers
set cells_before [cell_records]
set pins_before [net_pins]

# The clock nets' non-default rules are off for the incremental global route (GRT-0183), as in
# scripts/top/eco.tcl, and given back before the detailed route.
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
log_cmd global_route -start_incremental

# CLOCK
trim_capture_branches $::env(ECO_CLOCK_CEILING_PS)
figures clock

# REPAIR
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -verbose
mend_hold
figures repaired
if {![llength [changed_cells $cells_before]]} {
  error "nothing to mend: no endpoint under the setup or hold margin"
}

# LEGALISE
# Only new and resized cells may move.
set changed [dict create]
foreach name [changed_cells $cells_before] {
  dict set changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "ECO mend: [dict size $changed] cells added, resized or moved"

# REROUTE
set nets [changed_nets $cells_before $pins_before]
puts "ECO mend: [llength $nets] nets changed"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_mend.rpt
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_changed
set violations [drt::detailed_route_num_drvs]
puts "ECO mend: $violations router markers after the detailed route"
if {![design_is_routed]} {
  error "unrouted nets after the ECO's detailed route"
}

# SUPPLY PINS
# global_connect passes over dont_touch cells, and the design step's tap delay buffers are dont_touch
# against repair: sign-off's grid check found their 8 supply pins on no net, and its IR run could not
# count their current. Each cell's unconnected supply pins are tied to their rail here, the cell
# being released for the edit and held again after it. Their rails are the rows' follow pins, which
# their pins already touch.
proc tie_supply_pins {} {
  set block [ord::get_db_block]
  set rails [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
  set tied 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {![dict exists $rails $type] || [$iterm getNet] ne "NULL"} continue
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [dict get $rails $type]
      $inst setDoNotTouch $held
      incr tied
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[dict exists $rails [[$iterm getMTerm] getSigType]] && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is still on no net"
      }
    }
  }
  puts "ECO mend: $tied supply pins tied to their rails"
}

# REFILL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
tie_supply_pins
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

read_extraction $::env(ECO_OUTPUT)
figures after
puts "ECO mend took [expr {[clock seconds] - $start}] s"
