#!/usr/bin/env python3
"""Generate the top-level test cases in tests/cases from the reference model.

The output is generated and must not be edited by hand. Run
``python3 model/gen_cases.py`` to write it again, and ``--check`` to compare
a fresh run with the committed files.
"""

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


def random_scene(generator, params, seed, count, noise, low=2.0, high=13.0, weakest=400, strongest=5000):
    doppler = generator.randrange(256)
    range_centre = generator.randrange(256)
    targets = []
    for _ in range(count):
        m = generator.uniform(low, high)
        k = generator.uniform(low, high)
        targets.append((frequency(range_centre, params.zstep_r, m),
                        frequency(doppler, params.zstep_d, k),
                        generator.uniform(weakest, strongest),
                        generator.uniform(0, 2 * math.pi)))
    patch = synthesize(targets, noise, seed, hann(rm.SAMPLES), hann(rm.CHIRPS))
    return doppler, range_centre, patch


# cases

def case_workload():
    case = Case("workload", "realistic scenes of 1 to 3 targets in noise, 8 iterations each",
                tapered_writes(BIN_D // 2, BIN_R // 2, iterations=8, floor=0, cfar_scale=0x0C00))
    generator = random.Random(101)
    params = case.params(0)
    for det, count in enumerate((1, 3, 2, 3)):
        doppler, range_centre, patch = random_scene(generator, params, 1000 + det, count, 500)
        case.add(descriptor(0xA100 + 17 * det, doppler, range_centre), patch)
    return case.run()


def case_stalls():
    case = Case("stalls", "varied scenes, one of them filling the output queue",
                tapered_writes(BIN_D // 2, BIN_R // 2, cfar_scale=0x0800))
    generator = random.Random(202)
    params = case.params(0)
    for det, (count, noise) in enumerate(((3, 400), (1, 60), (2, 250))):
        doppler, range_centre, patch = random_scene(generator, params, 2000 + det, count, noise)
        case.add(descriptor(0x5700 + 0x101 * det, doppler, range_centre), patch)
    return case.run()


CASES = [case_workload, case_stalls]


def describe(case):
    confirmed = ["%d/%d" % (len(trace.words), len(trace.targets)) for trace in case.traces]
    return "%-10s %3d %5d  %-18s %s" % (case.name, len(case.descs), len(case.words),
                                        " ".join(confirmed), case.purpose)


def write_index(cases, folder):
    rows = [("Case", "Detections", "Words", "Exercises")]
    rows += [(case.name, str(len(case.descs)), str(len(case.words)), case.purpose) for case in cases]
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    table.append(rule)
    lines = [
        "==========",
        "Test cases",
        "==========",
        "",
        "These files are generated by ``model/gen_cases.py`` from the reference",
        "model. Edit the generator, never the files.",
        "",
    ] + table
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(folder, quiet=False):
    cases = [build() for build in CASES]
    for case in cases:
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
