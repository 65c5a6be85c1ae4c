#!/usr/bin/env python3
"""Proves that the register clock gates of the low-power revision leave every output unchanged."""

import argparse
import concurrent.futures
import importlib.util
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]

spec = importlib.util.spec_from_file_location("memory_gate_proof", ROOT / "tests/memory_clock_gates/prove.py")
memory_gate_proof = importlib.util.module_from_spec(spec)
spec.loader.exec_module(memory_gate_proof)
run_yosys = memory_gate_proof.run_yosys
abc = memory_gate_proof.abc
last = memory_gate_proof.last
constant_zero = memory_gate_proof.constant_zero
release_wrappers = memory_gate_proof.release_wrappers
wrong_copy = memory_gate_proof.wrong_copy

# Every register that the patch puts behind a load enable, with the bit that qualifies each of its
# readers. The masked copies (qualifier ? register : 0) are compared as outputs too. They are the
# invariant that closes the induction, and a reader outside its qualifier breaks them. The memory
# addresses are read under the memory's own read enable, which is narrower than the stage's valid.
STAGED = {
    "garut_minsum_slice": {
        "s1_valid": ["s1_phase2", "s1_zero", "s1_word", "s1_amount", "s1_message"],
        "posterior_read_enable": ["posterior_read_address"],
        "edge_read_enable": ["edge_read_address"],
        "s2_valid": ["s2_phase2", "s2_zero", "s2_word", "s2_amount", "s2_message"],
        "s3_valid": ["s3_phase2", "s3_word", "s3_amount", "s3_result"],
        "s4_valid": ["s4_word", "s4_amount", "s4_slot"],
    },
    "garut_row_lane": {
        "row_in_valid_q": ["row_in_data_q"],
        "merged_valid_q": ["merged_data_q"],
    },
}

MODULE_FILES = {"garut_minsum_slice": "rtl/lane/garut_minsum_slice.sv",
                "garut_row_lane": "rtl/lane/garut_row_lane.sv"}

# top, the modules whose staged registers it holds, and its lane count
PROOFS = [
    {"name": "minsum_slice", "top": "garut_minsum_slice", "modules": ["garut_minsum_slice"], "lanes": 32},
    {"name": "row_lane", "top": "garut_row_lane", "modules": ["garut_minsum_slice", "garut_row_lane"],
     "lanes": 32},
]


def with_lemmas(release, source, target, modules):
    """Copies the sources with the release's wrapper bodies and a masked copy of every staged register."""
    release_wrappers(release, source, target)
    for module in modules:
        path = target / MODULE_FILES[module]
        text = path.read_text()
        lines = ["", "  // masked copies of the staged registers, exposed to the proof"]
        for valid, registers in STAGED[module].items():
            for register in registers:
                lines.append(f"  (* keep *) wire [$bits({register})-1:0] lemma_{register} = "
                             f"{valid} ? {register} : '0;")
        end = text.rfind("endmodule")
        if end < 0:
            raise RuntimeError(f"no endmodule in {path}")
        path.write_text(text[:end] + "\n".join(lines) + "\n\n" + text[end:])


def macro_models(work, words):
    """The macro models, cut down to the given number of words when asked."""
    models = []
    for macro in memory_gate_proof.MACROS:
        model = memory_gate_proof.ROOT / f"sim/macros/{macro}.sv"
        if words:
            text = re.sub(r"memory \[\d+\];", f"memory [{words}];", model.read_text())
            text = re.sub(r"memory\[(\w+)\]", lambda m: f"memory[{max(1, (words - 1).bit_length())}'({m.group(1)})]", text)
            model = work / f"{macro}.sv"
            model.write_text(text)
        models.append(str(model))
    return models


def read_command(top, source, lanes, models):
    files = [str(f) for f in memory_gate_proof.rtl_files(source)] + models
    return f"read_slang --top {top} --single-unit --ignore-timing --unroll-limit 100000 -D GARUT_LANES={lanes} " \
        + " ".join(files)


def build_miter(proof, gold, gate, work, limit, words):
    top = proof["top"]
    models = macro_models(work, words)
    script = []
    for label, source in (("gold", gold), ("gate", gate)):
        script += [
            read_command(top, source, proof["lanes"], models),
            "proc",
            "flatten",
            "opt_clean",
            f"select -assert-count {len(lemma_names(proof))} w:*lemma_*",
            "expose w:*lemma_*",
            "select -assert-count 0 t:$dlatch",
            f"rename {top} {label}",
            f"design -stash {label}",
        ]
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "delete -port miter/trigger",
        # the wrappers' release bodies leave scan_en unread, so tying it changes nothing but the record
        "delete -port miter/in_scan_en",
        "connect -set in_scan_en 1'b0",
        "memory_map",
        "opt_clean",
        "async2sync",
        "setundef -undriven -zero",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "setundef -init -zero",
        "tee -o stat.txt stat",
        "write_aiger -zinit -map miter.aim miter.aig",
    ]
    return run_yosys(work, script, 3 * limit)


def lemma_names(proof):
    return [r for module in proof["modules"] for registers in STAGED[module].values() for r in registers]


def solve(work, limit):
    """Settles miter.aig: signal correspondence first, then property-directed reachability."""
    # the network form of signal correspondence, because the gia form merged almost nothing of this miter
    reduce = abc(work, "reduce", "; ".join([
        "read_aiger miter.aig", "fold", "strash", "print_stats", "scorr -F 2 -C 5000", "print_stats",
        "write_aiger reduced.aig"]), 4 * limit)
    counts = re.findall(r"lat =\s*(\d+)", reduce)[:2]
    latches = f"latches {'/'.join(counts)}"
    if not (work / "reduced.aig").exists():
        return "error", "signal correspondence", last(r"^.*\S.*$", reduce) or "no output", "-"
    if constant_zero(work / "reduced.aig"):
        return "equal", "signal correspondence", "2-step induction, miter output constant 0", latches

    reached = abc(work, "pdr", "; ".join(["read_aiger reduced.aig", f"pdr -T {limit}"]), limit)
    if re.search(r"Property proved", reached):
        return "equal", "PDR", last(r"^.*Property proved.*$", reached), latches
    if "was asserted in frame" in reached:
        frame = last(r"was asserted in frame (\d+)", reached)
        return "differs", f"PDR, difference in frame {frame}", last(r"^.*was asserted in frame.*$", reached), latches

    bounded = abc(work, "bmc", "; ".join(["read_aiger reduced.aig", f"bmc3 -F 120 -T {limit}"]), limit)
    if "was asserted in frame" in bounded:
        frame = last(r"was asserted in frame (\d+)", bounded)
        return "differs", f"BMC, difference in frame {frame}", last(r"^.*was asserted in frame.*$", bounded), latches
    return "undecided", "PDR", last(r"^.*\S.*$", reached) or "no answer", latches


def run(proof, release, gold_source, gate_source, build, limit, words):
    work = (build / proof["name"]).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()
    try:
        gold = work / "gold"
        gate = work / "gate"
        with_lemmas(release, gold_source, gold, proof["modules"])
        with_lemmas(release, gate_source, gate, proof["modules"])
        failed = build_miter(proof, gold, gate, work, limit, words)
        if failed:
            result, method, line, size = "error", "miter", failed, "-"
        else:
            result, method, line, size = solve(work, limit)
    except (OSError, RuntimeError, ValueError, KeyError) as fault:
        result, method, line, size = "error", "setup", str(fault), "-"
    return {"name": proof["name"], "result": result, "method": method, "line": line, "size": size,
            "seconds": time.monotonic() - start}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="release 1.1's patched sources")
    parser.add_argument("--reference", required=True, help="sources with the memory clock gates alone")
    parser.add_argument("--patched", required=True, help="sources with the register clock gates too")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=int, default=600, help="seconds for each solver")
    parser.add_argument("--lanes", type=int, help="lanes of every proof, in place of its own")
    parser.add_argument("--words", type=int, help="words of every macro model, in place of the full depth")
    parser.add_argument("--only", nargs="*", help="proofs or wrong copies to run, by name")
    parser.add_argument("--wrong", help="wrong copies, each of which its proof must find")
    arguments = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            sys.exit(f"{tool} not found")
    release = pathlib.Path(arguments.release).resolve()
    reference = pathlib.Path(arguments.reference).resolve()
    patched = pathlib.Path(arguments.patched).resolve()
    build = pathlib.Path(arguments.build).resolve()
    for source in (release, reference, patched):
        if not (source / "rtl/garut_pkg.sv").is_file():
            sys.exit(f"no sources in {source}")
    build.mkdir(parents=True, exist_ok=True)
    proofs = [dict(p, lanes=arguments.lanes or p["lanes"]) for p in PROOFS]
    listed = {p["name"]: p for p in proofs}

    # each job with its two sources and the verdict that it must reach
    jobs = []
    if arguments.wrong:
        variants = tomllib.loads(pathlib.Path(arguments.wrong).read_text())["variant"]
        if arguments.only:
            variants = [v for v in variants if v["name"] in arguments.only]
        for variant in variants:
            if variant["proof"] not in listed:
                sys.exit(f"{variant['name']}: unknown proof {variant['proof']}")
            sources = {"reference": reference, "patched": patched}
            # a wrong reader goes into both copies, a wrong load enable into the patched one alone
            for label in variant["copies"]:
                target = build / variant["name"] / label
                if target.exists():
                    shutil.rmtree(target)
                wrong_copy(variant, sources[label], target)
                sources[label] = target
            proof = dict(listed[variant["proof"]], name=f"{variant['name']}/{variant['proof']}")
            jobs.append((proof, sources["reference"], sources["patched"], "not equal"))
    else:
        chosen = [p for p in proofs if not arguments.only or p["name"] in arguments.only]
        jobs = [(p, reference, patched, "equal") for p in chosen]
    if not jobs:
        sys.exit("nothing to run")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda job: run(job[0], release, job[1], job[2], build, arguments.limit,
                                                       arguments.words), jobs))

    width = max(len(o["name"]) for o in outcomes)
    rows = [f"{'check':<{width}}  {'size':<20} {'verdict':<9} {'expected':<9} {'time':>8}        method; detail"]
    passed = 0
    for job, outcome in zip(jobs, outcomes):
        good = (outcome["result"] == "equal") if job[3] == "equal" else (outcome["result"] == "differs")
        passed += good
        rows.append(f"{outcome['name']:<{width}}  {outcome['size']:<20} {outcome['result']:<9} {job[3]:<9} "
                    f"{outcome['seconds']:6.1f} s  {'pass' if good else 'FAIL'}  {outcome['method']}; {outcome['line']}")
    report = "\n".join(rows) + "\n"
    (build / "summary.txt").write_text(report)
    print(report, end="")
    print(f"{passed} passed, {len(jobs) - passed} failed")
    return 0 if passed == len(jobs) else 1


if __name__ == "__main__":
    sys.exit(main())
