# ============================================================================
# filters.py   HEVC luma interpolation and 4x4 Hadamard SATD
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Luma taps by phase
# ----------------------------------------------------------------------------

LUMA_TAPS = np.array([
    [ 0,   0,   0,  64,   0,   0,   0,   0],
    [-1,   4, -10,  58,  17,  -5,   1,   0],
    [-1,   4, -11,  40,  40, -11,   4,  -1],
    [ 0,   1,  -5,  17,  58, -10,   4,  -1],
], dtype=np.int64)

HADAMARD = np.array([
    [1,  1,  1,  1],
    [1,  1, -1, -1],
    [1, -1, -1,  1],
    [1, -1,  1, -1],
], dtype=np.int64)

WINDOW_MARGIN = 4


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def horizontal_pass(samples, taps, left, width):
    total = 0
    for index in range(8):
        total = total + taps[index] * samples[:, left + index:left + index + width]
    return total


def vertical_pass(samples, taps, top, height):
    total = 0
    for index in range(8):
        total = total + taps[index] * samples[top + index:top + index + height, :]
    return total


def predict(window, offset, width, height, taps=LUMA_TAPS, vertical_first=False):
    """Prediction of a width x height PU at offset (dx, dy) from the window centre."""
    if window.shape != (height + 2 * WINDOW_MARGIN, width + 2 * WINDOW_MARGIN):
        raise ValueError(f"window {window.shape} for a {width}x{height} PU")
    dx, dy = offset
    horizontal_taps = taps[dx & 3]
    vertical_taps = taps[dy & 3]

    # Tap 0 of pixel x sits at x + 4 + (d >> 2) - 3 in the window
    left = 1 + (dx >> 2)
    top = 1 + (dy >> 2)
    if not (0 <= left <= 1 and 0 <= top <= 1):
        raise ValueError(f"offset {offset} reaches outside the window")

    samples = window.astype(np.int64)
    if vertical_first:
        columns = vertical_pass(samples, vertical_taps, top, height)
        total = horizontal_pass(columns, horizontal_taps, left, width)
    else:
        rows = horizontal_pass(samples, horizontal_taps, left, width)
        total = vertical_pass(rows, vertical_taps, top, height)

    # 8-bit video has no rounding after the first pass, so the order is free
    return np.clip(((total >> 6) + 32) >> 6, 0, 255)


# ----------------------------------------------------------------------------
# SATD
# ----------------------------------------------------------------------------

def satd(current, prediction):
    difference = current.astype(np.int64) - prediction.astype(np.int64)
    height, width = difference.shape
    blocks = difference.reshape(height // 4, 4, width // 4, 4).transpose(0, 2, 1, 3)
    transformed = HADAMARD @ blocks @ HADAMARD
    sums = np.abs(transformed).sum(axis=(2, 3))
    return int(((sums + 1) >> 1).sum())
