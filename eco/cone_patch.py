#!/usr/bin/env python3
"""Functional patch for the ECO, from three Yosys JSON netlists.

usage: cone_patch.py OLD_GENERIC NEW_GENERIC OLD_MAPPED NEW_MAPPED PATCH_TCL

The generic netlists (the released and the patched RTL, flattened and mapped to Yosys's own gates without ABC)
decide which registers changed: a register whose inputs' cones differ there, or that the released RTL lacks. ABC
restructures the whole mapped netlist after any edit, so the mapped netlists cannot decide it. The patched mapped
netlist then gives the cells: the fan-in cone of each changed register, down to registers, macros and ports.
Registers are matched by the names of their output nets, since gate and net names differ between netlists.
"""

import hashlib
import json
import re
import sys

sys.setrecursionlimit(200000)

STATE_CELL = re.compile(r"sky130_fd_sc_hd__(df|edf|sdf|dl|sdl|sedf)|sky130_sram")
GENERIC_STATE = ("$_DFF", "$_SDFF", "$_DLATCH", "$_ALDFF", "$_DFFSR", "$_DFFE", "$_SDFFE", "$_SDFFCE")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}


def load(path):
    return json.load(open(path))["modules"]["kennet_dbe"]


def bit_names(module):
    names = {}
    for name, info in module["netnames"].items():
        if info.get("hide_name"):
            continue
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                full = f"{name}[{index}]" if len(info["bits"]) > 1 else name
                names.setdefault(bit, set()).add(full)
    return names


def drivers(module):
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                driver[bit] = ("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name)
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = ("cell", name, pin)
    return driver


def base_name(cell_name):
    return cell_name.split("$_")[0] if "$_" in cell_name else cell_name


# changed registers, from the generic netlists

def generic_signatures(module):
    names = bit_names(module)
    driver = drivers(module)
    cells = module["cells"]
    memo = {}

    def is_state(cell):
        return cell["type"].startswith(GENERIC_STATE) or not cell["type"].startswith("$")

    def register_key(name, cell):
        if cell["type"].startswith("$"):
            return frozenset(names.get(cell["connections"]["Q"][0], {name}))
        return frozenset({name})

    def cone(bit):
        if isinstance(bit, str):
            return "const" + bit
        if bit in memo:
            return memo[bit]
        source = driver.get(bit)
        if source is None:
            result = "undriven"
        elif source[0] == "port":
            result = "port:" + source[1]
        else:
            cell = cells[source[1]]
            if is_state(cell):
                result = "reg:" + min(register_key(source[1], cell)) + ":" + source[2]
            else:
                parts = [cell["type"], source[2]]
                for pin in sorted(cell["connections"]):
                    if cell["port_directions"][pin] == "input":
                        parts.append(pin + "=" + cone(cell["connections"][pin][0]))
                result = hashlib.sha1("|".join(parts).encode()).hexdigest()
        memo[bit] = result
        return result

    signatures = {}
    for name, cell in cells.items():
        if is_state(cell):
            inputs = {pin: [cone(bit) for bit in cell["connections"][pin]]
                      for pin in cell["connections"] if cell["port_directions"][pin] == "input"}
            signatures[register_key(name, cell)] = (cell["type"], inputs)
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                signatures[frozenset({f"port:{name}[{index}]"})] = ("port", cone(bit))
    return signatures


def changed_registers(old_generic, new_generic):
    old = generic_signatures(old_generic)
    new = generic_signatures(new_generic)
    old_by_name = {}
    for key in old:
        for name in key:
            old_by_name[name] = key
    changed = []
    for key, signature in new.items():
        match = next((old_by_name[name] for name in key if name in old_by_name), None)
        if match is None or old[match] != signature:
            changed.append(key)
        if match is not None and old[match] != signature and signature[0] != "port":
            pins = [pin for pin in signature[1] if old[match][1].get(pin) != signature[1][pin]]
            if old[match][0] != signature[0] or set(pins) - {"D", "E"}:
                sys.exit(f"cone_patch: register {min(key)} changed type or clock, reset or set ({pins}); "
                         "the patch re-drives data and enable inputs only")
    return changed


# cones, from the patched mapped netlist

def register_aliases(module):
    names = bit_names(module)
    aliases = {}
    for name, cell in module["cells"].items():
        if STATE_CELL.search(cell["type"]):
            keys = {base_name(name)}
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        keys |= names.get(bit, set())
            aliases[name] = keys
    return aliases


def main():
    old_generic, new_generic, old_mapped, new_mapped, patch_path = sys.argv[1:6]
    changed = changed_registers(load(old_generic), load(new_generic))
    changed_names = set().union(*changed) if changed else set()

    old = load(old_mapped)
    new = load(new_mapped)
    cells = new["cells"]
    driver = drivers(new)

    # release 1.0's register for each patched register, by a shared output name
    old_aliases = register_aliases(old)
    old_by_name = {}
    for name, keys in old_aliases.items():
        for key in keys:
            old_by_name.setdefault(key, name)
    new_aliases = register_aliases(new)
    released = {}
    for name, keys in new_aliases.items():
        match = next((old_by_name[key] for key in sorted(keys) if key in old_by_name), None)
        if match is not None:
            released[name] = match

    # patched cells that the changed registers name: flops, latches, macros and the kit cells kept in the RTL
    targets = []
    for name, cell in cells.items():
        keys = new_aliases.get(name, {name, base_name(name)})
        if keys & changed_names:
            targets.append(name)
    for key in changed:
        if not any(key & new_aliases.get(name, {name}) for name in targets) and not any(k.startswith("port:") for k in key):
            if not any(name in key for name in cells):
                sys.exit(f"cone_patch: changed register {sorted(key)} has no cell in the patched netlist")
    for key in changed:
        if any(k.startswith("port:") for k in key):
            sys.exit(f"cone_patch: output port {sorted(key)} changed; the patch handles registers only")

    new_registers = [name for name in targets if name not in released and STATE_CELL.search(cells[name]["type"])]
    kept_registers = [name for name in targets if name in released]

    # fan-in cones, stopping at state cells and ports
    cone_cells = []
    seen = set()
    nets = {}

    def reference(bit):
        if isinstance(bit, str):
            return "const:" + bit
        source = driver.get(bit)
        if source is None:
            sys.exit(f"cone_patch: undriven net bit {bit} in a cone")
        if source[0] == "port":
            return "port:" + source[1]
        cell = cells[source[1]]
        if STATE_CELL.search(cell["type"]):
            if source[1] in released:
                return f"old:{released[source[1]]}:{source[2]}"
            if source[1] in new_registers:
                return f"new:{source[1]}:{source[2]}"
            if source[1] in old["cells"]:
                return f"old:{source[1]}:{source[2]}"
            sys.exit(f"cone_patch: register {source[1]} is neither released nor changed")
        visit(source[1])
        nets[bit] = f"net:{bit}"
        return f"net:{bit}"

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        cell = cells[name]
        pins = {}
        for pin in sorted(cell["connections"]):
            bit = cell["connections"][pin][0]
            if cell["port_directions"][pin] == "input":
                pins[pin] = reference(bit)
            elif isinstance(bit, int):
                pins[pin] = f"net:{bit}"
        cone_cells.append((name, cell["type"], pins))

    register_pins = {}
    for name in new_registers + kept_registers:
        cell = cells[name]
        pins = {}
        for pin in sorted(cell["connections"]):
            bit = cell["connections"][pin][0]
            if cell["port_directions"][pin] == "input":
                if pin in CLOCK_PINS:
                    pins[pin] = "clock:" + reference_clock(bit, driver, cells, released)
                else:
                    pins[pin] = reference(bit)
            elif name in new_registers and isinstance(bit, int):
                pins[pin] = f"net:{bit}"
        register_pins[name] = pins

    # tie cells that the RTL keeps (the revision bits) come in through the cones
    with open(patch_path, "w") as out:
        out.write("# generated by eco/cone_patch.py from the released and patched netlists; do not edit\n")
        out.write("set eco_changed {\n")
        for key in sorted(changed, key=lambda k: min(k)):
            out.write(f"  {{{min(key)}}}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            out.write(f"  {{{{{name}}} {cells[name]['type']} {{{tcl_pins(register_pins[name])}}}}}\n")
        out.write("}\n")
        out.write("set eco_kept_registers {\n")
        for name in kept_registers:
            pins = {pin: ref for pin, ref in register_pins[name].items() if not ref.startswith("clock:")}
            out.write(f"  {{{{{released[name]}}} {cells[name]['type']} {{{tcl_pins(pins)}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, cell_type, pins in cone_cells:
            out.write(f"  {{{{{name}}} {cell_type} {{{tcl_pins(pins)}}}}}\n")
        out.write("}\n")
    print(f"cone_patch: {len(changed)} changed registers, {len(new_registers)} new and {len(kept_registers)} "
          f"released flops to re-drive, {len(cone_cells)} cone cells")


def reference_clock(bit, driver, cells, released):
    source = driver.get(bit)
    if source is None:
        sys.exit("cone_patch: undriven clock pin")
    if source[0] == "port":
        return "port:" + source[1]
    return f"cell:{source[1]}:{source[2]}"


def tcl_pins(pins):
    return " ".join(f"{pin} {{{ref}}}" for pin, ref in pins.items())


if __name__ == "__main__":
    main()
