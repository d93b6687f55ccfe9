#!/usr/bin/env python3
# usage: pin_table.py LEF OUTPUT

import re
import sys
from pathlib import Path

TOLERANCE = 0.001
SIDE_ORDER = ("west", "east", "south", "north")


class LefError(Exception):
    pass


def tokens_of(text):
    tokens = []
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            tokens.append((token, line_number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.tokens[-1][1] if self.tokens else 0

    def peek(self):
        if self.index >= len(self.tokens):
            return None
        return self.tokens[self.index][0]

    def take(self, what):
        if self.index >= len(self.tokens):
            raise LefError(f"end of file while reading {what}")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def expect(self, expected, what):
        line = self.line()
        token = self.take(what)
        if token != expected:
            raise LefError(f"line {line}: expected '{expected}' in {what}, found '{token}'")

    def number(self, what):
        line = self.line()
        token = self.take(what)
        try:
            return float(token)
        except ValueError:
            raise LefError(f"line {line}: '{token}' is not a number in {what}") from None

    def skip_statement(self, what):
        while self.take(what) != ";":
            pass

    def skip_block(self, name, what):
        # a block that ends with END followed by its own name (UNITS, SITE, LAYER ...)
        while True:
            token = self.take(what)
            if token == "END" and self.peek() == name:
                self.take(what)
                return


def read_port(reader, pin):
    shapes = []
    layer = None
    while True:
        line = reader.line()
        token = reader.take(f"PORT of pin {pin}")
        if token == "END":
            return shapes
        if token == "LAYER":
            layer = reader.take(f"LAYER of pin {pin}")
            reader.skip_statement(f"LAYER of pin {pin}")
        elif token in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"line {line}: {token} of pin {pin} before any LAYER")
            if reader.peek() == "MASK":
                reader.take(f"{token} of pin {pin}")
                reader.number(f"MASK of pin {pin}")
            values = []
            while reader.peek() != ";":
                values.append(reader.number(f"{token} of pin {pin}"))
            reader.take(f"{token} of pin {pin}")
            if (token == "RECT" and len(values) != 4) or len(values) < 4 or len(values) % 2:
                raise LefError(f"line {line}: {token} of pin {pin} has {len(values)} coordinates")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        else:
            reader.skip_statement(f"PORT of pin {pin}")


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "line": reader.line()}
    while True:
        line = reader.line()
        token = reader.take(f"pin {name}")
        if token == "END":
            closing = reader.take(f"pin {name}")
            if closing != name:
                raise LefError(f"line {line}: pin {name} closed by END {closing}")
            return pin
        if token == "DIRECTION":
            pin["direction"] = reader.take(f"DIRECTION of pin {name}").lower()
            reader.skip_statement(f"DIRECTION of pin {name}")
        elif token == "USE":
            pin["use"] = reader.take(f"USE of pin {name}").upper()
            reader.skip_statement(f"USE of pin {name}")
        elif token == "PORT":
            pin["shapes"].extend(read_port(reader, name))
        else:
            reader.skip_statement(f"pin {name}")


def read_macro(reader, name):
    macro = {"name": name, "size": None, "pins": []}
    while True:
        line = reader.line()
        token = reader.take(f"macro {name}")
        if token == "END":
            closing = reader.take(f"macro {name}")
            if closing != name:
                raise LefError(f"line {line}: macro {name} closed by END {closing}")
            return macro
        if token == "SIZE":
            width = reader.number(f"SIZE of macro {name}")
            reader.expect("BY", f"SIZE of macro {name}")
            height = reader.number(f"SIZE of macro {name}")
            reader.expect(";", f"SIZE of macro {name}")
            macro["size"] = (width, height)
        elif token == "PIN":
            macro["pins"].append(read_pin(reader, reader.take(f"macro {name}")))
        elif token == "OBS":
            while reader.take(f"OBS of macro {name}") != "END":
                pass
        else:
            reader.skip_statement(f"macro {name}")


def read_lef(path):
    reader = Reader(tokens_of(path.read_text()))
    if reader.peek() is None:
        raise LefError("the file is empty")
    macros = []
    while reader.peek() is not None:
        token = reader.take("the library")
        if token == "MACRO":
            macros.append(read_macro(reader, reader.take("MACRO")))
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(token, token)
        elif token in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            reader.skip_block(reader.take(token), token)
        elif token == "END":
            reader.expect("LIBRARY", "the end of the library")
        else:
            reader.skip_statement(token)
    return macros


def access_points(pin, width, height):
    # one point per distinct shape on a die edge: the shape's centre along that edge
    points = set()
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if abs(x0) < TOLERANCE:
            points.add(("west", layer, round((y0 + y1) / 2, 4)))
        if abs(x1 - width) < TOLERANCE:
            points.add(("east", layer, round((y0 + y1) / 2, 4)))
        if abs(y0) < TOLERANCE:
            points.add(("south", layer, round((x0 + x1) / 2, 4)))
        if abs(y1 - height) < TOLERANCE:
            points.add(("north", layer, round((x0 + x1) / 2, 4)))
    return points


def number(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def evenly_spaced(positions):
    if len(positions) < 3:
        return False
    step = positions[1] - positions[0]
    return all(abs((b - a) - step) < TOLERANCE for a, b in zip(positions, positions[1:]))


def describe(kind, entries):
    # entries: (bit, position) in bit order for a bus, positions in order for a supply
    if kind == "single":
        return number(entries[0][1])
    positions = [position for _, position in entries]
    low, high = number(min(positions)), number(max(positions))
    if kind == "supply":
        if evenly_spaced(positions):
            return f"{low} to {high}, step {number(positions[1] - positions[0])} ({len(positions)} straps)"
        return f"{len(positions)} straps at " + ", ".join(number(p) for p in positions)
    if evenly_spaced(positions):
        return f"{number(positions[0])} to {number(positions[-1])}, step {number(positions[1] - positions[0])} " \
               f"per bit from bit {entries[0][0]}"
    return f"{low} to {high}, by bit from bit {entries[0][0]}: " + ", ".join(number(p) for p in positions)


def parse_position(text):
    # the inverse of describe, on the printed text: bit (or strap number) against position
    match = re.fullmatch(r"(\S+) to (\S+), step (\S+) per bit from bit (\d+)", text)
    if match:
        first, last, step = (float(match.group(k)) for k in (1, 2, 3))
        bit = int(match.group(4))
        count = round((last - first) / step) + 1
        return [(bit + k, first + k * step) for k in range(count)]
    match = re.fullmatch(r"\S+ to \S+, by bit from bit (\d+): (.*)", text)
    if match:
        bit = int(match.group(1))
        return [(bit + k, float(value)) for k, value in enumerate(match.group(2).split(", "))]
    return [(None, float(text))]


def table_rows(macro):
    width, height = macro["size"]
    bus = re.compile(r"^(.*)\[(\d+)\]$")
    groups = {}
    for pin in macro["pins"]:
        if pin["direction"] is None:
            raise LefError(f"line {pin['line']}: pin {pin['name']} has no DIRECTION")
        if not pin["shapes"]:
            raise LefError(f"line {pin['line']}: pin {pin['name']} has no shape")
        points = access_points(pin, width, height)
        if not points:
            raise LefError(f"line {pin['line']}: pin {pin['name']} has no shape on the die edge")
        supply = pin["use"] in ("POWER", "GROUND")
        if not supply and len(points) > 1:
            raise LefError(f"line {pin['line']}: signal pin {pin['name']} reaches the edge at {len(points)} places")
        match = bus.match(pin["name"])
        for side, layer, position in points:
            if supply:
                key = (pin["name"], "supply", pin["direction"], side, layer)
                groups.setdefault(key, []).append((None, position))
            elif match:
                key = (match.group(1), "bus", pin["direction"], side, layer)
                groups.setdefault(key, []).append((int(match.group(2)), position))
            else:
                key = (pin["name"], "single", pin["direction"], side, layer)
                groups.setdefault(key, []).append((None, position))

    rows = []
    for (name, kind, direction, side, layer), entries in groups.items():
        entries = sorted(entries, key=lambda entry: (entry[0] or 0, entry[1]))
        parts = [entries]
        if kind == "bus":
            # a bus whose bits on this edge are not contiguous is split into contiguous parts
            parts = [[entries[0]]]
            for entry in entries[1:]:
                if entry[0] == parts[-1][-1][0] + 1:
                    parts[-1].append(entry)
                else:
                    parts.append([entry])
        for part in parts:
            if kind != "bus":
                pins = name
            elif len(part) == 1:
                pins = f"{name}[{part[0][0]}]"
            else:
                pins = f"{name}[{part[-1][0]}:{part[0][0]}]"
            text = describe("single" if kind == "bus" and len(part) == 1 else kind, part)
            rows.append(dict(pins=pins, kind=kind, base=name, direction=direction, side=side, layer=layer,
                             position=text, low=min(position for _, position in part)))
    rows.sort(key=lambda row: (SIDE_ORDER.index(row["side"]), row["kind"] == "supply", row["low"]))
    return rows


def check_rows(macro, rows):
    # every signal pin must come back exactly once from the printed text, at its own side, layer and position
    width, height = macro["size"]
    expected = {}
    for pin in macro["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            (point,) = access_points(pin, width, height)
            expected[pin["name"]] = point
    found = {}
    for row in rows:
        if row["kind"] == "supply":
            continue
        derived = parse_position(row["position"])
        match = re.fullmatch(r"(.*)\[(\d+)(?::(\d+))?\]", row["pins"])
        if row["kind"] == "bus" and match:
            low = int(match.group(3) if match.group(3) else match.group(2))
            high = int(match.group(2))
            if derived[0][0] is None:
                derived = [(low, derived[0][1])]
            if [bit for bit, _ in derived] != list(range(low, high + 1)):
                raise LefError(f"row {row['pins']} does not give one position per bit")
            names = [(f"{match.group(1)}[{bit}]", position) for bit, position in derived]
        else:
            names = [(row["pins"], derived[0][1])]
        for name, position in names:
            if name in found:
                raise LefError(f"pin {name} appears in more than one row")
            found[name] = (row["side"], row["layer"], position)
    for name, point in expected.items():
        got = found.get(name)
        if got is None or got[:2] != point[:2] or abs(got[2] - point[2]) > TOLERANCE:
            raise LefError(f"pin {name} is not derivable from the table ({got} against {point})")
    if len(found) != len(expected):
        raise LefError(f"the table gives {len(found)} signal pins, the LEF has {len(expected)}")


def write_table(macro, rows, lef_name):
    width, height = macro["size"]
    supplies = sorted(pin["name"] for pin in macro["pins"] if pin["use"] in ("POWER", "GROUND"))
    signals = len(macro["pins"]) - len(supplies)
    lines = [
        f".. Generated by scripts/pin_table.py from the LEF abstract {lef_name} with ``make pin_table``",
        "   (python3 scripts/pin_table.py $(LEF) doc/pin_table.rst). Do not edit it by hand.",
        "",
        f"The abstract of ``{macro['name']}`` is {width:,.2f} x {height:,.2f} um, with {signals} signal pins and "
        f"{len(supplies)} supply pins ({', '.join(supplies)}). A position is the centre of the pin shape along its "
        "edge, measured from the block's lower left corner: y on the west and east edges, x on the south and north "
        "edges.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pins",
        "     - Direction",
        "     - Side",
        "     - Layer",
        "     - Position (um)",
    ]
    for row in rows:
        lines += [
            f"   * - {row['pins']}",
            f"     - {row['direction']}",
            f"     - {row['side']}",
            f"     - {row['layer']}",
            f"     - {row['position']}",
        ]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        print("usage: pin_table.py LEF OUTPUT", file=sys.stderr)
        return 2
    lef = Path(sys.argv[1])
    output = Path(sys.argv[2])
    try:
        if not lef.is_file():
            raise LefError("no such file")
        macros = read_lef(lef)
        if len(macros) != 1:
            raise LefError(f"{len(macros)} macros found, expected exactly one")
        macro = macros[0]
        if macro["size"] is None:
            raise LefError(f"macro {macro['name']} has no SIZE")
        if not macro["pins"]:
            raise LefError(f"macro {macro['name']} has no pins")
        rows = table_rows(macro)
        check_rows(macro, rows)
        text = write_table(macro, rows, lef.name)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"pin_table: {lef}: {error}", file=sys.stderr)
        return 1
    output.write_text(text)
    print(f"pin_table: {len(macro['pins'])} pins in {len(rows)} rows written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
