if {[catch {
  set here [file dirname [info script]]
  source [file join $here sdc_reader.tcl]

  # BUDGETS
  # The partitions' own constraints are read first, so that a file that can't be read stops the
  # session before the flat design is loaded.
  foreach {master name} {aec_lane BUDGET_LANE_SDC aec_shared BUDGET_SHARED_SDC} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
    set constraint_file($master) $::env($name)
    set constraints($master) [read_constraints $::env($name) func]
  }
  if {![info exists ::env(BUDGET_RECORDS)]} {
    error "BUDGET_RECORDS is not set"
  }

  source [file join $here .. checks flat_design.tcl]
  if {$misses} {
    error "the flat design lacks parasitics"
  }
  if {$mode ne "func"} {
    error "budgets are read in the functional mode, not $mode"
  }

  # Groups that the functional mode leaves without a setup path, and why.
  set untimed {
    test_mode "held at 0 by case analysis"
    scan_en "held at 0 by case analysis"
    scan_in "setup cut at the scan ports"
    scan_out "setup cut at the scan ports"
  }

  # Whether any pin of a group meets a cell inside the partition, as a load of an input or the
  # driver of an output.
  proc connected {instance pins direction} {
    foreach pin $pins {
      set net [get_nets -quiet $instance/[string map {[ \\[ ] \\]} [get_property $pin lib_pin_name]]]
      if {![llength $net]} {
        continue
      }
      foreach other [get_pins -quiet -of_objects $net] {
        if {![get_property $other is_hierarchical] && [string match $instance/* [get_full_name $other]]
            && [get_property $other direction] eq $direction} {
          return 1
        }
      }
    }
    return 0
  }

  set records [open $::env(BUDGET_RECORDS) w]
  puts $records [join [list session $mode $corner] "\t"]
  set group_count 0

  foreach instance $partitions {
    set master [get_property [get_cells $instance] ref_name]
    set period [clock_period $constraints($master) clk]

    # MEAN CLOCK ARRIVAL
    # The budgets count from the mean of the early and late arrivals at the partition's own flops.
    set sum 0.0
    set flops 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
      if {![string match $instance/* [get_full_name $pin]]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        error "clk does not reach [get_full_name $pin]"
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr flops
    }
    if {!$flops} {
      error "$instance has no flop on clk"
    }
    set mean [expr {$sum / $flops}]
    puts $records [join [list partition $instance $master $constraint_file($master) $period \
      [format %.1f $mean] $flops] "\t"]

    # PORT GROUPS
    set groups [dict create]
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin lib_pin_name]
      dict lappend groups [regsub {\[\d+\]$} $port ""] $pin
    }
    if {![dict size $groups]} {
      error "$instance has no pins"
    }

    foreach group [lsort [dict keys $groups]] {
      set pins [dict get $groups $group]
      set direction [lsort -unique [lmap pin $pins { get_property $pin direction }]]
      if {[llength $direction] != 1 || $direction ni {input output}} {
        error "$instance/$group has pins of direction $direction"
      }
      set fields [list group $instance $group $direction [llength $pins]]
      if {$group eq "clk"} {
        puts $records [join [concat $fields {- - 0 - - - - - clock}] "\t"]
        incr group_count
        continue
      }

      set budgets [lsort -unique [lmap pin $pins {
        port_budget $constraints($master) $direction [get_property $pin lib_pin_name] }]]
      if {[llength $budgets] != 1 || [lindex $budgets 0] eq ""} {
        error "$instance/$group has no single budget in $constraint_file($master)"
      }
      lassign [lindex $budgets 0] outside_budget budget_clock
      if {$budget_clock ne "clk"} {
        error "$instance/$group is budgeted on $budget_clock, not clk"
      }
      set inside_budget [expr {$period - $outside_budget}]
      lappend fields $outside_budget $inside_budget

      # PATHS
      # The worst setup path to every endpoint through the group. The timer has no arrival at a
      # hierarchical pin, so the boundary is taken at the partition's leaf pin next to it and the
      # wire across it counts outside. Outside, inside and slack add up to the period.
      set ends [find_timing_paths -path_delay max -through $pins -group_path_count 100000 \
        -endpoint_path_count 1]
      if {![llength $ends]} {
        if {[dict exists $untimed $group]} {
          set reason [dict get $untimed $group]
        } elseif {![connected $instance $pins $direction]} {
          set reason [expr {$direction eq "input" ? "no load inside" : "no driver inside"}]
        } else {
          error "no setup path through $instance/$group"
        }
        puts $records [join [concat $fields [list 0 - - - - - $reason]] "\t"]
        incr group_count
        continue
      }

      set worst ""
      set worst_outside ""
      set worst_inside ""
      foreach end $ends {
        foreach side {startpoint_clock endpoint_clock} {
          set clock [get_property $end $side]
          if {$clock eq "" || [get_name $clock] ne "clk"} {
            error "a path through $instance/$group has no clk at its $side"
          }
        }
        set slack [get_property $end slack]
        set boundary ""
        set inside_points 0
        foreach point [get_property $end points] {
          set pin_name [get_full_name [get_property $point pin]]
          set inside [string match $instance/* $pin_name]
          if {$direction eq "input" && $inside} {
            set boundary [get_property $point arrival]
            break
          }
          if {$direction eq "output"} {
            if {!$inside} {
              break
            }
            set boundary [get_property $point arrival]
            incr inside_points
          }
        }
        if {$boundary eq ""} {
          error "a path through $instance/$group has no point in $instance\
            ([get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]])"
        }
        if {$direction eq "input"} {
          set outside [expr {$boundary - $mean}]
          set inside [expr {$period - $outside - $slack}]
        } else {
          set inside [expr {$boundary - $mean}]
          set outside [expr {$period - $inside - $slack}]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $outside $inside [get_full_name [get_property $end endpoint]]]
        }
        if {$worst_outside eq "" || $outside > $worst_outside} {
          set worst_outside $outside
        }
        if {$worst_inside eq "" || $inside > $worst_inside} {
          set worst_inside $inside
        }
      }
      lassign $worst slack outside inside endpoint
      puts $records [join [concat $fields [list [llength $ends] [format %.1f $worst_outside] \
        [format %.1f $worst_inside] [format %.1f $slack] [format %.1f $outside] [format %.1f $inside] \
        $endpoint]] "\t"]
      incr group_count
    }
  }

  if {!$group_count} {
    error "no port group found"
  }
  puts $records [join [list end $group_count] "\t"]
  close $records
  puts "PASS budgets/$mode/$corner: $group_count port groups of [llength $partitions] partitions"
} message]} {
  puts "FAIL budgets: $message"
  exit 1
}
