source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once the extraction is in (read_extraction), so the session starts with
# none.
set deferred [open $::env(RESULTS_DIR)/eco_deferred.sdc w]
puts $deferred "# constraints follow the extraction"
close $deferred
load_design $::env(ECO_INPUT).odb eco_deferred.sdc
set script_dir [file dirname [info script]]
source [file join $script_dir clock_common.tcl]
source [file join $script_dir .. partition_reports.tcl]

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set ::clock_sram_pin [list [$inst getName] clk]
  }
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source [file join $script_dir global_route_pre.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# PARASITICS
# Extraction orders every wire of the database afresh and drops the router's patches (the M2
# rectangles that meet the minimum area). The router then read the kept nets as broken (1,367 of them
# after one extraction in the same session), so each extraction runs in a process of its own on the
# database as written. ASAP7 has one rule set, so both corners read the same file.
proc read_extraction {stem} {
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/$stem.odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/$stem.spef
  file delete $::env(ECO_EXTRACT_SPEF)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join $::script_dir .. extract.tcl] \
    > $::env(LOG_DIR)/${stem}_extract.log 2>@1
  read_spef -corner slow $::env(ECO_EXTRACT_SPEF)
  read_spef -corner fast $::env(ECO_EXTRACT_SPEF)

  # The SDC is read on the first extraction, so that its reference registers (at_mean_arrival) are
  # chosen on the extracted clock as sign-off chooses them. The stage's written copy keeps those
  # chosen at an earlier stage: the hold repair read s_axis_tvalid to u_ingress.beat_valid at +5.2 ps
  # at FF, sign-off -3.8 ps, and a session that read the SDC after the SPEF -3.3 ps. It is read
  # once, since OpenSTA can't replace an input delay that has a reference pin.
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
  puts [format "SRAM clock %.1f ps, strip registers' mean %.1f ps (SS)" \
    [late_arrival [join $::clock_sram_pin /]] [mean_late [tree_sinks [$::block findNet clk_leaf_strip]]]]
}

# CLOCK SINKS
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

proc mean_late {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
  }
  return [expr {$total / [llength $iterms]}]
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

# BEFORE
file delete -force $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
read_extraction $::env(ECO_INPUT)
figures before

log_cmd remove_fillers
set cells_before [cell_records]
set pins_before [net_pins]

# The incremental global route stopped on GRT-0183 (heap underflow) at this top once before. The
# known cause is the tree's non-default rules, so they are taken off the clock nets for the global
# route and given back before the detailed route.
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
log_cmd global_route -start_incremental

if {[lsearch -exact {design all timing} $::env(ECO_REPAIR)] < 0} {
  error "ECO_REPAIR is $::env(ECO_REPAIR), not design, all or timing"
}
# REPAIR ON THE GLOBAL ROUTES
# A net that repair adds has no extracted parasitics in this session, and repair on the extraction alone
# sized its buffers as if their wires were free (EST-0027): on the rebuilt partitions' first routed top
# the design step put a BUFx2 on 66.6 fF of a lane's error wire (wire11134, 325.5 ps of slew), and setup
# went from -64.7 to -232.0 ps once extracted (runs/top_route_4.rst). A design step therefore
# repairs slew and capacitance first with every net on its global route, on which the resizer also
# estimates each net that it adds, and then reads the extraction again. A SPEF read drops the
# parasitics of every net that the file does not name, so the new nets are without wire from there
# on; the second repair below meets what only the extraction shows. In a trial session on that top the
# first repair added 298 buffers, the second 43, and one of the 341 new cells was a BUFx2 or BUFx3.
# An all step repairs on the extraction alone: after the design step, the repair on the global routes
# stopped on RSZ-0074 (net6981, whose global route reached 4 of its 5 pins), and the design step had
# left 2 pins over their limit.
if {$::env(ECO_REPAIR) eq "design"} {
  log_cmd estimate_parasitics -global_routing
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  read_spef -corner slow $::env(ECO_EXTRACT_SPEF)
  read_spef -corner fast $::env(ECO_EXTRACT_SPEF)
}

if {$::env(ECO_REPAIR) eq "design"} {
  # SRAM CLOCK
  # The SRAM's branch was matched on placement parasitics and came out 80 ps ahead of the strip's
  # registers, where the clock plan allows 40. Buffers are added at the SRAM's clock pin until its
  # arrival on the extracted wires lies SRAM_CLOCK_LEAD_PS ahead, and the first of them is sized as the
  # trim. The new nets are a few microns long and have no extracted parasitics until the next
  # extraction.
  set sram_lead $::env(SRAM_CLOCK_LEAD_PS)
  lassign $::clock_sram_pin sram_name sram_term
  set sram_label "$sram_name/$sram_term"
  set sram_pin [[$block findInst $sram_name] findITerm $sram_term]
  set strip_mean [mean_late [tree_sinks [$block findNet clk_leaf_strip]]]
  set target [expr {$strip_mean - $sram_lead}]
  lassign [pin_centre $sram_pin] sram_x sram_y
  set branch_net [$sram_pin getNet]
  set added 0
  set first_index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clk_sram_delay_*]]
  while {[late_arrival $sram_label] < $target - 5.0 && $added < 6} {
    incr added
    set index [expr {$first_index + $added}]
    set delay [place_buffer clk_sram_delay_$index $::match_buffer [expr {$sram_x + 1.0 + 1.2 * $added}] $sram_y]
    $delay setPlacementStatus PLACED
    set net [new_net clk_sram_delay_net_$index]
    $sram_pin disconnect
    [$delay findITerm A] connect $branch_net
    [$delay findITerm Y] connect $net
    $sram_pin connect $net
    set branch_net $net
    puts [format "clock: SRAM delay buffer %d, SRAM clock at %.1f ps against %.1f" $added \
      [late_arrival $sram_label] $target]
  }
  if {$added > 0} {
    set first [$block findInst clk_sram_delay_[expr {$first_index + 1}]]
    set trimmed {}
    foreach master_name $::trim_buffers {
      $first swapMaster [[ord::get_db] findMaster $master_name]
      set arrival [late_arrival $sram_label]
      if {$trimmed eq "" || abs($arrival - $target) < abs([lindex $trimmed 1] - $target)} {
        set trimmed [list $master_name $arrival]
      }
    }
    $first swapMaster [[ord::get_db] findMaster [lindex $trimmed 0]]
  }
  puts [format "clock: %d SRAM delay buffers, SRAM clock %.1f ps ahead of the strip's registers" $added \
    [expr {$strip_mean - [late_arrival $sram_label]}]]

  # TAP TRIM
  # The H-tree's arms were matched on placement parasitics, and routed, the taps spread over 24.3 ps
  # at SS (lane 2 220.6 ps, lane 1 196.2 ps) against the 20 ps that the plan allows. Each tap more
  # than ECO_TAP_SPREAD_PS ahead of the latest gets delay buffers at its partition's clock pin, on the
  # short tap net, so the arms and trunks keep their wires and their extraction. The first buffer is
  # then sized to the arrival nearest ECO_TAP_SPREAD_PS / 2 behind the latest.
  set tap_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk u_shared/clk}
  report_taps $tap_pins "routed, before the trim"
  set latest [tcl::mathfunc::max {*}[lmap tap $tap_pins {late_arrival $tap}]]
  set floor [expr {$latest - $::env(ECO_TAP_SPREAD_PS)}]
  set aim [expr {$latest - $::env(ECO_TAP_SPREAD_PS) / 2.0}]
  foreach tap $tap_pins {
    if {[late_arrival $tap] >= $floor} continue
    set partition [lindex [split $tap /] 0]
    set pin [[$block findInst $partition] findITerm clk]
    set tap_net [$pin getNet]
    set driver [[$tap_net getFirstOutput] getInst]
    lassign [pin_centre [$driver findITerm Y]] driver_x driver_y
    set added {}
    while {[late_arrival $tap] < $floor && [llength $added] < 6} {
      set index [llength $added]
      set delay [place_buffer clk_tap_delay_${partition}_$index $::match_buffer $driver_x $driver_y]
      $delay setPlacementStatus PLACED
      set net [new_net clk_tap_delay_net_${partition}_$index]
      # The H-tree's nets are dont_touch against repair, and the trim's own join them.
      $tap_net setDoNotTouch 0
      $pin disconnect
      [$delay findITerm A] connect $tap_net
      [$delay findITerm Y] connect $net
      $pin connect $net
      $tap_net setDoNotTouch 1
      set tap_net $net
      lappend added $delay
    }
    $tap_net setDoNotTouch 1
    if {[llength $added]} {
      set first [lindex $added 0]
      set trimmed {}
      foreach master_name $::trim_buffers {
        $first swapMaster [[ord::get_db] findMaster $master_name]
        set arrival [late_arrival $tap]
        if {$trimmed eq "" || abs($arrival - $aim) < abs([lindex $trimmed 1] - $aim)} {
          set trimmed [list $master_name $arrival]
        }
      }
      $first swapMaster [[ord::get_db] findMaster [lindex $trimmed 0]]
    }
    foreach delay $added {
      $delay setDoNotTouch 1
    }
    puts [format "clock: %s gets %d delay buffers, %.1f ps at SS against the latest tap's %.1f" $tap \
      [llength $added] [late_arrival $tap] $latest]
  }
  report_taps $tap_pins "routed, after the trim"

  # STRAY CLOCK SINKS
  # The tree builder left some registers on an upper tree net, tens of microns from its driver, where
  # the clock slew is over the limit at TT. Each is moved to the nearest leaf buffer on that net, which
  # also gives it the same number of stages as its neighbours.
  set stray_slew $::env(ECO_CLOCK_SINK_SLEW_PS)
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] <= $stray_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [pin_centre $iterm] x y
    set nearest {}
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isInputSignal] || ![string match BUF* [$master getName]]} continue
      lassign [pin_centre $load] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [[[$load getInst] findITerm Y] getNet]]
      }
    }
    if {$nearest eq ""} {
      puts "clock: [get_full_name $pin] at [get_property $pin slew_max] ps has no leaf buffer beside it"
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $nearest 1]
    puts [format "clock: %s moved to %s, %.1f um away" [get_full_name $pin] \
      [[lindex $nearest 1] getName] [lindex $nearest 0]]
  }
}

if {$::env(ECO_REPAIR) in {design all}} {
  # SLEW AND CAPACITANCE
  # Repair reads the extraction, after the repair on the global routes above. The nets that it adds
  # have no parasitics in this session (EST-0027), and the step that follows reads them extracted. On the second trial the
  # design step repaired on placement parasitics instead, with every net cut at 120 um: the routed
  # nets between the new buffers detoured to about 2.5 times their length (wire10437, 67.9 fF and
  # 418.5 ps in one stage) and setup went from -108.5 to -280.6 ps (runs/top_trial_2.rst). The repair on
  # the global routes (global_route_repair.tcl, TOP_GRT_REPAIR in flow/top.mk) would leave this step only
  # what the detailed route changed; while it is off, this step meets the global routes' misses too.
  # An "all" step repairs again, on the extraction of the design step's wiring, and then repairs
  # timing as a timing step does: on the landed top the design step's new buffers, sized with no wire,
  # left 203 pins over their limit once routed and extracted, and the timing step after it, which
  # does not repair slew, 173 (runs/top_rebuild.rst).
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
}

if {$::env(ECO_REPAIR) in {all timing}} {
  # SETUP AND HOLD
  # Setup is repaired by sizing alone, which keeps every net and so its extracted parasitics. A new
  # net has none, and the design step's buffers, sized as if their wires were free, were the worst
  # paths after it (a BUFx2 driving 52.6 fF of wire from a lane to the strip). Hold buffers sit at
  # their endpoints, where the wires are short.
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -verbose
  log_cmd repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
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
puts "ECO: [dict size $changed] cells added, resized or moved"

# REROUTE
# Only the changed nets lose their wires. The rest keep the router's wiring, patches included, since
# this session has not extracted.
set nets [changed_nets $cells_before $pins_before]
puts "ECO: [llength $nets] nets changed"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# A pin without an access point stops the router (DRT-1231), which the partitions' ECO met on nets
# that no edit had touched. That net's wires are cleared too and the router runs again.
set attempts 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args -droute_end_iter $::env(ECO_DRT_ITERATIONS) \
    -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1} message]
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

set violations [drt::detailed_route_num_drvs]
puts "ECO: $violations router markers after the detailed route"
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
