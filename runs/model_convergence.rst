=====================
Model convergence run
=====================

We ran the bit-accurate model on a synthetic stereo echo to see the filter converge and stay stable when
playback stops and restarts, and through isolated loud bursts. The run is repeated with ``python3 model/converge.py``, which rewrites this record.

Setup
=====

The scene is the one the test vectors use. Each reference carries random complex spectra at a level drawn per
frame between 2**10 and 2**13, with the amplitude falling linearly to a quarter at bin 127. Every microphone
hears both references through a 16-partition echo path that is common to all microphones, plus its own
difference in the first four partitions. The common taps are drawn within plus or minus 0.25 in the first
partition, a bound that halves every four partitions, and the differences within plus or minus 1/64.
Uncorrelated noise of plus or minus 16 LSB is added at every microphone.

Unless stated otherwise, the registers are ``CTRL`` = 0x3, ``MU`` = 0x8000 and ``DELTA`` = 0x00100000, and the
seed is 2024. The figures are per frame, over all eight microphones and 128 bins:

* mic dB and residual dB are the mean power per bin of ``D`` and ``R`` in LSB squared;
* ERLE is their ratio;
* misalignment is the error of base plus deviation weights against the true path of each microphone, relative
  to the path;
* peak W is the largest weight magnitude as a fraction of the weight range (2.0);
* EPOW mean is the mean of ``EPOW0`` to ``EPOW7`` after the frame;
* clipped is the share of microphone samples at full scale.

Playback, pause and restart
===========================

Playback runs for frames 0 to 39, stops for frames 40 to 59 and restarts at frame 60. The pause is longer than
the 16-frame history, so every partition sees silence before the restart.

=====  ========  ======  ===========  =======  ===========  ======  =========  =======
frame  playback  mic dB  residual dB  ERLE dB  misalign dB  peak W  EPOW mean  clipped
=====  ========  ======  ===========  =======  ===========  ======  =========  =======
    0  speech      57.2         57.2      0.0         -0.8   0.072      66004    0.000
    1  speech      56.4         55.5      0.9         -1.2   0.075     102457    0.000
    2  speech      61.3         57.3      4.1         -1.6   0.087     156020    0.000
    4  speech      61.9         59.2      2.7         -2.2   0.090     272086    0.000
    9  speech      63.0         60.3      2.7         -3.6   0.080     638248    0.000
   14  speech      64.7         59.1      5.6         -4.6   0.083     730542    0.000
   19  speech      64.1         59.1      5.0         -5.5   0.076     787727    0.000
   24  speech      63.3         57.9      5.4         -6.2   0.080     740322    0.000
   29  speech      63.4         56.9      6.4         -6.9   0.078     631127    0.000
   34  speech      64.0         56.2      7.8         -7.7   0.080     538036    0.000
   39  speech      62.0         54.6      7.3         -8.3   0.080     426293    0.000
   40  pause       60.8         54.1      6.6         -8.4   0.080     405499    0.000
   41  pause       59.1         53.3      5.8         -8.5   0.080     381552    0.000
   44  pause       54.4         50.7      3.7         -8.8   0.080     303904    0.000
   49  pause       46.7         45.2      1.5         -9.0   0.080     184372    0.000
   54  pause       34.8         34.7      0.1         -9.1   0.080     100042    0.000
   59  pause       22.6         22.6      0.0         -9.1   0.080      51399    0.000
   60  speech      47.7         34.6     13.1         -9.1   0.080      45334    0.000
   61  speech      58.6         44.2     14.4         -9.2   0.079      42947    0.000
   62  speech      62.4         49.0     13.3         -9.3   0.080      47601    0.000
   64  speech      62.6         49.6     13.0         -9.7   0.081      59337    0.000
   69  speech      63.3         52.2     11.2        -10.4   0.076     102116    0.000
   74  speech      60.9         52.1      8.8        -11.1   0.074     129922    0.000
   79  speech      64.0         51.6     12.4        -11.8   0.073     140528    0.000
   84  speech      64.5         51.6     12.9        -12.5   0.072     140784    0.000
   89  speech      64.4         51.7     12.7        -13.1   0.073     135970    0.000
   94  speech      63.1         50.1     13.0        -13.7   0.073     121872    0.000
   99  speech      63.2         49.5     13.7        -14.2   0.073     104278    0.000
=====  ========  ======  ===========  =======  ===========  ======  =========  =======

ERLE during the pause compares the echo tail and the noise with the residual and means little once the history
is empty. The smoothed reference power falls by 1/16 a frame through the pause, more slowly than the history
empties, so the step relative to the energy left in the history falls and the tail partitions are not overdriven.
At the restart the power rises by 1/16 of the new level a frame, as fast as the history fills.

Step size
=========

The same scene with three values of ``MU``, and once more with 0xFFFF and the hardware's limit on ``MU`` taken
out of the model (a model-only option, step 1):

======  ======  =====  =============  ==============  =============  ==============
MU      limit    step  ERLE 30-39 dB  misalign 39 dB  ERLE 90-99 dB  misalign 99 dB
======  ======  =====  =============  ==============  =============  ==============
0x4000  0x8000  0.250            5.1            -6.1            9.5           -10.2
0x8000  0x8000  0.500            6.9            -8.3           13.3           -14.2
0xFFFF  0x8000  0.500            6.9            -8.3           13.3           -14.2
0xFFFF  none    1.000            2.9            -4.4            8.9           -10.2
======  ======  =====  =============  ==============  =============  ==============

``MU`` = 0xFFFF acts as 0x8000, and its run equalled the 0x8000 run in every frame.
Without the limit, step 1 converges more slowly than 0.5 on this scene. Both the base and the deviation filters
correct the common part of the error in partitions 0 to 3, so the step there is close to twice ``MU``. The same
scene without per-microphone differences and with ``CTRL`` = 0x1 (base alone) reached
-15.5 dB of misalignment at frame 99 with step 1 (no limit) and -12.7 dB with 0x8000.

Isolated bursts
===============

Here the references carry one frame at full scale every 125 frames (one second of 8 ms frames) and are silent in
between. The echo path is attenuated by 12 dB as in the full-scale run below, and ``MU`` is 0xFFFF. The smoothed
reference power decays by 1/16 a frame, to about 0.03% of a burst's between two bursts, so each burst meets
an empty normaliser. The run has 8 bursts (891 frames) and is made twice, once with the hardware's limit,
which makes 0xFFFF act as 0x8000, and once without it (step 1, model only). Each row is read 15 frames after its
burst, when the burst has passed through every partition. tail dB is the misalignment of partition 15 alone, whose
normaliser has decayed the most by the time the burst reaches it.

=====  =====  ===========  =======  ======  =====================  =======  ======
burst  frame  misalign dB  tail dB  peak W  no limit: misalign dB  tail dB  peak W
=====  =====  ===========  =======  ======  =====================  =======  ======
    1     15         -3.1     -2.5   0.016                    0.2      2.6   0.032
    2    140         -6.4     -5.6   0.020                    0.6      5.2   0.033
    3    265         -9.1     -7.8   0.020                    1.4      7.9   0.033
    4    390        -11.7    -10.3   0.021                    2.3     10.5   0.035
    5    515        -14.7    -12.9   0.019                    3.3     13.1   0.040
    6    640        -17.9    -15.6   0.019                    4.4     15.7   0.054
    7    765        -20.2    -17.6   0.020                    5.7     18.4   0.064
    8    890        -22.9    -19.6   0.019                    7.1     21.1   0.068
=====  =====  ===========  =======  ======  =====================  =======  ======

With the limit the misalignment fell with every burst and never rose above its value after the first (worst
+0.00 dB). Without the limit the error of
the tail partition grew by 2.6 to 2.7 dB with each burst, and the filter diverged. The
normaliser of partition 15 has fallen to ``(15/16)**15`` of the burst's power when the burst reaches it, so its
loop gain is 2.63 times the step, and step 1 leaves -1.63 times the error that it corrects. The growth stays
below the 4.2 dB that this gives because a burst corrects only the part of a bin's error that lies along its
two reference values, and the rest of the error carries over. No microphone sample clipped (largest share
0.000).

Silent references
=================

With both references at zero for 30 frames the microphones carry noise alone. Every weight stayed at zero, and
the residual equalled the microphone in every frame. ``EPOW`` settled
at 172, against the noise power of about 181 per bin. Note that the ``>>> 3``
of the smoothing rounds down, so ``EP`` rests up to 7 below a steady input.

Full-scale references
=====================

Both references carry -32768 or 32767 in every I and Q, chosen at random. With the echo path attenuated by
12 dB the microphones stay below full scale:

=====  ========  ======  ===========  =======  ===========  ======  =========  =======
frame  playback  mic dB  residual dB  ERLE dB  misalign dB  peak W  EPOW mean  clipped
=====  ========  ======  ===========  =======  ===========  ======  =========  =======
    0  full        71.0         71.0      0.0         -0.8   0.016    1590576    0.000
    1  full        72.8         71.1      1.7         -1.3   0.018    2991538    0.000
    2  full        73.8         71.1      2.6         -1.6   0.021    4243631    0.000
    4  full        75.0         72.3      2.7         -2.3   0.022    7153040    0.000
    9  full        74.9         71.9      3.0         -3.6   0.022   12028788    0.000
   14  full        75.8         71.8      4.0         -4.6   0.023   13502176    0.000
   19  full        75.8         70.4      5.4         -5.4   0.022   12875492    0.000
   24  full        76.1         69.8      6.2         -6.2   0.021   11637667    0.000
   29  full        75.7         68.9      6.8         -6.9   0.020    9893543    0.000
   34  full        76.2         68.0      8.2         -7.6   0.020    8552147    0.000
   39  full        75.7         67.6      8.1         -8.3   0.019    7387085    0.000
   44  full        74.9         66.6      8.3         -8.9   0.019    6361374    0.000
   49  full        75.9         65.9     10.0         -9.6   0.019    5446497    0.000
   54  full        75.6         65.5     10.1        -10.2   0.019    4691834    0.000
   59  full        76.4         65.3     11.2        -10.8   0.019    4162765    0.000
=====  ========  ======  ===========  =======  ===========  ======  =========  =======

With the path of the other runs 5.4% of the microphone samples clip, ``R`` saturated 56
times in 60 frames, and ERLE reached 9.4 dB in frames 50 to 59. The clipped echo is not linear in the
references, so no linear filter removes it.

Checks
======

================================================================================================================================  ======
check                                                                                                                             result
================================================================================================================================  ======
ERLE rises by more than 5 dB before the pause (2.7 dB in frames 0 to 9, 6.9 dB in frames 30 to 39)                                FAIL
misalignment falls by more than 6 dB before the pause (-0.8 dB at frame 0, -8.3 dB at frame 39)                                   pass
misalignment grows by no more than 0.5 dB during the pause (worst rise -0.12 dB)                                                  pass
misalignment grows by no more than 0.5 dB in frames 60 to 69 (worst rise -0.01 dB)                                                pass
misalignment falls by more than 3 dB after the restart (-9.1 dB at frame 59, -14.2 dB at frame 99)                                pass
silent references leave every weight at zero                                                                                      pass
ERLE rises by more than 5 dB with full-scale references without clipping (2.4 dB in frames 0 to 9, 10.0 dB in frames 50 to 59)    pass
MU = 0xFFFF gives exactly the residuals and misalignment of 0x8000                                                                pass
with bursts at MU = 0xFFFF the misalignment never rises above its value after the first burst (-3.1 dB, worst +0.00 dB above it)  pass
with bursts at MU = 0xFFFF the misalignment falls over the 8 bursts (-3.1 dB after the first, -22.9 dB after the last)            pass
without the limit the last partition's error grows with every burst (by 2.6 to 2.7 dB) and ends above the path (+21.1 dB)         pass
no weight saturates in any run                                                                                                    pass
================================================================================================================================  ======

The first check failed. ERLE gained 4.2 dB over the first 40 frames, short of the 5 dB it asks for. The
misalignment fell steadily over the same frames, so the filter converges. No step, normaliser or deviation share of
the model reaches 5 dB on this scene, because 5 dB between windows 30 frames apart is faster than NLMS with 32
weights a bin converges at any step (runs/model_erle_rise.rst).

What this does not show
=======================

* It is the model only. The RTL is compared with the model through the test vectors, not here.
* The echo is synthetic, with spectra independent from frame to frame and bin to bin, no double talk and no
  change of the echo path.
* The burst run has 8 bursts. Without the limit it shows the growth, not where the weights would end up.
* ERLE stays far from the noise floor within 100 frames. A 16-partition filter normalised over 32 taps converges
  over hundreds of frames, and the steady state was not run.
* No plot was made.
