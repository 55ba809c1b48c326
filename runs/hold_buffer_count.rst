=========================================
Hold-buffer count: the ECO steps' buffers
=========================================

Cause
=====

The own hold-buffer check (tools/checks/hold_buffers.py, ``make check-hold-buffers``) found hold buffers by
the name that ``repair_timing -hold`` gives them, ``holdN``. The routed ECO steps' hold mend
(scripts/eco.tcl, scripts/eco_keep.tcl, scripts/top/eco_keep.tcl, scripts/top/eco_balance.tcl and
scripts/top/eco_mend.tcl) inserts its delay cells with ``insert_buffer -buffer_name hold_mend_cell``, which
names them ``hold_mend_cellN`` (seen on a test database of the lane: ``hold_mend_cell1`` to ``3`` for three
calls). The check never counted those, so the figures of 1.07% at the top and those of the partitions left
out every buffer that an ECO step's mend inserted.

Fix
===

The check counts both names and prints each kind's count. The scripts insert hold buffers under these two
names only (``repair_timing -hold`` and the mend's ``insert_buffer``); a cell sized up for hold is not a
buffer and is not counted.

Bad input
=========

tests/cases/checks_hold_mend_cells adds 1,500 ``BUFx12f`` named ``holdN`` and 1,500 named
``hold_mend_cellN`` to the placed lane (``make checks-case-hold_mend_cells``), so that each kind alone is
under the limit and both together are over it:

=================  ===========================================================================
check              result on the case
=================  ===========================================================================
before the fix     PASS, 6.73% (1,504 buffers): "the check passed a bad input"
after the fix      FAIL, 13.46% (1,504 by ``repair_timing -hold``, 1,500 by the ECO hold mend),
                   "failed on hold_buffers/aec_lane as it must"
=================  ===========================================================================

The older case checks_hold_buffers (3,000 ``holdN``) still fails as it must.

Shares on the signed-off build
==============================

The levels were built again from an empty build folder with ``make -j2 signoff`` on a clean checkout of
e9d5cec (the scripts of b8916c4 and the release 1.0 build), at the pinned thread counts. The lane came out
identical to its record in runs/signoff.csv (cell area 5,291.55 um2, 282,022 um of wire, 39.95 mW) and
passed sign-off again (SIGNOFF PASS, 27 passed). The shared partition came out with every figure of its record in
runs/signoff.csv (13 figures, cell area 7,937.96 um2) and passed sign-off again (SIGNOFF PASS, 27 passed). The shared partition's ECO step outputs were counted too (below). No
partition database holds a mend cell, and the steps' logs agree (``ECO hold mend: 0 cells`` in every
partition step that mends).

==========  =================  =======  ====================  ====================
level       share (limit 10%)  buffers  by repair_timing      by the ECO hold mend
==========  =================  =======  ====================  ====================
aec_lane    2.21%              1,604    1,604                 0
aec_shared  1.12%              1,220    1,220                 0
==========  =================  =======  ====================  ====================

The shared partition's steps, counted on each step's output: 1.04% after the route and after the design step
(1,132 buffers), 1.10% after the setup step (1,192), 1.11% after the all step (1,207), 1.12% final (1,220).

The top's rebuild on these partitions (``make signoff-aec_top``, same clean checkout and cache, 8 threads and
14 for routing) has run from synthesis through its route and its first two ECO steps; its log of the all step
reads the recorded figures of that step (runs/top_route_4.rst: SS setup -9.8 ps, total -169.0 ps on 55
endpoints, SS hold +13.8 ps, 148 router markers). Counted on each step's output with the check:

=======================  =================  =======  ====================  ====================
top, step output         share (limit 10%)  buffers  by repair_timing      by the ECO hold mend
=======================  =================  =======  ====================  ====================
route (5_3_fillcell)     0.58%              301      301                   0
design step (5_4_eco_1)  0.57%              301      301                   0
all step (5_4_eco_2)     1.08%              574      574                   0
=======================  =================  =======  ====================  ====================

A second rebuild from an empty build folder, on a replaced build machine of the same kind (clean checkout of
9c8dffb, whose RTL, constraints, flow, scripts and designs are those of e9d5cec, ``make -j2 gds-aec_lane gds-aec_shared
abstract-aec_lane abstract-aec_shared`` at the pinned thread counts), repeated both partitions: the
lane's final database again reads 2.21% (1,604 buffers, none from the ECO mend) and its ``signoff run
--record -j 4`` passed again (SIGNOFF PASS, 27 passed) and wrote runs/signoff.csv unchanged, byte for byte;
and the shared partition's steps read the recorded shares again: 1.04% after the design step (1,132
buffers), 1.10% after the setup step (1,192), 1.11% after the all step (1,207) and 1.12% on the keep step's
output and the final database (1,220), none from the ECO mend. Its ``signoff run --record -j 4`` passed again
(SIGNOFF PASS aec_shared, 27 passed) and left runs/signoff.csv unchanged, byte for byte. On this machine the
shared partition took 8 h 53 min of run time from the empty folder to its abstract: route 3 h 00 min, design
step 1 h 31 min, setup step 1 h 46 min, all step 1 h 33 min, keep step 51 min, final stage, GDS and
abstract 12 min (the all step ran twice, the first run ending with a working session). The top's rebuild on
these partitions (``make final-aec_top``) ran from synthesis through global route in 53 minutes; its detailed
route was at its eighth of 20 iterations after 71 minutes when this record was written.

The top on its final database
=============================

Not counted: the check has not been run on the outputs of the keep, balance and mend steps nor on the final
database, which are where the mend inserts its cells, and the item stands open in signoff/pending
(``aec_top-hold-buffers``). The earlier figure of 1.07% (runs/top_balance.rst) was counted before the check
saw the mend's cells. The balance and mend steps of the signed-off build logged 55 and 95 mend cells (``ECO
hold mend: 55 cells on 55 endpoints``, ``95 cells on 79 endpoints``); the keep step's count is not in the
records. The mend inserts ``BUFx2_ASAP7_75t_R`` (``ECO_HOLD_MEND_CELL`` in flow/top.mk); at 0.073 um2 a cell,
were the 150 all still BUFx2 on the final database, they would add about 0.3 points to the 1.08% of the all
step, about 1.4% in all: an estimate, not a count.

The count waits on the top's final database, and no build folder holds one: the signed-off build's was
lost with its build machine, and from an empty build folder the shared partition takes about 9 hours on
this build machine (above) and the top, built on its abstract, about 6.5 hours more (synthesis to route
about 1 h 45 min, then five routed ECO steps of 15 to 95 minutes and the final stage), longer than a working
session of the build machine.
