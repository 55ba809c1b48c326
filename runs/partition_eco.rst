===========================
Partition ECO after routing
===========================

The partitions' routed databases get one more stage before the final report, ``scripts/eco.tcl``
(``make eco-NAME``, and ``make final-NAME`` runs it on the way to the GDS). It extracts the routed
database with the platform's rules, reads that SPEF at both corners, repairs slew and capacitance,
setup and hold, legalises only the cells it added or resized, routes again and extracts once more.
It stops with an error when detailed routing leaves a violation. The stage reads ``5_3_fillcell.odb``
and writes ``5_4_eco.odb``, which is copied to ``5_route.odb``, so the stock final stage (fill,
DEF, netlist, SPEF, reports) and the GDS run unchanged on the repaired database. Its margins are in
``designs/partition_eco.mk``, which only the stage's stamp hashes:

.. list-table::
   :header-rows: 1

   * - variable
     - value
     - use
   * - ``ECO_SLEW_MARGIN``
     - 10
     - percent below the slew and capacitance limits
   * - ``ECO_SETUP_MARGIN``
     - 5
     - ps, for setup repair and as the floor that hold repair keeps
   * - ``ECO_HOLD_MARGIN``
     - 10
     - ps, the same as the flow's ``HOLD_SLACK_MARGIN``
   * - ``ECO_ROUNDS``
     - 1
     - rounds at most, each ending in a full detailed route

The setup margin is there because the nets that repair adds have no parasitics until the next
extraction (EST-0027), so their delay reads short for setup.

Why the lane needed it
======================

The lane's last routed run missed hold at FF on seven input ports, up to -4.7 ps in the flow's final
report and -2.3 ps at sign-off (``bc_data[54]`` to its first register). Global routing's repair had
met its 10 ps margin, and detailed routing moved the figures by more than that. The same run had 46
pins over the 0.32 ns transition limit, all loads of ``net7375``, which a BUFx10 from placement
repair drives into 87 pins spread over 15 by 29 um. Nothing repairs after routing, so both stayed.

Routing the ECO
===============

We first routed incrementally, clearing only the wires of the nets whose pins, cells or places had
changed (396 nets, 211 of them routed). On this build the detailed router does not take that:

* With every net's guides kept, its first pass reached 496,223 violations at 30% and 797,066 at 60%.
  The unrepaired run had 2,151 at 30%. We stopped it after 12 minutes.
* With the guides of the changed nets alone, the first pass again reached 496,247 at 30%.
* On the unchanged database, with no edit at all, it stopped after 7 minutes with
  ``[ERROR DRT-1231] Pin u_scale.part_sum\[31\]$_DFF_P_/SE does not have access point``.

The stage therefore clears every signal wire and routes again from the guides, which the
incremental global route has updated for the changed nets. A reading of the unchanged routed
database by the router's own checker (``check_drc``) found 426 markers, so those 496,223 do not come
from the database as it stands. We did not find their cause.

Run on a copy of the lane
=========================

The copy is the lane's last routed run. We ran the stage on it through ORFS with the results, logs
and reports folders pointed at the copy, on four threads (``logs/5_4_eco.log`` there). We then
wrote the ECO stamp, copied ``5_4_eco.odb`` and the SDC to ``5_route`` as the stage's rule does, and
ran ``make final-aec_lane`` with the same build folder, which took the final report and the GDS from
the repaired database without running the ECO again. The rule itself was only read with ``make -n``
(route, then ECO, final report and GDS). The figures come from the stage's own extraction, before
and after, and from the final report (``reports/6_final_timing.rpt``)::

    ECO figures before
    slow  max   worst 0.4645173153592851 ps  total        0.0 ps  failing endpoints 0
    fast  min   worst -4.690692297784368 ps  total      -10.6 ps  failing endpoints 7
    slow  max slew        worst 416.7 of 320.0 on _60356_/A2, slack -96.7, violators 46
    fast  max slew        worst 442.4 of 320.0 on _60356_/A2, slack -122.4, violators 46

    ECO figures after round 1
    slow  max   worst 1.425415347011917 ps  total        0.0 ps  failing endpoints 0
    fast  min   worst 1.386529785419042 ps  total        0.0 ps  failing endpoints 0
    slow  max slew        worst 291.6 of 320.0 on _61440_/A2, slack 28.4, violators 0
    fast  max slew        worst 266.0 of 320.0 on place7756/A, slack 54.0, violators 0

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the ECO
   * - setup at SS, worst
     - +0.5 ps
     - +1.4 ps
   * - hold at SS, worst
     - +24.5 ps
     - +25.0 ps
   * - hold at FF, worst
     - -4.7 ps, 7 endpoints failing
     - +1.4 ps (``micin_data[48]``)
   * - max transition, worst at SS / FF
     - 417 / 442 ps, 46 pins over 320
     - 292 / 266 ps, none over
   * - detailed-route violations, antenna violations
     - 0, 0
     - 0, 0
   * - register clock latency at SS, min / max / mean
     - 325.2 / 357.5 / 343.9 ps
     - 326.8 / 358.2 / 345.4 ps
   * - design area
     - 11,412 um²
     - 11,426 um²

Repair split ``net7375`` and five other nets with 8 buffers, resized 9 cells on the setup paths
under the 5 ps margin (7 of them to a faster Vt) and added 177 hold buffers on the ports under the
10 ps margin. Hold repair left some ports inside its margin (RSZ-0064), because their setup slack
does not allow more delay, and the worst of them routed to +1.4 ps. Legalisation moved the 194 new
and resized cells by 3.0 um at most and nothing else. The route took 10,081 violations in its first
pass to none in the ninth, with 273,995 um of wire against 273,778 before.

.. list-table::
   :header-rows: 1

   * - step, four threads
     - time
   * - load, extraction, figures
     - about 1.5 min
   * - repair (slew, setup, hold) and legalisation
     - 0.5 min
   * - detailed route, pin access included
     - 38 min (2,278 s)
   * - fill, extraction, figures, write
     - 1 min
   * - the round, from ``remove_fillers`` to the figures
     - 39.5 min (2,367 s)
   * - final report and GDS (``make final-aec_lane``)
     - 3.5 min

Sign-off's timing groups on the repaired copy (``signoff run ... --only timing``, 3 minutes) passed
all eight with their own extraction::

    PASS  electrical   13 of 13 items passed, 79 s
    PASS  slack        36 of 36 items passed, 79 s
    figures: period_ns=0.889 setup_slack_ns=0.001425 hold_slack_ns=0.003165

Its worst transitions are the stage's own, 291.6 ps at SS on ``_61440_/A2`` and 266.0 ps at FF on
``place7756/A``. Hold at FF reads +3.2 ps there against the flow's +1.4 ps, as the unrepaired run
read -2.3 ps against -4.7 ps.

A first run of the full reroute was stopped by the kernel's memory limit at 80% of its second pass,
while two other routes ran on the machine. The figures above are from the run after it.

Bad input
=========

``tests/cases/eco_drc`` runs the stage with ``DETAILED_ROUTE_END_ITERATION=0``, so that detailed
routing ends after its first pass with violations left, and the stage must stop with its DRC error
(``make test-eco``). Run as ``make eco-case-eco_drc`` on the copy's build folder, it did, after 15
minutes::

    Error: eco.tcl, 250 10081 DRC violations after the ECO's detailed route (see .../5_4_eco_drc.rpt)
    eco_drc: failed as it must

Not done
========

* Sign-off ran on the repaired copy with ``--only timing`` alone, from a copy of
  ``signoff/aec_lane.toml`` whose files point at the copy. Layout, DRC, LVS, power and the other
  groups were not run on it.
* The shared partition has no routed database yet, so the stage has not run there.
* There is no fanout limit in the SDC or Liberty, so repair_design had none to repair.
* Each round costs a full detailed route, so a second round, when the first leaves a miss, costs
  another 40 minutes. The stage reports the miss and writes the database.
* The stage's other errors (an unread line or a missing table in the pin-limit report, no DRC
  report, unrouted nets) have no bad-input case and were not seen to fail.
* The extraction and SPEF readers give the same rule set to both corners, as the final report does.

The stage on the rebuilt partitions
===================================

We ran ``make eco-aec_lane`` and ``make eco-aec_shared`` on the partitions' new routed databases (SLVT
trees at 288 ps, ``NUM_CORES=8``) with the script of commit 208cc82 as it stood a few minutes before that
commit; the later edit changed only how a pin-limit report is read. The ECO's own figures, from its
extraction after the round (``5_4_eco.log``):

=======================  ==============  ==============  ==============  ==============
partition                setup SS (ps)   hold FF (ps)    slew SS, over   round (s)
=======================  ==============  ==============  ==============  ==============
``aec_lane``, before     \-              \-              \-              \-
``aec_lane``, after      +3.5            +8.3            0               1,674
``aec_shared``, before   -70.1           -23.7           189             \-
``aec_shared``, after    -44.9           -8.2            3               2,949
=======================  ==============  ==============  ==============  ==============

Sign-off on the lane's repaired layout (``signoff run signoff/aec_lane.toml``) confirmed the timing, with
setup +4.7 ps and hold +8.2 ps and no electrical miss, but it failed routing and DRC::

  FAIL  routing    rules/Min_Area/M2: 16545 ... rules/Corner_Spacing/M3: 2911 ...
  FAIL  drc        rule/V1.M2.EN.2: 16292 of 'enclosure of V1 by M2 on one side : 5nm' ...
                   gds/wires: 2 wires, vias or pins of the database are missing from the GDS

The lane's routed database before the stage has none of these. A DEF written from each database shows
what went missing: 402,410 M2 segments and 65,786 patch rectangles before the stage, 35,202 and 369 after,
although the router reported no violation and the wire length hardly changed. The router's output appears
to lose its M2 detail on its way into the database when every wire has been destroyed beforehand. We have
not found the cause.

The stage is therefore out of the chain. ``make final-NAME`` again reads the router's own database, and
``make eco-NAME`` writes ``5_4_eco.odb`` beside it for further work. The partitions' sign-off runs
in runs/signoff.csv are on the layouts without the ECO, so their hold and slew misses stand.

Cause of the lost M2 wiring
===========================

The segment counts above compared two ways of writing the same paths. Read again, the DEF of the ECO'd lane
has the same paths as the router's, each written as one path through its vias, and what is really gone is
the router's patch rectangles (``RECT`` in a net's routing), the small M2 pieces that bring a via landing up
to the minimum area. The lane's routed ``5_3_fillcell.odb`` has 65,417 of them. The same database, read and
extracted with ``extract_parasitics`` and written again with no other command, has none. The extraction
orders every net's wire afresh and leaves the patches out, and the stage had written its database after its
last extraction.

The stage now writes ``5_4_eco.odb`` after the round's fill and ``global_connect`` and before the extraction
that gives the round's figures, and takes its input unchanged as its output until a round has routed. It is
back in the chain: ``5_route.odb`` is a copy of ``5_4_eco.odb``.

The same cause probably explains the incremental route described above, with its 496,223 violations at 30%
of the first pass. The stage extracts before it repairs, so every net that it did not clear had lost its
patches by the time the router read it. That was not tried again.

Sign-off on the repaired partitions
===================================

With the fix, the stage ran on copies of both routed partitions (``NUM_CORES=6``, 35 minutes for the lane's
round and 65 for the shared partition's, with the top's detailed route on the same machine), then the
final stage, the GDS and the three timing views. The copies then became the partitions' build results,
and ``signoff run signoff/NAME.toml --record`` ran on each (runs/signoff.csv).

=====================================  =====================  =====================
figure (sign-off)                      ``aec_lane``            ``aec_shared``
=====================================  =====================  =====================
setup at SS, before / after            -7.5 / +4.7 ps         -76.2 / -48.6 ps
hold at FF, before / after             +0.9 / +8.2 ps         -23.7 / -4.9 ps
pins over the slew limit               15 / 0                 189 / 3
routing and DRC                        pass                   pass
verdict                                **SIGNOFF PASS**       SIGNOFF OPEN (slack,
                                                              clocks, electrical)
=====================================  =====================  =====================

The lane's ECO'd database keeps 65,370 patch rectangles. In the shared partition, one round leaves 39
setup endpoints at its reference inputs (``refin_data[60]``, -48.6 ps) and 3 hold endpoints. Its port
registers are clocked up to 65 ps before the tree's mean, which a repair of the data paths cannot give
back, so a second round was not run. The lane's round ran with the script as committed except for the way
the stage copies its input to its output at the start (``file copy`` then, ``cp -L`` now, so that a
symbolic link in a bad-input case is never written through). The top was built and signed off on the
partitions from before this stage, and has not read these views yet.

``make test-eco`` ran again after the change on the lane's routed database (four threads), and the
``eco_drc`` case stopped on its DRC error as it must (``eco_drc: failed as it must``).
