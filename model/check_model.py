#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from dataclasses import replace
from pathlib import Path

# Pin BLAS threads, the model is single-threaded
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import aec_model as model
import gen_cases
from aec_model import BEATS, BINS, MICS, REFS, EchoCanceller, frame_segments, step_size
from echo_scene import EchoScene, Random, extend, frame_packets, relabel, truncate

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "tests" / "cases" / "model_faults"

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def flat(packets, order=range(10)):
    return [beat for channel in order for beat in packets[channel]]


def quiet_frame(refs=None, mics=None):
    refs = np.zeros((2, REFS, BINS), dtype=np.int64) if refs is None else refs
    mics = np.zeros((2, MICS, BINS), dtype=np.int64) if mics is None else mics
    return frame_packets(refs, mics)


# STEP SIZE

def check_step_size():
    power = np.zeros((REFS, BINS), dtype=np.int64)
    mantissa, shift = step_size(power, 0x4000, 0)
    check("step at the floor", mantissa[0] == (0x4000 * 65535) >> 16 and shift[0] == 0,
          f"mu_m {mantissa[0]} mu_s {shift[0]}")

    below = step_size(power, 0x8000, 0x0000_FFFF)
    floor = step_size(power, 0x8000, 0x0001_0000)
    check("delta below the floor acts as the floor", all(np.array_equal(a, b) for a, b in zip(below, floor)))

    # denom 0x10_FFFF_FFFF is 37 bits long, so d = 34815 and q = 61682
    power[:, 1] = 1 << 31
    mantissa, shift = step_size(power, 0x8000, 0xFFFF_FFFF)
    check("step at full power", mantissa[1] == 30841 and shift[1] == 20, f"mu_m {mantissa[1]} mu_s {shift[1]}")
    mantissa, _ = step_size(power, 0xFFFF, 0xFFFF_FFFF, mu_limit=None)
    check("step at full power without the limit", mantissa[1] == 61681, f"mu_m {mantissa[1]}")

    # q is odd in some bins, where 0x8001 would give one more than 0x8000
    random = Random(5)
    power[:] = random.integers(0, 1 << 31, (REFS, BINS))
    limit = step_size(power, 0x8000, 0x0010_0000)[0]
    above = [step_size(power, mu, 0x0010_0000)[0] for mu in (0x8001, 0x8002, 0xC000, 0xFFFF, 0x1_8000)]
    below = step_size(power, 0x7FFF, 0x0010_0000)[0]
    unlimited = step_size(power, 0x8001, 0x0010_0000, mu_limit=None)[0]
    check("MU above 0x8000 acts as 0x8000",
          all(np.array_equal(mantissa, limit) for mantissa in above)
          and (below != limit).any() and (unlimited != limit).any(),
          f"{int((unlimited != limit).sum())} bins where 0x8001 would step more")

    power[:] = 0
    random = Random(7)
    over = under = 0.0
    inside = True
    for _ in range(2000):
        power[:, 2] = random.integers(0, 1 << 31, (REFS,))
        mu = int(random.integers(0x100, 0xFFFF))
        delta = int(random.integers(0, 0xFFFF_FFFF))
        mantissa, shift = step_size(power, mu, delta)
        denom = 16 * int(power[:, 2].sum()) + max(delta, 0x1_0000)
        exact = min(mu, 0x8000) * 2.0 ** 16 / denom
        error = mantissa[2] * 2.0 ** -int(shift[2]) / exact - 1
        over = max(over, error)
        under = max(under, -error)
        inside &= -1 / int(mantissa[2]) - 2 ** -14 <= error <= 2 ** -15 * (1 + 2 ** -14)
    check("step within its truncations", inside, f"worst over {over:.2e}, worst under {under:.2e}")


# BIN ZERO

def check_bin_zero():
    canceller = EchoCanceller()
    refs = np.zeros((2, REFS, BINS), dtype=np.int64)
    mics = np.zeros((2, MICS, BINS), dtype=np.int64)
    refs[0, :, 0] = 1000
    mics[1, :, 0] = 500
    canceller.run_frame(flat(quiet_frame(refs, mics)), 3, 0xFFFF, 0)
    base, deviation = canceller.weights()
    check("bin 0 keeps DC and Nyquist apart", not base[..., 0].any() and not deviation[..., 0].any())

    refs[1, :, 0] = 1000
    mics[0, :, 0] = 500
    canceller.run_frame(flat(quiet_frame(refs, mics)), 3, 0xFFFF, 0)
    base, _ = canceller.weights()
    check("bin 0 adapts both taps", (base[:, :, 0, 0] > 0).all(), f"Wb[.][0][0] {base[:, :, 0, 0].tolist()}")


# INGRESS

def check_ingress():
    random = Random(11)
    scene = EchoScene(random)
    refs = scene.speech()
    packets = frame_packets(refs, scene.play(refs))
    other = frame_packets(scene.speech(), scene.play(scene.silence()))

    canceller = EchoCanceller()
    repeated = list(packets)
    repeated[9] = other[1]
    result = canceller.run_frame(flat(repeated, [0, 1, 9, 2, 3, 4, 5, 6, 7, 8]), 3, 0x4000, 0)
    slot = canceller.history[:, 0]
    check("repeated channel keeps the first packet", np.array_equal(slot, refs))
    check("repeated channel drops the mic it replaced", not result.mic[:, 7].any())
    check("repeated channel counts", result.errors == 0x100 and result.status == 0x6,
          f"ERRORS {result.errors:#x} status {result.status:#x}")
    check("error frame does not adapt", not any(w.any() for w in canceller.weights()))

    expected_power = np.zeros((REFS, BINS), dtype=np.int64)
    expected_power += (refs[0] * refs[0] + refs[1] * refs[1]) >> 4
    check("dropped packet leaves the power", np.array_equal(canceller.power, expected_power))

    canceller = EchoCanceller()
    long = list(packets)
    long[0] = extend(packets[0], 3, random)
    result = canceller.run_frame(flat(long), 3, 0x4000, 0)
    check("long packet keeps 64 beats", np.array_equal(canceller.history[:, 0], refs))
    check("long packet counts", result.errors == 0x1 and result.status == 0x1)

    canceller = EchoCanceller()
    short = list(packets)
    short[1] = truncate(packets[1], 10)
    result = canceller.run_frame(flat(short), 3, 0x4000, 0)
    filled = canceller.history[:, 0, 1]
    check("short packet zero fill", np.array_equal(filled[:, :20], refs[:, 1, :20]) and not filled[:, 20:].any())
    check("short packet counts", result.errors == 0x1 and result.status == 0x5)

    canceller = EchoCanceller()
    canceller.length_errors = 254
    canceller.channel_errors = 254
    for beats in (short, repeated, short, repeated):
        order = [0, 1, 9, 2, 3, 4, 5, 6, 7, 8] if beats is repeated else range(10)
        result = canceller.run_frame(flat(beats, order), 3, 0x4000, 0)
    check("counts saturate at 255", result.errors == 0xFFFF, f"ERRORS {result.errors:#x}")

    canceller = EchoCanceller()
    for _ in range(16):
        canceller.run_frame(flat(packets), 3, 0x4000, 0)
    missing = list(packets)
    missing[1] = [(tdata, 15, tlast) for tdata, _, tlast in packets[1]]
    canceller.run_frame(flat(missing), 3, 0x4000, 0)
    check("missing reference clears its slot after the index wraps",
          canceller.frame_index == 1 and not canceller.history[:, 0, 1].any()
          and np.array_equal(canceller.history[:, 0, 0], refs[:, 0]))

    try:
        EchoCanceller().run_frame(flat(packets)[:-1], 3, 0x4000, 0)
        check("frame without its tenth packet is refused", False)
    except ValueError:
        check("frame without its tenth packet is refused", True)


# FRAME ALIGNMENT

def check_alignment():
    random = Random(13)
    scene = EchoScene(random)
    refs = scene.speech()
    mics = scene.play(refs)
    packets = frame_packets(refs, mics)
    other = frame_packets(scene.speech(), scene.play(scene.silence()))

    reference = EchoCanceller()
    expected = reference.run_frame(flat(packets), 3, 0x4000, 0)
    canceller = EchoCanceller()
    try:
        result = canceller.run_frame(other[3] + other[9] + flat(packets), 3, 0x4000, 0)
    except ValueError as error:
        check("idle drops packets before channel 0", False, str(error))
    else:
        check("idle drops packets before channel 0",
              np.array_equal(result.residual, expected.residual) and result.status == 0
              and all(np.array_equal(a, b) for a, b in zip(canceller.weights(), reference.weights())))
        check("idle drops count in SYNC", result.errors == 0x2_0000, f"ERRORS {result.errors:#x}")

    canceller = EchoCanceller()
    lost = [0, 1, 2, 3, 4, 5, 7, 8, 9]
    result = canceller.run_frame(flat(packets, lost), 3, 0x4000, 0)
    filled = result.mic[:, 6 - REFS]
    check("early channel 0 zero fills the missing channels",
          not filled.any() and np.array_equal(np.delete(result.mic, 6 - REFS, axis=1), np.delete(mics, 6 - REFS, axis=1)))
    check("early channel 0 counts", result.errors == 0x1_0000 and result.status == 0xC,
          f"ERRORS {result.errors:#x} status {result.status:#x}")
    check("early frame does not adapt", not any(w.any() for w in canceller.weights()) and not result.adapt_base)

    stream = other[2] + flat(packets, lost) + flat(packets) + flat(other, range(1, 10)) + flat(other)
    sizes = [len(segment) for segment in frame_segments(stream)]
    check("stream splits at channel 0", sizes == [10 * BEATS, 10 * BEATS, 19 * BEATS], f"segments {sizes}")

    for broken, what in ((flat(packets) + other[1], "stream ending in idle"),
                         (flat(packets, lost)[:-1], "stream ending inside a packet")):
        try:
            frame_segments(broken)
            check(f"{what} is refused", False)
        except ValueError:
            check(f"{what} is refused", True)
    try:
        EchoCanceller().run_frame(flat(packets, [0, 1, 0]), 3, 0x4000, 0)
        check("second channel 0 inside a segment is refused", False)
    except ValueError:
        check("second channel 0 inside a segment is refused", True)

    canceller = EchoCanceller()
    canceller.sync_errors = 250
    result = canceller.run_frame(flat([relabel(packets[5], 7)] * 6, range(6)) + flat(packets, lost), 3, 0x4000, 0)
    check("SYNC saturates at 255", result.errors == 0xFF_0000, f"ERRORS {result.errors:#x}")


# VECTORS

def replay(frames, early_adapts=False, early_keeps_mics=False, unlimited=()):
    """Residuals of every frame of a case, with an optional flaw that the vectors must show."""
    canceller = EchoCanceller()
    previous = np.zeros((2, MICS, BINS), dtype=np.int64)
    residuals = []
    for index, frame in enumerate(frames):
        canceller.mu_limit = None if index in unlimited else model.MU_LIMIT
        if frame.cut or frame.clear:
            canceller.clear()
        mic, status = canceller.capture(frame.beats)
        early = bool(status & model.STATUS_EARLY)
        if early and early_keeps_mics:
            missing = ~mic.any(axis=(0, 2))
            mic[:, missing] = previous[:, missing]
        adapt = (status & model.STATUS_ERRORS) == 0 or (early and early_adapts)
        residuals.append(canceller.process(mic, adapt and frame.ctrl & 1, adapt and frame.ctrl & 2, frame.mu, frame.delta))
        previous = mic
    return np.array(residuals)


def check_vectors():
    realign = gen_cases.realign()
    early = [index for index, frame in enumerate(realign) if EchoCanceller().capture(frame.beats)[1] & model.STATUS_EARLY]
    expected = replay(realign)
    adapted = replay(realign, early_adapts=True)
    kept = replay(realign, early_keeps_mics=True)
    check("realign vectors show adaptation in the early frame",
          len(early) == 1 and all((adapted[index] != expected[index]).any() for index in range(early[0] + 1, len(realign))),
          f"early frame {early}")
    check("realign vectors show the zero fill", (kept[early[0]] != expected[early[0]]).any())

    # Each frame with MU above the limit, run once without it, must change the next frame's residuals.
    mustep = gen_cases.mustep()
    expected = replay(mustep)
    above = [index for index, frame in enumerate(mustep) if frame.mu & 0xFFFF > 0x8000]
    shown = [index for index in above
             if index + 1 < len(mustep) and (replay(mustep, unlimited={index})[index + 1] != expected[index + 1]).any()]
    check("mustep vectors show the MU limit", shown == above and 0x8001 in [mustep[index].mu for index in shown],
          f"MU above 0x8000 in frames {above}, shown by the next frame in {shown}")

    # Each register's pair of copy cycle segments must differ in every bin of the frame after the swept one,
    # whose value it shows, and in the frame after that, which shows whether the second frame took the new value.
    copy = gen_cases.copy_cycle()
    told = []
    for start in range(0, len(copy), 6):
        late, taken = replay(copy[start:start + 3]), replay(copy[start + 3:start + 6])
        old = copy[start]
        kept = replay([old, replace(copy[start + 1], ctrl=old.ctrl, mu=old.mu, delta=old.delta), copy[start + 2]])
        told.append(bool((late[1] != taken[1]).any(axis=0).all() and (kept[2] != late[2]).any(axis=0).all()))
    check("copy cycle vectors tell the old value from the new", len(told) == 3 and all(told),
          f"segment pairs told apart in every bin: {told}")

    # The rounding vectors bring sums of products within a few units of 2**22, where a sum one unit off moves
    # the residual: bin 0's deviation sums in frame 1, below it for DC (odd microphones) and above it for
    # Nyquist (even microphones), and the real base sum of bin 2 in frame 3, below it.
    def sums_before(frames, k):
        canceller = EchoCanceller()
        for frame in frames[:k]:
            canceller.run_frame(frame.beats, frame.ctrl, frame.mu, frame.delta)
        mic, _ = canceller.capture(frames[k].beats)
        slots = (canceller.frame_index - np.arange(model.BASE_PARTS)) % model.SLOTS
        x = canceller.history[:, slots].transpose(0, 2, 1, 3)
        base = model.product(canceller.base, x, "normal").sum(axis=(1, 2))
        deviation = model.product(canceller.deviation, x[:, np.newaxis, :, :model.DEV_PARTS], "normal").sum(axis=(2, 3))
        error = (mic << 8) - (base[:, np.newaxis] >> 22) - (deviation >> 22)
        return base - (1 << 22), deviation - (1 << 22), error

    def steps(error, change):
        return bool((((error + change) >> 8) != (error >> 8)).all())

    rounding = gen_cases.rounding()
    _, deviation, error = sums_before(rounding, 1)
    dc, nyquist = deviation[0, 1::2, 0], deviation[1, 0::2, 0]
    check("rounding vectors put the deviation estimates at a step of the residual",
          (-64 <= dc).all() and (dc < 0).all() and (0 <= nyquist).all() and (nyquist < 32).all()
          and steps(error[0, 1::2, 0], -1) and steps(error[1, 0::2, 0], 1),
          f"DC sums less 2**22 {dc.tolist()}, Nyquist sums less 2**22 {nyquist.tolist()}")
    base, _, error = sums_before(rounding, 3)
    check("rounding vectors put the base estimate at a step of the residual",
          -32 <= base[0, 2] < 0 and steps(error[0, :, 2], -1), f"real base sum of bin 2 less 2**22 {base[0, 2]}")


# EGRESS

def check_egress():
    residual = np.zeros((2, MICS, BINS), dtype=np.int64)
    residual[0, 3, 5] = -2
    residual[1, 3, 5] = 7
    beats = EchoCanceller.residual_beats(residual)
    tdata, tuser, tlast = beats[2 * 8 + 3]
    check("residual beat order", len(beats) == 512 and tuser == 5 and tdata == 0x0007_FFFE_0000_0000 and not tlast)
    check("residual tlast", [beat[2] for beat in beats].count(1) == 1 and beats[-1][1:] == (9, 1))


# FLOATING-POINT NLMS

def float_product(a, b, conjugate):
    full = a * (np.conj(b) if conjugate else b)
    real_form = a.real * b.real + 1j * a.imag * b.imag
    return np.where(model.BIN_ZERO, real_form, full)


def check_against_float():
    random = Random(23)
    scene = EchoScene(random)
    canceller = EchoCanceller()
    mu = 0x8000
    history = np.zeros((model.BASE_PARTS, REFS, BINS), dtype=complex)
    base = np.zeros((REFS, model.BASE_PARTS, BINS), dtype=complex)
    deviation = np.zeros((MICS, REFS, model.DEV_PARTS, BINS), dtype=complex)
    worst = 0.0
    for frame in range(40):
        refs = scene.speech()
        mics = scene.play(refs)
        result = canceller.run_frame(flat(frame_packets(refs, mics)), 3, mu, 0x0010_0000)

        history = np.roll(history, 1, axis=0)
        history[0] = refs[0] + 1j * refs[1]
        x = history.transpose(1, 0, 2)
        d = mics[0] + 1j * mics[1]
        yb = float_product(base, x, False).sum(axis=(0, 1))
        yd = float_product(deviation, x[np.newaxis, :, :model.DEV_PARTS], False).sum(axis=(1, 2))
        e = d - yd - yb
        denom = 16.0 * canceller.power.sum(axis=0) + 0x0010_0000
        step = mu / 65536 / denom
        base += float_product((step * e.mean(axis=0))[np.newaxis, np.newaxis], x, True)
        deviation += float_product((step * e)[:, np.newaxis, np.newaxis], x[np.newaxis, :, :model.DEV_PARTS], True)

        r = result.residual[0] + 1j * result.residual[1]
        worst = max(worst, np.linalg.norm(r - e) / np.linalg.norm(e))
    check("fixed point follows floating-point NLMS", worst < 0.01, f"worst relative residual difference {worst:.2e}")


# MODEL FAULTS
# Each patch breaks a copy of the model, and the check named on its first line must fail there.

def check_faults():
    patches = sorted(FAULTS.glob("*.patch"))
    if not patches:
        check("model faults are present", False, f"no patch in {FAULTS.relative_to(ROOT)}")
    for patch in patches:
        expected = patch.read_text().splitlines()[0].removeprefix("Expect: ").strip()
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / "model"
            shutil.copytree(ROOT / "model", copy, ignore=shutil.ignore_patterns("__pycache__"))
            applied = subprocess.run(["patch", "-s", "-p1", "-d", scratch, "-i", str(patch)],
                                     capture_output=True, text=True)
            if applied.returncode:
                check(f"fault {patch.stem}", False, f"patch does not apply: {applied.stdout.strip()}")
                continue
            run = subprocess.run([sys.executable, str(copy / "check_model.py"), "--no-faults"],
                                 capture_output=True, text=True, timeout=600)
            failed = [line[5:].split(":")[0] for line in run.stdout.splitlines() if line.startswith("FAIL ")]
            check(f"fault {patch.stem} fails \"{expected}\"", run.returncode == 1 and expected in failed,
                  f"failed: {', '.join(failed) or 'nothing'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-faults", action="store_true", help="skip the model faults in tests/cases/model_faults")
    args = parser.parse_args()

    groups = [check_step_size, check_bin_zero, check_ingress, check_alignment, check_egress, check_against_float,
              check_vectors]
    if not args.no_faults:
        groups.append(check_faults)
    for group in groups:
        try:
            group()
        except Exception as error:
            check(f"{group.__name__} runs to its end", False, f"{type(error).__name__}: {error}")
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
