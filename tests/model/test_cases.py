from pathlib import Path

import pytest

from garut_model import bch, frame, outer

CASES = Path(__file__).resolve().parents[1] / "cases"
NAMES = ["workload", "random_load", "redecode", "config", "framing", "outer_fail"]


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


@pytest.fixture(scope="module")
def decoder():
    return frame.FrameDecoder()


@pytest.mark.parametrize("name", NAMES)
def test_case_files_match_model(decoder, name):
    directory = CASES / name
    beat_lines = (directory / "beats.hex").read_text().split()
    row_lines = (directory / "rows.hex").read_text().split()
    beat_count, frame_count = read_hex(directory / "count.hex")
    configs = read_hex(directory / "config.hex")
    flags = read_hex(directory / "flags.hex")

    assert all(len(line) == 33 for line in beat_lines)
    assert all(len(line) == 34 for line in row_lines)
    assert len(beat_lines) == beat_count
    assert len(configs) == frame_count
    assert len(row_lines) == len(flags) == frame.ROWS * frame_count

    beats = [(int(line[0], 16) & 1, int(line[1:], 16)) for line in beat_lines]
    frames, _ = frame.accepted_frames(beats)
    assert len(frames) == frame_count

    for number, (data, word) in enumerate(zip(frames, configs)):
        config = frame.Config(word & 0x7FFF, word >> 15)
        raw = frame.rows_of_beats(data)
        result = decoder.decode(raw, config)
        expected = [f"{user:02x}{value:032x}" for user, value in frame.egress(raw, result)]
        assert row_lines[frame.ROWS * number:frame.ROWS * (number + 1)] == expected
        assert flags[frame.ROWS * number:frame.ROWS * (number + 1)] == frame.flag_words(result, number)


def case_frames(name):
    directory = CASES / name
    beats = [(int(line[0], 16) & 1, int(line[1:], 16)) for line in (directory / "beats.hex").read_text().split()]
    frames, _ = frame.accepted_frames(beats)
    configs = [frame.Config(word & 0x7FFF, word >> 15) for word in read_hex(directory / "config.hex")]
    return frames, configs


def test_config_case_needs_each_configuration(decoder):
    frames, configs = case_frames("config")
    assert configs[0] == frame.Config()
    assert configs[0] != configs[1]
    for data, used, other in [(frames[0], configs[0], configs[1]), (frames[1], configs[1], configs[0])]:
        raw = frame.rows_of_beats(data)
        assert not decoder.decode(raw, used).frame_failed
        assert decoder.decode(raw, other).frame_failed


def test_workload_decodes_one_row_in_eight_again(decoder):
    frames, configs = case_frames("workload")
    assert len(frames) >= 4
    for data, config in zip(frames, configs):
        assert config.magnitude(bch.FAILED) > 0
        raw = frame.rows_of_beats(data)
        result = decoder.decode(raw, config)
        assert not result.frame_failed
        for partition in range(outer.PARTITIONS):
            rows = result.rows[partition::outer.PARTITIONS]
            assert sum(row.redecoded and not row.failed for row in rows) >= outer.CIRCULANT // 8

        # with the reset configuration the failed rows are erasures, too many for the outer code
        assert decoder.decode(raw, frame.Config()).frame_failed
