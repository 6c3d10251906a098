# ==========================================================================
# test_warp.py
# Subblock vectors, rounding, window clip and warped SAD
# ==========================================================================

import numpy as np

from model import ame_model as m


def cu(cu_x, cu_y, w_sb, h_sb, cpv0, cpv1, best_sad=0):
    return {"cu_x": cu_x, "cu_y": cu_y, "w_sb": w_sb, "h_sb": h_sb,
            "cpv0_x": cpv0[0], "cpv0_y": cpv0[1],
            "cpv1_x": cpv1[0], "cpv1_y": cpv1[1], "best_sad": best_sad}


# --------------------------------------------------------------------------
# VVC subblock vectors, worked by hand
# --------------------------------------------------------------------------

def test_zoom_8x8():
    # dHorX = 16 << 4 = 256; mvx = 2048 + 256 xPos, mvy = 256 yPos
    assert m.subblock_vectors(16, 0, 32, 0, 2, 2) == [
        [(20, 4), (28, 4)],
        [(20, 12), (28, 12)],
    ]


def test_rotation_8x8():
    # dVerX = 32 << 4 = 512, dHorY = -512
    assert m.subblock_vectors(0, 0, 0, 32, 2, 2) == [
        [(-8, 8), (-8, 24)],
        [(-24, 8), (-24, 24)],
    ]


def test_zoom_32_wide():
    # dHorX = 64 << 2 = 256; each subblock adds 8 sixteenths
    vectors = m.subblock_vectors(0, 0, 64, 0, 8, 2)
    assert [vector[0] for vector in vectors[0]] == [4 + 8 * i for i in range(8)]
    assert vectors[1][7] == (60, 12)


def test_shift_16_wide():
    # dHorX = 8 << 3 = 64; mvx = 64 (2 + 4 i) / 128 = 1 + 2 i
    vectors = m.subblock_vectors(-16, 48, -8, 48, 4, 4)
    assert [vector[0] for vector in vectors[0]] == [-16 + 1 + 2 * i for i in range(4)]
    assert [row[0][1] for row in vectors] == [48 + 1 + 2 * j for j in range(4)]


def test_seven_bit_rounding_ties_toward_zero():
    # 32 wide, difference 8: dHorX = 32, so xPos = 2 gives 64 / 128, a tie
    vectors = m.subblock_vectors(0, 0, 8, 0, 8, 2)
    assert vectors[0][0] == (0, 0)
    assert vectors[0][1] == (1, 0)
    vectors = m.subblock_vectors(0, 0, -8, 0, 8, 2)
    assert vectors[0][0] == (0, 0)
    assert vectors[0][1] == (-1, 0)


def test_round_shift():
    cases = {(64, 7): 0, (-64, 7): 0, (65, 7): 1, (-65, 7): -1, (63, 7): 0, (-63, 7): 0,
             (192, 7): 1, (-192, 7): -1, (193, 7): 2, (-193, 7): -2,
             (8, 4): 0, (-8, 4): 0, (9, 4): 1, (-9, 4): -1, (7, 4): 0, (-7, 4): 0,
             (24, 4): 1, (-24, 4): -1, (0, 4): 0}
    for (value, shift), expected in cases.items():
        assert m.round_shift(value, shift) == expected


def test_vector_clip():
    # zoom near the top of the range clips the lower row
    vectors = m.subblock_vectors(131000, 131050, 131064, 131050, 2, 2)
    assert vectors[0][1] == (131048, 131066)
    assert vectors[1][1] == (131048, m.MV_MAX)

    # rotation near the bottom of the range clips x in the lower row
    vectors = m.subblock_vectors(-131066, 0, -131066, 16, 2, 2)
    assert vectors[0][0][0] == -131066 - 4
    assert vectors[1][0][0] == m.MV_MIN


# --------------------------------------------------------------------------
# Window positions and SAD
# --------------------------------------------------------------------------

def test_positions_and_predictor():
    window = np.zeros((80, 80), dtype=np.uint8)
    source = np.zeros((64, 64), dtype=np.uint8)
    result = m.warp_cu(window, source, cu(3, 2, 2, 2, (16 * 103, 16 * -47), (16 * 103, 16 * -47)),
                       100, -50, 0x18)
    assert result["relative"] == [[(3, 3), (3, 3)], [(3, 3), (3, 3)]]
    assert result["positions"][0][0] == (24 + 3 + 8, 16 + 3 + 8)
    assert result["positions"][1][1] == (28 + 3 + 8, 20 + 3 + 8)


def test_integer_rounding_after_predictor():
    # half-pel ties round toward zero before the predictor is subtracted
    window = np.zeros((80, 80), dtype=np.uint8)
    source = np.zeros((64, 64), dtype=np.uint8)
    result = m.warp_cu(window, source, cu(0, 0, 2, 2, (-8, 8), (-8, 8)), 0, 0, 0x18)
    assert result["relative"][0][0] == (0, 0)
    result = m.warp_cu(window, source, cu(0, 0, 2, 2, (-9, 9), (-9, 9)), 0, 0, 0x18)
    assert result["relative"][0][0] == (-1, 1)
    result = m.warp_cu(window, source, cu(0, 0, 2, 2, (16 * 5 - 8, 7), (16 * 5 - 8, 7)), 5, 0, 0x18)
    assert result["relative"][0][0] == (-1, 0)


def test_window_clip():
    window = np.zeros((80, 80), dtype=np.uint8)
    source = np.zeros((64, 64), dtype=np.uint8)
    result = m.warp_cu(window, source, cu(7, 7, 2, 2, (16 * 9, 16 * 9), (16 * 9, 16 * 9)), 0, 0, 0x18)
    assert result["positions"][1][1] == (76, 76)
    assert result["positions"][0][0] == (56 + 9 + 8, 56 + 9 + 8)
    result = m.warp_cu(window, source, cu(0, 0, 2, 2, (-16 * 10, -16 * 9), (-16 * 10, -16 * 9)), 0, 0, 0x18)
    assert result["positions"][0][0] == (0, 0)
    assert result["positions"][1][1] == (2, 3)


def test_warped_sad_and_pass_boundary():
    rng = np.random.default_rng(50)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    source = window[8 + 2:72 + 2, 8 - 1:72 - 1].copy()
    source[0:8, 0:8] ^= 3
    expected = int(np.abs(source[0:8, 0:8].astype(int) - window[10:18, 7:15].astype(int)).sum())
    record = cu(0, 0, 2, 2, (-16, 32), (-16, 32), best_sad=expected * 3)
    result = m.warp_cu(window, source, record, 0, 0, 0x18)
    assert result["sad"] == expected

    # 16 x SAD against SAD_MUL x summed best SAD, equality passes
    record["best_sad"] = 2 * expected
    assert m.warp_cu(window, source, record, 0, 0, 8)["pass"]
    assert not m.warp_cu(window, source, record, 0, 0, 7)["pass"]


def test_zero_sad_passes_with_zero_multiple():
    rng = np.random.default_rng(51)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    source = window[8:72, 8:72].copy()
    result = m.warp_cu(window, source, cu(1, 1, 4, 4, (0, 0), (0, 0)), 0, 0, 0)
    assert result["sad"] == 0 and result["pass"]
