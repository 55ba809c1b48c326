==========
Top ECO
==========

The top's second routed pass (runs/top_route_2.rst) came to sign-off unrepaired after global routing and
missed setup by 39.9 ps at SS, with 358 pins over the slew limit and the SRAM clocked 80 ps ahead of the
strip's registers. The routed ECO stage (``make eco-aec_top``, ``scripts/top/eco.tcl``) repairs that
layout on its own extraction. It runs in two steps, each in a session of its own and each routing only the
nets that it changed:

=========  ================================================================================  ===============
step       edits                                                                             output
=========  ================================================================================  ===============
design     the SRAM's clock branch, stray clock sinks, slew and capacitance (repair_design)  ``5_4_eco.odb``
timing     setup by sizing only, then hold buffers                                           ``5_5_eco.odb``
=========  ================================================================================  ===============

``5_route.odb`` is a copy of the second step's database, and the final stage and GDS follow from it.

Extraction in a process of its own
==================================

The first trial ran extraction, repair and an incremental route in one session, clearing only the
changed nets' wires. Its detailed route ended the first pass with 1,293,203 markers and then crashed
after reporting 1,367 nets as broken (``checkConnectivity break``), most of which no edit had touched.
This is the cause that runs/partition_eco.rst found: ``extract_parasitics`` orders every wire of the
database afresh and drops the router's patches. The stage now extracts in a child process
(``scripts/top/extract.tcl``) on the database as written and reads the SPEF back, so the session's own
wiring stays as the router left it. With that, the incremental route of the design step ran its first
pass with 10,930 markers and ended at none after 12 rounds (37 minutes at 8 threads).

New nets without parasitics
===========================

The second trial cleared every signal wire after the same one-session repair and routed the whole top
again from the guides (64 minutes for the stage, 1 marker left). Setup came out at -136.1 ps against
-39.9 ps before. The worst path ran through a buffer that repair_design had added on a wire from lane 1
to the strip, a BUFx2 left driving 52.6 fF::

     1    4.8   13.8   40.1  771.8 v wire9632/Y (BUFx12f_ASAP7_75t_R)
     1   52.6  258.1   62.0  836.2 v wire10625/Y (BUFx2_ASAP7_75t_L)
               531.4  170.2 1006.4 v wire9631/A (BUFx16f_ASAP7_75t_R)

Nets that a repair adds have no extracted parasitics in the session (EST-0027), so every later sizing
and buffering decision treated their wires as free. The timing step therefore runs on the design step's
extraction, in which those nets are real, and repairs setup by sizing alone
(``-skip_buffering -skip_buffer_removal -skip_gate_cloning``), which keeps every net and its parasitics.
Hold buffers are still added, at their endpoints.

SRAM clock and stray sinks
==========================

The SRAM's branch was matched on placement parasitics at the clock tree step. On the extraction it
arrived at 392.7 ps, 80 ps ahead of the strip's registers, where the clock plan allows up to 40. The
design step adds buffers at the SRAM's clock pin until the lead is near SRAM_CLOCK_LEAD_PS (30 ps) and
sizes the first of them as the trim::

  clock: SRAM delay buffer 3, SRAM clock at 457.6 ps against 443.2
  clock: 3 SRAM delay buffers, SRAM clock 23.5 ps ahead of the strip's registers

One register, ``u_stepsize.denom_held[31]``, hung directly on a level-2 net of the west leaf tree, 53 um
from its driver, with a clock slew of 70 ps at SS and 62.05 ps at TT (limit 60). Clock pins above
ECO_CLOCK_SINK_SLEW_PS (60 ps at SS) move to the nearest leaf buffer on their net, 23.6 um away here.

Results
=======

Both steps ran at 8 threads (``make eco-aec_top NUM_CORES=8``), in 91 minutes together: the design
step changed 367 cells and 695 nets and its route ended at no marker after 12 rounds, the timing step
resized 194 cells, added 117 hold buffers and changed 657 nets, and its route ended at no marker after
10 rounds. Each step's figures are its own reading of its extraction (``ECO figures`` in
``logs/5_4_eco.log`` and ``logs/5_5_eco.log``), the last column is sign-off's
(``signoff run signoff/aec_top.toml --record``) and our own checks (``make checks``, ``make
clock-report-aec_top``, ``make ir-aec_top``) on the final layout.

===========================================  ======================  ==============  =========================
figure (SS unless named)                     second pass, sign-off   design step     timing step, sign-off
===========================================  ======================  ==============  =========================
setup WNS                                    -39.9 ps                -146.1 ps       -73.4 ps
setup TNS, failing endpoints                 -4.0 ns, 269            -7.6 ns, 345    -0.48 ns, 34
hold WNS at FF                               -2.3 ps                 -3.6 ps         met (+12.0 ps own)
output setup, shift mode                     -32.7 ps, -24.9 ps      \-              met
pins over the slew limit                     358, and 1 over cap     161             151 (worst 0.731 ns)
clock slew at TT                             62.05 ps on one pin     \-              met
SRAM clock ahead of the strip's registers    80 ps                   18.4 ps         18.5 ps
router markers                               3                       0               0, routing passes
tap spread (own, 20 ps)                      24.2 ps                 \-              18.3 ps
flat skew (own, 100 ps)                      163.2 ps                \-              126.3 ps
flat cross-partition hold at FF (own)        -2.5 ps                 \-              -1.1 ps
hold buffers, top (own)                      1.54%                   \-              1.78%
own IR with partition loads                  27.0 / 24.6 mV          \-              27.0 / 24.7 mV
===========================================  ======================  ==============  =========================

The worst setup path after the ECO starts at an error register whose SDFHx1 output drives 23.4 fF at
265 ps of slew, and ends at a partial-sum register that the strip's leaf tree clocks 70 ps earlier
(408.3 against 478.4 ps)::

     2   23.4  265.3  135.4  613.8 ^ u_errsum.error_i[138]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
               300.8   53.1  666.9 ^ place8710/A (BUFx6f_ASAP7_75t_L)
     ...
                             -73.4   slack (VIOLATED)

Sizing alone cannot mend that wire, and the timing step's estimate (+10.4 ps with its 10 ps margin)
did not hold once the resized cells' nets were routed again. Flat timing reads the same -73.4 ps.

The scan shift simulation on the ECO'd netlist (``make scan-shift-aec_top SCAN_STAGE=6_final``) shifted
all 16 chains through in 907 s.

Not done
========

- Slew: 151 pins remain over the limit, mostly behind the design step's buffers. A further design step on
  the timing step's extraction would see them with real parasitics. It was not run.
- Setup at the error registers needs a buffer at their outputs or useful skew on the partial-sum
  registers' leaf. Neither was tried, and the timing step's sizing-only repair cannot add either.
- A one-session repair that keeps the wiring (with the extraction in its own process) was not tried with
  buffering in the timing step, since the new nets would again be timed without parasitics.
- IR is unchanged: the drop lies inside the shared partition's grid.
