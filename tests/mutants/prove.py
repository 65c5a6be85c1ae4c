#!/usr/bin/env python3
"""Settles mutants of the RTL with a miter of each mutated module against the original."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent


def rtl_files(level):
    def ordered(folder):
        files = sorted((ROOT / folder).glob("*.sv"))
        return [f for f in files if f.name.endswith("_pkg.sv")] + [f for f in files if not f.name.endswith("_pkg.sv")]

    files = [ROOT / "rtl/garut_pkg.sv"] + ordered("rtl/lane")
    if level == "top":
        files += ordered("rtl/top")
    return [f.relative_to(ROOT) for f in files]


def copy_script(proof, label, source, extra):
    files = [str(source / f) for f in rtl_files(proof["level"])]
    files += [str(HERE / f) for f in proof.get("models", []) + proof.get("harness", []) + extra]
    lines = [
        f"read_slang --top {proof['top']} --single-unit --ignore-timing --unroll-limit 100000 {' '.join(files)}",
        "proc",
        "flatten",
        "opt_clean",
    ]
    lines += ["expose -input w:*.proof_word w:*.proof_address", "expose w:*.proof_pins"]
    if label == "gold":
        lines += [f"add -input {wire} {width}" for wire, width in proof.get("free_inputs", {}).items()]
    lines += [f"rename {proof['top']} {label}", f"design -stash {label}"]
    return lines


def miter_script(proof, work):
    gold = copy_script(proof, "gold", ROOT, proof.get("assume", []))
    gate = copy_script(proof, "gate", work / "gate", [])
    return "\n".join(gold + gate + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "delete -port miter/trigger",
        "chformal -lower",
        "async2sync",
        "memory_map",
        "opt_clean",
        "setundef -init -zero",
        "techmap",
        "opt -fast",
        "dffunmap",
        "setundef -undriven -zero",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit -map miter.aim miter.aig",
    ]) + "\n"


def abc(work, name, command, limit):
    (work / f"{name}.cmd").write_text(command + "\n")
    try:
        solved = subprocess.run(["yosys-abc", "-c", command], cwd=work, capture_output=True, text=True,
                                timeout=limit + 60)
        log = solved.stdout + solved.stderr
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log += f"\ntime-out after {limit + 60} s\n"
    log = "\n".join(line for line in log.splitlines() if not line.startswith("Warning:")) + "\n"
    (work / f"{name}.log").write_text(log)
    return log


def constant_zero(aiger):
    # a miter that signal correspondence proves is left with no latch and an output of literal 0
    if not aiger.exists():
        return False
    lines = aiger.read_bytes().split(b"\n")
    header = lines[0].split()
    return header[3:6] == [b"0", b"1", b"0"] and lines[1:2] == [b"0"]


def last(pattern, log):
    found = re.findall(pattern, log, re.M)
    return found[-1].strip() if found else None


def solve(proof, work):
    """Returns the verdict, the method that reached it and the solver's line."""
    limit = proof.get("limit", 180)
    depth = proof.get("depth", 40)

    reduce = abc(work, "reduce", "; ".join([
        "read_aiger miter.aig", "fold", "strash", "print_stats",
        "&get", f"&scorr -C {proof.get('conflicts', 1000)}", "&put", "print_stats", "write_aiger reduced.aig"]), limit)
    if not (work / "reduced.aig").exists():
        return "error", "signal correspondence", last(r"^.*\S.*$", reduce) or "no output"
    if constant_zero(work / "reduced.aig"):
        return "equal", "signal correspondence", "the miter output is constant 0 after signal correspondence"

    notes = []
    for engine in proof.get("engines", ["localization", "pdr", "bmc"]):
        if engine == "localization":
            log = abc(work, engine, "; ".join([
                "read_aiger reduced.aig", "&get", f"&gla -T {limit} -F {depth}", "&gla_derive", "&put",
                "print_stats", f"pdr -T {limit}"]), 2 * limit)
            if "Property proved" in log:
                frame = last(r"^Invariant F\[(\d+)\]", log)
                return "equal", f"localization and PDR, invariant at frame {frame}", \
                    last(r"^.*Property proved.*$", log)
            if "True counter-example detected" in log:
                return "differs", "localization, difference in frame " + \
                    last(r"True counter-example detected in frame (\d+)", log), \
                    last(r"^.*True counter-example.*$", log)
        elif engine == "pdr":
            log = abc(work, engine, "; ".join(["read_aiger reduced.aig", f"pdr -T {limit}"]), limit)
            if "Property proved" in log:
                frame = last(r"^Invariant F\[(\d+)\]", log)
                return "equal", f"PDR, invariant at frame {frame}", last(r"^.*Property proved.*$", log)
        elif engine == "bmc":
            log = abc(work, engine, "; ".join([
                "read_aiger reduced.aig", f"bmc3 -F {depth} -T {limit}", "write_cex -n witness.txt"]), limit)
            frames = last(r"No output asserted in (\d+) frames", log)
            if frames:
                notes.append(f"BMC found no difference in {frames} frames")
        else:
            return "error", engine, "unknown engine"
        if "was asserted in frame" in log:
            frame = last(r"was asserted in frame (\d+)", log)
            return "differs", f"{engine}, difference in frame {frame}", last(r"^.*was asserted in frame.*$", log)
        notes.append(f"{engine} undecided")
    return "undecided", ", ".join(notes), last(r"^.*\S.*$", log) or "no answer"


def run(proof, build, expect_override):
    name = proof["name"]
    work = (build / name).resolve()
    if work.exists():
        shutil.rmtree(work)
    (work / "gate").mkdir(parents=True)
    start = time.monotonic()
    outcome = {"name": name, "top": proof["top"]}

    # mutated copy of the RTL
    for f in rtl_files(proof["level"]):
        (work / "gate" / f).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / f, work / "gate" / f)
    patched = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "-d", str(work / "gate"),
                              "-i", str(HERE / proof["patch"])], capture_output=True, text=True)
    (work / "patch.log").write_text(patched.stdout + patched.stderr)

    # miter
    built = None
    if patched.returncode == 0 and "offset" not in patched.stdout:
        (work / "miter.ys").write_text(miter_script(proof, work))
        built = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work, capture_output=True,
                               text=True)
    log = (work / "miter.log").read_text() if (work / "miter.log").exists() else ""
    words = len(re.findall(r"New module port: \S+\.proof_word$", log, re.M))
    addresses = len(re.findall(r"New module port: \S+\.proof_address$", log, re.M))
    tracked = any("proof_address" in (HERE / f).read_text() for f in proof.get("models", []))
    cut = words == 2 * proof.get("macros", 0) + len(proof.get("free_inputs", {})) \
        and addresses == (2 * proof.get("macros", 0) if tracked else 0)
    if built is None:
        result, method, line = "error", "patch", "the patch does not apply exactly"
    elif built.returncode != 0 or not (work / "miter.aig").exists():
        result, method, line = "error", "miter", " ".join((built.stdout + built.stderr).strip().splitlines()[-2:])
    elif not cut:
        result, method, line = "error", "miter", "the macro models were not cut to shared inputs"
    else:
        result, method, line = solve(proof, work)

    latches = re.findall(r"lat =\s*(\d+)", (work / "reduce.log").read_text() if (work / "reduce.log").exists() else "")
    outcome.update(result=result, method=method, line=line, seconds=time.monotonic() - start,
                   latches="/".join(latches[:2]) or "-")
    expected = expect_override or proof["expect"]
    outcome.update(expect=expected, passed=result == expected)
    return outcome


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default=str(HERE / "mutants.toml"))
    parser.add_argument("--build", default=str(ROOT / "build/mutant_proofs"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="proofs to run, by name")
    parser.add_argument("--expect", choices=["equal", "differs"],
                        help="verdict that every proof must reach, in place of its own")
    arguments = parser.parse_args()

    proofs = tomllib.loads(pathlib.Path(arguments.config).read_text())["proof"]
    if arguments.only:
        unknown = set(arguments.only) - {p["name"] for p in proofs}
        if unknown:
            sys.exit(f"unknown proofs: {' '.join(sorted(unknown))}")
        proofs = [p for p in proofs if p["name"] in arguments.only]
    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            sys.exit(f"{tool} not found")

    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda p: run(p, build, arguments.expect), proofs))

    rows = [f"{'proof':<20} {'module':<18} {'latches':<11} {'verdict':<9} {'expected':<9} {'time':>8}  "
            f"{'':<4}  method; solver"]
    for o in outcomes:
        rows.append(f"{o['name']:<20} {o['top']:<18} {o['latches']:<11} {o['result']:<9} {o['expect']:<9} "
                    f"{o['seconds']:6.1f} s  {'pass' if o['passed'] else 'FAIL'}  {o['method']}; {o['line']}")
    report = "\n".join(rows) + "\n"
    (build / "summary.txt").write_text(report)
    print(report, end="")
    passed = sum(o["passed"] for o in outcomes)
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
