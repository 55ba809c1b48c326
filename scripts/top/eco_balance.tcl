# TOP ECO STEP: CLOCK BALANCE
# The top's step "balance" (TOP_ECO_STEPS), on the keep step's routed database. Flat timing on every
# level's final netlist and extraction found two misses that the top's own timing cannot see, since
# at the top the partitions are timing views (runs/top_route_4.rst, own checks):
# - skew 108.1 ps, from 453.0 ps at a group of the east leaf's registers to 561.2 ps at a shared
#   partition SRAM; the east leaf's buffers clkbuf_leaf_42 to _70 sit 25 to 30 ps ahead of the rest
#   of the leaf.
# - setup -22.3 ps on the input ports' paths into u_ingress. The port budgets count from the
#   registers' mean clock arrival, which flat is 523.8 ps and at the top 499.4 ps: the top's leaf
#   trees reach their registers 29 ps sooner than the partitions' trees reach theirs (528.0 ps).
# The step lifts every leaf buffer whose registers arrive under ECO_CLOCK_FLOOR_PS, then delays each
# leaf tree at its root until its registers' mean reaches ECO_LEAF_TARGET_PS, the partitions' mean,
# and the SRAM's branch with it. The top's own timing then counts the port budgets as flat timing
# does. The registers that the core inputs reach with less than ECO_INPUT_CLOCK_SHIFT_PS of setup are
# clocked that much later on branches of their own. Hold is mended on the hold paths' own pins, setup
# repaired by sizing, and only the changed nets are routed again.
#
# The procedures below repeat those of scripts/top/eco_keep.tcl and scripts/top/eco.tcl, whose text
# is part of the earlier steps' stamps.
source $::env(SCRIPTS_DIR)/load.tcl
set deferred [open $::env(RESULTS_DIR)/eco_deferred.sdc w]
puts $deferred "# constraints follow the extraction"
close $deferred
load_design $::env(ECO_INPUT).odb eco_deferred.sdc
set script_dir [file dirname [info script]]
source [file join $script_dir clock_common.tcl]
source [file join $script_dir .. partition_reports.tcl]

if {$::env(ECO_REPAIR) ne "balance"} {
  error "ECO_REPAIR is $::env(ECO_REPAIR); scripts/top/eco_balance.tcl runs only the step \"balance\""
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
  report_taps {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk u_shared/clk} "ECO balance step, $label"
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
  puts "ECO balance: $kept cells changed master in place with the same pin shapes, and keep their wiring"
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


# CLOCK SINKS
proc core_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "no register clock pin on clk"
  }
  return $pins
}

proc pin_late {iterm} {
  return [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sink_range {iterms} {
  set late [lmap iterm $iterms {pin_late $iterm}]
  set total 0.0
  foreach value $late {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {$total / [llength $late]}]]
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A chain of delay buffers between a net and the given sinks, placed at x y and legalised later.
# The chain grows until measure comes within 10 ps of aim, half of what a buffer adds, then its first
# buffer's size is trimmed to the figure nearest aim. The sinks move to the chain's end.
proc delay_chain {prefix net sinks x y measure aim limit} {
  set block [ord::get_db_block]
  set source $net
  set tail [new_net ${prefix}_net_0]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tail
  }
  set buffers {}
  while {[llength $buffers] < $limit} {
    set index [llength $buffers]
    set buffer [place_buffer ${prefix}_$index $::match_buffer [expr {$x + 1.2 * $index}] $y]
    $buffer setPlacementStatus PLACED
    if {$index == 0} {
      [$buffer findITerm A] connect $source
    } else {
      set link [new_net ${prefix}_net_$index]
      [[lindex $buffers end] findITerm Y] disconnect
      [[lindex $buffers end] findITerm Y] connect $link
      [$buffer findITerm A] connect $link
    }
    [$buffer findITerm Y] connect $tail
    lappend buffers $buffer
    if {[{*}$measure] >= $aim - 10.0} break
  }
  set first [get_cells [[lindex $buffers 0] getName]]
  set trimmed {}
  foreach master_name $::trim_buffers {
    replace_cell $first [lindex [get_lib_cells */$master_name] 0]
    set value [{*}$measure]
    if {$trimmed eq "" || abs($value - $aim) < abs([lindex $trimmed 1] - $aim)} {
      set trimmed [list $master_name $value]
    }
  }
  replace_cell $first [lindex [get_lib_cells */[lindex $trimmed 0]] 0]
  return [list [llength $buffers] [lindex $trimmed 0] [{*}$measure]]
}

proc sinks_min {sinks} {
  return [lindex [sink_range $sinks] 0]
}

proc sinks_mean {sinks} {
  return [lindex [sink_range $sinks] 2]
}

# CLOCK FLOOR
# Flat, the latest clock pin is a shared partition SRAM at 561.2 ps and the earliest partition pin a
# lane SRAM at 473.8 ps (SS, late). Every top leaf buffer whose registers arrive under the floor gets
# delay buffers at its input, up to the floor and the aim above it.
proc lift_early_leaves {floor aim} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [core_clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves [[$driver getInst] getName] $iterm
  }
  set lifted 0
  dict for {name sinks} $leaves {
    lassign [sink_range $sinks] early late mean
    if {$early >= $floor} continue
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    if {$input eq "NULL"} {
      error "clock: leaf driver $name has no input A to delay"
    }
    lassign [pin_centre $input] x y
    set result [delay_chain clk_floor_[incr lifted] [$input getNet] [list $input] $x [expr {$y + 0.27}] \
      [list sinks_min $sinks] $aim 4]
    puts [format "clock: %s, %d registers from %.1f to %.1f ps (SS), %d delay buffers, first %s, now from %.1f ps" \
      $name [llength $sinks] $early $late {*}$result]
  }
  puts "clock: $lifted leaf buffers lifted to the floor of $floor ps"
}

# LEAF TREES
# Each of the three leaf trees gets delay buffers between its node's padding and its root buffer, up
# to the registers' mean at the target. The SRAM hangs from the strip's node on a branch of its own
# (scripts/top/cts_post.tcl), which is delayed to keep its lead on the strip's registers.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc shift_leaf_trees {target} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set sram_pin [$inst findITerm clk]
    }
  }
  if {![info exists sram_pin]} {
    error "no SRAM at the top"
  }
  set strip_before [sinks_mean [tree_sinks [$block findNet clk_leaf_strip]]]
  set sram_lead [expr {$strip_before - [pin_late $sram_pin]}]
  foreach side {west east strip} {
    set root [$block findNet clk_leaf_$side]
    if {$root eq "NULL"} {
      error "no leaf tree root clk_leaf_$side"
    }
    set registers [tree_sinks $root]
    set before [sinks_mean $registers]
    if {$before >= $target} {
      puts [format "clock: %s leaf, %d registers at %.1f ps (SS mean), at the target already" $side \
        [llength $registers] $before]
      continue
    }
    set loads [net_sinks $root]
    lassign [pin_centre [lindex $loads 0]] x y
    set result [delay_chain clk_leaf_delay_$side $root $loads $x [expr {$y + 0.27}] \
      [list sinks_mean $registers] $target 6]
    lassign [sink_range $registers] early late
    puts [format "clock: %s leaf, %d registers from %.1f ps (SS mean), %d delay buffers, first %s, now %.1f (%.1f to %.1f)" \
      $side [llength $registers] $before {*}$result $early $late]
  }
  set strip_after [sinks_mean [tree_sinks [$block findNet clk_leaf_strip]]]
  set aim [expr {$strip_after - $sram_lead}]
  if {[pin_late $sram_pin] >= $aim} {
    puts [format "clock: SRAM at %.1f ps, at its aim already" [pin_late $sram_pin]]
    return
  }
  lassign [pin_centre $sram_pin] x y
  set result [delay_chain clk_sram_shift [$sram_pin getNet] [list $sram_pin] [expr {$x + 3.0}] $y \
    [list pin_late $sram_pin] $aim 6]
  puts [format "clock: SRAM %d delay buffers, first %s, at %.1f ps, %.1f ps ahead of the strip's registers" \
    {*}$result [expr {$strip_after - [pin_late $sram_pin]}]]
}

# INPUT CAPTURE CLOCK
# The registers that the core inputs reach with less than shift ps of setup are moved, on each leaf
# net, to a branch that arrives shift ps later. A register whose own launch has less than shift ps
# and the setup margin to spare stays where it is. Their inputs' hold is mended below.
proc capture_pins {shift} {
  # The path ends are read into names first: each search frees the ends of the one before.
  set names {}
  foreach end [find_timing_paths -path_delay max -scenes slow \
      -from [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready}] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $shift] {
    set pin [$end pin]
    if {![$pin is_top_level_port]} {
      lappend names [get_full_name [$pin instance]]
    }
  }
  set pins {}
  foreach inst [lsort -unique $names] {
    set clock [get_pins -quiet $inst/CLK]
    if {![llength $clock]} continue
    set launch [find_timing_paths -path_delay max -scenes slow -from $clock -group_path_count 1]
    set room [expr {[llength $launch] ? [sta::time_sta_ui [[lindex $launch 0] slack]] : 1e6}]
    if {$room < $shift + $::env(ECO_SETUP_MARGIN)} {
      puts [format "clock: %s stays, its launch has %.1f ps of setup" $inst $room]
      continue
    }
    lappend pins [get_full_name $clock]
  }
  return $pins
}

proc shift_capture_clock {shift} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach name [capture_pins $shift] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  if {![dict size $groups]} {
    error "no input port reaches a register on clk"
  }
  set index 0
  dict for {net_name sinks} $groups {
    set before [sinks_mean $sinks]
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
      lassign [pin_centre $iterm] px py
      set x [expr {$x + $px / [llength $sinks]}]
      set y [expr {$y + $py / [llength $sinks]}]
    }
    set result [delay_chain clk_capture_[incr index] [$block findNet $net_name] $sinks $x $y \
      [list sinks_mean $sinks] [expr {$before + $shift}] 4]
    puts [format "clock: %d input capture registers on %s from %.1f ps (SS mean) by %d buffers, first %s, to %.1f ps" \
      [llength $sinks] $net_name $before {*}$result]
  }
}

# HOLD MEND
# As in the keep step, with one change: where an endpoint's setup leaves no room for a cell on its
# own pin, the cells go on the first input pin along its hold path that has room, counted from the
# start, setup being read through that pin. The input capture
# registers' D pins carry s_axis_tvalid's enable path, which has the least setup, while each data
# bit's own path to its multiplexer has over 100 ps.
proc setup_through {pin {side through}} {
  set paths [find_timing_paths -path_delay max -scenes slow -$side $pin -group_path_count 1]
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
      set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $target -group_path_count 1] 0]
      set candidates {}
      foreach point [lreverse [[$path path] pins]] {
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
lift_early_leaves $::env(ECO_CLOCK_FLOOR_PS) [expr {$::env(ECO_CLOCK_FLOOR_PS) + $::env(ECO_CLOCK_FLOOR_AIM_PS)}]
shift_leaf_trees $::env(ECO_LEAF_TARGET_PS)
figures leaves
shift_capture_clock $::env(ECO_INPUT_CLOCK_SHIFT_PS)
# The new clock nets take the leaf nets' rule.
set leaf_rule [[$block findNet clk_leaf_east] getNonDefaultRule]
foreach {net rule} $rules {
  if {[string match clk_leaf_* [$net getName]]} {
    set leaf_rule $rule
    break
  }
}
set clock_nets {}
foreach net [$block getNets] {
  if {[regexp {^clk_(floor|capture|leaf_delay|sram_shift)_} [$net getName]]} {
    lappend clock_nets $net
  }
}
figures clock

# REPAIR
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -verbose
mend_hold
figures repaired
if {[info exists ::env(ECO_BALANCE_TRIAL)] && $::env(ECO_BALANCE_TRIAL)} {
  puts "ECO balance: trial ends before legalisation"
  exit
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
puts "ECO balance: [dict size $changed] cells added, resized or moved"

# REROUTE
set nets [changed_nets $cells_before $pins_before]
puts "ECO balance: [llength $nets] nets changed"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_balance.rpt
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
if {$leaf_rule ne "NULL"} {
  foreach net $clock_nets {
    $net setNonDefaultRule $leaf_rule
  }
}
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_changed
set violations [drt::detailed_route_num_drvs]
puts "ECO balance: $violations router markers after the detailed route"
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
  puts "ECO balance: $tied supply pins tied to their rails"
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
puts "ECO balance took [expr {[clock seconds] - $start}] s"
