"""Floating-point counterpart of the Grado-DPD adaptation, for comparison."""

import numpy as np

ORDERS = (1, 3, 5)
TAPS = 3
ENTRIES = 64
COEFS = len(ORDERS) * TAPS


def identity():
    """Coefficients a(k, m) as a (3 orders, 3 taps) array, at reset."""
    coefs = np.zeros((len(ORDERS), TAPS), dtype=complex)
    coefs[0, 0] = 1
    return coefs


def beam_factors(weights, couplings):
    """b1, b3, b5 over the elements of one path-table page."""
    weights = np.asarray(weights, dtype=complex)
    couplings = np.asarray(couplings, dtype=complex)
    return np.array([np.sum(couplings * weights * np.abs(weights) ** (order - 1))
                     for order in ORDERS])


def gain_index(samples):
    """Table index of each sample, saturated at 63."""
    power = np.abs(np.asarray(samples, dtype=complex)) ** 2
    return np.minimum(np.floor(power * 32).astype(int), ENTRIES - 1)


def gain_tables(coefs):
    """tables[m, i] = G_m at the bin centre p_i = (2 i + 1) / 64."""
    centre = (2 * np.arange(ENTRIES) + 1) / 64
    coefs = np.asarray(coefs)
    return np.array([coefs[0, m] + coefs[1, m] * centre + coefs[2, m] * centre ** 2
                     for m in range(TAPS)])


def forward(samples, tables, bypass=False):
    """Predistorted samples, with the delay line at zero first."""
    samples = np.asarray(samples, dtype=complex)
    if bypass:
        return samples.copy()
    output = np.zeros(len(samples), dtype=complex)
    for m in range(TAPS):
        delayed = np.concatenate([np.zeros(m, dtype=complex), samples[:len(samples) - m]])
        output += tables[m][gain_index(delayed)] * delayed
    return output


def regressors(transmit, observed, first, stride, count, factors, error_gain):
    """phi (count x 9, in coefficient order) and e for the snapshots of one capture."""
    transmit = np.asarray(transmit, dtype=complex)
    observed = np.asarray(observed, dtype=complex)
    phi = np.zeros((count, COEFS), dtype=complex)
    error = np.zeros(count, dtype=complex)
    for j in range(count):
        n = first + j * stride
        for row, order in enumerate(ORDERS):
            for m in range(TAPS):
                x = transmit[n - m]
                phi[j, TAPS * row + m] = factors[row] * x * abs(x) ** (order - 1)
        error[j] = error_gain * observed[n] - transmit[n]
    return phi, error


def rls(phi, error, matrix, forgetting):
    """Correction d and the new P after one rank-one update per snapshot."""
    matrix = np.array(matrix, dtype=complex)
    correction = np.zeros(COEFS, dtype=complex)
    for row, target in zip(phi, error):
        u = matrix @ np.conj(row)
        s = forgetting + row @ u
        k = u / s
        xi = target - row @ correction
        correction = correction + k * xi
        matrix = (matrix - np.outer(k, np.conj(u))) / forgetting
    return correction, matrix


def coefficient_update(base, factors, correction, mu):
    """a'(k, m) = base(k, m) - 2^-mu b_k d(k, m)."""
    correction = np.asarray(correction).reshape(len(ORDERS), TAPS)
    return np.asarray(base) - 2.0 ** -mu * np.asarray(factors)[:, None] * correction


class FloatDpd:
    """Adaptation state of one predistorter, in floating point."""

    def __init__(self, s=6, mu=0, delta_exponent=4):
        self.forgetting = 1 - 2.0 ** -s
        self.mu = mu
        self.coefs = identity()
        self.tables = gain_tables(self.coefs)
        self.bypass = True
        self.factors = None
        self.error_gain = None
        self.matrix = None
        self.initialise_matrix(delta_exponent)

    def initialise_matrix(self, delta_exponent):
        self.matrix = 2.0 ** delta_exponent * np.eye(COEFS, dtype=complex)

    def set_beam(self, weights, couplings, error_gain):
        self.factors = beam_factors(weights, couplings)
        self.error_gain = error_gain

    def forward(self, samples):
        return forward(samples, self.tables, self.bypass)

    def adapt(self, transmit, observed, first, stride, count, bypass=None):
        """One pass on captured pairs, returning d."""
        if bypass is None:
            bypass = self.bypass
        phi, error = regressors(transmit, observed, first, stride, count,
                                self.factors, self.error_gain)
        correction, self.matrix = rls(phi, error, self.matrix, self.forgetting)
        base = identity() if bypass else self.coefs
        self.coefs = coefficient_update(base, self.factors, correction, self.mu)
        self.tables = gain_tables(self.coefs)
        return correction
