#!/usr/bin/env python3
"""Arcs of two sets of the top's Liberty views side by side, for run records.

    view_arcs.py BEFORE_DIR AFTER_DIR [--load FF]

Each folder holds catbird_vpc_slow.lib and catbird_vpc_fast.lib. For each
input port the worst (largest) setup and hold arc over its bits and both data
edges, for each output the least and most clock-to-output delay over its bits
at the load, for each clock the least and most insertion delay, and each
view's input max_transition, at SS and at FF. A missing file, pin or arc
stops the script with an error, as integration_figures.py does.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import integration_figures as figures  # noqa: E402

TOP = figures.TOP
CLOCKS = {"in_samples": "clk", "in_valid": "clk", "out_codes": "clk", "out_valid": "clk"}


def clock_of(port):
    return CLOCKS.get(port, "pclk")


def views(folder):
    return {corner: (figures.read_liberty(os.path.join(folder, f"{TOP}_{corner}.lib")),
                     figures.input_limits(os.path.join(folder, f"{TOP}_{corner}.lib")))
            for corner in ("slow", "fast")}


def rows(folder, load):
    found = {}
    for corner, (pins, limits) in views(folder).items():
        name = {"slow": "SS", "fast": "FF"}[corner]
        for port in figures.INPUTS:
            if port in figures.UNREAD_INPUTS:
                continue
            for kind in ("setup", "hold"):
                values = figures.check_values(pins, port, f"{kind}_rising", clock_of(port), f"{port} {kind}")
                found[(f"{port} {kind}", name)] = figures.ps(max(figures.need(values, f"{port} {kind} at {name}")))
        for port in figures.OUTPUTS:
            found[(f"{port} clock to output", name)] = figures.span(
                figures.output_values(pins, port, clock_of(port), load, f"{port} at {name}"))
        for clock in ("clk", "pclk"):
            found[(f"{clock} insertion", name)] = (
                f"{figures.ps(figures.tree_path(pins, clock, 'min_clock_tree_path', clock))} to "
                f"{figures.ps(figures.tree_path(pins, clock, 'max_clock_tree_path', clock))}")
        for label, _ in figures.VIEW_CLASSES:
            values = {limit for pin, limit in limits.items()
                      if pin not in ("VDD", "VSS") and figures.view_class(pin) == label}
            found[(f"max_transition, {label.split(' (')[0]}", name)] = ", ".join(
                "none" if value is None else figures.ps(value) for value in sorted(values, key=str))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF (the constraints' 5)")
    arguments = parser.parse_args()
    try:
        before = rows(arguments.before, arguments.load)
        after = rows(arguments.after, arguments.load)
    except figures.FigureError as error:
        sys.exit(f"view_arcs: {error}")
    if before.keys() != after.keys():
        sys.exit("view_arcs: the two sets of views have different arcs")
    print(f"{'arc (ps)':34} {'view':4} {'before':>16} {'after':>16}")
    for key in before:
        mark = "" if before[key] == after[key] else "  moved"
        print(f"{key[0]:34} {key[1]:4} {before[key]:>16} {after[key]:>16}{mark}")


if __name__ == "__main__":
    main()
