===================
Surviving mutants
===================

``signoff run signoff/aec_top.toml --only lock,design,bench,mutants`` (``build/signoff/h7_mut1``, bench of
11 runs) kills 29 of 30 mutants, two of them proved equivalent by the tool, and 17 of 20 in control logic. Four
mutants survive: 19, 99, 101 and 106. We looked for a port-visible difference for each one, with monitors
inside the design in a scratch copy of the bench over all 11 runs, and found none. None of the four can change
a top port under the specification, so no test was added for them. The tool could not prove them equivalent,
because 99 and 106 differ at a partition port and 19 and 101 need a sequential argument longer than its proof
bound.

.. list-table::
   :header-rows: 1

   * - mutant
     - line
     - why no port can see it
   * - 19
     - ``aec_lane``, the held-base branch of the error stage
     - The branch acts only when the base estimate reaches the lane before loop cycle 21. With ``LANE_CMACS``
       = 1 the shared estimate pairs run back to back from one launch, so the base arrives in exactly loop
       cycle 21. The monitor saw no held base in 384 to 2,560 error cycles a lane in every run. The branch
       serves ``LANE_CMACS`` = 2 only, a package constant that the bench cannot change.
   * - 99
     - ``aec_sequencer``, ``shared_ctl_bin`` loaded every cycle
     - The shared partition reads its bin only in the cycle after a launch, when both versions hold the
       launched bin. Its other reads are in assertion messages, which the mutant flow removes.
   * - 101
     - ``phantoms`` bit 1 inverted every cycle out of reset
     - The register is read only 32 gated-clock cycles after the start that loaded it. The inverted bit has
       toggled 31 more times by then and is back at its true value, and its decrement is taken from that value.
       Stalled launches (55 and 51 in the stalls runs) do not change this, and a reset clears both.
   * - 106
     - step broadcast also in the second cycle of pair 2
     - That slot carries no broadcast (``bc_load`` was 0 there in every bin probed), and the step is loaded
       only at the next bin's estimate start, at least 32 cycles later. The lanes reload the same value.

These arguments rest on the monitored runs and on reading the lines, not on a proof.

Partitions
==========

The partitions are tested where they stand, as ``dut.u_lane0`` and ``dut.u_shared`` in the top's bench, and
a lane mutant is placed in all four lanes. With the workload run alone the lane caught 23 of 30 mutants
(``build/signoff/hA_lane0``) and the shared partition 25 of 30 (``build/signoff/hA_shared0``), both under
the 26 that sign-off needs. Each partition now takes the top's runs that catch its survivors, and both take a
new run, ``test=rounding``.

.. list-table::
   :header-rows: 1

   * - partition
     - runs
     - all, of 30
     - control, of 20
     - run
   * - ``aec_lane``
     - ``workload``, ``stalls +seed=1``, ``regs``, ``rounding``
     - 27
     - 16
     - ``build/signoff/hA_lane1``
   * - ``aec_shared``
     - ``workload``, ``malformed``, ``rounding``
     - 27
     - 17
     - ``build/signoff/hA_shared1``

The shared partition's bench did not build from ``signoff/aec_shared.toml``, because the lanes in the top's
bench need a model of ``fakeram7_128x64`` and that configuration had no ``[[macro]]`` entry for it. Both shared
runs used a copy of the configuration with the lane's entry added, and the configuration now has it.

Caught by the added runs
------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - line
     - what shows it
     - run
   * - lane 1
     - carry out of the middle piece of the frame sum loaded only in reset and in the power update
     - a frame sum of ``2**34`` or more loses bits 38:34 (``EPOW0`` of frame 0 reads 0x00857A23, expected
       0x05857A23)
     - ``regs``
   * - lane 2
     - ``phantoms`` bit 0 stuck at 1
     - a phantom bin starts whenever the next bin is late, which only output stalls cause, and the residuals
       of frame 1 go wrong from bin 2
     - ``stalls +seed=1``
   * - lane 18, shared 26
     - one carry lost in the first compressor row of the ``a_im * b_im`` product (32 less)
     - an estimate that sits just above ``2**22``
     - ``rounding``
   * - lane 24
     - bit 6 of accumulator 1 forced high
     - a microphone 1 estimate that sits just below ``2**22``
     - ``rounding``
   * - shared 16
     - ``b_entry`` loaded in both cycles of a pair instead of the first
     - wrong residuals from frame 12 of the malformed case
     - ``malformed``

These mutants change no more than a few units of a 56-bit sum, which shows in a residual only when the sum
lies within those units of a step of the floor at bit 22 and the error then lies on a step of its own
``>>> 8``. By the sizes of the changes, random spectra hit that well under once in ``10**6`` estimates, so
the rounding vectors set the weights exactly instead. Frame 0 adapts the deviation filters in bin 0 from one
unit of DC error on every odd microphone and two of Nyquist error on every even one, at ``MU`` = 0x100 and the
``DELTA`` floor, and frame 1 brings the DC sums to 14 below ``2**22`` and the Nyquist sums to 16 above it. Frames 2 and 3 do the same for
the base filter in bin 2, with an imaginary error and then imaginary references, which bring the real base
sum to 4 below ``2**22`` through the ``a_im * b_im`` product of shared CMAC 0. ``model/check_model.py``
checks that the vectors keep these sums, and two model faults in ``tests/cases/model_faults`` move them off
the step and must fail it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - line
     - why no port shows it
   * - lane 8
     - ``scale_mantissa``, ``scale_shift`` and ``scale_slot`` loaded in every cycle, not only in error cycle 22
     - They are read up to error cycle 29 and, for the slot, until the scaled errors land about six cycles
       later. ``mu_mantissa`` and ``mu_shift`` change only with the next bin's step, in its loop cycle 9, and
       ``error_slot`` in its loop cycle 16. Bins start at least 32 cycles apart, so every copy equals the
       value of cycle 22.
   * - lane 10
     - ``base_seen`` given the inverse of its next value, so it toggles in every cycle without a base
     - After each error cycle it is 1 in the odd cycles that follow. The shared partition starts each
       estimate on an even cycle of its pair phase, and the lanes' gated clock runs the same cycles, so
       consecutive error cycles are an even number of cycles apart and ``base_seen`` is 0 in every one, as it
       should be. We counted the gaps between error cycles of lane 0 in the workload, both stalls runs and
       the regs run. All 3,324 were even, 32 or 102 to 3,370 cycles where a stall or a frame end came between.
   * - lane 26
     - reset of ``product_valid`` in ``aec_lane_scale`` lost
     - It copies ``middle_valid``, which is reset, so it is 0 from the second cycle of the reset. Every core
       reset lasts at least 6 cycles, and the lane's clock gate is held open in reset.
   * - shared 1
     - bit 3 of the even word written to base weight SRAM 7 inverted
     - Not equivalent. The I part of every partition 14 weight moves by 8 of ``2**30`` at each update, which
       changes an estimate by ``8 * X / 2**22`` units of ``E``. It can show only when partition 14 holds a
       reference, from frame 14 on, and then only in the few residuals that lie on a step. Only malformed has
       frames that late, six of them, and it did not show. No run reaches it yet.
   * - shared 8
     - reset value of ``weight_ce[4]`` inverted
     - An idle read of base weight SRAM 4 in reset loads ``weight_word[4]`` once after it. Every pair reads its
       own weights in stage A before stage B uses ``weight_word``, so the stale word is never an operand.
   * - shared 32
     - history SRAM 1 enabled in every stage-A cycle of a pair
     - Each operation takes its reference from the read of its own stage-A cycle, so an extra read of SRAM 1
       loads ``hist_word[1]`` only where no operation uses it. Capture, which reuses ``hist_word``, never
       overlaps process.

The control bar (14 of 20) is met with the control survivors left, and these were only read. In the lane they are a lost CMAC
``part_valid`` reset (95) that two cycles of reset clear, a microphone buffer enabled in every cycle (98),
whose extra reads nothing takes, a front counter that resets to 4 (99) and runs out long before the clear pass
ends, and scaled-error writes for the squares (102), which the scaled errors overwrite before the update reads
them. In the shared partition they are the same CMAC reset (98), a pending bin loaded in every cycle (90)
while the sequencer holds ``ctl_bin`` from one launch to the next, and a lost ``weight_ce`` reset (106).

These arguments rest on reading the lines and, for lane 10, on the counted gaps, not on a proof.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - RTL bench (s)
     - lane, synthesised netlist (s)
     - lane, final netlist (s)
     - shared, synthesised netlist (s)
   * - ``workload``
     - 0.8
     - 4.5 to 7.0
     - 15.0 to 18.3
     - 2.1 to 4.3
   * - ``stalls +seed=1``
     - 0.7
     - 2.6 to 4.7
     - 11.0 to 12.4
     - \-
   * - ``regs``
     - 1.1
     - 5.8 to 8.2
     - 22.5 to 24.2
     - \-
   * - ``rounding``
     - 0.5
     - 2.0 to 4.3
     - 7.0 to 8.2
     - 0.9 to 1.1
   * - ``malformed``
     - 2.6
     - 10.9 to 13.8
     - 36.7 to 41.2
     - 5.8 to 9.4

The RTL times are from ``build/signoff/hA_lane1``, and ``malformed`` from ``build/signoff/hA_shared1``. The
gate times are the four starts of each run, from ``build/signoff/hA_lane_gs`` and
``build/signoff/hA_shared_gs``. The lane's gate runs take four gate-level lanes, which is why they are slower
than the shared ones. Every gate run passed. The lane's final netlist was the one left by its previous layout,
because the lane was being rebuilt, and the shared partition has no final netlist yet, so its gatesim check
stopped there. ``malformed`` was timed on the lane before it was left out of the lane's runs.
