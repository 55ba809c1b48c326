=====================================
pennyroyal-aec design specification
=====================================

pennyroyal-aec is the stereo acoustic echo canceller of the smart-speaker SoC. Each 8 ms frame it takes the
spectra of two loudspeaker references and eight microphones from the FFT engine, removes the echo of both
references from every microphone with a partitioned-block frequency-domain NLMS filter, and streams the eight
residual spectra to the beamformer. The block runs at 1.125 GHz (889 ps) in ASAP7 and is built as a top level
with five hardened partitions: one shared partition and four copies of one mic-pair lane.

This note is the plan that the RTL, the reference model and the testbench are built from. What is seen at the
top ports and registers is given in the interface specification (pennyroyal-aec interface specification).

Filter
======

Echo at microphone ``m`` in bin ``b`` of frame ``f`` is modelled as the sum of a base estimate, shared by all
microphones, and a deviation estimate of that microphone alone:

* base: ``Yb = sum over r in {0,1}, p in 0..15 of Wb[r][p] * X[r][f-p]``, 16 partitions (128 ms) per reference;
* deviation: ``Yd[m] = sum over r in {0,1}, p in 0..3 of Wd[m][r][p] * X[r][f-p]``, 4 partitions per reference;
* error: ``E[m] = D[m] - Yd[m] - Yb``.

Every bin is processed on its own. The update is the unconstrained frequency-domain NLMS update, so no bin
reads another bin's data:

* base: ``Wb[r][p] += mu * conj(X[r][f-p]) * Eavg``, with ``Eavg`` the mean of the eight errors;
* deviation: ``Wd[m][r][p] += mu * conj(X[r][f-p]) * E[m]``.

The step size ``mu`` of a bin normalises by the energy that the base filter spans. That energy is taken as the
partition count times the sum of both references' powers, each smoothed over a 16-frame window to match the 16
partitions. A smoothed power follows a loudspeaker that stops more slowly than the history empties, so the step
falls when playback stops and rises no faster than the history fills when it restarts. The model shows the
filter stable through both.

Bin 0 carries DC in I and Nyquist in Q. It is processed as two real taps: every product of bin 0 multiplies I by
I and Q by Q, with no cross terms, so neither leaks into the other. Bin 0 uses the same step size as the other
bins, normalised by the sum of its DC and Nyquist powers. That is at least the power of either tap, so both real
taps stay stable, and the weaker one adapts more slowly.

Number formats
==============

All values are two's complement unless called unsigned. A complex value is stored with I in the low half and Q
in the high half of its word.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - spectrum sample ``X``, ``D``
     - 16-bit I and Q, integer
     - as delivered by the FFT engine
   * - weight ``Wb``, ``Wd``
     - 32-bit I and Q, 30 fractional bits
     - 1.0 is ``2**30``; range [-2, 2)
   * - estimate ``Yb``, ``Yd``
     - 32-bit I and Q, 8 fractional bits
     - scale of ``D`` times 256
   * - error ``E``, ``Eavg``
     - 32-bit I and Q, 8 fractional bits
     -
   * - residual ``R``
     - 16-bit I and Q, integer
     - sent on ``m_axis``
   * - reference power ``P``
     - 32-bit unsigned
     - at most ``2**31``
   * - step size
     - 16-bit unsigned mantissa ``mu_m`` and 5-bit shift ``mu_s``
     - ``mu = mu_m * 2**-(mu_s + 11)`` in the units below
   * - error power ``EP``
     - 32-bit unsigned
     - mean residual power per bin, smoothed over frames

Arithmetic
==========

The RTL and the model compute exactly the same integers. Sums are formed wide enough that they never wrap, so
the order of accumulation is free. ``>>>`` is an arithmetic shift right (rounding toward minus infinity), and
``sat32`` and ``sat16`` clamp to the signed range of that width.

Complex products
----------------

The complex multiply-accumulate unit multiplies a 32-bit complex operand ``A`` by a 16-bit complex operand ``B``.
It has three forms:

.. list-table::
   :header-rows: 1

   * - form
     - real part
     - imaginary part
     - used for
   * - normal
     - ``Ar*Br - Ai*Bi``
     - ``Ar*Bi + Ai*Br``
     - estimates, bins 1 to 127
   * - conjugate
     - ``Ar*Br + Ai*Bi``
     - ``Ai*Br - Ar*Bi``
     - updates (``A`` = scaled error, ``B`` = ``X``), bins 1 to 127
   * - real
     - ``Ar*Br``
     - ``Ai*Bi``
     - estimates and updates of bin 0

Each part of a product is exact in 49 bits.

Estimates and errors
--------------------

* ``Yb = sat32(accb >>> 22)``, with ``accb`` the exact sum of the 32 base products ``Wb * X``.
* ``Yd[m] = sat32(accd >>> 22)``, with ``accd`` the exact sum of the 8 deviation products of microphone ``m``.
* ``E[m] = sat32((D[m] << 8) - Yd[m] - Yb)``, formed exactly and clamped once.
* ``R[m] = sat16(E[m] >>> 8)``.
* ``Eavg = (E[0] + ... + E[7]) >>> 3``, which always fits 32 bits.

Each of these is applied to I and Q separately.

Step size
---------

The step-size unit forms one step size per bin from the smoothed powers ``P0`` and ``P1`` of that bin, the
register ``MU`` (16-bit unsigned, ``MU / 65536`` is the normalised step) and the register ``DELTA``:

* ``delta = max(DELTA, 0x0001_0000)``. The floor is in hardware, so no register write can lower it.
* ``denom = 16 * (P0 + P1) + delta``, formed at 38 bits. It cannot wrap at that width, and is at least ``2**16``.
* ``n`` is the bit length of ``denom`` (17 to 37, since each ``P`` is at most ``2**31`` and ``DELTA`` below
  ``2**32``) and ``k = n - 16``.
* ``d = denom >> k``, so ``2**15 <= d < 2**16``.
* ``q = floor((2**31 - 1) / d)``, so ``32768 <= q <= 65535``.
* ``mu_m = (min(MU, 0x8000) * q) >> 16`` and ``mu_s = k - 1``, at most 20.

The truncation of ``denom`` to 16 bits overstates the step by at most one part in ``2**15``.

The step is limited to 0.5 in hardware. The normaliser is smoothed over 16 frames while each partition holds
the full power of its frame, so after a short burst the loop gain of the partition that holds it rises up to
``(16/15)**15 = 2.63`` times the step. With a step of 1 an isolated one-frame sound every second multiplies
that partition's weight error by -1.63 each time, and the filter diverges. At 0.5 the worst gain stays near 1.3.
The model's stability run includes such bursts.

Updates
-------

With adaptation enabled for the frame:

* the scaled error is ``G = sat32((E * mu_m) >>> mu_s)`` for I and Q, with ``E`` the microphone's error in a lane
  and ``Eavg`` in the shared partition;
* the weight change is ``dW = (product of G and X) >>> 10``, using the conjugate form (real form in bin 0);
* the new weight is ``W' = sat32(W + dW)`` for I and Q. Updates saturate and never wrap.

With adaptation disabled the weights are not written. The resulting step is
``dW = 2**30 * (MU/65536) * conj(X) * (E/256) / denom`` to within the truncations above.

Reference power
---------------

Every reference beat that capture writes to the history updates the power of its two bins, and a dropped beat
changes no state. The update is ``pw = I*I + Q*Q`` (unsigned, at most ``2**31``) and ``P' = P + ((pw - P) >>> 4)``, with the difference formed as a signed 33-bit value. ``P`` stays within
``[0, 2**31]``. Bin 0 uses the same formula.

Error power
-----------

Each lane accumulates ``S[m] = sum over the frame's 128 bins of (R_I*R_I + R_Q*R_Q)`` per microphone (at most
``2**38``). After bin 127 of the frame it updates ``EP' = EP + (((S >> 7) - EP) >>> 3)``, with the difference
formed as a signed 33-bit value, and clears ``S``. ``EP`` is read through the registers and resets to 0.

Frame phases
============

A frame runs through three phases.

* Capture. The ten channels arrive as ten packets, channel 0 first and the rest in any order. Reference spectra go to the history slot of
  this frame in the shared partition, microphone spectra to the owning lane's buffer, and every reference beat
  written to the history updates the reference power. Reference packets are taken at one beat in four cycles because each power
  update reads and writes two words on the single-port 256x32 SRAM.
* Process. The sequencer launches bins 0 to 127 in order, one every 32 cycles (16 with ``LANE_CMACS`` = 2).
  Each bin runs the base-update loop below.
* Idle. Once the last bin's updates are written the partitions' clocks are gated. ``s_axis_tready`` is low. The
  first ``s_axis_tvalid`` of a channel 0 packet opens the gates and starts the next frame. ``s_axis_tready`` rises once the gates are
  open, so no beat can reach a gated flop.

Capture ends with the last beat of the tenth packet. Packets with errors count toward the ten. A packet on
channel 0 after the frame's first packet ends capture early and is left waiting to start the next frame, and in
idle every packet on another channel is dropped, so frames realign at the first channel 0 after a reset or a
lost packet. After capture the
ingress writes zeros into the rest of every slot or buffer that a short packet left unfinished and into those of
every channel that did not arrive, and the frame then runs without adaptation. Residuals and error powers are
produced as usual.

Frame index
-----------

The sequencer keeps a 4-bit frame index ``f``, which is 0 after the clear pass and steps at the end of each
process phase. Capture writes history slot ``f``. Partition ``p`` of frame ``f`` reads slot ``(f - p) mod 16``.

Clear pass
----------

After the core reset every SRAM that holds state is written with zeros at every address in a pass of 256
cycles: history, base and deviation weights, microphone buffers and reference powers. The start value of the
reference power is therefore 0. ``s_axis_tready`` stays low until the pass has ended.

Schedule
========

Base-update loop
----------------

The base-update loop runs from the shared partition launching a bin's first reference value to it registering
that bin's averaged error. It must not exceed 29 cycles, because the shared partition can hold only two bins
awaiting update. With one CMAC a lane we plan this schedule, in cycles from the launch:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - shared partition launches reference value 0 of bin b on all four broadcast ports
   * - 1 to 8
     - lanes register the 8 reference values (both references, partitions 0 to 3)
   * - 2 to 17
     - lane CMAC, 8 values times 2 microphones, interleaved
   * - 8
     - shared partition sends the step size of bin b
   * - 9 to 20
     - shared partition sends the base estimate of bin b once its CMACs finish
   * - 21
     - last deviation product accumulated (4-stage CMAC)
   * - 22
     - lane registers both errors at its ``err_`` port
   * - 23
     - top registers the eight errors
   * - 24 to 25
     - averaging tree, two adder levels a cycle
   * - 26
     - shared partition registers the averaged error

The three spare cycles can absorb one top-level repeater stage. The shared CMACs are fully booked (32 estimate
and 32 update products a bin on two units). With the base estimate sent at cycle 0, the estimate of bin b+1
would end exactly at its own launch, so the estimate is sent late and the lanes subtract it last. Both the loop
bound and the bin period are checked by assertions in the RTL on every bin.

Product schedule
----------------

Each CMAC spends exactly one product a cycle. The scalings ``mu * E`` and the error powers use a small
multiplier of their own, so they take no CMAC slot.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate products a bin
     - update products a bin
     - CMACs
   * - shared partition
     - 32 (2 references x 16 partitions)
     - 32
     - ``2 * LANE_CMACS``
   * - lane
     - 16 (2 microphones x 2 references x 4 partitions)
     - 16
     - ``LANE_CMACS``

With ``LANE_CMACS`` = 1 the estimate of bin b and the update of bin b-1 share each 32-cycle period. With
``LANE_CMACS`` = 2 each lane CMAC serves one microphone and each shared CMAC one reference and half the
partitions, and the period is 16 cycles. The next bin's reference values then occupy the broadcast ports from loop cycle 16, so the base estimate
must be sent by loop cycle 15 instead of 20.

Frame time
----------

``FIGURE frame_cycles`` counts from the acceptance of a frame's last input beat to the acceptance of its last
residual beat with ``m_axis_tready`` high. It is about 25 cycles of start (step size of bin 0), 128 bins of 32
cycles, and about 35 cycles of drain, near 4,160 against the limit of 4,200. With ``LANE_CMACS`` = 2 it is near
2,110 cycles, against the same limit. The limit holds for a frame of ten whole packets. Zero fill, which runs
after capture, adds 4 cycles for each missing reference beat (the reference power SRAM's rate) and 1 for each
missing microphone beat, about 1,050 cycles at worst. A frame that an early channel 0 ends counts from the
cycle in which that channel 0 is offered.

Backpressure
------------

The egress FIFO holds 16 beats. A bin adds four beats (half of a bin pair's eight). The sequencer launches the
next bin only while the FIFO has room for every bin already launched and not yet written to it, plus one, so
``m_axis_tready`` low only widens the gap between bins and no residual is lost.

Units and memories
==================

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - contents
   * - ``aec_top``
     - ``aec_ingress``
     - packet checks, capture writes, zero fill
   * -
     - ``aec_stepsize``
     - reference power (256x32), step size
   * -
     - ``aec_errsum``
     - averaging tree of the eight errors
   * -
     - ``aec_egress``
     - residual packing, 16-beat FIFO, ``m_axis``
   * -
     - ``aec_sequencer``
     - phases, bin schedule, clock-gate enables, shadow registers, reset tree
   * -
     - ``aec_csr``
     - register port, its crossing, register file
   * - ``aec_shared``
     - ``aec_cmac`` x ``2 * LANE_CMACS``
     - history (four 256x128), base weights (eight 256x128), broadcast
   * - ``aec_lane``
     - ``aec_cmac`` x ``LANE_CMACS``
     - microphone buffer (one 128x64), deviation weights (four 256x128)

Wrappers: ``aec_sram_256x128`` (``fakeram_256x128``), ``aec_sram_128x64`` (``fakeram7_128x64``),
``aec_sram_256x32`` (``fakeram7_256x32``), ``aec_clock_gate`` (``ICGx1_ASAP7_75t_R``) and ``aec_sync`` (two-flop
synchroniser). The fakerams have no write mask, so every word is written whole, and their read data is valid
only in the cycle after the read. ``LANE_CMACS`` is a constant of the package ``aec_pkg``, because partitions are
instantiated without parameter overrides.

Memory maps
-----------

Addresses are written as bit fields, most significant first.

.. list-table::
   :header-rows: 1

   * - memory
     - address
     - word
   * - history SRAM ``k`` (0 to 3), shared
     - ``{bin[6:0], ref}``
     - bits ``32j+31:32j`` hold slot ``4k+j`` (``j`` = 0 to 3), ``{Q, I}``
   * - base weight SRAM ``j`` (0 to 7), shared
     - ``{bin[6:0], ref}``
     - bits 63:0 partition ``2j``, bits 127:64 partition ``2j+1``, each ``{Q, I}``
   * - deviation weight SRAM ``p`` (0 to 3), lane
     - ``{bin[6:0], mic}``
     - bits 63:0 reference 0, bits 127:64 reference 1, partition ``p``, ``{Q, I}``
   * - microphone buffer, lane
     - ``{mic, beat[5:0]}``
     - the input beat: bits 31:0 bin ``2*beat``, bits 63:32 bin ``2*beat+1``
   * - reference power, top
     - ``{bin[6:0], ref}``
     - ``P``, unsigned

``mic`` is the microphone's index within its lane (0 for microphone ``2n``, 1 for ``2n+1``). A reference beat is
written into a history word by read-modify-write, two bins in four cycles, which the one-in-four rate allows.

Partition interfaces
====================

Every partition port is driven by a flop or drives one, through at most a buffer, so the top adds only wire and
repeaters. The control group reaches every partition with the same latency.

Control group (both partitions)
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``ctl_clk_en``
     - 1
     - partition clock-gate enable; 1 while reset drains, during clear, capture and process
   * - ``ctl_clear``
     - 1
     - high for exactly 256 cycles; on the n-th cycle the partition writes zero at address n of every SRAM
       (the microphone buffer at addresses below 128 only)
   * - ``ctl_frame``
     - 4
     - frame index ``f``, stable through capture and process
   * - ``ctl_bin_start``
     - 1
     - one-cycle pulse that starts bin ``ctl_bin``
   * - ``ctl_bin``
     - 7
     - bin index, valid with ``ctl_bin_start``
   * - ``ctl_adapt``
     - 1
     - adaptation enable for this frame (base in the shared partition, deviation in a lane), stable through
       process

The control receive flops and the reset receive flop sit on the partition's ungated clock. The clock-gate enable
is registered there and resets to open, so a reset reaches every flop even from idle.

Shared partition (``aec_shared``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous active-low reset from the top's reset tree
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls; ``scan_en`` is the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains (``scan_out`` tied low in the RTL)
   * - ``ctl_*``
     - in
     -
     - control group
   * - ``refin_valid``
     - in
     - 1
     - a reference beat; at most one in any four consecutive cycles
   * - ``refin_ref``
     - in
     - 1
     - reference index
   * - ``refin_beat``
     - in
     - 6
     - beat index, bins ``2*beat`` and ``2*beat+1``
   * - ``refin_data``
     - in
     - 64
     - the beat, written to slot ``ctl_frame``
   * - ``step_valid``
     - in
     - 1
     - one pulse a bin, in bin order, no later than the cycle of that bin's ``ctl_bin_start`` and after the
       previous bin's
   * - ``step_data``
     - in
     - 21
     - ``{mu_s[4:0], mu_m[15:0]}``
   * - ``avg_valid``
     - in
     - 1
     - one pulse a bin, in bin order
   * - ``avg_data``
     - in
     - 64
     - ``Eavg``, ``{Q, I}``
   * - ``bc0_valid`` to ``bc3_valid``
     - out
     - 1
     - broadcast beat to lane 0 to 3 (equal copies, one register set each)
   * - ``bc0_kind`` to ``bc3_kind``
     - out
     - 2
     - 0 reference value, 1 base estimate, 2 step size
   * - ``bc0_data`` to ``bc3_data``
     - out
     - 64
     - reference value ``{32'b0, Q, I}``, base estimate ``{Q, I}``, or step ``{43'b0, mu_s, mu_m}``

For each bin the broadcast carries, in this order: 8 reference values on consecutive cycles (reference 0
partitions 0 to 3, then reference 1 partitions 0 to 3), the step size on the next cycle, then the base estimate
no later than loop cycle 20.

Lane (``aec_lane``)
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - as in the shared partition
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains
   * - ``ctl_*``
     - in
     -
     - control group
   * - ``micin_valid``
     - in
     - 1
     - a microphone beat, any rate
   * - ``micin_mic``
     - in
     - 1
     - microphone within the lane
   * - ``micin_beat``
     - in
     - 6
     - beat index
   * - ``micin_data``
     - in
     - 64
     - the beat
   * - ``bc_valid``, ``bc_kind``, ``bc_data``
     - in
     - 1, 2, 64
     - broadcast from the shared partition
   * - ``err_valid``
     - out
     - 1
     - one pulse a bin, in bin order
   * - ``err_data``
     - out
     - 128
     - ``{E1, E0}``, each ``{Q, I}``; ``E0`` is microphone ``2n``
   * - ``epow_data0``, ``epow_data1``
     - out
     - 32
     - ``EP`` of microphones ``2n`` and ``2n+1``

Clocks, resets and test
=======================

``clk`` (889 ps) clocks everything but the register port's own side, which runs on ``reg_clk`` (4.0 ns,
asynchronous to ``clk``). Each domain has its own active-low reset input, ``rst_n`` and ``reg_rst_n``, which
passes through a two-flop synchroniser (``aec_sync``) of its own domain. Every other flop has a synchronous reset
or none, so every flop is scannable. The core reset reaches the partitions through a registered fan-out tree and
the partition's reset receive flop. In test mode (``test_mode`` = 1) each synchronised reset is replaced by its
input port, so that scan capture controls it.

Each partition sits behind its own clock gate, and so does each CMAC. The gates' test enable is ``scan_en``.
While the core reset is asserted or draining every gate is held open.

The scan chains are 16 at the top: two in each lane (``scan_in[2n+1:2n]``), four in the shared partition
(``scan_in[11:8]``), and four in the top's own logic (``scan_in[15:12]``, of which ``scan_in[15]`` is on
``reg_clk``). Chains follow one clock each, so no lockup latch is needed. No chain ends on a synchroniser's first
stage. Shift runs at 200 MHz on both clocks.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 889 ps, ``reg_clk`` 4.0 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``reg_clk`` at 5.0 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

Floorplan
=========

The die is a 3:2 rectangle of about 424 x 282 um. The four lanes are placed at its corners and the shared
partition in the centre column, above a strip about 24 um tall. Neighbouring partitions are separated by channels
of 12 um. The strip holds the sequencer, the register unit, the step-size unit, the 256x32 SRAM and the H-tree
root. The top's other units are placed in the channels along their data. The ingress sits in the west channel
between lanes 0 and 2, the egress in the east channel between lanes 1 and 3, and the error tree in the vertical
channels at mid-height.

.. list-table::
   :header-rows: 1

   * - instance
     - outline (um)
     - place
     - orientation
     - pins
   * - ``u_lane0``
     - 122 x 133
     - north-west corner
     - R0
     - east edge
   * - ``u_lane1``
     - same master
     - north-east corner
     - MY
     - west edge
   * - ``u_lane2``
     - same master
     - south-west corner
     - MX
     - east edge
   * - ``u_lane3``
     - same master
     - south-east corner
     - R180
     - west edge
   * - ``u_shared``
     - 152 x 254
     - centre, above the strip
     - R0
     - ``bc0_`` and ``bc2_`` on the west edge, ``bc1_`` and ``bc3_`` on the east edge, ``clk`` at the middle of
       the south edge and the other ports along it

A lane's pins sit on its inner edge, the one facing the shared partition, with ``clk`` at the middle of that
edge.

.. list-table::
   :header-rows: 1

   * - top ports
     - edge
   * - ``s_axis_*``
     - west, centred on mid-height
   * - ``m_axis_*``
     - east, centred on mid-height
   * - ``csr_*``
     - south
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - south, with ``clk`` at the centre
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south

Sizes
-----

A partition's outline follows from its cell and SRAM area at the starting utilisation, which counts standard
cells and SRAMs together against the outline::

   A = (N * a + S) / U

``N`` is the cell count, ``a`` the mean cell area, ``S`` the SRAM area and ``U`` the utilisation, 54% in a lane
and 52% in the shared partition. Until the first synthesis ``N`` is the plan's estimate and ``a`` is 0.145 um².
In that mean a sixth of the cells are scan flops of 0.36 um² (``SDFHx1``, 1.35 x 0.27 um), and the rest average
about 0.10 um². SRAM areas are the kit's LEF sizes.

.. list-table::
   :header-rows: 1

   * - macro
     - LEF size (um)
     - area (um²)
     - lane
     - shared partition
     - top
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
     - 4
     - 12
     -
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361.2
     - 1
     -
     -
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351.1
     -
     -
     - 1

.. list-table::
   :header-rows: 1

   * -
     - lane
     - shared partition
   * - cells ``N`` (estimate)
     - 19,000
     - 22,000
   * - cell area ``N * a`` (um², estimate)
     - 2,755
     - 3,190
   * - cell area, first synthesis (um²)
     - pending
     - pending
   * - SRAM area ``S`` (um²)
     - 5,979
     - 16,854
   * - utilisation ``U``
     - 54%
     - 52%
   * - area ``A`` (um², estimate)
     - 16,174
     - 38,546
   * - outline (um)
     - 122 x 133 (16,226 um²)
     - 152 x 254 (38,608 um²)
   * - utilisation of the outline (estimate)
     - 53.8%
     - 51.9%

The lane height of 133 um is the one at which the die comes out at 3:2. Two lanes and the channel between them
are as tall as the shared partition and the strip (2 x 133 + 12 = 254 + 24 = 278 um), each width follows from its
area, and about 2 um is left at each die edge::

   width  = 2 x 122 + 2 x 12 + 152 + 4 = 424 um
   height = 2 x 133 + 12 + 4            = 282 um

The top's own 12,000 cells (about 1,740 um² at the same mean) and the 256x32 are placed in the strip and the
channels, about 13,200 um² in all, so the top is about 16% full before repeaters and clock buffers. Every size
here is an estimate. Once the first synthesis gives the cell area it replaces ``N * a`` in the table, and the
outlines and the die are derived again with the same formula.

Macro placement
---------------

Every fakeram has its signal pins on one edge, the west edge of its LEF, on M4.

* Lane. The four 256x128 SRAMs form a row along the lane's outer horizontal edge (north in lanes 0 and 1, south
  in lanes 2 and 3), with their pin edges facing open channels. They take 84 um of the lane's 133 um height,
  which leaves a logic band of about 49 um along the die's mid-height, next to the lane's pins. The 128x64 sits
  at the west end of the logic band, in the lane's own coordinates, with its pins facing east.
* Shared partition. Six 256x128 SRAMs form a row along the north edge and six along the south edge. The CMACs and
  the broadcast drivers sit in the band of about 86 um between the rows, level with the lanes' logic bands.
* Top. The 256x32 stands upright (MY) at the foot of the west vertical channel beside lane 2, with its pins
  facing east into the strip.

Every SRAM is placed at R0, R180, MX or MY. The kit's transistors all have their gates in one direction, so a
memory turned by 90 degrees could not be built once a real SRAM replaces the abstract, even though the
abstract's DRC and LVS would pass. The strip and the channels are sized for the unturned macros, and the
floorplan check fails on any other orientation.

Layers
------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - power
   * - partitions
     - M1 to M5
     - M1 and M2 rails, straps up to M5, supply pins on M5
   * - top
     - up to M7, H-tree on M6 and M7
     - M8 and M9 mesh

Top wires may cross the partitions on M6 and M7, unbuffered.

Clock tree and insertion
========================

``clk`` enters at the centre of the south edge. The H-tree root buffer is placed in the strip just below the
shared partition's clock pin. Two M6 arms run west and east along the strip to the vertical channels, where M7
trunks rise to mid-height. Each trunk end splits north and south to the clock pins of the two lanes on its side,
so the lane taps are at the branch ends. The shared partition's tap is fed from the root through a matched delay,
and the five taps arrive within 20 ps of each other at SS. Our own script builds the tree, places its buffers by
query with the partitions' clock pins as its ends, and writes a tap-arrival report.

Matched taps do not give matched registers, so latency is budgeted down to the registers. Both partition kinds
build their internal trees to one common latency of 280 ps at SS from the clock pin, within 15 ps, and the lane,
whose reach is shorter, is padded to match. The partition's clock gate and the CMAC gates are part of this tree.
The top's register groups and its SRAM get leaf trees under tap-level nodes with the same total latency.

Insertion from ``clk`` to every flop and SRAM clock pin must not exceed 595 ps, read from derated flat timing,
so the budget is compared after the 5% late derate.

.. list-table::
   :header-rows: 1

   * - segment
     - budget at SS (ps)
   * - ``clk`` port to H-tree root
     - 60
   * - root to partition taps
     - 160
   * - tap to registers, inside a partition
     - 280
   * - total
     - 500
   * - total with 5% late derate
     - 525
   * - limit
     - 595
   * - margin
     - about 70

Skew must not exceed 100 ps, also read from derated flat timing. The tap spread (20 ps) and the partitions'
internal spread (15 ps) take 35 ps of it.

SRAM clock pins
---------------

The fakerams need 50 ps of hold on every input at every corner. That is 4,198 inputs, 138 on each of the 28
SRAMs of 256x128, 73 on each of the four 128x64s and 42 on the 256x32. Hold buffers for all of them would come to
about 21,000 cells, over the 10% hold-buffer limit. Each SRAM clock pin is therefore planned up to 40 ps ahead of
the registers around it, within the skew limit. After clock-tree synthesis our script takes the SRAM clock pins
off the macro tree and hangs each one on a node of its register tree that gives that early arrival. Paths into an
SRAM lose the same 40 ps of setup.

Hold between partitions
-----------------------

Hold across partitions is the main timing hazard. The shared tap sits near the root and the lane taps at branch
ends, so a path between two partitions shares only the 60 ps from the port to the root. The 5% early and late
derates on the remaining 440 ps of each branch cost about 44 ps of hold at SS, and the insertion limit leaves
little room to add delay. Flat timing with extracted parasitics at SS and FF is the judge.

Port budgets
============

Every partition port is registered on both sides, so each port splits the 889 ps period between the two sides.
The partition keeps 30% (267 ps) for the clock-to-Q or setup of its port flop and at most one buffer. The outside
gets 70% (622 ps) for the top wire, its repeaters and the register on the other side. Input and output delays are
set to 622 ps on every functional port of a partition, referred to the mean clock arrival at the partition's
registers, so the internal clock latency is not counted twice.

.. list-table::
   :header-rows: 1

   * - partition
     - inputs at 622 ps
     - outputs at 622 ps
   * - ``aec_shared``
     - ``rst_n``, ``ctl_*``, ``refin_*``, ``step_*``, ``avg_*``
     - ``bc0_*`` to ``bc3_*``
   * - ``aec_lane``
     - ``rst_n``, ``ctl_*``, ``micin_*``, ``bc_*``
     - ``err_*``, ``epow_*``

One path each way shows the arithmetic:

* Out of a lane (``err_data``). The output delay is 622 ps, so the lane has 889 - 622 = 267 ps from its clock
  edge to the pin. After the 25 ps setup uncertainty, 242 ps remain for the flop's clock-to-Q and one buffer.
* Into a lane (``bc_data``). The input delay is 622 ps, so the lane has 889 - 622 = 267 ps from the pin to its
  capture edge. After the 25 ps setup uncertainty, 242 ps remain for one buffer and the flop's setup.

At the top a broadcast path from the shared partition to a lane spends 267 ps in each partition, which leaves
889 - 2 x 267 = 355 ps for the top wire and its repeaters. Flat timing checks the whole path against the period
with the uncertainty counted once. Where a wire does not fit, a top-level register stage is added, and on the
paths of the base-update loop it costs one of the loop's three spare cycles. The test ports (``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``) take the same split of the period in every mode, 3,500 ps outside at the
5.0 ns shift period.

Power grid
==========

Partitions carry M1 and M2 rails and straps up to M5, which are their supply pins. The top carries an M8 and M9
mesh with via stacks down to the partitions' M5 straps and to its own rows. It is fed at points on M9 on a 50 um
grid for each rail, standing in for the SoC's upper grid. Each point is a bump of 16 um, which feeds the rail's
M9 straps that pass under it.

Static IR drop must not exceed 3% of each rail. Drops in the top and in a partition add, so the limit is shared
out between the levels. The limit is taken against the nominal supply of 0.7 V, at which the static drop is
analysed. The last column gives the same shares of the SS supply of 0.63 V for comparison.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V, the limit (mV)
     - at 0.63 V (mV)
   * - top, from the M9 feed points to the partitions' M5 pins and the top's rows
     - 2.0%
     - 14.0
     - 12.6
   * - partition, from its M5 pins to its cells
     - 1.0%
     - 7.0
     - 6.3
   * - total
     - 3.0%
     - 21.0
     - 18.9

The SRAMs are taken at the fixed figures below. Cell power comes from the workload run at sign-off and is
pending.

.. list-table::
   :header-rows: 1

   * - SRAM
     - each (mW)
     - count
     - total (mW)
   * - ``fakeram_256x128``
     - 1.5
     - 28
     - 42.0
   * - ``fakeram7_128x64``
     - 0.6
     - 4
     - 2.4
   * - ``fakeram7_256x32``
     - 0.4
     - 1
     - 0.4
   * - all 33
     -
     -
     - 44.8

That is 6.6 mW in each lane, 18.0 mW in the shared partition and 0.4 mW in the top.

The top's mesh carries the current of all five partitions, but at the top each partition is an abstract with
no power of its own. The top's IR run therefore loads each partition's M5 supply pins with that partition's
total power from the sustained workload, cells and SRAMs together, spread over its pins, and fails if any
partition has no load. A partition's own run starts from its M5 pins, so only the sum of the two figures is
the total drop.

Verification
============

* Reference model. The model is bit-accurate and computes the same integers as the RTL (see Arithmetic). It gives
  the expected residuals, error powers, reference powers and counts for the testbench. ``model/check_model.py``
  checks its arithmetic, and ``model/converge.py`` runs it on echo paths over many frames and checks that the
  filter converges and stays stable, with silent and full-scale references, when playback stops and
  restarts, and through one-frame bursts a second apart at ``MU`` = 0xFFFF.
* Top-level testbench. The self-checking testbench is written from this specification and the interface
  specification and compares every residual and register read with the model.
* RTL assertions. Immediate assertions in the RTL check the base-update loop (at most 29 cycles) and the bin
  period (32 cycles, 16 with ``LANE_CMACS`` = 2) on every bin, in every run.
* Clock gate run. A checker bound into every clock gate, partition and CMAC watches every bench run. A beat
  reaches a block only through an open gate, a partition's gate stays open through its frame and closes
  between frames, and a CMAC's gate is open exactly while its pipeline holds an operation. The bench itself
  may not reach inside the design, so the checker is built in by a run of its own in CI.
* Four-state run. A short Icarus simulation resets the block, including from idle with the clock gates closed,
  and fails if any control output is unknown after reset. The SRAM models start unknown, so a missed clear
  shows.
* Sign-off. ``signoff run`` on each partition and the top, and our own scripts for flat timing, insertion and
  skew, tap spread, hold-buffer area, the Vt mix, the floorplan targets in CI and a scan shift simulation
  through every chain.

.. list-table::
   :header-rows: 1

   * - bench run
     - what it drives and checks
   * - ``test=workload``
     - sustained frames back to back, channel 0 first and the other nine in several orders. It measures
       ``FIGURE frame_cycles`` against 4,200 and gives the activity for power.
   * - ``test=stalls``, ``+seed`` 1 and 2
     - random and long stalls on both streams, with no residual lost or changed
   * - ``test=malformed``
     - short and long packets, channels above 9, repeated and missing channels, with their counts, zero fill
       and frames without adaptation
   * - ``test=regs``
     - register map, reset values, unused addresses, writes mid-frame, ``DELTA`` below its floor and the
       ``ERRORS`` clear. Frames run with ``MU`` at 0x8001, 0xC000 and 0xFFFF, and the residuals of the frames
       after them are compared with the model.
   * - ``test=copy_cycle``
     - a write of ``MU``, ``CTRL`` or ``DELTA`` in idle, each time from a core reset, with the first beat of
       channel 0 offered at a swept offset in ``clk`` cycles from the ``reg_clk`` edge that samples the
       request, from before that edge to after ``csr_ack``. The frame must run wholly on the old value or
       wholly on the new one and the next frame on the new one, judged by the residuals of both against the
       model. The last offset that keeps the old value is the write in the copy cycle, and all three
       registers must change there.
   * - ``test=fullrate``
     - packets offered at one beat a cycle in frames with speech, silent and full-scale references, the
       ``s_axis_tready`` pattern within and between packets, and the reference powers
   * - ``test=reset_traffic``, ``+seed`` 1 and 2
     - each reset alone and both together at their minimum length, from a random start, in capture, in process
       with the output stalled and in a register write, each followed by an access in its first cycle
   * - ``test=reset_cycles``, ``+seed`` 1 and 2
     - a core reset of minimum and of five times minimum length starting in each cycle of a register write and
       of a read, and a minimum-length core reset in each cycle of the second of six back-to-back reads. A
       minimum-length core reset also starts in each of the first 8 ``clk`` cycles after a write's ``csr_ack``
       while ``csr_req`` is held for 1 to 6 ``reg_clk`` cycles, and a reset of five times minimum starts in
       three of them with ``csr_req`` held for 20 and 24 cycles. Four reads follow back to back. The write was
       acknowledged before the reset, so it must not be carried out again, and every read returns its
       register's reset value. The register-side reset and both resets start in each cycle of an access.
   * - ``test=realign``
     - a minimum-length core reset in channel 4 of a frame while the source carries on, a frame that loses
       channel 6 and a frame that loses channel 0. It checks ``ERRORS.SYNC``, ``STATUS.EARLY``, the zero fill,
       the early frame's missing adaptation and every later frame against the model.
   * - ``test=rounding``
     - four frames whose sums of products come to a few units from 2\ :sup:`22`, in the deviation filters of
       bin 0 and the base filter of bin 2, so that a sum off by one unit moves a residual. The partitions'
       benches run it, and the top's does not.

The partitions are tested where they stand, in the top-level testbench. The lane's sign-off takes the workload,
stalls (seed 1), regs and rounding runs, and the shared partition's the workload, malformed and rounding runs,
because gate-level simulation repeats every run on the partition's netlists.

In the back-to-back reads each request rises in the first ``reg_clk`` cycle after the previous ``csr_ack``
falls. The reads alternate between ``DELTA``, ``MU``, ``ID`` and ``CTRL``, which hold known values that differ
from each other and from their reset values, so every read must return its own register's value from before
the reset or its reset value.

The model's own checks confirm that these vectors can fail. The realign vectors change if the early frame adapts
or keeps a stale microphone, and every frame of the regs run with ``MU`` above 0x8000 changes the residuals of
the next frame once the limit is taken out. In the copy cycle vectors the old and new value of each register
give different residuals in every bin of the two frames after the one that the write meets.

Every run checks ``s_axis_tready`` between packets. It must stay low after a packet's last beat until the next
first beat is offered, and within a frame it must rise in the following cycle, or after the 3 cycles that follow
a reference beat. A dropped packet is taken at the rate of its channel. After a dropped packet the testbench
allows the rise up to 4 cycles late, so it does not hold that rate exactly; this is a known weakness of the check.
Every run also checks the assumption behind the multicycle paths from ``rst_n``, ``test_mode``
and ``scan_en``, that each of them keeps its value for at least 6 ``clk`` cycles after it changes, and fails
otherwise. A regs run with a core reset of 3 cycles (``+reset_pulse=3``) must fail on this check, and
sign-off plants it as a fault.

Two checks at the top join sign-off's own at the physical level: the floorplan check rejects an SRAM turned by
90 degrees, and the top's IR run fails when a partition's supply pins carry no load.
The design review lists which of these covers each finding.

RTL freeze
==========

The RTL is frozen. Every level has been taken through the whole flow and signed off once, and the last
change that those runs called for is in: the error tree registers its eight errors reduced to a sum word
and a carry word and adds the two in the next cycle, where it had also added the low twelve bits in the
first (the routed top's worst setup path, -73.4 ps at SS from ``u_errsum.error_i[138]`` to
``u_errsum.partial_i[0]``, against +126.0 ps in the second cycle; same latency and result). A later RTL
change needs a reason from a report, a review or a failing test, named in its commit.

The outlines at the plan's utilizations, from which the top's die follows:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization after routing (plan)
   * - ``aec_lane``
     - 142.128 x 152.55
     - 139.968 x 150.39
     - 54%
   * - ``aec_shared``
     - 169.02 x 282.15
     - 166.86 x 279.99
     - 52%
   * - ``aec_top``
     - 481.572 x 321.57
     - 477.252 x 317.25
     - channels and strip
