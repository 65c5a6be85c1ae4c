#!/usr/bin/env python3

import argparse
import difflib
import collections
import datetime
import os
import re
import statistics
import subprocess
import sys
import textwrap

PARTITION = "garut_row_lane"
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
REPEATER = re.compile(r"^(BUF|INV|HB\d)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
LOGIC_DEPTH = 8

# buses by the prefix of the partition pin they reach, in the order of the tables
BUSES = (
    ("row_in", ("row_in_",)),
    ("row_read", ("row_read_",)),
    ("row_out", ("row_out_",)),
    ("report", ("report_",)),
    ("partial", ("partial_",)),
    ("merged", ("merged_",)),
    ("sched", ("sched_",)),
    ("status", ("status_",)),
    ("cfg", ("cfg_",)),
    ("scan", ("scan_",)),
    ("reset", ("rst_n",)),
)
PASS_PORTS = ("pass_in", "pass_out")

# routing layers counted at each kind of cut, and the share of free tracks that the plan
# counts as usable
SPINE_LAYERS = ("M4", "M6")
CHANNEL_LAYERS = ("M5", "M7")
USABLE_SHARE = 0.70

ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.pins = {}
        self.obstructions = collections.defaultdict(list)


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        in_obstruction = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and len(words) > 1:
                macro = macros.setdefault(words[1], Macro(words[1]))
                pin = None
                in_obstruction = False
            elif macro is None:
                continue
            elif keyword == "SIZE" and len(words) >= 4:
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) > 1:
                pin = macro.pins.setdefault(words[1].replace("\\", ""), {"direction": "INPUT", "use": "SIGNAL",
                                                                         "rects": []})
                in_obstruction = False
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
                pin = None
            elif keyword == "LAYER" and len(words) > 1:
                layer = words[1]
            elif keyword == "RECT" and layer is not None:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) == 4:
                    if in_obstruction:
                        macro.obstructions[layer].append(tuple(numbers))
                    elif pin is not None:
                        pin["rects"].append((layer, tuple(numbers)))
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1].replace("\\", "") in macro.pins:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
                    pin = None
                    in_obstruction = False
    return macros


class Component:
    def __init__(self, name, master, status, location, orient):
        self.name = name
        self.master = master
        self.status = status
        self.location = location
        self.orient = orient


class Design:
    def __init__(self):
        self.name = None
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.tracks = collections.defaultdict(list)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = collections.defaultdict(list)
        self.special_wires = []
        self.blockages = []


def clean(name):
    return name.replace("\\", "")


def statements(lines):
    buffer = []
    for line in lines:
        text = line.strip()
        if not text:
            continue
        # END lines of a section carry no semicolon
        if text.startswith("END ") or text == "END":
            if buffer:
                yield " ".join(buffer)
                buffer = []
            yield text
            continue
        buffer.append(text)
        if text.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        yield " ".join(buffer)


def wire_segments(tokens, start):
    # points of ROUTED and NEW parts: returns (layer, x0, y0, x1, y1, width) for each piece
    segments = []
    index = start
    layer = None
    width = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            index += 2
            width = 0
            previous = None
            if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) >= 2:
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None:
                    segments.append((layer, previous[0], previous[1], x, y, width))
                previous = (x, y)
            index = close + 1
            continue
        if token == "RECT" and layer is not None:
            close = tokens.index(")", index + 1)
            index = close + 1
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "PROPERTY"):
            layer = None
        index += 1
    return segments


def read_def(path, wires=True):
    design = Design()
    section = None
    with open(path) as handle:
        for statement in statements(handle):
            tokens = statement.split()
            keyword = tokens[0]
            if section is None:
                if keyword == "DESIGN":
                    design.name = tokens[1]
                elif keyword == "UNITS":
                    design.units = float(tokens[3])
                elif keyword == "DIEAREA":
                    numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
                    design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif keyword == "ROW":
                    x, y = int(tokens[3]), int(tokens[4])
                    count = int(tokens[7])
                    step = int(tokens[11]) if len(tokens) > 11 else 0
                    design.rows.append((x, y, x + count * step))
                elif keyword == "TRACKS":
                    axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
                    for layer in tokens[tokens.index("LAYER") + 1:]:
                        if layer == ";":
                            break
                        design.tracks[layer].append((axis, start, count, step))
                elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = keyword
                continue
            if keyword == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                continue
            if keyword != "-":
                continue
            if section == "COMPONENTS":
                name, master = clean(tokens[1]), tokens[2]
                status, location, orient = "UNPLACED", None, None
                for index, token in enumerate(tokens):
                    if token in ("PLACED", "FIXED", "COVER"):
                        status = token
                        location = (int(tokens[index + 2]), int(tokens[index + 3]))
                        orient = tokens[index + 5]
                        break
                design.components[name] = Component(name, master, status, location, orient)
            elif section == "PINS":
                name, net = clean(tokens[1]), clean(tokens[4])
                pin = {"net": net, "direction": None, "use": "SIGNAL", "layer": None, "location": None}
                for index, token in enumerate(tokens):
                    if token == "DIRECTION":
                        pin["direction"] = tokens[index + 1]
                    elif token == "USE":
                        pin["use"] = tokens[index + 1]
                    elif token == "LAYER" and pin["layer"] is None:
                        pin["layer"] = tokens[index + 1]
                    elif token in ("PLACED", "FIXED") and pin["location"] is None:
                        pin["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                design.pins[name] = pin
            elif section == "NETS":
                name = clean(tokens[1])
                connections = []
                index = 2
                while index < len(tokens) and tokens[index] == "(":
                    connections.append((clean(tokens[index + 1]), clean(tokens[index + 2])))
                    index += 4
                use = "SIGNAL"
                if "USE" in tokens:
                    use = tokens[tokens.index("USE") + 1]
                design.nets[name] = (connections, use)
                if wires and ("ROUTED" in tokens or "FIXED" in tokens):
                    design.wires[name] = [s for s in wire_segments(tokens, index) if s[1:3] != s[3:5]]
            elif section == "SPECIALNETS":
                for segment in wire_segments(tokens, 2):
                    if segment[1:3] != segment[3:5] and segment[5] > 0:
                        design.special_wires.append(segment)
            elif section == "BLOCKAGES":
                if tokens[1] == "LAYER":
                    numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
                    for start in range(0, len(numbers) - 3, 4):
                        design.blockages.append((tokens[2], *numbers[start:start + 4]))
    return design


def transform(component, macro, x, y, units):
    # a point of a macro, in microns from its origin, to the design's database units
    width, height = macro.size
    orient = ORIENTATIONS.get(component.orient, component.orient)
    if orient == "R0":
        px, py = x, y
    elif orient == "MX":
        px, py = x, height - y
    elif orient == "MY":
        px, py = width - x, y
    elif orient == "R180":
        px, py = width - x, height - y
    else:
        sys.exit(f"{component.name}: orientation {component.orient} is not handled")
    return component.location[0] + round(px * units), component.location[1] + round(py * units)


def transform_rect(component, macro, rect, units):
    x0, y0 = transform(component, macro, rect[0], rect[1], units)
    x1, y1 = transform(component, macro, rect[2], rect[3], units)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, (connections, use) in design.nets.items():
            if use in ("POWER", "GROUND"):
                continue
            for inst, pin in connections:
                if inst == "PIN":
                    port = design.pins.get(pin)
                    output = port is not None and port["direction"] == "INPUT"
                else:
                    self.pin_net[inst][pin] = net
                    output = self.direction(inst, pin) == "OUTPUT"
                if output:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        component = self.design.components.get(inst)
        return component.master if component else None

    def direction(self, inst, pin):
        macro = self.macros.get(self.master(inst))
        if macro is None or pin not in macro.pins:
            return "INPUT"
        return macro.pins[pin]["direction"]

    def kind(self, inst):
        if inst == "PIN":
            return "port"
        master = self.master(inst) or ""
        if master == PARTITION:
            return "partition"
        if REPEATER.match(master):
            return "repeater"
        if REGISTER.match(master):
            return "register"
        macro = self.macros.get(master)
        if macro is not None and master.startswith("fake"):
            return "memory"
        return "logic"

    def outputs(self, inst):
        return [net for pin, net in self.pin_net[inst].items() if self.direction(inst, pin) == "OUTPUT"]

    def inputs(self, inst):
        return [net for pin, net in self.pin_net[inst].items() if self.direction(inst, pin) != "OUTPUT"]

    def location(self, inst, pin):
        units = self.design.units
        if inst == "PIN":
            return self.design.pins[pin]["location"]
        component = self.design.components[inst]
        macro = self.macros.get(component.master)
        if macro is not None and pin in macro.pins and macro.pins[pin]["rects"]:
            _, rect = macro.pins[pin]["rects"][0]
            return transform(component, macro, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, units)
        width, height = macro.size if macro else (0.0, 0.0)
        return (component.location[0] + round(width * units / 2), component.location[1] + round(height * units / 2))


class Bit:
    def __init__(self, source):
        self.source = source
        self.nets = []
        self.repeaters = []
        self.endpoints = []


def tree(netlist, source):
    # the nets and repeaters from one driver to the pins that are not repeaters
    bit = Bit(source)
    net = netlist.pin_net[source[0]].get(source[1]) if source[0] != "PIN" else netlist.design.pins[source[1]]["net"]
    queue = [net] if net else []
    while queue:
        net = queue.pop()
        bit.nets.append(net)
        for inst, pin in netlist.loads[net]:
            if netlist.kind(inst) == "repeater":
                bit.repeaters.append(inst)
                queue.extend(netlist.outputs(inst))
            else:
                bit.endpoints.append((inst, pin))
    return bit


def origin(netlist, net):
    # back through repeaters to the driver that is not one
    seen = set()
    while net in netlist.driver and net not in seen:
        seen.add(net)
        inst, pin = netlist.driver[net]
        if netlist.kind(inst) != "repeater":
            return inst, pin
        inputs = netlist.inputs(inst)
        if not inputs:
            return inst, pin
        net = inputs[0]
    return None


def registers_behind(netlist, start_insts, forward):
    # registers reached through logic alone, a few levels deep
    found = set()
    frontier = list(start_insts)
    seen = set(frontier)
    for _ in range(LOGIC_DEPTH):
        following = []
        for inst in frontier:
            kind = netlist.kind(inst)
            if kind in ("register", "memory", "partition", "port"):
                found.add(inst)
                continue
            nets = netlist.outputs(inst) if forward else netlist.inputs(inst)
            for net in nets:
                if forward:
                    others = [load[0] for load in netlist.loads[net]]
                else:
                    others = [netlist.driver[net][0]] if net in netlist.driver else []
                for other in others:
                    if other not in seen:
                        seen.add(other)
                        following.append(other)
        frontier = following
        if not frontier:
            break
    return found


def unit(inst):
    if inst == "PIN":
        return "port"
    if inst in LANES:
        return inst
    match = re.match(r"(u_[a-z_0-9]+)[./]", inst)
    return match.group(1) if match else "top"


def bus_of(pin):
    for name, prefixes in BUSES:
        if pin.startswith(prefixes):
            return name
    return None


def collect_bits(netlist):
    design = netlist.design
    sources = set()
    for lane in LANES:
        if lane not in design.components:
            sys.exit(f"bus_plan: the design has no partition {lane}")
        for pin, net in netlist.pin_net[lane].items():
            if bus_of(pin) is None:
                continue
            if netlist.direction(lane, pin) == "OUTPUT":
                sources.add((lane, pin))
            else:
                source = origin(netlist, net)
                if source is not None:
                    sources.add(source)
    for port, info in design.pins.items():
        if port.startswith(PASS_PORTS[0]) and info["use"] == "SIGNAL":
            sources.add(("PIN", port))

    # a bit that reaches pins of several buses counts with the first in the table's order
    order = {name: index for index, (name, _) in enumerate(BUSES)}
    bits = []
    for source in sorted(sources):
        bit = tree(netlist, source)
        names = [bus_of(pin) for inst, pin in [source] + bit.endpoints if inst in LANES and bus_of(pin)]
        if source[0] == "PIN" and source[1].startswith(PASS_PORTS[0]):
            bit.bus = "pass"
        elif names:
            bit.bus = min(names, key=order.get)
        else:
            continue
        bits.append(bit)

    # the pass-through runs on from register to register, data pins only, until it leaves at a port
    for bit in [b for b in bits if b.bus == "pass"]:
        bit.stations = []
        current = bit
        for _ in range(4):
            registers = [inst for inst, pin in current.endpoints if netlist.kind(inst) == "register" and pin == "D"]
            if not registers:
                break
            bit.stations.append(registers[0])
            outputs = netlist.outputs(registers[0])
            if not outputs:
                break
            current = tree(netlist, netlist.driver[outputs[0]])
            bit.nets += current.nets
            bit.repeaters += current.repeaters
            bit.endpoints = current.endpoints
    return bits


def group_bits(netlist, bits):
    # a partition's outputs group by partition, the top's outputs to the partitions by the
    # partitions they reach; a bit that reaches some of a larger group's partitions joins it
    order = {name: index for index, (name, _) in enumerate(BUSES)}
    order["pass"] = len(order)
    groups = {}
    for bit in bits:
        if bit.bus == "pass":
            bit.stations_found = set(bit.stations)
            key = ("pass", "in", ("pass_in",))
        elif bit.source[0] in LANES:
            loads = [inst for inst, _ in bit.endpoints]
            bit.stations_found = registers_behind(netlist, loads, True)
            key = (bit.bus, "out", (bit.source[0],))
        else:
            bit.stations_found = registers_behind(netlist, [bit.source[0]], False)
            reached = {inst for inst, pin in bit.endpoints if inst in LANES and bus_of(pin) == bit.bus}
            key = (bit.bus, "in", tuple(sorted(reached)))
        groups.setdefault(key, []).append(bit)
    for key in sorted(groups, key=lambda k: len(k[2])):
        bus, side, lanes = key
        if bus in ("scan", "pass") or side == "out" or key not in groups:
            continue
        larger = [k for k in groups if k[:2] == key[:2] and k != key and set(lanes) < set(k[2])]
        if len(larger) == 1 and len(groups[key]) < len(groups[larger[0]]):
            groups[larger[0]] += groups.pop(key)

    labelled = []
    for (bus, side, lanes), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][2])):
        if bus == "pass":
            label = "pass_in to pass_out"
        elif side == "out":
            sinks = set()
            for bit in members:
                sinks |= {unit(inst) for inst in bit.stations_found}
                sinks |= {inst for inst, _ in bit.endpoints if inst in LANES}
                sinks |= {"port" for inst, _ in bit.endpoints if inst == "PIN"}
            sinks.discard(lanes[0])
            label = f"{lanes[0]} to {', '.join(sorted(sinks)) or 'nothing'}"
        else:
            sources = set()
            for bit in members:
                sources |= {unit(inst) for inst in bit.stations_found if inst not in LANES}
                if not bit.stations_found:
                    sources.add(unit(bit.source[0]))
            reach = ", ".join(lanes) if len(lanes) < len(LANES) else "all partitions"
            label = f"{', '.join(sorted(sources))} to {reach}"
        labelled.append(((bus, label), members))
    return labelled


def crossings_estimated(netlist, bits_by_net, cuts):
    # a net crosses a cut where its pins lie on both sides of it
    counts = collections.defaultdict(lambda: collections.Counter())
    for net, (connections, use) in netlist.design.nets.items():
        if use in ("POWER", "GROUND") or len(connections) < 2:
            continue
        points = []
        for inst, pin in connections:
            if inst == "PIN" and netlist.design.pins.get(pin, {}).get("location") is None:
                continue
            if inst != "PIN" and netlist.design.components.get(inst) is None:
                continue
            points.append(netlist.location(inst, pin))
        if len(points) < 2:
            continue
        owner = bits_by_net.get(net, "other")
        for cut in cuts:
            axis = 0 if cut["axis"] == "x" else 1
            low = min(p[axis] for p in points)
            high = max(p[axis] for p in points)
            if low < cut["at"] < high:
                counts[cut["name"]][(owner, None)] += 1
    return counts


def crossings_routed(design, bits_by_net, cuts):
    counts = collections.defaultdict(lambda: collections.Counter())
    layers = collections.defaultdict(lambda: collections.Counter())
    for net, segments in design.wires.items():
        owner = bits_by_net.get(net, "other")
        for layer, x0, y0, x1, y1, _ in segments:
            layers[owner][layer] += abs(x1 - x0) + abs(y1 - y0)
            for cut in cuts:
                if cut["axis"] == "x":
                    if y0 == y1 and min(x0, x1) < cut["at"] < max(x0, x1) and cut["low"] <= y0 <= cut["high"]:
                        counts[cut["name"]][(owner, layer)] += 1
                else:
                    if x0 == x1 and min(y0, y1) < cut["at"] < max(y0, y1) and cut["low"] <= x0 <= cut["high"]:
                        counts[cut["name"]][(owner, None)] += 1
    return counts, layers


def read_guides(path):
    guides = collections.defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if not words or words[0] == "(":
            continue
        if words[0] == ")":
            net = None
        elif net is None:
            net = clean(words[0])
        elif len(words) >= 5:
            guides[net].append((words[4], int(words[0]), int(words[1]), int(words[2]), int(words[3])))
    return guides


def crossings_guided(guides, bits_by_net, cuts):
    # a net crosses a cut once, on the layer of its longest guide box across it; boxes of
    # several layers overlap where the route changes layer
    counts = collections.defaultdict(lambda: collections.Counter())
    layers = collections.defaultdict(lambda: collections.Counter())
    for net, boxes in guides.items():
        owner = bits_by_net.get(net, "other")
        for cut in cuts:
            longest = None
            for layer, x0, y0, x1, y1 in boxes:
                if cut["axis"] == "x" and x0 < cut["at"] < x1 and cut["low"] <= (y0 + y1) / 2 <= cut["high"]:
                    span = x1 - x0
                elif cut["axis"] == "y" and y0 < cut["at"] < y1 and cut["low"] <= (x0 + x1) / 2 <= cut["high"]:
                    span = y1 - y0
                else:
                    continue
                if longest is None or span > longest[0]:
                    longest = (span, layer)
            if longest is not None:
                counts[cut["name"]][(owner, longest[1])] += 1
        for layer, x0, y0, x1, y1 in boxes:
            layers[owner][layer] += max(x1 - x0, y1 - y0)
    return counts, layers


def crossing(counts, cut, owner):
    return sum(value for (who, _), value in counts[cut["name"]].items() if who == owner)


def free_tracks(design, macros, cut, layer):
    # tracks of the layer that cross the cut clear of straps, memories and partitions
    positions = []
    wanted = "Y" if cut["axis"] == "x" else "X"
    pitch = None
    for axis, start, count, step in design.tracks.get(layer, []):
        if axis != wanted:
            continue
        pitch = step if pitch is None else min(pitch, step)
        first = max(0, -(-(cut["low"] - start) // step))
        last = min(count - 1, (cut["high"] - start) // step)
        positions.extend(start + index * step for index in range(first, last + 1))
    positions = sorted(set(positions))
    if not positions:
        return 0, 0
    gaps = [b - a for a, b in zip(positions, positions[1:]) if b > a]
    margin = (min(gaps) if gaps else pitch) / 2

    blockers = []
    for wire_layer, x0, y0, x1, y1, width in design.special_wires:
        if wire_layer == layer:
            half = width / 2
            blockers.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    for blockage_layer, x0, y0, x1, y1 in design.blockages:
        if blockage_layer == layer:
            blockers.append((x0, y0, x1, y1))
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None or component.location is None:
            continue
        for rect in macro.obstructions.get(layer, []):
            blockers.append(transform_rect(component, macro, rect, design.units))
        for pin in macro.pins.values():
            for pin_layer, rect in pin["rects"]:
                if pin_layer == layer:
                    blockers.append(transform_rect(component, macro, rect, design.units))

    spans = []
    for x0, y0, x1, y1 in blockers:
        if cut["axis"] == "x" and x0 <= cut["at"] <= x1:
            spans.append((y0 - margin, y1 + margin))
        elif cut["axis"] == "y" and y0 <= cut["at"] <= y1:
            spans.append((x0 - margin, x1 + margin))
    spans.sort()
    free = 0
    index = 0
    for position in positions:
        blocked = False
        for low, high in spans:
            if low > position:
                break
            if position < high:
                blocked = True
                break
        if not blocked:
            free += 1
    return len(positions), free


def geometry(design, macros):
    lanes = {}
    for lane in LANES:
        component = design.components[lane]
        macro = macros.get(component.master)
        if macro is None:
            sys.exit(f"bus_plan: no LEF for {component.master}")
        width = round(macro.size[0] * design.units)
        height = round(macro.size[1] * design.units)
        x, y = component.location
        clock = transform(component, macro, *centre(macro.pins["clk"]["rects"][0][1]), design.units)
        lanes[lane] = {"box": (x, y, x + width, y + height), "clk": clock}
    die = design.die
    spine_low = max(lanes["u_lane2"]["box"][3], lanes["u_lane3"]["box"][3])
    spine_high = min(lanes["u_lane0"]["box"][1], lanes["u_lane1"]["box"][1])
    north_middle = (lanes["u_lane0"]["box"][1] + lanes["u_lane0"]["box"][3]) // 2
    south_middle = (lanes["u_lane2"]["box"][1] + lanes["u_lane2"]["box"][3]) // 2
    cuts = [
        {"name": "west loop pins", "axis": "x", "at": lanes["u_lane0"]["clk"][0], "low": spine_low,
         "high": spine_high, "layers": SPINE_LAYERS},
        {"name": "centre", "axis": "x", "at": (die[0] + die[2]) // 2, "low": spine_low, "high": spine_high,
         "layers": SPINE_LAYERS},
        {"name": "east loop pins", "axis": "x", "at": lanes["u_lane1"]["clk"][0], "low": spine_low,
         "high": spine_high, "layers": SPINE_LAYERS},
        {"name": "north channel", "axis": "y", "at": north_middle, "low": die[0], "high": die[2],
         "layers": CHANNEL_LAYERS},
        {"name": "south channel", "axis": "y", "at": south_middle, "low": die[0], "high": die[2],
         "layers": CHANNEL_LAYERS},
    ]
    return lanes, cuts


def centre(rect):
    return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


def session(header):
    words = {"view database": "the partitions as their timing views", "view flat": "both levels flat",
             "clocks ideal": "ideal clocks", "clocks propagated": "the built clock tree",
             "parasitics estimated": "parasitics estimated from placement",
             "parasitics extracted": "extracted parasitics", "parasitics none": "no wire parasitics"}
    parts = [words.get(part.strip(), part.strip()) for part in header.split(",") if part.strip()]
    return ", ".join(parts) if parts else "an unknown session"


def read_slacks(path):
    # setup and hold slack by pin
    slacks = {}
    header = ""
    for line in open(path):
        if line.startswith("#"):
            header = line[1:].strip()
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3 or fields[0] == "pin":
            continue
        slacks[clean(fields[0])] = tuple(None if field == "none" else float(field) for field in fields[1:3])
    return slacks, header


def worst_slack(netlist, bits, slacks, check):
    values = []
    for bit in bits:
        pins = [bit.source] + bit.endpoints
        for inst in bit.repeaters:
            pins += [(inst, pin) for pin in netlist.pin_net[inst]]
        for inst, pin in pins:
            name = pin if inst == "PIN" else f"{inst}/{pin}"
            value = slacks.get(name, (None, None))[check]
            if value is not None:
                values.append(value)
    return min(values) if values else None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def micron(value, units):
    return f"{value / units:.1f}"


def run_name(args, design_path):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=10", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit, changed = "unknown", ""
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(design_path)).strftime("%Y-%m-%d %H:%M")
    state = f"commit {commit}" + (" with uncommitted changes" if changed else "")
    return f"built from {state} and written {stamp}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", required=True, help="slack at every pin, from the layout session")
    parser.add_argument("--guides", help="routing guides of a global route")
    parser.add_argument("--stage", required=True, help="placed, global-routed or routed")
    parser.add_argument("--run", help="the run that made the database, when it is not the checkout's")
    parser.add_argument("--output", required=True, help="file for the tables")
    parser.add_argument("--update", help="document whose generated part is replaced by the tables")
    parser.add_argument("--check", help="document whose generated part must equal the tables")
    parser.add_argument("--grade", help="a speed grade or revision, whose tables stand in a part of the document "
                        "named for it")
    args = parser.parse_args()

    for path in [args.def_file, args.pins] + args.lef + ([args.guides] if args.guides else []):
        if not os.path.exists(path):
            sys.exit(f"bus_plan: {path} is missing")
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design.units
    netlist = Netlist(design, macros)
    slacks, slack_header = read_slacks(args.pins)
    routed = sum(len(segments) for segments in design.wires.values()) > 0
    guided = args.guides is not None and not routed
    estimate = not routed or "view database" in slack_header or "parasitics estimated" in slack_header

    cuts = geometry(design, macros)[1]
    bits = collect_bits(netlist)

    groups = collections.OrderedDict(group_bits(netlist, bits))

    bits_by_net = {}
    for (bus, label), members in groups.items():
        for bit in members:
            for net in bit.nets:
                bits_by_net[net] = (bus, label)

    if routed:
        counts, layer_lengths = crossings_routed(design, bits_by_net, cuts)
    elif guided:
        guides = read_guides(args.guides)
        if not guides:
            sys.exit(f"bus_plan: {args.guides} holds no guides")
        counts, layer_lengths = crossings_guided(guides, bits_by_net, cuts)
    else:
        counts = crossings_estimated(netlist, bits_by_net, cuts)
        layer_lengths = {}

    # bus table
    rows = []
    for (bus, label), members in groups.items():
        unloaded = sum(1 for bit in members if not bit.endpoints)
        width = f"{len(members)} ({unloaded} unloaded)" if unloaded else len(members)
        repeater_set = {inst for bit in members for inst in bit.repeaters}
        inverters = sum(1 for inst in repeater_set if netlist.master(inst).startswith("INV"))
        repeaters = f"{len(repeater_set) - inverters} + {inverters}"
        stations = []
        if bus == "pass":
            for stage in range(max(len(bit.stations) for bit in members)):
                points = [netlist.location(bit.stations[stage], "") for bit in members if len(bit.stations) > stage]
                stations.append(f"stage {stage + 1} at {place(points, units)}")
        else:
            by_unit = collections.defaultdict(list)
            for bit in members:
                for inst in bit.stations_found:
                    if netlist.kind(inst) in ("register", "memory"):
                        by_unit[unit(inst)].append(netlist.location(inst, ""))
            for name, points in sorted(by_unit.items()):
                stations.append(f"{name} at {place(points, units)}")
        lengths = layer_lengths.get((bus, label))
        if lengths:
            total = sum(lengths.values())
            used = [f"{layer} {100 * length / total:.0f}%" for layer, length in sorted(lengths.items())
                    if length / total >= 0.05]
            layers = ", ".join(used)
        else:
            layers = "not routed" if not (routed or guided) else "none"
        texts = []
        for check in (0, 1):
            slack = worst_slack(netlist, members, slacks, check)
            texts.append("unconstrained" if slack is None else f"{slack:+.0f} ps")
        rows.append([bus, label, width, "; ".join(stations) or "none at the top", layers, repeaters] + texts)

    crossing_rows = []
    for (bus, label), _ in groups.items():
        crossing_rows.append([bus, label] + [crossing(counts, cut, (bus, label)) for cut in cuts])
    crossing_rows.append(["other", "clock, tie-offs, unit to unit"] + [crossing(counts, cut, "other") for cut in cuts])

    track_rows = []
    faults = []
    for cut in cuts:
        on_layers = sum(value for (_, layer), value in counts[cut["name"]].items() if layer in cut["layers"] + (None,))
        elsewhere = collections.Counter()
        for (_, layer), value in counts[cut["name"]].items():
            if layer not in cut["layers"] + (None,):
                elsewhere[layer] += value
        free = 0
        for layer in cut["layers"]:
            free += free_tracks(design, macros, cut, layer)[1]
        usable = int(free * USABLE_SHARE)
        position = f"{cut['axis']} = {micron(cut['at'], units)}"
        share = f"{100 * on_layers / usable:.0f}%" if usable else "no tracks"
        others = ", ".join(f"{layer} {value}" for layer, value in sorted(elsewhere.items())) or "none"
        track_rows.append([cut["name"], position, " and ".join(cut["layers"]), on_layers, free, usable, share, others])
        if not usable or on_layers > usable:
            faults.append(f"{cut['name']}: {on_layers} wires against {usable} usable tracks")

    source = "routed wires" if routed else "guides of a global route" if guided else "pin spans of the placed nets"
    timing = session(slack_header)
    mark = "Estimate. " if estimate else ""
    run = args.run or run_name(args, args.def_file)
    text = (f"{mark}Figures from the {args.stage} top, {run}. Crossings come from {source}, and slack from a "
            f"session with {timing}.")
    begin, end = markers(args.grade)
    lines = [begin, ""] + textwrap.wrap(text, 95) + [
        "",
        "Buses, with the worst setup and hold slack at the slow corner over every pin of each bus:",
        "",
    ]
    lines += table(["Bus", "Source to sink", "Bits", "Stations at the top (um)", "Layers",
                    "Buffers + inverters", "Setup", "Hold"], rows)
    lines += ["", "Wires of each bus at the cuts:", ""]
    lines += table(["Bus", "Source to sink"] + [cut["name"] for cut in cuts], crossing_rows)
    lines += ["", f"Tracks at the cuts, with {100 * USABLE_SHARE:.0f}% of the free tracks counted usable:", ""]
    lines += table(["Cut", "Position (um)", "Layers", "Wires on them", "Free tracks", "Usable", "Used",
                    "Wires on other layers"], track_rows)
    lines += ["", end]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.update:
        update(args.update, lines)
    if args.check:
        faults += stale(args.check, lines, variant(args.grade)[1] if args.grade else "make bus-plan BUS_PLAN_UPDATE=1")

    stage = "routed" if routed else "global-routed" if guided else "placed"
    print(f"bus_plan: {len(bits)} bus bits in {len(groups)} groups, {stage} design")
    for row in track_rows:
        print(f"bus_plan: {row[0]}: {row[3]} wires on {row[2]}, {row[5]} usable tracks ({row[6]}), "
              f"other layers {row[7]}")
    for fault in faults:
        print(f"bus_plan: FAIL {fault}")
    return 1 if faults else 0


def place(points, units):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return f"({micron(statistics.median(xs), units)}, {micron(statistics.median(ys), units)})"


# the name of each speed grade or revision in its markers, and the target that rewrites its tables
VARIANTS = {"lp": ("low-power revision", "make lp-doc-update"),
            "eco2": ("low-power revision with ECO 2", "make eco2-doc-update"),
            "r14": ("release 1.4 top", "make r14-doc-update")}


def variant(grade):
    return VARIANTS.get(grade, (f"{grade} grade", "make grade-doc-update"))


def markers(grade):
    # a grade's or revision's tables stand beside the release's, between comments that carry its name
    if grade:
        name = variant(grade)[0]
        return (f".. tables of the {name} written by scripts/bus_plan.py",
                f".. end of the tables of the {name} written by scripts/bus_plan.py")
    return ".. tables written by scripts/bus_plan.py", ".. end of the tables written by scripts/bus_plan.py"


def stale(path, lines, remedy):
    text = open(path).read()
    begin = text.find(lines[0])
    end = text.find(lines[-1], max(begin, 0))
    if begin < 0 or end < 0:
        return [f"{path} has no part written by this script"]
    written = text[begin:end + len(lines[-1])].split("\n")
    if written == lines:
        print(f"bus_plan: {path} matches the layout")
        return []
    for line in list(difflib.unified_diff(written, lines, path, "layout", n=0, lineterm=""))[:12]:
        print(f"bus_plan: {line}")
    return [f"{path} differs from the layout; {remedy} rewrites it"]


def update(path, lines):
    text = open(path).read()
    begin = text.find(lines[0])
    end = text.find(lines[-1], max(begin, 0))
    if begin < 0 or end < 0:
        sys.exit(f"bus_plan: {path} has no part written by this script")
    text = text[:begin] + "\n".join(lines) + text[end + len(lines[-1]):]
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
