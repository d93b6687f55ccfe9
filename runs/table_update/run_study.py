#!/usr/bin/env python3
"""Driver: every injection point x dither sign x update sign, from the cancelling table plus a perturbation.
Usage: python3 run_study.py [nsamples] [vco model: tb|phase]   (at most 2 worker processes)"""
import sys
import json
import math
import numpy as np
from multiprocessing import Pool
from dither_lms_model import *

N = int(sys.argv[1]) if len(sys.argv) > 1 else 400000
VCO = sys.argv[2] if len(sys.argv) > 2 else "tb"
AMP = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0
EVAL = (4000, 4000 + 65536)   # evaluation segment for frozen-table error power
STEPS = (8, 10)
PERTS = ("tb", "entry", "slope")

# analytic drift constant K = E[d * y~] for the cancelling table, per unit dither sign, in y LSB
K_ANALYTIC = {"vco_inc": 1024.0 / SPAN * DSTEP, "vco_input": -1024.0 / SPAN * 2 * SPAN * EPS,
              "fs_loop": 0.0, "fs_outside": 2048 * EPS, "mod_input": 2048 * EPS, "none": 0.0}


def frozen_error(mod, Llev):
    T = [words_from_levels(Llev[k]) for k in range(4)]
    r = backend(mod, T, 8, "none", start=0, stop=EVAL[1])
    err = r["y"][EVAL[0]:] - 2048.0 * mod["u"][EVAL[0]:EVAL[1]]
    ib, tot = inband_power(err)
    return dbfs(ib), dbfs(tot)


def classes(Ed, visits):
    both = (visits > 0) & (np.abs(Ed) < 0.5)
    plus = (visits > 0) & (Ed > 0.9)
    minus = (visits > 0) & (Ed < -0.9)
    return dict(both=both, plus=plus, minus=minus)


def class_rms(Lt, Lref, visits, mask, off):
    if mask.sum() == 0:
        return None
    dd = (Lt - Lref).astype(float) - off
    w = visits.astype(float) * mask
    return math.sqrt((dd ** 2 * w).sum() / w.sum())


def case(args):
    inj, sgn = args
    mod = modulate(N, inj, sgn, vco=VCO, amp=AMP)
    Lstar = np.tile(cancel_levels(), (4, 1))
    Lcm, visits = conditional_mean_table(mod)
    Ed, _ = dither_given_address(mod)
    cls = classes(Ed, visits)
    out = dict(inj=inj, sgn=sgn, vco=VCO, N=N, amp=AMP)
    out["addr_range"] = [int(np.nonzero(visits.sum(0))[0].min()) - CENTRE,
                         int(np.nonzero(visits.sum(0))[0].max()) - CENTRE]
    out["E_d_given_a_lane0"] = {int(A - CENTRE): round(float(Ed[0, A]), 3)
                                for A in np.nonzero(visits[0])[0]}
    out["class_sizes"] = {c: int(m[0].sum()) for c, m in cls.items()}
    # reference tables
    Lcm_i = np.where(visits > 0, np.floor(Lcm + 0.5), Lstar).astype(np.int64)
    out["Lcm_minus_Lstar_lane0"] = {int(A - CENTRE): int(Lcm_i[0, A] - Lstar[0, A])
                                    for A in np.nonzero(visits[0])[0]}
    out["err_Lstar_dBFS"] = frozen_error(mod, Lstar)
    out["err_Lcm_dBFS"] = frozen_error(mod, Lcm_i)
    # measured E[d*y~ | a] with the cancelling table (freeze run) against the analytic constant
    r = backend(mod, [words_from_levels(Lstar[k]) for k in range(4)], 8, "freeze")
    m_all = -r["acc"].sum() / r["cnt"].sum()
    cntb = r["cnt"] * cls["both"]
    m_both = -(r["acc"] * cls["both"]).sum() / cntb.sum()
    out["E_dy_cancel_measured_all"] = m_all
    out["E_dy_cancel_measured_both"] = m_both
    out["E_dy_cancel_analytic"] = K_ANALYTIC[inj] * sgn
    res = []
    for pert in PERTS:
        P = perturbation(pert)
        L0 = Lstar + P
        T0 = [words_from_levels(L0[k]) for k in range(4)]
        # per-entry mean increment with the table frozen at the start: measured vs predicted
        fr = backend(mod, T0, 8, "freeze")
        cnt = fr["cnt"]
        meas = np.where(cnt > 0, fr["acc"] / np.maximum(cnt, 1), 0.0)       # mean of -d*y at entry
        Edy0 = np.where(r["cnt"] > 0, -r["acc"] / np.maximum(r["cnt"], 1), 0.0)  # E[d y~|a], cancel table
        pred = -(Edy0 - Ed * P)                                              # -(E[d y~|a] - E[d|a] delta(a))
        pred_an = -(K_ANALYTIC[inj] * sgn - Ed * P)
        sel = cnt > 200
        se = np.sqrt(np.maximum(fr["acc"] * 0, 0))
        # standard error of each measured mean, from the spread of y (approximate: y rms / sqrt(count))
        yrms = float(np.sqrt(np.mean(fr["y"].astype(float) ** 2)))
        se = yrms / np.sqrt(np.maximum(cnt, 1))
        z = (meas - pred)[sel] / se[sel]
        za = (meas - pred_an)[sel] / se[sel]
        base = dict(pert=pert,
                    incr_check=dict(n_entries=int(sel.sum()),
                                    rms_z_semi=float(np.sqrt(np.mean(z ** 2))),
                                    rms_z_analytic=float(np.sqrt(np.mean(za ** 2))),
                                    max_abs_z_analytic=float(np.abs(za).max()),
                                    examples={f"lane{k} a={A - CENTRE:+d}": [round(float(meas[k, A]), 1),
                                                                            round(float(pred_an[k, A]), 1),
                                                                            round(float(se[k, A]), 1)]
                                              for k, A in ((0, CENTRE), (0, CENTRE - 12), (0, CENTRE + 12),
                                                           (1, CENTRE - 2), (2, CENTRE + 12), (3, CENTRE - 12))
                                              if cnt[k, A] > 0}))
        e0 = table_error(L0, Lstar, visits)
        base["start_err_vs_Lstar"] = dict(rms=e0[0], max=e0[1])
        base["start_err_vs_Lcm"] = dict(rms=table_error(L0, Lcm_i, visits)[0])
        base["start_dBFS"] = frozen_error(mod, L0)
        for step in STEPS:
            for mode in ("-de", "+de", "+e"):
                rr = backend(mod, T0, step, mode, record_every=N // 4 // 4)
                # mean-dynamics prediction of every entry, from E[d|a], E[d y~|a] and the visit counts
                mu = 2.0 ** (-1 - step)
                su = {"-de": -1.0, "+de": 1.0}.get(mode)
                Lt_ = table_levels(rr["T"])
                if su is not None:
                    V = cnt.astype(float)
                    Ka = Edy0
                    dpred = np.where(np.abs(Ed) > 1e-3,
                                     Ka / np.where(np.abs(Ed) > 1e-3, Ed, 1.0)
                                     + (P - Ka / np.where(np.abs(Ed) > 1e-3, Ed, 1.0)) * (1 - su * mu * Ed) ** V,
                                     P + su * mu * Ka * V)
                    dsim = (Lt_ - Lstar).astype(float)
                    pm = visits > 0
                    pred_cmp = dict(rms_sim=float(np.sqrt(np.mean(dsim[pm] ** 2))),
                                    rms_pred=float(np.sqrt(np.mean(np.minimum(np.abs(dpred[pm]), 1e6) ** 2))),
                                    rms_sim_minus_pred=float(np.sqrt(np.mean((dsim[pm] - dpred[pm]) ** 2))),
                                    by_class={c: dict(mean_sim=round(float(dsim[m].mean()), 1),
                                                      mean_pred=round(float(dpred[m].mean()), 1),
                                                      rms_sim=round(float(np.sqrt(np.mean(dsim[m] ** 2))), 1),
                                                      rms_pred=round(float(np.sqrt(np.mean(dpred[m] ** 2))), 1),
                                                      rms_diff=round(float(np.sqrt(np.mean((dsim[m] - dpred[m]) ** 2))), 1))
                                              for c, m in cls.items() if m.sum() > 0})
                else:
                    pred_cmp = None
                traj = []
                for g, Ts in rr["snaps"][1:] + [(N // 4, rr["T"])]:
                    Lt = table_levels(Ts)
                    e = table_error(Lt, Lstar, visits)
                    traj.append(dict(group=g, rms=round(e[0], 1), max=round(e[1], 1), common_offset=round(e[2], 1)))
                Lt = table_levels(rr["T"])
                e = table_error(Lt, Lstar, visits)
                ecm = table_error(Lt, Lcm_i, visits)
                cr = {c: (None if class_rms(Lt, Lstar, visits, m, e[2]) is None
                          else round(class_rms(Lt, Lstar, visits, m, e[2]), 1)) for c, m in cls.items()}
                res.append(dict(base, step=step, mode=mode,
                                end_err_vs_Lstar=dict(rms=e[0], max=e[1], common_offset=e[2]),
                                end_err_vs_Lcm=dict(rms=ecm[0]),
                                end_rms_by_class=cr,
                                end_dBFS=frozen_error(mod, Lt), traj=traj, mean_dynamics=pred_cmp))
    out["runs"] = res
    return out


if __name__ == "__main__":
    cases = [(inj, s) for inj in ("vco_inc", "vco_input", "fs_loop", "fs_outside", "mod_input") for s in (1, -1)]
    cases.append(("none", 1))
    with Pool(2) as p:
        outs = p.map(case, cases, chunksize=1)
    fn = f"results_{VCO}_{N}_amp{AMP:g}.json"
    with open(fn, "w") as f:
        json.dump(outs, f, indent=1, default=float)
    print("wrote", fn)
