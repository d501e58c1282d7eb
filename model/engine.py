# ============================================================================
# engine.py   CTU processing, decision and link beats
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from model.candidates import (NeighbourContext, merge_count, merge_list,
                              neighbour_vectors, pu0_predictor)
from model.fields import pack_vector32, put_field, transpose_vector
from model.geometry import (SHAPE_COUNT, cu_origin, cu_size, mask_is_legal,
                            present_cus, pu_rectangles, shape_is_transposed)
from model.filters import LUMA_TAPS
from model.ranking import VECTOR_COUNT, pack_start_vector_beat, rank_start_vectors
from model.search import (InstanceJob, cut_window, job_beats, orient,
                          pack_instance_result, run_instance)

COST_SATURATION = 0xFFFF


@dataclass
class CtuInput:
    x: int
    y: int
    mask: int
    left: bool
    lambda_register: int
    control_register: int
    vectors: dict
    costs: dict
    above: list


@dataclass
class Settings:
    lam: int
    shapes: int
    merge_enable: bool
    merge_limit: int


def capture_settings(lambda_register, control_register):
    return Settings(
        lam=lambda_register & 0xFF,
        shapes=control_register & 0xF,
        merge_enable=bool((control_register >> 4) & 1),
        merge_limit=min((control_register >> 8) & 0x7, 5),
    )


# ----------------------------------------------------------------------------
# Decision and result
# ----------------------------------------------------------------------------

@dataclass
class CuResult:
    cu: int
    no_shape: bool
    shape: int = 0
    vectors: list = field(default_factory=lambda: [(0, 0), (0, 0)])
    merge_flags: list = field(default_factory=lambda: [False, False])
    merge_indices: list = field(default_factory=lambda: [0, 0])
    satd: int = 0
    cost: int = 0
    bins: int = 0


def shape_cost(instance, lam):
    return instance.satd + lam * instance.bins


def decide(cu, instances, settings):
    enabled = [shape for shape in range(SHAPE_COUNT) if (settings.shapes >> shape) & 1]
    if not enabled:
        return CuResult(cu, True)

    best = enabled[0]
    for shape in enabled[1:]:
        if shape_cost(instances[shape], settings.lam) < shape_cost(instances[best], settings.lam):
            best = shape

    instance = instances[best]
    vectors = instance.vectors
    if shape_is_transposed(best):
        vectors = [transpose_vector(vector) for vector in vectors]
    return CuResult(
        cu=cu,
        no_shape=False,
        shape=best,
        vectors=vectors,
        merge_flags=[pu.merge_flag for pu in instance.pus],
        merge_indices=[pu.best.merge_index or 0 for pu in instance.pus],
        satd=instance.satd,
        cost=shape_cost(instance, settings.lam),
        bins=instance.bins,
    )


def pack_result(result):
    word = put_field(0, 0, 5, result.cu)
    if result.no_shape:
        return put_field(word, 7, 1, 1)
    word = put_field(word, 5, 2, result.shape)
    for pu, low in ((0, 8), (1, 12)):
        if result.merge_flags[pu]:
            word = put_field(word, low, 1, 1)
            word = put_field(word, low + 1, 3, result.merge_indices[pu])
    word = put_field(word, 16, 32, pack_vector32(result.vectors[0]))
    word = put_field(word, 48, 32, pack_vector32(result.vectors[1]))
    word = put_field(word, 80, 20, result.satd)
    word = put_field(word, 100, 21, result.cost)
    return put_field(word, 121, 7, result.bins)


# ----------------------------------------------------------------------------
# Link beats
# ----------------------------------------------------------------------------

def cost_beats(ctu):
    """(last, data) pairs of the cost link for one CTU."""
    beats = [(0, ctu.mask | (int(ctu.left) << 20))]
    for cu in present_cus(ctu.mask):
        vectors = ctu.vectors[cu]
        for half in range(2):
            data = 0
            for slot in range(4):
                data |= pack_vector32(vectors[4 * half + slot]) << (32 * slot)
            beats.append((0, data))
        costs = ctu.costs[cu]
        for block, row in enumerate(costs):
            data = 0
            for vector in range(VECTOR_COUNT):
                data |= min(int(row[vector]), COST_SATURATION) << (16 * vector)
            beats.append((int(block == len(costs) - 1), data))
    return beats


def neighbour_beats(ctu):
    beats = []
    for column, beat in enumerate(ctu.above):
        data = pack_vector32(beat.vector) | (int(beat.valid) << 32)
        beats.append((int(column == len(ctu.above) - 1), data))
    return beats


# ----------------------------------------------------------------------------
# CU and CTU processing
# ----------------------------------------------------------------------------

@dataclass
class CuTrace:
    """Everything the model computed for one CU, for checks and debugging."""
    cu: int
    start_indices: list
    predictor: tuple
    merge_entries: list
    jobs: list
    instances: list
    result: CuResult


def instance_inputs(ref, cur, origin, size, shape, starts):
    windows = []
    currents = []
    transposed = shape_is_transposed(shape)
    for (x, y, width, height), start in zip(pu_rectangles(shape, size), starts):
        px = origin[0] + x
        py = origin[1] + y
        windows.append(orient(cut_window(ref, px, py, width, height, start), transposed))
        currents.append(orient(cur[py:py + height, px:px + width], transposed))
    return windows, currents


def run_cu(ref, cur, ctu, cu, settings, context, buffer, taps=LUMA_TAPS):
    size = cu_size(cu)
    origin = cu_origin(cu, ctu.x, ctu.y)
    costs = np.asarray(ctu.costs[cu], dtype=np.int64)
    indices = rank_start_vectors(np.minimum(costs, COST_SATURATION), size)

    vectors = neighbour_vectors(cu, context)
    predictor = pu0_predictor(vectors)
    entries = merge_list(vectors)
    candidates = entries[:merge_count(settings.merge_enable, settings.merge_limit, len(entries))]

    jobs = []
    instances = []
    for shape in range(SHAPE_COUNT):
        starts = [ctu.vectors[cu][indices[shape][pu]] for pu in range(2)]
        windows, currents = instance_inputs(ref, cur, origin, size, shape, starts)
        if shape_is_transposed(shape):
            starts = [transpose_vector(vector) for vector in starts]
            job_predictor = transpose_vector(predictor)
            job_candidates = [transpose_vector(vector) for vector in candidates]
        else:
            job_predictor = predictor
            job_candidates = list(candidates)
        job = InstanceJob(cu, size, shape, buffer, settings.lam, starts,
                          job_predictor, job_candidates)
        jobs.append(job)
        instances.append(run_instance(job, windows, currents, taps))

    result = decide(cu, instances, settings)
    return CuTrace(cu, indices, predictor, entries, jobs, instances, result)


@dataclass
class CtuOutput:
    traces: list
    start_vector_beats: list
    result_beats: list

    @property
    def results(self):
        return {trace.cu: trace.result for trace in self.traces}


def run_ctu(ref, cur, ctu, left_results, first_buffer=0, taps=LUMA_TAPS):
    if not mask_is_legal(ctu.mask):
        raise ValueError(f"illegal CU-present mask {ctu.mask:#x}")
    settings = capture_settings(ctu.lambda_register, ctu.control_register)
    context = NeighbourContext({}, left_results if ctu.left else None, ctu.above)

    traces = []
    for ordinal, cu in enumerate(present_cus(ctu.mask)):
        trace = run_cu(ref, cur, ctu, cu, settings, context, (first_buffer + ordinal) % 2, taps)
        context.current_results[cu] = trace.result
        traces.append(trace)

    return CtuOutput(
        traces=traces,
        start_vector_beats=[pack_start_vector_beat(t.cu, t.start_indices) for t in traces],
        result_beats=[pack_result(t.result) for t in traces],
    )


def run_case(ref, cur, ctus, taps=LUMA_TAPS):
    """Process consecutive CTUs from reset. A CTU with the left flag uses the previous CTU."""
    outputs = []
    left_results = None
    buffer = 0
    for ctu in ctus:
        output = run_ctu(ref, cur, ctu, left_results, buffer, taps)
        outputs.append(output)
        left_results = output.results
        buffer = (buffer + len(output.traces)) % 2
    return outputs


def instance_job_beats(trace):
    return [job_beats(job) for job in trace.jobs]


def instance_result_words(trace):
    return [pack_instance_result(instance) for instance in trace.instances]
