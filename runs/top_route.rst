=========
Top route
=========

We took the placed top through scan, the clock tree, global and detailed routing and the GDS
(``make final-aec_top``, ``NUM_CORES=3``). The partitions are still the black boxes of
``scripts/top/partition_views.py``, because their own flow has written no abstracts yet. Every figure
below that crosses a partition pin rests on those views.

The views now carry the partitions' planned internal clock latency of 280 ps at SS (200 ps typical,
160 ps fast, scaled by the kit's buffer delays). A port's clock-to-output is that latency plus its
budget, and an input's setup is its budget less the latency, with the latency as its hold. Until the
tree is built the flow puts the same 280 ps on ``clk`` as ideal latency, with none on the partitions'
clock pins and 250 ps on the SRAM, so placement times every path as it will be once the leaf trees
match.

Scan
====

The top's 3,710 flops are swapped to ``SDFHx1`` after the floorplan (``scripts/scan_swap.tcl``, as in the
partitions) and stitched after global placement by ``scripts/top/scan_stitch.tcl``. The flops of each
clock are walked west to east in columns 5 um wide, up one column and down the next, and the order is
cut into that clock's chains. Each synchroniser's first stage is followed by its own second stage, so
no chain ends on one and its output reaches only that flop.

=========  =========  =====  ======================================
chain      clock      flops  first and last
=========  =========  =====  ======================================
12         clk        1,207  ``u_core_reset_sync.meta`` ... egress
13         clk        1,207  egress ... ingress
14         clk        1,207  ingress ... step-size unit
15         reg_clk    89     ``u_csr.csr_ack`` ... ``u_port_reset_sync.q``
=========  =========  =====  ======================================

The chains 0 to 11 stay on the partitions' ports as the RTL wires them. On the global-routed database,
after the hold buffers, ``scripts/check_floorplan.py`` traces all four top chains back from their
``scan_out`` to their ``scan_in``, finds every scan flop on one of them and no chain ending on a first stage,
and finds chains 0 to 11 wired to their partitions (``FLOORPLAN CHECK PASSED``). The stitch writes
``build/aec_top/reports/scan_chains.json``, each top chain from its ``scan_in`` to its ``scan_out`` with
its flops in order (every link runs from ``QN`` to ``SI``, so the data inverts at each flop), and the
partition and pin of chains 0 to 11.

Clock tree
==========

``scripts/top/htree.tcl`` builds the H-tree before the tree builder. Every position is taken from the
partitions' clock pins and outlines. The root stands in the strip 4 um under the shared partition's pin,
two arms run to the strip's ends, the trunks rise to the mid-height crossing of each vertical channel,
and a buffer next to each lane pin drives it. The shared tap is fed from the root through three
buffers an arm's length apart along the strip, chosen by length and then size to meet the lane taps.
Each group of the top's own flops (west of the shared partition, east of it, and in the strip) hangs
under a node at tap level, and only those nets and ``reg_clk`` go to ``clock_tree_synthesis
-clk_nets``. After the tree builder, ``scripts/top/cts_post.tcl`` pads each node with buffers until its
flops' mean arrival lies 280 ps after the taps, gives the SRAM a branch of its own from the strip node
30 ps ahead of the strip's flops, and repairs timing with the constraints read again. Every clock
buffer is placed firm on the free site nearest its planned point, so legalisation moves the logic and
not the tree.

Arrivals at SS are late and at FF early, with the constraints' 5% derates, from
``build/aec_top/reports/clock_taps.rpt`` of the clock tree step (placement parasitics, clock wires as M5):

==============  =======  =======
tap             SS (ps)  FF (ps)
==============  =======  =======
root input      24.9     10.1
``u_lane0``     237.0    137.4
``u_lane2``     237.0    137.4
``u_lane1``     234.3    135.3
``u_lane3``     234.3    135.3
``u_shared``    236.7    120.1
spread          2.8      17.3
==============  =======  =======

=====  =====  =======  ==========================  =================
group  flops  padding  tap to flops, mean (ps)     range (ps)
=====  =====  =======  ==========================  =================
west   966    4        274.8                       255.9 to 311.0
east   1,308  4        280.0                       247.1 to 314.0
strip  1,347  4        268.0                       253.7 to 280.7
=====  =====  =======  ==========================  =================

The SRAM's branch has two buffers and puts its clock 31.5 ps ahead of the strip's flops. The shared tap
sits on the lane taps at SS but 17 ps early at FF: its chain has half the lane path's wire, and a
buffer's delay shrinks more than a wire's at the fast corner. Hold repair across partitions pays for
that (the broadcast inputs of the lanes were the last hold endpoints at global route).

In the global route the root, arm, trunk, branch and matching nets lie 78 to 94% on M6 and M7 by guide
length, with pin access below. The five short tap nets use M2 to M5, because the router counts a
partition's clock pin as a register clock and routes its net as a leaf.

Root to taps is 212 ps at SS against the plan's 160, and the port to the root 25 ps against 60, so the
taps arrive 17 ps over the plan's 220 ps. The partitions' own configurations now pad their trees to
359 ps, not 280. With the abstracts the top's leaf target must follow them, and insertion then comes to
about 237 + 359 = 596 ps before the late derate, over the 595 ps limit.

Global route
============

The first global route kept the flow's 25% reserve on M2 to M7 and did not converge. Overflow fell to
167 by the fifteenth round and then stalled near 190 (``congestion-25.rpt``)::

  violation type: Horizontal congestion
  comment: capacity:22 usage:23 overflow:1
  bbox = (315.2100, 1.7100) - (315.7800, 2.2800) on Layer -

Nearly every marker lay in two places. A column of gcells at x = 315.2 um across the strip's east end
carries every path between the strip and the east side, and each was one track short. The gcells next
to the partitions' pin edges and the SRAM's 2.5 um gap have one to three tracks, and the reserve took
them to none. The channels hold little logic, so ``scripts/top/global_route_pre.tcl`` now keeps 10%
back and leaves any remaining overflow to the detailed router. The second route reached no overflow in
23 rounds, at 10.7% of the resources (M2 24.6%, M6 6.7%, M7 4.6%).

Repair then stopped in legalisation (``[ERROR DPL-0036] Detailed placement failed``, on ``wire9289``): it
had buffered a wire where it crosses the shared partition, further from a row than the legaliser's
reach of 500 sites. The same hook gives ``detailed_placement`` a reach of 100 um for the rest of the step,
and the third run completed.

=============================================  ========  ========  ========  ========
global route                                   overflow  WNS (ps)  TNS (ns)  hold (ps)
=============================================  ========  ========  ========  ========
stock 25% reserve (stopped in round 25)        190       \-        \-        \-
10% reserve, stock legalisation                0         \-        \-        \-
10% reserve, 100 um legalisation reach         0         -307.2    -7.9      -8.2
=============================================  ========  ========  ========  ========

Slack is from ``make stage-timing-aec_top TIMING_STAGE=5_1_grt`` (global-route parasitics, worst over
SS and FF, after the step's own repair). After the clock tree it had been -3.1 ps and hold +7.9 ps with
placement parasitics.

The misses at global route are the register read path and the error tree in the strip's east end::

  Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_csr.read_data[16]$_SDFFCE_PN0P_
       1   26.7   43.8  216.9 1122.6 v wire9579/Y (BUFx16f_ASAP7_75t_SL)
       1   57.1   18.0   28.7 1267.5 v place5737/Y (BUFx12_ASAP7_75t_SL)
       1    2.8   47.7  334.7 1602.2 v _30036_/Y (OR3x1_ASAP7_75t_SL)
                            -307.2   slack (VIOLATED)

  u_errsum.error_q[168]$_DFFE_PP_/D    -229.6
  u_errsum.error_q[170]$_DFFE_PP_/D    -223.7
  u_csr.read_data[29]$_SDFFCE_PN0P_/D  -188.6

Two nets of 27 and 57 fF carry 550 ps of wire on a path that placement had timed at +0.1 ps. They run
from lane 3's ``epow`` pins through the column at x = 315.2 um, where the router detoured them, and repair
could neither shorten them nor buffer them on a row. This is a placement problem of the strip's east
end (the register unit's read multiplexer and the error tree share it with every path to the east). The
next section takes it up.

Read path and error tree
========================

We located the worst paths' cells on the global-routed database and drew the two units' cells over the
floorplan. Lane 3's ``epow_data0[16]`` leaves its pin at (331, 97) um, but the read multiplexer's first
gates for that bit (``_30033_`` to ``_30035_``, ``place5737``) stood at (144, 96) in the west channel,
beside the ``epow`` pins of lanes 0 and 2. The word crossed the strip to the west channel and came back
down to ``u_csr.read_data[16]`` at (183, 14). The router then sent both long nets over the partitions on
M7, the first up to y = 101 um with about 107 um of its guides on M2, the second up to y = 156 um::

  wire9580 -> wire9579   (320.4, 66.7) -> (211.6, 24.8)   guide box x 211.5-339.1, y 0.6-100.9
  place5737 -> _30036_   (145.5, 96.1) -> (183.1, 19.2)   guide box x 110.6-183.5, y 1.7-155.6

The error tree had the opposite problem. Half of its 691 registers lay within 11 um of the region's east
edge at x = 315.2 um, and its adders and load multiplexers lay beyond that edge in the foot of the east
channel. The load of ``u_errsum.error_q[168]`` from lane 2, on the west side, ran through its multiplexer at
(320, 84) and a repeater at (328, 152) before it reached its register at (292, 26). Meanwhile the middle
of the strip was nearly empty, because the strip's cells covered only 1,132 of its 4,394 um² after
placement. Among the 192 markers of the stalled route with the stock reserve (its ``congestion-25.rpt``,
since overwritten), 47 lay in the strip's east end between x = 313 and 332 um.

The constraints agree with the specification's port budgets. The lane's ``epow`` arc is its 280 ps of
latency and 267 ps of budget with the 5% late derate (574 ps). We therefore changed the placement only.

Our first attempt added the logic cones of the two units to the strip region of
``scripts/top/floorplan.tcl`` and centred the region on the strip. Global placement diverged twice
(``[ERROR GPL-0305] RePlAce diverged``), with 4,017 and then 719 added cells. Each time the top level's
overflow rose from 0.23 to above 0.9 once the region had finished. The run with the region as it
was had diverged in the same way, but the placer caught it and fell back to an earlier state::

  [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.180286, HPWL increase: 26.4307%.
  [WARNING GPL-0999] Revert to iter:  721 overflow: 0.169 HPWL: 354720403

The region is therefore unchanged, and ``scripts/top/strip_gather.tcl`` moves the cells after global
placement, before the scan stitch and legalisation. Each unit's registers and the logic that feeds their
``D`` pins, back to the nearest register, partition or port, are laid into a window of the strip. The
read path takes x = 174.7 to 199.7 um, where the register unit's other registers are, and the error tree
x = 199.7 to 294.7 um. Both windows stop about 24 um short of the strip's ends. The cells keep their
order, cut by x into columns and laid out by y in each column. The gather moved 924 and 4,769 cells, and
legalisation moved no cell more than 82 um (``3_5_place_dp.log``).

The clock tree step then closed with placement parasitics (``make stage-timing-aec_top``, worst over SS
and FF). The global route did not converge. After 30 rounds it turned off the non-default rule of the
strip's clock root (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
clknet_0_clk_leaf_strip``) and began a second set of rounds, which could not end in the time this work
had. We stopped it in that set's ninth round, so there is no global-routed database of this placement,
and no slack at global route::

  violation type: Horizontal congestion
  comment: capacity:24 usage:27 overflow:3
  bbox = (245.1000, 19.3800) - (245.6700, 19.9500) on Layer -

The hot spot has moved from the strip's east end into the strip's middle. Of the 99 congested gcells in
round 25 (``congestion-25.rpt``), 73 lie between x = 240 and 260 um, 25 of them in the strip and 36 along
the shared partition's south edge above it, and none lie in the east end. There the error tree's
registers end (nine in ten lie west of x = 243 um) and its logic begins, because the gather orders both
by their old x and the logic had stood east of the registers. The same columns lie next to the clock
root and the strip's padding buffers and face the shared partition's ``step_data`` pins. The strip is
48% full there against 25% a little further east. The error tree's outputs go to the ``avg_data`` pins
from x = 260 to 315 um, and global placement had pulled its registers towards them.

==================================================  ========  ========  ========  ========
run                                                 overflow  WNS (ps)  TNS (ns)  hold (ps)
==================================================  ========  ========  ========  ========
clock tree, before                                  \-        -3.1      -0.01     +7.9
clock tree, read path and error tree gathered       \-        0.0       0         +10.0
global route, before                                0         -307.2    -7.9      -8.2
global route, read path and error tree gathered     \*        \-        \-        \-
==================================================  ========  ========  ========  ========

\* Not converged. 99 congested gcells in round 25 of 30, stopped in the second set of rounds.

The gather script was taken out of the flow again after this run, since with it the top's global route
does not converge; the flow is back at the placement of the first rows. The next placement must keep each
register beside the logic that feeds it, for example by gathering the
error tree's cells in order of their connections instead of their old x, and must keep the dense part of
the tree out of the columns under the clock root. ``5_1_grt.odb`` in the build is still the global route
from before this change, and the detailed route below ran on it.

East end, second pass
=====================

We read the placement of the first global route (``5_1_grt.odb`` from before the gather) again,
with the cell locations of both units, the region box and the partitions' pins.

* The error tree's region ran to x = 315.2 um, 4 um short of the strip's end. The east lanes'
  ``err_data`` pins stand at x = 331.2 um, and the shared partition's ``avg_data`` pins run along its
  south edge from x = 261 to 316 um, so the tree was pulled east and its registers met the region's
  edge. Of its 691 registers, 393 lay between x = 300 and 320 um.
* Its logic had nowhere to go but the corner. 1,026 of the 4,533 cells that feed its registers lay in
  the foot of the east channel within the strip's height, and another 1,252 in the channel up to
  y = 120 um. In the strip east of x = 310 um and the channel below y = 60 um there were about 3,300
  cells in all, where every wire below M6 between the strip and the east side turns.
* The read multiplexer is an AND-OR tree per bit. 351 of its gates join a word of a west lane with
  one of an east lane. A gate whose inputs come from both vertical channels and whose output goes to
  the strip has its best place inside the shared partition, and global placement had put these in the
  west channel (x = 142 to 149 um, beside the ``epow`` pins of lanes 0 and 2), so each east word
  crossed the die there and came back down.

Placement changes
-----------------

``scripts/top/read_path.tcl`` now runs after global placement, before the scan stitch. It walks the
fan-in of each ``u_csr.read_data`` register and moves every gate that takes words from both sides
onto the register, in the strip, for legalisation to spread. The gates that serve one lane stay by
its pins. On the old placement it finds the 351 gates.

For the error tree we stopped the region one channel width short of the strip's end (x = 307.2 um)
and put a soft blockage over the last 12 um of the strip and over the east channel's foot up to
12 um below lane 3's clock pin (y = 64.3 um). Global placement diverged in all three runs with that
floorplan (``3_3_place_gp.log`` in our build). Each time the top level's overflow ran away about 40
iterations after the region had finished, and the placer did not catch it::

  [INFO GPL-1016] Region 'strip_logic' placement finished at iteration 729
        760 |   0.2156 |  4.293227e+05 |   +2.06% |  5.02e-06 |
        780 |   0.7681 |  1.521622e+06 | +211.28% |  1.02e-05 |
       1560 |   0.9235 |  9.043319e+06 |   -1.07% |  7.08e+06 |

=================================================  =================  ============================
global placement                                   region finished    overflow, runaway
=================================================  =================  ============================
stock settings                                     iteration 542      0.24 to 0.86 (570 to 600)
no buffers kept from the timing-driven repair      iteration 543      0.24 to 0.85 (570 to 600)
one timing-driven round, at an overflow of 0.64    iteration 729      0.22 to 0.86 (760 to 790)
=================================================  =================  ============================

The earlier runs with the region to x = 315.2 um diverged at the same point and were reverted by the
placer (``GPL-0324``, ``GPL-0999``), so the fault lies with the region and not with the blockage
alone. Neither setting cured it, so both were taken out again, and so were the blockage and the
shorter region. The floorplan is as before.

SLVT clock tree
---------------

The H-tree, tap, matching and padding buffers are now the SLVT cells of the partitions' trees
(``BUFx16f_ASAP7_75t_SL``, ``BUFx12f_ASAP7_75t_SL``, ``BUFx4_ASAP7_75t_SL``), and the tree builder
gets ``-buf_list BUFx12f_ASAP7_75t_SL`` for the leaf trees. The leaf target, the planned ideal
latency of the floorplan and the views' clock latency are all read from ``CLOCK_LATENCY_PS`` in
``designs/partition_backend.mk``, which stood at 312 ps for this run and at 288 ps since. A change
there redraws the views and reruns the top from the floorplan. Tap arrivals from
``clock_taps.rpt`` of the clock tree step in our build (placement parasitics, clock wires as M5)::

  htree: 3 matching buffers (BUFx2_ASAP7_75t_SL, BUFx12f_ASAP7_75t_SL, BUFx6f_ASAP7_75t_SL), shared tap -1.0 ps from the lane taps

==============  ============  ============  ============  ============
tap             SS before     SS now        FF before     FF now
==============  ============  ============  ============  ============
root input      24.9          25.2          10.1          10.4
``u_lane0``     237.0         206.4         137.4         128.3
``u_lane2``     237.0         206.4         137.4         128.4
``u_lane1``     234.3         203.9         135.3         126.3
``u_lane3``     234.3         203.9         135.3         126.3
``u_shared``    236.7         204.2         120.1         108.0
spread          2.8           2.5           17.3          20.4
==============  ============  ============  ============  ============

Root to taps is now 181 ps at SS and the taps arrive at 206 ps, under the plan's 220 but still 21 ps
over its 160 for the root to the taps. The shared tap is 20 ps early at FF, 3 ps more than before.

Each leaf group came within 2 ps of the 312 ps target with 8 or 9 padding buffers::

  clock: west     969 flops   9 padding buffers, tap to registers  313.5 ps (range 299.2 to 340.4)
  clock: east    1308 flops   8 padding buffers, tap to registers  311.9 ps (range 285.1 to 338.1)
  clock: strip   1344 flops   9 padding buffers, tap to registers  311.9 ps (range 294.7 to 320.6)
  clock: SRAM on its own branch of 5 buffers, 31.4 ps ahead of the strip's registers

Global route with the read path moved
-------------------------------------

With the floorplan as before, the read path script and the SLVT tree, the placer again diverged after
the region and this time reverted (``[WARNING GPL-0999] Revert to iter:  829 overflow: 0.168``). The
script moved 347 gates. Placement met setup after its repair (+0.06 ps), with the read registers as
the last endpoints, and the clock tree step ended at -17.7 ps on ``u_csr.read_data[21]`` and +10.0 ps
of hold. Global routing converged in 19 extra rounds (``5_1_grt.log`` in our build)::

  Total          7550902        840108           11.13%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:08:56

Of the 31 congested gcells in round 15, 21 lay between x = 140 and 160 um, by the SRAM and its gap, and
8 in the strip's east end. Slack on the global routes, before the step's own repair, was far from the
goal, and every worst endpoint is an error register::

  [INFO RSZ-0094] Found 880 endpoints with setup violations.
         0* | ... | -665.309 |   -15902.9 |  -107884.3 |    880 | u_errsum.error_q\[170\]$_DFFE_PP_
       173* | ... | -440.467 |   -15273.2 |   -93643.7 |    880 | u_errsum.error_q\[48\]$_DFFE_PP_/

We stopped the repair after 173 passes at -440 ps, so there is no repaired global route and no
``stage-timing-aec_top`` figure for this run. Whether the read path is still among the misses is not
known. The error tree's placement is unchanged and remains the main miss.

====================================  ========  ========  ==========  =========
global route                          overflow  WNS (ps)  violations  hold (ps)
====================================  ========  ========  ==========  =========
before, after the step's repair       0         -307.2    \-          -8.2
read path moved, before repair        0         -665.3    880         \-
read path moved, repair stopped       0         -440.5    880         \-
====================================  ========  ========  ==========  =========

Open
----

* The error tree. The keep-out in the east corner is the change we would make, but the placer must
  first converge with the strip region in place. The divergence follows the region's end in every run
  so far, so a guide that needs no region (registers placed firm before global placement and freed
  after it) is the next thing to try.
* ``scripts/top/read_path.tcl`` has not been judged at global route. At the clock tree step the read
  registers were the worst endpoints (-17.7 ps, against -3.1 ps before). Removing its line in
  ``scripts/top/global_place_post.tcl`` takes it out of the flow.
* The taps and leaf latencies above are from placement parasitics only.

Detailed route and GDS
======================

Detailed routing (``make route-aec_top``, three threads) started from the global route above. Its first
pass took 36 minutes and left 16,198 markers, most of them on M2 and M3::

  [INFO DRT-0199]   Number of violations = 16198.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0   1459     85    673     17    413     11    260      2     68     12     40
  eolKeepOut           0   3309      0   1093      0    750      0    138      0     50      0      1

The second pass was stopped a fifth of the way through, because the run could not end in the time
that this work had. So there is no routed database, no GDS, no final timing and no sign-off run, and
``runs/aec_top_routed.png`` was not made.

Top IR
======

``make ir-aec_top`` runs ``scripts/top/ir_drop.tcl`` on the final database. Each partition copy is loaded
with the ``power_mw`` figure of its partition's own sign-off report (``LANE_POWER_REPORT``,
``SHARED_POWER_REPORT``) through ``set_pdnsim_inst_power``, and the run fails when a report or its figure
is missing or not positive, or a partition's supply pins are off the mesh. Sources are
``set_pdnsim_source_settings -bump_dx 50 -bump_dy 50`` with ``-source_type BUMPS``, the mesh's M9 on a
50 um grid for each rail, and each rail's drop is held to 14.0 mV (2% of 0.7 V).

The tool can load an instance with one power figure and spreads its current over the instance's
supply-pin nodes where the mesh lands. It cannot take a current map of the partition, so the drop at
the top does not follow where the partition's cells draw current, and the figure must come from the
partition's own run. It analyses at a loaded corner only, so the top's own cells are at SS power (the
typical views are not loaded in the flow). ``make test-ir-check`` runs it with the lane's report replaced
by ``tests/cases/ir_unloaded_partition/report.json``, which has no power figure, and must fail on the load.

No partition has a sign-off report yet, so the top's IR run cannot pass and has not been run to a figure.

Not checked yet
===============

* Every partition figure rests on the black-box views. The abstracts were not there during this work.
* The setup misses at global route above. The gathered placement has no converged global route, so its
  slack at global route and after is not known.
* The scan chains were traced by the stitch and by the floorplan check only. No shift simulation ran.
* The tap-arrival figures are from placement parasitics in the clock tree step. ``make clock-report-aec_top``
  gives them from the routed database's extraction, and has not run.

Routed on the partitions' abstracts
===================================

This is the top's first pass to GDS. It is built on the routed partitions' abstracts as they stood before
the partitions' ECO stage (the partition results of commit 9b95a9d), from the global route with no
overflow described above, with repair at global route skipped (``SKIP_INCREMENTAL_REPAIR = 1``).

Detailed route
--------------

The previous attempt ran 32 rounds in 2 h 8 min and stalled at 17 markers from round 29 on. This run
(``make route-aec_top``, 8 threads, with two partition ECO runs sharing the machine) stops after 20
rounds (``TOP_DRT_ITERATIONS`` in ``flow/top.mk``) and took 1 h 43 min. The markers per round were::

  17231 3594 3170 605 354 288 204 199 199 184 117 115 119 87 62 62 39 41 36 28 26

23 of the 26 left lie in the strip's east end, at x = 311 to 316 um and y = 5 to 20 um, beside the M5
supply pair at x = 315.7 um; the other three are M5 and M6 shorts on the shared partition's south edge
(y = 28.4 um)::

  violation type: Short      srcs: net:_22282_ net:VDD      bbox = (315.8000, 18.0960) - (315.9040, 18.1020) on Layer M4
  violation type: Short      srcs: net:_03317_ net:net8290  bbox = (316.0030, 15.7680) - (316.0490, 15.7860) on Layer M2
  violation type: Short      srcs: net:avg_data\[25\] net:avg_data\[28\]  bbox = (266.9970, 28.4800) - (267.1550, 28.5120) on Layer M6

Cell area in 5 um bins over the strip shows why. Placement left the middle of the strip almost empty
(under 5% between x = 205 and 300 um below y = 20 um) and packed both ends, 55 to 88% at the west end and
55 to 78% between x = 305 um and the east channel, where every wire between the strip and the east side
turns. The picture is ``runs/aec_top_routed.png`` (``make routed-image-aec_top``).

Sign-off
--------

``signoff run signoff/aec_top.toml --record`` on this layout, all groups and both modes, took 55 minutes
(DRC alone 46). 19 groups passed, among them bench, coverage, mutants, gatesim, equiv, rtl, sdc, constrained,
exceptions, parasitics, power (252.6 mW) and placement. Failed:

===========  =============================================================================================
group        first lines
===========  =============================================================================================
slack        setup -798.9 ps at SS, ``u_lane2/err_valid`` to ``u_errsum.error_i[148]``, 779 of 8,237
             endpoints; hold -49.3 ps at SS at ``u_stepsize.u_power.u_ram/addr_in[7]``, 37 endpoints
electrical   900 pins over the 0.32 ns slew limit at SS, worst 1.472 ns; 26 over capacitance
clocks       port-register skew 44.7 / 48.9 / 52.7 ps at SS / TT / FF against 44.5, ``u_egress.entry``
routing      the 26 router markers (12 shorts)
lvs          7 shorts, the same markers
drc          ``M6.W.2`` 1,130 and ``V7.M7.EN.1`` 187 markers in 301 of 1,504 windows, and the
             router's markers
ir           6.53% on VDD and 8.57% on VSS at ``u_shared`` (232.8, 169.5 um), against 2%
macros       the lane master in the top's database differs from the lane's abstract (VT-layer
             obstructions)
structure    ``csr_addr[1:0]`` unread
crossings    ``scan_in`` asynchronous in the functional mode, and the shift-mode reset entry unused
levels       the partitions' reports said FAIL at the time
===========  =============================================================================================

Structure and crossings were listing faults and are mended in ``signoff/aec_top.toml``: the two address
bits are ignored by the interface specification, the scan inputs get a static entry in the functional mode,
and the shift-mode reset entry is gone, since sign-off searches no crossing in a mode that only shifts. Run
again with ``--only structure,crossings``, both passed. The rest are open in ``signoff/pending``.

Setup
-----

The worst paths cross the die in one cycle with long top wires that nothing has buffered. Of the 779
failing setup endpoints at SS (flat OpenSTA on the routed views, grouped by start and end unit), 362 run
from the error registers to ``u_egress.entry``, 149 from the west lanes to the error registers
(``u_lane0`` 101, ``u_lane2`` 48), 47 inside the error tree, 42 in the shared partition's own paths
through the top, and the rest are spread over the sequencer, ingress, step-size unit and register unit.
The worst path spends 1.47 ns of slew on one net::

  u_lane2/err_valid (aec_lane)            418.4   671.4 v
  place7710/Y (BUFx3_ASAP7_75t_L)          45.8   718.4 v
  place7709/Y (BUFx3_ASAP7_75t_L)          73.9   858.0 v
  ...
  u_errsum.error_i[148]/D                                     slack -798.9

Two things add up here. Repair has not run since the clock tree step, so every wire that global routing
lengthened or detoured keeps its placement-time buffering, and the error registers stand in the strip
region (x = 199.7 to 315.2 um) while lane 0's and lane 2's pins face the west channel at x = 138.2 um.
Repair after global route was switched off because its incremental route did not end on this floorplan.

Clock on routed parasitics
--------------------------

``make clock-report-aec_top`` on the extracted database::

  tap                 SS late     FF early
  root input             21.7          8.1
  u_lane0/clk           250.6        162.5
  u_lane2/clk           253.0        164.5
  u_lane1/clk           257.0        168.2
  u_lane3/clk           265.5        175.0
  u_shared/clk          218.3        116.0
  spread                 47.1         59.0

  group     flops    SS mean   SS range    FF mean   FF range
  west        987      295.7 221.1-331.3      173.2 121.2-201.0
  east       1313      294.2 244.0-333.1      167.8 137.3-195.7
  strip      1341      265.2 221.1-355.2      122.2 96.5-206.5
  SRAM clock: SS 355.2 ps, FF 206.5 ps after the taps' mean

With placement parasitics the taps had come within 2.3 ps of each other at about 205 ps, and the SRAM
35 ps ahead of the strip's registers. Routed, the lane taps arrive 45 to 60 ps later than estimated and
the shared tap 14 ps later, because the arms to the lane taps are the long ones and are routed on M6 and
M7 while the tree was sized with M5 wire. The SRAM's branch now arrives 90 ps after the strip's registers,
which is the hold miss at the SRAM's inputs.

Own checks, flat
----------------

``make checks`` on the final views of every level (top routed here, partitions before their ECO):

=================================  ====================================================  ======
check                              figure                                                limit
=================================  ====================================================  ======
clock insertion, SS                604.0 ps at ``u_stepsize.u_power.u_ram/clk``           595 ps
skew, SS                           118.2 ps (``u_shared/bin_q[2]`` 485.8 to 604.0 ps)     100 ps
H-tree tap spread, SS              47.0 ps                                                20 ps
setup, func SS / FF                -792.8 / -266.8 ps                                     0
hold, func SS / FF                 -49.3 / -41.5 ps, at the top's SRAM                    0
cross-partition hold, func FF      -0.7 ps, ``u_errsum.avg_data[6]`` to ``u_shared``      0
cross-partition hold, other        +34.8 to +120.7 ps                                     0
hold-buffer area                   2.03% lane, 1.41% shared, 1.36% top                    10%
SLVT share                         10.6% lane, 17.4% shared, 6.1% top                     25%
utilization                        58.1% lane, 53.6% shared                               51-58, 49-56%
=================================  ====================================================  ======

Insertion was 825.5 ps and skew 308.7 ps on the LVT clock-tree databases, so the SLVT trees brought both
close to their limits. The lane's utilization is over its band by 0.1 point after routing.

Top IR
------

``make ir-aec_top`` first stopped on its own source settings: the tool takes the bump size in whole microns
(``TypeError in method 'set_source_settings', argument 3 of type 'int'``), so the 1.6 um strap width became
2. It then ran with each partition loaded by its sign-off power (39.81 mW a lane, 77.89 mW the shared
partition) and reads 27.8 mV on VDD and 34.5 mV on VSS against 14.0 mV; sign-off's own run reads 45.7 mV
and 60.0 mV, both worst inside the shared partition. The partitions' M5 supply pins are reached only where
a top M8 strap crosses them, every 10.8 um, and the M5 to M8 via stacks are also the cause of the M6
width markers in DRC.

Scan shift
----------

``make scan-shift-aec_top SCAN_STAGE=6_final`` shifted a pattern through all 16 chains of the final
netlists (the top's and the partitions', 4,066 clock cycles) and passed in 1,243 s. The partitions' own
runs on their final netlists passed in 107 s (lane) and 120 s (shared).

Next
----

* Repair on the top's global routes, or a routed ECO at the top as the partitions have.
* The error registers next to the lane pins that feed them, and a lower cell density in the strip's
  east end, judged at global route.
* The H-tree and the SRAM branch sized with M6 and M7 wire, and checked on the routed extraction.
* M6 and M7 straps in the top mesh, so that no via stack joins M5 to M8 directly; this should also
  carry the partitions' supply better.
* The top again on the ECO'd partitions, whose views it has not yet read.
