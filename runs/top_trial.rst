==========================================
Top closure trial on the landed partitions
==========================================

The top was built again from its floorplan in a build folder of its own, on the landed partition views
(runs/partition_rebuild.rst; the partitions were being rebuilt at the same time), to judge the fixes for the
top's open classes before its next build. It ran at 8 threads, ``make route-aec_top`` and then
``make final-aec_top``, with the scripts named below. The placement and global-route wire figures of
runs/top_wire_rc.rst were not in this run.

Router markers at the strip's corner
====================================

The last build's route left 5 markers where the channel between the shared partition and lane 3 meets the
strip, and its ECO 6, 3 of them M4 shorts to the supply at x 321.1 to 321.3 um, y 30.2 to 31.6 um. Read from that
build's routed database, the spot holds:

- the core grid's M5 strap pair at x 321.0 and 321.19 um, which runs only inside the strip (y 2.1 to 36.1 um),
  with an M2-to-M5 via stack at every rail, so that M4 pads block every horizontal M4 track across it;
- the east end of the strip's register region (``strip_logic``), which stops at x 321.26 um, on that strap
  pair. The error tree's and the sequencer's registers were packed against it and their logic spilled east of
  it, so their nets crossed the strap pair on every row;
- 74 to 76% cell density in 6 um bins at x 318 to 324 um, y 20 to 32 um, against 60% or less elsewhere in the
  strip.

The nets of the 3 shorts (``_02965_``, ``_07002_``, ``_03366_``) each join error-tree registers west of the
strap pair to gates east of it.

Fix: scripts/top/pdn.tcl puts an M5 obstruction over the strip's last 6 um before the shared partition's
east edge while pdngen builds the grid, and scripts/top/pdn_post.tcl removes it. The strap pair at x 321 um
is gone; the pairs at 315.6 and 326.4 um stay. A scratch session on the last build's floorplan showed pdngen
leaving exactly that pair out.

===============================  ==========================  ==========================
detailed route                   last build                  trial
===============================  ==========================  ==========================
rounds to the end                20 (stopped), 74.7 min      0 markers, 37.3 min
markers                          5, all at the spot          0
===============================  ==========================  ==========================

Reference registers and hold
============================

Sign-off read hold at FF from ``s_axis_tvalid`` to ``u_ingress.beat_valid`` at -3.8 ps, where the ECO's hold
repair had read it met and the ECO's own extraction +5.2 ps. The port's input delay counts from a reference
register that ``at_mean_arrival`` chooses, and the ECO read the stage's written SDC, whose reference was
chosen at an earlier stage on estimated wires. A session on that build's database that read the SDC after the
SPEF read -3.3 ps there. The partition ECO had the same fault: the shared partition's ``weight_word[0][43]/SI``
read +0.9 ps in repair and -8.2 ps at sign-off, and -7.95 ps once the SDC was read after the SPEF. Both ECO
scripts now start with no constraints and read the level's SDC once the first extraction is in.

The own flat check reads the same top endpoint at +5.0 ps: it chooses its reference over every register of
the flat design, partitions included, where sign-off's top chooses over the top's own.

Tap trim
========

The H-tree was matched on placement parasitics; routed, the taps spread by 24.3 ps at SS on the last build.
The ECO's design step now adds delay buffers at the partition clock pin of every tap more than 16 ps ahead of
the latest, on the short tap net, and sizes the first to land 8 ps behind the latest. The arms and trunks keep
their wires. In a scratch session on the last build's routed database it took 24.3 to 12.0 ps at SS and 29.9
to 21.3 ps at FF (lane 1 and the shared tap, one buffer each). In the trial:

====================  ============  ============
tap                   SS routed     after trim
====================  ============  ============
u_lane0               192.8         192.8
u_lane1               191.5         191.5
u_lane2               196.0         196.0
u_lane3               193.9         193.9
u_shared              180.0         193.4
spread SS / FF        16.0 / 22.2   4.5 / 14.9
====================  ============  ============

Design step
===========

The ECO's design step repaired slew on placement parasitics at the top's wire figures, so that its new buffers
were sized for their wires. Its slew repair made setup worse: it cut lane 0's ``err_data[84]`` net with two
BUFx16f and left about 300 um (68.6 fF) between them, 368 ps in one stage::

     1   10.0   68.1  529.4  721.3 ^ u_lane0/err_data[84] (aec_lane)
     1    8.6   43.9   49.2  770.5 ^ place7291/Y (BUFx3_ASAP7_75t_L)
     1   68.6   19.4   50.4  820.9 ^ wire9610/Y (BUFx16f_ASAP7_75t_R)
     1   10.2   45.7  368.4 1189.2 ^ wire9609/Y (BUFx16f_ASAP7_75t_R)
     ...
                            -222.3   slack (VIOLATED)

=========================  ==================  ==================
figure (SS unless named)   as routed           after design step
=========================  ==================  ==================
setup                      -47.2 ps, 196 ends  -222.3 ps, 395 ends
hold at FF                 -6.2 ps             -6.1 ps
slew or cap pins SS / FF   356 / 164           282 / 159
markers                    0                   0
=========================  ==================  ==================

The step was changed twice and the trial's ECO run again from the routed database each time:

- With setup repair (buffering allowed) after the slew repair on the same estimate, ``repair_timing`` stopped
  on GRT-0703 (no routing segment at a pin position) under the incremental global route, at -43.0 ps on its
  estimate. Setup repair was taken out of the step again.
- With every net longer than 120 um cut (``repair_design -max_wire_length 120``), the step found 245 slew
  violations and 723 long wires and inserted 988 buffers in 743 nets; 1,752 nets were routed again. The
  router stayed at 3 markers from its 14th round and was still in its stubborn-tile rounds when the run was
  killed for memory (the shared partition's third ECO step took 28 GB beside it), so this version of the step
  has no figures.

Not done
========

- The trial's timing step and its sign-off did not run, so the trial gives no final setup, hold or slew
  figure. The last build's figures (runs/top_rebuild.rst) stand for the top.
- The design step as committed (long nets cut every 120 um, no setup repair) has not finished a run.
- The placement and global-route wire figures of runs/top_wire_rc.rst and the partitions rebuilt in this
  session have not been in any top run.
