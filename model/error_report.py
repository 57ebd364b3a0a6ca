#!/usr/bin/env python3
# Erft-HDR smoothed-weight error report

import dataclasses
import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests"))

import erft_model  # noqa: E402
import guided_reference  # noqa: E402
import make_scenes  # noqa: E402

AREA = erft_model.AREA
EPS_VALUES = (0x0800, 0x1000, 0x2000, 0x4000, 0x8000, 0xFFFF)
GUIDE_BITS = (7, 8, 9)
SIZES = (8, 64)


@dataclasses.dataclass(frozen=True)
class Format:
    name: str
    slope_bits: int
    slope_frac: int      # fraction bits of a, in weight steps per 8-bit guide step
    offset_bits: int
    offset_frac: int     # fraction bits of b, negative for a coarser step


PLAN_FORMAT = Format("6/10 plan", 6, 4, 10, 0)
FORMATS = (
    PLAN_FORMAT,
    Format("5/11 slope 1/8, b 1/2", 5, 3, 11, 1),
    Format("5/11 slope +-1, b 1/2", 5, 4, 11, 1),
    Format("7/9 slope 1/32, b 1", 7, 5, 9, 0),
    Format("7/9 slope 1/32, b 2", 7, 5, 9, -1),
    Format("7/9 slope +-4, b 1", 7, 4, 9, 0),
)


# Filter with another word split

def rounded_quotient(numerator, divisor):
    return (2 * numerator + divisor) // (2 * divisor)


def filter_with_format(long, short, config, guide_bits, fmt):
    g = guide_bits
    shift = g - 8 + fmt.slope_frac
    mid = 1 << (g - 1)
    d = AREA << shift

    # first pass as in the model
    p = erft_model.weight(long, short, config)
    image = erft_model.guide(long, short, g)
    si = erft_model.box_sum(image)
    sp = erft_model.box_sum(p)
    var = AREA * erft_model.box_sum(image * image) - si * si
    cov = AREA * erft_model.box_sum(image * p) - si * sp
    den = var + (config.eps << (2 * g - 12))

    # slope
    safe = np.where(den == 0, 1, den)
    t = np.where(den == 0, 0, ((1 << (shift + 1)) * np.abs(cov)) // safe)
    signed = np.sign(cov) * ((t + 1) >> 1)
    low, high = -(1 << (fmt.slope_bits - 1)), (1 << (fmt.slope_bits - 1)) - 1
    clamp_sel = (signed < low) | (signed > high)
    a = np.clip(signed, low, high)

    # offset in steps of 2^-offset_frac
    num = (sp << shift) - a * (si - AREA * mid)
    if fmt.offset_frac >= 0:
        b = rounded_quotient(num << fmt.offset_frac, d)
    else:
        b = rounded_quotient(num, d << -fmt.offset_frac)
    low, high = -(1 << (fmt.offset_bits - 1)), (1 << (fmt.offset_bits - 1)) - 1
    offset_clamps = int(((b < low) | (b > high)).sum())
    b = np.clip(b, low, high)

    # second pass and smoothed weight
    sa = erft_model.box_sum(a)
    sb = erft_model.box_sum(b)
    qn = sa * (image - mid) + (sb << (shift - fmt.offset_frac))
    q = np.clip(rounded_quotient(qn, d), 0, 255)
    return q, clamp_sel, offset_clamps


# Error figures of one run

def near(flags):
    return erft_model.box_sum(flags.astype(np.int64)) > 0


def spread(image):
    """Mean over the windows k that hold pixel i of |I(i) - mean I(k)|."""
    mean = guided_reference.box_mean(image)
    padded = np.pad(mean, erft_model.RADIUS, mode="edge")
    rows, cols = image.shape
    total = np.zeros((rows, cols))
    for j in range(erft_model.TAPS):
        for i in range(erft_model.TAPS):
            total += np.abs(image - padded[j:j + rows, i:i + cols])
    return total / AREA


def measure(long, short, config, guide_bits):
    out, trace = erft_model.merge_frame(long, short, config, guide_bits)
    q = trace["q"]
    clamp = trace["clamp_sel"]
    away = ~near(clamp)

    ideal = np.clip(guided_reference.ideal_weight(long, short, config)["q"], 0, 255)
    same = guided_reference.ideal_weight(long, short, config, guide_bits)
    same_q = np.clip(same["q"], 0, 255)

    error = np.abs(q - ideal)
    error_same = np.abs(q - same_q)

    # Bound away from clamps: half a slope step times the guide spread, plus the offset and weight roundings.
    bound = 1.0 + spread(same["I"]) / 32.0
    over_bound = int((away & (error_same > bound + 1e-9)).sum())

    # The clamp threshold |cov| >= 2*den holds at GUIDE_BITS 8 only, so compare against 2^(9-G)*den.
    threshold = np.abs(trace["cov"]) >= (trace["den"] << (9 - guide_bits))

    # Darkening where a saturated L leaks into the merge, relative to the short exposure alone.
    saturated = long == 4095
    scaled = short * config.ratio
    leak = saturated & (q > 0) & (scaled > 0)
    deficit = np.where(leak, (scaled - out) / np.maximum(scaled, 1), 0.0)

    row = {
        "deficit_max": 100.0 * deficit.max(),
        "deficit_pixels": int((deficit > 0.02).sum()),
        "clamp_pct": 100.0 * clamp.mean(),
        "clamps": int(clamp.sum()),
        "max": error.max(),
        "mean": error.mean(),
        "max_away": error[away].max() if away.any() else float("nan"),
        "mean_away": error[away].mean() if away.any() else float("nan"),
        "max_near": error[~away].max() if (~away).any() else float("nan"),
        "same_max_away": error_same[away].max() if away.any() else float("nan"),
        "same_max_near": error_same[~away].max() if (~away).any() else float("nan"),
        "over_bound": over_bound,
        "sat_leak": int((saturated & (q > 0)).sum()),
        "sat_q_max": int(q[saturated].max()) if saturated.any() else 0,
        "b_clamps": int(trace["b_clamp"].sum()),
        "b_min": int(trace["b"].min()),
        "b_max": int(trace["b"].max()),
        "q_clamps": int(trace["q_clamp"].sum()),
        "bound_away": bound[away].max() if away.any() else float("nan"),
        "compare_2den_differs": int(((np.abs(trace["cov"]) >= 2 * trace["den"]) != clamp).sum()),
        "compare_scaled_differs": int((threshold != clamp).sum()),
        "pixels": q.size,
    }
    return row, trace


def fmt_value(value, width=6, digits=2):
    if isinstance(value, float) and np.isnan(value):
        return "-".rjust(width)
    if isinstance(value, (int, np.integer)):
        return str(value).rjust(width)
    return f"{value:{width}.{digits}f}"


def print_table(header, rows):
    widths = [max(len(str(h)), *(len(str(r[i])) for r in rows)) for i, h in enumerate(header)]
    print("  ".join(str(h).rjust(w) for h, w in zip(header, widths)))
    print("  ".join("-" * w for w in widths))
    for r in rows:
        print("  ".join(str(c).rjust(w) for c, w in zip(r, widths)))
    print()


def weight_table(scenes):
    table = []
    for (name, rows), (long, short) in scenes.items():
        p = erft_model.weight(long, short, erft_model.Config())
        below = long <= erft_model.Config().sat_knee
        table.append([name, rows, fmt_value(100.0 * (p[below] < 255).mean(), 6, 1),
                      fmt_value(p[below].mean(), 6, 1), fmt_value(100.0 * (long == 4095).mean(), 6, 1)])
    print("Table 1. Weight p with the default configuration (pixels with L <= SAT_KNEE)")
    print_table(["scene", "rows", "p<255 %", "mean p", "L=4095 %"], table)


def sweep_tables(scenes):
    results = {}
    for number, g in enumerate(GUIDE_BITS, 2):
        table = []
        for (name, rows), (long, short) in scenes.items():
            for eps in EPS_VALUES:
                row, _ = measure(long, short, erft_model.Config(eps=eps), g)
                results[(g, name, rows, eps)] = row
                table.append([
                    name, rows, f"0x{eps:04X}", fmt_value(row["clamp_pct"], 5, 2),
                    fmt_value(row["max"]), fmt_value(row["mean"], 6, 3),
                    fmt_value(row["max_away"]), fmt_value(row["mean_away"], 6, 3), fmt_value(row["max_near"]),
                    fmt_value(row["same_max_away"]), fmt_value(row["same_max_near"]),
                    fmt_value(row["bound_away"]), row["over_bound"], row["sat_leak"], row["sat_q_max"],
                ])
            print(f"  GUIDE_BITS {g}: {name} x {rows} done", file=sys.stderr)
        print(f"Table {number}. Smoothed weight error at GUIDE_BITS {g}")
        print_table(["scene", "rows", "EPS", "clamp%", "max", "mean", "max_aw", "mean_aw", "max_nr",
                     "same_max_aw", "same_max_nr", "bound_aw", "over_bound", "sat_q>0", "sat_q_max"], table)
    return results


def limits_table(results):
    table = []
    for g in GUIDE_BITS:
        rows = [r for key, r in results.items() if key[0] == g]
        table.append([g, sum(r["pixels"] for r in rows), sum(r["clamps"] for r in rows),
                      sum(r["compare_2den_differs"] for r in rows), sum(r["compare_scaled_differs"] for r in rows),
                      sum(r["b_clamps"] for r in rows), min(r["b_min"] for r in rows),
                      max(r["b_max"] for r in rows), sum(r["q_clamps"] for r in rows),
                      sum(r["over_bound"] for r in rows)])
    print("Table 5. Clamp events over all runs of Tables 2 to 4")
    print_table(["G", "coefficients", "slope clamps", "|cov|>=2den differs", "|cov|>=2^(9-G)den differs",
                 "offset clamps", "b min", "b max", "q clamps", "over bound"], table)
    return sum(row[-1] for row in table)


def eps_table(scenes):
    table = []
    for eps in (0x0800, 0x1000, 0x1800, 0x2000, 0x3000, 0x4000, 0x6000, 0x8000, 0xFFFF):
        config = erft_model.Config(eps=eps)
        row = [f"0x{eps:04X}", fmt_value(eps * 16 / 625, 6, 1)]
        worst = 0.0
        deficit = 0.0
        dark = 0
        for name in make_scenes.SCENES:
            result, _ = measure(*scenes[(name, 64)], config, 8)
            row.append(fmt_value(result["clamp_pct"], 5, 2))
            if not np.isnan(result["max_near"]):
                worst = max(worst, result["max_near"])
            deficit = max(deficit, result["deficit_max"])
            dark += result["deficit_pixels"]
            if name == "saturation_edge":
                leak = (result["sat_leak"], result["sat_q_max"])
        row += [fmt_value(worst), leak[0], leak[1], fmt_value(deficit, 5, 1), dark]
        table.append(row)
    print("Table 6. Choice of EPS at GUIDE_BITS 8, scenes of 64 rows (clamp% per scene)")
    print_table(["EPS", "eps (8b steps^2)"] + list(make_scenes.SCENES)
                + ["max_nr all", "sat_edge q>0", "sat_edge q_max", "darkening %", "pixels > 2%"], table)


def split_table(scenes):
    failures = 0
    table = []
    for eps in (0x2000, 0x4000, 0x8000):
        config = erft_model.Config(eps=eps)
        for name in make_scenes.SCENES:
            long, short = scenes[(name, 64)]
            ideal = np.clip(guided_reference.ideal_weight(long, short, config)["q"], 0, 255)
            _, trace = erft_model.merge_frame(long, short, config, 8)
            for fmt in FORMATS:
                q, clamp, offset_clamps = filter_with_format(long, short, config, 8, fmt)
                if fmt == PLAN_FORMAT and not np.array_equal(q, trace["q"]):
                    print(f"split check: the plan format differs from the model on {name}")
                    failures += 1
                error = np.abs(q - ideal)
                away = ~near(clamp)
                table.append([
                    f"0x{eps:04X}", name, fmt.name, fmt_value(100.0 * clamp.mean(), 5, 2), offset_clamps,
                    fmt_value(error.max()), fmt_value(error.mean(), 6, 3),
                    fmt_value(error[away].max() if away.any() else float("nan")),
                    fmt_value(error[away].mean() if away.any() else float("nan"), 6, 3),
                ])
    print("Table 7. Slope and offset split at GUIDE_BITS 8, scenes of 64 rows")
    print_table(["EPS", "scene", "split", "clamp%", "b clamps", "max", "mean", "max_aw", "mean_aw"], table)
    return failures


def main():
    start = time.monotonic()
    scenes = {}
    for rows in SIZES:
        for name in make_scenes.SCENES:
            scenes[(name, rows)] = make_scenes.make_scene(name, rows)
    print(f"Scenes {', '.join(make_scenes.SCENES)} at 1280 x {' and 1280 x '.join(map(str, SIZES))}.")
    print("Errors are |q - q_ideal| in weight steps, with q_ideal clipped to 0..255.")
    print("max and mean use the ideal filter on the untruncated guide (L + S) / 32.")
    print("same_ uses the ideal filter on the model's own G-bit guide, so it shows the coefficient rounding only.")
    print("_aw counts pixels without a clamped slope in their second-pass window, _nr the others.")
    print("bound_aw is the largest analytic bound 1 + spread / 32 on those pixels, over_bound the pixels above it.")
    print("sat_q>0 counts pixels with L = 4095 and q > 0. darkening is 1 - out / (S * RATIO) on those pixels.")
    print()

    weight_table(scenes)
    results = sweep_tables(scenes)
    failures = limits_table(results)
    eps_table(scenes)
    failures += split_table(scenes)

    print(f"report done in {time.monotonic() - start:.1f} s")
    if failures:
        print(f"FAIL: {failures} consistency failures")
        return 1
    print("PASS: analytic bound and plan split check hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
