=====================================================
Shared partition: input chains on the line (trial)
=====================================================

The shared partition's sign-off (runs/partition_rebuild.rst) missed setup by 17.8 ps at SS from the input
port refin_data[49] to its register. Its path, from sign-off's ``timing/func/SS/setup.rpt``::

     1    1.5289    0.0153    0.0053    0.9421 v refin_data[49] (in)
     1   38.8951    0.0416    0.0202    0.9624 v input134/Y (BUFx6f_ASAP7_75t_SL)
     1   23.3092    0.0277    0.1314    1.0938 v place10245/Y (BUFx12f_ASAP7_75t_SL)
                    0.1023    0.0318    1.1256 v refin_data_q[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                       -0.0178   slack (VIOLATED)

Read from the routed database (``6_final.odb``): the pin buffer input134 stands at the south edge
(51.1, 2.4 um), the register at (50.8, 84.8 um), just past the south SRAM row, and the buffer between them,
place10245, at (51.1, 176.3 um), 92 um beyond the register; both nets are routed almost wholly on M4. The placement stage's repair had buffered the input
towards where the register then stood; PORT_REGISTER_AT_PIN then moved the register towards its pin at the
tree step, and INPUT_BUFFER_AT_PIN moved the first buffer to the pin, while the buffers between stayed.

Change
======

``scripts/cts_finish.tcl``, INPUT CHAIN BUFFERS: with PORT_REGISTER_AT_PIN, each input that reaches one
register's data pin through single-load buffers has the buffers after its first spread evenly on the line
from the first buffer to the register, before the tree step's detailed placement and repair. At the tree
step it moved 87 buffers of 77 input chains, from 22 to 134 um each::

    cts: input refin_data[55] buffer input141 moved 133.6 um onto the line to refin_data_q\[55\]$_DFF_P_
    cts: input refin_data[8] buffer place10240 moved 80.1 um onto the line to refin_data_q\[8\]$_DFF_P_
    cts: 87 buffers of 77 input chains moved onto the line to their registers

Trial
=====

The shared partition was built again from its tree step with this change in a build folder of its own,
at 7 threads (``make NUM_CORES=7 final-aec_shared``, then ``abstract-aec_shared`` and
``signoff run signoff/aec_shared.toml``), while the top ran at 8; the landed layout is the one before the
change. Figures at SS unless named; the ECO rows are each step's reading of its own extraction.

===================================  =====================================  ================================
figure                               partition rebuild (landed)              input chains on the line (trial)
===================================  =====================================  ================================
global route, setup                  -0.8 ps, 1 endpoint (refin_data[49])    +1.4 ps
global route, hold at FF             +6.9 ps                                 +9.6 ps
as routed, setup                     -79.0 ps, 81 endpoints, -1.64 ns        -52.2 ps, 37 endpoints, -0.69 ns
as routed, slew pins                 251                                     178
after the design step                -64.8 ps                                -51.9 ps, 36 endpoints; 1 slew
                                                                             pin (321.8 of 320 ps)
after the setup step                 -19.8 ps                                -1.5 ps, 1 endpoint; hold -6.5
                                                                             ps at FF
sign-off setup                       -17.8 ps, 6 endpoints                   -5.7 ps, 2 endpoints (rst_n to
                                     (refin_data[49])                        rst_receive_n)
sign-off hold                        -3.7 ps at FF, 1 endpoint               -8.2 ps at FF, 5 endpoints
                                                                             (scan_in[3] to
                                                                             weight_word[0][43]/SI)
sign-off verdict                     OPEN on slack alone                     OPEN on slack alone
utilization, hold buffers, SLVT      53.6%, 1.04%, 17.5%                     53.6%, 1.09%, 17.5%
===================================  =====================================  ================================

The setup step's hold repair ended with RSZ-0064 (unable to repair all hold checks within margin) at
weight_word[0][43]/SI, which its own estimate then read at +0.9 ps over the 10 ps margin; routed and
extracted, the same endpoint read -6.5 ps. That endpoint was the landed build's hold miss too.

Not done
========

- The trial's layout is not adopted: the top on it would need its floorplan-on run again. The change is
  committed, so the next build of the shared partition runs it (and the lane reruns its tree step, whose
  stamp hashes the script, down the same code path as before).
- The trial ran at 7 threads, the flow's builds at 8; a build at 8 threads gives its own figures.
- The hold miss at weight_word[0][43]/SI: the in-session estimate and the routed figure differ by 7 to
  17 ps there, and no larger margin or targeted delay cell was tried.
