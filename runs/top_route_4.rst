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

Where this leaves the top
=========================

Against the landed top (runs/top_rebuild.rst: setup -11.8 ps, hold -3.8 ps, 173 slew pins, 6 markers), this
build reads at sign-off setup -9.8 ps, hold +0.8 ps, no slew pin and one spacing fault; the router lists 148
markers. The markers sit at
the strip's east mouth and in the strip under the shared partition's south edge (x 200 to 210 um); the east
mouth is where the detailed route of runs/top_route_3.rst stalled once the repair on the global routes had
put its cells there, and the ECO's 1,427 changed nets (two steps) route there again. The global route's model
of the strip and its mouths stays the open cause; until it holds, each step that adds cells there costs markers.
