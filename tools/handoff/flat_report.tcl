if {[catch {
  if {![info exists ::env(FLAT_RECORDS)]} {
    error "FLAT_RECORDS is not set"
  }
  source [file join [file dirname [info script]] .. checks flat_design.tcl]
  if {$misses} {
    error "the flat design lacks parasitics"
  }

  # REGIONS
  # A pin belongs to the partition copy whose name prefixes it, or else to the top.
  proc region {name} {
    foreach instance $::partitions {
      if {[string match $instance/* $name]} {
        return $instance
      }
    }
    return aec_top
  }
  set regions [concat aec_top $partitions]

  # The regions that a path passes, in order, or "-" when it stays in one.
  proc crossing {path_end} {
    set passed {}
    foreach point [get_property $path_end points] {
      set region [region [get_full_name [get_property $point pin]]]
      if {$region ne [lindex $passed end]} {
        lappend passed $region
      }
    }
    if {![llength $passed]} {
      error "a path to [get_full_name [get_property $path_end endpoint]] has no points"
    }
    expr {[llength $passed] > 1 ? [join $passed " > "] : "-"}
  }

  # A path is read into a row at once, because the next search frees it.
  proc row {path_end} {
    list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] [crossing $path_end]
  }

  set records [open $::env(FLAT_RECORDS) w]
  puts $records [join [list session $mode $corner] "\t"]
  set row_count 0

  # One record for each of the ten worst paths, each to its own endpoint, sorted by slack.
  set path_limit 10
  proc write_rows {kind rows} {
    set rank 0
    foreach row $rows {
      lassign $row slack endpoint startpoint crossing
      puts $::records [join [list path $kind [incr rank] [format %.1f $slack] $endpoint $startpoint $crossing] "\t"]
      incr ::row_count
    }
  }

  # SETUP AND HOLD
  # Setup is read at SS alone, hold at both corners. Every path group gives its own worst paths, so
  # the lists are merged before they are cut.
  set sides {hold min}
  if {$corner eq "ss"} {
    set sides {setup max hold min}
  }
  foreach {kind side} $sides {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e20} {
      error "no constrained $kind path"
    }
    set rows [lrange [lsort -real -index 0 [lmap path_end [find_timing_paths -path_delay $side \
      -sort_by_slack -group_path_count $path_limit -endpoint_path_count 1] { row $path_end }]] \
      0 [expr {$path_limit - 1}]]
    if {![llength $rows]} {
      error "no $kind path found"
    }
    puts $records [join [list summary $kind [format %.1f $worst] [sta::endpoint_violation_count $side] \
      [format %.1f [total_negative_slack -$side]]] "\t"]
    write_rows $kind $rows
  }

  # HOLD ACROSS LEVELS
  # Paths that start in one region and end in another, found from the startpoints of each region
  # to the endpoints of every other. A path that leaves a partition and comes back into it is not
  # one of them. The startpoints of a region are its registers and SRAMs, and at the top also its
  # data inputs.
  set sequential [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
  foreach region $regions {
    set starts($region) {}
    set ends($region) {}
  }
  foreach cell $sequential {
    lappend starts([region [get_full_name $cell]]) $cell
  }
  lappend starts(aec_top) {*}[all_inputs -no_clocks]
  foreach pin [sta::endpoints] {
    lappend ends([region [get_full_name $pin]]) $pin
  }

  # An endpoint is kept with its worst crossing path. Endpoints below zero are counted from a second
  # search, which is run only for a region whose list reaches below zero.
  set crossing_ends [dict create]
  set below [dict create]
  foreach region $regions {
    if {![llength $starts($region)]} {
      error "$region has no startpoint"
    }
    set others [concat {*}[lmap other $regions { expr {$other eq $region ? [continue] : $ends($other)} }]]
    set path_ends [find_timing_paths -path_delay min -from $starts($region) -to $others \
      -sort_by_slack -group_path_count $path_limit -endpoint_path_count 1]
    set negative 0
    foreach path_end $path_ends {
      set row [row $path_end]
      lassign $row slack endpoint
      if {![dict exists $crossing_ends $endpoint] || $slack < [lindex [dict get $crossing_ends $endpoint] 0]} {
        dict set crossing_ends $endpoint $row
      }
      if {$slack < 0} {
        set negative 1
      }
    }
    if {$negative} {
      foreach path_end [find_timing_paths -path_delay min -from $starts($region) -to $others \
          -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$slack < 0 && (![dict exists $below $endpoint] || $slack < [dict get $below $endpoint])} {
          dict set below $endpoint $slack
        }
      }
    }
  }
  if {![dict size $crossing_ends]} {
    error "no hold path starts and ends in different regions"
  }
  set rows [lrange [lsort -real -index 0 [dict values $crossing_ends]] 0 [expr {$path_limit - 1}]]
  set total 0.0
  foreach slack [dict values $below] {
    set total [expr {$total + $slack}]
  }
  puts $records [join [list summary crossing_hold [format %.1f [lindex $rows 0 0]] [dict size $below] \
    [format %.1f $total]] "\t"]
  write_rows crossing_hold $rows

  puts $records [join [list end $row_count] "\t"]
  close $records
  puts "PASS flat/$mode/$corner: $row_count paths, worst hold across levels\
    [format %.1f [lindex $rows 0 0]] ps"
} message]} {
  puts "FAIL flat/[lindex [array get env FLAT_MODE] 1]/[lindex [array get env FLAT_CORNER] 1]: $message"
  exit 1
}
