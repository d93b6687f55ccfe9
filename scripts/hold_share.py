#!/usr/bin/env python3
"""usage: scripts/hold_share.py SRC_DIR OUT_DIR [--instances INSTANCES_TSV] [--window adapt|all] [--reuse]

A register group holds at an edge of its own clock when none of its bits changes there. The groups are the flops and
memories that yosys infers from the always_ff blocks of SRC_DIR/rtl, and the values come from a register dump of the
locked bench's workload test at 12.5 ns."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PERIOD_NS = 12.5
TEST = "workload"

# clock classes by the net that the register's clock pin is on, relative to the top
CLOCKS = (
    ("clk_mod gated", "clk_mod_gated"),
    ("clk_mod free", "clk_mod"),
    ("clk_out", "clk_out_root"),
    ("clk_reg", "clk_reg_root"),
    ("clk_aon", "u_crc.clk_aon_root"),
)

RELEASE = "u_capture.u_region_reset.stage2"
RUN_END = "u_crc.dp_reset"
ADAPT = "u_adapt_sync.q"

KIT_CELLS = """\
(* blackbox *) module sky130_sram_1kbyte_1rw1r_32x256_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
  input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [7:0] addr1,
  output [31:0] dout1);
endmodule
(* blackbox *) module sky130_fd_sc_hd__conb_1 (output HI, output LO);
endmodule
(* blackbox *) module sky130_fd_sc_hd__mux2_4 (input A0, input A1, input S, output X);
endmodule
(* blackbox *) module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, output GCLK, input SCE);
endmodule
"""

# the bench's kit cell models
BENCH_MODELS = """\
`timescale 1ns/1ps
`include "{src}/model/sky130_sram_1kbyte_1rw1r_32x256_8.v"
module sky130_fd_sc_hd__conb_1(output wire HI, output wire LO);
  assign HI = 1'b1;
  assign LO = 1'b0;
endmodule
module sky130_fd_sc_hd__mux2_4(input wire A0, input wire A1, input wire S, output wire X);
  assign X = ((A0 & ~S) | (A1 & S));
endmodule
module sky130_fd_sc_hd__sdlclkp_4(input wire CLK, input wire GATE, output wire GCLK, input wire SCE);
  logic statet; always_latch if (~CLK) statet = GATE | SCE;
  assign GCLK = (CLK & statet);
endmodule
"""

FLOP_MASTER = re.compile(r"^sky130_fd_sc_hd__s?e?df")
ELEMENT = re.compile(r"(\[\d+\])+$")
VALUE_CHARACTERS = set("01xzXZ")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def source_files(src, design, key):
    paths = []
    for entry in key:
        for part in ("rtl/", "model/", "tb/"):
            index = entry.rfind(part)
            if index >= 0:
                entry = str(src / entry[index:])
                break
        if not Path(entry).is_file():
            fail(f"source file {entry} named in design.json is missing")
        paths.append(entry)
    return paths


def bit_value(param):
    return int(param, 2) if isinstance(param, str) else int(param)


# registers from the RTL

def read_registers(src, design, out):
    top = design["top"]
    (out / "kit_cells.v").write_text(KIT_CELLS)
    files = source_files(src, design, design["files"])
    script = out / "registers.ys"
    script.write_text("\n".join([
        "plugin -i slang",
        f"read_verilog -lib {out / 'kit_cells.v'}",
        f"read_slang --top {top} " + " ".join(files),
        f"hierarchy -top {top}",
        "proc",
        "memory_collect",
        "opt_expr",
        "opt_clean",
        f"write_json {out / 'registers.json'}",
    ]) + "\n")
    if run(["yosys", "-q", "-s", str(script)], out / "registers.log", cwd=out) != 0:
        fail(f"yosys could not read {src / 'rtl'}, see {out / 'registers.log'}")
    module = json.loads((out / "registers.json").read_text())["modules"][top]

    netnames = {name: entry["bits"] for name, entry in module["netnames"].items()}
    clock_of_bit = {}
    for label, net in CLOCKS:
        if net not in netnames:
            fail(f"clock net {net} is not in the RTL")
        clock_of_bit[netnames[net][0]] = label

    registers = {}
    owner = {}
    checks = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "$mem_v2":
            group = cell["parameters"]["MEMID"].lstrip("\\")
            width = bit_value(cell["parameters"]["WIDTH"])
            bits = width * bit_value(cell["parameters"]["SIZE"])
            clocks = set(cell["connections"]["WR_CLK"])
            if bit_value(cell["parameters"]["WR_PORTS"]) == 0 or len(clocks) != 1:
                fail(f"memory {group} has no single write clock")
            clock_bit = clocks.pop()
            q_bits = []
        elif re.match(r"^\$(a?l?dff|a?dffe|s?dffc?e?|dffsre?|aldffe)$", kind):
            if not name.startswith("$driver$"):
                fail(f"register cell {name} ({kind}) carries no variable name")
            group = ELEMENT.sub("", name[len("$driver$"):])
            bits = len(cell["connections"]["Q"])
            clock_bit = cell["connections"]["CLK"][0]
            q_bits = cell["connections"]["Q"]
            if not process_is_always_ff(cell["attributes"].get("src", ""), out):
                checks.append(group)
                continue
        elif "dff" in kind or "latch" in kind or kind.startswith("$mem"):
            fail(f"storage cell {name} of type {kind} is not handled")
        else:
            continue
        if clock_bit not in clock_of_bit:
            fail(f"register {group} is clocked by a net that is none of " + ", ".join(n for _, n in CLOCKS))
        entry = registers.setdefault(group, {"bits": 0, "clock": clock_of_bit[clock_bit],
                                             "memory": kind == "$mem_v2"})
        if entry["clock"] != clock_of_bit[clock_bit]:
            fail(f"register {group} has bits on two clocks")
        entry["bits"] += bits
        for bit in q_bits:
            if isinstance(bit, int):
                owner[bit] = group
    if not registers:
        fail(f"no registers found in {src / 'rtl'}")
    return registers, netnames, owner, sorted(set(checks))


def process_is_always_ff(src_attribute, cwd):
    # the source location of an inferred flop is that of its always keyword
    match = re.match(r"^(.*):(\d+)\.(\d+)", src_attribute.split("|")[0])
    if not match:
        fail(f"register source location '{src_attribute}' cannot be read")
    path = Path(os.path.normpath(cwd / match.group(1)))
    line = path.read_text().splitlines()[int(match.group(2)) - 1]
    return line[int(match.group(3)) - 1:].startswith("always_ff")


# flops of a final netlist

def read_netlist(instances, registers, netnames, owner):
    counts = collections.Counter()
    power = collections.Counter()
    spare = 0
    unmapped = []
    with open(instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{instances} is not an instance power table")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{instances}: short row '{line.strip()}'")
            name, master = fields[0], fields[1]
            if not FLOP_MASTER.match(master):
                continue
            if name.startswith("spare_"):
                spare += 1
                continue
            group = netlist_group(name, registers, netnames, owner)
            if group is None:
                unmapped.append(name)
                continue
            counts[group] += 1
            power[group] += float(fields[column])
    if unmapped:
        fail(f"{len(unmapped)} flops of {instances} match no RTL register, the first: " + ", ".join(unmapped[:5]))
    return counts, power, spare


def netlist_group(name, registers, netnames, owner):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?\$_\w+_$", name)
    if not match:
        return None
    base, index = match.group(1), int(match.group(2) or 0)

    # synthesis names a flop after one of the nets on its output
    if base in netnames and index < len(netnames[base]) and netnames[base][index] in owner:
        return owner[netnames[base][index]]

    # re-encoded state machines keep the register name
    if base in registers:
        return base

    # mapped memories are named word by word
    stem = base
    while ELEMENT.search(stem):
        stem = re.sub(r"\[\d+\]$", "", stem)
        if stem in registers and registers[stem]["memory"]:
            return stem
    return None


# bench with a register dump

def build_bench(src, design, out, registers, dut, jobs):
    probe = Path(__file__).resolve().parent / "hold_share_probe.sv"
    if not probe.is_file():
        fail(f"{probe} is missing")
    (out / "models.sv").write_text(BENCH_MODELS.format(src=src))
    lines = ["`verilator_config", 'tracing_off -scope "*"']
    for name in sorted(registers):
        lines.append(f'tracing_on -scope "{dut}.{name}"')
    for _, net in CLOCKS:
        lines.append(f'tracing_on -scope "{dut}.{net}"')
    (out / "trace.vlt").write_text("\n".join(lines) + "\n")

    files = source_files(src, design, design["files"] + design["bench"]["files"])
    command = [
        "verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(out / "obj"), "--cc", "--main", "--exe",
        "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
        "--x-initial", "unique", "--x-assign", "unique", "--build", "-j", str(jobs),
        "--trace", "--trace-max-array", "4096", "--trace-max-width", "4096",
        f"-I{src}/rtl", f"-I{src}/model", f"-I{src}/tb",
        str(out / "trace.vlt"), str(out / "models.sv"), *files, str(probe),
    ]
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    if run(command, out / "build.log") != 0:
        fail(f"Verilator build failed, see {out / 'build.log'}")


def run_bench(src, out):
    vcd = out / f"{TEST}.vcd"
    log = out / f"{TEST}.log"
    command = [str(out / "obj" / "bench"), "+verilator+seed+1", f"+test={TEST}", f"+period_ns={PERIOD_NS}",
               f"+hold_share_vcd={vcd}"]
    (out / "run.cmd").write_text(f"cd {src} && " + " ".join(command) + "\n")
    run(command, log, cwd=src, timeout=900)
    if "BENCH PASS" not in log.read_text(errors="replace"):
        fail(f"bench test {TEST} did not pass, see {log}")


def finish_time_ps(log):
    if not log.is_file():
        fail(f"bench log {log} is missing")
    match = re.search(r"hold_share_probe finish ([0-9.]+) ns", log.read_text(errors="replace"))
    if not match:
        fail(f"{log} has no finish time of the probe")
    return round(float(match.group(1)) * 1000)


# register dump

class Bucket:
    def __init__(self, kind, start, groups, clocks):
        self.kind = kind
        self.start = start
        self.end = None
        self.adapt = None
        self.edges = [0] * clocks
        self.changed = [0] * groups
        self.bits = [0] * groups
        self.stray = [0] * groups


def read_header(handle, path):
    scopes = []
    variables = collections.defaultdict(list)
    for line in handle:
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope":
            scopes.append(tokens[2])
        elif tokens[0] == "$upscope":
            if not scopes:
                fail(f"{path}: $upscope without a scope")
            scopes.pop()
        elif tokens[0] == "$var":
            if len(tokens) < 6 or tokens[-1] != "$end":
                fail(f"{path}: cannot read '{line.strip()}'")
            full = ".".join(scopes + [tokens[4]])
            variables[full].append((tokens[3], int(tokens[2])))
        elif tokens[0] == "$enddefinitions":
            return variables
    fail(f"{path} ends inside its header")


def scan_vcd(path, finish_ps, dut, registers):
    names = sorted(registers)
    group_index = {name: index for index, name in enumerate(names)}
    clock_index = {label: index for index, (label, _) in enumerate(CLOCKS)}
    own_clock = [clock_index[registers[name]["clock"]] for name in names]

    handle = open(path, "r", buffering=1 << 22)
    variables = read_header(handle, path)

    # codes of each register and of the clocks
    prefix = dut + "."
    code_groups = collections.defaultdict(list)
    code_width = {}
    found_bits = collections.Counter()
    for full, entries in variables.items():
        if not full.startswith(prefix):
            continue
        group = ELEMENT.sub("", full[len(prefix):])
        if group not in group_index:
            continue
        for code, width in entries:
            code_groups[code].append(group_index[group])
            code_width[code] = width
            found_bits[group] += width
    missing = [name for name in names if found_bits[name] == 0]
    if missing:
        fail(f"{path} has no trace of {len(missing)} registers, the first: " + ", ".join(missing[:5]))
    wrong = [f"{name} ({found_bits[name]} traced, {registers[name]['bits']} in the RTL)" for name in names
             if found_bits[name] != registers[name]["bits"]]
    if wrong:
        fail(f"{path} traces other widths than the RTL: " + ", ".join(wrong[:5]))

    def code_of(net):
        entries = variables.get(prefix + net)
        if not entries:
            fail(f"{path} has no trace of {net}")
        return entries[0][0]

    clock_codes = {code_of(net): clock_index[label] for label, net in CLOCKS}
    release_code = code_of(RELEASE)
    run_end_code = code_of(RUN_END)
    adapt_code = code_of(ADAPT)

    known = {code: width for entries in variables.values() for code, width in entries}
    count = len(names)
    buckets = [Bucket("before", 0, count, len(CLOCKS))]
    values = {}
    pending = {}

    def settle(time_ps):
        bucket = buckets[-1]
        changes = []
        for code, value in pending.items():
            old = values.get(code)
            if old != value:
                values[code] = value
                changes.append((code, old, value))
        pending.clear()
        rose = {clock_codes[code] for code, old, value in changes
                if code in clock_codes and old == "0" and value == "1"}
        released = any(code == release_code and old == "0" and value == "1" for code, old, value in changes)
        ended = any(code == run_end_code and old == "0" and value == "1" for code, old, value in changes)

        # the edge that asserts the datapath reset, and its asynchronous clears, fall after the run
        if ended and bucket.kind == "run":
            bucket.end = time_ps
            bucket = Bucket("gap", time_ps, count, len(CLOCKS))
            buckets.append(bucket)

        changed_groups = set()
        for code, old, value in changes:
            if old is None:
                continue
            for group in code_groups.get(code, ()):
                if own_clock[group] in rose:
                    bucket.bits[group] += flips(old, value, code_width[code])
                    changed_groups.add(group)
                else:
                    bucket.stray[group] += 1
        for clock in rose:
            bucket.edges[clock] += 1
        for group in changed_groups:
            bucket.changed[group] += 1

        # the releasing edge still falls before the run
        if released:
            bucket.end = time_ps
            run = Bucket("run", time_ps, count, len(CLOCKS))
            run.adapt = values.get(adapt_code)
            buckets.append(run)

    now = -1
    line_number = 0
    for line in handle:
        line_number += 1
        if not line.endswith("\n"):
            fail(f"{path}:{line_number} ends in a partial line, so the dump was cut")
        line = line[:-1]
        if not line:
            continue
        head = line[0]
        if head == "#":
            try:
                time_ps = int(line[1:])
            except ValueError:
                fail(f"{path}:{line_number} cannot read time '{line}'")
            if time_ps < now:
                fail(f"{path}:{line_number} time goes back to {time_ps}")
            if pending:
                settle(now)
            now = time_ps
        elif head == "b":
            value, _, code = line[1:].partition(" ")
            if code not in known or not value or len(value) > known[code] or not set(value) <= VALUE_CHARACTERS:
                fail(f"{path}:{line_number} cannot read '{line}'")
            pending[code] = value.lower()
        elif head in VALUE_CHARACTERS:
            code = line[1:]
            if code not in known:
                fail(f"{path}:{line_number} unknown code in '{line}'")
            pending[code] = head.lower()
        elif head == "$":
            continue
        else:
            fail(f"{path}:{line_number} cannot read '{line}'")
    handle.close()
    if now < 0:
        fail(f"{path} holds no value changes")
    if pending:
        settle(now)
    if now < finish_ps - 100000:
        fail(f"{path} ends at {now / 1000:.3f} ns, before the end of the test at {finish_ps / 1000:.3f} ns")
    buckets[-1].end = finish_ps
    return names, buckets


def flips(old, new, width):
    if "x" in old or "x" in new or "z" in old or "z" in new:
        old = old.rjust(width, "0")
        new = new.rjust(width, "0")
        return sum(1 for a, b in zip(old, new) if a != b)
    return bin(int(old, 2) ^ int(new, 2)).count("1")


def choose_window(buckets, window):
    runs = [bucket for bucket in buckets if bucket.kind == "run"]
    if not runs:
        fail("no release of the datapath reset in the dump")
    if window == "adapt":
        chosen = [bucket for bucket in runs if bucket.adapt == "11"]
        if len(chosen) != 1:
            fail(f"{len(chosen)} datapath runs with both adapt bits set, expected one")
        if chosen[0] is buckets[-1]:
            fail("the adapt run does not end before the end of the test")
        return chosen
    first = buckets.index(runs[0])
    return buckets[first:]


# results

def measure(names, registers, selected):
    rows = []
    for index, name in enumerate(names):
        register = registers[name]
        clock = [label for label, _ in CLOCKS].index(register["clock"])
        edges = sum(bucket.edges[clock] for bucket in selected)
        if edges == 0:
            fail(f"no edge of {register['clock']} in the window, so {name} cannot be measured")
        changed = sum(bucket.changed[index] for bucket in selected)
        flipped = sum(bucket.bits[index] for bucket in selected)
        stray = sum(bucket.stray[index] for bucket in selected)
        unit, _, rest = name.partition(".")
        rows.append({
            "name": name, "unit": unit, "register": rest or name, "bits": register["bits"],
            "clock": register["clock"], "edges": edges, "hold": 1.0 - changed / edges,
            "rate": flipped / (register["bits"] * edges), "stray": stray,
        })
    rows.sort(key=lambda row: (-row["bits"] * (1.0 - row["hold"]), row["name"]))
    return rows


def write_table(path, rows, netlist, comment):
    with open(path, "w") as handle:
        handle.write(f"# {comment}\n")
        handle.write("unit\tregister\tbits\tclock\thold_share\tbit_change_rate\tnetlist_flops\tflop_power_mw\tedges\n")
        for row in rows:
            if netlist:
                counts, power, _ = netlist
                flops = str(counts[row["name"]])
                milliwatts = f"{power[row['name']] * 1e3:.5f}"
            else:
                flops = milliwatts = "-"
            handle.write(f"{row['unit']}\t{row['register']}\t{row['bits']}\t{row['clock']}\t{row['hold']:.4f}\t"
                         f"{row['rate']:.4f}\t{flops}\t{milliwatts}\t{row['edges']}\n")


BANDS = (
    ("holding in at least 90% of edges", 0.9, 2.0),
    ("holding in 60% to 90%", 0.6, 0.9),
    ("holding in about half (40% to 60%)", 0.4, 0.6),
    ("holding in 10% to 40%", 0.1, 0.4),
    ("changing in more than 90% of edges", 0.0, 0.1),
)


def summary(rows, netlist, selected, checks, elapsed):
    lines = []
    start, end = selected[0].start, selected[-1].end
    lines.append(f"window {start / 1000:.3f} ns to {end / 1000:.3f} ns")
    edges = [sum(bucket.edges[index] for bucket in selected) for index in range(len(CLOCKS))]
    lines.append("edges " + ", ".join(f"{label} {count}" for (label, _), count in zip(CLOCKS, edges)))
    total_bits = sum(row["bits"] for row in rows)
    lines.append(f"registers {len(rows)}, flops in the RTL {total_bits}")
    if netlist:
        counts, power, spare = netlist
        lines.append(f"netlist flops {sum(counts.values())} ({spare} spare cells left out), "
                     f"flop power {sum(power.values()) * 1e3:.3f} mW")
    if checks:
        lines.append("left out (checks outside always_ff): " + ", ".join(checks))
    lines.append("")
    header = f"{'hold share band':38s} {'groups':>6s} {'RTL flops':>9s} {'share':>6s}"
    if netlist:
        header += f" {'netlist flops':>13s} {'flop mW':>8s}"
    lines.append(header)
    for label, low, high in BANDS:
        band = [row for row in rows if low <= row["hold"] < high]
        bits = sum(row["bits"] for row in band)
        text = f"{label:38s} {len(band):6d} {bits:9d} {bits / total_bits:6.1%}"
        if netlist:
            counts, power, _ = netlist
            text += (f" {sum(counts[row['name']] for row in band):13d}"
                     f" {sum(power[row['name']] for row in band) * 1e3:8.3f}")
        lines.append(text)
    lines.append("")
    clock_lines = collections.OrderedDict((label, [0, 0.0]) for label, _ in CLOCKS)
    for row in rows:
        clock_lines[row["clock"]][0] += row["bits"]
        clock_lines[row["clock"]][1] += row["bits"] * row["hold"]
    for label, (bits, held) in clock_lines.items():
        if bits:
            lines.append(f"{label:14s} {bits:5d} flops, flop-weighted hold share {held / bits:.3f}")
    stray = sorted((row for row in rows if row["stray"]), key=lambda row: -row["stray"])
    if stray:
        lines.append("")
        lines.append(f"changes away from the own clock's edges, not counted: {len(stray)} registers, "
                     f"{sum(row['stray'] for row in stray)} changes, the most in " +
                     ", ".join(f"{row['name']} {row['stray']}" for row in stray[:4]))
    lines.append("")
    lines.append(f"run time {elapsed:.0f} s")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n", 1)[1],
                                     usage=__doc__.split("\n", 1)[0].replace("usage: ", ""))
    parser.add_argument("src", help="source folder with rtl/, model/, tb/ and design.json")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--instances", help="instances.tsv of a sign-off power run, for flop counts and power")
    parser.add_argument("--window", choices=("adapt", "all"), default="adapt",
                        help="adapt: the datapath run with both adapt bits set, from the release of the datapath "
                             "reset to its next assertion; all: from the first release to the end of the test")
    parser.add_argument("--reuse", action="store_true", help="take workload.vcd and workload.log from OUT_DIR")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs")
    options = parser.parse_args()
    started = time.time()

    src = Path(options.src).resolve()
    out = Path(options.out).resolve()
    for need in (src / "design.json", src / "rtl", src / "model", src / "tb"):
        if not need.exists():
            fail(f"{need} is missing")
    if options.instances and not Path(options.instances).is_file():
        fail(f"{options.instances} is missing")
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((src / "design.json").read_text())

    tb_top = design["bench"]["top"]
    tb_text = "\n".join(Path(path).read_text() for path in source_files(src, design, design["bench"]["files"]))
    match = re.search(rf"^\s*{design['top']}\s+(\w+)\s*\(", tb_text, re.M)
    if not match:
        fail(f"the bench does not instantiate {design['top']}")
    dut = f"{tb_top}.{match.group(1)}"

    registers, netnames, owner, checks = read_registers(src, design, out)
    netlist = read_netlist(options.instances, registers, netnames, owner) if options.instances else None

    vcd = out / f"{TEST}.vcd"
    if not options.reuse:
        build_bench(src, design, out, registers, dut, options.jobs)
        run_bench(src, out)
    if not vcd.is_file():
        fail(f"{vcd} is missing")
    finish_ps = finish_time_ps(out / f"{TEST}.log")
    names, buckets = scan_vcd(vcd, finish_ps, dut, registers)

    with open(out / "windows.txt", "w") as handle:
        for bucket in buckets:
            handle.write(f"{bucket.kind}\t{bucket.start / 1000:.3f}\t{bucket.end / 1000:.3f}\t{bucket.adapt or '-'}\t"
                         + " ".join(str(count) for count in bucket.edges) + "\n")
    selected = choose_window(buckets, options.window)
    rows = measure(names, registers, selected)

    comment = (f"generated by scripts/hold_share.py on {src}, bench +test={TEST} +period_ns={PERIOD_NS}, "
               f"window {options.window} ({selected[0].start / 1000:.3f} ns to {selected[-1].end / 1000:.3f} ns)"
               + (f", flops and power from {options.instances}" if options.instances else ""))
    write_table(out / "hold_share.tsv", rows, netlist, comment)
    text = summary(rows, netlist, selected, checks, time.time() - started)
    (out / "summary.txt").write_text(text + "\n")
    print(text)
    print(f"table {out / 'hold_share.tsv'}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"hold_share: {error}", file=sys.stderr)
        sys.exit(1)
