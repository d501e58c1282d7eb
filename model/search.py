# ============================================================================
# search.py   Per-PU search, instance job and instance result
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from model.fields import add_vectors, pack_vector28, put_field, subtract_vectors
from model.filters import LUMA_TAPS, WINDOW_MARGIN, predict, satd

HALF_DIAMOND = ((0, -2), (-2, 0), (2, 0), (0, 2))
QUARTER_DIAMOND = ((0, -1), (-1, 0), (1, 0), (0, 1))


# ----------------------------------------------------------------------------
# Rates
# ----------------------------------------------------------------------------

def bins(component):
    if component == 0:
        return 1
    return 3 + 2 * (abs(component).bit_length() - 1)


def vector_bins(position, predictor):
    dx, dy = subtract_vectors(position, predictor)
    return 1 + bins(dx) + bins(dy)


def merge_bins(index):
    return 1 + min(index + 1, 4)


def offset_is_inside(offset):
    return all((component >> 2) in (-1, 0) for component in offset)


# ----------------------------------------------------------------------------
# PU search
# ----------------------------------------------------------------------------

@dataclass
class Evaluation:
    position: tuple
    satd: int
    bins: int
    cost: int
    merge_index: int = None


@dataclass
class PuOutcome:
    best: Evaluation
    evaluations: list = field(default_factory=list)

    @property
    def vector(self):
        return self.best.position

    @property
    def merge_flag(self):
        return self.best.merge_index is not None


def evaluate(window, current, start, position, rate, lam, merge_index, taps):
    height, width = current.shape
    offset = subtract_vectors(position, start)
    prediction = predict(window, offset, width, height, taps)
    distortion = satd(current, prediction)
    return Evaluation(position, distortion, rate, distortion + lam * rate, merge_index)


def search_pu(window, current, start, predictor, candidates, lam, excluded=None, taps=LUMA_TAPS):
    """Search of one PU in the instance's orientation. candidates are the merge candidates to consider."""
    evaluations = []

    def amvp(position):
        evaluations.append(evaluate(window, current, start, position,
                                    vector_bins(position, predictor), lam, None, taps))

    def best_of(items):
        best = items[0]
        for item in items[1:]:
            if item.cost < best.cost:
                best = item
        return best

    # Start and half-pel diamond
    amvp(start)
    for step in HALF_DIAMOND:
        amvp(add_vectors(start, step))
    half = best_of(evaluations).position

    # Quarter-pel diamond
    for step in QUARTER_DIAMOND:
        amvp(add_vectors(half, step))

    # Merge candidates inside the window
    for index, candidate in enumerate(candidates):
        if not offset_is_inside(subtract_vectors(candidate, start)):
            continue
        if any(item.position == candidate for item in evaluations):
            continue
        if candidate == excluded:
            continue
        evaluations.append(evaluate(window, current, start, candidate,
                                    merge_bins(index), lam, index, taps))

    return PuOutcome(best_of(evaluations), evaluations)


# ----------------------------------------------------------------------------
# Instance job
# ----------------------------------------------------------------------------

@dataclass
class InstanceJob:
    """Job of one instance for one CU, vectors in the instance's orientation."""
    cu: int
    size: int
    shape: int
    buffer: int
    lam: int
    starts: list
    predictor: tuple
    candidates: list


def job_beats(job):
    first = put_field(0, 0, 1, 1 if job.size == 32 else 0)
    first = put_field(first, 1, 1, 1 if job.shape in (0, 2) else 0)
    first = put_field(first, 2, 1, job.buffer)
    first = put_field(first, 3, 8, job.lam)
    first = put_field(first, 11, 3, len(job.candidates))
    first = put_field(first, 14, 5, job.cu)

    starts = pack_vector28(job.starts[0]) | (pack_vector28(job.starts[1]) << 28)
    predictor = pack_vector28(job.predictor)

    # Candidates beyond the count are sent as 0
    slots = [pack_vector28(vector) for vector in job.candidates]
    slots += [0] * (5 - len(slots))
    merges = [
        slots[0] | (slots[1] << 28),
        slots[2] | (slots[3] << 28),
        slots[4],
    ]
    return [first, starts, predictor] + merges


# ----------------------------------------------------------------------------
# Instance run and result
# ----------------------------------------------------------------------------

@dataclass
class InstanceResult:
    pus: list

    @property
    def vectors(self):
        return [pu.vector for pu in self.pus]

    @property
    def satd(self):
        return sum(pu.best.satd for pu in self.pus)

    @property
    def bins(self):
        return sum(pu.best.bins for pu in self.pus)


def run_instance(job, windows, currents, taps=LUMA_TAPS):
    first = search_pu(windows[0], currents[0], job.starts[0], job.predictor,
                      job.candidates, job.lam, None, taps)
    second = search_pu(windows[1], currents[1], job.starts[1], first.vector,
                       job.candidates, job.lam, first.vector, taps)
    return InstanceResult([first, second])


def pack_instance_result(result):
    word = pack_vector28(result.pus[0].vector)
    word |= pack_vector28(result.pus[1].vector) << 28
    word = put_field(word, 56, 20, result.satd)
    word = put_field(word, 76, 6, result.pus[0].best.bins)
    word = put_field(word, 82, 6, result.pus[1].best.bins)
    for pu, low in ((result.pus[0], 88), (result.pus[1], 92)):
        if pu.merge_flag:
            word = put_field(word, low, 1, 1)
            word = put_field(word, low + 1, 3, pu.best.merge_index)
    return word


def cut_window(picture, x, y, width, height, start):
    """Window of a PU in picture orientation around the integer start vector."""
    left = x + (start[0] >> 2) - WINDOW_MARGIN
    top = y + (start[1] >> 2) - WINDOW_MARGIN
    picture_height, picture_width = picture.shape
    if left < 0 or top < 0 or left + width + 8 > picture_width or top + height + 8 > picture_height:
        raise ValueError(f"window at ({left}, {top}) leaves the picture")
    return picture[top:top + height + 8, left:left + width + 8]


def orient(block, transposed):
    return np.ascontiguousarray(block.T) if transposed else block
