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


def read_report(path):
    header = None
    complete = False
    lines = {}
    for line in open(path):
        text = line.strip()
        match = HEADER.match(text)
        if match:
            header = match.groups()
        elif text == END:
            complete = True
        for kind in KINDS:
            for figure, _ in FIGURES:
                if text.startswith(f"{kind} {figure} ") and (kind, figure) not in lines:
                    lines[(kind, figure)] = text[len(kind) + len(figure) + 2:]
    return header, complete, lines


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
    args = parser.parse_args()

    failed = False
    for path in args.reports:
        name = os.path.splitext(os.path.basename(path))[0].replace("_", " ")
        if not os.path.exists(path):
            for kind in KINDS:
                print(f"{name} {kind}: report {path} is missing  FAIL")
            failed = True
            continue
        header, complete, lines = read_report(path)
        if header is not None:
            name = " ".join(header)
        for kind in KINDS:
            measured, faults = judge(kind, lines)
            if header is None:
                faults.append("no heading")
            if not complete:
                faults.append("report incomplete")
            verdict = "FAIL (" + "; ".join(faults) + ")" if faults else "PASS"
            print(f"{name} {kind}: {measured or 'no figures'}  {verdict}")
            failed = failed or bool(faults)
    print(f"flat timing: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
