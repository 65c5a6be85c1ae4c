#!/usr/bin/env python3
"""Power of one sign-off run by part, from its figures, per-instance table and final DEF."""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

PARTS = [
    ("macros_liberty", "Macros by their Liberty views"),
    ("macros_assumed", "Macros as the requirements assume"),
    ("registers", "Flip-flops"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("memory_gates", "Memory clock gates and their drivers"),
    ("register_gates", "Register clock gates"),
    ("buffers", "Other buffers and inverters"),
    ("logic", "Logic"),
    ("spares", "Spare cells"),
    ("partitions", "Partitions, each at its own run's figure"),
]


def clock_instances(def_path):
    """Instances with a pin on a net marked USE CLOCK."""
    found = set()
    text = Path(def_path).read_text()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in nets.split(";"):
        if "USE CLOCK" not in entry:
            continue
        for inst, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if inst != "PIN":
                found.add(inst.replace("\\", ""))
    return found


def classify(name, cell, clocked, memory_gate_drivers):
    if name.startswith("spare_"):
        return "spares"
    if cell.startswith("fake"):
        return "macros_liberty"
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    if cell.startswith("ICG"):
        return "memory_gates" if re.search(r"_ram\.(g_macro\[\d+\]\.)?u_(read|write|clock)_gate\.", name) else "register_gates"
    if name in memory_gate_drivers:
        return "memory_gates"
    if cell.startswith(("BUF", "INV", "HB", "CKINV")):
        return "clock_tree" if name in clocked else "buffers"
    if cell.startswith(("FILLER", "DECAP", "TAP", "FILL")):
        return None
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--label", default=None)
    parser.add_argument("--json", help="write the parts here too")
    args = parser.parse_args()

    run = Path(args.run)
    report = json.loads((run / "report.json").read_text())
    power = report["checks"].get("power")
    if not power or power.get("status") not in ("pass", "fail"):
        sys.exit(f"power breakdown: {run} has no power check result")
    figures = {k: v["value"] for k, v in power["figures"].items()}
    notes = power.get("notes", [])
    partition_mw = 0.0
    partition_count = 0
    for note in notes:
        match = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            partition_mw = float(match.group(2))

    clocked = clock_instances(run / "layout" / "final.def")
    table = run / "power" / "instances.tsv"
    parts = collections.defaultdict(float)
    counts = collections.Counter()
    memory_gate_drivers = set()
    rows = list(csv.DictReader(table.open(), delimiter="\t"))
    for row in rows:
        if row["instance"].startswith(("memory_gate_driver_",)):
            memory_gate_drivers.add(row["instance"])
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if cell == "garut_row_lane":
            partition_count += 1
            continue
        part = classify(name, cell, clocked, memory_gate_drivers)
        if part is None:
            continue
        parts[part] += float(row["total_w"]) * 1e3
        counts[part] += 1
    parts["partitions"] = partition_count * partition_mw
    counts["partitions"] = partition_count
    parts["macros_assumed"] = figures["macro_power_mw"] - parts["macros_liberty"] - parts["partitions"]
    counts["macros_assumed"] = counts["macros_liberty"]

    total = figures["power_mw"]
    summed = sum(parts.values())
    print(f"{args.label or report.get('name')}: {total:.2f} mW on the workload at TT")
    print(f"{'part':<44} {'cells':>7} {'mW':>8}")
    for key, label in PARTS:
        if counts[key] or parts[key]:
            print(f"{label:<44} {counts[key]:>7} {parts[key]:>8.2f}")
    print(f"{'sum of the parts':<44} {'':>7} {summed:>8.2f}")
    if abs(summed - total) > 0.05:
        sys.exit(f"power breakdown: the parts sum to {summed:.2f} mW, the run reports {total:.2f} mW")
    if args.json:
        Path(args.json).write_text(json.dumps({"total_mw": total, "parts_mw": parts, "cells": counts}, indent=1))


if __name__ == "__main__":
    main()
