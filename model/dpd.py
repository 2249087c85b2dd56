"""Whole-block reference model of Grado-DPD, as software and the ports see it."""

from collections import deque
from dataclasses import dataclass, field

from model import capture as capture_unit
from model import regressor, rls, table_builder
from model.fixed import to_signed, to_unsigned
from model.forward import ENTRIES, TAPS, forward_sample

OKAY = 0
ERROR = 1

LATENCY = 8
BLOCK_ID = 0x47445044

# registers
ID = 0x000
CTRL = 0x004
CMD = 0x008
STATUS = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
CAPTURE_CFG = 0x018
SNAPSHOT_CFG = 0x01C
RLS_CFG = 0x020
ERROR_GAIN = 0x024
TRIGGER_IGNORED = 0x028
UPDATE_CYCLES = 0x02C
SATURATED = 0x030
BEAM = 0x040
COEF = 0x080

# memory windows
CAPTURE_WINDOW = 0x0800
SNAPSHOT_WINDOW = 0x1000
PATH_WINDOW = 0x1800
MATRIX_WINDOW = 0x1C00
GAIN_WINDOW = 0x2000

# commands
ARM = 1 << 0
ABORT = 1 << 1
INIT_P = 1 << 2
BEAM_FACTORS = 1 << 3

# sequencer states
IDLE = 0
ARMED = 1
CAPTURING = 2
SNAPSHOTS = 3
UPDATING = 4
SHADOW = 5
BUILDING = 6
SWAPPING = 7
BEAM_COMMAND = 8
P_INIT = 9

# error codes
SLIP = 1
TIMEOUT = 2
ABORTED = 7
BYPASS_CHANGED = 8

# irq bits
PASS_DONE = 1 << 0
PASS_ERROR = 1 << 1
COMMAND_DONE = 1 << 2

RESET_SNAPSHOT_CFG = 0x00190102
RESET_RLS_CFG = 0x00000406

# plain read-write registers and their bits
FIELDS = {
    IRQ_ENABLE: ("irq_enable", 0x7),
    CAPTURE_CFG: ("capture_cfg", 0xFFFF003F),
    SNAPSHOT_CFG: ("snapshot_cfg", 0x001FFFFF),
    RLS_CFG: ("rls_cfg", 0x7FF),
}

PASS_STATES = tuple(range(ARMED, SWAPPING + 1))

# base, 64-bit words and busy states of each window
WINDOWS = {
    "capture": (CAPTURE_WINDOW, 256, PASS_STATES),
    "snapshot": (SNAPSHOT_WINDOW, 256, PASS_STATES),
    "path": (PATH_WINDOW, 64, PASS_STATES + (BEAM_COMMAND,)),
    "matrix": (MATRIX_WINDOW, 128, PASS_STATES + (P_INIT,)),
}
GAIN_BITS = 28


@dataclass
class PassResult:
    """What one call of run_pass saw and produced."""
    error: int | None
    pd: tuple
    obs: tuple
    capture: capture_unit.CaptureResult
    responses: list = field(default_factory=list)
    snapshots: list = field(default_factory=list)
    run: rls.RunResult | None = None


def signed32(value, width):
    """A width-bit field sign-extended to a 32-bit register value."""
    return to_unsigned(to_signed(value, width), 32)


def integers(streams):
    """Per-edge streams as lists of Python integers, so that packing cannot overflow."""
    return tuple([int(value) for value in part] for part in streams)


def snapshot_config_valid(first, stride, count):
    return first >= 2 and stride >= 1 and 1 <= count <= 25 and first + (count - 1) * stride <= 255


class Dpd:
    """Registers, memories and sequencer of one grado_dpd.

    Commands complete in the call that writes them. A pass is armed by a
    write of CMD and then run by run_pass over per-edge streams, whose edge 0
    is the first edge after the arm command.
    """

    def __init__(self):
        self.capture_memory = [0] * 256
        self.snapshot_memory = [0] * 256
        self.path_memory = [0] * 128
        self.matrix_memory = [0] * 128
        self.gain_memory = [[[0] * ENTRIES for _ in range(TAPS)] for _ in range(2)]
        self.held_low = 0
        self.reset()

    def reset(self):
        """Compute reset: every register to its reset value, memories kept."""
        self.bypass = True
        self.page = 0
        self.state = IDLE
        self.error = 0
        self.active_bank = 0
        self.build_valid = False
        self.coefs = list(rls.IDENTITY)
        self.shadow = None
        self.swap_pending = False
        self.p_valid = False
        self.beam_valid = False
        self.g_valid = False
        self.capture_bypass = False
        self.irq_status = 0
        self.irq_enable = 0
        self.capture_cfg = 0
        self.snapshot_cfg = RESET_SNAPSHOT_CFG
        self.rls_cfg = RESET_RLS_CFG
        self.error_gain = 0
        self.trigger_ignored = 0
        self.update_cycles = 0
        self.saturated = 0
        self.beam = [(0, 0)] * 3
        self.latched = None
        self.history = [(0, 0)] * TAPS
        self.pipeline = deque([(False, 0, 0)] * LATENCY)
        self.trigger_level = 0
        self.tx_valid_level = False
        self.active_tables = self.tables()
        self.last_responses = []

    # register fields

    def snapshot_fields(self, value=None):
        value = self.snapshot_cfg if value is None else value
        return value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0x1F

    def rls_fields(self, value=None):
        value = self.rls_cfg if value is None else value
        return value & 0xF, (value >> 4) & 0xF, (value >> 8) & 0x7

    def g(self):
        return to_signed(self.error_gain >> 16, 16), to_signed(self.error_gain, 16)

    def busy(self):
        return self.state != IDLE

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def status(self):
        return (self.state
                | self.busy() << 4
                | self.p_valid << 5
                | self.beam_valid << 6
                | self.g_valid << 7
                | self.active_bank << 8
                | self.build_valid << 9
                | self.capture_bypass << 10
                | self.error << 12)

    def tables(self, bank=None):
        """Gain tables of a bank as (re, im) pairs, the active bank by default."""
        bank = self.active_bank if bank is None else bank
        return [[table_builder.unpack_gain(word) for word in self.gain_memory[bank][tap]]
                for tap in range(TAPS)]

    # bus

    def read(self, address):
        """One AHB-Lite word read: (data, response)."""
        if address & 3:
            return 0, ERROR
        registers = {
            ID: BLOCK_ID,
            CTRL: self.bypass | self.page << 1,
            STATUS: self.status(),
            IRQ_STATUS: self.irq_status,
            IRQ_ENABLE: self.irq_enable,
            CAPTURE_CFG: self.capture_cfg,
            SNAPSHOT_CFG: self.snapshot_cfg,
            RLS_CFG: self.rls_cfg,
            ERROR_GAIN: self.error_gain,
            TRIGGER_IGNORED: self.trigger_ignored,
            UPDATE_CYCLES: self.update_cycles,
            SATURATED: self.saturated,
        }
        if address in registers:
            return registers[address], OKAY
        if BEAM <= address < BEAM + 24:
            part = (address - BEAM) // 4
            return signed32(self.beam[part // 2][part % 2], 24), OKAY
        if COEF <= address < COEF + 72:
            part = (address - COEF) // 4
            return signed32(self.coefs[part // 2][part % 2], 24), OKAY
        target = self.window(address)
        if target is None or target[0] == "busy":
            return 0, ERROR
        memory, word, high = target
        if memory is self.gain_memory:
            tap, entry = word
            return self.gain_memory[self.idle_bank()][tap][entry], OKAY
        value = memory[word]
        return (value >> 32 if high else value) & 0xFFFFFFFF, OKAY

    def write(self, address, value):
        """One AHB-Lite word write: the response. A write that ends with ERROR has no effect."""
        value &= 0xFFFFFFFF
        if address & 3:
            return ERROR
        if address == CMD:
            return self.command(value)
        if address == CTRL:
            if not value & 1 and not self.build_valid:
                return ERROR
            self.bypass = bool(value & 1)
            self.page = (value >> 1) & 1
            return OKAY
        if address == IRQ_STATUS:
            self.irq_status &= ~value
            return OKAY
        if address == ERROR_GAIN:
            self.error_gain = value
            if self.beam_valid:
                self.g_valid = True
            return OKAY
        if address in FIELDS:
            name, mask = FIELDS[address]
            setattr(self, name, value & mask)
            return OKAY
        target = self.window(address)
        if target is None or target[0] == "busy":
            return ERROR
        memory, word, high = target
        if memory is self.gain_memory:
            tap, entry = word
            self.gain_memory[self.idle_bank()][tap][entry] = value & ((1 << GAIN_BITS) - 1)
        elif high:
            memory[word] = value << 32 | self.held_low
        else:
            self.held_low = value
        return OKAY

    def idle_bank(self):
        return 1 - self.active_bank

    def window(self, address):
        """(memory, word, high half) behind a window address, ("busy",) or None."""
        for name, (base, words, busy) in WINDOWS.items():
            if base <= address < base + 8 * words:
                if self.state in busy:
                    return ("busy",)
                word = (address - base) // 8
                high = bool(address & 4)
                if name == "path":
                    return self.path_memory, 64 * (1 - self.page) + word, high
                memory = {"capture": self.capture_memory, "snapshot": self.snapshot_memory,
                          "matrix": self.matrix_memory}[name]
                return memory, word, high
        if GAIN_WINDOW <= address < GAIN_WINDOW + 0x100 * TAPS:
            if self.state in PASS_STATES:
                return ("busy",)
            offset = (address - GAIN_WINDOW) // 4
            return self.gain_memory, divmod(offset, ENTRIES), False
        return None

    # commands

    def arm(self):
        return self.command(ARM)

    def initialise_p(self, abort_after=None):
        return self.command(INIT_P, abort_after)

    def beam_factors(self, abort_after=None):
        return self.command(BEAM_FACTORS, abort_after)

    def command(self, value, abort_after=None):
        """A write of CMD: the response.

        abort_after aborts a P initialisation after that many matrix writes,
        and a beam-factor command before it has a result.
        """
        bits = value & 0xF
        if bits not in (ARM, ABORT, INIT_P, BEAM_FACTORS):
            return ERROR
        if bits == ABORT:
            self.abort()
            return OKAY
        if self.state != IDLE:
            return ERROR

        if bits == ARM:
            s = self.rls_fields()[0]
            if not (self.p_valid and self.beam_valid and self.g_valid and s >= 1
                    and snapshot_config_valid(*self.snapshot_fields())):
                return ERROR
            self.error = 0
            self.state = ARMED
            self.latched = {"capture_cfg": self.capture_cfg, "snapshot_cfg": self.snapshot_cfg,
                            "rls_cfg": self.rls_cfg, "g": self.g(), "beam": list(self.beam)}
            return OKAY

        if bits == INIT_P:
            exponent = self.rls_fields()[2]
            if exponent > 6:
                return ERROR
            self.error = 0
            self.p_valid = False
            words = rls.p_init(exponent)
            writes = len(words) if abort_after is None else min(abort_after, len(words))
            self.matrix_memory[:writes] = words[:writes]
            if abort_after is not None:
                self.end_with_error(ABORTED)
                return OKAY
            self.p_valid = True
            self.irq_status |= COMMAND_DONE
            return OKAY

        self.error = 0
        self.beam_valid = False
        self.g_valid = False
        if abort_after is not None:
            self.end_with_error(ABORTED)
            return OKAY
        page = self.page
        self.beam = list(regressor.beam_factors(self.path_memory[64 * page:64 * page + 64]))
        self.beam_valid = True
        self.irq_status |= COMMAND_DONE
        return OKAY

    def abort(self):
        """The abort command: running work stops with code 7, a and the tables are kept."""
        if self.state == IDLE:
            return
        if self.state == UPDATING:
            self.p_valid = False
        self.end_with_error(ABORTED)

    def end_with_error(self, code):
        self.error = code
        self.state = IDLE
        self.shadow = None
        self.swap_pending = False
        if code in (rls.ERROR_NEGATIVE, rls.ERROR_OVERFLOW, rls.ERROR_DIAGONAL):
            self.p_valid = False
        self.irq_status |= PASS_ERROR

    # forward path

    def forward_edge(self, valid, sample_i, sample_q):
        """One edge of the forward path: the (valid, i, q) that leaves the east edge."""
        self.tx_valid_level = bool(valid)
        if valid:
            sample = (int(sample_i), int(sample_q))
            self.history = [sample] + self.history[:TAPS - 1]
            if self.bypass:
                output = (True,) + sample
            else:
                output = (True,) + forward_sample(self.history, self.active_tables)
        else:
            output = (False, 0, 0)
        self.pipeline.append(output)
        return self.pipeline.popleft()

    def count_triggers(self, trigger):
        for level in trigger:
            level = int(bool(level))
            if level and not self.trigger_level:
                self.trigger_ignored = min(self.trigger_ignored + 1, 0xFFFF)
            self.trigger_level = level

    def forward(self, tx, trigger=None, writes=(), swap_edge=None):
        """Per-edge (pd_valid, pd_i, pd_q) for per-edge tx = (valid, i, q).

        Output edge t carries the sample taken at edge t - 8, so the first
        eight edges drain what earlier calls left in the pipeline. writes are
        (edge, address, value) and land before the sample of their edge. With
        a pass waiting for its swap, swap_edge is the first edge whose sample
        uses the new bank. trigger levels, if given, are counted as ignored.
        The responses to the writes are left in last_responses.
        """
        if trigger is not None and self.state in (ARMED, CAPTURING):
            raise RuntimeError("an armed pass takes its triggers through run_pass")
        tx_valid, tx_i, tx_q = integers(tx)
        pending = sorted(writes, key=lambda write: write[0])
        responses = []
        pd = ([], [], [])
        self.active_tables = self.tables()
        for edge in range(len(tx_valid)):
            while pending and pending[0][0] == edge:
                _, address, value = pending.pop(0)
                responses.append(self.write(address, value))
            if edge == swap_edge and self.swap_pending:
                self.swap()
                self.active_tables = self.tables()
            for part, value in zip(pd, self.forward_edge(tx_valid[edge], tx_i[edge], tx_q[edge])):
                part.append(value)
        if trigger is not None:
            self.count_triggers(trigger)
        self.last_responses = responses
        return pd

    # pass

    def run_pass(self, tx, trigger, observe, writes=(), abort=None, hold_swap=False):
        """Run an armed pass over per-edge streams; edge 0 follows the arm command.

        tx is (valid, i, q) per edge and trigger the cap_trigger level per
        edge. observe maps the pass's own (pd_valid, pd_i, pd_q) to the
        per-edge observation (valid, i, q), or is that observation itself.
        writes are (edge, address, value) bus writes that land before their
        edge. abort = (state, count) aborts a pass whose capture completed,
        in that state and after count snapshots, updates or table entries
        where they apply. With hold_swap the pass waits for the swap edge of
        a later forward call.
        """
        if self.state != ARMED:
            raise RuntimeError("no pass is armed")
        tx_valid, tx_i, tx_q = integers(tx)
        edges = len(tx_valid)
        latched = self.latched
        writes = sorted(writes, key=lambda write: write[0])

        # the bypass bit per edge does not depend on the pass
        bypass = []
        level = self.bypass
        pending = list(writes)
        for edge in range(edges):
            while pending and pending[0][0] == edge:
                _, address, value = pending.pop(0)
                if address == CTRL and (value & 1 or self.build_valid):
                    level = bool(value & 1)
            bypass.append(level)

        saved = self.bypass
        valid_before = self.tx_valid_level
        pd = ([], [], [])
        self.active_tables = self.tables()
        for edge in range(edges):
            self.bypass = bypass[edge]
            for part, value in zip(pd, self.forward_edge(tx_valid[edge], tx_i[edge], tx_q[edge])):
                part.append(value)
        self.bypass = saved

        obs = integers(observe(pd) if callable(observe) else observe)
        obs = tuple(part[:edges] + [0] * (edges - len(part)) for part in obs)

        # capture and bus writes, edge by edge
        unit = capture_unit.Capture(latched["capture_cfg"] & 0x3F)
        unit.previous = self.trigger_level
        unit.previous_valid = valid_before
        unit.arm()
        timeout = latched["capture_cfg"] >> 16
        deadline = 1024 * timeout if timeout else None
        result = PassResult(None, pd, obs, unit.result)
        for edge in range(edges):
            while writes and writes[0][0] == edge:
                _, address, value = writes.pop(0)
                if self.state == IDLE and address == CMD and value & 0xF == ARM:
                    raise ValueError("a second pass cannot start inside these streams")
                result.responses.append(self.write(address, value))
            if self.state == IDLE and unit.state != "idle":
                unit.abort()
                self.store_capture(unit.result.words)

            # slip, bypass change and time-out, in the control unit's order
            unit.step(edge, (tx_valid[edge], tx_i[edge], tx_q[edge]),
                      (obs[0][edge], obs[1][edge], obs[2][edge]), trigger[edge])
            if self.state == ARMED and unit.state in ("triggered", "running"):
                self.state = CAPTURING
                self.capture_bypass = self.bypass
            if unit.result.end_edge == edge and self.state == CAPTURING:
                self.store_capture(unit.result.words)
                if unit.result.error == 0:
                    self.state = SNAPSHOTS
                else:
                    self.end_with_error(SLIP)
            elif self.state == CAPTURING and self.bypass != self.capture_bypass:
                unit.abort()
                self.store_capture(unit.result.words)
                self.end_with_error(BYPASS_CHANGED)
            elif self.state in (ARMED, CAPTURING) and deadline is not None and edge >= deadline:
                unit.abort()
                self.store_capture(unit.result.words)
                self.end_with_error(TIMEOUT)

        self.trigger_level = unit.previous
        self.trigger_ignored = min(self.trigger_ignored + unit.ignored, 0xFFFF)
        if self.state in (ARMED, CAPTURING):
            raise ValueError("the streams end before the capture does")

        if self.state == SNAPSHOTS:
            self.finish_pass(result, abort, hold_swap)
        result.error = None if self.swap_pending else self.error
        return result

    def store_capture(self, words):
        self.capture_memory[:len(words)] = words

    def finish_pass(self, result, abort, hold_swap):
        """Snapshots, updates, table build and swap of a pass whose capture completed.

        As in the control unit, the coefficient update runs in state 4 and
        the swap in the last cycle of state 6, so states 5 and 7 are never
        shown. An abort given for state 5 or 7 lands in those cycles.
        """
        latched = self.latched
        first, stride, count = self.snapshot_fields(latched["snapshot_cfg"])
        s, mu, _ = self.rls_fields(latched["rls_cfg"])
        beam = latched["beam"]
        abort_state, abort_count = abort if abort is not None else (None, 0)

        words, saturated = regressor.snapshots(self.capture_memory, beam, latched["g"],
                                               first, stride, count)
        if abort_state == SNAPSHOTS:
            self.snapshot_memory[:10 * abort_count] = words[:10 * abort_count]
            self.end_with_error(ABORTED)
            return
        self.snapshot_memory[:len(words)] = words
        self.saturated = saturated
        result.snapshots = words

        # an abort in the updates lands while P is being written
        self.state = UPDATING
        updates = count if abort_state != UPDATING else min(abort_count, count)
        run = rls.run(self.matrix_memory, self.snapshot_memory, updates, s, mu,
                      self.capture_bypass, self.coefs, beam)
        result.run = run
        self.matrix_memory[:len(run.matrix)] = run.matrix
        self.update_cycles = run.update_cycles
        if abort_state == UPDATING and run.error_code in (0, rls.ERROR_COEFFICIENT):
            self.abort()
            return
        if run.error_code:
            self.end_with_error(run.error_code)
            return
        if abort_state == SHADOW:
            self.end_with_error(ABORTED)
            return
        self.shadow = run.shadow

        self.state = BUILDING
        tables = table_builder.build_tables(self.shadow)
        entries = TAPS * ENTRIES if abort_state != BUILDING else min(abort_count, TAPS * ENTRIES)
        idle = self.gain_memory[self.idle_bank()]
        for index in range(entries):
            tap, entry = divmod(index, ENTRIES)
            idle[tap][entry] = table_builder.pack_gain(*tables[tap][entry])
        if abort_state in (BUILDING, SWAPPING):
            self.abort()
            return
        if hold_swap:
            self.swap_pending = True
        else:
            self.swap()

    def swap(self):
        """Bank swap at the end of a pass: a takes the shadow set."""
        self.active_bank = self.idle_bank()
        self.coefs = list(self.shadow)
        self.shadow = None
        self.swap_pending = False
        self.build_valid = True
        self.state = IDLE
        self.irq_status |= PASS_DONE
