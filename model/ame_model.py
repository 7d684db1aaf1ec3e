#!/usr/bin/env python3
# ===========================================================================
# ame_model.py : bit-exact reference model of Meaford-AME
# ===========================================================================

import argparse
import os
import sys
from dataclasses import dataclass
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("MKL_NUM_THREADS", "1")

import numpy as np

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

WINDOW_WIDTH  = 96
WINDOW_HEIGHT = 64
SAMPLE_MAX    = 1023
MV_MIN        = -2048
MV_MAX        = 2047
PX_MIN        = 32
PX_MAX        = 1424
PY_MIN        = 32
PY_MAX        = 912
GRADIENT_MIN  = -512
GRADIENT_MAX  = 511
STEP_LIMIT    = 127
ERROR_SATD    = 0xFFFFFF
ACC_BITS      = 40

DEFAULT_ITERATIONS = 3
DEFAULT_THRESHOLD  = 0x40

FILTER = np.array([
    [0,   0, 64,  0,   0, 0],
    [1,  -3, 63,  4,  -2, 1],
    [1,  -5, 62,  8,  -3, 1],
    [2,  -8, 60, 13,  -4, 1],
    [3, -10, 58, 17,  -5, 1],
    [3, -11, 52, 26,  -8, 2],
    [2,  -9, 47, 31, -10, 3],
    [3, -11, 45, 34, -10, 3],
    [3, -11, 40, 40, -11, 3],
    [3, -10, 34, 45, -11, 3],
    [3, -10, 31, 47,  -9, 2],
    [2,  -8, 26, 52, -11, 3],
    [1,  -5, 17, 58, -10, 3],
    [1,  -4, 13, 60,  -8, 2],
    [1,  -3,  8, 62,  -5, 1],
    [1,  -2,  4, 63,  -3, 1],
], dtype=np.int64)

HADAMARD = np.array([
    [1,  1,  1,  1],
    [1, -1,  1, -1],
    [1,  1, -1, -1],
    [1, -1, -1,  1],
], dtype=np.int64)

# Record fields of one pixel: name, low bit, width
RECORD_FIELDS = (
    ("pred", 0,  10),
    ("res",  10, 11),
    ("gx0",  21, 10),
    ("gy0",  31, 10),
    ("gx1",  41, 10),
    ("gy1",  51, 10),
)
RECORD_PIXEL_BITS = 61

REF_LIST_BIT = 120
REF_LAST_BIT = 121
ORG_LAST_BIT = 40


# ---------------------------------------------------------------------------
# Bit fields
# ---------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def get_field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


# ---------------------------------------------------------------------------
# Descriptor and result
# ---------------------------------------------------------------------------

@dataclass
class Descriptor:
    width: int
    height: int
    bi: bool
    mv: tuple          # ((mv0x, mv0y, mv1x, mv1y) of list 0, same of list 1)
    x: int = 0
    y: int = 0

    def lists(self):
        return (0, 1) if self.bi else (0,)


def decode_descriptor(word):
    mv = []
    for lst in range(2):
        base = 29 + 48 * lst
        mv.append(tuple(to_signed(get_field(word, base + 12 * k, 12), 12) for k in range(4)))
    return Descriptor(
        width=32 if get_field(word, 26, 1) else 16,
        height=32 if get_field(word, 27, 1) else 16,
        bi=bool(get_field(word, 28, 1)),
        mv=tuple(mv),
        x=get_field(word, 0, 13),
        y=get_field(word, 13, 13),
    )


def encode_descriptor(width, height, bi, mv, x=0, y=0):
    word = (x & 0x1FFF) | (y & 0x1FFF) << 13
    word |= (width == 32) << 26 | (height == 32) << 27 | int(bool(bi)) << 28
    for lst in range(2):
        for k in range(4):
            word |= (mv[lst][k] & 0xFFF) << (29 + 48 * lst + 12 * k)
    return word


def encode_result(mv, satd, iterations, best, bi, error=False):
    word = 0
    for lst in range(2):
        for k in range(4):
            value = mv[lst][k] if (bi or lst == 0) else 0
            word |= (value & 0xFFF) << (48 * lst + 12 * k)
    word |= (satd & 0xFFFFFF) << 96
    word |= (iterations & 3) << 120
    word |= (best & 3) << 122
    word |= int(bool(error)) << 124
    word |= int(bool(bi)) << 125
    return word


def decode_result(word):
    mv = tuple(tuple(to_signed(get_field(word, 48 * lst + 12 * k, 12), 12) for k in range(4))
               for lst in range(2))
    return {
        "mv": mv,
        "satd": get_field(word, 96, 24),
        "iterations": get_field(word, 120, 2),
        "best": get_field(word, 122, 2),
        "error": get_field(word, 124, 1),
        "bi": get_field(word, 125, 1),
    }


def error_result(desc):
    d = decode_descriptor(desc) if isinstance(desc, int) else desc
    return encode_result(d.mv, ERROR_SATD, 0, 0, d.bi, error=True)


# ---------------------------------------------------------------------------
# Subblock geometry
# ---------------------------------------------------------------------------

def log2(value):
    return value.bit_length() - 1


def window_origin(width, height):
    return (WINDOW_WIDTH - width) // 2, (WINDOW_HEIGHT - height) // 2


def subblock_grid(width, height):
    """Subblock column i and row j for every index n in raster order."""
    columns = width // 4
    n = np.arange(columns * (height // 4))
    return n % columns, n // columns


def to_subblocks(image, width, height):
    """(H, W) image to (N, 4, 4) subblocks, each indexed [row][column]."""
    image = np.asarray(image, dtype=np.int64)
    rows, columns = height // 4, width // 4
    return image.reshape(rows, 4, columns, 4).transpose(0, 2, 1, 3).reshape(rows * columns, 4, 4)


def from_subblocks(blocks, width, height):
    rows, columns = height // 4, width // 4
    return blocks.reshape(rows, columns, 4, 4).transpose(0, 2, 1, 3).reshape(height, width)


def pixel_positions(width, height):
    """Position of every subblock pixel from the CU centre, as (x, y) arrays of (N, 4, 4)."""
    i, j = subblock_grid(width, height)
    u = 4 * i[:, None, None] + np.arange(4)[None, None, :]
    v = 4 * j[:, None, None] + np.arange(4)[None, :, None]
    u, v = np.broadcast_arrays(u, v)
    return u - width // 2, v - height // 2


# ---------------------------------------------------------------------------
# Subblock vectors
# ---------------------------------------------------------------------------

def round_vector(term):
    """Shift by 7 with half-way values rounded toward zero."""
    return (term + 64 - (term >= 0)) >> 7


def subblock_vectors(mv, width, height):
    """Vector and window position of each subblock of one list.

    Every entry is an array over the subblock index n.  px and py are the
    positions after the clamp, px_raw and py_raw before it.
    """
    mv0x, mv0y, mv1x, mv1y = (int(c) for c in mv)
    shift = 7 - log2(width)
    dhx = (mv1x - mv0x) << shift
    dhy = (mv1y - mv0y) << shift

    i, j = subblock_grid(width, height)
    xc = 4 * i + 2
    yc = 4 * j + 2
    mvx = round_vector((mv0x << 7) + dhx * xc - dhy * yc)
    mvy = round_vector((mv0y << 7) + dhy * xc + dhx * yc)

    x0, y0 = window_origin(width, height)
    px_raw = (x0 + 4 * i) * 16 + mvx
    py_raw = (y0 + 4 * j) * 16 + mvy
    px = np.clip(px_raw, PX_MIN, PX_MAX)
    py = np.clip(py_raw, PY_MIN, PY_MAX)

    return {
        "mvx": mvx, "mvy": mvy,
        "px_raw": px_raw, "py_raw": py_raw,
        "px": px, "py": py,
        "ix": px >> 4, "iy": py >> 4,
        "fx": px & 15, "fy": py & 15,
    }


# ---------------------------------------------------------------------------
# Fetch and interpolation
# ---------------------------------------------------------------------------

def aligned_samples(window, ix, iy):
    """The 9x9 samples s[n][r][c] at window rows iy-2+r and columns ix-2+c."""
    window = np.asarray(window, dtype=np.int64)
    if window.shape != (WINDOW_HEIGHT, WINDOW_WIDTH):
        raise ValueError(f"window must be shaped (64, 96), not {window.shape}")
    offsets = np.arange(9) - 2
    rows = np.asarray(iy)[:, None, None] + offsets[None, :, None]
    columns = np.asarray(ix)[:, None, None] + offsets[None, None, :]
    return window[rows, columns]


def interpolate(samples, fx, fy):
    """Horizontal pass h[n][r][x] and vertical pass P[n][y][x].

    Every array here is indexed [row][column], so P[n][y][x] holds the
    value that the specification writes P[x][y].
    """
    horizontal = FILTER[np.asarray(fx)]
    vertical = FILTER[np.asarray(fy)]

    taps = np.stack([samples[:, :, x:x + 6] for x in range(4)], axis=2)
    h = np.einsum("nrxt,nt->nrx", taps, horizontal) >> 2

    taps = np.stack([h[:, y:y + 6, :] for y in range(4)], axis=1)
    p = np.einsum("nytx,nt->nyx", taps, vertical) >> 6
    return h, p


# ---------------------------------------------------------------------------
# Gradients
# ---------------------------------------------------------------------------

def gradient_array(samples, p):
    """The 6x6 array E[n][y + 1][x + 1]; the four unused corners hold 0."""
    e = np.zeros((samples.shape[0], 6, 6), dtype=np.int64)
    e[:, 1:5, 1:5] = p
    e[:, 1:5, 0] = samples[:, 2:6, 1] << 4
    e[:, 1:5, 5] = samples[:, 2:6, 6] << 4
    e[:, 0, 1:5] = samples[:, 1, 2:6] << 4
    e[:, 5, 1:5] = samples[:, 6, 2:6] << 4
    return e


def gradients(e):
    """Saturated gx, gy [n][y][x] and the differences before saturation."""
    raw_x = (e[:, 1:5, 2:6] - e[:, 1:5, 0:4]) >> 5
    raw_y = (e[:, 2:6, 1:5] - e[:, 0:4, 1:5]) >> 5
    gx = np.clip(raw_x, GRADIENT_MIN, GRADIENT_MAX)
    gy = np.clip(raw_y, GRADIENT_MIN, GRADIENT_MAX)
    return gx, gy, raw_x, raw_y


# ---------------------------------------------------------------------------
# Prediction, residual and records
# ---------------------------------------------------------------------------

def predict(p0, p1=None):
    if p1 is None:
        return np.clip((p0 + 8) >> 4, 0, SAMPLE_MAX)
    return np.clip((p0 + p1 + 16) >> 5, 0, SAMPLE_MAX)


def record_words(pred, res, gx0, gy0, gx1, gy1):
    """Record word [n][row] as a 256-bit integer, pixel x in bits 61x+60..61x."""
    pixels = np.zeros(pred.shape, dtype=np.int64)
    for (name, low, bits), value in zip(RECORD_FIELDS, (pred, res, gx0, gy0, gx1, gy1)):
        pixels |= (value & ((1 << bits) - 1)) << low
    words = []
    for n in range(pixels.shape[0]):
        rows = []
        for v in range(4):
            word = 0
            for x in range(4):
                word |= int(pixels[n, v, x]) << (RECORD_PIXEL_BITS * x)
            rows.append(word)
        words.append(rows)
    return words


def decode_record_word(word):
    """Fields of the four pixels of one record word, signed where they are signed."""
    if word >> (4 * RECORD_PIXEL_BITS):
        raise ValueError("record word has bits set above bit 243")
    fields = {name: [] for name, _, _ in RECORD_FIELDS}
    for x in range(4):
        pixel = word >> (RECORD_PIXEL_BITS * x)
        for name, low, bits in RECORD_FIELDS:
            value = get_field(pixel, low, bits)
            fields[name].append(value if name == "pred" else to_signed(value, bits))
    return fields


def compare_records(words, iteration, original_blocks):
    """Mismatches of captured record words against one iteration of the model.

    words[n][row] are the 256-bit words.  Besides the field comparison, every
    pixel must satisfy pred + res = original, which catches a corrupted field
    even where the expected record itself is in doubt.
    """
    expected = iteration["records"]
    mismatches = []
    for n, rows in enumerate(words):
        for v, word in enumerate(rows):
            if word != expected[n][v]:
                mismatches.append((n, v, "word", word, expected[n][v]))
            try:
                fields = decode_record_word(word)
            except ValueError as error:
                mismatches.append((n, v, "range", word, str(error)))
                continue
            for x in range(4):
                total = fields["pred"][x] + fields["res"][x]
                if total != int(original_blocks[n, v, x]):
                    mismatches.append((n, v, f"pred+res x={x}", total, int(original_blocks[n, v, x])))
    return mismatches


# ---------------------------------------------------------------------------
# Correlation and update
# ---------------------------------------------------------------------------

def correlation_terms(gx, gy, width, height):
    x, y = pixel_positions(width, height)
    return (gx, gy, gx * x + gy * y, gy * x - gx * y)


def accumulate(gx, gy, res, width, height, parity=None):
    """Sums C[k] and E[k] of one list over the CU.

    parity 0 or 1 restricts the sums to the pixels of even or odd column,
    the split that the uni-mode accumulators use.
    """
    terms = correlation_terms(gx, gy, width, height)
    mask = np.ones(res.shape, dtype=bool)
    if parity is not None:
        mask[:, :, parity ^ 1::2] = False
    c = [int((t * res)[mask].sum()) for t in terms]
    e = [int((t * t)[mask].sum()) for t in terms]
    return c, e


def quotient(numerator, denominator, threshold):
    if denominator <= threshold:
        return 0
    magnitude = min(STEP_LIMIT, abs(numerator) // denominator)
    return -magnitude if numerator < 0 else magnitude


def update(c, e, mv, width, height, threshold):
    """One diagonal Gauss-Newton step of one list."""
    log_w = log2(width)
    k = 1 + log_w - log2(height)
    shifts = (4, 4, 4 + log_w, 4 + log_w)

    numerators = [c[m] << shifts[m] for m in range(4)]
    steps = [quotient(numerators[m], e[m], threshold) for m in range(4)]
    s0, s1, sa, sb = steps
    d0x = s0 - (sa >> 1) + (sb >> k)
    d0y = s1 - (sb >> 1) - (sa >> k)

    mv0x, mv0y, mv1x, mv1y = mv
    unclipped = (mv0x + d0x, mv0y + d0y, mv1x + d0x + sa, mv1y + d0y + sb)
    new_mv = tuple(min(MV_MAX, max(MV_MIN, value)) for value in unclipped)

    gated = tuple(e[m] <= threshold for m in range(4))
    magnitudes = tuple(0 if gated[m] else abs(numerators[m]) // e[m] for m in range(4))
    return {
        "numerators": tuple(numerators),
        "magnitudes": magnitudes,
        "steps": tuple(steps),
        "d0x": d0x,
        "d0y": d0y,
        "mv": new_mv,
        "unclipped": unclipped,
        "gated": gated,
        "saturated": tuple(q > STEP_LIMIT for q in magnitudes),
    }


# ---------------------------------------------------------------------------
# SATD
# ---------------------------------------------------------------------------

def satd_subblocks(res):
    coefficients = np.einsum("ab,nbc,dc->nad", HADAMARD, res, HADAMARD)
    return (np.abs(coefficients).sum(axis=(1, 2)) + 1) >> 1


# ---------------------------------------------------------------------------
# One iteration
# ---------------------------------------------------------------------------

def predict_list(window, mv, width, height):
    vectors = subblock_vectors(mv, width, height)
    samples = aligned_samples(window, vectors["ix"], vectors["iy"])
    h, p = interpolate(samples, vectors["fx"], vectors["fy"])
    e = gradient_array(samples, p)
    gx, gy, raw_x, raw_y = gradients(e)
    return {
        "vectors": vectors, "samples": samples, "h": h, "p": p, "e": e,
        "gx": gx, "gy": gy, "raw_gx": raw_x, "raw_gy": raw_y,
    }


def run_iteration(windows, original_blocks, mv, bi, width, height):
    lists = [predict_list(windows[0], mv[0], width, height)]
    if bi:
        lists.append(predict_list(windows[1], mv[1], width, height))

    pred = predict(lists[0]["p"], lists[1]["p"] if bi else None)
    res = original_blocks - pred

    zero = np.zeros_like(res)
    gx1 = lists[1]["gx"] if bi else zero
    gy1 = lists[1]["gy"] if bi else zero
    records = record_words(pred, res, lists[0]["gx"], lists[0]["gy"], gx1, gy1)

    c = [[0] * 4, [0] * 4]
    e = [[0] * 4, [0] * 4]
    for lst, data in enumerate(lists):
        c[lst], e[lst] = accumulate(data["gx"], data["gy"], res, width, height)

    satd_sb = satd_subblocks(res)
    return {
        "mv": tuple(tuple(m) for m in mv),
        "lists": lists,
        "pred": pred,
        "res": res,
        "records": records,
        "c": c,
        "e": e,
        "satd_sb": satd_sb,
        "satd": int(satd_sb.sum()),
    }


# ---------------------------------------------------------------------------
# Whole CU
# ---------------------------------------------------------------------------

def evaluate_cu(desc, windows, original, iterations=DEFAULT_ITERATIONS, threshold=DEFAULT_THRESHOLD):
    """Every iteration of one CU and its result.

    windows[l] are (64, 96) arrays indexed [row][column], original is (H, W).
    """
    d = decode_descriptor(desc) if isinstance(desc, int) else desc
    original = np.asarray(original, dtype=np.int64)
    if original.shape != (d.height, d.width):
        raise ValueError(f"original must be shaped ({d.height}, {d.width}), not {original.shape}")
    blocks = to_subblocks(original, d.width, d.height)

    count = max(1, iterations & 3)
    threshold &= 0xFFFF
    mv = [tuple(d.mv[0]), tuple(d.mv[1]) if d.bi else (0, 0, 0, 0)]
    trace = []
    for m in range(count):
        iteration = run_iteration(windows, blocks, mv, d.bi, d.width, d.height)
        iteration["updates"] = []
        if m < count - 1:
            for lst in d.lists():
                step = update(iteration["c"][lst], iteration["e"][lst], mv[lst],
                              d.width, d.height, threshold)
                iteration["updates"].append(step)
                mv[lst] = step["mv"]
        trace.append(iteration)

    satds = [it["satd"] for it in trace]
    best = satds.index(min(satds))
    result = encode_result(trace[best]["mv"], satds[best], count, best, d.bi)
    return {"descriptor": d, "iterations": trace, "best": best, "result": result,
            "original_blocks": blocks, "error": False}


def run_cu(desc, windows, original, iterations=DEFAULT_ITERATIONS, threshold=DEFAULT_THRESHOLD):
    return evaluate_cu(desc, windows, original, iterations, threshold)["result"]


# ---------------------------------------------------------------------------
# Fill streams
# ---------------------------------------------------------------------------

def reference_words(windows, bi):
    words = []
    for lst in ((0, 1) if bi else (0,)):
        window = np.asarray(windows[lst], dtype=np.int64)
        for y in range(WINDOW_HEIGHT):
            for w in range(8):
                word = lst << REF_LIST_BIT
                for k in range(12):
                    word |= int(window[y, 12 * w + k]) << (10 * k)
                words.append(word)
    words[-1] |= 1 << REF_LAST_BIT
    return words


def original_words(original, width, height):
    blocks = to_subblocks(original, width, height)
    words = []
    for n in range(blocks.shape[0]):
        for v in range(4):
            word = 0
            for k in range(4):
                word |= int(blocks[n, v, k]) << (10 * k)
            words.append(word)
    words[-1] |= 1 << ORG_LAST_BIT
    return words


def expected_counts(d):
    return 1024 if d.bi else 512, d.width * d.height // 4


def take_stream(words, last_bit):
    """Words of one stream up to and including the first with the last flag."""
    taken = []
    for word in words:
        taken.append(word)
        if word >> last_bit & 1:
            break
    return taken


def unpack_streams(desc, ref_stream, org_stream):
    """Windows, original and error flag from the two streams of one CU."""
    d = decode_descriptor(desc) if isinstance(desc, int) else desc
    ref_expected, org_expected = expected_counts(d)
    ref_taken = take_stream(ref_stream, REF_LAST_BIT)
    org_taken = take_stream(org_stream, ORG_LAST_BIT)
    error = len(ref_taken) != ref_expected or len(org_taken) != org_expected

    windows = [np.zeros((WINDOW_HEIGHT, WINDOW_WIDTH), dtype=np.int64) for _ in range(2)]
    for index, word in enumerate(ref_taken[:ref_expected]):
        lst, rest = divmod(index, 512)
        y, w = divmod(rest, 8)
        for k in range(12):
            windows[lst][y, 12 * w + k] = get_field(word, 10 * k, 10)

    blocks = np.zeros((org_expected // 4, 4, 4), dtype=np.int64)
    for index, word in enumerate(org_taken[:org_expected]):
        n, v = divmod(index, 4)
        for k in range(4):
            blocks[n, v, k] = get_field(word, 10 * k, 10)
    original = from_subblocks(blocks, d.width, d.height)

    return {"windows": windows, "original": original, "error": error,
            "ref_count": len(ref_taken), "org_count": len(org_taken)}


def evaluate_streams(desc, ref_stream, org_stream, iterations=DEFAULT_ITERATIONS,
                     threshold=DEFAULT_THRESHOLD):
    unpacked = unpack_streams(desc, ref_stream, org_stream)
    if unpacked["error"]:
        d = decode_descriptor(desc)
        return {"descriptor": d, "iterations": [], "best": 0, "result": error_result(d),
                "error": True, "streams": unpacked}
    cu = evaluate_cu(desc, unpacked["windows"], unpacked["original"], iterations, threshold)
    cu["streams"] = unpacked
    return cu


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def load_case(directory):
    directory = Path(directory)
    case = {name: read_hex(directory / f"{name}.hex")
            for name in ("count", "desc", "cfg", "ref", "org", "offs", "res")}
    count = case["count"][0]
    for name in ("desc", "cfg", "offs", "res"):
        if len(case[name]) != count:
            raise ValueError(f"{directory}: {name}.hex has {len(case[name])} lines, count says {count}")
    return case


def evaluate_case_cu(case, index):
    ref_start = case["offs"][index] >> 32
    org_start = case["offs"][index] & 0xFFFFFFFF
    cfg = case["cfg"][index]
    return evaluate_streams(case["desc"][index], case["ref"][ref_start:], case["org"][org_start:],
                            cfg >> 16 & 3, cfg & 0xFFFF)


# ---------------------------------------------------------------------------
# Dump
# ---------------------------------------------------------------------------

def format_matrix(rows, width=7):
    return "\n".join("    " + " ".join(f"{int(value):{width}d}" for value in row) for row in rows)


def dump_cu(cu, out=sys.stdout, subblock=None):
    d = cu["descriptor"]
    write = out.write
    write(f"descriptor  {d.width}x{d.height} {'bi' if d.bi else 'uni'}  pos ({d.x}, {d.y})\n")
    for lst in d.lists():
        write(f"  list {lst} mv  {d.mv[lst]}\n")
    if cu["error"]:
        streams = cu["streams"]
        write(f"stream error  ref words {streams['ref_count']}  org words {streams['org_count']}\n")
        write(f"result  {cu['result']:032x}\n")
        return

    for m, it in enumerate(cu["iterations"]):
        write(f"\n==== iteration {m} ====\n")
        for lst in d.lists():
            write(f"  list {lst} control points  {it['mv'][lst]}\n")

        count = it["pred"].shape[0]
        for n in range(count):
            if subblock is not None and n != subblock:
                continue
            write(f"\n  -- subblock {n} --\n")
            for lst, data in enumerate(it["lists"]):
                vectors = data["vectors"]
                write(f"  list {lst}  mvx {vectors['mvx'][n]} mvy {vectors['mvy'][n]}  "
                      f"px_raw {vectors['px_raw'][n]} py_raw {vectors['py_raw'][n]}  "
                      f"ix {vectors['ix'][n]} iy {vectors['iy'][n]} fx {vectors['fx'][n]} fy {vectors['fy'][n]}\n")
                write("  s[r][c]\n" + format_matrix(data["samples"][n], 5) + "\n")
                write("  h[r][x]\n" + format_matrix(data["h"][n]) + "\n")
                write("  P[y][x]\n" + format_matrix(data["p"][n]) + "\n")
                write("  E[y+1][x+1] (corners unused)\n" + format_matrix(data["e"][n]) + "\n")
                write("  gx[y][x]\n" + format_matrix(data["gx"][n], 5) + "\n")
                write("  gy[y][x]\n" + format_matrix(data["gy"][n], 5) + "\n")
            write("  pred[y][x]\n" + format_matrix(it["pred"][n], 5) + "\n")
            write("  res[y][x]\n" + format_matrix(it["res"][n], 5) + "\n")
            for v in range(4):
                write(f"  record row {v}  {it['records'][n][v]:064x}\n")
            write(f"  satd_sb {it['satd_sb'][n]}\n")

        write("\n")
        for lst in d.lists():
            write(f"  list {lst}  C {it['c'][lst]}\n")
            write(f"  list {lst}  E {it['e'][lst]}\n")
        if not d.bi:
            data = it["lists"][0]
            for parity in (0, 1):
                c, e = accumulate(data["gx"], data["gy"], it["res"], d.width, d.height, parity)
                write(f"  uni half {'even' if parity == 0 else 'odd '} x  C {c}  E {e}\n")
        for lst, step in zip(d.lists(), it["updates"]):
            write(f"  list {lst}  steps s0 s1 sa sb {step['steps']}  d0x {step['d0x']} d0y {step['d0y']}"
                  f"  new control points {step['mv']}\n")
        write(f"  SATD {it['satd']}\n")

    write(f"\nbest iteration {cu['best']}\n")
    write(f"result  {cu['result']:032x}\n")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Meaford-AME reference model")
    parser.add_argument("--case", required=True, help="run directory, e.g. tests/cases/workload")
    parser.add_argument("--cu", type=int, help="CU index in the run; all CUs when omitted")
    parser.add_argument("--dump", action="store_true", help="print every intermediate value")
    parser.add_argument("--subblock", type=int, help="limit the dump to one subblock")
    args = parser.parse_args(argv)

    case = load_case(args.case)
    indices = [args.cu] if args.cu is not None else range(case["count"][0])
    failures = 0
    for index in indices:
        cu = evaluate_case_cu(case, index)
        expected = case["res"][index]
        status = "match" if cu["result"] == expected else "MISMATCH"
        failures += cu["result"] != expected
        if args.dump:
            print(f"#### CU {index}  cfg {case['cfg'][index]:08x}")
            dump_cu(cu, subblock=args.subblock)
        print(f"CU {index}  model {cu['result']:032x}  res.hex {expected:032x}  {status}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
