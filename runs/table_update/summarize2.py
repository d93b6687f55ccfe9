import json, sys
outs = json.load(open(sys.argv[1]))
pert = sys.argv[2] if len(sys.argv)>2 else 'tb'
for o in outs:
    print(f"\n=== {o['inj']} sgn={o['sgn']:+d} amp={o['amp']} | L* inband {o['err_Lstar_dBFS'][0]:.1f} tot {o['err_Lstar_dBFS'][1]:.1f} | Lcm {o['err_Lcm_dBFS'][0]:.1f} {o['err_Lcm_dBFS'][1]:.1f} | E[dy~] meas {o['E_dy_cancel_measured_all']:.1f}/{o['E_dy_cancel_measured_both']:.1f} an {o['E_dy_cancel_analytic']:.0f}")
    for r in o['runs']:
        if r['pert']!=pert: continue
        md = r['mean_dynamics']
        s = f"  step {r['step']:2d} {r['mode']:>3}: rms {r['start_err_vs_Lstar']['rms']:6.1f}->{r['end_err_vs_Lstar']['rms']:7.1f} max {r['start_err_vs_Lstar']['max']:4.0f}->{r['end_err_vs_Lstar']['max']:6.0f} off {r['end_err_vs_Lstar']['common_offset']:6.0f} | ib {r['start_dBFS'][0]:6.1f}->{r['end_dBFS'][0]:6.1f} tot {r['start_dBFS'][1]:6.1f}->{r['end_dBFS'][1]:6.1f}"
        if md:
            s += " | " + " ".join(f"{c}: sim {v['mean_sim']}/{v['rms_sim']} pred {v['mean_pred']}/{v['rms_pred']} d{v['rms_diff']}" for c,v in md['by_class'].items())
        print(s)
