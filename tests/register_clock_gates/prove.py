#!/usr/bin/env python3
"""Proves that the register clock gates of the low-power revision leave every output unchanged."""

import argparse
import concurrent.futures
import importlib.util
import os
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
                "garut_row_buffer": "rtl/lane/garut_row_buffer.sv",
                "garut_row_lane": "rtl/lane/garut_row_lane.sv"}

# A data input that the row lane holds only under its valid. The patched copy reads it as
# valid ? data : data_idle with a free data_idle of its own, so that the proof covers every two data
# histories that agree while the valid is high.
IDLE_DATA = {
    "garut_minsum_slice": ("merged_data", "merged_valid"),
    "garut_row_buffer": ("row_data", "row_valid"),
}

# Every submodule of the row lane is cut out. Its outputs become inputs that both copies share, and
# its inputs outputs that must agree. The data input that the row lane holds only under its valid is
# compared as valid ? data : 0 instead, both taken from the instance's own connections.
CUT = {
    "garut_row_buffer": {"instance": "u_row_buffer", "idle": ("row_data", "row_valid")},
    "garut_row_decoder": {"instance": "u_row_decoder"},
    "garut_minsum_slice": {"instance": "u_minsum_slice", "idle": ("merged_data", "merged_valid")},
}

# top, the modules whose staged registers it holds, its lane count, and the proofs that its verdict
# rests on. Neither the row buffer nor the cut row lane depends on the lane count, so they keep 32.
PROOFS = [
    {"name": "minsum_slice", "top": "garut_minsum_slice", "modules": ["garut_minsum_slice"], "lanes": 32},
    {"name": "row_buffer", "top": "garut_row_buffer", "modules": [], "lanes": 32, "fixed_lanes": True},
    {"name": "row_lane", "top": "garut_row_lane", "modules": ["garut_row_lane"], "lanes": 32,
     "fixed_lanes": True, "cut": list(CUT), "rests_on": ["minsum_slice", "row_buffer"]},
]


def with_lemmas(release, source, target, proof, patched):
    """Copies the sources with the release's wrapper bodies, a masked copy of every staged register,
    and the top's idle data input."""
    release_wrappers(release, source, target)
    for module in proof["modules"]:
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
    if "cut" in proof:
        masked_connections(target / MODULE_FILES[proof["top"]], proof)
    if proof["top"] in IDLE_DATA:
        idle_data(target / MODULE_FILES[proof["top"]], *IDLE_DATA[proof["top"]], patched)


def idle_data(path, data, valid, patched):
    """Adds the input data_idle to both copies, and in the patched one reads valid ? data : data_idle."""
    text = path.read_text()
    declaration = re.search(rf"^(\s*input\s+logic\s+(?:\[[^\]]*\]\s*)?){data},\n", text, re.M)
    if not declaration:
        raise RuntimeError(f"no input {data} in {path}")
    body = text.index("\n);\n", declaration.end()) + 4
    header = text[:declaration.end()] + f"{declaration.group(1)}{data}_idle,\n" + text[declaration.end():body]
    rest = text[body:]
    if patched:
        rest, count = re.subn(rf"\b{data}\b", f"{data}_seen", rest)
        if count == 0:
            raise RuntimeError(f"{data} unread in {path}")
        rest = f"\n  wire [$bits({data})-1:0] {data}_seen = {valid} ? {data} : {data}_idle;\n" + rest
    path.write_text(header + rest)


def masked_connections(path, proof):
    """Adds valid ? data : 0 of every cut instance's idle data input, as connected, for the proof."""
    text = path.read_text()
    lines = ["", "  // idle data inputs of the cut instances, masked by their valid"]
    for module in proof["cut"]:
        cut = CUT[module]
        if "idle" not in cut:
            continue
        block = re.search(rf"^\s*{module}\b[^;]*?\b{cut['instance']}\s*\((.*?)\n\s*\);", text, re.M | re.S)
        if not block:
            raise RuntimeError(f"no instance {cut['instance']} in {path}")
        data, valid = (re.findall(rf"\.{port}\s*\(([^()]+)\)", block.group(1)) for port in cut["idle"])
        if len(data) != 1 or len(valid) != 1:
            raise RuntimeError(f"{cut['instance']}: {'/'.join(cut['idle'])} not connected once in {path}")
        lines.append(f"  (* keep *) wire [$bits({data[0]})-1:0] cut_{cut['instance']}_{cut['idle'][0]} = "
                     f"{valid[0]} ? {data[0]} : '0;")
    end = text.rfind("endmodule")
    path.write_text(text[:end] + "\n".join(lines) + "\n\n" + text[end:])


def unchanged_outside(reference, patched, proof):
    """The cut submodules other than the min-sum slice and the row buffer must be the same design in
    both copies, so every file other than those holding a proof's top must match."""
    proved = {MODULE_FILES[p["top"]] for p in PROOFS}
    changed = [str(path.relative_to(reference)) for path in sorted((reference / "rtl").rglob("*.sv"))
               if str(path.relative_to(reference)) not in proved
               and path.read_bytes() != (patched / path.relative_to(reference)).read_bytes()]
    if changed:
        raise RuntimeError(f"{proof['name']}: {', '.join(changed)} differ between the copies")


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


def read_command(top, source, lanes, models, boxes=()):
    files = [str(f) for f in memory_gate_proof.rtl_files(source)] + models
    # one parsing thread, to leave the machine's cores to other runs
    return f"read_slang --threads 1 --top {top} --single-unit --ignore-timing --unroll-limit 100000 " \
        f"-D GARUT_LANES={lanes} " + "".join(f"--blackboxed-module {box} " for box in boxes) + " ".join(files)


def cut_submodules(proof, label):
    """Replaces every cut instance by ports of the top and leaves its idle data input uncompared."""
    cells = " ".join(f"t:{module}" for module in proof["cut"])
    script = [
        f"tee -q -o {label}.cut select -list {cells}",
        f"select -assert-count {len(proof['cut'])} {cells}",
        f"expose -evert {cells}",
        f"select -assert-none {cells}",
    ]
    for module in proof["cut"]:
        cut = CUT[module]
        instance = cut["instance"]
        if "idle" in cut:
            script += [f"select -assert-count 1 x:{instance}.{cut['idle'][0]}",
                       f"delete -port x:{instance}.{cut['idle'][0]}"]
    return script


def copies(proof, gold, gate, work, words):
    """Reads both copies, cuts and flattens them, exposes the lemmas and stashes them as gold and gate."""
    top = proof["top"]
    models = macro_models(work, words)
    script = []
    for label, source in (("gold", gold), ("gate", gate)):
        script += [read_command(top, source, proof["lanes"], models, proof.get("cut", [])), "proc"]
        if "cut" in proof:
            script += cut_submodules(proof, label)
        script += [
            "flatten",
            "opt_clean",
            f"select -assert-count {len(lemma_names(proof))} w:*lemma_*",
            "expose w:*lemma_*",
            f"select -assert-count {sum('idle' in CUT[m] for m in proof.get('cut', []))} w:cut_*",
            "expose w:cut_*",
            "select -assert-count 0 t:$dlatch",
            f"rename {top} {label}",
            f"design -stash {label}",
        ]
    return script + ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate"]


def lowered(name):
    return [
        f"hierarchy -top {name}",
        f"delete -port {name}/trigger",
        # the wrappers' release bodies leave scan_en unread, so tying it changes nothing but the record
        f"delete -port {name}/in_scan_en",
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
        f"tee -o {name}.stat stat",
        f"write_aiger -zinit -map {name}.aim {name}.aig",
    ]


def build_miter(proof, gold, gate, work, limit, words):
    script = copies(proof, gold, gate, work, words) + ["miter -equiv -flatten -make_assert gold gate miter"]
    return run_yosys(work, script + lowered("miter"), 3 * limit)


def build_outputs(proof, gold, gate, work, limit, words):
    """The same miter with one output for each pair of outputs, high where the pair differs."""
    script = copies(proof, gold, gate, work, words) + [
        "miter -equiv -flatten -make_outcmp gold gate outputs",
        "chtype -set $nex w:cmp_* %ci1 t:$eqx %i",
    ]
    return run_yosys(work, script + lowered("outputs"), 3 * limit, "outputs")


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

    return "undecided", "PDR", last(r"^.*\S.*$", reached) or "no answer", latches


def search(work, limit):
    """Bounded search on each pair of outputs alone, smallest cone first, within limit seconds in all."""
    header = (work / "outputs.aig").read_bytes().split(b"\n", 1)[0].split()
    names = {int(m.group(1)): m.group(2) for m in re.finditer(r"^output (\d+) \d+ cmp_(\S+)$",
                                                             (work / "outputs.aim").read_text(), re.M)}
    count = int(header[4])
    if sorted(names) != list(range(count)):
        return None
    sizes = abc(work, "cones", "; ".join(f"read_aiger outputs.aig; &get -n; &cone -O {i}; &ps" for i in range(count)),
                limit)
    ands = [int(a) for a in re.findall(r"and =\s*(\d+)", re.sub(r"\x1b\[[0-9;]*m", "", sizes))]
    if len(ands) != count:
        return None
    deadline = time.monotonic() + limit
    for index in sorted(range(count), key=lambda i: ands[i]):
        left = int(deadline - time.monotonic())
        if left < 5:
            break
        bounded = abc(work, f"bmc_{index}", "; ".join([
            "read_aiger outputs.aig", "&get -n", f"&cone -O {index}", "&put",
            f"bmc3 -F 200 -T {min(left, max(30, limit // 5))}"]), left)
        if "was asserted in frame" in bounded:
            frame = last(r"was asserted in frame (\d+)", bounded)
            return frame, names[index]
    return None


def run(proof, release, gold_source, gate_source, build, limit, words):
    work = (build / proof["name"]).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()
    try:
        gold = work / "gold"
        gate = work / "gate"
        if "cut" in proof:
            unchanged_outside(gold_source, gate_source, proof)
        with_lemmas(release, gold_source, gold, proof, False)
        with_lemmas(release, gate_source, gate, proof, True)
        failed = build_miter(proof, gold, gate, work, limit, words)
        if failed:
            result, method, line, size = "error", "miter", failed, "-"
        else:
            result, method, line, size = solve(work, limit)
        if result == "undecided" and not build_outputs(proof, gold, gate, work, limit, words):
            found = search(work, limit)
            if found:
                result, method, line = "differs", f"BMC on one output, difference in frame {found[0]}", \
                    f"{found[1]} differs in frame {found[0]}"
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
    parser.add_argument("--lanes", type=int, help="lanes of every proof that holds the min-sum slice")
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
    proofs = [dict(p, lanes=p["lanes"] if p.get("fixed_lanes") else arguments.lanes or p["lanes"]) for p in PROOFS]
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
        wanted = set(arguments.only or listed)
        wanted |= {name for p in proofs if p["name"] in wanted for name in p.get("rests_on", [])}
        jobs = [(p, reference, patched, "equal") for p in proofs if p["name"] in wanted]
    if not jobs:
        sys.exit("nothing to run")

    # yosys spreads opt_clean over every core unless told, so each job is held to one thread
    os.environ["YOSYS_MAX_THREADS"] = "1"

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda job: run(job[0], release, job[1], job[2], build, arguments.limit,
                                                       arguments.words), jobs))

    # a cut proof holds only if every proof that it rests on holds in the same run
    verdicts = {o["name"]: o["result"] for o in outcomes}
    for job, outcome in zip(jobs, outcomes):
        rests_on = job[0].get("rests_on", [])
        missing = [name for name in rests_on if verdicts.get(name) != "equal"]
        if job[3] != "equal" or outcome["result"] != "equal" or not rests_on:
            continue
        if missing:
            outcome["result"] = "unproved"
            outcome["line"] = f"cut design equal, but {', '.join(missing)} not proved; " + outcome["line"]
        else:
            outcome["line"] += f"; with {' and '.join(rests_on)} equal in this run"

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
