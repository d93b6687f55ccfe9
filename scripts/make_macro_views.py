#!/usr/bin/env python3
"""Write the flow's run-time copies of the SRAM macro's LEF and Liberty.

The LEF copy gives every input pin a gate area (ANTENNAGATEAREA 0.06), which the kit's LEF lacks, so that the
router's antenna repair protects the nets into the macro. The Liberty copy drops the 0.04 ns max_transition on the
address and write-mask pins, which no standard cell meets and which stops repair_design at the slow corner. The SDC
sets the slew limit that the flow meets on those pins instead.

usage: make_macro_views.py OUTPUT_DIR
"""

import os
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
GATE_AREA = 0.06


def kit_file(kind, name):
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("make_macro_views: PDK_ROOT is not set")
    path = os.path.join(root, "sky130A", "libs.ref", "sky130_sram_macros", kind, name)
    if not os.path.isfile(path):
        sys.exit(f"make_macro_views: {path} not found")
    return path


def lef_copy(text):
    pins = 0
    lines = []
    current = None
    for line in text.splitlines(keepends=True):
        begin = re.match(r"\s*PIN\s+(\S+)", line)
        if begin:
            current = begin.group(1)
        lines.append(line)
        if current and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            pins += 1
            current = None
    if pins == 0:
        sys.exit("make_macro_views: no input pin found in the LEF")
    # antenna keywords need LEF 5.5 or later
    result = re.sub(r"^VERSION\s+\S+\s*;", "VERSION 5.7 ;", "".join(lines), count=1, flags=re.M)
    return result, pins


def liberty_copy(text):
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    removed = len(pattern.findall(text))
    if removed == 0:
        sys.exit("make_macro_views: no 0.04 ns max_transition found in the Liberty")
    return pattern.sub("", text), removed


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)

    with open(kit_file("lef", f"{MACRO}.lef")) as handle:
        lef, pins = lef_copy(handle.read())
    with open(os.path.join(output, f"{MACRO}.lef"), "w") as handle:
        handle.write(lef)

    with open(kit_file("lib", f"{MACRO}_TT_1p8V_25C.lib")) as handle:
        liberty, removed = liberty_copy(handle.read())
    with open(os.path.join(output, f"{MACRO}_TT_1p8V_25C.lib"), "w") as handle:
        handle.write(liberty)

    print(f"{output}: LEF with a gate area on {pins} input pins, Liberty without {removed} slew limits")


if __name__ == "__main__":
    main()
