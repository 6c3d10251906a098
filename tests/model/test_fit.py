# ==========================================================================
# test_fit.py
# Affine fit, inliers, control-point vectors and range
# ==========================================================================

from fractions import Fraction

import numpy as np
import pytest

from model import ame_model as m


def blank_field():
    return [(0, 0, 0)] * 256


def set_vector(field, bx, by, dx, dy, sad=0):
    field[16 * by + bx] = (dx, dy, sad)


def round_half_away(value):
    magnitude = (abs(value) * 2 + 1) // 2
    return int(magnitude if value >= 0 else -magnitude)


def exact_cpv(fit, corner, pred):
    """Control-point vector from the refit as Fractions, then rounded."""
    refit = fit["refit"]
    n, d = refit["N"], refit["D"]
    a, b = Fraction(refit["Na"], d), Fraction(refit["Nb"], d)
    c, e = Fraction(refit["Kx"], n * d), Fraction(refit["Ky"], n * d)
    i, j = corner
    u = a * i - b * j + c
    v = b * i + a * j + e
    return round_half_away(16 * u + 16 * pred[0]), round_half_away(16 * v + 16 * pred[1])


# --------------------------------------------------------------------------
# Cases worked by hand
# --------------------------------------------------------------------------

def test_case_32x32_rounds_half_away():
    field = blank_field()
    set_vector(field, 3, 3, -1, 0)
    set_vector(field, 4, 4, -1, 0)
    fit = m.fit_cu(field, 0, 0, 8, 8, 16, 16, 0x020, 10, 0)
    assert fit["pass"] and fit["inliers"] == 64
    refit = fit["refit"]
    assert (refit["N"], refit["Sx"], refit["Sy"], refit["Sq"]) == (64, 224, 224, 2240)
    assert (refit["Su"], refit["Sv"], refit["P"], refit["Q"]) == (-2, 0, -7, 7)
    assert (refit["D"], refit["Na"], refit["Nb"]) == (43008, 0, 0)
    assert (refit["Kx"], refit["Ky"]) == (-2 * 43008, 0)

    # 8 n0x / (N D) is exactly -1/2, so the sum is 159.5
    n0x = fit["numerators"][0]
    assert Fraction(8 * n0x, 64 * 43008) == Fraction(-1, 2)
    assert fit["cpv0_x"] == 160
    assert fit["cpv1_x"] == 160
    assert fit["cpv0_y"] == 0 and fit["cpv1_y"] == 0


def test_case_16x32_top_left_half_sixteenth():
    field = blank_field()
    for i, j in ((3, 3), (3, 4), (2, 3)):
        set_vector(field, i, j, 1, 0)
    for i, j in ((2, 7), (1, 4)):
        set_vector(field, i, j, 0, 1)
    fit = m.fit_cu(field, 0, 0, 4, 8, 16, 16, 0x020, 0, 0)
    assert fit["pass"] and fit["inliers"] == 32
    refit = fit["refit"]
    assert Fraction(refit["Na"], refit["D"]) == Fraction(15, 416)
    assert Fraction(refit["Nb"], refit["D"]) == Fraction(1, 416)

    # top-left x is 1/32 pel, half a sixteenth
    n0x = fit["numerators"][0]
    assert Fraction(n0x, 2 * refit["N"] * refit["D"]) == Fraction(1, 32)
    assert fit["cpv0_x"] == 1
    assert (fit["cpv0_y"], fit["cpv1_x"], fit["cpv1_y"]) == (-1, 3, -1)


def test_case_16x32_threshold_edge():
    field = blank_field()
    for i, j in ((3, 3), (3, 4), (2, 3)):
        set_vector(field, i, j, 1, 0)
    for i, j in ((2, 7), (1, 4)):
        set_vector(field, i, j, 0, 1)
    assert m.fit_cu(field, 0, 0, 4, 8, 16, 16, 16, 0, 0)["inliers"] == 32
    assert m.fit_cu(field, 0, 0, 4, 8, 16, 16, 15, 0, 0)["inliers"] < 32


def test_exact_affine_field():
    # u = i - j + 2, v = i + j - 3 (a = 1, b = 1)
    field = blank_field()
    for j in range(4):
        for i in range(4):
            set_vector(field, 4 + i, 8 + j, i - j + 2, i + j - 3)
    fit = m.fit_cu(field, 2, 4, 4, 4, 16, 16, 0, 5, -5)
    assert fit["pass"] and fit["inliers"] == 16
    assert all(error == (0, 0) for row in fit["errors"] for error in row)

    # corners (-1/2, -1/2) and (7/2, -1/2)
    assert (fit["cpv0_x"], fit["cpv0_y"]) == (16 * 2 + 80, 16 * -4 - 80)
    assert (fit["cpv1_x"], fit["cpv1_y"]) == (16 * 6 + 80, 16 * 0 - 80)


def test_refit_takes_inliers_only():
    field = blank_field()
    for j in range(4):
        for i in range(4):
            set_vector(field, i, j, 2, -1)
    set_vector(field, 1, 2, -8, 7)
    fit = m.fit_cu(field, 0, 0, 4, 4, 16, 16, 0x020, 0, 0)
    assert fit["pass"]
    assert fit["inlier"][2][1] is False
    assert fit["inliers"] == 15
    assert fit["refit"]["N"] == 15
    assert (fit["cpv0_x"], fit["cpv0_y"], fit["cpv1_x"], fit["cpv1_y"]) == (32, -16, 32, -16)


def test_best_sad_sum():
    field = blank_field()
    for by in range(2, 4):
        for bx in range(6, 8):
            set_vector(field, bx, by, 0, 0, 100 * bx + by)
    fit = m.fit_cu(field, 3, 1, 2, 2, 16, 16, 0x020, 0, 0)
    assert fit["best_sad"] == 602 + 603 + 702 + 703


# --------------------------------------------------------------------------
# Rejections
# --------------------------------------------------------------------------

def test_valid_area():
    field = blank_field()
    assert m.fit_cu(field, 1, 0, 2, 2, 3, 16, 0x020, 0, 0)["reason"] == m.FAIL_VALID
    assert m.fit_cu(field, 0, 0, 2, 2, 3, 16, 0x020, 0, 0)["pass"]
    assert m.fit_cu(field, 0, 1, 2, 2, 16, 3, 0x020, 0, 0)["reason"] == m.FAIL_VALID
    assert m.fit_cu(field, 0, 0, 8, 2, 7, 16, 0x020, 0, 0)["reason"] == m.FAIL_VALID
    assert m.fit_cu(field, 0, 0, 2, 2, 0, 16, 0x020, 0, 0)["reason"] == m.FAIL_VALID
    assert m.fit_cu(field, 0, 0, 2, 2, 1, 16, 0x020, 0, 0)["reason"] == m.FAIL_VALID

    # values above 16 read as 16
    for value in (16, 17, 31):
        assert m.fit_cu(field, 4, 4, 8, 8, value, value, 0x020, 0, 0)["pass"]


def test_valid_failure_skips_fit():
    fit = m.fit_cu(blank_field(), 7, 7, 2, 2, 15, 16, 0x020, 0, 0)
    assert fit["reason"] == m.FAIL_VALID
    assert fit["pass1"] is None and fit["cpv0_x"] is None


def find_cu_with_inliers(count, seed):
    rng = np.random.default_rng(seed)
    for _ in range(5000):
        field = blank_field()
        for j in range(2):
            for i in range(2):
                set_vector(field, i, j, int(rng.integers(-8, 8)), int(rng.integers(-8, 8)))
        thr = int(rng.integers(0, 200))
        fit = m.fit_cu(field, 0, 0, 2, 2, 16, 16, thr, 0, 0)
        if fit["inliers"] == count:
            return fit
    raise AssertionError(f"no CU with {count} inliers found")


def test_one_inlier_fails():
    fit = find_cu_with_inliers(1, 20)
    assert not fit["pass"] and fit["reason"] == m.FAIL_INLIERS
    assert fit["refit"] is None


def test_no_inlier_fails():
    field = blank_field()
    set_vector(field, 0, 0, -8, -8)
    set_vector(field, 1, 0, 7, 7)
    set_vector(field, 0, 1, 7, -8)
    set_vector(field, 1, 1, -8, 7)
    fit = m.fit_cu(field, 0, 0, 2, 2, 16, 16, 0, 0, 0)
    assert fit["inliers"] == 0 and fit["reason"] == m.FAIL_INLIERS


def test_two_inliers_suffice():
    fit = find_cu_with_inliers(2, 21)
    assert fit["pass"]
    assert fit["refit"]["N"] == 2 and fit["refit"]["D"] > 0


# --------------------------------------------------------------------------
# Predictor range ends
# --------------------------------------------------------------------------

def uniform_field(dx, dy):
    return [(dx, dy, 0)] * 256


def test_range_end_positive_fails_never_wraps():
    fit = m.fit_cu(uniform_field(7, 0), 0, 0, 2, 2, 16, 16, 0x020, 8191, 0)
    assert fit["reason"] == m.FAIL_RANGE and not fit["pass"]
    assert fit["cpv0_x"] == 16 * 8198 == 131168
    assert m.fit_cu(uniform_field(0, 0), 0, 0, 2, 2, 16, 16, 0x020, 8191, 8191)["pass"]
    assert m.fit_cu(uniform_field(0, 1), 0, 0, 2, 2, 16, 16, 0x020, 0, 8191)["reason"] == m.FAIL_RANGE


def test_range_end_negative():
    fit = m.fit_cu(uniform_field(0, -8), 0, 0, 8, 8, 16, 16, 0x020, 0, -8192)
    assert fit["reason"] == m.FAIL_RANGE and fit["cpv0_y"] == -131200
    fit = m.fit_cu(uniform_field(0, 0), 0, 0, 8, 8, 16, 16, 0x020, -8192, -8192)
    assert fit["pass"] and fit["cpv0_x"] == fit["cpv1_y"] == -131072


def test_range_edges_exact():
    # random small fields, looking for corners of exactly 15/16 and 1 pel
    rng = np.random.default_rng(22)
    found_top = found_over = False
    for _ in range(500):
        field = [(int(rng.integers(-1, 2)), int(rng.integers(-1, 2)), 0) for _ in range(256)]
        for w_sb, h_sb in ((4, 4), (2, 4), (4, 2), (8, 2)):
            relative = m.fit_cu(field, 0, 0, w_sb, h_sb, 16, 16, 0xFFF, 0, 0)
            if relative["refit"] is None:
                continue
            fit = m.fit_cu(field, 0, 0, w_sb, h_sb, 16, 16, 0xFFF, 8191, 0)
            if max(relative["cpv0_x"], relative["cpv1_x"]) == 15:
                assert fit["pass"] and 131071 in (fit["cpv0_x"], fit["cpv1_x"])
                found_top = True
            if max(relative["cpv0_x"], relative["cpv1_x"]) == 16:
                assert fit["reason"] == m.FAIL_RANGE
                found_over = True
    assert found_top and found_over


def test_extrapolated_corner_leaves_range():
    # zoom: u = i - 4 in a 32x32 CU, so the top-right corner reaches +3.5 pel
    field = blank_field()
    for j in range(8):
        for i in range(8):
            set_vector(field, i, j, i - 4, j - 4)
    fit = m.fit_cu(field, 0, 0, 8, 8, 16, 16, 0x020, 8191, 0)
    assert fit["reason"] == m.FAIL_RANGE
    assert fit["cpv0_x"] <= m.MV_MAX < fit["cpv1_x"]


def test_ctu_at_range_end_sends_no_wrapped_record():
    rng = np.random.default_rng(30)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    source = window[8:72, 15:79].copy()
    records = m.ctu(window, source, 1, 8191, 0, 16, 16, 0x020, 0x18)
    assert records == [m.pack_end_record(1, 0)]
    records = m.ctu(window, source, 1, 8184, 0, 16, 16, 0x020, 0x18)
    assert len(records) == 197
    assert all(m.unpack_record(word)["cpv1_x"] == 131056 for word in records[:-1])


# --------------------------------------------------------------------------
# Rounding and least squares against exact and float arithmetic
# --------------------------------------------------------------------------

def test_round_cpv_against_fractions():
    rng = np.random.default_rng(40)
    for _ in range(5000):
        nd = int(rng.integers(1, 10 ** 7))
        numerator = int(rng.integers(-10 ** 7, 10 ** 7))
        if rng.integers(4) == 0:
            numerator = nd * int(rng.integers(-40, 40)) // 16
        pred = int(rng.integers(-8192, 8192))
        expected = round_half_away(Fraction(8 * numerator, nd) + 16 * pred)
        assert m.round_cpv(numerator, nd, pred) == expected


def test_round_cpv_ties():
    assert m.round_cpv(1, 16, 0) == 1
    assert m.round_cpv(-1, 16, 0) == -1
    assert m.round_cpv(-1, 16, 1) == 16
    assert m.round_cpv(1, 16, -1) == -16
    assert m.round_cpv(3, 16, 0) == 2
    assert m.round_cpv(-3, 16, 0) == -2


def random_points(rng, count):
    cells = [(i, j) for j in range(8) for i in range(8)]
    chosen = rng.choice(len(cells), size=count, replace=False)
    return [(cells[k][0], cells[k][1], int(rng.integers(-8, 8)), int(rng.integers(-8, 8)))
            for k in chosen]


def test_terms_against_lstsq():
    rng = np.random.default_rng(41)
    for trial in range(300):
        points = random_points(rng, int(rng.integers(2, 65)))
        sums = m.fit_sums(points)
        terms = m.fit_terms(sums)
        if len({(p[0], p[1]) for p in points}) < 2:
            continue
        assert terms["D"] > 0

        # rows: u = a i - b j + c, v = b i + a j + d
        rows, rhs = [], []
        for i, j, u, v in points:
            rows.append([i, -j, 1, 0])
            rhs.append(u)
            rows.append([j, i, 0, 1])
            rhs.append(v)
        solution = np.linalg.lstsq(np.array(rows, float), np.array(rhs, float), rcond=None)[0]
        n, d = sums["N"], terms["D"]
        exact = (terms["Na"] / d, terms["Nb"] / d, terms["Kx"] / (n * d), terms["Ky"] / (n * d))
        assert np.allclose(solution, exact, atol=1e-9), trial


def test_inlier_marks_against_float_residuals():
    rng = np.random.default_rng(42)
    checked = 0
    for _ in range(200):
        points = random_points(rng, 16)
        sums = m.fit_sums(points)
        terms = m.fit_terms(sums)
        n, d = sums["N"], terms["D"]
        a, b = terms["Na"] / d, terms["Nb"] / d
        c, e = terms["Kx"] / (n * d), terms["Ky"] / (n * d)
        thr = int(rng.integers(0, 160))
        for i, j, u, v in points:
            residual = abs(u - (a * i - b * j + c)) + abs(v - (b * i + a * j + e))
            if abs(16 * residual - thr) < 1e-6:
                continue
            ex, ey = m.fit_errors(sums, terms, i, j, u, v)
            assert m.is_inlier(sums, terms, ex, ey, thr) == (16 * residual <= thr)
            checked += 1
    assert checked > 3000


def test_sum_widths_hold():
    # extreme vectors in a full 32x32 CU stay inside the specified sum widths
    for u, v in ((-8, -8), (7, 7), (-8, 7)):
        points = [(i, j, u if (i + j) % 2 else -u, v) for j in range(8) for i in range(8)]
        sums = m.fit_sums(points)
        assert 0 < sums["N"] < 1 << 7
        assert sums["Sx"] < 1 << 9 and sums["Sy"] < 1 << 9
        assert sums["Sq"] < 1 << 13
        for key, bits in (("Su", 11), ("Sv", 11), ("P", 15), ("Q", 15)):
            assert -(1 << (bits - 1)) <= sums[key] < 1 << (bits - 1), key


@pytest.mark.parametrize("w_sb,h_sb", m.SHAPE_CLASSES)
def test_corner_vectors_against_fractions(w_sb, h_sb):
    rng = np.random.default_rng(43 + 10 * w_sb + h_sb)
    for _ in range(40):
        field = [(int(rng.integers(-8, 8)), int(rng.integers(-8, 8)), 0) for _ in range(256)]
        pred = (int(rng.integers(-8192, 8192)), int(rng.integers(-8192, 8192)))
        fit = m.fit_cu(field, 0, 0, w_sb, h_sb, 16, 16, 0xFFF, *pred)
        if fit["refit"] is None:
            continue
        top_left = exact_cpv(fit, (Fraction(-1, 2), Fraction(-1, 2)), pred)
        top_right = exact_cpv(fit, (Fraction(2 * w_sb - 1, 2), Fraction(-1, 2)), pred)
        assert (fit["cpv0_x"], fit["cpv0_y"]) == top_left
        assert (fit["cpv1_x"], fit["cpv1_y"]) == top_right


def test_stale_marks_in_both_directions():
    # The 8x8 CU at the origin keeps a subblock 3 pel off as an inlier, and
    # the larger CUs over it reject it, so a stale mark would change them.
    field = [(0, 0, 0)] * 256
    field[0] = (3, 0, 0)
    stale = m.stale_marks(field, 16, 16, 0x20)
    assert (0, 0, (0, 0, 2, 2), (0, 0, 4, 4), True) in stale
    stale_any = m.stale_marks([(i % 3 - 1, (i // 7) % 3 - 1, 0) for i in range(256)],
                                  16, 16, 0x10)
    assert any(not first_mark for *_, first_mark in stale_any)
    assert any(first_mark for *_, first_mark in stale_any)


def test_no_stale_marks_on_a_smooth_field():
    field = [(1, -2, 0)] * 256
    assert m.stale_marks(field, 16, 16, 0x20) == []
