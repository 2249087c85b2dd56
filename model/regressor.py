"""Bit-exact model of the Grado-DPD regressor unit."""

from model.fixed import rne, sat, to_signed

ELEMENTS = 64
SNAPSHOT_WORDS = 10


def split_word(word):
    """Four Q1.15 fields of a 64-bit word, most significant first."""
    return tuple(to_signed(word >> shift, 16) for shift in (48, 32, 16, 0))


def cmul(a, b):
    """Exact product of two complex integers given as (re, im)."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def scale(p, z):
    """Exact product of the real integer p and the complex integer z."""
    return (p * z[0], p * z[1])


def round_complex(z, shift):
    return (rne(z[0], shift), rne(z[1], shift))


def sat_complex(z, width):
    return (sat(z[0], width), sat(z[1], width))


def power(x):
    """|x|^2 of a Q1.15 sample, rounded to Q3.21."""
    return rne(x[0] * x[0] + x[1] * x[1], 9)


def beam_factors(path_words):
    """b1, b3 and b5 in Q6.18 from the 64 words of one path-table page."""
    sums = [[0, 0], [0, 0], [0, 0]]
    for word in path_words:
        w_re, w_im, c_re, c_im = split_word(word)
        w = (w_re, w_im)
        c = (c_re, c_im)
        p = power(w)
        cw = cmul(c, w)
        u = round_complex(cw, 9)
        v = round_complex(scale(p, u), 22)
        terms = (cw, round_complex(scale(p, u), 12), round_complex(scale(p, v), 11))
        for k in range(3):
            sums[k][0] += terms[k][0]
            sums[k][1] += terms[k][1]
    return tuple(sat_complex(round_complex(s, 12), 24) for s in sums)


def regressors(x, beam):
    """phi(1), phi(3), phi(5) of one Q1.15 sample x, unsaturated Q3.15."""
    b1, b3, b5 = beam
    p = power(x)
    t3 = round_complex(scale(p, x), 15)
    t5 = round_complex(scale(p, t3), 22)
    return (round_complex(cmul(b1, x), 18),
            round_complex(cmul(b3, t3), 24),
            round_complex(cmul(b5, t5), 23))


def error_sample(x, z, g):
    """g z - x of Q1.15 samples x and z and the Q4.12 gain g, unsaturated Q3.15."""
    gz = cmul(g, z)
    return round_complex((gz[0] - (x[0] << 12), gz[1] - (x[1] << 12)), 12)


def pack(value):
    """Snapshot word of a 2x18 value: real part in [63:32], imaginary in [31:0]."""
    return ((value[0] & 0xFFFFFFFF) << 32) | (value[1] & 0xFFFFFFFF)


def snapshot(capture_words, beam, g, word):
    """Ten unsaturated values of the snapshot at capture word n = word."""
    taps = []
    for m in range(3):
        x_i, x_q, _, _ = split_word(capture_words[word - m])
        taps.append(regressors((x_i, x_q), beam))
    values = [taps[m][j] for j in range(3) for m in range(3)]
    x_i, x_q, z_i, z_q = split_word(capture_words[word])
    values.append(error_sample((x_i, x_q), (z_i, z_q), g))
    return values


def snapshots(capture_words, beam, g, first, stride, count):
    """Snapshot memory words 0 to 10 count - 1 and the saturated component count."""
    words = []
    saturated = 0
    for j in range(count):
        for value in snapshot(capture_words, beam, g, first + j * stride):
            clamped = sat_complex(value, 18)
            saturated += (clamped[0] != value[0]) + (clamped[1] != value[1])
            words.append(pack(clamped))
    return words, saturated


def path_word(w, c):
    """Path-table word of the complex integers w and c."""
    fields = (w[0], w[1], c[0], c[1])
    word = 0
    for field in fields:
        word = (word << 16) | (field & 0xFFFF)
    return word
