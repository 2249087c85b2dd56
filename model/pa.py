"""Subarray of 64 power amplifiers seen through one far-field probe."""

import numpy as np

ELEMENTS = 64
ORDERS = (1, 3, 5)
TAPS = 3

# common amplifier, in units of the element drive w_e y (order by tap)
COMMON_PA = np.array([
    [1.0, 0.06 - 0.04j, -0.015 + 0.01j],
    [-0.40 - 0.12j, 0.04 + 0.03j, -0.01j],
    [0.08 + 0.04j, -0.01 + 0.0j, 0.005 + 0.0j],
])

SAMPLE_RATE = 983.04e6
CLOCK_RATE = 1062.5e6


def quantise(values, width=16, fraction=15):
    """Complex values to (re, im) integer arrays, rounded and saturated."""
    scale = 1 << fraction
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    re = np.clip(np.rint(np.real(values) * scale), low, high).astype(np.int64)
    im = np.clip(np.rint(np.imag(values) * scale), low, high).astype(np.int64)
    return re, im


def to_complex(re, im, fraction=15):
    """Integer (re, im) arrays to complex values."""
    return (np.asarray(re, dtype=float) + 1j * np.asarray(im, dtype=float)) / (1 << fraction)


def basis(samples):
    """Memory-polynomial basis, shape (3 orders, 3 taps, samples).

    The history before the first sample is zero, as in the forward path.
    """
    samples = np.asarray(samples, dtype=complex)
    terms = np.zeros((len(ORDERS), TAPS, len(samples)), dtype=complex)
    for tap in range(TAPS):
        delayed = np.concatenate([np.zeros(tap, dtype=complex), samples[:len(samples) - tap]])
        for row, order in enumerate(ORDERS):
            terms[row, tap] = delayed * np.abs(delayed) ** (order - 1)
    return terms


def polynomial(coefs, samples):
    """Memory polynomial with coefs[row][tap], applied to a sample sequence."""
    return np.einsum("km,kmn->n", np.asarray(coefs), basis(samples))


class Subarray:
    """Beam weights, probe couplings and amplifiers of one subarray.

    arg_b1 sets the phase of the linear beam factor b1 in degrees, by a
    common rotation of the couplings. level is |G b1|, the linear gain
    from predistorted sample to observation.
    """

    def __init__(self, arg_b1=0.0, seed=1, spread=0.03, coupling=0.06,
                 level=1.0, noise_db=-65.0):
        rng = np.random.default_rng(seed)

        # 8 x 8 panel steered off broadside, tapered towards the corners
        row, column = np.divmod(np.arange(ELEMENTS), 8)
        steering = np.pi * (0.35 * column + 0.2 * row)
        radius = np.hypot(row - 3.5, column - 3.5) / np.hypot(3.5, 3.5)
        magnitude = 0.95 - 0.15 * radius ** 2
        weights = magnitude * np.exp(1j * steering)

        # probe couplings undo the steering, with placement errors
        error = 1 + 0.05 * (rng.standard_normal(ELEMENTS) + 1j * rng.standard_normal(ELEMENTS))
        couplings = coupling * error * np.exp(-1j * steering)
        b1 = np.sum(couplings * weights)
        couplings *= np.exp(1j * (np.deg2rad(arg_b1) - np.angle(b1)))

        # the path table holds Q1.15, so the array uses the quantised values
        self.weights = to_complex(*quantise(weights))
        self.couplings = to_complex(*quantise(couplings))

        # each element's amplifier varies around the common one
        shape = (ELEMENTS,) + COMMON_PA.shape
        deviation = rng.standard_normal(shape) + 1j * rng.standard_normal(shape)
        self.amplifiers = COMMON_PA * (1 + spread * deviation / np.sqrt(2))

        # aggregate polynomial from predistorted sample to probe, before the ADC
        gains = np.abs(self.weights)[:, None] ** (np.array(ORDERS) - 1)[None, :]
        drive = self.couplings[:, None] * self.weights[:, None] * gains
        self.response = np.einsum("ek,ekm->km", drive, self.amplifiers)

        self.adc_gain = level / abs(self.response[0, 0])
        self.noise = 10 ** (noise_db / 20)
        self.rng = rng

    def path_words(self):
        """64-bit path-table words: w_e in [63:32], c_e in [31:0]."""
        w_re, w_im = quantise(self.weights)
        c_re, c_im = quantise(self.couplings)
        words = []
        for e in range(ELEMENTS):
            fields = (w_re[e], w_im[e], c_re[e], c_im[e])
            word = 0
            for field in fields:
                word = (word << 16) | (int(field) & 0xFFFF)
            words.append(word)
        return words

    def beam_factors(self):
        """b1, b3, b5 of the path table, in floating point."""
        return np.array([np.sum(self.couplings * self.weights * np.abs(self.weights) ** (order - 1))
                         for order in ORDERS])

    def linear_gain(self):
        """G of the interface manual, so that G b1 is the array's linear gain."""
        return self.adc_gain * self.response[0, 0] / self.beam_factors()[0]

    def output(self, samples):
        """Probe signal for a sequence of predistorted samples, before quantising."""
        drive = self.weights[:, None] * np.asarray(samples, dtype=complex)[None, :]
        probe = np.zeros(len(samples), dtype=complex)
        for e in range(ELEMENTS):
            probe += self.couplings[e] * polynomial(self.amplifiers[e], drive[e])
        return self.adc_gain * probe

    def observe(self, samples):
        """Quantised observations (re, im) of a sample sequence, with probe noise."""
        probe = self.output(samples)
        if self.noise > 0:
            rms = np.sqrt(np.mean(np.abs(probe) ** 2))
            noise = self.rng.standard_normal(len(probe)) + 1j * self.rng.standard_normal(len(probe))
            probe = probe + rms * self.noise * noise / np.sqrt(2)
        return quantise(probe)


def valid_pattern(cycles, phase=0.0):
    """tx_valid or obs_valid for a 983.04 MS/s stream on the 1062.5 MHz clock."""
    ratio = SAMPLE_RATE / CLOCK_RATE
    count = np.floor(np.arange(cycles + 1) * ratio + phase)
    return np.diff(count) > 0


def transmit_signal(count, seed=2, rms=0.25, peak=0.75, bandwidth=0.8):
    """Band-limited noise clipped to peak magnitude, as (re, im) in Q1.15."""
    rng = np.random.default_rng(seed)
    spectrum = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    frequency = np.fft.fftfreq(count)
    spectrum[np.abs(frequency) > bandwidth / 2] = 0
    signal = np.fft.ifft(spectrum)
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    magnitude = np.abs(signal)
    clipped = magnitude > peak
    signal[clipped] *= peak / magnitude[clipped]
    return quantise(signal)


def stream(re, im, valid):
    """Per-edge (valid, i, q) carrying the samples on the valid edges.

    Valid edges beyond the last sample are left idle.
    """
    valid = np.array(valid, dtype=bool)
    edges = np.flatnonzero(valid)
    valid[edges[len(re):]] = False
    edges = edges[:len(re)]
    stream_i = np.zeros(len(valid), dtype=np.int64)
    stream_q = np.zeros(len(valid), dtype=np.int64)
    stream_i[edges] = re[:len(edges)]
    stream_q[edges] = im[:len(edges)]
    return valid, stream_i, stream_q


def observation_stream(subarray, pd_valid, pd_i, pd_q, delay, pattern=None):
    """Per-cycle obs_valid, obs_i, obs_q for a per-cycle predistorted stream.

    Sample n of the predistorted stream is observed delay cycles after it
    leaves the block. With pattern (the converter's own valid pattern) it
    waits for the next free cycle of that pattern, so the gaps of the two
    streams differ and the delay varies by a cycle.
    """
    pd_valid = np.asarray(pd_valid, dtype=bool)
    times = np.flatnonzero(pd_valid)
    samples = to_complex(np.asarray(pd_i)[times], np.asarray(pd_q)[times])
    obs_re, obs_im = subarray.observe(samples)

    cycles = len(pd_valid) + delay + 64
    obs_valid = np.zeros(cycles, dtype=bool)
    obs_i = np.zeros(cycles, dtype=np.int64)
    obs_q = np.zeros(cycles, dtype=np.int64)
    last = -1
    for n, time in enumerate(times):
        cycle = max(time + delay, last + 1)
        if pattern is not None:
            while cycle < len(pattern) and not pattern[cycle]:
                cycle += 1
        obs_valid[cycle] = True
        obs_i[cycle] = obs_re[n]
        obs_q[cycle] = obs_im[n]
        last = cycle
    return obs_valid, obs_i, obs_q
