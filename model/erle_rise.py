#!/usr/bin/env python3
import os
import sys

# Pin BLAS threads, the model is single-threaded
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import aec_model as model
from aec_model import BASE_PARTS, BINS, DEV_PARTS, MICS, REFS, SLOTS, EchoCanceller, product
from converge import CTRL, DELTA, MU, SEED, decibels, table
from echo_scene import EchoScene, Random, frame_packets

SEEDS = (SEED, 1, 2, 3, 4, 5, 6, 7, 8)
FRAMES = 40
LONG_FRAMES = 200


def quantised_step(denom, mu):
    mantissa = np.zeros(denom.shape, dtype=np.int64)
    shift = np.zeros(denom.shape, dtype=np.int64)
    for index, value in np.ndenumerate(denom):
        k = int(value).bit_length() - 16
        q = ((1 << 31) - 1) // (int(value) >> k)
        mantissa[index] = (mu * q) >> 16
        shift[index] = k - 1
    return mantissa, shift


class Candidate(EchoCanceller):
    """The model with the step's normaliser and the two filters' shares open to change.

    normaliser is "both" (parts times P0 + P1, the specification's at 16), "each" (every reference's weights
    stepped by parts times its own power) or "history" (the energy that the history holds in the bin).
    """

    def __init__(self, normaliser="both", parts=16, base_share=1.0, deviation_share=1.0, mu_limit=model.MU_LIMIT):
        self.normaliser = normaliser
        self.parts = parts
        self.base_share = base_share
        self.deviation_share = deviation_share
        super().__init__(mu_limit)

    def steps(self, x, mu, delta):
        mu &= 0xFFFF
        if self.mu_limit is not None:
            mu = min(mu, self.mu_limit)
        delta = max(delta, model.DELTA_FLOOR)
        if self.normaliser == "both":
            denom = self.parts * (self.power[0] + self.power[1])[np.newaxis] + delta
        elif self.normaliser == "each":
            denom = self.parts * self.power + delta
        elif self.normaliser == "history":
            denom = (x[0] * x[0] + x[1] * x[1]).sum(axis=(0, 1))[np.newaxis] + delta
        else:
            raise ValueError(self.normaliser)
        mantissa, shift = quantised_step(denom, mu)
        return mantissa[:, np.newaxis], shift[:, np.newaxis]

    def process(self, mic, adapt_base, adapt_dev, mu, delta):
        slots = (self.frame_index - np.arange(BASE_PARTS)) % SLOTS
        x = self.history[:, slots].transpose(0, 2, 1, 3)
        x_dev = x[:, np.newaxis, :, :DEV_PARTS]

        # estimates and errors
        yb = self.sat("Yb", product(self.base, x, "normal").sum(axis=(1, 2)) >> 22, 32)
        yd = self.sat("Yd", product(self.deviation, x_dev, "normal").sum(axis=(2, 3)) >> 22, 32)
        error = self.sat("E", (mic << 8) - yd - yb[:, np.newaxis], 32)
        residual = self.sat("R", error >> 8, 16)
        error_avg = error.sum(axis=1) >> 3

        # updates, a share of 1.0 being the specification's arithmetic
        mantissa, shift = self.steps(x, mu, delta)
        if adapt_base and self.base_share:
            scaled = (error_avg[:, np.newaxis, np.newaxis] * mantissa) >> shift
            scaled = np.round(scaled * self.base_share).astype(np.int64)
            scaled = self.sat("G base", np.broadcast_to(scaled, (2, REFS, 1, BINS)), 32)
            self.base = self.sat("Wb", self.base + (product(scaled, x, "conjugate") >> 10), 32)
        if adapt_dev and self.deviation_share:
            scaled = (error[:, :, np.newaxis, np.newaxis] * mantissa) >> shift
            scaled = np.round(scaled * self.deviation_share).astype(np.int64)
            scaled = self.sat("G dev", np.broadcast_to(scaled, (2, MICS, REFS, 1, BINS)), 32)
            self.deviation = self.sat("Wd", self.deviation + (product(scaled, x_dev, "conjugate") >> 10), 32)

        frame_sum = (residual[0] * residual[0] + residual[1] * residual[1]).sum(axis=1)
        self.error_power = self.error_power + (((frame_sum >> 7) - self.error_power) >> 3)
        self.frame_index = (self.frame_index + 1) % SLOTS
        return residual


def run(canceller, seed, frames=FRAMES, mu=MU, ctrl=CTRL, filled=0):
    """ERLE and misalignment in dB per frame, after an optional run of frames that fill the history unadapted."""
    scene = EchoScene(Random(seed))
    erle = []
    misalignment = []
    residuals = []
    for frame in range(filled + frames):
        refs = scene.speech()
        mics = scene.play(refs)
        beats = [beat for packet in frame_packets(refs, mics) for beat in packet]
        result = canceller.run_frame(beats, ctrl if frame >= filled else 0, mu, DELTA)
        if frame < filled:
            continue
        erle.append(decibels(np.mean(mics.astype(float) ** 2)) - decibels(np.mean(result.residual.astype(float) ** 2)))
        base, deviation = canceller.weights()
        weights = np.repeat(base[:, np.newaxis], MICS, axis=1)
        weights[:, :, :, :DEV_PARTS] += deviation
        path = scene.path()
        misalignment.append(decibels(np.sum((weights - path).astype(float) ** 2) / np.sum(path.astype(float) ** 2)))
        residuals.append(result.residual)
    return np.array(erle), np.array(misalignment), residuals


def float_nlms(seed, step, filled=0):
    """ERLE per frame of one microphone under floating-point NLMS with the history's exact energy, 32 taps a bin."""
    scene = EchoScene(Random(seed))
    path = scene.path()
    history = np.zeros((REFS, BASE_PARTS, BINS), dtype=complex)
    weights = np.zeros_like(history)
    erle = []
    for frame in range(filled + FRAMES):
        refs = scene.speech()
        mics = scene.play(refs)
        history = np.roll(history, 1, axis=1)
        history[:, 0] = refs[0] + 1j * refs[1]
        d = mics[0, 0] + 1j * mics[1, 0]
        e = d - (weights * history).sum(axis=(0, 1))
        if frame < filled:
            continue
        weights += step * np.conj(history) * e / ((np.abs(history) ** 2).sum(axis=(0, 1)) + DELTA)
        erle.append(decibels(np.mean(np.abs(d) ** 2)) - decibels(np.mean(np.abs(e) ** 2)))
    return np.array(erle)


def rise(erle):
    return erle[30:40].mean() - erle[0:10].mean()


def candidate_line(name, seeds=SEEDS, **options):
    run_options = {key: options.pop(key) for key in ("mu", "ctrl", "filled") if key in options}
    runs = [run(Candidate(**options), seed, **run_options) for seed in seeds]
    rises = [rise(erle) for erle, _, _ in runs]
    erle, misalignment, _ = runs[0]
    return (name, f"{erle[0:10].mean():.2f}", f"{erle[30:40].mean():.2f}", f"{rises[0]:.2f}",
            f"{np.mean(rises):.2f}", f"{min(rises):.2f}", f"{max(rises):.2f}", f"{misalignment[39]:.2f}")


def float_line(name, step, filled=0):
    runs = [float_nlms(seed, step, filled) for seed in SEEDS]
    rises = [rise(erle) for erle in runs]
    return (name, f"{runs[0][0:10].mean():.2f}", f"{runs[0][30:40].mean():.2f}", f"{rises[0]:.2f}",
            f"{np.mean(rises):.2f}", f"{min(rises):.2f}", f"{max(rises):.2f}", "")


def main():
    header = ("run", "ERLE 0-9", "ERLE 30-39", "rise", "rise mean", "rise min", "rise max", "misalign 39")

    # the specification's row must be the model itself
    model_residuals = run(EchoCanceller(), SEED)[2]
    candidate_residuals = run(Candidate(), SEED)[2]
    if not all(np.array_equal(a, b) for a, b in zip(model_residuals, candidate_residuals)):
        print("FAIL the candidate model with the specification's settings differs from the model")
        return 1

    # CANDIDATES
    lines = [
        candidate_line("specification: MU 0x8000, 16 x (P0 + P1), both filters"),
        candidate_line("step 0.25 (MU 0x4000)", mu=0x4000),
        candidate_line("step 0.625 (MU 0xA000, no limit)", mu=0xA000, mu_limit=None),
        candidate_line("step 0.75 (MU 0xC000, no limit)", mu=0xC000, mu_limit=None),
        candidate_line("step 1 (MU 0xFFFF, no limit)", mu=0xFFFF, mu_limit=None),
        candidate_line("normaliser 12 x (P0 + P1)", parts=12),
        candidate_line("normaliser 20 x (P0 + P1)", parts=20),
        candidate_line("normaliser 32 x P of each reference", normaliser="each", parts=32),
        candidate_line("normaliser from the history's energy", normaliser="history"),
        candidate_line("deviation filter off (CTRL 0x1)", ctrl=0x1),
        candidate_line("deviation step x 0.5", deviation_share=0.5),
        candidate_line("deviation step x 2", deviation_share=2.0),
        candidate_line("base step x 1.5", base_share=1.5),
    ]
    print(table(header, lines))
    print()

    # MEASUREMENT AND BOUND
    lines = [
        candidate_line("specification, history filled first (16 frames)", filled=16),
        float_line("float NLMS, one microphone, step 0.5", 0.5),
        float_line("float NLMS, one microphone, step 1", 1.0),
        float_line("float NLMS, step 1, history filled first", 1.0, filled=16),
    ]
    print(table(header, lines))
    print()

    # LONG RUN
    erle, misalignment, _ = run(EchoCanceller(), SEED, frames=LONG_FRAMES)
    start = erle[0:10].mean()
    first = next((end for end in range(10, LONG_FRAMES - 9) if erle[end:end + 10].mean() - start > 5), None)
    rate = (misalignment[LONG_FRAMES - 1] - misalignment[39]) / (LONG_FRAMES - 40)
    print(f"misalignment {misalignment[39]:.2f} dB at frame 39, {misalignment[-1]:.2f} dB at frame {LONG_FRAMES - 1}, "
          f"{rate:.3f} dB a frame")
    print(f"32-tap NLMS rate 10*log10(1 - step*(2 - step)/32): {10 * np.log10(1 - 0.75 / 32):.3f} dB at 0.5, "
          f"{10 * np.log10(1 - 1 / 32):.3f} dB at 1")
    print(f"ERLE first gains 5 dB over frames 0 to 9 in frames {first} to {first + 9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
