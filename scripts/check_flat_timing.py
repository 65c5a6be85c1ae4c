#!/usr/bin/env python3

import argparse
import os
import re
import sys

KINDS = ("setup", "hold")
HEADER = re.compile(r"^flat timing of \S+ and its partitions, corner (\S+), mode (\S+)$")
END = "end of the flat timing report"
NUMBER = r"(-?\d+(?:\.\d+)?)"
FIGURES = (("worst slack", NUMBER + " ps"), ("total negative slack", NUMBER + " ps"), ("violating endpoints", r"(\d+)"))
SECTION = re.compile(r"^(setup|hold), worst (endpoints|paths)$")
EDGE = re.compile(NUMBER + r"\s+clock (\S+) \((rise|fall) edge\)$")


def read_report(path):
    # the figures, and the launch and capture edges of each of the worst setup paths
    header = None
    complete = False
    lines = {}
    section = None
    edges = []
    for line in open(path):
        text = line.strip()
        match = HEADER.match(text)
        if match:
            header = match.groups()
        elif text == END:
            complete = True
        elif SECTION.match(text):
            section = text
        elif text.startswith("Startpoint:") and section == "setup, worst paths":
            edges.append([])
        elif section == "setup, worst paths" and edges and EDGE.search(text):
            time, clock, direction = EDGE.search(text).groups()
            edges[-1].append((clock, direction, float(time)))
        for kind in KINDS:
            for figure, _ in FIGURES:
                if text.startswith(f"{kind} {figure} ") and (kind, figure) not in lines:
                    lines[(kind, figure)] = text[len(kind) + len(figure) + 2:]
    return header, complete, lines, edges


def judge_period(edges, periods):
    # Every rising edge of a clock at the launch or capture of a setup path must lie a whole number
    # of that clock's periods from 0, and a path launched by a clock at 0 and captured by the same
    # clock must be captured one period later, so that a report timed at another period fails.
    faults = []
    seen = {}
    for path in edges:
        if len(path) != 2:
            faults.append(f"a setup path with {len(path)} clock edges")
            continue
        for clock, direction, time in path:
            if clock not in periods or direction != "rise":
                continue
            seen.setdefault(clock, set()).add(time)
            cycles = round(time / periods[clock])
            if abs(time - cycles * periods[clock]) > 0.05:
                faults.append(f"{clock} rises at {time:.1f} ps, not a multiple of {periods[clock]:.1f}")
        (launch, launch_edge, launch_time), (capture, capture_edge, capture_time) = path
        if launch != capture or launch not in periods or launch_time != 0 or \
                (launch_edge, capture_edge) != ("rise", "rise"):
            continue
        if abs(capture_time - periods[launch]) > 0.05:
            faults.append(f"{launch} captured at {capture_time:.1f} ps, not {periods[launch]:.1f}")
    if not seen:
        faults.append(f"no setup path from or to a clock of {', '.join(sorted(periods))}")
    measured = ", ".join(f"{clock} {' and '.join(f'{time:.1f}' for time in sorted(times) if time) or '0.0'} ps"
                         for clock, times in sorted(seen.items()))
    return measured, sorted(set(faults)), set(seen)


def judge(kind, lines):
    # returns the measured text and the faults
    faults = []
    values = {}
    for figure, pattern in FIGURES:
        text = lines.get((kind, figure))
        if text is None:
            faults.append(f"no {figure} line")
            continue
        match = re.fullmatch(pattern, text)
        if match is None:
            faults.append(f"{figure} '{text}' not understood")
            continue
        values[figure] = float(match.group(1))
    worst = values.get("worst slack")
    total = values.get("total negative slack")
    count = values.get("violating endpoints")
    if worst is not None and worst < 0:
        faults.append("negative slack")
    if total is not None and total < 0:
        faults.append("negative total slack")
    if count is not None and count > 0:
        faults.append("violating endpoints")
    parts = []
    if worst is not None:
        parts.append(f"worst {worst:+.1f} ps")
    if total is not None:
        parts.append(f"total {total:.1f} ps")
    if count is not None:
        parts.append(f"{count:.0f} violating endpoints")
    return ", ".join(parts), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="one report of the flat timing for each corner and mode")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=PS",
                        help="period that the setup paths of a clock must show; given for each clock")
    args = parser.parse_args()

    periods = {}
    for text in args.period:
        match = re.fullmatch(r"(\w+)=" + NUMBER, text)
        if match is None:
            parser.error(f"--period {text} is not CLOCK=PS")
        periods[match.group(1)] = float(match.group(2))

    failed = False
    checked = set()
    for path in args.reports:
        name = os.path.splitext(os.path.basename(path))[0].replace("_", " ")
        if not os.path.exists(path):
            for kind in KINDS + (("period",) if periods else ()):
                print(f"{name} {kind}: report {path} is missing  FAIL")
            failed = True
            continue
        header, complete, lines, edges = read_report(path)
        if header is not None:
            name = " ".join(header)
        if periods:
            measured, faults, seen = judge_period(edges, periods)
            checked |= seen
            verdict = "FAIL (" + "; ".join(faults) + ")" if faults else "PASS"
            print(f"{name} period: {measured or 'no figures'}  {verdict}")
            failed = failed or bool(faults)
        for kind in KINDS:
            measured, faults = judge(kind, lines)
            if header is None:
                faults.append("no heading")
            if not complete:
                faults.append("report incomplete")
            verdict = "FAIL (" + "; ".join(faults) + ")" if faults else "PASS"
            print(f"{name} {kind}: {measured or 'no figures'}  {verdict}")
            failed = failed or bool(faults)
    # every clock given a period must be seen on a setup path of some report
    unseen = sorted(set(periods) - checked)
    if unseen:
        print(f"periods: no setup path of {', '.join(unseen)} in any report  FAIL")
        failed = True
    print(f"flat timing: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
