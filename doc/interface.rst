======================================
pennyroyal-aec interface specification
======================================

pennyroyal-aec takes ten spectra a frame on an AXI4-Stream input, returns eight residual spectra on an
AXI4-Stream output, and is configured through a request/acknowledge register port on its own clock. This note
gives what is seen at those ports, fully enough to verify the block from them.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 4.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-side reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - two bins of one channel: bits 31:0 bin ``2k``, bits 63:32 bin ``2k+1``, each ``{Q[15:0], I[15:0]}``
   * - ``s_axis_tuser``
     - in
     - 4
     - ``clk``
     - channel: 0 and 1 references, 2 to 9 microphones 0 to 7
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - ``clk``
     - handshake
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - two residual bins of one microphone, packed as on the input
   * - ``m_axis_tuser``
     - out
     - 4
     - ``clk``
     - the microphone's channel number (2 to 9)
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of the frame
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - ``clk``
     - handshake
   * - ``csr_req``, ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - request and its direction (1 write)
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address; bits 1:0 are ignored
   * - ``csr_wdata``, ``csr_rdata``
     - in, out
     - 32
     - ``reg_clk``
     - write and read data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains

Spectra input
=============

A frame is ten packets of 64 beats, one for each channel. Channel 0 comes first and marks the start of the
frame, and the other nine follow in any order. Beat ``k`` of a packet carries bins ``2k`` and ``2k+1`` and the
packet's last beat has ``s_axis_tlast`` high. ``s_axis_tuser`` is read on a packet's first beat, and must be
valid, like ``s_axis_tdata``, from the cycle in which ``s_axis_tvalid`` rises. Bin 0 carries DC in I and Nyquist
in Q.

``s_axis_tready`` is a registered output. It is high during capture and low otherwise:

* low during either reset and the clear pass after the core reset, and while the block is idle;
* in idle, a high ``s_axis_tvalid`` with channel 0 opens the partitions' clock gates and starts a frame, and
  ``s_axis_tready`` rises at most 8 cycles later;
* in idle, a packet on any other channel does not start a frame. ``s_axis_tready`` rises at most 8 cycles after
  its first beat is offered, and the packet is accepted and dropped;
* after each accepted beat of a reference packet it is low for 3 cycles, so reference packets are taken at one
  beat in four cycles and microphone packets at one beat a cycle;
* after the last beat of each packet it is low until ``s_axis_tvalid`` offers the next packet's first beat, and
  rises in the following cycle, or when the reference gap above ends if that is later, if that packet belongs
  to the frame. Each packet therefore costs at least one cycle more than its beats;
* after the last beat of the tenth packet it is low until the frame has been processed and the block is idle
  again.

Frame alignment
---------------

The block keeps its frames aligned to channel 0, so a reset in mid-frame or a lost packet costs at most one
frame:

* In idle, packets on channels other than 0 are dropped and each one counts in ``ERRORS.SYNC``. Such a packet
  belongs to no frame, sets no ``STATUS`` bit and does not stop the next frame's adaptation. After the
  core reset the block is idle, so it resumes at the next frame's channel 0. A packet that was cut by the reset
  is taken as a new packet on the channel that its first remaining beat carries.
* In capture, a packet on channel 0 after the frame's first packet ends the frame early. It is not accepted:
  ``s_axis_tready`` stays low, the channels that have not arrived are written with zeros, the frame runs without
  adaptation, ``STATUS.EARLY`` is set for it and ``ERRORS.SYNC`` counts one. The waiting packet then starts the
  next frame once the block is idle.

Malformed packets
-----------------

.. list-table::
   :header-rows: 1

   * - case
     - handling
     - count
   * - ``s_axis_tlast`` before beat 64
     - packet ends there; the rest of its slot or buffer is written with zeros
     - ``ERRORS.LEN``
   * - no ``s_axis_tlast`` on beat 64
     - beats after the 64th are accepted and dropped up to ``s_axis_tlast``
     - ``ERRORS.LEN``
   * - channel above 9
     - packet accepted and dropped
     - ``ERRORS.CHAN``
   * - channel 1 to 9 already received in this frame
     - packet accepted and dropped
     - ``ERRORS.CHAN``
   * - channel 0 after the first packet of the frame
     - frame ends early, the packet starts the next frame
     - ``ERRORS.SYNC``
   * - any channel but 0 while idle
     - packet accepted and dropped, no frame starts
     - ``ERRORS.SYNC``

A dropped packet's beats change no state: a reference beat that is dropped does not update the reference
power. In capture, a dropped packet of the wrong length also counts in ``ERRORS.LEN`` and sets ``STATUS`` bit 8;
in idle only ``ERRORS.SYNC`` counts.

Every packet that capture accepts counts toward the ten, so capture ends with the tenth packet unless an early
channel 0 ends it first. A channel that did not arrive
has its whole slot or buffer written with zeros. A frame with any error runs without adaptation, and its
residuals and error powers are produced as usual.

Residual output
===============

Residuals leave two bins a beat, one microphone at a time, in the order bin pairs 0 to 63 and within a pair
microphones 0 to 7, 512 beats a frame. ``m_axis_tlast`` marks the frame's last beat. The output FIFO holds 16
beats. While ``m_axis_tready`` is low the sequencer holds back bins, so the output only slows and nothing is
lost. ``m_axis_tvalid`` is low from the second ``clk`` edge after ``rst_n`` falls.

The frame time (``FIGURE frame_cycles``) runs from the acceptance of a frame's last input beat to the acceptance
of its last residual beat, with ``m_axis_tready`` high. For a frame of ten whole packets it must not exceed
4,200 cycles. Zero fill adds 4 cycles for each missing reference beat and 1 for each missing microphone beat,
about 1,050 cycles at worst. A frame that an early channel 0 ends counts from the cycle in which that channel 0
is offered.

Register port
=============

The register port is a four-phase handshake on ``reg_clk``. The requester raises ``csr_req`` with ``csr_write``,
``csr_addr`` and ``csr_wdata`` and holds them until ``csr_ack`` is high. The block raises ``csr_ack`` and, for a
read, holds ``csr_rdata`` valid while ``csr_ack`` is high. The requester then lowers ``csr_req``, and the block
lowers ``csr_ack`` on the next ``reg_clk`` edge. A new request may start once ``csr_ack`` is low.

The register file is in the core domain. A request crosses through a two-flop synchroniser, the core carries
it out, and its completion crosses back, so an access takes about 4 ``reg_clk`` cycles and 4 ``clk`` cycles.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4145_4301
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0003
     - bit 0 ``ADAPT_BASE``, bit 1 ``ADAPT_DEV``
   * - 0x0008
     - ``MU``
     - RW
     - 0x0000_4000
     - bits 15:0 normalised step size, ``MU / 65536``; values above 0x0000_8000 act as 0x0000_8000
   * - 0x000C
     - ``DELTA``
     - RW
     - 0x0010_0000
     - regularisation; values below 0x0001_0000 act as 0x0001_0000
   * - 0x0010
     - ``STATUS``
     - RO
     - 0x0000_0001
     - bit 0 clear pass, bit 1 idle, bit 2 capture (including the zero fill after the tenth packet), bit 3 process, bits 7:4 frame index, bit 8 length error in
       the last frame, bit 9 channel error in the last frame, bit 10 zero fill in the last frame, bit 11 ``EARLY``, the last frame
       was ended by an early channel 0; bits 11:8 describe the last frame whose capture, with its zero fill, has
       ended
   * - 0x0014
     - ``ERRORS``
     - RW
     - 0
     - bits 7:0 ``LEN``, bits 15:8 ``CHAN``, bits 23:16 ``SYNC``, each saturating at 255; any write clears all
       three
   * - 0x0018
     - ``FRAMES``
     - RO
     - 0
     - frames processed, wraps
   * - 0x0020 + 4m
     - ``EPOW0`` to ``EPOW7``
     - RO
     - 0
     - smoothed error power ``EP`` of microphone m

Other addresses read 0 and ignore writes. Unused bits read 0.

``CTRL``, ``MU`` and ``DELTA`` are copied into shadow registers at frame start, the cycle in which the block
leaves idle. A write takes effect at the next frame start. A write in the same cycle as the copy is not copied.
An error count and a clearing write in the same cycle give a count of 1.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running
     - every core flop, the register file, the core side of the register crossing, the output FIFO; then the
       clear pass of 256 cycles writes every SRAM
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles and 6 ``clk`` cycles, with both clocks running
     - the register port's side of the crossing

When both resets are applied together, as at power-up, ``rst_n`` stays low for its own 16 ``clk`` cycles and
until 4 ``reg_clk`` cycles and 4 ``clk`` cycles have passed since ``reg_rst_n`` fell. The register side then has
withdrawn its request and the withdrawal has crossed before the core side of the crossing leaves reset, so
no state from before the resets can start an access.

The core reset needs 2 cycles for its synchroniser, 2 for the fan-out tree, 2 at the partition, 1 for the clock
gate enable and 1 for the gate, 8 in all, and the minimum doubles that. The register-side reset needs 2 cycles
for its synchroniser and 1 for the port logic, 3 in all. Its minimum also lets an access already in the
crossing finish inside the reset: the request level falls on the third ``reg_clk`` edge, an access that the
core side's synchroniser already holds completes up to three ``clk`` edges later, and the port sees that
completion two ``reg_clk`` edges after that. The 6 ``clk`` cycles cover those three edges with margin, and with
a slow ``clk`` they are the longer condition.

No port accepts a transfer while the logic behind it is in reset. ``s_axis_tready`` is low from the second
``clk`` edge after ``rst_n`` falls until the clear pass has ended. ``csr_ack`` is low from the third ``reg_clk``
edge after ``reg_rst_n`` falls until a request made after the reset completes, and no request completes while
the core is in reset.

One reset alone
---------------

* Core reset alone. Every register returns to its reset value, frame processing stops, the output FIFO is
  emptied and a partly sent frame is lost. A register access that meets it completes with exactly one
  ``csr_ack``, which can come before the reset or after it ends. A write leaves the register with either its
  reset value or the written value, and a read returns either the value before the reset or the reset value.
  A write that the core carried out before the reset leaves the reset value, in particular every write whose
  ``csr_ack`` came before the reset.
  The core side of the crossing keeps its handshake state through the reset for as long as it sees a request,
  and returns to idle only once it sees none. A completion is therefore neither lost nor repeated, and an
  access that follows is never answered by the completion of an earlier one, whatever the reset's length.
  An access that the core had not carried out when the reset came is carried out once the reset ends.
* Register-side reset alone. ``csr_ack`` falls and the access is abandoned. A write that meets it is either
  applied whole or not at all. The core keeps running and the register file keeps its values. The requester
  raises ``csr_req`` again after the reset.
* Both together. The block starts as after power-up, with the clear pass.
