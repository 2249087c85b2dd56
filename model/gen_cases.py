#!/usr/bin/env python3
"""Writes the vectors of the top-level testbench into tests/cases/ from the reference model.

Every stream is periodic, so a run reads its stream and the expected output of
every table set by phase (stream cycle modulo the period), however long it
runs. A pass names the phase of its trigger, and the testbench raises the
trigger at the first matching cycle after the pass is armed.
"""

import copy
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import capture, forward, pa, regressor, rls, table_builder  # noqa: E402
from model.fixed import rne, sat, to_unsigned  # noqa: E402

CASES = ROOT / "tests" / "cases"

# word addresses, shared with tb/grado_dpd_tb.sv
HEADER = 0x0000
PATH = 0x0040
TX = 0x1000
OBS = 0x2000
PD = 0x4000
PASS = 0x8000
REGION = 0x0800
PASS_SIZE = 0x0400

P_TRIGGER = 1
P_OBS = 2
P_CAPTURE_CFG = 3
P_SNAPSHOT_CFG = 4
P_RLS_CFG = 5
P_ERROR = 6
P_SATURATED = 7
P_CHECKS = 8
P_TABLES = 9
P_STATUS = 10
P_IRQ = 11
P_UPDATE = 12
P_WORDS = 13
P_MASK = 14
P_GAIN_WORD = 15
P_TX_GAP = 16
P_OBS_GAP = 18
P_BEAM = 0x20
P_COEF = 0x30
P_MATRIX = 0x60
P_MATRIX_IN = 0x90
P_CAPTURE = 0x100
P_SNAPSHOT = 0x200
P_GAIN = 0x300

CHECK_CAPTURE = 1
CHECK_SNAPSHOT = 2
CHECK_MATRIX = 4
CHECK_GAIN = 8
CHECK_COUNTERS = 16
SET_GAIN = 32
SET_MATRIX = 64



def snapshot_cfg(first, stride, count):
    return first | stride << 8 | count << 16


def rls_cfg(s, mu, delta):
    return s | mu << 4 | delta << 8


class Vectors:
    """Sparse 64-bit words, written as a $readmemh file with address marks."""

    def __init__(self):
        self.words = {}

    def put(self, address, value):
        self.words[address] = value & ((1 << 64) - 1)

    def block(self, address, values):
        for offset, value in enumerate(values):
            self.put(address + offset, value)

    def write(self, name):
        lines = []
        expected = None
        for address in sorted(self.words):
            if address != expected:
                lines.append(f"@{address:x}")
            lines.append(f"{self.words[address]:x}")
            expected = address + 1
        (CASES / f"{name}.hex").write_text("\n".join(lines) + "\n")


class Stream:
    """One period of transmit samples, and its outputs and observations."""

    def __init__(self, period, valid, seed, rms=0.25, peak=0.75):
        self.period = period
        self.valid = np.asarray(valid, dtype=bool)
        count = int(np.count_nonzero(self.valid))
        re, im = pa.transmit_signal(count, seed=seed, rms=rms, peak=peak)
        self.samples = list(zip(re.tolist(), im.tolist()))
        self.phases = np.flatnonzero(self.valid).tolist()

    def set_samples(self, samples):
        self.samples = list(samples)

    def words(self):
        """Transmit words by phase: valid in [32], I in [31:16], Q in [15:0]."""
        words = [0] * self.period
        for phase, (i, q) in zip(self.phases, self.samples):
            words[phase] = 1 << 32 | to_unsigned(i, 16) << 16 | to_unsigned(q, 16)
        return words

    def outputs(self, tables):
        """Predistorted sample by phase, with the history of the previous period."""
        if tables is None:
            result = list(self.samples)
        else:
            doubled = forward.forward_samples(self.samples * 2, tables)
            result = doubled[len(self.samples):]
        by_phase = [(0, 0)] * self.period
        for phase, sample in zip(self.phases, result):
            by_phase[phase] = sample
        return by_phase

    def pd_words(self, tables):
        return [to_unsigned(i, 16) << 16 | to_unsigned(q, 16) for i, q in self.outputs(tables)]

    def observations(self, subarray, tables, delay, pattern=None):
        """(valid, i, q) by phase, each sample observed delay cycles after it is taken."""
        repeats = 4 + (delay + 64) // self.period
        outputs = self.outputs(tables)
        valid = np.tile(self.valid, repeats)
        pd_i = np.array([outputs[c % self.period][0] for c in range(repeats * self.period)])
        pd_q = np.array([outputs[c % self.period][1] for c in range(repeats * self.period)])
        tiled = None if pattern is None else np.tile(np.asarray(pattern, dtype=bool), repeats + 2)
        obs_valid, obs_i, obs_q = pa.observation_stream(subarray, valid, pd_i, pd_q, delay, tiled)
        start = (repeats - 2) * self.period
        return [(bool(obs_valid[start + c]), int(obs_i[start + c]), int(obs_q[start + c]))
                for c in range(self.period)]


def obs_words(observations):
    return [(1 << 32 if v else 0) | to_unsigned(i, 16) << 16 | to_unsigned(q, 16) for v, i, q in observations]


def signed32(value):
    return to_unsigned(value, 32)


class Dpd:
    """Register and memory state of grado_dpd as software sees it."""

    def __init__(self):
        self.sets = []
        self.path = [[0] * 64, [0] * 64]
        self.matrix = [0] * rls.MATRIX_WORDS
        self.reset()

    def reset(self):
        """Compute reset: registers return to their reset values, memories keep their words."""
        self.a = list(rls.IDENTITY)
        self.bank = 0
        self.build_valid = False
        self.tables = None
        self.idle_tables = None
        self.table_set = 0
        self.bypass = True
        self.page = 0
        self.beam = ((0, 0), (0, 0), (0, 0))
        self.beam_valid = False
        self.g = (0, 0)
        self.g_valid = False
        self.p_valid = False
        self.error = 0
        self.bypass_capture = False
        self.saturated = 0
        self.update_cycles = 0

    def status(self):
        return (self.p_valid << 5 | self.beam_valid << 6 | self.g_valid << 7 | self.bank << 8
                | self.build_valid << 9 | self.bypass_capture << 10 | self.error << 12)

    def write_path(self, words):
        self.path[1 - self.page] = list(words)

    def flip_page(self):
        self.page ^= 1

    def beam_command(self):
        self.beam = regressor.beam_factors(self.path[self.page])
        self.beam_valid = True
        self.g_valid = False
        self.error = 0

    def set_error_gain(self, g):
        self.g = g
        self.g_valid = self.beam_valid

    def init_p(self, delta):
        self.matrix[:rls.ENTRIES] = rls.p_init(delta)
        self.p_valid = True
        self.error = 0

    def run_pass(self, stream, observations, trigger, delay, first, stride, count, s, mu,
                 tx_gap=None, obs_gap=None, end_state=None, levels=None, timeout=0):
        """One pass with the trigger at stream cycle trigger; end_state stops it there with an abort."""
        self.error = 0
        if end_state == 1:
            self.error = 7
            return {"capture": None, "snapshots": None}

        length = trigger + 400 + delay + 64 * 3
        by_phase = dict(zip(stream.phases, stream.samples))
        tx = []
        obs = []
        for cycle in range(length):
            phase = cycle % stream.period
            valid = bool(stream.valid[phase])
            if tx_gap and tx_gap[0] <= cycle - trigger < tx_gap[1]:
                valid = False
            sample = by_phase.get(phase, (0, 0))
            tx.append((valid, sample[0], sample[1]))
            observed = observations[phase]
            if obs_gap and obs_gap[0] <= cycle - trigger < obs_gap[1]:
                observed = (False, 0, 0)
            obs.append(observed)
        if levels is None:
            levels = [cycle == trigger for cycle in range(length)]
        result = capture.capture(tx, obs, levels[:length], trigger - 8, delay)
        if result.error is None and timeout:
            self.error = 2
            self.bypass_capture = self.bypass
            return {"capture": None, "snapshots": None}
        if result.error is None:
            raise RuntimeError("capture did not end within the streams")

        self.saturated = 0
        self.update_cycles = 0
        self.bypass_capture = self.bypass
        outcome = {"capture": list(result.words), "snapshots": None}
        self.capture_memory = result.words
        if result.error:
            self.error = result.error
            return outcome
        if end_state in (2, 8):
            self.error = 7 if end_state == 2 else 8
            outcome["capture"] = None
            return outcome

        snapshots, self.saturated = regressor.snapshots(result.words, self.beam, self.g, first, stride, count)
        if end_state == 3:
            self.error = 7
            return outcome
        outcome["snapshots"] = snapshots

        run = rls.run(self.matrix[:rls.ENTRIES], snapshots, count, s, mu, self.bypass, self.a, self.beam)
        if end_state == 4:
            self.error = 7
            self.p_valid = False
            return outcome
        self.update_cycles = run.update_cycles
        self.matrix[:rls.ENTRIES] = run.matrix
        if run.error_code:
            self.error = run.error_code
            if run.error_code in (rls.ERROR_NEGATIVE, rls.ERROR_OVERFLOW, rls.ERROR_DIAGONAL):
                self.p_valid = False
            return outcome
        if end_state in (5, 6):
            self.error = 7
            return outcome

        tables = table_builder.build_tables(run.shadow)
        self.idle_tables = self.tables
        self.tables = tables
        self.sets.append(tables)
        self.table_set = len(self.sets)
        self.bank ^= 1
        self.build_valid = True
        self.a = run.shadow
        return outcome


def gain_words(tables):
    return [table_builder.pack_gain(re, im) for table in tables for re, im in table]


def coef_words(a):
    words = []
    for re, im in a:
        words += [signed32(re), signed32(im)]
    return words


def beam_words(beam):
    words = []
    for re, im in beam:
        words += [signed32(re), signed32(im)]
    return words


def error_gain(subarray, beam, scale=1.0):
    b1 = complex(beam[0][0], beam[0][1]) / (1 << 18)
    g = scale / (subarray.linear_gain() * b1)
    re = sat(int(round(g.real * 4096)), 16)
    im = sat(int(round(g.imag * 4096)), 16)
    return re, im


def error_gain_word(g):
    return to_unsigned(g[0], 16) << 16 | to_unsigned(g[1], 16)


class Case:
    """Vectors of one run, filled pass by pass."""

    def __init__(self, name, period):
        self.name = name
        self.period = period
        self.vectors = Vectors()
        self.vectors.put(HEADER, period)
        self.dpd = Dpd()
        self.passes = 0

    def stream(self, index, stream):
        self.vectors.block(TX + REGION * index, stream.words())

    def observations(self, index, stream, subarray, delay=20, pattern=None):
        observed = stream.observations(subarray, self.dpd.tables if not self.dpd.bypass else None, delay, pattern)
        self.vectors.block(OBS + REGION * index, obs_words(observed))
        return observed

    def outputs(self, stream_index, stream, table_set):
        region = table_set - 1 + 4 * stream_index
        self.vectors.block(PD + REGION * region, stream.pd_words(self.dpd.sets[table_set - 1]))

    def setup(self, subarray, delta=4, scale=1.0):
        words = subarray.path_words()
        self.vectors.block(PATH, words)
        self.dpd.write_path(words)
        self.dpd.flip_page()
        self.dpd.beam_command()
        g = error_gain(subarray, self.dpd.beam, scale)
        self.dpd.set_error_gain(g)
        self.dpd.init_p(delta)
        self.vectors.put(HEADER + 2, error_gain_word(g))
        self.vectors.put(HEADER + 3, rls_cfg(6, 0, delta))
        self.vectors.block(HEADER + 8, beam_words(self.dpd.beam))

    def add_pass(self, stream, observations, obs_index, phase, delay=20, first=2, stride=10, count=25,
                 s=6, mu=0, delta=4, checks=CHECK_MATRIX, tx_gap=None, obs_gap=None, end_state=None,
                 capture_cfg=None, mask=0xFFFF, gain=None, matrix=None, trigger_length=1, extra=()):
        dpd = self.dpd
        if gain is not None:
            dpd.set_error_gain(gain)
            checks |= SET_GAIN
        if matrix is not None:
            dpd.matrix[:rls.ENTRIES] = matrix
            checks |= SET_MATRIX
        if phase is None:
            dpd.error = 7 if end_state == 1 else 2
            outcome = {"capture": None, "snapshots": None}
        else:
            trigger = phase + 2 * stream.period
            length = trigger + 400 + delay + 64 * 3
            levels = [trigger <= cycle < trigger + trigger_length or cycle - trigger in extra
                      for cycle in range(length)]
            timeout = 0 if capture_cfg is None else capture_cfg >> 16
            outcome = dpd.run_pass(stream, observations, trigger, delay, first, stride, count, s, mu,
                                   tx_gap, obs_gap, end_state, levels, timeout)
        if end_state is None and dpd.error in (0, 3, 4, 5, 6):
            checks |= CHECK_COUNTERS
        if end_state == 4:
            checks &= ~CHECK_MATRIX

        # a capture that paired nothing leaves the words of the one before
        captured = outcome["capture"]
        if captured is None and checks & CHECK_CAPTURE:
            captured = dpd.capture_memory

        base = PASS + PASS_SIZE * self.passes
        vectors = self.vectors
        vectors.put(base + P_TRIGGER, 0xFFFFFFFF if phase is None else phase)
        vectors.put(base + P_OBS, obs_index)
        vectors.put(base + P_CAPTURE_CFG, delay if capture_cfg is None else capture_cfg)
        vectors.put(base + P_SNAPSHOT_CFG, snapshot_cfg(first, stride, count))
        vectors.put(base + P_RLS_CFG, rls_cfg(s, mu, delta))
        vectors.put(base + P_ERROR, dpd.error)
        vectors.put(base + P_SATURATED, dpd.saturated)
        vectors.put(base + P_CHECKS, checks)
        vectors.put(base + P_TABLES, dpd.table_set)
        vectors.put(base + P_STATUS, dpd.status())
        vectors.put(base + P_IRQ, 1 if dpd.error == 0 else 2)
        vectors.put(base + P_UPDATE, dpd.update_cycles)
        vectors.put(base + P_WORDS, 0 if captured is None else len(captured))
        vectors.put(base + P_MASK, mask)
        vectors.put(base + P_GAIN_WORD, error_gain_word(dpd.g))
        for index, gap in ((P_TX_GAP, tx_gap), (P_OBS_GAP, obs_gap)):
            vectors.put(base + index, to_unsigned(gap[0], 32) if gap else 0)
            vectors.put(base + index + 1, to_unsigned(gap[1], 32) if gap else 0)
        vectors.block(base + P_BEAM, beam_words(dpd.beam))
        vectors.block(base + P_COEF, coef_words(dpd.a))
        if checks & CHECK_MATRIX:
            vectors.block(base + P_MATRIX, dpd.matrix[:rls.ENTRIES])
        if matrix is not None:
            vectors.block(base + P_MATRIX_IN, matrix)
        if checks & CHECK_CAPTURE:
            vectors.block(base + P_CAPTURE, captured)
        if checks & CHECK_SNAPSHOT:
            vectors.block(base + P_SNAPSHOT, outcome["snapshots"])
        if checks & CHECK_GAIN:
            vectors.block(base + P_GAIN, gain_words(dpd.idle_tables))
        self.passes += 1
        return outcome

    def write(self):
        self.vectors.write(self.name)
        return self


def every_cycle(period):
    return np.ones(period, dtype=bool)


def gaps_of_13(period, offset=0):
    return np.array([(c - offset) % 13 != 0 for c in range(period)])


def bursts_of_24(period):
    return np.array([c % 26 < 24 for c in range(period)])


def observer_of_bursts(period, delay):
    """obs_valid of a converter idle once in 13 edges, so that the first 12 samples of a burst
    are observed delay edges later and the other 12 one edge later."""
    return np.array([(c - delay) % 26 not in (12, 25) for c in range(period)])


def own_pairs(stream, observed, delay, trigger, marked, tx_gap=None, obs_gap=None):
    """The 256 capture words from the sample at cycle marked on, each with its own observation.

    delay(cycle) is the number of edges from the sample taken at cycle to its observation. The
    words are built from the streams alone, and the streams are checked to carry exactly one
    observation for each transmit sample, at that delay.
    """
    period = stream.period
    by_phase = dict(zip(stream.phases, stream.samples))

    def sent(cycle):
        return bool(stream.valid[cycle % period]) and not (tx_gap and tx_gap[0] <= cycle - trigger < tx_gap[1])

    def seen(cycle):
        return observed[cycle % period][0] and not (obs_gap and obs_gap[0] <= cycle - trigger < obs_gap[1])

    # one observation for each sample and none for a gap
    first = trigger - period
    last = marked + 2 * period
    arrivals = [cycle + delay(cycle) for cycle in range(first, last) if sent(cycle)]
    assert len(set(arrivals)) == len(arrivals)
    arrived = set(arrivals)
    assert all(seen(cycle) == (cycle in arrived) for cycle in range(first + 64, last))

    # the marked sample is the first after a gap at or after the trigger
    assert sent(marked) and not sent(marked - 1)
    assert not any(sent(cycle) and not sent(cycle - 1) for cycle in range(trigger, marked))

    cycles = [cycle for cycle in range(marked, last) if sent(cycle)][:capture.WORDS]
    pairs = []
    for cycle in cycles:
        tx_i, tx_q = by_phase[cycle % period]
        _, obs_i, obs_q = observed[(cycle + delay(cycle)) % period]
        pairs.append((tx_i, tx_q, obs_i, obs_q))

    # neighbouring samples differ, so a word paired one sample off cannot match
    for this, following in zip(pairs, pairs[1:]):
        assert this[:2] != following[:2] and this[2:] != following[2:]
    return [to_unsigned(tx_i, 16) << 48 | to_unsigned(tx_q, 16) << 32 | to_unsigned(obs_i, 16) << 16
            | to_unsigned(obs_q, 16) for tx_i, tx_q, obs_i, obs_q in pairs]


def diagonal_matrix(diagonal, off_diagonal=0):
    """45 matrix words with a real diagonal and one real value off the diagonal, Q8.22."""
    words = []
    for i in range(rls.COEFFICIENTS):
        for j in range(i, rls.COEFFICIENTS):
            value = diagonal if i == j else off_diagonal
            words.append(rls.pack(value, 0))
    return words


# runs


def workload():
    case = Case("workload", 390)
    subarray = pa.Subarray(arg_b1=120.0, seed=1)
    stream = Stream(390, every_cycle(390), seed=11)
    case.stream(0, stream)

    # the capture marks only a sample that follows a gap, so each pass is triggered on a copy
    # of the stream that lacks the sample of phase 352
    gapped = Stream(390, np.arange(390) != 352, seed=11)
    gapped.set_samples(sample for phase, sample in zip(stream.phases, stream.samples) if phase != 352)
    case.stream(1, gapped)

    case.setup(subarray)
    observed = case.observations(0, gapped, subarray)
    case.add_pass(gapped, observed, 0, phase=350)
    case.outputs(0, stream, 1)
    case.outputs(1, gapped, 1)
    case.dpd.bypass = False
    observed = case.observations(1, gapped, subarray)
    case.add_pass(gapped, observed, 1, phase=350, checks=CHECK_MATRIX | CHECK_GAIN)
    case.outputs(0, stream, 2)
    case.outputs(1, gapped, 2)
    return case.write()


def rne_array(value, shift):
    """rne of every element of an integer array."""
    floor = value >> shift
    remainder = value - (floor << shift)
    half = 1 << (shift - 1)
    return floor + ((remainder > half) | ((remainder == half) & ((floor & 1) == 1)))


def tie_page(rng):
    """64 path words whose quintic product v = rne(p u, 22) is a tie that rounds down to even,
    in the real part for even elements and in the imaginary part for odd ones."""
    found = ([], [])
    while min(len(found[0]), len(found[1])) < 32:
        w = rng.integers(-24000, 24001, (2, 1 << 20))
        c = rng.integers(-32768, 32768, (2, 1 << 20))
        p = rne_array(w[0] * w[0] + w[1] * w[1], 9)
        u = (rne_array(c[0] * w[0] - c[1] * w[1], 9), rne_array(c[0] * w[1] + c[1] * w[0], 9))
        for part in (0, 1):
            product = p * u[part]
            tie = (product & ((1 << 22) - 1)) == 1 << 21
            odd = ((product + (1 << 21)) >> 22) & 1 == 1
            for index in np.flatnonzero(tie & odd):
                found[part].append(((int(w[0, index]), int(w[1, index])), (int(c[0, index]), int(c[1, index]))))
    words = []
    for element in range(64):
        w, c = found[element % 2][element // 2]
        product = regressor.power(w) * regressor.round_complex(regressor.cmul(c, w), 9)[element % 2]
        assert rne(product, 22) << 22 == product - (1 << 21)
        words.append(regressor.path_word(w, c))
    return words


def ahb():
    case = Case("ahb", 390)
    case.stream(0, Stream(390, gaps_of_13(390), seed=21))

    # a page whose beam factors saturate both ways
    words = [regressor.path_word((32767, 0), (32767, -32768))] * 64
    case.vectors.block(PATH, words)
    case.vectors.block(HEADER + 8, beam_words(regressor.beam_factors(words)))

    # a page of quintic ties, whose factors must stay in range because saturation would hide the ties in b5
    words = tie_page(np.random.default_rng(31))
    beam = regressor.beam_factors(words)
    assert all(abs(part) < (1 << 23) - 1 for factor in beam for part in factor)
    case.vectors.block(PATH + 64, words)
    case.vectors.block(HEADER + 16, beam_words(beam))
    return case.write()


def capture_run():
    case = Case("capture", 390)
    subarray = pa.Subarray(arg_b1=0.0, seed=2)
    stream = Stream(390, gaps_of_13(390), seed=12)
    case.stream(0, stream)
    case.setup(subarray)
    observed = case.observations(0, stream, subarray, 20)
    case.add_pass(stream, observed, 0, phase=1, delay=20,
                  checks=CHECK_MATRIX | CHECK_CAPTURE | CHECK_SNAPSHOT)
    observed = case.observations(1, stream, subarray, 24, gaps_of_13(390, 6))
    case.add_pass(stream, observed, 1, phase=132, delay=24, stride=9, checks=CHECK_MATRIX | CHECK_CAPTURE)
    observed = case.observations(2, stream, subarray, 40)
    case.add_pass(stream, observed, 2, phase=260, delay=40, checks=CHECK_MATRIX | CHECK_CAPTURE,
                  tx_gap=(-300, -3), obs_gap=(-260, 37))
    return case.write()


def pairing():
    case = Case("pairing", 390)
    subarray = pa.Subarray(arg_b1=75.0, seed=12)
    steady = Stream(390, every_cycle(390), seed=25)
    bursts = Stream(390, bursts_of_24(390), seed=26)
    case.stream(0, steady)
    case.stream(1, bursts)
    case.setup(subarray)
    dpd = case.dpd

    # full rate with every observation L + 1 edges late, a gap before and after T + 15
    late = case.observations(0, steady, subarray, 26)
    for phase, gap, end_state in ((40, (3, 4), None), (120, (20, 22), 3)):
        trigger = phase + 2 * steady.period
        obs_gap = (gap[0] + 26, gap[1] + 26)
        expected = own_pairs(steady, late, lambda cycle: 26, trigger, trigger + gap[1], gap, obs_gap)
        if end_state is None:
            outcome = case.add_pass(steady, late, 0, phase=phase, delay=25, count=4, tx_gap=gap, obs_gap=obs_gap,
                                    checks=CHECK_MATRIX | CHECK_CAPTURE)
        else:
            outcome = case.add_pass(steady, late, 0, phase=phase, delay=25, tx_gap=gap, obs_gap=obs_gap,
                                    end_state=end_state, checks=CHECK_CAPTURE)
        assert outcome["capture"] == expected

    # bursts of 24 with the second half of each observed one edge later, triggered on the third sample
    index = 1
    for delay, triggered in ((0, (1, 6, 11)), (40, (3, 9)), (63, (13,))):
        observed = case.observations(index, bursts, subarray, delay, observer_of_bursts(390, delay))
        for burst in triggered:
            phase = 26 * burst + 2
            trigger = phase + 2 * bursts.period
            expected = own_pairs(bursts, observed, lambda cycle: delay + (cycle % 26 >= 12), trigger, trigger + 24)
            outcome = case.add_pass(bursts, observed, index, phase=phase, delay=delay, end_state=3,
                                    checks=CHECK_CAPTURE)
            assert outcome["capture"] == expected
        index += 1

    # no gap at all, so nothing is marked and the capture memory keeps its words
    assert steady.valid.all()
    bank = dpd.bank
    case.add_pass(steady, late, 0, phase=200, delay=25, count=4, capture_cfg=1 << 16 | 25, checks=CHECK_CAPTURE)
    assert dpd.error == 2 and dpd.bank == bank
    return case.write()


def triggers():
    case = Case("triggers", 78)
    subarray = pa.Subarray(arg_b1=45.0, seed=3)
    stream = Stream(78, gaps_of_13(78), seed=13)
    case.stream(0, stream)
    case.setup(subarray)
    observed = case.observations(0, stream, subarray)
    case.add_pass(stream, observed, 0, phase=40, stride=1, count=25, trigger_length=4, extra=(6, 60),
                  checks=CHECK_MATRIX | CHECK_CAPTURE)
    case.add_pass(stream, observed, 0, phase=3, stride=1, count=25, checks=CHECK_MATRIX | CHECK_CAPTURE)
    return case.write()


def swap():
    case = Case("swap", 390)
    subarray = pa.Subarray(arg_b1=-150.0, seed=4)
    stream = Stream(390, gaps_of_13(390), seed=14)
    case.stream(0, stream)
    case.setup(subarray)
    pattern = gaps_of_13(390, 6)
    observed = case.observations(0, stream, subarray, 24, pattern)
    case.add_pass(stream, observed, 0, phase=5, delay=24, mu=1)
    case.outputs(0, stream, 1)
    case.dpd.bypass = False
    for index in (1, 2):
        observed = case.observations(index, stream, subarray, 24, pattern)
        case.add_pass(stream, observed, index, phase=100 * index + 1, delay=24, mu=1,
                      checks=CHECK_MATRIX | CHECK_GAIN)
        case.outputs(0, stream, index + 1)
    return case.write()


def search(case, attempts, wanted, saturated=False):
    """The first attempt whose pass ends with code wanted, run on copies of the state."""
    for attempt in attempts:
        trial = copy.deepcopy(case.dpd)
        saved = case.dpd
        case.dpd = trial
        passes = case.passes
        vectors = copy.deepcopy(case.vectors)
        attempt()
        case.dpd, case.passes, case.vectors = saved, passes, vectors
        if trial.error == wanted and (trial.saturated > 0 or not saturated):
            return attempt
    raise RuntimeError(f"no attempt ends with code {wanted}")


def rls_errors():
    case = Case("rls_errors", 390)
    subarray = pa.Subarray(arg_b1=60.0, seed=5)
    stream = Stream(390, gaps_of_13(390), seed=15)
    case.stream(0, stream)
    case.setup(subarray)
    delta = 4
    bypassed = case.observations(0, stream, subarray)
    case.add_pass(stream, bypassed, 0, phase=30, count=4)
    case.outputs(0, stream, 1)
    case.dpd.bypass = False
    observed = case.observations(1, stream, subarray)

    case.add_pass(stream, observed, 1, phase=50, count=4, matrix=diagonal_matrix(-(1 << 22)))
    assert case.dpd.error == rls.ERROR_NEGATIVE
    case.dpd.init_p(delta)
    case.add_pass(stream, observed, 1, phase=70, count=4, matrix=diagonal_matrix((1 << 29) - 1))
    assert case.dpd.error == rls.ERROR_OVERFLOW
    case.dpd.init_p(delta)
    attempts = [lambda c=c: case.add_pass(stream, observed, 1, phase=90, count=4,
                                          matrix=diagonal_matrix(1 << 22, int(c * (1 << 22))))
                for c in (1.5, 2.0, 3.0, 1.2, 4.0, 6.0, 1.1)]
    search(case, attempts, rls.ERROR_DIAGONAL)()
    case.dpd.init_p(delta)
    good = case.dpd.g
    attempts = [lambda k=k: case.add_pass(stream, observed, 1, phase=110, count=4,
                                          gain=(sat(good[0] * k, 16), sat(good[1] * k, 16)))
                for k in (8, 12, 16, 24, 32, -16)]
    search(case, attempts, rls.ERROR_COEFFICIENT, saturated=True)()
    case.add_pass(stream, observed, 1, phase=130, count=4, gain=good, obs_gap=(50, 130))
    assert case.dpd.error == capture.SLIP
    case.dpd.bypass = True
    case.add_pass(stream, bypassed, 0, phase=150, count=4, tx_gap=(50, 90))
    assert case.dpd.error == capture.SLIP
    case.add_pass(stream, bypassed, 0, phase=None, capture_cfg=1 << 16 | 20, mask=0xFBFF)
    case.add_pass(stream, bypassed, 0, phase=170, count=4)
    assert case.dpd.error == 0
    case.add_pass(stream, bypassed, 0, phase=190, count=4, capture_cfg=1 << 16 | 20, tx_gap=(0, 1400))
    assert case.dpd.error == 2
    return case.write()


def abort():
    case = Case("abort", 390)
    subarray = pa.Subarray(arg_b1=-90.0, seed=6)
    stream = Stream(390, gaps_of_13(390), seed=16)
    case.stream(0, stream)
    case.setup(subarray)
    dpd = case.dpd
    bypassed = case.observations(0, stream, subarray)
    case.add_pass(stream, bypassed, 0, phase=None, end_state=1, mask=0xFBFF)
    case.add_pass(stream, bypassed, 0, phase=20, end_state=2, mask=0xFBFF)
    case.add_pass(stream, bypassed, 0, phase=40, end_state=3)
    case.add_pass(stream, bypassed, 0, phase=60, count=4, end_state=4)
    dpd.init_p(4)
    case.add_pass(stream, bypassed, 0, phase=80, count=4)
    dpd.flip_page()
    case.outputs(0, stream, 1)
    dpd.bypass = False
    observed = case.observations(1, stream, subarray)
    case.add_pass(stream, observed, 1, phase=100, count=4, end_state=6)
    case.add_pass(stream, observed, 1, phase=120, count=4)
    case.outputs(0, stream, 2)
    observed = case.observations(2, stream, subarray)
    ended = copy.deepcopy(dpd)
    case.add_pass(stream, observed, 2, phase=140, count=4, end_state=5)
    case.dpd = ended
    case.add_pass(stream, observed, 2, phase=140, count=4)
    case.outputs(0, stream, 3)
    return case.write()


def bypass():
    case = Case("bypass", 390)
    subarray = pa.Subarray(arg_b1=150.0, seed=7)
    stream = Stream(390, gaps_of_13(390), seed=17)
    case.stream(0, stream)
    case.setup(subarray)
    dpd = case.dpd
    bypassed = case.observations(0, stream, subarray)
    case.add_pass(stream, bypassed, 0, phase=10, count=8, mu=1)
    case.outputs(0, stream, 1)
    dpd.bypass = False
    observed = case.observations(1, stream, subarray)
    case.add_pass(stream, observed, 1, phase=30, count=8, mu=1)
    case.outputs(0, stream, 2)
    dpd.bypass = True
    case.add_pass(stream, bypassed, 0, phase=50, count=8, mu=1)
    case.outputs(0, stream, 3)
    case.add_pass(stream, bypassed, 0, phase=70, count=8, mu=1, end_state=8, mask=0xFBFF)
    dpd.bypass = False
    observed = case.observations(2, stream, subarray)
    case.add_pass(stream, observed, 2, phase=90, count=8, mu=1)
    case.outputs(0, stream, 4)
    return case.write()


def special_samples(first, tables, history, count, rng):
    """Full-scale, saturating and tie-making samples, then samples over every bin."""
    samples = [(-32768, -32768), (-32768, -32767), (-32768, 0), (0, -32768), (32767, 32767),
               (-32768, 32767), (32767, -32768), (0, 0), (1, -1), (-32768, -32768)]

    def output(sample):
        window = [sample] + history[:2]
        re = im = 0
        for tap, (xi, xq) in enumerate(window):
            gi, gq = tables[tap][forward.gain_index(xi, xq)]
            re += gi * xi - gq * xq
            im += gi * xq + gq * xi
        return re, im

    wanted = {("re", 0), ("re", 1), ("im", 0), ("im", 1), ("sat", 0), ("sat", 1), ("sat", 2), ("sat", 3)}
    for sample in samples:
        history = [sample] + history[:2]
    chosen = list(samples)
    tries = 0
    while wanted and tries < 200000:
        tries += 1
        big = rng.random() < 0.3
        scale = 32767 if big else int(rng.integers(100, 30000))
        sample = (int(rng.integers(-scale, scale + 1)), int(rng.integers(-scale, scale + 1)))
        if big:
            sample = (int(np.sign(sample[0]) or 1) * int(rng.integers(30000, 32768)),
                      int(np.sign(sample[1]) or 1) * int(rng.integers(30000, 32768)))
        re, im = output(sample)
        found = None
        for part, value in (("re", re), ("im", im)):
            if value % 4096 == 2048 and (part, (value >> 12) & 1) in wanted:
                found = (part, (value >> 12) & 1)
        for index, value in enumerate((re, -re, im, -im)):
            if value >= 32769 * 4096 and ("sat", index) in wanted:
                found = ("sat", index)
        if found:
            wanted.discard(found)
            chosen.append(sample)
            history = [sample] + history[:2]
    if wanted:
        raise RuntimeError(f"no samples found for {sorted(wanted)}")

    while len(chosen) < count - 2:
        index = len(chosen) % 64
        magnitude = np.sqrt((index + rng.random()) / 32) * 32768
        angle = rng.random() * 2 * np.pi
        chosen.append((sat(int(magnitude * np.cos(angle)), 16), sat(int(magnitude * np.sin(angle)), 16)))
    return chosen + first[-2:]


def forward_run():
    case = Case("forward", 390)
    subarray = pa.Subarray(arg_b1=30.0, seed=8)
    stream = Stream(390, gaps_of_13(390), seed=18)
    case.stream(0, stream)
    case.setup(subarray)
    observed = case.observations(0, stream, subarray)
    case.add_pass(stream, observed, 0, phase=25)
    special = Stream(390, gaps_of_13(390), seed=19)
    rng = np.random.default_rng(20)
    history = [stream.samples[-1], stream.samples[-2], stream.samples[-3]]
    special.set_samples(special_samples(stream.samples, case.dpd.tables, history[:2], len(special.samples), rng))
    case.stream(1, special)
    case.outputs(1, special, 1)

    # a negated error gain asks for about three times the gain, so the tables saturate
    good = case.dpd.g
    case.add_pass(stream, observed, 0, phase=125, gain=(-good[0], -good[1]))
    assert case.dpd.error == 0
    case.outputs(0, stream, 2)
    return case.write()


def reset_compute():
    case = Case("reset_compute", 390)
    subarray = pa.Subarray(arg_b1=-30.0, seed=9)
    stream = Stream(390, gaps_of_13(390), seed=22)
    case.stream(0, stream)
    case.setup(subarray)
    bypassed = case.observations(0, stream, subarray)
    case.add_pass(stream, bypassed, 0, phase=7, count=4, checks=CHECK_MATRIX | CHECK_CAPTURE)
    case.outputs(0, stream, 1)
    case.dpd.reset()
    case.setup(subarray)
    case.add_pass(stream, bypassed, 0, phase=77, count=4)
    case.add_pass(stream, bypassed, 0, phase=147, count=25, end_state=4)
    case.dpd.reset()
    case.setup(subarray)
    case.add_pass(stream, bypassed, 0, phase=217, count=4)
    return case.write()


def reset_fabric():
    case = Case("reset_fabric", 390)
    subarray = pa.Subarray(arg_b1=90.0, seed=10)
    stream = Stream(390, gaps_of_13(390), seed=23)
    case.stream(0, stream)
    case.setup(subarray)
    bypassed = case.observations(0, stream, subarray)
    case.add_pass(stream, bypassed, 0, phase=11, count=4)
    case.outputs(0, stream, 1)
    case.dpd.bypass = False
    observed = case.observations(1, stream, subarray)
    case.add_pass(stream, observed, 1, phase=111, count=25, checks=CHECK_MATRIX | CHECK_CAPTURE)
    case.outputs(0, stream, 2)
    return case.write()


def reset_both():
    case = Case("reset_both", 390)
    subarray = pa.Subarray(arg_b1=-120.0, seed=11)
    stream = Stream(390, gaps_of_13(390), seed=24)
    case.stream(0, stream)
    case.setup(subarray)
    bypassed = case.observations(0, stream, subarray)
    case.add_pass(stream, bypassed, 0, phase=13, count=4)
    case.outputs(0, stream, 1)
    case.dpd.reset()
    case.setup(subarray)
    case.add_pass(stream, bypassed, 0, phase=213, count=4)
    return case.write()


RUNS = [workload, ahb, reset_compute, reset_fabric, reset_both, capture_run, pairing, triggers, swap,
        rls_errors, abort, bypass, forward_run]


if __name__ == "__main__":
    CASES.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        case = run()
        print(f"{case.name}: {case.passes} passes, errors "
              f"{[case.vectors.words.get(PASS + PASS_SIZE * p + P_ERROR) for p in range(case.passes)]}")
