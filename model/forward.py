"""Forward path of Grado-DPD: gain index and memory-polynomial output."""

from model.fixed import rne, sat

TAPS = 3
ENTRIES = 64


def gain_index(i, q):
    """Table index of sample (i, q): p[30:25], or 63 when p[31] is set."""
    power = i * i + q * q
    if power >> 31:
        return ENTRIES - 1
    return (power >> 25) & (ENTRIES - 1)


def forward_sample(history, tables):
    """One output sample.

    history[m] is x(n - m) as (i, q), m = 0, 1, 2, and tables[m][index]
    is tap m's gain (re, im) as signed integers in Q2.12.
    """
    total_re = 0
    total_im = 0
    for tap, (xi, xq) in enumerate(history):
        gi, gq = tables[tap][gain_index(xi, xq)]
        total_re += gi * xi - gq * xq
        total_im += gi * xq + gq * xi
    return sat(rne(total_re, 12), 16), sat(rne(total_im, 12), 16)


def forward_samples(samples, tables, bypass=False):
    """One output per valid input sample, with the delay line at zero first.

    bypass is one flag for the whole stream or one flag per sample. The
    delay line advances in bypass too, so a corrected sample that follows
    bypassed ones uses them as its history.
    """
    if isinstance(bypass, bool):
        bypass = [bypass] * len(samples)
    history = [(0, 0)] * TAPS
    outputs = []
    for sample, bypassed in zip(samples, bypass):
        history = [sample] + history[:TAPS - 1]
        if bypassed:
            outputs.append(sample)
        else:
            outputs.append(forward_sample(history, tables))
    return outputs
