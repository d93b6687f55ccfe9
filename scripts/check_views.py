#!/usr/bin/env python3
# usage: check_views.py VIEWS_DIR

import hashlib
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "kennet_dbe"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met5"}
CLOCKS = {
    "func": {"clk_mod", "clk_out", "clk_reg", "clk_aon"},
    "shift": {"scan_clk"},
}
CLOCK_PORTS = {
    "func": {"clk_mod", "clk_out", "clk_reg", "clk_aon"},
    "shift": {"clk_mod"},
}
CASE_VALUE = {"func": "0", "shift": "1"}
CASE_PORTS = {"test_mode", "scan_en"}
PROJECT = Path(__file__).resolve().parent.parent

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def compare(what, found, expected):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing or extra:
        fail(f"{what}: missing {missing[:8]}{' ...' if len(missing) > 8 else ''} "
             f"({len(missing)}), extra {extra[:8]}{' ...' if len(extra) > 8 else ''} ({len(extra)})")
        return False
    return True


def die_size():
    text = (PROJECT / "flow" / "config.mk").read_text()
    match = re.search(r"^export DIE_AREA \??= *([0-9.]+) +([0-9.]+) +([0-9.]+) +([0-9.]+)", text, re.M)
    if not match:
        raise ValueError("flow/config.mk has no DIE_AREA")
    x0, y0, x1, y1 = map(float, match.groups())
    return x1 - x0, y1 - y0


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def netlist_ports(path):
    text = path.read_text()
    header = re.search(rf"^module {DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise ValueError(f"{path.name} has no module {DESIGN}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", header.group(2), re.M))
    return ports, {name.lstrip("\\") for name in instances}


def lef_view(path):
    pins = {}
    size = None
    macro = None
    pin = None
    in_obs = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            pins[pin]["layers"].add(words[1])
    return macro, size, pins


def liberty_view(path):
    text = path.read_text()
    library = re.search(r'^library\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)
    pins = {}
    for name, body in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)(?=^\s*(?:pin|pg_pin|bus)\s*\(|\Z)',
                                 text, re.S | re.M):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "clock": bool(re.search(r"clock\s*:\s*true", body)),
            "arcs": len(re.findall(r"timing_type\s*:", body)),
            "related": set(re.findall(r'related_pin\s*:\s*"?(\w+)"?', body)),
            "clock_to_output": [float(value) for value in re.findall(
                r'timing_type\s*:\s*rising_edge;.*?cell_rise\(\w+\)\s*\{.*?values\("([0-9.eE+-]+)',
                body, re.S)],
        }
    pg_pins = dict(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*pg_type\s*:\s*(\w+)', text))
    return (library.group(1) if library else None), cells, pins, pg_pins


def spef_view(path):
    design = None
    names = {}
    ports = set()
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                break
            elif section == "map" and line.startswith("*"):
                index, name = line.split()
                names[index] = name
            elif section == "ports" and line.strip():
                name = line.split()[0]
                ports.add(names.get(name, name).replace("\\", ""))
    return design, ports


def sdc_objects(text, kind):
    found = set()
    for group in re.findall(rf"\[{kind}\s+\{{([^}}]*)\}}\]", text):
        found.update(group.split())
    return found


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_views.py VIEWS_DIR")
    views = Path(sys.argv[1])

    # presence
    expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.pwr.v"]
    expected += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    expected += [f"{DESIGN}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    expected += [f"{DESIGN}.{mode}.sdc" for mode in MODES]
    for name in expected:
        path = views / name
        if not path.is_file():
            fail(f"{name} is missing")
        elif path.stat().st_size == 0:
            fail(f"{name} is empty")
    if failures:
        return

    # netlists
    ports, instances = netlist_ports(views / f"{DESIGN}.v")
    power_ports, _ = netlist_ports(views / f"{DESIGN}.pwr.v")
    supplies = {name: direction for name, direction in power_ports.items() if name not in ports}
    if not ports:
        fail(f"{DESIGN}.v declares no port")
    compare(f"{DESIGN}.pwr.v signal ports against {DESIGN}.v",
            {name for name in power_ports if name not in supplies}, set(ports))
    if not supplies:
        fail(f"{DESIGN}.pwr.v declares no supply port")
    print(f"netlist: {len(ports)} ports, {len(instances)} instances, supplies {sorted(supplies)}")

    # abstract
    width, height = die_size()
    macro, size, pins = lef_view(views / f"{DESIGN}.lef")
    if macro != DESIGN:
        fail(f"{DESIGN}.lef: macro {macro}")
    if size is None or abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        fail(f"{DESIGN}.lef: size {size}, die {width:.3f} x {height:.3f}")
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if compare(f"{DESIGN}.lef signal pins against the netlist", signal_pins, set(ports)):
        for name in sorted(signal_pins):
            if pins[name]["direction"] != ports[name]:
                fail(f"{DESIGN}.lef: {name} is {pins[name]['direction']}, the netlist's port {ports[name]}")
            if not pins[name]["layers"] or not pins[name]["layers"] <= SIGNAL_LAYERS:
                fail(f"{DESIGN}.lef: {name} on {sorted(pins[name]['layers'])}")
    compare(f"{DESIGN}.lef supply pins against {DESIGN}.pwr.v", set(pins) - signal_pins, set(supplies))
    for name in sorted(set(pins) - signal_pins):
        if not pins[name]["layers"] or not pins[name]["layers"] <= SUPPLY_LAYERS:
            fail(f"{DESIGN}.lef: supply {name} on {sorted(pins[name]['layers'])}")
    print(f"abstract: {len(signal_pins)} signal and {len(pins) - len(signal_pins)} supply pins, "
          f"size {size[0]} x {size[1]}")

    # layout
    try:
        import klayout.db
    except ImportError as error:
        fail(f"cannot read the GDS: {error}")
    else:
        layout = klayout.db.Layout()
        layout.read(str(views / f"{DESIGN}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [DESIGN]:
            fail(f"{DESIGN}.gds: top cells {tops}")
        else:
            box = layout.top_cell().dbbox()
            if abs(box.width() - width) > 0.0005 or abs(box.height() - height) > 0.0005:
                fail(f"{DESIGN}.gds: extent {box.width():.3f} x {box.height():.3f}, die {width:.3f} x {height:.3f}")
            print(f"layout: top cell {tops[0]}, {box.width():.3f} x {box.height():.3f}")

    # parasitics
    for corner in CORNERS:
        name = f"{DESIGN}_{corner}.spef"
        design, spef_ports = spef_view(views / name)
        if design != DESIGN:
            fail(f"{name}: design {design}")
        compare(f"{name} ports against the netlist", spef_ports, set(ports))
    spef_digests = {digest(views / f"{DESIGN}_{corner}.spef") for corner in CORNERS}
    if len(spef_digests) != len(CORNERS):
        fail("two corners' SPEF files are identical")

    # timing models
    clock_to_output = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}.lib"
            library, cells, lib_pins, pg_pins = liberty_view(views / name)
            if library != f"{DESIGN}_{mode}_{corner}":
                fail(f"{name}: library {library}")
            if cells != [DESIGN]:
                fail(f"{name}: cells {cells}")
            if compare(f"{name} pins against the netlist", set(lib_pins), set(ports)):
                for pin, entry in sorted(lib_pins.items()):
                    if entry["direction"] != ports[pin]:
                        fail(f"{name}: {pin} is {entry['direction']}, the netlist's port {ports[pin]}")
            compare(f"{name} pg_pins against {DESIGN}.pwr.v", set(pg_pins), set(supplies))
            compare(f"{name} clock pins", {pin for pin, entry in lib_pins.items() if entry["clock"]},
                    CLOCK_PORTS[mode])
            related = set().union(*(entry["related"] for entry in lib_pins.values()))
            if not related <= CLOCK_PORTS[mode]:
                fail(f"{name}: arcs related to {sorted(related - CLOCK_PORTS[mode])}, not a clock of {mode} mode")
            untimed = sorted(pin for pin in lib_pins if pin.startswith(("scan_in", "scan_out"))
                             and not lib_pins[pin]["arcs"])
            if untimed:
                fail(f"{name}: scan ports without a timing arc: {untimed}")
            arcs = sum(entry["arcs"] for entry in lib_pins.values())
            if not arcs:
                fail(f"{name} has no timing arc")
            clock_to_output[mode, corner] = max(
                (value for entry in lib_pins.values() for value in entry["clock_to_output"]), default=None)
            print(f"{name}: {len(lib_pins)} pins, {arcs} arcs, "
                  f"longest clock-to-output {clock_to_output[mode, corner]} ns")
        lib_digests = {digest(views / f"{DESIGN}_{mode}_{corner}.lib") for corner in CORNERS}
        if len(lib_digests) != len(CORNERS):
            fail(f"two corners' {mode} timing models are identical")

        # A model written with several corners loaded takes the slow clock-to-output at every corner.
        delays = [clock_to_output[mode, corner] for corner in CORNERS]
        if None in delays:
            fail(f"{mode} timing models: no clock-to-output arc at {[c for c, d in zip(CORNERS, delays) if d is None]}")
        elif not delays[0] > delays[1] > delays[2]:
            fail(f"{mode} timing models: longest clock-to-output {dict(zip(CORNERS, delays))} ns, "
                 f"not falling from ss to ff")

    # the timing models must read back into a timer
    # One session a mode, because the timer takes each further library with the same cell as another corner of
    # the first, and the two modes' models differ in their clock arcs.
    for mode in MODES:
        script = "".join(f"read_liberty {views / f'{DESIGN}_{mode}_{corner}.lib'}\n" for corner in CORNERS)
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit"], input=script, text=True,
                                    capture_output=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"cannot run sta on the {mode} timing models: {error}")
        else:
            complaints = [line for line in (result.stdout + result.stderr).splitlines()
                          if re.match(r"(Error|Warning)", line)]
            if result.returncode or complaints:
                fail(f"sta on the {mode} timing models: exit {result.returncode}, {complaints[:3]}")

    # constraints
    for mode in MODES:
        name = f"{DESIGN}.{mode}.sdc"
        text = (views / name).read_text()
        for word in ("source", "at_mean_arrival", "mean_clock_arrival", "clock_arrival"):
            if re.search(rf"\b{word}\b", text):
                fail(f"{name} still uses {word}")
        clocks = set(re.findall(r"create_clock\s+-name\s+(\S+)", text))
        compare(f"{name} clocks", clocks, CLOCKS[mode])
        cases = dict((port, value) for value, port in
                     re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{([^}]+)\}\]", text))
        if cases != {port: CASE_VALUE[mode] for port in CASE_PORTS}:
            fail(f"{name}: case analysis {cases}, expected {CASE_VALUE[mode]} on {sorted(CASE_PORTS)}")
        unknown_ports = sdc_objects(text, "get_ports") - set(ports)
        if unknown_ports:
            fail(f"{name} names ports that the netlist lacks: {sorted(unknown_ports)[:8]}")
        unknown_pins = {pin for pin in sdc_objects(text, "get_pins") if pin.rsplit("/", 1)[0] not in instances}
        unknown_cells = sdc_objects(text, "get_cells") - instances
        if unknown_pins or unknown_cells:
            fail(f"{name} names instances that the netlist lacks: {sorted(unknown_pins | unknown_cells)[:8]}")
        print(f"{name}: clocks {sorted(clocks)}, case analysis {cases}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, UnicodeDecodeError) as error:
        fail(f"check could not run: {error}")
    if failures:
        print(f"views: {len(failures)} failures")
        sys.exit(1)
    print("views: pass")
