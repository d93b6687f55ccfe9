#!/usr/bin/env python3
"""Writes the 90 MHz grade's design.json from release 1.2's: sources from the grade's copy, clk_mod at 11.11 ns,
every bench test with the bench's +period_ns=11.11, and the grade's flow configuration and constraints.
usage: grade90/design_json.py RELEASE_1_2_DESIGN_JSON RELEASE_1_2_SOURCE_COPY GRADE_SOURCE_COPY OUT"""
import json
import sys

PERIOD_NS = 11.11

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
if len(clocks) != 1:
    sys.exit("design_json: no single clk_mod clock")
clocks[0]["period_ns"] = PERIOD_NS
clocks[0]["target_ns"] = PERIOD_NS
plusargs = design["bench"]["plusargs"]
if not plusargs or any("period_ns" in test for test in plusargs):
    sys.exit("design_json: unexpected bench plusargs")
design["bench"]["plusargs"] = [f"{test} +period_ns={PERIOD_NS}" for test in plusargs]
design["flow"] = {"config": f"{new_copy}/flow/grade90.mk", "sdc": ["constraints/kennet_dbe_90.func.sdc"]}
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
