#!/usr/bin/env python3
"""Proves that the memory clock gates of the low-power revision act as enables only."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]

GATE_CELL = "ICGx1_ASAP7_75t_R"
GATE_MODEL = ROOT / "sim/cells/ICGx1_ASAP7_75t_R.sv"

# clock pin and the enable pin of the port that it clocks
MACROS = {
    "fakeram7_64x256": {"clk": "ce_in"},
    "fakeram7_256x32": {"clk": "ce_in"},
    "fakeregfile_64x64": {"rclk": "ren_in", "wclk": "wen_in"},
}

# wrapper, level, and the lane counts whose generate branches differ
WRAPPERS = [
    ("garut_row_buffer_ram", "lane", [32]),
    ("garut_posterior_ram", "lane", [16, 32, 64]),
    ("garut_edge_sign_ram", "lane", [16, 32, 64]),
    ("garut_check_state_ram", "top", [32]),
    ("garut_flag_ram", "top", [32]),
]

LEVELS = {"lane": "garut_row_lane", "top": "garut_ecc"}
LEVEL_MACROS = {"lane": 6, "top": 5}
LEVEL_GATED_PINS = {"lane": 10, "top": 8}
# macros, and at the top the register clock gate and the four partitions
LEVEL_BOXES = {"lane": 6, "top": 10}


# Every flip-flop and latch of the stashed gold and gate runs on the global clock, with the clocks
# inputs like any other. The latch stays a latch, because peepopt would turn a gate into a flip-flop.
# Both copies start with every register, memory word and latch at 0.
MITER = [
    "design -copy-from gold -as gold gold",
    "design -copy-from gate -as gate gate",
    "miter -equiv -flatten -make_assert gold gate miter",
    "hierarchy -top miter",
    "delete -port miter/trigger",
    "memory_map",
    "opt_clean",
    "clk2fflogic -nopeepopt",
    "setundef -undriven -anyseq",
    "opt -fast",
    "techmap",
    "opt -fast",
    "aigmap",
    "opt_clean",
    "setundef -init -zero",
    "stat",
    "write_aiger -zinit -map miter.aim miter.aig",
]


def rtl_files(source):
    def ordered(folder):
        files = sorted((source / "rtl" / folder).glob("*.sv"))
        return [f for f in files if f.name.endswith("_pkg.sv")] + [f for f in files if not f.name.endswith("_pkg.sv")]

    return [source / "rtl/garut_pkg.sv"] + ordered("lane") + ordered("top")


def read_command(top, source, lanes=None, boxes=()):
    options = ["--single-unit", "--ignore-timing", "--unroll-limit 100000"]
    if lanes:
        options.append(f"-D GARUT_LANES={lanes}")
    options += [f"--blackboxed-module {box}" for box in boxes]
    files = [str(f) for f in rtl_files(source)] + [str(GATE_MODEL)]
    files += [str(ROOT / f"sim/macros/{macro}.sv") for macro in MACROS]
    return f"read_slang --top {top} {' '.join(options)} {' '.join(files)}"


def run_yosys(work, script, limit, name="run"):
    (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    try:
        done = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=work, capture_output=True,
                              text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return f"time-out after {limit} s"
    if done.returncode != 0:
        lines = [line for line in (done.stdout + done.stderr).splitlines() if "ERROR" in line or "error:" in line]
        return " ".join(lines[-2:]) or "yosys failed"
    return None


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


def last(pattern, text):
    found = re.findall(pattern, text, re.M)
    return found[-1].strip() if found else None


def constant_zero(aiger):
    # a miter that signal correspondence proves is left with no latch and an output of literal 0
    if not aiger.exists():
        return False
    lines = aiger.read_bytes().split(b"\n")
    header = lines[0].split()
    return header[3:6] == [b"0", b"1", b"0"] and lines[1:2] == [b"0"]


def solve(work, limit):
    """Settles miter.aig: equal, differs, undecided or error, with the method and latch counts."""
    # signal correspondence, then again with deeper induction on what is left
    reduce = abc(work, "reduce", "; ".join([
        "read_aiger miter.aig", "fold", "strash", "print_stats", "&get", "&scorr -F 2 -C 5000", "&put",
        "print_stats", "write_aiger reduced.aig"]), limit)
    counts = re.findall(r"lat =\s*(\d+)", reduce)[:2]
    if not (work / "reduced.aig").exists():
        return "error", "signal correspondence", last(r"^.*\S.*$", reduce) or "no output", "-"
    for depth in (2, 4, 6, 8):
        if depth > 2:
            deeper = abc(work, f"reduce_{depth}", "; ".join([
                "read_aiger reduced.aig", "&get", f"&scorr -F {depth} -C 5000", "&put", "print_stats",
                "write_aiger reduced.aig"]), limit)
            counts[1:] = re.findall(r"lat =\s*(\d+)", deeper)[-1:]
        if constant_zero(work / "reduced.aig"):
            return "equal", "signal correspondence", f"{depth}-step induction, miter output constant 0", \
                f"latches {'/'.join(counts)}"
    latches = f"latches {'/'.join(counts)}"

    sequential = abc(work, "dprove", "; ".join(["read_aiger reduced.aig", f"dprove -T {limit}"]), limit)
    if "Networks are equivalent" in sequential:
        return "equal", "sequential equivalence", last(r"^.*Networks are equivalent.*$", sequential), latches
    if "was asserted in frame" in sequential:
        frame = last(r"was asserted in frame (\d+)", sequential)
        return "differs", f"sequential equivalence, difference in frame {frame}", \
            last(r"^.*was asserted in frame.*$", sequential), latches
    return "undecided", "sequential equivalence", last(r"^.*\S.*$", sequential) or "no answer", latches


def wrapper_proof(proof, release, patched, work, limit):
    """The gated wrapper with its macro against the release's, as a miter on the global clock."""
    wrapper, lanes = proof["wrapper"], proof["lanes"]
    script = [
        read_command(wrapper, release, lanes),
        "proc",
        "flatten",
        "opt_clean",
        "select -assert-count 0 t:$dlatch",
        "select -assert-none w:scan_en",
        "add -input scan_en 1",
        f"rename {wrapper} gold",
        "design -stash gold",
        read_command(wrapper, patched, lanes),
        "proc",
        "flatten",
        "opt_clean",
        # the gate model's latch must be there
        "select -assert-min 1 t:$dlatch",
        f"rename {wrapper} gate",
        "design -stash gate",
    ] + MITER
    failed = run_yosys(work, script, 3 * limit)
    if failed:
        return "error", "miter", failed, "-"
    return solve(work, limit)


def release_wrappers(release, patched, target):
    """Copies the patched sources with every wrapper's body taken from the release, scan_en unused."""
    shutil.copytree(patched, target)
    for wrapper, level, _ in WRAPPERS:
        path = pathlib.Path("rtl") / level / f"{wrapper}.sv"
        text, count = re.subn(r"^(\s*input\s+logic\s+)clk,\n", lambda m: m.group(0) + m.group(1) + "scan_en,\n",
                              (release / path).read_text(), count=1, flags=re.M)
        if count != 1:
            raise RuntimeError(f"no clk port in {path}")
        (target / path).write_text(text)


def level_proof(proof, release, patched, work, limit):
    """The patched level with the release's wrapper bodies against the release. Every macro, clock
    gate and partition is cut out: its outputs become inputs that both designs share, and its
    inputs outputs that must agree. Registers pair by name."""
    level = proof["level"]
    top = LEVELS[level]
    swapped = work / "swapped"
    release_wrappers(release, patched, swapped)
    boxes = list(MACROS) + [GATE_CELL] + (["garut_row_lane"] if level == "top" else [])
    box_cells = " ".join(f"t:{box}" for box in boxes)
    script = []
    for label, source in (("gold", release), ("gate", swapped)):
        script += [
            read_command(top, source, boxes=boxes),
            "proc",
            "memory_map",
            "opt_clean",
            f"tee -q -o {label}.boxes select -list {box_cells}",
            f"expose -evert {box_cells}",
            f"select -assert-none {box_cells}",
            f"tee -q -o {label}.ports select -list x:*",
            f"rename {top} {label}",
            f"design -stash {label}",
        ]
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_struct",
        "equiv_simple",
        "equiv_induct",
        "tee -o status.txt equiv_status",
    ]
    failed = run_yosys(work, script, 3 * limit)
    if failed:
        return "error", "equivalence", failed, "-"
    listed = {name: sorted(line.split("/", 1)[-1] for line in (work / name).read_text().split())
              for name in ("gold.boxes", "gate.boxes", "gold.ports", "gate.ports")}
    size = f"{len(listed['gold.boxes'])} boxes"
    if len(listed["gold.boxes"]) != LEVEL_BOXES[level] or listed["gold.boxes"] != listed["gate.boxes"]:
        return "error", "boxes", f"{len(listed['gold.boxes'])} and {len(listed['gate.boxes'])} boxes, " \
            f"not {LEVEL_BOXES[level]}", size
    if listed["gold.ports"] != listed["gate.ports"]:
        return "differs", "ports", "the ports of the two designs differ", size
    status = (work / "status.txt").read_text()
    total = last(r"Found (\d+) \$equiv cells", status)
    unproven = last(r"Of those cells \d+ are proven and (\d+) are unproven", status)
    if total is None or unproven is None:
        return "error", "equivalence", "no status", size
    if unproven == "0":
        return "equal", "SAT and induction", f"{total} of {total} signals of like name proved", size
    return "unproved", "SAT and induction", f"{unproven} of {total} signals of like name unproved", size


def gate_structure(proof, release, patched, work, limit):
    """Every macro clock pin of the patched level on its own gate: clk, its port's enable, scan_en."""
    level = proof["level"]
    top = LEVELS[level]
    boxes = list(MACROS) + [GATE_CELL] + (["garut_row_lane"] if level == "top" else [])
    failed = run_yosys(work, [read_command(top, patched, boxes=boxes), "proc", "opt_clean",
                              "write_json structure.json"], limit)
    if failed:
        return "error", "structure", failed, "-"
    module = json.loads((work / "structure.json").read_text())["modules"][top]
    ports = {name: port["bits"] for name, port in module["ports"].items()}
    cells = module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE_CELL}
    readers = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append(f"{name}.{pin}")

    faults = []
    macros = 0
    pins = 0
    used = set()
    for name, cell in sorted(cells.items()):
        if cell["type"] not in MACROS:
            continue
        macros += 1
        for clock_pin, enable_pin in MACROS[cell["type"]].items():
            pins += 1
            clock = cell["connections"][clock_pin]
            drivers = [g for g, gate in gates.items() if gate["connections"]["GCLK"] == clock]
            if len(drivers) != 1:
                faults.append(f"{name}.{clock_pin} is driven by no gate of its own")
                continue
            gate_name = drivers[0]
            gate = gates[gate_name]
            used.add(gate_name)
            if readers.get(clock[0], []) != [f"{name}.{clock_pin}"]:
                faults.append(f"{gate_name} clocks {', '.join(readers.get(clock[0], []))}")
            if any(clock == bits for bits in ports.values()):
                faults.append(f"{gate_name} drives a port")
            if gate["connections"]["ENA"] != cell["connections"][enable_pin]:
                faults.append(f"{gate_name} is not enabled by {name}.{enable_pin}")
            if gate["connections"]["SE"] != ports.get("scan_en"):
                faults.append(f"{gate_name} is not forced on by scan_en")
            if gate["connections"]["CLK"] != ports.get("clk"):
                faults.append(f"{gate_name} is not clocked by clk")
    if macros != LEVEL_MACROS[level] or pins != LEVEL_GATED_PINS[level]:
        faults.append(f"{macros} macros with {pins} clock pins, not {LEVEL_MACROS[level]} with "
                      f"{LEVEL_GATED_PINS[level]}")
    (work / "faults.txt").write_text("".join(f"{fault}\n" for fault in faults))
    detail = f"{macros} macros, {pins} clock pins, {len(used)} gates"
    if faults:
        return "differs", "structure", f"{faults[0]} ({len(faults)} faults)", detail
    return "equal", "structure", "every clock pin on its own gate of clk, its enable and scan_en", detail


def proofs():
    listed = []
    for wrapper, level, widths in WRAPPERS:
        for lanes in widths:
            name = wrapper if len(widths) == 1 else f"{wrapper}_{lanes}"
            listed.append({"name": name, "kind": "wrapper", "wrapper": wrapper, "level": level,
                           "lanes": lanes if len(widths) > 1 else None})
    for level in LEVELS:
        listed.append({"name": f"{level}_rest", "kind": "level", "level": level})
        listed.append({"name": f"{level}_gates", "kind": "structure", "level": level})
    return listed


# a wrong copy is found when it differs or leaves signals unproved
PASSING = {"equal": {"equal"}, "not equal": {"differs", "unproved"}}

KINDS = {"wrapper": wrapper_proof, "level": level_proof, "structure": gate_structure}


def run(proof, release, patched, build, limit):
    work = (build / proof["name"]).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()
    try:
        result, method, line, size = KINDS[proof["kind"]](proof, release, patched, work, limit)
    except (OSError, RuntimeError, ValueError, KeyError) as fault:
        result, method, line, size = "error", proof["kind"], str(fault), "-"
    return {"name": proof["name"], "result": result, "method": method, "line": line, "size": size,
            "seconds": time.monotonic() - start}


def wrong_copy(variant, patched, target):
    shutil.copytree(patched, target)
    path = target / variant["file"]
    text = path.read_text()
    count = text.count(variant["old"])
    if count != variant.get("count", 1):
        raise RuntimeError(f"{variant['name']}: '{variant['old']}' found {count} times in {variant['file']}")
    path.write_text(text.replace(variant["old"], variant["new"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="release 1.1's patched sources")
    parser.add_argument("--patched", required=True, help="the revision's sources")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=300, help="seconds for each solver")
    parser.add_argument("--only", nargs="*", help="proofs or wrong copies to run, by name")
    parser.add_argument("--wrong", help="wrong copies of the revision, each of which its check must find")
    arguments = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            sys.exit(f"{tool} not found")
    release = pathlib.Path(arguments.release).resolve()
    patched = pathlib.Path(arguments.patched).resolve()
    build = pathlib.Path(arguments.build).resolve()
    for source in (release, patched):
        if not (source / "rtl/garut_pkg.sv").is_file():
            sys.exit(f"no sources in {source}")
    build.mkdir(parents=True, exist_ok=True)
    listed = {p["name"]: p for p in proofs()}

    # each job with its sources and the verdict that it must reach
    jobs = []
    if arguments.wrong:
        variants = tomllib.loads(pathlib.Path(arguments.wrong).read_text())["variant"]
        if arguments.only:
            variants = [v for v in variants if v["name"] in arguments.only]
        for variant in variants:
            if variant["check"] not in listed:
                sys.exit(f"{variant['name']}: unknown check {variant['check']}")
            target = build / variant["name"] / "src"
            if target.exists():
                shutil.rmtree(target)
            wrong_copy(variant, patched, target)
            proof = dict(listed[variant["check"]], name=f"{variant['name']}/{variant['check']}")
            jobs.append((proof, target, "not equal"))
    else:
        chosen = [p for p in listed.values() if not arguments.only or p["name"] in arguments.only]
        jobs = [(p, patched, "equal") for p in chosen]
    if not jobs:
        sys.exit("nothing to run")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda job: run(job[0], release, job[1], build, arguments.limit), jobs))

    width = max(len(o["name"]) for o in outcomes)
    rows = [f"{'check':<{width}}  {'size':<34} {'verdict':<9} {'expected':<9} {'time':>8}        method; detail"]
    passed = 0
    for (_, _, expected), outcome in zip(jobs, outcomes):
        good = outcome["result"] in PASSING[expected]
        passed += good
        rows.append(f"{outcome['name']:<{width}}  {outcome['size']:<34} {outcome['result']:<9} {expected:<9} "
                    f"{outcome['seconds']:6.1f} s  {'pass' if good else 'FAIL'}  {outcome['method']}; {outcome['line']}")
    report = "\n".join(rows) + "\n"
    (build / "summary.txt").write_text(report)
    print(report, end="")
    print(f"{passed} passed, {len(jobs) - passed} failed")
    return 0 if passed == len(jobs) else 1


if __name__ == "__main__":
    sys.exit(main())
