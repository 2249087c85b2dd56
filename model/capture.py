"""Pairing rule of the Grado-DPD capture unit, counted in port edges."""

from dataclasses import dataclass, field

WORDS = 256
BUFFER = 64

SLIP = 1


@dataclass
class CaptureResult:
    words: list = field(default_factory=list)
    error: int | None = None
    end_edge: int | None = None
    ignored: int = 0


def capture_word(tx_i, tx_q, obs_i, obs_q):
    word = 0
    for value in (tx_i, tx_q, obs_i, obs_q):
        word = (word << 16) | (value & 0xFFFF)
    return word


class Capture:
    """Capture unit stepped one port edge at a time.

    cap_trigger and tx_valid are taken as low before the first edge, and a
    trigger is a rising edge of cap_trigger. An arm or abort given at an
    edge applies to the trigger, transmit sample and observation taken at
    that edge and later.
    """

    def __init__(self, loop_delay=0):
        self.loop_delay = loop_delay
        self.state = "idle"
        self.ignored = 0
        self.previous = 0
        self.previous_valid = False
        self.pending = []
        self.remaining = 0
        self.result = None
        self.results = []

    def arm(self, loop_delay=None):
        if loop_delay is not None:
            self.loop_delay = loop_delay
        self.state = "armed"
        self.pending = []
        self.result = CaptureResult()
        self.results.append(self.result)

    def abort(self):
        self.state = "idle"
        self.pending = []

    def _end(self, edge, error):
        self.state = "idle"
        self.result.error = error
        self.result.end_edge = edge

    def step(self, edge, tx, obs, trigger):
        """Take one edge: tx and obs are (valid, i, q), trigger the level."""
        rise = bool(trigger) and not self.previous
        self.previous = bool(trigger)
        tx_valid, tx_i, tx_q = tx
        obs_valid, obs_i, obs_q = obs
        after_gap = bool(tx_valid) and not self.previous_valid
        self.previous_valid = bool(tx_valid)

        if rise and self.state == "armed":
            self.state = "triggered"
        elif rise:
            self.ignored = min(self.ignored + 1, 0xFFFF)

        # only a sample that follows a gap fixes the pairing; without one the capture waits
        if self.state == "triggered" and after_gap:
            self.state = "running"
            self.remaining = self.loop_delay
        elif self.state == "running":
            self.remaining = max(self.remaining - 1, 0)
        if self.state != "running":
            return

        if tx_valid:
            self.pending.append((tx_i, tx_q))
        if obs_valid and self.remaining == 0:
            if not self.pending:
                self._end(edge, SLIP)
                return
            sample_i, sample_q = self.pending.pop(0)
            self.result.words.append(capture_word(sample_i, sample_q, obs_i, obs_q))
            if len(self.result.words) == WORDS:
                self._end(edge, 0)
                return
        if len(self.pending) > BUFFER:
            self._end(edge, SLIP)


def capture(tx, obs, trigger, arm_edge, loop_delay, abort_edge=None):
    """One capture over per-edge streams of (valid, i, q) and trigger levels.

    error is None while the capture has not ended within the streams, 0 when
    word 255 was written and SLIP when it slipped. ignored counts every
    trigger in the streams that was not accepted.
    """
    unit = Capture(loop_delay)
    unit.result = CaptureResult()
    for edge in range(len(tx)):
        if edge == arm_edge:
            unit.arm()
        if edge == abort_edge:
            unit.abort()
        unit.step(edge, tx[edge], obs[edge], trigger[edge])
    result = unit.results[0] if unit.results else CaptureResult()
    result.ignored = unit.ignored
    return result
