=========================================
Hand-off reports on the signed-off levels
=========================================

The files here are the output of ``make handoff-reports`` (tools/handoff/, flow/handoff.mk), copied from
build/handoff/reports and not edited, on the final netlists and parasitics of the three signed-off levels:
the lane and the shared partition of runs/shared_closure.rst and the top of runs/top_route_4.rst (scripts of
425a625). The STIL chain file that the same run writes (build/handoff/reports/scan_chains.stil, 1.2 MB) is
not copied.

===========  ==========================================================================================
file         content
===========  ==========================================================================================
pins.rst     the top's pins by edge and layer, and its M9 supply straps
budgets.rst  every partition port group with its budget beside the flat figures at SS, func mode
flat.rst     the ten worst flat setup and hold paths of both modes, and hold across levels on its own
clock.rst    insertion from ``clk`` at SS and FF by region, skew, and the five taps
scan.rst     the 16 chains with clock, ports, length and first and last flop, and the shift protocol
power.rst    leakage, clock and idle power of each level at TT and the average over a frame
===========  ==========================================================================================

Where the budgets are spent unevenly (budgets.rst, groups with a note). Each port is budgeted 70/30: 622 ps
outside the partition, 267 ps inside.

- The lanes' ``err_valid`` and ``epow_data*`` outputs spend 628 to 707 ps outside, over their 622 ps by up
  to 85 ps: ``err_valid`` fans out to every error register of ``u_errsum`` across the strip, and
  ``epow_data*`` run to ``u_csr``'s read registers at the strip's east end. They keep 18.9 to 90.2 ps of
  slack because their inside part takes 158 to 236 ps of the 267. A derivative that moves ``u_errsum`` or
  ``u_csr`` further from a lane, or fills the lane's output cone, has that slack and no more.
- The shared partition's ``refin_data`` inputs spend 306.7 ps inside against 267 (over by 48.4 ps), the
  input chain to ``refin_data_q`` after its pin buffer, and keep 125.9 ps since the top's side takes only
  456.5 ps of its 622.
- ``micin_beat`` into lanes 1 and 3 spends 478 to 515 ps outside and 321 to 333 ps inside: 41.1 and 90.1 ps
  of slack, the least on a lane input.

Every other group keeps over 200 ps of slack. The summary of flat.rst is the flat check's: setup -22.3 ps at
SS in func on the top's input paths (runs/top_route_4.rst, Own checks on this build); hold is met in both
modes.
