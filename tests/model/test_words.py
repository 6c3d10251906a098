# ==========================================================================
# test_words.py
# Command, stream, field and record word layouts
# ==========================================================================

import numpy as np
import pytest

from model import ame_model as m


# --------------------------------------------------------------------------
# Command and configuration
# --------------------------------------------------------------------------

def test_cmd_layout():
    word = m.pack_cmd(0x5A, -8192, 8191, 17, 31)
    assert word == 0x5A | 0x2000 << 8 | 0x1FFF << 22 | 17 << 36 | 31 << 41
    assert word < 1 << 46
    assert m.unpack_cmd(word) == {
        "tag": 0x5A, "pred_x": -8192, "pred_y": 8191, "valid_w": 17, "valid_h": 31}


def test_cmd_round_trip():
    rng = np.random.default_rng(3)
    for _ in range(200):
        fields = dict(tag=int(rng.integers(256)),
                      pred_x=int(rng.integers(-8192, 8192)),
                      pred_y=int(rng.integers(-8192, 8192)),
                      valid_w=int(rng.integers(32)),
                      valid_h=int(rng.integers(32)))
        assert m.unpack_cmd(m.pack_cmd(**fields)) == fields


def test_cmd_rejects_wide_predictor():
    with pytest.raises(ValueError):
        m.pack_cmd(0, 8192, 0, 16, 16)


def test_cfg_layout():
    assert m.pack_cfg(0x020, 0x18) == 0x18020
    assert m.unpack_cfg(0xFFABC) == {"thr": 0xABC, "mul": 0xFF}


# --------------------------------------------------------------------------
# Window and source
# --------------------------------------------------------------------------

def test_window_layout():
    y, x = np.mgrid[0:80, 0:80]
    window = ((x + 3 * y) % 256).astype(np.uint8)
    words = m.pack_window(window)
    assert len(words) == 400

    # word 7 is row 1, samples 32 to 47
    assert words[7] & 0xFF == window[1, 32]
    assert words[7] >> 120 == window[1, 47]
    assert np.array_equal(m.unpack_window(words), window)


def test_window_banks():
    rng = np.random.default_rng(4)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    even, odd = m.window_banks(window)
    assert len(even) == len(odd) == 240
    for row in range(80):
        bank = odd if row % 2 else even
        for word in range(6):
            stored = m._unpack_bytes(bank[6 * (row // 2) + word])
            for byte in range(16):
                sample = 13 * word + byte
                expected = window[row, sample] if sample < 80 else 0
                assert stored[byte] == expected


def test_block_word():
    rng = np.random.default_rng(5)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    even, odd = m.window_banks(window)
    for x in range(77):
        word, byte = m.block_word(x)
        assert byte <= 12
        for row in (0, 1, 78, 79):
            bank = odd if row % 2 else even
            stored = m._unpack_bytes(bank[6 * (row // 2) + word])
            assert stored[byte:byte + 4] == list(window[row, x:x + 4])
    assert m.block_word(76) == (5, 11)
    assert m.block_word(64) == (4, 12)
    assert m.block_word(65) == (5, 0)


def test_aligned_words_from_stored():
    """Aligned word j is bytes 3j to 15 of stored word j, then bytes 3 to 3j + 2 of word j + 1."""
    rng = np.random.default_rng(6)
    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
    even, _ = m.window_banks(window)
    for half in (0, 39):
        row = 2 * half
        stored = [m._unpack_bytes(even[6 * half + k]) for k in range(6)]
        assert stored[0] == list(window[row, 0:16])
        for j in range(1, 5):
            aligned = stored[j][3 * j:16] + stored[j + 1][3:3 * j + 3]
            assert aligned == list(window[row, 16 * j:16 * j + 16])


def test_source_layout():
    y, x = np.mgrid[0:64, 0:64]
    source = ((7 * x + y) % 256).astype(np.uint8)
    words = m.pack_source(source)
    assert len(words) == 256

    # word 17 is subblock (1, 1); sample (2, 3) sits in byte 14
    assert (words[17] >> 8 * 14) & 0xFF == source[4 + 3, 4 + 2]
    assert np.array_equal(m.unpack_source(words), source)


# --------------------------------------------------------------------------
# Field and records
# --------------------------------------------------------------------------

def test_field_word():
    assert m.pack_field_word(-8, 7, 4080) == 4080 << 8 | 0x7 << 4 | 0x8
    assert m.unpack_field_word(4080 << 8 | 0x7 << 4 | 0x8) == (-8, 7, 4080)
    for dx in range(-8, 8):
        for dy in range(-8, 8):
            assert m.unpack_field_word(m.pack_field_word(dx, dy, 5)) == (dx, dy, 5)


def test_record_layout():
    word = m.pack_record(0xC3, 5, 6, 1, 2, -1, 131071, -131072, 7, 0x3FFFF)
    assert word >> 108 == 0
    assert (word >> 100) & 0xFF == 0xC3
    assert (word >> 97) & 7 == 5
    assert (word >> 94) & 7 == 6
    assert (word >> 92) & 3 == 1
    assert (word >> 90) & 3 == 2
    assert (word >> 72) & 0x3FFFF == 0x3FFFF
    assert (word >> 54) & 0x3FFFF == 0x1FFFF
    assert (word >> 36) & 0x3FFFF == 0x20000
    assert (word >> 18) & 0x3FFFF == 7
    assert word & 0x3FFFF == 0x3FFFF
    fields = m.unpack_record(word)
    assert (fields["cpv0_x"], fields["cpv0_y"], fields["cpv1_x"], fields["cpv1_y"]) == (
        -1, 131071, -131072, 7)


def test_end_record():
    word = m.pack_end_record(0x81, 196)
    assert word == 1 << 108 | 0x81 << 100 | 196
    assert m.unpack_record(word) == {"end": 1, "tag": 0x81, "count": 196, "zero": 0}


def test_record_rejects_wrapped_vector():
    with pytest.raises(ValueError):
        m.pack_record(0, 0, 0, 0, 0, 131072, 0, 0, 0, 0)
    with pytest.raises(ValueError):
        m.pack_record(0, 0, 0, 0, 0, 0, 0, 0, -131073, 0)


def test_hex_round_trip(tmp_path):
    path = tmp_path / "words.hex"
    words = [0, 1, (1 << 109) - 1, 12345]
    m.write_hex(path, words, 109)
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by tests/gen_cases.py, do not edit"
    assert all(len(line) == 28 for line in lines[1:])
    assert m.read_hex(path) == words
    with pytest.raises(ValueError):
        m.write_hex(path, [1 << 109], 109)
