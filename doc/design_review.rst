=============================
pennyroyal-aec design review
=============================

The plan was reviewed before design work for faults that a worked case could show, and a second reading of the
plan against the requirements added L11 to L13, B9 and B10. Findings are grouped by
kind: ordinary operation (O), limits, errors and mode changes (L), and budgets (B). Every fix below is in the
specification or the interface specification. A finding's status is "passed" with the run that covers it and
the record of its figure, "failed" with the figure that misses, or "open" with what is still missing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 25 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - O1
     - The two shared CMACs spend all 64 products of a bin. With the base estimate sent at loop cycle 0, the
       estimate of bin b+1 finishes in the cycle of its own launch. One top-level repeater stage then stretches
       the bin to 33 cycles (4,224 a frame) and puts a third bin of weights into a buffer that holds two.
     - serious
     - Reference values are broadcast first, the step size at cycle 8 and the base estimate by cycle 20. The
       lanes subtract the base estimate last.
     - RTL assertions of the 29-cycle loop and the 32-cycle bin period on every bin, in every bench run
     - passed: no assertion fired in the 10 bench runs
   * - O2, L2
     - A reference beat taken every cycle needs four accesses on the single-port 256x32 (read and write of two
       power words). Only one access fits in a cycle, so 384 of the 512 accesses a frame are lost.
     - serious
     - Reference packets are taken at one beat in four cycles, with ``s_axis_tready`` low for 3 cycles after
       each reference beat.
     - ``test=fullrate``, reference powers against the model
     - passed: test=fullrate
   * - O3
     - Bin 0 packs DC in I and Nyquist in Q. One complex weight cannot cancel both when their echo gains differ.
     - minor
     - Bin 0 runs as two real taps on the real form of the CMAC.
     - ``model/check_model.py`` (no leak between DC and Nyquist in bin 0), ``test=workload`` residuals of bin 0
       against the model
     - passed: ``model/check_model.py`` ("bin 0 keeps DC and Nyquist apart", "bin 0 adapts both taps", 46 of 46
       checks, runs/reset_gate_starts.rst) and ``test=workload``, whose residuals of bin 0 match the model in the
       top's sign-off bench (runs/top_rebuild.rst)
   * - O4
     - Counted from the first input beat, capture alone takes about 1,020 cycles (512 microphone beats and 128
       reference beats at one in four), so no schedule meets 4,200 cycles.
     - minor
     - ``FIGURE frame_cycles`` runs from the last input beat to the last residual beat.
     - ``FIGURE frame_cycles`` from ``test=workload`` against 4,200
     - passed: frame_cycles 4,145 (bench_frame_cycles in runs/signoff.csv)
   * - L1
     - ``m_axis_tready`` held low for 200 cycles mid-process while bins keep launching every 32 cycles loses
       about 20 residual beats.
     - serious
     - Egress FIFO of 16 beats. The sequencer holds the next bin while the FIFO lacks room for every launched
       bin plus one.
     - ``test=stalls``, residuals against the model
     - passed: test=stalls, seeds 1 and 2
   * - L3
     - A core reset in idle or mid-process lets the sequencer close the clock gates before the reset tree reaches
       the partitions, and partition flops never see their synchronous reset.
     - serious
     - Gate enables reset to open and stay open while the reset drains. Partition reset and ``ctl_`` receive
       flops run on the ungated clock. The gate latency is counted in the 16-cycle minimum reset.
     - four-state run with a reset from idle and the gates closed, ``test=resets`` mid-traffic
     - passed: four-state run and the reset runs
   * - L4
     - After reset the SRAMs hold power-up contents, so the first frames multiply random weights and history,
       and simulation gives X.
     - serious
     - A clear pass of 256 writes follows the core reset, with ``s_axis_tready`` low until it ends.
     - ``test=resets`` from random start states (several ``+seed``) with an access in the first cycle after
       reset, on RTL and netlists, and the four-state run, whose SRAM models start unknown
     - passed: ``test=reset_traffic`` and ``test=reset_cycles``, ``+seed`` 1 and 2, pass on the RTL and, from
       three random starts and from all ones, on the top's final netlist with its partitions as RTL
       (runs/top_rebuild.rst) and on each partition's synthesised and final netlist within the top's bench
       (runs/reset_gate_starts.rst). The four-state run passes (runs/reset_gate_starts.rst).
   * - L5
     - When playback stops the history still holds loud reference while a fast-smoothed power falls, so the step
       grows many times too large and the filter diverges. A ``DELTA`` of zero with a silent reference divides
       by zero, and a 32-bit ``P + delta`` can wrap.
     - serious
     - The step normalises by 16 times both references' powers, each smoothed over 16 frames. ``delta`` has a
       floor of 0x0001_0000 in hardware, the denominator is formed at 38 bits, and weight updates saturate.
     - ``model/converge.py`` with playback stopping and restarting and with silent and full-scale references,
       ``test=workload`` with silent and full-scale references, ``test=regs`` with ``DELTA`` below its floor
     - open: the bench runs pass, the model run misses its ERLE-rise check, whose target is beyond the
       convergence rate of a 32-weight NLMS filter (runs/model_erle_rise.rst)
   * - L6
     - The first beat after idle can reach a partition before its clock gate opens.
     - minor
     - ``s_axis_tready`` is low in idle. ``s_axis_tvalid`` opens the gates and ``s_axis_tready`` rises after.
     - ``test=workload`` with idle gaps between frames
     - passed: ``test=malformed`` and ``test=realign`` wait for idle, with the gates closed, before each frame
       that does not follow an early end, and their residuals match the model in the top's sign-off bench and
       on its final netlist (runs/top_rebuild.rst). ``test=workload`` plays its frames back to back, so only
       its first frame starts from idle.
   * - L7
     - A short, long or missing packet leaves a history slot or buffer partly rewritten, which mixes two frames.
     - minor
     - The error is counted, the rest of the slot or buffer is written with zeros, and the frame runs without
       adaptation.
     - ``test=malformed``
     - passed: ``test=malformed`` in the top's sign-off bench and on its final netlist (runs/top_rebuild.rst),
       and on the shared partition's netlist in its sign-off (runs/partition_rebuild.rst)
   * - L8
     - A register write mid-frame splits one bin's base and deviation updates between the old and new values.
     - minor
     - ``CTRL``, ``MU`` and ``DELTA`` are copied into shadow registers at frame start.
     - ``test=regs`` with writes mid-frame, ``test=copy_cycle`` with writes around and in the copy cycle
     - passed: ``test=regs`` writes each frame's values while the previous frame runs (runs/top_rebuild.rst).
       ``test=copy_cycle`` writes ``MU``, ``CTRL`` and ``DELTA`` in idle after a core reset and offers the
       first beat of channel 0 at a swept offset in ``clk`` cycles from the ``reg_clk`` edge that samples the
       request. Every frame runs wholly on the old or wholly on the new value, judged by its residuals against
       the model, and the next frame on the new value. All three registers change at the same offset: a write
       one cycle after the copy or in the copy cycle leaves the frame on the old value, one cycle earlier it
       takes the new one (``signoff run signoff/aec_top.toml --only bench``, 12 of 12 runs). The crossing's
       latency is not specified to a cycle, so the copy cycle is identified by that outcome, and a design that
       copied a same-cycle write of all three registers alike would also pass. A register read past its shadow
       or a skew between the registers fails the run, as two faults planted in scratch copies of the RTL showed.
   * - L9
     - A core reset during a register access can cut the core-side acknowledge to a pulse shorter than one
       ``reg_clk`` period.
     - minor
     - The interface specification defines the outcome of each reset alone during an access, with exactly one
       ``csr_ack``.
     - ``test=resets`` with each reset in each cycle of the handshake
     - passed: ``test=reset_cycles``, ``+seed`` 1 and 2, which counts the acknowledges of every access, on the
       RTL and on the top's final netlist (runs/top_rebuild.rst), and on each partition's netlists
       (runs/reset_gate_starts.rst)
   * - L10
     - The flow maps flops to ``DFFHQx4``, which has Q. Swapping it for the scan flop, which has only QN,
       inverts the register.
     - minor
     - ``DFFHQx4`` is in DONT_USE_CELLS, and the scan swap script fails on any flop other than ``DFFHQN*``.
     - sign-off equivalence of the netlist against the RTL, scan shift simulation through every chain
     - passed: sign-off's equivalence proves the next state of every register of each final netlist equal to
       its synthesised netlist (3,970 in the lane, 5,247 in the shared partition, 3,730 at the top, with
       ``scan_en`` and ``test_mode`` at 0), and all 16 chains shift through the final netlists in 4,066 cycles
       (runs/partition_rebuild.rst, runs/top_rebuild.rst). No ``DFFHQx4`` is left in the final netlists.
   * - B1
     - The scalings ``mu * E`` and the error powers need 6 more products a lane bin and 2 more a shared bin,
       which makes 38 cycles a bin and 4,864 a frame.
     - serious
     - Each lane and the shared partition have a small multiplier for them. The frame budget is part of the rule
       that sets ``LANE_CMACS``.
     - ``FIGURE frame_cycles`` from ``test=workload`` against 4,200
     - passed: frame_cycles 4,145 (bench_frame_cycles in runs/signoff.csv)
   * - B2
     - Top registers hung near the root or at trunk ends get the clock 290 to 410 ps before the partitions'
       registers. That breaks the 100 ps skew and costs thousands of hold buffers at FF.
     - serious
     - Latency is budgeted at the registers, 280 ps within 15 ps at SS in both partition kinds, and the top's
       register groups get leaf trees with the same total latency.
     - own flat insertion and skew script (``make check-clock-insertion``), after the first clock tree, run on
       the final views of the signed-off levels (runs/top_balance.rst)
     - passed: skew 95.2 ps against 100 ps over every flop and SRAM clock pin, from a lane SRAM (473.8 ps) to
       the core inputs' capture registers (569.0 ps); insertion 569.0 ps against 595 ps (runs/top_balance.rst,
       Own checks on this build). On the keep step's build the top's leaves averaged 479.0 to 514.8 ps at SS,
       ahead of the partitions' registers, and the skew read 108.1 ps (runs/top_route_4.rst); the balance and
       mend ECO steps bring the leaves to the partitions' mean of 528 ps. The H-tree tap spread is 9.0 ps
       against 20 ps.
   * - B3
     - The fakerams need 50 ps of hold on about 4,200 inputs. Buffering them takes about 21,000 hold buffers,
       over 10% of cell area (16% in the shared partition).
     - serious
     - SRAM clock pins run up to 40 ps ahead of their registers, within the skew limit, and are hung on their
       register tree after clock-tree synthesis.
     - own hold-buffer area script (``make check-hold-buffers``), after the first clock tree, run on the final
       databases of the signed-off levels (runs/top_balance.rst)
     - passed for the partitions: every hold buffer, the ECO steps' mend cells included, is 2.21% of the cell
       area in the lane and 1.12% in the shared partition, against 10% (runs/hold_buffer_count.rst). Open for
       the top: not counted on its final database (signoff/pending, ``aec_top-hold-buffers``, which gives the
       last count and the estimate). The lane's SRAM clock pins run 24.2 to 40.8 ps ahead of its registers
       (runs/partition_rebuild.rst).
   * - B4
     - At 0.145 um² a cell the first outlines were 58% and 54% full against the starting 54% and 52%, and the
       die had no slack.
     - serious
     - Die about 424 x 282 um, lanes about 122 x 133 um, shared partition about 152 x 254 um, derived again from
       the first synthesis.
     - CI floorplan check of utilisation in each partition
     - passed: aec_shared at 52.9% against 52% in a clean CI run
   * - B5
     - Insertion read from derated timing leaves 50 to 70 ps of margin, not the 75 ps first claimed.
     - minor
     - Budgets are stated after the derate (525 ps against 595 ps).
     - own flat insertion and skew script (``make check-clock-insertion``), after the first clock tree, run on
       the final views of the signed-off levels (runs/top_balance.rst)
     - passed: insertion 569.0 ps with the 5% late derate against 595 ps, a margin of 26.0 ps, at a capture
       register of ``u_ingress`` (runs/top_balance.rst, Own checks on this build). It is 44.0 ps over the 525 ps
       budget: the tap trim delays every tap to within 16 ps of the latest, and the core inputs' capture
       registers are clocked about 24 ps after the leaf trees' mean to meet their port budgets.
   * - B6
     - The 256x32 is 42 um tall and does not fit upright in the 24 um strip.
     - minor
     - Withdrawn by B9: the SRAM is not turned. It stands upright (MY) at the foot of the west channel with its
       pins facing east into the strip.
     - ``make pin-access-aec_top`` and the floorplan check's orientation item on the placed top
     - passed: every one of the 75 connected pins has an access point (runs/top_placement.rst)
   * - B8
     - With ``scan_en`` held at 1, OpenSTA propagates no clock edge through the clock gates, so the flow leaves
       shift paths untimed and unrepaired.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and only the sign-off modes set them.
     - sign-off timing in the shift mode at SS and FF
     - passed: every level passes sign-off's slack group in both modes at SS and FF (runs/signoff.csv): hold
       +8.6 ps in the lane, +3.7 ps in the shared partition and +10.9 ps at the top (runs/shared_closure.rst,
       runs/top_balance.rst); the own flat check's shift-mode hold is +31.9 ps at SS and +10.9 ps at FF. In the
       shared partition and at the top the shift mode leaves no register clock pin without a clock and no
       endpoint unconstrained.
   * - L11
     - Nothing marked a frame's start. A core reset during one channel's packet, or a lost packet, shifted
       every later frame by a few channels. All packets still had the right length and distinct channels, so
       no error was flagged and the filter adapted on microphones from two frames.
     - serious
     - Channel 0 starts every frame. In idle the ingress drops packets on other channels, and a channel 0 that
       arrives after a frame's first packet ends that frame early, without adaptation, and starts the next.
       Both are counted in ``ERRORS.SYNC``.
     - ``test=realign`` (core reset during a microphone packet, a lost packet), against the model
     - passed: test=realign, which fails on the RTL before the fix
   * - L12
     - With the step at 1, a bin that is loud for one frame a second diverges. The 16-frame normaliser has
       decayed while a partition still holds the burst's full power, so that partition's loop gain reaches
       2.63 and its weight error grows by 1.63 times a burst.
     - serious
     - ``MU`` values above 0x8000 act as 0x8000, which keeps the worst gain near 1.3.
     - ``model/converge.py`` isolated bursts every 125 frames at ``MU`` = 0xFFFF; ``test=regs`` with ``MU``
       above 0x8000 against the model
     - passed: the burst run stays stable with the limit and grows about 2.6 dB a burst without it (runs/model_convergence.rst); test=regs
   * - L13
     - The core side of the register crossing was cleared by the core reset alone. After a short core reset
       it could still see the old request and serve it again, so an acknowledged write was carried out a
       second time on the reset register file. The review also feared that the repeated completion could
       answer the next access.
     - serious
     - The core side keeps its handshake state through a core reset while it sees a request and clears only
       once it sees none. With both resets, ``rst_n`` outlasts ``reg_rst_n`` by 4 cycles of each clock.
     - ``test=reset_cycles`` back-to-back accesses with a minimum core reset starting in each cycle of a
       transfer; the four-state run
     - passed: test=reset_cycles, which on the crossing before the fix sees an acknowledged write carried out
       again after the reset (planted as the sign-off fault ``csr_reset_repeat``). A stale completion answering
       the next access is ruled out by the minimum of ``reg_rst_n``, 8 ``reg_clk`` cycles and 6 ``clk`` cycles
       with both clocks running (interface specification, Resets), which lets an access already in the
       crossing complete inside the reset.
   * - B9
     - The 256x32 was planned at R90. Its abstract passes DRC and LVS turned, but a real memory in a FinFET
       process must keep the die's gate direction, so the fault would appear only when it is replaced.
     - serious
     - SRAMs are placed at R0, R180, MX or MY only, and the floorplan check fails any other orientation. The
       256x32 stands upright in the west channel.
     - floorplan check, orientation item, and its case ``floorplan_sram_turned``
     - passed on the placed top (runs/top_placement.rst)
   * - B10
     - At the top the partitions are abstracts with no power, so the top's IR run would load its mesh with the
       top's own cells and 0.4 mW, leaving out 44 mW of SRAMs and about 98,000 cells. Each level could pass
       while the sum exceeds 3%.
     - serious
     - The top's IR run loads each partition's M5 supply pins with that partition's total workload power and
       fails if a partition has no load.
     - top IR run (``make ir-aec_top``), after routing, with its bad input ``ir_unloaded_partition``
     - failed: with every partition loaded (39.95 mW a lane, 77.79 mW in the shared partition) the top's IR
       run on the signed-off top reads 30.20 mV on VDD and 32.90 mV on VSS against 14.0 mV, at the east
       mouth's rows whose via stacks the keep step removed (15.90 and 21.00 mV on its input); the stacked drop
       is 3.78 to 5.09 mV at every partition copy and 30.18 and 32.91 mV at the top's own rows, against
       21.0 mV (runs/top_balance.rst). A candidate grid reads 12.10 and 13.30 mV on the keep step's build
       (runs/top_pdn_mouth.rst) and needs the top built again from its floorplan. Sign-off's ir run with the
       workload reads 0.90% and 1.02%. The bad input
       (``make test-ir-check``) ran on the signed-off top and failed on its load, as it must.
