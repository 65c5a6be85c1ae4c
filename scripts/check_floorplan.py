#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.75
KEEP_OUT_UM = 1.08
ROW_HEIGHT_UM = 0.27
EDGE_TOLERANCE_UM = 0.1
CHAINS = 8
SCAN_EN_FANOUT_MAX = 64
TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ROW_BUFFER = "fakeram7_64x256"
REGISTER_FILE = "fakeregfile_64x64"
LOOP_WEST = ("partial_",)
LOOP_EAST = ("merged_",)


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.special_layers = set()


def read_def(path):
    design = Design()
    text = open(path).read()
    design.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(v) / design.units for v in box.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                           text, re.M):
        x, y, count, step = (int(v) for v in row.groups())
        design.rows.append((x / design.units, y / design.units,
                            (x + count * step) / design.units, y / design.units + ROW_HEIGHT_UM))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?",
                          item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            location = (int(x) / design.units, int(y) / design.units) if x is not None else None
            design.components[name] = (master, status, location, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not match:
            continue
        name, net = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        location = (int(place.group(1)) / design.units, int(place.group(2)) / design.units) if place else None
        design.pins[name] = (net, layer.group(1) if layer else None, location, use.group(1) if use else "SIGNAL")

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for item in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", item)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        design.nets[match.group(1)] = connections

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        design.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+|Pad)\b", special.group(1)))
    return design


def read_lef(paths):
    sizes = {}
    pin_edges = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and pin not in ("VDD", "VSS") and words[:1] == ["RECT"]:
                pin_edges.setdefault(name, []).append(float(words[1]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pin_edges


def read_make(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def bus(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes, pin_edges = read_lef(args.lef)
    config = read_make(args.config)
    outline = read_make(args.outline)
    faults = []
    die_x0, die_y0, die_x1, die_y1 = design.die
    core_values = [float(v) for v in outline["CORE_AREA"].split()]
    core_x0, core_y0, core_x1, core_y1 = core_values
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # utilization
    planned = (float(outline["OUTLINE_CELL_AREA"]) + float(outline["OUTLINE_MACRO_AREA"])) / core_area
    if abs(planned - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization: the outline gives {100 * planned:.1f}% at synthesis, not {100 * UTILIZATION:.0f}%")
    cell_area = 0.0
    macro_area = 0.0
    for master, _, _, _ in design.components.values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master in (ROW_BUFFER, REGISTER_FILE):
            macro_area += width * height
        else:
            cell_area += width * height
    placed = (cell_area + macro_area) / core_area
    if placed > PLACED_UTILIZATION_MAX:
        faults.append(f"utilization: {100 * placed:.1f}% placed, over {100 * PLACED_UTILIZATION_MAX:.0f}%")
    unplaced = [n for n, c in design.components.items() if c[1] == "UNPLACED"]
    if unplaced:
        faults.append(f"placement: {len(unplaced)} instances unplaced, such as {unplaced[0]}")

    # macros: count, orientation, position and keep-outs
    macros = defaultdict(list)
    for name, (master, status, location, orient) in design.components.items():
        if master in (ROW_BUFFER, REGISTER_FILE):
            width, height = sizes[master]
            x, y = location
            macros[master].append((x, name, orient, (x, y, x + width, y + height), status))
    for master, count in ((ROW_BUFFER, 2), (REGISTER_FILE, 4)):
        if len(macros[master]) != count:
            faults.append(f"macros: {len(macros[master])} {master}, not {count}")
    for master in macros:
        macros[master].sort()
        for _, name, _, box, status in macros[master]:
            if status != "FIXED":
                faults.append(f"macros: {name} is {status}, not fixed")
            if box[0] < core_x0 - 1e-6 or box[1] < core_y0 - 1e-6 or box[2] > core_x1 + 1e-6 or box[3] > core_y1 + 1e-6:
                faults.append(f"macros: {name} leaves the core")

    buffers = macros[ROW_BUFFER]
    if len(buffers) == 2:
        (_, west, west_orient, west_box, _), (_, east, east_orient, east_box, _) = buffers
        if (west_orient, east_orient) != ("FN", "N"):
            faults.append(f"macros: row buffers turned {west_orient} and {east_orient}, not FN and N (pins facing)")
        for name, box in ((west, west_box), (east, east_box)):
            if abs(box[3] - core_y1) > EDGE_TOLERANCE_UM:
                faults.append(f"macros: row buffer {name} is not at the outer (north) edge")
        if abs(west_box[1] - east_box[1]) > EDGE_TOLERANCE_UM:
            faults.append("macros: row buffers not side by side")

    files = macros[REGISTER_FILE]
    if len(files) == 4:
        columns = defaultdict(list)
        for x, name, orient, box, _ in files:
            columns[round(x, 1)].append((name, orient, box))
        if len(columns) != 2 or any(len(c) != 2 for c in columns.values()):
            faults.append("macros: register files are not in two columns of two")
        else:
            (_, west), (_, east) = sorted(columns.items())
            if {o for _, o, _ in west} != {"FN"} or {o for _, o, _ in east} != {"N"}:
                faults.append("macros: register file columns are not mirrored to face the lanes between them")
            if buffers and max(b[3][2] for b in buffers) > min(b[0] for _, _, b in west):
                faults.append("macros: register files are not beside the row buffers")
            for name, _, box in west + east:
                if box[3] < core_y1 - 2 * sizes[REGISTER_FILE][1] - 2.0:
                    faults.append(f"macros: register file {name} is not in the columns from the outer edge")

    all_macros = [m for group in macros.values() for m in group]
    for master, status, location, orient in design.components.values():
        if master in (ROW_BUFFER, REGISTER_FILE) or master.startswith("TAPCELL") or location is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        x, y = location
        for _, name, _, box, _ in all_macros:
            if (x < box[2] + KEEP_OUT_UM - 1e-6 and x + width > box[0] - KEEP_OUT_UM + 1e-6
                    and y < box[3] + KEEP_OUT_UM - 1e-6 and y + height > box[1] - KEEP_OUT_UM + 1e-6):
                faults.append(f"keep-out: a {master} stands within {KEEP_OUT_UM} um of {name}")
                break
    for row in design.rows:
        for _, name, _, box, _ in all_macros:
            if (row[0] < box[2] + KEEP_OUT_UM - 0.01 and row[2] > box[0] - KEEP_OUT_UM + 0.01
                    and row[1] < box[3] + KEEP_OUT_UM - 0.01 and row[3] > box[1] - KEEP_OUT_UM + 0.01):
                faults.append(f"keep-out: a row reaches within {KEEP_OUT_UM} um of {name}")
                break
    for setting in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if float(config.get(setting, 0)) < KEEP_OUT_UM:
            faults.append(f"keep-out: {setting} is below {KEEP_OUT_UM} um")

    # pins
    signal_pins = {n: p for n, p in design.pins.items() if p[3] not in ("POWER", "GROUND")}
    for name, (_, layer, location, _) in signal_pins.items():
        if location is None:
            faults.append(f"pins: {name} is not placed")
        elif abs(location[1] - die_y0) > EDGE_TOLERANCE_UM:
            faults.append(f"pins: {name} is not on the south edge")
        if layer and LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            faults.append(f"pins: {name} is on {layer}, above {TOP_LAYER}")
    placed_pins = {n: p[2][0] for n, p in signal_pins.items() if p[2]}
    if "clk" in placed_pins:
        middle = (die_x0 + die_x1) / 2
        if abs(placed_pins["clk"] - middle) > 0.2:
            faults.append(f"pins: clk at {placed_pins['clk']:.3f}, not at the middle {middle:.3f}")
        west = [x for n, x in placed_pins.items() if n.startswith(LOOP_WEST)]
        east = [x for n, x in placed_pins.items() if n.startswith(LOOP_EAST)]
        if not west or not east or max(west) > placed_pins["clk"] or min(east) < placed_pins["clk"]:
            faults.append("pins: the loop buses do not stand either side of clk")
        else:
            span = (min(west), max(east))
            strays = [n for n, x in placed_pins.items()
                      if span[0] < x < span[1] and n != "clk" and not n.startswith(LOOP_WEST + LOOP_EAST)]
            if strays:
                faults.append(f"pins: {strays[0]} stands among the loop buses")
    groups = defaultdict(list)
    for name, x in placed_pins.items():
        groups[bus(name)].append(x)
    order = sorted(groups, key=lambda b: min(groups[b]))
    for first, second in zip(order, order[1:]):
        if max(groups[first]) > min(groups[second]):
            faults.append(f"pins: bus {first} and bus {second} interleave")
    supply_layers = {p[1] for p in design.pins.values() if p[3] in ("POWER", "GROUND")}
    if supply_layers and supply_layers != {TOP_LAYER}:
        faults.append(f"pins: supply pins on {sorted(supply_layers)}, not on {TOP_LAYER} straps")

    # routing layers
    if config.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        faults.append(f"layers: MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    high = [layer for layer in design.special_layers if LAYERS.index(layer) > LAYERS.index(TOP_LAYER)]
    if high:
        faults.append(f"layers: supply wiring on {sorted(high)}")

    # scan chains
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = design.components.get(inst, ("",))[0]
            if pin not in ("QN", "Y", "Q"):
                loads[net].append((inst, pin, master))
    # spare flops stay off the chains
    excluded = config.get("SCAN_EXCLUDE", "").split()
    scan_flops = {n for n, c in design.components.items() if c[0].startswith("SDFH")
                  and not any(re.fullmatch(pattern.replace("*", ".*"), n) for pattern in excluded)}
    pin_net = {name: p[0] for name, p in design.pins.items()}
    si_by_net = defaultdict(list)
    qn_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst in scan_flops and pin == "SI":
                si_by_net[net].append(inst)
            if inst in scan_flops and pin == "QN":
                qn_net[inst] = net

    def through_buffers(net, seen):
        found = list(si_by_net.get(net, []))
        for inst, pin, master in loads.get(net, []):
            if master.startswith("BUF") and pin == "A" and inst not in seen:
                seen.add(inst)
                for other, connections in design.nets.items():
                    if (inst, "Y") in connections:
                        found += through_buffers(other, seen)
        return found

    out_nets = {}
    for name, (net, _, _, _) in design.pins.items():
        if name.startswith("scan_out"):
            out_nets[net] = name
    lengths = []
    chained = set()
    not_last = config.get("SCAN_NOT_LAST", "").split()
    for chain in range(CHAINS):
        net = pin_net.get(f"scan_in[{chain}]")
        length = 0
        last = None
        while net is not None:
            following = through_buffers(net, set())
            if len(following) != 1:
                break
            last = following[0]
            if last in chained:
                faults.append(f"scan: chain {chain} loops at {last}")
                break
            chained.add(last)
            length += 1
            net = qn_net.get(last)
            if net in out_nets or any(p[0] == net for n, p in design.pins.items() if n == f"scan_out[{chain}]"):
                break
        lengths.append(length)
        ends = [n for n, p in design.pins.items() if n == f"scan_out[{chain}]"]
        if not last or not ends:
            faults.append(f"scan: chain {chain} does not run from scan_in to scan_out")
        elif any(re.fullmatch(pattern.replace("*", ".*"), last) for pattern in not_last):
            faults.append(f"scan: chain {chain} ends on {last}, a synchronizer's first stage")
    if config.get("SCAN_CHAINS") != str(CHAINS):
        faults.append(f"scan: SCAN_CHAINS is {config.get('SCAN_CHAINS')}, not {CHAINS}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"scan: chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    if scan_flops - chained:
        faults.append(f"scan: {len(scan_flops - chained)} scan flops on no chain")
    plain = [n for n, c in design.components.items() if re.match(r"DFF", c[0])]
    if plain:
        faults.append(f"scan: {len(plain)} flops without scan, such as {plain[0]}")
    scan_en_net = pin_net.get("scan_en")
    if scan_en_net:
        fanout = len(loads.get(scan_en_net, []))
        if fanout > SCAN_EN_FANOUT_MAX:
            faults.append(f"scan: scan_en drives {fanout} pins unbuffered")

    print(f"check_floorplan: outline {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, "
          f"{100 * planned:.1f}% at synthesis, {100 * placed:.1f}% placed")
    print(f"check_floorplan: {len(all_macros)} macros, {len(signal_pins)} signal pins, "
          f"{CHAINS} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops")
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
