=====================================
IR drop across the levels, reconciled
=====================================

Two figures disagreed on the lane. The flow's final report read 24.1 mV on VDD against the partition's
1.0% share (7.0 mV), while sign-off's ir check passed. Both analyses feed the lane from the same 26 M5 pin
shapes a rail and use the same layer resistances, so we changed one setting at a time on the landed lane
(``6_final.odb`` of runs/partition_rebuild.rst) in scratch sessions of OpenROAD's PDNSim.

==========================================  ========  =======  ===========  ===============================
run                                         power     supply   VDD worst    where
==========================================  ========  =======  ===========  ===============================
flow's final report (vectorless, SS)        135 mW    0.63 V   24.1 mV      ``_54789_`` in the CMAC band
same load, nominal supply                   135 mW    0.70 V   21.7 mV      same
same at TT                                  157 mW    0.70 V   24.1 mV      same
sign-off's workload power per cell          33.3 mW   0.70 V   3.52 mV      ``clock_pad_0``, east edge
==========================================  ========  =======  ===========  ===============================

The difference is the load. With no activity given, OpenSTA's default switching puts 106 mW into the lane's
combinational logic, where the workload gives 6.7 mW. The specification sets the share at the nominal supply,
on the workload's power and from the partition's pins, which is sign-off's set-up, so the lane uses 3.52 mV
(0.50%) of its 7.0 mV. A run of ``signoff run signoff/aec_lane.toml --only ir`` on the landed lane read
3.52 mV on VDD and 3.18 mV on VSS. The flow's final-report figure is vectorless at 0.63 V and is not compared
with the share.

Stacked drop
============

``make ir-stack`` adds, for each rail, the top IR run's drop at every partition copy's supply pins to that
partition's own worst drop from its sign-off run, and judges the sum against 3% of 0.7 V (21 mV). PDNSim joins a
partition's pins at one node, so each copy has one pin figure. On the landed top (``make ir-aec_top``,
runs/top_rebuild.rst) with the landed partitions' sign-off reports:

======  ===========  ======================  =========================  ======================
rail    top's rows   lanes (top + own)       shared (top + own)         result
======  ===========  ======================  =========================  ======================
VDD     15.42 mV     4.24 to 4.50 mV         0.94 + 4.21 = 5.15 mV      PASS, 15.42 mV (2.20%)
VSS     13.87 mV     3.76 to 4.15 mV         4.37 mV                    PASS, 13.87 mV (1.98%)
======  ===========  ======================  =========================  ======================

``make test-ir-stack`` runs a good set of inputs and five bad ones (an unparsed line, a missing voltage file, a
missing partition drop, a sum over the limit, a top run that failed on its loads), each failing on its item.

The top's own share
===================

The top's own run reads 15.40 mV on VDD against its 2.0% share (14.0 mV). The worst point is ``_29438_`` at
(335.3, 37.0) um, at the strip's north-east corner in the channel between the shared partition and lane 3. The
drop is 8.7 mV at the last VDD M5 strap (x 332.0 um) and grows to 15.4 mV over about 4 um of M1 and M2 rail fed
from one side. The run loads the top's own cells vectorless at SS (59.0 mW against 14.3 mW on the workload),
and PDNSim feeds every M9 pin as an ideal source, so the bump points set in the run are not used.

Scratch runs on a copy of the top's database (VDD / VSS, mV):

===========================================  ==================  =================  ===========  ===========
case                                         vectorless, M9      vectorless, bumps  workload,    workload,
                                             pins (own run)                         M9 pins      bumps
===========================================  ==================  =================  ===========  ===========
as built                                     15.42 / 13.87       19.16 / 17.62      6.01 / 5.60  7.66 / 6.92
extra M5 pair at x 335.4 to 335.7 um         11.31 / 12.95       \-                 \-           7.66 / 6.91
M5 pitch 2.7 um over the top's rows          9.67 / 11.85        12.97 / 17.62      \-           7.40 / 6.76
===========================================  ==================  =================  ===========  ===========

Sign-off's own run with the bumps and the workload reads 7.96 / 7.23 mV. The top's share stays open on its own
vectorless run. An M5 pair along each vertical channel's far edge is the fix that the map supports; it has not
been put into the grid or routed.

Not done
========

- The strap pair was tried in the analysis only, with no routing or DRC check.
- The project has no activity source of its own for the top's cells, so the own run stays vectorless.
- The M5-to-M6 vias (1 x 2 cuts, about 5.9 ohm each) were not changed.
