#!/usr/bin/env python3
"""Settles survivors of the revision's mutant runs with a miter against the revision's own sources."""

import argparse
import concurrent.futures
import importlib.util
import os
import pathlib
import re
import shutil
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


gate_proof = load("memory_gate_proof", HERE / "prove.py")
mutant_proof = load("mutant_proof", ROOT / "tests/mutants/prove.py")


def mutated_copy(mutant, source, target):
    shutil.copytree(source / "rtl", target / "rtl")
    for change in mutant["change"]:
        path = target / change["file"]
        text = path.read_text()
        count = text.count(change["old"])
        if count != change.get("count", 1):
            raise RuntimeError(f"'{change['old']}' found {count} times in {change['file']}")
        path.write_text(text.replace(change["old"], change["new"]))


def miter_script(mutant, source, mutated):
    top = mutant["top"]
    script = []
    for label, copy in (("gold", source), ("gate", mutated)):
        # one parsing thread, to leave the machine's cores to other runs
        read = gate_proof.read_command(top, copy).replace("read_slang ", "read_slang --threads 1 ", 1)
        script += [read, "proc", "flatten", "opt_clean",
                   "select -assert-min 1 t:$dlatch", "select -assert-count 1 w:scan_en"]
        # scan_en becomes a wire of each copy, so that the miter has no such input
        if mutant["scan_en"] == "0":
            script += ["delete -port w:scan_en", "connect -set scan_en 1'b0"]
        script += [f"rename {top} {label}", f"design -stash {label}"]
    return script + gate_proof.MITER


def scan_en_input(work):
    return re.search(r"^input \d+ \d+ in_scan_en$", (work / "miter.aim").read_text(), re.M) is not None


def witness(work):
    """The clock edges of a counterexample, with the inputs that each edge sampled."""
    names = {}
    for line in (work / "miter.aim").read_text().splitlines():
        kind, index, bit, name = line.split()[:4]
        if kind == "input" and bit == "0":
            names[int(index)] = name.removeprefix("in_")
    frames = {}
    for index, frame, value in re.findall(r"^pi(\d+)@(\d+)=([01])", (work / "witness.txt").read_text(), re.M):
        if int(index) in names:
            frames.setdefault(int(frame), {})[names[int(index)]] = value
    shown = ("scan_en", "read_enable", "write_enable", "old_request")
    edges = []
    # a register samples what its inputs were one frame before the clock rises
    for frame in sorted(frames)[1:]:
        if frames[frame - 1].get("clk") == "0" and frames[frame].get("clk") == "1":
            before = frames[frame - 1]
            edges.append(f"frame {frame}: " + " ".join(f"{name}={before[name]}" for name in shown if name in before))
    return edges


def run(mutant, source, build):
    name = mutant["name"]
    work = (build / name).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()
    limit = mutant.get("limit", 180)
    try:
        mutated_copy(mutant, source, work / "mutated")
        failed = gate_proof.run_yosys(work, miter_script(mutant, source, work / "mutated"), 3 * limit, "miter")
        if failed:
            result, method, line = "error", "miter", failed
        elif scan_en_input(work) != (mutant["scan_en"] == "free"):
            result, method, line = "error", "miter", f"scan_en is not {mutant['scan_en']} in the miter"
        else:
            result, method, line = mutant_proof.solve(mutant, work)
    except (OSError, RuntimeError, ValueError, KeyError) as fault:
        result, method, line = "error", "miter", str(fault)
    reduce = work / "reduce.log"
    latches = re.findall(r"lat =\s*(\d+)", reduce.read_text() if reduce.exists() else "")
    edges = witness(work) if result == "differs" and (work / "witness.txt").exists() else []
    (work / "edges.txt").write_text("".join(f"{edge}\n" for edge in edges))
    if edges:
        line += f"; {len(edges)} clock edges, the last {edges[-1]}"
    return {"name": name, "top": mutant["top"], "scan_en": mutant["scan_en"], "latches": "/".join(latches[:2]) or "-",
            "result": result, "expect": mutant["expect"], "method": method, "line": line,
            "seconds": time.monotonic() - start}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="the revision's sources")
    parser.add_argument("--config", default=str(HERE / "mutants.toml"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*", help="mutants to run, by name")
    arguments = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            sys.exit(f"{tool} not found")
    source = pathlib.Path(arguments.source).resolve()
    if not (source / "rtl/garut_pkg.sv").is_file():
        sys.exit(f"no sources in {source}")
    mutants = tomllib.loads(pathlib.Path(arguments.config).read_text())["mutant"]
    if arguments.only:
        unknown = set(arguments.only) - {m["name"] for m in mutants}
        if unknown:
            sys.exit(f"unknown mutants: {' '.join(sorted(unknown))}")
        mutants = [m for m in mutants if m["name"] in arguments.only]
    if not mutants:
        sys.exit("nothing to run")
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # yosys spreads opt_clean over every core unless told, so each job is held to one thread
    os.environ["YOSYS_MAX_THREADS"] = "1"

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda mutant: run(mutant, source, build), mutants))

    width = max(len(o["name"]) for o in outcomes)
    rows = [f"{'mutant':<{width}}  {'module':<22} {'scan_en':<8} {'latches':<13} {'verdict':<9} {'expected':<9} "
            f"{'time':>8}        method; solver"]
    passed = 0
    for o in outcomes:
        good = o["result"] == o["expect"]
        passed += good
        rows.append(f"{o['name']:<{width}}  {o['top']:<22} {o['scan_en']:<8} {o['latches']:<13} {o['result']:<9} "
                    f"{o['expect']:<9} {o['seconds']:6.1f} s  {'pass' if good else 'FAIL'}  {o['method']}; {o['line']}")
    report = "\n".join(rows) + "\n"
    (build / "summary.txt").write_text(report)
    print(report, end="")
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
