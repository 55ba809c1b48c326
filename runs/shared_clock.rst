========================
Shared partition clock
========================

The shared partition's routed tree spread its registers from 261.7 to 355.7 ps at SS (mean 326.5 ps),
and sign-off's port-register skew read 65.1 ps against 44.45 ps. We traced the spread to four causes on
the placed database and changed the clock tree step (``scripts/cts_finish.tcl``) for the shared
partition alone. The changes were then taken through routing and sign-off in a build of their own, from
the main build's placed database and at four threads.

Causes
======

- The clk pin sits at the bottom edge and the tree's root at the middle of its sinks, 141 um away. The pin
  buffer drove that wire unrepeated: 31 ps estimated after the tree, 70 ps routed.
- The 16 port registers that no clock gate drives hang on a line of eleven delay buffers beside that
  wire. The line is cell delay and did not grow when routed (271.5 ps after the tree, 264.3 ps routed),
  while every gated register moved by the trunk's 35 ps.
- The SRAM clock buffers stood next to the SRAMs and tapped the top gate's output and the tree's upper
  nets, up to 60 um away, which moved the registers' mean by about 35 ps.
- At a buffer distance of 100 um the net below the top gate was one 242 um net (135 fF) into sixteen
  branch buffers, whose inputs saw 212 to 247 ps.

Changes
=======

Each step is off unless its variable is set, and ``designs/partition_backend.mk`` sets them for the
shared partition only, so the lane's clock tree step runs the same commands as before.

=========================  ===================================================================
setting                    step
=========================  ===================================================================
CTS_BUF_DISTANCE = 50      buffers the net below the top gate
CLOCK_TRUNK_STEP_UM = 50   repeats the trunk from the pin buffer (two repeaters over 141 um)
SRAM_CLOCK_AT_TAP = 1      places each SRAM's clock buffer at the tree pin that it taps
CLOCK_UNGATED_TRIM = 1     trims the ungated registers' delay line to the registers' mean
CLOCK_PAD_PAIR = 1         sizes the last two latency pads together
INPUT_BUFFER_AT_PIN = 1    moves each input's first buffer to its pin (116 inputs, 49 of them
                           60 um or more away, refin_ref 168 um)
=========================  ===================================================================

The tree alone came to about 253 ps and took two pads (BUFx2_L, BUFx4f_L) to reach 287.0 ps against
CLOCK_LATENCY_PS = 288.

Results
=======

==================================  ======================  ==================  =================  ==============
figure (SS unless named)            main build, sign-off    clock tree          global route       routed
==================================  ======================  ==================  =================  ==============
register mean                       326.5 ps                287.7 ps            298.6 ps           293.7 ps
register range                      261.7 to 355.7 ps       276.0 to 304.5 ps   283.7 to 319.3 ps  275.9 to 311.6 ps
port-register skew to the mean      65.1 ps                 15.8 ps             18.9 ps            17.9 ps
setup WNS                           -48.6 ps                0.0 ps              -0.4 ps            -75.1 ps
hold WNS at FF                      -4.9 ps                 10.0 ps             7.8 ps             -0.2 ps
slew misses                         3                       15                  0                  298
==================================  ======================  ==================  =================  ==============

The main build's column is after its ECO round, the routed column before any. Sign-off on the routed
partition (``signoff run``, all groups, both modes) passed the clocks group on every item: port-register
skew 17.9 ps at SS and 19.4 ps at FF, clock skew 35.7 ps, clock slew 32.0 ps at TT. The registers' mean of
293.7 ps lies inside the plan's 280 ps within 15 ps.

One round of the partition's ECO stage (``scripts/eco.tcl``, 73 minutes at four threads, 0 router
markers), the final stage, the three timing views and sign-off then followed:

=================================  =====================  =================
figure (SS unless named)           before the ECO round   sign-off after it
=================================  =====================  =================
setup WNS, failing endpoints       -75.1 ps, 52           -99.5 ps, 10
setup at TT                        met                    -1.8 ps, 2
hold WNS at FF                     -0.2 ps                met
slew misses                        298                    0 (worst 0.312 ns)
port-register skew                 17.9 ps                18.6 ps
register mean, range               293.7 ps               293.0 ps, 275.7 to 311.6 ps
=================================  =====================  =================

Sign-off passed 24 groups, clocks and electrical on every item, and left slack open. Eight of the ten
failing endpoints are input ports (refin_data[44] and seven others), where the round put hold buffers on
either side of the moved input buffer and a BUFx2 on the long wire behind them: on refin_data[44] the two
hold buffers cost about 85 ps. The round's hold repair ran on nets that its slew repair had just added
and that had no parasitics (EST-0027), and saw misses that the extraction did not (-18.2 ps at
refin_data_q[27] against -0.2 ps). The path through place9916 now passes.

Not done
========

- The partition's ECO stage repairs hold on nets without parasitics, as the top's did before its split
  into two steps (runs/top_eco.rst). It was not changed here.
- The port registers were not held at their pins, and the input wires were not repeated. The input
  paths now fail on the wire behind the moved buffer (refin_data[61]: a BUFx3 at the pin drives 44.6 fF,
  427.6 ps of slew at the register, -51.7 ps).
- The worst internal path runs through a BUFx10 with 110 loads (98.9 fF), whose wire to one load costs
  267 ps, launched at 312.6 ps and captured at 260 ps through the second clock gate.
- The lane was not run with the changed script. Its settings were read with make -p (CTS_BUF_DISTANCE =
  100, none of the new variables set).
- The main build's shared partition and the top have not been rebuilt on the new tree, so the figures
  in README.md and runs/signoff.csv for both are still those of the old one.
