# CLOCK ARRIVALS
# Latency is read at one scene, midway between the early and the late derated arrival of the rising
# edge, and counted from the clk pin.
proc raw_arrival_ps {pin scene} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene && [string match {*(clock *} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc arrival_ps {pin scene} {
  return [expr {[raw_arrival_ps $pin $scene] - [raw_arrival_ps [sta::find_pin clk] $scene]}]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins $pin
  }
  return $pins
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [sta::find_pin [$inst getName]/clk]
    }
  }
  return $pins
}

proc arrival_summary {pins scene} {
  set times [lmap pin $pins {arrival_ps $pin $scene}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# INSERTION
proc insertion_report {file_name} {
  sta::worst_slack_cmd max
  set out [open $file_name w]
  puts $out "Clock latency from the clk pin (ps), midway between early and late arrival"
  puts $out [format "%-6s %-16s %6s %8s %8s %8s" scene sinks pins min max mean]
  foreach scene {slow fast} {
    foreach {label pins} [list registers [register_clock_pins] "SRAM clock pins" [sram_clock_pins]] {
      lassign [arrival_summary $pins $scene] low high mean
      puts $out [format "%-6s %-16s %6d %8.1f %8.1f %8.1f" $scene $label [llength $pins] $low $high $mean]
    }
  }
  set register_mean [lindex [arrival_summary [register_clock_pins] slow] 2]
  puts $out "\nSRAM clock pins at slow, arrival and lead on the registers' mean (ps)"
  foreach pin [sram_clock_pins] {
    set arrival [arrival_ps $pin slow]
    puts $out [format "%-44s %8.1f %8.1f" [get_full_name $pin] $arrival [expr {$register_mean - $arrival}]]
  }
  close $out
}

# SLACK
# Setup at the slow scene and hold at the fast one, with the worst endpoints and paths.
proc slack_summary {out scene side} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [$end slack]}]
  }
  # The worst over every path group, not the first group's worst.
  set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  set worst_slack [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : "none"}]
  puts $out [format "%-5s %-5s worst %8s ps  total %10.1f ps  failing endpoints %d" $scene $side \
    $worst_slack [sta::time_sta_ui $total] [llength $ends]]
}

proc timing_report {file_name} {
  set out [open $file_name w]
  foreach scene {slow fast} {
    foreach side {max min} {
      slack_summary $out $scene $side
    }
  }
  foreach {scene side} {slow max fast min} {
    puts $out "\nWorst endpoints, $scene $side"
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 15 \
        -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [[[$end path] start_path] pin]]
      puts $out [format "slack %7.1f ps  %s -> %s" [sta::time_sta_ui [$end slack]] $start \
        [get_full_name [$end pin]]]
    }
  }
  close $out
  report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 \
    -format full_clock_expanded >> $file_name
  report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1 \
    -format full_clock_expanded >> $file_name
}
