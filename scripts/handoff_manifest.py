#!/usr/bin/env python3

import argparse
import datetime
import hashlib
import json
import os
import re
import sys

FORMAT = "garut-ecc hand-off manifest 1"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def describe(name, levels):
    # level, view, corner and mode from the file's name
    for level in sorted(levels, key=len, reverse=True):
        if not name.startswith(level):
            continue
        rest = name[len(level):]
        if rest in (".gds", ".lef", ".pins", ".v"):
            return level, {".gds": "gds", ".lef": "lef", ".pins": "pins", ".v": "netlist"}[rest], None, None
        match = re.fullmatch(r"_(\w+)\.(lib|spef)", rest)
        if match and match.group(1) in CORNERS:
            return level, {"lib": "liberty", "spef": "spef"}[match.group(2)], match.group(1), None
        match = re.fullmatch(r"\.(\w+)\.sdc", rest)
        if match and match.group(1) in MODES:
            return level, "sdc", None, match.group(1)
    raise SystemExit(f"manifest: {name} is no view of {', '.join(levels)}")


def recorded(path, runs):
    # the runs that read this file, with the checksum each recorded
    found = []
    paths = {os.path.normpath(path), os.path.realpath(path)}
    for name, run in runs.items():
        for key, digest in run["inputs"].items():
            key = os.path.normpath(key)
            if any(candidate == key or candidate.endswith(os.sep + key) for candidate in paths):
                found.append({"run": name, "sha256": digest})
    return found


def source(path, runs):
    if not os.path.isfile(path):
        raise SystemExit(f"manifest: source {path} is missing")
    entry = {"path": path, "sha256": sha256(path), "read_by": recorded(path, runs)}
    for name, run in runs.items():
        if os.path.realpath(path).startswith(os.path.realpath(run["folder"]) + os.sep):
            entry["written_by"] = name
    return entry


def signoff_run(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise SystemExit(f"manifest: {report_path} is missing")
    report = json.load(open(report_path))
    record = {
        "report": report_path,
        "verdict": report.get("verdict"),
        "name": report.get("name"),
        "time": utc(os.path.getmtime(report_path)),
        "sha256": sha256(report_path),
    }
    return record, report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--commit", required=True, help="file with the commit and the count of changed paths")
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LEVEL", "FOLDER"),
                        help="a level and the folder of its sign-off run")
    parser.add_argument("--base-run", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"),
                        help="a level and the sign-off run of the layout that its ECO started from")
    parser.add_argument("--origin", nargs=2, action="append", default=[], metavar=("LEVEL", "TEXT"),
                        help="a level and what its layout is, when it is not built from the checkout alone")
    parser.add_argument("--file", nargs=2, action="append", required=True, metavar=("NAME", "SOURCE"),
                        help="a file of the hand-off and the file it was copied from")
    parser.add_argument("--sources", nargs="+", action="append", default=[], metavar="LEVEL FILE",
                        help="a level and the files that its views were written from")
    args = parser.parse_args()

    head, changed = open(args.commit).read().split()

    # each level's own run, and the run of the layout that an ECO started from
    runs = {}
    summary = []
    levels = {}
    for role, pairs in (("hand-off", args.run), ("base", args.base_run)):
        for level, folder in pairs:
            record, inputs = signoff_run(folder)
            if record["name"] in runs:
                raise SystemExit(f"manifest: the run {record['name']} is named twice")
            runs[record["name"]] = {"folder": folder, "inputs": inputs}
            summary.append({"name": record["name"], "level": level, "role": role, "verdict": record["verdict"]})
            if role == "hand-off":
                levels[level] = {"signoff": record, "def": os.path.join(folder, "layout", "final.def")}
            elif level in levels:
                levels[level]["base"] = record
            else:
                raise SystemExit(f"manifest: {level} has a base run but no run of its own")
    for level, text in args.origin:
        if level not in levels:
            raise SystemExit(f"manifest: {level} has no run")
        levels[level]["origin"] = text

    for group in args.sources:
        level, paths = group[0], group[1:]
        if level not in levels:
            raise SystemExit(f"manifest: {level} has no run")
        levels[level]["sources"] = [source(path, runs) for path in paths]

    files = []
    for name, path in args.file:
        target = os.path.join(args.dir, name)
        if not os.path.isfile(target):
            raise SystemExit(f"manifest: {target} is missing")
        level, view, corner, mode = describe(name, levels)
        entry = {"name": name, "level": level, "view": view}
        if corner:
            entry["corner"] = corner
        if mode:
            entry["mode"] = mode
        entry["bytes"] = os.path.getsize(target)
        entry["sha256"] = sha256(target)
        entry["source"] = source(path, runs)
        if entry["source"]["sha256"] != entry["sha256"]:
            raise SystemExit(f"manifest: {target} differs from its source {path}")
        files.append(entry)

    manifest = {
        "format": FORMAT,
        "commit": head,
        "dirty": int(changed) > 0,
        "written": utc(datetime.datetime.now().timestamp()),
        "signoff_runs": summary,
        "levels": levels,
        "files": sorted(files, key=lambda entry: entry["name"]),
    }
    with open(args.output, "w") as output:
        json.dump(manifest, output, indent=1)
        output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
