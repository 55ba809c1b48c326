==========
Own checks
==========

Sign-off times each level on its own, and at the top it times the partitions by their Liberty views, so
its slack leaves out every path inside a partition and its clock figures count only the top's own
registers. The specification's limits on flat timing, insertion, skew and the H-tree taps are therefore
ours to judge, as are the hold-buffer area, the SLVT share and the partitions' utilization. The scripts
in ``tools/checks`` measure them. Each prints one ``PASS`` or ``FAIL`` line per item with its figure and
exits non-zero on a miss. A check that can't run fails too: a missing file, a crash, a time-out, an
unparsed report line or a run that ends without a verdict line.

Checks
======

.. list-table::
   :header-rows: 1

   * - script
     - items
     - measures
     - limit
   * - ``flat_timing.tcl``
     - ``flat_setup``, ``flat_hold``, ``flat_crossing_hold``
     - WNS and TNS of setup and hold over the flat design, and the worst hold slack of the paths through
       a partition pin, with the number of such endpoints at or below zero
     - 0 ps
   * - ``clock_insertion.tcl``
     - ``clock_insertion``, ``clock_skew``
     - the late arrival of the rising ``clk`` edge at every flop on ``clk`` and at the 33 SRAM clock pins,
       its largest value and its spread
     - 595 ps, 100 ps
   * - ``tap_spread.tcl``
     - ``tap_spread``
     - the spread of the five partitions' tap arrivals
     - 20 ps
   * - ``hold_buffers.py``
     - ``hold_buffers/LEVEL``
     - the area of the hold buffers against the level's cell area
     - under 10%
   * - ``slvt_share.py``
     - ``slvt_share/LEVEL``
     - SLVT cells against the level's cells
     - 25%
   * - ``utilization.py``
     - ``utilization/LEVEL``
     - a partition's utilization against the plan, 54% in a lane and 52% in the shared partition
     - 3 points below, 4 above

The three Tcl checks share ``flat_design.tcl``, which builds one ``sta`` session at one corner in one
mode:

* the top's netlist is linked with the lane's and the shared partition's own netlists, and every leaf
  must have a library cell;
* the top's SPEF is read, the lane's SPEF once for each of the four copies with ``read_spef -path``, and
  the shared partition's with ``-path u_shared``;
* ``constraints/aec_top.sdc`` is read with ``SIGNOFF_MODE`` set to ``func`` or ``shift`` and the tree
  declared built, and every clock is propagated;
* the partitions' SRAMs get the 10% derates of the partitions' own constraints, since the top's
  constraints name only the top's SRAM;
* every loaded driver must carry full parasitics (``flat_parasitics``). Drivers with no load, such as
  unread input ports, are counted and left out.

SS reads the kit's WC libraries and FF its BC libraries, each with the three SRAM views. One corner a
session keeps a second corner's latencies out of the port budgets that the constraints take from the
mean clock arrival. Insertion, skew and the taps are read in the functional mode at SS, with the 5% late
derate in every arrival. A flop that neither clock reaches fails the insertion check, because a gate held
by the case analysis would otherwise drop its flops from the figures unseen. The timer keeps no arrival at
a hierarchical pin, so a tap's arrival is the one at the nearest load of the ``clk`` net inside the
partition.

Hold buffers are the instances that ``repair_timing -hold`` names ``holdN`` (the lane's placement repair
logged ``Inserted 55 hold buffers``, and the database holds 55 ``HB4xp67`` named ``hold1`` on) and those
that the routed ECO steps' hold mend inserts as ``hold_mend_cellN`` (``insert_buffer -buffer_name
hold_mend_cell``); the check prints each kind's count. Cell
area and cell counts leave out macros, partitions, taps and fill. Utilization uses the floorplan check's
own function and band, which now returns the figure to both scripts.

Running them
============

``make checks`` runs every check, one session at a time with two threads, on the final views
(``results/6_final.v``, ``6_final.spef`` and ``6_final.odb`` of each level) and fails if any item fails.
Every input can be named on the command line (``CHECK_aec_lane_NETLIST``, ``CHECK_aec_lane_SPEF``,
``CHECK_aec_lane_DB`` and so on, and ``CHECK_LEVEL_SPEF_ss`` for a corner of its own). A single check
runs as ``make check-flat-timing-func-ff``, ``check-clock-insertion``, ``check-tap-spread``,
``check-hold-buffers-aec_top`` and so on. Logs go to ``build/checks/logs``.

``make checks-placed PLACED_STAGE=4_cts`` writes netlists and placement parasitics from each level's
database of that stage into ``build/checks/4_cts/views`` (``tools/checks/write_views.tcl``) and runs the
same checks on them. The databases are never make prerequisites, so the checks can't start another
level's flow.

Results before routing
======================

The final views don't exist yet. We wrote views from each level's ``4_cts.odb`` with ``make
checks-placed-views PLACED_STAGE=4_cts`` and ran ``make checks`` with the ``CHECK_*`` inputs pointed at
them and at the 4_cts databases (``build/checks/4_cts/checks.log``). The parasitics are placement
estimates, so the figures below describe a design that has a clock tree but no routing.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - result
   * - ``flat_setup/func/ss``
     - WNS -1673.1 ps at ``u_lane1/bin_q[6]/SI``, TNS -58.0 ns
     - fail
   * - ``flat_hold/func/ss``
     - WNS -65.9 ps at ``u_shared/avg_data_q[46]/D``, TNS -1.5 ns
     - fail
   * - ``flat_crossing_hold/func/ss``
     - -65.9 ps from ``u_errsum.avg_data[46]`` to ``u_shared/avg_data_q[46]``, 56 endpoints
     - fail
   * - ``flat_setup/func/ff``
     - WNS -1522.4 ps
     - fail
   * - ``flat_hold/func/ff``
     - WNS -139.2 ps, TNS -56.3 ns
     - fail
   * - ``flat_crossing_hold/func/ff``
     - -139.2 ps on the same path, 92 endpoints
     - fail
   * - ``flat_setup/shift/ss``, ``shift/ff``
     - WNS 30.8 ps, 201.3 ps
     - pass
   * - ``flat_hold/shift/ss``, ``shift/ff``
     - WNS -13.3 ps, -103.3 ps
     - fail
   * - ``flat_crossing_hold/shift/ss``, ``shift/ff``
     - 76.2 ps, 24.5 ps
     - pass
   * - ``clock_insertion/func/ss``
     - 825.5 ps at ``u_shared/bc2_data[50]``, over 24,776 flops and 33 SRAMs
     - fail
   * - ``clock_skew/func/ss``
     - 308.7 ps, from 516.9 ps at ``u_sequencer.lane_ctl_bin[14]``
     - fail
   * - ``tap_spread/func/ss``
     - 58.1 ps (lanes 312.3, 307.0, 312.3, 307.0, shared 254.2 ps)
     - fail
   * - ``hold_buffers``
     - lane 1.94%, shared 1.67%, top 2.60%
     - pass
   * - ``slvt_share``
     - lane 7.3%, shared 15.8%, top 5.4%
     - pass
   * - ``utilization``
     - lane 58.2%, shared 53.5%
     - lane fails, shared passes

Every loaded driver carried parasitics. The worst functional setup path ends on a scan input of lane 1
(the endpoints are from a second run of the same session, ``build/checks/4_cts_endpoints``), and the
worst hold paths run from the top's error tree into the shared partition. The shared tap arrives about 55 ps before the lane taps, and the
shared partition's registers are the latest sinks, so the tree is not balanced yet where the partitions
meet. The lane's utilization passed after placement (57.2%) and rose past the band with the tree and hold
repair. These are pre-route figures and decide nothing, but the check items that fail here are the ones
to watch.

On the placed databases (``3_place``, with the top placed from the tree of the time under
``build/checks/aec_top``) the clocks are single unbuffered nets, and the flat checks ran but gave no
useful figure (a tap spread of 7,065 ps, ``build/checks/3_place/logs/tap_spread.log``). The lane's
database checks passed there: 0.11% hold-buffer area, 7.3% SLVT and 57.2% utilization.

Bad inputs
==========

Each case under ``tests/cases/checks_*`` damages a copy of one level's database (``damage.tcl``, on the
level in ``level``), names other inputs (``args``) or both, and runs the check in ``target``, which must
fail on the item in ``expect``. For a flat check the damaged database's views are written again. ``make
test-checks PLACED_STAGE=4_cts`` runs them on the 4_cts views (logs in ``build/checks/cases``).

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - line
   * - ``hold_buffers``
     - 3,000 ``BUFx12f`` named ``holdN`` added to the lane
     - ``FAIL hold_buffers/aec_lane: 14.60% of the cell area``
   * - ``slvt_share``
     - every lane cell swapped to its SLVT twin
     - ``FAIL slvt_share/aec_lane: 100.0% of 39625 cells``
   * - ``utilization``
     - every other logic cell of the lane removed
     - ``FAIL utilization/aec_lane: 44.6% of the core``
   * - ``missing_spef``
     - the shared partition's SPEF named in a missing folder
     - ``FAIL flat_timing/shift/ss: missing file .../aec_shared.spef``
   * - ``tap_spread``
     - 24 buffers in front of lane 0's clock pin
     - ``FAIL tap_spread/func/ss: 642.9 ps``, lane 0 at 897.1 ps against 312.3
   * - ``crossing_hold``
     - the same buffers, timed in shift mode at FF
     - ``FAIL flat_crossing_hold/shift/ff: worst -236.4 ps`` into ``u_lane0/clear_q``, 13 endpoints
   * - ``clock_insertion``
     - 24 buffers between the ``clk`` port and the H-tree root
     - ``FAIL clock_insertion/func/ss: 1410.5 ps`` against 825.5

The utilization case also failed on the placed lane (44.2%), whose own figure passes. Insertion, skew and
the tap spread already fail on the 4_cts views, so their cases show the damage in the figure rather than a
change of verdict. The crossing-hold case uses the shift mode at FF, which passes on those views.

Not checked
===========

* The checks have run once on routed views with extracted parasitics, the top's first routed pass on the
  partitions from before their ECO; those figures are in runs/top_route.rst.
* The tap arrival is taken at the first load inside the partition, so it includes the partition's own wire
  from its pin to that load.
* Skew is the spread of late arrivals over all sinks, SRAMs included. It is not the launch-to-capture skew
  of related pairs.
* Hold buffers are found by name alone. The scripts insert hold buffers under the two names above only
  (``repair_timing -hold`` and the ECO steps' ``insert_buffer -buffer_name hold_mend_cell``); a buffer that
  another step inserted for hold under another name would not be counted, and a cell sized up for hold is
  not a buffer and is not counted.
