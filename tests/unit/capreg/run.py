#!/usr/bin/env python3
"""Unit test of dpd_capture and dpd_regressor against the reference model."""

import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import capture as capture_model  # noqa: E402
from model import pa  # noqa: E402
from model import regressor as regressor_model  # noqa: E402
from model.fixed import to_signed  # noqa: E402

BUILD = os.environ.get("BUILD_DIR", os.path.join(ROOT, "build", "capreg"))
SIMULATOR = os.environ.get("SIMULATOR", "verilator")

COMMON = ["rtl/dpd_clock_gate.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv",
          "rtl/dpd_sram_256x64.sv", "rtl/sim/fakeram_256x64.sv"]
BENCHES = {
    "capture_tb": ["tests/unit/capreg/capture_tb.sv", "rtl/dpd_capture.sv",
                   "rtl/dpd_capture_buffer.sv"] + COMMON,
    "regressor_tb": ["tests/unit/capreg/regressor_tb.sv", "rtl/dpd_regressor.sv",
                     "rtl/dpd_regressor_multiplier.sv", "rtl/dpd_regressor_booth.sv",
                     "rtl/dpd_regressor_tree.sv", "rtl/dpd_sram_128x64.sv",
                     "rtl/sim/fakeram7_128x64.sv"] + COMMON,
}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def build(top):
    """Verilator by default, Icarus (four-state) with SIMULATOR=icarus."""
    sources = [os.path.join(ROOT, f) for f in BENCHES[top]]
    if SIMULATOR == "icarus":
        binary = os.path.join(BUILD, "icarus_" + top)
        subprocess.run(["iverilog", "-g2012", "-o", binary] + sources, check=True)
        return ["vvp", "-n", binary]
    directory = os.path.join(BUILD, "obj_" + top)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", top,
               "-Mdir", directory, "-o", top] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [os.path.join(directory, top)]


def simulate(binary, name, lines, argument):
    stimulus = os.path.join(BUILD, name + ".in")
    result = os.path.join(BUILD, name + ".out")
    with open(stimulus, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    subprocess.run(binary + ["+%s=%s" % (argument, stimulus), "+result=" + result],
                   check=True, stdout=subprocess.DEVNULL)
    with open(result) as handle:
        return [line.split() for line in handle if line.strip()]


def hexadecimal(text):
    """Integer of a hexadecimal field, or None when the simulator shows unknown bits."""
    try:
        return int(text, 16)
    except ValueError:
        return None


# capture

def sample(rng):
    return (rng.randrange(1 << 16), rng.randrange(1 << 16))


def observed(value):
    """Observation that the streams below give for a transmit sample."""
    return ((value[1] ^ 0x5A5A) & 0xFFFF, (value[0] + 7) & 0xFFFF)


class CaptureCase:
    def __init__(self, name, edges, loop_delay):
        self.name = name
        self.edges = edges
        self.loop_delay = loop_delay
        self.tx = [(0, 0, 0)] * edges
        self.obs = [(0, 0, 0)] * edges
        self.trigger = [0] * edges
        self.commands = {}
        self.check_pairs = False
        self.check_open = False
        self.marked = None

    def lines(self):
        out = []
        for edge in range(self.edges):
            command = self.commands.get(edge, "")
            out.append("%d %04x %04x %d %04x %04x %d %d %d %d" % (
                self.tx[edge] + self.obs[edge] + (self.trigger[edge], command == "arm",
                                                 command == "abort", self.loop_delay)))
        return out

    def expect(self):
        unit = capture_model.Capture(self.loop_delay)
        unit.result = capture_model.CaptureResult()
        for edge in range(self.edges):
            command = self.commands.get(edge)
            if command == "arm":
                unit.arm()
            elif command == "abort":
                unit.abort()
            unit.step(edge, self.tx[edge], self.obs[edge], self.trigger[edge])
        return unit


def marked_edge(valid, trigger_edge):
    """Edge of the transmit sample that a trigger at trigger_edge marks, or None without a gap."""
    for edge in range(trigger_edge, len(valid)):
        if valid[edge] and (edge == 0 or not valid[edge - 1]):
            return edge
    return None


def transmit_stream(case, rng, tx_gap, trigger_edge):
    samples = []
    for edge in range(case.edges):
        if tx_gap(edge):
            case.tx[edge] = (0, 0, 0)
        else:
            value = sample(rng)
            case.tx[edge] = (1,) + value
            samples.append((edge, value))
    edge = marked_edge([valid for valid, _, _ in case.tx], trigger_edge)
    case.trigger[trigger_edge] = 1
    if edge is None:
        case.check_open = True
        return samples, None
    marked = next(k for k, (sample_edge, _) in enumerate(samples) if sample_edge == edge)
    case.check_pairs = True
    case.marked = samples[marked][1]
    return samples, marked


def paired_streams(case, rng, tx_gap, obs_gap, trigger_edge):
    """Observations placed in the free edges of obs_gap, in the order that the rule pairs them."""
    samples, marked = transmit_stream(case, rng, tx_gap, trigger_edge)
    start = samples[marked][0] + case.loop_delay
    slots = [edge for edge in range(case.edges) if not obs_gap(edge)]
    first = next(k for k, edge in enumerate(slots) if edge >= start)
    for k, edge in enumerate(slots):
        index = marked + k - first
        value = samples[index][1] if 0 <= index < len(samples) else sample(rng)
        case.obs[edge] = (1,) + observed(value)


def delayed_streams(case, rng, tx_gap, obs_valid, trigger_edge):
    """Every sample observed L edges later, or at the next edge that the observing converter has free.

    Returns the set of delays, which is L and L + 1 when the two converters have their own gaps.
    """
    samples, _ = transmit_stream(case, rng, tx_gap, trigger_edge)
    delays = set()
    last = -1
    for edge, value in samples:
        arrival = max(edge + case.loop_delay, last + 1)
        while arrival < case.edges and not obs_valid[arrival]:
            arrival += 1
        if arrival >= case.edges:
            break
        case.obs[arrival] = (1,) + observed(value)
        delays.add(arrival - edge)
        last = arrival
    return delays


def capture_cases(rng):
    cases = []

    # one observation gap in every 13 edges, at a random place in each window
    offsets = [rng.randrange(13) for _ in range(200)]
    irregular = {13 * window + offset for window, offset in enumerate(offsets)}
    case = CaptureCase("gaps", 900, 20)
    case.commands[10] = "arm"
    paired_streams(case, rng, lambda e: e % 13 == 5, lambda e: e in irregular, 40)
    cases.append(case)

    case = CaptureCase("delay0", 700, 0)
    case.commands[3] = "arm"
    paired_streams(case, rng, lambda e: e % 13 == 0, lambda e: e % 11 == 4, 3)
    cases.append(case)

    case = CaptureCase("delay63", 900, 63)
    case.commands[5] = "arm"
    paired_streams(case, rng, lambda e: e % 13 == 9, lambda e: e in irregular, 30)
    cases.append(case)

    # trigger edges around the transmit gap at edge 44, observed through a converter with its own gaps
    converter = pa.valid_pattern(800, phase=0.6)
    placements = [("in_gap", 44), ("after_gap", 45), ("before_gap", 43), ("before_gap6", 38),
                  ("before_gap12", 32)]
    for name, trigger_edge in placements:
        case = CaptureCase(name, 800, 20)
        case.commands[10] = "arm"
        delays = delayed_streams(case, rng, lambda e: e % 13 == 5, converter, trigger_edge)
        assert delays == {20, 21}, delays
        cases.append(case)

    # every trigger phase against the transmit gaps, and loop delays from 0 to 63
    loop_delays = [0, 1, 5, 12, 20, 31, 40, 47, 55, 61, 62, 63, 63]
    for offset, loop_delay in enumerate(loop_delays):
        case = CaptureCase("phase%d" % offset, 900, loop_delay)
        converter = pa.valid_pattern(900, phase=0.3 + 0.05 * offset)
        case.commands[12] = "arm"
        delays = delayed_streams(case, rng, lambda e: e % 13 == 5, converter, 40 + offset)
        assert delays == {loop_delay, loop_delay + 1}, delays
        cases.append(case)

    # one observation gap before the trigger puts every later sample at L + 1
    late = [e != 20 for e in range(800)]

    # no transmit gap after the trigger, so nothing is marked and the capture stays open
    case = CaptureCase("no_gaps", 800, 17)
    case.commands[10] = "arm"
    assert delayed_streams(case, rng, lambda e: False, late, 30) == {17, 18}
    cases.append(case)

    # a gap at T + 15 or T + 16 marks the sample after it
    for name, gap in (("gap_t15", 45), ("gap_t16", 46)):
        case = CaptureCase(name, 800, 9)
        case.commands[10] = "arm"
        assert delayed_streams(case, rng, lambda e, gap=gap: e == gap, late, 30) == {9, 10}
        cases.append(case)

    # full rate at L + 1 with one transmit gap at T + 20
    case = CaptureCase("late_full_rate", 800, 25)
    case.commands[10] = "arm"
    assert delayed_streams(case, rng, lambda e: e == 60, [e != 35 for e in range(800)], 40) == {25, 26}
    cases.append(case)

    # bursts of 24 samples and 2 idle edges, the second half of each burst observed at L + 1
    for loop_delay in (0, 1, 25, 40):
        case = CaptureCase("late_burst%d" % loop_delay, 800, loop_delay)
        case.commands[10] = "arm"
        converter = [(e - loop_delay) % 13 != 12 for e in range(800)]
        delays = delayed_streams(case, rng, lambda e: e % 26 >= 24, converter, 54)
        assert delays == {loop_delay, loop_delay + 1}, delays
        cases.append(case)

    # at L = 63 one observation gap leaves 64 samples unpaired with no slip, and a second one slips
    case = CaptureCase("full_hold", 800, 63)
    case.commands[10] = "arm"
    assert delayed_streams(case, rng, lambda e: e == 31, [e != 150 for e in range(800)], 30) == {63, 64}
    cases.append(case)

    case = CaptureCase("full_slip", 800, 63)
    case.commands[10] = "arm"
    delayed_streams(case, rng, lambda e: e == 31, [e not in (150, 250) for e in range(800)], 30)
    case.check_pairs = False
    cases.append(case)

    # random streams and triggers, compared with the model only
    for index in range(6):
        case = CaptureCase("random%d" % index, 1200, rng.randrange(64))
        tx_rate = rng.choice([0.9, 0.95, 12 / 13])
        obs_rate = rng.choice([0.85, 0.93, 12 / 13, 1.0])
        for edge in range(case.edges):
            case.tx[edge] = ((1,) + sample(rng)) if rng.random() < tx_rate else (0, 0, 0)
            case.obs[edge] = ((1,) + sample(rng)) if rng.random() < obs_rate else (0, 0, 0)
            case.trigger[edge] = int(rng.random() < 0.05)
        case.commands[rng.randrange(5, 40)] = "arm"
        cases.append(case)

    # triggers around arming: the one taken with arm is accepted, the one before is not
    case = CaptureCase("first_edge", 600, 4)
    for edge in range(case.edges):
        case.tx[edge] = ((1,) + sample(rng)) if edge % 13 != 7 else (0, 0, 0)
        case.obs[edge] = ((1,) + sample(rng)) if edge % 13 != 3 else (0, 0, 0)
    for edge in (2, 5, 9):
        case.trigger[edge] = 1
    case.trigger[20] = 1
    case.trigger[21] = 1
    case.commands[20] = "arm"
    for edge in (100, 101, 200, 350, 590):
        case.trigger[edge] = 1
    cases.append(case)

    # a level that rises one edge before arm and stays high is not a trigger
    case = CaptureCase("held_trigger", 500, 2)
    for edge in range(case.edges):
        case.tx[edge] = ((1,) + sample(rng)) if edge % 13 != 7 else (0, 0, 0)
        case.obs[edge] = ((1,) + sample(rng)) if edge % 13 != 3 else (0, 0, 0)
    for edge in range(29, 60):
        case.trigger[edge] = 1
    case.commands[30] = "arm"
    for edge in range(80, 85):
        case.trigger[edge] = 1
    cases.append(case)

    # slip with no sample left to pair
    case = CaptureCase("slip_empty", 400, 3)
    for edge in range(case.edges):
        case.tx[edge] = ((1,) + sample(rng)) if edge % 2 == 0 else (0, 0, 0)
        case.obs[edge] = (1,) + sample(rng)
    case.trigger[12] = 1
    case.trigger[300] = 1
    case.commands[8] = "arm"
    cases.append(case)

    # slip with more than 64 samples waiting
    case = CaptureCase("slip_full", 400, 10)
    for edge in range(case.edges):
        case.tx[edge] = ((1,) + sample(rng)) if edge != 13 else (0, 0, 0)
        case.obs[edge] = ((1,) + sample(rng)) if edge % 3 == 0 else (0, 0, 0)
    case.trigger[12] = 1
    case.commands[8] = "arm"
    cases.append(case)

    # observations that never come overflow the buffer after the loop delay
    case = CaptureCase("no_observation", 300, 30)
    for edge in range(case.edges):
        case.tx[edge] = ((1,) + sample(rng)) if edge != 13 else (0, 0, 0)
    case.trigger[12] = 1
    case.commands[8] = "arm"
    cases.append(case)

    # abort while armed, re-arm, abort while capturing, re-arm and finish
    case = CaptureCase("abort", 1400, 5)
    for edge in range(case.edges):
        case.tx[edge] = ((1,) + sample(rng)) if edge % 13 != 7 else (0, 0, 0)
        case.obs[edge] = ((1,) + sample(rng)) if edge % 13 != 3 else (0, 0, 0)
    case.commands[10] = "arm"
    case.commands[40] = "abort"
    case.trigger[45] = 1
    case.commands[60] = "arm"
    case.trigger[70] = 1
    case.commands[200] = "abort"
    case.trigger[220] = 1
    case.commands[300] = "arm"
    case.trigger[330] = 1
    case.trigger[331] = 0
    case.trigger[400] = 1
    cases.append(case)

    # an arm while capturing restarts the capture
    case = CaptureCase("rearm", 900, 9)
    for edge in range(case.edges):
        case.tx[edge] = ((1,) + sample(rng)) if edge % 13 != 2 else (0, 0, 0)
        case.obs[edge] = ((1,) + sample(rng)) if edge % 13 != 8 else (0, 0, 0)
    case.commands[10] = "arm"
    case.trigger[20] = 1
    case.commands[150] = "arm"
    case.trigger[160] = 1
    cases.append(case)

    # the trigger counter saturates at 0xFFFF
    case = CaptureCase("saturate", 131200, 0)
    for edge in range(case.edges):
        case.trigger[edge] = edge % 2
    cases.append(case)
    return cases


def run_capture(binary, case):
    unit = case.expect()
    result = simulate(binary, "capture_" + case.name, case.lines(), "stimulus")
    errors = [r for r in result if r[0] == "error"]
    check(not errors, "%s: %s" % (case.name, errors[:3]))
    done = [int(r[1]) for r in result if r[0] == "done"]
    slips = [int(r[1]) for r in result if r[0] == "slip"]
    ignored = next(int(r[1]) for r in result if r[0] == "ignored")
    memory = {int(r[1]): hexadecimal(r[2]) for r in result if r[0] == "word"}

    expected_done = [r.end_edge + 3 for r in unit.results if r.error == 0]
    expected_slip = [r.end_edge + 2 for r in unit.results if r.error == capture_model.SLIP]
    image = {}
    for r in unit.results:
        for n, word in enumerate(r.words):
            image[n] = word

    check(done == expected_done, "%s: done at %s, expected %s" % (case.name, done, expected_done))
    check(slips == expected_slip, "%s: slip at %s, expected %s" % (case.name, slips, expected_slip))
    check(ignored == unit.ignored, "%s: %d triggers ignored, expected %d" % (case.name, ignored, unit.ignored))
    mismatched = [n for n, word in image.items() if memory.get(n) != word]
    check(not mismatched, "%s: %d capture words differ, first %s" % (
        case.name, len(mismatched), mismatched[:1]))
    if case.check_open:
        last = unit.results[-1]
        check(last.error is None and not last.words, "%s: capture ended with no transmit gap" % case.name)
    if case.check_pairs:
        words = unit.results[-1].words
        check(len(words) == 256, "%s: capture did not finish" % case.name)
        check(words[:1] and (words[0] >> 48, (words[0] >> 32) & 0xFFFF) == case.marked,
              "%s: word 0 holds another transmit sample than the marked one" % case.name)
        wrong = [n for n, word in enumerate(words)
                 if observed((word >> 48, (word >> 32) & 0xFFFF)) != ((word >> 16) & 0xFFFF, word & 0xFFFF)]
        check(not wrong, "%s: %d words pair the wrong samples" % (case.name, len(wrong)))
    outcome = ["%s=%s" % ({0: "done", 1: "slip", None: "open"}[r.error], len(r.words)) for r in unit.results]
    print("capture %-14s ignored %5d  %s" % (case.name, ignored, " ".join(outcome)))


# regressor

def full_scale(rng):
    return rng.choice([-32768, 32767, -32767, 0, rng.randrange(-32768, 32768)])


def random_page(rng, weight_scale, coupling_scale):
    words = []
    for _ in range(64):
        w = tuple(int(rng.uniform(-1, 1) * weight_scale) for _ in range(2))
        c = tuple(int(rng.uniform(-1, 1) * coupling_scale) for _ in range(2))
        words.append(regressor_model.path_word(w, c))
    return words


def capture_image(rng, style):
    words = []
    for _ in range(256):
        if style == "full":
            fields = [full_scale(rng) for _ in range(4)]
        else:
            fields = [rng.randrange(-32768, 32768) for _ in range(4)]
        word = 0
        for field in fields:
            word = (word << 16) | (field & 0xFFFF)
        words.append(word)
    return words


def split_beam(fields):
    values = [to_signed(int(f, 16), 24) for f in fields]
    return ((values[0], values[1]), (values[2], values[3]), (values[4], values[5]))


def run_regressor(binary, rng):
    lines = []
    expect = []

    pages = [random_page(rng, 32767, 4000), random_page(rng, 23000, 30000)]
    saturating = [regressor_model.path_word((-32768, -32768), (-32768, -32768))] * 64
    strong = [regressor_model.path_word((32767, rng.randrange(-900, 900)), (16000, 9000))] * 64
    negative = [regressor_model.path_word((32767, 0), (-32768, 0))] * 64

    def load(page, words):
        for e, word in enumerate(words):
            lines.append("P %d %016x" % (64 * page + e, word))

    def beam(page, words):
        lines.append("B %d" % page)
        expect.append(("B", regressor_model.beam_factors(words)))

    load(0, pages[0])
    load(1, pages[1])
    for e in (0, 63, 64, 127):
        lines.append("Q %d" % e)
        expect.append(("Q", e, (pages[0] + pages[1])[e]))
    beam(0, pages[0])
    beam(1, pages[1])
    lines.append("V")
    expect.append(("V", regressor_model.beam_factors(pages[1])))

    # an aborted beam command keeps the factors and leaves the unit ready
    lines.append("A 0 200")
    expect.append(("A",))
    lines.append("V")
    expect.append(("V", regressor_model.beam_factors(pages[1])))

    images = [capture_image(rng, "random"), capture_image(rng, "full")]
    settings = [(2, 1, 25), (2, 10, 25), (2, 253, 2), (255, 1, 1), (100, 7, 17), (2, 2, 1)]
    factor_pages = [(0, pages[0]), (1, pages[1]), (0, strong), (1, saturating), (0, negative)]
    trial = 0
    for image_index, image in enumerate(images):
        for n, word in enumerate(image):
            lines.append("C %d %016x" % (n, word))
        for page, words in factor_pages:
            load(page, words)
            beam(page, words)
            factors = regressor_model.beam_factors(words)
            for first, stride, count in settings:
                trial += 1
                if image_index == 1 or trial % 2 == 0:
                    g = (rng.choice([-32768, 32767, 0x7000]), rng.choice([-32768, 32767, -0x7000]))
                else:
                    g = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                lines.append("S %d %d %d %04x %04x" % (first, stride, count, g[0] & 0xFFFF, g[1] & 0xFFFF))
                words_out, saturated = regressor_model.snapshots(image, factors, g, first, stride, count)
                expect.append(("S", saturated, count))
                for a in range(10 * count):
                    lines.append("W %d" % a)
                    expect.append(("W", a, words_out[a]))

    # bridge access to the snapshot memory, then an aborted snapshot command
    lines.append("M 250 0123456789abcdef")
    lines.append("R 250")
    expect.append(("R", 250, 0x0123456789ABCDEF))
    lines.append("A 1 60")
    expect.append(("A",))
    lines.append("R 250")
    expect.append(("R", 250, 0x0123456789ABCDEF))
    load(0, pages[0])
    beam(0, pages[0])
    factors = regressor_model.beam_factors(pages[0])
    g = (0x1000, -0x0800)
    lines.append("S 2 1 25 %04x %04x" % (g[0] & 0xFFFF, g[1] & 0xFFFF))
    words_out, saturated = regressor_model.snapshots(images[1], factors, g, 2, 1, 25)
    expect.append(("S", saturated, 25))
    for a in range(250):
        lines.append("R %d" % a)
        expect.append(("R", a, words_out[a]))

    result = simulate(binary, "regressor", lines, "commands")
    errors = [r for r in result if r[0] == "error"]
    check(not errors, "regressor: %s" % errors[:3])
    result = [r for r in result if r[0] != "error"]
    check(len(result) == len(expect), "regressor: %d results, expected %d" % (len(result), len(expect)))

    beams = snapshots = words = 0
    worst = {}
    for got, want in zip(result, expect):
        kind = want[0]
        check(got[0] == kind, "regressor: result %s where %s was expected" % (got[0], kind))
        if kind == "B":
            check(None not in map(hexadecimal, got[2:8]) and split_beam(got[2:8]) == want[1], "beam factors %s, expected %s" % (split_beam(got[2:8]), want[1]))
            worst["beam"] = int(got[1])
            beams += 1
        elif kind == "V":
            check(split_beam(got[1:7]) == want[1], "held beam factors %s, expected %s" % (got[1:7], want[1]))
        elif kind == "S":
            check(int(got[2]) == want[1], "saturated %s, expected %d" % (got[2], want[1]))
            worst.setdefault("snapshot", {})[want[2]] = int(got[1])
            snapshots += 1
        elif kind in ("W", "R", "Q"):
            check(int(got[1]) == want[1] and hexadecimal(got[2]) == want[2],
                  "%s word %s: %s, expected %016x" % (kind, got[1], got[2], want[2]))
            words += 1
        elif kind == "A":
            check(got[1] == "0", "busy after abort")
    print("regressor: %d beam commands, %d snapshot commands, %d words compared" % (beams, snapshots, words))
    print("regressor: beam command %s cycles, snapshot command cycles by count %s" % (
        worst.get("beam"), worst.get("snapshot")))


def accuracy(rng):
    """Largest error of the model against floating point, in least significant bits."""
    worst = [0.0] * 7
    for _ in range(300):
        words = random_page(rng, rng.choice([16384, 32767]), rng.choice([600, 4000, 16000, 32767]))
        factors = regressor_model.beam_factors(words)
        exact = [0j, 0j, 0j]
        for word in words:
            w_re, w_im, c_re, c_im = regressor_model.split_word(word)
            w = complex(w_re, w_im) / 2 ** 15
            c = complex(c_re, c_im) / 2 ** 15
            for k in range(3):
                exact[k] += c * w * abs(w) ** (2 * k)
        for k in range(3):
            if max(abs(exact[k].real), abs(exact[k].imag)) < 31.9:
                got = complex(*factors[k]) / 2 ** 18
                worst[k] = max(worst[k], abs(got.real - exact[k].real) * 2 ** 18,
                               abs(got.imag - exact[k].imag) * 2 ** 18)
    for _ in range(20000):
        x = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        z = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        g = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        scale = rng.choice([1, 4, 16, 31])
        factors = tuple((rng.randrange(-scale << 17, scale << 17), rng.randrange(-scale << 17, scale << 17))
                        for _ in range(3))
        values = regressor_model.regressors(x, factors)
        xf = complex(*x) / 2 ** 15
        for k in range(3):
            exact = complex(*factors[k]) / 2 ** 18 * xf * abs(xf) ** (2 * k)
            if max(abs(exact.real), abs(exact.imag)) < 3.99:
                got = complex(*values[k]) / 2 ** 15
                worst[3 + k] = max(worst[3 + k], abs(got.real - exact.real) * 2 ** 15,
                                   abs(got.imag - exact.imag) * 2 ** 15)
        exact = complex(*g) / 2 ** 12 * complex(*z) / 2 ** 15 - xf
        got = complex(*regressor_model.error_sample(x, z, g)) / 2 ** 15
        worst[6] = max(worst[6], abs(got.real - exact.real) * 2 ** 15, abs(got.imag - exact.imag) * 2 ** 15)
    names = ["b1", "b3", "b5", "phi1", "phi3", "phi5", "e"]
    print("model error in lsb: " + " ".join("%s %.2f" % item for item in zip(names, worst)))
    bounds = [0.5, 1.5, 2.5, 0.5, 1.0, 1.0, 0.5]
    for name, value, bound in zip(names, worst, bounds):
        check(value <= bound, "model error of %s is %.2f lsb" % (name, value))


def main():
    os.makedirs(BUILD, exist_ok=True)
    rng = random.Random(int(os.environ.get("SEED", "7")))
    accuracy(rng)
    capture_binary = build("capture_tb")
    for case in capture_cases(rng):
        run_capture(capture_binary, case)
    regressor_binary = build("regressor_tb")
    run_regressor(regressor_binary, rng)
    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
