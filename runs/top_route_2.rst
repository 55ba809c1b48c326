======================
Top route, second pass
======================

The second pass takes the top through the flow again on the partitions' views from their routed ECO
stage (the lane's and the shared partition's abstracts of commit 1c4fbdd). Three things changed from the
first pass (runs/top_route.rst): the global route is resistance-aware, the shared tap is matched again on
the global routes, and the supply mesh has M6 and M7 straps. The strip region, the H-tree and the leaf
padding are as before.

Long wires at global route
==========================

The first pass missed setup by 798.9 ps at sign-off, on wires from the lanes' pins to the strip. We read
the first pass's global-routed database (``5_1_grt.odb``) with its own parasitics and found the wire delay
on M2 to M4, where the resistance is 36 to 46 ohm/um against 12 on M6 and M7. The placement estimate
averages the layers at 32 ohm/um, so the clock tree step's repair saw none of it::

  Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_errsum.error_q[42]$_DFFE_PP_
       1   57.9   20.7   36.7  785.6 v place8213/Y (BUFx12f_ASAP7_75t_SL)
       1   28.2   39.1  219.7 1005.2 v place8212/Y (BUFx12f_ASAP7_75t_SL)
       1   43.9   28.8  107.0 1112.2 v wire10753/Y (BUFx16f_ASAP7_75t_SL)

Trials on that database, each in a session of its own at 4 threads:

=========================================================  ========  =========  =========
trial on the first pass's global route                     WNS (ps)  hold (ps)  time
=========================================================  ========  =========  =========
as routed, global-route parasitics                         -602.9    -20.6      \-
repair_design                                              -184.2    \-         72 s
repair_design and repair_timing                            -36.2     -20.5      2 min
the same, then a fresh global route, resistance-aware      -34.2     -4.0       22 min
the same, then an incremental global route                 \-        \-         GRT-0183
=========================================================  ========  =========  =========

The incremental route stopped on ``[ERROR GRT-0183] Net net10554: heap underflow during 3D maze
routing``. The flow now gives the global route ``-resistance_aware -critical_nets_percentage 20``
(``flow/top.mk``), which steers the most critical fifth of the nets to the upper layers.

Shared tap on the global routes
===============================

The H-tree is matched with placement parasitics. On the first pass's global route the lane taps came
out 20 to 40 ps later than that estimate and the shared tap 15 ps later, and routed they spread 47.1 ps.
``scripts/top/global_route_post.tcl`` now sizes the shared tap's chain of buffers again on the global
routes' parasitics, one buffer at a time over the trim sizes. Only sizes change, since a new net would
have no global route. A size swap drops the parasitics of the cell's nets, so each trial estimates them
again, and the step takes 3.5 minutes.

A repair in the same session after a swap stops on ``[ERROR EST-0104] inconsistent parasitics state``
(seen with ``swapMaster`` and with ``replace_cell``, and not without a swap), so repair ran in a session
of its own, followed by a fresh global route.

=====================  =====================  =====================
tap, SS late (ps)      global route, before   after the match
=====================  =====================  =====================
lanes                  177.9 to 178.9         178.0 to 179.0
shared                 200.3                  177.9
spread SS / FF         22.4 / 2.8             1.1 / 9.5
=====================  =====================  =====================

Repair and a second route
=========================

On this pass the resistance-aware route alone (40 min 51 s, no overflow, M2 21.5%, M6 9.9%, M7 6.0% of
the resources) left setup at -26.8 ps and hold at -4.7 ps (``make stage-timing-aec_top
TIMING_STAGE=5_1_grt``). The worst setup endpoints are the input beat register's enables from
``s_axis_tvalid``, and the worst hold is a scan input, ``u_stepsize.denom_held[37]/SI``.

The repair session added 345 buffers (205 slew misses), resized 89 cells and added 12 hold buffers in
under a minute. The fresh route of the repaired top then took 31 min 25 s and ended with congestion::

  M5              541731        107434           19.83%             0 /  7 / 600
  M6             1285777        125214            9.74%             2 /  0 / 120
  M7             3146166        220072            6.99%             0 /  6 / 709
  Total          6907359        912363           13.21%             4 / 13 / 1438

  worst slack max -389.7
  worst slack min -29.1

and the taps spread 63.1 ps again. The repaired database was dropped, and the first route (with the
matched tap) went to detailed routing unrepaired. Repair after global route stays open: it needs an
incremental route that ends, or a repair on the routed database.

Strip region
============

With the error registers of all four lanes in the strip region's east half, the west lanes' registers
stood 150 um from their pins. Two changes to the region were tried, and global placement diverged in
both, in the same way as the earlier attempts of runs/top_route.rst (the region's own phase oscillated
between overflow 0.2 and 0.6, and once the whole design was placed the wire length grew twentyfold):

=====================================================  =======================================
region                                                 global placement
=====================================================  =======================================
the whole strip, 4 um from each end                    HPWL 4.3e5 to 9.3e6, overflow 0.94 at 2,600
as before, without the 512 error registers             HPWL +319% at iteration 900
as before                                              converged (3 min 31 s)
=====================================================  =======================================

The region is unchanged.

Supply mesh
===========

The first pass's mesh joined the M5 straps to M8 by via stacks, whose M6 and M7 pads were as tall as the
1.6 um M8 strap, and sign-off found M6.W.2 (the M6 width limit of 640 nm) 1,130 times and V7.M7.EN.1
187 times. ``scripts/top/pdn.tcl`` now has M6 straps of 0.288 um at a 5.376 um pitch and M7 straps of
0.544 um at 10.752 um, on whole pairs of tracks, and each via layer joins only its neighbours. The
partitions' and the SRAM's M5 straps are reached from every M6 strap that crosses them, every 5.4 um,
where the old mesh reached them every 10.8 um. The straps take 16.5% of the M6 tracks and 13.0% of M7.

Before the run, the kit's deck ran on the supply shapes alone (the grid on the placed floorplan, the
partitions' GDS merged) in five windows of 40 x 40 um: a lane, the shared partition, a channel corner,
the SRAM's foot and the SRAM's top. M6.W.2 fell from 51 to 72 markers in each window to none, and no rule on
M5 to M9 gained a marker away from the windows' edges except the via-array rules ``V*.M*.AUX.2``, which
the stock blocks break too. V7.M7.EN.1 had no marker in those windows before or after.

Detailed route
==============

Detailed routing ran its 20 rounds in 1 h 20 min at 8 threads (13.3 GB), from 14,963 markers in the first
round to 3, all in the strip's east end beside the M5 supply straps (``reports/5_route_drc.rpt``)::

  violation type: Metal Spacing
    srcs: net:_04461_ net:VSS
    bbox = (315.7050, 12.9430) - (315.7200, 12.9770) on Layer M3
  violation type: Metal Spacing
    srcs: net:net8361 net:VDD
    bbox = (315.8970, 19.6930) - (315.9000, 19.7270) on Layer M3
  violation type: Metal Spacing
    srcs: net:_04029_ net:VDD
    bbox = (315.8000, 20.2320) - (315.9040, 20.2380) on Layer M4

The first pass had 26 there after the same 20 rounds.

Sign-off and own checks
=======================

``signoff run signoff/aec_top.toml --record`` on this layout, both modes, and ``make checks``,
``make ir-aec_top``, ``make clock-report-aec_top`` and ``make scan-shift-aec_top SCAN_STAGE=6_final``
beside it.

=============================================  ===================================  ==================================
figure                                         first pass                           second pass
=============================================  ===================================  ==================================
setup at SS (sign-off)                         -798.9 ps, 779 endpoints             -39.9 ps, 269 endpoints
TNS at SS                                      -117.7 ns                            -4.0 ns
output setup at SS                             -51.1 ps                             -32.7 ps, 11 of 104
hold at FF                                     -49.3 ps (SRAM inputs)               -2.3 ps, 2 endpoints
pins over the slew limit at SS                 900 (worst 1.472 ns)                 358 (worst 0.910 ns)
pins over capacitance at SS                    26                                   1
port-register skew                             44.7 to 52.7 ps, against 44.5        passes
clock slew                                     passes                               62.05 ps at TT on one pin, against 60
router markers                                 26                                   3
IR drop, sign-off (VDD / VSS)                  6.53% / 8.57%                        7.09% / 6.41%
IR drop, own run with partition loads          27.8 / 34.5 mV                       27.0 / 24.6 mV
tap spread at SS, routed                       47.1 ps                              24.2 ps
flat insertion at SS                           604.0 ps                             555.9 ps (limit 595)
flat skew at SS                                118.2 ps                             163.2 ps
cross-partition hold at FF                     -0.7 ps                              -2.5 ps, 2 endpoints
scan shift, 16 chains                          passes (1,243 s)                     passes (928 s)
=============================================  ===================================  ==================================

LVS passes (the spacing markers join no nets), and so does the macros check, whose stale lane master the
floorplan now reads again. DRC in sign-off's 301 windows finds only M4.S.1 twice, at the router's M4
marker (315.85, 20.23) um. The mesh's M6.W.2 (1,130) and V7.M7.EN.1 (187) markers are gone. The levels
check fails only on the shared partition's own open sign-off. The recorded run ended ``SIGNOFF FAIL``
only because the pending rows of those two checks still stood; with the rows dropped,
``signoff run signoff/aec_top.toml --only macros,lvs`` passed both (15 of 15 and 7 of 7 items). Its
``--record`` wrote nothing, since neither check gives a figure.

The worst setup path is the register unit's read multiplexer, from ``u_csr.access_address[1]`` to
``u_csr.read_data[13]``, and the worst slews are on the same unbuffered top wires, now fewer and shorter.
Skew grew because the top's SRAM branch, matched with placement parasitics to lead the strip's registers
by 35 ps, leads them by 80 ps routed (SRAM clock at 198.7 ps after the taps' mean, the strip's registers
at 279.1 ps). The drop in sign-off's IR check lies inside the shared partition at (232.8, 169.5) um, the
same point as before, so the shared partition's own grid is now the limit, not the top's mesh.

Not done
========

* No repair after the global route and no routed ECO at the top: the remaining setup, hold, slew and
  capacitance misses are on wires that no repair has seen with routed parasitics.
* The SRAM branch is still matched with placement parasitics.
* The shared partition's clock tree and own grid were not changed in this pass.
