======================================================
Top on the signed-off partitions: route and routed ECO
======================================================

The top was built on the rebuilt partitions with the placer's routability mode off and the repair on the
global routes off (``TOP_GRT_REPAIR = 0``, runs/top_route_3.rst), at 14 threads for the routing stages
(``make final-aec_top``). Two builds ran: the first on the shared partition's views before its fourth ECO
step (runs/shared_closure.rst), which was stopped after its detailed route and served the ECO trials below;
the second from the floorplan on the signed-off shared partition's views.

First build: route and ECO trials
=================================

The global route left no overflow after its extra rounds and read setup -79.8 ps at SS, as in
runs/top_route_3.rst. The detailed route ran its 20 rounds in 44 minutes (15.0 GB at its peak), 13,143
markers after round 0, 143 after round 5, 45 after round 8, 1 from round 11 on. The round-5 report put 112
of its 143 markers at the strip's east mouth (x 320 to 330, y 30 to 40 um), against the shared partition's
south-east corner at (325.26, 37.10) um, and 26 at x 200 to 210 um; round 10 left one spacing marker on M2
beside the stepsize SRAM at (145.4, 38.5) um and a few at the east mouth, which the later rounds cleared but
for one.

The routed database's own extraction, as the ECO read it (``ECO figures before``)::

    slow  max worst   -64.7 ps  total  -10483.0 ps  failing endpoints 382
    fast  min worst    -2.1 ps  total      -2.3 ps  failing endpoints 2
    slow  pins over their slew or capacitance limit: 199
    fast  pins over their slew or capacitance limit: 114

ECO design step as committed before this run
--------------------------------------------

Run on a copy of that database (8 threads, ``scripts/top/eco.tcl`` of 481f6f0 but for the ``all`` step): the
SRAM and tap trims (lanes 0 and 1 each got one delay buffer, the spread went from 23.6 to 12.4 ps at SS),
then ``repair_design`` on the extraction, 184 buffers in 203 nets. Its own reading of its extraction::

    slow  max worst  -232.0 ps  total  -13381.3 ps  failing endpoints 412
    fast  min worst   -10.5 ps  total    -137.5 ps  failing endpoints 31
    slow  pins over their slew or capacitance limit: 135

The worst path, ``u_lane1/epow_data0[6]`` to ``u_csr.read_data[6]``, runs through a buffer that the step
added on the lane's error wire::

     1   66.6  325.5   70.3  910.5 v wire11134/Y (BUFx2_ASAP7_75t_L)
               693.7  224.8 1135.3 v wire10412/A (BUFx16f_ASAP7_75t_R)

A net that repair adds has no extracted parasitics in the session (EST-0027, "no estimated parasitics"),
so the repair sized wire11134 for a wire of no length.

Repair on the global routes first
---------------------------------

Scratch sessions on the same database compared the parasitics that the repair reads (no route, in-session
figures only):

=============================================  ==========  ==========  ============================
parasitics of the repair                       setup       limit pins  new cells
=============================================  ==========  ==========  ============================
extraction alone (as committed)                -61.4 ps    25          184 buffers
extraction, new nets on their global routes    stopped     \-          \-
global routes, then the extraction read again  -62.3 ps    11          341, one BUFx2 or BUFx3
=============================================  ==========  ==========  ============================

The second row is ``est::set_parasitics_src detailed_routing``, which keeps the extraction and estimates a
changed net on its global route: the repair stopped on RSZ-0074, a net whose global route reached one of its
two pins.

With every net on its global route (``estimate_parasitics -global_routing``, which read setup -16.0 ps on
that database against the extraction's -64.7 ps) the repair added 298 buffers; the extraction read again then
left 67 slew misses, which a second repair met with 43 more. A SPEF read drops the parasitics of every net
that the file does not name: a new net read 19.44 fF of wire before the second read and 0.00 after it. The
design and all steps now repair in that order (scripts/top/eco.tcl, REPAIR ON THE GLOBAL ROUTES).

That step, routed and extracted on the same copy::

    slow  max worst  -124.9 ps  total  -12430.1 ps  failing endpoints 401
    fast  min worst   -12.2 ps  total    -186.1 ps  failing endpoints 33
    slow  pins over their slew or capacitance limit: 21
    fast  pins over their slew or capacitance limit: 17

Slew pins fell from 135 to 21 against the committed step. The worst path again crossed from lane 1 to the
CSR block, now through a new BUFx16f (wire11161 at (326.5, 88.8) um, in the east channel) whose net to
wire10242 at (228.5, 33.5) um ran 257 um on M2 to M4 for 153 um between its pins (guides: M2 194.9 um, M3
119.7, M4 91.8, M5 33.6, M6 21.7, M7 5.7) and took 203.7 ps of wire. The ECO's incremental routes had never
been given the global route's ``-resistance_aware`` choice: global_route_pre.tcl passes on what
``GLOBAL_ROUTE_ARGS`` holds, and only the global route stage was given it. The ECO is now given the same
argument (flow/top.mk, ``TOP_GLOBAL_ROUTE_ARG``).

The design step's tap trim and SRAM branch read the same in every trial: SRAM clock 30.0 ps ahead of the
strip's registers, taps 202.8 to 215.2 ps at SS after the trim (12.4 ps of spread).

Second build: on the signed-off shared partition
================================================

``make final-aec_top`` from the floorplan, since the shared partition's timing views changed (its LEF did
not). The ECO ran with the scripts of a4f376e and the ECO arguments of 05c72a6; a first start of its design
step without the resistance-aware argument was stopped before its route ended.

Global route: no overflow after its extra rounds. Detailed route: 20 rounds, 13,701 markers after round 0,
536 after round 3, 96 after round 6, 1 at the end.

As routed, the ECO's own reading of its extraction::

    slow  max worst   -63.6 ps  total  -12391.4 ps  failing endpoints 430
    fast  min worst   -15.2 ps  total    -197.4 ps  failing endpoints 39
    slow  pins over their slew or capacitance limit: 285
    fast  pins over their slew or capacitance limit: 198

The worst hold paths are the top's inputs to their first registers (``s_axis_tdata[47]`` to
``u_ingress.beat_data[47]``, -15.2 ps at FF: the input's reference register arrives at 286.0 ps and the
capture register at 347.7 ps), and a combinational path under its max_delay, ``rst_n`` to ``s_axis_tready``,
read -7.9 ps.

Taps at SS on the routed extraction, before and after the design step's trim (``reports/clock_taps.rpt``):

==============  ==============  ==============
tap             before (ps)     after (ps)
==============  ==============  ==============
u_lane0/clk     218.0           218.0
u_lane1/clk     188.1           222.4 (2 buffers)
u_lane2/clk     228.6           228.6
u_lane3/clk     196.6           218.0 (1 buffer)
u_shared/clk    209.2           222.2 (1 buffer)
spread          40.5            10.6
==============  ==============  ==============

Design step: 331 buffers in 189 nets on the global routes, then 45 in 70 nets on the extraction; 403 cells
added, resized or moved, 651 nets routed again over the kept wiring. Its route took 89 minutes (16.9 GB at
its peak): 6,059 markers after round 0, about 141 from round 4 to round 9, 21 at the end, all of them at the
strip's east mouth (x 320 to 330, y 20 to 40 um; M3 spacing and shorts, M6 end-of-line). Its own reading of
its extraction::

    slow  max worst   -67.7 ps  total  -13129.2 ps  failing endpoints 427
    fast  min worst   -18.1 ps  total    -296.0 ps  failing endpoints 47
    slow  pins over their slew or capacitance limit: 2
    fast  pins over their slew or capacitance limit: 1
    SRAM clock 481.4 ps, strip registers' mean 508.7 ps (SS)

Against the first build's trials the slew pins fell from 135 (as committed) and 21 (global routes, no
resistance-aware choice) to 2, and setup moved by 4.1 ps where the trials lost 167.3 and 60.2 ps.

All step (scripts of 8d2f75e, on the design step's extraction): 7 buffers in 10 nets for 10 slew misses, 86
cells resized for setup (75 of them to a faster threshold voltage, 11 up), 101 hold buffers; 360 cells added,
resized or moved, 776 nets routed again. Its route took 53 minutes: 421 markers after round 0, 150 after round 2,
318 after round 6, 148 at the end (75 at x 200 to 210, y 30 to 40 um in the strip, 46 at the east mouth; M4 46,
M2 32, M3 24, M5 19, M6 13). Its own reading of its extraction::

    slow  max worst    -9.8 ps  total    -169.0 ps  failing endpoints 55
    slow  min worst    13.8 ps  total       0.0 ps  failing endpoints 0
    fast  max worst   143.0 ps  total       0.0 ps  failing endpoints 0
    fast  min worst     5.7 ps  total       0.0 ps  failing endpoints 0
    slow  pins over their slew or capacitance limit: 0
    fast  pins over their slew or capacitance limit: 0
    SRAM clock 483.0 ps, strip registers' mean 509.1 ps (SS)

The flow's final stage then wrote the GDS (runs/aec_top_routed_4.png is this database). Sign-off ran on it with
three groups only, not recorded, in a folder of its own (``signoff run signoff/aec_top.toml --only
slack,electrical,routing --out build/signoff/aec_top_s11``)::

    FAIL  electrical   13 of 14 items passed, 63 s
            fail pending/*: nothing fails under the pending row aec_top:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 64 s
            fail setup/func/SS: -0.009816 ns (at least 0), u_errsum.error_i[187]$_DFFE_PP_/QN to
            u_egress.entry[610]$_DFFE_PP_/D; 56 of 8277 endpoints miss, by 0.1822 ns in all
    OPEN  routing      5 of 6 items passed, 199 s
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VDD and _03007_ at 326.698 36.450 um
    figures: wire_length_um=4.5428e+05 period_ns=0.889 setup_slack_ns=-0.009816 hold_slack_ns=0.000765

Sign-off's own routing check reads one spacing fault, an M3 wire of ``_03007_`` beside a VDD shape at the
east mouth, where the router's report lists 148 markers of its own rules; no pin is over its slew or
capacitance limit; setup misses by 9.8 ps on 56 endpoints (TNS -182.2 ps) and hold is met by 0.8 ps. The
groups not run here (drc, lvs, ir, clocks and the rest) and the own checks have not been run on this build.

Third ECO step: keep
====================

``TOP_ECO_STEPS = design all keep`` (425a625). The step (scripts/top/eco_keep.tcl) runs on the all step's
database; the first two steps' stamps did not change, so only it ran, then the final stage. Three parts:

- East mouth. The M5 strap pair at x 326.40 (VSS) and 326.59 um (VDD), 1.1 um past the shared partition's
  east edge, had an M2-to-M5 via stack on every rail; sign-off's one routing fault was the M3 pad of one of
  them. The step removes the stacks of that pair in the rows from 8 um under to 6 um over the partition's
  south edge (x 325.26 to 327.26, y 29.10 to 43.10 um): 26 a rail of each of VIA23, VIA34, VIA45 and the M3
  pad, 208 shapes. The straps, their M6 vias and the rails stay.
- Repair on the all step's extraction: setup by sizing (21 cells, 20 of them threshold-voltage swaps), then
  hold. A cell that only changed flavour in place keeps its wiring, since its pin shapes are the same.
- Route of the changed nets only, and the supply pins of the dont_touch tap delay buffers tied to their rails
  (global_connect skips dont_touch cells; sign-off's grid check had found their 8 pins on no net, and its ir
  run could not count their current).

First run, with repair_timing -hold after the sizing: 3 hold buffers, then 1 more after the sizing; its
session read setup +10.2 ps; 15 nets routed again, 311 markers after round 0 and none after round 3.
Its own extraction then read::

    slow  max worst   -13.8 ps  total     -21.8 ps  failing endpoints 2

The two paths start at ``s_axis_tuser[1]``: repair had put a hold buffer (``hold11581``) on the input's
own net for ``u_ingress.beat_user[1]`` (+6.7 ps at FF), and the same net feeds
``u_ingress.count_sync_error``, whose setup was at its margin. The new buffer's net had no parasitics in the
session (EST-0027). The step now mends hold by delay cells on the endpoints' own pins (the partitions' hold
mend, BUFx2 at 10 ps of hold and 55 ps of setup a cell, up to 12 ps): ``u_ingress.beat_user[1]/D`` (6.7 ps)
and ``u_stepsize.u_power.u_ram/addr_in[6]`` (11.4 ps) got one cell each; ``u_ingress.beat_data[13]/D``
(11.5 ps) got none, since its setup slack (38.3 ps) left room for none. The run: 23 cells added, resized or
moved, 12 nets routed again, 410 markers after round 0, 20, 18, 7, 7, then 0 after round 5; the route took
13 minutes and the step 15. Its own reading::

    before  slow  max worst    -9.8 ps  total    -169.9 ps  failing endpoints 55
            fast  min worst     6.7 ps
    session slow  max worst    10.2 ps     fast  min worst    11.5 ps
    after   slow  max worst     3.0 ps  total       0.0 ps  failing endpoints 0
            slow  min worst    15.1 ps
            fast  max worst   138.7 ps
            fast  min worst    12.0 ps
            pins over their slew or capacitance limit: 0 at SS, 0 at FF
            taps at SS: u_lane0 227.5, u_lane1 228.0, u_lane2 236.2, u_lane3 227.2, u_shared 232.2 ps
            (spread 9.1 ps)

``make test-top-eco`` runs the step on its own output (tests/cases/top_eco_keep_twice), which has no stack
left in the mouth; it stopped with "no supply via stack in the east mouth", as it must.

Sign-off
--------

First the groups that had failed, in a folder of their own (``--only
slack,routing,grid,ir,electrical,clocks,power --out build/signoff/aec_top_s12b``): all passed but for the
pending rows aec_top:slack, aec_top:electrical and aec_top:routing, under which nothing failed. A full run
on the build before this step (``--out build/signoff/aec_top_s12a``) had also passed lvs, drc and levels but
for their pending rows. The six aec_top:* rows were removed, and sign-off ran in full with ``--record``::

    PASS  grid         7 of 7 items passed, 31 s
    PASS  electrical   13 of 13 items passed, 63 s
    PASS  slack        36 of 36 items passed, 64 s
    PASS  routing      6 of 6 items passed, 197 s
    PASS  ir           2 of 2 items passed, 569 s
    PASS  lvs          7 of 7 items passed, 1167 s
    PASS  drc          3 of 3 items passed, 1857 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: cell_area_um2=3887.3 wire_length_um=4.5435e+05 power_mw=252.19 period_ns=0.889
      setup_slack_ns=0.000994 hold_slack_ns=0.005744
    SIGNOFF PASS aec_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Sign-off's ir run (the workload's power, the bumps as sources) reads 6.31 mV on VDD (0.90%) and 7.13 mV on
VSS (1.02%), worst at ``clkbuf_3_0_0_clk_leaf_east`` at (335.6, 147.2) um in the east channel.

Own checks on this build
------------------------

``make checks CHECK_OUT=build/checks_s12b``, ``make ir-aec_top``, ``make ir-stack`` and ``make
scan-shift-aec_top SCAN_STAGE=6_final``:

==========================  ======================================================  ==========  ======
check                       figure                                                  limit       result
==========================  ======================================================  ==========  ======
flat setup, func, SS        -22.3 ps at ``u_ingress.beat_data[20]/D``, TNS -462.6   0           FAIL
flat hold, func, SS / FF    +19.0 / +8.6 ps                                         0           PASS
flat setup, shift, SS / FF  +4.6 ps at ``m_axis_tvalid`` / +143.0 ps                0           PASS
flat hold, shift, SS / FF   +31.9 / +6.5 ps (``u_ingress.beat_data[13]/D`` at FF)   0           PASS
cross-partition hold        +19.0 ps at SS, +19.7 ps at FF (func)                   0           PASS
clock insertion             561.2 ps at a shared partition SRAM's clock pin          595 ps      PASS
skew                        108.1 ps, from 453.0 ps at ``u_egress.entry[709]``      100 ps      FAIL
tap spread at SS            9.1 ps                                                  20 ps       PASS
hold buffers                2.21% lane, 1.12% shared, 1.08% top                     10%         PASS
SLVT share                  10.5% lane, 17.5% shared, 7.1% top                      25%         PASS
utilization                 54.0% lane, 53.6% shared                                plan        PASS
top IR, own run             30.20 mV VDD, 32.90 mV VSS (vectorless, SS)             14.0 mV     FAIL
IR stacked                  30.18 mV VDD, 32.91 mV VSS, at the top's own rows       21.0 mV     FAIL
scan shift                  16 of 16 chains shift through                           all         PASS
==========================  ======================================================  ==========  ======

Flat setup. Every failing endpoint is an input path into ``u_ingress`` (``s_axis_tvalid`` through its
enable tree to ``beat_data[*]``, ``s_axis_tuser`` to ``count_sync_error`` and ``frame_early``). The port
budgets count from the mean clock arrival at the registers (``at_mean_arrival``). Flat, the mean is over
24,796 flops, most of them in the partitions, and the reference register chosen is
``u_lane1/refs[1][85]`` at 524.5 ps (SS, late); at the top, where the partitions are their timing views,
sign-off's reference is ``u_egress.entry[96]`` at 500.9 ps. The same path therefore reads 23.6 ps worse
flat: ``s_axis_tuser[2]`` to ``count_sync_error`` read -9.8 ps at sign-off and -33.4 ps flat on the build
before this step. The top's own leaves sit ahead of the partitions' registers (SS late: strip mean 508.8
ps, west 514.8, east 479.0 with its earliest at 453.0; partition taps 227 to 236 ps plus their own trees of
about 290 ps). The sizing in this step took the flat figure from -33.4 to -22.3 ps.

Skew. The same cause: the east leaf's earliest registers (453.0 ps) against the shared partition's SRAMs
(561.2 ps, ``u_shared/g_weight[2].u_weight.u_ram/clk``). On the build before this step it read 109.0 ps.

The top's own IR. On the all step's database, before the stacks came out, the same run read 15.90 mV on
VDD at (321.8, 32.1) um (``clk_arm_east_buffer``) and 21.00 mV on VSS at (335.4, 39.4) um (a scratch run
with ``make ir-aec_top``'s command on ``5_4_eco_2.odb``). With the stacks out, the worst points are the
mouth's rows: VDD 30.20 mV at (325.2, 33.8) um, VSS 32.90 mV at (326.7, 39.4) um, where the M1 and M2 rails
are fed only from the strap pairs at x 315.7 and 331.9 um. The run loads the top's own cells vectorless at
SS and takes every M9 pin as a source; sign-off's run with the workload and the bumps reads 0.90% and
1.02%. The mouth's stacks were the routing fault's cause and are the own IR's: the grid needs another feed
for those rows that keeps M3 and M4 free at the corner.

Release bars. ``signoff run --release`` ran on each level in a folder of its own, not recorded:
``SIGNOFF PASS aec_lane: 29 passed``, ``SIGNOFF PASS aec_shared: 29 passed`` and ``SIGNOFF PASS aec_top: 31
passed``. ``make handoff-reports`` and ``make handoff`` (whose top sign-off run also passed, 31 items) ran
on this build; their reports are in runs/handoff/. Not done: a build of every level from a clean checkout
(``make signoff``).

Where this leaves the top
=========================

After the third step the top passes sign-off (recorded in runs/signoff.csv), on partitions that pass
theirs. The own checks that miss are the flat port budgets (-22.3 ps), the skew (108.1 ps) and the top's
own IR (30.20 mV), the last made worse by the mouth's stack removal; see "Own checks on this build".

Before the third step
---------------------

Against the landed top (runs/top_rebuild.rst: setup -11.8 ps, hold -3.8 ps, 173 slew pins, 6 markers), this
build reads at sign-off setup -9.8 ps, hold +0.8 ps, no slew pin and one spacing fault; the router lists 148
markers. The markers sit at
the strip's east mouth and in the strip under the shared partition's south edge (x 200 to 210 um); the east
mouth is where the detailed route of runs/top_route_3.rst stalled once the repair on the global routes had
put its cells there, and the ECO's 1,427 changed nets (two steps) route there again. The global route's model
of the strip and its mouths stays the open cause; until it holds, each step that adds cells there costs markers.
