#!/usr/bin/env python3
"""Exact mean dynamics of the table update, from the modulator data alone.

With G = 1.0 the cancellation output is affine in the table error delta (levels, lane x address):
    y(m) = y~(m) - [delta(a(m)) - 2 delta(a(m-1)) + delta(a(m-2))]        (y~ = y with the cancelling table)
so the sum of the increments  s_u * d(m) * y(m)  (s_u = -1: specification, +1: flipped sign) over the update
samples, per entry, is
    s_u * (b - M delta),   b(A) = sum d(m) y~(m),  M[A, B] = sum d(m) 1{a(m)=A} (1{a(m)=B} - 2 1{a(m-1)=B}
                                                                               + 1{a(m-2)=B})
(entries A, B indexed by lane and address; the sum runs over the samples that issue updates). The plain update
inc = +e is the same with d(m) replaced by 1. The update is stable (in the mean) iff every eigenvalue of s_u*M
(on the modes that reach y) has a positive real part. Saturation and the 11-group latency are ignored here.
Usage: python3 mean_dynamics.py [nsamples] [vco: tb|phase] [amp]"""
import sys
import json
import numpy as np
from dither_lms_model import *

N = int(sys.argv[1]) if len(sys.argv) > 1 else 400000
VCO = sys.argv[2] if len(sys.argv) > 2 else "tb"
AMP = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0


def matrices(mod, ytil):
    a, d = mod["a"], mod["d"].astype(float)
    n = len(a)
    m = np.arange(n)
    g = m >> 2
    upd = ((g & 1) == 0) & (g >= 8)
    lane = m & 3
    idx = lane * 256 + a                       # entry index of every sample
    ent = np.unique(idx[upd])
    # also entries reached by the lookups (needed as columns); restrict to those visited by updates
    pos = -np.ones(1024, np.int64)
    pos[ent] = np.arange(len(ent))
    ne = len(ent)
    Md = np.zeros((ne, ne)); Mp = np.zeros((ne, ne)); b = np.zeros(ne)
    mu_ = m[upd]
    r = pos[idx[mu_]]
    ok1 = mu_ >= 1
    ok2 = mu_ >= 2
    for (lag, coef) in ((0, 1.0), (1, -2.0), (2, 1.0)):
        src = mu_ - lag
        ok = src >= 0
        c = pos[idx[src[ok]]]
        valid = c >= 0
        np.add.at(Md, (r[ok][valid], c[valid]), coef * d[mu_][ok][valid])
        np.add.at(Mp, (r[ok][valid], c[valid]), coef)
    np.add.at(b, r, d[mu_] * ytil[mu_])
    U = upd.sum() / 4.0                          # update slots per lane
    return ent, Md / U, Mp / U, b / U, U


def spectrum(M):
    w = np.linalg.eigvals(M)
    return w


def report(inj, sgn):
    mod = modulate(N, inj, sgn, vco=VCO, amp=AMP)
    Lstar = cancel_levels()
    T = [words_from_levels(Lstar)] * 4
    ytil = backend(mod, T, 8, "none")["y"].astype(float)
    ent, Md, Mp, b, U = matrices(mod, ytil)
    out = dict(inj=inj, sgn=sgn, entries=len(ent), updates_per_lane=U)
    diag = np.diag(Md)
    out["trace_Md"] = float(diag.sum())
    out["sum_abs_diag_Md"] = float(np.abs(diag).sum())
    for name, M, su in (("-de", Md, -1.0), ("+de", Md, 1.0), ("+e", Mp, 1.0)):
        w = spectrum(su * M)
        re = np.sort(w.real)
        # the common offset (all entries equal) is invisible: the row sums of Mp vanish, for Md they need not
        TH = 0.002   # about 5 % of the visit rate of one entry; sampling noise of E[d|a]*P(a) is ~0.001
        unstable = re[re < -TH]
        neutral = re[np.abs(re) <= TH]
        out[name] = dict(n_unstable=int(len(unstable)), n_neutral=int(len(neutral)), n_stable=int((re > TH).sum()),
                         most_negative=float(re[0]), most_positive=float(re[-1]),
                         smallest_positive=float(re[re > TH].min()) if (re > TH).any() else None,
                         # e-folding time in samples at table_step 8 and 10 of the worst unstable mode
                         efold_samples_step8=(float(8 * 512 / -re[0]) if re[0] < -TH else None),
                         efold_samples_step10=(float(8 * 2048 / -re[0]) if re[0] < -TH else None),
                         real_parts=[round(float(x), 4) for x in re])
    # per-entry diagonal of Md against E[d|a] * P(a): the self coefficient
    lanes = ent // 256; addr = ent % 256 - CENTRE
    out["diag_lane0"] = {int(A): round(float(x), 5) for A, x, l in zip(addr, diag, lanes) if l == 0}
    # drift: b on entries with |self coefficient| small
    interior = np.abs(diag) < 0.2 * np.abs(diag).max()
    out["b_interior_mean"] = float(b[interior].mean())
    out["b_interior_per_visit"] = float((b[interior] / np.maximum(np.diag(Mp)[interior], 1e-12)).mean())
    return out


if __name__ == "__main__":
    from multiprocessing import Pool
    cases = [(inj, s) for inj in ("vco_inc", "vco_input", "fs_loop", "fs_outside") for s in (1, -1)]
    cases.append(("none", 1))
    with Pool(2) as p:
        outs = p.starmap(report, cases)
    fn = f"mean_dynamics_{VCO}_{N}_amp{AMP:g}.json"
    json.dump(outs, open(fn, "w"), indent=1)
    for o in outs:
        print(f"\n{o['inj']} sgn {o['sgn']:+d}: {o['entries']} entries, {o['updates_per_lane']:.0f} updates/lane, "
              f"trace(Md) {o['trace_Md']:+.4f} vs sum|diag| {o['sum_abs_diag_Md']:.4f}; "
              f"interior drift b/visit {o['b_interior_per_visit']:+.1f}")
        for name in ("-de", "+de", "+e"):
            r = o[name]
            print(f"   {name:>3}: eigenvalues of s_u*M: {r['n_unstable']} unstable, {r['n_neutral']} neutral, "
                  f"{r['n_stable']} stable; min Re {r['most_negative']:+.5f} max Re {r['most_positive']:+.5f} "
                  f"min stable {r['smallest_positive']}; e-fold (samples) step8 {r['efold_samples_step8']} "
                  f"step10 {r['efold_samples_step10']}")
        print("   diag lane0:", o["diag_lane0"])
