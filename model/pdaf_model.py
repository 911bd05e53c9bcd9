"""Lappet-PDAF stream model"""

import heapq
from collections import deque
from dataclasses import dataclass, field

import numpy as np

from model import kalman
from model.kalman import FilterSettings, FilterState
from model.measure import result_word, sad_curves, split_result, window_result
from model.placement import (LINES, POINTS, ROW_LINES, ROW_STEPS, WORDS, gate_word,
                             point_of, release_step, step_fields, word_partition)

# register map
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_FRAME_COUNT = 0x00C
REG_LENS_LAST = 0x010
REG_ZONE_LAST = 0x014
REG_KF_GAIN = 0x020
REG_KF_Q0 = 0x024
REG_KF_Q1 = 0x028
REG_KF_Q2 = 0x02C
REG_KF_R = 0x030
REG_KF_P0 = 0x034
REG_ZONE_MASK = 0x040
REG_HIST_SLOT = 0x080
REG_HIST = 0x800
ID_VALUE = 0x50444146

OVERRUN = 1 << 0
ABANDONED = 1 << 1
LINE_ERR = 1 << 2
NO_MEAS = 1 << 3
LENS_DROP = 1 << 4
STATUS_BITS = 0x1F

FILTER_REGISTERS = (REG_KF_GAIN, REG_KF_Q0, REG_KF_Q1, REG_KF_Q2, REG_KF_R, REG_KF_P0)
MASK_REGISTERS = tuple(REG_ZONE_MASK + 4 * k for k in range(16))
STAGED_DEFAULTS = {
    REG_KF_GAIN: 0x00010000,
    REG_KF_Q0: 0x00000100,
    REG_KF_Q1: 0x00000100,
    REG_KF_Q2: 0x00000100,
    REG_KF_R: 0x00040000,
    REG_KF_P0: 0x00100000,
}
STAGED_DEFAULTS.update({address: (0x000FF000 if 4 <= k <= 11 else 0)
                        for k, address in enumerate(MASK_REGISTERS)})

# Nominal timing. Outcomes that depend on the exact cycle are decided with
# these figures and reported in warnings when they fall within a margin, so
# a testbench can keep its own events clear of them.
STEP_CYCLES = 4
GATE_LATENCY = 4
SET_FREE_LATENCY = 4
PARTITION_WINDOW = 4
PARTITION_WORDS = 2
RESULT_LATENCY = 150
FILTER_LATENCY = 300
STEP_MARGIN = 32
RESULT_MARGIN = 256
FRAME_LOOP = 4096
FOREVER = float("inf")


# stimulus items

@dataclass
class Beat:
    data: int
    user: bool = False
    last: bool = False
    idle: int = 0


@dataclass
class Idle:
    cycles: int


@dataclass
class RegWrite:
    address: int
    data: int
    strobe: int = 0xF


@dataclass
class RegRead:
    address: int


@dataclass
class CoreReset:
    cycles: int = 16


@dataclass
class AxilReset:
    pass


@dataclass
class LensReady:
    level: bool


@dataclass
class StallCount:
    pass


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Settings:
    filter: FilterSettings
    mask_words: tuple

    @classmethod
    def from_registers(cls, registers):
        values = [registers[address] for address in FILTER_REGISTERS]
        mask_words = tuple(registers[address] for address in MASK_REGISTERS)
        return cls(FilterSettings(*values), mask_words)

    def mask(self):
        return [bool((self.mask_words[point >> 5] >> (point & 31)) & 1) for point in range(POINTS)]


@dataclass
class Frame:
    number: int
    start: int
    settings: Settings
    end: int = None
    abandoned: bool = False
    lost: bool = False
    results: np.ndarray = field(default_factory=lambda: np.full(POINTS, -1, dtype=np.int64))
    void: np.ndarray = field(default_factory=lambda: np.zeros(POINTS, dtype=bool))
    rows: list = field(default_factory=list)
    received: int = 0
    zone: tuple = None
    zone_last: int = None
    target: int = None
    target_time: int = None
    measured: bool = None
    delivered: bool = None

    @property
    def slot(self):
        return self.number % 4


@dataclass
class Row:
    frame: Frame
    index: int
    strip_set: int
    times: list = field(default_factory=lambda: [[] for _ in range(ROW_LINES)])
    line_end: list = field(default_factory=lambda: [None] * ROW_LINES)
    closed: int = None
    next_step: int = 0
    first_step: int = None
    finish: int = None
    step_times: list = field(default_factory=list)
    saved: list = field(default_factory=lambda: [None] * ROW_LINES)

    def gate_time(self, line, word):
        written = self.times[line]
        if len(written) > word:
            ready = written[word]
        else:
            ready = self.line_end[line]
        if self.closed is not None:
            ready = self.closed if ready is None else min(ready, self.closed)
        return ready


@dataclass
class WindowResult:
    frame: Frame
    point: int
    word: int
    void: bool
    unsure: bool
    last_step: int


@dataclass
class Pulse:
    low: int
    high: int
    bits: int


class PdafModel:
    """Lappet-PDAF at the stream, lens and register ports.

    Items (Beat, Idle, RegWrite, RegRead, CoreReset, AxilReset, LensReady,
    StallCount) are applied in order. A beat takes one cycle plus its idle
    cycles, and every other item takes effect between the beats around it.
    """

    def __init__(self):
        self.now = 0
        self.warnings = []
        self.frames = []
        self.lens_targets = []
        self.reads = []
        self.history = np.full((4, POINTS), -1, dtype=np.int64)
        self.memory = [[[None] * WORDS for _ in range(ROW_LINES)] for _ in range(2)]
        self.stall_cycles = 0
        self.hold_cycles = 0
        self.stall_counts = []
        self.pulses = []
        self.clears = []
        self.lens_ready = True
        self.last_ready_change = None
        self._axil_reset()
        self._core_reset()

    # register file

    def _axil_reset(self):
        self.staging = dict(STAGED_DEFAULTS)
        self.applied = dict(STAGED_DEFAULTS)
        self.apply_pending = True
        self.hist_slot = 0
        self.clears.append((self.now, STATUS_BITS))

    def _write_register(self, address, data, strobe):
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        data &= byte_mask

        if address == REG_CTRL:
            if data & 1:
                self.apply_pending = True
        elif address == REG_STATUS:
            self.clears.append((self.now, data & STATUS_BITS))
        elif address in self.staging:
            self.staging[address] = (self.staging[address] & ~byte_mask) | data
        elif address == REG_HIST_SLOT:
            self.hist_slot = ((self.hist_slot & ~byte_mask) | data) & 3

    def read_register(self, address):
        """Register value now, None where the model cannot tell."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return int(self.apply_pending)
        if address == REG_STATUS:
            value, unsure = self.status()
            return None if unsure else value
        if address == REG_FRAME_COUNT:
            return self.frame_count
        if address in (REG_LENS_LAST, REG_ZONE_LAST):
            if self._target_in_doubt(self.now):
                return None
            return self.lens_last if address == REG_LENS_LAST else self.zone_last
        if address in self.staging:
            return self.staging[address]
        if address == REG_HIST_SLOT:
            return self.hist_slot
        if REG_HIST <= address < REG_HIST + 4 * POINTS:
            point = (address - REG_HIST) >> 2
            value = int(self.history[self.hist_slot][point])
            if value < 0 or self._history_in_doubt(self.hist_slot, point, self.now):
                return None
            return value
        return 0

    def status(self, time=None):
        """Sticky status at a time: the bits known set and the bits in doubt."""
        time = self.now if time is None else time
        known = 0
        unsure = 0
        for bit in range(5):
            mask = 1 << bit
            cleared = max((when for when, bits in self.clears if bits & mask and when <= time),
                          default=-1)
            for pulse in self.pulses:
                if not pulse.bits & mask or pulse.low > time:
                    continue
                if pulse.low > cleared and pulse.high <= time:
                    known |= mask
                elif pulse.high > cleared:
                    unsure |= mask
        return known, unsure & ~known

    def _pulse(self, bits, low, high=None):
        self.pulses.append(Pulse(low, low if high is None else high, bits))

    # core domain

    def _core_reset(self):
        self.frame_count = 0
        self.filter_state = FilterState()
        self.lens_last = 0
        self.zone_last = 0
        self.active = [None, None]
        self.reload = True
        self.frame = None
        self.line = 0
        self.beat = 0
        self.dropping = False
        self.row = None
        self.next_set = 0
        self.rows = deque()
        self.recent_writes = deque(maxlen=PARTITION_WINDOW - 1)
        self.lane_time = -FOREVER
        self.events = []
        self.sequence = 0
        self.done_events = []
        self.offered = None

    def _schedule(self, time, kind, payload, low, high):
        self.sequence += 1
        heapq.heappush(self.events, (time, self.sequence, kind, payload, low, high))

    def _next_step_time(self):
        if not self.rows:
            return None
        row = self.rows[0]
        _, line, _ = step_fields(row.next_step)
        ready = row.gate_time(line, gate_word(row.next_step))
        if ready is None:
            return None
        return max(self.lane_time + STEP_CYCLES, ready + GATE_LATENCY)

    def _advance(self, limit):
        while True:
            step_time = self._next_step_time()
            event_time = self.events[0][0] if self.events else None
            if step_time is not None and step_time <= limit and (
                    event_time is None or step_time <= event_time):
                self._issue_step(step_time)
            elif event_time is not None and event_time <= limit:
                self._handle_event(heapq.heappop(self.events))
            else:
                return

    def _issue_step(self, time):
        row = self.rows[0]
        step = row.next_step
        self.lane_time = time
        if step == 0:
            row.first_step = time
        row.step_times.append(time)
        row.next_step += 1
        if step % 128 == 127:
            self._window_done(row, step // 128, time)
        if step == ROW_STEPS - 1:
            row.finish = time
            self.rows.popleft()

    def _decode_row(self, row):
        left = np.zeros((ROW_LINES, 4 * WORDS), dtype=np.int64)
        right = np.zeros((ROW_LINES, 4 * WORDS), dtype=np.int64)
        known = np.zeros((ROW_LINES, WORDS), dtype=bool)
        for line in range(ROW_LINES):
            words = row.saved[line] or self.memory[row.strip_set][line]
            raw = b"".join((0 if word is None else word).to_bytes(16, "little") for word in words)
            samples = np.frombuffer(raw, dtype="<u2").astype(np.int64)
            left[line] = samples[0::2]
            right[line] = samples[1::2]
            known[line] = [word is not None for word in words]
        return left, right, known

    def _window_done(self, row, window, time):
        columns = [lane + 8 * window for lane in range(8)]
        left, right, known = self._decode_row(row)
        curves = sad_curves(left, right, columns)
        void = row.closed is not None
        unsure = void and time - row.closed < STEP_MARGIN
        for lane, column in enumerate(columns):
            first = max(0, 8 * column - 4)
            last = min(WORDS - 1, 8 * column + 11)
            word = None
            if known[:, first:last + 1].all():
                _, _, defocus, confidence = window_result(curves[lane])
                word = result_word(confidence, defocus)
            payload = WindowResult(row.frame, point_of(row.index, column), word, void, unsure, time)
            self._schedule(time + RESULT_LATENCY, "result", payload,
                           time - STEP_MARGIN, time + RESULT_LATENCY + RESULT_MARGIN)

    def _handle_event(self, event):
        time, _, kind, payload, low, high = event
        self.done_events.append(event)
        if kind == "result":
            self._take_result(time, payload)
        else:
            self._run_filter(time, payload, low, high)

    def _take_result(self, time, result):
        frame = result.frame
        point = result.point
        word = result.word
        value = -1 if word is None or result.unsure else word
        if not result.void or result.unsure:
            self.history[frame.slot][point] = value
        if result.void:
            frame.void[point] = True
            return
        frame.results[point] = -1 if word is None else word
        if frame.abandoned:
            return
        frame.received += 1
        if frame.received == POINTS:
            self._schedule(time + FILTER_LATENCY, "filter", frame, frame.end,
                           max(frame.end + FRAME_LOOP, time + FILTER_LATENCY + RESULT_MARGIN))

    def _run_filter(self, time, frame, low, high):
        frame.target_time = time
        mask = frame.settings.mask()
        selected = [point for point in range(POINTS) if mask[point]]
        if self.filter_state is None or any(frame.results[point] < 0 for point in selected):
            self.filter_state = None
            frame.zone = None
            self.lens_last = None
            self.zone_last = None
            self.warnings.append(f"frame {frame.number}: zone depends on unknown data")
        else:
            pairs = [split_result(int(word)) for word in frame.results]
            numerator, denominator, zone_defocus = kalman.zone_sum(pairs, mask)
            output = kalman.filter_step(self.filter_state, frame.settings.filter, zone_defocus)
            self.filter_state = output.state
            frame.zone = (numerator, denominator, zone_defocus)
            frame.target = output.target
            frame.measured = output.measured
            self.lens_last = output.target & 0xFFFFFFFF
            zone_bits = 0 if zone_defocus is None else zone_defocus & 0xFFFF
            self.zone_last = zone_bits | (1 << 31 if output.measured else 0)
            frame.zone_last = self.zone_last
            if not output.measured:
                self._pulse(NO_MEAS, low, high)

        # offer the target unless the last one is still waiting
        if self.last_ready_change is not None and low < self.last_ready_change < high:
            self.warnings.append(f"frame {frame.number}: lens_ready changed near its target")
        if self.offered is not None:
            frame.delivered = False
            self._pulse(LENS_DROP, low, high)
        elif self.lens_ready:
            self._deliver(frame, time)
        else:
            self.offered = frame

    def _deliver(self, frame, time):
        frame.delivered = True
        self.offered = None
        target = None if frame.target is None else frame.target & 0xFFFFFFFF
        self.lens_targets.append((frame.number, target, time))

    def _history_in_doubt(self, slot, point, time):
        for event in self.events + self.done_events:
            result = event[3]
            if (event[2] == "result" and not result.void and result.frame.slot == slot
                    and result.point == point and event[4] < time < event[5]):
                return True
        return False

    def _target_in_doubt(self, time):
        return any(e[2] == "filter" and e[4] < time < e[5] for e in self.events + self.done_events)

    # writer

    def _set_owner(self, strip_set, writing):
        """The latest row still read in a set, other than the one being written."""
        owner = None
        for row in self.rows:
            if row.strip_set == strip_set and row is not writing:
                owner = row
        return owner

    def _release_time(self, strip_set, line, writing):
        owner = self._set_owner(strip_set, writing)
        if owner is None:
            return None
        step = release_step(line)
        while owner.next_step <= step:
            step_time = self._next_step_time()
            if step_time is None:
                raise ModelError("lanes blocked on an unwritten word")
            self._advance(step_time)
        return owner.step_times[step] + SET_FREE_LATENCY

    def _wait_for_line(self, strip_set, line, writing, offered):
        free = self._release_time(strip_set, line, writing)
        if free is None:
            return offered
        if abs(free - offered) < STEP_MARGIN:
            self.warnings.append(f"cycle {offered}: set {strip_set} line {line} frees near its write")
        if free <= offered:
            return offered
        self._pulse(OVERRUN, offered)
        self.stall_cycles += free - offered
        return free

    def _hold_for_partition(self, word, offered):
        """Delay a word that would be the third for its partition within four cycles."""
        partition = word_partition(word)
        accepted = offered
        while sum(1 for time, other in self.recent_writes
                  if other == partition and accepted - time < PARTITION_WINDOW) >= PARTITION_WORDS:
            accepted += 1
        self.stall_cycles += accepted - offered
        self.hold_cycles += accepted - offered
        return accepted

    def _abandon(self, time):
        old = self.frame
        old.abandoned = True
        self._pulse(ABANDONED, time)
        dropped = []
        for row in list(self.rows):
            if row.frame is not old:
                continue
            if row.next_step > 0:
                row.closed = time
                if time - row.first_step < STEP_MARGIN:
                    self.warnings.append(f"frame {old.number}: abandoned near a row start")
                continue
            if self._earliest_start(row) - time < STEP_MARGIN:
                self.warnings.append(f"frame {old.number}: abandoned near a row start")
            self.rows.remove(row)
            dropped.append(row)
        if dropped:
            self.next_set = dropped[0].strip_set

        # mark windows that ended near the abandon as unknown
        for event in self.events + self.done_events:
            result = event[3]
            if event[2] != "result" or result.frame is not old:
                continue
            if abs(result.last_step - time) < STEP_MARGIN:
                result.unsure = True
                self.history[old.slot][result.point] = -1

    def _earliest_start(self, row):
        ready = row.gate_time(0, gate_word(0))
        if ready is None:
            return FOREVER
        start = max(self.lane_time + STEP_CYCLES, ready + GATE_LATENCY)
        head = self.rows[0]
        if head is not row:
            start = max(start, self.lane_time + STEP_CYCLES * (ROW_STEPS - head.next_step + 1))
        return start

    def _frame_start(self, time):
        if self.frame is not None and self.frame.end is None:
            self._abandon(time)
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        number = self.frame_count

        # pick the settings copy of the new frame
        if self.apply_pending:
            self.applied = dict(self.staging)
            self.apply_pending = False
            copy = Settings.from_registers(self.applied)
        elif self.reload:
            copy = Settings.from_registers(self.applied)
        else:
            copy = self.active[(number - 1) % 2]
        self.reload = False
        self.active[number % 2] = copy
        self.frame = Frame(number, time, copy)
        self.frames.append(self.frame)
        self.line = 0
        self.beat = 0
        self.dropping = False

    def _write(self, beat, time):
        frame = self.frame
        line = self.line % ROW_LINES
        if line == 0 and self.beat == 0:
            self.row = Row(frame, self.line // ROW_LINES, self.next_set)
            self.rows.append(self.row)
            frame.rows.append(self.row)
            self.next_set ^= 1
        if self.beat == 0:
            self._save_line(self.row, line)
        self.memory[self.row.strip_set][line][self.beat] = beat.data
        self.row.times[line].append(time)
        self.recent_writes.append((time, word_partition(self.beat)))
        self.beat += 1
        if beat.last or self.beat == WORDS:
            if self.beat < WORDS:
                self._pulse(LINE_ERR, time)
            if not beat.last:
                self.dropping = True
            self.row.line_end[line] = time
            self.line += 1
            self.beat = 0
            if self.line == LINES:
                frame.end = time

    def _save_line(self, writing, line):
        # Keep the line for rows of the set that still read it, because a set is
        # released line by line and the last window of such a row ends later.
        for row in self.rows:
            if row is not writing and row.strip_set == writing.strip_set and row.saved[line] is None:
                row.saved[line] = list(self.memory[row.strip_set][line])

    def _line_wait(self, beat):
        """Set and line that the writer waits for before it takes this beat, if any."""
        open_frame = self.frame is not None and self.frame.end is None
        if open_frame and not self.dropping and self.beat == 0:
            # A beat at a line start waits for that line whether or not it starts a frame.
            line = self.line % ROW_LINES
            if line == 0:
                return self.next_set, 0, None
            return self.row.strip_set, line, self.row
        if beat.user and (not open_frame or (self.dropping and self.beat == 0)):
            return self.next_set, 0, None
        return None

    def _beat(self, beat):
        offered = self.now + 1 + beat.idle
        self._advance(offered)
        accepted = offered
        wait = self._line_wait(beat)
        if wait is not None:
            accepted = self._wait_for_line(*wait, offered)
        writes = beat.user or (self.frame is not None and self.frame.end is None and not self.dropping)
        if writes:
            accepted = self._hold_for_partition(0 if beat.user else self.beat, accepted)
        self.now = accepted
        self._advance(accepted)

        if beat.user:
            self._frame_start(accepted)
            free = self._release_time(self.next_set, 0, None)
            if free is not None and free > accepted:
                raise ModelError(f"cycle {accepted}: new frame's first line goes to a set still read")
        elif self.frame is None or self.frame.end is not None:
            self._pulse(LINE_ERR, accepted)
            return
        elif self.dropping:
            self._pulse(LINE_ERR, accepted)
            if beat.last:
                self.dropping = False
            return
        self._write(beat, accepted)

    # control items

    def _reset_core_now(self, cycles):
        time = self.now
        for event in self.events + self.done_events:
            _, _, kind, payload, low, high = event
            if not low < time < high:
                continue
            if kind == "result":
                self.history[payload.frame.slot][payload.point] = -1
            else:
                self.warnings.append(f"frame {payload.number}: core reset near its target")
        for frame in self.frames:
            if frame.target_time is None and not frame.abandoned:
                frame.lost = True
        self._core_reset()
        self.lane_time = time + cycles
        self.now = time + cycles

    def apply(self, item):
        if isinstance(item, Beat):
            self._beat(item)
        elif isinstance(item, Idle):
            self.now += item.cycles
            self._advance(self.now)
        elif isinstance(item, RegWrite):
            self._advance(self.now)
            self._write_register(item.address, item.data, item.strobe)
        elif isinstance(item, RegRead):
            self._advance(self.now)
            self.reads.append((item.address, self.read_register(item.address)))
        elif isinstance(item, CoreReset):
            self._advance(self.now)
            self._reset_core_now(item.cycles)
        elif isinstance(item, AxilReset):
            self._advance(self.now)
            self._axil_reset()
        elif isinstance(item, LensReady):
            self._advance(self.now)
            self._set_lens_ready(item.level)
        elif isinstance(item, StallCount):
            self._advance(self.now)
            self.stall_counts.append(self.stall_cycles)
        else:
            raise TypeError(f"unknown item {item!r}")
        self._prune()

    def _set_lens_ready(self, level):
        self.lens_ready = level
        self.last_ready_change = self.now
        if self._target_in_doubt(self.now):
            self.warnings.append(f"cycle {self.now}: lens_ready changed near a target")
        if level and self.offered is not None:
            self._deliver(self.offered, self.now)

    def _prune(self):
        if len(self.done_events) > 4096:
            self.done_events = [e for e in self.done_events if e[5] > self.now]

    def run(self, items):
        for item in items:
            self.apply(item)
        return self

    def finish(self):
        """Let every started row, result and filter run complete."""
        self._advance(FOREVER)
        ends = [e[5] for e in self.done_events] + [pulse.high for pulse in self.pulses]
        self.now = max([self.now] + ends)
        return self

    # views

    def completed_frames(self):
        return [frame for frame in self.frames if frame.target_time is not None]


def frame_items(words, first=True):
    """Beats of one frame from its [line][word] stream words."""
    items = []
    for line, line_words in enumerate(words):
        for index, word in enumerate(line_words):
            items.append(Beat(word, user=first and line == 0 and index == 0,
                              last=index == len(line_words) - 1))
    return items
