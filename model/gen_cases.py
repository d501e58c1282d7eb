# ============================================================================
# gen_cases.py   Generator of the top-level testbench cases
# ============================================================================

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model.candidates import NeighbourBeat
from model.casefile import Case, write_case
from model.engine import CtuInput, run_case
from model.geometry import (BOTTOM_ROW_MASK, CTU_SIZE, FULL_MASK, SHAPE_COUNT,
                            block_order, cu_origin, cu_size, present_cus)
from model.fields import subtract_vectors
from model.scene import (ZoneMotion, above_beats, choose_vectors,
                         ctu_vectors_and_costs, make_pictures, sad_costs,
                         vector_fits)
from model.search import offset_is_inside, vector_bins

CASES_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"


@dataclass
class CtuPlan:
    x: int
    y: int
    mask: int
    left: bool
    lambda_register: int
    control_register: int


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

def standard_ctus(rng, reference, current, motion, plans):
    ctus = []
    for plan in plans:
        vectors, costs = ctu_vectors_and_costs(rng, reference, current, motion,
                                               plan.x, plan.y, plan.mask)
        above = above_beats(rng, motion, plan.x, plan.y)
        ctus.append(CtuInput(plan.x, plan.y, plan.mask, plan.left, plan.lambda_register,
                             plan.control_register, vectors, costs, above))
    return ctus


def finish(reference, current, ctus):
    check_geometry(current, ctus)
    outputs = run_case(reference, current, ctus)
    case = Case(
        reference=reference,
        current=current,
        ctus=ctus,
        start_vector_beats=[beat for output in outputs for beat in output.start_vector_beats],
        result_beats=[beat for output in outputs for beat in output.result_beats],
    )
    return case, outputs


def check_geometry(current, ctus):
    height, width = current.shape
    for index, ctu in enumerate(ctus):
        if ctu.left and (index == 0 or ctus[index - 1].x != ctu.x - CTU_SIZE
                         or ctus[index - 1].y != ctu.y):
            raise CaseError(f"CTU {index} has the left flag without its left CTU")
        for cu in present_cus(ctu.mask):
            origin = cu_origin(cu, ctu.x, ctu.y)
            size = cu_size(cu)
            if origin[0] + size > width or origin[1] + size > height:
                raise CaseError(f"CTU {index} CU {cu} lies outside the picture")
            vectors = ctu.vectors[cu]
            if len(set(vectors)) != 8:
                raise CaseError(f"CTU {index} CU {cu} repeats an integer vector")
            for vector in vectors:
                if vector[0] % 4 or vector[1] % 4:
                    raise CaseError(f"CTU {index} CU {cu} has a fractional start vector")
                pixels = (vector[0] >> 2, vector[1] >> 2)
                if not vector_fits(origin, size, pixels, width, height):
                    raise CaseError(f"CTU {index} CU {cu} window at {vector} leaves the picture")


def merge_statistics(outputs):
    """Merge candidates considered, inside their window, and evaluated, over every PU."""
    considered = 0
    inside = 0
    evaluated = 0
    for output in outputs:
        for trace in output.traces:
            for job, instance in zip(trace.jobs, trace.instances):
                for start, pu in zip(job.starts, instance.pus):
                    considered += len(job.candidates)
                    inside += sum(offset_is_inside(subtract_vectors(candidate, start))
                                  for candidate in job.candidates)
                    evaluated += sum(item.merge_index is not None for item in pu.evaluations)
    return considered, inside, evaluated


def results_of(outputs):
    return [trace.result for output in outputs for trace in output.traces]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def build_workload():
    rng = np.random.default_rng(1101)
    # Small sub-pel motions keep most merge candidates, (0, 0) included,
    # inside the windows, which is the slowest search. A flat patch under the
    # last quadrant gives equal costs, so every tie rule is exercised there.
    motion = ZoneMotion([(1, -3), (-3, 1), (3, 3), (-1, -1), (1, 1), (-3, -3)],
                        zone_width=48, zone_height=40, shift_x=12, shift_y=6)
    reference, current = make_pictures(rng, 320, 192, motion, flat=(216, 88, 48, 48, 90))
    plans = [CtuPlan(64 + 64 * index, 64, FULL_MASK, index > 0, 0x10, 0x51F) for index in range(3)]
    return finish(reference, current, standard_ctus(rng, reference, current, motion, plans))


def build_bottom_row():
    # The picture ends 48 lines into the CTU. Windows of CUs 11, 12, 16 and 17
    # then fit only for vectors at least 4 lines up, so every zone moves up.
    rng = np.random.default_rng(1202)
    motion = ZoneMotion([(10, -27), (-7, -22), (3, -30), (-14, -25)],
                        zone_width=44, zone_height=28, shift_x=5)
    reference, current = make_pictures(rng, 256, 112, motion)
    plans = [CtuPlan(64, 64, BOTTOM_ROW_MASK, False, 0x10, 0x51F),
             CtuPlan(128, 64, BOTTOM_ROW_MASK, True, 0x0C, 0x71F)]
    return finish(reference, current, standard_ctus(rng, reference, current, motion, plans))


def build_shapes():
    rng = np.random.default_rng(1303)
    motion = ZoneMotion([(-5, 9), (17, -3), (1, -11), (-21, 6), (8, 14)],
                        zone_width=32, zone_height=40, shift_x=20)
    reference, current = make_pictures(rng, 320, 192, motion, edges=6)
    plans = [CtuPlan(64, 64, FULL_MASK, False, 0x118, 0x315),
             CtuPlan(128, 64, FULL_MASK, True, 0x10, 0x510),
             CtuPlan(192, 64, FULL_MASK, True, 0x10, 0x51F)]
    return finish(reference, current, standard_ctus(rng, reference, current, motion, plans))


def build_merge_rate():
    # CTU 0: uniform motion of (3, 3) quarter-pels past the integer vector S.
    # The nearer integer vectors are left out, so ranking picks S, and the
    # diamonds cannot reach S + (3, 3). The row above offers S, then the motion.
    # CTU 1 has merge disabled. CTU 2 stands still, (0, 0) is left out of its
    # integer vectors, and four distinct neighbours push (0, 0) to merge index 4.
    rng = np.random.default_rng(1404)
    start = (4 * 3, 4 * -2)
    truth = (start[0] + 3, start[1] + 3)
    motion = ZoneMotion([truth, (0, 0)], zone_width=192, zone_height=1024)
    reference, current = make_pictures(rng, 320, 192, motion, detail=10, edges=2)

    moving_steps = [(0, 0), (-1, 0), (0, -1), (-1, -1), (-2, 0), (0, -2), (2, -1), (-1, 2)]
    moving_above = [(True, truth), (True, start), (True, start), (True, truth),
                    (True, (truth[0] + 1, truth[1])), (False, (0, 0))]
    still_steps = [(1, 0), (0, 1), (1, 1), (2, 0), (0, 2), (2, 1), (1, 2), (2, 2)]
    still_above = [(True, (-3, -5)), (True, (6, -2)), (True, (-5, 2)), (True, (3, 6)),
                   (True, (7, 7)), (False, (0, 0))]
    plans = [
        (64, False, 0x51F, (start[0] >> 2, start[1] >> 2), moving_steps, moving_above),
        (128, True, 0x50F, (start[0] >> 2, start[1] >> 2), moving_steps, moving_above),
        (192, True, 0x51F, (0, 0), still_steps, still_above),
    ]

    ctus = []
    for x, left, control, centre, steps, above in plans:
        vectors = {}
        costs = {}
        for cu in present_cus(FULL_MASK):
            order = rng.permutation(8)
            vectors[cu] = [(4 * (centre[0] + steps[index][0]), 4 * (centre[1] + steps[index][1]))
                           for index in order]
            costs[cu] = sad_costs(reference, current, cu_origin(cu, x, 64), cu_size(cu), vectors[cu])
        beats = [NeighbourBeat(valid, vector) for valid, vector in above]
        ctus.append(CtuInput(x, 64, FULL_MASK, left, 0x40, control, vectors, costs, beats))
    return finish(reference, current, ctus)


def shaped_costs(rng, size):
    blocks = size // 4
    quarter = blocks // 4
    costs = []
    for column, row in block_order(size):
        regions = [row < quarter, row >= blocks - quarter,
                   column < quarter, column >= blocks - quarter]
        line = [int(rng.integers(30, 60)) if inside else int(rng.integers(0xE000, 0xF000))
                for inside in regions]
        line += [int(rng.integers(0xFF00, 0x10000)) for _ in range(4)]
        costs.append(line)
    return np.array(costs, dtype=np.int64)


class BlockMotion:
    """Quarter-pel motion per square block of a grid, and another motion elsewhere."""

    def __init__(self, table, block, left, top, outside):
        self.table = np.asarray(table, dtype=np.int64)
        self.block = block
        self.left = left
        self.top = top
        self.outside = outside

    def at(self, x, y):
        rows, columns = self.table.shape[:2]
        column = (x - self.left) // self.block
        row = (y - self.top) // self.block
        if 0 <= row < rows and 0 <= column < columns:
            return tuple(int(value) for value in self.table[row, column])
        return self.outside.at(x, y)

    def fields(self, width, height):
        motion_x, motion_y = self.outside.fields(width, height)
        motion_x = motion_x.copy()
        motion_y = motion_y.copy()
        rows, columns = self.table.shape[:2]
        for row in range(rows):
            for column in range(columns):
                top = self.top + row * self.block
                left = self.left + column * self.block
                motion_x[top:top + self.block, left:left + self.block] = self.table[row, column, 0]
                motion_y[top:top + self.block, left:left + self.block] = self.table[row, column, 1]
        return motion_x, motion_y


# Sub-pel motions of the merge CTUs. All lie inside the window of every start
# vector in {0, 4} x {0, 4}, and most lie out of the diamonds' reach.
MERGE_MOTIONS = [(1, 1), (3, 3), (1, 3), (3, 1), (2, 2), (3, 2), (2, 3), (0, 0)]

# Integer vectors in pixels: the cheap ones 0 to 3, and four of the others
NEAR_PIXELS = [(0, 0), (1, 0), (0, 1), (1, 1)]
FAR_PIXELS = [(-1, 0), (0, -1), (2, 1), (1, 2), (-1, -1), (2, 2), (-1, 1), (1, -1)]

# LAMBDA and CONTROL per CTU
PU_VECTOR_SETTINGS = [(0x14, 0x11F), (0x10, 0x512), (0x18, 0x411), (0x0C, 0x21C), (0x20, 0x01F)]


def build_pu_vectors():
    # Costs are shaped rather than measured. Vector 0 is cheap in the top
    # quarter of every CU, 1 in the bottom quarter, 2 in the left quarter and
    # 3 in the right quarter, so PU0 and PU1 of every shape rank differently.
    # The high costs come close to 0xFFFF, so the sums use their full width.
    # CTUs 1 to 4 use vectors 0 to 3 from {0, 4} x {0, 4} and move by 8x8
    # block among the motions that the row above offers, so long merge lists
    # lie inside the windows, (0, 0) included, and win at every index. CTUs 1
    # to 3 enable one or two shapes each, so that every instance's own
    # outcome reaches the results, and the merge limits give every count.
    rng = np.random.default_rng(1505)
    zones = ZoneMotion([(6, -7), (-11, 4), (15, 12)], zone_width=48, zone_height=48)
    block = 8
    merge_left = 64 + CTU_SIZE
    merge_width = CTU_SIZE * (len(PU_VECTOR_SETTINGS) - 1)
    table = [[MERGE_MOTIONS[int(rng.integers(0, len(MERGE_MOTIONS)))] for _ in range(merge_width // block)]
             for _ in range(CTU_SIZE // block)]
    motion = BlockMotion(table, block, merge_left, 64, zones)
    reference, current = make_pictures(rng, merge_left + merge_width + 64, 192, motion)
    height, width = current.shape

    ctus = []
    for index, (lambda_register, control_register) in enumerate(PU_VECTOR_SETTINGS):
        ctu_x, ctu_y = 64 + CTU_SIZE * index, 64
        vectors = {}
        costs = {}
        for cu in present_cus(FULL_MASK):
            origin = cu_origin(cu, ctu_x, ctu_y)
            size = cu_size(cu)
            if index == 0:
                vectors[cu] = choose_vectors(rng, zones, origin, size, width, height)
            else:
                near = [NEAR_PIXELS[item] for item in rng.permutation(len(NEAR_PIXELS))]
                far = [FAR_PIXELS[item] for item in rng.permutation(len(FAR_PIXELS))[:4]]
                vectors[cu] = [(4 * x, 4 * y) for x, y in near + far]
            costs[cu] = shaped_costs(rng, size)
        if index == 0:
            above = above_beats(rng, zones, ctu_x, ctu_y)
        else:
            order = rng.permutation(len(MERGE_MOTIONS))
            above = [NeighbourBeat(True, MERGE_MOTIONS[item]) for item in order[:6]]
        ctus.append(CtuInput(ctu_x, ctu_y, FULL_MASK, index > 0, lambda_register, control_register,
                             vectors, costs, above))
    return finish(reference, current, ctus)


def build_small():
    rng = np.random.default_rng(1606)
    motion = ZoneMotion([(-6, 3), (9, -10), (0, 5)], zone_width=36, zone_height=44, shift_y=10)
    reference, current = make_pictures(rng, 192, 160, motion)
    plans = [CtuPlan(64, 64, FULL_MASK, False, 0x10, 0x51F)]
    return finish(reference, current, standard_ctus(rng, reference, current, motion, plans))


# ----------------------------------------------------------------------------
# Checks of the cases
# ----------------------------------------------------------------------------

def check_pu_vectors(outputs):
    for number, output in enumerate(outputs):
        for trace in output.traces:
            for shape in range(SHAPE_COUNT):
                first, second = trace.start_indices[shape]
                if first == second:
                    raise CaseError(f"CTU {number} CU {trace.cu} shape {shape}: "
                                    f"PU0 and PU1 share vector {first}")

    counts = {len(job.candidates) for output in outputs for trace in output.traces for job in trace.jobs}
    if counts != set(range(6)):
        raise CaseError(f"jobs consider {sorted(counts)} merge candidates, not each of 0 to 5")
    won = {index for result in results_of(outputs)
           for flag, index in zip(result.merge_flags, result.merge_indices) if flag}
    if won != set(range(5)):
        raise CaseError(f"decided PUs are won at merge indices {sorted(won)}, not each of 0 to 4")


def winner_under(evaluations, replaced, cost):
    best = None
    for item in evaluations:
        item_cost = cost if item is replaced else item.cost
        if best is None or item_cost < best[1]:
            best = (item, item_cost)
    return best[0]


def merge_rate_winners(outputs):
    """PUs of decided shapes won by a merge candidate that loses at its AMVP rate."""
    found = []
    for output in outputs:
        for trace in output.traces:
            result = trace.result
            if result.no_shape:
                continue
            job = trace.jobs[result.shape]
            instance = trace.instances[result.shape]
            predictors = [job.predictor, instance.pus[0].vector]
            for pu, outcome in enumerate(instance.pus):
                best = outcome.best
                if best.merge_index is None:
                    continue
                amvp = best.satd + job.lam * vector_bins(best.position, predictors[pu])
                if winner_under(outcome.evaluations, best, amvp) is not best:
                    found.append((trace.cu, result.shape, pu, best.cost, amvp))
    return found


def check_merge_rate(outputs):
    if not merge_rate_winners(outputs[:1]):
        raise CaseError("no PU is won by a merge candidate that needs the merge rate")
    if any(flag for result in results_of(outputs[1:2]) for flag in result.merge_flags):
        raise CaseError("a merge candidate won with merge disabled")
    if not any(flag and index == 4 for result in results_of(outputs[2:])
               for flag, index in zip(result.merge_flags, result.merge_indices)):
        raise CaseError("no decided PU has merge index 4")


def check_shapes(outputs):
    first = results_of(outputs[:1])
    if {result.shape for result in first} != {0, 2} or any(result.no_shape for result in first):
        raise CaseError("the first CTU must use exactly shapes 0 and 2")
    if not all(result.no_shape for result in results_of(outputs[1:2])):
        raise CaseError("the second CTU must have no shape enabled")


CASES = {
    "workload": (build_workload, None),
    "bottom_row": (build_bottom_row, None),
    "shapes": (build_shapes, check_shapes),
    "merge_rate": (build_merge_rate, check_merge_rate),
    "pu_vectors": (build_pu_vectors, check_pu_vectors),
    "small": (build_small, None),
}


def build_case(name):
    builder, check = CASES[name]
    case, outputs = builder()
    if check is not None:
        check(outputs)
    return case, outputs


def summary(name, case, outputs):
    cus = sum(len(ctu.vectors) for ctu in case.ctus)
    results = results_of(outputs)
    shapes = [sum(1 for result in results if not result.no_shape and result.shape == shape)
              for shape in range(SHAPE_COUNT)]
    merges = sum(flag for result in results for flag in result.merge_flags)
    considered, inside, evaluated = merge_statistics(outputs)
    return (f"{name:<11} {len(case.ctus)} CTUs {cus:3d} CUs {len(case.result_beats):3d} results"
            f"  shapes {'/'.join(str(count) for count in shapes)}  merge PUs {merges:3d}"
            f"  merge candidates {considered:4d}, inside {inside:4d}, evaluated {evaluated:4d}")


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help=f"cases to write, all when none is given ({', '.join(CASES)})")
    parser.add_argument("--out", type=Path, default=CASES_DIRECTORY)
    options = parser.parse_args(arguments)
    unknown = [name for name in options.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    for name in options.cases or list(CASES):
        try:
            case, outputs = build_case(name)
        except CaseError as error:
            print(f"{name}: {error}", file=sys.stderr)
            return 1
        write_case(options.out / name, case)
        print(summary(name, case, outputs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
