proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# The band between the two SRAM rows holds the CMACs and the broadcast registers.
set band_bottom 0
set band_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[microns [$box yMin]] > $die_height / 2} {
    set band_top [expr {min($band_top, [microns [$box yMin]])}]
  } else {
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
  }
}
set band [expr {$band_bottom + 2}]-[expr {$band_top - 2}]

# BROADCAST
# Lanes 0 and 2 sit to the west, lanes 1 and 3 to the east, level with the band.
set_io_pin_constraint -pin_names [port_names {bc0_* bc2_*}] -region left:$band
set_io_pin_constraint -pin_names [port_names {bc1_* bc3_*}] -region right:$band

# SOUTH EDGE
# Everything from the top's strip enters from the south. An SRAM blocks M1 to M4, so a pin under the
# south row could leave only on M5 over the macro, and the first global route overflowed there
# (1,620 at the south-west corner, where refin_* and avg_* had gathered). The pins therefore stand
# only at the mouths of the row's channels, 3 um clear of each SRAM, and climb the free channel to
# the band. The clock takes the middle of the centre gap, above the H-tree root; the ports of the
# sequencer, scan and step size take the rest of that gap, the reference beats the two western
# mouths and the averages the two eastern ones.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]

set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[microns [$box yMin]] < $die_height / 2} {
    lappend south [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set south [lsort -real -index 0 $south]
if {[llength $south] != 6} {
  error "expected 6 SRAMs in the south row, found [llength $south]"
}
set mouths {}
for {set i 0} {$i < 5} {incr i} {
  set left [expr {[lindex $south $i 1] + 3}]
  set right [expr {[lindex $south [expr {$i + 1}] 0] - 3}]
  if {$right - $left < 4} {
    error "south channel $i is [format %.1f [expr {$right - $left + 6}]] um wide, too narrow for pins"
  }
  lappend mouths [list $left $right]
}
lassign [lindex $mouths 2] centre_left centre_right
if {$centre_left > $middle - 2 || $centre_right < $middle + 2} {
  error "the centre gap does not hold the clock pin"
}

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set centre [port_names {rst_n test_mode scan_en scan_in* scan_out* ctl_* step_*}]
set half [expr {[llength $centre] / 2}]
set groups [list \
  [lindex $mouths 0] [bits refin_data 0 31] \
  [lindex $mouths 1] [concat [bits refin_data 32 63] [port_names {refin_valid refin_ref refin_beat*}]] \
  [list $centre_left [expr {$middle - 1}]] [lrange $centre 0 [expr {$half - 1}]] \
  [list [expr {$middle + 1}] $centre_right] [lrange $centre $half end] \
  [lindex $mouths 3] [concat [bits avg_data 0 31] avg_valid] \
  [lindex $mouths 4] [bits avg_data 32 63]]
set placed 0
foreach {span names} $groups {
  lassign $span left right
  set_io_pin_constraint -pin_names $names -region bottom:$left-$right
  incr placed [llength $names]
}
set expected [llength [port_names {rst_n test_mode scan_en scan_in* scan_out* ctl_* refin_* step_* avg_*}]]
if {$placed != $expected} {
  error "south pin groups hold $placed ports, the strip has $expected"
}
