import copy

import numpy as np
import pytest

from loop import (DELAY, PASS_EDGES, TRIGGER_EDGE, adapt, bring_up, coefficients, marked_sample,
                  residual_db, segment)
from model import dpd as block
from model import float_ref, pa, rls, table_builder
from model.fixed import to_signed

PASSES = 5
PASS_SAMPLES = 400
MEASURE = (12000, 4096)


@pytest.fixture(scope="module")
def signal():
    return pa.transmit_signal(16384)


def figures(values):
    return " ".join(f"{value:6.1f}" for value in values)


@pytest.mark.parametrize("arg_b1", [0.0, 120.0, -150.0])
def test_passes_reduce_the_residual(arg_b1, signal, capsys):
    subarray = pa.Subarray(arg_b1=arg_b1)
    model, g = bring_up(subarray)
    measure = segment(signal, *MEASURE)

    # clearing bypass is refused until a pass has built a bank
    assert model.write(block.CTRL, 0b10) == block.ERROR

    residuals = [residual_db(model, subarray, g, measure)]
    for number in range(PASSES):
        result = adapt(model, subarray, segment(signal, PASS_SAMPLES * number, PASS_SAMPLES))
        assert result.error == 0
        assert model.saturated == 0
        assert model.read(block.IRQ_STATUS)[0] & block.PASS_DONE
        assert model.write(block.IRQ_STATUS, block.PASS_DONE) == block.OKAY
        if number == 0:
            assert model.write(block.CTRL, 0b10) == block.OKAY
        residuals.append(residual_db(model, subarray, g, measure))

    beam = complex(*model.beam[0]) / (1 << 18)
    with capsys.disabled():
        print(f"\narg b1 {round(np.angle(beam, deg=True), 1) + 0.0:7.1f} deg, residual before and after each pass (dB):"
              f" {figures(residuals)}")
    assert abs(np.angle(beam, deg=True) - arg_b1) < 0.5
    assert all(later < earlier for earlier, later in zip(residuals, residuals[1:]))
    assert residuals[-1] < -38


def test_full_rate_pass_with_late_observations(signal, capsys):
    measure = segment(signal, *MEASURE)

    # full rate, with the one transmit gap that alignment needs
    valid = np.ones(PASS_EDGES, dtype=bool)
    valid[TRIGGER_EDGE + 20] = False

    residuals = []
    captures = []
    for delay in (DELAY, DELAY + 1):
        subarray = pa.Subarray(arg_b1=120.0)
        model, g = bring_up(subarray)
        before = residual_db(model, subarray, g, measure)
        result = adapt(model, subarray, segment(signal, 0, PASS_SAMPLES), valid=valid, delay=delay)
        assert result.error == 0
        assert model.write(block.CTRL, 0b10) == block.OKAY
        residuals.append(residual_db(model, subarray, g, measure))
        captures.append(list(model.capture_memory))

    with capsys.disabled():
        print(f"\nfull rate, residual before and after pass 1 with observation at L and L + 1 (dB):"
              f" {figures([before] + residuals)}")

    # a capture one sample out of step leaves the residual near 0 dB
    assert abs(residuals[1] - residuals[0]) < 0.5
    assert residuals[1] < before - 6
    assert captures[1] == captures[0]


def enabled_residual(model, subarray, g, measure, coefs=None):
    """Residual that a copy of the model would give with bypass cleared."""
    trial = copy.deepcopy(model)
    if coefs is not None:
        tables = table_builder.build_tables(coefs)
        trial.gain_memory[trial.active_bank] = [[table_builder.pack_gain(*gain) for gain in table]
                                                for table in tables]
    assert trial.write(block.CTRL, 0b10) == block.OKAY
    return residual_db(trial, subarray, g, measure)


def test_passes_in_bypass_do_not_accumulate(signal, capsys):
    subarray = pa.Subarray(arg_b1=120.0)
    model, g = bring_up(subarray)
    measure = segment(signal, *MEASURE)
    samples = segment(signal, 0, PASS_SAMPLES)

    corrections = []
    enabled = []
    accumulated = []
    summed = list(rls.IDENTITY)
    for _ in range(3):
        result = adapt(model, subarray, samples)
        assert result.error == 0
        assert model.read(block.STATUS)[0] >> 10 & 1
        assert model.coefs == rls.coefficient_update(result.run.d, model.beam, rls.IDENTITY, 0)
        corrections.append(np.max(np.abs(coefficients(model) - float_ref.identity())))
        enabled.append(enabled_residual(model, subarray, g, measure))

        # what a stored base would have given
        summed = rls.coefficient_update(result.run.d, model.beam, summed, 0)
        accumulated.append(enabled_residual(model, subarray, g, measure, summed))

    with capsys.disabled():
        print(f"\nbypass passes, residual if enabled after each (dB): {figures(enabled)}")
        print(f"bypass passes, residual had they accumulated (dB): {figures(accumulated)}")
    assert max(corrections) < 1.1 * min(corrections)
    assert max(enabled) - min(enabled) < 1.0
    assert accumulated[-1] > enabled[-1] + 6


@pytest.mark.parametrize("arg_b1", [0.0, -150.0])
def test_fixed_point_tracks_the_float_reference(arg_b1, signal, capsys):
    subarray = pa.Subarray(arg_b1=arg_b1)
    model, g = bring_up(subarray)
    twin = pa.Subarray(arg_b1=arg_b1)
    reference = float_ref.FloatDpd()
    reference.set_beam(twin.weights, twin.couplings, g)
    measure = segment(signal, *MEASURE)
    x = pa.to_complex(*measure)

    def reference_residual():
        z = pa.to_complex(*twin.observe(reference.forward(x)))
        return 10 * np.log10(np.sum(np.abs(g * z - x) ** 2) / np.sum(np.abs(x) ** 2))

    fixed = [residual_db(model, subarray, g, measure)]
    floating = [reference_residual()]
    first = marked_sample(PASS_EDGES)
    distance = 0.0
    for number in range(PASSES):
        samples = segment(signal, PASS_SAMPLES * number, PASS_SAMPLES)
        result = adapt(model, subarray, samples)
        assert result.error == 0

        # the float reference adapts on the same samples through its own loop
        transmit = pa.to_complex(*samples)
        observed = pa.to_complex(*twin.observe(reference.forward(transmit)))
        window = slice(first, first + 256)
        reference.initialise_matrix(4)
        reference.adapt(transmit[window], observed[window], 2, 10, 25)

        if number == 0:
            assert model.write(block.CTRL, 0b10) == block.OKAY
            reference.bypass = False
        fixed.append(residual_db(model, subarray, g, measure))
        floating.append(reference_residual())

        distance = max(distance, np.max(np.abs(coefficients(model) - reference.coefs)))

    gap = np.max(np.abs(np.array(fixed) - np.array(floating)))
    with capsys.disabled():
        print(f"\narg b1 {arg_b1:7.1f} deg, fixed point (dB):    {figures(fixed)}")
        print(f"arg b1 {arg_b1:7.1f} deg, floating point (dB): {figures(floating)}")
        print(f"largest difference of residual {gap:.2f} dB, of a {distance:.1e}")
    assert gap < 0.5
    assert distance < 5e-3


def test_same_capture_gives_the_float_correction(signal):
    subarray = pa.Subarray(arg_b1=120.0)
    model, g = bring_up(subarray)
    result = adapt(model, subarray, segment(signal, 0, PASS_SAMPLES))
    assert result.error == 0

    fields = [[to_signed(word >> shift, 16) for shift in (48, 32, 16, 0)]
              for word in model.capture_memory]
    transmit = np.array([complex(a, b) for a, b, _, _ in fields]) / (1 << 15)
    observed = np.array([complex(c, d) for _, _, c, d in fields]) / (1 << 15)
    beam = np.array([complex(*value) for value in model.beam]) / (1 << 18)
    gain = complex(*model.g()) / (1 << 12)
    phi, error = float_ref.regressors(transmit, observed, 2, 10, 25, beam, gain)
    correction, matrix = float_ref.rls(phi, error, 16 * np.eye(9), 1 - 2.0 ** -6)

    d = np.array([complex(*value) for value in result.run.d]) / (1 << 22)
    assert np.max(np.abs(d - correction)) < 1e-4
    stored = np.array([complex(*rls.unpack(model.matrix_memory[rls.entry_address(i, j)], 30))
                       for i in range(9) for j in range(i, 9)]) / (1 << 22)
    upper = np.array([matrix[i, j] for i in range(9) for j in range(i, 9)])
    assert np.max(np.abs(stored - upper)) < 1e-4 * np.max(np.abs(upper))
