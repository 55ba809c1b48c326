proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set kind [input VIEWS_KIND]
proc input_file {path} {
  if {![file isfile $path]} {
    puts "FAIL netlist/$::kind: missing file $path"
    exit 1
  }
  return $path
}

set netlist [input_file [input VIEWS_NETLIST]]
set records [open [input VIEWS_RECORDS] w]
proc record {args} {
  puts $::records [join $args \t]
}

# LIBRARIES
foreach library [input VIEWS_LIBERTY] {
  read_liberty [input_file $library]
}

# NETLIST
# A module that nothing defines is linked as a black box with a warning.
read_verilog $netlist
sta::redirect_string_begin
link_design aec_top
set missing [regexp -all -inline -line {^Warning.* not found.*$} [sta::redirect_string_end]]
record netlist $kind $netlist

set leaves 0
set unlinked {}
set srams [dict create]
set blocks [dict create]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_hierarchical]} {
    dict incr blocks $master
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked "[get_full_name $cell] ($master)"
  } elseif {[string match fakeram* $master]} {
    dict incr srams $master
  }
}
record leaves $leaves [llength $unlinked]
dict for {master count} $srams {
  record sram $master $count
}
dict for {master count} $blocks {
  record block $master $count
}
foreach cell [lrange $unlinked 0 9] {
  record unlinked $cell
}

# PORTS
# The top's ports, and each partition's as its first copy's pins, bit by bit.
foreach port [get_ports *] {
  record port aec_top [get_full_name $port] [get_property $port direction]
}
foreach {master instance} {aec_lane u_lane0 aec_shared u_shared} {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    continue
  }
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    record port $master $name [get_property $pin direction]
  }
}
record end
close $records

set total [tcl::mathop::+ 0 {*}[dict values $srams]]
if {[llength $missing]} {
  puts "FAIL netlist/$kind: a module is missing, [lindex $missing 0][expr {
    [llength $missing] > 1 ? " and [expr {[llength $missing] - 1}] more" : ""}]"
  exit 1
}
if {[llength $unlinked]} {
  puts "FAIL netlist/$kind: [llength $unlinked] of $leaves cells have no library cell ([join [lrange $unlinked 0 2] {, }])"
  exit 1
}
puts "PASS netlist/$kind: linked, $leaves cells, $total SRAMs"
