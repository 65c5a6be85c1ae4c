#!/usr/bin/env python3

import argparse
import os
import re
import statistics
import sys

from bus_plan import LANES, PHYSICAL, read_def, read_lef
import sim_netlist

SLVT_SHARE_MAX = 32.0
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 12.0
# sign-off's bar for registers on port paths on ASAP7, 5% of the period or 30 ps from the mean,
# whichever is more, taken here on late arrivals across both levels
PORT_SKEW_SHARE = 0.05
PORT_SKEW_FLOOR_PS = 30.0
CLOCK_PERIOD_PS = 1000.0
# the top's tree is balanced against the partitions' own port registers
INSERTION_MAX_PS = 30.0
TARGETS = ("slvt", "utilization", "channels", "clock", "layers", "scan-entry")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LEVELS = {
    "garut_row_lane": {"signal_top": "M6", "supply_layers": None},
    "garut_ecc": {"signal_top": "M7", "supply_layers": {"M8", "M9"}},
}


class Report:
    def __init__(self):
        self.lines = []

    def add(self, target, level, limit, measured, passed):
        self.lines.append((target, level, limit, measured, "PASS" if passed else "FAIL"))

    def missing(self, target, level, limit, what):
        self.add(target, level, limit, what, False)


def cells(design):
    # standard cells of the level's own netlist: no partitions, memories or physical cells
    counted = []
    for component in design.components.values():
        if component.master == "garut_row_lane" or component.master.startswith("fake"):
            continue
        if PHYSICAL.match(component.master):
            continue
        counted.append(component.master)
    return counted


def check_slvt(report, level, design):
    limit = f"at most {SLVT_SHARE_MAX:.0f}% of cells"
    if design is None:
        report.missing("SLVT share", level, limit, "no DEF given")
        return
    masters = cells(design)
    if not masters:
        report.missing("SLVT share", level, limit, "no standard cells in the DEF")
        return
    slvt = sum(1 for master in masters if master.endswith("_SL"))
    share = 100.0 * slvt / len(masters)
    report.add("SLVT share", level, limit, f"{share:.1f}% ({slvt} of {len(masters)})", share <= SLVT_SHARE_MAX)


def read_make(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_utilization(report, design, outline_path):
    limit = f"{UTILIZATION:.0f}% +- {UTILIZATION_TOLERANCE:.0f} at RTL freeze"
    if design is None or outline_path is None:
        report.missing("utilization", "garut_row_lane", limit, "no DEF or outline given")
        return
    if not os.path.exists(outline_path):
        report.missing("utilization", "garut_row_lane", limit, f"{outline_path} is missing")
        return
    outline = read_make(outline_path)
    if "OUTLINE_CELL_AREA" not in outline or "OUTLINE_MACRO_AREA" not in outline:
        report.missing("utilization", "garut_row_lane", limit, "the outline gives no synthesized areas")
        return
    if not design.rows:
        report.missing("utilization", "garut_row_lane", limit, "the DEF has no rows")
        return
    units = design.units
    x0 = min(row[0] for row in design.rows) / units
    y0 = min(row[1] for row in design.rows) / units
    x1 = max(row[2] for row in design.rows) / units
    # the last row's height is the site's, which the DEF does not give: take the row pitch
    ys = sorted({row[1] for row in design.rows})
    pitch = min(b - a for a, b in zip(ys, ys[1:])) / units if len(ys) > 1 else 0.27
    y1 = max(ys) / units + pitch
    core = (x1 - x0) * (y1 - y0)
    used = float(outline["OUTLINE_CELL_AREA"]) + float(outline["OUTLINE_MACRO_AREA"])
    share = 100.0 * used / core
    report.add("utilization", "garut_row_lane", limit,
               f"{share:.1f}% ({used:.0f} of {core:.0f} um2 of core)",
               abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE)


def lane_boxes(design, macros):
    macro = macros.get("garut_row_lane")
    if macro is None:
        return None
    boxes = {}
    for lane in LANES:
        component = design.components.get(lane)
        if component is None or component.location is None:
            return None
        x, y = component.location
        boxes[lane] = (x / design.units, y / design.units, x / design.units + macro.size[0],
                       y / design.units + macro.size[1])
    return boxes


def check_channels(report, design, macros):
    limit = f"at most {CHANNEL_MAX_UM:.0f} um"
    for pair, (west, east) in (("north pair", ("u_lane0", "u_lane1")), ("south pair", ("u_lane2", "u_lane3"))):
        target = f"channel, {pair}"
        if design is None:
            report.missing(target, "garut_ecc", limit, "no DEF given")
            continue
        boxes = lane_boxes(design, macros)
        if boxes is None:
            report.missing(target, "garut_ecc", limit, "partitions not placed or no partition LEF")
            continue
        width = boxes[east][0] - boxes[west][2]
        overlap = min(boxes[east][3], boxes[west][3]) - max(boxes[east][1], boxes[west][1])
        if overlap <= 0:
            report.add(target, "garut_ecc", limit, f"{west} and {east} do not face each other", False)
            continue
        report.add(target, "garut_ecc", limit, f"{width:.3f} um", 0 <= width <= CHANNEL_MAX_UM)


def read_clock(path):
    header = ""
    rows = []
    for line in open(path):
        if line.startswith("#"):
            header = line[1:].strip()
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "register" or len(fields) < 6:
            continue
        rows.append({"register": fields[0], "level": fields[1], "clock": fields[3],
                     "late": None if fields[4] == "none" else float(fields[4])})
    return header, rows


def check_clock(report, path, clock_period):
    skew_limit = (f"{PORT_SKEW_SHARE * 100:.0f}% of the period or {PORT_SKEW_FLOOR_PS:.0f} ps "
                  "from the mean, whichever is more")
    insertion_limit = f"means within {INSERTION_MAX_PS:.0f} ps"
    targets = (("port-register skew, both levels", skew_limit), ("insertion delay, top against partitions",
                                                                  insertion_limit))
    if path is None or not os.path.exists(path):
        for target, limit in targets:
            report.missing(target, "garut_ecc", limit, "no clock arrival report given" if path is None
                           else f"{path} is missing")
        return
    header, rows = read_clock(path)
    reason = None
    if "clocks propagated" not in header:
        reason = "clocks ideal: no tree in the database"
    elif "view flat" not in header:
        reason = "partitions as timing views: their registers are not seen"
    elif not rows or any(row["late"] is None for row in rows):
        reason = "arrivals missing"
    if reason:
        for target, limit in targets:
            report.missing(target, "garut_ecc", limit, reason)
        return

    # reg_clk rises on every other edge of clk
    periods = {"clk": clock_period, "reg_clk": 2 * clock_period}
    worst = None
    worst_text = ""
    passed = True
    for clock in sorted({row["clock"] for row in rows}):
        if clock not in periods:
            report.missing(targets[0][0], "garut_ecc", skew_limit, f"no period known for clock {clock}")
            return
        bar = max(PORT_SKEW_SHARE * periods[clock], PORT_SKEW_FLOOR_PS)
        arrivals = [row["late"] for row in rows if row["clock"] == clock]
        mean = statistics.mean(arrivals)
        for row in rows:
            if row["clock"] != clock:
                continue
            share = abs(row["late"] - mean) / bar
            passed = passed and share <= 1.0
            if worst is None or share >= worst:
                worst = share
                worst_text = (f"{abs(row['late'] - mean):.1f} ps against {bar:g} at {row['register']} "
                              f"({clock}, mean {mean:.1f} ps)")
    report.add(targets[0][0], "garut_ecc", skew_limit, worst_text, passed)

    top = [row["late"] for row in rows if row["clock"] == "clk" and row["level"] == "top"]
    lanes = [row["late"] for row in rows if row["clock"] == "clk" and row["level"] == "partition"]
    if not top or not lanes:
        report.missing(targets[1][0], "garut_ecc", insertion_limit, "no port registers of clk at one of the levels")
        return
    difference = statistics.mean(top) - statistics.mean(lanes)
    report.add(targets[1][0], "garut_ecc", insertion_limit,
               f"top {statistics.mean(top):.1f} ps, partitions {statistics.mean(lanes):.1f} ps, "
               f"{difference:+.1f} ps", abs(difference) <= INSERTION_MAX_PS)


def check_layers(report, level, design):
    settings = LEVELS[level]
    signal_top = settings["signal_top"]
    limit = f"signals M1 to {signal_top}" + (", M8 and M9 supply only" if settings["supply_layers"] else "")
    if design is None:
        report.missing("layers", level, limit, "no DEF given")
        return
    wired = {segment[0] for segments in design.wires.values() for segment in segments}
    if not wired:
        report.missing("layers", level, limit, "no routed signal wires in the DEF")
        return
    faults = []
    for layer in sorted(wired, key=LAYERS.index):
        if LAYERS.index(layer) > LAYERS.index(signal_top):
            nets = [net for net, segments in design.wires.items() if any(s[0] == layer for s in segments)]
            faults.append(f"{len(nets)} signal nets on {layer}, such as {nets[0]}")
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and \
                LAYERS.index(pin["layer"]) > LAYERS.index(signal_top):
            faults.append(f"port {name} on {pin['layer']}")
            break
    supply = {segment[0] for segment in design.special_wires}
    if settings["supply_layers"] is None:
        high = [layer for layer in supply if LAYERS.index(layer) > LAYERS.index(signal_top)]
        if high:
            faults.append(f"supply wiring on {', '.join(sorted(high))}")
    else:
        for layer in sorted(settings["supply_layers"]):
            if layer not in supply:
                faults.append(f"no supply mesh on {layer}")
    top = max(wired, key=LAYERS.index)
    measured = f"signals up to {top}" + (f", supply on {', '.join(sorted(supply, key=LAYERS.index))}" if supply else "")
    report.add("layers", level, limit, "; ".join(faults) if faults else measured, not faults)


def check_scan_entry(report, path, entry, flops, design, def_path):
    # every chain of the top from scan_in[k] through its head of own flops to the entry pin
    level = "garut_ecc"
    instance, _, pin = (entry or "").partition("/")
    limit = f"{flops} top flop{'s' if flops != 1 else ''} from scan_in[k] to {entry}[k]"
    if path is None or not instance or not pin or flops is None:
        report.missing("scan entry", level, limit, "no netlist, entry pin or head length given")
        return
    if not os.path.exists(path):
        report.missing("scan entry", level, limit, f"{path} is missing")
        return
    try:
        module = sim_netlist.parse([path]).get(level)
    except (SyntaxError, IndexError, ValueError) as error:
        report.missing("scan entry", level, limit, f"{path} not understood: {error}")
        return
    if module is None or "scan_in" not in module.width:
        report.missing("scan entry", level, limit, f"{path} has no module {level} with a scan_in bus")
        return

    nets = sim_netlist.Nets()
    for left, right in module.assigns:
        nets.join(left, right)
    loads = {}
    for cell, name, pins in module.instances:
        for pin_name, bits in pins.items():
            for position, bit in enumerate(bits):
                loads.setdefault(nets.find(bit), []).append((cell, name, pin_name, len(bits) - 1 - position, pins))

    def element(net):
        # the one chain element behind a net, through buffers and inverters
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, name, pin_name, bit, pins in loads.get(current, []):
                if sim_netlist.SCAN_FLOP.match(cell) and pin_name == "SI":
                    found.append(("flop", name, pins))
                elif (sim_netlist.BUFFER.match(cell) or sim_netlist.INVERTER.match(cell)) and pin_name == "A":
                    pending.extend(nets.find(output) for output in pins.get("Y", []))
                elif not sim_netlist.SCAN_FLOP.match(cell) and pin_name.startswith("scan_in"):
                    found.append(("block", f"{name}/{pin_name}[{bit}]", pins))
        return found

    high, low = module.width["scan_in"]
    faults = []
    heads = []
    for chain in range(min(high, low), max(high, low) + 1):
        net = nets.find(f"scan_in[{chain}]")
        head = []
        while True:
            found = element(net)
            if len(found) != 1:
                faults.append(f"scan_in[{chain}] reaches {len(found)} chain elements after {len(head)} flops")
                break
            kind, name, pins = found[0]
            if kind == "block":
                if name != f"{entry}[{chain}]":
                    faults.append(f"scan_in[{chain}] enters {name}")
                elif len(head) != flops:
                    faults.append(f"scan_in[{chain}] passes {len(head)} flops before {name}")
                break
            head.append(name)
            if len(head) > flops or not pins.get("QN"):
                faults.append(f"scan_in[{chain}] passes more than {flops} flops before a block")
                break
            net = nets.find(pins["QN"][0])
        heads.append(head)
    if faults:
        report.add("scan entry", level, limit, "; ".join(faults[:3]), False)
        return

    measured = f"{len(heads)} chains, {flops} flop{'s' if flops != 1 else ''} each"
    if def_path is not None and design is None:
        report.add("scan entry", level, limit, f"{measured}, but the DEF {def_path} could not be read", False)
        return
    if design is not None:
        distances = []
        for chain, head in enumerate(heads):
            pin_place = design.pins.get(f"scan_in[{chain}]", {}).get("location")
            component = design.components.get(head[0])
            if pin_place is None or component is None or component.location is None:
                report.add("scan entry", level, limit, f"{head[0]} or scan_in[{chain}] not placed in the DEF", False)
                return
            distances.append((abs(component.location[0] - pin_place[0]) +
                              abs(component.location[1] - pin_place[1])) / design.units)
        measured += f", first flop {min(distances):.1f} to {max(distances):.1f} um from its pin"
    report.add("scan entry", level, limit, measured, True)


def load(path, what):
    if path is None:
        return None
    if not os.path.exists(path):
        print(f"check_targets: {what} {path} is missing")
        return None
    return read_def(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", help="technology, cells, memories and the partition's LEF")
    parser.add_argument("--lane-def", help="placed or routed partition")
    parser.add_argument("--lane-outline", help="the partition's outline settings, with its synthesized areas")
    parser.add_argument("--top-def", help="placed or routed top")
    parser.add_argument("--clock", help="clock arrivals at the registers on port paths, from a flat session")
    parser.add_argument("--clock-period", type=float, default=CLOCK_PERIOD_PS, help="period of clk in ps")
    parser.add_argument("--top-netlist", help="the top's netlist with its chains stitched")
    parser.add_argument("--scan-entry", help="INSTANCE/PIN that the head of the top's chains drives")
    parser.add_argument("--scan-entry-flops", type=int, help="the top's flops at the head of each chain")
    parser.add_argument("--only", choices=TARGETS, nargs="+", help="these targets alone")
    args = parser.parse_args()

    chosen = args.only or [target for target in TARGETS if target != "scan-entry" or args.scan_entry]
    if "channels" in chosen:
        if not args.lef:
            print("check_targets: no LEF given")
            return 1
        missing = [path for path in args.lef if not os.path.exists(path)]
        if missing:
            print(f"check_targets: LEF {missing[0]} is missing")
            return 1
    macros = read_lef(args.lef) if args.lef else {}
    needs_lane = {"slvt", "utilization", "layers"} & set(chosen)
    lane = load(args.lane_def, "partition DEF") if needs_lane else None
    top = load(args.top_def, "top DEF")

    report = Report()
    if "slvt" in chosen:
        check_slvt(report, "garut_row_lane", lane)
        check_slvt(report, "garut_ecc", top)
    if "utilization" in chosen:
        check_utilization(report, lane, args.lane_outline)
    if "channels" in chosen:
        check_channels(report, top, macros)
    if "clock" in chosen:
        check_clock(report, args.clock, args.clock_period)
    if "layers" in chosen:
        check_layers(report, "garut_row_lane", lane)
        check_layers(report, "garut_ecc", top)
    if "scan-entry" in chosen:
        check_scan_entry(report, args.top_netlist, args.scan_entry, args.scan_entry_flops, top, args.top_def)

    widths = [max(len(str(line[column])) for line in report.lines) for column in range(4)]
    for line in report.lines:
        print("  ".join(str(value).ljust(width) for value, width in zip(line[:4], widths)) + "  " + line[4])
    failed = sum(1 for line in report.lines if line[4] == "FAIL")
    print(f"check_targets: {len(report.lines) - failed} of {len(report.lines)} targets pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
