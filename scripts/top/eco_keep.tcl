# TOP ECO STEP OVER THE KEPT WIRING
# The top's step "keep" (TOP_ECO_STEPS): the east mouth's supply via stacks taken out, then hold and
# setup on the step before's own extraction, and only the changed nets routed again over the kept
# wiring. After the all step (runs/top_route_4.rst) the top read setup -9.8 ps at SS on 55
# endpoints in its own extraction, and sign-off found one routing fault: an M3 spacing fault at
# (326.7, 36.5) um between _03007_ and the M3 pad of a VDD via stack from M2 to M5.
#
# The procedures below repeat those of scripts/top/eco.tcl, whose text is part of the earlier steps'
# stamps: changing it would run every ECO step of the top again.
source $::env(SCRIPTS_DIR)/load.tcl
set deferred [open $::env(RESULTS_DIR)/eco_deferred.sdc w]
puts $deferred "# constraints follow the extraction"
close $deferred
load_design $::env(ECO_INPUT).odb eco_deferred.sdc
set script_dir [file dirname [info script]]
source [file join $script_dir clock_common.tcl]
source [file join $script_dir .. partition_reports.tcl]

if {$::env(ECO_REPAIR) ne "keep"} {
  error "ECO_REPAIR is $::env(ECO_REPAIR); scripts/top/eco_keep.tcl runs only the step \"keep\""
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
  report_taps {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk u_shared/clk} "ECO keep step, $label"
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
  puts "ECO keep: $kept cells changed master in place with the same pin shapes, and keep their wiring"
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

# EAST MOUTH SUPPLY STACKS
# The core grid's first M5 strap pair east of the shared partition (VSS at x 326.40 um, VDD at
# 326.59 um) runs 1.1 um past the partition's east edge, where the east channel's nets turn into the
# strip round the partition's south-east corner. Every row there has an M2-to-M5 via stack on each
# rail, whose M3 and M4 pads close both layers at that x. The routed top kept 46 router markers at
# x 320 to 330 um, y 20 to 40 um after the all step, and sign-off's one routing fault is an M3 pad of
# such a stack. The strap pair west of it was kept out of the strip's last 6 um when the grid was
# built (scripts/top/pdn.tcl); this pair is taken out of the mouth here, on the routed database: its
# stacks from M2 to M5 are removed in the rows from mouth_below_um under the partition's south edge
# to mouth_above_um over it, within mouth_width_um of its east edge. The straps, their M6 vias and
# the rails stay; the rails in those rows are fed from the strap pairs 5.4 um to either side. The
# grid check and the IR runs read the result.
set ::mouth_width_um 2.0
set ::mouth_below_um 8.0
set ::mouth_above_um 6.0
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc clear_mouth_stacks {} {
  set block [ord::get_db_block]
  set shared [[$block findInst u_shared] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [$shared xMax]
  set x1 [expr {$x0 + round($::mouth_width_um * $dbu)}]
  set y0 [expr {[$shared yMin] - round($::mouth_below_um * $dbu)}]
  set y1 [expr {[$shared yMin] + round($::mouth_above_um * $dbu)}]
  set removed [dict create]
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
        if {[$box isVia]} {
          set kind [join [via_layers $box] -]
          if {$kind ni {M2-M3 M3-M4 M4-M5}} continue
        } else {
          # The M3 pads that pdngen adds to the stacks (DRCFILL) go with them.
          if {[[$box getTechLayer] getName] ne "M3" || [$box getWireShapeType] ne "DRCFILL"} continue
          set kind M3-pad
        }
        dict incr removed "$name $kind"
        odb::dbSBox_destroy $box
      }
    }
  }
  if {![dict size $removed]} {
    error "no supply via stack in the east mouth, x [microns $x0] to [microns $x1] um,\
      y [microns $y0] to [microns $y1] um"
  }
  dict for {kind count} $removed {
    puts [format "ECO keep: removed %d %s shapes in the east mouth (x %.2f to %.2f, y %.2f to %.2f um)" \
      $count $kind [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
  }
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
clear_mouth_stacks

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

# HOLD MEND
# The same mend as the partitions' keep step (scripts/eco_keep.tcl), here the step's whole hold
# repair. Each endpoint under ECO_HOLD_MEND_BELOW at either scene gets delay cells of
# ECO_HOLD_MEND_CELL on its own pin, placed at its cell, as many as reach ECO_HOLD_MEND_MARGIN at
# ECO_HOLD_MEND_GAIN_PS each, as long as its setup slack at the slow scene, less
# ECO_HOLD_MEND_SETUP_PS a cell, stays above the setup margin. The gain is what one BUFx2 at an SI
# pin gave at FF on sign-off's extraction of the shared partition: 20.5 ps of delay less 9.1 ps of
# hold time. Slack is not read again after an insertion, since the net that the cell splits loses
# its extracted parasitics in this session. insert_buffer numbers the names that it is given, and a
# cell and a net of the same name break the Verilog netlist, so the two differ. Top-level ports are
# left out: their budgets are the constraints'.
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
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  set added 0
  dict for {name slack} $ends {
    set pin [get_pins $name]
    set count [expr {int(ceil(($::env(ECO_HOLD_MEND_MARGIN) - $slack) / $::env(ECO_HOLD_MEND_GAIN_PS)))}]
    set setup_paths [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
    set setup [expr {[llength $setup_paths] ? [sta::time_sta_ui [[lindex $setup_paths 0] slack]] : 1e6}]
    set room [expr {int(floor(($setup - $::env(ECO_SETUP_MARGIN)) / $::env(ECO_HOLD_MEND_SETUP_PS)))}]
    if {$room < $count} {
      puts [format "ECO hold mend: %s at %.1f ps wants %d cells, setup slack %.1f ps leaves room for %d" \
        $name $slack $count $setup $room]
      set count [expr {max($room, 0)}]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name hold_mend_cell -net_name hold_mend_net
      incr added
    }
    puts [format "ECO hold mend: %s at %.1f ps, %d cells, setup slack %.1f ps" $name $slack $count $setup]
  }
  puts "ECO hold mend: $added cells on [dict size $ends] endpoints"
}

# REPAIR
# Setup by sizing alone, which keeps every net and so its extracted parasitics, then hold by delay
# cells on the endpoints' own pins (the hold mend below). The all step and a first run of this step
# repaired hold with repair_timing, which put its buffer on the input's own net: s_axis_tuser[1]
# fans out to u_ingress.beat_user[1], whose hold was +6.7 ps at FF, and to u_ingress.count_sync_error,
# whose setup was near its margin. The new buffer's net had no parasitics in the session (EST-0027),
# which read setup +10.2 ps, and once routed and extracted the path read -13.8 ps. A cell on the
# endpoint's pin delays that endpoint alone, on a net of a few microns.
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -verbose
mend_hold
figures repaired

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
puts "ECO keep: [dict size $changed] cells added, resized or moved"

# REROUTE
# Only the changed nets lose their wires; the router routes them over the kept wiring, and its
# repair rounds work on what its first check finds, the mouth included.
set nets [changed_nets $cells_before $pins_before]
puts "ECO keep: [llength $nets] nets changed"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_keep.rpt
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
puts "ECO keep: $violations router markers after the detailed route"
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
  puts "ECO keep: $tied supply pins tied to their rails"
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
puts "ECO keep took [expr {[clock seconds] - $start}] s"
