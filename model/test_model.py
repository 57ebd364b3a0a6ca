#!/usr/bin/env python3
# Erft-HDR reference model checks

import os
import sys
import tempfile

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
SCENES = ("gradient", "saturation_edge", "moving_edge", "noise")

# Each mutation swaps one line of the model, so a run with ERFT_MUTATE set must fail.
MUTATIONS = {
    "slope_round": ("m = (t + 1) >> 1", "m = t >> 1"),
    "offset_round": ("rounded = (2 * num + d) // (2 * d)", "rounded = num // d"),
    "edge": ('mode="edge"', 'mode="reflect"'),
    "noise_floor": ("(((table[k + 1] - table[k]) * f) >> 8)",
                    "np.trunc((table[k + 1] - table[k]) * f / 256).astype(np.int64)"),
    "sticky_edges": ('trace["clamp_sel"].any()', 'trace["clamp_sel"][2:-2, 2:-2].any()'),
}


def load_model():
    path = os.path.join(HERE, "erft_model.py")
    with open(path) as handle:
        source = handle.read()

    # apply the mutation named in ERFT_MUTATE
    mutation = os.environ.get("ERFT_MUTATE")
    if mutation:
        if mutation not in MUTATIONS:
            sys.exit(f"unknown mutation {mutation}, choose from {', '.join(MUTATIONS)}")
        old, new = MUTATIONS[mutation]
        if source.count(old) != 1:
            sys.exit(f"mutation {mutation}: pattern not found exactly once in erft_model.py")
        print(f"running with mutation {mutation}: '{old}' -> '{new}'")
        source = source.replace(old, new)

    module = type(sys)("erft_model")
    module.__file__ = path
    sys.modules["erft_model"] = module
    exec(compile(source, path, "exec"), module.__dict__)
    return module


em = load_model()
import guided_reference  # noqa: E402
failures = []


def check(name, got, expected):
    same = np.array_equal(np.asarray(got), np.asarray(expected))
    print(f"{'PASS' if same else 'FAIL'} {name}: got {got!r}, expected {expected!r}")
    if not same:
        failures.append(name)


def flat_frame(long, short, rows=3):
    return (np.full((rows, em.WIDTH), long, dtype=np.int64),
            np.full((rows, em.WIDTH), short, dtype=np.int64))


def test_weight():
    # saturation ramp, 255 - ((3700 - 3584) * 32 >> 4)
    check("weight on the knee ramp", int(em.weight([[3700]], [[231]], em.Config())[0, 0]), 23)

    # motion weight, n = 8, thr = 24, e = 116, wm = 255 - 232
    check("motion weight", int(em.weight([[300]], [[10]], em.Config())[0, 0]), 23)

    # falling noise table, n = 10 + floor(-700 / 256) = 7, thr = 21, e = 9
    config = em.Config(ratio=1, noise=(10, 3) + (3,) * 14)
    check("noise interpolation floors", int(em.weight([[100]], [[130]], config)[0, 0]), 255 - 18)

    # top of the table, NOISE[16] = NOISE[15]
    config = em.Config(ratio=1, sat_knee=4095, noise=(0,) * 15 + (40,))
    check("noise table end", int(em.weight([[4095]], [[4095 - 121]], config)[0, 0]), 255 - 2)


def test_guide():
    got = [int(em.guide(4095, 4095, g)) for g in (7, 8, 9)]
    check("guide full scale at G 7, 8, 9", got, [127, 255, 511])


def test_flat():
    long, short = flat_frame(3600, 225)
    for g in (7, 8, 9):
        out, trace = em.merge_frame(long, short, em.Config(), g)
        check(f"flat G{g} slope", int(np.abs(trace["a"]).max()), 0)
        check(f"flat G{g} offset", [int(trace["b"].min()), int(trace["b"].max())], [223, 223])
        check(f"flat G{g} q", [int(trace["q"].min()), int(trace["q"].max())], [223, 223])
        check(f"flat G{g} out", [int(out.min()), int(out.max())], [3600, 3600])


def test_saturated():
    long, short = flat_frame(4095, 300)
    out, trace = em.merge_frame(long, short)
    check("saturated q", int(trace["q"].max()), 0)
    check("saturated out is S*RATIO", [int(out.min()), int(out.max())], [4800, 4800])


def review_frame():
    long = np.full((5, em.WIDTH), 2880, dtype=np.int64)
    short = np.full((5, em.WIDTH), 2880, dtype=np.int64)
    long[3:5, 0:5] = 4095
    short[3:5, 0:5] = 3585
    return long, short


def test_review_example():
    # fifteen pixels at guide 180 and weight 255, ten at guide 240 and weight 0
    long, short = review_frame()
    cases = (
        (0x2000, 671072, 109, -32, True),
        (36865, 1129840, 65, -32, True),
        (36866, 1129856, 64, -32, False),
    )
    for eps, den, t, a, clamp in cases:
        _, trace = em.merge_frame(long, short, em.Config(ratio=1, eps=eps), guide_bits=8)
        centre = (2, 2)
        got = [int(trace[key][centre]) for key in ("SI", "SP", "SII", "SIP", "var", "cov")]
        check(f"review sums, EPS {eps}", got, [5100, 3825, 1062000, 688500, 540000, -2295000])
        got = [int(trace["den"][centre]), int(trace["t"][centre]), int(trace["a"][centre]),
               bool(trace["clamp_sel"][centre]), int(trace["b"][centre])]
        check(f"review slope, EPS {eps}", got, [den, t, a, clamp, 305])


def test_float_reference():
    # unquantized slope and offset of the review window at eps 100
    long, short = review_frame()
    image = (long[:, :5] + short[:, :5]) // 32
    weight = em.weight(long[:, :5], short[:, :5], em.Config(ratio=1))
    _, a, b = guided_reference.guided_filter(image, weight, 100.0)
    check("float slope and offset", [round(float(a[2, 2]), 2), round(float(b[2, 2]))], [-3.81, 930])


def test_slope_rounding():
    # si = sp = 0 and EPS = 0 give t = floor(32 * sip / sii) at G 8
    sip = np.array([63, 62, -64, -65, 3, -3, 1, 0])
    sii = np.array([32, 32, 32, 32, 32, 32, 32, 0])
    zero = np.zeros_like(sip)
    coef = em.coefficients(zero, zero, sii, sip, 0, 8)
    check("slope t", coef["t"].tolist(), [63, 62, 64, 65, 3, 3, 1, 0])
    check("slope a", coef["a"].tolist(), [31, 31, -32, -32, 2, -2, 1, 0])
    check("slope clamp_sel", coef["clamp_sel"].tolist(), [True, False, False, True, False, False, False, False])


def test_offset_rounding():
    # a = 1 and num = -200 (exactly -0.5 step) or -201
    si = np.array([3400, 3401])
    sii = np.array([462800, 462800])
    sip = np.array([20, 4])
    sp = np.array([0, 0])
    coef = em.coefficients(si, sp, sii, sip, 0, 8)
    check("offset slope", coef["a"].tolist(), [1, 1])
    check("offset rounds half up", coef["b"].tolist(), [0, -1])


def test_smooth_weight():
    sb = np.array([-13, 0, 6387, 6388])
    qn, q, q_clamp = em.smooth_weight(np.zeros_like(sb), sb, np.zeros_like(sb), 8)
    check("q rounding and clamp", q.tolist(), [0, 0, 255, 255])
    check("q clamp flags", q_clamp.tolist(), [True, False, False, True])

    # qn = 600 is 1.5 steps and rounds up, qn = 599 rounds down
    qn, q, _ = em.smooth_weight(np.array([600, 599]), np.array([0, 0]), np.array([129, 129]), 8)
    check("q half step", [qn.tolist(), q.tolist()], [[600, 599], [2, 1]])


def test_blend():
    got = em.blend(np.array([128, 127, 0, 255]), np.array([1, 1, 0, 4095]),
                   np.array([0, 0, 4095, 0]), 255)
    check("blend rounding", got.tolist(), [1, 0, 4095 * 255, (255 * 4095 + 128) >> 8])


def window_sum(plane, y, x):
    rows = plane.shape[0]
    total = 0
    for j in range(-2, 3):
        for i in range(-2, 3):
            total += int(plane[min(max(y + j, 0), rows - 1), min(max(x + i, 0), em.WIDTH - 1)])
    return total


def test_edges():
    # one bright-weight pixel in the corner of a saturated frame
    long, short = flat_frame(4095, 300, rows=5)
    long[0, 0], short[0, 0] = 1000, 62
    _, trace = em.merge_frame(long, short)
    got = [int(trace["SP"][y, x]) for y, x in ((0, 0), (0, 1), (2, 2), (0, 3))]
    check("first-pass replication", got, [9 * 255, 6 * 255, 255, 0])

    # one line only
    _, trace = em.merge_frame(long[:1], short[:1])
    check("one-line frame", int(trace["SP"][0, 0]), 15 * 255)

    # second pass against a direct window sum, on a random frame
    rng = np.random.default_rng(5)
    for rows in (1, 2, 3, 6):
        long = rng.integers(0, 4096, (rows, em.WIDTH))
        short = np.clip(long // 16 + rng.integers(-40, 40, (rows, em.WIDTH)), 0, 4095)
        _, trace = em.merge_frame(long, short, em.Config(eps=0x0400))
        points = [(0, 0), (rows - 1, em.WIDTH - 1), (rows // 2, 1), (0, em.WIDTH - 2), (rows - 1, 640)]
        got = [(int(trace["SA"][p]), int(trace["SB"][p]), int(trace["SI"][p])) for p in points]
        expected = [(window_sum(trace["a"], *p), window_sum(trace["b"], *p), window_sum(trace["I"], *p))
                    for p in points]
        check(f"second-pass replication, {rows} lines", got, expected)


def spot_frame(rows, spots):
    long, short = flat_frame(1000, 62, rows)
    for x, y in spots:
        long[y, x], short[y, x] = 4095, 256
    return long, short


def outside_clamps(long, short, config, centres):
    # Form windows centred beyond the frame with its edge replication
    image = em.guide(long, short, em.GUIDE_BITS)
    weight = em.weight(long, short, config)
    found = []
    for y, x in centres:
        sums = [window_sum(plane, y, x) for plane in (image, weight, image * image, image * weight)]
        coef = em.coefficients(*(np.array(v) for v in sums), config.eps, em.GUIDE_BITS)
        found.append(bool(coef["clamp_sel"]))
    return found


def test_slope_saturated():
    # At EPS 14000 only the window centred between the two top-row spots clamps
    config = em.Config(eps=14000)
    one_window = spot_frame(4, [(100, 0), (104, 0)])
    _, trace = em.merge_frame(*one_window, config)
    check("one-window frame clamps", np.argwhere(trace["clamp_sel"]).tolist(), [[0, 102]])

    # spots on the four edges clamp only windows centred outside the frame
    edges = spot_frame(3, [(0, 1), (em.WIDTH - 1, 1), (300, 0), (900, 2)])
    centres = ((1, -2), (1, em.WIDTH + 1), (-2, 300), (4, 900))
    check("edge frame clamps outside", outside_clamps(*edges, config, centres), [True] * 4)

    frames = (flat_frame(3600, 225), one_window, edges)
    check("sticky bit per frame", [em.slope_saturated(*f, config) for f in frames], [False, True, False])

    # the review window clamps at the default EPS
    check("sticky bit of the review frame", em.slope_saturated(*review_frame(), em.Config(ratio=1)), True)


def test_scene_files():
    for name in SCENES:
        stem = os.path.join(CASES, f"scene_{name}")
        if not (os.path.exists(stem + ".hex") and os.path.exists(stem + "_out.hex")):
            print(f"FAIL scene_{name}: file missing, run tests/make_scenes.py")
            failures.append(f"scene_{name}")
            continue
        long, short = em.read_input_hex(stem + ".hex")
        out, _ = em.merge_frame(long, short)
        expected = np.array(em.read_words(stem + "_out.hex"))
        mismatches = int((out.ravel() != expected).sum()) if expected.size == out.size else out.size
        check(f"scene_{name} output mismatches", mismatches, 0)


def test_command_line():
    long, short = review_frame()
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "in.hex")
        target = os.path.join(folder, "out.hex")
        em.write_input_hex(source, long, short, "review frame")
        em.main([source, target, "--ratio", "1", "--eps", "0x2000"])
        got = np.array(em.read_words(target)).reshape(long.shape)
    expected, _ = em.merge_frame(long, short, em.Config(ratio=1))
    check("command line output", int((got != expected).sum()), 0)


def main():
    for test in (test_weight, test_guide, test_flat, test_saturated, test_review_example,
                 test_float_reference, test_slope_rounding, test_offset_rounding, test_smooth_weight, test_blend,
                 test_edges, test_slope_saturated, test_scene_files, test_command_line):
        print(f"-- {test.__name__}")
        test()
    if failures:
        print(f"{len(failures)} checks failed: {', '.join(failures)}")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
