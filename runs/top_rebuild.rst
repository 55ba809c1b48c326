=========================================
Top on the final partitions and outlines
=========================================

The top was built again from its floorplan on the partitions as rebuilt at their final outlines
(runs/partition_rebuild.rst), at its own final outline (481.572 x 321.57 um die, 477.252 x 317.25 um core),
on the frozen RTL (the error tree's carry-save split) and with the partitions' supply straps in 5.4 um
pieces and the bumps as 16 um pads. It is one run of ``make NUM_CORES=8 final-aec_top`` from the committed
scripts; its detailed route was stopped by the end of a session once and resumed from the global route.
The shared partition is the one signed off OPEN on slack (runs/partition_rebuild.rst); the lane is the one
that passes.

Stages
======

==========================  ======================================================================
stage                       result
==========================  ======================================================================
clock tree                  west leaves 287.4 ps (270.1 to 312.0), east 288.2 ps (243.6 to 317.7),
                            strip 289.7 ps, the SRAM 38.7 ps ahead of the strip (SS, placement
                            parasitics)
global route                no overflow after the extra rounds
detailed route              20 rounds in 73 minutes, 5 markers left, all at the shared partition's
                            east edge (x 321 to 327 um, y 23 to 37 um)
as routed (own extraction)  setup -98.3 ps, 270 endpoints, TNS -6.25 ns; hold -6.4 ps at FF;
                            370 pins over the slew or capacitance limit at SS, 194 at FF; SRAM clock
                            425.8 ps against the strip's 480.7 ps
ECO design step             355 repairs (315 buffers in 330 nets, 55 resized), 1 SRAM delay buffer;
                            setup -194.9 ps, 374 endpoints, TNS -13.18 ns; 203 limit pins; 1 marker
ECO timing step             252 cells resized (79 up, 172 to a faster Vt), 9 pin swaps, 107 hold
                            buffers; setup -11.8 ps, 6 endpoints, TNS -43.9 ps; hold +5.2 ps at FF;
                            173 limit pins at SS, 61 at FF; 6 markers
==========================  ======================================================================

The ECO figures are each step's own reading of its extraction (``ECO figures`` in
``logs/5_4_eco_1.log`` and ``logs/5_4_eco_2.log``). The design step again made setup worse: its buffers
are chosen with no parasitics on the nets they create (EST-0027). After it, the worst path ran through a
BUFx2 driving 56.3 fF::

     1   56.3  273.5   70.2  957.6 v wire9663/Y (BUFx2_ASAP7_75t_L)
     1   11.6   49.7  281.0 1238.6 v wire8396/Y (BUFx16f_ASAP7_75t_SL)
     ...
                            -194.9   slack (VIOLATED)

The timing step sizes on the design step's extraction, where those nets are real, and brought setup to
-11.8 ps.

Sign-off
========

``signoff run signoff/aec_top.toml`` on the final layout. A second run with ``--record`` wrote
runs/signoff.csv, with the misses below in signoff/pending::

    SIGNOFF OPEN aec_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical, levels;
    not applicable: frozen, antenna, rebuilt, record

The groups:

=============  ========================================================================================
group          result
=============  ========================================================================================
slack          OPEN: setup -11.8 ps at SS, 6 of 8,277 endpoints (43.9 ps in all), u_lane0/err_data[73]
               to u_errsum.error_i[41]; hold -3.8 ps at FF, 2 endpoints, s_axis_tvalid to
               u_ingress.beat_valid, in both modes
electrical     OPEN: 173 pins over the 0.32 ns slew limit at SS (worst 0.678 ns at _41124_/A2), 61 at FF
routing        6 router markers; 3 M4 shorts to the supply straps at x 321.1 to 321.3 um, y 30.2 to
               31.6 um, and spacing on M2, M3 and M5 at the shared partition's edges
drc            6 M4.AUX.3 (M4 may not bend) at the same shorts; the deck ran on 324 of 1,617 windows
lvs            the same 3 shorts (VDD to _02965_ and _07002_, VSS to _03366_)
ir             passes: 1.14% on VDD (7.96 mV at clkbuf_2_2_0_clk_leaf_west), 1.03% on VSS; the
               last routed top read 7.09%
levels         OPEN: the shared partition's sign-off is OPEN on slack
others         clocks, macros, crossings, equiv, bench, gatesim, power, corners, sdc, structure,
               mutants and the rest pass
=============  ========================================================================================

The worst setup path runs from lane 0's error output to the strip's error register through repair
buffers that sizing left as they were::

     1    3.1   26.4  485.3  696.9 ^ u_lane0/err_data[73] (aec_lane)
     1   21.5   99.3   47.3  744.3 ^ place7317/Y (BUFx3_ASAP7_75t_L)
     1   35.5  162.7   94.4  838.6 ^ place7316/Y (BUFx3_ASAP7_75t_L)
     1   38.6  260.7  180.4 1019.0 ^ wire9738/Y (BUFx2_ASAP7_75t_L)
     ...
                           -11.8   slack (VIOLATED)

The markers lie where the channel between the shared partition and lane 3 meets the strip at the bottom
edge. The route stage left 5 there, and each ECO step routes only the nets that it changed, so they
stayed.

Marker clean-up trial
=====================

A script read the timing step's marker report, cleared the wires of the nets that the markers name and
of every signal net with a wire shape within 1.5 um of a marker (628 nets), and ran the detailed router
on the ECO's database in a session of its own, at 4 threads, into a scratch folder. The router's rounds
read 6,453, 758, 436, 234, 184, 178, 156, 124, 124 and 122 markers, against the 6 it started from, and
the run was stopped in its eleventh round. The stage was therefore not put in the flow. The ECO steps'
routes, which run after the incremental global route in the same session, start from about 10,000
markers and end at 1 to 6; this one had no global route in its session, which was not tested apart.

Own checks
==========

On the final netlists and each level's own parasitics (``make checks``, ``make clock-report-aec_top``,
``make ir-aec_top``, ``make scan-shift-aec_top SCAN_STAGE=6_final``):

==========================================  ==============================  =========================
check                                       this run                        last routed top
==========================================  ==============================  =========================
flat setup, func, SS                        -7.9 ps (TNS -29.7 ps), inside  -73.4 ps
                                            the shared partition
flat hold, func, FF                         +5.0 ps                         \-
flat hold, shift, FF                        -4.0 ps at                      \-
                                            u_ingress.beat_valid
flat cross-partition hold, FF               +12.6 ps                        -1.1 ps
clock insertion, flat (595 ps)              526.4 ps                        559.3 ps
skew, flat (100 ps)                         85.6 ps                         126.3 ps
H-tree tap spread at SS (20 ps)             24.3 ps                         18.3 ps
hold buffers, top (10%)                     1.39%                           1.78%
SLVT share, top (25%)                       6.5%                            7.9%
own IR with partition loads (14.0 mV)       15.40 mV VDD, 13.90 mV VSS      27.0 / 24.7 mV
scan shift, 16 chains                       all shift through (4,066        all shift through
                                            cycles, 746 s)
==========================================  ==============================  =========================

Tap arrivals at SS (late) and FF (early), routed (``make clock-report-aec_top``)::

    tap                 SS late     FF early
    root input             26.2         10.0
    u_lane0/clk           211.6        128.8
    u_lane2/clk           220.6        136.2
    u_lane1/clk           196.2        116.3
    u_lane3/clk           208.5        126.4
    u_shared/clk          196.9        106.8
    spread                 24.3         29.4
    group     flops    SS mean   SS range    FF mean   FF range
    west        851      286.3 239.5-300.7      157.2 129.8-168.0
    east       1316      275.6 226.5-302.7      151.4 122.1-169.7
    strip      1497      277.9 245.1-286.1      141.5 123.3-146.7
    SRAM clock: SS 250.3 ps, FF 133.9 ps after the taps' mean

Own flat timing reads +5.0 ps of hold at FF in the functional mode at u_ingress.beat_valid, where
sign-off reads -3.8 ps; the 8.8 ps between them was not traced. The shift-mode -4.0 ps is the same endpoint.

The tap spread is over its 20 ps: lane 2's tap arrives 24.3 ps after lane 1's and the shared tap. The
H-tree's arms were matched at the tree step on placement parasitics and not trimmed after routing.

Not done
========

- The 6 router markers (and the shorts and bends that sign-off reads from them): the one clean-up
  trial made them worse and was stopped; the spot's cause (pin access or strap spacing at the partition's
  corner) was not read.
- Slew: 173 pins. A design step on the timing step's extraction, or sizing of the design step's buffers
  on that extraction, was not run.
- Setup at the error registers (-11.8 ps) and the two hold endpoints at s_axis_tvalid.
- Tap spread: no trim of the H-tree's arms after routing.
