# The stock detailed placement reads the platform's wire figures again after loading the design.
source $::env(LAYER_PARASITICS_FILE)

# SETUP REPAIR
# Repair runs on the legal placement and is legalised again, twice. Buffers that repair puts on a
# straight line across a partition are pushed out to a channel by legalisation, up to 70 um away,
# and the second round repairs what that move cost. Hold waits for the clock tree.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
}
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# Buffers that placement and repair added get their supply pins here.
global_connect
