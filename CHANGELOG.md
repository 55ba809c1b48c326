# Changelog

## Unreleased

Release 1.0 is not tagged: every level passes sign-off and `signoff run --release` (not recorded), but three
own checks miss on the signed-off build and the levels were not built from one clean checkout. What stands at this commit, each open item with its
figure and its cause (signoff/pending holds the rows):

Signed off:

- aec_lane, SIGNOFF PASS at its final outline (142.128 x 152.55 um), recorded in runs/signoff.csv: setup
  +2.3 ps at SS, hold +8.6 ps at FF, die area at its goal of 21,682 um2 (runs/shared_closure.rst).
- aec_shared, SIGNOFF PASS at its final outline (169.02 x 282.15 um), recorded in runs/signoff.csv: setup
  +7.6 ps at SS, hold +3.7 ps at FF, die area at its goal of 47,689 um2 (runs/shared_closure.rst).
- aec_top, SIGNOFF PASS on the signed-off partitions, recorded in runs/signoff.csv: setup +1.0 ps at SS, hold
  +5.7 ps at FF, no router marker, routing, drc and lvs clean, ir 0.90% and 1.02% with the workload, die area
  at its goal of 154,860 um2 (runs/top_route_4.rst).

Open:

- Flat setup -22.3 ps at SS on the top's input paths: flat, the port budgets' mean clock arrival is a lane
  register 23.6 ps later than the top's reference, since the top's leaves sit ahead of the partitions'
  registers.
- Flat skew 108.1 ps against 100 ps: the top's east leaf (from 453.0 ps) against the shared partition's
  SRAMs (561.2 ps).
- The top's own vectorless IR, 30.20 mV VDD and 32.90 mV VSS against 14.0 mV, and the stacked drop at the
  top's rows (30.18 and 32.91 mV against 21.0 mV): the east mouth's via stacks that the keep step removed fed
  those rows (15.90 and 21.00 mV before).
- The model's ERLE rise, 4.2 dB against 5 dB over 40 frames, beyond the rate of NLMS with 32 weights a bin
  (runs/model_erle_rise.rst).
- Review row L8 has no bench run.

Added since the last landing:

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
