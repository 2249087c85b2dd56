"""Software sequence and closed-loop measurement for the model tests."""

import numpy as np

from model import dpd as block
from model import pa
from model.fixed import to_signed

# analog loop after the east edge, in clk cycles
DELAY = 12
LOOP_DELAY = block.LATENCY + DELAY

PASS_EDGES = 420
TRIGGER_EDGE = 40


def q412(value):
    """Complex value to the ERROR_GAIN word, Q4.12."""
    re = int(np.clip(np.rint(value.real * 4096), -32768, 32767))
    im = int(np.clip(np.rint(value.imag * 4096), -32768, 32767))
    return (re & 0xFFFF) << 16 | (im & 0xFFFF), complex(re, im) / 4096


def read_complex(model, address, fraction):
    re, _ = model.read(address)
    im, _ = model.read(address + 4)
    return complex(to_signed(re, 32), to_signed(im, 32)) / (1 << fraction)


def coefficients(model):
    """a(k, m) read from COEF, as a (3, 3) complex array."""
    values = [read_complex(model, block.COEF + 8 * c, 20) for c in range(9)]
    return np.array(values).reshape(3, 3)


def bring_up(subarray, s=6, mu=0, exponent=4, first=2, stride=10, count=25):
    """Path table, beam factors, error gain and configuration, in bypass.

    Returns the model and the error gain g as programmed.
    """
    model = block.Dpd()
    for element, word in enumerate(subarray.path_words()):
        address = block.PATH_WINDOW + 8 * element
        assert model.write(address, word & 0xFFFFFFFF) == block.OKAY
        assert model.write(address + 4, word >> 32) == block.OKAY

    # the idle page was written, so it becomes the active one
    assert model.write(block.CTRL, 0b11) == block.OKAY
    assert model.write(block.CMD, block.BEAM_FACTORS) == block.OKAY
    b1 = read_complex(model, block.BEAM, 18)
    word, g = q412(1 / (subarray.linear_gain() * b1))
    assert model.write(block.ERROR_GAIN, word) == block.OKAY

    assert model.write(block.CAPTURE_CFG, LOOP_DELAY) == block.OKAY
    assert model.write(block.SNAPSHOT_CFG, first | stride << 8 | count << 16) == block.OKAY
    assert model.write(block.RLS_CFG, s | mu << 4 | exponent << 8) == block.OKAY
    return model, g


def transmit(samples, edges, phase=0.0):
    """Per-edge transmit stream carrying samples = (re, im) on the valid edges."""
    valid = pa.valid_pattern(edges, phase)
    return pa.stream(samples[0], samples[1], valid)


def trigger_levels(edges, edge=TRIGGER_EDGE, length=2):
    levels = np.zeros(edges, dtype=int)
    levels[edge:edge + length] = 1
    return levels


def idle(edges=block.LATENCY):
    return np.zeros(edges, dtype=bool), np.zeros(edges, dtype=int), np.zeros(edges, dtype=int)


def marked_sample(edges=PASS_EDGES, trigger_edge=TRIGGER_EDGE, phase=0.0):
    """Index in the stream of the sample that a trigger at trigger_edge marks."""
    valid = pa.valid_pattern(edges, phase)
    edge = next(e for e in range(trigger_edge, edges)
                if valid[e] and (e == 0 or not valid[e - 1]))
    return int(np.count_nonzero(valid[:edge]))


def adapt(model, subarray, samples, init_p=True, pattern=None, valid=None, delay=DELAY,
          **options):
    """One pass over a fresh stream, after the pipeline is drained.

    P is initialised first if asked. The stream's first valid sample is
    sample 0 of samples, and its predistorted samples are the only ones the
    subarray observes. valid is the per-edge tx_valid of the pass, by
    default the service pattern.
    """
    model.forward(idle())
    if init_p:
        assert model.write(block.CMD, block.INIT_P) == block.OKAY
    assert model.write(block.CMD, block.ARM) == block.OKAY
    if valid is None:
        valid = pa.valid_pattern(PASS_EDGES)
    tx = pa.stream(samples[0], samples[1], valid)

    def observe(pd):
        return pa.observation_stream(subarray, *pd, delay, pattern)

    return model.run_pass(tx, trigger_levels(PASS_EDGES), observe, **options)


def predistort(model, samples):
    """Predistorted samples for a sample sequence, pipeline drained on both sides."""
    model.forward(idle())
    edges = int(np.ceil(len(samples[0]) * pa.CLOCK_RATE / pa.SAMPLE_RATE)) + 2
    outputs = [model.forward(transmit(samples, edges)), model.forward(idle())]
    pd_i = [i for out in outputs for valid, i in zip(out[0], out[1]) if valid]
    pd_q = [q for out in outputs for valid, q in zip(out[0], out[2]) if valid]
    return np.array(pd_i), np.array(pd_q)


def residual_db(model, subarray, g, samples):
    """Normalised error of g z - x over a sample sequence, in dB."""
    pd_i, pd_q = predistort(model, samples)
    z = pa.to_complex(*subarray.observe(pa.to_complex(pd_i, pd_q)))
    x = pa.to_complex(*samples)
    return 10 * np.log10(np.sum(np.abs(g * z - x) ** 2) / np.sum(np.abs(x) ** 2))


def segment(samples, start, count):
    return samples[0][start:start + count], samples[1][start:start + count]
