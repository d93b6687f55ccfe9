#!/usr/bin/env python3
"""Power of a final netlist by unit and by cell class, from sign-off's power/instances.tsv.

usage: scripts/power_breakdown.py INSTANCES_TSV NETLIST_V OUT_TSV [UNITS_TSV]

Registers, clock gates and SRAMs take the unit in their names. A combinational cell takes the unit of the nearest
register or SRAM that it feeds, found by a breadth-first walk back from every register and SRAM input; a cell that
feeds only ports, or nothing, is counted as "ports". Clock tree cells (the clk_mod tree's and the tree builder's
buffers, the root gate and the clock muxes) are one class of their own, whatever their unit."""
import collections
import csv
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
SEQUENTIAL = re.compile(r"^(s?e?df|dlx|dlr|sdl)")


def cell_class(name, master):
    if master.startswith("sky130_sram"):
        return "sram"
    short = master.replace("sky130_fd_sc_hd__", "")
    if short.startswith("sdlclkp") or short.startswith("dlclkp"):
        return "clock gate"
    if name.startswith(("clk_", "clkbuf_", "clkload", "u_crc.clk_aon_root")) or "clock_mux" in name:
        return "clock tree"
    if short.startswith(("fill", "decap", "tapvpwrvgnd", "diode")):
        return "physical"
    if short.startswith(("buf_", "dlygate", "clkbuf", "clkdlybuf", "dlymetal")):
        return "buffer"
    if SEQUENTIAL.match(short):
        return "register"
    return "logic"


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"^(u_[a-z0-9_]+)[./]", name)
    return match.group(1) if match else None


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    instances_tsv, netlist_v, out_tsv = sys.argv[1:4]

    power = {}
    with open(instances_tsv) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_breakdown: {instances_tsv} has no instance rows")
    for row in rows:
        power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]),
                                  float(row["total_w"]), row["cell"])

    # instances and their pins from the netlist
    text = open(netlist_v).read()
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    drivers = {}
    loads = collections.defaultdict(list)
    masters = {}
    for master, name, body in pattern.findall(text):
        name = name.lstrip("\\")
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if not net:
                continue
            net = net.lstrip("\\").strip()
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    if len(masters) < 1000:
        sys.exit(f"power_breakdown: only {len(masters)} instances read from {netlist_v}")

    classes = {name: cell_class(name, master) for name, master in masters.items()}
    unit = {}
    inputs = collections.defaultdict(list)
    for net, pins in loads.items():
        for name, pin in pins:
            inputs[name].append(net)

    # walk back from every register, gate and SRAM through combinational cells
    queue = collections.deque()
    for name, kind in classes.items():
        if kind in ("register", "sram", "clock gate"):
            unit[name] = unit_of(name) or "top"
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver is None or driver in unit:
                continue
            if classes.get(driver) in ("logic", "buffer"):
                unit[driver] = unit[name]
                queue.append(driver)
    for name, kind in classes.items():
        if name not in unit:
            unit[name] = "clock tree" if kind == "clock tree" else "ports"

    # the unit of every instance, for the layout picture
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as handle:
            for name in sorted(masters):
                handle.write(f"{name}\t{unit[name]}\t{classes[name]}\n")

    missing = [name for name in power if name not in masters and not name.startswith(("FILLER", "TAP", "PHY"))]
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_both = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    total = 0.0
    for name, (internal, switching, leakage, all_w, master) in power.items():
        kind = classes.get(name, cell_class(name, master))
        where = unit.get(name, "physical" if kind == "physical" else "ports")
        if kind == "clock tree":
            where = "clock tree"
        for table, key in ((by_unit, where), (by_class, kind), (by_both, f"{where}/{kind}")):
            entry = table[key]
            entry[0] += 1
            entry[1] += internal * 1e3
            entry[2] += switching * 1e3
            entry[3] += leakage * 1e3
            entry[4] += all_w * 1e3
        total += all_w * 1e3

    with open(out_tsv, "w") as handle:
        handle.write(f"# generated by scripts/power_breakdown.py from {instances_tsv} and {netlist_v}\n")
        handle.write("table\tname\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for label, table in (("unit", by_unit), ("class", by_class), ("unit/class", by_both)):
            for key, entry in sorted(table.items(), key=lambda item: -item[1][4]):
                handle.write(f"{label}\t{key}\t{entry[0]}\t{entry[1]:.3f}\t{entry[2]:.3f}\t{entry[3]:.4f}\t"
                             f"{entry[4]:.3f}\n")
    print(f"total of instances {total:.2f} mW; {len(missing)} instances of the power list not in the netlist")
    for label, table in (("unit", by_unit), ("class", by_class)):
        print(f"by {label}:")
        for key, entry in sorted(table.items(), key=lambda item: -item[1][4]):
            print(f"  {key:16s} {entry[0]:6d} cells {entry[4]:8.3f} mW")
    if missing:
        print("not in the netlist, first few:", missing[:5])
        sys.exit(1)


if __name__ == "__main__":
    main()
