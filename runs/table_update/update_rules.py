#!/usr/bin/env python3
"""Table adaptation of the specification's back end against a modulator stand-in, for two update rules.

  dither    the earlier rule: T_k[a_k(h)] += -d_k(h) * e_k(g) * 2^(15 - table_step)
  gradient  the current rule: T_k[a_k(h-1)] += eps * 2^(15 - table_step) / 4, rounded to nearest, ties to even,
            eps = e(m') - 2 e(m'+1) + e(m'+2), m' = 4(g-1) + k

Stand-in (sample m, lane m mod 4): u = A sin(0.0137 m) + uniform noise of +-0.2 LSB; s = u - 2 err(m-1) + err(m-2);
level = round(s + d/8) clipped to -7..7, d = +-1 from the word on mod_dither in the cycle before the capture
(MOD_LATENCY = 0); err = level - s (the residue, dither included); code = level + 8; phase difference
a = 128 + round(24 err + curve * 24 err^2 / 8). With curve = 0 the cancelling table is L*(a) = (a - 128) * 2048 / 24.
Back end: 32-bit entries (level in bits 31:16), v = second difference of the levels, y = sat16((c - 8) * 2^11 -
((v * G) >>> 14)) with G = 16384, updates from even error groups g >= G0 = 5 (DL_DELAY = 2, MOD_LATENCY = 0),
an update from group g seen by lookups of groups n >= g + 11.
Start: tables 0 to 3, entries 104 to 152, at L* + 0.1 L* + (2k - 3) * 30, fraction 0x8000.
Figure: rms table error over the visited entries, weighted by visits, with the weighted offset common to the four tables removed,
against the conditional-mean table 2048 E[err | lane, a] of the run (equal to L* within rounding for curve = 0).

usage: update_rules.py RULE AMPLITUDE [CYCLES] [READ_EVERY] [CURVE] [TABLE_STEP]
"""
import math
import sys
import numpy as np

LATENCY = 11
G0 = 5


def dither_words(groups):
    state = 0x4A3D
    words = []
    for _ in range(groups):
        for _ in range(4):
            state = ((state << 1) & 0x7FFF) | (((state >> 14) ^ (state >> 13)) & 1)
        words.append(state & 0xF)
    return words


def modulate(samples, amplitude, curve, seed=1):
    words = [0xD] + dither_words(samples // 4 + 1)
    rng = np.random.default_rng(seed)
    noise = rng.random(samples)
    codes = np.empty(samples, np.int64)
    addresses = np.empty(samples, np.int64)
    residues = np.empty(samples)
    dithers = np.empty(samples, np.int64)
    error_1 = error_2 = 0.0
    for m in range(samples):
        bit = (words[m // 4] >> (m % 4)) & 1
        d = 1 if bit else -1
        u = amplitude * math.sin(0.0137 * m) + 0.4 * (noise[m] - 0.5)
        shaped = u - 2.0 * error_1 + error_2
        level = max(-7, min(7, math.floor(shaped + d / 8.0 + 0.5)))
        error = level - shaped
        error_2, error_1 = error_1, error
        codes[m] = level + 8
        x = 24.0 * error + curve * 24.0 * error * error / 8.0
        addresses[m] = max(0, min(255, 128 + math.floor(x + 0.5)))
        residues[m] = error
        dithers[m] = d
    return codes, addresses, residues, dithers


def signed16(value):
    value &= 0xFFFF
    return value - 65536 if value >= 32768 else value


def run(rule, amplitude, cycles, read_every, curve, table_step):
    samples = 4 * cycles
    codes, addresses, residues, dithers = modulate(samples, amplitude, curve)
    entries = np.arange(256)
    ideal = (entries - 128) * 2048.0 / 24.0
    tables = []
    for k in range(4):
        levels = np.floor(ideal + 0.5).astype(np.int64)
        levels[104:153] = np.floor(ideal[104:153] * 1.1 + (2 * k - 3) * 30 + 0.5).astype(np.int64)
        tables.append([((int(x) & 0xFFFF) << 16) | 0x8000 for x in levels])
    lanes = np.arange(samples) & 3
    visits = np.zeros((4, 256))
    sums = np.zeros((4, 256))
    np.add.at(visits, (lanes, addresses), 1)
    np.add.at(sums, (lanes, addresses), 2048.0 * residues)
    target = np.where(visits > 0, sums / np.maximum(visits, 1), 0.0)

    def table_error():
        levels = np.array([[signed16(w >> 16) for w in table] for table in tables], float)
        delta = levels - target
        offset = (delta * visits).sum() / visits.sum()
        return math.sqrt((((delta - offset) ** 2) * visits).sum() / visits.sum())

    pending = {}
    errors = np.zeros(samples, np.int64)
    level_1 = level_2 = 0
    figures = [table_error()]
    for m in range(samples):
        k = m & 3
        g = m >> 2
        if k == 0:
            for lane, entry, increment in pending.pop(g - LATENCY, []):
                tables[lane][entry] = (tables[lane][entry] + increment) & 0xFFFFFFFF
            if g and g % read_every == 0:
                figures.append(table_error())
        level = signed16(tables[k][addresses[m]] >> 16)
        v = level - 2 * level_1 + level_2
        level_2, level_1 = level_1, level
        y = max(-32768, min(32767, (codes[m] - 8) * 2048 - ((v * 16384) >> 14)))
        errors[m] = y
        if k == 3 and g % 2 == 0 and g >= G0:
            slot = []
            for lane in range(4):
                if rule == "dither":
                    sample = 4 * g + lane
                    increment = (-dithers[sample] * errors[sample]) << (15 - table_step)
                else:
                    sample = 4 * (g - 1) + lane
                    eps = errors[sample] - 2 * errors[sample + 1] + errors[sample + 2]
                    scaled = eps << (15 - table_step)
                    increment = (scaled + 1 + ((scaled >> 2) & 1)) >> 2
                slot.append((lane, addresses[sample], int(increment)))
            pending[g] = slot
    figures.append(table_error())
    return figures


if __name__ == "__main__":
    rule = sys.argv[1]
    amplitude = float(sys.argv[2])
    cycles = int(sys.argv[3]) if len(sys.argv) > 3 else 240000
    read_every = int(sys.argv[4]) if len(sys.argv) > 4 else 40000
    curve = float(sys.argv[5]) if len(sys.argv) > 5 else 0.0
    table_step = int(sys.argv[6]) if len(sys.argv) > 6 else 8
    figures = run(rule, amplitude, cycles, read_every, curve, table_step)
    print(f"{rule} A={amplitude} curve={curve} table_step={table_step} cycles={cycles} read every {read_every}: "
          + " ".join(f"{x:.0f}" for x in figures[:-1]))
