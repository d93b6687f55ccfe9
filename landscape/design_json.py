#!/usr/bin/env python3
"""Writes release 1.3's design.json from release 1.2's: sources from the build's copy, and the build's flow
configuration; clk_mod stays at 12.5 ns and the bench tests at their default period.
usage: landscape/design_json.py RELEASE_1_2_DESIGN_JSON RELEASE_1_2_SOURCE_COPY BUILD_SOURCE_COPY OUT"""
import json
import sys

source, old_copy, new_copy, out = sys.argv[1:5]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    if not path.startswith(old_copy + "/"):
        sys.exit(f"design_json: {path} is not in {old_copy}")
    return new_copy + path[len(old_copy):]


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) if path.startswith(old_copy + "/") else path
                            for path in design["bench"]["files"]]
design["model"] = moved(design["model"]) if design["model"].startswith(old_copy + "/") else design["model"]
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_mod"]
if len(clocks) != 1 or clocks[0]["period_ns"] != 12.5:
    sys.exit("design_json: no single clk_mod clock at 12.5 ns")
design["flow"] = {"config": f"{new_copy}/flow/landscape.mk", "sdc": ["constraints/kennet_dbe.func.sdc"]}
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
