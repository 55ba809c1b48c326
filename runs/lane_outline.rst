==========================
Lane outline at 54 percent
==========================

The lane's outline had not been sized since its first floorplan, and the routed lane counted 58.1% of its
core in use against the plan's 54% (``make check-utilization-aec_lane``, allowed 51 to 58%). We sized the
outline again from the routed cell area and took the lane through the flow with it, in a build of its own
and on three threads. Synthesis is the lane's current one, unchanged by the outline.

Sizing
======

The check counts every instance against the core except fill and antenna cells, so SRAMs, taps and the
cells that the clock tree and repair add are all in the count. On the lane's routed database
(``6_final.odb``) they are:

.. list-table::
   :header-rows: 1

   * - instances
     - count
     - area (um2)
     - share of the 19,561.7 um2 core
   * - standard cells
     - 39,219
     - 5,284.9
     - 27.0%
   * - SRAMs
     - 5
     - 5,979.1
     - 30.6%
   * - taps
     - 3,514
     - 102.5
     - 0.5%
   * - total
     -
     - 11,366.5
     - 58.1%

The taps follow the core's area, at about 0.52% of it. The routed core therefore needs::

   A = (5,284.9 + 5,979.1) / (0.54 - 0.0052) = 21,060 um2

The top takes its die from the lanes and the shared partition, and its floorplan check holds the die to
3:2 within 0.02. With the shared partition at 169.02 x 282.15 um, a 12 um channel and the 2.16 um margin,
the top is 3:2 when the lane's width is ``1.5 h - 86.4`` um for a lane height ``h``. Both conditions give
a lane of about 142.3 x 152.5 um. We took the nearest die of whole sites and rows whose width is also a
whole number of 0.048 um M5 tracks, as the old one was:

.. list-table::
   :header-rows: 1

   * -
     - before
     - now
   * - die (um)
     - 136.08 x 148.23
     - 142.128 x 152.55
   * - core (um), 1.08 um in from the die
     - 133.92 x 146.07 (19,561.7 um2)
     - 139.968 x 150.39 (21,049.8 um2)
   * - weight row channels (um)
     - 16.76
     - 18.27
   * - logic band height below the weight row (um)
     - 62.06
     - 66.38
   * - channel keep-out past the 2 um halo (um)
     - 14.7
     - 16.2
   * - placement density, as given / as used by the placer
     - 0.68 / 0.70
     - 0.61 / 0.62

The macro and pin scripts take their places from the core, so only the keep-out and the density change
with the outline. The keep-out is the channel less the 2 um halo, rounded down to 0.1 um, as before.
The placer refuses a density below the fill of the area that it may use, with the SRAMs, halos and
channel keep-outs taken out (``GPL-0019``: 69.6% before, 61.7% now), and raises the density to just above
it with ``GPL-0302``. The old 0.68 was raised to 0.70 in this way. This run was given 0.61, and the
proposed value is the 0.62 that the placer used.

The clock pin stays at the middle of the east edge (75.78 to 76.78 um), and the other ports stand on that
edge between 2 um and the weight row's lower edge less 2 um (2.00 to 65.46 um).

Results
=======

Utilization is the check's own count (``tools/checks/utilization.py``, through
``scripts/check_floorplan.py``). Slack is the flow's, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - utilization, before
     - utilization, now
     - setup (ps), now
     - hold (ps), now
   * - detailed placement and repair (ideal clock)
     - 57.0%
     - 53.0%
     - -0.8
     - +0.1
   * - clock tree and its repair
     - 57.9%
     - 53.9%
     - -9.5
     - +10.0
   * - global route and its repair
     - 58.1%
     - 54.0%
     - -0.3
     - +6.5
   * - detailed route (``5_3_fillcell.odb``)
     - 58.1%
     - 54.0%
     - -0.3
     - +3.8

The "before" column is the lane's own build, read with the same count. Global routing had no overflow
(27.6% of the M2 to M5 resources used, against 29.6% before) and 344,654 um of wire, 2.7% more than
before. Detailed routing ended with no violation after 55 minutes, with 281,827 um of wire. The clock
tree's registers arrive at 291.1 ps on average at SS after the padding (the target is 288 ps), and the
SRAM clock pins lead them by 20.9 to 46.7 ps. The routed slack is the ECO stage's own reading of its
extraction, before any repair. The check's own line on the routed database::

   PASS utilization/aec_lane: 54.0% of the core, plan 54% (allowed 51 to 58%)

Sign-off's timing group on the routed database, before the ECO, agrees with it::

   FAIL  slack        setup/func/SS: -0.001314 ns, bc_data[39] to bc_data_q[39]$_DFF_P_/D; 2 of 8565 endpoints miss
   FAIL  electrical   slew/func/SS: 32 pins over; worst _61993_/A2 0.3642 ns (at most 0.32)
   figures: setup_slack_ns=-0.001314 hold_slack_ns=0.00384 clock_latency_ns=0.274 clock_skew_ns=0.028

The other timing checks (corners, parasitics, clocks, sdc, constrained, exceptions) passed. Both misses
are of the kind that the ECO stage repairs. On this database it found 5 slew violations (7 buffers, one
resize), 5 setup endpoints (five Vt swaps, +5.4 ps afterwards by its estimate) and 93 hold endpoints
under its 10 ps margin (93 buffers). Its detailed route was stopped by the kernel's memory limit at 70% of
its second pass, while two other ECO stages ran on the machine, so there is no ECO'd database, no
final stage, no timing views and no sign-off of the final layout at this outline.

The floorplan check passes on the routed database. At global placement, before legalisation, it finds
63 cells in the SRAM halos, where the old outline's had 43.

Effect on the top
=================

The top's die follows from the lane in ``designs/aec_top/config.mk``. It grows from 469.476 x 312.93 um
to 481.572 x 321.57 um (5.4% more area), with an aspect ratio of 1.4976. Two lanes and their channel now
stand 317.08 um tall, so the strip under the shared partition grows from 26.3 to 34.9 um. Every wire
between a lane and the strip or the shared partition gets longer by up to the 6 um of width and 4.3 um of
height that each lane gains, which the top's port paths, its H-tree and its tap matching have to take up.
None of that was run here.

Not yet in the flow
===================

``designs/aec_lane/config.mk`` still holds the old outline. The new one changes the top's die, and with it
the top's floorplan, the committed feed points of signoff/aec_top.power.toml and the H-tree, so it goes in
together with a full run of the lane (its ECO stage, views and sign-off) and of the top. The settings to
take are:

=========================  ==============================  ==============================
setting                    now                             proposed
=========================  ==============================  ==============================
DIE_AREA                   0 0 136.08 148.23               0 0 142.128 152.55
CORE_AREA                  1.08 1.08 135.00 147.15         1.08 1.08 141.048 151.47
SRAM_CHANNEL_KEEPOUT_UM    fakeram_256x128 14.7            fakeram_256x128 16.2
PLACE_DENSITY              0.68                            0.62
=========================  ==============================  ==============================
