#!/usr/bin/env python3
"""Generate the top-level test cases in tests/cases from the reference model."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rdr_model as rm  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")

BIN_D = 1 << 26
BIN_R = 1 << 27


# scenes

def hann(length):
    return [0.5 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / length) for n in range(length)]


def flat(length):
    return [1.0] * length


def taper_window(taper, step):
    """Real response of a tapered aperture at each fine offset, in Q1.15."""
    centre = (len(taper) - 1) / 2
    total = sum(taper)
    table = []
    for index in range(32):
        offset = index - 32 if index >= 16 else index
        response = sum(weight * math.cos(2 * math.pi * offset * step * (n - centre) / 2**32)
                       for n, weight in enumerate(taper)) / total
        table.append(max(-32768, min(32767, math.floor(32767 * response + 0.5))))
    return table


def frequency(centre, step, position):
    """Phase step of a target at a fractional fine position."""
    return ((centre << 24) + math.floor((position - 8) * step + 0.5)) & rm.MASK32


def true_position(centre, step, word):
    """Fractional fine position of a phase step, from the frequency words."""
    offset = rm.signed(word - (centre << 24), 32)
    return 8 + offset / rm.signed(step, 32)


def synthesize(targets, noise, seed, taper_r=None, taper_c=None):
    """Patch beats of point targets (nu, mu, amplitude, phase) in Gaussian noise."""
    taper_r = taper_r or flat(rm.SAMPLES)
    taper_c = taper_c or flat(rm.CHIRPS)
    generator = random.Random(seed)
    xi = [[0] * rm.CHIRPS for _ in range(rm.SAMPLES)]
    xq = [[0] * rm.CHIRPS for _ in range(rm.SAMPLES)]
    for r in range(rm.SAMPLES):
        for c in range(rm.CHIRPS):
            re = generator.gauss(0, noise) if noise else 0.0
            im = generator.gauss(0, noise) if noise else 0.0
            for nu, mu, amplitude, phase in targets:
                angle = 2 * math.pi * ((nu * r + mu * c) % 2**32) / 2**32 + phase
                weight = amplitude * taper_r[r] * taper_c[c]
                re += weight * math.cos(angle)
                im += weight * math.sin(angle)
            xi[r][c] = max(-32768, min(32767, math.floor(re + 0.5)))
            xq[r][c] = max(-32768, min(32767, math.floor(im + 0.5)))
    return rm.pack_patch(xi, xq)


# register writes

def parameter_writes(det=0, zstep_d=0x0080_0000, zstep_r=0x0100_0000, shift_c=20, shift_r=12,
                     gain=0x4000, floor=0, iterations=8, cfar_scale=0x0400, win_r=None, win_d=None):
    win_r = win_r or [0] * 32
    win_d = win_d or [0] * 32
    writes = [
        (det, rm.ZSTEP_D, zstep_d),
        (det, rm.ZSTEP_R, zstep_r),
        (det, rm.SHIFT, shift_r << 8 | shift_c),
        (det, rm.GAIN, gain & 0xFFFF),
        (det, rm.FLOOR, floor),
        (det, rm.ITER, iterations),
        (det, rm.CFAR_SCALE, cfar_scale),
    ]
    writes += [(det, rm.WIN_R + i, value & 0xFFFF) for i, value in enumerate(win_r)]
    writes += [(det, rm.WIN_D + i, value & 0xFFFF) for i, value in enumerate(win_d)]
    return writes


def descriptor(tag, doppler, range_centre):
    return tag << 16 | doppler << 8 | range_centre


class Case:

    def __init__(self, name, purpose, writes):
        self.name = name
        self.purpose = purpose
        self.writes = writes
        self.descs = []
        self.patches = []
        self.traces = []

    def add(self, desc, patch):
        self.descs.append(desc)
        self.patches.append(patch)

    def params(self, det):
        return rm.Params.from_writes(self.writes, det)

    def run(self):
        self.traces = [rm.run_detection(desc, patch, self.params(det))
                       for det, (desc, patch) in enumerate(zip(self.descs, self.patches))]
        return self

    @property
    def words(self):
        return [word for trace in self.traces for word in trace.words]

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        lines = {
            "cfg.hex": ["%01x%03x%08x" % write for write in self.writes],
            "desc.hex": ["%08x" % desc for desc in self.descs],
            "patch.hex": ["%016x" % beat for patch in self.patches for beat in patch],
            "expect.hex": ["%016x" % word for word in self.words],
            "counts.hex": ["%08x" % value for value in
                           [len(self.writes), len(self.descs), len(self.words)]
                           + [len(trace.words) for trace in self.traces]],
        }
        for name, content in lines.items():
            with open(os.path.join(path, name), "w") as handle:
                handle.write("".join(line + "\n" for line in content))


def tapered_writes(zstep_d, zstep_r, det=0, **settings):
    return parameter_writes(det, zstep_d=zstep_d, zstep_r=zstep_r,
                            win_r=taper_window(hann(rm.SAMPLES), zstep_r),
                            win_d=taper_window(hann(rm.CHIRPS), zstep_d), **settings)


def scene(params, doppler, range_centre, targets, noise, seed, tapered=True):
    """Patch of targets (m, k, amplitude, phase) at fractional fine positions."""
    waves = [(frequency(range_centre, params.zstep_r, m), frequency(doppler, params.zstep_d, k), amplitude, phase)
             for m, k, amplitude, phase in targets]
    if tapered:
        return synthesize(waves, noise, seed, hann(rm.SAMPLES), hann(rm.CHIRPS))
    return synthesize(waves, noise, seed)


def random_scene(generator, params, seed, count, noise, weakest=400, strongest=5000):
    doppler = generator.randrange(256)
    range_centre = generator.randrange(256)
    targets = [(generator.uniform(2.0, 13.0), generator.uniform(2.0, 13.0),
                generator.uniform(weakest, strongest), generator.uniform(0, 2 * math.pi))
               for _ in range(count)]
    return doppler, range_centre, scene(params, doppler, range_centre, targets, noise, seed)


def centred(phase, mu, nu):
    """Target phase that puts its zoom response at the given phase."""
    return phase - 2 * math.pi * (31.5 * mu + 15.5 * nu) / 2**32


def flat_window(steps, step):
    return taper_window(flat(steps), step)


def mixed(case):
    """True when the case has both confirmed and unconfirmed targets."""
    results = [result["confirmed"] for trace in case.traces for result in trace.cfar]
    return any(results) and not all(results)


# cases

def case_workload():
    case = Case("workload", "realistic scenes of 1 to 3 targets in noise, 8 iterations each",
                tapered_writes(BIN_D // 2, BIN_R // 2, iterations=8, floor=0, cfar_scale=0x0C00))
    generator = random.Random(101)
    params = case.params(0)
    for det, count in enumerate((1, 3, 2, 3)):
        doppler, range_centre, patch = random_scene(generator, params, 1000 + det, count, 500)
        case.add(descriptor(0xA100 + 17 * det, doppler, range_centre), patch)
    case.run()
    assert all(len(trace.targets) == 8 for trace in case.traces)
    assert mixed(case)
    return case


def case_stalls():
    case = Case("stalls", "varied scenes, the first filling the output queue",
                tapered_writes(BIN_D // 2, BIN_R // 2, cfar_scale=0x0800))
    generator = random.Random(202)
    params = case.params(0)
    for det, (count, noise) in enumerate(((3, 400), (1, 60), (2, 250))):
        doppler, range_centre, patch = random_scene(generator, params, 2000 + det, count, noise)
        case.add(descriptor(0x5700 + 0x101 * det, doppler, range_centre), patch)
    case.run()
    assert len(case.traces[0].words) == 8
    assert mixed(case)
    return case


def case_held():
    # the writes of det 1 and det 2 are issued while the detection before
    # them runs, so each must change that detection's words if taken early
    writes = tapered_writes(BIN_D // 2, BIN_R // 2, cfar_scale=0x0C00)
    writes += [(1, rm.GAIN, 0x6000), (1, rm.CFAR_SCALE, 0x0500), (1, rm.ITER, 6)]
    writes += parameter_writes(2, zstep_d=BIN_D // 4, zstep_r=BIN_R // 4, shift_c=19, shift_r=12,
                               gain=0x5000, iterations=7, cfar_scale=0x0A00,
                               win_r=taper_window(hann(rm.SAMPLES), BIN_R // 4),
                               win_d=taper_window(hann(rm.CHIRPS), BIN_D // 4))
    case = Case("held", "parameters written for det 1 and det 2, held while the one before runs", writes)
    generator = random.Random(303)
    for det, count in enumerate((2, 2, 3)):
        doppler, range_centre, patch = random_scene(generator, case.params(det), 3000 + det, count, 300)
        case.add(descriptor(0x4E00 + 0x33 * det, doppler, range_centre), patch)
    case.run()
    for det in (0, 1):
        early = rm.refine(case.descs[det], case.patches[det], case.params(det + 1))
        assert early != case.traces[det].words, "det %d does not show the held writes" % det
    return case


def case_fractional():
    case = Case("fractional", "targets between fine cells, tapered and untapered",
                tapered_writes(BIN_D // 2, BIN_R // 2, cfar_scale=0x1400, iterations=4))
    case.writes += parameter_writes(2, zstep_d=BIN_D // 2, zstep_r=BIN_R // 2, cfar_scale=0x1400, iterations=4,
                                    win_r=flat_window(rm.SAMPLES, BIN_R // 2),
                                    win_d=flat_window(rm.CHIRPS, BIN_D // 2))
    scenes = [
        (17, 201, [(5.5, 9.5, 3000, 0.4)], True),
        (250, 3, [(3.25, 11.75, 4000, 2.0), (11.6, 4.3, 2500, 5.1)], True),
        (128, 64, [(8.5, 6.3, 2000, 1.1), (10.8, 12.5, 3000, 3.3)], False),
    ]
    for det, (doppler, range_centre, targets, tapered) in enumerate(scenes):
        params = case.params(det)
        case.add(descriptor(0xF0A0 + det, doppler, range_centre),
                 scene(params, doppler, range_centre, targets, 100, 4000 + det, tapered))
    case.run()
    for (doppler, range_centre, targets, _), trace in zip(scenes, case.traces):
        found = {(m0, k0) for _, m0, k0, _ in trace.targets}
        for m, k, _, _ in targets:
            assert any(abs(m0 - m) <= 1 and abs(k0 - k) <= 1 for m0, k0 in found), (m, k, found)
    return case


def case_nyquist():
    writes = []
    steps = [(0x0080_0000, 0x0100_0000), (-0x0080_0000 & rm.MASK32, -0x0100_0000 & rm.MASK32)]
    for det, (zstep_d, zstep_r) in zip((0, 3), steps):
        writes += parameter_writes(det, zstep_d=zstep_d, zstep_r=zstep_r, gain=0x7FFF, floor=256000,
                                   iterations=8, cfar_scale=0x0400,
                                   win_r=flat_window(rm.SAMPLES, rm.signed(zstep_r, 32)),
                                   win_d=flat_window(rm.CHIRPS, rm.signed(zstep_d, 32)))
    case = Case("nyquist", "single targets on fine grids that cross half the sample rate, in either pass", writes)
    scenes = [
        (128, 64, 8, 8, 8000, 0.0),
        (60, 128, 8, 5, 8000, 1.3),
        (128, 128, 3, 12, 6000, 2.1),
        (129, 126, 11, 2, 7000, 4.0),
    ]
    for det, (doppler, range_centre, m, k, amplitude, phase) in enumerate(scenes):
        case.add(descriptor(0xF097 + 0x0101 * det, doppler, range_centre),
                 scene(case.params(det), doppler, range_centre, [(m, k, amplitude, phase)], 0, 0, tapered=False))
    case.run()
    for (_, _, m, k, _, _), trace in zip(scenes, case.traces):
        assert [(m0, k0) for _, m0, k0, _ in trace.targets] == [(m, k)], trace.targets
        assert len(trace.words) == 1
    return case


def case_edge():
    case = Case("edge", "targets in the corners and on the edges of the map, with cut rings",
                tapered_writes(BIN_D // 2, BIN_R // 2, cfar_scale=0x1800, iterations=8))
    scenes = [
        (90, 30, [(0.0, 0.0, 3000, 0.2), (15.0, 15.0, 2500, 1.7)]),
        (91, 31, [(0.0, 15.0, 2800, 2.9), (15.0, 0.2, 3200, 4.4)]),
        (92, 32, [(0.1, 7.0, 3000, 0.9), (8.0, 14.9, 2000, 3.8), (1.0, 1.0, 1500, 5.5)]),
    ]
    for det, (doppler, range_centre, targets) in enumerate(scenes):
        case.add(descriptor(0xED00 + 0x0F * det, doppler, range_centre),
                 scene(case.params(0), doppler, range_centre, targets, 150, 5000 + det))
    case.run()
    cut = {result["cells"] for trace in case.traces for result in trace.cfar
           if result["confirmed"] and result["cells"] < 16}
    assert 5 in cut and len(cut) >= 2, cut
    return case


def case_floor():
    writes = tapered_writes(BIN_D // 2, BIN_R // 2, cfar_scale=0x1800, iterations=8, floor=0x0004_0000)
    writes += [(1, rm.FLOOR, 0), (1, rm.ITER, 5)]
    writes += [(2, rm.FLOOR, 0x0000_2000), (2, rm.ITER, 12)]
    case = Case("floor", "CLEAN stopped by FLOOR, then ITER of 5 and of 12", writes)
    generator = random.Random(606)
    for det, count in enumerate((2, 3, 3)):
        doppler, range_centre, patch = random_scene(generator, case.params(det), 6000 + det, count, 200)
        case.add(descriptor(0xF100 + 0x45 * det, doppler, range_centre), patch)
    case.run()
    first, second, third = case.traces
    assert first.stopped_by_floor and 1 < len(first.targets) < 8, len(first.targets)
    assert len(second.targets) == 5 and not second.stopped_by_floor
    assert len(third.targets) == 8
    return case


def case_tie():
    # a strong target at 45 degrees saturates I and Q alike on its main lobe
    shift_r = 8
    writes = parameter_writes(zstep_d=BIN_D // 2, zstep_r=BIN_R // 2, shift_r=shift_r, iterations=3,
                              cfar_scale=0x0100, win_r=flat_window(rm.SAMPLES, BIN_R // 2),
                              win_d=flat_window(rm.CHIRPS, BIN_D // 2))
    case = Case("tie", "saturated equal peaks, resolved to the lowest address", writes)
    params = case.params(0)
    for det, (doppler, range_centre, m, k, amplitude) in enumerate(((20, 40, 7, 9, 3000), (21, 41, 4, 3, 2500))):
        mu = frequency(doppler, params.zstep_d, k)
        nu = frequency(range_centre, params.zstep_r, m)
        case.add(descriptor(0x7100 + 0x22 * det, doppler, range_centre),
                 synthesize([(nu, mu, amplitude, centred(math.pi / 4, mu, nu))], 0, 7000 + det))
    case.run()
    for trace in case.traces:
        assert trace.z_saturated > 0
        assert any(trace.peaks[i][3] > 1 for i, _, _, _ in trace.targets), trace.peaks
    return case


def case_overflow():
    # a negative gain adds the window instead of subtracting it
    writes = tapered_writes(BIN_D // 2, BIN_R // 2, shift_r=9, gain=-0x7000, iterations=4, cfar_scale=0x0100)
    writes += [(1, rm.GAIN, 0x8000)]
    case = Case("overflow", "CLEAN results that leave 24 bits and saturate, in I and in Q", writes)
    for det, (doppler, range_centre, m, k, amplitude, phase) in enumerate(((60, 70, 8, 8, 5000, 0.0),
                                                                           (61, 71, 5, 10, 4000, -1.3))):
        params = case.params(det)
        mu = frequency(doppler, params.zstep_d, k)
        nu = frequency(range_centre, params.zstep_r, m)
        waves = [(nu, mu, amplitude, centred(phase, mu, nu))]
        case.add(descriptor(0x0F00 + 0x19 * det, doppler, range_centre),
                 synthesize(waves, 100, 8000 + det, hann(rm.SAMPLES), hann(rm.CHIRPS)))
    case.run()
    for trace in case.traces:
        assert trace.z_saturated == 0 and sum(trace.clean_saturated) > 0, trace.clean_saturated
    return case


def case_none():
    writes = tapered_writes(BIN_D // 2, BIN_R // 2, cfar_scale=0x0C00)
    writes += [(1, rm.FLOOR, 0x00FF_FFFF)]
    writes += [(2, rm.FLOOR, 0), (2, rm.ITER, 0)]
    case = Case("none", "no confirmed target: noise alone, FLOOR above the peak, ITER of 0", writes)
    params = case.params(0)
    case.add(descriptor(0x0000, 5, 6), scene(params, 5, 6, [], 800, 9000))
    for det in (1, 2):
        case.add(descriptor(0xFFFF - det, 7 * det, 9 * det),
                 scene(params, 7 * det, 9 * det, [(8.0, 8.0, 5000, 1.0)], 100, 9000 + det))
    case.run()
    assert not case.words
    assert case.traces[0].targets and not case.traces[1].targets and not case.traces[2].targets
    return case


def threshold_scale(trace, index, confirmed):
    """CFAR_SCALE that confirms a target by the least margin, or rejects it by the least."""
    result = trace.cfar[index]
    peak = 256 * result["cells"] * (trace.targets[index][3] >> 16)
    return -(-peak // result["sum"]) - (1 if confirmed else 0)


def case_threshold():
    # steps a few units past a multiple of 2**22 keep the phases beside the
    # table's steps, so that every low bit of the frequency words moves a
    # lookup somewhere; an odd ITER leaves the final residual in R0
    plan = [
        (0x0123_4567, 0x0276_8A9B, 4, 1, True),
        (0x0080_00FF, 0x0100_00FF, 3, 0, True),
        (0x0080_036B, 0x0100_01D5, 5, 1, False),
        (0x0080_01A7, 0x0100_025B, 7, 2, False),
    ]
    generator = random.Random(1111)
    writes = []
    scenes = []
    for det, (zstep_d, zstep_r, iterations, index, confirmed) in enumerate(plan):
        params = rm.Params.from_writes(tapered_writes(zstep_d, zstep_r, iterations=iterations), 0)
        doppler, range_centre, patch = random_scene(generator, params, 11000 + det, 3, 300)
        desc = descriptor(0x7E00 + 0x29 * det, doppler, range_centre)
        scale = threshold_scale(rm.run_detection(desc, patch, params), index, confirmed)
        assert 0 < scale <= 0xFFFF, scale
        writes += tapered_writes(zstep_d, zstep_r, det=det, iterations=iterations, cfar_scale=scale)
        scenes.append((desc, patch))

    case = Case("threshold", "CFAR decisions at their threshold, fine steps with low bits set", writes)
    for desc, patch in scenes:
        case.add(desc, patch)
    case.run()
    for (_, _, iterations, index, confirmed), trace in zip(plan, case.traces):
        result = trace.cfar[index]
        peak = 256 * result["cells"] * (trace.targets[index][3] >> 16)
        assert len(trace.targets) == iterations and result["confirmed"] == confirmed
        assert abs(peak - trace.params.cfar_scale * result["sum"]) < result["sum"]
    assert sum(iterations % 2 for _, _, iterations, _, _ in plan) >= 2 and mixed(case)
    return case


CASES = [case_workload, case_stalls, case_held, case_fractional, case_edge, case_nyquist, case_floor, case_tie,
         case_overflow, case_none, case_threshold]


def describe(case):
    confirmed = ["%d/%d" % (len(trace.words), len(trace.targets)) for trace in case.traces]
    return "%-10s %3d %5d  %-18s %s" % (case.name, len(case.descs), len(case.words),
                                        " ".join(confirmed), case.purpose)


def case_table(cases):
    rows = [("Case", "Detections", "Words", "Exercises")]
    rows += [(case.name, str(len(case.descs)), str(len(case.words)), case.purpose) for case in cases]
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return table + [rule]


def write_index(cases, folder):
    lines = [
        "==========",
        "Test cases",
        "==========",
        "",
        "These files are generated by ``model/gen_cases.py`` from the reference",
        "model. Edit the generator, never the files.",
        "",
    ] + case_table(cases)
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(folder, quiet=False):
    cases = [build() for build in CASES]
    for case in cases:
        assert len(set(case.words)) == len(case.words), "%s repeats a word" % case.name
        case.write(folder)
        if not quiet:
            print(describe(case))
    write_index(cases, folder)
    return cases


def compare(expected, actual):
    """Names of the files that differ between two case folders."""
    differences = []
    if not filecmp.cmp(os.path.join(expected, "README.rst"), os.path.join(actual, "README.rst"), shallow=False):
        differences.append("README.rst")
    names = {name for folder in (expected, actual) for name in os.listdir(folder)
             if os.path.isdir(os.path.join(folder, name))}
    for name in sorted(names):
        for file in ("cfg.hex", "desc.hex", "patch.hex", "expect.hex", "counts.hex"):
            left = os.path.join(expected, name, file)
            right = os.path.join(actual, name, file)
            if not (os.path.isfile(left) and os.path.isfile(right)
                    and filecmp.cmp(left, right, shallow=False)):
                differences.append(os.path.join(name, file))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=CASES_FOLDER, help="folder of the cases")
    parser.add_argument("--check", action="store_true",
                        help="generate into a temporary folder and compare with --out")
    arguments = parser.parse_args()

    if not arguments.check:
        print("%-10s %3s %5s  %-18s %s" % ("case", "det", "words", "confirmed/targets", "exercises"))
        generate(arguments.out)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(folder, quiet=True)
        if not os.path.isdir(arguments.out):
            print("no cases in %s" % arguments.out)
            return 1
        differences = compare(arguments.out, folder)
    for difference in differences:
        print("differs: %s" % difference)
    print("cases %s" % ("differ" if differences else "are current"))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
