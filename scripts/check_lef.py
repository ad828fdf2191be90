#!/usr/bin/env python3
"""Holds each hand-off abstract to the pin sides of the interface description
and to the layers the level leaves to the level above. Usage:
check_lef.py INTERFACE LEF [LEF...]"""

import re
import sys

# The top routes M1 to M7 and gives M8 and M9 to power. The tile routes M1 to
# M6 and brings its grid out on M6, leaving M7 and above to the top.
LEVELS = {
    "catbird_vpc": {"obstructed": 7, "power": {"M8", "M9"}},
    "vpc_tile": {"obstructed": 6, "power": {"M6"}},
}

# pins on the north and south edges are on the vertical layer, the others on
# the horizontal one
EDGE_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}

TOLERANCE = 0.0005


class LefError(Exception):
    pass


def read_interface(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = {}
    module = None
    rules = 0
    for number, line in enumerate(lines, 1):
        match = re.match(r"Module ``(\w+)``", line)
        if match:
            module = match.group(1)
            rules = 0
            tables[module] = {}
            continue
        if module is None:
            continue
        if re.match(r"=+( +=+)+\s*$", line):
            rules += 1
            if rules == 3:
                module = None
            continue
        if rules == 2 and line.strip():
            fields = line.split()
            if len(fields) < 4 or not fields[2].isdigit() or fields[3] not in EDGE_LAYERS:
                raise LefError(f"{path}:{number}: port row not understood: {line.strip()}")
            tables[module][fields[0]] = (fields[1], int(fields[2]), fields[3])
    for name, ports in tables.items():
        if not ports:
            raise LefError(f"{path}: the port table of {name} is empty")
    return tables


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise LefError(f"{path}: expected one MACRO, found {len(macros)}")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise LefError(f"{path}: {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin_body)
        pins[pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(path, pin, pin_body)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "name": name,
        "width": float(size.group(1)),
        "height": float(size.group(2)),
        "pins": pins,
        "obstructions": shapes(path, "OBS", obstruction.group(1)) if obstruction else [],
    }


def shapes(path, owner, text):
    found = []
    layer = None
    for statement in text.split(";"):
        words = [word for word in statement.split() if word not in {"PORT", "END"}]
        if not words or words[0] in {"DIRECTION", "USE", "SHAPE"}:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise LefError(f"{path}: {owner}: rectangle not understood: {statement.strip()}")
            found.append((layer, *map(float, words[1:])))
        else:
            raise LefError(f"{path}: {owner}: statement not understood: {statement.strip()}")
    return found


def on_edge(edge, shape, width, height):
    _, x1, y1, x2, y2 = shape
    inside = x1 >= -TOLERANCE and y1 >= -TOLERANCE and x2 <= width + TOLERANCE and y2 <= height + TOLERANCE
    touches = {
        "north": abs(y2 - height) <= TOLERANCE,
        "south": abs(y1) <= TOLERANCE,
        "west": abs(x1) <= TOLERANCE,
        "east": abs(x2 - width) <= TOLERANCE,
    }[edge]
    return inside and touches


def layer_number(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    return (match.group(1), int(match.group(2))) if match else (None, 0)


def check(path, interface):
    lef = read_lef(path)
    name = lef["name"]
    if name not in LEVELS or name not in interface:
        raise LefError(f"{path}: no rules or port table for macro {name}")
    level = LEVELS[name]
    width, height = lef["width"], lef["height"]
    problems = []

    # signal pins against the port table
    expected = {}
    for port, (_, bits, edge) in interface[name].items():
        names = [port] if bits == 1 else [f"{port}[{bit}]" for bit in range(bits)]
        for pin in names:
            expected[pin] = edge
    signals = {pin: data for pin, data in lef["pins"].items() if data["use"] not in {"POWER", "GROUND"}}
    for pin in sorted(set(expected) - set(signals)):
        problems.append(f"pin {pin} of the interface is missing")
    for pin in sorted(set(signals) - set(expected)):
        problems.append(f"pin {pin} is not in the interface")
    for pin in sorted(set(signals) & set(expected)):
        edge = expected[pin]
        if not signals[pin]["shapes"]:
            problems.append(f"pin {pin} has no shape")
        for shape in signals[pin]["shapes"]:
            if shape[0] != EDGE_LAYERS[edge]:
                problems.append(f"pin {pin} has a shape on {shape[0]}, not {EDGE_LAYERS[edge]}")
            elif not on_edge(edge, shape, width, height):
                corners = " ".join(f"{value:g}" for value in shape[1:])
                problems.append(f"pin {pin} at {corners} is not on the {edge} edge")

    # supply pins
    supplies = {pin: data for pin, data in lef["pins"].items() if data["use"] in {"POWER", "GROUND"}}
    for use in ("POWER", "GROUND"):
        if not any(data["use"] == use and data["shapes"] for data in supplies.values()):
            problems.append(f"no {use.lower()} pin with shapes")
    for pin, data in sorted(supplies.items()):
        for layer in sorted({shape[0] for shape in data["shapes"]} - level["power"]):
            problems.append(f"supply pin {pin} has shapes on {layer}, outside {'/'.join(sorted(level['power']))}")

    # obstructions
    top = level["obstructed"]
    for number in range(1, top + 1):
        layer = f"M{number}"
        covered = any(
            shape[0] == layer
            and shape[1] <= TOLERANCE and shape[2] <= TOLERANCE
            and shape[3] >= width - TOLERANCE and shape[4] >= height - TOLERANCE
            for shape in lef["obstructions"]
        )
        if not covered:
            problems.append(f"no obstruction covers the die ({width:g} x {height:g}) on {layer}")
    for layer in sorted({shape[0] for shape in lef["obstructions"]}):
        kind, number = layer_number(layer)
        if (kind == "M" and number > top) or (kind == "V" and number >= top):
            problems.append(f"obstruction on {layer}, above the level's routing layers M1-M{top}")

    return name, len(signals), problems


def main():
    if len(sys.argv) < 3:
        print("usage: check_lef.py INTERFACE LEF [LEF...]", file=sys.stderr)
        return 2
    failed = False
    try:
        interface = read_interface(sys.argv[1])
    except OSError as error:
        print(f"check_lef: FAIL {sys.argv[1]}: {error.strerror}")
        return 1
    except LefError as error:
        print(f"check_lef: FAIL {error}")
        return 1
    for path in sys.argv[2:]:
        try:
            name, count, problems = check(path, interface)
        except OSError as error:
            print(f"check_lef: FAIL {path}: {error.strerror}")
            failed = True
            continue
        except LefError as error:
            print(f"check_lef: FAIL {error}")
            failed = True
            continue
        for problem in problems[:20]:
            print(f"check_lef: FAIL {path}: {problem}")
        if len(problems) > 20:
            print(f"check_lef: FAIL {path}: {len(problems) - 20} more problems")
        if problems:
            failed = True
        else:
            print(f"check_lef: PASS {path}: {name}, {count} signal pins on their edges, "
                  f"M1-M{LEVELS[name]['obstructed']} obstructed, supply pins on "
                  f"{'/'.join(sorted(LEVELS[name]['power']))} only")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
