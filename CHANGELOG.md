# Changelog

## Unreleased

- Documents: the frame time's 4,200-cycle limit is stated for frames of ten whole packets, with the zero
  fill's cost (4 cycles a missing reference beat, 1 a missing microphone beat) and where an early-ended
  frame counts from; `reg_rst_n` needs 8 `reg_clk` cycles and 6 `clk` cycles with both clocks running;
  the clocks' allowed periods and stops, both resets together, `STATUS` bits 11:8, dropped beats and
  packets, the frame time with `LANE_CMACS` = 2 and `m_axis_tvalid`'s edge in a core reset are stated; the
  step size's `denom` is 17 to 37 bits. The bench's 4-cycle allowance after a dropped packet is listed as
  a weakness.
- Integration notes: the SoC balances the block as a clock sink at its mean clock arrival, reaching its
  `clk` pin 595 ps less that mean after the neighbours' clock pins (66.1 ps at SS on the delivered build),
  so that the stream ports meet their budgets as signed off; the notes no longer hand the offset to the
  SoC's timing.
- The hold-buffer check counts the routed ECO steps' hold mend cells (`hold_mend_cellN`) as well as
  `repair_timing -hold`'s (`holdN`), with a bad input of its own (tests/cases/checks_hold_mend_cells).
- The top's hold-buffer share on its final database is open in signoff/pending (`aec_top-hold-buffers`):
  the corrected check's last count of the top is 1.08% after its all step, before the steps that insert
  the mend's cells; the README's targets table and summary, and review row B3, say that it is not counted.

## 1.0

Release 1.0, tagged `v1.0`. `make signoff` ran from a clean checkout of b8916c4 at the pinned thread counts
over the content-stamped build; its top run, started beside the partitions' with `-j3`, failed on its levels
check alone and passed when run again after them (the target now orders them). `signoff run --release` ran
on every level in folders of their own.

Signed off (SIGNOFF PASS, recorded in runs/signoff.csv; `--release` PASS on every level):

- aec_lane at its final outline (142.128 x 152.55 um): setup +2.3 ps at SS, hold +8.6 ps at FF, die area at
  its goal of 21,682 um2 (runs/shared_closure.rst).
- aec_shared at its final outline (169.02 x 282.15 um): setup +7.6 ps at SS, hold +3.7 ps at FF, die area at
  its goal of 47,689 um2 (runs/shared_closure.rst).
- aec_top on the signed-off partitions, after five routed ECO steps: setup +9.9 ps at SS, hold +10.9 ps
  at FF, no router marker, routing, drc and lvs clean, ir 0.90% and 1.02% with the workload, die area
  at its goal of 154,860 um2 (runs/top_balance.rst).

Own checks on that build, all passed but one: flat timing in both modes (setup +2.4 ps at SS, hold +8.6 ps at
FF, cross-partition hold +20.7 ps), clock insertion 569.0 ps, skew 95.2 ps, tap spread 9.0 ps, hold buffers
under 2.3% and SLVT under 18% at every level, the partitions' utilization, and the scan shift through all 16
chains.

Open, each with its figure and cause (signoff/pending holds the rows):

- The top's own vectorless IR, 30.20 mV VDD and 32.90 mV VSS against 14.0 mV, and the stacked drop at
  the top's rows (30.18 and 32.91 mV against 21.0 mV). The keep step took the east mouth's via
  stacks out to clear a routing fault, and the grid missed the limit before that (15.90 and 21.00 mV). A
  candidate grid reads 12.10 and 13.30 mV (runs/top_pdn_mouth.rst); it changes the PDN stage, so the top must
  be built again from its floorplan.
- The model's ERLE rise, 4.2 dB against 5 dB over 40 frames, beyond the rate of NLMS with 32 weights a bin
  (runs/model_erle_rise.rst).

Added for 1.0:

- The top's routed ECO steps `balance` and `mend` (scripts/top/eco_balance.tcl, scripts/top/eco_mend.tcl):
  the east leaf's early group lifted, the three leaf trees delayed to the partitions' registers' mean, the
  core inputs' capture registers clocked one buffer later, then the constraints read afresh, the capture
  branches trimmed under a ceiling, setup by sizing and hold by delay cells on the hold paths' data pins.
  Flat setup went from -22.3 to +2.4 ps and the flat skew from 108.1 to 95.2 ps (runs/top_balance.rst).
- `test=copy_cycle`, a bench run that writes CTRL, MU and DELTA around the shadow copy cycle (review row L8).
- A candidate power grid for the east mouth, judged at global route and with the own IR run, not in the flow
  (runs/top_pdn_mouth.rst).

## Before 1.0

Added on the way to 1.0:

- The top's third routed ECO step `keep` (scripts/top/eco_keep.tcl): the east mouth's supply via stacks out,
  setup by sizing (a cell that only changes flavour keeps its wiring), hold by delay cells on the endpoints'
  own pins, only the changed nets routed again, and the supply pins of dont_touch cells tied. Its bad input:
  `make test-top-eco`.
- runs/handoff/: the hand-off reports of `make handoff-reports` on the signed-off levels, with an index that
  reads the uneven port budgets.
- A partition ECO step `keep` (scripts/eco_keep.tcl): setup by sizing, hold and the hold mend, with only the
  nets that it changes routed again over the kept wiring. It is the shared partition's fourth step.
- The top's routed ECO runs a design step and then an `all` step, which repairs slew and capacitance again on
  the design step's extraction before it repairs timing.
- Repair on the top's global routes, in a session of its own after the global route: slew and capacitance
  in up to four rounds, then setup and hold, each round's new nets globally routed before the next reads
  them (scripts/top/global_route_repair.tcl). It is off (`TOP_GRT_REPAIR = 0`) until the global route
  models the strip's mouths, since with it the detailed route stalled there.
- The top's incremental global routes keep the first route's overflow allowance, rounds and
  resistance-aware layer choice; the global route's antenna repair, which with no diode in the kit only
  dropped the routes, is left out; the routed ECO's design step repairs on the extraction without the wire
  cut; the top's routing stages run at 14 threads.

- Hand-off views of the block: its own LEF and Liberty at SS and FF, hierarchical and flat netlists, SPEF a
  corner, SDC a mode, and a check that loads every view once (`make check-views`, `make test-handoff-views`).
- The top's clock tree runs without the tree builder's clock net repair, which stopped on the H-tree's
  dont_touch trunk (RSZ-3006).
