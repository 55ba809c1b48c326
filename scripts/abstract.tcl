source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The project's SDC on the built tree, without the ports' driving cell, which write_timing_model
# would count into every arc of the view.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# SUPPLY PINS
# Each supply pin is one M5 strap the height of the partition. The top's drop analysis joins a block's
# supply pin to its grid at the middle of each pin rectangle, so with whole straps a partition's
# current entered the top's grid at one point a strap, which read 7.09% of drop there on the routed
# top against 2.19% with the pins in pieces (the same layout, sign-off's own analysis script). The
# abstract gives each strap as abutting rectangles of at most SUPPLY_PIN_PIECE_UM, so that the current
# enters along the strap's length as it does in the partition. The union of the rectangles is the
# strap, unchanged.
proc supply_pins_in_pieces {lef} {
  if {![info exists ::env(SUPPLY_PIN_PIECE_UM)] || $::env(SUPPLY_PIN_PIECE_UM) eq ""} return
  set piece [expr {round($::env(SUPPLY_PIN_PIECE_UM) * 1000)}]
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set pin ""
  set layer ""
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    }
    if {$pin in {VDD VSS} && $layer eq "M5" &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}] x1 y1 x2 y2
      if {$y2 - $y1 > 2 * $piece} {
        for {set y $y1} {$y < $y2} {incr y $piece} {
          set top [expr {min($y + $piece, $y2)}]
          lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {$x1 / 1000.0}] \
            [expr {$y / 1000.0}] [expr {$x2 / 1000.0}] [expr {$top / 1000.0}]]
          incr pieces
        }
        continue
      }
    }
    lappend out $line
  }
  if {$pieces == 0} {
    error "no M5 supply pin rectangle in $lef to cut into pieces"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "abstract: supply pins given as $pieces rectangles of at most $::env(SUPPLY_PIN_PIECE_UM) um"
}

# VIEWS
set corner $::env(VIEW_CORNER)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  supply_pins_in_pieces $lef
}
