# ==========================================================================
# test_ctu.py
# CU order, CTU records and the committed case files
# ==========================================================================

import pathlib

import numpy as np
import pytest

from model import ame_model as m

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
CASE_NAMES = ("directed", "random", "edge", "outliers", "config", "workload", "short", "hold")


# --------------------------------------------------------------------------
# CU order
# --------------------------------------------------------------------------

def test_cu_list_order():
    cus = m.cu_list()
    assert len(cus) == 196
    assert cus[:5] == [(0, 0, 2, 2), (1, 0, 2, 2), (2, 0, 2, 2), (3, 0, 2, 2), (0, 1, 2, 2)]
    assert cus[16:19] == [(0, 0, 4, 2), (2, 0, 4, 2), (0, 1, 4, 2)]
    assert cus[48] == (0, 0, 8, 8)
    assert cus[49] == (4, 0, 2, 2)
    assert cus[98] == (0, 4, 2, 2)
    assert cus[195] == (4, 4, 8, 8)


def test_each_class_tiles_its_quadrant():
    cus = m.cu_list()
    for quadrant in range(4):
        block = cus[49 * quadrant:49 * (quadrant + 1)]
        for w_sb, h_sb in m.SHAPE_CLASSES:
            covered = np.zeros((16, 16), dtype=int)
            for cu_x, cu_y, w, h in block:
                if (w, h) == (w_sb, h_sb):
                    covered[2 * cu_y:2 * cu_y + h, 2 * cu_x:2 * cu_x + w] += 1
            qx, qy = 8 * (quadrant % 2), 8 * (quadrant // 2)
            assert (covered[qy:qy + 8, qx:qx + 8] == 1).all()
            assert covered.sum() == 64


# --------------------------------------------------------------------------
# Records
# --------------------------------------------------------------------------

def test_translation_ctu_records():
    rng = np.random.default_rng(60)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    source = window[8 - 4:72 - 4, 8 + 3:72 + 3].copy()
    records = m.ctu(window, source, 0x42, -100, 200, 16, 16, 0x020, 0x18)
    assert len(records) == 197
    assert m.unpack_record(records[-1]) == {"end": 1, "tag": 0x42, "count": 196, "zero": 0}
    for word, (cu_x, cu_y, w_sb, h_sb) in zip(records, m.cu_list()):
        fields = m.unpack_record(word)
        assert fields["tag"] == 0x42 and fields["end"] == 0
        assert (fields["cu_x"], fields["cu_y"]) == (cu_x, cu_y)
        assert (fields["size_w"], fields["size_h"]) == (m.SIZE_CODE[w_sb], m.SIZE_CODE[h_sb])
        assert (fields["cpv0_x"], fields["cpv0_y"]) == (16 * -97, 16 * 196)
        assert (fields["cpv1_x"], fields["cpv1_y"]) == (16 * -97, 16 * 196)
        assert fields["sad"] == 0


def test_partial_valid_area():
    rng = np.random.default_rng(61)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    source = window[8:72, 8:72].copy()
    records = m.ctu(window, source, 7, 0, 0, 5, 31, 0x020, 0x18)
    places = [m.unpack_record(word) for word in records[:-1]]
    assert all(2 * p["cu_x"] + m.SIZE_SUBBLOCKS[p["size_w"]] <= 5 for p in places)

    # per west quadrant: 8 of 8x8, 4 of 16x8, 4 of 8x16, 2 of 16x16, 2 of 8x32, 1 of 16x32
    assert len(places) == 2 * 21
    assert m.ctu(window, source, 7, 0, 0, 0, 16, 0x020, 0x18) == [m.pack_end_record(7, 0)]


def test_words_path_matches():
    rng = np.random.default_rng(62)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    source = rng.integers(0, 256, (64, 64), dtype=np.uint8)
    direct = m.ctu(window, source, 9, 3, -4, 16, 16, 0x100, 0xFF)
    words = m.ctu_from_words(m.pack_cmd(9, 3, -4, 16, 16), m.pack_cfg(0x100, 0xFF),
                             m.pack_window(window), m.pack_source(source))
    assert direct == words


# --------------------------------------------------------------------------
# Committed case files
# --------------------------------------------------------------------------

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name):
    folder = CASES / name
    for part in ("meta", "cmd", "cfg", "win", "src", "exp"):
        first = (folder / f"{part}.hex").read_text().splitlines()[0]
        assert first == m.HEX_HEADER
    meta = m.read_hex(folder / "meta.hex")
    commands = m.read_hex(folder / "cmd.hex")
    configs = m.read_hex(folder / "cfg.hex")
    windows = m.read_hex(folder / "win.hex")
    sources = m.read_hex(folder / "src.hex")
    expected = m.read_hex(folder / "exp.hex")
    count = meta[0]
    assert len(commands) == len(configs) == count
    assert len(windows) == 400 * count and len(sources) == 256 * count
    assert len(expected) == meta[1]

    records = []
    for k in range(count):
        records += m.ctu_from_words(commands[k], configs[k],
                                    windows[400 * k:400 * (k + 1)],
                                    sources[256 * k:256 * (k + 1)])
    assert records == expected
