# pennyroyal-aec

pennyroyal-aec is the stereo acoustic echo canceller of a far-field smart-speaker SoC. Each 8 ms frame it takes
the spectra of two loudspeaker references and eight microphones on a 64-bit AXI4-Stream input, removes the echo
of both references from every microphone with a partitioned-block frequency-domain NLMS filter (a shared
16-partition base filter per reference plus a 4-partition deviation filter per microphone), and streams the eight
residual spectra out on a second AXI4-Stream port. It is built in ASAP7 at 1.125 GHz (889 ps) as a top level with
one shared partition and four copies of a mic-pair lane, 33 SRAMs in all.

![routed top level](runs/aec_top_routed.png)

The design is described in doc/ (pennyroyal-aec design specification, interface specification, integration
notes and the design review table). **All three levels pass sign-off** (SIGNOFF PASS, recorded in
runs/signoff.csv by sign-off runs from a clean checkout of b8916c4, runs/top_balance.rst): the lane and the shared partition
(runs/shared_closure.rst), and the top on them, built from its floorplan and through five routed ECO steps
(runs/top_route_4.rst, runs/top_balance.rst): setup +9.9 ps at SS, hold +10.9 ps at FF, no router marker,
no DRC or LVS fault. `signoff run --release` passes on every level (release 1.0, tag `v1.0`). Every own check run on that build passes but
one: the top's own vectorless IR run (30.20 mV against 14.0 mV), since the keep step took the east mouth's
supply via stacks out to clear a routing fault; a grid that feeds those rows instead is judged in
runs/top_pdn_mouth.rst and needs the top built again from its floorplan. The hold-buffer check, which counts
the ECO steps' mend cells, has not been run on the top's final database, so the top's hold-buffer share is
open (below). Figures in the table name the run
that made them; the top's picture is that build's.

Each level runs at a pinned thread count (`CORES_aec_lane` 7, `CORES_aec_shared` 8, `CORES_aec_top` 8 in the
Makefile, and `TOP_ROUTE_CORES` 14 for the top's routing stages in flow/top.mk), since a flow run repeats
exactly only at one count; the two partitions are built side by side, and the top is routed alone.

In the SoC, the block is balanced as a clock sink whose registers sit its mean clock arrival behind its `clk`
pin: the SoC's tree reaches the block's `clk` pin 595 ps less that mean after the FFT engine's and the
beamformer's clock pins, 66.1 ps at SS on the delivered build (mean 528.9 ps; at FF the neighbours' FF insertion
less 349.1 ps), and the figure is taken again from each build's clock report. Against registers so clocked, the
stream ports meet their 400 ps input and 355 ps output budgets as signed off, and the insertion limit of 595 ps
holds from the block's own `clk` pin (integration notes, Clock balance and Port timing).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| frame time (`FIGURE frame_cycles`) | 4,200 cycles | 4,145 | bench, test=workload (`signoff --only bench`) |
| base-update loop, bin period | 29, 32 cycles | asserted on every bin, no firing | every bench run |
| clock gates | open for every beat, closed between frames | 11 gates in 12 of 12 runs; fails on 2 planted gate faults | CI, `make ci-clock-gates` (runs/power.rst) |
| power at TT, block, averaged over an 8 ms frame | none in the specification | 19.1 mW (idle 19.0 mW, leakage 4.7 mW, workload 252.4 mW for 4,145 cycles) | `make report-power` (runs/handoff/power.rst), sign-off power |
| testbench runs | all pass, 12 at most, 40 s | 12 of 12, 10.9 s of simulation (with test=copy_cycle) | `signoff --only bench` |
| coverage, lines and branches | 90% | 99.6% lines, 96.5% branches | CI, `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (survivors in runs/mutants.rst) | CI, `signoff --only mutants` |
| planted faults | fail the bench | 2 of 2 | CI, `signoff --only faults` |
| placed WNS at SS, aec_lane | -45 ps | +0.6 ps | runs/partition_route.rst |
| placed WNS at SS, aec_shared | -45 ps | +0.6 ps | runs/partition_route.rst |
| placed WNS at SS, aec_top | -45 ps | +0.8 ps (black-box views) | runs/top_placement.rst |
| cells after synthesis, aec_lane (estimate 19,000) | 57,000 (1.5 x 38,000) | 37,400 | build log, synth_stat |
| cells after synthesis, aec_shared (estimate 22,000) | 66,000 (1.5 x 44,000) | 58,884 | build log, synth_stat |
| cells after synthesis, aec_top own (estimate 12,000) | 36,000 (1.5 x 24,000) | 23,401 | build log, synth_stat |
| scan chains | 16 at the top, every chain shifts | 16 of 16 shift through (final netlists of the signed-off levels) | runs/top_balance.rst, `make scan-shift-aec_top` |
| H-tree tap spread at SS | 20 ps | 9.0 ps routed (u_lane0 227.5, u_lane1 228.0, u_lane2 236.2, u_lane3 227.2, u_shared 232.2 ps) | runs/top_balance.rst, `make checks` |
| partition tree latency | 280 ps within 15 ps | routed means 272.6 ps (lane), 291.1 ps (shared) | runs/partition_rebuild.rst, reports/6_final_insertion.rpt |
| clock insertion, flat, derated | 595 ps | 569.0 ps (an input capture register of u_ingress) on the final netlists and parasitics | runs/top_balance.rst, `make checks` |
| skew, flat | 100 ps | 95.2 ps (a lane SRAM at 473.8 ps to u_ingress's capture registers at 569.0 ps) | runs/top_balance.rst, `make checks` |
| hold-buffer area, every hold buffer (`holdN` and the ECO steps' `hold_mend_cellN`) | under 10% of cell area | 2.21% lane (1,604 buffers, none from the ECO mend), 1.12% shared (1,220, none from the ECO mend), on their final databases; top **not counted** on its final database, open (signoff/pending, `aec_top-hold-buffers`) | runs/hold_buffer_count.rst, `make check-hold-buffers` |
| SLVT share | 25% of cells | 10.5% lane, 17.5% shared, 7.8% top | runs/top_balance.rst, `make checks` |
| utilization after routing | plan 54% lane, 52% shared, within 3 points | 54.0% lane, 53.6% shared | runs/shared_closure.rst, `make check-utilization` |
| flat timing, final netlists and parasitics | setup and hold met | setup +2.4 ps at SS (func), +9.9 ps (shift); hold +8.6 ps at FF (func), +10.9 ps (shift); cross-partition hold +20.7 ps | runs/top_balance.rst, `make checks` |
| top IR, own run with partition loads | 14.0 mV a rail | 30.20 mV VDD, 32.90 mV VSS, vectorless, at the east mouth's rows, not met; 12.10 and 13.30 mV with the candidate grid of runs/top_pdn_mouth.rst on the signed-off keep build; sign-off's ir with the workload 0.90% and 1.02% | runs/top_balance.rst, `make ir-aec_top` |
| IR stacked, top plus partition | 21.0 mV (3%) a rail | 30.18 mV VDD, 32.91 mV VSS at the top's own rows (the own IR run above), not met; 3.78 to 5.09 mV at every partition copy | runs/top_balance.rst, `make ir-stack` |
| lane IR, workload from its pins | 7.0 mV (1%) | 3.52 mV VDD, 3.18 mV VSS (the flow's vectorless 24.1 mV at 0.63 V is not this figure) | runs/ir_levels.rst |
| top routed | no DRC, timing met | 0 router markers after the fifth ECO step; its own extraction reads setup +9.9 ps at SS, hold +11.3 ps at FF, no slew pin | runs/top_balance.rst |
| aec_lane routed and repaired | no DRC, timing met | 0 DRC, setup +2.3 ps at SS, hold +8.6 ps, no slew miss (142.128 x 152.55 um) | runs/shared_closure.rst, `make signoff-aec_lane` |
| sign-off, aec_lane | SIGNOFF PASS | **SIGNOFF PASS** (27 passed, die area goal met) at the final outline, recorded by `make signoff` at b8916c4 | runs/signoff.csv, runs/shared_closure.rst |
| sign-off, aec_shared | SIGNOFF PASS | **SIGNOFF PASS** (27 passed, die area goal met): setup +7.6 ps at SS, hold +3.7 ps at FF; recorded by `make signoff` at b8916c4 | runs/signoff.csv, runs/shared_closure.rst |
| sign-off, aec_top | SIGNOFF PASS | **SIGNOFF PASS** (29 passed, die area goal met): setup +9.9 ps at SS, hold +10.9 ps at FF, routing, drc and lvs clean, ir 0.90% VDD and 1.02% VSS; recorded at b8916c4, the run repeated after a race in `make -j3 signoff` | runs/signoff.csv, runs/top_balance.rst |

Figures come from the runs that the last column names, on the commit that added them; the own checks' clock
figures use placement parasitics and the black-box partition views at the top, so they are estimates.

## What is closed and what is open

Closed:

* The specification, interface specification, integration notes and review table; every review row has its
  final status and the run that covers it (doc/design_review.rst).
* The bit-accurate model (model/) writes the bench's vectors and shows convergence, stability through a playback
  pause and through isolated bursts at the largest step (runs/model_convergence.rst).
* The whole RTL at full size with every unit and all 33 SRAMs; `LANE_CMACS` is 1. RTL freeze is declared
  (doc/specification.rst, RTL freeze).
* The self-checking top-level testbench passes all 12 runs, the four-state run passes, and every clock gate is
  checked against the beats and frames of each run (runs/power.rst). Gate-level reset runs from random and
  all-ones starts pass on both partitions' netlists (runs/reset_gate_starts.rst). A write in the shadow copy
  cycle has its own run (test=copy_cycle, review row L8).
* Scan is stitched at every level (16 chains), and the scan shift simulation pushes a pattern through every
  chain of the final netlists.
* The lane is signed off (SIGNOFF PASS, recorded) at its final outline, rebuilt on the committed scripts.
* The shared partition is signed off (SIGNOFF PASS, recorded, setup +7.6 ps, hold +3.7 ps): its fourth ECO
  step repairs timing and routes only the nets it changes, so the input ports' wires that the earlier steps'
  full reroutes had moved stay as the repair read them (runs/shared_closure.rst).
* The shared partition's floorplan rows: the check's edge-row tolerance and its halo stage were wrong, and the
  placement follows the plan (runs/floorplan_rows.rst).
* IR across the levels: the lane's 24.1 mV was the flow's vectorless figure at 0.63 V; at the workload from its
  pins it uses 3.52 mV of its 7.0 mV, and the stacked drop passes on both rails (runs/ir_levels.rst).
* The top's clock against the partitions': the balance and mend ECO steps bring the top's leaf trees to the
  partitions' registers' mean and clock the core inputs' capture registers later, so flat timing passes (setup
  +2.4 ps at SS, was -22.3 ps) and so does the flat skew (95.2 ps, was 108.1 ps) (runs/top_balance.rst).
* `make signoff` from a clean checkout of b8916c4 at the pinned thread counts: every level SIGNOFF PASS, recorded,
  and every own check of that time but the top's IR run passed (the hold-buffer check among them did not
  yet count the ECO steps' mend cells; open, below). Run with `-j3`, the top's sign-off started beside the
  partitions' and failed on its levels check alone; it passed when run again after them, and the target now
  orders them (b7c1222). The same target on a clean checkout of a0a705a, the keep
  step's build, recorded the same figures.
* Hand-off reports: pins, port budgets, flat timing, clock insertion and taps, scan chains with a STIL file,
  and power (`make handoff-reports`), on the signed-off levels in runs/handoff/; `make handoff` loads every
  view (check-views, integration notes, Hand-off views).
* The release bars: `signoff run --release` passes on every level, the top's on the corrected record (runs/top_balance.rst).

Open (each with its figure in signoff/pending):

* The top's own vectorless IR run (30.20 mV VDD, 32.90 mV VSS against 14.0 mV) and with it the stacked drop
  at the top's own rows (30.18 and 32.91 mV against 21.0 mV). The keep step's removal of the east mouth's
  M2-to-M5 via stacks, which cleared the routing fault, raised it from 15.90 and 21.00 mV, and the grid missed
  the limit before that too. A grid with the corner clear and three short strap pairs around it reads 12.10 and
  13.30 mV on the signed-off keep build and routes at global route without overflow, but has had no detailed
  route; it changes the PDN stage, so the top must be built again from its floorplan (runs/top_pdn_mouth.rst).
  Sign-off's ir run with the workload reads 0.90% and 1.02%.
* The top's hold-buffer share on its final database is not counted. The check's last count of the top is
  1.08% (574 buffers, none from the ECO mend) on the output of its all step; the keep, balance and mend steps
  after it insert the mend's cells (the balance and mend steps logged 55 and 95, the keep step's count is not
  in the records). Were every one a BUFx2, the share would be about 1.4%: an estimate, not a count. The
  top's final database has not been rebuilt for the count: from an empty build folder the shared partition
  takes about 9 hours on the build machine, and the top, which is built on it, about 6.5 hours more
  (runs/hold_buffer_count.rst).
* The global route's model of the strip's mouths, and the repair on the global routes that waits on it
  (`TOP_GRT_REPAIR`), stay open; the routed ECO's steps close the top without them.
* The testbench allows `s_axis_tready` to rise up to 4 cycles late after a dropped packet, so it does not hold
  the rate at which the interface takes a dropped packet (that of its channel) exactly (specification,
  Verification). A known weakness of the bench; no run was added for it.
* The model's ERLE-rise check misses (4.2 dB against 5 dB in 40 frames). The target asks for a faster rate than
  NLMS with 32 weights a bin reaches at any step (floating-point NLMS gains 3.7 dB on the same scene), and neither
  the 0.5 step limit, the normaliser nor the deviation filter's share brings it to 5 dB (runs/model_erle_rise.rst).

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`:

    make -j4 ci

It checks the model and its vectors, runs the four-state reset simulation, runs every bench run with the clock
gate check bound in (seen to fail on its two bad inputs under tests/cases/clock_gate_*), runs
`signoff run signoff/aec_top.toml --only lock,design,bench,coverage,mutants,faults`, takes the shared partition
through global placement with the flow gate (seen to fail on its four bad inputs under tests/cases/flow_gate/) and
the floorplan check, and runs `signoff run --early` on every level. A clean run (commit dcf3887, empty HOME) took 28.4 minutes on 15 cores shared with two layout runs.

The release is rebuilt from its tag with the same tools: check out `v1.0`, point `build/` at an empty folder
(the three levels' results take about 7 GB, and each sign-off run writes a folder of its own beside them), and
run `make signoff`. It builds both partitions side by side and then the top, each at its pinned thread count,
runs sign-off on every level and then the own checks, and stops on the first miss (at present the top's own IR
run). `signoff run signoff/NAME.toml --release --out build/signoff/NAME_rel` then applies the release bars to
each level. The stages' logged run times add up to about nine hours on this machine's 15 cores; the target has
not run from an empty build folder, only from clean checkouts over the content-stamped build.

Other targets:

| target | what it does |
|---|---|
| `make place-aec_lane`, `place-aec_shared`, `place-aec_top` | placed databases under build/ |
| `make route-NAME`, `final-NAME`, `abstract-NAME` | a partition's routed database, GDS and timing views (slow, typical, fast) |
| `make eco-NAME` | a partition's routed ECO steps (designs/partition_eco.mk), which `final-NAME` runs (runs/partition_rebuild.rst) |
| `make eco-aec_top`, `make test-top-eco` | the top's routed ECO steps (TOP_ECO_STEPS in flow/top.mk: design, all, keep, balance, mend), which `final-aec_top` runs (runs/top_route_4.rst, runs/top_balance.rst), and the bad inputs of the keep, balance and mend steps |
| `make global-route-aec_top`, `final-aec_top` | the top through routing and GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, the own checks, the top's IR run and the scan shift simulation |
| `make handoff`, `make check-views`, `make test-handoff-views` | each level's views under build/handoff: the partitions' GDS, LEF, Liberty, netlist, SPEF and SDC, and the block's merged GDS, hierarchical and flat netlists, SPEF at SS, FF and TT, one SDC a mode, and its own LEF and Liberty at SS and FF; every view loaded once (OpenSTA, OpenROAD, KLayout) into build/handoff/check/views.rst, with the kit's abstract-only SRAMs listed as empty cells (integration notes, Hand-off views); and the check's bad inputs |
| `make checks`, `make test-checks` | own checks on the final databases, and their bad inputs |
| `make scan-shift-NAME`, `make test-scan-shift` | scan shift simulation, and its bad inputs |
| `make handoff-reports`, `make test-handoff-reports` | the top's pins by edge and layer (`make report-pins`), port budgets beside flat timing, clock insertion and taps at SS and FF, the scan chains with their shift protocol and a STIL file, each level's leakage and idle power at TT with the frame average (`make report-power`), and the ten worst flat setup and hold paths of both modes with hold across levels (`make report-flat`), under build/handoff/reports; and their bad inputs |
| `make ci-clock-gates`, `make idle-activity` | every bench run with the clock gate check bound in, and the activity of the top's own logic between frames (tests/clock_gates/run.sh) |
| `make test-floorplan-check` | the floorplan check's bad inputs on the placed top and shared partition |
| `make ir-stack`, `make test-ir-stack` | each rail's drop across the levels (the last top IR run at the partitions' pins plus each partition's own drop) against 3% of 0.7 V, and its bad inputs |
| `make synth-cmac` | one CMAC synthesised alone with the partitions' settings, with its cell count (runs/first_synthesis.rst) |
| `python3 model/converge.py` | the model's convergence and stability run |
| `python3 model/erle_rise.py` | the ERLE-rise miss against the step limit, the normaliser, the deviation share and the NLMS rate (runs/model_erle_rise.rst) |
