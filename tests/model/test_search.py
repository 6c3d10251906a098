# ==========================================================================
# test_search.py
# Integer search: SADs, minimum and tie rule
# ==========================================================================

import time

import numpy as np

from model import ame_model as m


def reference_best(window, source, bx, by):
    """Plain loop over candidates in dy, dx order; a later equal SAD never wins."""
    best = None
    for dy in range(-8, 8):
        for dx in range(-8, 8):
            sad = 0
            for j in range(4):
                for i in range(4):
                    s = int(source[4 * by + j, 4 * bx + i])
                    w = int(window[4 * by + dy + 8 + j, 4 * bx + dx + 8 + i])
                    sad += abs(s - w)
            if best is None or sad < best[2]:
                best = (dx, dy, sad)
    return best


def shifted_source(window, dx, dy):
    return window[8 + dy:72 + dy, 8 + dx:72 + dx].copy()


# --------------------------------------------------------------------------
# Minimum
# --------------------------------------------------------------------------

def test_translation_found_exactly():
    rng = np.random.default_rng(10)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    for dx, dy in ((0, 0), (-8, -8), (7, 7), (3, -5), (-8, 7)):
        field = m.search(window, shifted_source(window, dx, dy))
        assert field == [(dx, dy, 0)] * 256


def test_extreme_sad_fits_field_word():
    window = np.zeros((80, 80), dtype=np.uint8)
    source = np.full((64, 64), 255, dtype=np.uint8)
    field = m.search(window, source)
    assert field[0] == (-8, -8, 4080)
    m.pack_field(field)


def test_against_plain_loop():
    rng = np.random.default_rng(11)
    window = rng.integers(0, 40, (80, 80), dtype=np.uint8)
    source = rng.integers(0, 40, (64, 64), dtype=np.uint8)
    field = m.search(window, source)
    for bx, by in ((0, 0), (15, 15), (15, 0), (0, 15), (7, 9), (3, 12)):
        assert field[16 * by + bx] == reference_best(window, source, bx, by)


def test_sad_table_orientation():
    rng = np.random.default_rng(12)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    source = rng.integers(0, 256, (64, 64), dtype=np.uint8)
    sads = m.search_sads(window, source)
    bx, by, dx, dy = 5, 9, -3, 6
    block = source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4].astype(int)
    ref = window[4 * by + dy + 8:4 * by + dy + 12, 4 * bx + dx + 8:4 * bx + dx + 12].astype(int)
    assert sads[dy + 8, dx + 8, by, bx] == np.abs(block - ref).sum()


# --------------------------------------------------------------------------
# Tie rule
# --------------------------------------------------------------------------

def test_flat_picture_ties_to_first_candidate():
    window = np.full((80, 80), 77, dtype=np.uint8)
    source = np.full((64, 64), 77, dtype=np.uint8)
    assert m.search(window, source) == [(-8, -8, 0)] * 256


def test_ties_on_low_contrast_noise():
    rng = np.random.default_rng(13)
    window = rng.integers(0, 2, (80, 80), dtype=np.uint8)
    source = rng.integers(0, 2, (64, 64), dtype=np.uint8)
    field = m.search(window, source)
    for index in range(0, 256, 17):
        bx, by = index % 16, index // 16
        assert field[index] == reference_best(window, source, bx, by)


def place_duplicate(window, bx, by, first, second):
    """Copy the block of candidate first onto candidate second."""
    (dx0, dy0), (dx1, dy1) = first, second
    x0, y0 = 4 * bx + dx0 + 8, 4 * by + dy0 + 8
    x1, y1 = 4 * bx + dx1 + 8, 4 * by + dy1 + 8
    window[y1:y1 + 4, x1:x1 + 4] = window[y0:y0 + 4, x0:x0 + 4]
    return window[y0:y0 + 4, x0:x0 + 4].copy()


def test_smaller_dy_wins_over_smaller_dx():
    rng = np.random.default_rng(14)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    source = rng.integers(0, 256, (64, 64), dtype=np.uint8)
    bx, by = 6, 6
    block = place_duplicate(window, bx, by, (5, -2), (-6, 3))
    source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = block
    assert m.search(window, source)[16 * by + bx] == (5, -2, 0)

    # same pair, the other way round
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    block = place_duplicate(window, bx, by, (-6, 3), (5, -2))
    source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = block
    assert m.search(window, source)[16 * by + bx] == (5, -2, 0)


def test_smaller_dx_wins_within_a_row():
    rng = np.random.default_rng(15)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    source = rng.integers(0, 256, (64, 64), dtype=np.uint8)
    bx, by = 9, 4
    block = place_duplicate(window, bx, by, (7, 1), (-7, 1))
    source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = block
    assert m.search(window, source)[16 * by + bx] == (-7, 1, 0)


# --------------------------------------------------------------------------
# Speed
# --------------------------------------------------------------------------

def test_search_under_a_second():
    rng = np.random.default_rng(16)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    source = rng.integers(0, 256, (64, 64), dtype=np.uint8)
    start = time.perf_counter()
    m.search(window, source)
    assert time.perf_counter() - start < 1.0
