================================================
Second top trial: placement, tree and the ECO
================================================

The top was built again in a build folder of its own, at 8 threads, on the partition views of the build
before this session's partition rebuild (the lane's views are unchanged by that rebuild; the shared
partition's are those of its failed sign-off in runs/shared_closure.rst). It was the first run of the
committed wire figures of runs/top_wire_rc.rst through placement, and of the ECO's design step with its
wire cut. Two stages stopped on the way, and both are fixed in the flow.

Global placement stopped on GPL-0305
====================================

The placer ran 20 rounds of its routability mode, which never reached the target (weighted congestion 1.069
against the partitions' pin zones), then its second timing-driven round at overflow 0.193. Three iterations
later the strip's region (``strip_logic``) finished at 0.097, and within 40 iterations the main region
diverged: HPWL rose 137% in ten iterations and overflow went back up to 0.99. The placer did not revert, and
stopped after 5,840 iterations::

    [INFO GPL-1016] Region 'strip_logic' placement finished at iteration 1790
         1830 |   0.6917 |  1.072678e+06 | +137.65% |  8.14e-06 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The landed top's placement shows the same sequence, region finished at iteration 1169 and divergence 31
iterations later, where the placer caught it and reverted to the snapshot at overflow 0.159 (GPL-0998). The
divergence follows the region's end in every run read here, and the mode's rounds only move that point
later. Two scratch runs from the same floorplan, each to the end of global placement:

============================================  ==============  ==========================  ========
run                                           region ends at  end                         time
============================================  ==============  ==========================  ========
as committed (routability mode on)            1790            GPL-0305, no result         13.5 min
later second timing round (overflow 0.35)     1790            reverted at overflow 0.155  6.5 min
routability mode off                          306             reverted at overflow 0.170  3.9 min
============================================  ==============  ==========================  ========

The trial went on with ``GPL_ROUTABILITY_DRIVEN = 0``, since the top's own cells are 2% of its core and the
congestion that the mode chased lies at the partitions' pin zones. Global route then ended with no overflow
(below), but the detailed route did not (Detailed route). The mode is on again in the top's settings, and the
divergence after the region's end stays a hazard of every run: a third scratch run, without the mode and
with soft blockages over the two channel mouths, diverged after the region finished at iteration 297 and was
stopped at iteration 3,210 with overflow at 0.75. The rebuilt top's placement, with the mode on, finished its
region at iteration 1,239 and was reverted at overflow 0.162.

The tree builder stopped on RSZ-3006
====================================

``clock_tree_synthesis -repair_clock_nets`` repairs the nets between the clock port and the roots that it is
given, which at the top are the H-tree's own arms and trunks, dont_touch since scripts/top/htree.tcl sizes
and matches them::

    [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'clk_trunk_west' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net clk_trunk_west

The same trunk passed in every earlier run. The repair's length limit follows the wire figures, which
runs/top_wire_rc.rst raised to 36 ohm/um and 0.200 fF/um. Fix: the flag is dropped from ``CTS_ARGS``. The
trial ran on with the flag dropped on make's command line.

Global route
============

No overflow on any layer (10.96% of the resources used). The taps spread by 4.7 ps at SS on the global
routes, before the route's own match. Setup on the global routes with the top's layer figures:

.. code-block:: text

    worst slack max -100.4
    tns max -17021.2

The worst paths are the ones of the last builds: a lane's error output to the strip's ``u_errsum`` registers
through a BUFx2 that drives 63.5 fF (about 300 um down the channel east of the shared partition, 240 ps of
wire), and the egress entries from ``u_errsum`` (-71.5 ps), where the launch register's clock arrives 58.7 ps
after the capture register's.

Detailed route
==============

The route stopped at its 20th round with 11 markers, 10 of them at the shared partition's south-east corner
(325.26, 37.1 um) and one at its west edge (156.2, 46.2 um): shorts and spacing between signal wires and the
partition's obstruction on M2 to M5. It took 59.7 min and 13.5 GB. The earlier trial, with the mode on, had
none after 7 rounds. Cell density in global placement, read from the databases:

================================================  =======  ========
window (um)                                       mode on  mode off
================================================  =======  ========
east channel mouth, x 325.3 to 337.2, y 37 to 50  0.29     0.43
east channel, y 50 to 63                          0.35     0.40
west channel mouth, x 144.3 to 156.2, y 44 to 57  0.29     0.36
west channel, y 57 to 70                          0.31     0.42
strip's east end, x 315 to 325.3, y 25 to 37      0.55     0.59
================================================  =======  ========

Without the mode the channels, which carry every net between a lane and the strip, took a third more cells,
and the router could not finish where they turn around the shared partition's corners.

ECO steps
=========

The design step and then the timing step ran on the routed trial, each on the step before's extraction. Each
row is the step's own reading:

==============================  ==========================  ==========================  ==========================
figure (SS unless named)        as routed                   after the design step       after the timing step
==============================  ==========================  ==========================  ==========================
setup                           -108.5 ps, 457 endpoints    -280.6 ps, 542 endpoints    -106.3 ps, 37 endpoints
setup TNS                       -24.3 ns                    -32.0 ns                    -0.75 ns
hold at FF                      -12.5 ps, 15 endpoints      -10.8 ps, 12 endpoints      +3.4 ps
pins over slew or cap, SS / FF  251 / 131                   170 / 104                   179 / 119
tap spread at SS / FF           37.8 ps / 31.6 ps           10.6 ps / 31.6 ps           \-
router markers                  11                          8                           4
==============================  ==========================  ==========================  ==========================

The design step changed 796 cells and 1,451 nets, the timing step 609 cells and 1,170 nets. The tap trim did
its part: u_lane1 got two delay buffers and u_lane3 one, and the taps at SS came within 10.6 ps (the FF spread
is not trimmed). The wire cut did not. The worst path after the design step runs from lane 1's
``epow_data0[7]`` to ``u_csr.read_data[7]`` through four BUFx16f that the step added; one of them,
``wire10437`` at (327.5, 123.9) um, drives 67.9 fF to the next at (278.0, 33.5) um, 139 um apart, and that
stage takes 418.5 ps. The route of that net is about 340 um long, so the channel's detours, which no placement
estimate sees, undo the cut. The timing step's sizing on the extraction then took the failing endpoints from
542 to 37 and met hold, but the worst path stayed near -106 ps, and 179 pins stayed over their slew limit.

Rebuilt top, global route
=========================

The top on the rebuilt partitions (commit 104287f, placer's routability mode on) placed with the region
finished at iteration 1,239 and a revert at overflow 0.162, and its tree step ended at setup +0.1 ps and hold
+10.0 ps on placement parasitics (taps within 3.0 ps after the global routes' match). Global route ended
its 30 congestion rounds with overflow on M5 (450) and M7 (197), over the shared partition's west half and
by its east edge, and the incremental route after power recovery then stopped::

    Total          7431142        927058           12.48%             1 /  9 / 648
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The trial, placed without the mode, had no overflow at global route but 11 markers at detailed route. No top
on the rebuilt partitions reached detailed route with the mode on.

Not done
========

- The second trial's finish and sign-off, and the rebuilt top past global route.
- No change to the wire cut or the channel routing was tried after the design step's result.
