proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path]} {
    puts "FAIL views: missing file $path"
    exit 1
  }
  return $path
}

set records [open [input VIEWS_RECORDS] w]
proc record {args} {
  puts $::records [join $args \t]
}
set misses 0
proc verdict {item passed message} {
  record verdict $item [expr {$passed ? "PASS" : "FAIL"}]
  if {$passed} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr ::misses
  }
}

# A command's warnings are kept, so that a name that matches nothing fails the view that holds it.
proc quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  regexp -all -inline -line {^Warning.*$} $output
}

# DESIGN
foreach library [input VIEWS_LIBERTY] {
  read_liberty [input_file $library]
}
read_verilog [input_file [input VIEWS_NETLIST]]
link_design aec_top

# PARASITICS
# The top's file of one corner, then the partitions' own extraction under every copy. In the other
# order the top's nets lose their joins to the partitions' nets.
if {[info exists ::env(VIEWS_TOP_SPEF)]} {
  lassign [split $::env(VIEWS_TOP_SPEF) =] corner path
  set warnings [quietly {read_spef [input_file $path]}]
  foreach view [input VIEWS_PARTITION_SPEF] {
    lassign [split $view =] instance partition_path
    set partition_warnings [quietly {read_spef -path $instance [input_file $partition_path]}]
    verdict spef/$corner/$instance [expr {[llength $partition_warnings] == 0}] \
      "[file tail $partition_path], [llength $partition_warnings] warnings[expr {
        [llength $partition_warnings] ? " ([lindex $partition_warnings 0])" : ""}]"
  }

  # A driver with no load, such as an unread input port, has no wire to extract.
  proc loaded {name} {
    if {[llength [get_pins -quiet $name]] == 1} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } else {
      error "unparsed driver $name in the annotation report"
    }
    if {![llength $net]} {
      return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
      $annotation -> unannotated missing partial partly]} {
    error "unparsed annotation report: $annotation"
  }
  set drivers [lmap line [split "$missing$partly" \n] {
    expr {[string trim $line] eq "" ? [continue] : [string trim $line]}
  }]
  set open [lmap name $drivers { expr {[loaded $name] ? $name : [continue]} }]
  set inside [llength [lsearch -all -regexp $open {^u_(lane[0-3]|shared)/}]]
  record spef $corner $path [llength $warnings] [llength $open]
  verdict spef/$corner [expr {[llength $warnings] == 0 && [llength $open] == 0}] \
    "[file tail $path], [llength $warnings] warnings, [llength $open] loaded drivers without full parasitics[expr {
      [llength $open] ? ", $inside inside the partitions ([join [lrange $open 0 2] {, }])"
      : [llength $warnings] ? " ([lindex $warnings 0])" : ""}]"
}

if {![info exists ::env(VIEWS_SDC)]} {
  record end
  close $records
  exit [expr {$misses > 0}]
}

# CONSTRAINTS
# The mode file is read as sign-off reads the SDC, with the tree built, so that its port budgets
# take their reference from the registers' clock pins.
# The SDC sets a variable of its own named mode.
set view_mode [input VIEWS_MODE]
set sdc [input_file [input VIEWS_SDC]]
set ::clock_tree_built 1
set warnings [quietly {read_sdc $sdc}]
record sdc $view_mode $sdc [llength $warnings]
verdict sdc/$view_mode [expr {[llength $warnings] == 0}] \
  "[file tail $sdc], [llength $warnings] warnings[expr {[llength $warnings] ? " ([lindex $warnings 0])" : ""}]"

foreach {name period} [input VIEWS_CLOCKS] {
  set clock [get_clocks -quiet $name]
  set found [expr {[llength $clock] ? [get_property $clock period] : "none"}]
  record clock $view_mode $name $found
  verdict sdc/$view_mode/$name [expr {$found ne "none" && abs($found - $period) < 0.001}] \
    "period [expr {$found eq "none" ? "none" : [format %g $found]}], [format %g $period] in the $view_mode mode"
}
foreach {name value} [input VIEWS_CASE] {
  set found [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
  record case $view_mode $name $found
  verdict sdc/$view_mode/$name [expr {$found eq $value}] "held at $found, $value in the $view_mode mode"
}
record end
close $records
exit [expr {$misses > 0}]
