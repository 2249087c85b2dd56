"""Bit-exact model of the RLS engine and the coefficient update."""

from dataclasses import dataclass

from model.fixed import fits, rne, to_signed

COEFFICIENTS = 9
SNAPSHOT_WORDS = 10
ENTRIES = 45
MATRIX_WORDS = 128

# cycles of one rank-one update, first cycle of phase A to last of phase D
UPDATE_CYCLES = 235

ERROR_NEGATIVE = 3
ERROR_OVERFLOW = 4
ERROR_DIAGONAL = 5
ERROR_COEFFICIENT = 6

IDENTITY = [(1 << 20, 0)] + [(0, 0)] * (COEFFICIENTS - 1)


def entry_address(i, j):
    """Matrix word of entry (i, j) of the upper triangle, i <= j."""
    return 9 * i - i * (i - 1) // 2 + j - i


def pack(re, im):
    """64-bit memory word: real part in [63:32], imaginary in [31:0]."""
    return ((re & 0xFFFFFFFF) << 32) | (im & 0xFFFFFFFF)


def unpack(word, width):
    """Real and imaginary parts of a word, each taken from its low width bits."""
    return to_signed(word >> 32, width), to_signed(word, width)


def lambda_q28(s):
    """lambda = 1 - 2^-s in Q2.28, exact."""
    return (1 << 28) - (1 << (28 - s))


def inverse_lambda_q25(s):
    """1 / lambda rounded to Q5.25; the denominator is odd, so there is no tie."""
    denominator = (1 << s) - 1
    return ((1 << (26 + s)) + denominator) // (2 * denominator)


def seed(index):
    """Reciprocal seed for mantissas in [1 + index/128, 1 + (index + 1)/128), scale 2^-10."""
    denominator = 257 + 2 * index
    return ((1 << 19) + denominator) // (2 * denominator)


SEEDS = [seed(index) for index in range(128)]


def reciprocal(s_q28, s):
    """1 / (lambda s) from s in Q12.28, as the reciprocal unit computes it.

    Returns a mantissa in Q3.27, above 0.5 and at most 2, and an exponent from
    -1 to 10, so that 1 / (lambda s) = mantissa 2^-(27 + exponent).
    """
    shift = 38 - (s_q28.bit_length() - 1)
    mantissa = (s_q28 << shift) >> 9

    estimate = SEEDS[(mantissa >> 22) & 127] << 11
    error = (1 << 30) - 1 - ((mantissa * estimate) >> 21)
    estimate = rne(estimate * error, 29)
    error = (1 << 30) - 1 - ((mantissa * estimate) >> 21)
    scaled = rne(inverse_lambda_q25(s) * estimate, 18)
    return rne(scaled * error, 30), 10 - shift


def complex_product(x, y):
    return x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0]


def conj(x):
    return x[0], -x[1]


class RlsError(Exception):
    def __init__(self, code, quantity=""):
        super().__init__(code, quantity)
        self.code = code
        self.quantity = quantity


def extract(acc, shift, quantity, width=30):
    """Round both parts of an accumulator; any part outside width bits is an overflow."""
    re = rne(acc[0], shift)
    im = rne(acc[1], shift)
    if not (fits(re, width) and fits(im, width)):
        raise RlsError(ERROR_OVERFLOW, quantity)
    return re, im


@dataclass
class RunResult:
    error_code: int
    matrix: list
    d: list
    shadow: list
    update_cycles: int
    updates: int = 0
    quantity: str = ""


def p_init(delta_exp):
    """Matrix words written by P initialisation: 2^delta_exp I in Q8.22."""
    matrix = [0] * ENTRIES
    for i in range(COEFFICIENTS):
        matrix[entry_address(i, i)] = pack(1 << (22 + delta_exp), 0)
    return matrix


def read_entry(matrix, i, j):
    """P(i, j) for any i, j from the upper triangle; a diagonal has no imaginary part."""
    if i > j:
        return conj(read_entry(matrix, j, i))
    re, im = unpack(matrix[entry_address(i, j)], 30)
    if i == j:
        im = 0
    return re, im


def update(matrix, d, phi, e, s, trace=None):
    """One rank-one update in place on matrix (words) and d (Q8.22 pairs)."""
    lam = lambda_q28(s)
    inverse_lam = inverse_lambda_q25(s)

    # phase A: u = P conj(phi), Q8.22
    u = []
    for i in range(COEFFICIENTS):
        acc = [0, 0]
        for j in range(COEFFICIENTS):
            product = complex_product(read_entry(matrix, i, j), conj(phi[j]))
            acc[0] += product[0]
            acc[1] += product[1]
        u.append(extract(acc, 15, "u"))

    # phase B: s = lambda + Re(phi^T u) in Q12.28, xi and lambda xi in Q8.22
    quadratic = sum(complex_product(phi[i], u[i])[0] for i in range(COEFFICIENTS))
    s_q28 = rne(quadratic + (lam << 9), 9)
    if s_q28 < lam:
        raise RlsError(ERROR_NEGATIVE, "s")
    if not fits(s_q28, 40):
        raise RlsError(ERROR_OVERFLOW, "s")

    acc = [e[0] << 22, e[1] << 22]
    for j in range(COEFFICIENTS):
        product = complex_product(phi[j], d[j])
        acc[0] -= product[0]
        acc[1] -= product[1]
    xi = extract(acc, 15, "xi")
    xi_lambda = extract((xi[0] * lam, xi[1] * lam), 28, "xi")

    # phase C: 1 / (lambda s) as mantissa and exponent
    r, exponent = reciprocal(s_q28, s)

    # phase D: k / lambda in Q5.25, then P and d row by row
    gains = [extract((r * u[0][0], r * u[0][1]), 24 + exponent, "k")]
    for i in range(COEFFICIENTS):
        if i + 1 < COEFFICIENTS:
            gains.append(extract((r * u[i + 1][0], r * u[i + 1][1]), 24 + exponent, "k"))
        for j in range(i, COEFFICIENTS):
            entry = read_entry(matrix, i, j)
            product = complex_product(gains[i], conj(u[j]))
            acc = (inverse_lam * entry[0] - product[0], inverse_lam * entry[1] - product[1])
            if i == j:
                re = rne(acc[0], 25)
                if not fits(re, 30):
                    raise RlsError(ERROR_OVERFLOW, "P")
                if re <= 0:
                    raise RlsError(ERROR_DIAGONAL, "P")
                matrix[entry_address(i, j)] = pack(re, 0)
            else:
                matrix[entry_address(i, j)] = pack(*extract(acc, 25, "P"))
        product = complex_product(gains[i], xi_lambda)
        d[i] = extract((d[i][0] * (1 << 25) + product[0], d[i][1] * (1 << 25) + product[1]), 25, "d")

    if trace is not None:
        trace.append({"u": u, "s": s_q28, "xi": xi, "xi_lambda": xi_lambda, "r": r, "exponent": exponent, "k": gains})


def coefficient_update(d, b, base, mu):
    """a' = base - 2^-mu b_k d in Q4.20, with the product rounded once."""
    shadow = []
    for c in range(COEFFICIENTS):
        product = complex_product(b[c // 3], d[c])
        re = base[c][0] + rne(-product[0], 20 + mu)
        im = base[c][1] + rne(-product[1], 20 + mu)
        if not (fits(re, 24) and fits(im, 24)):
            raise RlsError(ERROR_COEFFICIENT, "a")
        shadow.append((re, im))
    return shadow


def snapshot(snapshots, j):
    """Regressors and error sample of snapshot j from snapshot memory words."""
    words = snapshots[SNAPSHOT_WORDS * j:SNAPSHOT_WORDS * (j + 1)]
    values = [unpack(word, 18) for word in words]
    return values[:COEFFICIENTS], values[COEFFICIENTS]


def run(matrix, snapshots, count, s, mu, base_identity, a, b, trace=None):
    """A run of count updates and the coefficient update.

    matrix and snapshots are lists of 64-bit words, a holds nine Q4.20 pairs
    and b three Q6.18 pairs. The matrix list is not modified.
    """
    matrix = list(matrix)
    d = [(0, 0)] * COEFFICIENTS
    shadow = []
    longest = 0
    done = 0
    try:
        for j in range(count):
            phi, e = snapshot(snapshots, j)
            update(matrix, d, phi, e, s, trace)
            longest = UPDATE_CYCLES
            done += 1
        base = IDENTITY if base_identity else a
        shadow = coefficient_update(d, b, base, mu)
    except RlsError as failure:
        return RunResult(failure.code, matrix, d, shadow, longest, done, failure.quantity)
    return RunResult(0, matrix, d, shadow, longest, done)
