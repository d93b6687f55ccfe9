#!/usr/bin/env python3
"""Extra runs: table_step 12 with the testbench signal (amp 5), 2M samples, slope perturbation,
for the specified update, its flipped sign and the undithered update, at the testbench injection point
(vco_inc, set bit adds) and the in-loop point (fs_loop, set bit adds)."""
import sys, json
import numpy as np
from multiprocessing import Pool
from dither_lms_model import *
from run_study import frozen_error
import run_study

N = 2000000
def one(args):
    inj, mode, step = args
    mod = modulate(N, inj, 1, amp=5.0)
    Lstar = np.tile(cancel_levels(), (4, 1))
    _, visits = conditional_mean_table(mod)
    L0 = Lstar + perturbation("slope")
    T0 = [words_from_levels(L0[k]) for k in range(4)]
    r = backend(mod, T0, step, mode)
    Lt = table_levels(r["T"])
    e0 = table_error(L0, Lstar, visits); e1 = table_error(Lt, Lstar, visits)
    return dict(inj=inj, mode=mode, step=step, start_rms=e0[0], end_rms=e1[0], end_max=e1[1], end_offset=e1[2],
                start_dBFS=frozen_error(mod, L0), end_dBFS=frozen_error(mod, Lt))

if __name__ == "__main__":
    run_study.N = N
    cases = [(inj, mode, step) for inj in ("vco_inc", "fs_loop") for mode in ("-de", "+de", "+e") for step in (12,)]
    with Pool(2) as p:
        outs = p.map(one, cases)
    json.dump(outs, open("extra_step12_amp5.json", "w"), indent=1)
    for o in outs:
        print(f"{o['inj']:8s} {o['mode']:>3} step {o['step']}: rms {o['start_rms']:.1f} -> {o['end_rms']:.1f} (max {o['end_max']:.0f}, offset {o['end_offset']:.0f}); in-band {o['start_dBFS'][0]:.1f} -> {o['end_dBFS'][0]:.1f} dBFS, total {o['start_dBFS'][1]:.1f} -> {o['end_dBFS'][1]:.1f}")
