# The constraints are run in an interpreter of their own in which every SDC command only records its
# arguments, so the budgets are read as the file sets them, with no design loaded. A command that is
# not known here stops the read, because its effect on the budgets could not be judged.
proc read_constraints {path mode} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  set reader [interp create]
  $reader eval {
    set ::records {}
    proc record {args} {
      lappend ::records $args
    }
    proc objects {kind patterns} {
      return [list $kind [list {*}$patterns]]
    }
    proc get_ports {patterns} { objects ports $patterns }
    proc get_clocks {patterns} { objects clocks $patterns }
    proc get_lib_cells {patterns} { objects lib_cells $patterns }
    proc all_inputs {} { objects ports * }
    proc all_outputs {} { objects ports * }
    proc at_mean_arrival {clock} { list -clock $clock }

    proc create_clock {args} {
      set name ""
      set period ""
      set objects ""
      while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
          -name { set args [lassign $args name] }
          -period { set args [lassign $args period] }
          default { set objects $word }
        }
      }
      record clock $name $period
    }

    # Only -max is a budget. -min, -clock and -reference_pin are read past.
    proc port_delay {direction arguments} {
      set clock ""
      set side ""
      set value ""
      set objects ""
      while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        switch -- $word {
          -clock { set arguments [lassign $arguments clock] }
          -reference_pin { set arguments [lassign $arguments reference] }
          -max { set side max; set arguments [lassign $arguments value] }
          -min { set side min; set arguments [lassign $arguments value] }
          -add_delay {}
          default {
            if {[string is double -strict $word] && $value eq ""} {
              set side both
              set value $word
            } elseif {[lindex $word 0] eq "ports"} {
              set objects [lindex $word 1]
            } else {
              error "unparsed set_${direction}_delay argument '$word'"
            }
          }
        }
      }
      if {$value eq "" || $objects eq ""} {
        error "set_${direction}_delay without a value or ports"
      }
      record delay $direction $clock $side $value $objects
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }

    proc set_case_analysis {value objects} {
      record case $value [lindex $objects 1]
    }

    foreach command {set_clock_uncertainty set_timing_derate set_driving_cell set_load set_multicycle_path
        set_false_path set_max_delay} {
      proc $command {args} "record ignored $command"
    }

    rename source tcl_source
    proc source {path} {
      if {$path ne "/opt/signoff/sdc.tcl"} {
        error "unparsed source of $path"
      }
    }
    proc unknown {args} {
      error "unparsed command '[lindex $args 0]'"
    }
  }
  $reader eval [list set ::env(SIGNOFF_MODE) $mode]
  if {$mode eq "flow"} {
    $reader eval {unset -nocomplain ::env(SIGNOFF_MODE)}
  }
  if {[catch {$reader eval [list tcl_source $path]} message]} {
    interp delete $reader
    error "$path: $message"
  }
  set records [$reader eval {set ::records}]
  interp delete $reader
  return $records
}

# The bracket of a bus bit is literal in a port pattern.
proc port_matches {pattern port} {
  string match [string map {[ \\[ ] \\]} $pattern] $port
}

# The -max delay that the last matching set_<direction>_delay gives the port, or "" for none.
proc port_budget {records direction port} {
  set budget ""
  foreach record $records {
    lassign $record kind record_direction clock side value patterns
    if {$kind ne "delay" || $record_direction ne $direction || $side ni {max both}} {
      continue
    }
    foreach pattern $patterns {
      if {[port_matches $pattern $port]} {
        set budget [list $value $clock]
      }
    }
  }
  return $budget
}

proc clock_period {records name} {
  foreach record $records {
    if {[lindex $record 0] eq "clock" && [lindex $record 1] eq $name} {
      return [lindex $record 2]
    }
  }
  error "no clock $name in the constraints"
}

# Run alone, the file prints the records of one mode, one a line.
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  if {[llength $::argv] != 2} {
    puts "FAIL constraints: usage: tclsh sdc_reader.tcl FILE MODE"
    exit 1
  }
  if {[catch {read_constraints {*}$::argv} records]} {
    puts "FAIL constraints: $records"
    exit 1
  }
  foreach record $records {
    puts [join $record "\t"]
  }
}
