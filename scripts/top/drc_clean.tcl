# ROUTER MARKER CLEAN-UP
# The last ECO step's detailed route can end with router markers. On the top's first run on the final
# partitions, the main route and both ECO steps left them in one spot at the shared partition's east
# edge (x 319 to 327 um, y 23 to 43 um): shorts and spacing between signal wires and the M4 supply
# straps. This step reads the marker report of DRC_CLEAN_INPUT, clears the wires of every signal net
# named in a marker and of every signal net with a wire shape within DRC_CLEAN_HALO_UM of one, and
# routes them again from their guides. It writes DRC_CLEAN_OUTPUT and the markers that remain, which
# sign-off's routing, drc and lvs groups then judge.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DRC_CLEAN_INPUT).odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/$::env(DRC_CLEAN_INPUT)_drc.rpt
if {![file exists $report]} {
  error "no marker report $report"
}

# MARKERS
# Each marker is three lines: its type, its sources and its box.
set markers {}
set named {}
set fh [open $report]
set lines [split [read $fh] \n]
close $fh
set type ""
foreach line $lines {
  if {[regexp {^violation type: (.*)$} $line -> type]} continue
  if {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend named $name
      }
    }
    continue
  }
  if {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
      -> x0 y0 x1 y1 layer]} {
    lappend markers [list $type $x0 $y0 $x1 $y1 $layer]
    continue
  }
  if {[string trim $line] ne ""} {
    error "unread line in $report: $line"
  }
}
puts "drc clean: [llength $markers] markers in $report"
if {![llength $markers]} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(DRC_CLEAN_OUTPUT).odb
  return
}

# NETS TO ROUTE AGAIN
set halo [expr {round($::env(DRC_CLEAN_HALO_UM) * $dbu)}]
set windows {}
foreach marker $markers {
  lassign $marker - x0 y0 x1 y1
  lappend windows [list [expr {round($x0 * $dbu) - $halo}] [expr {round($y0 * $dbu) - $halo}] \
    [expr {round($x1 * $dbu) + $halo}] [expr {round($y1 * $dbu) + $halo}]]
}
set cleared [dict create]
foreach name $named {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "marker names net $name, which the database does not hold"
  }
  if {![$net isSpecial]} {
    dict set cleared $name 1
  }
}
proc overlaps {box windows} {
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
      return 1
    }
  }
  return 0
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $cleared [$net getName]]} continue
  $paths begin [$net getWire]
  set near 0
  while {!$near && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      if {[overlaps [[odb::dbWirePathShape_shape_get $path_shape] getBox] $windows]} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    dict set cleared [$net getName] 1
  }
}
puts "drc clean: [dict size $cleared] nets routed again, halo $::env(DRC_CLEAN_HALO_UM) um"

log_cmd remove_fillers
foreach name [dict keys $cleared] {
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
detailed_route {*}$route_args -droute_end_iter $::env(DRC_CLEAN_ITERATIONS) \
  -output_drc $::env(REPORTS_DIR)/$::env(DRC_CLEAN_OUTPUT)_drc.rpt -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "drc clean: $violations router markers after the detailed route"
if {![design_is_routed]} {
  error "unrouted nets after the clean-up route"
}
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/$::env(DRC_CLEAN_OUTPUT)_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$::env(DRC_CLEAN_OUTPUT).odb
if {$violations > 0} {
  puts "drc clean: $violations router markers remain\
    (see $::env(REPORTS_DIR)/$::env(DRC_CLEAN_OUTPUT)_drc.rpt)"
}
