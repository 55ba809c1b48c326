# Changelog

## Unreleased

Release 1.0 is not tagged: `signoff run --release` needs every level at SIGNOFF PASS with nothing on the
pending list, and only the lane and the shared partition are there. What stands at this commit, each open
item with its figure and its cause (signoff/pending holds the rows):

Signed off:

- aec_lane, SIGNOFF PASS at its final outline (142.128 x 152.55 um), recorded in runs/signoff.csv: setup
  +2.3 ps at SS, hold +8.6 ps at FF, die area at its goal of 21,682 um2 (runs/shared_closure.rst).
- aec_shared, SIGNOFF PASS at its final outline (169.02 x 282.15 um), recorded in runs/signoff.csv: setup
  +7.6 ps at SS, hold +3.7 ps at FF, die area at its goal of 47,689 um2 (runs/shared_closure.rst).

Open:

- aec_top, FAIL on the landed build (runs/top_rebuild.rst, on the partitions before their rebuild): 6 router
  markers at the strip's corner with 3 M4 shorts (routing, drc, lvs), setup -11.8 ps, hold -3.8 ps, 173 slew
  pins, levels. The top on the signed-off partitions was built again from its floorplan through its routed ECO
  (runs/top_route_4.rst): one marker after the detailed route; after the ECO's two steps setup -9.8 ps, hold
  +5.7 ps at FF, no slew pin, taps within 10.6 ps, and 148 router markers in the strip and at its east mouth;
  sign-off's slack, electrical and routing groups alone: setup -9.8 ps, hold +0.8 ps, no slew pin, one M3
  spacing fault. It was not signed off in full.
- Own checks on the landed top: tap spread 24.3 ps against 20 ps, the top's vectorless IR 15.40 mV against
  14.0 mV, flat setup -7.9 ps and flat hold -4.0 ps.
- The model's ERLE rise, 4.2 dB against 5 dB over 40 frames, beyond the rate of NLMS with 32 weights a bin
  (runs/model_erle_rise.rst).
- Review row L8 has no bench run.

Added since the last landing:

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
