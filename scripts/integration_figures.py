#!/usr/bin/env python3
"""Writes doc/integration_figures.rst from the hand-off views and the sign-off
reports. Usage: integration_figures.py --handoff DIR --report JSON
--tile-report JSON --output RST [--run NAME]"""

import argparse
import json
import os
import re
import sys
from collections import Counter

# the abstract reader is the LEF check's own, and leaves no cache in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lef  # noqa: E402

TOP = "catbird_vpc"
TILE = "vpc_tile"
INPUTS = ["in_samples", "in_valid", "psel", "penable", "pwrite", "paddr", "pwdata", "pstrb"]
OUTPUTS = ["out_codes", "out_valid", "prdata", "pready", "pslverr"]
LANES_PER_TILE = 6
BITS_PER_LANE = 8
SHIFT_PERIOD_NS = 10
EDGES = ["north", "south", "west", "east"]

# penable has no arc, because the APB port takes each transfer in its setup
# phase (the interface description, APB timing).
UNREAD_INPUTS = {"penable": "not read"}


class FigureError(Exception):
    pass


def need(value, what):
    if value is None or value == "" or value == []:
        raise FigureError(f"no value for {what}")
    return value


def ps(value):
    text = f"{value:,.1f}"
    return text[:-2] if text.endswith(".0") else text


def span(values):
    low, high = min(values), max(values)
    return ps(low) if abs(high - low) < 0.05 else f"{ps(low)} to {ps(high)}"


def microns(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror}")


# source records and sign-off reports

def read_source(path):
    record = {"files": {}}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
            record["files"][words[1]] = words[0]
        elif len(words) == 2:
            record[words[0]] = words[1]
        elif words:
            raise FigureError(f"{path}: line not understood: {line}")
    for key in ("design", "variant", "commit"):
        need(record.get(key), f"{key} in {path}")
    need(record["files"].get("6_final.odb"), f"the database checksum in {path}")
    return record


def read_report(path, source):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise FigureError(f"{path}: {error}")
    for key in ("version", "verdict", "figures", "checks", "inputs"):
        need(report.get(key), f"{key} in {path}")
    database = source["files"]["6_final.odb"]
    if database not in [digest for name, digest in report["inputs"].items() if name.endswith(".odb")]:
        raise FigureError(f"{path} is not a run on the hand-off database of {source['design']} "
                          f"({source['variant']}, 6_final.odb {database[:12]})")
    return report


def worst_path(report_path, mode, corner, side):
    # The sign-off run keeps its path reports beside report.json. A path
    # through an SRAM is timed on the macro's typical-only view.
    path = os.path.join(os.path.dirname(report_path), "timing", mode, corner, f"{side}.rpt")
    worst = None
    for block in read_text(path).split("Startpoint:")[1:]:
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        ends = re.search(r"^\s*(\S+).*?^Endpoint: (\S+)", block, re.S | re.M)
        if not (slack and ends):
            raise FigureError(f"{path}: a path without its slack or endpoint")
        if worst is None or float(slack.group(1)) < worst[0]:
            worst = (float(slack.group(1)), "fakeram7_128x64" in block, ends.group(1), ends.group(2))
    return need(worst, f"paths in {path}")


def slack_figure(report, report_path, mode, corner, side):
    value = figure(report, f"{side}_slack_{mode}_{corner}_ns", report_path)
    slack, through_sram, start, end = worst_path(report_path, mode, corner, side)
    if abs(slack - value) > 0.0006:
        raise FigureError(f"the worst {side} path beside {report_path} at {mode} {corner} has {slack} ns, "
                          f"the report gives {value} ns")
    return 1000 * value, through_sram, start, end


def figure(report, key, path):
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)):
        raise FigureError(f"{path} has no figure {key}")
    return float(value)


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def parse_library(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise FigureError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while position < len(tokens) and tokens[position] != "}":
            name = take()
            mark = take()
            if mark == ":":
                group.attributes[name] = take().strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif mark == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(word.strip('"'))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    if take() != "}":
                        raise FigureError(f"{path}: group {name} not closed")
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        take()
            else:
                raise FigureError(f"{path}: '{name} {mark}' not understood")

    root = Group("file", [])
    body(root)
    if position != len(tokens):
        raise FigureError(f"{path}: a group closes twice")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise FigureError(f"{path}: expected one library")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps":
        raise FigureError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise FigureError(f"{path}: capacitance unit is not 1 fF")
    return library


def read_liberty(path):
    library = parse_library(path)
    pins = {}
    for pin in library.walk("pin"):
        arcs = []
        for timing in pin.walk("timing"):
            tables = {}
            for table in timing.groups:
                values = [float(value) for value in ",".join(table.attributes.get("values", [])).split(",") if value]
                index = [float(value) for value in ",".join(table.attributes.get("index_1", [])).split(",") if value]
                tables[table.kind] = (index, values)
            arcs.append({
                "related": timing.attributes.get("related_pin"),
                "type": timing.attributes.get("timing_type"),
                "tables": tables,
            })
        pins[pin.args[0]] = arcs
    if not pins:
        raise FigureError(f"{path}: no pins")
    return pins


# classes of input pins at which the top's views are taken (flow/handoff/liberty.tcl)
# (ports by name without the bit index; None takes every other input)
VIEW_CLASSES = [
    ("clock pins (clk, pclk)", ["clk", "pclk"]),
    ("reset and test pins (rst_n, presetn, scan_in, scan_en, scan_mode)",
     ["rst_n", "presetn", "scan_in", "scan_en", "scan_mode"]),
    ("sample and APB pins (every other input)", None),
]


def view_class(pin):
    port = re.sub(r"\[\d+\]$", "", pin)
    for label, ports in VIEW_CLASSES:
        if ports is None or port in ports:
            return label
    raise FigureError(f"input {pin} falls into no class")


def input_limits(path):
    """max_transition of every input pin, from the pin or its bus"""
    library = parse_library(path)
    limits = {}

    def visit(group, direction, limit):
        direction = group.attributes.get("direction", direction)
        limit = group.attributes.get("max_transition", limit)
        if group.kind == "pin" and direction == "input":
            limits[group.args[0]] = None if limit is None else float(limit)
        for child in group.groups:
            if child.kind in ("bus", "pin"):
                visit(child, direction, limit)

    for cell in library.walk("cell"):
        for child in cell.groups:
            if child.kind in ("bus", "pin"):
                visit(child, None, None)
    return need(limits, f"{path}: input pins")


def at_load(table, load, what):
    index, values = table
    if not index:
        return need(values, what)[0]
    if len(index) != len(values):
        raise FigureError(f"{what}: table of {len(values)} values on {len(index)} loads")
    if not index[0] <= load <= index[-1]:
        raise FigureError(f"{what}: load {load} fF outside the table")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise FigureError(f"{what}: load {load} fF not found")


def port_bits(pins, port):
    bits = [name for name in pins if name == port or re.fullmatch(rf"{re.escape(port)}\[\d+\]", name)]
    return need(sorted(bits), f"Liberty pins of {port}")


def check_values(pins, port, timing_type, clock, what):
    values = []
    for bit in port_bits(pins, port):
        for arc in pins[bit]:
            if arc["type"] == timing_type and arc["related"] == clock:
                for kind in ("rise_constraint", "fall_constraint"):
                    if kind in arc["tables"]:
                        values.append(at_load(arc["tables"][kind], 0, f"{what} {bit}"))
    return values


def output_values(pins, port, clock, load, what):
    values = []
    for bit in port_bits(pins, port):
        delays = []
        for arc in pins[bit]:
            if arc["type"] == "rising_edge" and arc["related"] == clock:
                for kind in ("cell_rise", "cell_fall"):
                    if kind in arc["tables"]:
                        delays.append(at_load(arc["tables"][kind], load, f"{what} {bit}"))
        values.append(max(need(delays, f"{what} {bit} clock-to-output")))
    return values


def tree_path(pins, clock, timing_type, what):
    for arc in pins.get(clock, []):
        if arc["type"] == timing_type and "cell_rise" in arc["tables"]:
            return at_load(arc["tables"]["cell_rise"], 0, what)
    raise FigureError(f"{what}: no {timing_type} at {clock}")


# SDC

def read_sdc(path):
    text = read_text(path).replace("\\\n", " ")
    sdc = {"periods": {}, "delays": {}, "loads": {}, "references": {}}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            if not (name and period):
                raise FigureError(f"{path}: clock not understood: {line}")
            sdc["periods"][name.group(1)] = float(period.group(1))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            if not (clock and ports):
                raise FigureError(f"{path}: delay not understood: {line}")
            sides = [side for side in ("min", "max") if f" -{side} " in line] or ["min", "max"]
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
            if reference:
                sdc["references"][clock.group(1)] = reference.group(1)
            for port in ports.group(1).split():
                for side in sides:
                    sdc["delays"][(words[0], port, side)] = (float(words[1]), clock.group(1))
        elif words[0] == "set_load":
            load = re.search(r"-pin_load (\S+)", line)
            if not (load and ports):
                raise FigureError(f"{path}: load not understood: {line}")
            for port in ports.group(1).split():
                sdc["loads"][port] = float(load.group(1))
    need(sdc["periods"], f"clocks in {path}")
    return sdc


def budget(sdc, command, port, path):
    found = {}
    clocks = set()
    for side in ("max", "min"):
        values = set()
        for (kind, name, where), (value, clock) in sdc["delays"].items():
            if kind == command and where == side and (name == port or name.startswith(port + "[")):
                values.add(value)
                clocks.add(clock)
        if len(values) != 1:
            raise FigureError(f"{path}: {port} has {len(values)} different {command} -{side} values")
        found[side] = values.pop()
    return found["max"], found["min"], "/".join(sorted(clocks))


# tables

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = need(str(cell), f"a cell of '{title}'")
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    return lines


def section(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def pin_centre(shape):
    _, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2, (y1 + y2) / 2


def pin_edge(lef, shape):
    for edge in EDGES:
        if check_lef.on_edge(edge, shape, lef["width"], lef["height"]):
            return edge
    raise FigureError(f"pin at {shape} is on no edge")


def straps(shapes):
    vertical = [shape for shape in shapes if shape[4] - shape[2] > shape[3] - shape[1]]
    horizontal = [shape for shape in shapes if shape not in vertical]
    if vertical and horizontal:
        raise FigureError("a supply layer holds straps in both directions")
    positions = sorted({round(shape[1] if vertical else shape[2], 3) for shape in shapes})
    widths = {round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in shapes}
    if len(widths) != 1 or len(positions) < 2:
        raise FigureError("supply straps of more than one width, or fewer than two")
    pitch = Counter(round(high - low, 3) for low, high in zip(positions, positions[1:])).most_common(1)[0][0]
    return len(positions), widths.pop(), pitch, "vertical" if vertical else "horizontal"


def drops(report, path):
    found = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item.get("text", ""))
        if match and value:
            found[match.group(1)] = tuple(float(number) for number in value.groups())
    for net in ("VDD", "VSS"):
        need(found.get(net), f"the {net} drop in {path}")
    return found


def metal(layers):
    return sorted({layer for layer in layers if re.fullmatch(r"M\d", layer)}, key=lambda layer: int(layer[1:]))


def build(arguments):
    top_dir = os.path.join(arguments.handoff, TOP)
    tile_dir = os.path.join(arguments.handoff, TILE)
    top_source = read_source(os.path.join(top_dir, f"{TOP}_source.txt"))
    tile_source = read_source(os.path.join(tile_dir, f"{TILE}_source.txt"))
    top_report = read_report(arguments.report, top_source)
    tile_report = read_report(arguments.tile_report, tile_source)

    top_run = arguments.run or f"top round {top_source['variant']}, commit {top_source['commit']}"
    tile_run = f"tile run {tile_source['variant']}, commit {tile_source['commit']}"
    runs = {
        "top views": f"hand-off views of {top_run}",
        "top sign-off": f"sign-off {top_report['version']} on the same database, verdict {top_report['verdict']}",
        "tile views": f"hand-off views of {tile_run}",
        "tile sign-off": f"sign-off {tile_report['version']} on the same database, verdict {tile_report['verdict']}",
    }
    estimate = " (estimate)"

    slow = read_liberty(os.path.join(top_dir, f"{TOP}_slow.lib"))
    fast = read_liberty(os.path.join(top_dir, f"{TOP}_fast.lib"))
    func_path = os.path.join(top_dir, f"{TOP}_func.sdc")
    shift_path = os.path.join(top_dir, f"{TOP}_shift.sdc")
    func = read_sdc(func_path)
    shift = read_sdc(shift_path)
    lef = check_lef.read_lef(os.path.join(top_dir, f"{TOP}.lef"))
    tile_lef = check_lef.read_lef(os.path.join(tile_dir, f"{TILE}.lef"))
    clocks = ["clk", "pclk"]
    for clock in clocks:
        need(func["periods"].get(clock), f"the func period of {clock}")
        need(shift["periods"].get(clock), f"the shift period of {clock}")
    if abs(func["periods"]["clk"] / 1000 - figure(top_report, "period_clk_ns", arguments.report)) > 1e-6:
        raise FigureError(f"{func_path}: clk period does not match the sign-off report, or is not in ps")
    output = [
        ".. generated by scripts/integration_figures.py (make integration-figures) "
        "from the hand-off views and the sign-off reports",
        "",
    ]

    # runs
    rows = []
    for name, source in (("top views", top_source), ("top sign-off", top_source),
                         ("tile views", tile_source), ("tile sign-off", tile_source)):
        rows.append([name, runs[name], f"``{source['files']['6_final.odb'][:16]}``"])
    output += section("runs", table("Runs behind the figures", ["Run", "Source", "6_final.odb, sha256"], rows,
                                    [15, 60, 25]))

    # clocks
    rows = [
        ["period, func mode"] + [f"{ps(func['periods'][clock])} ps" for clock in clocks] + ["top views"],
        ["period, shift mode"] + [f"{ps(shift['periods'][clock])} ps" for clock in clocks] + ["top views"],
    ]
    for name, pins in (("SS", slow), ("FF", fast)):
        rows.append([f"insertion delay at {name}, rising edge, min_clock_tree_path and max_clock_tree_path"]
                    + [f"{ps(tree_path(pins, clock, 'min_clock_tree_path', f'{clock} at {name}'))} and "
                       f"{ps(tree_path(pins, clock, 'max_clock_tree_path', f'{clock} at {name}'))} ps"
                       for clock in clocks] + ["top views"])
    for name in ("SS", "FF"):
        rows.append([f"mean arrival at the top's registers, {name}"]
                    + [f"{ps(1000 * figure(top_report, f'clock_arrival_{clock}_func_{name}_ns', arguments.report))} ps"
                       for clock in clocks] + ["top sign-off"])
    rows.append(["register nearest the mean (func constraints)"]
                + [f"``{need(func['references'].get(clock), f'the reference pin of {clock}')}``" for clock in clocks]
                + ["top views"])
    output += section("clocks", table("Clocks of the top", ["Figure", "clk", "pclk", "Run"], rows, [40, 25, 25, 10]))

    # input slews of the views
    rows = []
    views = []
    for name in ("slow", "fast"):
        path = os.path.join(top_dir, f"{TOP}_{name}.lib")
        # the supply pins appear as inputs without arcs
        limits = {pin: limit for pin, limit in input_limits(path).items() if pin not in ("VDD", "VSS")}
        for pin, limit in limits.items():
            if limit is None:
                raise FigureError(f"{path}: input {pin} has no max_transition")
        views.append(limits)
    if views[0].keys() != views[1].keys():
        raise FigureError("the SS and FF views have different input pins")
    for label, _ in VIEW_CLASSES:
        pins = [pin for pin in views[0] if view_class(pin) == label]
        cells = [label, str(len(need(pins, f"inputs among {label}")))]
        for limits, name in zip(views, ("SS", "FF")):
            values = {limits[pin] for pin in pins}
            if len(values) != 1:
                raise FigureError(f"{label} at {name}: {len(values)} different max_transition values")
            cells.append(ps(values.pop()))
        rows.append(cells)
    output += section("slews", table(
        "Input max_transition of the top views",
        ["Pins", "Bits", "SS view (ps)", "FF view (ps)"], rows, [55, 15, 15, 15]))

    # port budgets beside the Liberty
    rows = []
    for port in INPUTS:
        maximum, minimum, clock = budget(func, "set_input_delay", port, func_path)
        cells = [f"``{port}``", clock, f"{ps(maximum)} / {ps(minimum)}"]
        for pins, name in ((slow, "SS"), (fast, "FF")):
            setup = check_values(pins, port, "setup_rising", clock, f"{port} setup at {name}")
            hold = check_values(pins, port, "hold_rising", clock, f"{port} hold at {name}")
            if not setup and not hold and port in UNREAD_INPUTS:
                cells += [UNREAD_INPUTS[port], UNREAD_INPUTS[port]]
                continue
            cells += [ps(max(need(setup, f"{port} setup at {name}"))), ps(max(need(hold, f"{port} hold at {name}")))]
        rows.append(cells)
    output += section("inputs", table(
        "Input budgets (func constraints) and Liberty checks, top views",
        ["Port", "Clock", "Input delay max / min (ps)", "Setup SS (ps)", "Hold SS (ps)",
         "Setup FF (ps)", "Hold FF (ps)"], rows))

    rows = []
    for port in OUTPUTS:
        maximum, minimum, clock = budget(func, "set_output_delay", port, func_path)
        loads = {value for name, value in func["loads"].items() if name == port or name.startswith(port + "[")}
        if len(loads) != 1:
            raise FigureError(f"{func_path}: {port} has {len(loads)} different loads")
        load = loads.pop()
        cells = [f"``{port}``", clock, f"{ps(maximum)} / {ps(minimum)}", ps(load)]
        for pins, name in ((slow, "SS"), (fast, "FF")):
            cells.append(span(output_values(pins, port, clock, load, f"{port} at {name}")))
        rows.append(cells)
    output += section("outputs", table(
        "Output budgets (func constraints) and Liberty clock to output, top views",
        ["Port", "Clock", "Output delay max / min (ps)", "Load (fF)", "Clock to output SS (ps)",
         "Clock to output FF (ps)"], rows))

    # samples and codes in lane order
    rows = []
    tiles = len(port_bits(slow, "in_samples")) // (LANES_PER_TILE * BITS_PER_LANE)
    for tile in range(need(tiles, "the number of tiles")):
        first = tile * LANES_PER_TILE * BITS_PER_LANE
        last = first + LANES_PER_TILE * BITS_PER_LANE - 1
        cells = [str(tile), f"{tile * LANES_PER_TILE} to {(tile + 1) * LANES_PER_TILE - 1}", f"{first} to {last}"]
        for port in ("in_samples", "out_codes"):
            x = [pin_centre(need(lef["pins"].get(f"{port}[{bit}]"), f"LEF pin {port}[{bit}]")["shapes"][0])[0]
                 for bit in range(first, last + 1)]
            if x != sorted(x):
                raise FigureError(f"{port}[{first}:{last}] are not in order from west to east")
            cells.append(f"{microns(x[0])} to {microns(x[-1])}")
        rows.append(cells)
    output += section("lanes", table(
        "Sample and code pins by tile (x of the pin centres, um), top views",
        ["Tile", "Lanes", "Bits", "``in_samples``, north", "``out_codes``, south"], rows))

    # every other port
    groups = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in {"POWER", "GROUND"} or name.startswith(("in_samples", "out_codes")):
            continue
        groups.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(need(pin["shapes"], f"LEF pin {name}")[0])
    placed = []
    for port, shapes in groups.items():
        edges = {pin_edge(lef, shape) for shape in shapes}
        if len(edges) != 1:
            raise FigureError(f"{port} lies on more than one edge")
        edge = edges.pop()
        along = [pin_centre(shape)[0 if edge in ("north", "south") else 1] for shape in shapes]
        placed.append((EDGES.index(edge), -max(along) if edge in ("west", "east") else min(along), port, edge,
                       shapes, along))
    rows = []
    for _, _, port, edge, shapes, along in sorted(placed):
        rows.append([f"``{port}``", edge, "/".join(sorted({shape[0] for shape in shapes})), str(len(shapes)),
                     f"{'x' if edge in ('north', 'south') else 'y'} {microns(min(along))}"
                     + ("" if len(shapes) == 1 else f" to {microns(max(along))}")])
    output += section("pins", table(
        f"Other pins of the top (die {microns(lef['width'])} x {microns(lef['height'])} um), top views",
        ["Port", "Edge", "Layer", "Pins", "Pin centres (um)"], rows))

    # scan chains
    chains = []
    for line in read_text(os.path.join(top_dir, f"{TOP}_scan_chains.txt")).splitlines():
        words = line.split()
        if len(words) != 3 or not all(word.isdigit() for word in words):
            raise FigureError(f"scan chain line not understood: {line}")
        chains.append([int(word) for word in words])
    need(chains, "scan chains")
    rows = []
    for chain, length, inverting in chains:
        scan_in = need(lef["pins"].get(f"scan_in[{chain}]"), f"LEF pin scan_in[{chain}]")["shapes"][0]
        scan_out = need(lef["pins"].get(f"scan_out[{chain}]"), f"LEF pin scan_out[{chain}]")["shapes"][0]
        _, _, clock = budget(shift, "set_input_delay", f"scan_in[{chain}]", shift_path)
        through = f"tile {chain // 2}" if chain < 2 * tiles else "top"
        rows.append([str(chain), clock, through, f"{length:,}", "inverted" if inverting else "as shifted in",
                     microns(pin_centre(scan_in)[1]), microns(pin_centre(scan_out)[1])])
    output += section("chains", table(
        "Scan chains, top views",
        ["Chain", "Clock", "Through", "Flops", "Data at ``scan_out``", "``scan_in`` y (um)", "``scan_out`` y (um)"],
        rows))

    longest = max(length for _, length, _ in chains)
    rows = [["chains", str(len(chains)), "top views"],
            ["scan flops", f"{sum(length for _, length, _ in chains):,}", "top views"],
            ["longest chain", f"{longest:,} flops, {longest * SHIFT_PERIOD_NS / 1000:,.2f} us a load at 100 MHz",
             "top views"]]
    for port in ("scan_in", "scan_en", "scan_mode"):
        maximum, minimum, clock = budget(shift, "set_input_delay", port, shift_path)
        rows.append([f"``{port}`` input delay, shift mode, max / min", f"{ps(maximum)} / {ps(minimum)} ps",
                     "top views"])
    maximum, minimum, clock = budget(shift, "set_output_delay", "scan_out", shift_path)
    rows.append(["``scan_out`` output delay, shift mode, max / min", f"{ps(maximum)} / {ps(minimum)} ps", "top views"])
    for name in ("SS", "FF"):
        cells = []
        for side in ("setup", "hold"):
            value, through_sram, _, _ = slack_figure(top_report, arguments.report, "shift", name, side)
            cells.append(ps(value) + (estimate if through_sram else ""))
        rows.append([f"worst slack, shift mode, {name}, setup / hold", f"{cells[0]} / {cells[1]} ps", "top sign-off"])
    output += section("shift", table("Shift mode", ["Figure", "Value", "Run"], rows, [45, 40, 15]))

    # power
    rows = []
    for net in ("VDD", "VSS"):
        pin = need(lef["pins"].get(net), f"LEF pin {net}")
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            count, width, pitch, direction = straps([shape for shape in pin["shapes"] if shape[0] == layer])
            rows.append([net, layer, direction, str(count), microns(width), microns(pitch), "top views"])
    output += section("power", table(
        "Supply pins of the top", ["Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "Run"], rows))

    # The drop analysis counts each SRAM at 1.5 mW and the power analysis takes
    # the SRAM's typical-only view, so every top figure here is an estimate.
    top_drops = drops(top_report, arguments.report)
    tile_drops = drops(tile_report, arguments.tile_report)
    rows = []
    for level, level_drops, note, run in (("top", top_drops, estimate, "top sign-off"),
                                          ("tile", tile_drops, "", "tile sign-off")):
        for net in ("VDD", "VSS"):
            value, limit, millivolts = level_drops[net]
            rows.append([f"static drop, {level}, {net}", f"{value:.2f}% ({millivolts:.2f} mV){note}",
                         f"{limit:g}%", run])
    rows.append(["power on the workload at TT, top with its macros",
                 f"{figure(top_report, 'power_mw', arguments.report):.1f} mW{estimate}", "none", "top sign-off"])
    rows.append(["of which in the tiles and SRAMs",
                 f"{figure(top_report, 'macro_power_mw', arguments.report):.1f} mW{estimate}", "none",
                 "top sign-off"])
    output += section("drop", table("Static drop and power", ["Figure", "Value", "Limit", "Run"], rows,
                                    [40, 30, 15, 15]))

    # layers
    rows = []
    for level, level_lef, run in ((TOP, lef, "top views"), (TILE, tile_lef, "tile views")):
        obstructed = metal(shape[0] for shape in level_lef["obstructions"])
        supply = metal(shape[0] for pin in level_lef["pins"].values() if pin["use"] in {"POWER", "GROUND"}
                       for shape in pin["shapes"])
        signal = metal(shape[0] for pin in level_lef["pins"].values() if pin["use"] not in {"POWER", "GROUND"}
                       for shape in pin["shapes"])
        free = [f"M{number}" for number in range(1, 10)
                if f"M{number}" not in set(obstructed) | set(supply) | set(signal)]
        rows.append([f"``{level}``", f"{microns(level_lef['width'])} x {microns(level_lef['height'])}",
                     ", ".join(need(obstructed, f"obstructions of {level}")), ", ".join(signal), ", ".join(supply),
                     ", ".join(free) if free else "none", run])
    output += section("layers", table(
        "Layers in the abstracts", ["Level", "Die (um)", "Obstructed over the die", "Signal pins", "Supply pins",
                                    "Left free", "Run"], rows))

    # sign-off slack
    rows = []
    for mode in ("func", "shift"):
        for name in ("SS", "FF"):
            cells = [mode, name]
            for report, path in ((top_report, arguments.report), (tile_report, arguments.tile_report)):
                for side in ("setup", "hold"):
                    value, through_sram, start, end = slack_figure(report, path, mode, name, side)
                    cells.append(ps(value) + (estimate if through_sram else ""))
                    if report is top_report and side == "setup":
                        cells.append(f"``{start}`` to ``{end}``")
            rows.append(cells)
    output += section("slack", table(
        "Worst slack at sign-off (ps), top sign-off and tile sign-off",
        ["Mode", "Corner", "Top setup", "Top worst setup path", "Top hold", "Tile setup", "Tile hold"], rows))

    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", help="name of the top's run, instead of the one in its source record")
    arguments = parser.parse_args()
    try:
        text = build(arguments)
    except (FigureError, check_lef.LefError, OSError) as error:
        print(f"integration_figures: FAIL {error}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"integration_figures: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
