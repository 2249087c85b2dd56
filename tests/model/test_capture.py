import numpy as np

from model import capture as capture_unit

ARM_EDGE = 4
TRIGGER_EDGE = 40
FULL_RATE_DELAY = 25

# service-rate transmit pattern: 24 samples, then 2 idle edges
PERIOD = 26
BURST = 24


def sample(n):
    return n & 0xFFFF, (n ^ 0x5555) & 0xFFFF


def observation(n):
    return (3 * n + 1) & 0xFFFF, (n ^ 0x2AAA) & 0xFFFF


def streams(tx_valid, delay):
    """Transmit and observation streams in which every value names its sample.

    Sample n is taken at the n-th valid edge and observed delay(edge) edges later.
    """
    edges = len(tx_valid)
    tx = [(0, 0, 0)] * edges
    obs = [(0, 0, 0)] * edges
    for n, edge in enumerate(np.flatnonzero(tx_valid)):
        tx[edge] = (1,) + sample(n)
        arrival = edge + delay(edge)
        if arrival < edges:
            assert not obs[arrival][0]
            obs[arrival] = (1,) + observation(n)
    return tx, obs


def run(tx, obs, trigger_edge, loop_delay):
    trigger = [0] * len(tx)
    trigger[trigger_edge] = 1
    return capture_unit.capture(tx, obs, trigger, ARM_EDGE, loop_delay)


def first_after_gap(tx_valid, trigger_edge):
    """Number of the first sample at or after the trigger's edge that follows an idle edge."""
    edge = next(e for e in range(trigger_edge, len(tx_valid)) if tx_valid[e] and not tx_valid[e - 1])
    return int(np.count_nonzero(tx_valid[:edge]))


def mispaired(words, first):
    """(word, transmit sample, observed sample) for each word that is not sample first + word
    paired with its own observation.
    """
    wrong = []
    for number, word in enumerate(words):
        fields = tuple(word >> shift & 0xFFFF for shift in (48, 32, 16, 0))
        if fields != sample(first + number) + observation(first + number):
            wrong.append((number, fields[0], fields[3] ^ 0x2AAA))
    return wrong


def test_full_rate_capture_aligns_on_a_later_gap():
    failures = []
    for late in (1, 0):
        for offset in (1, 14, 15, 16, 40):
            for length in (1, 2):
                tx_valid = np.ones(800, dtype=bool)
                tx_valid[TRIGGER_EDGE + offset:TRIGGER_EDGE + offset + length] = False
                tx, obs = streams(tx_valid, lambda edge: FULL_RATE_DELAY + late)
                result = run(tx, obs, TRIGGER_EDGE, FULL_RATE_DELAY)

                first = first_after_gap(tx_valid, TRIGGER_EDGE)
                wrong = mispaired(result.words, first)
                if result.error != 0 or len(result.words) != 256 or wrong:
                    failures.append((late, offset, length, result.error, len(wrong), wrong[:1]))
    assert not failures, f"{len(failures)} of 20 captures wrong, first {failures[:3]}"


def test_full_rate_capture_without_a_gap_does_not_end():
    outcomes = []
    for late in (1, 0):
        for gap in (None, TRIGGER_EDGE - 2):
            tx_valid = np.ones(2000, dtype=bool)
            if gap is not None:
                tx_valid[gap] = False
            tx, obs = streams(tx_valid, lambda edge: FULL_RATE_DELAY + late)
            result = run(tx, obs, TRIGGER_EDGE, FULL_RATE_DELAY)
            outcomes.append((late, gap, result.error, len(result.words)))
    ended = [outcome for outcome in outcomes if outcome[2] is not None or outcome[3]]
    assert not ended, f"{len(ended)} of 4 captures ended or wrote words: {ended}"


def test_service_rate_capture_pairs_every_word():
    edges = 420
    tx_valid = np.arange(edges) % PERIOD < BURST
    failures = []
    for loop_delay in range(41):

        # first half of a burst observed at L, second half at L + 1
        tx, obs = streams(tx_valid, lambda edge: loop_delay + (edge % PERIOD >= BURST // 2))
        obs_valid = np.array([valid for valid, _, _ in obs])
        span = np.arange(loop_delay, loop_delay + 13 * 26)
        assert np.array_equal(obs_valid[span], (span - loop_delay) % 13 != 12)

        for phase in range(PERIOD):
            trigger_edge = TRIGGER_EDGE + phase
            result = run(tx, obs, trigger_edge, loop_delay)
            first = first_after_gap(tx_valid, trigger_edge)
            wrong = mispaired(result.words, first)
            if result.error != 0 or len(result.words) != 256 or wrong:
                failures.append((loop_delay, phase, result.error, len(wrong), wrong[:1]))
    assert not failures, f"{len(failures)} of {41 * PERIOD} captures wrong, first {failures[:3]}"
