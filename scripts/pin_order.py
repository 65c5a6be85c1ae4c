#!/usr/bin/env python3

import argparse
import difflib
import os
import re
import sys
import textwrap

EDGES = ("south", "east", "north", "west")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
SHORTEST_RUN = 3


class Pin:
    def __init__(self, name, direction, layer, rect):
        self.name = name
        self.direction = direction.lower()
        self.layer = layer
        self.rect = rect
        match = BIT.match(name)
        self.bus, self.bit = (match.group(1), int(match.group(2))) if match else (name, None)
        self.edge = None
        self.position = None


def read_lef(path):
    # the first macro of an abstract: name, size and signal pins, lengths in database units
    units = 1000
    macro = None
    size = None
    pins = []
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DATABASE" and len(words) >= 3:
            units = int(float(words[2]))
        elif keyword == "MACRO" and macro is None:
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            pin = {"name": words[1].replace("\\", ""), "direction": "INPUT", "use": "SIGNAL", "rects": []}
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and pin is not None and not in_obstruction:
            numbers = [round(float(word) * units) for word in words[1:5]]
            pin["rects"].append((layer, tuple(numbers)))
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1].replace("\\", "") == pin["name"]:
            if pin["use"] not in ("POWER", "GROUND"):
                if not pin["rects"]:
                    sys.exit(f"pin_order: {path}: pin {pin['name']} has no shape")
                for shape_layer, rect in pin["rects"]:
                    pins.append(Pin(pin["name"], pin["direction"], shape_layer, rect))
            pin = None
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            break
    if macro is None or size is None:
        sys.exit(f"pin_order: {path} holds no macro with a size")
    return macro, size, units, pins


def place_on_edges(macro, size, pins):
    width, height = size
    for pin in pins:
        x0, y0, x1, y1 = pin.rect
        if y0 == 0:
            pin.edge, pin.position = "south", (x0 + x1) / 2
        elif x1 == width:
            pin.edge, pin.position = "east", (y0 + y1) / 2
        elif y1 == height:
            pin.edge, pin.position = "north", (x0 + x1) / 2
        elif x0 == 0:
            pin.edge, pin.position = "west", (y0 + y1) / 2
        else:
            sys.exit(f"pin_order: {macro}: pin {pin.name} does not touch an edge")
    return {edge: sorted((pin for pin in pins if pin.edge == edge), key=lambda pin: (pin.position, pin.name))
            for edge in EDGES}


def runs(pins):
    # consecutive bits of one bus on one layer, with one bit step and one pitch
    start = 0
    while start < len(pins):
        end = start + 1
        first = pins[start]
        if first.bit is not None:
            while end < len(pins):
                pin = pins[end]
                if pin.bus != first.bus or pin.layer != first.layer or pin.direction != first.direction \
                        or pin.bit is None:
                    break
                step = pin.bit - pins[end - 1].bit
                pitch = pin.position - pins[end - 1].position
                if abs(step) != 1 or pitch <= 0:
                    break
                if end - start >= 2 and (step != pins[start + 1].bit - first.bit
                                         or pitch != pins[start + 1].position - first.position):
                    break
                end += 1
        if end - start < SHORTEST_RUN:
            end = start + 1
        yield start, pins[start:end]
        start = end


def micron(value, units):
    return f"{value / units:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def title(text, mark):
    return [text, mark * len(text)]


def level_section(label, macro, size, units, edges):
    width, height = size
    count = sum(len(pins) for pins in edges.values())
    used = [edge for edge in EDGES if edges[edge]]
    lines = title(f"{label}: {macro}", "=") + [""]
    sides = " and ".join(used) if len(used) < 3 else ", ".join(used[:-1]) + " and " + used[-1]
    lines += textwrap.wrap(f"{macro} is {width / units:g} x {height / units:g} um and has {count} signal pins, "
                           f"on its {sides} {'edge' if len(used) == 1 else 'edges'}.", 95)
    lines.append("")
    fixed = {"south": "y = 0", "east": f"x = {micron(width, units)}", "north": f"y = {micron(height, units)}",
             "west": "x = 0"}
    along = {"south": "x", "north": "x", "east": "y", "west": "y"}
    for edge in used:
        pins = edges[edge]
        lines += title(f"{edge.capitalize()} edge, {fixed[edge]}", "-") + [""]
        lines.append(f"{len(pins)} pins from {along[edge]} = {micron(pins[0].position, units)} to "
                     f"{micron(pins[-1].position, units)} um, in order of {along[edge]}.")
        lines.append("")
        rows = []
        for start, run in runs(pins):
            if len(run) == 1:
                pin = run[0]
                rows.append([start, pin.name, pin.direction, pin.layer, micron(pin.position, units), ""])
            else:
                first, last = run[0], run[-1]
                pitch = (last.position - first.position) / (len(run) - 1)
                rows.append([f"{start} to {start + len(run) - 1}", f"{first.name} to [{last.bit}]", first.direction,
                             first.layer, f"{micron(first.position, units)} to {micron(last.position, units)}",
                             micron(pitch, units)])
        lines += table(["Order", "Pins", "Direction", "Layer", f"{along[edge]} (um)", "Pitch (um)"], rows)
        lines.append("")
    return lines


def document(levels):
    lines = [".. generated by scripts/pin_order.py with make pin-order; do not edit", ""]
    heading = title("Pin order", "=")
    lines += ["=" * len(heading[0])] + heading + [""]
    summary = []
    for _, (macro, _, _, edges) in levels:
        used = [edge for edge in EDGES if edges[edge]]
        sides = "all four edges" if len(used) == 4 else \
            "its " + " and ".join(used) + (" edge" if len(used) == 1 else " edges")
        summary.append(f"{macro} has {sum(len(pins) for pins in edges.values())} signal pins on {sides}")
    introduction = (
        ", and ".join(summary) + ". The tables below give them as the abstracts (LEF) of both levels place them, "
        "in each abstract's own frame.",
        "The pins of each edge are listed in the order of their position along it, from west to east on the "
        "south and north edges and from south to north on the east and west edges. Order counts from 0 on each "
        "edge, and a position is the centre of the pin's shape. Consecutive bits of one bus that stand on one "
        "layer at one pitch share a row, which gives the first and the last bit, their positions and the pitch. "
        "The supply pins are left out.",
    )
    for paragraph in introduction:
        lines += textwrap.wrap(paragraph, 95, break_on_hyphens=False) + [""]
    for label, (macro, size, units, edges) in levels:
        lines += level_section(label, macro, size, units, edges)
    lines += title("Making this document", "=") + [""]
    lines += textwrap.wrap(
        "This document is generated by scripts/pin_order.py from the abstracts of both levels with "
        "``make pin-order``, which reads build/handoff/garut_ecc.lef and build/handoff/garut_row_lane.lef unless "
        "PIN_ORDER_TOP_LEF and PIN_ORDER_LANE_LEF name others. ``make pin-order PIN_ORDER_CHECK=1`` fails when "
        "the document differs from what the abstracts give.", 95, break_on_hyphens=False)
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="abstract of the top level")
    parser.add_argument("--partition", required=True, help="abstract of the partition")
    parser.add_argument("--output", required=True, help="document to write")
    parser.add_argument("--check", help="committed document that must equal the one written")
    args = parser.parse_args()

    levels = []
    for label, path in (("Top level", args.top), ("Partition", args.partition)):
        if not os.path.exists(path):
            sys.exit(f"pin_order: {path} is missing")
        macro, size, units, pins = read_lef(path)
        if not pins:
            sys.exit(f"pin_order: {path} has no signal pins")
        levels.append((label, (macro, size, units, place_on_edges(macro, size, pins))))

    text = document(levels)
    with open(args.output, "w") as handle:
        handle.write(text)
    counts = ", ".join(f"{macro} {sum(len(pins) for pins in edges.values())} pins"
                       for _, (macro, _, _, edges) in levels)
    print(f"pin_order: {counts}, {len(text.splitlines())} lines in {args.output}")

    if args.check:
        committed = open(args.check).read() if os.path.exists(args.check) else ""
        if committed != text:
            difference = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), args.check,
                                                   args.output, lineterm="", n=0))
            print("\n".join(difference[:40]))
            print(f"pin_order: FAIL, {args.check} differs from the abstracts ({len(difference)} lines of difference)")
            return 1
        print(f"pin_order: PASS, {args.check} matches the abstracts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
