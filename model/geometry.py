# ============================================================================
# geometry.py   CU numbering, cells, PU shapes and block order
# ============================================================================

CTU_SIZE = 64
CU_COUNT = 20
FULL_MASK = (1 << CU_COUNT) - 1
BOTTOM_ROW_MASK = 0x31BFF

SHAPE_NAMES = ("2NxnU", "2NxnD", "nLx2N", "nRx2N")
SHAPE_COUNT = 4


def cu_size(cu):
    return 32 if cu % 5 == 0 else 16


def cu_cells_wide(cu):
    return cu_size(cu) // 16


def cu_cell(cu):
    quadrant = cu // 5
    column = 2 * (quadrant % 2)
    row = 2 * (quadrant // 2)
    if cu % 5 == 0:
        return (column, row)
    part = cu % 5 - 1
    return (column + part % 2, row + part // 2)


def cu_at_cell(column, row):
    return 5 * (2 * (row // 2) + column // 2) + 1 + 2 * (row % 2) + (column % 2)


def cu_origin(cu, ctu_x, ctu_y):
    column, row = cu_cell(cu)
    return (ctu_x + 16 * column, ctu_y + 16 * row)


def present_cus(mask):
    return [cu for cu in range(CU_COUNT) if (mask >> cu) & 1]


def mask_is_legal(mask):
    if not mask & 0x2:
        return False
    for quadrant in range(4):
        if (mask >> (5 * quadrant)) & 1 and ((mask >> (5 * quadrant + 1)) & 0xF) != 0xF:
            return False
    return True


# ----------------------------------------------------------------------------
# PU shapes
# ----------------------------------------------------------------------------

def pu_rectangles(shape, size):
    """(x, y, width, height) of PU0 and PU1 relative to the CU, picture orientation."""
    quarter = size // 4
    rest = size - quarter
    if shape == 0:
        return [(0, 0, size, quarter), (0, quarter, size, rest)]
    if shape == 1:
        return [(0, 0, size, rest), (0, rest, size, quarter)]
    if shape == 2:
        return [(0, 0, quarter, size), (quarter, 0, rest, size)]
    if shape == 3:
        return [(0, 0, rest, size), (rest, 0, quarter, size)]
    raise ValueError(f"shape {shape}")


def shape_is_transposed(shape):
    return shape >= 2


def pu0_is_quarter(shape):
    return shape in (0, 2)


# ----------------------------------------------------------------------------
# 4x4 block order
# ----------------------------------------------------------------------------

def block_order(size):
    """Positions (column, row) in 4x4 units of the blocks of a CU, in z-order."""
    count = (size // 4) ** 2
    order = []
    for index in range(count):
        column = 0
        row = 0
        for bit in range(3):
            column |= ((index >> (2 * bit)) & 1) << bit
            row |= ((index >> (2 * bit + 1)) & 1) << bit
        order.append((column, row))
    return order
