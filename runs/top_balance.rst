Top clock balance: the fourth and fifth routed ECO steps
========================================================

The signed-off top (runs/top_route_4.rst) missed two own checks that read every level's final netlist
and extraction together: flat setup -22.3 ps at SS on the core inputs' paths into ``u_ingress``, and flat
skew 108.1 ps. Neither shows at the top's own sign-off, where the partitions are timing views.

Cause
-----

Both come from where the top's registers sit on the clock against the partitions' registers. At SS, late
arrival, on the keep step's build (flat STA, ``make checks``):

=====================  ========  ==========================================
registers              mean      range
=====================  ========  ==========================================
top, west leaf         514.8 ps
top, strip leaf        508.8 ps
top, east leaf         479.0 ps  453.0 to 510.1 ps; clkbuf_leaf_42 to _70
                                 at 453 to 463 ps
lanes                  520.8 to  473.8 ps (lane SRAMs) to 543.6 ps
                       529.9 ps
shared partition       541.9 ps  493.4 to 561.2 ps (SRAMs)
=====================  ========  ==========================================

The port budgets count from the registers' mean clock arrival (``at_mean_arrival`` in the constraints).
At the top that mean is over the top's own 3,641 flops, 499.4 ps; flat it is over all 24,796, 523.8 ps, and
the reference register chosen was a lane register at 524.5 ps. So every input path reads 23.6 ps worse
flat than at the top, every output path 23.6 ps better, and the top's repair, which sees only its own
view, left the inputs 1.6 ps from their limit. The leaf trees were padded at the tree stage to the
partitions' planned latency of 288 ps from the taps, but the partitions' routed trees reach their
registers about 300 ps (lanes) and 320 ps (shared partition) after the taps, and the east leaf lost 30
ps of its padding's effect once routed. The skew's two ends are the east leaf's early group (453.0 ps)
and a shared partition SRAM (561.2 ps).

A what-if on the keep step's build (cell derates on the padding chains, flat STA and the top's own STA)
showed that shifting the three leaves to the partitions' mean alone moves the input miss from flat
timing to the top's: flat -12.8 ps, top -13.5 ps on the same paths, with the outputs at the top down to
+0.3 ps. The input paths need more time than the period and the budgets give them, so their capture
registers are clocked later as well.

Fix
---

Two routed ECO steps after keep (``TOP_ECO_STEPS = design all keep balance mend``, flow/top.mk):

* ``balance`` (scripts/top/eco_balance.tcl), on the keep step's extraction:

  - every top leaf buffer whose registers arrive under ECO_CLOCK_FLOOR_PS (478 ps, where the rest of the
    east leaf begins) gets delay buffers at its input: 29 buffers of the east leaf, clkbuf_leaf_42 to _70,
    two buffers each;
  - each leaf tree gets delay buffers at its root, between its node's padding and its root buffer, until
    its registers' mean reaches ECO_LEAF_TARGET_PS (528 ps, the partitions' registers' mean); the SRAM's
    own branch is delayed to keep its lead on the strip's registers;
  - the registers that the core inputs (``s_axis_*``, ``m_axis_tready``) reach with under
    ECO_INPUT_CLOCK_SHIFT_PS (24 ps) of setup move, on each leaf net, to a branch one buffer later;
  - setup by sizing, hold by the keep step's mend, changed nets routed again.

  The new delay buffers are SLVT like the rest of the top's clock buffers, each trimmed by the size of its
  chain's first buffer, and a chain stops within 10 ps of its aim.

* ``mend`` (scripts/top/eco_mend.tcl), on the balance step's extraction: the constraints read afresh, each
  capture branch's buffer sized so that its registers arrive under ECO_CLOCK_CEILING_PS (562 ps, 100 ps after
  the earliest clock pin flat less 12 ps for the final extraction), setup by sizing, hold by the mend,
  changed nets routed again. The balance step reads the constraints once,
  before it moves the trees, so its port budgets still counted from the reference register chosen on the
  old clock; OpenSTA can't replace an input delay that has a reference pin. Read afresh on its extraction,
  as sign-off reads them, the core inputs' hold was -12.1 ps at FF (``s_axis_tdata[21]`` to
  ``u_ingress.beat_data[21]``, TNS -229.0 ps) where the step's own reading was -1.7 ps.

The hold mend in both steps puts its delay cells on the endpoint's own pin when the endpoint's setup
leaves room, and otherwise on the first input pin along the hold path, from its start, whose setup
through that pin leaves room. The input capture registers' D pins carry ``s_axis_tvalid``'s enable path,
which has the least setup, while each data bit's own path to its multiplexer has over 100 ps.

Runs
----

A first balance step lifted the east leaf's early group and moved the capture registers, without
shifting the leaf trees. On its own extraction flat timing read skew 94.4 ps, but setup -14.1 ps on
``m_axis_tready`` into ``u_egress.m_axis_tvalid`` and ``fifo_count``: the step's setup repair had traded
those paths down to its margin, since the top sees every input path 23.6 ps better than flat timing does.
It also put a delay cell on ``u_ingress.count_sync_error/D``, whose setup then read -4.4 ps flat, because
the mend read that pin's setup as 608.0 ps from a search through the endpoint rather than to it. That
database was set aside, and the leaf shift was added. A first start of the mend step made the same kind
of error once more, with a search to the pin whose first path belonged to another group (609.6 ps, and
-21.5 ps after its two cells); it was stopped before its route, and the mend's searches are now sorted by
slack. The keep step's mend (scripts/top/eco_keep.tcl) and the balance step's read setup the same unsorted
way; their lines show no cell on a pin whose setup they misread, and both steps' stamps keep them as they
ran.

Balance step as landed, its session on the keep step's extraction (log ``5_4_eco_4``)::

    clock: 29 leaf buffers lifted to the floor of 478 ps
    clock: west leaf, 794 registers from 514.8 ps (SS mean), 1 delay buffers, first BUFx8_ASAP7_75t_SL, now 526.8 (517.7 to 532.9)
    clock: east leaf, 1308 registers from 485.7 ps (SS mean), 2 delay buffers, first BUFx4_ASAP7_75t_SL, now 523.3 (506.7 to 547.8)
    clock: strip leaf, 1539 registers from 508.8 ps (SS mean), 1 delay buffers, first BUFx4_ASAP7_75t_SL, now 528.3 (520.8 to 538.3)
    clock: SRAM 1 delay buffers, first BUFx3_ASAP7_75t_SL, at 493.8 ps, 34.5 ps ahead of the strip's registers
    clock: 23 input capture registers on clknet_leaf_0_clk_leaf_west from 532.1 ps (SS mean) by 1 buffers, first BUFx5_ASAP7_75t_SL, to 556.4 ps
    ECO hold mend: 55 cells on 55 endpoints
    ECO balance: 238 cells added, resized or moved
    ECO balance: 201 nets changed
    ECO balance: 0 router markers after the detailed route

Its own reading after the route was setup +1.3 ps at SS and hold -1.7 ps at FF. Read afresh (a new STA
session on its extraction, functional mode), setup was -0.7 ps on ``m_axis_tdata[38]`` and hold -12.1 ps on
the core inputs, and flat timing read skew 105.0 ps: the capture branches' routed nets reached
``u_ingress.beat_data[50]`` at 578.8 ps where the session, with no wires on the new nets, had read 556 ps.

Mend step (log ``5_4_eco_5``)::

    clock: clk_capture_3_0, 23 registers, BUFx5_ASAP7_75t_SL at 578.4 ps to BUFx12f_ASAP7_75t_SL at 566.9 ps (SS, latest)
    clock: clk_capture_2_0, 18 registers, BUFx3_ASAP7_75t_SL at 578.8 ps to BUFx12f_ASAP7_75t_SL at 567.5 ps (SS, latest)
    clock: clk_capture_4_0 cannot bring its registers under 562.0 ps, BUFx6f_ASAP7_75t_SL gives 569.2 ps
    ECO hold mend: 95 cells on 79 endpoints
    ECO mend: 135 cells added, resized or moved
    ECO mend: 188 nets changed
    ECO mend: 0 router markers after the detailed route

Three branches of one or two registers stay over the ceiling (563.2 to 569.2 ps), since even the largest
size leaves their leaf net's own delay. The step's own reading of its extraction, before and after:

=========================  ==========  ==========
figure                     before      after
=========================  ==========  ==========
setup, SS                  -1.3 ps     +9.9 ps
hold, FF                   -10.5 ps    +11.3 ps
pins over slew or cap      0           0
router markers             -           0
=========================  ==========  ==========

Each ECO step took about 27 minutes at 14 threads. The balance step ran first in a folder of its own with
the make target's command line (same arguments, scripts and thread count) and its database was put in
place of the target's, whose stamp it matches; the mend step and the final stage ran from make.

Own checks on this build
------------------------

``make checks CHECK_OUT=build/checks_s13`` on the final netlists and parasitics of all three levels:

==========================  =====================================================  ==========  ======
check                       figure                                                 limit       result
==========================  =====================================================  ==========  ======
flat setup, func, SS        +2.4 ps at ``m_axis_tdata[27]`` (was -22.3 ps)          0           PASS
flat hold, func, SS / FF    +25.7 / +8.6 ps                                        0           PASS
flat setup, shift, SS / FF  +9.9 / +144.0 ps at ``m_axis_tvalid``                  0           PASS
flat hold, shift, SS / FF   +31.9 / +10.9 ps                                       0           PASS
cross-partition hold        +27.2 ps at SS, +20.7 ps at FF (func)                  0           PASS
clock insertion             569.0 ps at ``u_ingress.beat_data[39]``                595 ps      PASS
skew                        95.2 ps, from a lane SRAM at 473.8 ps (was 108.1 ps)   100 ps      PASS
tap spread at SS            9.0 ps                                                 20 ps       PASS
hold buffers                2.21% lane, 1.12% shared, 1.07% top                    10%         PASS
SLVT share                  10.5% lane, 17.5% shared, 7.8% top                     25%         PASS
utilization                 54.0% lane, 53.6% shared                               plan        PASS
==========================  =====================================================  ==========  ======

The hold-buffer figures of this table were counted before the check counted the ECO steps' mend cells
(``hold_mend_cellN``); runs/hold_buffer_count.rst gives the corrected count of the partitions, and the top's
stands open.

The skew now runs from the lanes' own SRAMs, which their trees clock 30 ps ahead of their registers, to
the moved capture registers, with 4.8 ps to spare.

The top's own IR run (``make ir-aec_top``) reads 30.20 mV on VDD and 32.90 mV on VSS against 14.0 mV, and the
stacked drop (``make ir-stack``) 30.18 and 32.91 mV at the top's own rows, as on the keep step's build: the
ECO steps added no supply shape. runs/top_pdn_mouth.rst records a grid for the east mouth that reads 12.10
and 13.30 mV; it needs the top built again from its floorplan. ``make scan-shift-aec_top SCAN_STAGE=6_final``:
16 of 16 chains shift through (1,274 s).

Sign-off
--------

``make -j3 signoff SIGNOFF_ARGS='--record -j 4'`` from a clean checkout of b8916c4 found every stage up to
date by its stamps and ran the three sign-offs side by side. The partitions passed::

    SIGNOFF PASS aec_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aec_shared: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's run failed on one item, ``levels``: "aec_shared: no run of its own has judged this GDS". Its levels
check read the shared partition's sign-off folder while that partition's own run, started at the same time,
had emptied it. Every other group passed (28), with setup +9.9 ps and hold +10.9 ps. The target now starts
the top's run after both partitions' (b7c1222). The top's sign-off then ran again on its own in the same
checkout, with both partitions' reports in place (``signoff run signoff/aec_top.toml --record``)::

    SIGNOFF PASS aec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The lock check is not applicable there, since a clean checkout has no specification lock beside it. The own
checks, the top's IR run, the stacked drop and the scan shift then ran in the same checkout on the same
build (``make checks``, ``make ir-aec_top``, ``make ir-stack``, ``make scan-shift-aec_top``), with the
figures above. The same target on a clean checkout of a0a705a, the keep step's build, recorded the same
figures as its runs before.

``signoff run --release`` on the same checkout, each level in a folder of its own (not recorded)::

    SIGNOFF PASS aec_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_shared: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL aec_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt

The top's release run compares its figures with the record, and the record then held the race-broken run's
power (174.62 mW, without the shared partition's 77.79 mW, whose report was missing when that run read it):
"fail power_mw: 252.41, recorded as 174.62". Its other 29 items passed. Run again on the corrected record, in a folder of its own::

    SIGNOFF PASS aec_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Release 1.0 is tagged ``v1.0`` on the commit that records it.

Not done, and weaknesses found
------------------------------

* The own IR miss stays (above).
* The skew has 4.8 ps to spare, and three capture branches of one or two registers stand over the mend
  step's ceiling because their leaf nets alone are late; the branches were placed and sized on session
  parasitics that have no wires for new nets, and routed 23 ps later than read.
* The balance step reads the constraints once, before it moves the clock, so its own setup and hold figures
  count the port budgets from a stale reference; the mend step exists for that reason.
* The keep and balance steps read the setup room of a hold-mend pin from an unsorted path search (see Runs).
* The leaf latency target of the tree stage (PARTITION_CLOCK_LATENCY_PS, 288 ps) is still the partitions'
  planned latency, not their routed one; a top built again from its floorplan should take the routed figure,
  so that the balance step has less to add.
