# ============================================================================
# ranking.py   Start-vector ranking from 4x4 SAD costs
# ============================================================================

import numpy as np

from model.fields import put_field
from model.geometry import SHAPE_COUNT, block_order, pu_rectangles

VECTOR_COUNT = 8


def pu_block_masks(size):
    """Boolean masks over the z-ordered blocks, indexed [shape][pu]."""
    order = block_order(size)
    masks = []
    for shape in range(SHAPE_COUNT):
        shape_masks = []
        for x, y, width, height in pu_rectangles(shape, size):
            inside = [
                x <= 4 * column < x + width and y <= 4 * row < y + height
                for column, row in order
            ]
            shape_masks.append(np.array(inside))
        masks.append(shape_masks)
    return masks


def pu_sums(costs, size):
    """Cost sums per [shape][pu][vector]."""
    costs = np.asarray(costs, dtype=np.int64)
    if costs.shape != ((size // 4) ** 2, VECTOR_COUNT):
        raise ValueError(f"costs {costs.shape} for a {size}x{size} CU")
    masks = pu_block_masks(size)
    return [[costs[mask].sum(axis=0) for mask in shape_masks] for shape_masks in masks]


def rank_start_vectors(costs, size):
    """Start-vector index per [shape][pu]. argmin keeps the lowest index on a tie."""
    return [[int(np.argmin(sums)) for sums in shape_sums] for shape_sums in pu_sums(costs, size)]


def pack_start_vector_beat(cu, indices):
    word = 0
    for shape in range(SHAPE_COUNT):
        for pu in range(2):
            word = put_field(word, 3 * (2 * shape + pu), 3, indices[shape][pu])
    return put_field(word, 24, 5, cu)
