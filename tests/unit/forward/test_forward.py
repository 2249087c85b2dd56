#!/usr/bin/env python3
import argparse
import math
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.fixed import to_signed, to_unsigned  # noqa: E402
from model.forward import ENTRIES, TAPS, forward_sample, forward_samples, gain_index  # noqa: E402
from model.table_builder import build_tables, identity_coefs, pack_gain  # noqa: E402

HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "fwd" / "unit"
SOURCES = [
    HERE / "tb_forward_unit.sv",
    ROOT / "rtl" / "dpd_forward.sv",
    ROOT / "rtl" / "dpd_forward_booth_encode.sv",
    ROOT / "rtl" / "dpd_forward_csa.sv",
    ROOT / "rtl" / "dpd_forward_partial.sv",
    ROOT / "rtl" / "dpd_forward_power.sv",
    ROOT / "rtl" / "dpd_forward_tree.sv",
    ROOT / "rtl" / "dpd_table_builder.sv",
    ROOT / "rtl" / "dpd_table_builder_scale.sv",
    ROOT / "rtl" / "dpd_sram_64x28.sv",
    ROOT / "rtl" / "dpd_clock_gate.sv",
    ROOT / "rtl" / "sim" / "fakeram7_64x28.sv",
    ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv",
]

LATENCY = 8
BUILD_LIMIT = 800
BUILD_CYCLES = 415

STIMULUS_FIELDS = [
    "rst", "tx_valid", "tx_i", "tx_q", "bypass", "host_swap", "host_en",
    "host_we", "host_tap", "host_addr", "host_wdata", "build_start",
    "build_abort", "coef_load", "coef_load_sel", "coef_load_re",
    "coef_load_im",
]
HEX_FIELDS = {"tx_i", "tx_q", "host_wdata", "coef_load_re", "coef_load_im"}
RESPONSE_FIELDS = [
    "idle_en", "idle_we", "idle_tap", "idle_addr", "swap", "build_swap",
    "idle_wdata", "build_busy", "coef_sel", "pd_valid", "pd_i", "pd_q",
    "sample_valid", "sample_i", "sample_q", "bank", "idle_rdata",
]
RESPONSE_HEX = {"idle_wdata", "pd_i", "pd_q", "sample_i", "sample_q", "idle_rdata"}

CORNERS = [
    (-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768),
    (-32768, 0), (0, -32768), (32767, 0), (0, 32767), (0, 0), (1, -1),
    (-1, -1), (23170, 23170), (-23170, 23171), (-32767, -32767),
]


class Stimulus:
    def __init__(self):
        self.cycles = []
        self.notes = []

    def extend(self, count):
        start = len(self.cycles)
        for _ in range(count):
            self.cycles.append({name: 0 for name in STIMULUS_FIELDS})
        return range(start, start + count)

    def note(self, label):
        self.notes.append((len(self.cycles), label))

    def write(self, path):
        with open(path, "w") as out:
            for cycle in self.cycles:
                words = []
                for name in STIMULUS_FIELDS:
                    value = cycle[name]
                    words.append(f"{value:x}" if name in HEX_FIELDS else str(value))
                out.write(" ".join(words) + "\n")


def boundary_sample(rng):
    """A sample whose power lies on or next to a bin edge."""
    edge = rng.randrange(1, ENTRIES + 1) << 25
    q = rng.randrange(0, min(32768, math.isqrt(edge)))
    i = math.isqrt(edge - q * q) + rng.choice([-1, 0, 1])
    i = max(-32768, min(32767, i * rng.choice([1, -1])))
    q = q * rng.choice([1, -1])
    return i, q


def random_sample(rng, kind="mixed"):
    if kind == "ties":
        return (rng.randrange(-32, 32) * 1024, rng.randrange(-32, 32) * 1024)
    choice = rng.random()
    if choice < 0.08:
        return rng.choice(CORNERS)
    if choice < 0.25:
        return boundary_sample(rng)
    if choice < 0.35:
        return (rng.randrange(-64, 64), rng.randrange(-64, 64))
    if choice < 0.45:
        return (rng.randrange(-32, 32) * 2048, rng.randrange(-32, 32) * 2048)
    return (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))


def traffic(stim, cycles, rng, gap=1 / 13, bypass=0, kind="mixed"):
    for k in cycles:
        cycle = stim.cycles[k]
        if rng.random() >= gap:
            i, q = random_sample(rng, kind)
            cycle["tx_valid"] = 1
            cycle["tx_i"] = to_unsigned(i, 16)
            cycle["tx_q"] = to_unsigned(q, 16)
        else:
            cycle["tx_i"] = rng.randrange(65536)
            cycle["tx_q"] = rng.randrange(65536)
        cycle["bypass"] = bypass if bypass in (0, 1) else rng.randrange(2)


def random_tables(rng):
    extremes = [-8192, 8191, -8191, 0, 4096, -4096]
    tables = []
    for _ in range(TAPS):
        table = []
        for _ in range(ENTRIES):
            if rng.random() < 0.2:
                table.append((rng.choice(extremes), rng.choice(extremes)))
            else:
                table.append((rng.randrange(-8192, 8192), rng.randrange(-8192, 8192)))
        tables.append(table)
    return tables


def tie_tables(rng):
    small = [(1, 0), (3, 0), (-1, 0), (0, 1), (0, -3), (2, 1), (-5, 7)]
    tables = [[rng.choice(small) for _ in range(ENTRIES)]]
    for _ in range(TAPS - 1):
        tables.append([rng.choice([(0, 0), (1, 0), (0, -1)]) for _ in range(ENTRIES)])
    return tables


def random_coefs(rng, scale=23):
    return [(rng.randrange(-(1 << scale), 1 << scale),
             rng.randrange(-(1 << scale), 1 << scale)) for _ in range(3 * TAPS)]


def tie_coefs():
    # gains exactly half-way between two steps of 2^-12
    coefs = [(0, 0)] * (3 * TAPS)
    coefs[0] = (128, 384)
    coefs[1] = (-128, -384)
    coefs[2] = ((1 << 20) + 128, -(1 << 20) - 640)
    coefs[5] = (1 << 10, -(1 << 10))
    return coefs


def extreme_coefs():
    high = (1 << 23) - 1
    low = -(1 << 23)
    return [(high, low), (low, high), (high, high),
            (high, low), (low, low), (high, 0),
            (high, low), (low, high), (0, low)]


def host_write(stim, cycle, tap, addr, word):
    entry = stim.cycles[cycle]
    entry.update(host_en=1, host_we=1, host_tap=tap, host_addr=addr, host_wdata=word)


def host_read(stim, cycle, tap, addr):
    entry = stim.cycles[cycle]
    entry.update(host_en=1, host_we=0, host_tap=tap, host_addr=addr,
                 host_wdata=(addr * 0x51F15E7 + tap) & 0xFFFFFFF)


def load_tables(stim, cycles, tables, spacing=1):
    order = [(t, a) for t in range(TAPS) for a in range(ENTRIES)]
    slots = list(cycles)[::spacing]
    assert len(slots) >= len(order)
    for slot, (tap, addr) in zip(slots, order):
        re, im = tables[tap][addr]
        host_write(stim, slot, tap, addr, pack_gain(re, im))


def read_tables(stim, cycles, rng):
    order = [(t, a) for t in range(TAPS) for a in range(ENTRIES)]
    rng.shuffle(order)
    for slot, (tap, addr) in zip(cycles, order):
        host_read(stim, slot, tap, addr)


def load_coefs(stim, cycles, coefs):
    for slot, (sel, (re, im)) in zip(cycles, enumerate(coefs)):
        stim.cycles[slot].update(coef_load=1, coef_load_sel=sel,
                                 coef_load_re=to_unsigned(re, 24),
                                 coef_load_im=to_unsigned(im, 24))


def scenario(rng):
    stim = Stimulus()
    builds = []

    stim.note("reset")
    for k in stim.extend(10):
        stim.cycles[k]["rst"] = 1
        stim.cycles[k]["bypass"] = 1

    stim.note("bypass from reset, gaps")
    traffic(stim, stim.extend(300), rng, gap=0.2, bypass=1)

    stim.note("host loads and reads the idle bank in bypass")
    table_a = random_tables(rng)
    span = stim.extend(400)
    traffic(stim, span, rng, bypass=1)
    load_tables(stim, span[:192], table_a)
    read_tables(stim, span[200:400], rng)

    stim.note("host swap, second bank loaded")
    span = stim.extend(1)
    stim.cycles[span[0]]["host_swap"] = 1
    traffic(stim, span, rng, bypass=1)
    table_t = tie_tables(rng)
    span = stim.extend(600)
    traffic(stim, span, rng, bypass=1)
    load_tables(stim, span[:384], table_t, spacing=2)
    read_tables(stim, span[400:600], rng)

    stim.note("corrected, random tables, corners and gaps")
    traffic(stim, stim.extend(1500), rng, gap=1 / 13, bypass=0)
    traffic(stim, stim.extend(200), rng, gap=0.5, bypass=0)

    stim.note("host swap under continuous traffic")
    span = stim.extend(60)
    traffic(stim, span, rng, gap=0.0, bypass=0)
    stim.cycles[span[30]]["host_swap"] = 1

    stim.note("rounding ties")
    traffic(stim, stim.extend(800), rng, gap=1 / 13, bypass=0, kind="ties")

    stim.note("bypass toggling")
    traffic(stim, stim.extend(600), rng, gap=1 / 13, bypass=2)

    stim.note("builder under continuous traffic")
    coefs = random_coefs(rng)
    span = stim.extend(20)
    traffic(stim, span, rng, gap=0.0, bypass=0)
    load_coefs(stim, span, coefs)
    span = stim.extend(BUILD_LIMIT)
    traffic(stim, span, rng, gap=0.0, bypass=0)
    stim.cycles[span[0]]["build_start"] = 1
    builds.append((span[0], coefs))
    traffic(stim, stim.extend(300), rng, gap=1 / 13, bypass=0)

    stim.note("builder abort, then a full build")
    coefs = random_coefs(rng, scale=20)
    span = stim.extend(20)
    traffic(stim, span, rng, bypass=0)
    load_coefs(stim, span, coefs)
    span = stim.extend(300)
    traffic(stim, span, rng, bypass=0)
    stim.cycles[span[0]]["build_start"] = 1
    stim.cycles[span[160]]["build_abort"] = 1
    span = stim.extend(BUILD_LIMIT)
    traffic(stim, span, rng, bypass=0)
    stim.cycles[span[0]]["build_start"] = 1
    builds.append((span[0], coefs))
    traffic(stim, stim.extend(400), rng, bypass=0)

    for label, coefs in (("tie coefficients", tie_coefs()),
                         ("saturating coefficients", extreme_coefs()),
                         ("identity coefficients", identity_coefs())):
        stim.note(f"build from {label}")
        span = stim.extend(20)
        traffic(stim, span, rng, bypass=0)
        load_coefs(stim, span, coefs)
        span = stim.extend(BUILD_LIMIT)
        traffic(stim, span, rng, gap=0.3, bypass=0)
        stim.cycles[span[0]]["build_start"] = 1
        stim.cycles[span[3]]["build_start"] = 1
        builds.append((span[0], coefs))
        traffic(stim, stim.extend(400), rng, bypass=0)

    stim.note("back-to-back random builds")
    for scale in (18, 19, 20, 21, 22, 20, 21, 19):
        coefs = random_coefs(rng, scale)
        span = stim.extend(10)
        traffic(stim, span, rng, bypass=0)
        load_coefs(stim, span, coefs)
        span = stim.extend(BUILD_CYCLES + 1)
        traffic(stim, span, rng, gap=0.0, bypass=0)
        stim.cycles[span[0]]["build_start"] = 1
        builds.append((span[0], coefs))

    stim.note("abort in the swap cycle")
    span = stim.extend(BUILD_CYCLES + 40)
    traffic(stim, span, rng, gap=0.0, bypass=0)
    stim.cycles[span[0]]["build_start"] = 1
    stim.cycles[span[BUILD_CYCLES]]["build_abort"] = 1
    traffic(stim, stim.extend(40), rng, bypass=0)

    stim.note("reset in mid-traffic")
    span = stim.extend(40)
    traffic(stim, span, rng, gap=0.0, bypass=0)
    for k in span[20:24]:
        stim.cycles[k]["rst"] = 1
    traffic(stim, stim.extend(300), rng, gap=1 / 13, bypass=0)

    stim.note("idle bank traffic beside the forward path")
    table_b = random_tables(rng)
    span = stim.extend(800)
    traffic(stim, span, rng, gap=1 / 13, bypass=0)
    load_tables(stim, span[:384], table_b, spacing=2)
    for k in span[1:384:2]:
        host_read(stim, k, rng.randrange(TAPS + 1), rng.randrange(ENTRIES))
    stim.cycles[span[382]]["host_swap"] = 1
    read_tables(stim, span[400:800:2], rng)
    host_write(stim, span[799], 3, 5, 0x1234567)
    traffic(stim, stim.extend(400), rng, gap=1 / 13, bypass=0)
    traffic(stim, stim.extend(20), rng, gap=1.0, bypass=0)
    return stim, builds


def read_response(path):
    rows = []
    with open(path) as text:
        for line in text:
            words = line.split()
            row = {}
            for name, word in zip(RESPONSE_FIELDS, words):
                row[name] = int(word, 16) if name in RESPONSE_HEX else int(word)
            rows.append(row)
    return rows


class Checker:
    def __init__(self, stim, response):
        self.stim = stim.cycles
        self.notes = stim.notes
        self.response = response
        self.errors = []
        self.swap_edges = []
        self.by_bank = {}
        self.pending_read = None
        self.counts = {"outputs": 0, "corrected": 0, "bypassed": 0,
                       "saturated": 0, "ties": 0, "index63": 0,
                       "idle_reads": 0, "idle_writes": 0, "swaps": 0,
                       "swaps_seen": 0}

    def fail(self, edge, message):
        label = ""
        for start, text in self.notes:
            if start <= edge:
                label = text
        self.errors.append(f"edge {edge} ({label}): {message}")

    def run(self):
        self.memory = memory = [[[None] * ENTRIES for _ in range(2)] for _ in range(TAPS)]
        bank = 0
        held = None
        history = [(0, 0)] * TAPS
        taken = {}
        expected = {}
        for edge, (cycle, row) in enumerate(zip(self.stim, self.response)):
            self.pending_read = None
            if cycle["rst"]:
                bank = 0
                history = [(0, 0)] * TAPS
                taken = {}
                expected = {due: value for due, value in expected.items() if due < edge}
                held = None
            else:
                if not self.idle_access(row, memory, bank):
                    self.pending_read = held
                held = self.pending_read
                sample = taken.pop(edge - 2, None)
                if sample is not None:
                    history = [sample[0]] + history[:TAPS - 1]
                    expected[edge - 2 + LATENCY] = self.compute(
                        edge, history, memory, bank, sample[1])
                if row["swap"]:
                    self.swap_edges.append(edge)
                    bank ^= 1
                    held = None
                if cycle["tx_valid"]:
                    taken[edge] = ((to_signed(cycle["tx_i"], 16),
                                    to_signed(cycle["tx_q"], 16)), cycle["bypass"])
            self.compare(edge, cycle, row, expected.pop(edge, None), bank)

    def idle_access(self, row, memory, bank):
        if not row["idle_en"]:
            return False
        if row["idle_tap"] >= TAPS:
            self.pending_read = 0
            return True
        target = memory[row["idle_tap"]][1 - bank]
        self.pending_read = target[row["idle_addr"]]
        if row["idle_we"]:
            target[row["idle_addr"]] = row["idle_wdata"]
            self.counts["idle_writes"] += 1
        else:
            self.counts["idle_reads"] += 1
        return True

    def compute(self, edge, history, memory, bank, bypassed):
        results = [self.corrected(history, memory, b, count=False) for b in range(2)]
        self.by_bank[edge - 2 + LATENCY] = (bypassed, results)
        if bypassed:
            self.counts["bypassed"] += 1
            return history[0]
        if results[bank] is None:
            self.fail(edge, "a corrected sample reads a table entry never written")
            return None
        self.counts["corrected"] += 1
        return self.corrected(history, memory, bank, count=True)

    def corrected(self, history, memory, bank, count):
        tables = []
        for tap in range(TAPS):
            table = []
            for word in memory[tap][bank]:
                table.append(None if word is None else
                             (to_signed(word >> 14, 14), to_signed(word, 14)))
            tables.append(table)
        total_re = 0
        total_im = 0
        for tap, (xi, xq) in enumerate(history):
            gain = tables[tap][gain_index(xi, xq)]
            if gain is None:
                return None
            total_re += gain[0] * xi - gain[1] * xq
            total_im += gain[0] * xq + gain[1] * xi
        if count:
            if (-32768, -32768) in history:
                self.counts["index63"] += 1
            if total_re % 4096 == 2048 or total_im % 4096 == 2048:
                self.counts["ties"] += 1
            if max(abs(total_re), abs(total_im)) >= 32768 * 4096:
                self.counts["saturated"] += 1
        return forward_sample(history, tables)

    def compare(self, edge, cycle, row, value, bank):
        if self.pending_read is not None and row["idle_rdata"] != self.pending_read:
            self.fail(edge, f"idle_rdata {row['idle_rdata']:07x}, expected {self.pending_read:07x}")
        if row["bank"] != bank:
            self.fail(edge, f"bank {row['bank']}, expected {bank}")
        sample_valid = cycle["tx_valid"] and not cycle["rst"]
        if row["sample_valid"] != sample_valid:
            self.fail(edge, "sample_valid differs from the transmit port")
        if sample_valid and (row["sample_i"], row["sample_q"]) != (cycle["tx_i"], cycle["tx_q"]):
            self.fail(edge, "edge-0 sample differs from the transmit port")
        got = (to_signed(row["pd_i"], 16), to_signed(row["pd_q"], 16))
        if value is None:
            if row["pd_valid"] or got != (0, 0):
                self.fail(edge, f"pd_valid {row['pd_valid']} pd {got} without a sample due")
            return
        self.counts["outputs"] += 1
        if not row["pd_valid"] or got != value:
            self.fail(edge, f"pd {got} valid {row['pd_valid']}, expected {value}")


def check_swaps(checker):
    """Outputs near each swap come wholly from one bank, with one boundary."""
    for swap in checker.swap_edges:
        checker.counts["swaps_seen"] += 1
        banks = []
        for due in range(swap - 12, swap + 14):
            if due not in checker.by_bank or due >= len(checker.response):
                continue
            bypassed, results = checker.by_bank[due]
            row = checker.response[due]
            if bypassed or not row["pd_valid"]:
                continue
            got = (to_signed(row["pd_i"], 16), to_signed(row["pd_q"], 16))
            matches = [b for b in range(2) if results[b] == got]
            if not matches:
                checker.fail(swap, f"output at edge {due} matches neither bank")
            elif len(matches) == 1:
                banks.append(matches[0])
        boundaries = sum(1 for a, b in zip(banks, banks[1:]) if a != b)
        if boundaries > 1:
            checker.fail(swap, f"{boundaries} bank boundaries around the swap: {banks}")
        if boundaries == 1:
            checker.counts["swaps"] += 1


def check_after_reset(checker):
    """forward_samples from the last reset, while bank 0 stays active."""
    stim = checker.stim
    reset = max(edge for edge, cycle in enumerate(stim) if cycle["rst"])
    end = min(edge for edge in checker.swap_edges if edge > reset)
    taken = [edge for edge in range(reset + 1, end - 1) if stim[edge]["tx_valid"]]
    samples = [(to_signed(stim[e]["tx_i"], 16), to_signed(stim[e]["tx_q"], 16)) for e in taken]
    bypass = [bool(stim[e]["bypass"]) for e in taken]
    tables = [[(to_signed(word >> 14, 14), to_signed(word, 14)) for word in checker.memory[tap][0]]
              for tap in range(TAPS)]
    got = [(to_signed(checker.response[e + LATENCY]["pd_i"], 16),
            to_signed(checker.response[e + LATENCY]["pd_q"], 16)) for e in taken]
    if got != forward_samples(samples, tables, bypass):
        checker.fail(reset, "outputs after reset differ from forward_samples")
    return f"{len(samples)} samples after reset as forward_samples"


def check_builds(checker, builds):
    response = checker.response
    stim = checker.stim
    summary = []
    starts = [edge for edge, c in enumerate(stim) if c["build_start"]]
    aborts = [edge for edge, c in enumerate(stim) if c["build_abort"]]
    for edge in aborts:
        swaps = [e for e in range(edge, edge + BUILD_LIMIT) if response[e]["build_swap"]]
        writes = [e for e in range(edge + 1, edge + 50)
                  if response[e]["build_busy"] and response[e]["idle_en"]]
        if response[edge + 1]["build_busy"]:
            checker.fail(edge, "builder still busy after abort")
        next_start = min([s for s in starts if s > edge] or [len(stim)])
        if [s for s in swaps if s < next_start] or writes:
            checker.fail(edge, "swap or write after abort")
        summary.append(f"abort {edge - max(s for s in starts if s < edge)} cycles after start: "
                       f"busy low at the next edge, no swap, no write")

    builds_checked = []
    for start, coefs in builds:
        tables = build_tables(coefs)
        expected = [(t, a, pack_gain(*tables[t][a])) for t in range(TAPS) for a in range(ENTRIES)]
        writes = []
        write_edges = []
        swap_edges = []
        edge = start + 1
        while edge < len(response) and response[edge]["build_busy"]:
            row = response[edge]
            if row["idle_en"]:
                if not row["idle_we"]:
                    checker.fail(edge, "builder access without write enable")
                writes.append((row["idle_tap"], row["idle_addr"], row["idle_wdata"]))
                write_edges.append(edge)
            if row["build_swap"]:
                swap_edges.append(edge)
            edge += 1
        if writes != expected:
            wrong = sum(1 for a, b in zip(writes, expected) if a != b)
            checker.fail(start, f"builder wrote {len(writes)} words, {wrong} differ from build_tables")
        if len(swap_edges) != 1 or swap_edges[0] != edge - 1:
            checker.fail(start, f"swap edges {swap_edges}, busy ends at edge {edge - 1}")
        elif swap_edges[0] - start != BUILD_CYCLES:
            checker.fail(start, f"swap {swap_edges[0] - start} cycles after start")
        schedule = [start + 138 * m + 12 + 2 * i for m in range(TAPS) for i in range(ENTRIES)]
        if write_edges != schedule:
            checker.fail(start, "builder writes off the documented schedule")
        for m in range(TAPS):
            for j in range(3):
                if response[start + 138 * m + 1 + j]["coef_sel"] != 3 * j + m:
                    checker.fail(start, f"coef_sel off the documented schedule for tap {m}")
        builds_checked.append(swap_edges[0] - start if swap_edges else None)
    summary.append(f"{len(builds_checked)} builds, each 192 words as build_tables, swap "
                   f"{sorted(set(builds_checked))} cycles after start")
    return summary


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "2",
        "--top-module", "tb_forward_unit", "--Mdir", str(BUILD / "obj"),
        "-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC",
        "--x-assign", "unique", "--x-initial", "unique",
        "-o", "harness", str(HERE / "harness.cpp"),
    ] + [str(path) for path in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("verilator build failed")


def run_seed(seed):
    rng = random.Random(seed)
    stim, builds = scenario(rng)
    stimulus = BUILD / f"stimulus_{seed}.txt"
    response = BUILD / f"response_{seed}.txt"
    stim.write(stimulus)
    subprocess.run([str(BUILD / "obj" / "harness"), str(stimulus), str(response), str(seed)],
                   check=True)
    checker = Checker(stim, read_response(response))
    checker.run()
    check_swaps(checker)
    summary = check_builds(checker, builds)
    summary.append(check_after_reset(checker))
    return checker, summary, len(stim.cycles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--no-build", action="store_true")
    args = parser.parse_args()
    if not args.no_build:
        build()
    failed = False
    for seed in args.seeds:
        checker, summary, cycles = run_seed(seed)
        counts = ", ".join(f"{key} {value}" for key, value in checker.counts.items())
        print(f"seed {seed}: {cycles} cycles, {counts}")
        for line in summary:
            print(f"  {line}")
        errors = [e for e in checker.errors if e]
        if errors:
            failed = True
            print(f"  FAIL: {len(checker.errors)} mismatches")
            for line in errors:
                print(f"    {line}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
