====================================
Clock gates and power between frames
====================================

The block has eleven clock gates: one in each of the five partitions, opened by the sequencer's
``ctl_clk_en`` through the partition's receive flop, and one in each of the six CMACs, opened while an
operation is in its pipeline. A frame keeps the block busy for 4,145 of the 9,000,000 cycles of 8 ms at
1.125 GHz, so the power between frames sets the average. We checked in simulation that every gate closes
between frames and is open whenever its block has work, and then took the leakage and idle power of the
final views at TT.

Clock gate check
================

Sign-off's bench may not reach inside the design. A first version bound the checker into the design from
``tb/aec_tb.sv``, and ``signoff run signoff/aec_top.toml --only design,bench`` failed on it::

    fail bench/inside: 4 places where the bench reaches inside the design: tb/aec_tb.sv:2314 bind aec_lane, ...

The checker therefore stays out of the bench. ``tests/clock_gates/run.sh`` builds sign-off's bench with
Verilator as sign-off does, binds ``tests/clock_gates/gate_check.sv`` into every gate, partition and CMAC,
and runs every bench run that ``designs/aec_top.json`` lists. CI runs it as ``make ci-clock-gates``. A run
passes on BENCH PASS with no ``GATE FAIL`` line and a summary that names the gates it judged.

Each block publishes its port beats on the falling clock edge, and the checker in its gate judges every
rising edge:

- a beat arriving at the block (``micin_valid``, ``bc_valid``, ``refin_valid``, ``step_valid``,
  ``avg_valid``, ``ctl_clear``, ``ctl_bin_start``, or a CMAC's ``op_valid``) finds the gate open;
- an output beat still held (``err_valid``, ``bc*_valid``, ``res_valid``) finds the gate open, and so does
  any CMAC operation in flight inside a partition;
- a partition's gate stays open from the first to the last beat of a frame, frames being told apart by
  ``ctl_frame`` and ``ctl_clear``, and closes at least once between the last beat of one frame and the
  first of the next;
- a CMAC's gate is open exactly while an operation is in its four-stage pipeline;
- every gate is open while the core reset is held.

All eleven runs pass with all eleven gates judged (``bash tests/clock_gates/run.sh``, worktree at this
commit). The margins in three of them:

The close is counted in edges after a frame's last beat and the open in edges ahead of the next frame's
first beat.

=========  ======  ============================  ===========  =============  ============  ============
run        gaps    partition gates open (edges)  close, lane  close, shared  open, lane    open, shared
=========  ======  ============================  ===========  =============  ============  ============
workload   8       42,351 of 42,994              2 to 55      2 to 70        261 to 907    5
malformed  20      108,407 of 119,161            2 to 102     2 to 99        261 to 1,167  5
realign    7 to 8  38,482 of 43,109              2 to 101     2 to 98        261 to 959    5
=========  ======  ============================  ===========  =============  ============  ============

The 2-edge figure is the close after the clear pass, which has no drain. The shared partition's first
reference beat arrives 5 edges after its gate opens, so a gate that opened one cycle late would still
pass; the CMAC gates have no such margin. In the workload the CMAC gates are open on 197,184 of the 254,100
edges of their partitions' clocks.

Planted faults
--------------

Each fault was planted in a copy of the RTL and built with the checker. The first and the third are kept
as ``tests/cases/clock_gate_closes_early`` and ``tests/cases/clock_gate_idle_open``, and ``run.sh`` requires
both to fail the workload run on their lines.

==========================================  ==========================================================
fault                                       first failure (all 11 runs fail)
==========================================  ==========================================================
CMAC enable without ``res_valid``           ``GATE FAIL: 1237.488 ns, aec_tb.dut.u_shared.g_cmac[0].u_cmac.u_gate:``
(closes one cycle early)                    ``closed while its block still held an output beat``
CMAC enable without ``op_valid``            ``GATE FAIL: 1220.597 ns, aec_tb.dut.u_shared.g_cmac[0].u_cmac.u_gate:``
(opens one cycle late)                      ``an input beat reached its block with the gate closed``
lane 2's ``ctl_clk_en`` held high in idle   ``GATE FAIL: 962.787 ns, aec_tb.dut.u_lane2.u_gate: stayed open through``
                                            ``the 780 edges from the last beat of a frame to the first beat of the next``
==========================================  ==========================================================

The bench alone also stops on the two CMAC faults, one edge later, on the RTL assertion
``aec_shared: CMAC 0 result out of step with its pair``. It passes all 11 runs with lane 2's gate left
open, so only this check sees a gate that costs power without changing a residual.

Power
=====

``make report-power`` runs ``tools/handoff/power.tcl`` in OpenSTA on each level's final netlist and SPEF
(``HANDOFF_<level>_NETLIST``, ``_SPEF``, ``_SDC`` and, for the top, ``HANDOFF_<partition>_TYP``), and
``tools/handoff/tables.py power`` adds the levels up. Every session reads the kit's TT NLDM libraries
(LVT, RVT and SLVT, 0.70 V, 25 C) and the kit's SRAM models, with the SDC in the functional mode and
propagated clocks. Activity is set as follows:

- data nets: ``set_power_activity -global`` with activity 0 (duty 0.5);
- free-running clocks (``clk`` at 0.889 ns, and ``reg_clk`` at 4 ns at the top): their SDC periods;
- gated clocks: every ICG instance is disabled with ``set_disable_timing``, so its output and the whole
  tree and all flops and SRAMs behind it take the data nets' zero activity;
- idle adds 0.0117 transitions a cycle on every data net of the top (``POWER_DATA_ACTIVITY_aec_top``),
  the mean over the top's own RTL signals in the 625 cycles after the workload's last frame, measured by
  ``make idle-activity`` (u_stepsize 97%: its slot counter and power pipeline run every cycle). The
  partitions' data nets stay at 0, since their ports carry no beats between frames.

Leakage is the leakage column of the report with the clocks running and the gates closed. OpenSTA 3.1.0
crashes in ``report_power`` on a case analysis at a clock port or at an ICG output and after
``delete_clock``, so the script uses neither. It fails on a missing input, a wrong gate count (2 in the
lane, 3 in the shared partition, 0 at the top), a loaded driver without parasitics and any line of the
report that does not parse. It was seen to fail on its two bad inputs (``make handoff-case-power_missing_spef
handoff-case-power_gate_removed``)::

    FAIL power/aec_lane: missing file tests/cases/handoff_power_missing_spef/6_final.spef (POWER_SPEF)
    FAIL power/aec_lane: 1 clock gates, expected 2

and, before its parser read the percentage column, on the report itself::

    FAIL power/aec_lane: .../power_aec_lane.clocks.rpt: unparsed line 'Sequential  1.533757e-05 ... 2.8%'

Inputs were copies of the landed partitions (``landed/aec_lane``, ``landed/aec_shared``) and of the top's
``build/aec_top/results/6_final.{v,spef}`` with the partition views it was built on
(``build/aec_top/views``). In mW, for one copy of each level:

==========  ======  ========  ==========  ==========  ============  ======  ==========  =================
level       copies  leakage   of it SRAM  clocks      of it tree    idle    of it SRAM  workload
                                          only                                          (sign-off)
==========  ======  ========  ==========  ==========  ============  ======  ==========  =================
aec_lane    4       0.703     0.644       0.921       0.202         0.921   0.644       39.943
aec_shared  1       1.686     1.547       1.914       0.207         1.914   1.547       77.780
aec_top     1       0.167     0.129       12.645      4.789         13.299  3.156       252.290
block               4.666     4.254       18.241                    18.896  7.281       252.290
==========  ======  ========  ==========  ==========  ============  ======  ==========  =================

The workload figures are sign-off's ``power_mw`` in runs/signoff.csv, the mean over the workload run on the
final netlist with its parasitics at TT; the top's holds the partitions. The sessions agree with sign-off's
reports under build/signoff where they should: the top's clock tree reads 4.789 mW against 4.788 mW in the
top's sign-off run (the top has no gate), and leakage reads 0.703, 1.686 and 0.167 mW against 0.712, 1.732
and 0.176 mW (the lane's report is from a later lane run than the landed one).

Between frames the top costs 13.3 mW: 4.8 mW in its clock tree, 4.7 mW in the clock pins of its 3,730 flops,
3.0 mW in its SRAM's clock pin and 0.65 mW of data. The partitions cost 5.6 mW together, of which 4.1 mW is
SRAM leakage and 0.2 mW a partition is the clock tree up to the gate and the receive flops.

Average over a frame
--------------------

::

    average = (workload x 4,145 + idle x (9,000,000 - 4,145)) / 9,000,000
            = (252.290 x 4,145 + 18.896 x 8,995,855) / 9,000,000
            = 0.116 + 18.887 = 19.003 mW

A frame takes 0.93 uJ busy (252.29 mW for 4,145 cycles of 0.889 ns) and 151.1 uJ idle. Per level the
averages are 0.939 mW a lane, 1.949 mW for the shared partition and 13.409 mW for the top.

Not done
========

- The SRAM figures are the kit's fakeram models: 128.9 uW of leakage each (4.25 mW for 33) and a clock-pin
  energy with no chip-enable condition, which puts 3.0 mW into the top's SRAM between frames. The real
  macros' standby figures would replace both.
- The top's idle data activity is one mean over all its nets, from the RTL with the bench's idle input
  pattern, not a gate-level trace. Its share is 0.65 mW.
- The busy time is the frame's process time (``FIGURE frame_cycles``); capture is not in it. Counting about
  1,100 capture cycles at the workload's power would raise the average by 0.03 mW.
- Sign-off's power check was not run on these views; its figures come from runs/signoff.csv. The lane there
  reads 39.943 mW, and a later lane sign-off in the build folder reads 39.946 mW.
- Only TT was run. The gate check runs on the RTL only; the partitions' netlists have no aec_clock_gate to
  bind to.
