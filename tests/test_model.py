# ===========================================================================
# test_model.py : property checks of the Meaford-AME reference model
# ===========================================================================

import os
import sys
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import ame_model as model

SIZES = ((16, 16), (16, 32), (32, 16), (32, 32))
ZERO_MV = (0, 0, 0, 0)
RUNS = ("workload", "idle", "partial", "sizes", "edges", "backpressure", "core_reset",
        "apb_reset", "fill_errors", "content", "config", "random")

ROWS, COLUMNS = np.mgrid[0:model.WINDOW_HEIGHT, 0:model.WINDOW_WIDTH]


def texture_a(x, y):
    return 512 + 220 * np.sin(2 * np.pi * x / 24 + 0.3) + 220 * np.sin(2 * np.pi * y / 20 + 1.1)


def texture_b(x, y):
    return 512 + 200 * np.sin(2 * np.pi * (x + 0.4 * y) / 27 + 2.0) + 200 * np.sin(2 * np.pi * (y - 0.3 * x) / 17 + 0.4)


def separable_texture():
    return np.rint(texture_a(COLUMNS, ROWS)).astype(np.int64)


def descriptor(width, height, bi, mv0, mv1=ZERO_MV):
    return model.encode_descriptor(width, height, bi, (mv0, mv1))


def colocated(window, width, height, dx=0, dy=0):
    x0, y0 = model.window_origin(width, height)
    return window[y0 + dy:y0 + dy + height, x0 + dx:x0 + dx + width]


# ---------------------------------------------------------------------------
# Filter and interpolation
# ---------------------------------------------------------------------------

def test_filter_rows_sum_to_64():
    assert model.FILTER.shape == (16, 6)
    assert all(int(row.sum()) == 64 for row in model.FILTER)


def test_filter_is_mirror_symmetric():
    for p in range(1, 16):
        assert list(model.FILTER[p]) == list(model.FILTER[16 - p][::-1])


def test_integer_phase_prediction_is_sample_times_16():
    rng = np.random.default_rng(7)
    window = rng.integers(0, 1024, (model.WINDOW_HEIGHT, model.WINDOW_WIDTH))
    for width, height in SIZES:
        mv = (16 * int(rng.integers(-10, 11)), 16 * int(rng.integers(-5, 6)), 0, 0)
        mv = (mv[0], mv[1], mv[0], mv[1])
        vectors = model.subblock_vectors(mv, width, height)
        assert not vectors["fx"].any() and not vectors["fy"].any()
        samples = model.aligned_samples(window, vectors["ix"], vectors["iy"])
        _, p = model.interpolate(samples, vectors["fx"], vectors["fy"])
        for n in range(p.shape[0]):
            ix, iy = vectors["ix"][n], vectors["iy"][n]
            assert np.array_equal(p[n], window[iy:iy + 4, ix:ix + 4] << 4)


def test_half_phase_stays_in_16_bits():
    window = np.where((COLUMNS // 2 + ROWS // 2) % 2 == 0, 0, 1023)
    vectors = model.subblock_vectors((8, 8, 8, 8), 32, 32)
    samples = model.aligned_samples(window, vectors["ix"], vectors["iy"])
    h, p = model.interpolate(samples, vectors["fx"], vectors["fy"])
    assert -5627 <= h.min() and h.max() <= 21994
    assert -15122 <= p.min() and p.max() <= 31488


# ---------------------------------------------------------------------------
# Window origin and clamp
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("size, origin", [((16, 16), (40, 24)), ((16, 32), (40, 16)),
                                          ((32, 16), (32, 24)), ((32, 32), (32, 16))])
def test_window_origin(size, origin):
    width, height = size
    assert model.window_origin(width, height) == origin

    vectors = model.subblock_vectors(ZERO_MV, width, height)
    i, j = model.subblock_grid(width, height)
    assert np.array_equal(vectors["ix"], origin[0] + 4 * i)
    assert np.array_equal(vectors["iy"], origin[1] + 4 * j)

    rng = np.random.default_rng(width * 100 + height)
    window = rng.integers(0, 1024, (model.WINDOW_HEIGHT, model.WINDOW_WIDTH))
    desc = descriptor(width, height, False, ZERO_MV)
    exact = model.evaluate_cu(desc, [window, window], colocated(window, width, height), 1)
    moved = model.evaluate_cu(desc, [window, window], colocated(window, width, height, 1, 0), 1)
    assert exact["iterations"][0]["satd"] == 0
    assert moved["iterations"][0]["satd"] > 0


def test_clamp_keeps_fetch_inside_window():
    rng = np.random.default_rng(11)
    for _ in range(200):
        width, height = SIZES[int(rng.integers(4))]
        mv = tuple(int(v) for v in rng.integers(-2048, 2048, 4))
        vectors = model.subblock_vectors(mv, width, height)
        assert (vectors["ix"] - 2 >= 0).all() and (vectors["ix"] + 6 < model.WINDOW_WIDTH).all()
        assert (vectors["iy"] - 2 >= 0).all() and (vectors["iy"] + 6 < model.WINDOW_HEIGHT).all()


# ---------------------------------------------------------------------------
# Gradients and accumulators
# ---------------------------------------------------------------------------

def test_gradients_saturate_on_worst_case_pattern():
    window = np.where((COLUMNS // 2) % 2 == 0, 0, 1023)
    vectors = model.subblock_vectors((8, 8, 8, 8), 32, 32)
    samples = model.aligned_samples(window, vectors["ix"], vectors["iy"])
    _, p = model.interpolate(samples, vectors["fx"], vectors["fy"])
    gx, gy, raw_x, _ = model.gradients(model.gradient_array(samples, p))
    assert raw_x.max() > 511 and raw_x.min() < -512
    assert gx.max() == 511 and gx.min() == -512
    assert not gy[:, 1:3, :].any()


def worst_terms(width, height, which):
    x, y = model.pixel_positions(width, height)
    high, low = model.GRADIENT_MAX, model.GRADIENT_MIN
    if which == 2:
        gx = np.where(x < 0, low, high)
        gy = np.where(y < 0, low, high)
    else:
        gx = np.where(y < 0, high, low)
        gy = np.where(x < 0, low, high)
    return gx, gy


@pytest.mark.parametrize("width, height", SIZES)
def test_accumulators_stay_within_40_bits(width, height):
    for which in (2, 3):
        gx, gy = worst_terms(width, height, which)
        terms = model.correlation_terms(gx, gy, width, height)
        for k in range(4):
            for sign in (1, -1):
                res = np.where(terms[k] >= 0, sign * 1023, -sign * 1023)
                c, e = model.accumulate(gx, gy, res, width, height)
                assert all(-(1 << 39) <= value < (1 << 39) for value in c)
                assert all(0 <= value < (1 << 40) for value in e)
                assert e[2] < (1 << 38) and e[3] < (1 << 38)


def test_accumulators_within_40_bits_on_full_model():
    checkers = np.where((COLUMNS // 2 + ROWS // 2) % 2 == 0, 0, 1023)
    for original_value in (0, 1023):
        cu = model.evaluate_cu(descriptor(32, 32, True, (8, 8, 8, 8), (8, 8, 8, 8)),
                               [checkers, 1023 - checkers], np.full((32, 32), original_value), 3)
        for it in cu["iterations"]:
            for lst in (0, 1):
                assert all(abs(value) < (1 << 39) for value in it["c"][lst])
                assert all(0 <= value < (1 << 40) for value in it["e"][lst])


def test_uni_halves_add_to_the_whole():
    rng = np.random.default_rng(3)
    gx, gy = (rng.integers(-512, 512, (64, 4, 4)) for _ in range(2))
    res = rng.integers(-1023, 1024, (64, 4, 4))
    whole = model.accumulate(gx, gy, res, 32, 32)
    even = model.accumulate(gx, gy, res, 32, 32, 0)
    odd = model.accumulate(gx, gy, res, 32, 32, 1)
    for total, part0, part1 in zip(whole, even, odd):
        assert total == [a + b for a, b in zip(part0, part1)]


# ---------------------------------------------------------------------------
# Update behaviour
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("dx, dy", [(1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, 1)])
def test_integer_translation_recovered_in_one_step(dx, dy):
    window = separable_texture()
    original = colocated(window, 32, 32, dx, dy)
    cu = model.evaluate_cu(descriptor(32, 32, False, ZERO_MV), [window, window], original, 2)
    target = (16 * dx, 16 * dy, 16 * dx, 16 * dy)
    found = cu["iterations"][1]["mv"][0]
    assert all(abs(a - b) <= 3 for a, b in zip(found, target)), found
    assert cu["iterations"][1]["satd"] * 2 < cu["iterations"][0]["satd"]


# The two windows hold unrelated textures, so list 0 sees half of its error
# in the bi-average and steps half way each iteration.
@pytest.mark.parametrize("dx", [1, -1])
def test_bi_translation_of_one_list_approached(dx):
    x0, y0 = model.window_origin(32, 32)
    v, u = np.mgrid[0:32, 0:32].astype(float)
    windows = [separable_texture(), np.rint(texture_b(COLUMNS, ROWS)).astype(np.int64)]
    original = np.rint((texture_a(x0 + u + dx, y0 + v) + texture_b(x0 + u, y0 + v)) / 2).astype(np.int64)
    cu = model.evaluate_cu(descriptor(32, 32, True, ZERO_MV, ZERO_MV), windows, original, 3)
    found = cu["iterations"][1]["mv"][0]
    assert all(abs(a - b) <= 3 for a, b in zip(found, (8 * dx, 0, 8 * dx, 0))), found
    satds = [iteration["satd"] for iteration in cu["iterations"]]
    assert satds[2] < satds[1] < satds[0], satds


def test_half_way_vectors_round_toward_zero():
    assert [model.round_vector(term) for term in (64, 192, -64, -192, 65, -65)] == [0, 1, 0, -1, 1, -1]
    vectors = model.subblock_vectors((0, 0, 4, 0), 16, 16)
    i, j = model.subblock_grid(16, 16)
    assert list(vectors["mvx"]) == list(i) and list(vectors["mvy"]) == list(j)


@pytest.mark.parametrize("rotation", [24, -24, 16])
def test_rotation_recovered(rotation):
    x0, y0 = model.window_origin(32, 32)
    v, u = np.mgrid[0:32, 0:32].astype(float)
    angle = rotation / (16 * 32)
    original = np.rint(texture_a(x0 + u - angle * v, y0 + v + angle * u)).astype(np.int64)
    window = separable_texture()
    start = model.evaluate_cu(descriptor(32, 32, False, ZERO_MV), [window, window], original, 3)
    exact = model.evaluate_cu(descriptor(32, 32, False, (0, 0, 0, rotation)), [window, window], original, 1)
    mv0x, mv0y, mv1x, mv1y = start["iterations"][2]["mv"][0]
    assert abs(mv1y - mv0y - rotation) <= 3 and abs(mv1x - mv0x) <= 3
    assert 4 * exact["iterations"][0]["satd"] < start["iterations"][0]["satd"]


@pytest.mark.parametrize("width, height", SIZES)
@pytest.mark.parametrize("bi", [False, True])
def test_flat_cu_leaves_control_points_unchanged(width, height, bi):
    flat = np.full((model.WINDOW_HEIGHT, model.WINDOW_WIDTH), 64)
    mv = ((37, -120, -5, 66), (-2048, 2047, 0, 15))
    for level in (64, 200):
        cu = model.evaluate_cu(descriptor(width, height, bi, *mv), [flat, flat],
                               np.full((height, width), level), 3, 0)
        for it in cu["iterations"]:
            assert it["mv"][0] == mv[0]
            assert it["mv"][1] == (mv[1] if bi else ZERO_MV)
            assert all(step["steps"] == (0, 0, 0, 0) for step in it["updates"])
        result = model.decode_result(cu["result"])
        assert result["mv"][0] == mv[0] and result["best"] == 0 and result["iterations"] == 3
        assert (result["satd"] == 0) == (level == 64)


def test_threshold_gates_low_energy_components():
    window = 512 + (separable_texture() - 512) // 8
    original = colocated(window, 32, 32, 1, 0)
    desc = descriptor(32, 32, False, ZERO_MV)
    open_cu = model.evaluate_cu(desc, [window, window], original, 2, 0)
    energies = open_cu["iterations"][0]["e"][0]
    assert 0 < energies[0] <= 0xFFFF and 0 < energies[1] <= 0xFFFF
    assert open_cu["iterations"][0]["updates"][0]["steps"][0] > 0

    gated_cu = model.evaluate_cu(desc, [window, window], original, 2, 0xFFFF)
    assert gated_cu["iterations"][0]["updates"][0]["steps"][:2] == (0, 0)

    gated = model.update([10 ** 6, -(10 ** 6), 10 ** 6, 5], [0x10000, 0x10000, 0xFFFF, 0], ZERO_MV,
                         32, 32, 0xFFFF)
    assert gated["steps"][2:] == (0, 0) and gated["steps"][0] > 0 > gated["steps"][1]


def test_step_saturates_at_127():
    step = model.update([10 ** 6, -(10 ** 6), 10 ** 6, -(10 ** 6)], [65, 65, 65, 65], ZERO_MV,
                        16, 16, 64)
    assert step["steps"] == (127, -127, 127, -127)


def test_update_clips_control_points():
    step = model.update([10 ** 6, 10 ** 6, 0, 0], [65] * 4, (2040, 2040, 2047, 2047), 32, 32, 64)
    assert step["unclipped"] == (2167, 2167, 2174, 2174)
    assert step["mv"] == (2047, 2047, 2047, 2047)
    step = model.update([-(10 ** 6), -(10 ** 6), 0, 0], [65] * 4, (-2040, -2040, -2048, -2048), 32, 32, 64)
    assert step["mv"] == (-2048, -2048, -2048, -2048)


def test_iterations_zero_runs_one_and_tie_takes_earliest():
    flat = np.full((model.WINDOW_HEIGHT, model.WINDOW_WIDTH), 300)
    desc = descriptor(16, 16, False, (5, 5, 5, 5))
    for iterations, count in ((0, 1), (1, 1), (2, 2), (3, 3)):
        result = model.decode_result(model.run_cu(desc, [flat, flat], np.full((16, 16), 310), iterations))
        assert result["iterations"] == count and result["best"] == 0


def test_uni_ignores_list1_fields():
    window = separable_texture()
    original = colocated(window, 16, 16, 1, 1)
    plain = model.run_cu(descriptor(16, 16, False, (3, 3, 3, 3)), [window, window], original)
    noisy = model.run_cu(descriptor(16, 16, False, (3, 3, 3, 3), (-2048, 2047, 99, -7)),
                         [window, np.zeros_like(window)], original)
    assert plain == noisy
    assert model.decode_result(plain)["mv"][1] == ZERO_MV


# ---------------------------------------------------------------------------
# Streams and records
# ---------------------------------------------------------------------------

def test_streams_round_trip_and_errors():
    rng = np.random.default_rng(5)
    windows = [rng.integers(0, 1024, (model.WINDOW_HEIGHT, model.WINDOW_WIDTH)) for _ in range(2)]
    original = rng.integers(0, 1024, (16, 32))
    desc = descriptor(32, 16, True, (10, 20, 30, 40), (-10, -20, -30, -40))
    ref = model.reference_words(windows, True)
    org = model.original_words(original, 32, 16)
    assert len(ref) == 1024 and len(org) == 128
    assert [w >> 120 & 3 for w in ref[510:514]] == [0, 0, 1, 1] and ref[-1] >> 120 & 3 == 3
    assert org[-1] >> 40 == 1 and all(w >> 40 == 0 for w in org[:-1])

    unpacked = model.unpack_streams(desc, ref, org)
    assert not unpacked["error"]
    assert all(np.array_equal(a, b) for a, b in zip(unpacked["windows"], windows))
    assert np.array_equal(unpacked["original"], original)

    short = ref[:300]
    short[-1] |= 1 << 121
    late = [w & ~(1 << 121) for w in ref] + [1 << 121]
    early_org = org[:50]
    early_org[-1] |= 1 << 40
    for ref_stream, org_stream in ((short, org), (late, org), (ref, early_org)):
        result = model.decode_result(model.evaluate_streams(desc, ref_stream, org_stream)["result"])
        assert result == {"mv": ((10, 20, 30, 40), (-10, -20, -30, -40)), "satd": 0xFFFFFF,
                          "iterations": 0, "best": 0, "error": 1, "bi": 1}


def test_corrupted_record_is_detected():
    window = separable_texture()
    desc = descriptor(16, 16, True, (4, -4, 8, 0), (-4, 4, 0, 8))
    cu = model.evaluate_cu(desc, [window, window[::-1]], colocated(window, 16, 16, 1, 0), 1)
    iteration = cu["iterations"][0]
    words = [list(rows) for rows in iteration["records"]]
    assert model.compare_records(words, iteration, cu["original_blocks"]) == []

    words[5][2] ^= 1 << (61 + 12)
    mismatches = model.compare_records(words, iteration, cu["original_blocks"])
    assert any(kind.startswith("pred+res") for _, _, kind, _, _ in mismatches)

    words[5][2] ^= 1 << (61 + 12)
    words[9][0] |= 1 << 250
    with pytest.raises(ValueError):
        model.decode_record_word(words[9][0])
    assert model.compare_records(words, iteration, cu["original_blocks"])


def test_record_fields_decode_to_model_values():
    window = separable_texture()
    cu = model.evaluate_cu(descriptor(32, 16, False, (20, 9, 25, 2)), [window, window],
                           colocated(window, 32, 16), 1)
    it = cu["iterations"][0]
    data = it["lists"][0]
    for n in (0, 17, 31):
        for v in range(4):
            fields = model.decode_record_word(it["records"][n][v])
            assert fields["pred"] == list(it["pred"][n, v])
            assert fields["res"] == list(it["res"][n, v])
            assert fields["gx0"] == list(data["gx"][n, v]) and fields["gy0"] == list(data["gy"][n, v])
            assert fields["gx1"] == [0] * 4 and fields["gy1"] == [0] * 4


# ---------------------------------------------------------------------------
# Committed vectors
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("run", RUNS)
def test_case_files_match_model(run):
    directory = ROOT / "tests" / "cases" / run
    for name in ("count", "desc", "cfg", "ref", "org", "offs", "res"):
        first = (directory / f"{name}.hex").read_text().splitlines()[0]
        assert first.startswith("// generated by model/gen_cases.py")
    case = model.load_case(directory)
    assert case["count"][1] == len(case["ref"]) and case["count"][2] == len(case["org"])
    assert all(word >> 122 == 0 for word in case["ref"])
    assert all(word >> 41 == 0 for word in case["org"])
    for index in range(case["count"][0]):
        assert model.evaluate_case_cu(case, index)["result"] == case["res"][index], f"{run} CU {index}"


def test_refine_rules_files_match_model():
    directory = ROOT / "tests" / "cases" / "refine_rules"
    for name in ("count", "desc", "cfg", "ref", "org", "offs", "res", "first"):
        header = (directory / f"{name}.hex").read_text().splitlines()[0]
        assert header.startswith("// generated by model/gen_sleep_cases.py")
    case = model.load_case(directory)
    firsts = model.read_hex(directory / "first.hex")
    assert len(firsts) == case["count"][0] == 2
    for index in range(case["count"][0]):
        cu = model.evaluate_case_cu(case, index)
        assert cu["result"] == case["res"][index], f"refine_rules CU {index}"
        assert model.decode_result(firsts[index])["satd"] == cu["iterations"][0]["satd"]

    bi, uni = (model.decode_result(word) for word in case["res"])
    assert bi["bi"] == 1 and bi["satd"] < model.decode_result(firsts[0])["satd"]
    assert uni["bi"] == 0 and uni["satd"] == 0
