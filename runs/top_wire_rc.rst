==================================
Top wire parasitics before routing
==================================

The landed top build met setup on its placement estimate after the clock tree step's repair (+0.1 ps,
``scripts/top/stage_timing.tcl`` on ``4_cts.odb``), read -28.8 ps on its global routes and -98.3 ps once
routed and extracted (``logs/5_4_eco_1.log``)::

  ECO figures before
  slow  max worst   -98.3 ps  total   -6249.1 ps  failing endpoints 270

So the repairs before routing were made against wires that were too fast. We compared the three
parasitic models net by net on the 20 worst setup paths at SS of that build. The extracted figures come
from ``5_3_fillcell.odb`` and its SPEF, the placement estimate from ``estimate_parasitics -placement``
and the global-route estimate from ``estimate_parasitics -global_routing`` on ``5_1_grt.odb``, whose
guides are in the database. The extraction was read in one session at 2 threads and the two estimates
in another, and the paths were timed again through the same pins and edges. Apart from the fillers the
two databases hold the same netlist.

Where the estimates miss
========================

The worst path runs from ``u_lane1/err_valid`` to ``u_errsum.error_i[87]``, 18 run from
``u_egress.fifo_count[0]`` to the sequencer (14 of them to ``u_sequencer.lane_ctl_bin``), and one runs
from ``u_errsum.error_i[87]`` to ``u_errsum.partial_i[23]``. On average the placement estimate was 70 ps
fast on the data path (34 ps of wire delay, 36 ps of cell delay from light loads). The global-route
estimate was 46 ps fast on the data path, and it put the launch clock 15 ps early.

=======  ================================  ====  =======  ======  ==================  ==================  ===================
net      routed (um by layer)              vias  Steiner  guides  R ext/pl/gr (ohm)   C ext/pl/gr (fF)    wire ext/pl/gr (ps)
=======  ================================  ====  =======  ======  ==================  ==================  ===================
net7148  137 (M2 71, M3 27, M4 26, M5 12)  89    127      135     2760 / 2109 / 2609  31.0 / 21.9 / 24.9  63 / 34 / 47
_04847_  140 (M2 32, M3 29, M6 24, M7 36)  29    59       141     3405 / 1927 / 4153  24.8 / 10.2 / 23.6  37 / 11 / 41
net7149  81 (M3 65)                        93    79       77      3017 / 2218 / 2637  15.3 / 13.8 / 13.3  36 / 20 / 25
net5638  54 (M2 28, M3 21)                 99    51       50      1950 / 1226 / 1752  9.8 / 8.9 / 9.8     33 / 22 / 34
net5604  114 (M4 83, M6 24)                44    113      113     2506 / 3586 / 2325  27.7 / 19.5 / 21.4  50 / 38 / 28
net7701  111 (M4 90, M6 18)                13    111      111     2091 / 3628 / 2336  27.8 / 19.3 / 20.8  47 / 37 / 28
_11797_  87 (M6 76, M7 8)                  19    86       86      1305 / 2814 / 1231  20.9 / 15.0 / 15.0  20 / 25 / 11
=======  ================================  ====  =======  ======  ==================  ==================  ===================

R is from the driver to the path's load, C is the net's total, and wire delays are at SS. The
misses have four causes:

- Coupling. On the path nets the extraction gives 0.209 fF/um, two thirds of it to neighbours, and
  0.24 to 0.25 fF/um on the long M4 runs in the strip. The placement estimate assumes 0.173 fF/um
  and the platform's layer figures 0.147 to 0.189.
- Vias. The detailed router puts 0.43 vias on every micron of signal wire (0.72 in the channels), at
  17.5 to 17.7 ohm on V1 to V3, 12.2 on V4 and V5 and 8.6 on V6. They are 26% of the extracted
  resistance, and the global routes of the path nets hold about half of them (590 against 1,207).
- One resistance for every layer. At 32.3 ohm/um the placement estimate is too slow on M4 and M6
  (the extraction's rule gives 18.0 and 11.9) and too fast on M2 and M3 with their vias.
- Detours. ``_04847_`` is routed over 140 um against a Steiner length of 59 um. It goes down on M7
  to 20 um below its flop and comes back up on M2 and M3. The global route holds the detour and the
  placement estimate cannot. The AO21x1 that drives the net's 24.8 fF is 96 ps slower for it.

Fitted figures
==============

Resistance and capacitance were fitted by least squares to the per-layer routed lengths of the 4,323
signal nets over 20 um. With the via counts as unknowns the fit gives the rule's wire resistance on
every layer and the via figures above. Without them each layer's resistance takes its share of the vias.
M7 is taken from the nets over 60 um, since the fit over all nets put it below the rule.

=====  ===================  ======  ===========  ==================  ==============
layer  platform R (ohm/um)  rule R  R with vias  platform C (fF/um)  fitted C, +10%
=====  ===================  ======  ===========  ==================  ==============
M2     46.2                 29.7    40.9         0.185               0.182
M3     36.3                 31.3    47.3         0.154               0.195
M4     20.3                 18.0    24.2         0.189               0.211
M5     19.3                 19.0    21.5         0.172               0.244
M6     11.9                 11.9    13.5         0.176               0.156
M7     12.5                 12.5    12.1         0.147               0.193
=====  ===================  ======  ===========  ==================  ==============

The global-route estimate takes the last two columns (``scripts/top/global_route_rc.tcl``). The tenth
added to C centres the 657 endpoints within 50 ps of failing routed. With C raised by 13% instead, 16
of the 20 paths come within 20 ps, but the endpoints then read 10.5 ps slow on average. The placement
estimate takes 36 ohm/um and 0.200 fF/um (``scripts/top/wire_rc.tcl``). These were chosen from a sweep
of 32 to 45 ohm/um and 0.19 to 0.22 fF/um, and they match the channel nets' 37.6 ohm/um and 0.187 to
0.209 fF/um.

Effect
======

The landed databases were timed again with ``scripts/top/placed_timing.tcl`` and
``scripts/top/stage_timing.tcl``, as changed and as before (the platform's figures). The placement
estimate on ``5_1_grt`` comes from the comparison sessions. WNS and TNS are the worst over SS and FF,
and each cell gives the figure before and after. The error is the estimated slack minus the extracted
slack, as a mean over the 20 paths and as an RMS over the 657 endpoints.

=======================  ===============  =============  =================  ====================
database, parasitics     WNS (ps)         TNS (ns)       error on 20 paths  RMS on 657 endpoints
=======================  ===============  =============  =================  ====================
3_place, placement       -153.7 / -174.0  -0.53 / -9.65  \-                 \-
4_cts, placement         +0.1 / -76.8     0 / -12.48     \-                 \-
5_1_grt, placement       -17.4 / -97.0    -0.42 / -9.65  +64.6 / +16.0 ps   51.1 / 28.5 ps
5_1_grt, global routes   -28.8 / -115.5   -1.29 / -7.47  +59.7 / +10.4 ps   48.1 / 23.1 ps
5_3_fillcell, extracted  -98.3            -6.25          \-                 \-
=======================  ===============  =============  =================  ====================

On the placement estimate 19 of the 20 paths come within 20 ps (none did before). The exception is the
``_04847_`` detour (+165 ps). On the global routes 13 paths come within 20 ps, and the worst error is
+42 ps on ``u_errsum.partial_i[23]``, whose M4 nets carry 0.25 fF/um. On the global routes the lane
taps read 198 to 200 ps at SS, where they read 183 ps before and 197 to 217 ps once routed.

Not done
========

No stage was run with the new figures. On the landed ``4_cts`` database they read -76.8 ps and
-12.5 ns where the repair had left none, so the repairs from 3_4 to 4_1 will add buffers and area that
this record does not estimate. The shared tap's match on the global routes now reads the new layer
figures, so the chain's sizes can change. The resistance-aware global route still chooses layers on the
platform's figures. No setting brings the detour of ``_04847_`` into the placement estimate, and the
estimates were checked at SS only.
