if {[catch {
  if {![info exists ::env(CLOCK_RECORDS)]} {
    error "CLOCK_RECORDS is not set"
  }
  source [file join [file dirname [info script]] .. checks flat_design.tcl]
  if {$misses} {
    error "the flat design lacks parasitics"
  }

  # CLOCK SINKS
  # Every flop on clk and the clock pin of every SRAM, as the insertion check counts them. A flop
  # on neither clock would drop out of the figures unseen, so it stops the session.
  set sram_count 33
  set flops [all_registers -clock clk -edge_triggered -clock_pins]
  set register_flops [all_registers -clock reg_clk -edge_triggered -clock_pins]
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  set sram_pins [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
  if {[llength $srams] != $sram_count || [llength $sram_pins] != $sram_count} {
    error "[llength $srams] SRAMs and [llength $sram_pins] SRAM clock pins, expected $sram_count"
  }
  if {![llength $flops]} {
    error "clk reaches no flop"
  }
  set clocked [dict create]
  foreach pin [concat $flops $register_flops] {
    dict set clocked [get_full_name $pin] 1
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
      error "[get_full_name $pin] has no clock"
    }
  }

  # INSERTION
  # Late arrivals of the rising edge, with the constraints' late derate, by region.
  proc region {name} {
    foreach instance $::partitions {
      if {[string match $instance/* $name]} {
        return $instance
      }
    }
    return aec_top
  }
  set regions [concat aec_top $partitions all]
  foreach name $regions {
    set count($name) 0
    set sum($name) 0.0
  }
  foreach pin [concat $flops $sram_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "clk does not reach $name"
    }
    foreach key [list [region $name] all] {
      if {!$count($key) || $arrival < [lindex $least($key) 0]} {
        set least($key) [list $arrival $name]
      }
      if {!$count($key) || $arrival > [lindex $most($key) 0]} {
        set most($key) [list $arrival $name]
      }
      incr count($key)
      set sum($key) [expr {$sum($key) + $arrival}]
    }
  }

  set records [open $::env(CLOCK_RECORDS) w]
  puts $records [join [list session $mode $corner] "\t"]
  foreach name $regions {
    if {!$count($name)} {
      error "no clock sink in $name"
    }
    puts $records [join [list sinks $name $count($name) [format %.1f [lindex $least($name) 0]] \
      [lindex $least($name) 1] [format %.1f [lindex $most($name) 0]] [lindex $most($name) 1] \
      [format %.1f [expr {$sum($name) / $count($name)}]]] "\t"]
  }
  puts $records [join [list reg_clk [llength $register_flops]] "\t"]

  # TAPS
  # A tap's arrival is taken at the nearest load of the clk net inside the partition, because the
  # timer has no arrival at a hierarchical pin.
  foreach instance $partitions {
    set nearest ""
    foreach pin [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"] {
      if {![string match $instance/* [get_full_name $pin]] || [get_property $pin is_hierarchical]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        error "clk does not reach [get_full_name $pin]"
      }
      if {$nearest eq "" || $arrival < [lindex $nearest 0]} {
        set nearest [list $arrival [get_full_name $pin]]
      }
    }
    if {$nearest eq ""} {
      error "$instance/clk drives no cell inside $instance"
    }
    puts $records [join [list tap $instance [format %.1f [lindex $nearest 0]] [lindex $nearest 1]] "\t"]
  }
  puts $records [join [list end [llength $regions] [llength $partitions]] "\t"]
  close $records
  puts "PASS clock/$mode/$corner: [llength $flops] flop and $sram_count SRAM clock pins,\
    [llength $partitions] taps"
} message]} {
  puts "FAIL clock: $message"
  exit 1
}
