#!/usr/bin/env python3
import argparse
import random
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from garut_model import bch, frame, gf, outer

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

RESET = frame.Config()

WORKLOAD_FRAMES = 6
WORKLOAD_CONFIG = frame.Config(frame.reliability(7, 6, 4, 2, 1), 1)
REDECODED_A_PARTITION = outer.CIRCULANT // 8

RANDOM_LOAD_FRAMES = 6
RANDOM_HEAVY_ROWS = 6

CONFIG_SECOND = frame.Config(frame.reliability(7, 7, 7, 7, 0), 0)
CONFIG_HEAVY_ROWS = 10

R2_ROW = 37
R2_STAGE = 0x1F
R2_LOCATIONS = (16, 34, 65, 145)
R3_ROW = 66
R3_LOCATIONS = (40, 100)

code = outer.OuterCode()
decoder = frame.FrameDecoder(code)


def light_errors(rng, heavy, low=0):
    return [frame.random_locations(rng, 4 if row in heavy else rng.randint(low, 3)) for row in range(frame.ROWS)]


def random_frame(rng, heavy_rows=RANDOM_HEAVY_ROWS):
    heavy = set(rng.sample(range(frame.ROWS), heavy_rows))
    return frame.make_frame(rng, code, light_errors(rng, heavy))


def stage_neutral_errors(rng):
    # 4 errors with S7 = 0 that the first pass does not correct. The fourth location i solves
    # alpha^(7 i) = S7 of the first three, which has one solution mod 255 because 7 is a unit.
    while True:
        locations = frame.random_locations(rng, 3)
        s7 = bch.pattern_syndrome_s7(locations)
        if s7 == 0:
            continue
        fourth = gf.LOG[s7] * pow(7, -1, gf.ORDER) % gf.ORDER
        if fourth >= bch.ROW_BITS or fourth in locations:
            continue
        locations = tuple(sorted(locations + (fourth,)))
        pattern = sum(1 << location for location in locations)
        if bch.pattern_syndrome_s7(locations) != 0:
            raise RuntimeError(f"errors at {locations} change S7")
        if bch.first_pass(pattern).outcome == bch.FAILED:
            return locations


def search_pattern(rng, count, accept):
    while True:
        locations = frame.random_locations(rng, count)
        pattern = 0
        for location in locations:
            pattern |= 1 << location
        if accept(pattern):
            return locations


class Case:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.expected = []

    def add_beats(self, data, last_at=None):
        for index, value in enumerate(data):
            self.beats.append((int(index + 1 == last_at), value))

    def add_frame(self, frame_input, config=RESET, must_decode=True):
        result = decoder.decode(frame_input.raw, config)
        decoded = not result.frame_failed and frame.delivered_correctly(frame_input, result)
        if must_decode and not decoded:
            raise RuntimeError(f"{self.name}: frame {len(self.expected)} does not decode")
        self.add_beats(frame.ingress_beats(frame_input.raw), frame.BEATS)
        number = len(self.expected)
        self.expected.append((config, frame.egress(frame_input.raw, result), frame.flag_words(result, number)))
        return result

    def write(self):
        directory = CASES / self.name
        directory.mkdir(parents=True, exist_ok=True)
        write_lines(directory / "beats.hex", (f"{last:01x}{data:032x}" for last, data in self.beats))
        write_lines(directory / "count.hex", (f"{len(self.beats):08x}", f"{len(self.expected):08x}"))
        write_lines(directory / "config.hex", (f"{config.word():05x}" for config, _, _ in self.expected))
        write_lines(
            directory / "rows.hex",
            (f"{user:02x}{data:032x}" for _, rows, _ in self.expected for user, data in rows),
        )
        write_lines(directory / "flags.hex", (f"{word:08x}" for _, _, flags in self.expected for word in flags))


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def workload():
    case = Case("workload")
    rng = random.Random(1006)
    for _ in range(WORKLOAD_FRAMES):
        errors = light_errors(rng, set())
        for partition in range(outer.PARTITIONS):
            for local in rng.sample(range(outer.CIRCULANT), REDECODED_A_PARTITION):
                errors[outer.PARTITIONS * local + partition] = stage_neutral_errors(rng)
        result = case.add_frame(frame.make_frame(rng, code, errors), WORKLOAD_CONFIG)

        # one row in eight of every partition decoded again and corrected
        for partition in range(outer.PARTITIONS):
            rows = result.rows[partition::outer.PARTITIONS]
            again = sum(row.redecoded and not row.failed for row in rows)
            if again < REDECODED_A_PARTITION:
                raise RuntimeError(
                    f"workload: frame {len(case.expected) - 1} decodes {again} rows of partition {partition} again, "
                    f"fewer than {REDECODED_A_PARTITION}"
                )
    return case


def random_load():
    case = Case("random_load")
    rng = random.Random(1001)
    for _ in range(RANDOM_LOAD_FRAMES):
        case.add_frame(random_frame(rng))
    return case


def redecode():
    case = Case("redecode")
    rng = random.Random(1002)

    # first pass miscorrects to 3 wrong locations
    miscorrected = search_pattern(rng, 4, lambda pattern: bch.first_pass(pattern).outcome != bch.FAILED)

    # first pass fails and the re-decode fails as well
    beyond = search_pattern(
        rng,
        5,
        lambda pattern: bch.first_pass(pattern).outcome == bch.FAILED and not bch.redecode(pattern, 0).corrected,
    )

    special = {
        R2_ROW: R2_LOCATIONS,
        R3_ROW: R3_LOCATIONS,
        3: frame.random_locations(rng, 4),
        120: miscorrected,
        140: frame.random_locations(rng, 4),
        201: beyond,
        250: (0, 31, 32, 159),
    }
    errors = light_errors(rng, set())
    for row, locations in special.items():
        errors[row] = locations
    first = case.add_frame(frame.make_frame(rng, code, errors, {R2_ROW: R2_STAGE}), must_decode=False)
    intended = (
        not first.frame_failed
        and first.rows[R2_ROW].locations == R2_LOCATIONS
        and not first.rows[R3_ROW].redecoded
        and first.first[120].outcome == 3
        and len(first.rows[120].locations) == 4
        and first.rows[201].failed
    )
    if not intended:
        raise RuntimeError("redecode: first frame does not show the intended rows")

    heavy = {0, 1, 2, 3, 128, 255}
    case.add_frame(frame.make_frame(rng, code, light_errors(rng, heavy, low=1)))
    return case


def config():
    # the first frame decodes only with the reset configuration, the second only with the other
    case = Case("config")
    rng = random.Random(1003)
    wanted = [(RESET, CONFIG_SECOND), (CONFIG_SECOND, RESET)]
    for used, other in wanted:
        while True:
            candidate = random_frame(rng, CONFIG_HEAVY_ROWS)
            good = decoder.decode(candidate.raw, used)
            if good.frame_failed or not frame.delivered_correctly(candidate, good):
                continue
            if decoder.decode(candidate.raw, other).frame_failed:
                break
        case.add_frame(candidate, used)
    return case


def framing():
    case = Case("framing")
    rng = random.Random(1004)

    dropped = frame.ingress_beats(random_frame(rng).raw)
    case.add_beats(dropped[:123], 123)

    case.add_frame(random_frame(rng, 2))

    dropped = frame.ingress_beats(random_frame(rng).raw)
    extra = [rng.getrandbits(frame.BEAT_BITS) for _ in range(9)]
    case.add_beats(dropped + extra, frame.BEATS + len(extra))

    case.add_frame(random_frame(rng, 2))
    return case


def outer_fail():
    case = Case("outer_fail")
    rng = random.Random(1005)
    result = case.add_frame(random_frame(rng, 40), must_decode=False)
    if not result.frame_failed:
        raise RuntimeError("outer_fail: first frame decodes")
    case.add_frame(random_frame(rng, 2))
    return case


def measure_one(seed, heavy_rows):
    rng = random.Random(seed)
    frame_input = random_frame(rng, heavy_rows)
    result = decoder.decode(frame_input.raw)
    return (not result.frame_failed) and frame.delivered_correctly(frame_input, result)


def measure(frames, heavy_rows, jobs):
    seeds = range(1_000_000, 1_000_000 + frames)
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        passed = sum(pool.map(measure_one, seeds, [heavy_rows] * frames, chunksize=8))
    print(f"{heavy_rows} rows with 4 errors: {passed} of {frames} frames decoded")


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases under tests/cases")
    parser.add_argument("--measure", type=int, metavar="FRAMES", help="decode random frames and report")
    parser.add_argument("--rows", type=int, default=RANDOM_HEAVY_ROWS, help="rows with 4 errors a frame")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if arguments.measure:
        measure(arguments.measure, arguments.rows, arguments.jobs)
        return

    for build in (workload, random_load, redecode, config, framing, outer_fail):
        build().write()


if __name__ == "__main__":
    main()
