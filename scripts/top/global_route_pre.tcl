# ROUTING RESOURCES
# Every path between the strip and the east side crosses the strip's east end, and the pins on the
# partitions' edges leave gcells of one to three tracks. With the stock 25% held back, those gcells
# stayed one track short through 30 rounds of rip-up. The channels hold little logic, so 10% is held
# back, and what overflow remains is left to the detailed router.
set_global_routing_layer_adjustment M2-M7 0.10

# INCREMENTAL ROUTES
# global_route sets its congestion rounds to 50 and forbids overflow unless told otherwise, at every
# call. The first route is allowed to leave overflow for the detailed router (GLOBAL_ROUTE_ARGS in
# flow/top.mk); the incremental route that follows the flow's power recovery then stopped on GRT-0116
# with the overflow that the first route had left (648 on M5 and M7, runs/top_trial_2.rst), and an
# incremental route after repair that reran the stock rounds had not ended after 70 minutes. Each
# incremental route therefore leaves overflow as the first did and runs TOP_GRT_INCREMENTAL_ROUNDS
# rounds. An incremental route also assigns every net's layers again, and without the first route's
# resistance-aware choice (GLOBAL_ROUTE_ARGS) it moved the guides off the upper layers: after the
# repair on the global routes, M7 held 58.3 mm of guides against 87.8 mm and M3 158.8 against 139.7,
# and the detailed route read 11,212 markers after its fourth round against 508 for the same top
# without the repair (runs/top_route_3.rst). Each incremental route takes the first route's
# resistance-aware choice and critical-net share too.
if {[info commands ::top_global_route] eq ""} {
  rename ::global_route ::top_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
      }
      if {"-congestion_iterations" ni $args} {
        lappend args -congestion_iterations $::env(TOP_GRT_INCREMENTAL_ROUNDS)
      }
      set first [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
      if {"-resistance_aware" in $first && "-resistance_aware" ni $args} {
        lappend args -resistance_aware
      }
      set share [lsearch -exact $first -critical_nets_percentage]
      if {$share >= 0 && "-critical_nets_percentage" ni $args} {
        lappend args -critical_nets_percentage [lindex $first [expr {$share + 1}]]
      }
    }
    return [::top_global_route {*}$args]
  }
}

# LEGALISATION REACH
# Repair on the global routes can buffer a wire where it crosses a partition, up to 85 um from the
# nearest row, and the legaliser's default reach of 500 sites (27 um) then fails on it (DPL-0036).
# The flow calls detailed_placement without arguments, so the command is given a reach of 100 um
# for the rest of this step.
if {[info commands ::top_detailed_placement] eq ""} {
  rename ::detailed_placement ::top_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {100 100}
    }
    return [::top_detailed_placement {*}$args]
  }
}
