#!/usr/bin/env python3
"""Unit test of dpd_rls against the reference model."""

import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import rls  # noqa: E402
from model.fixed import sat  # noqa: E402

BUILD = ROOT / "build" / "rls" / "unit"
SOURCES = [
    "tests/unit/rls/tb_rls.sv",
    "rtl/dpd_rls.sv",
    "rtl/dpd_rls_control.sv",
    "rtl/dpd_rls_lane.sv",
    "rtl/dpd_rls_tree.sv",
    "rtl/dpd_rls_coef.sv",
    "rtl/dpd_recip.sv",
    "rtl/dpd_recip_tree.sv",
    "rtl/dpd_recip_seed.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_128x64.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/sim/fakeram7_128x64.sv",
    "rtl/sim/fakeram_256x64.sv",
    "tb/cells/ICGx1_ASAP7_75t_R.sv",
]

# cycles from the start cycle to the done pulse: 45 writes and one more
# cycle for P initialisation, 20 beyond the updates for a run
INIT_CYCLES = 47
COEF_CYCLES = 20


def q15(value):
    return sat(round(value * (1 << 15)), 18)


def snapshot_words(phis, errors):
    words = []
    for phi, e in zip(phis, errors):
        for value in list(phi) + [e]:
            words.append(rls.pack(value[0], value[1]))
    return words


def random_snapshots(rng, count, scale, noise, truth):
    phis = []
    errors = []
    for _ in range(count):
        phi = [(q15(rng.gauss(0, scale)), q15(rng.gauss(0, scale))) for _ in range(9)]
        e_re = sum(p[0] * t[0] - p[1] * t[1] for p, t in zip(phi, truth)) / (1 << 15)
        e_im = sum(p[0] * t[1] + p[1] * t[0] for p, t in zip(phi, truth)) / (1 << 15)
        e = (q15(e_re + rng.gauss(0, noise)), q15(e_im + rng.gauss(0, noise)))
        phis.append(phi)
        errors.append(e)
    return phis, errors


class Bench:
    """Builds a command file, the expected log, and the reference state."""

    def __init__(self):
        self.commands = []
        self.expected = []
        self.matrix = [0] * rls.MATRIX_WORDS
        self.snapshots = [0] * 256
        self.committed = list(rls.IDENTITY)
        self.shadow = None
        self.beam = [(0, 0)] * 3
        self.names = []

    def expect(self, line, name):
        self.expected.append(line)
        self.names.append(name)

    def write_snapshots(self, words):
        for address, word in enumerate(words):
            self.commands.append("snap %x %x" % (address, word))
            self.snapshots[address] = word

    def write_matrix(self, entries):
        for address, word in entries.items():
            self.commands.append("matw %x %x" % (address, word))
            self.matrix[address] = word

    def read_matrix(self, name):
        for address in range(rls.ENTRIES):
            self.commands.append("matr %x" % address)
            self.expect("matr %x %016x" % (address, self.matrix[address]), name)

    def set_beam(self, beam):
        self.beam = beam
        values = []
        for b in beam:
            values += [b[0] & 0xFFFFFF, b[1] & 0xFFFFFF]
        self.commands.append("beam " + " ".join("%x" % v for v in values))

    def p_init(self, delta, name):
        self.commands.append("pinit %d 0" % delta)
        words = rls.p_init(delta)
        self.matrix[:rls.ENTRIES] = words
        self.expect("pinit done_at %d p_writing_from 1" % INIT_CYCLES, name)

    def run(self, count, s, mu, base_identity, name, error=None):
        self.commands.append("run %d %d %d %d 0" % (count, s, mu, int(base_identity)))
        result = rls.run(self.matrix[:rls.ENTRIES], self.snapshots, count, s, mu, base_identity,
                         self.committed, self.beam)
        if error is not None and (result.error_code, result.quantity) != error:
            raise SystemExit("%s: model gives %s, expected %s" % (name, (result.error_code, result.quantity), error))
        self.matrix[:rls.ENTRIES] = result.matrix
        self.shadow = result.shadow if result.error_code == 0 else None
        flag = int(result.error_code != 0)
        if result.error_code == 0:
            done_at = count * rls.UPDATE_CYCLES + COEF_CYCLES
            self.expect("run error 0 code 0 update_cycles %d done_at %d p_writing_from 114"
                        % (result.update_cycles, done_at), name)
        else:
            self.expect("run error %d code %d update_cycles %d" % (flag, result.error_code, result.update_cycles),
                        name + " (error)")
        return result

    def abort_run(self, count, s, mu, at, writing, name):
        self.commands.append("run %d %d %d 1 %d" % (count, s, mu, at))
        self.expect("abort %d p_writing %d" % (at, writing), name)
        self.expect("after_abort busy 0 done 0", name)

    def abort_init(self, delta, at, name):
        self.commands.append("pinit %d %d" % (delta, at))
        self.expect("abort %d p_writing 1" % at, name)
        self.expect("after_abort busy 0 done 0", name)

    def read_shadow(self, name):
        self.commands.append("shadow")
        for c, value in enumerate(self.shadow):
            self.expect("shadow %d %06x %06x" % (c, value[0] & 0xFFFFFF, value[1] & 0xFFFFFF), name)

    def commit(self):
        self.commands.append("commit")
        self.committed = list(self.shadow)

    def read_coef(self, name):
        self.commands.append("coef")
        for c, value in enumerate(self.committed):
            self.expect("coef %d %06x %06x" % (c, value[0] & 0xFFFFFF, value[1] & 0xFFFFFF), name)


def q18(value):
    return sat(round(value * (1 << 18)), 24)


def build_cases(bench, rng):
    truth = [(rng.gauss(0, 0.2), rng.gauss(0, 0.2)) for _ in range(9)]

    # initialisation and a first run from the identity
    bench.p_init(4, "p_init 4")
    bench.read_matrix("p_init 4 matrix")
    bench.set_beam([(q18(0.9), q18(0.3)), (q18(-0.4), q18(0.6)), (q18(0.2), q18(-0.1))])
    phis, errors = random_snapshots(rng, 25, 0.4, 1e-3, truth)
    bench.write_snapshots(snapshot_words(phis, errors))
    bench.run(25, 6, 0, True, "run 25 s 6 mu 0 identity")
    bench.read_matrix("run 1 matrix")
    bench.read_shadow("run 1 shadow")
    bench.commit()
    bench.read_coef("run 1 commit")

    # runs that continue P, from the committed set, with several mu and s
    for number, (count, s, mu, base) in enumerate([(10, 4, 3, False), (25, 8, 8, False),
                                                   (7, 2, 15, True), (16, 10, 1, False)]):
        name = "run %d count %d s %d mu %d %s" % (number + 2, count, s, mu, "identity" if base else "committed")
        phis, errors = random_snapshots(rng, count, rng.uniform(0.2, 0.7), 1e-3, truth)
        bench.write_snapshots(snapshot_words(phis, errors))
        result = bench.run(count, s, mu, base, name)
        if result.error_code:
            raise SystemExit("%s: model error %d" % (name, result.error_code))
        bench.read_matrix(name + " matrix")
        bench.read_shadow(name + " shadow")
        bench.commit()
        bench.read_coef(name + " commit")

    # fresh initialisations with random sizes
    for number in range(4):
        delta = rng.randint(0, 6)
        count = rng.randint(1, 25)
        s = rng.randint(3, 15)
        mu = rng.randint(0, 15)
        name = "random %d delta %d count %d s %d mu %d" % (number, delta, count, s, mu)
        bench.p_init(delta, name + " init")
        bench.set_beam([(q18(rng.uniform(-2, 2)), q18(rng.uniform(-2, 2))) for _ in range(3)])
        phis, errors = random_snapshots(rng, count, rng.uniform(0.1, 0.9), 1e-2, truth)
        bench.write_snapshots(snapshot_words(phis, errors))
        result = bench.run(count, s, mu, number % 2 == 0, name)
        bench.read_matrix(name + " matrix")
        if result.error_code == 0:
            bench.read_shadow(name + " shadow")


def diagonal_matrix(value):
    entries = {}
    for i in range(9):
        for j in range(i, 9):
            entries[rls.entry_address(i, j)] = rls.pack(value if i == j else 0, 0)
    return entries


def error_cases(bench, rng):
    zero = (0, 0)
    one = 1 << 22

    # 3: P = -I makes phi^T u negative
    bench.write_matrix(diagonal_matrix(-one))
    phis, errors = random_snapshots(rng, 1, 0.5, 0, [zero] * 9)
    bench.write_snapshots(snapshot_words(phis, errors))
    bench.run(1, 6, 0, True, "error 3", (3, "s"))
    bench.read_matrix("error 3 matrix")

    # 4: u beyond Q8.22
    bench.write_matrix(diagonal_matrix(100 * one))
    phi = [(q15(3.9), q15(3.9))] * 9
    bench.write_snapshots(snapshot_words([phi], [zero]))
    bench.run(1, 6, 0, True, "error 4 u", (4, "u"))

    # 4: s beyond Q12.28
    bench.write_matrix(diagonal_matrix(8 * one))
    bench.run(1, 6, 0, True, "error 4 s", (4, "s"))

    # 4: k / lambda beyond Q5.25, from a large off-diagonal entry and q = 0
    entries = diagonal_matrix(0)
    entries[rls.entry_address(0, 1)] = rls.pack(100 * one, 0)
    bench.write_matrix(entries)
    phi = [(q15(0.5), 0)] + [zero] * 8
    bench.write_snapshots(snapshot_words([phi], [zero]))
    bench.run(1, 6, 0, True, "error 4 k", (4, "k"))

    # 4: a P entry beyond Q8.22, dividing 100 I by lambda = 0.5 with phi = 0
    bench.write_matrix(diagonal_matrix(100 * one))
    bench.write_snapshots(snapshot_words([[zero] * 9], [zero]))
    bench.run(1, 1, 0, True, "error 4 P", (4, "P"))
    bench.read_matrix("error 4 P matrix")

    # 5: a diagonal entry that turns negative
    entries = diagonal_matrix(one)
    entries[rls.entry_address(0, 0)] = rls.pack(one // 100, 0)
    entries[rls.entry_address(1, 1)] = rls.pack(one // 100, 0)
    entries[rls.entry_address(0, 1)] = rls.pack(10 * one, 0)
    bench.write_matrix(entries)
    phi = [(q15(1.0), 0)] + [zero] * 8
    bench.write_snapshots(snapshot_words([phi], [zero]))
    bench.run(1, 6, 0, True, "error 5", (5, "P"))
    bench.read_matrix("error 5 matrix")

    # 6: a coefficient beyond Q4.20, from a large beam factor
    bench.p_init(0, "error 6 init")
    bench.set_beam([(q18(31.0), 0), (q18(1.0), 0), (q18(1.0), 0)])
    phis = [[(q15(1.0), 0)] + [zero] * 8] * 4
    bench.write_snapshots(snapshot_words(phis, [(q15(2.0), 0)] * 4))
    bench.run(4, 6, 0, False, "error 6", (6, "a"))
    bench.read_coef("error 6 keeps a")


def abort_cases(bench, rng):
    truth = [(rng.gauss(0, 0.2), rng.gauss(0, 0.2)) for _ in range(9)]
    bench.abort_init(3, 20, "abort in P initialisation")
    bench.p_init(3, "init after abort")
    phis, errors = random_snapshots(rng, 3, 0.4, 1e-3, truth)
    bench.write_snapshots(snapshot_words(phis, errors))
    update = rls.UPDATE_CYCLES
    for at, writing, name in [(40, 0, "phase A"), (95, 0, "phase B"), (105, 0, "phase C"),
                              (160, 1, "phase D"), (update + 225, 1, "end of phase D"),
                              (3 * update + 6, 0, "coefficient update")]:
        bench.abort_run(3, 6, 2, at, writing, "abort in " + name)
        bench.read_coef("abort in %s keeps a" % name)
    bench.p_init(3, "init after aborts")
    bench.run(3, 6, 2, True, "run after aborts")
    bench.read_matrix("run after aborts matrix")
    bench.read_shadow("run after aborts shadow")


RECIP_SOURCES = ["tests/unit/rls/tb_recip.sv", "rtl/dpd_recip.sv", "rtl/dpd_recip_tree.sv", "rtl/dpd_recip_seed.sv"]


def build_and_run(top, sources, commands, log):
    objects = BUILD / ("obj_" + top)
    subprocess.run(["verilator", "--binary", "-j", "2", "--threads", "1", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "--top-module", top, "--Mdir", str(objects), "-o", top]
                   + [str(ROOT / source) for source in sources],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run([str(objects / top), "+commands=%s" % commands, "+log=%s" % log],
                   check=True, stdout=subprocess.DEVNULL)
    return log.read_text().splitlines()


def reciprocal_test(rng):
    """The reciprocal unit alone, over the whole range of s and lambda."""
    lines = []
    expected = []
    for _ in range(3000):
        s = rng.randint(1, 15)
        low = rls.lambda_q28(s)
        pick = rng.random()
        if pick < 0.4:
            value = rng.randint(low, (1 << 39) - 1)
        elif pick < 0.9:
            value = rng.randint(low, 1 << rng.randint(28, 38))
        else:
            value = rng.choice([low, 1 << 28, 1 << 29, (1 << 39) - 1, (1 << 38) + 1])
        lines.append("%x %x" % (value, rls.inverse_lambda_q25(s)))
        mantissa, exponent = rls.reciprocal(value, s)
        expected.append("%08x %02x" % (mantissa, exponent & 31))
    (BUILD / "recip.txt").write_text("\n".join(lines) + "\n")
    observed = build_and_run("tb_recip", RECIP_SOURCES, BUILD / "recip.txt", BUILD / "recip_log.txt")
    failures = sum(1 for want, got in zip(expected, observed) if want != got) + abs(len(expected) - len(observed))
    print("reciprocal: %d values, %d failures" % (len(expected), failures))
    return failures


def tracking_test(rng):
    """The model against a double-precision RLS on the same snapshots."""
    import numpy as np

    failures = 0
    for s, delta in [(6, 4), (4, 6), (8, 2), (10, 0)]:
        truth = [(rng.gauss(0, 0.3), rng.gauss(0, 0.3)) for _ in range(9)]
        phis, errors = random_snapshots(rng, 25, 0.4, 1e-3, truth)
        result = rls.run(rls.p_init(delta), snapshot_words(phis, errors), 25, s, 0, True,
                         rls.IDENTITY, [(1 << 18, 0)] * 3)
        lam = 1 - 2.0 ** -s
        p = np.eye(9) * 2.0 ** delta
        d = np.zeros(9, complex)
        for phi, e in zip(phis, errors):
            x = np.array([complex(*v) for v in phi]) / (1 << 15)
            u = p @ np.conj(x)
            k = u / (lam + (x @ u).real)
            d = d + k * (complex(*e) / (1 << 15) - x @ d)
            p = (p - np.outer(k, np.conj(u))) / lam
        d_error = max(abs(complex(*v) / (1 << 22) - w) for v, w in zip(result.d, d)) * (1 << 22)
        p_error = max(abs(complex(*rls.read_entry(result.matrix, i, j)) / (1 << 22) - p[i, j])
                      for i in range(9) for j in range(9)) * (1 << 22)
        if result.error_code or d_error > 8 or p_error > 16:
            failures += 1
        print("tracking s %d delta %d: d within %.1f LSB, P within %.1f LSB" % (s, delta, d_error, p_error))
    return failures


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    BUILD.mkdir(parents=True, exist_ok=True)
    other_failures = reciprocal_test(rng) + tracking_test(rng)
    bench = Bench()
    build_cases(bench, rng)
    error_cases(bench, rng)
    abort_cases(bench, rng)
    bench.expect("violations 0", "idle outputs")

    (BUILD / "commands.txt").write_text("\n".join(bench.commands) + "\n")
    observed = build_and_run("tb_rls", SOURCES, BUILD / "commands.txt", BUILD / "log.txt")
    failures = 0
    for number, (want, name) in enumerate(zip(bench.expected, bench.names)):
        got = observed[number] if number < len(observed) else "<missing>"
        if not got.startswith(want):
            failures += 1
            if failures <= 20:
                print("FAIL %s\n  expected %s\n  observed %s" % (name, want, got))
    if len(observed) != len(bench.expected):
        failures += 1
        print("FAIL %d lines observed, %d expected" % (len(observed), len(bench.expected)))
    print("engine: %d checks, %d failures" % (len(bench.expected), failures))
    return 1 if failures or other_failures else 0


if __name__ == "__main__":
    sys.exit(main())
