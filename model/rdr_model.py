"""Bit-accurate reference model of the zoom range-Doppler refiner."""

import math

import numpy as np

MASK32 = (1 << 32) - 1
MASK33 = (1 << 33) - 1

CHIRPS = 64
SAMPLES = 32
FINE = 16
MAX_ITERATIONS = 8
PATCH_BEATS = 1024

# register map
CTRL = 0x000
STATUS = 0x001
COUNT = 0x002
ZSTEP_D = 0x010
ZSTEP_R = 0x011
SHIFT = 0x012
GAIN = 0x013
FLOOR = 0x014
ITER = 0x015
CFAR_SCALE = 0x016
WIN_R = 0x040
WIN_D = 0x060

HELD_MASKS = {
    ZSTEP_D: MASK32,
    ZSTEP_R: MASK32,
    SHIFT: 0x1F1F,
    GAIN: 0xFFFF,
    FLOOR: MASK32,
    ITER: 0xF,
    CFAR_SCALE: 0xFFFF,
}
for _index in range(32):
    HELD_MASKS[WIN_R + _index] = 0xFFFF
    HELD_MASKS[WIN_D + _index] = 0xFFFF

HELD_RESET = {
    ZSTEP_D: 0x0080_0000,
    ZSTEP_R: 0x0100_0000,
    SHIFT: 0x0000_0C14,
    GAIN: 0x4000,
    FLOOR: 0,
    ITER: 8,
    CFAR_SCALE: 0x0400,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# scalar operators

def rhe(a, s):
    if s == 0:
        return a
    q = a >> s
    r = a - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        return q + 1
    return q


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if x > high else low if x < low else x


# twiddles

def _table():
    table = []
    for i in range(256):
        exact = 32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)
        nearest = math.floor(exact + 0.5)
        # an entry on a half would make the table depend on the libm
        assert abs(exact - nearest) != 0.5
        table.append(nearest)
    return table


TWIDDLE = _table()
_T = np.array(TWIDDLE, dtype=np.int64)
_SN = np.concatenate([_T, _T[::-1], -_T, -_T[::-1]])
_CS = np.roll(_SN, -256)


class Params:
    """Held detection parameters, as raw register values."""

    def __init__(self, registers=None):
        self.registers = dict(HELD_RESET)
        for index in range(32):
            self.registers[WIN_R + index] = 0
            self.registers[WIN_D + index] = 0
        if registers:
            for address, data in registers.items():
                self.write(address, data)

    def write(self, address, data):
        mask = HELD_MASKS.get(address)
        if mask is not None:
            self.registers[address] = data & mask

    def copy(self):
        other = Params()
        other.registers = dict(self.registers)
        return other

    @classmethod
    def from_writes(cls, writes, detection):
        """Values in force for a detection, from (det, address, data) writes."""
        params = cls()
        for det, address, data in writes:
            if det <= detection:
                params.write(address, data)
        return params

    @property
    def zstep_d(self):
        return self.registers[ZSTEP_D]

    @property
    def zstep_r(self):
        return self.registers[ZSTEP_R]

    @property
    def shift_c(self):
        return self.registers[SHIFT] & 0x1F

    @property
    def shift_r(self):
        return (self.registers[SHIFT] >> 8) & 0x1F

    @property
    def gain(self):
        return signed(self.registers[GAIN], 16)

    @property
    def floor(self):
        return self.registers[FLOOR]

    @property
    def iterations(self):
        return min(self.registers[ITER], MAX_ITERATIONS)

    @property
    def cfar_scale(self):
        return self.registers[CFAR_SCALE]

    @property
    def win_r(self):
        return [signed(self.registers[WIN_R + i], 16) for i in range(32)]

    @property
    def win_d(self):
        return [signed(self.registers[WIN_D + i], 16) for i in range(32)]


# patch and memory formats

def unpack_patch(beats):
    """Patch beats to samples x[r][c], as int64 arrays (I, Q) of 32 x 64."""
    if len(beats) != PATCH_BEATS:
        raise ValueError("a patch is 1024 beats, got %d" % len(beats))
    words = np.array(beats, dtype=np.uint64)
    halves = np.stack([words & np.uint64(MASK32), words >> np.uint64(32)], axis=1)
    halves = halves.reshape(CHIRPS, SAMPLES)
    i = ((halves >> np.uint64(16)) & np.uint64(0xFFFF)).astype(np.int64)
    q = (halves & np.uint64(0xFFFF)).astype(np.int64)
    i = np.where(i >= 0x8000, i - 0x10000, i)
    q = np.where(q >= 0x8000, q - 0x10000, q)
    return i.T.copy(), q.T.copy()


def pack_patch(xi, xq):
    """Samples x[r][c] (32 x 64 each) to 1024 patch beats."""
    beats = []
    for c in range(CHIRPS):
        for p in range(SAMPLES // 2):
            low = ((int(xi[2 * p][c]) & 0xFFFF) << 16) | (int(xq[2 * p][c]) & 0xFFFF)
            high = ((int(xi[2 * p + 1][c]) & 0xFFFF) << 16) | (int(xq[2 * p + 1][c]) & 0xFFFF)
            beats.append((high << 32) | low)
    return beats


def pack_y(y):
    """Chirp-pass result y[r][k] (I, Q) as the 128 words of R0."""
    yi, yq = y
    words = []
    for r in range(SAMPLES):
        for pair in range(FINE // 2):
            word = 0
            for half, k in enumerate((2 * pair, 2 * pair + 1)):
                sample = ((int(yi[r][k]) & 0xFFFF) << 16) | (int(yq[r][k]) & 0xFFFF)
                word |= sample << (32 * half)
            words.append(word)
    return words


def pack_map(z):
    """Fine map z[m][k] (I, Q) as the 256 words of a residual bank."""
    zi, zq = z
    mask = (1 << 24) - 1
    return [((int(zi[m][k]) & mask) << 24) | (int(zq[m][k]) & mask)
            for m in range(FINE) for k in range(FINE)]


class Detection:
    """Everything one detection computes, for comparison with the RTL."""

    def __init__(self, desc, params):
        self.desc = desc
        self.tag = desc >> 16 & 0xFFFF
        self.doppler_centre = desc >> 8 & 0xFF
        self.range_centre = desc & 0xFF
        self.params = params.copy()
        self.x = None
        self.doppler_words = []
        self.range_words = []
        self.y = None
        self.y_saturated = 0
        self.z = None
        self.z_saturated = 0
        self.maps = []
        self.peaks = []
        self.coefficients = []
        self.clean_saturated = []
        self.targets = []
        self.stopped_by_floor = False
        self.residual = None
        self.cfar = []
        self.words = []


class Refiner:
    """The refiner's arithmetic. Methods work on int64 arrays."""

    # operators

    def round_shift(self, a, s):
        if s == 0:
            return a.copy()
        q = a >> s
        r = a - (q << s)
        half = 1 << (s - 1)
        up = (r > half) | ((r == half) & ((q & 1) == 1))
        return q + up.astype(np.int64)

    def saturate(self, a, bits):
        return np.clip(a, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)

    def saturation_count(self, a, bits):
        return int(np.count_nonzero((a < -(1 << (bits - 1))) | (a > (1 << (bits - 1)) - 1)))

    # twiddles and phase plan

    def lookup(self, phase):
        u = (phase >> 22) & 0x3FF
        return _CS[u], _SN[u]

    def start_phase(self, frequency, steps):
        # the bin's 33-bit frequency: one phase reference for the whole pass
        return (-(steps - 1) * frequency >> 1) & MASK32

    def phases(self, frequencies, steps):
        rows = []
        for frequency in frequencies:
            start = self.start_phase(frequency, steps)
            word = frequency & MASK32
            rows.append([(start + n * word) & MASK32 for n in range(steps)])
        return np.array(rows, dtype=np.int64)

    def frequency_words(self, centre, step):
        """Each bin's frequency carried to 33 bits, with the step read as
        signed; its low 32 bits are the bin's frequency word."""
        return [((centre << 24) + (index - 8) * signed(step, 32)) & MASK33 for index in range(FINE)]

    # zoom

    def chirp_pass(self, xi, xq, words, shift):
        cs, sn = self.lookup(self.phases(words, CHIRPS))
        a_re = xi @ cs.T + xq @ sn.T
        a_im = xq @ cs.T - xi @ sn.T
        y_re = self.round_shift(a_re, shift)
        y_im = self.round_shift(a_im, shift)
        count = self.saturation_count(y_re, 16) + self.saturation_count(y_im, 16)
        return (self.saturate(y_re, 16), self.saturate(y_im, 16)), count

    def range_pass(self, yi, yq, words, shift):
        cs, sn = self.lookup(self.phases(words, SAMPLES))
        b_re = cs @ yi + sn @ yq
        b_im = cs @ yq - sn @ yi
        z_re = self.round_shift(b_re, shift)
        z_im = self.round_shift(b_im, shift)
        count = self.saturation_count(z_re, 24) + self.saturation_count(z_im, 24)
        return (self.saturate(z_re, 24), self.saturate(z_im, 24)), count

    # peak search and CLEAN

    def power(self, z):
        zi, zq = z
        return zi * zi + zq * zq

    def peak(self, power):
        flat = power.reshape(-1)
        address = int(np.argmax(flat))
        value = int(flat[address])
        ties = int(np.count_nonzero(flat == value))
        return address >> 4, address & 15, value, ties

    def window_products(self, win_r, win_d):
        product = np.array(win_r, dtype=np.int64)[:, None] * np.array(win_d, dtype=np.int64)[None, :]
        return self.saturate(self.round_shift(product, 15), 16)

    def subtract(self, z, m0, k0, coefficient, products):
        index = np.arange(FINE)
        dm = (index - m0) % 32
        dk = (index - k0) % 32
        wp = products[dm[:, None], dk[None, :]]
        result = []
        count = 0
        for part, c in zip(z, coefficient):
            value = self.round_shift(part * (1 << 15) - c * wp, 15)
            count += self.saturation_count(value, 24)
            result.append(self.saturate(value, 24))
        return tuple(result), count

    def clean(self, z, params, trace):
        products = self.window_products(params.win_r, params.win_d)
        threshold = params.floor << 16
        trace.maps = [z]
        for i in range(params.iterations):
            m0, k0, pw, ties = self.peak(self.power(z))
            trace.peaks.append((m0, k0, pw, ties))
            if pw < threshold:
                trace.stopped_by_floor = True
                break
            trace.targets.append((i, m0, k0, pw))
            peak_value = np.array([int(part[m0][k0]) for part in z], dtype=np.int64)
            coefficient = tuple(int(c) for c in self.saturate(self.round_shift(params.gain * peak_value, 15), 24))
            trace.coefficients.append(coefficient)
            z, count = self.subtract(z, m0, k0, coefficient, products)
            trace.clean_saturated.append(count)
            trace.maps.append(z)
        trace.residual = z

    # CFAR confirm

    def ring(self, m0, k0):
        cells = []
        for m in range(m0 - 2, m0 + 3):
            for k in range(k0 - 2, k0 + 3):
                if max(abs(m - m0), abs(k - k0)) == 2 and 0 <= m < FINE and 0 <= k < FINE:
                    cells.append((m, k))
        return cells

    def confirm(self, trace, params):
        quarter = self.power(trace.residual) >> 16
        for i, m0, k0, pw in trace.targets:
            cells = self.ring(m0, k0)
            total = sum(int(quarter[m][k]) for m, k in cells)
            confirmed = 256 * len(cells) * (pw >> 16) > params.cfar_scale * total
            trace.cfar.append({"i": i, "cells": len(cells), "sum": total, "confirmed": confirmed})
            if confirmed:
                trace.words.append(self.word(trace.tag, m0, k0, i, pw))

    def word(self, tag, m0, k0, i, pw):
        return (tag << 48) | (m0 << 44) | (k0 << 40) | (i << 37) | ((pw >> 11) & ((1 << 37) - 1))

    # detection

    def run(self, desc, patch_beats, params):
        trace = Detection(desc, params)
        params = trace.params
        xi, xq = unpack_patch(patch_beats)
        trace.x = (xi, xq)

        trace.doppler_words = self.frequency_words(trace.doppler_centre, params.zstep_d)
        trace.y, trace.y_saturated = self.chirp_pass(xi, xq, trace.doppler_words, params.shift_c)

        trace.range_words = self.frequency_words(trace.range_centre, params.zstep_r)
        trace.z, trace.z_saturated = self.range_pass(*trace.y, trace.range_words, params.shift_r)

        self.clean(trace.z, params, trace)
        self.confirm(trace, params)
        return trace


REFINER = Refiner()


def run_detection(desc, patch_beats, params):
    """Trace of one detection: Y, Z, every CLEAN map, targets, CFAR sums, words."""
    return REFINER.run(desc, patch_beats, params)


def refine(desc, patch_beats, params):
    """Refined 64-bit words of one detection."""
    return REFINER.run(desc, patch_beats, params).words
