# ============================================================================
# scene.py   Synthetic pictures, motion and integer-search costs
# ============================================================================

import numpy as np

from model.candidates import NeighbourBeat
from model.geometry import block_order, cu_origin, cu_size, present_cus

SCALE = 4
MARGIN = 40

NEAR_STEPS = ((0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, -1), (1, -1),
              (-1, 1), (2, 0), (-2, 0), (0, 2), (0, -2), (2, 1), (-1, 2), (-2, -1))


# ----------------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------------

def box_blur(samples, radius, axis):
    """Integer running mean over 2 * radius + 1 samples, edges held."""
    padding = [(0, 0), (0, 0)]
    padding[axis] = (radius + 1, radius)
    padded = np.pad(samples, padding, mode="edge")
    running = np.cumsum(padded, axis=axis)
    upper = np.take(running, np.arange(2 * radius + 1, running.shape[axis]), axis=axis)
    lower = np.take(running, np.arange(0, running.shape[axis] - 2 * radius - 1), axis=axis)
    return (upper - lower) // (2 * radius + 1)


def smooth(samples, radius):
    return box_blur(box_blur(samples, radius, 0), radius, 1)


def upsample(grid, factor, height, width):
    return np.repeat(np.repeat(grid, factor, axis=0), factor, axis=1)[:height, :width]


def make_canvas(rng, width, height, detail, edges):
    """Scene at four samples per pixel, with a margin for displaced reads."""
    canvas_height = SCALE * (height + 2 * MARGIN)
    canvas_width = SCALE * (width + 2 * MARGIN)
    rows, columns = np.mgrid[0:canvas_height, 0:canvas_width]

    # Gradients
    scene = 50 + (columns * 90) // canvas_width + (rows * 60) // canvas_height

    # Large blobs
    step = SCALE * 24
    coarse = rng.integers(-40, 41, size=(canvas_height // step + 2, canvas_width // step + 2))
    scene = scene + smooth(upsample(coarse, step, canvas_height, canvas_width), step // 2)

    # Fine texture
    step = SCALE * 2
    fine = rng.integers(-detail, detail + 1, size=(canvas_height // step + 2, canvas_width // step + 2))
    scene = scene + smooth(upsample(fine, step, canvas_height, canvas_width), 5)

    # Straight edges
    for _ in range(edges):
        angle_x, angle_y = rng.integers(-100, 101, size=2)
        centre_x = rng.integers(0, canvas_width)
        centre_y = rng.integers(0, canvas_height)
        side = angle_x * (columns - centre_x) + angle_y * (rows - centre_y) > 0
        scene = scene + smooth(side.astype(np.int64) * int(rng.integers(-50, 51)), 3)

    return np.clip(scene, 0, 255)


def sample_canvas(canvas, x_quarters, y_quarters):
    return canvas[y_quarters + SCALE * MARGIN, x_quarters + SCALE * MARGIN]


def add_noise(rng, picture, amplitude):
    noise = rng.integers(-amplitude, amplitude + 1, size=picture.shape)
    return np.clip(picture + noise, 0, 255).astype(np.uint8)


# ----------------------------------------------------------------------------
# Motion
# ----------------------------------------------------------------------------

class ZoneMotion:
    """Quarter-pel motion by rectangular zone. A CU at p matches the reference at p + m."""

    def __init__(self, motions, zone_width, zone_height, shift_x=0, shift_y=0):
        self.motions = [tuple(motion) for motion in motions]
        self.zone_width = zone_width
        self.zone_height = zone_height
        self.shift_x = shift_x
        self.shift_y = shift_y

    def zone(self, x, y):
        column = (x + self.shift_x) // self.zone_width
        row = (y + self.shift_y) // self.zone_height
        return (column + 3 * row) % len(self.motions)

    def at(self, x, y):
        return self.motions[self.zone(x, y)]

    def fields(self, width, height):
        rows, columns = np.mgrid[0:height, 0:width]
        zones = self.zone(columns, rows)
        table = np.array(self.motions, dtype=np.int64)
        return table[zones, 0], table[zones, 1]


def make_pictures(rng, width, height, motion, detail=24, edges=4, noise=2, flat=None):
    """Reference and current picture. flat is (x, y, width, height, value) of a noise-free patch."""
    canvas = make_canvas(rng, width, height, detail, edges)
    rows, columns = np.mgrid[0:height, 0:width]
    current = sample_canvas(canvas, SCALE * columns, SCALE * rows)

    # The reference shows at q what the current picture shows at q - m
    motion_x, motion_y = motion.fields(width, height)
    reference = sample_canvas(canvas, SCALE * columns - motion_x, SCALE * rows - motion_y)

    reference = add_noise(rng, reference, noise)
    current = add_noise(rng, current, noise)
    if flat is not None:
        x, y, patch_width, patch_height, value = flat
        reference[y:y + patch_height, x:x + patch_width] = value
        current[y:y + patch_height, x:x + patch_width] = value
    return reference, current


# ----------------------------------------------------------------------------
# Integer search stand-in
# ----------------------------------------------------------------------------

def vector_fits(origin, size, vector, width, height):
    """True when every window of the CU at this integer vector lies inside the picture."""
    x = origin[0] + vector[0]
    y = origin[1] + vector[1]
    return x - 4 >= 0 and y - 4 >= 0 and x + size + 4 <= width and y + size + 4 <= height


def round_to_pixels(quarters):
    return (quarters + 2) >> 2


def choose_vectors(rng, motion, origin, size, width, height, steps=NEAR_STEPS):
    """Eight distinct integer vectors (quarter-pel units) near the true motion of the CU."""
    probes = [(origin[0] + size // 2, origin[1] + size // 2), origin,
              (origin[0] + size - 1, origin[1]), (origin[0], origin[1] + size - 1),
              (origin[0] + size - 1, origin[1] + size - 1)]
    centres = []
    for x, y in probes:
        mx, my = motion.at(x, y)
        centre = (round_to_pixels(mx), round_to_pixels(my))
        if centre not in centres:
            centres.append(centre)

    chosen = []
    for step in steps:
        for centre in centres:
            vector = (centre[0] + step[0], centre[1] + step[1])
            if vector not in chosen and vector_fits(origin, size, vector, width, height):
                chosen.append(vector)
    if len(chosen) < 8:
        raise ValueError(f"too few integer vectors fit for the CU at {origin}")
    chosen = chosen[:8]
    order = rng.permutation(8)
    return [(4 * chosen[index][0], 4 * chosen[index][1]) for index in order]


def sad_costs(reference, current, origin, size, vectors):
    """4x4 SADs in z-order, one column per vector, saturated to 16 bits."""
    x, y = origin
    block = current[y:y + size, x:x + size].astype(np.int64)
    order = block_order(size)
    costs = np.zeros((len(order), len(vectors)), dtype=np.int64)
    for index, (vx, vy) in enumerate(vectors):
        left = x + (vx >> 2)
        top = y + (vy >> 2)
        shifted = reference[top:top + size, left:left + size].astype(np.int64)
        sums = np.abs(block - shifted).reshape(size // 4, 4, size // 4, 4).sum(axis=(1, 3))
        costs[:, index] = [sums[row, column] for column, row in order]
    return np.minimum(costs, 0xFFFF)


def ctu_vectors_and_costs(rng, reference, current, motion, ctu_x, ctu_y, mask):
    height, width = current.shape
    vectors = {}
    costs = {}
    for cu in present_cus(mask):
        origin = cu_origin(cu, ctu_x, ctu_y)
        size = cu_size(cu)
        vectors[cu] = choose_vectors(rng, motion, origin, size, width, height)
        costs[cu] = sad_costs(reference, current, origin, size, vectors[cu])
    return vectors, costs


def above_beats(rng, motion, ctu_x, ctu_y, valid_share=5, jitter=2):
    """Neighbour beats of the row above, close to the local motion, mostly valid."""
    beats = []
    for column in range(-1, 5):
        mx, my = motion.at(ctu_x + 16 * column + 8, ctu_y - 8)
        dx, dy = rng.integers(-jitter, jitter + 1, size=2)
        valid = ctu_y > 0 and rng.integers(0, 6) < valid_share
        beats.append(NeighbourBeat(bool(valid), (int(mx + dx), int(my + dy))))
    return beats
