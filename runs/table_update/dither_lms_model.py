#!/usr/bin/env python3
"""Model of the Kennet-DBE table adaptation against a stand-in VCO-quantizer MASH modulator.

Question: with the specified update
    T_k[a_k(g)] += inc,  inc = -d_k(g) * e_k(g) * 2^(15 - table_step),  e = y of the same sample,
is there a dither injection point (and sign) in the modulator for which the tables converge to the
cancelling table?

Modulator stand-in: the one of tb/dbe_bench_pkg.sv (next_sample): second-order error-feedback first stage,
VCO stage whose phase increment is centre - 2*span*err (rounded), shared across the four lanes in sample order.
Injection points (sgn = +1: a set bit adds weight, -1: a set bit subtracts):
  vco_inc    : +-Dstep phase-increment codes added to the VCO increment only (the testbench)
  vco_input  : +-eps (first-stage LSB) added to the residue at the VCO stage input only
  fs_loop    : +-eps added to the first-stage quantizer input inside the error-feedback loop; the fed-back
               error (the residue the VCO measures) contains it
  fs_outside : +-eps added to the quantizer input, fed-back error and residue exclude it (dither leaves in c)
  mod_input  : +-eps added to the modulator input (with the signal)
  none       : no dither at all (reference)
Back end: integer arithmetic of doc/specification.rst (levels = bits 31:16, second difference over the sample
sequence, y = sat16((c-8)*2^11 - ((v*G)>>>14)), G = 1.0), updates only on even groups, an update of group g
seen by lookups of groups n >= g + 11.
"""
import math
import sys
import json
import numpy as np

SPAN, CENTRE, DSTEP, EPS = 12, 128, 3, 0.125
G = 16384
LAT = 11            # update of group g seen by lookups of groups >= g + LAT
FS_BAND = 16.0 / 320.0  # in-band edge as a fraction of the sample rate


def dither_words(ngroups):
    """D(n) for n = 0.. of the specified LFSR (x^15 + x^14 + 1, seed 15'h4A3D, four steps per group)."""
    s = 0x4A3D
    out = np.empty(ngroups, np.int64)
    for n in range(ngroups):
        for _ in range(4):
            s = ((s << 1) & 0x7FFF) | (((s >> 14) ^ (s >> 13)) & 1)
        out[n] = s & 0xF
    return out


def dither_bits(nsamples):
    w = dither_words(nsamples // 4 + 1)
    assert w[0] == 0xB, "D(0) must be 4'hB"
    m = np.arange(nsamples)
    bits = (w[m // 4] >> (m % 4)) & 1
    return (2 * bits - 1).astype(np.int64)


def modulate(n, inj, sgn, seed=1, vco="tb", amp=5.0, fstep=0.0137, noise=0.4):
    """Returns code c (0..15), address a (0..255), dither d (+-1), input u (first-stage LSB), residue r
    measured by the VCO (first-stage LSB, without the VCO-input dither)."""
    d = dither_bits(n)
    rng = np.random.default_rng(seed)
    rnd = rng.random(n)
    c = np.empty(n, np.int64)
    a = np.empty(n, np.int64)
    u_arr = np.empty(n)
    r_arr = np.empty(n)
    e1 = e2 = 0.0
    ang = 0.0
    phase = 0
    phi = 0.0
    pprev = 0
    lo, hi = CENTRE - SPAN - DSTEP - 1, CENTRE + SPAN + DSTEP + 1
    for m in range(n):
        dm = int(d[m]) * sgn
        u = amp * math.sin(ang) + noise * (rnd[m] - 0.5)
        ang += fstep
        if ang > 2 * math.pi:
            ang -= 2 * math.pi
        u_arr[m] = u
        uin = u + (EPS * dm if inj == "mod_input" else 0.0)
        shaped = uin - 2.0 * e1 + e2
        qin = shaped + (EPS * dm if inj in ("fs_loop", "fs_outside") else 0.0)
        level = math.floor(qin + 0.5)
        level = max(-7, min(7, level))
        if inj == "fs_outside":
            err = level - qin
        else:
            err = level - shaped
        e2, e1 = e1, err
        c[m] = level + 8
        r_arr[m] = err
        vin = err + (EPS * dm if inj == "vco_input" else 0.0)
        if vco == "tb":
            inc = CENTRE + math.floor(-vin * 2.0 * SPAN + 0.5)
            if inj == "vco_inc":
                inc += DSTEP * dm
            inc = max(lo, min(hi, inc))
            phase = (phase + inc) & 255
            p = phase
        else:  # continuous VCO phase, read as floor: first-order shaped VCO quantization
            phi += CENTRE - 2.0 * SPAN * vin + (DSTEP * dm if inj == "vco_inc" else 0.0)
            phi = math.fmod(phi, 256.0 * 1024)
            p = int(math.floor(phi)) & 255
        a[m] = (p - pprev) & 255
        pprev = p
    return dict(c=c, a=a, d=d, u=u_arr, r=r_arr)


def cancel_levels():
    """L*(a) = -(1024/span)(a - centre), rounded: the table for which 2048*err - L(a) is only rounding."""
    A = np.arange(256)
    return np.floor(-(A - CENTRE) * 1024.0 / SPAN + 0.5).astype(np.int64)


def words_from_levels(L):
    return [((int(x) & 0xFFFF) << 16) | 0x8000 for x in L]  # fraction at one half


def level_of(word):
    x = word >> 16
    return x - 65536 if x >= 32768 else x


def backend(mod, tables0, step, mode, record_every=0, start=0, stop=None):
    """Runs the back end over samples [start, stop). tables0: list of 4 lists of 256 32-bit words.
    mode: '-de' (specification), '+de', '+e' (no dither factor), 'freeze' (no update, but sums the
    increments the specification would issue per entry), 'none'.
    Returns y, final tables, accumulated increments (freeze), snapshots."""
    c, a, d = mod["c"], mod["a"], mod["d"]
    n = len(c) if stop is None else stop
    T = [list(t) for t in tables0]
    shift = 15 - step
    y = np.empty(n - start, np.int64)
    Lm1 = Lm2 = 0
    pending = {}
    acc = np.zeros((4, 256))
    cnt = np.zeros((4, 256), np.int64)
    snaps = []
    cl = c.tolist(); al = a.tolist(); dl = d.tolist()
    for m in range(start, n):
        k = m & 3
        g = m >> 2
        if k == 0:
            ups = pending.pop(g - LAT, None)
            if ups:
                for (kk, aa, inc) in ups:
                    T[kk][aa] = (T[kk][aa] + inc) & 0xFFFFFFFF
            if record_every and (g % record_every == 0):
                snaps.append((g, [list(t) for t in T]))
        am = al[m]
        L = level_of(T[k][am])
        v = L - 2 * Lm1 + Lm2
        Lm2, Lm1 = Lm1, L
        yy = (cl[m] - 8) * 2048 - ((v * G) >> 14)
        if yy > 32767:
            yy = 32767
        elif yy < -32768:
            yy = -32768
        y[m - start] = yy
        if (g & 1) == 0 and g >= 8 and mode != "none":
            dm = dl[m]
            if mode == "-de":
                inc = -dm * yy
            elif mode == "+de":
                inc = dm * yy
            elif mode == "+e":
                inc = yy
            else:  # freeze: measure the specified increment, do not apply it
                acc[k, am] += -dm * yy
                cnt[k, am] += 1
                continue
            inc = inc << shift if shift >= 0 else inc >> (-shift)
            pending.setdefault(g, []).append((k, am, inc))
    return dict(y=y, T=T, acc=acc, cnt=cnt, snaps=snaps)


def inband_power(err):
    """Mean power of err in |f| < 16 MHz (fs = 320 MHz), and total mean power."""
    n = len(err)
    X = np.fft.rfft(err - 0.0)
    f = np.fft.rfftfreq(n)
    P = np.abs(X) ** 2 / n ** 2
    P[1:] *= 2
    if n % 2 == 0:
        P[-1] /= 2
    return float(P[f < FS_BAND].sum()), float(P.sum())


def dbfs(p):
    return 10 * math.log10(max(p, 1e-30) / (32767.0 ** 2 / 2))


def table_levels(T):
    return np.array([[level_of(w) for w in t] for t in T], np.int64)


def table_error(Lt, Lref, visits):
    """Visit-weighted RMS and max |error| over visited entries, common offset (invisible) removed."""
    w = visits.astype(float)
    mask = visits > 0
    delta = (Lt - Lref).astype(float)
    off = (delta * w).sum() / w.sum()
    dd = delta - off
    rms = math.sqrt((dd ** 2 * w).sum() / w.sum())
    return rms, float(np.abs(dd[mask]).max()), off


def perturbation(kind):
    """Perturbation in levels, 4 x 256."""
    A = np.arange(256)
    o = A - CENTRE
    P = np.zeros((4, 256), np.int64)
    if kind == "tb":      # the testbench's initial table error: lane offsets and a parabola
        for k in range(4):
            P[k] = (k * 2 - 3) * 23 + (o * o) // 8
    elif kind == "entry":  # one entry on each lane, on both sides of the centre and at the edges
        for k, off in enumerate((2, -2, 12, -12)):
            P[k, CENTRE + off] = 300
    elif kind == "slope":  # 10 % slope error on every lane
        for k in range(4):
            P[k] = np.floor(-0.1 * o * 1024.0 / SPAN + 0.5).astype(np.int64)
    return P


def conditional_mean_table(mod):
    """E[2048 * residue | lane, address]: the table that minimizes the white (total) error power."""
    a, r = mod["a"], mod["r"]
    k = np.arange(len(a)) & 3
    s = np.zeros((4, 256)); n = np.zeros((4, 256))
    np.add.at(s, (k, a), 2048.0 * r)
    np.add.at(n, (k, a), 1)
    L = np.where(n > 0, s / np.maximum(n, 1), 0.0)
    return L, n


def dither_given_address(mod):
    a, d = mod["a"], mod["d"]
    k = np.arange(len(a)) & 3
    s = np.zeros((4, 256)); n = np.zeros((4, 256))
    np.add.at(s, (k, a), d.astype(float))
    np.add.at(n, (k, a), 1)
    return np.where(n > 0, s / np.maximum(n, 1), 0.0), n
