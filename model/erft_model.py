#!/usr/bin/env python3
# Erft-HDR reference model

import argparse
import dataclasses
import sys

import numpy as np

WIDTH = 1280
RADIUS = 2
TAPS = 2 * RADIUS + 1
AREA = TAPS * TAPS

# guide width of the built block
GUIDE_BITS = 9

NOISE_DEFAULT = (2, 8, 11, 14, 16, 18, 20, 21, 23, 24, 25, 27, 28, 29, 30, 31)


@dataclasses.dataclass
class Config:
    ratio: int = 16
    sat_knee: int = 3584
    sat_slope: int = 0x20
    motion_thresh: int = 0x0C
    motion_gain: int = 0x20
    eps: int = 0x2000
    noise: tuple = NOISE_DEFAULT

    def check(self):
        fields = {
            "ratio": (self.ratio, 8),
            "sat_knee": (self.sat_knee, 12),
            "sat_slope": (self.sat_slope, 8),
            "motion_thresh": (self.motion_thresh, 8),
            "motion_gain": (self.motion_gain, 8),
            "eps": (self.eps, 16),
        }
        for name, (value, bits) in fields.items():
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} = {value} does not fit {bits} bits")
        if len(self.noise) != 16 or not all(0 <= n < 256 for n in self.noise):
            raise ValueError("noise table needs 16 entries of 8 bits")


# Weight unit

def weight(long, short, config):
    long = np.asarray(long, dtype=np.int64)
    short = np.asarray(short, dtype=np.int64)

    # saturation weight
    over = np.maximum(long - config.sat_knee, 0)
    ramp = np.minimum(255, (over * config.sat_slope) >> 4)
    ws = np.where(long <= config.sat_knee, 255, 255 - ramp)

    # noise level of L
    table = np.array(list(config.noise) + [config.noise[15]], dtype=np.int64)
    k = long >> 8
    f = long & 255
    n = table[k] + (((table[k + 1] - table[k]) * f) >> 8)

    # motion weight
    sp = np.minimum(short * config.ratio, 4095)
    d = np.abs(long - sp)
    thr = (n * config.motion_thresh) >> 2
    e = np.maximum(0, d - thr)
    wm = 255 - np.minimum(255, (e * config.motion_gain) >> 4)

    return np.minimum(ws, wm)


def guide(long, short, guide_bits):
    long = np.asarray(long, dtype=np.int64)
    short = np.asarray(short, dtype=np.int64)
    return (long + short) >> (13 - guide_bits)


# Box sums with edge replication

def box_sum(values):
    padded = np.pad(np.asarray(values, dtype=np.int64), RADIUS, mode="edge")
    rows, cols = values.shape
    total = np.zeros((rows, cols), dtype=np.int64)
    for j in range(TAPS):
        for i in range(TAPS):
            total += padded[j:j + rows, i:i + cols]
    return total


# Coefficient unit

def coefficients(si, sp, sii, sip, eps, guide_bits):
    g = guide_bits
    var = AREA * sii - si * si
    cov = AREA * sip - si * sp
    den = var + (eps << (2 * g - 12))

    # slope, one extra bit for rounding
    safe = np.where(den == 0, 1, den)
    t = np.where(den == 0, 0, ((1 << (g - 3)) * np.abs(cov)) // safe)
    m = (t + 1) >> 1
    signed = np.sign(cov) * m
    clamp_sel = (signed < -32) | (signed > 31)
    a = np.clip(signed, -32, 31)

    # offset at the guide mid-scale
    mid = 1 << (g - 1)
    num = (sp << (g - 4)) - a * (si - AREA * mid)
    d = AREA << (g - 4)
    rounded = (2 * num + d) // (2 * d)
    b_clamp = (rounded < -512) | (rounded > 511)
    b = np.clip(rounded, -512, 511)

    return {"var": var, "cov": cov, "den": den, "t": t,
            "a": a, "b": b, "clamp_sel": clamp_sel, "b_clamp": b_clamp}


# Blend unit

def smooth_weight(sa, sb, centre_guide, guide_bits):
    g = guide_bits
    mid = 1 << (g - 1)
    d = AREA << (g - 4)
    qn = sa * (centre_guide - mid) + (sb << (g - 4))
    rounded = (2 * qn + d) // (2 * d)
    q_clamp = (rounded < 0) | (rounded > 255)
    return qn, np.clip(rounded, 0, 255), q_clamp


def blend(q, long, short, ratio):
    long = np.asarray(long, dtype=np.int64)
    short = np.asarray(short, dtype=np.int64)
    return (q * long + (256 - q) * short * ratio + 128) >> 8


def merge_frame(long, short, config=None, guide_bits=GUIDE_BITS):
    config = config or Config()
    config.check()
    if guide_bits not in (7, 8, 9):
        raise ValueError(f"GUIDE_BITS {guide_bits} is outside 7 to 9")

    long = np.asarray(long, dtype=np.int64)
    short = np.asarray(short, dtype=np.int64)
    if long.shape != short.shape or long.ndim != 2 or long.shape[1] != WIDTH:
        raise ValueError(f"frames must be H x {WIDTH}, got {long.shape} and {short.shape}")
    if long.shape[0] < 1:
        raise ValueError("a frame needs at least one line")
    for name, plane in (("L", long), ("S", short)):
        if plane.min() < 0 or plane.max() > 4095:
            raise ValueError(f"{name} outside 0 to 4095")

    # first pass
    p = weight(long, short, config)
    image = guide(long, short, guide_bits)
    si = box_sum(image)
    sp = box_sum(p)
    sii = box_sum(image * image)
    sip = box_sum(image * p)
    coef = coefficients(si, sp, sii, sip, config.eps, guide_bits)

    # second pass and blend
    sa = box_sum(coef["a"])
    sb = box_sum(coef["b"])
    qn, q, q_clamp = smooth_weight(sa, sb, image, guide_bits)
    out = blend(q, long, short, config.ratio)

    trace = {"p": p, "I": image, "SI": si, "SP": sp, "SII": sii, "SIP": sip,
             "SA": sa, "SB": sb, "qn": qn, "q": q, "q_clamp": q_clamp}
    trace.update(coef)
    return out, trace


# Slope saturation of a frame, STATUS bit 8 in B0

def slope_saturated(long, short, config=None, guide_bits=GUIDE_BITS):
    # Only windows centred on a pixel of the frame count. The block also forms
    # windows beyond each edge, and the trace holds none of them.
    _, trace = merge_frame(long, short, config, guide_bits)
    return bool(trace["clamp_sel"].any())


# Hex files

def read_words(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0]
            for token in text.split():
                try:
                    words.append(int(token, 16))
                except ValueError:
                    raise ValueError(f"{path}:{number}: cannot parse '{token}'") from None
    return words


def read_input_hex(path):
    words = np.array(read_words(path), dtype=np.int64)
    if words.size == 0 or words.size % WIDTH:
        raise ValueError(f"{path}: {words.size} words is not a whole number of {WIDTH}-pixel lines")
    if words.max() >= 1 << 24:
        raise ValueError(f"{path}: word wider than 24 bits")
    words = words.reshape(-1, WIDTH)
    return words >> 12, words & 0xFFF


def write_input_hex(path, long, short, comment):
    words = (np.asarray(long, dtype=np.int64) << 12) | np.asarray(short, dtype=np.int64)
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        handle.writelines(f"{w:06x}\n" for w in words.ravel())


def write_output_hex(path, out, comment):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        handle.writelines(f"{w:05x}\n" for w in np.asarray(out).ravel())


def main(argv=None):
    parser = argparse.ArgumentParser(description="Merge one frame with the Erft-HDR reference model.")
    parser.add_argument("input", help="input hex file, L in bits 23:12 and S in 11:0")
    parser.add_argument("output", help="output hex file of 20-bit merged pixels")
    parser.add_argument("--guide-bits", type=int, default=GUIDE_BITS, choices=(7, 8, 9))
    defaults = Config()
    for field in ("ratio", "sat_knee", "sat_slope", "motion_thresh", "motion_gain", "eps"):
        parser.add_argument("--" + field.replace("_", "-"), type=lambda v: int(v, 0),
                            default=getattr(defaults, field))
    args = parser.parse_args(argv)

    config = Config(ratio=args.ratio, sat_knee=args.sat_knee, sat_slope=args.sat_slope,
                    motion_thresh=args.motion_thresh, motion_gain=args.motion_gain, eps=args.eps)
    long, short = read_input_hex(args.input)
    print(f"read {long.shape[0]} lines from {args.input}")
    out, trace = merge_frame(long, short, config, args.guide_bits)
    write_output_hex(args.output, out, f"Generated by model/erft_model.py from {args.input}")
    clamps = int(trace["clamp_sel"].sum())
    print(f"wrote {out.size} pixels to {args.output}, {clamps} slope clamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
