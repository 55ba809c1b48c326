# PARTITION ECO STEP OVER THE KEPT WIRING
# The last step of a partition's ECO (ECO_STEPS_NAME entry "keep"): setup by sizing alone, then hold
# and the hold mend, on its input's own extraction, as a "timing" step of scripts/eco.tcl does. It
# differs in its route: only the nets whose pins it changed, or whose cells it resized or moved, lose
# their wires and are routed again; every other net keeps the wiring that the extraction read. A step
# of scripts/eco.tcl routes every signal net again from its guides, and on the shared partition that
# moved the input ports' wires by a few picoseconds in each step: its third step read hold at
# step_data[14] +2.8 ps at FF before its reroute and -2.3 ps after it (sign-off -2.9 ps), and a trial
# that kept only the clock nets' wiring still lost 3.4 ps of hold at one endpoint in its reroute
# (runs/shared_closure.rst). Here what the repair reads is what is routed, but for the changed nets.
#
# The procedures below repeat those of scripts/eco.tcl, whose text is part of the earlier steps'
# stamps: changing it would run every ECO step of both partitions again.
source $::env(SCRIPTS_DIR)/load.tcl
set deferred [open $::env(RESULTS_DIR)/eco_deferred.sdc w]
puts $deferred "# constraints follow the extraction"
close $deferred
load_design $::env(ECO_INPUT).odb eco_deferred.sdc
set script_dir [file dirname [info script]]
source [file join $script_dir partition_reports.tcl]

if {$::env(ECO_REPAIR) ne "keep"} {
  error "ECO_REPAIR is $::env(ECO_REPAIR); scripts/eco_keep.tcl runs only the step \"keep\""
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# PARASITICS
# Extraction orders every wire of the database afresh and drops the router's patches (the M2
# rectangles that meet the minimum area), after which the router reads the kept nets as broken. Each
# extraction therefore runs in a process of its own on the database as written. ASAP7 has one rule
# set, so both corners read the same file.
proc read_extraction {stem} {
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/$stem.odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/$stem.spef
  file delete $::env(ECO_EXTRACT_SPEF)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join $::script_dir extract.tcl] \
    > $::env(LOG_DIR)/${stem}_extract.log 2>@1
  if {![file exists $::env(ECO_EXTRACT_SPEF)]} {
    error "extraction of $stem.odb wrote no SPEF (see $::env(LOG_DIR)/${stem}_extract.log)"
  }
  read_spef -corner slow $::env(ECO_EXTRACT_SPEF)
  read_spef -corner fast $::env(ECO_EXTRACT_SPEF)

  # The SDC is read on the first extraction, so that its reference registers (at_mean_arrival) are
  # chosen on the extracted clock as sign-off chooses them. The stage's written copy keeps the
  # registers chosen at an earlier stage: on the routed top, the hold repair read s_axis_tvalid to
  # u_ingress.beat_valid at +5.2 ps at FF, sign-off -3.8 ps, and a session that read the SDC after
  # the SPEF -3.3 ps. It is read once, since OpenSTA can't replace an input delay that has a
  # reference pin.
  if {![info exists ::constraints_read]} {
    set ::clock_tree_built 1
    source $::env(PARTITION_SDC)
    set_propagated_clock [all_clocks]
    set ::constraints_read 1
  }
}

# FIGURES
# Pin limits by the worst slack at one scene: the first row of each table, and the count of rows
# with -violators.
proc limit_rows {scene args} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -scenes $scene -digits 1 {*}$args
  set text [sta::redirect_string_end]
  set rows {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)$} $line -> check]} continue
    if {$line eq "" || [string match Pin* $line] || [string match -* $line]} continue
    if {$check eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      error "unread line in report_check_types at $scene: $line"
    }
    lappend rows [list $check $pin $limit $value $slack]
  }
  return $rows
}

proc limit_summary {scene} {
  set violators [limit_rows $scene -violators]
  foreach check {slew capacitance} {
    set count [llength [lsearch -all -index 0 $violators $check]]
    set worst [lsearch -inline -index 0 [limit_rows $scene] $check]
    if {$worst eq ""} {
      error "report_check_types gave no max $check row at $scene"
    }
    lassign $worst - pin limit value slack
    puts [format "%-5s max %-11s worst %s of %s on %s, slack %s, violators %d" $scene $check \
      $value $limit $pin $slack $count]
  }
}

proc figures {label} {
  puts "ECO figures $label"
  foreach scene {slow fast} {
    foreach side {max min} {
      slack_summary stdout $scene $side
    }
  }
  foreach scene {slow fast} {
    limit_summary $scene
  }
}

# SNAPSHOT
# Each cell's master and place, and each signal net's pins. A net differs when its pins do or when
# one of its cells was resized or moved.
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

proc changed_nets {cells_before pins_before} {
  set moved [dict create]
  foreach name [changed_cells $cells_before] {
    dict set moved $name 1
  }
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

# A pin without an access point stops the router (DRT-1231), which this stage met on nets that no
# edit had touched. That net's wires are cleared too and the router runs again.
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

# The incremental global route can stop on GRT-0183 (heap underflow), whose known cause is the tree's
# non-default rules, so they are taken off the clock nets for the global route and given back before
# the detailed route.
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
log_cmd global_route -start_incremental

# HOLD MEND
# repair_timing -hold can stop short of its margin on an endpoint (RSZ-0064) and stay there through
# every later iteration. On the shared partition weight_word[0][43]/SI, fed from scan_in[3] through
# its pin buffer over 100 um of wire, stayed at +0.9 ps against the 10 ps margin while 49 buffers
# went in elsewhere, and read -6.5 ps once routed and extracted and -8.2 ps at sign-off (FF, trial of
# runs/shared_input_chains.rst). Each endpoint that the repair left under ECO_HOLD_MEND_BELOW at
# either scene (the repair stops within a few tenths of its margin elsewhere, and those stay as they
# are) gets delay cells of ECO_HOLD_MEND_CELL on its own pin, as many as reach ECO_HOLD_MEND_MARGIN at
# ECO_HOLD_MEND_GAIN_PS each, as long as its setup slack at the slow scene, less
# ECO_HOLD_MEND_SETUP_PS a cell, stays above the setup margin. The gain is what one BUFx2 at that pin
# gave at FF on sign-off's extraction: 20.5 ps of delay less 9.1 ps of hold time, since the sharper
# slew at SI raises the flop's hold time. Slack is not read again after an insertion: the net that
# the cell splits loses its extracted parasitics in this session. insert_buffer numbers the names that
# it is given, and a cell and a net of the same name break the Verilog netlist, so the two differ.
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
# Sizing keeps every net, and so its extracted parasitics; hold buffers and the mend's cells sit at
# their endpoints, where the new nets are short.
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -verbose
log_cmd repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
mend_hold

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
puts "ECO $::env(ECO_REPAIR): [dict size $changed] cells added, resized or moved"

# REROUTE
# Only the changed nets lose their wires; the router routes them over the kept wiring.
set nets [changed_nets $cells_before $pins_before]
puts "ECO $::env(ECO_REPAIR): [llength $nets] nets changed"
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_congestion.rpt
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

# Antennas
set iterations 0
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_changed
  incr iterations
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "$violations DRC violations after the ECO's detailed route\
    (see $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt)"
}
if {![design_is_routed]} {
  error "unrouted nets after the ECO's detailed route"
}

# REFILL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

read_extraction $::env(ECO_OUTPUT)
figures after
puts "ECO $::env(ECO_REPAIR) took [expr {[clock seconds] - $start}] s"
