#!/usr/bin/env python3
import os
import sys
import textwrap
from dataclasses import dataclass
from pathlib import Path

# Pin BLAS threads, the model is single-threaded
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

from aec_model import BASE_PARTS, DEV_PARTS, MICS, MU_LIMIT, EchoCanceller
from echo_scene import NOISE, EchoScene, Random, frame_packets

ROOT = Path(__file__).resolve().parent.parent
RECORD = ROOT / "runs" / "model_convergence.rst"

CTRL = 0x3
DELTA = 0x0010_0000
MU = 0x8000
SEED = 2024
PAUSE = range(40, 60)
BURST_PERIOD = 125                                # one second of 8 ms frames
BURSTS = 8
BURST_FRAMES = (BURSTS - 1) * BURST_PERIOD + BASE_PARTS


@dataclass
class Row:
    frame: int
    playback: str
    mic_db: float
    residual_db: float
    erle_db: float
    misalignment_db: float
    tail_db: float
    peak_weight: float
    epow: float
    clipped: float
    passthrough: bool


def decibels(value):
    return 10 * np.log10(max(value, 1e-12))


def run(frames, playback, mu=MU, attenuation=0, ctrl=CTRL, common_only=False, mu_limit=MU_LIMIT):
    random = Random(SEED)
    scene = EchoScene(random, attenuation=attenuation)
    if common_only:
        scene.deviation[:] = 0
    canceller = EchoCanceller(mu_limit)
    rows = []
    for frame in range(frames):
        label, refs = playback(frame, scene)
        mics = scene.play(refs)
        beats = [beat for packet in frame_packets(refs, mics) for beat in packet]
        result = canceller.run_frame(beats, ctrl, mu, DELTA)

        mic_power = np.mean(mics.astype(float) ** 2) * 2
        residual_power = np.mean(result.residual.astype(float) ** 2) * 2
        base, deviation = canceller.weights()
        weights = np.repeat(base[:, np.newaxis], MICS, axis=1)
        weights[:, :, :, :DEV_PARTS] += deviation
        path = scene.path()
        error = (weights - path).astype(float) ** 2
        misalignment = np.sum(error) / np.sum(path.astype(float) ** 2)
        tail = np.sum(error[:, :, :, -1]) / np.sum(path[:, :, :, -1].astype(float) ** 2)
        peak = max(np.abs(base).max(), np.abs(deviation).max()) / 2 ** 31

        rows.append(Row(frame, label, decibels(mic_power), decibels(residual_power),
                        decibels(mic_power) - decibels(residual_power), decibels(misalignment), decibels(tail),
                        peak, float(np.mean(result.epow)), float(np.mean(np.abs(mics) >= 32767)),
                        np.array_equal(result.residual, mics)))
    return rows, canceller


# PLAYBACK PATTERNS

def speech_pause(frame, scene):
    if frame in PAUSE:
        return "pause", scene.silence()
    return "speech", scene.speech()


def silent(frame, scene):
    return "silent", scene.silence()


def full_scale(frame, scene):
    return "full", scene.full_scale()


def bursts(frame, scene):
    if frame % BURST_PERIOD == 0:
        return "burst", scene.full_scale()
    return "silent", scene.silence()


def base_alone(mu, mu_limit=MU_LIMIT):
    rows, _ = run(100, lambda frame, scene: ("speech", scene.speech()), mu=mu, ctrl=0x1, common_only=True,
                  mu_limit=mu_limit)
    return rows[-1].misalignment_db


def mean(rows, attribute, frames):
    return float(np.mean([getattr(rows[frame], attribute) for frame in frames]))


# RECORD

def table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    numeric = [all(cell.lstrip("+-").replace(".", "", 1).isdigit() for cell in column) for column in zip(*lines)]

    def layout(line):
        cells = [cell.rjust(width) if right else cell.ljust(width) for cell, width, right in zip(line, widths, numeric)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, layout(header), rule] + [layout(line) for line in lines] + [rule])


def frame_table(rows, frames):
    header = ("frame", "playback", "mic dB", "residual dB", "ERLE dB", "misalign dB", "peak W", "EPOW mean", "clipped")
    lines = []
    for frame in frames:
        row = rows[frame]
        lines.append((str(row.frame), row.playback, f"{row.mic_db:.1f}", f"{row.residual_db:.1f}",
                      f"{row.erle_db:.1f}", f"{row.misalignment_db:.1f}", f"{row.peak_weight:.3f}",
                      f"{row.epow:.0f}", f"{row.clipped:.3f}"))
    return table(header, lines)


def main():
    pause_rows, pause_model = run(100, speech_pause)
    step_runs = {(mu, MU_LIMIT): run(100, speech_pause, mu=mu) for mu in (0x4000, 0xFFFF)}
    step_runs[(MU, MU_LIMIT)] = (pause_rows, pause_model)
    step_runs[(0xFFFF, None)] = run(100, speech_pause, mu=0xFFFF, mu_limit=None)
    silent_rows, silent_model = run(30, silent)
    loud_rows, loud_model = run(60, full_scale, attenuation=2)
    clip_rows, clip_model = run(60, full_scale)
    burst_rows, burst_model = run(BURST_FRAMES, bursts, mu=0xFFFF, attenuation=2)
    free_rows, free_model = run(BURST_FRAMES, bursts, mu=0xFFFF, attenuation=2, mu_limit=None)

    # checks
    misalignment = [row.misalignment_db for row in pause_rows]
    start = mean(pause_rows, "erle_db", range(0, 10))
    before_pause = mean(pause_rows, "erle_db", range(30, 40))
    drift = max(misalignment[40:60]) - misalignment[39]
    restart = max(misalignment[60:70]) - misalignment[59]
    loud_start = mean(loud_rows, "erle_db", range(0, 10))
    loud_end = mean(loud_rows, "erle_db", range(50, 60))
    saturated = [name for model in (pause_model, silent_model, loud_model, clip_model, burst_model)
                 for name, count in model.saturations.items() if count and name in ("Wb", "Wd")]
    limited_rows, _ = step_runs[(0xFFFF, MU_LIMIT)]
    same_step = all(a.residual_db == b.residual_db and a.misalignment_db == b.misalignment_db
                    for a, b in zip(limited_rows, pause_rows))

    # bursts, each read once it has passed through all 16 partitions
    after = [burst * BURST_PERIOD + BASE_PARTS - 1 for burst in range(BURSTS)]
    burst_after = [burst_rows[frame].misalignment_db for frame in after]
    burst_rise = max(max(row.misalignment_db for row in burst_rows[frame:]) for frame in after) - burst_after[0]
    free_tail = [free_rows[frame].tail_db for frame in after]
    free_steps = [later - earlier for earlier, later in zip(free_tail, free_tail[1:])]
    burst_clipped = max(row.clipped for row in burst_rows)
    checks = [
        (f"ERLE rises by more than 5 dB before the pause ({start:.1f} dB in frames 0 to 9, "
         f"{before_pause:.1f} dB in frames 30 to 39)", before_pause > start + 5),
        (f"misalignment falls by more than 6 dB before the pause ({misalignment[0]:.1f} dB at frame 0, "
         f"{misalignment[39]:.1f} dB at frame 39)", misalignment[39] < misalignment[0] - 6),
        (f"misalignment grows by no more than 0.5 dB during the pause (worst rise {drift:+.2f} dB)",
         drift <= 0.5),
        (f"misalignment grows by no more than 0.5 dB in frames 60 to 69 (worst rise {restart:+.2f} dB)",
         restart <= 0.5),
        (f"misalignment falls by more than 3 dB after the restart ({misalignment[59]:.1f} dB at frame 59, "
         f"{misalignment[99]:.1f} dB at frame 99)", misalignment[99] < misalignment[59] - 3),
        ("silent references leave every weight at zero", not any(w.any() for w in silent_model.weights())),
        (f"ERLE rises by more than 5 dB with full-scale references without clipping ({loud_start:.1f} dB in "
         f"frames 0 to 9, {loud_end:.1f} dB in frames 50 to 59)", loud_end > loud_start + 5),
        ("MU = 0xFFFF gives exactly the residuals and misalignment of 0x8000", same_step),
        (f"with bursts at MU = 0xFFFF the misalignment never rises above its value after the first burst "
         f"({burst_after[0]:.1f} dB, worst {burst_rise:+.2f} dB above it)", burst_rise <= 0.0),
        (f"with bursts at MU = 0xFFFF the misalignment falls over the {BURSTS} bursts "
         f"({burst_after[0]:.1f} dB after the first, {burst_after[-1]:.1f} dB after the last)",
         burst_after[-1] < burst_after[0] - 6),
        (f"without the limit the last partition's error grows with every burst (by {min(free_steps):.1f} to "
         f"{max(free_steps):.1f} dB) and ends above the path ({free_tail[-1]:+.1f} dB)",
         min(free_steps) > 1.0 and free_tail[-1] > 0),
        ("no weight saturates in any run", not saturated),
    ]
    failed = [text for text, passed in checks if not passed]
    erle_note = ""
    if not checks[0][1]:
        erle_note = "\n\n" + textwrap.fill(
            f"The first check failed. ERLE gained {before_pause - start:.1f} dB over the first 40 frames, short of "
            "the 5 dB it asks for. The misalignment fell steadily over the same frames, so the filter converges. "
            "No step, normaliser or deviation share of the model reaches 5 dB on this scene, because 5 dB between "
            "windows 30 frames apart is faster than NLMS with 32 weights a bin converges at any step "
            "(runs/model_erle_rise.rst).", 115)

    # step size comparison
    step_lines = []
    for (mu, mu_limit), (rows, _) in sorted(step_runs.items(), key=lambda item: (item[0][0], item[0][1] is None)):
        step = min(mu, mu_limit or mu) / 65536
        step_lines.append((f"0x{mu:04X}", "none" if mu_limit is None else f"0x{mu_limit:04X}", f"{step:.3f}",
                           f"{mean(rows, 'erle_db', range(30, 40)):.1f}", f"{rows[39].misalignment_db:.1f}",
                           f"{mean(rows, 'erle_db', range(90, 100)):.1f}", f"{rows[99].misalignment_db:.1f}"))

    base_only = {MU: base_alone(MU), 0xFFFF: base_alone(0xFFFF, mu_limit=None)}

    burst_lines = []
    for burst, frame in enumerate(after):
        limited, free = burst_rows[frame], free_rows[frame]
        burst_lines.append((str(burst + 1), str(frame), f"{limited.misalignment_db:.1f}", f"{limited.tail_db:.1f}",
                            f"{limited.peak_weight:.3f}", f"{free.misalignment_db:.1f}", f"{free.tail_db:.1f}",
                            f"{free.peak_weight:.3f}"))
    pause_frames = sorted(set(range(4, 100, 5)) | {0, 1, 2, 39, 40, 41, 59, 60, 61, 62, 99})
    loud_frames = sorted(set(range(4, 60, 5)) | {0, 1, 2, 59})
    residual_equal = all(row.passthrough for row in silent_rows)
    noise_power = 2 * ((2 * NOISE + 1) ** 2 - 1) / 12
    clip_tail = mean(clip_rows, "erle_db", range(50, 60))
    clip_share = mean(clip_rows, "clipped", range(0, 60))
    r_saturated = clip_model.saturations["R"]

    text = f"""\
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
Uncorrelated noise of plus or minus {NOISE} LSB is added at every microphone.

Unless stated otherwise, the registers are ``CTRL`` = 0x{CTRL:X}, ``MU`` = 0x{MU:04X} and ``DELTA`` = 0x{DELTA:08X}, and the
seed is {SEED}. The figures are per frame, over all eight microphones and 128 bins:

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

{frame_table(pause_rows, pause_frames)}

ERLE during the pause compares the echo tail and the noise with the residual and means little once the history
is empty. The smoothed reference power falls by 1/16 a frame through the pause, more slowly than the history
empties, so the step relative to the energy left in the history falls and the tail partitions are not overdriven.
At the restart the power rises by 1/16 of the new level a frame, as fast as the history fills.

Step size
=========

The same scene with three values of ``MU``, and once more with 0xFFFF and the hardware's limit on ``MU`` taken
out of the model (a model-only option, step 1):

{table(("MU", "limit", "step", "ERLE 30-39 dB", "misalign 39 dB", "ERLE 90-99 dB", "misalign 99 dB"), step_lines)}

``MU`` = 0xFFFF acts as 0x8000, and its run {"equalled" if same_step else "did not equal"} the 0x8000 run in every frame.
Without the limit, step 1 converges more slowly than 0.5 on this scene. Both the base and the deviation filters
correct the common part of the error in partitions 0 to 3, so the step there is close to twice ``MU``. The same
scene without per-microphone differences and with ``CTRL`` = 0x1 (base alone) reached
{base_only[0xFFFF]:.1f} dB of misalignment at frame 99 with step 1 (no limit) and {base_only[MU]:.1f} dB with 0x{MU:04X}.

Isolated bursts
===============

Here the references carry one frame at full scale every {BURST_PERIOD} frames (one second of 8 ms frames) and are silent in
between. The echo path is attenuated by 12 dB as in the full-scale run below, and ``MU`` is 0xFFFF. The smoothed
reference power decays by 1/16 a frame, to about {100 * (15 / 16) ** BURST_PERIOD:.2f}% of a burst's between two bursts, so each burst meets
an empty normaliser. The run has {BURSTS} bursts ({BURST_FRAMES} frames) and is made twice, once with the hardware's limit,
which makes 0xFFFF act as 0x8000, and once without it (step 1, model only). Each row is read {BASE_PARTS - 1} frames after its
burst, when the burst has passed through every partition. tail dB is the misalignment of partition 15 alone, whose
normaliser has decayed the most by the time the burst reaches it.

{table(("burst", "frame", "misalign dB", "tail dB", "peak W", "no limit: misalign dB", "tail dB", "peak W"), burst_lines)}

With the limit the misalignment fell with every burst and never rose above its value after the first (worst
{burst_rise:+.2f} dB). Without the limit the error of
the tail partition grew by {min(free_steps):.1f} to {max(free_steps):.1f} dB with each burst, and the filter diverged. The
normaliser of partition 15 has fallen to ``(15/16)**15`` of the burst's power when the burst reaches it, so its
loop gain is 2.63 times the step, and step 1 leaves -1.63 times the error that it corrects. The growth stays
below the 4.2 dB that this gives because a burst corrects only the part of a bin's error that lies along its
two reference values, and the rest of the error carries over. No microphone sample clipped (largest share
{burst_clipped:.3f}).

Silent references
=================

With both references at zero for 30 frames the microphones carry noise alone. Every weight stayed at zero, and
the residual {"equalled" if residual_equal else "did not equal"} the microphone in every frame. ``EPOW`` settled
at {silent_rows[-1].epow:.0f}, against the noise power of about {noise_power:.0f} per bin. Note that the ``>>> 3``
of the smoothing rounds down, so ``EP`` rests up to 7 below a steady input.

Full-scale references
=====================

Both references carry -32768 or 32767 in every I and Q, chosen at random. With the echo path attenuated by
12 dB the microphones stay below full scale:

{frame_table(loud_rows, loud_frames)}

With the path of the other runs {clip_share:.1%} of the microphone samples clip, ``R`` saturated {r_saturated}
times in 60 frames, and ERLE reached {clip_tail:.1f} dB in frames 50 to 59. The clipped echo is not linear in the
references, so no linear filter removes it.

Checks
======

{table(("check", "result"), [(text, "pass" if passed else "FAIL") for text, passed in checks])}{erle_note}

What this does not show
=======================

* It is the model only. The RTL is compared with the model through the test vectors, not here.
* The echo is synthetic, with spectra independent from frame to frame and bin to bin, no double talk and no
  change of the echo path.
* The burst run has {BURSTS} bursts. Without the limit it shows the growth, not where the weights would end up.
* ERLE stays far from the noise floor within 100 frames. A 16-partition filter normalised over 32 taps converges
  over hundreds of frames, and the steady state was not run.
* No plot was made.
"""
    RECORD.parent.mkdir(parents=True, exist_ok=True)
    RECORD.write_text(text)
    print(f"wrote {RECORD.relative_to(ROOT)}")
    for line in failed:
        print(f"FAIL {line}")
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
