# ----------------------------------------------------------------------------
# test_corr_model.py: hand-computed checks of the reference model
# ----------------------------------------------------------------------------

import shutil
from pathlib import Path

import corr_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def uniform_pixel(value):
    return model.pixel_word([value] * model.CHANNELS)


def blank_rows(height, value=0):
    return [[uniform_pixel(value) for _ in range(model.WIDTH)] for _ in range(height)]


# ----------------------------------------------------------------------------
# Scaling
# ----------------------------------------------------------------------------

def test_scale_rounds_half_up():
    assert model.scale(5, 1) == 3
    assert model.scale(-5, 1) == -2
    assert model.scale(-6, 2) == -1
    assert model.scale(-7, 2) == -2
    assert model.scale(12, 0) == 12


def test_scale_saturates():
    assert model.scale(524288, 0) == 32767
    assert model.scale(-520192, 0) == -32768
    assert model.scale(524288, 4) == 32767
    assert model.scale(524288, 5) == 16384
    assert model.scale(-520192, 15) == -16
    assert model.scale(524288, 15) == 16


def test_dot_product_extremes():
    assert model.dot_product(uniform_pixel(-128), uniform_pixel(-128)) == 524288
    assert model.dot_product(uniform_pixel(-128), uniform_pixel(127)) == -520192


# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

def test_tap_offsets():
    offsets = model.tap_offsets(0x34)
    assert offsets[0] == (0, 0)
    assert offsets[1] == (-1, -1)
    assert offsets[4] == (0, -1)
    assert offsets[8] == (1, 1)
    assert offsets[9] == (-2, -2)
    assert offsets[15] == (2, 0)
    assert offsets[17] == (-4, -4)
    assert offsets[24] == (4, 4)
    assert model.ring_dilations(0x3F) == [4, 4, 4]


def test_committed_height():
    assert model.committed_height(0) == 1
    assert model.committed_height(5) == 5
    assert model.committed_height(0x1000) == 1
    assert model.committed_height(0xFFF) == 4095


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def test_single_row_frame():
    # Reference all ones, target pixel (x, 0) all x: a tap reads x + dx, or zero outside
    target = [[uniform_pixel(x) for x in range(model.WIDTH)]]
    reference = blank_rows(1, 1)
    costs = model.frame_costs(target, reference, 1, 0x00, 0)
    assert [tap for tap, cost in enumerate(costs[0][0]) if cost] == [5, 13, 21]
    assert costs[0][0][21] == 32
    assert costs[0][10][0] == 320
    assert costs[0][10][4] == 288
    assert costs[0][10][5] == 352
    assert costs[0][10][12] == 288
    assert costs[0][63][5] == 0


def test_frame_edges_with_shift():
    # Target row y all y + 1, so a tap's cost tells which row it read; ring 0 at dilation 2
    target = [[uniform_pixel(y + 1)] * model.WIDTH for y in range(3)]
    reference = blank_rows(3, 2)
    costs = model.frame_costs(target, reference, 3, 0x01, 3)
    pixel = costs[1][1]
    assert pixel[0] == 16
    assert pixel[2] == 0
    assert pixel[4] == 0
    assert pixel[5] == 16
    assert pixel[7] == 0
    assert pixel[9] == 8
    assert pixel[10] == 8
    assert pixel[15] == 24
    assert costs[0][5][7] == 24


def test_stream_costs_frames_follow_rows():
    stream = [[uniform_pixel(row)] * model.WIDTH for row in range(4)]
    reference = blank_rows(4, 1)
    results = model.stream_costs([(1, 0, 0), (0, 0, 0), (2, 0, 0)], stream, reference)
    assert [len(frame) for frame in results] == [1, 1, 2]
    assert results[1][0][7][0] == 32
    assert results[2][0][7][0] == 64
    assert results[2][0][7][7] == 96
    assert results[2][1][7][2] == 64


# ----------------------------------------------------------------------------
# Beats and vectors
# ----------------------------------------------------------------------------

def test_pack_beats():
    costs = list(range(25))
    costs[1] = -1
    costs[16] = -32768
    beats = model.pack_beats(costs)
    assert beats[0] & 0xFFFF == 0
    assert (beats[0] >> 16) & 0xFFFF == 0xFFFF
    assert (beats[0] >> 240) == 15
    assert beats[1] & 0xFFFF == 0x8000
    assert (beats[1] >> 128) & 0xFFFF == 24
    assert beats[1] >> 144 == 0
    assert model.unpack_beats(beats) == costs


def test_case_vectors_match_model():
    assert model.check_case(CASES) == []


def test_case_check_rejects_changed_cost(tmp_path):
    for path in CASES.glob("distinct_*.hex"):
        shutil.copy(path, tmp_path / path.name)
    cost_file = tmp_path / "distinct_cost.hex"
    lines = cost_file.read_text().splitlines()
    last = lines[-1]
    lines[-1] = last[:-1] + ("0" if last[-1] != "0" else "1")
    cost_file.write_text("\n".join(lines) + "\n")
    problems = model.check_case(tmp_path)
    assert len(problems) == 1
    assert "distinct_cost.hex: word 1151" in problems[0]
