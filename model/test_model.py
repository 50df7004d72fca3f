#!/usr/bin/env python3
"""Checks of the reference model."""

import math
import os
import shutil
import sys
import tempfile
import traceback

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gc  # noqa: E402
import rdr_model as rm  # noqa: E402


# faulty models

class RoundHalfUp(rm.Refiner):

    def round_shift(self, a, s):
        if s == 0:
            return a.copy()
        return (a + (1 << (s - 1))) >> s


class Wrapping(rm.Refiner):

    def saturate(self, a, bits):
        return ((a + (1 << (bits - 1))) % (1 << bits)) - (1 << (bits - 1))


class NoHalfStep(rm.Refiner):

    table = np.array([math.floor(32767 * math.sin(2 * math.pi * u / 1024) + 0.5) for u in range(1024)],
                     dtype=np.int64)

    def lookup(self, phase):
        u = (phase >> 22) & 0x3FF
        return self.table[(u + 256) % 1024], self.table[u]


class MirroredSteps(rm.Refiner):

    def frequency_words(self, centre, step):
        return [((centre << 24) + (8 - index) * step) & rm.MASK32 for index in range(rm.FINE)]


class PhaseFromFirstStep(rm.Refiner):

    def start_phase(self, frequency, steps):
        return 0


class WrappedReference(rm.Refiner):
    """Start phase from the wrapped 32-bit word read as signed, so the bins of a
    pass on either side of half the sample rate start half a turn apart."""

    def start_phase(self, frequency, steps):
        return (-(steps - 1) * rm.signed(frequency & rm.MASK32, 32) >> 1) & rm.MASK32


class HighestAddress(rm.Refiner):

    def peak(self, power):
        flat = power.reshape(-1)
        address = len(flat) - 1 - int(np.argmax(flat[::-1]))
        value = int(flat[address])
        return address >> 4, address & 15, value, int(np.count_nonzero(flat == value))


class RingWithoutEdges(rm.Refiner):

    def confirm(self, trace, params):
        quarter = self.power(trace.residual) >> 16
        for i, m0, k0, pw in trace.targets:
            cells = [((m0 + dm) % 16, (k0 + dk) % 16) for dm in range(-2, 3) for dk in range(-2, 3)
                     if max(abs(dm), abs(dk)) == 2]
            total = sum(int(quarter[m][k]) for m, k in cells)
            confirmed = 256 * len(cells) * (pw >> 16) >= params.cfar_scale * total
            trace.cfar.append({"i": i, "cells": len(cells), "sum": total, "confirmed": confirmed})
            if confirmed:
                trace.words.append(self.word(trace.tag, m0, k0, i, pw))


# checks

def check_rounding(refiner):
    failures = []
    hand = [
        (5, 1, 2), (7, 1, 4), (3, 1, 2), (1, 1, 0), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
        (-7, 1, -4), (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2), (-3, 2, -1),
        (11, 2, 3), (-11, 2, -3), (9, 0, 9), (-9, 0, -9),
        (1 << 14, 15, 0), (3 << 14, 15, 2), (5 << 14, 15, 2), (-(1 << 14), 15, 0), (-(3 << 14), 15, -2),
    ]
    for a, s, expected in hand:
        got = int(refiner.round_shift(np.array([a], dtype=np.int64), s)[0])
        if got != expected or rm.rhe(a, s) != expected:
            failures.append("rhe(%d, %d) gave %d and %d, not %d" % (a, s, got, rm.rhe(a, s), expected))

    count = len(hand)
    hand = [(32767, 16, 32767), (32768, 16, 32767), (-32768, 16, -32768), (-32769, 16, -32768),
            (1 << 23, 24, (1 << 23) - 1), (-(1 << 23) - 5, 24, -(1 << 23)), (1 << 40, 24, (1 << 23) - 1)]
    for x, bits, expected in hand:
        got = int(refiner.saturate(np.array([x], dtype=np.int64), bits)[0])
        if got != expected or rm.sat(x, bits) != expected:
            failures.append("sat%d(%d) gave %d and %d, not %d" % (bits, x, got, rm.sat(x, bits), expected))

    count += len(hand)

    # array and scalar forms on a sweep
    values = np.arange(-70000, 70000, 7, dtype=np.int64)
    for s in (1, 3, 12, 15):
        rounded = refiner.round_shift(values, s)
        if any(int(r) != rm.rhe(int(v), s) for v, r in zip(values, rounded)):
            failures.append("array rounding by %d disagrees with the scalar form" % s)
    return "%d hand-worked values and a sweep of %d" % (count, len(values)), failures


def check_twiddles(refiner):
    failures = []
    worst = 0.0
    for u in range(1024):
        for low in (0, (1 << 22) - 1):
            cs, sn = refiner.lookup(np.array([u << 22 | low], dtype=np.int64))
            angle = 2 * math.pi * (u + 0.5) / 1024
            error = max(abs(int(cs[0]) - 32767 * math.cos(angle)), abs(int(sn[0]) - 32767 * math.sin(angle)))
            worst = max(worst, error)
            if error > 1:
                failures.append("twiddle %d is %.2f LSB off" % (u, error))
                break
    return "largest error %.3f LSB" % worst, failures[:4]


def single_target_trace(refiner, params, doppler, range_centre, m, k, amplitude, phase=0.3, noise=0, seed=1):
    nu = gc.frequency(range_centre, params.zstep_r, m)
    mu = gc.frequency(doppler, params.zstep_d, k)
    patch = gc.synthesize([(nu, mu, amplitude, phase)], noise, seed)
    trace = refiner.run(gc.descriptor(0x0F0F, doppler, range_centre), patch, params)
    return trace, nu, mu


def check_fine_position(refiner):
    failures = []
    scenes = [
        # zstep_d, zstep_r, doppler, range, m, k
        (0x0080_0000, 0x0100_0000, 40, 100, 8.0, 8.0),
        (0x0080_0000, 0x0100_0000, 3, 250, 3.5, 12.25),
        (0x0080_0000, 0x0100_0000, 0, 0, 10.3, 2.7),
        (0x0100_0000, 0x0200_0000, 255, 128, 0.6, 14.4),
        (0x0200_0000, 0x0400_0000, 97, 13, 13.9, 5.5),
        (0x0040_0000, 0x0080_0000, 200, 77, 7.5, 7.5),
        (0x0100_0000, 0x0100_0000, 128, 1, 1.8, 4.1),
    ]
    worst = 0.0
    for zstep_d, zstep_r, doppler, range_centre, m, k in scenes:
        params = rm.Params({rm.ZSTEP_D: zstep_d, rm.ZSTEP_R: zstep_r, rm.ITER: 1})
        trace, nu, mu = single_target_trace(refiner, params, doppler, range_centre, m, k, 2500,
                                            noise=20, seed=int(m * 100 + k))
        m_true = gc.true_position(range_centre, zstep_r, nu)
        k_true = gc.true_position(doppler, zstep_d, mu)
        _, m0, k0, _ = trace.targets[0]
        error = max(abs(m0 - m_true), abs(k0 - k_true))
        worst = max(worst, error)
        if error > 1:
            failures.append("target at (%.3f, %.3f) found at (%d, %d)" % (m_true, k_true, m0, k0))
    return "%d targets, largest distance %.3f fine cells" % (len(scenes), worst), failures


def centred_response(steps, offset, step):
    """The zoom's own real response, in Q1.15, at a fine offset for a step."""
    if offset == 0:
        return 32767
    angle = math.pi * offset * rm.signed(step, 32) / 2**32
    return math.floor(32767 * math.sin(steps * angle) / (steps * math.sin(angle)) + 0.5)


# zstep_d, zstep_r, doppler, range, m, k: the first target lies one cell from
# a grid that crosses half the sample rate in the range pass; the next ones
# on grids that cross it in the chirp pass (D = 128), in the range pass
# (R = 128), in both, with negative steps and with wider steps
APERTURE_SCENES = [
    (1 << 25, 1 << 26, 60, 140, 6, 9),
    (0x0080_0000, 0x0100_0000, 128, 64, 8, 8),
    (0x0080_0000, 0x0100_0000, 60, 128, 8, 8),
    (0x0080_0000, 0x0100_0000, 128, 128, 3, 12),
    (-0x0080_0000 & rm.MASK32, -0x0100_0000 & rm.MASK32, 129, 126, 11, 2),
    (1 << 25, 1 << 26, 126, 131, 14, 1),
]


def check_aperture_centre(refiner):
    """Residual on every cell of the map after one CLEAN iteration, for a
    target on a fine cell, with the zoom's own response as the windows.

    The bound is 1% of the peak magnitude on every cell. The zoom's own
    errors are the truncated 10-bit phase (at most pi/1024 rad on any term),
    the 15-bit table and windows and one rounding a stage, all well below 1%.
    A phase counted from the first step turns the nearest Doppler neighbours
    by 31.5 * pi / 64 rad against the real window, which leaves a residual of
    about 0.9 of the peak there. A phase reference taken from the wrapped
    32-bit word turns the bins on the far side of half the sample rate by
    half a turn, which doubles their response instead of removing it.
    """
    failures = []
    worst_all = 0.0
    for zstep_d, zstep_r, doppler, range_centre, m0, k0 in APERTURE_SCENES:
        win_r = [centred_response(32, i - 32 if i >= 16 else i, zstep_r) for i in range(32)]
        win_d = [centred_response(64, i - 32 if i >= 16 else i, zstep_d) for i in range(32)]
        registers = {rm.ZSTEP_D: zstep_d, rm.ZSTEP_R: zstep_r, rm.GAIN: 0x7FFF, rm.ITER: 1}
        registers.update({rm.WIN_R + i: value & 0xFFFF for i, value in enumerate(win_r)})
        registers.update({rm.WIN_D + i: value & 0xFFFF for i, value in enumerate(win_d)})
        params = rm.Params(registers)
        trace, _, _ = single_target_trace(refiner, params, doppler, range_centre, m0, k0, 8192, phase=0.7)
        scene = "D %d, R %d, steps %08x %08x" % (doppler, range_centre, zstep_d, zstep_r)
        _, m, k, pw = trace.targets[0]
        if (m, k) != (m0, k0):
            failures.append("%s: target found at (%d, %d), not (%d, %d)" % (scene, m, k, m0, k0))
            continue
        residual = refiner.power(trace.residual)
        worst = max(int(value) for value in residual.reshape(-1))
        ratio = math.sqrt(worst / pw)
        worst_all = max(worst_all, ratio)
        if ratio > 0.01:
            failures.append("%s: residual %.4f of the peak exceeds 0.01" % (scene, ratio))
    return ("%d targets, largest residual on any cell %.5f of the peak"
            % (len(APERTURE_SCENES), worst_all)), failures


def clean_map():
    zi = np.zeros((16, 16), dtype=np.int64)
    zq = np.zeros((16, 16), dtype=np.int64)
    zi[4][4] = 7_500_000
    zi[2][1] = 5_000_000
    zi[6][6] = -2_000_000
    zi[6][11] = -3_000_000
    zq[9][9] = 1_000_000
    win_r = [0] * 32
    win_r[0] = 32767
    win_r[2] = -32768
    win_r[30] = 32767
    win_d = [0] * 32
    win_d[0] = 32767
    win_d[2] = -32768
    win_d[7] = -32768
    win_d[29] = -32767
    registers = {rm.GAIN: 0x7FFF, rm.ITER: 2}
    registers.update({rm.WIN_R + i: value & 0xFFFF for i, value in enumerate(win_r)})
    registers.update({rm.WIN_D + i: value & 0xFFFF for i, value in enumerate(win_d)})
    return (zi, zq), rm.Params(registers)


def clean_by_hand(z, params, m0, k0):
    """Step 4 of CLEAN, one cell at a time with the scalar operators."""
    c = [rm.sat(rm.rhe(params.gain * int(part[m0][k0]), 15), 24) for part in z]
    result = [[[0] * 16 for _ in range(16)] for _ in range(2)]
    for m in range(16):
        for k in range(16):
            wp = rm.sat(rm.rhe(params.win_r[(m - m0) % 32] * params.win_d[(k - k0) % 32], 15), 16)
            for part in range(2):
                result[part][m][k] = rm.sat(rm.rhe(int(z[part][m][k]) * 2**15 - c[part] * wp, 15), 24)
    return tuple(c), result


def check_clean_overflow(refiner):
    # -32768 * -32768 saturates to 32767 in the window product, and the
    # differences at (2, 1), (6, 6) and (6, 11) leave 24 bits
    z, params = clean_map()
    trace = rm.Detection(0, params)
    refiner.clean(z, params, trace)
    c, by_hand = clean_by_hand(z, params, 4, 4)
    failures = []
    if trace.coefficients[0] != c:
        failures.append("coefficient %s, not %s" % (trace.coefficients[0], c))
    first = trace.maps[1]
    for m in range(16):
        for k in range(16):
            got = (int(first[0][m][k]), int(first[1][m][k]))
            if got != (by_hand[0][m][k], by_hand[1][m][k]):
                failures.append("cell (%d, %d) is %s after CLEAN, not %s"
                                % (m, k, got, (by_hand[0][m][k], by_hand[1][m][k])))
    expected = {(2, 1): (1 << 23) - 1, (6, 6): -(1 << 23), (6, 11): -(1 << 23)}
    for (m, k), value in expected.items():
        if int(first[0][m][k]) != value:
            failures.append("cell (%d, %d) did not saturate to %d" % (m, k, value))
    if trace.clean_saturated[0] != 3:
        failures.append("%d saturated cells, not 3" % trace.clean_saturated[0])
    note = "coefficient %d, peak cell left at %d, %d cells saturated" % (
        c[0], by_hand[0][4][4], trace.clean_saturated[0])
    return note, failures


def check_saturated_tie(refiner):
    # (6, 11) was the larger before saturation, and (2, 1) is lower but
    # saturates positive, one LSB short of the others
    z, params = clean_map()
    trace = rm.Detection(0, params)
    refiner.clean(z, params, trace)
    if len(trace.targets) != 2:
        return "", ["%d targets, not 2" % len(trace.targets)]
    failures = []
    _, m, k, pw = trace.targets[1]
    ties = trace.peaks[1][3]
    if (m, k, pw) != (6, 6, 1 << 46):
        failures.append("second target (%d, %d, %d), not (6, 6, 2**46)" % (m, k, pw))
    if ties != 2:
        failures.append("%d cells share the peak, not 2" % ties)
    return "second target (%d, %d), %d cells at the peak power" % (m, k, ties), failures


def check_cfar(refiner):
    failures = []
    counts = {(0, 0): 5, (15, 15): 5, (0, 15): 5, (1, 1): 7, (0, 8): 9, (1, 8): 11, (8, 8): 16, (2, 2): 16}
    for (m0, k0), expected in counts.items():
        zi = np.full((16, 16), 1 << 10, dtype=np.int64)
        zq = np.zeros((16, 16), dtype=np.int64)
        params = rm.Params({rm.CFAR_SCALE: 0x0100})
        for above, confirmed in ((0, False), (1, True)):
            trace = rm.Detection(0x1234 << 16, params)
            trace.residual = (zi, zq)
            # q is 16 on every cell, so the peak must exceed 16 << 16
            trace.targets = [(3, m0, k0, (16 + above) << 16 | 0xFFFF)]
            refiner.confirm(trace, params)
            result = trace.cfar[0]
            if result["cells"] != expected or result["sum"] != 16 * expected or result["confirmed"] != confirmed:
                failures.append("ring at (%d, %d): %s" % (m0, k0, result))
            if confirmed and trace.words != [0x1234 << 48 | m0 << 44 | k0 << 40 | 3 << 37 | (17 << 5 | 0x1F)]:
                failures.append("word %s at (%d, %d)" % ([hex(w) for w in trace.words], m0, k0))
    return "%d ring positions, equal and one above" % len(counts), failures


def swapped_halves(beats):
    return rm.unpack_patch([(beat >> 32) | (beat & rm.MASK32) << 32 for beat in beats])


def check_formats(unpack):
    failures = []
    xi = np.zeros((32, 64), dtype=np.int64)
    xq = np.zeros((32, 64), dtype=np.int64)
    xi[0][0], xq[0][0] = 1, 2
    xi[1][0], xq[1][0] = -1, -2
    xi[3][1], xq[3][1] = -32768, 32767
    beats = rm.pack_patch(xi, xq)
    expected = {0: 0xFFFF_FFFE_0001_0002, 17: 0x8000_7FFF_0000_0000, 1: 0}
    for beat, word in expected.items():
        if beats[beat] != word:
            failures.append("beat %d is %016x, not %016x" % (beat, beats[beat], word))
    yi, yq = unpack(beats)
    if not (np.array_equal(yi, xi) and np.array_equal(yq, xq)):
        failures.append("unpacking the patch does not give the samples back")

    zi = np.zeros((16, 16), dtype=np.int64)
    zq = np.zeros((16, 16), dtype=np.int64)
    zi[2][5], zq[2][5] = -1, 5
    words = rm.pack_map((zi, zq))
    if words[37] != 0xFFFFFF_000005 or any(words[:37]) or any(words[38:]):
        failures.append("map word 37 is %016x" % words[37])

    yi = np.zeros((32, 16), dtype=np.int64)
    yq = np.zeros((32, 16), dtype=np.int64)
    yi[1][3], yq[1][3] = 7, -7
    words = rm.pack_y((yi, yq))
    if words[9] != 0x0007_FFF9 << 32 or any(words[:9]) or any(words[10:]):
        failures.append("R0 word 9 is %016x" % words[9])
    return "patch beats, R0 and residual bank words", failures


def check_cases(reference, scratch):
    """Fresh cases against a folder of committed ones."""
    if not os.path.isdir(reference):
        return "", ["no cases in %s" % reference]
    fresh = os.path.join(scratch, "fresh")
    shutil.rmtree(fresh, ignore_errors=True)
    cases = gc.generate(fresh, quiet=True)
    differences = ["%s differs" % name for name in gc.compare(reference, fresh)]
    table = "".join(line + "\n" for line in gc.case_table(cases))
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "README.rst")) as handle:
        if table not in handle.read():
            differences.append("the case table in the model's README is out of date")
    return "%d cases regenerated" % len(cases), differences


def spoiled_copy(scratch):
    """The committed cases with one expected word changed."""
    spoiled = os.path.join(scratch, "spoiled")
    shutil.copytree(gc.CASES_FOLDER, spoiled)
    path = os.path.join(spoiled, "workload", "expect.hex")
    with open(path) as handle:
        lines = handle.readlines()
    lines[0] = "%016x\n" % (int(lines[0], 16) ^ 1)
    with open(path, "w") as handle:
        handle.writelines(lines)
    return spoiled


def run(name, check, argument):
    try:
        return check(argument)
    except Exception:
        return "", ["%s could not run:\n%s" % (name, traceback.format_exc())]


def main():
    model = rm.Refiner()
    checks = [
        ("rounding and saturation", check_rounding, model, [RoundHalfUp(), Wrapping()]),
        ("twiddle table", check_twiddles, model, [NoHalfStep()]),
        ("fine position", check_fine_position, model, [MirroredSteps()]),
        ("aperture centre", check_aperture_centre, model, [PhaseFromFirstStep(), WrappedReference()]),
        ("CLEAN overflow", check_clean_overflow, model, [Wrapping()]),
        ("saturated tie", check_saturated_tie, model, [HighestAddress()]),
        ("CFAR ring and comparison", check_cfar, model, [RingWithoutEdges()]),
        ("word formats", check_formats, rm.unpack_patch, [swapped_halves]),
    ]
    failed = []
    for name, check, good, faulty_models in checks:
        print(name)
        note, failures = run(name, check, good)
        if note:
            print("    " + note)
        for failure in failures:
            print("    FAIL %s" % failure)
        missed = False
        for faulty in faulty_models:
            _, faults = run(name, check, faulty)
            print("    with %s: %s" % (getattr(faulty, "__name__", type(faulty).__name__),
                                      "fails as expected (%d findings)" % len(faults) if faults
                                      else "passes, so the check is blind"))
            missed = missed or not faults
        if failures or missed:
            failed.append(name)

    with tempfile.TemporaryDirectory() as scratch:
        print("cases current")
        note, failures = run("cases current", lambda folder: check_cases(folder, scratch), gc.CASES_FOLDER)
        if note:
            print("    " + note)
        for failure in failures:
            print("    FAIL %s" % failure)
        _, faults = run("cases current", lambda folder: check_cases(spoiled_copy(folder), folder), scratch)
        print("    with one expected word changed: %s" % (", ".join(faults) or "passes, so the check is blind"))
        if failures or not faults:
            failed.append("cases current")

    print("%d checks, %s" % (len(checks) + 1, "failed: " + ", ".join(failed) if failed else "all passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
