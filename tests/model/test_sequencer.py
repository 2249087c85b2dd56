import numpy as np
import pytest

from loop import (DELAY, PASS_EDGES, TRIGGER_EDGE, adapt, bring_up, coefficients, idle,
                  marked_sample, segment, transmit, trigger_levels)
from model import dpd as block
from model import pa, table_builder
from model.fixed import to_signed
from model.forward import forward_sample

PASS_SAMPLES = 400


@pytest.fixture(scope="module")
def signal():
    return pa.transmit_signal(8192)


@pytest.fixture
def adapted(signal):
    """A model after one pass in bypass and one with bypass cleared."""
    subarray = pa.Subarray(arg_b1=120.0)
    model, _ = bring_up(subarray)
    assert adapt(model, subarray, segment(signal, 0, PASS_SAMPLES)).error == 0
    assert model.write(block.CTRL, 0b10) == block.OKAY
    assert adapt(model, subarray, segment(signal, PASS_SAMPLES, PASS_SAMPLES)).error == 0
    return model, subarray


def active_matches_coefficients(model):
    return model.tables() == table_builder.build_tables(model.coefs)


def test_reset_values():
    model = block.Dpd()
    expected = {
        block.ID: 0x47445044,
        block.CTRL: 0x1,
        block.STATUS: 0x0,
        block.SNAPSHOT_CFG: 0x00190102,
        block.RLS_CFG: 0x00000406,
        block.COEF: 1 << 20,
        block.COEF + 4: 0,
    }
    for address, value in expected.items():
        assert model.read(address) == (value, block.OKAY)
    assert model.read(block.CMD)[1] == block.ERROR
    assert model.write(block.STATUS, 0) == block.ERROR
    assert model.read(0x034)[1] == block.ERROR


def test_commands_are_refused_until_ready(signal):
    model = block.Dpd()
    assert model.write(block.CMD, block.ARM) == block.ERROR
    assert model.write(block.CMD, block.ARM | block.INIT_P) == block.ERROR
    assert model.write(block.CMD, 0) == block.ERROR
    assert model.write(block.RLS_CFG, 0x706) == block.OKAY
    assert model.write(block.CMD, block.INIT_P) == block.ERROR

    subarray = pa.Subarray()
    model, _ = bring_up(subarray)
    assert model.write(block.CMD, block.ARM) == block.ERROR
    assert model.write(block.CMD, block.INIT_P) == block.OKAY
    assert model.write(block.SNAPSHOT_CFG, 2 | 11 << 8 | 25 << 16) == block.OKAY
    assert model.write(block.CMD, block.ARM) == block.ERROR
    assert model.write(block.SNAPSHOT_CFG, 2 | 10 << 8 | 25 << 16) == block.OKAY

    # a new beam-factor command needs a new error gain
    assert model.write(block.CMD, block.BEAM_FACTORS) == block.OKAY
    assert model.write(block.CMD, block.ARM) == block.ERROR
    word = model.error_gain
    assert model.write(block.ERROR_GAIN, word) == block.OKAY
    assert model.write(block.CMD, block.ARM) == block.OKAY

    # windows are busy and other commands refused while armed
    assert model.read(block.CAPTURE_WINDOW)[1] == block.ERROR
    assert model.write(block.GAIN_WINDOW, 0) == block.ERROR
    assert model.write(block.CMD, block.BEAM_FACTORS) == block.ERROR
    assert model.write(block.CMD, block.ABORT) == block.OKAY
    status = model.read(block.STATUS)[0]
    assert status & 0x1F == 0 and status >> 12 == block.ABORTED
    assert model.read(block.CAPTURE_WINDOW)[1] == block.OKAY


def test_abort_during_table_build_keeps_a_and_tables(adapted, signal):
    model, subarray = adapted
    before = coefficients(model)
    bank = model.active_bank
    tables = model.tables()
    assert active_matches_coefficients(model)

    result = adapt(model, subarray, segment(signal, 2 * PASS_SAMPLES, PASS_SAMPLES),
                   abort=(block.BUILDING, 100))
    assert result.error == block.ABORTED
    status = model.read(block.STATUS)[0]
    assert status >> 12 == block.ABORTED
    assert status >> 8 & 1 == bank and status >> 9 & 1
    assert status >> 5 & 1
    assert model.read(block.IRQ_STATUS)[0] & block.PASS_ERROR
    assert np.array_equal(coefficients(model), before)
    assert model.tables() == tables
    assert active_matches_coefficients(model)

    # the next pass still works from the kept state
    result = adapt(model, subarray, segment(signal, 3 * PASS_SAMPLES, PASS_SAMPLES))
    assert result.error == 0
    assert model.active_bank != bank
    assert active_matches_coefficients(model)


def test_abort_during_updates_clears_p_valid(adapted, signal):
    model, subarray = adapted
    before = list(model.coefs)
    result = adapt(model, subarray, segment(signal, 2 * PASS_SAMPLES, PASS_SAMPLES),
                   abort=(block.UPDATING, 7))
    assert result.error == block.ABORTED
    assert not model.p_valid
    assert model.coefs == before
    assert active_matches_coefficients(model)
    assert model.write(block.CMD, block.ARM) == block.ERROR


def test_bypass_change_during_capture_ends_the_pass(adapted, signal):
    model, subarray = adapted
    before = list(model.coefs)
    result = adapt(model, subarray, segment(signal, 2 * PASS_SAMPLES, PASS_SAMPLES),
                   writes=[(TRIGGER_EDGE + 100, block.CTRL, 0b11)])
    assert result.error == block.BYPASS_CHANGED
    assert result.responses == [block.OKAY]
    assert model.coefs == before
    assert model.bypass


def test_time_out_and_ignored_triggers(signal):
    subarray = pa.Subarray()
    model, _ = bring_up(subarray)
    assert model.write(block.CAPTURE_CFG, block.LATENCY + DELAY | 1 << 16) == block.OKAY
    assert model.write(block.CMD, block.INIT_P) == block.OKAY

    # triggers while idle are counted
    model.forward(transmit(segment(signal, 0, 64), 80), trigger_levels(80, 10, 3))
    assert model.read(block.TRIGGER_IGNORED)[0] == 1

    assert model.write(block.CMD, block.ARM) == block.OKAY
    edges = 1200
    tx = transmit(segment(signal, 0, 2000), edges)
    result = model.run_pass(tx, np.zeros(edges, dtype=int), idle(edges))
    assert result.error == block.TIMEOUT
    assert model.read(block.STATUS)[0] >> 12 == block.TIMEOUT


def test_capture_without_a_transmit_gap_times_out(signal):
    subarray = pa.Subarray()
    model, _ = bring_up(subarray)
    assert model.write(block.CAPTURE_CFG, block.LATENCY + DELAY | 1 << 16) == block.OKAY
    assert model.write(block.CMD, block.INIT_P) == block.OKAY
    assert model.write(block.CMD, block.ARM) == block.OKAY

    # full rate and observed at L + 1, so no sample after the trigger can be marked
    edges = 1100
    tx = pa.stream(*segment(signal, 0, edges), np.ones(edges, dtype=bool))
    result = model.run_pass(tx, trigger_levels(edges),
                            lambda pd: pa.observation_stream(subarray, *pd, DELAY + 1))
    assert result.error == block.TIMEOUT
    assert result.capture.words == []
    assert model.read(block.STATUS)[0] >> 12 == block.TIMEOUT


def test_capture_slips_on_an_early_observation(signal):
    subarray = pa.Subarray()
    model, _ = bring_up(subarray)
    assert model.write(block.CAPTURE_CFG, 0) == block.OKAY
    assert model.write(block.CMD, block.INIT_P) == block.OKAY
    assert model.write(block.CMD, block.ARM) == block.OKAY
    tx = transmit(segment(signal, 0, PASS_SAMPLES), PASS_EDGES)
    edges = PASS_EDGES
    obs = (np.ones(edges, dtype=bool), np.zeros(edges, dtype=int), np.zeros(edges, dtype=int))
    result = model.run_pass(tx, trigger_levels(edges), obs)
    assert result.error == block.SLIP
    assert 0 < len(result.capture.words) < 256


def test_capture_pairs_samples_across_different_gaps(signal):
    subarray = pa.Subarray()
    model, _ = bring_up(subarray)
    samples = segment(signal, 0, PASS_SAMPLES)
    pattern = pa.valid_pattern(PASS_EDGES + 200, phase=0.6)

    # the trigger is placed on the sample after a transmit gap
    valid = pa.valid_pattern(PASS_EDGES)
    trigger_edge = next(edge for edge in range(TRIGGER_EDGE, PASS_EDGES)
                        if valid[edge] and not valid[edge - 1])
    model.forward(idle())
    assert model.write(block.CMD, block.INIT_P) == block.OKAY
    assert model.write(block.CMD, block.ARM) == block.OKAY
    observed = {}

    def observe(pd):
        stream = pa.observation_stream(subarray, *pd, DELAY, pattern)
        observed["samples"] = [(i, q) for v, i, q in zip(*stream) if v]
        delays = np.flatnonzero(stream[0])[:200] - np.flatnonzero(pd[0])[:200]
        observed["delays"] = set(delays.tolist())
        return stream

    result = model.run_pass(transmit(samples, PASS_EDGES), trigger_levels(PASS_EDGES, trigger_edge),
                            observe)
    assert result.error == 0
    assert observed["delays"] == {DELAY, DELAY + 1}

    first = marked_sample(PASS_EDGES, trigger_edge)
    for word, n in zip(model.capture_memory, range(first, first + 256)):
        fields = [to_signed(word >> shift, 16) for shift in (48, 32, 16, 0)]
        assert fields[:2] == [samples[0][n], samples[1][n]]
        assert tuple(fields[2:]) == observed["samples"][n]


def test_swap_is_exact_under_traffic(adapted, signal):
    model, subarray = adapted
    old = model.tables()
    result = adapt(model, subarray, segment(signal, 2 * PASS_SAMPLES, PASS_SAMPLES), hold_swap=True)
    assert result.error is None
    assert model.read(block.STATUS)[0] & 0xF == block.BUILDING and model.swap_pending
    new = model.tables(model.idle_bank())

    model.forward(idle())
    samples = segment(signal, 4000, 300)
    tx = transmit(samples, 320)
    swap_edge = 157
    history = list(model.history)
    pd = model.forward(tx, swap_edge=swap_edge)
    pd = [part + tail for part, tail in zip(pd, model.forward(idle()))]
    assert model.read(block.STATUS)[0] & 0xF == block.IDLE
    assert model.tables() == new

    outputs = [(i, q) for v, i, q in zip(*pd) if v]
    inputs = [(int(i), int(q)) for v, i, q in zip(*tx) if v]
    swapped = int(np.count_nonzero(tx[0][:swap_edge]))
    assert len(outputs) == len(inputs)
    assert 0 < swapped < len(outputs)
    for n, sample in enumerate(inputs[:len(outputs)]):
        history = [sample] + history[:2]
        tables = old if n < swapped else new
        assert outputs[n] == forward_sample(history, tables)


def test_capture_pairs_for_every_trigger_position(signal, capsys):
    subarray = pa.Subarray()
    samples = segment(signal, 0, PASS_SAMPLES)
    pattern = pa.valid_pattern(PASS_EDGES + 200, phase=0.6)
    misaligned = []
    for trigger_edge in range(TRIGGER_EDGE, TRIGGER_EDGE + 13):
        model, _ = bring_up(subarray)
        model.forward(idle())
        assert model.write(block.CMD, block.INIT_P) == block.OKAY
        assert model.write(block.CMD, block.ARM) == block.OKAY
        observed = {}

        def observe(pd):
            stream = pa.observation_stream(subarray, *pd, DELAY, pattern)
            observed["samples"] = [(i, q) for v, i, q in zip(*stream) if v]
            return stream

        result = model.run_pass(transmit(samples, PASS_EDGES),
                                trigger_levels(PASS_EDGES, trigger_edge), observe,
                                abort=(block.SNAPSHOTS, 0))
        assert len(result.capture.words) == 256
        first = marked_sample(PASS_EDGES, trigger_edge)
        word = model.capture_memory[0]
        paired = (to_signed(word >> 16, 16), to_signed(word, 16))
        if paired != observed["samples"][first]:
            misaligned.append(trigger_edge)
    with capsys.disabled():
        print(f"\ncapture pairing, other converter gaps: {len(misaligned)} of 13 trigger edges"
              f" paired word 0 with another sample")
    assert misaligned == []


def test_carried_matrix_overflows_and_keeps_a(signal, capsys):
    subarray = pa.Subarray(arg_b1=120.0)
    model, _ = bring_up(subarray)
    errors = []
    for number in range(8):
        before = list(model.coefs)
        result = adapt(model, subarray, segment(signal, PASS_SAMPLES * number, PASS_SAMPLES),
                       init_p=number == 0)
        if number == 0:
            assert model.write(block.CTRL, 0b10) == block.OKAY
        if result.error:
            errors.append(result.error)
            break
    with capsys.disabled():
        print(f"\nP carried at s = 6: pass {number + 1} ends with code {result.error}")
    assert errors == [4]
    assert not model.p_valid
    assert model.coefs == before
    assert active_matches_coefficients(model)
