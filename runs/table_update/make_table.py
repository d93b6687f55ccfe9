#!/usr/bin/env python3
"""Compact table of results_tb_2000000_amp{5,0}.json -> report_table.txt"""
import json
lines = []
for amp in ("5", "0"):
    outs = json.load(open(f"results_tb_2000000_amp{amp}.json"))
    for pert in ("slope", "tb", "entry"):
        lines.append(f"\n# input amplitude {amp} first-stage LSB, 2,000,000 samples, perturbation '{pert}'")
        lines.append("# point      sign | L* in-band | update step: table rms err start->end (max end) ; in-band dBFS start->end")
        for o in outs:
            if o["inj"] in ("vco_input", "mod_input"):
                continue   # identical to vco_inc / fs_outside with the opposite / same sign (checked)
            row = f"{o['inj']:10s} {o['sgn']:+d}  | {o['err_Lstar_dBFS'][0]:6.1f}  |"
            for r in o["runs"]:
                if r["pert"] != pert:
                    continue
                row += (f" {r['mode']}@{r['step']}: {r['start_err_vs_Lstar']['rms']:.0f}->{r['end_err_vs_Lstar']['rms']:.0f}"
                        f" ({r['end_err_vs_Lstar']['max']:.0f}); {r['start_dBFS'][0]:.1f}->{r['end_dBFS'][0]:.1f} |")
            lines.append(row)
open("report_table.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
