source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] partition_reports.tcl]

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# PARASITICS
# ASAP7 has one rule set, so both corners read the same extraction.
define_process_corner -ext_model_index 0 X

proc read_extraction {} {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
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
    dict set ::limit_violators $scene $check $count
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

proc worst_slack {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
  return [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e30}]
}

proc timing_clean {} {
  foreach scene {slow fast} {
    foreach side {max min} {
      if {[worst_slack $scene $side] < 0} { return 0 }
    }
    foreach check {slew capacitance} {
      if {[dict get $::limit_violators $scene $check] > 0} { return 0 }
    }
  }
  return 1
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
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return [concat $arguments -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
}

# BEFORE
# Extraction orders every wire again and drops the router's patches (the M2 rectangles that meet the
# minimum area), so a database is only written ahead of an extraction. Until a round routes, the
# stage's output is its input.
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb
exec cp -L $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
read_extraction
figures before

# ROUNDS
# Each round repairs on the last extraction, legalises what it changed, routes again and extracts
# again. A further round runs only while a slack or a limit still fails.
set block [ord::get_db_block]
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ![timing_clean]} {incr round} {
  set start [clock seconds]
  puts "ECO round $round"

  log_cmd remove_fillers
  set cells_before [cell_records]
  set pins_before [net_pins]
  log_cmd global_route -start_incremental

  # Repair
  # Nets that repair adds have no parasitics until the round's extraction (EST-0027), which
  # makes their delay optimistic for setup. The setup margin covers them.
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) \
    -verbose
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  log_cmd repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Legalise new and resized cells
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
  puts "ECO round $round: [dict size $changed] cells added or resized"

  # Reroute
  # The detailed router does not take the routed partition incrementally. With only the changed
  # nets' guides it reached 496,247 violations at 30% of its first pass, and over the unchanged
  # database it stopped on DRT-1231 at a pin that no edit had touched. So every signal wire is
  # cleared and the router starts again from the guides, which the incremental global route
  # has brought up to date for the changed nets.
  set nets [changed_nets $cells_before $pins_before]
  puts "ECO round $round: [llength $nets] nets changed"
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  file delete $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  log_cmd detailed_route {*}[route_arguments]

  # Antennas
  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}[route_arguments]
    incr iterations
  }

  if {![file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
    error "detailed_route wrote no DRC report"
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    error "$violations DRC violations after the ECO's detailed route\
      (see $::env(REPORTS_DIR)/5_4_eco_drc.rpt)"
  }
  if {![design_is_routed]} {
    error "unrouted nets after the ECO's detailed route"
  }

  # Refill
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

  read_extraction
  figures "after round $round"
  puts "ECO round $round took [expr {[clock seconds] - $start}] s"
}

if {![timing_clean]} {
  puts "ECO left a slack or a pin limit failing after [expr {$round - 1}] rounds"
}
