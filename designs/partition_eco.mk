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
# On the rebuilt tree its second step left setup at -4.9 ps on 3 endpoints, hold at -1.9 ps at FF and 2
# pins 0.1 ps over the slew limit, and a third step repairs all three on the second's extraction.
# Each of those steps routes every signal net again, which left setup at -0.6 ps and hold at -2.9 ps
# at two input ports' first registers, moved by the reroute after the repair had read them; a fourth
# step repairs timing again and routes only the nets that it changes (scripts/eco_keep.tcl).
ECO_STEPS_aec_shared = design setup all keep
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_DRT_ITERATIONS = 64
# Endpoints that repair_timing -hold leaves under ECO_HOLD_MEND_BELOW, half its margin (RSZ-0064),
# get delay cells on their own pins (scripts/eco.tcl, HOLD MEND): as many as reach
# ECO_HOLD_MEND_MARGIN, counting ECO_HOLD_MEND_GAIN_PS of hold and ECO_HOLD_MEND_SETUP_PS of setup a
# cell. The mend margin is twice the repair's, since the one endpoint that the repair left
# (weight_word[0][43]/SI) read 7.4 ps worse once routed and extracted than in the repair's session.
# BUFx2 gave 11.4 ps at FF at that pin on sign-off's extraction. At SS two cells there cost 110 ps of
# setup at sign-off (83 ps for the first, at the end of the pin's 100 um wire, and 27 ps for the second)
# against the 60 ps that 30 ps a cell had allowed, and the path missed by 10.3 ps; 55 ps a cell is
# their mean.
export ECO_HOLD_MEND_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_MEND_MARGIN = 20
export ECO_HOLD_MEND_GAIN_PS = 10
export ECO_HOLD_MEND_SETUP_PS = 55
export ECO_HOLD_MEND_BELOW = 5
