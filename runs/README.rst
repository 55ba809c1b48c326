====
Runs
====

One row a run that decided something. WNS and TNS are at SS with 5% OCV and 25 ps setup uncertainty. Up to
placement they are with ideal clocks, before any timing repair. From the clock tree on they are with the built
tree, after that step's repair, worst over SS and FF, and hold is the worst hold slack in ps.

==============================  ==========  ================  ========  ==========  ====  ========  ======  ===================
run                             level       stage reached     WNS (ps)  TNS (ns)    hold  overflow  DRC     area (um2, cells)
==============================  ==========  ================  ========  ==========  ====  ========  ======  ===================
first_synthesis                 aec_lane    synthesis         \-        \-          \-    \-        \-      4,563 (37,888)
first_synthesis                 aec_shared  synthesis         \-        \-          \-    \-        \-      7,535 (66,147)
first_synthesis                 aec_top     synthesis         \-        \-          \-    \-        \-      2,980 (23,380)
placement, lane                 aec_lane    global place      -197      -23.5       \-    \-        \-      \-
placement, shared               aec_shared  global place      -152      -23.7       \-    \-        \-      \-
placement, top                  aec_top     detailed place    -292      -7.9        \-    \-        \-      \-
cmac_synthesis_settings         aec_cmac    floorplan         -54/-393  -0.8/-68    \-    \-        \-      2,289 / 1,758
partition_outline               aec_lane    synthesis         \-        \-          \-    \-        \-      4,628 (37,367)
partition_outline               aec_shared  synthesis         \-        \-          \-    \-        \-      7,582 (63,036)
partition_placement (first)     aec_lane    global place      -285      -310.2      \-    \-        \-      \-
partition_placement (first)     aec_shared  global place      -452      -1146.6     \-    \-        \-      \-
partition_placement             aec_lane    global place      -75       -13.0       \-    \-        \-      4,961 (36,740)
partition_placement             aec_lane    placement repair  -7.5      -0.06       \-    \-        \-      4,974 (36,856)
partition_placement             aec_shared  global place      -67       -0.19       \-    \-        \-      7,585 (57,246)
partition_placement             aec_shared  placement repair  +1.4      0           \-    \-        \-      7,593 (57,317)
partition_route (first)         aec_lane    clock tree        -9.3      -0.01       +8.6  \-        \-      \-
partition_route (strips)        aec_lane    clock tree        -23.5     -0.19       -0.3  1,540     \-      \-
partition_route (first)         aec_shared  clock tree        -17.7     -0.18       -7.7  13,022    \-      \-
partition_route                 aec_lane    clock tree        -37.0     -1.08       +8.5  \-        \-      \-
partition_route                 aec_lane    global route      +0.1      0           +6.2  0         \-      5,433 (43,356)
partition_route                 aec_lane    final             +0.5      0           -4.7  0         0       \-
partition_route                 aec_shared  clock tree        -22.3     -0.21       -3.4  1,620     \-      \-
top_placement (first)           aec_top     resize            -243      -165.2      \-    \-        \-      \-
top_placement                   aec_top     placement repair  +0.8      0           \-    \-        \-      3,114 (24,188)
top_route (stock reserve)       aec_top     global route      \-        \-          \-    190       \-      \-
top_route                       aec_top     clock tree        -3.1      -0.01       +7.9  \-        \-      \-
top_route                       aec_top     global route      -307.2    -7.9        -8.2  0         \-      \-
top_route                       aec_top     detailed route    \-        \-          \-    \-        \*      \-
top_route (cones in region)     aec_top     global place      \-        \-          \-    \-        \-      \-
top_route (gathered)            aec_top     clock tree        0.0       0           +10   \-        \-      \-
top_route (gathered)            aec_top     global route      \-        \-          \-    \*\*      \-      \-
partition_eco                   aec_lane    sign-off          +4.7      0           +8.2  \-        0       5,285 (\-)
partition_eco                   aec_shared  sign-off          -48.6     -0.71       -4.9  \-        0       7,968 (\-)
top_route (routed views)        aec_top     sign-off          -798.9    -117.7      -49   \-        26      3,717 (\-)
top_route_2                     aec_top     global route      -26.8     -0.81       -4.7  0         \-      \-
top_route_2 (repair, reroute)   aec_top     global route      -389.7    -60.5       -29   1,438     \-      \-
top_route_2                     aec_top     sign-off          -39.9     -4.0        -2.3  \-        3       3,738 (\-)
top_eco (design step)           aec_top     routed ECO        -146.1    -7.6        -3.6  \-        0       \-
top_eco                         aec_top     sign-off          -73.4     -0.48       +8.3  \-        0       3,775 (\-)
partition_rebuild               aec_lane    sign-off          +1.7      0           +7.3  \-        0       5,292 (\-)
partition_rebuild               aec_shared  clock tree        -31.8     -0.03       +10   \-        \-      \-
partition_rebuild               aec_shared  global route      -0.8      0           +6.9  0         \-      \-
partition_rebuild (design)      aec_shared  routed ECO        -64.8     -1.28       -1.7  \-        0       \-
partition_rebuild               aec_shared  sign-off          -17.8     -0.04       -3.7  \-        0       7,928 (\-)
top_rebuild                     aec_top     global route      \-        \-          \-    0         \-      \-
top_rebuild (as routed)         aec_top     detailed route    -98.3     -6.25       -6.4  \-        5       \-
top_rebuild (design step)       aec_top     routed ECO        -194.9    -13.18      -6.0  \-        1       \-
top_rebuild                     aec_top     sign-off          -11.8     -0.04       -3.8  \-        6       3,725 (\-)
shared_input_chains (trial)     aec_shared  global route      +1.4      0           +9.6  0         \-      \-
shared_input_chains (trial)     aec_shared  sign-off          -5.7      -0.01       -8.2  \-        0       7,933 (\-)
shared_closure                  aec_lane    sign-off          +2.3      0           +8.6  \-        0       5,292 (\-)
shared_closure                  aec_shared  global route      +1.4      0           +6.3  0         \-      \-
shared_closure (as routed)      aec_shared  detailed route    -70.0     -0.85       -0.7  \-        0       \-
shared_closure (step 2)         aec_shared  routed ECO        -4.9      -0.01       -1.9  \-        0       \-
shared_closure (step 3)         aec_shared  routed ECO        -12.4     -0.01       -1.5  \-        0       \-
shared_closure                  aec_shared  sign-off (FAIL)   -10.3     -0.01       -1.9  \-        0       7,939 (\-)
top_trial (as routed)           aec_top     detailed route    -47.2     -2.35       -6.2  \-        0       \-
top_trial (design step)         aec_top     routed ECO        -222.3    -32.69      -6.1  \-        0       \-
top_route_3 (mode on)           aec_top     global route      -1019.5   -168.5      \-    648       \-      \-
top_route_3 (mode off)          aec_top     global route      -79.8     -12.97      +4.9  0         \-      \-
top_route_3 (repair)            aec_top     global route      +3.6      0           +12   0         \-      \-
top_route_3 (stopped)           aec_top     detailed route    \-        \-          \-    \-        6,366   \-
shared_closure (step 4, keep)   aec_shared  routed ECO        +7.4      0           +3.5  \-        0       \-
shared_closure                  aec_shared  sign-off          +7.6      0           +3.7  \-        0       7,938 (\-)
top_route_4 (first, routed)     aec_top     detailed route    -64.7     -10.48      -2.1  \-        1       \-
top_route_4 (first, design)     aec_top     routed ECO        -232.0    -13.38      -11   \-        1       \-
top_route_4 (first, GRT rep.)   aec_top     routed ECO        -124.9    -12.43      -12   \-        1       \-
top_route_4 (as routed)         aec_top     detailed route    -63.6     -12.39      -15   \-        1       \-
top_route_4 (design step)       aec_top     routed ECO        -67.7     -13.13      -18   \-        21      \-
top_route_4 (all step)          aec_top     routed ECO        -9.8      -0.17       +5.7  \-        148     \-
top_route_4 (keep, first run)   aec_top     routed ECO        -13.8     -0.02       +12   \-        0       \-
top_route_4 (keep step)         aec_top     routed ECO        +3.0      0           +12   \-        0       \-
top_route_4                     aec_top     sign-off          +1.0      0           +5.7  \-        0       3,887 (\-)
top_balance (first balance)     aec_top     routed ECO        -14.1     -0.04       \-    \-        0       \-
top_balance (balance step)      aec_top     routed ECO        +1.3      0           -1.7  \-        0       \-
top_balance (read afresh)       aec_top     routed ECO        -0.7      0           -12   \-        0       \-
top_balance (mend step)         aec_top     routed ECO        +9.9      0           +11   \-        0       \-
top_balance                     aec_top     sign-off          +9.9      0           +11   \-        0       3,905 (\-)
==============================  ==========  ================  ========  ==========  ====  ========  ======  ===================

\* The top's detailed route was stopped in its second pass, after 16,198 router markers in the first.

\*\* Global routing did not converge and was stopped in its second set of rounds, 99 congested gcells in
round 25. The run with the cones in the strip region stopped in global placement (``GPL-0305``).

The row top_balance (first balance) gives flat timing on that step's extraction, and the row top_balance (read
afresh) a new timing session on the balance step's extraction, with the constraints read on its clock.

In the row top_route_3 (stopped) the DRC column counts the router's markers after its fifth round, when the
route was stopped.

The sign-off rows are the sign-off command's own figures (worst setup and hold over its corners, TNS at SS,
and the router's markers for DRC); the top's row is its first routed pass, on the partitions before their ECO.

Records: first_synthesis.rst, placement.rst (the placement rows and the CMAC comparison), partition_outline.rst
(the partitions' outlines from their first synthesis), partition_placement.rst (the partitions through detailed
placement and the setup repair after it, which its placement repair rows follow), flow_gate.rst,
model_convergence.rst, model_erle_rise.rst (the cause of the model's ERLE-rise miss), partition_route.rst (the
partitions' clock trees, the channel keep-outs and global routing), top_placement.rst (the top through detailed
placement, its strip region, the setup repair after it and the SRAM's pin access), top_route.rst (the top's scan,
H-tree, global and detailed route, and the gathered read path and error tree), top_route_2.rst (the top's second
pass: resistance-aware global route, the shared tap matched on the global routes, the M6 and M7 straps),
top_eco.rst (the top's routed ECO stage and its sign-off), lane_outline.rst (the lane's outline at 54%, in a build
of its own), shared_clock.rst (the shared partition's balanced tree and input buffers, in a build of its own).
signoff.csv (sign-off runs recorded with --record), mutants.rst (the surviving mutants), scan_shift.rst,
own_checks.rst. Layout pictures: aec_lane_placed.png, aec_shared_placed.png, aec_top_placed.png,
aec_lane_routed.png, aec_shared_routed.png, aec_top_routed.png. partition_eco.rst holds the partitions'
routed ECO stage and their sign-off with it. top_rebuild.rst holds the top on the final partitions and outlines,
and shared_input_chains.rst a trial build of the shared partition with its input chains' buffers on the line to their
registers. reset_gate_starts.rst holds the reset runs on the partitions' gate netlists from random and all-ones
starts. shared_closure.rst holds both partitions rebuilt from their tree step for the last slack and
their sign-off, top_trial.rst the top built again on the previous partitions to judge the fixes for its
markers, hold, taps and ECO, top_wire_rc.rst the top's wire figures fitted to its routed extraction,
top_route_3.rst the top on the rebuilt partitions through global route, its repair there and a stopped detailed route, top_route_4.rst the top on the signed-off partitions through its routed ECO's first three steps to its sign-off (aec_top_routed_4.png after two steps), top_balance.rst the balance and mend steps that bring the top's clock to the partitions' and their sign-off (aec_top_routed.png), top_pdn_mouth.rst a candidate power grid for the east mouth, floorplan_rows.rst the shared partition's floorplan rows, ir_levels.rst the IR figures across the levels, and
power.rst the clock-gate check and the power figures.
