# ============================================================================
# casefile.py   Testbench case files, written and read back
# ============================================================================

from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model.candidates import NeighbourBeat
from model.engine import CtuInput, cost_beats, neighbour_beats
from model.fields import get_field, unpack_vector32
from model.geometry import cu_size, present_cus

MAX_PICTURE_PIXELS = 131072
MAX_CTUS = 5
META_HEADER_WORDS = 8

# Hex digits per line
META_DIGITS = 8
PIXEL_DIGITS = 2
COST_DIGITS = 33
NEIGHBOUR_DIGITS = 17
START_VECTOR_DIGITS = 8
RESULT_DIGITS = 32


@dataclass
class Case:
    reference: np.ndarray
    current: np.ndarray
    ctus: list
    start_vector_beats: list
    result_beats: list


def hex_lines(values, digits):
    lines = []
    for value in values:
        if value < 0 or value >> (4 * digits):
            raise ValueError(f"{value:#x} does not fit {digits} hex digits")
        lines.append(f"{value:0{digits}x}\n")
    return "".join(lines)


def link_words(beats, data_bits):
    return [data | (last << data_bits) for last, data in beats]


def check_picture(picture):
    height, width = picture.shape
    if width % 16 or height % 16 or width * height > MAX_PICTURE_PIXELS:
        raise ValueError(f"picture {width}x{height} is not allowed")


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def write_case(directory, case):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    check_picture(case.current)
    height, width = case.current.shape

    costs = []
    neighbours = []
    for ctu in case.ctus:
        costs += link_words(cost_beats(ctu), 128)
        neighbours += link_words(neighbour_beats(ctu), 64)

    meta = [len(case.ctus), width, height, len(costs), len(neighbours),
            len(case.start_vector_beats), len(case.result_beats), 0]
    for ctu in case.ctus:
        meta += [ctu.x, ctu.y, ctu.lambda_register, ctu.control_register]

    files = {
        "meta.hex": hex_lines(meta, META_DIGITS),
        "ref.hex": hex_lines(case.reference.ravel().tolist(), PIXEL_DIGITS),
        "cur.hex": hex_lines(case.current.ravel().tolist(), PIXEL_DIGITS),
        "cost.hex": hex_lines(costs, COST_DIGITS),
        "nbr.hex": hex_lines(neighbours, NEIGHBOUR_DIGITS),
        "sv.hex": hex_lines(case.start_vector_beats, START_VECTOR_DIGITS),
        "res.hex": hex_lines(case.result_beats, RESULT_DIGITS),
    }
    for name, text in files.items():
        (directory / name).write_text(text)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_hex(path, digits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if len(line) != digits or line != line.lower():
            raise ValueError(f"{path}:{number}: expected {digits} lower-case hex digits")
        values.append(int(line, 16))
    return values


def read_picture(path, width, height):
    pixels = read_hex(path, PIXEL_DIGITS)
    if len(pixels) != width * height:
        raise ValueError(f"{path}: {len(pixels)} pixels, expected {width * height}")
    return np.array(pixels, dtype=np.uint8).reshape(height, width)


def parse_cost_beats(words):
    """Split the cost link into CTUs: (mask, left, vectors, costs) each."""
    ctus = []
    position = 0
    while position < len(words):
        header = words[position]
        if header >> 128:
            raise ValueError(f"cost beat {position}: header with cost_last")
        mask = get_field(header, 0, 20)
        left = bool(get_field(header, 20, 1))
        if header >> 21 & ((1 << 107) - 1):
            raise ValueError(f"cost beat {position}: header bits above 20 set")
        position += 1

        vectors = {}
        costs = {}
        for cu in present_cus(mask):
            pair = words[position:position + 2]
            vectors[cu] = [unpack_vector32(get_field(pair[slot // 4], 32 * (slot % 4), 32))
                           for slot in range(8)]
            position += 2

            blocks = (cu_size(cu) // 4) ** 2
            rows = words[position:position + blocks]
            if len(rows) != blocks:
                raise ValueError(f"cost link ends inside CU {cu}")
            for index, word in enumerate(rows):
                if (word >> 128) != int(index == blocks - 1):
                    raise ValueError(f"cost beat {position + index}: cost_last is wrong")
            costs[cu] = np.array([[get_field(word, 16 * vector, 16) for vector in range(8)]
                                  for word in rows], dtype=np.int64)
            position += blocks
        ctus.append((mask, left, vectors, costs))
    return ctus


def parse_neighbour_beats(words):
    if len(words) % 6:
        raise ValueError("neighbour beats are not a multiple of six")
    groups = []
    for start in range(0, len(words), 6):
        beats = []
        for index, word in enumerate(words[start:start + 6]):
            if (word >> 64) != int(index == 5):
                raise ValueError(f"neighbour beat {start + index}: nbr_last is wrong")
            beats.append(NeighbourBeat(bool(get_field(word, 32, 1)),
                                       unpack_vector32(get_field(word, 0, 32))))
        groups.append(beats)
    return groups


def read_case(directory):
    directory = Path(directory)
    meta = read_hex(directory / "meta.hex", META_DIGITS)
    count, width, height = meta[0:3]
    if not 1 <= count <= MAX_CTUS or len(meta) != META_HEADER_WORDS + 4 * count:
        raise ValueError(f"{directory}: meta.hex has {len(meta)} words for {count} CTUs")

    reference = read_picture(directory / "ref.hex", width, height)
    current = read_picture(directory / "cur.hex", width, height)
    costs = read_hex(directory / "cost.hex", COST_DIGITS)
    neighbours = read_hex(directory / "nbr.hex", NEIGHBOUR_DIGITS)
    start_vectors = read_hex(directory / "sv.hex", START_VECTOR_DIGITS)
    results = read_hex(directory / "res.hex", RESULT_DIGITS)
    counts = [len(costs), len(neighbours), len(start_vectors), len(results)]
    if counts != meta[3:7]:
        raise ValueError(f"{directory}: line counts {counts}, meta.hex gives {meta[3:7]}")

    cost_ctus = parse_cost_beats(costs)
    neighbour_groups = parse_neighbour_beats(neighbours)
    if len(cost_ctus) != count or len(neighbour_groups) != count:
        raise ValueError(f"{directory}: links do not hold {count} CTUs")

    ctus = []
    for index, ((mask, left, vectors, cu_costs), above) in enumerate(zip(cost_ctus, neighbour_groups)):
        x, y, lambda_register, control_register = meta[8 + 4 * index:12 + 4 * index]
        ctus.append(CtuInput(x, y, mask, left, lambda_register, control_register,
                             vectors, cu_costs, above))
    return Case(reference, current, ctus, start_vectors, results)
