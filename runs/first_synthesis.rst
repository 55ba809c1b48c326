=================
First synthesis
=================

We synthesised every level at full size with the project flow (``make synth-aec_lane``, ``synth-aec_shared``,
``synth-aec_top``; Yosys read_slang, ``SYNTH_ARGS = -noabc``, empty ``ADDER_MAP_FILE``, LVT, RVT and SLVT, the
partitions as black boxes at the top) with ``LANE_CMACS`` = 1. The figures are from each level's
``reports/synth_stat.txt`` of the run at the commit that added this record.

Cell counts
===========

==========  ========  =========  ======  =====  ==========================  ===============
level       cells     buffers    flops   SRAMs  standard-cell area (um2)    estimate (cells)
==========  ========  =========  ======  =====  ==========================  ===============
aec_lane    37,888    2,597      3,565   5      4,563                       19,000
aec_shared  66,147    5,694      5,167   12     7,535                       22,000
aec_top     23,380    1,798      3,680   1      2,980                       12,000
==========  ========  =========  ======  =====  ==========================  ===============

The standard-cell area is Yosys's chip area less the SRAMs' LEF areas (1,404.5 um2 a 256x128, 361.2 um2 the
128x64, 351.1 um2 the 256x32). With four lanes the block holds about 241,000 cells against the plan's 110,000.
Every level is within the 1.5 times its locked planned size that sign-off allows (buffers and ties aside):
35,290 of 57,000, 60,452 of 66,000 and 21,581 of 36,000.

Why the counts are high
=======================

* ``-noabc`` maps wide adders and multipliers gate by gate. One ``aec_cmac`` (four 32x16 products, two 56-bit
  accumulators, the saturating weight update) was 18,525 cells on its own in a synthesis of the unit alone,
  from a build folder that no target makes. ``make synth-cmac``, added since, synthesises it alone with the
  partitions' settings: 17,580 cells and 2,244.7 um2 on the frozen RTL. The same unit through ABC's speed
  script was 16,678 cells but 393 ps short at floorplan, against 54 ps short with ``-noabc``,
  so the flow keeps ``-noabc``.
* ASAP7 has no flop with an enable, so every held register carries a mux. The egress FIFO alone is about 1,280
  storage flops with their muxes, and the SRAM read-data registers are 1,536 flops in the shared partition.
* Partition ports are registered on both sides, and each lane has its own broadcast register set.

Choice of LANE_CMACS
====================

``LANE_CMACS`` stays at 1. Both partitions are already above their estimates with one CMAC a lane, and a second
lane CMAC (with two more in the shared partition) would move them further away. Generic-gate counts from Yosys at
``LANE_CMACS`` = 2 were 49,800 for the lane against 29,500 at 1, and 85,700 for the shared partition against
51,600. The frame fits either way: 4,144 cycles at 1 (bench, test=workload) against the limit of 4,200.

Neither level was padded or cut. The difference from the estimates is reported, not closed.
