# ==========================================================================
# ame_model.py
# Bit-exact reference model of the affine motion estimator
# ==========================================================================
"""Reference model of ame: integer search, affine fit, warped check, records.

Every value in the decision path is a Python int; numpy is used only to
vectorize the search SADs. Import as ``from model import ame_model``.
"""

import numpy as np

# --------------------------------------------------------------------------
# Sizes and limits
# --------------------------------------------------------------------------

CTU_SIZE = 64
WINDOW_SIZE = 80
SUBBLOCKS = 16
SEARCH_MIN = -8
SEARCH_MAX = 7
WINDOW_WORDS = 400
SOURCE_WORDS = 256
MV_MIN = -(1 << 17)
MV_MAX = (1 << 17) - 1
WINDOW_CLIP = WINDOW_SIZE - 4

CMD_BITS = 46
CFG_BITS = 20
RECORD_BITS = 109
FIELD_BITS = 32
WORD_BITS = 128

THR_DEFAULT = 0x020
MUL_DEFAULT = 0x18

# Shape classes in record order, (width, height) in subblocks
SHAPE_CLASSES = (
    (2, 2), (4, 2), (2, 4), (4, 4), (8, 2), (2, 8), (8, 4), (4, 8), (8, 8),
)
SIZE_CODE = {2: 0, 4: 1, 8: 2}
SIZE_SUBBLOCKS = {0: 2, 1: 4, 2: 8}

# Fit failure reasons
FAIL_VALID = "valid"
FAIL_INLIERS = "inliers"
FAIL_RANGE = "range"
FAIL_WARP = "warp"


# --------------------------------------------------------------------------
# Bit fields
# --------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def _check_range(value, low, high, name):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {low}..{high}")


# --------------------------------------------------------------------------
# Command and configuration
# --------------------------------------------------------------------------

def pack_cmd(tag, pred_x, pred_y, valid_w, valid_h):
    _check_range(tag, 0, 255, "tag")
    _check_range(pred_x, -8192, 8191, "pred_x")
    _check_range(pred_y, -8192, 8191, "pred_y")
    _check_range(valid_w, 0, 31, "valid_w")
    _check_range(valid_h, 0, 31, "valid_h")
    return (tag
            | to_unsigned(pred_x, 14) << 8
            | to_unsigned(pred_y, 14) << 22
            | valid_w << 36
            | valid_h << 41)


def unpack_cmd(word):
    return {
        "tag": word & 0xFF,
        "pred_x": to_signed(word >> 8, 14),
        "pred_y": to_signed(word >> 22, 14),
        "valid_w": (word >> 36) & 0x1F,
        "valid_h": (word >> 41) & 0x1F,
    }


def pack_cfg(thr, mul):
    _check_range(thr, 0, 0xFFF, "thr")
    _check_range(mul, 0, 0xFF, "mul")
    return mul << 12 | thr


def unpack_cfg(word):
    return {"thr": word & 0xFFF, "mul": (word >> 12) & 0xFF}


# --------------------------------------------------------------------------
# Window and source words
# --------------------------------------------------------------------------

def _pack_bytes(samples):
    return int.from_bytes(bytes(int(s) for s in samples), "little")


def _unpack_bytes(word, count=16):
    return list(int(word).to_bytes(count, "little"))


def pack_window(window):
    window = np.asarray(window, dtype=np.uint8)
    assert window.shape == (WINDOW_SIZE, WINDOW_SIZE)
    return [_pack_bytes(window[k // 5, 16 * (k % 5):16 * (k % 5) + 16])
            for k in range(WINDOW_WORDS)]


def unpack_window(words):
    assert len(words) == WINDOW_WORDS
    window = np.zeros((WINDOW_SIZE, WINDOW_SIZE), dtype=np.uint8)
    for k, word in enumerate(words):
        window[k // 5, 16 * (k % 5):16 * (k % 5) + 16] = _unpack_bytes(word)
    return window


WINDOW_STRIDE = 13
ROW_WORDS = 6
BANK_WORDS = ROW_WORDS * WINDOW_SIZE // 2


def stored_word(window, row, word):
    """Stored word of a window row: samples 13 word to 13 word + 15, zero past 79."""
    start = WINDOW_STRIDE * word
    samples = list(np.asarray(window, dtype=np.uint8)[row, start:start + 16])
    return _pack_bytes(samples + [0] * (16 - len(samples)))


def window_banks(window):
    """SRAM images (even rows, odd rows), address 6 (row / 2) + word."""
    even = [stored_word(window, row, w) for row in range(0, WINDOW_SIZE, 2) for w in range(ROW_WORDS)]
    odd = [stored_word(window, row, w) for row in range(1, WINDOW_SIZE, 2) for w in range(ROW_WORDS)]
    return even, odd


def block_word(x):
    """Stored word and byte that hold window samples x to x + 3."""
    assert 0 <= x <= WINDOW_CLIP
    return x // WINDOW_STRIDE, x % WINDOW_STRIDE


def pack_source(source):
    source = np.asarray(source, dtype=np.uint8)
    assert source.shape == (CTU_SIZE, CTU_SIZE)
    words = []
    for k in range(SOURCE_WORDS):
        bx, by = k % 16, k // 16
        block = source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4]
        words.append(_pack_bytes(block.reshape(16)))
    return words


def unpack_source(words):
    assert len(words) == SOURCE_WORDS
    source = np.zeros((CTU_SIZE, CTU_SIZE), dtype=np.uint8)
    for k, word in enumerate(words):
        bx, by = k % 16, k // 16
        source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = np.array(
            _unpack_bytes(word), dtype=np.uint8).reshape(4, 4)
    return source


# --------------------------------------------------------------------------
# Field words
# --------------------------------------------------------------------------

def pack_field_word(dx, dy, sad):
    _check_range(dx, SEARCH_MIN, SEARCH_MAX, "dx")
    _check_range(dy, SEARCH_MIN, SEARCH_MAX, "dy")
    _check_range(sad, 0, 0xFFF, "sad")
    return to_unsigned(dx, 4) | to_unsigned(dy, 4) << 4 | sad << 8


def unpack_field_word(word):
    return (to_signed(word, 4), to_signed(word >> 4, 4), (word >> 8) & 0xFFF)


def pack_field(field):
    return [pack_field_word(*entry) for entry in field]


def unpack_field(words):
    return [unpack_field_word(word) for word in words]


# --------------------------------------------------------------------------
# Records
# --------------------------------------------------------------------------

def pack_record(tag, cu_x, cu_y, size_w, size_h,
                cpv0_x, cpv0_y, cpv1_x, cpv1_y, sad):
    """Result record; size_w and size_h are codes (0: 8, 1: 16, 2: 32)."""
    for name, value in (("cpv0_x", cpv0_x), ("cpv0_y", cpv0_y),
                        ("cpv1_x", cpv1_x), ("cpv1_y", cpv1_y)):
        _check_range(value, MV_MIN, MV_MAX, name)
    _check_range(sad, 0, (1 << 18) - 1, "sad")
    return (tag << 100
            | cu_x << 97
            | cu_y << 94
            | size_w << 92
            | size_h << 90
            | to_unsigned(cpv0_x, 18) << 72
            | to_unsigned(cpv0_y, 18) << 54
            | to_unsigned(cpv1_x, 18) << 36
            | to_unsigned(cpv1_y, 18) << 18
            | sad)


def pack_end_record(tag, count):
    _check_range(count, 0, 255, "count")
    return 1 << 108 | tag << 100 | count


def unpack_record(word):
    if word >> 108 & 1:
        return {"end": 1, "tag": (word >> 100) & 0xFF, "count": word & 0xFF,
                "zero": (word >> 8) & ((1 << 92) - 1)}
    return {
        "end": 0,
        "tag": (word >> 100) & 0xFF,
        "cu_x": (word >> 97) & 7,
        "cu_y": (word >> 94) & 7,
        "size_w": (word >> 92) & 3,
        "size_h": (word >> 90) & 3,
        "cpv0_x": to_signed(word >> 72, 18),
        "cpv0_y": to_signed(word >> 54, 18),
        "cpv1_x": to_signed(word >> 36, 18),
        "cpv1_y": to_signed(word >> 18, 18),
        "sad": word & 0x3FFFF,
    }


# --------------------------------------------------------------------------
# Hex files
# --------------------------------------------------------------------------

HEX_HEADER = "// generated by tests/gen_cases.py, do not edit"


def write_hex(path, words, bits, header=HEX_HEADER):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for word in words:
            if word < 0 or word >> bits:
                raise ValueError(f"{word:#x} does not fit {bits} bits")
            handle.write(f"{word:0{digits}x}\n")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


# --------------------------------------------------------------------------
# Integer search
# --------------------------------------------------------------------------

def search_sads(window, source):
    """SAD of every candidate: array [dy + 8][dx + 8][by][bx] (int32)."""
    window = np.asarray(window, dtype=np.int32)
    source = np.asarray(source, dtype=np.int32)
    assert window.shape == (WINDOW_SIZE, WINDOW_SIZE)
    assert source.shape == (CTU_SIZE, CTU_SIZE)
    sads = np.empty((16, 16, 16, 16), dtype=np.int32)
    for oy in range(16):
        for ox in range(16):
            diff = np.abs(source - window[oy:oy + 64, ox:ox + 64])
            sads[oy, ox] = diff.reshape(16, 4, 16, 4).sum(axis=(1, 3))
    return sads


def search(window, source):
    """Best (dx, dy, sad) of every subblock, index 16 by + bx."""
    sads = search_sads(window, source).reshape(256, 256)

    # argmin keeps the first minimum; candidates are ordered dy, then dx
    best = np.argmin(sads, axis=0)
    field = []
    for index in range(256):
        candidate = int(best[index])
        dy = candidate // 16 + SEARCH_MIN
        dx = candidate % 16 + SEARCH_MIN
        field.append((dx, dy, int(sads[candidate, index])))
    return field


# --------------------------------------------------------------------------
# Fit
# --------------------------------------------------------------------------

def cu_list():
    """All 196 CUs in record order as (cu_x, cu_y, w_sb, h_sb)."""
    cus = []
    for quadrant in range(4):
        qx = 8 * (quadrant % 2)
        qy = 8 * (quadrant // 2)
        for w_sb, h_sb in SHAPE_CLASSES:
            for row in range(8 // h_sb):
                for col in range(8 // w_sb):
                    sx = qx + col * w_sb
                    sy = qy + row * h_sb
                    cus.append((sx // 2, sy // 2, w_sb, h_sb))
    return cus


def fit_sums(points):
    """Sums of one pass over (i, j, u, v) points."""
    sums = dict(N=0, Sx=0, Sy=0, Sq=0, Su=0, Sv=0, P=0, Q=0)
    for i, j, u, v in points:
        sums["N"] += 1
        sums["Sx"] += i
        sums["Sy"] += j
        sums["Sq"] += i * i + j * j
        sums["Su"] += u
        sums["Sv"] += v
        sums["P"] += i * u + j * v
        sums["Q"] += i * v - j * u
    return sums


def fit_terms(sums):
    """D, Na, Nb, Kx, Ky of a pass."""
    n, sx, sy = sums["N"], sums["Sx"], sums["Sy"]
    su, sv = sums["Su"], sums["Sv"]
    d = n * sums["Sq"] - sx * sx - sy * sy
    na = n * sums["P"] - (sx * su + sy * sv)
    nb = n * sums["Q"] - (sx * sv - sy * su)
    kx = d * su - na * sx + nb * sy
    ky = d * sv - nb * sx - na * sy
    return dict(D=d, Na=na, Nb=nb, Kx=kx, Ky=ky)


def fit_errors(sums, terms, i, j, u, v):
    """Count-scaled errors (Ex, Ey) of one subblock."""
    n = sums["N"]
    nd = n * terms["D"]
    na, nb = terms["Na"], terms["Nb"]
    ex = nd * u - (n * na * i - n * nb * j + terms["Kx"])
    ey = nd * v - (n * nb * i + n * na * j + terms["Ky"])
    return ex, ey


def is_inlier(sums, terms, ex, ey, thr):
    return 16 * (abs(ex) + abs(ey)) <= thr * sums["N"] * terms["D"]


def round_cpv(numerator, nd, pred):
    """R(8 n / (N D)) + 16 p, rounded once, ties away from zero."""
    q = (8 * numerator) // nd
    r = 8 * numerator - q * nd
    s = q + 16 * pred
    if 2 * r > nd or (2 * r == nd and s >= 0):
        return s + 1
    return s


def cpv_numerators(sums, terms, w_sb):
    """(n0x, n0y, n1x, n1y) over 2 N D."""
    n = sums["N"]
    na, nb = terms["Na"], terms["Nb"]
    n0x = 2 * terms["Kx"] + n * (nb - na)
    n0y = 2 * terms["Ky"] - n * (nb + na)
    n1x = n0x + 2 * n * w_sb * na
    n1y = n0y + 2 * n * w_sb * nb
    return n0x, n0y, n1x, n1y


def clamp_valid(value):
    return min(value, 16)


def fit_cu(field, cu_x, cu_y, w_sb, h_sb, valid_w, valid_h, thr,
           pred_x, pred_y):
    """Fit one CU. cu_x, cu_y in 8 pel; w_sb, h_sb in subblocks."""
    bx0, by0 = 2 * cu_x, 2 * cu_y
    valid_w, valid_h = clamp_valid(valid_w), clamp_valid(valid_h)
    points = []
    best_sad = 0
    for j in range(h_sb):
        for i in range(w_sb):
            u, v, sad = field[16 * (by0 + j) + bx0 + i]
            points.append((i, j, u, v))
            best_sad += sad

    result = {
        "cu_x": cu_x, "cu_y": cu_y, "w_sb": w_sb, "h_sb": h_sb,
        "size_w": SIZE_CODE[w_sb], "size_h": SIZE_CODE[h_sb],
        "pass": False, "reason": None, "best_sad": best_sad,
        "pass1": None, "refit": None, "errors": None, "inlier": None,
        "inliers": 0, "numerators": None,
        "cpv0_x": None, "cpv0_y": None, "cpv1_x": None, "cpv1_y": None,
    }

    # step 1: valid area
    if bx0 + w_sb > valid_w or by0 + h_sb > valid_h:
        result["reason"] = FAIL_VALID
        return result

    # step 2: pass 1 and inlier marks
    sums = fit_sums(points)
    terms = fit_terms(sums)
    result["pass1"] = {**sums, **terms}
    errors = [fit_errors(sums, terms, *point) for point in points]
    marks = [is_inlier(sums, terms, ex, ey, thr) for ex, ey in errors]
    result["errors"] = [errors[j * w_sb:(j + 1) * w_sb] for j in range(h_sb)]
    result["inlier"] = [marks[j * w_sb:(j + 1) * w_sb] for j in range(h_sb)]
    result["inliers"] = sum(marks)

    # step 3: inlier count
    if result["inliers"] < 2:
        result["reason"] = FAIL_INLIERS
        return result

    # step 4: refit and control-point vectors
    sums = fit_sums([p for p, keep in zip(points, marks) if keep])
    terms = fit_terms(sums)
    result["refit"] = {**sums, **terms}
    numerators = cpv_numerators(sums, terms, w_sb)
    result["numerators"] = numerators
    nd = sums["N"] * terms["D"]
    n0x, n0y, n1x, n1y = numerators
    result["cpv0_x"] = round_cpv(n0x, nd, pred_x)
    result["cpv0_y"] = round_cpv(n0y, nd, pred_y)
    result["cpv1_x"] = round_cpv(n1x, nd, pred_x)
    result["cpv1_y"] = round_cpv(n1y, nd, pred_y)
    for key in ("cpv0_x", "cpv0_y", "cpv1_x", "cpv1_y"):
        if not MV_MIN <= result[key] <= MV_MAX:
            result["reason"] = FAIL_RANGE
            return result

    result["pass"] = True
    return result


def stale_marks(field, valid_w, valid_h, thr, pred_x=0, pred_y=0):
    """Subblocks whose inlier mark differs between two overlapping CUs.

    The register file keeps one mark a subblock, which every CU that
    reaches pass 2 writes for each of its subblocks. A CU whose pass 3 read
    a mark left by an overlapping CU of another shape class would refit with
    it. Returns (bx, by, first, second, first_mark) for each subblock and
    each pair of overlapping CUs, first earlier in record order, whose marks
    differ, counting only CUs that reach the refit.
    """
    marks = {}
    for cu_x, cu_y, w_sb, h_sb in cu_list():
        result = fit_cu(field, cu_x, cu_y, w_sb, h_sb, valid_w, valid_h, thr,
                        pred_x, pred_y)
        if result["inliers"] < 2:
            continue
        for j in range(h_sb):
            for i in range(w_sb):
                key = (2 * cu_x + i, 2 * cu_y + j)
                marks.setdefault(key, []).append(
                    ((cu_x, cu_y, w_sb, h_sb), result["inlier"][j][i]))
    stale = []
    for (bx, by), entries in marks.items():
        for index, (first, first_mark) in enumerate(entries):
            for second, second_mark in entries[index + 1:]:
                if first_mark != second_mark:
                    stale.append((bx, by, first, second, first_mark))
    return stale


# --------------------------------------------------------------------------
# Warped check
# --------------------------------------------------------------------------

def round_shift(value, shift):
    """H.266 vector rounding: nearest, ties toward zero."""
    return (value + (1 << (shift - 1)) - (1 if value >= 0 else 0)) >> shift


def clip(value, low, high):
    return low if value < low else high if value > high else value


def subblock_vectors(cpv0_x, cpv0_y, cpv1_x, cpv1_y, w_sb, h_sb,
                     clip_vectors=True):
    """Subblock vectors in 1/16 pel, [j][i] as (mvx, mvy)."""
    log2_width = (4 * w_sb).bit_length() - 1
    scale_hor = cpv0_x << 7
    scale_ver = cpv0_y << 7
    d_hor_x = (cpv1_x - cpv0_x) << (7 - log2_width)
    d_ver_x = (cpv1_y - cpv0_y) << (7 - log2_width)
    d_hor_y = -d_ver_x
    d_ver_y = d_hor_x
    vectors = []
    for j in range(h_sb):
        row = []
        y_pos = 2 + 4 * j
        for i in range(w_sb):
            x_pos = 2 + 4 * i
            mvx = scale_hor + d_hor_x * x_pos + d_hor_y * y_pos
            mvy = scale_ver + d_ver_x * x_pos + d_ver_y * y_pos
            mvx = round_shift(mvx, 7)
            mvy = round_shift(mvy, 7)
            if clip_vectors:
                mvx = clip(mvx, MV_MIN, MV_MAX)
                mvy = clip(mvy, MV_MIN, MV_MAX)
            row.append((mvx, mvy))
        vectors.append(row)
    return vectors


def block_sad(window, source, x, y, sx, sy):
    win = window[y:y + 4, x:x + 4].astype(np.int32)
    src = source[sy:sy + 4, sx:sx + 4].astype(np.int32)
    return int(np.abs(src - win).sum())


def warp_cu(window, source, cu, pred_x, pred_y, mul):
    """Warped check of a fitted CU (a fit_cu result or a dict with its keys)."""
    w_sb, h_sb = cu["w_sb"], cu["h_sb"]
    vectors = subblock_vectors(cu["cpv0_x"], cu["cpv0_y"],
                               cu["cpv1_x"], cu["cpv1_y"], w_sb, h_sb)
    relative = []
    positions = []
    sad = 0
    for j in range(h_sb):
        rel_row = []
        pos_row = []
        for i in range(w_sb):
            mvx, mvy = vectors[j][i]
            rx = round_shift(mvx, 4) - pred_x
            ry = round_shift(mvy, 4) - pred_y
            px = 8 * cu["cu_x"] + 4 * i
            py = 8 * cu["cu_y"] + 4 * j
            x = clip(px + rx + 8, 0, WINDOW_CLIP)
            y = clip(py + ry + 8, 0, WINDOW_CLIP)
            sad += block_sad(window, source, x, y, px, py)
            rel_row.append((rx, ry))
            pos_row.append((x, y))
        relative.append(rel_row)
        positions.append(pos_row)
    return {
        "vectors": vectors,
        "relative": relative,
        "positions": positions,
        "sad": sad,
        "best_sad": cu["best_sad"],
        "pass": 16 * sad <= mul * cu["best_sad"],
    }


# --------------------------------------------------------------------------
# CTU
# --------------------------------------------------------------------------

def ctu_trace(window, source, tag, pred_x, pred_y, valid_w, valid_h, thr, mul):
    """Full run of one CTU: field, per-CU fit and warp, records."""
    window = np.asarray(window, dtype=np.uint8)
    source = np.asarray(source, dtype=np.uint8)
    field = search(window, source)
    cus = []
    records = []
    for cu_x, cu_y, w_sb, h_sb in cu_list():
        fit = fit_cu(field, cu_x, cu_y, w_sb, h_sb, valid_w, valid_h, thr,
                     pred_x, pred_y)
        entry = {"fit": fit, "warp": None, "pass": False, "reason": fit["reason"]}
        if fit["pass"]:
            warp = warp_cu(window, source, fit, pred_x, pred_y, mul)
            entry["warp"] = warp
            if warp["pass"]:
                entry["pass"] = True
                records.append(pack_record(
                    tag, cu_x, cu_y, fit["size_w"], fit["size_h"],
                    fit["cpv0_x"], fit["cpv0_y"], fit["cpv1_x"], fit["cpv1_y"],
                    warp["sad"]))
            else:
                entry["reason"] = FAIL_WARP
        cus.append(entry)
    records.append(pack_end_record(tag, len(records)))
    return {"field": field, "cus": cus, "records": records}


def ctu(window, source, tag, pred_x, pred_y, valid_w, valid_h, thr, mul):
    """Records of one CTU, end record last."""
    return ctu_trace(window, source, tag, pred_x, pred_y, valid_w, valid_h,
                     thr, mul)["records"]


def ctu_from_words(cmd_word, cfg_word, window_words, source_words):
    """Records of one CTU from its command, configuration and stream words."""
    cmd = unpack_cmd(cmd_word)
    cfg = unpack_cfg(cfg_word)
    return ctu(unpack_window(window_words), unpack_source(source_words),
               cmd["tag"], cmd["pred_x"], cmd["pred_y"], cmd["valid_w"],
               cmd["valid_h"], cfg["thr"], cfg["mul"])
