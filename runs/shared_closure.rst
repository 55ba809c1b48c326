=====================================
Partitions rebuilt for the last slack
=====================================

Both partitions were built again from their tree step on the committed scripts, the lane at 7 threads and
the shared partition at 8, side by side (``make signoff-aec_lane``, ``make signoff-aec_shared``). The lane
reruns because its tree step's stamp reads the scripts changed here; its own path through them is unchanged
but for the ECO's constraint order. The shared partition's landed sign-off (runs/partition_rebuild.rst) was
OPEN on slack alone: setup -17.8 ps at SS (``refin_data[49]`` and three CMAC operand selects), hold -3.7 ps at
FF (``scan_in[3]`` to ``weight_word[0][43]/SI``). A trial with the input chains put on the line to their
registers (runs/shared_input_chains.rst) left setup at -5.7 ps (``rst_n`` to ``rst_receive_n``) and hold at
-8.2 ps at the same scan input.

Causes and fixes
================

Input chains. The placement's repair buffers between an input's pin buffer and its register stayed where the
register had been before the tree step moved it towards its pin. scripts/cts_finish.tcl spreads them on the
line to the register (committed before this run, 87 buffers of 77 chains).

Reset receive register. ``rst_n`` reaches ``rst_receive_n`` and the test-mode reset select, so the chain
walk in scripts/cts_prepare.tcl, which followed single-load nets only, skipped it, and the placer had put the
register by the reset's fan-out, 193 um from its pin. An input whose last net reaches exactly one register's
data pin among other loads now moves that register alone::

    cts: input rst_n reaches rst_receive_n$_DFF_P_ and 1 other loads
    cts: input rst_n register rst_receive_n$_DFF_P_ moved 108.8 um, to 85.3 um from its pin

It is the only such input in either partition (in the lane the register already stood within 10 um).

Reference registers. The ECO read the stage's written SDC, whose ``at_mean_arrival`` reference registers
had been chosen at an earlier stage on estimated wires. Its hold repair read ``weight_word[0][43]/SI`` at
+0.9 ps where sign-off read -8.2 ps. scripts/eco.tcl now loads the design with no constraints and reads the
level's SDC once its first extraction is in. On the trial's database a session so ordered read -7.95 ps there
(sign-off -8.15 ps).

Hold mend. ``repair_timing -hold`` stops short of its margin at some endpoints (RSZ-0064) and stays there. Each
endpoint it leaves under 5 ps gets BUFx2 delay cells on its own pin, counted at 10 ps of hold and 30 ps of
setup a cell, towards 20 ps and within its setup slack. One BUFx2 at that SI pin gave 11.4 ps at FF on
sign-off's extraction (20.5 ps of delay less 9.1 ps more hold time, since the sharper slew raises the flop's
hold time).

Third ECO step. After the shared partition's second step its own extraction read setup -4.9 ps on 3 endpoints,
hold -1.9 ps at FF and 2 scan-enable pins 0.1 ps over the slew limit, so a third step (slew, then setup by
sizing and hold) repairs on the second's extraction (designs/partition_eco.mk).

Stages
======

Each ECO row is the step's own reading of its extraction.

==============================  ============================  ============================
figure (SS unless named)        aec_lane                      aec_shared
==============================  ============================  ============================
global route, setup / FF hold   -0.3 ps / +6.5 ps             +1.4 ps / +6.3 ps
detailed route                  0 markers                     0 markers, 39 min, 26 GB
as routed, setup                -1.3 ps, 2 endpoints          -70.0 ps, 39 endpoints
as routed, slew pins SS         32                            213
after step 1                    +1.7 ps, hold +8.6 ps at FF   -71.9 ps (design); 8 slew pins
after step 2                    \-                            -4.9 ps, 3 endpoints; hold -1.9 ps
                                                              at FF; 2 slew pins
after step 3                    \-                            -12.4 ps, 1 endpoint (the mended SI);
                                                              hold -1.5 ps at FF; no slew pin
hold mend                       0 cells                       step 2: 3 cells; step 3: 4 cells
                                                              (2 at weight_word[0][43]/SI)
==============================  ============================  ============================

Sign-off
========

``make signoff-aec_shared SIGNOFF_ARGS=--record`` on the shared partition::

    SIGNOFF FAIL aec_shared (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings,
    power, ir, parasitics; open: slack

Every group but slack failed on one fault of the hold mend: ``insert_buffer`` numbers the names it is given,
and the mend gave its cells and their nets the same name, so five of each were called alike
(``hold_mend11726`` and on). Yosys refuses the final netlist::

    final.v:249072: ERROR: Cannot add cell `\hold_mend11726' because a signal with the same name was already created

and the extraction left those five nets without parasitics. Slack read setup -10.3 ps at SS from ``scan_in[3]``
to ``weight_word[0][43]/SI``, the endpoint that the mend gave two BUFx2 (117.1 ps and 27.4 ps on sign-off's
extraction, against the 60 ps of setup that it had allowed for two), and hold -1.9 ps at FF from
``step_data[20]`` to its register, which the repair had read above the mend's 5 ps threshold. The mend now
names cells and nets apart and counts 55 ps of setup a cell; the partition has not been built again with it.

The figures went into runs/signoff.csv (setup -10.3 ps, hold -1.9 ps, cell area 7,939.2 um2); its power
figure is missing, since the power group failed with the rest. Own checks on the final database: 1.12% hold
buffers, 17.5% SLVT, 53.6% utilization. The full reroute of every signal net in each ECO step moves paths
that the step did not touch: the third step repaired slew and hold and left setup 7.5 ps worse than the
second had.

The lane: ``SIGNOFF PASS aec_lane: 28 passed`` with ``--record``, setup +2.3 ps, hold +8.6 ps, die area
21,682 um2 against its goal of 21,682 um2; own checks on its final database read 2.21% hold buffers, 10.5%
SLVT and 54.0% utilization.

Rebuild with the corrected mend
===============================

Both partitions' ECO steps ran again from their routed databases on the corrected mend (scripts of
9d9f3d8), the lane at 7 threads and the shared partition at 8, side by side, ``make signoff-<level>
SIGNOFF_ARGS=--record``. The lane came out exactly as before: ``SIGNOFF PASS aec_lane: 28 passed``,
setup +1.7 ps in its own session and +2.3 ps at sign-off, hold +8.6 ps. The shared partition's steps,
each read on its own extraction:

==============================  ==========================  ==========================
step                            before its reroute          after it
==============================  ==========================  ==========================
1, design                       -70.0 ps, 213 slew pins     \-
2, setup (buffering allowed)    \-                          -0.5 ps, 1 endpoint; FF hold +2.9 ps
3, all (slew, sizing, hold)     -0.5 ps; FF hold +2.8 ps    -1.0 ps, 1 endpoint; FF hold -2.3 ps
==============================  ==========================  ==========================

The mend found three endpoints under 5 ps in each step (``avg_data_q[0]``, ``avg_data_q[24]`` or ``[26]``,
``refin_data_q[11]``) and gave none a cell, since each had 43 to 50 ps of setup, under the 55 ps that one
cell costs. Sign-off, with ``--record``::

    SIGNOFF FAIL aec_shared (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings,
    power, ir, parasitics; open: slack

Each of the eight failed groups failed on one item only, its pending row, since nothing failed under it any
more (``nothing fails under the pending row aec_shared:gatesim: remove the row``). Those rows are removed.
Slack is the one open group:

.. code-block:: text

    fail setup/func/SS: -0.000583 ns, avg_data[6] to avg_data_q[6]$_DFF_P_/D; 1 of 12151 endpoints miss
    fail hold/func/FF: -0.002931 ns, step_data[14] to step_data_q[14]$_DFF_P_/D; 1 of 12151 endpoints miss
    fail hold/shift/FF: -0.002931 ns, step_data[14] to step_data_q[14]$_DFF_P_/D; 1 of 12151 endpoints miss

Both misses are input ports' first registers, which no step touched. The third step read the hold at
``step_data[14]`` above the mend's threshold and its reroute took it to -2.3 ps in its own reading (-2.9 ps at
sign-off). Every step routes every signal net again from its guides, so the ports' wires move by a few
picoseconds in each, and a step can leave what it repaired and lose what it did not touch. The next step is to
route only the nets a step changes in the last step, over the kept wiring, which the lane's first ECO could not
do (68 markers at pin access) but which the top's ECO does.

Sign-off run again with those rows removed (no record, a folder of its own)::

    SIGNOFF OPEN aec_shared (not signed off): 28 passed; open: slack

Own checks on this build (``make check-hold-buffers-aec_shared check-slvt-share-aec_shared
check-utilization-aec_shared``): 1.11% hold buffers (88.1 of 7,937.0 um2), 17.5% SLVT, 53.6% utilization.

A fourth step was tried on a copy of the final database, with a change to scripts/eco.tcl that keeps the
wiring of every clock net that the step did not change (407 nets of signal type CLOCK) and routes the rest
again as before. Its own readings:

==============================  ==========================  ==========================
figure                          before its reroute          after it
==============================  ==========================  ==========================
setup at SS                     -0.6 ps, 1 endpoint         +7.0 ps
hold at FF                      -2.7 ps, 1 endpoint         -0.6 ps, 1 endpoint
slew at SS, worst pin           289.4 of 320 ps             304.7 of 320 ps
==============================  ==========================  ==========================

It met setup and left hold 0.6 ps short at one endpoint, so the signal reroute still moves the ports by
several picoseconds once the repair has set them 10 ps clear. One run is not enough to call the change a fix,
and it is not committed. The step took 53 min at 7 threads and 26.5 GB (its first attempt was killed for
memory beside a CI run).

The record holds setup -0.6 ps, hold -2.9 ps, cell area 7,937.0 um2 and 77.8 mW; the picture
runs/aec_shared_routed.png is of this build.

Fourth step over the kept wiring
================================

A fourth step, ``keep`` (scripts/eco_keep.tcl, designs/partition_eco.mk), runs after the three above on
the third's database: setup by sizing alone, hold, and the hold mend, as a timing step does, but it routes
only the nets that it changed (34 nets, 16 cells added, resized or moved) over the wiring that its extraction
read. The three earlier steps' stamps are unchanged, so only this step, the final stage, the abstracts and
sign-off ran (``make eco-aec_shared``, then ``make signoff-aec_shared``, 8 threads, in a copy of the build
beside the top's route; the result was then copied into the build). Its own log
(``5_4_eco_4.log``)::

    ECO figures before
    slow  max   worst -0.5575540051946295 ps  total       -0.6 ps  failing endpoints 1
    fast  min   worst -2.6912916447477127 ps  total       -2.7 ps  failing endpoints 1
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    ECO hold mend: 0 cells on 4 endpoints
    ECO keep: 16 cells added, resized or moved
    ECO keep: 34 nets changed
    [INFO DRT-0199]   Number of violations = 142.
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 0.
    ECO figures after
    slow  max   worst 7.393197195125601 ps  total        0.0 ps  failing endpoints 0
    fast  min   worst 3.538752638405997 ps  total        0.0 ps  failing endpoints 0
    ECO keep took 1442 s

The four endpoints that the mend read under 5 ps (``avg_data_q[0]``, ``[3]``, ``[9]``, ``[26]``, 3.6 to
4.1 ps) got no cell, since their 43.5 to 43.8 ps of setup leaves room for none at 55 ps a cell. The
detailed route worked on the whole partition (8.4 min for its first round, 27.7 GB at its peak) and its
first round found 142 markers, most of them M2 and M3 shorts and end-of-line spacing, which three more
rounds cleared. The step's hold after its route, +3.5 ps, is within 0.1 ps of what the repair left
(+3.6 ps at ``avg_data_q[3]``).

Sign-off with the pending row ``aec_shared:slack`` removed, ``make signoff-aec_shared SIGNOFF_ARGS=--record``::

    figures: ... cell_area_um2=7938 wire_length_um=6.9294e+05 power_mw=77.787 period_ns=0.889
    setup_slack_ns=0.007578 hold_slack_ns=0.003721 timed_endpoints=24846 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS aec_shared: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +7.6 ps at SS and hold +3.7 ps at FF, in runs/signoff.csv. Own checks on this build (``make
check-hold-buffers-aec_shared check-slvt-share-aec_shared check-utilization-aec_shared``): 1.12% hold
buffers (89.1 of 7,938.0 um2), 17.5% SLVT, 53.6% utilization. runs/aec_shared_routed.png is of this build.
The top on this partition's views is built from its floorplan again (runs/top_route_4.rst).

Not done
========

- The shared partition's first detailed route was killed for memory (the top trial's route ran beside it) and
  ran again from its global route.
- A top on these partitions was started in this session (runs/top_trial_2.rst).
