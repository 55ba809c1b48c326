if {[catch {
  proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set"
    }
    return $::env($name)
  }

  proc input_file {name} {
    set path [input $name]
    if {![file isfile $path]} {
      error "missing file $path ($name)"
    }
    return $path
  }

  set level [input POWER_LEVEL]
  set gate_count [input POWER_GATES]
  set data_activity [input POWER_DATA_ACTIVITY]
  if {![string is double -strict $data_activity] || $data_activity < 0.0 || $data_activity > 1.0} {
    error "POWER_DATA_ACTIVITY is $data_activity, not a number of transitions a cycle from 0 to 1"
  }
  set records_path [input POWER_RECORDS]
  set netlist [input_file POWER_NETLIST]
  set parasitics [input_file POWER_SPEF]
  set constraints [input_file POWER_SDC]
  set libraries [input POWER_LIBERTY]
  foreach library $libraries {
    if {![file isfile $library]} {
      error "missing library $library"
    }
  }

  # LIBRARIES
  # The typical corner of the kit and the SRAMs. At the top the partitions' typical views are read as
  # well; they carry no power, so the top's session counts its own cells and SRAM alone.
  foreach library $libraries {
    read_liberty $library
  }

  # DESIGN
  read_verilog $netlist
  link_design $level
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
      error "[get_full_name $cell] ([get_property $cell ref_name]) has no library cell"
    }
  }

  # CLOCK GATES
  # Every gate of the level, each held closed in idle
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates] != $gate_count} {
    error "[llength $gates] clock gates, expected $gate_count"
  }
  set gated [get_pins -quiet -of_objects $gates -filter "direction == output"]
  if {[llength $gated] != $gate_count} {
    error "[llength $gated] clock gate outputs for $gate_count gates"
  }

  # PARASITICS AND CONSTRAINTS
  read_spef $parasitics
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # Every loaded driver must carry parasitics, else its wire would count as no load.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
      $annotation -> unannotated missing partial partly]} {
    error "unparsed annotation report: $annotation"
  }
  set bare 0
  foreach name [split "$missing$partly" "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {[llength [get_pins -quiet $name]] == 1} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr bare
    }
  }
  if {$bare} {
    error "$bare loaded drivers without parasitics"
  }

  # CLOCKS
  set sources {}
  foreach clock [all_clocks] {
    set sources [concat $sources [get_property $clock sources]]
  }
  if {![llength $sources]} {
    error "the constraints define no clock"
  }

  # REPORTS
  # Every row of report_power is read, and a row that does not parse stops the session.
  set report_path [file rootname $records_path]
  proc read_power {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set rows [dict create]
    set number {-?[0-9.]+(?:e[-+]?[0-9]+)?}
    foreach line [split $text "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {![llength $fields] || [regexp {^-+$} [lindex $fields 0]]} {
        continue
      }
      set group [lindex $fields 0]
      if {$group in {Group Power}} {
        continue
      }
      if {[regexp {%$} $group]} {
        continue
      }
      if {[llength $fields] != 6 || ![regexp {^[0-9.]+%$} [lindex $fields 5]]} {
        error "$path: unparsed line '$line'"
      }
      foreach value [lrange $fields 1 4] {
        if {![regexp "^$number\$" $value]} {
          error "$path: unparsed line '$line'"
        }
      }
      dict set rows $group [lrange $fields 1 4]
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
      if {![dict exists $rows $group]} {
        error "$path: no $group row"
      }
    }
    return $rows
  }

  # Clocks: the free-running clocks run at their periods, every gate is closed and the data nets
  # rest. A closed gate is a gate whose arcs are disabled, so its output and all it drives take the
  # data nets' activity. The timer crashes on a case analysis at a gate's output or a clock port and
  # on a deleted clock, so the leakage is read from the leakage column of this report. Idle adds the
  # data activity that the level's own logic keeps up between frames, in transitions a cycle of the
  # fastest clock on every net that is no clock.
  set_power_activity -global -activity 0.0 -duty 0.5
  if {[llength $gates]} {
    set_disable_timing $gates
  }
  report_power -digits 6 > $report_path.clocks.rpt
  set clocks [read_power $report_path.clocks.rpt]
  set_power_activity -global -activity $data_activity -duty 0.5
  report_power -digits 6 > $report_path.idle.rpt
  set idle [read_power $report_path.idle.rpt]

  set records [open $records_path w]
  puts $records [join [list session $level tt $gate_count [llength $sources] $data_activity] "\t"]
  foreach state {clocks idle} {
    foreach group {Sequential Combinational Clock Macro Pad Total} {
      puts $records [join [concat power $state $group [dict get [set $state] $group]] "\t"]
    }
  }
  puts $records [join [list end 12] "\t"]
  close $records
  puts [format "PASS power/%s: leakage %.3f mW, clocks %.3f mW, idle %.3f mW, %d clock gates closed" \
    $level [expr {[lindex [dict get $clocks Total] 2] * 1e3}] [expr {[lindex [dict get $clocks Total] 3] * 1e3}] \
    [expr {[lindex [dict get $idle Total] 3] * 1e3}] $gate_count]
} message]} {
  puts "FAIL power/[expr {[info exists level] ? $level : {}}]: $message"
  exit 1
}
