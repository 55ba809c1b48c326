# PARTITION ECO SETTINGS
# Read by flow/partition_backend.mk and passed to the ECO stage through the environment. Their values
# are written to the ECO's stamp, so a change on make's command line counts as well.

# Steps of repair on the routed partition's own extraction (scripts/eco.tcl), each in its own
# session: "design" repairs slew and capacitance, "timing" setup by sizing and then hold on the step
# before's extraction, "setup" the same with buffering allowed, and "all" does design and timing in
# one session. The lane, whose routed database misses by 0.3 ps and on 32 slew pins, takes one step.
# The shared partition's routed database missed setup by 79.0 ps on 81 endpoints, the worst through a
# select register's three-level buffer tree (fanouts of 38, 54 and 70, 185.8 ps in one buffer), which
# sizing alone does not rebuild; its second step may buffer, on the first step's extraction.
ECO_STEPS_aec_lane = all
ECO_STEPS_aec_shared = design setup
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_DRT_ITERATIONS = 64
