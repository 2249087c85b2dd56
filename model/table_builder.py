"""Table builder of Grado-DPD: gain tables from the polynomial coefficients."""

from model.fixed import rne, sat, to_signed, to_unsigned
from model.forward import ENTRIES, TAPS

GAIN_BITS = 14


def gain_at(a1, a3, a5, index):
    """Horner's rule at the centre of bin index, one real part in Q4.20."""
    centre = 2 * index + 1
    h1 = a3 + rne(a5 * centre, 6)
    h2 = a1 + rne(h1 * centre, 6)
    return sat(rne(h2, 8), GAIN_BITS)


def build_tables(coefs):
    """tables[m][i] = (re, im) of G_m(p_i), from coefs[3 j + m] = (re, im)."""
    tables = []
    for tap in range(TAPS):
        a1 = coefs[tap]
        a3 = coefs[3 + tap]
        a5 = coefs[6 + tap]
        table = []
        for index in range(ENTRIES):
            re = gain_at(a1[0], a3[0], a5[0], index)
            im = gain_at(a1[1], a3[1], a5[1], index)
            table.append((re, im))
        tables.append(table)
    return tables


def identity_coefs():
    """Reset value of the coefficients: a(1, 0) = 1, every other one 0."""
    coefs = [(0, 0)] * (3 * TAPS)
    coefs[0] = (1 << 20, 0)
    return coefs


def pack_gain(re, im):
    """Gain-table word: real part in [27:14], imaginary part in [13:0]."""
    return (to_unsigned(re, GAIN_BITS) << GAIN_BITS) | to_unsigned(im, GAIN_BITS)


def unpack_gain(word):
    """(re, im) of a gain-table word."""
    return to_signed(word >> GAIN_BITS, GAIN_BITS), to_signed(word, GAIN_BITS)
