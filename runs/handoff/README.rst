=========================================
Hand-off reports on the signed-off levels
=========================================

The files here are the output of ``make handoff-reports`` (tools/handoff/, flow/handoff.mk), copied from
build/handoff/reports and not edited, on the final netlists and parasitics of the three signed-off levels:
the lane and the shared partition of runs/shared_closure.rst and the top of runs/top_balance.rst (scripts of
b8916c4). The STIL chain file that the same run writes (build/handoff/reports/scan_chains.stil, 1.2 MB) is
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

- ``micin_beat`` into lane 1 spends 545.9 ps outside and 333.4 ps inside (over by 66.4 ps) and keeps 9.7 ps,
  the least of any group; into lane 3 it keeps 58.7 ps. The top's leaf trees now reach their registers at the
  partitions' latency, so the top's side of these paths launches later than on the keep step's build, where
  they kept 41.1 and 90.1 ps. A derivative that moves the ingress logic further from lane 1 has no room.
- The lanes' ``err_valid`` and ``epow_data*`` outputs spend 632.7 to 688.0 ps outside, over their 622 ps by
  10.7 to 66.0 ps: ``err_valid`` fans out to every error register of ``u_errsum`` across the strip, and
  ``epow_data*`` run to ``u_csr``'s read registers at the strip's east end. They keep 38.0 to 98.1 ps because
  their inside part takes 158 to 235 ps of the 267.
- The shared partition's ``refin_data`` inputs spend 315.9 ps inside against 267 (over by 48.9 ps), the input
  chain to ``refin_data_q`` after its pin buffer, and keep 94.1 ps.
- Lane 1's ``ctl_bin`` and the ``micin_data`` inputs of lanes 1 and 3 run 24.6 to 59.7 ps over their inside
  budget and keep over 180 ps.

Every other group keeps over 89 ps of slack. The summary of flat.rst is the flat check's: setup +2.4 ps and
hold +8.6 ps, met in both modes (runs/top_balance.rst, Own checks on this build).
