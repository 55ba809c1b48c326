==========================================================
Top on the rebuilt partitions: global route, repair, route
==========================================================

The top was built in the main build folder on the partitions of runs/shared_closure.rst (the lane signed off,
the shared partition open on slack alone), at commits a8bbae0 and ee1fbd6. Placement and the clock tree
ran at 8 threads, the routing stages at 14 (``TOP_ROUTE_CORES`` in flow/top.mk). No top on these partitions
reached the end of detailed routing in this session; the landed top is still that of runs/top_rebuild.rst.

Global route with the placer's routability mode on
==================================================

The placement and tree of commit 104287f (routability mode on) were routed globally three times in this
session, each from the same ``4_cts.odb``.

The flow's first route ran its 30 congestion rounds with ``-allow_congestion`` and ended with overflow
on M5 and M7::

    M5              598286        110686           18.50%             0 /  6 / 450
    M7             3317259        213800            6.45%             0 /  3 / 197
    Total          7431142        927058           12.48%             1 /  9 / 648

The incremental route that the flow runs after its power recovery then stopped on ``GRT-0116``: every
``global_route`` call sets its own congestion allowance and rounds, and that one had neither. Fix:
``scripts/top/global_route_pre.tcl`` gives every incremental route the first route's allowance and
``TOP_GRT_INCREMENTAL_ROUNDS`` (10) rounds.

The second attempt passed that point and stopped at the next estimate::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [INFO ANT-0002] Found 0 net violations.
    ...
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A scratch session on the same ``4_cts.odb`` (two congestion rounds, 1,322 overflow left) read
``grt::have_routes`` after each step: 1 after the first route, 1 after an incremental route, 0 after
``repair_antennas``. The kit has no diode, so the repair finds nothing to do, but it drops the routes once
they hold overflow. Fix: ``MAX_REPAIR_ANTENNAS_ITER_GRT`` is left empty for the top's global route; the
detailed route's antenna check still runs.

The same attempt read the route itself before the repair that it went on to (below)::

    Partition clock taps, on the global routes, before the match
    tap                 SS late     FF early
    u_lane0/clk           244.2        154.1
    u_lane2/clk           245.0        154.8
    u_lane1/clk           293.4        194.6
    u_lane3/clk           293.5        194.7
    u_shared/clk          242.0        128.6
    spread                 51.5         66.1
    setup on the global routes, the top's layer figures
    worst slack max -1019.5
    tns max -168525.9

The east arm of the H-tree and many signal nets were routed around the congestion. At round 5, 278 of the
431 congested gcells lay at x 140 to 160 um, y 20 to 60 um: the foot of the west channel, where the
256x32 SRAM leaves only M5 and M7 over its 42 um for the way down to the strip, and where the step-size
unit's logic sits around the SRAM. The nets listed there run from repair buffers in the west channel
(x 148 to 154 um, y 60 to 150 um) to the strip's west end and to the shared partition's ``refin_*`` pins.

A third router was tried on the same ``4_cts.odb`` in a scratch session: ``global_route -use_cugr``
took 9 s and left 714 wire overflow and 8 nets with a slew over 2 ns (one of 154.8 fF), setup
-1919.6 ps, TNS -41.1 ns. It is not used.

Cell density of the two placements at ``4_cts.odb`` (our own reading of the databases, standard cells
over the window's area):

========================================  ==========================  ========================
window (um)                               mode on (this session)      mode off (earlier trial)
========================================  ==========================  ========================
west channel, y 37 to 70                  0.25                        0.34
west channel, y 70 to 140                 0.41                        0.46
east channel, y 37 to 70                  0.34                        0.43
east channel, y 70 to 140                 0.37                        0.41
strip, x 156 to 240                       0.38                        0.38
strip, x 240 to 325                       0.11                        0.11
horizontal channel west of the shared     0.08                        0.05
horizontal channel east of the shared     0.18                        0.17
========================================  ==========================  ========================

Fix: ``GPL_ROUTABILITY_DRIVEN = 0`` in designs/aec_top/config.mk, the setting of the earlier trial, whose
global route had no overflow.

Global route with the mode off
==============================

Global placement diverged once the strip's region finished, as in every run, and reverted::

    [INFO GPL-1016] Region 'strip_logic' placement finished at iteration 306
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  311 overflow: 0.163 HPWL: 360739072

The clock tree step's repair inserted 311 hold buffers. The global
route took 6 min and left no overflow::

    Total          7431169        803120           10.81%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 519800 um

Taps on the global routes before the shared tap's match: lanes 198.2 to 200.3 ps, shared 204.7 ps at SS,
spread 6.5 ps. Setup -79.8 ps, TNS -12.97 ns, hold +4.9 ps, and 293 pins over their slew or
capacitance limit.

Repair on the global routes
===========================

The placement estimate cannot see where the global router detours, and the earlier builds repaired only
after the detailed route, on nets whose new buffers then had no parasitics. ``scripts/top/global_route_repair.tcl``
now repairs on the global routes after the global route: up to four rounds of ``repair_design``, then
``repair_timing`` for setup and hold, each followed by legalisation and an incremental route of the changed
nets, so that the next round reads the new nets' own global routes. It runs in a session of its own: in the
global route's session, after the shared tap's match has swapped buffers, ``repair_design`` stopped on
``EST-0104`` (inconsistent parasitics state), both inside an incremental route (the mode-on attempt above)
and outside it (the first mode-off attempt).

Its first version moved the guides off the upper layers. An incremental route assigns every net's layers
again, and the incremental routes in the repair's session ran without the first route's
``-resistance_aware -critical_nets_percentage 20``. Guide length by layer, read from the databases
(``net.getGuides()``, mm):

=============================================  =====  =====  ====  ====  ====  ====
database                                       M2     M3     M4    M5    M6    M7
=============================================  =====  =====  ====  ====  ====  ====
global route, before the repair                147.2  139.7  79.6  63.8  66.4  87.8
after the repair, plain incremental routes     152.0  158.8  76.1  63.4  55.9  58.3
after the repair, resistance-aware routes      143.0  143.1  73.7  58.4  70.9  83.2
=============================================  =====  =====  ====  ====  ====  ====

Fix: ``scripts/top/global_route_pre.tcl`` gives every incremental route the first route's resistance-aware
choice and critical-net share as well (commit ee1fbd6). The script's own lines in the main build
(``logs/5_1_grt_repair.log``; a scratch session on the same database gave the same figures first):

==============================  =====================  =====================  =========  ==========================
after                           setup (ps), plain      setup (ps), fixed      hold (ps)  pins over slew or cap
==============================  =====================  =====================  =========  ==========================
global route                    -79.8 (TNS -12.97 ns)  -79.8 (TNS -12.97 ns)  +4.9       293
design round 1                  -143.9                 -143.9 (TNS -10.12)    +4.9       14 / 13
design round 2                  -80.3                  -80.3 (TNS -9.49)      +4.9       0
setup and hold                  -20.7 (TNS -0.04)      +3.6 (TNS 0)           +12.0      0
==============================  =====================  =====================  =========  ==========================

The first round inserted 439 buffers on 249 nets and resized 28 cells; 13 of the new nets came out over
their slew limit on their own global routes (``wire10450/A`` at 983 ps), and the second round repaired
them with 18 buffers. The setup repair then resized cells and inserted a few buffers, and the hold repair
inserted 79 buffers. 546 cells were added in all.

Detailed route
==============

Both repaired global routes were detailed-routed at 14 threads and stopped, since neither came near the
earlier trial on the same placement settings without the repair (``Number of violations`` after each round):

=======================================  ======  ======  ======  ======  =====  =====
run                                      0       1       2       3       4      5
=======================================  ======  ======  ======  ======  =====  =====
earlier trial, no repair (8 threads)     14,383  3,521   2,880   508     234    201
this build, no repair (scratch)          13,143  3,077   2,853   328     172    143
repair, plain incremental routes         33,204  19,902  17,202  11,212  \-     \-
repair, resistance-aware routes          23,971  12,050  11,344  7,528   6,867  6,366
=======================================  ======  ======  ======  ======  =====  =====

The second row is this build's own global route without the repair (``5_1_grt_unrepaired.odb``, which the
first mode-off attempt wrote before its repair stopped), routed for five rounds in a scratch folder at 14 threads (26 min); 112 of its 143
markers lie at the east mouth as well. So the repair's changes, not the build, stall the route.

The rounds took 9 to 10 minutes each. In the report of round 5 (``reports/5_route_drc.rpt-5.rpt``), 5,059
of the 6,366 markers lie at the east mouth of the strip (x 310 to 340 um, y 20 to 70 um, 2,327 of them in
x 320 to 330, y 30 to 40), 942 at the west mouth (x 140 to 160 um, y 20 to 50 um) and 365 elsewhere; by
type 2,354 end-of-line keep-outs, 2,262 shorts and 651 metal spacings, on M3 (1,881), M4 (1,345), M2
(1,161) and M5 (954). The trial's last 11 markers lay at the same two corners.

The repair put its cells where the wires are: of the 546 new cells, 41 sit in x 150 to 160 um, y 0 to
10 um (the foot of the west channel beside the SRAM) and about 100 in the east channel below y 70 um. The
global route holds these two mouths, through which every net between the strip and the channels passes,
to the same capacity as any other gcell, and its model shows no overflow there, while the detailed router
cannot finish them. The cause to fix next is that model: the mouths' real capacity in the global route,
so that its routes and the repair's buffers spread over the shared partition's M6 and M7 and into the
strip's middle.

A scratch trial of that fix, ``set_global_routing_region_adjustment`` of 0.5 on M2 to M5 over both mouths
(x 310 to 337.2 um and 144.3 to 165 um, y 2 to 60 um), did not give it: the router's resource table then read
the derated M2 to M5 resources at 9.8 to 15.3 million against 0.7 to 1.0 million without it (``Resource
Reduction`` -908% to -2035%), and the route ended with 799 overflow (528 on M5) after 30 rounds. We did not
find why the region adjustment raised the resources, and the trial was stopped there.

Where the flow stands
=====================

The repair on the global routes stays in the flow but is off (``TOP_GRT_REPAIR = 0`` in flow/top.mk) until
the global route models the mouths, since with it the detailed route does not finish, and without it the
same build's route came down to 143 markers in five rounds. The next top build therefore routes the global
route as it comes (setup -79.8 ps, 293 slew and capacitance pins on this build) and leaves timing and slew to
the routed ECO, whose design step now repairs on the extraction without the wire cut; that step has not run
on this build.
