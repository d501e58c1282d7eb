# ============================================================================
# candidates.py   Neighbour cells, predictor and merge list
# ============================================================================

from dataclasses import dataclass

from model.geometry import cu_at_cell, cu_cell, cu_cells_wide

MAX_MERGE = 5
ZERO_VECTOR = (0, 0)


@dataclass
class NeighbourBeat:
    valid: bool
    vector: tuple


@dataclass
class NeighbourContext:
    """What the engine knows around the current CU."""
    current_results: dict
    left_results: dict
    above: list


def candidate_cells(cu):
    """Cells A, B, C and E of a CU, in that order."""
    column, row = cu_cell(cu)
    wide = cu_cells_wide(cu)
    return [
        (column - 1, row + wide - 1),
        (column + wide - 1, row - 1),
        (column + wide, row - 1),
        (column - 1, row - 1),
    ]


def result_cell_vector(results, cell_cu):
    result = results.get(cell_cu)
    if result is None or result.no_shape:
        return None
    return result.vectors[1]


def cell_vector(cell, cu, context):
    """Vector of a candidate cell, or None when the cell is not available."""
    column, row = cell

    # Row above, from the neighbour beats
    if row == -1:
        beat = context.above[column + 1]
        return beat.vector if beat.valid else None

    # CTU to the left
    if column == -1:
        if context.left_results is None:
            return None
        return result_cell_vector(context.left_results, cu_at_cell(3, row))

    # CTU to the right is never decided yet
    if column == 4:
        return None

    cell_cu = cu_at_cell(column, row)
    if cell_cu >= cu:
        return None
    return result_cell_vector(context.current_results, cell_cu)


def neighbour_vectors(cu, context):
    return [cell_vector(cell, cu, context) for cell in candidate_cells(cu)]


def pu0_predictor(vectors):
    for vector in vectors:
        if vector is not None:
            return vector
    return ZERO_VECTOR


def merge_list(vectors):
    entries = []
    for vector in vectors:
        if vector is not None and vector not in entries:
            entries.append(vector)
    if ZERO_VECTOR not in entries:
        entries.append(ZERO_VECTOR)
    return entries


def merge_count(merge_enable, merge_limit, length):
    if not merge_enable:
        return 0
    return min(merge_limit, MAX_MERGE, length)
