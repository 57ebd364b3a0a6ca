# Unquantized guided filter

import numpy as np

import erft_model

RADIUS = erft_model.RADIUS


def box_mean(values):
    padded = np.pad(np.asarray(values, dtype=np.float64), RADIUS, mode="edge")
    rows, cols = values.shape
    total = np.zeros((rows, cols))
    taps = 2 * RADIUS + 1
    for j in range(taps):
        for i in range(taps):
            total += padded[j:j + rows, i:i + cols]
    return total / (taps * taps)


def guided_filter(image, weight, eps):
    """Return the smoothed weight, the slope and the offset.

    image is the guide in 8-bit guide steps and eps is in squared 8-bit guide
    steps. Nothing is rounded or clamped.
    """
    image = np.asarray(image, dtype=np.float64)
    weight = np.asarray(weight, dtype=np.float64)

    # window statistics
    mean_i = box_mean(image)
    mean_p = box_mean(weight)
    var = box_mean(image * image) - mean_i * mean_i
    cov = box_mean(image * weight) - mean_i * mean_p

    # coefficients
    den = var + eps
    a = np.divide(cov, den, out=np.zeros_like(cov), where=den > 0)
    b = mean_p - a * mean_i

    q = box_mean(a) * image + box_mean(b)
    return q, a, b


def eps_in_guide_steps(eps_register):
    return eps_register * 16.0 / 625.0


def ideal_weight(long, short, config, guide_bits=None):
    """Ideal smoothed weight of a frame, on the weight p of the model.

    With guide_bits None the guide is (L + S) / 32 without truncation, else
    the model's own guide of that width is used, rescaled to 8-bit steps.
    """
    long = np.asarray(long, dtype=np.int64)
    short = np.asarray(short, dtype=np.int64)
    p = erft_model.weight(long, short, config)
    if guide_bits is None:
        image = (long + short) / 32.0
    else:
        image = erft_model.guide(long, short, guide_bits) * 2.0 ** (8 - guide_bits)
    q, a, b = guided_filter(image, p, eps_in_guide_steps(config.eps))
    return {"q": q, "a": a, "b": b, "p": p, "I": image}
