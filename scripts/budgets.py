#!/usr/bin/env python3

import argparse
import collections
import difflib
import os
import sys
import textwrap

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
CORNERS = ("SS", "FF")
VIEWS = ("inside", "outside", "flat")
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"

# port groups of the partition by the start of their names, in the order of its ports
GROUPS = (
    ("row_in", "row_in_"),
    ("row_read", "row_read_"),
    ("row_out", "row_out_"),
    ("report", "report_"),
    ("partial", "partial_"),
    ("merged", "merged_"),
    ("sched", "sched_"),
    ("status", "status_"),
    ("cfg", "cfg_"),
    ("rst_n", "rst_n"),
    ("lane_id", "lane_id"),
    ("scan_en", "scan_en"),
    ("scan_in", "scan_in"),
    ("scan_out", "scan_out"),
)


# the name of each revision in its markers; a speed grade is named by its own name
REVISIONS = {"lp": "low-power revision", "eco2": "low-power revision with ECO 2", "r14": "release 1.4 top"}


def markers(grade):
    # a grade's or revision's tables stand beside the release's, between comments that carry its name
    if grade:
        name = REVISIONS.get(grade, f"{grade} grade")
        return (f".. tables of the {name} written by scripts/budgets.py",
                f".. end of the tables of the {name} written by scripts/budgets.py")
    return ".. tables written by scripts/budgets.py", ".. end of the tables written by scripts/budgets.py"


def number(text):
    return None if text == "none" else float(text)


def read_table(path):
    # rows by kind; a table without its end line was cut short
    if not os.path.exists(path):
        sys.exit(f"budgets: {path} is missing")
    rows = collections.defaultdict(list)
    complete = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0].startswith("#") or not fields[0]:
            continue
        if fields[0] == "end":
            complete = True
            continue
        rows[fields[0]].append(fields[1:])
    if not complete:
        sys.exit(f"budgets: {path} is incomplete")
    return rows


def group_of(port):
    for name, start in GROUPS:
        if port.startswith(start):
            return name
    return None


class Port:
    def __init__(self, name, direction, clock, delay_max, delay_min):
        self.name = name
        self.direction = direction
        self.clock = clock
        self.delay_max = delay_max
        self.delay_min = delay_min
        self.inside = {}


def read_inside(tables):
    ports = {}
    periods = {}
    references = {}
    for corner in CORNERS:
        rows = tables[("inside", corner)]
        for name, period in rows["clock"]:
            periods[name] = float(period)
        for fields in rows["reference"]:
            references[corner] = fields[0]
        for name, direction, clock, delay_max, delay_min, setup, hold in rows["port"]:
            if clock == "none":
                continue
            port = ports.setdefault(name, Port(name, direction, clock, float(delay_max), float(delay_min)))
            if (port.direction, port.clock, port.delay_max, port.delay_min) != \
                    (direction, clock, float(delay_max), float(delay_min)):
                sys.exit(f"budgets: the budget of {name} differs between the corners")
            port.inside[corner] = (number(setup), number(hold))
    return ports, periods, references


def outside_figures(tables, ports, periods):
    # slack of the top's side against the budget, by partition pin and corner
    figures = collections.defaultdict(dict)
    for corner in CORNERS:
        references = {lane: (number(late), number(early))
                      for lane, late, early in tables[("flat", corner)]["reference"]}
        for name, direction, arrival_max, arrival_min, required_max, required_min in tables[("outside", corner)]["pin"]:
            lane, port_name = name.split("/", 1)
            port = ports.get(port_name)
            if port is None:
                sys.exit(f"budgets: {name} has no budget in the partition's SDC")
            mean = sum(references[lane]) / 2
            period = periods[port.clock]
            arrival_max, arrival_min = number(arrival_max), number(arrival_min)
            required_max, required_min = number(required_max), number(required_min)
            if port.direction == "input":
                setup = None if arrival_max is None else mean + port.delay_max - arrival_max
                hold = None if arrival_min is None else arrival_min - (mean + port.delay_min)
            else:
                setup = None if required_max is None else required_max - (mean + period - port.delay_max)
                hold = None if required_min is None else mean - port.delay_min - required_min
            figures[name][corner] = (setup, hold)
    return figures


def flat_figures(tables):
    figures = collections.defaultdict(dict)
    for corner in CORNERS:
        for name, direction, setup, hold in tables[("flat", corner)]["pin"]:
            figures[name][corner] = (number(setup), number(hold))
    return figures


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def slack(value):
    return "none" if value is None else f"{value:+.1f}"


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "none"
    low, high = min(values), max(values)
    return f"{low:+.1f}" if round(low, 1) == round(high, 1) else f"{low:+.1f} to {high:+.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def delay(value):
    return f"{value:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the timing sessions' tables")
    parser.add_argument("--run", required=True, help="the run that made the layouts")
    parser.add_argument("--output", required=True, help="file for the tables")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--update", help="document whose tables are replaced")
    mode.add_argument("--check", help="document whose tables must equal those written")
    parser.add_argument("--grade", help="a speed grade or revision, whose tables stand in a part of the document "
                        "named for it")
    parser.add_argument("--period", type=float, help="the period of clk in ps that the sessions must have timed")
    args = parser.parse_args()
    begin_marker, end_marker = markers(args.grade)

    tables = {(view, corner): read_table(os.path.join(args.tables, f"{view}_{corner}.tsv"))
              for view in VIEWS for corner in CORNERS}
    ports, periods, references = read_inside(tables)
    if args.period is not None and periods.get("clk") != args.period:
        sys.exit(f"budgets: FAIL, the sessions timed clk at {periods.get('clk')} ps, not {args.period:g}")
    outside = outside_figures(tables, ports, periods)
    flat = flat_figures(tables)

    members = collections.OrderedDict((name, []) for name, _ in GROUPS)
    for port in ports.values():
        group = group_of(port.name)
        if group is None:
            sys.exit(f"budgets: port {port.name} belongs to no group")
        members[group].append(port)

    budget_rows = []
    slack_rows = []
    notes = []
    for group, group_ports in members.items():
        if not group_ports:
            sys.exit(f"budgets: no port of group {group}")
        directions = sorted({port.direction for port in group_ports})
        clocks = sorted({port.clock for port in group_ports})
        given = sorted({(port.delay_max, port.delay_min) for port in group_ports})
        kept = sorted({periods[port.clock] - port.delay_max for port in group_ports})
        budget_rows.append([group, len(group_ports), " and ".join(directions), ", ".join(clocks),
                            ", ".join(f"{delay(high)} / {delay(low)}" for high, low in given),
                            ", ".join(delay(value) for value in kept)])

        row = [group]
        for check, corner in ((0, SETUP_CORNER), (1, HOLD_CORNER)):
            inside = worst(port.inside[corner][check] for port in group_ports)
            pins = [f"{lane}/{port.name}" for lane in LANES for port in group_ports]
            outer = worst(outside[pin][corner][check] for pin in pins if corner in outside[pin])
            through = worst(flat[pin][corner][check] for pin in pins if corner in flat[pin])
            residuals = []
            for lane in LANES:
                for port in group_ports:
                    pin = f"{lane}/{port.name}"
                    parts = (port.inside[corner][check], outside[pin].get(corner, (None, None))[check],
                             flat[pin].get(corner, (None, None))[check])
                    if None not in parts:
                        residuals.append(parts[2] - parts[0] - parts[1])
            row += [slack(inside), slack(outer), slack(through), spread(residuals)]
            for label, value in (("inside", inside), ("outside", outer), ("flat", through)):
                if value is not None and value < 0:
                    notes.append(f"{group} {'setup' if check == 0 else 'hold'} {label} {value:+.1f} ps")
        slack_rows.append(row)

    reference_rows = []
    for corner in CORNERS:
        arrivals = {lane: (number(late), number(early)) for lane, late, early in tables[("flat", corner)]["reference"]}
        reference_rows.append([corner, references[corner]]
                              + [f"{arrivals[lane][0]:.1f} / {arrivals[lane][1]:.1f}" for lane in LANES])

    lines = [begin_marker, ""] + textwrap.wrap(f"Figures from {args.run}, in ps.", 95) + [
        "",
        "Budgets of each port group, as the partition's SDC sets them:",
        "",
    ]
    lines += table(["Group", "Pins", "Direction", "Clock", "Given to the top, max / min", "Kept inside"], budget_rows)
    lines += [""] + textwrap.wrap(
        f"Worst slack of each group, setup at {SETUP_CORNER} and hold at {HOLD_CORNER}, and the range of flat less "
        "inside and outside, pin by pin:", 95) + [""]
    lines += table(["Group", "Setup inside", "Setup outside", "Setup flat", "Setup flat less sum",
                    "Hold inside", "Hold outside", "Hold flat", "Hold flat less sum"], slack_rows)
    lines += [""] + textwrap.wrap(
        "Reference pin of each corner, and its clock arrival late / early in each partition of the flat design:",
        95) + [""]
    lines += table(["Corner", "Reference pin"] + list(LANES), reference_rows)
    lines += ["", end_marker]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"budgets: {len(ports)} ports in {len(members)} groups, tables in {args.output}")
    for note in notes:
        print(f"budgets: negative slack, {note}")

    document = args.update or args.check
    if not os.path.exists(document):
        sys.exit(f"budgets: {document} is missing")
    text = open(document).read()
    begin = text.find(begin_marker)
    end = text.find(end_marker, max(begin, 0))
    if begin < 0 or end < 0:
        sys.exit(f"budgets: {document} has no part written by this script")
    committed = text[begin:end + len(end_marker)]
    written = "\n".join(lines)
    if args.update:
        with open(document, "w") as handle:
            handle.write(text[:begin] + written + text[end + len(end_marker):])
        print(f"budgets: tables of {document} replaced")
        return 0
    if committed != written:
        difference = list(difflib.unified_diff(committed.splitlines(), written.splitlines(), document, args.output,
                                               lineterm="", n=0))
        print("\n".join(difference[:40]))
        print(f"budgets: FAIL, the tables of {document} differ from the layouts "
              f"({len(difference)} lines of difference)")
        return 1
    print(f"budgets: PASS, the tables of {document} match the layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
