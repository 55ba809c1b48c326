================
Model ERLE rise
================

The convergence run checks that ERLE, averaged over frames 30 to 39, is more than 5 dB above its average over
frames 0 to 9, on the playback scene of runs/model_convergence.rst (seed 2024, ``MU`` = 0x8000, ``CTRL`` = 0x3).
The model misses it:

.. code-block:: text

   $ python3 model/converge.py
   FAIL ERLE rises by more than 5 dB before the pause (2.7 dB in frames 0 to 9, 6.9 dB in frames 30 to 39)
   11 passed, 1 failed

We looked for the cause among the step limit of 0.5, the normaliser over the 16 partitions of both references
and the deviation filter's share, and then against the convergence rate that a filter of this size can reach.

Candidates
==========

Each candidate changes the model's arithmetic at one point and runs the check's scene for 40 frames. The rise
column is seed 2024, the check's own. The mean, min and max columns are over seeds 2024 and 1 to 8, each a
different echo path and reference sequence. The first row is the model itself (before), and every other row is
one change (after).

======================================================  ========  ==========  ====  =========  ========  ========  ===========
run                                                     ERLE 0-9  ERLE 30-39  rise  rise mean  rise min  rise max  misalign 39
======================================================  ========  ==========  ====  =========  ========  ========  ===========
specification: MU 0x8000, 16 x (P0 + P1), both filters      2.73        6.94  4.21       4.91      4.21      5.71        -8.30
step 0.25 (MU 0x4000)                                       1.98        5.12  3.14       3.62      3.14      4.12        -6.08
step 0.625 (MU 0xA000, no limit)                            2.66        6.95  4.29       4.99      4.25      5.87        -8.34
step 0.75 (MU 0xC000, no limit)                             2.29        6.35  4.06       4.72      3.93      5.57        -7.75
step 1 (MU 0xFFFF, no limit)                                0.56        2.87  2.32       2.95      2.32      3.62        -4.40
normaliser 12 x (P0 + P1)                                   2.59        6.83  4.24       4.94      4.18      5.82        -8.23
normaliser 20 x (P0 + P1)                                   2.58        6.52  3.94       4.59      3.94      5.27        -7.80
normaliser 32 x P of each reference                         1.98        6.60  4.62       5.16      4.62      5.79        -7.89
normaliser from the history's energy                        2.70        6.43  3.73       4.47      3.73      5.23        -7.85
deviation filter off (CTRL 0x1)                             1.98        5.52  3.54       3.92      3.48      4.43        -6.55
deviation step x 0.5                                        2.50        6.57  4.07       4.66      4.07      5.28        -7.85
deviation step x 2                                          2.29        6.62  4.34       5.06      4.34      5.91        -8.01
base step x 1.5                                             2.65        6.76  4.11       4.79      4.01      5.67        -8.16
======================================================  ========  ==========  ====  =========  ========  ========  ===========

* The step limit is not the cause. The rise peaks between steps 0.5 and 0.625 and falls above them, to 2.32 dB
  at step 1. Lifting the limit gains 0.08 dB at best.
* The normaliser is not the cause. Counting 12 partitions gains 0.03 dB, counting the deviation's 8 weights
  as well (20) loses 0.27 dB, and the history's exact energy loses 0.48 dB. A normaliser of 32 times each
  reference's own power gains the most, 0.41 dB to 4.62 dB, and still misses.
* The deviation filter helps. Without it the rise is 3.54 dB, and doubling its step gains 0.13 dB.

Rate of a 32-weight filter
==========================

The customer's requirements (Function) fix the filter's size: 16 partitions for each of two references, so 32
complex weights a bin, adapted once per 8 ms frame. With independent inputs the misalignment of NLMS falls by
``10*log10(1 - s*(2 - s)/32)`` a frame at step ``s``, which is -0.103 dB at 0.5 and -0.138 dB at the best step
of 1. The centres of the check's two windows lie 30 frames apart, so even the best step gives about 4.1 dB in
the steady state. The same scene through floating-point NLMS with the history's exact energy (one microphone,
32 weights a bin) and through the model with its history filled first gives:

===============================================  ========  ==========  ====  =========  ========  ========  ===========
run                                              ERLE 0-9  ERLE 30-39  rise  rise mean  rise min  rise max  misalign 39
===============================================  ========  ==========  ====  =========  ========  ========  ===========
specification, history filled first (16 frames)      0.95        5.76  4.81       4.95      4.51      5.33  -6.51
float NLMS, one microphone, step 0.5                 1.92        4.87  2.95       3.36      2.94      3.74
float NLMS, one microphone, step 1                   2.70        6.42  3.72       4.35      3.54      5.09
float NLMS, step 1, history filled first             0.59        4.36  3.77       4.05      3.51      4.48
===============================================  ========  ==========  ====  =========  ========  ========  ===========

The lines that the same script prints for a 200-frame run of the model:

.. code-block:: text

   misalignment -8.30 dB at frame 39, -25.65 dB at frame 199, -0.108 dB a frame
   32-tap NLMS rate 10*log10(1 - step*(2 - step)/32): -0.103 dB at 0.5, -0.138 dB at 1
   ERLE first gains 5 dB over frames 0 to 9 in frames 34 to 43

The model converges at the rate that NLMS gives at its step, and over the first 40 frames it already beats
floating-point NLMS at the best step (4.21 against 3.72 dB). It gains the difference because the deviation
filter adds its own step in partitions 0 to 3, which hold about three quarters of the path's energy.

The start window is not an unadapted baseline. ERLE reaches 4.1 dB at frame 2, because the history then holds
only a few frames and the normaliser, rising by 1/16 a frame from zero, follows that small energy, so the first
partitions converge in a few frames. With the history filled before adaptation starts, the start window falls
to 0.95 dB, the end window falls too, and the rise is 4.81 dB. The transient costs 0.6 dB of the rise and
does not cause the miss by itself.

Cause and outcome
=================

The miss comes from the check's target, not from the algorithm. A 5 dB rise between windows 30 frames apart
asks for a faster rate than NLMS with 32 weights a bin reaches at any step, and none of the three candidates
brings seed 2024 to 5 dB. The check is met four frames later (frames 34 to 43), and across 9 seeds the model's
rise spreads from 4.21 to 5.71 dB with seed 2024 the lowest.

* The model and the RTL are unchanged. The best candidate gains 0.41 dB, none meets the check, and none
  gives a failing check as a reason to change the frozen RTL.
* The check is unchanged. Its 5 dB, its 40 frames and its scene date from the model's first version. The
  requirements give no convergence rate, ERLE or frame count, and the specification asks only that the
  filter converges and stays stable, so no stated figure supports a different target.
* The miss stays listed, with this cause, in the README, in the design review table (L5) and in
  signoff/pending under ``model-erle-rise``.

Commands
========

* ``python3 model/converge.py`` gives the check's figures and rewrites runs/model_convergence.rst (15 s,
  one thread). It exits 1 on this miss.
* ``python3 model/erle_rise.py`` prints both tables and the 200-frame lines above (36 s, one thread). It first
  checks that its candidate model with the specification's settings gives exactly the model's residuals, and
  this was seen to fail with the candidate's deviation step doubled by default.

What was not run
================

* The RTL and the testbench, since nothing in the RTL or in the model changed.
* A scene other than the check's. Its spectra are independent from frame to frame and bin to bin, so the rate
  above is that of white input. Correlated references, such as real music, converge more slowly.
* Seeds beyond the nine in the tables.
