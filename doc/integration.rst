================================
pennyroyal-aec integration notes
================================

pennyroyal-aec is delivered as one hard block in ASAP7, with a die of 481.572 x 321.57 um (core 477.252 x
317.25 um), placed once in the SoC between the FFT engine and the beamformer. Spectra enter on the west edge,
residuals leave on the east edge, and the register port, clocks, resets and test ports are on the south edge.
What is seen at the ports and registers is given in the interface specification.

With ``m_axis_tready`` held high, a frame of ten whole packets has its residuals complete within 4,200 ``clk``
cycles (about 3.7 us) of its last input beat, far inside the 8 ms frame. Zero fill adds 4 cycles for each
missing reference beat and 1 for each missing microphone beat, about 1,050 cycles at worst, and a frame that an
early channel 0 ends counts from the cycle in which that channel 0 is offered. The testbench's workload run measures 4,145 cycles
(runs/signoff.csv). Between frames the block's partitions are clock-gated.

Every level passes sign-off (SIGNOFF PASS, runs/signoff.csv): the partitions of runs/shared_closure.rst and
the top built on them (runs/top_route_4.rst). Three own checks miss on that build and are listed at the end.
Each section names the run that its figures come from; sections whose record names runs/top_rebuild.rst
hold figures of the earlier top, built on the partitions before their last rebuild, and were not made again
on the signed-off top.

Pins
====

The pin script (scripts/top/pins.tcl) puts each stream in the horizontal channel at the die's mid-height,
between lane 2 and lane 0 on the west edge and between lane 3 and lane 1 on the east edge, where the ingress
and the egress sit. On the south edge ``clk`` takes the middle of the die under the H-tree root. The register
port with ``reg_clk`` and ``reg_rst_n`` takes the strip east of it, and ``rst_n`` and the test ports take the
strip west of it, east of the reference-power SRAM at the channel's foot.

The table was written by ``make report-pins`` from the top's final database of the run in
runs/top_rebuild.rst. The target reads every pin's shapes and placement status from the database, and it
fails on a missing database, on an unplaced pin and on a pin that lies on another edge than the pin script
gives it. Every signal pin is a 0.024 x 0.084 um shape (along the edge by into the die). A span gives the
pins' centres in um, x from the die's west side on the south edge and y from its south side on the west and
east edges. Pins of one group more than 10 um apart are given as separate stretches.

======================  ======  ====  =====  =====  ==================================
group                   dir     pins  edge   layer  span (um)
======================  ======  ====  =====  =====  ==================================
``s_axis_tdata[63:0]``  input   64    west   M4     157.45 to 164.17
``s_axis_tuser[3:0]``   input   4     west   M4     158.22 to 164.08
``s_axis_tlast``        input   1     west   M4     160.72
``s_axis_tready``       output  1     west   M4     163.21
``s_axis_tvalid``       input   1     west   M4     163.50
``m_axis_tlast``        output  1     east   M4     157.45
``m_axis_tdata[63:0]``  output  64    east   M4     157.55 to 164.17
``m_axis_tuser[3:0]``   output  4     east   M4     158.60 to 162.44
``m_axis_tready``       input   1     east   M4     162.35
``m_axis_tvalid``       output  1     east   M4     163.40
``scan_out[15:0]``      output  16    south  M5     154.76 to 155.34, 232.62 to 238.38
``scan_in[15:0]``       input   16    south  M5     154.86 to 155.92, 234.54 to 238.76
``scan_en``             input   1     south  M5     155.53
``test_mode``           input   1     south  M5     156.01
``rst_n``               input   1     south  M5     237.61
``clk``                 input   1     south  M5     240.30
``csr_wdata[31:0]``     input   32    south  M5     242.80 to 250.57
``csr_addr[15:0]``      input   16    south  M5     242.89 to 250.86
``csr_rdata[31:0]``     output  32    south  M5     243.08 to 250.48
``csr_write``           input   1     south  M5     243.76
``csr_req``             input   1     south  M5     245.00
``reg_rst_n``           input   1     south  M5     245.10
``reg_clk``             input   1     south  M5     249.13
``csr_ack``             output  1     south  M5     250.67
======================  ======  ====  =====  =====  ==================================

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - notes
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 5.0 ns
     - insertion at most 595 ps from the port to every flop and SRAM clock pin, skew at most 100 ps
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - 5.0 ns
     - asynchronous to ``clk``, clocks the register port's side of its crossing

The SoC needs no timing relation between ``reg_clk`` and ``clk``: either clock may run at any period no shorter
than its functional one, at any ratio to the other. Both clocks must run whenever either reset is asserted, so
``clk`` runs during ``reg_rst_n`` too (Resets). Either clock may stop while neither reset is asserted; the block
resumes when it restarts, and a register access completes once both clocks run.

Clock balance
-------------

Both partition kinds build their internal trees to 280 ps at SS from their clock pins, within 15 ps. The
top's H-tree and leaf trees then bring every flop and SRAM clock pin to at most 595 ps from ``clk``, read from
derated flat timing at SS. Both figures are the specification's limits.

The FFT engine and the beamformer are balanced to an insertion of 595 ps at SS. The SoC balances the block as
a clock sink whose registers sit the block's mean clock arrival behind its ``clk`` pin, so that they are
clocked with the neighbours' registers: the SoC's tree reaches the block's ``clk`` pin 595 ps less that mean
after it reaches the FFT engine's and the beamformer's clock pins. On the delivered build the mean is 528.9 ps
at SS, so the delay is 66.1 ps. At FF it is the neighbours' FF insertion less the block's FF mean of 349.1 ps;
the specification gives the neighbours' insertion at SS only. Were their trees to scale from SS to FF as the
block's does (349.1 / 528.9), their FF insertion would be 392.7 ps and the delay 43.6 ps. The mean follows
each build, so the delay is taken again from each delivered build's clock report (``make report-clock``, the
mean column of build/handoff/reports/clock.rst). The insertion limit of 595 ps is measured from the block's
own ``clk`` pin.

The port budgets (Port timing) count from the same mean, so with the block's registers so placed every stream
port meets its 400 ps or 355 ps as signed off, and no part of either budget is left to the SoC. The block is
placed at its neighbours' clock this way, rather than timed against a clock 595 ps behind its pin, because its
registers' arrival is a property of each build, which the SoC's tree takes as the sink's latency as it does
for any hard block, while the budgets and the flat timing that closes them stay those of the specification.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - tree latency at SS, ``aec_lane``
     - 280 ps within 15 ps
     - mean 272.6 ps, registers 257.2 to 284.8 ps
     - runs/partition_rebuild.rst, routed tree
   * - tree latency at SS, ``aec_shared``
     - 280 ps within 15 ps
     - mean 291.1 ps, registers 278.6 to 307.8 ps
     - runs/partition_rebuild.rst, routed tree
   * - insertion from ``clk``, flat, derated, SS
     - 595 ps
     - 569.0 ps at a capture register of ``u_ingress`` (mean 528.9 ps over 24,829 sinks)
     - runs/top_balance.rst, ``make checks``, ``make report-clock``
   * - skew, flat
     - 100 ps
     - 95.2 ps, a lane SRAM at 473.8 ps to ``u_ingress.beat_data[39]`` at 569.0 ps
     - runs/top_balance.rst, ``make checks``
   * - H-tree tap spread at SS
     - 20 ps
     - 9.0 ps, ``u_lane3`` at 227.2 ps to ``u_lane2`` at 236.2 ps
     - runs/top_balance.rst, ``make checks``

By region at SS (``make report-clock`` on the signed-off levels' final netlists and parasitics), the top's own
3,643 sinks average 534.5 ps (498.5 to 569.0), the lanes 520.7 to 529.8 ps and the shared partition 541.9 ps.
The top's leaf trees are delayed to the partitions' registers' mean, and the registers that capture the core
inputs sit about 24 ps later again, which brings the latest sink. At FF the whole block spans 306.3 to 386.5
ps, mean 349.1 ps.

So placed, the block's sinks at SS run from 55.1 ps ahead of the neighbours' registers to 40.1 ps after them
(473.8 to 569.0 ps about the mean of 528.9 ps).

Resets
======

Both resets are active low and asynchronous to every clock. Each passes through a two-flop synchroniser inside
the block, and both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after release
   * - ``rst_n``
     - 16 ``clk`` cycles (14.2 ns)
     - a clear pass of 256 cycles writes every SRAM, with ``s_axis_tready`` low; the block is then idle
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (32 ns) and 6 ``clk`` cycles (5.3 ns), with both clocks running
     - the register port accepts a new request

At power-up both resets are asserted with their clocks running. When they are applied together, ``rst_n``
stays low for its own 16 ``clk`` cycles and until 4 ``reg_clk`` cycles and 4 ``clk`` cycles (19.6 ns) have
passed since ``reg_rst_n`` fell. The register side has then withdrawn any request, and the withdrawal has crossed,
before the core side of the crossing leaves reset. ``s_axis_tready`` is low from the second ``clk`` edge after
``rst_n`` falls, and ``csr_ack`` from the third ``reg_clk`` edge after ``reg_rst_n`` falls.

What each reset alone does to the other side, and to an access in flight, is given in the interface
specification (Resets, One reset alone).

Spectra input
=============

A frame is ten packets of 64 beats, channel 0 first. ``s_axis_tready`` is registered and can fall inside a
packet, so the FFT engine must be able to stall mid-packet. After each accepted beat of a reference packet
(channels 0 and 1) it is low for 3 cycles, so references are taken at one beat in four cycles, and a
reference packet holds the port for at least 256 cycles. Microphone packets are taken at one beat a cycle,
at least 65 cycles a packet, because every packet costs at least one cycle more than its beats. Packet order,
malformed packets and frame alignment are given in the interface specification (Spectra input).

Register port
=============

The register port is a four-phase request and acknowledge handshake on ``reg_clk``. An access takes about 4
``reg_clk`` cycles and 4 ``clk`` cycles, because the register file is in the core domain and the request and
its completion each cross through a synchroniser. The register map, with addresses, reset values and fields,
is given in full in the interface specification (Register port, Registers).

Port timing
===========

The block is timed with these external delays (constraints/aec_top.sdc). They are referred to the mean clock
arrival at the block's registers at the corner in use (528.9 ps at SS and 349.1 ps at FF on the delivered
build), which the SoC places at its neighbours' registers (Clock balance), with minimum delays of 0. Every port is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and to drive 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_*``
     - ``clk``
     - 400 ps
     - 400 ps (``s_axis_tready``)
   * - ``m_axis_*``
     - ``clk``
     - 355 ps (``m_axis_tready``)
     - 355 ps
   * - ``csr_*``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 15 on ``reg_clk``)
     - 2.0 ns
     - 2.0 ns

The spectra input has the larger budget because the FFT engine sits across the audio subsystem. The register
port's timing is relative to ``reg_clk`` alone. Its handshake crosses into the core inside the block, so the
SoC needs no timing relation between ``reg_clk`` and ``clk``. The scan budgets hold in both modes. In the
functional mode only hold is timed on the scan ports.

Every port meets its budget against the mean clock arrival at the top's own registers, which sign-off uses at
the top (setup +9.9 ps at SS, hold +10.9 ps at FF, runs/top_balance.rst), and against the mean over every
register of the block, which flat timing uses (setup +2.4 ps at SS, hold +8.6 ps at FF) and from which the
SoC's delay under Clock balance is taken. The two means lie within a few picoseconds of each other (534.5 ps at the top's registers, 528.9 ps over the block), since the
top's leaf trees are built to the partitions' latency.

Test
====

The block is full scan and is signed off in two modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 889 ps, ``reg_clk`` 4.0 ns
   * - shift
     - 1
     - 1
     - ``clk`` and ``reg_clk`` at 5.0 ns

.. list-table::
   :header-rows: 1

   * - chains
     - logic
     - clock
     - flops a chain
   * - ``scan_in[2n+1:2n]``, n = 0 to 3
     - lane n
     - ``clk``
     - 1,985 and 1,984
   * - ``scan_in[11:8]``
     - shared partition
     - ``clk``
     - 1,312, 1,312, 1,312 and 1,310
   * - ``scan_in[14:12]``
     - top logic
     - ``clk``
     - 1,214, 1,214 and 1,213
   * - ``scan_in[15]``
     - top logic
     - ``reg_clk``
     - 89

``scan_out`` follows the same numbering. The partitions' lengths are those of runs/scan_shift.rst. The top's
own were traced by ``make report-scan`` on the signed-off top's netlist (runs/top_route_4.rst), 24,852 scan
flops in all. All 16 chains of that build shift through in simulation (``make scan-shift-aec_top``,
runs/top_route_4.rst). The longest chain has 1,985 flops, so a load takes 1,985 shift cycles (9.9 us at
200 MHz). ``make report-scan`` also writes the chains as a STIL file, with every cell in
shift order and its inversions.

Each chain stays on one clock, so it has no lockup latch. The ASAP7 scan flop has only a QN output, so every
stage inverts the shifted data. With ``test_mode`` at 1 the synchronised resets are replaced by the reset
ports, so the tester controls them during capture, and they are released only after ``test_mode`` is set.
``scan_en`` is also the test enable of every clock gate. Capture is not one of the sign-off modes, so its
timing is not checked.

Power
=====

The block takes its supply on M9, where each rail's pin is the rail's set of M9 straps across the die. The top
carries an M8 and M9 mesh with via stacks down to the partitions' M5 straps and to its own rows, and it routes
signals on M1 to M7. The table comes from the same ``make report-pins`` run as the pin table, with strap
centres and extents in um.

=======  ======  =====  ======  =====  =====  ==============  ==============
pin      use     layer  straps  width  pitch  x centres       y extent
=======  ======  =====  ======  =====  =====  ==============  ==============
``VDD``  power   M9     44      1.6    10.8   6.56 to 470.96  2.15 to 319.42
``VSS``  ground  M9     45      1.6    10.8   4.16 to 479.36  2.15 to 319.42
=======  ======  =====  ======  =====  =====  ==============  ==============

The IR figures assume that the SoC feeds each rail from above at a bump on every node of a 50 um grid, 9 x 6
bumps a rail centred on the die (the first at x 40.8, y 35.8 um), each moved onto the nearest M9 strap of its
rail. A bump is a 16 um pad, which feeds every strap of its rail under it at five points 4 um apart. These
are sign-off's feed points (signoff/aec_top.power.toml, written by scripts/top/power_sources.py from the
top's floorplan). The top's own IR run (``make ir-aec_top``) places 16 um bumps at the same 50 um pitch with
the analysis tool's own bump grid, and it loads each partition with the power of its own sign-off run. Drop
in the SoC's grid above the feed points is outside these figures, and a sparser feed is not covered by them.

Static drop must not exceed 3% of the nominal 0.7 V (21 mV) from the feed points to the cells, shared out as
2% (14.0 mV) in the top and 1% (7.0 mV) in a partition (the specification's limits).

.. list-table::
   :header-rows: 1

   * - analysis
     - limit
     - VDD
     - VSS
     - run
   * - sign-off ir, top
     - 2%
     - 6.31 mV (0.90%), passes
     - 7.13 mV (1.02%), passes
     - runs/top_balance.rst, sign-off
   * - own IR run, top, partitions loaded, vectorless
     - 14.0 mV
     - 30.20 mV, not met
     - 32.90 mV, not met
     - runs/top_balance.rst, ``make ir-aec_top``
   * - lane, workload power from its M5 pins (the flow's vectorless 24.1 mV at 0.63 V is not this figure)
     - 7.0 mV
     - 3.52 mV
     - 3.18 mV
     - runs/ir_levels.rst
   * - stacked, top plus partition, worst over the copies
     - 21.0 mV (3%)
     - 30.18 mV at the top's own rows, not met (5.09 mV at the worst partition copy)
     - 32.91 mV at the top's own rows, not met (4.49 mV at the worst partition copy)
     - runs/top_balance.rst, ``make ir-stack``

The own IR run's worst points on the signed-off top are the rows at the strip's east mouth (x 325 to 327 um,
y 29 to 43 um), whose M2-to-M5 via stacks the routed ECO took out to clear a routing fault; on the ECO step's
input the same run read 15.90 and 21.00 mV. The run loads the top's own cells vectorless at SS. A grid that
feeds those rows from strap pairs on either side of the corner reads 12.10 and 13.30 mV on the keep step's
build (runs/top_pdn_mouth.rst); it changes the PDN stage and needs the top built again.

The block draws 252.4 mW on the workload at TT in the top's sign-off, counting each lane at the 39.95 mW and
the shared partition at the 77.79 mW of their own sign-off runs (runs/signoff.csv). ``make report-power`` on
the signed-off levels reads 4.67 mW of leakage and 18.99 mW idle for the block at TT, and 19.10 mW averaged
over an 8 ms frame of 9,000,000 cycles of which 4,145 are busy.

Hand-off views
==============

``make handoff`` writes the views of each level under build/handoff, one folder a level. The partitions'
folders hold their own GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF and SDC, copied from their
flow results. The block's folder holds the views that the SoC takes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``aec_top.gds``
     - layout of the block, with the partitions' layouts merged in
   * - ``aec_top.v``
     - hierarchical netlist: the top's netlist followed by one definition each of ``aec_lane`` and
       ``aec_shared``
   * - ``aec_top_flat.v``
     - the same netlist flattened by Yosys, with the kit's cells and SRAMs as black boxes
   * - ``aec_top_SS.spef``, ``aec_top_FF.spef``, ``aec_top_TT.spef``
     - sign-off's extraction of the top's own nets, one file a corner
   * - ``aec_top_func.sdc``, ``aec_top_shift.sdc``
     - constraints/aec_top.sdc with its mode set, one file a mode
   * - ``aec_top.lef``
     - abstract of the block, with pins on M4 and M5, supply pins on M9 and the used layers as obstructions
   * - ``aec_top_slow.lib``, ``aec_top_fast.lib``
     - timing model of the block at SS and FF

The kit's RC rules have a single corner, so the three SPEF files hold the same parasitics. A partition's
parasitics are in its own folder and must be read under every copy of it (``read_spef -path u_lane0``).

Each Liberty view is written from the final database with sign-off's extraction of its corner, one session a
corner, with the clocks propagated and no source latency. The constraints are read with ``test_mode`` and
``scan_en`` free, as in the flow, so every arc covers the paths of both modes. The ports' driving cell is
left out, because the model would count it into every arc and the SoC's own driver would then be counted
twice.

The mode files still source /opt/signoff/sdc.tcl, whose ``at_mean_arrival`` refers the port delays to the
register nearest the mean clock arrival at the corner in use. A tool without that file can read sign-off's
constraints as read (build/signoff/aec_top/timing/MODE/CORNER/effective.sdc), which name that register at
each corner.

``make handoff-reports`` writes the tables that go with the views: the pin table, the partitions' port
budgets beside flat timing, the clock insertion and taps at SS and FF, the scan chains with their STIL file,
and the worst flat setup and hold paths of both modes with the hold paths between levels on their own.

Loading the views
-----------------

``make check-views`` loads every view of the package once and writes build/handoff/check/views.rst. It
fails on any miss, and ``make handoff`` runs it last.

* The netlists are linked in OpenSTA with the kit's SS cells and SRAMs. A module that nothing defines, a cell
  without a library cell, or an SRAM count other than the block's 33 fails.
* Each Liberty view is read in OpenSTA and its pins are compared bit by bit, with their directions, with the
  ports of the same cell in the hierarchical netlist.
* Each LEF view is read in OpenROAD and compared in the same way, and it must have ``VDD`` and ``VSS`` and a
  shape on every pin.
* Each corner's SPEF of the top is read in OpenSTA on the hierarchical netlist, with the partitions' own
  under every copy. A warning or a loaded driver without full parasitics fails.
* Each mode's SDC is read in OpenSTA on the netlist, with the tree taken as built. A warning fails, and so do
  clock periods and ``test_mode`` and ``scan_en`` values other than those of the mode (Test, above).
* Each GDS is read in KLayout. Its top cell must be the level, every placed cell must have layout, and in the
  block the partitions and the SRAMs of each master must be placed as often as the netlist has them. The kit's
  SRAM masters (``fakeram*``) are the one exception to the layout rule, as explained below.

``make test-handoff-views`` runs the check on damaged copies of the package (tests/cases/handoff_views_*):
a netlist without the shared partition's module, the hierarchical netlist given as the flat one, a Liberty
view with ``csr_ack`` renamed, a LEF view with ``csr_ack`` turned to an input, a GDS whose ``aec_shared`` has
lost its definition, a GDS whose ``AND2x2_ASAP7_75t_R`` has lost its shapes, a SPEF with a net renamed, and the shift mode's file set to the functional mode. Each
case must fail on the item it damages.

The figures below come from the release build (runs/top_balance.rst, scripts of b8916c4): the hand-off
copies of every level (``make handoff-files-aec_lane handoff-files-aec_shared handoff-files-aec_top``) and then
``make check-views``, after ``make signoff`` from a clean checkout had signed off all three levels on the same
build. ``make handoff`` runs the same steps with the top's sign-off in front of them. The check passed every
item. The block's GDS holds the signed-off partitions' layouts, and every view is of that one build of each
level.

.. list-table::
   :header-rows: 1

   * - view
     - loaded by
     - result
   * - ``aec_top.v``
     - OpenSTA
     - 244,931 cells linked, 33 SRAMs, 4 ``aec_lane`` and 1 ``aec_shared``
   * - ``aec_top_flat.v``
     - Yosys, OpenSTA
     - 244,931 cells linked, 33 SRAMs, as the hierarchical netlist
   * - ``aec_top_slow.lib``, ``aec_top_fast.lib``
     - OpenSTA
     - 263 signal pins and ``VDD``, ``VSS``, matching the netlist
   * - ``aec_top.lef``
     - OpenROAD
     - 481.572 x 321.570 um, as the GDS, 263 signal pins matching the netlist, ``VDD`` and ``VSS``
   * - partitions' Liberty and LEF views
     - OpenSTA, OpenROAD
     - 355 pins (``aec_lane``) and 454 pins (``aec_shared``) matching the netlist in all five views each
   * - ``aec_top_SS.spef``, ``_FF``, ``_TT``
     - OpenSTA
     - no warning, and no loaded driver without parasitics, the partitions' SPEF under every copy
   * - ``aec_top_func.sdc``, ``aec_top_shift.sdc``
     - OpenSTA
     - no warning, ``clk`` at 889 and 5000 ps, ``reg_clk`` at 4000 and 5000 ps, ``test_mode`` and
       ``scan_en`` at 0 and 1
   * - ``aec_top.gds``
     - KLayout
     - top cell ``aec_top``, 285 cells, 4 ``aec_lane`` and 1 ``aec_shared`` with layout, 33 SRAMs placed as
       in the netlist. The three SRAM masters are empty cells (listed, see below)

The SRAMs are placed as the netlist has them, but none has layout, in the block's GDS or in either
partition's. The kit's SRAMs have a LEF and a Liberty view only, and the flow lets their cells through empty
(``GDS_ALLOW_EMPTY``). The SoC must merge the real memories' layouts at these cells. The check lists them
and counts their placements, and passes an empty cell only for these masters (``VIEWS_ABSTRACT_ONLY`` in
flow/handoff.mk). Any other cell without layout fails.

=====================  =======  ===  ==========
SRAM                   netlist  GDS  layout
=====================  =======  ===  ==========
``fakeram_256x128``    28       28   none
``fakeram7_128x64``    4        4    none
``fakeram7_256x32``    1        1    none
=====================  =======  ===  ==========

The view check took about 8 minutes at two threads.

Open items
==========

These items are open at the time of writing. Each is an entry of signoff/pending, and the record named
beside it holds its figure.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - record
   * - ``aec_top-ir-own``
     - 30.20 mV on VDD and 32.90 mV on VSS against 14.0 mV, vectorless with the partitions loaded, at the
       east mouth's rows whose via stacks the routed ECO removed (15.90 and 21.00 mV before); a candidate grid
       reads 12.10 and 13.30 mV (runs/top_pdn_mouth.rst)
     - runs/top_balance.rst
   * - ``ir-stack``
     - 30.18 and 32.91 mV at the top's own rows against 21.0 mV; 3.78 to 5.09 mV at every partition copy
     - runs/top_balance.rst
   * - ``model-erle-rise``
     - the model's ERLE gains 4.2 dB from frames 0 to 9 to frames 30 to 39, against 5 dB
     - runs/model_erle_rise.rst

Every level passes sign-off (runs/signoff.csv), and no open item reaches a port. The top's own IR miss is read
with the feed points given under Power; sign-off's ir run with the workload and the bumps reads 0.90% on
VDD and 1.02% on VSS.
