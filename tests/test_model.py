# ============================================================================
# test_model.py   Self-tests of the reference model and case files
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.candidates import candidate_cells, merge_list, pu0_predictor
from model.casefile import read_case, write_case
from model.engine import run_case
from model.filters import LUMA_TAPS, predict, satd
from model.gen_cases import build_case
from model.geometry import cu_at_cell, cu_cell, cu_size, block_order
from model.ranking import rank_start_vectors
from model.search import bins

CASES_DIRECTORY = Path(__file__).resolve().parent / "cases"
CASE_NAMES = ["workload", "bottom_row", "shapes", "merge_rate", "pu_vectors", "small"]
PU_SIZES = [(16, 4), (16, 12), (32, 8)]


def random_window(rng, width, height):
    return rng.integers(0, 256, size=(height + 8, width + 8), dtype=np.int64)


def all_offsets():
    return [(dx, dy) for dx in range(-4, 4) for dy in range(-4, 4)]


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def formula_prediction(window, offset, width, height, taps):
    """The interface's formula, one pixel at a time."""
    dx, dy = offset
    horizontal = taps[dx & 3]
    vertical = taps[dy & 3]
    prediction = np.zeros((height, width), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            total = 0
            for j in range(8):
                row = y + 4 + (dy >> 2) + j - 3
                partial = sum(int(horizontal[i]) * int(window[row][x + 4 + (dx >> 2) + i - 3])
                              for i in range(8))
                total += int(vertical[j]) * partial
            prediction[y][x] = min(max(((total >> 6) + 32) >> 6, 0), 255)
    return prediction


def test_filter_order_is_free():
    rng = np.random.default_rng(7)
    for width, height in PU_SIZES:
        window = random_window(rng, width, height)
        for offset in all_offsets():
            first = predict(window, offset, width, height, LUMA_TAPS, vertical_first=False)
            second = predict(window, offset, width, height, LUMA_TAPS, vertical_first=True)
            assert np.array_equal(first, second), offset


def test_prediction_follows_formula():
    rng = np.random.default_rng(8)
    window = random_window(rng, 4, 4)
    for offset in all_offsets():
        expected = formula_prediction(window, offset, 4, 4, LUMA_TAPS)
        assert np.array_equal(predict(window, offset, 4, 4), expected), offset


def test_impulse_response_is_the_tap_table():
    # Background 128 and two impulses of +64, so each output is 128 plus one tap
    window = np.full((12, 12), 128, dtype=np.int64)
    window[4][4] = 192
    window[6][8] = 192
    expected = {
        1: [[186, 118, 132, 127], [128, 128, 128, 128], [128, 129, 123, 145], [128, 128, 128, 128]],
        2: [[168, 117, 132, 127], [128, 128, 128, 128], [127, 132, 117, 168], [128, 128, 128, 128]],
        3: [[145, 123, 129, 128], [128, 128, 128, 128], [127, 132, 118, 186], [128, 128, 128, 128]],
    }
    for phase, rows in expected.items():
        assert predict(window, (phase, 0), 4, 4).tolist() == rows
        assert predict(window.T, (0, phase), 4, 4).T.tolist() == rows


def test_phase_zero_returns_window_pixel():
    rng = np.random.default_rng(9)
    for width, height in PU_SIZES:
        window = random_window(rng, width, height)
        for dx, dy in [(0, 0), (-4, 0), (0, -4), (-4, -4)]:
            left = 4 + (dx >> 2)
            top = 4 + (dy >> 2)
            expected = window[top:top + height, left:left + width]
            assert np.array_equal(predict(window, (dx, dy), width, height), expected)


# ----------------------------------------------------------------------------
# SATD and rates
# ----------------------------------------------------------------------------

def test_satd_of_zero_difference():
    rng = np.random.default_rng(10)
    block = rng.integers(0, 256, size=(8, 16))
    assert satd(block, block) == 0


def test_satd_of_known_block():
    # sum of |H D H| over this difference is 100 by hand, so the SATD is 50
    difference = np.array([
        [4, 1, 0,  0],
        [0, 0, 0,  0],
        [0, 0, 2,  0],
        [0, 0, 0, -6],
    ])
    prediction = np.full((4, 4), 100)
    assert satd(prediction + difference, prediction) == 50


def test_satd_rounds_each_block():
    difference = np.zeros((4, 8), dtype=np.int64)
    difference[:, 0:4] = [[4, 1, 0, 0], [0, 0, 0, 0], [0, 0, 2, 0], [0, 0, 0, -6]]
    difference[0, 4] = 1
    prediction = np.full((4, 8), 50)
    assert satd(prediction + difference, prediction) == 50 + 8


@pytest.mark.parametrize("component, expected", [
    (0, 1), (1, 3), (2, 5), (3, 5), (4, 7), (7, 7), (8, 9), (-1, 3), (-8, 9),
])
def test_bins(component, expected):
    assert bins(component) == expected


# ----------------------------------------------------------------------------
# Ranking and candidates
# ----------------------------------------------------------------------------

def test_ranking_tie_goes_to_lowest_index():
    costs = np.full((16, 8), 100)
    assert rank_start_vectors(costs, 16) == [[0, 0]] * 4

    costs[:, 2] = 40
    costs[:, 5] = 40
    assert rank_start_vectors(costs, 16) == [[2, 2]] * 4


def test_ranking_uses_picture_orientation():
    # Vector 6 is cheap in the left column of 4x4 blocks only
    costs = np.full((16, 8), 100)
    for index, (column, row) in enumerate(block_order(16)):
        if column == 0:
            costs[index, 6] = 0
    assert rank_start_vectors(costs, 16) == [[6, 6], [6, 6], [6, 0], [6, 0]]


def test_cell_numbering():
    for cu in range(20):
        if cu_size(cu) == 16:
            assert cu_at_cell(*cu_cell(cu)) == cu
    assert candidate_cells(0) == [(-1, 1), (1, -1), (2, -1), (-1, -1)]
    assert candidate_cells(9) == [(2, 1), (3, 0), (4, 0), (2, 0)]
    assert candidate_cells(19) == [(2, 3), (3, 2), (4, 2), (2, 2)]


def test_merge_list():
    assert merge_list([None, None, None, None]) == [(0, 0)]
    assert merge_list([(4, 1), None, (4, 1), (0, 0)]) == [(4, 1), (0, 0)]
    assert merge_list([(1, 2), (3, 4), (5, 6), (7, 8)]) == [(1, 2), (3, 4), (5, 6), (7, 8), (0, 0)]
    assert pu0_predictor([None, None, (3, -5), (1, 1)]) == (3, -5)
    assert pu0_predictor([None] * 4) == (0, 0)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def test_generated_case_parses_back(tmp_path):
    case, _ = build_case("small")
    write_case(tmp_path / "small", case)
    parsed = read_case(tmp_path / "small")

    assert np.array_equal(parsed.reference, case.reference)
    assert np.array_equal(parsed.current, case.current)
    assert parsed.start_vector_beats == case.start_vector_beats
    assert parsed.result_beats == case.result_beats

    outputs = run_case(parsed.reference, parsed.current, parsed.ctus)
    assert [beat for output in outputs for beat in output.start_vector_beats] == case.start_vector_beats
    assert [beat for output in outputs for beat in output.result_beats] == case.result_beats


@pytest.mark.parametrize("name", CASE_NAMES)
def test_stored_case_matches_model(name):
    directory = CASES_DIRECTORY / name
    if not directory.is_dir():
        pytest.fail(f"{directory} is missing; run python3 -m model.gen_cases")
    case = read_case(directory)
    outputs = run_case(case.reference, case.current, case.ctus)
    assert [beat for output in outputs for beat in output.start_vector_beats] == case.start_vector_beats
    assert [beat for output in outputs for beat in output.result_beats] == case.result_beats
