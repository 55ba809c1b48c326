==========================================
Partitions rebuilt for the top's next pass
==========================================

Both partitions were built again in the main build: the lane at its new outline
(runs/lane_outline.rst), the shared partition on its new clock tree (runs/shared_clock.rst) with its
input registers moved towards their pins, and both through an ECO stage split into steps. Their
abstracts now give the supply straps in pieces, for the top's drop analysis. The lane ran on six
threads and the shared partition on eight, side by side.

Lane outline
============

``designs/aec_lane/config.mk`` now holds the outline of runs/lane_outline.rst (die 142.128 x
152.55 um, core 139.968 x 150.39 um, channel keep-out 16.2 um, placement density 0.62). The lane was
synthesised again, because its synthesis stamp was newer than its netlist, and placed, clocked and
routed; each stage read the same figures as the lane_outline run (clock tree -9.5 / +10.0 ps,
global route -0.3 / +6.5 ps, routed 0 markers with 281,935 um of wire).

Shared partition: input registers
=================================

The shared partition's inputs all enter from the south edge, at the mouths of the channels between
the south row's SRAMs, and the global placer had put their 172 registers 60 to 195 um from the
pins, near the logic they feed. An input path has what is left of the period after the 70% input
budget, the setup time and the tree's derated spread, about 145 ps at SS, and on the last sign-off
the ECO's hold buffers and a long unbuffered wire made it miss by up to 99.5 ps. With
``PORT_REGISTER_AT_PIN`` (shared partition only), ``scripts/cts_prepare.tcl`` moves each input
register that an input reaches through buffers alone towards its pin before the tree is built.

* At the pin itself, down the channel, the tree clocked those registers late: 301.3 to 349.5 ps at
  SS (derated, on the clock tree's database) against a register mean of 287.2 ps, beyond the
  44.5 ps that the port budgets allow. That run was stopped after its clock tree step.
* At the logic band's edge, on the first row past the south row of SRAMs and level with the pin
  (145 registers moved, about 85 um from their pins), the tree's registers spread from 276.0 to
  303.6 ps at SS with a mean of 288.2 ps (the plan: 280 ps within 15 ps), against 287.7 ps and
  276.0 to 304.5 ps in the shared_clock run.

The same run met a bracket error in the ungated delay line's trim, in a branch that had not run
before (the line is shortened only when its registers are more than 10 ps late, here 19.8 ps); it is
mended, and the line came to 5.9 ps from the mean.

=====================================  ==================  ==============  =============
figure (flow's own, SS and FF)          clock tree          global route    routed
=====================================  ==================  ==============  =============
setup WNS, failing endpoints            -31.8 ps, 1         -0.8 ps, 1      -79.0 ps, 81
hold WNS at FF                          +10.0 ps            +6.9 ps         -2.1 ps, 4
overflow, markers                       \-                  0               0
wire                                    \-                  794,680 um      695,546 um
=====================================  ==================  ==============  =============

At global route the worst paths are still input ports (``refin_data[49]``, -0.8 ps): the reference
register that the input budget counts from is clocked 48 ps after the capturing register once
derated, and the wire up the channel carries two of the hold buffers that repair added at the clock
tree step.

ECO in steps
============

``scripts/eco.tcl`` now runs one step a session, as the top's ECO does (runs/top_eco.rst): a
``design`` step repairs slew and capacitance, a ``timing`` step repairs setup by sizing alone and then
hold, each on its input's own extraction, which runs in a process of its own
(``scripts/extract.tcl``). ``all`` does both in one session. The steps stand in
``designs/partition_eco.mk``: the shared partition takes ``design timing``, so that its hold repair
reads the design step's new buffers extracted (the last round had repaired hold on them without
parasitics, -18.2 ps seen where the extraction read -0.2 ps); the lane takes ``all``, since its
routed database needs 8 cells of slew repair. Make writes the steps' values into their stamps, so a
change on the command line also counts.

Each step clears every signal wire and routes again from the guides. Routing only the changed nets,
as the top's ECO does, failed here again, as runs/partition_eco.rst had found with the first stage:

* The lane's design step changed 8 cells and 13 nets. Its route began at 424 markers and stayed at
  68 from its tenth round to its twentieth, shorts between clock nets and the supply rails at pin
  access (``g_cmac[0].u_cmac.clk_regs`` and ``VDD`` on M1 at (20.32, 67.78) um). Two further attempts
  that cleared and routed again the 36 signal nets named by the markers ended at the same 68.
* A detailed route of the routed lane as read back, with no edit, found 13 markers in its first pass
  and stopped on DRT-1231 (a pin without an access point), with and without the clock nets'
  non-default rules taken off for the global route.

Each step's figures are its own reading of its extraction (``ECO figures`` in the stage's log), the
last column sign-off's (``signoff run signoff/NAME.toml --record``, all groups, both modes):

==============================  ==============  ================  =================  ==================
shared partition (SS, FF)       routed          design step       setup step         sign-off
==============================  ==============  ================  =================  ==================
setup WNS, endpoints, TNS       -79.0 ps, 81,   -64.8 ps, 71,     -19.8 ps, 5,       -17.8 ps, 6,
                                -1.64 ns        -1.28 ns          -40.3 ps           -39.0 ps
hold WNS at FF, endpoints       -2.1 ps, 4      -1.7 ps, 2        -2.6 ps, 1         -3.7 ps, 1
pins over the slew limit        251             0                 0                  0 (electrical)
changes                         \-              97 buffers in     41 resized (34 by  \-
                                                70 nets, 2        Vt), 68 hold
                                                resized           buffers
time at 8 threads               \-              2,869 s           2,732 s            \-
==============================  ==============  ================  =================  ==================

==============================  ==============  ================  ==================
lane (SS, FF)                   routed          all step          sign-off
==============================  ==============  ================  ==================
setup WNS                       -0.3 ps, 1      +3.7 ps           +1.7 ps
hold WNS at FF                  +3.8 ps         +7.3 ps           +7.3 ps
pins over the slew limit        32              0                 0
changes                         \-              7 buffers in 5    \-
                                                nets, 6 resized,
                                                93 hold buffers
time at 6 threads               \-              2,200 s           \-
==============================  ==============  ================  ==================

The shared partition's routed miss came from two places. The input ports, counted from a reference
register that the derated tree clocks 48 ps after the capturing one, carry two hold buffers up the
channel; and three CMAC operand selects run from a select register (``g_cmac[0].part[1]``) through a
three-level buffer tree whose routed wires cost 63.0, 185.8 and 128.4 ps, with the capture registers
on an early leaf. The setup step needed no buffer: 41 resizes, 34 of them to a faster Vt, took its own
estimate from -64.8 to +5.5 ps, and the extraction after the route read -19.8 ps.

Sign-off, shared partition: ``SIGNOFF OPEN`` on slack alone. Clocks pass on every item (port-register
skew, clock skew and slew), and so do electrical, routing (0 markers), DRC, LVS, IR, equivalence and
the benches. The worst setup path is ``refin_data[49]`` to its register (-17.8 ps), the worst hold path
``scan_in[3]`` to ``weight_word[0][43]/SI`` (-3.7 ps at FF, in both modes). Lane: ``SIGNOFF PASS``,
27 groups. Both runs are recorded in runs/signoff.csv.

Routed clock trees at SS (``reports/6_final_insertion.rpt``): the lane's registers 257.2 to 284.8 ps,
mean 272.6 ps, its SRAM clock pins 24.2 to 40.8 ps ahead; the shared partition's registers 278.6 to
307.8 ps, mean 291.1 ps. Both means lie in the plan's 280 ps within 15 ps.

Own checks on the final databases (``make check-utilization-NAME check-hold-buffers-NAME
check-slvt-share-NAME``): utilization 54.0% (lane) and 53.6% (shared), hold buffers 2.22% and 1.04% of
the cell area, SLVT 10.5% and 17.5% of the cells, all PASS.

Supply pins in pieces
=====================

The top's sign-off read 7.09% of drop on VDD at ``u_shared`` (232.8, 169.5 um), the partition's
centre. The drop analysis joins a hardened block's supply pin to its grid at the middle of each pin
rectangle, and each of the partition's supply pins was one M5 strap its full height, so its 77.9 mW
entered the top's grid at one point a strap. On a copy of the routed top's sign-off layout, with
sign-off's own analysis script for VDD run again by hand:

=========================================================  ==============  ====================
case (routed top of runs/top_eco.rst)                      worst drop      at
=========================================================  ==============  ====================
as signed off                                              49.6 mV, 7.09%  ``u_shared``
partition straps as rectangles of 5.4 um                   15.3 mV, 2.19%  a west-channel cell
bumps as 16 um pads (sign-off run, ``--only ir``)          37.3 mV, 5.34%  ``u_shared``
both                                                       9.9 mV, 1.41%   a west-channel cell
=========================================================  ==============  ====================

``scripts/abstract.tcl`` therefore writes each supply strap of a partition's abstract as abutting
rectangles of at most 5.4 um (``SUPPLY_PIN_PIECE_UM``); their union is the strap. And
``scripts/top/power_sources.py`` now gives each bump of the plan's 50 um grid as a 16 um pad, fed
at points 4 um apart on each M9 strap of its rail under it (five points on one strap at the present
10.8 um strap pitch), and the top's own IR run uses 16 um bumps. The feed points in
signoff/aec_top.power.toml are regenerated from the top's next floorplan.

Not done
========

- The shared partition's 6 setup endpoints and its one hold endpoint are open. A further ECO step
  (sizing and hold on the setup step's extraction) was not run, since each step is a full route of
  about 45 minutes.
- The top was not run on the rebuilt partitions before this record. Its feed points
  (signoff/aec_top.power.toml) were regenerated from the new top floorplan (die 481.572 x 321.57 um,
  9 x 6 bumps a rail, 270 points); its power grid step warned of 62 strap crossings with no M5 to M6 via
  at the partitions' ends, as the last top's did (62), so the pieces cost no via there.
- The supply-pin pieces change the top's LEF view only. The partitions' own sign-off reads their
  layouts, not their abstracts, and its ir check passes for both. The piece cutter stops on an abstract
  with no M5 supply rectangle; it was seen to do so once, by hand, on the kit's 256x128 SRAM LEF.
- The ECO's bad-input case was run again on the new script (``make test-eco``, tests/cases/eco_drc: a
  design step at a 60% slew margin routed with no repair round) and stopped as it must, on 10,797
  markers: ``eco_drc: failed as it must``.
