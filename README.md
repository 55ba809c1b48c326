# pennyroyal-aec

pennyroyal-aec is the stereo acoustic echo canceller of a far-field smart-speaker SoC. Each 8 ms frame it takes
the spectra of two loudspeaker references and eight microphones on a 64-bit AXI4-Stream input, removes the echo
of both references from every microphone with a partitioned-block frequency-domain NLMS filter (a shared
16-partition base filter per reference plus a 4-partition deviation filter per microphone), and streams the eight
residual spectra out on a second AXI4-Stream port. It is built in ASAP7 at 1.125 GHz (889 ps) as a top level with
one shared partition and four copies of a mic-pair lane, 33 SRAMs in all.

![placed top level](runs/aec_top_placed.png)

The design is described in doc/ (pennyroyal-aec design specification, interface specification, integration
notes and the design review table). It is **not signed off**. Both partitions are routed to GDS (0 DRC) with
their timing views and have full sign-off runs with listed misses (runs/signoff.csv). The top is built on those
views and routed globally with no overflow, but has no GDS or sign-off run yet (see Open below). Figures in the
table below come from commit 6067847 onwards for the partitions and the run each row names.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| frame time (`FIGURE frame_cycles`) | 4,200 cycles | 4,145 | bench, test=workload (`signoff --only bench`) |
| base-update loop, bin period | 29, 32 cycles | asserted on every bin, no firing | every bench run |
| testbench runs | all pass, 12 at most, 40 s | 11 of 11, 11.7 s of simulation | `signoff --only bench` |
| coverage, lines and branches | 90% | 99.6% lines, 98.5% branches | CI, `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (survivors in runs/mutants.rst) | CI, `signoff --only mutants` |
| planted faults | fail the bench | 2 of 2 | CI, `signoff --only faults` |
| placed WNS at SS, aec_lane | -45 ps | +0.6 ps | runs/partition_route.rst |
| placed WNS at SS, aec_shared | -45 ps | +0.6 ps | runs/partition_route.rst |
| placed WNS at SS, aec_top | -45 ps | +0.8 ps (black-box views) | runs/top_placement.rst |
| cells after synthesis, aec_lane (estimate 19,000) | 57,000 (1.5 x 38,000) | 37,400 | build log, synth_stat |
| cells after synthesis, aec_shared (estimate 22,000) | 66,000 (1.5 x 44,000) | 58,884 | build log, synth_stat |
| cells after synthesis, aec_top own (estimate 12,000) | 36,000 (1.5 x 24,000) | 23,401 | build log, synth_stat |
| scan chains | 16 at the top, every chain shifts | 16 of 16 shift through (placed netlists) | runs/scan_shift.rst |
| H-tree tap spread at SS | 20 ps | 2.5 ps, taps at about 205 ps (SLVT buffers), placement parasitics | runs/top_route.rst |
| partition tree latency | 280 ps within 15 ps | routed means 270.5 ps (lane), 326.5 ps (shared), not met | reports/6_final_insertion.rpt |
| clock insertion, flat, derated | 595 ps | 825.5 ps on the clock-tree databases, not met | runs/own_checks.rst |
| skew, flat | 100 ps | 308.7 ps on the clock-tree databases, not met | runs/own_checks.rst |
| hold-buffer area | under 10% of cell area | under 2.6% at every level (clock-tree databases) | runs/own_checks.rst |
| SLVT share | 25% of cells | 7.3% lane, 15.8% shared, 5.4% top | runs/own_checks.rst |
| top at global route | no overflow, timing near met | 0 overflow, WNS -307.2 ps | runs/top_route.rst |
| aec_lane routed | no DRC, timing met | 0 DRC markers, setup +0.5 ps, hold -2.3 ps at FF on one input port | runs/partition_route.rst, `signoff run signoff/aec_lane.toml` |
| sign-off, aec_lane | SIGNOFF PASS | open on slack (setup -7.5 ps at an input port) and electrical (15 pins over slew); mutants 27 of 30 | runs/signoff.csv |
| sign-off, aec_shared | SIGNOFF PASS | open on slack (setup -76.2 ps, hold -23.7 ps), clocks (port skew 64.8 ps) and electrical (189 pins) | runs/signoff.csv |
| sign-off, aec_top | SIGNOFF PASS | not run: the top has no GDS yet | |

Figures come from the runs that the last column names, on the commit that added them; the own checks' clock
figures use placement parasitics and the black-box partition views at the top, so they are estimates.

## What is closed and what is open

Closed:

* The specification, interface specification, integration notes and review table, with the second review's
  cases L11 to L13, B9 and B10 (frame alignment at channel 0, the 0.5 step limit, the register crossing through
  a core reset, no turned SRAM, partition loads in the top's IR run).
* The bit-accurate model (model/) writes the bench's vectors and shows convergence, stability through a playback
  pause and through isolated bursts at the largest step (runs/model_convergence.rst).
* The whole RTL at full size with every unit and all 33 SRAMs; `LANE_CMACS` is 1.
* The self-checking top-level testbench passes all 11 runs; the four-state Icarus run passes and is in CI.
* Every level synthesises and places within the -45 ps target; `signoff run --early` passes on all three levels.
* Scan is stitched at every level (16 chains) and the scan shift simulation pushes a pattern through every chain.

Open (each with its figure in signoff/pending):

* The shared partition routes cleanly since its south pins moved to the channel mouths, but misses setup at its
  control inputs and hold on scan paths, and the slew limit on 189 scan-enable pins. The routed ECO stage mends
  timing and slew but loses the routed M2 wiring, so it is out of the chain (runs/partition_eco.rst).
* The top is routed only globally, on black-box partition views, and misses setup by 307 ps there: the error
  tree and the register read path cross the strip's east end. A gather of those cells after global
  placement moved the congestion instead and was taken out again (runs/top_route.rst).
* The partitions' clock trees come to about 359 ps at SS against the plan's 280 ps, so insertion cannot meet
  595 ps with the plan's 220 ps to the taps; the flat checks on the clock-tree databases read 825.5 ps of
  insertion and 308.7 ps of skew. The clock plan needs another pass.
* The routed lane misses setup by 7.5 ps on one input port and the slew limit on 15 scan-enable pins. The
  partitions' benches now catch 27 of 30 mutants each (runs/mutants.rst).
* The lane's abstracts are written but no top run has used them, and no top IR run, flat timing on routed
  parasitics or scan shift on final netlists has run.
* The shared partition's floorplan check still fails on SRAM rows and halos (CI holds it to signoff/pending).
* The model's ERLE-rise check misses (4.2 dB against 5 dB in 40 frames).
* RTL freeze is not declared: the back end has not yet run through once at every level.

## Building and testing

The project needs these tools on the machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`:

    make -j4 ci

It checks the model and its vectors, runs the four-state reset simulation, runs
`signoff run signoff/aec_top.toml --only lock,design,bench,coverage,mutants,faults`, takes the shared partition
through global placement with the flow gate (seen to fail on its four bad inputs under tests/cases/flow_gate/) and
the floorplan check, and runs `signoff run --early` on every level. A clean run took 20 to 24 minutes on 15 cores.

Other targets:

| target | what it does |
|---|---|
| `make place-aec_lane`, `place-aec_shared`, `place-aec_top` | placed databases under build/ |
| `make route-NAME`, `final-NAME`, `abstract-NAME` | a partition's routed database, GDS and timing views (slow, typical, fast) |
| `make eco-NAME` | the routed ECO stage beside the chain (runs/partition_eco.rst) |
| `make global-route-aec_top`, `final-aec_top` | the top through routing and GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, the own checks, the top's IR run and the scan shift simulation |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level under build/handoff |
| `make checks`, `make test-checks` | own checks on the final databases, and their bad inputs |
| `make scan-shift-NAME`, `make test-scan-shift` | scan shift simulation, and its bad inputs |
| `make test-floorplan-check` | the floorplan check's bad inputs on the placed top |
| `python3 model/converge.py` | the model's convergence and stability run |
