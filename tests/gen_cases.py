#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py
# Writes the testbench case files from the model
# ==========================================================================

import argparse
import pathlib
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import ame_model as m  # noqa: E402

CASE_ROOT = ROOT / "tests" / "cases"
STEPS = (m.FAIL_VALID, m.FAIL_INLIERS, m.FAIL_RANGE, m.FAIL_WARP)


# --------------------------------------------------------------------------
# Texture
# --------------------------------------------------------------------------

def blur(image, sigma):
    radius = int(3 * sigma) + 1
    taps = np.exp(-0.5 * (np.arange(-radius, radius + 1) / sigma) ** 2)
    taps /= taps.sum()
    padded = np.pad(image, radius, mode="reflect")
    rows = np.apply_along_axis(np.convolve, 1, padded, taps, mode="valid")
    return np.apply_along_axis(np.convolve, 0, rows, taps, mode="valid")


def texture(rng, size=80, detail=5.0):
    """Smooth noise at three scales, straight edges and fixed fine detail."""
    image = np.zeros((size, size))
    for sigma, weight in ((1.2, 0.5), (3.0, 0.8), (8.0, 1.0)):
        layer = blur(rng.standard_normal((size, size)), sigma)
        image += weight * layer / layer.std()

    # edges: half-planes with a step
    y, x = np.mgrid[0:size, 0:size]
    for _ in range(int(rng.integers(3, 7))):
        angle = rng.uniform(0, np.pi)
        offset = rng.uniform(-0.4, 0.4) * size
        side = (x - size / 2) * np.cos(angle) + (y - size / 2) * np.sin(angle) > offset
        image += rng.uniform(-1.2, 1.2) * side

    image = (image - image.mean()) / image.std()
    image = 128 + 32 * image + rng.normal(0, detail, (size, size))
    return np.clip(np.rint(image), 0, 255).astype(np.uint8)


def add_noise(rng, block, spread):
    noise = rng.integers(-spread, spread + 1, block.shape)
    return np.clip(block.astype(int) + noise, 0, 255).astype(np.uint8)


# --------------------------------------------------------------------------
# Ordinary content: true affine motion sampled at integer pel
# --------------------------------------------------------------------------

def random_motion(rng, zoom=0.05, shift=4.0):
    return (rng.uniform(-shift, shift - 0.5), rng.uniform(-shift, shift - 0.5),
            rng.uniform(-zoom, zoom), rng.uniform(-zoom, zoom))


def affine_ctu(rng, motion, noise=2.0, occlusions=0, outlier_share=0.0):
    """Window and source whose source follows the motion (tx, ty, zoom, rotation)."""
    window = texture(rng)
    tx, ty, zoom, rotation = motion
    y, x = np.mgrid[0:64, 0:64].astype(float)
    cx, cy = x - 31.5, y - 31.5
    mvx = tx + zoom * cx - rotation * cy
    mvy = ty + rotation * cx + zoom * cy
    xs = np.clip(np.rint(x + 8 + mvx), 0, 79).astype(int)
    ys = np.clip(np.rint(y + 8 + mvy), 0, 79).astype(int)
    source = window[ys, xs].astype(float) + rng.normal(0, noise, (64, 64))
    source = np.clip(np.rint(source), 0, 255).astype(np.uint8)

    # occluded rectangles and scattered outlier subblocks from other pictures
    other = texture(rng, 64)
    for _ in range(occlusions):
        width, height = rng.integers(6, 22, 2)
        left, top = rng.integers(0, 64 - width), rng.integers(0, 64 - height)
        source[top:top + height, left:left + width] = other[top:top + height, left:left + width]
    if outlier_share:
        other = texture(rng, 64)
        for index in np.flatnonzero(rng.random(256) < outlier_share):
            bx, by = index % 16, index // 16
            source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = other[4 * by:4 * by + 4, 4 * bx:4 * bx + 4]
    return window, source


# --------------------------------------------------------------------------
# Directed content: the search returns a chosen field
# --------------------------------------------------------------------------

class FieldBuilder:
    """Chosen vector per subblock, exact ties and flat areas, then a source to match."""

    def __init__(self, rng):
        self.rng = rng
        self.window = texture(rng, detail=8.0)
        self.field = [(0, 0)] * 256
        self.ties = []
        self.flat = []

    def set(self, bx, by, dx, dy):
        self.field[16 * by + bx] = (int(dx), int(dy))

    def quadrant(self, quadrant, function):
        qx, qy = 8 * (quadrant % 2), 8 * (quadrant // 2)
        for j in range(8):
            for i in range(8):
                dx, dy = function(i, j)
                self.set(qx + i, qy + j, clamp_vector(dx), clamp_vector(dy))

    def tie(self, bx, by, loser):
        """Copy the chosen block to a later candidate, so both give one SAD."""
        self.ties.append((bx, by, loser))

    def flat_area(self, bx0, by0, value):
        """Subblocks bx0..15, by0..15 see a constant picture: every SAD is 0."""
        self.flat.append((bx0, by0, value))

    def build(self, noise=2):
        window = self.window
        targets = {(4 * (k % 16) + dx + 8, 4 * (k // 16) + dy + 8)
                   for k, (dx, dy) in enumerate(self.field)}
        for bx0, by0, value in self.flat:
            window[4 * by0:, 4 * bx0:] = value
        for bx, by, (lx, ly) in self.ties:
            dx, dy = self.field[16 * by + bx]
            x0, y0 = 4 * bx + dx + 8, 4 * by + dy + 8
            x1, y1 = 4 * bx + lx + 8, 4 * by + ly + 8
            assert abs(x1 - x0) >= 4 or abs(y1 - y0) >= 4
            assert (ly, lx) > (dy, dx)
            assert (x1, y1) not in targets, f"tie copy of ({bx}, {by}) lands on another chosen block"
            window[y1:y1 + 4, x1:x1 + 4] = window[y0:y0 + 4, x0:x0 + 4]

        source = np.zeros((64, 64), dtype=np.uint8)
        for index, (dx, dy) in enumerate(self.field):
            bx, by = index % 16, index // 16
            x, y = 4 * bx + dx + 8, 4 * by + dy + 8
            source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = window[y:y + 4, x:x + 4]
        noisy = add_noise(self.rng, source, noise)
        for bx0, by0, value in self.flat:
            noisy[4 * by0:, 4 * bx0:] = value
        return window, noisy

    def expected(self, index):
        for bx0, by0, _ in self.flat:
            if index % 16 >= bx0 and index // 16 >= by0:
                return (-8, -8)
        return self.field[index]


def clamp_vector(value):
    return max(-8, min(7, int(value)))


def round_half_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


def check_field(builder, window, source):
    field = m.search(window, source)
    wrong = [(index, field[index], builder.expected(index)) for index in range(256)
             if field[index][:2] != builder.expected(index)]
    if wrong:
        raise RuntimeError(f"search differs from the chosen field at {wrong}")

    # a later copy may overwrite an earlier pair, so the ties are checked too
    sads = m.search_sads(window, source)
    for bx, by, (lx, ly) in builder.ties:
        dx, dy = field[16 * by + bx][:2]
        if sads[ly + 8, lx + 8, by, bx] != sads[dy + 8, dx + 8, by, bx]:
            raise RuntimeError(f"tie at ({bx}, {by}) is not exact")
    return field


# --------------------------------------------------------------------------
# Directed CTUs
# --------------------------------------------------------------------------

def directed_ctus(rng):
    ctus = []

    # 32x32 review case (north-west), ties (north-east), overlapping outliers
    # (south-west), flat area with all-equal SADs (south-east)
    builder = FieldBuilder(rng)
    builder.quadrant(0, lambda i, j: (-1, 0) if (i, j) in ((3, 3), (4, 4)) else (0, 0))
    builder.quadrant(1, lambda i, j: (2, -1))
    for bx, by, loser in ((9, 1, (-5, 3)), (10, 2, (7, -1)), (12, 3, (-8, 7)),
                          (14, 5, (7, -1)), (11, 6, (2, 4)), (8, 7, (-7, 0))):
        builder.tie(bx, by, loser)
    builder.quadrant(2, lambda i, j: (round_half_away(0.25 * (i - 3.5)),
                                      round_half_away(0.25 * (j - 3.5)) + 1))
    for (i, j), vector in (((3, 3), (-8, 7)), ((4, 4), (7, -8)), ((0, 0), (7, 7)),
                           ((7, 0), (-8, -8)), ((2, 5), (6, -6)), ((5, 2), (-7, 5)),
                           ((3, 4), (5, 5))):
        builder.set(i, 8 + j, *vector)
    builder.quadrant(3, lambda i, j: (-8, -8))
    builder.flat_area(12, 12, 90)
    window, source = builder.build()
    check_field(builder, window, source)
    ctus.append(dict(window=window, source=source, tag=0x00, pred_x=10, pred_y=-7,
                     valid_w=16, valid_h=16, thr=0x020, mul=0x40))

    # 16x32 review case (north-east), ties (north-west), outlier clusters
    builder = FieldBuilder(rng)
    review = {(3, 3): (1, 0), (3, 4): (1, 0), (2, 3): (1, 0), (2, 7): (0, 1), (1, 4): (0, 1)}
    builder.quadrant(1, lambda i, j: review.get((i, j), (0, 0)))
    builder.quadrant(0, lambda i, j: (-5, 4))
    for bx, by, loser in ((1, 1, (-1, 5)), (3, 1, (2, 4)), (5, 2, (-1, 7)),
                          (2, 4, (6, 4)), (6, 5, (1, 6)), (0, 7, (7, 7)), (7, 7, (2, 5))):
        builder.tie(bx, by, loser)
    # south-west: steep v against flat u, so the model reaches past -8 at the
    # left edge (window clip at 0), with outlier clusters on top
    builder.quadrant(2, lambda i, j: (-8, round_half_away(-1.2 * (i - 3.5))))
    for i, j in ((2, 2), (3, 2), (2, 3), (3, 3)):
        builder.set(i, 8 + j, int(rng.integers(-8, 8)), int(rng.integers(-8, 8)))
    for j in range(8):
        builder.set(6, 8 + j, int(rng.integers(-8, 8)), int(rng.integers(-8, 8)))

    # south-east: the mirror at the right edge (window clip at 76)
    builder.quadrant(3, lambda i, j: (7, round_half_away(1.2 * (i - 3.5))))
    for i, j in ((1, 1), (6, 6), (1, 6), (4, 3)):
        builder.set(8 + i, 8 + j, int(rng.integers(-8, 8)), int(rng.integers(-8, 8)))
    window, source = builder.build()
    check_field(builder, window, source)
    ctus.append(dict(window=window, source=source, tag=0xFF, pred_x=0, pred_y=0,
                     valid_w=16, valid_h=16, thr=0x060, mul=0xFF))

    # predictor at the ends: x high and y low, then the mirror
    for pred_x, pred_y, tag in ((8191, -8192, 0xA5), (-8192, 8191, 0x5A)):
        sx = 1 if pred_x > 0 else -1
        sy = 1 if pred_y > 0 else -1
        builder = FieldBuilder(rng)

        # in range only at zero or away from the end
        builder.quadrant(0, lambda i, j: (0, 0))
        builder.quadrant(1, lambda i, j: (7 if sx > 0 else -8, -sy * (i % 3)))
        builder.quadrant(2, lambda i, j: (-sx * (j % 2), -8 if sy < 0 else 7))

        # zoom toward the end: top corners in range, lower rows clipped
        builder.quadrant(3, lambda i, j: (-sx * round_half_away(0.5 * i),
                                          sy * round_half_away(0.5 * j)))
        window, source = builder.build()
        check_field(builder, window, source)
        ctus.append(dict(window=window, source=source, tag=tag, pred_x=pred_x, pred_y=pred_y,
                         valid_w=16, valid_h=16, thr=0x020, mul=0xFF))
    return ctus


# --------------------------------------------------------------------------
# Other cases
# --------------------------------------------------------------------------

def ordinary_ctu(rng, tag, thr=m.THR_DEFAULT, mul=m.MUL_DEFAULT, valid_w=16, valid_h=16,
                 occlusions=None, outlier_share=0.0, zoom=0.05, pred_range=8000):
    if occlusions is None:
        occlusions = int(rng.integers(0, 3))
    window, source = affine_ctu(rng, random_motion(rng, zoom), occlusions=occlusions,
                                outlier_share=outlier_share)
    return dict(window=window, source=source, tag=tag,
                pred_x=int(rng.integers(-pred_range, pred_range + 1)),
                pred_y=int(rng.integers(-pred_range, pred_range + 1)),
                valid_w=valid_w, valid_h=valid_h, thr=thr, mul=mul)


def random_ctus(rng):
    return [ordinary_ctu(rng, 0x10 + k, thr=int(rng.integers(8, 96)), mul=int(rng.integers(0x12, 0x30)),
                         occlusions=int(rng.integers(0, 4)), zoom=0.06)
            for k in range(3)]


def edge_ctus(rng):
    return [ordinary_ctu(rng, 0xE0 + k, valid_w=w, valid_h=h)
            for k, (w, h) in enumerate(((7, 31), (1, 0), (20, 7)))]


def outlier_ctus(rng):
    return [ordinary_ctu(rng, 0x0A, thr=0x010, occlusions=3, outlier_share=0.45),
            ordinary_ctu(rng, 0x0B, thr=0x020, occlusions=2, outlier_share=0.6)]


def config_ctus(rng):
    settings = ((0x020, 0x18), (0x000, 0x10), (0xFFF, 0xFF), (0x008, 0x14), (0x060, 0x00), (0x031, 0x1C))
    return [ordinary_ctu(rng, 0xC0 + k, thr=thr, mul=mul) for k, (thr, mul) in enumerate(settings)]


def workload_ctus(rng):
    return [ordinary_ctu(rng, 0x50 + k) for k in range(6)]


def short_ctus(rng):
    return [ordinary_ctu(rng, 0x5C + k) for k in range(2)]


def hold_ctus(rng):
    """Every CU passing, then mixed warp verdicts, each before a CTU with no valid subblock."""
    return [ordinary_ctu(rng, 0x70, mul=0xFF),
            ordinary_ctu(rng, 0x71, valid_h=0),
            ordinary_ctu(rng, 0x72, mul=0x12),
            ordinary_ctu(rng, 0x73, valid_w=0)]


# --------------------------------------------------------------------------
# Worst warp rate: every reference block across two window words
# --------------------------------------------------------------------------

# The warp reads a 4x4 block at window x in two words when x mod 16 exceeds
# 12, and x = 4 bx + 8 + rx, so every block of a CU spans two words only if
# its fitted rx falls by 4 pel a column and the refit has no rotation. A
# smooth field cannot do that across a 32-pel CU within the search range.
# This field leaves every CU a few inliers on such a line, which the refit
# follows at RES_THR 4 pel. It is one quadrant, [row][column], repeated in
# all four, as search_worst_field(WORST_SEED) prints it.
WORST_THR = 0x040
WORST_SEED = 1
WORST_DX = (
    (5, 1, -6, -6, 6, 2, -1, -6),
    (6, 6, 2, -7, 7, 2, -1, -6),
    (7, -4, -8, -1, 7, -5, -6, -6),
    (7, -5, -2, -5, 5, 3, -2, -6),
    (7, 3, -2, -5, 7, 1, -2, -6),
    (1, 6, 4, -5, 7, -6, -8, -1),
    (6, 2, -3, -6, 7, -2, 3, -6),
    (7, -3, -2, -2, 7, 7, -3, -7),
)
WORST_DY = (
    (7, 7, -1, 7, 7, 7, 7, 7),
    (-5, -4, 7, 3, 4, -5, 7, 4),
    (2, -6, -2, -8, -1, -8, 7, -6),
    (-4, -3, -8, -8, -2, -2, -3, -4),
    (7, 7, 4, 5, 7, 7, 7, 7),
    (1, -4, -5, 2, -7, 7, 1, 4),
    (-3, -3, -7, -3, 0, 4, -1, -6),
    (-8, -1, -7, 0, -5, -8, -8, -6),
)


def spanning_blocks(field, cu, thr):
    """Blocks of a CU whose reference spans two window words; None if its fit fails."""
    cu_x, cu_y, w_sb, h_sb = cu
    fit = m.fit_cu(field, cu_x, cu_y, w_sb, h_sb, 16, 16, thr, 0, 0)
    if not fit["pass"]:
        return None
    vectors = m.subblock_vectors(fit["cpv0_x"], fit["cpv0_y"], fit["cpv1_x"], fit["cpv1_y"],
                                 w_sb, h_sb)
    count = 0
    for j in range(h_sb):
        for i in range(w_sb):
            rx = m.round_shift(vectors[j][i][0], 4)
            count += m.clip(8 * cu_x + 4 * i + rx + 8, 0, m.WINDOW_CLIP) % 16 > 12
    return count


def search_worst_field(seed, steps=400000):
    """Anneal the north-west quadrant's field from the ideal sawtooth.

    The score is the number of spanning blocks over the quadrant's 49 CUs,
    with a CU whose fit fails counted at -1000. Later rounds restart from
    the best field at a lower temperature until all 576 blocks span.
    """
    rng = np.random.default_rng(seed)
    cus = [cu for cu in m.cu_list() if cu[0] < 4 and cu[1] < 4]
    goal = sum(w_sb * h_sb for _, _, w_sb, h_sb in cus)
    owners = {(bx, by): [n for n, (x, y, w_sb, h_sb) in enumerate(cus)
                         if 2 * x <= bx < 2 * x + w_sb and 2 * y <= by < 2 * y + h_sb]
              for by in range(8) for bx in range(8)}

    def score(field, n):
        count = spanning_blocks(field, cus[n], WORST_THR)
        return -1000 if count is None else count

    field = [(6 - 4 * (k % 4), 6 - 4 * (k // 16 % 4), 0) for k in range(256)]
    best = (sum(score(field, n) for n in range(len(cus))), list(field))
    for temperature, length in ((3.0, steps),) + ((1.0, steps // 3),) * 4:
        field = list(best[1])
        scores = [score(field, n) for n in range(len(cus))]
        total = sum(scores)
        for step in range(length):
            if best[0] == goal:
                return best
            bx, by, part, change = (int(x) for x in rng.integers((0, 0, 0, -3), (8, 8, 2, 4)))
            k = 16 * by + bx
            old = field[k]
            vector = list(old)
            vector[part] = max(-8, min(7, vector[part] + change))
            if vector[part] == old[part]:
                continue
            field[k] = tuple(vector)
            changed = {n: score(field, n) for n in owners[(bx, by)]}
            delta = sum(changed[n] - scores[n] for n in changed)
            heat = temperature * (1 - step / length) + 0.05
            if delta >= 0 or rng.random() < np.exp(delta / heat):
                for n, count in changed.items():
                    scores[n] = count
                total += delta
                if total > best[0]:
                    best = (total, list(field))
            else:
                field[k] = old
    return best


def worst_ctus(rng):
    ctus = []
    for k in range(6):
        builder = FieldBuilder(rng)
        for quadrant in range(4):
            builder.quadrant(quadrant, lambda i, j: (WORST_DX[j][i], WORST_DY[j][i]))
        window, source = builder.build()
        check_field(builder, window, source)
        ctus.append(dict(window=window, source=source, tag=0x90 + k,
                         pred_x=int(rng.integers(-8000, 8001)), pred_y=int(rng.integers(-8000, 8001)),
                         valid_w=16, valid_h=16, thr=WORST_THR, mul=0xFF))
    return ctus


# --------------------------------------------------------------------------
# Stress: every CU passes, warped blocks at every stored byte and edge
# --------------------------------------------------------------------------

# A 2x2 CU whose field is flat in one component and steps by 8 pel across
# the CU in the other fits a rotation that the flat component cannot follow,
# so its fitted value overshoots by 2 pel on one side. A patch on the CTU's
# edge thus puts blocks 1 or 2 pel outside the window. Entries are (u, v) at
# [j][i].
STRESS_THR = 0xFFF
STRESS_MUL = 0xFF
STRESS_NOISE = 6
STRESS_PATCHES = {
    "left": (((-8, 7), (-8, -1)), ((-8, 7), (-8, -1))),
    "right": (((7, -8), (7, 0)), ((7, -8), (7, 0))),
    "top": (((-8, -8), (-8, -8)), ((0, -8), (0, -8))),
    "bottom": (((7, 7), (7, 7)), ((-1, 7), (-1, 7))),
}


def stress_patch(builder, edge, slot):
    bx, by = {"left": (0, 2 * slot), "right": (14, 2 * slot),
              "top": (2 * slot, 0), "bottom": (2 * slot, 14)}[edge]
    for j, row in enumerate(STRESS_PATCHES[edge]):
        for i, (u, v) in enumerate(row):
            builder.set(bx + i, by + j, u, v)


def stress_ctus(rng):
    ctus = []
    for k in range(6):
        builder = FieldBuilder(rng)

        # strong zoom and rotation, clamped to the search range
        tx, ty = rng.uniform(-3, 3, 2)
        zoom, rotation = rng.uniform(-1.5, 1.5, 2)
        for by in range(16):
            for bx in range(16):
                cx, cy = bx - 7.5, by - 7.5
                u = tx + zoom * cx - rotation * cy + rng.integers(-1, 2)
                v = ty + rotation * cx + zoom * cy + rng.integers(-1, 2)
                builder.set(bx, by, clamp_vector(round_half_away(u)), clamp_vector(round_half_away(v)))

        # edge patches, left and right or top and bottom in turn
        for slot in range(8):
            for edge in (("left", "right") if slot % 2 == k % 2 else ("top", "bottom")):
                stress_patch(builder, edge, slot)

        # A block that the fit moves off the field must still pass the warp,
        # so the source carries more noise than the other cases' to raise
        # the best SADs.
        window, source = builder.build(noise=STRESS_NOISE)
        check_field(builder, window, source)
        ctus.append(dict(window=window, source=source, tag=0xB0 + k,
                         pred_x=int(rng.integers(-8000, 8001)), pred_y=int(rng.integers(-8000, 8001)),
                         valid_w=16, valid_h=16, thr=STRESS_THR, mul=STRESS_MUL))
    return ctus


CASES = (
    ("directed", 1, directed_ctus),
    ("random", 2, random_ctus),
    ("edge", 3, edge_ctus),
    ("outliers", 4, outlier_ctus),
    ("config", 5, config_ctus),
    ("workload", 6, workload_ctus),
    ("short", 7, short_ctus),
    ("hold", 8, hold_ctus),
    ("worst", 9, worst_ctus),
    ("stress", 10, stress_ctus),
)


# --------------------------------------------------------------------------
# Files and summary
# --------------------------------------------------------------------------

def ctu_statistics(ctu, trace):
    stats = dict(records=len(trace["records"]), passed=len(trace["records"]) - 1,
                 ties=0, vector_clips=0, window_clips=0)
    for step in STEPS:
        stats[step] = sum(1 for cu in trace["cus"] if cu["reason"] == step)

    sads = m.search_sads(ctu["window"], ctu["source"]).reshape(256, 256)
    stats["ties"] = int(((sads == sads.min(axis=0)).sum(axis=0) > 1).sum())

    # clips counted in passing CUs only, where the record shows them
    for cu in trace["cus"]:
        if not cu["pass"]:
            continue
        fit = cu["fit"]
        raw = m.subblock_vectors(fit["cpv0_x"], fit["cpv0_y"], fit["cpv1_x"], fit["cpv1_y"],
                                 fit["w_sb"], fit["h_sb"], clip_vectors=False)
        for j, row in enumerate(raw):
            for i, (mvx, mvy) in enumerate(row):
                stats["vector_clips"] += not m.MV_MIN <= mvx <= m.MV_MAX
                stats["vector_clips"] += not m.MV_MIN <= mvy <= m.MV_MAX
                rx, ry = cu["warp"]["relative"][j][i]
                x = 8 * fit["cu_x"] + 4 * i + rx + 8
                y = 8 * fit["cu_y"] + 4 * j + ry + 8
                stats["window_clips"] += not (0 <= x <= m.WINDOW_CLIP and 0 <= y <= m.WINDOW_CLIP)
    return stats


def write_case(name, ctus):
    folder = CASE_ROOT / name
    folder.mkdir(parents=True, exist_ok=True)
    commands, configs, windows, sources, records, rows = [], [], [], [], [], []
    for ctu in ctus:
        commands.append(m.pack_cmd(ctu["tag"], ctu["pred_x"], ctu["pred_y"],
                                   ctu["valid_w"], ctu["valid_h"]))
        configs.append(m.pack_cfg(ctu["thr"], ctu["mul"]))
        windows += m.pack_window(ctu["window"])
        sources += m.pack_source(ctu["source"])
        trace = trace_of(ctu)
        records += trace["records"]
        rows.append(ctu_statistics(ctu, trace))

    m.write_hex(folder / "meta.hex", [len(ctus), len(records)], 32)
    m.write_hex(folder / "cmd.hex", commands, m.CMD_BITS)
    m.write_hex(folder / "cfg.hex", configs, m.CFG_BITS)
    m.write_hex(folder / "win.hex", windows, m.WORD_BITS)
    m.write_hex(folder / "src.hex", sources, m.WORD_BITS)
    m.write_hex(folder / "exp.hex", records, m.RECORD_BITS)
    return rows


def trace_of(ctu):
    return m.ctu_trace(ctu["window"], ctu["source"], ctu["tag"], ctu["pred_x"], ctu["pred_y"],
                       ctu["valid_w"], ctu["valid_h"], ctu["thr"], ctu["mul"])


def find_cu(trace, cu_x, cu_y, w_sb, h_sb):
    return next(cu for cu in trace["cus"]
                if (cu["fit"]["cu_x"], cu["fit"]["cu_y"], cu["fit"]["w_sb"], cu["fit"]["h_sb"])
                == (cu_x, cu_y, w_sb, h_sb))


def worst_checks(ctus):
    """Every fit must pass and every reference block must span two window words."""
    for ctu in ctus:
        trace = trace_of(ctu)
        failed = [cu["fit"]["reason"] for cu in trace["cus"] if not cu["fit"]["pass"]]
        assert not failed, f"CTU {ctu['tag']:02x}: {len(failed)} fits fail ({failed[0]})"
        narrow = sum(x % 16 <= 12 for cu in trace["cus"] for row in cu["warp"]["positions"] for x, _ in row)
        assert narrow == 0, f"CTU {ctu['tag']:02x}: {narrow} reference blocks lie in one window word"


def stress_checks(ctus):
    """Every CU must pass, and the warped blocks must reach every stored byte and edge."""
    failed, blocks, places = 0, [], {}
    counts = dict.fromkeys(("x = 76", "y = 0", "y = 76", "left", "right", "top", "bottom"), 0)
    for ctu in ctus:
        trace = trace_of(ctu)
        failed += sum(not cu["pass"] for cu in trace["cus"])
        warped = [(cu["fit"], cu["warp"]) for cu in trace["cus"] if cu["warp"]]
        blocks.append(sum(fit["w_sb"] * fit["h_sb"] for fit, _ in warped))
        for fit, warp in warped:
            for j in range(fit["h_sb"]):
                for i in range(fit["w_sb"]):
                    rx, ry = warp["relative"][j][i]
                    x, y = warp["positions"][j][i]
                    place = m.block_word(x)
                    places[place] = places.get(place, 0) + 1
                    counts["x = 76"] += x == m.WINDOW_CLIP
                    counts["y = 0"] += y == 0
                    counts["y = 76"] += y == m.WINDOW_CLIP

                    # clips, from the position before the clip
                    x = 8 * fit["cu_x"] + 4 * i + rx + 8
                    y = 8 * fit["cu_y"] + 4 * j + ry + 8
                    counts["left"] += x < 0
                    counts["right"] += x > m.WINDOW_CLIP
                    counts["top"] += y < 0
                    counts["bottom"] += y > m.WINDOW_CLIP

    # word 5 holds no block at byte 12, because x stops at 76
    reachable = {m.block_word(x) for x in range(m.WINDOW_CLIP + 1)}
    missing = sorted(reachable - set(places))
    hits = [places.get(place, 0) for place in reachable]
    total = len(m.SHAPE_CLASSES) * 256
    print(f"stress: {len(ctus)} CTUs, {failed} of {196 * len(ctus)} CUs fail, "
          f"{min(blocks)} to {max(blocks)} warped blocks a CTU")
    print(f"stress: {len(reachable) - len(missing)} of {len(reachable)} stored bytes that can hold a block, "
          f"{min(hits)} to {max(hits)} blocks each")
    print("stress: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

    assert failed == 0, f"{failed} CUs fail"
    assert min(blocks) == total, f"a CTU has {min(blocks)} warped blocks, not {total}"
    assert not missing, f"no warped block at (word, byte) {missing}"
    empty = [name for name, count in counts.items() if not count]
    assert not empty, f"no warped block at {', '.join(empty)}"


def directed_checks(ctus):
    """The review cases must leave as records with their exact vectors."""
    cu = find_cu(trace_of(ctus[0]), 0, 0, 8, 8)
    assert cu["fit"]["inliers"] == 64 and cu["fit"]["cpv0_x"] == 160, cu["fit"]
    assert cu["pass"], "32x32 review CU does not leave as a record"

    cu = find_cu(trace_of(ctus[1]), 4, 0, 4, 8)
    assert cu["fit"]["inliers"] == 32 and cu["fit"]["cpv0_x"] == 1, cu["fit"]
    assert cu["pass"], "16x32 review CU does not leave as a record"


def main():
    parser = argparse.ArgumentParser(description="Write the case files from the model")
    parser.add_argument("cases", nargs="*", help="case names (default all)")
    parser.add_argument("--search-worst", action="store_true",
                        help="print the worst case's field from its search (about 7 minutes)")
    args = parser.parse_args()

    if args.search_worst:
        spanning, field = search_worst_field(WORST_SEED)
        print(f"{spanning} of 576 blocks span two words")
        for name, part in (("WORST_DX", 0), ("WORST_DY", 1)):
            print(f"{name} = (")
            for by in range(8):
                print("    (" + ", ".join(str(field[16 * by + bx][part]) for bx in range(8)) + "),")
            print(")")
        return

    start = time.perf_counter()
    header = ("case", "CTUs", "records", "passed", "valid", "inliers", "range", "warp",
              "ties", "mv clip", "win clip")
    print(("{:<10}" + "{:>9}" * (len(header) - 1)).format(*header))
    for name, seed, make in CASES:
        if args.cases and name not in args.cases:
            continue
        rng = np.random.default_rng(seed)
        ctus = make(rng)
        if name == "directed":
            directed_checks(ctus)
        if name == "worst":
            worst_checks(ctus)
        if name == "stress":
            stress_checks(ctus)
        rows = write_case(name, ctus)
        totals = {key: sum(row[key] for row in rows) for key in rows[0]}
        print(("{:<10}" + "{:>9}" * (len(header) - 1)).format(
            name, len(ctus), totals["records"], totals["passed"],
            *(totals[step] for step in STEPS),
            totals["ties"], totals["vector_clips"], totals["window_clips"]))
    size = sum(path.stat().st_size for path in CASE_ROOT.rglob("*.hex"))
    print(f"{size / 1e6:.2f} MB in {CASE_ROOT.relative_to(ROOT)}, "
          f"{time.perf_counter() - start:.1f} s")


if __name__ == "__main__":
    main()
