import importlib.util
from bisect import bisect_left
from collections import deque
from dataclasses import dataclass, fields, replace
from pathlib import Path

from model.arith import rnd, sat, swrap, wrap

ROOT = Path(__file__).resolve().parent.parent


def _load_tables():
    spec = importlib.util.spec_from_file_location("gen_tables", ROOT / "scripts" / "gen_tables.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


tables = _load_tables()
SINCOS = tables.sincos_table()
ATAN = tables.atan_table()

WINDOW_SIZE = 48
LAG_LOW = 3
LAG_HIGH = 37
LAG_OVERRUN = 41
FRACTION_BITS = 20
FRACTION_MASK = (1 << FRACTION_BITS) - 1
T_MIN = 0x1C0000
T_MAX = 0x240000
TIMING_LOOP_CYCLES = 10
NCO_TO_K1 = 8
CARRIER_LOOP_CYCLES = 7
STROBE_DECISION_CYCLES = 20
STROBE_CONFIG_CYCLES = 2
K1_TO_DETECTOR = 2
K1_TO_FILTER = 3
FILTER_TO_WORD = 4
MARK_QUEUE_ENTRIES = 16

ACQUISITION = 0
SYNCHRONIZING = 1
TRACKING = 2

PASS = "pass"
SEGMENT = "segment"


@dataclass
class Config:
    """Active configuration, at the reset values of the specification."""

    tl_t_nom: int = 0x200000
    tl_kp: int = 2
    tl_ki: int = 7
    cl_kp: int = 11
    cl_ki: int = 13
    cl_f_init: int = 0
    pl_len: int = 36
    pl_interval: int = 1440
    pl_seq: int = 0
    frm_delay: int = 0
    frm_offset: int = 0

    def clamped(self):
        """The set as the register port applies it, each field clamped to its range."""
        ranges = {
            "tl_t_nom": (T_MIN, T_MAX),
            "tl_kp": (0, 15),
            "tl_ki": (0, 31),
            "cl_kp": (0, 31),
            "cl_ki": (0, 31),
            "cl_f_init": (-(1 << 23), (1 << 23) - 1),
            "pl_len": (8, 64),
            "pl_interval": (64, 3000),
            "pl_seq": (0, (1 << 128) - 1),
            "frm_delay": (0, 63),
            "frm_offset": (-(1 << 15), (1 << 15) - 1),
        }
        values = {}
        for item in fields(self):
            low, high = ranges[item.name]
            values[item.name] = max(low, min(high, getattr(self, item.name)))
        return Config(**values)


@dataclass(slots=True)
class Position:
    """One chip, with what every unit made of it.

    ``index`` is its position index. A chip with ``skip`` set follows a skipped
    position, so its index is two above the previous chip's.
    """

    index: int
    lane: int
    nco_cycle: int
    lag: int
    skip: bool
    first: bool
    sample_position: int
    entry_on: int
    mu_on: int
    entry_mid: int
    mu_mid: int
    selects: tuple = ()
    taps_i: tuple = ()
    taps_q: tuple = ()
    on_i: int = 0
    on_q: int = 0
    mid_i: int = 0
    mid_q: int = 0
    error: int = 0
    theta: int = 0
    z_i: int = 0
    z_q: int = 0
    kind: str = PASS
    segment_start: bool = False
    counter: int | None = None
    segment: int | None = None
    offset: int | None = None
    number: int = 0
    dropped: bool = False

    @property
    def read_cycle(self):
        return self.nco_cycle + 2

    @property
    def k1_cycle(self):
        return self.nco_cycle + NCO_TO_K1


@dataclass(slots=True)
class Skip:
    """A skipped position. ``index`` is None for a skip made while the mark was still set."""

    index: int | None
    nco_cycle: int
    lag: int
    sample_position: int
    theta: int | None = None
    counter: int | None = None

    @property
    def k1_cycle(self):
        return self.nco_cycle + NCO_TO_K1


@dataclass(slots=True)
class Cycle:
    """NCO state and timing loop of one cycle."""

    cycle: int
    valid: int
    lag: int
    interval: int
    skipped: bool = False
    placed: int = 0
    error: int = 0
    integrator: int = 0


@dataclass(slots=True)
class Block:
    """A measured pilot block. ``frequency`` and ``word`` stay None until the loop filter runs in K4."""

    cycle: int
    last_index: int
    corr_i: int
    corr_q: int
    phase: int
    frequency: int | None
    word: int | None
    first: bool

    @property
    def detector_cycle(self):
        return self.cycle + K1_TO_DETECTOR

    @property
    def filter_cycle(self):
        return self.cycle + K1_TO_FILTER

    @property
    def apply_cycle(self):
        return self.cycle + CARRIER_LOOP_CYCLES


@dataclass(slots=True)
class Strobe:
    """A frame strobe in port cycle ``cycle``.

    ``outcome`` is pending until the strobe is taken or ignored in its cycle,
    and until its decision; then start, ongrid, offgrid, ignored or dropped
    (by BIST).
    """

    cycle: int
    first_position: int
    period: int | None = None
    decision_cycle: int | None = None
    decision_index: int | None = None
    expected: int | None = None
    outcome: str = "pending"
    accepted: bool | None = None

    @property
    def seen_cycle(self):
        """Cycle of the frm_seen pulse, None for an ignored strobe."""
        return self.cycle + 1 if self.accepted else None


@dataclass(slots=True)
class Segment:
    number: int
    start_index: int
    pilot_len: int
    interval: int
    phase_start: int
    phase_end: int | None = None
    closed: bool = False
    released: bool = False
    dropped: bool = False

    @property
    def length(self):
        return self.pilot_len + self.interval


@dataclass(slots=True)
class Output:
    """A chip as the chip port shows it, in index order.

    ``address`` counts the chips output before it, so chips 2k and 2k + 1 leave
    as one pair.
    """

    index: int
    value_i: int
    value_q: int
    pilot: bool
    skip: bool
    kind: str
    segment: int | None
    ramp: int | None
    address: int = 0


def farrow(taps, mu):
    x_m1, x_0, x_1, x_2 = taps
    c1 = x_1 - x_m1
    c2 = 2 * x_m1 - 5 * x_0 + 4 * x_1 - x_2
    c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    h2 = 16 * c2 + ((mu * c3) >> 8)
    h1 = 16 * c1 + ((mu * h2) >> 12)
    z = 32 * x_0 + ((mu * h1) >> 12)
    return sat(rnd(z, 2), 16)


def sincos_index(theta):
    return ((theta >> 14) + ((theta >> 13) & 1)) % 1024


def ramp_index(ramp):
    return ((ramp >> 22) + ((ramp >> 21) & 1)) % 1024


def rotate(value_i, value_q, index):
    c, s = SINCOS[index]
    out_i = sat(rnd(value_i * c + value_q * s, 14), 16)
    out_q = sat(rnd(value_q * c - value_i * s, 14), 16)
    return out_i, out_q


def phase_detector(x, y):
    if x == 0 and y == 0:
        return 0
    ax = abs(x)
    ay = abs(y)
    swap = ay > ax
    u = max(ax, ay)
    v = min(ax, ay)
    shift = 24 - u.bit_length()
    big_u = u << shift
    big_v = v << shift
    iu = (big_u >> 18) & 31
    iv = (big_v >> 18) & 63
    angle = ATAN[iu][iv]
    if swap:
        angle = 16384 - angle
    if x < 0:
        angle = 32768 - angle
    if y < 0:
        angle = -angle
    return swrap(angle, 16)


def pilot_reference(sequence, chip):
    ref_i = -1 if (sequence >> (2 * chip)) & 1 else 1
    ref_q = -1 if (sequence >> (2 * chip + 1)) & 1 else 1
    return ref_i, ref_q


def segment_ramp(segment):
    """Phase ramp r_j of every position of a segment, 2^32 a turn."""
    length = segment.length
    if segment.closed:
        return [wrap(segment.phase_start << 16, 32)] * length
    difference = swrap(segment.phase_end - segment.phase_start, 16)
    step = abs(difference) * 65536 // length
    if difference < 0:
        step = -step
    ramp = wrap((segment.phase_start << 16) + (((segment.pilot_len + 1) * step) >> 1), 32)
    values = []
    for _ in range(length):
        values.append(ramp)
        ramp = wrap(ramp + step, 32)
    return values


def strobe_position(config, reference):
    """F = wrap_16(Q(t - FRM_DELAY) + FRM_OFFSET)."""
    return wrap(reference + config.frm_offset, 16)


class TcrModel:
    """Cycle-based model. Call step() once per cycle, or run() on a whole stimulus.

    carrier_step() drives the carrier loop alone with the chips entering K1.
    """

    def __init__(self, config=None, lanes=2, config_changes=(), bist=()):
        if lanes not in (1, 2):
            raise ValueError("lanes must be 1 or 2")
        self.lanes = lanes
        self.config = (config or Config()).clamped()
        self.config_changes = {cycle: values for cycle, values in config_changes}
        self.bist = sorted((int(start), int(end)) for start, end in bist)
        for start, end in self.bist:
            if end < start:
                raise ValueError(f"BIST from cycle {start} ends before it starts")
        self.cycle = 0
        self.driven_by = None

        # input register and window
        self.in_valid = 0
        self.in_i = (0, 0, 0, 0)
        self.in_q = (0, 0, 0, 0)
        self.window = [(0, 0)] * WINDOW_SIZE
        self.write_pointer = 0

        # timing nco and loop filter
        self.base = 3
        self.fraction = 0
        self.lag = -3
        self.interval = 0x200000
        self.integrator = 0
        self.position_abs = 3 << FRACTION_BITS
        self.next_index = 0
        self.skip_mark = False
        self.cycles = []
        self.positions = []
        self.skipped = []
        self.skipped_at = {}
        self.placed = {}
        self.interpolator = farrow

        # carrier loop
        self.theta_next = 0
        self.frequency = self.config.cl_f_init
        self.word = self.config.cl_f_init
        self.word_updates = deque()
        self.filter_updates = deque()
        self.state = ACQUISITION
        self.counter_running = False
        self.counter = 0
        self.pilot_len = self.config.pl_len
        self.pilot_interval = self.config.pl_interval
        self.block_counts = False
        self.corr_i = 0
        self.corr_q = 0
        self.blocks = []
        self.last_phase = 0
        self.segments = []
        self.current_segment = None
        self.strobes = []
        self.port_strobes = {}
        self.pending_strobes = deque()
        self.bist_running = False

        # chip buffer in index order
        self.buffer = deque()
        self.outputs = []
        self.ring_start = 0
        self.mark_queue = set()
        self.mark_peak = 0
        self.lost_marks = []

        # status
        self.st_slips = 0
        self.st_overruns = 0
        self.st_offgrid = 0
        self.st_ongrid = 0

    def bist_at(self, cycle):
        """True if BIST runs in ``cycle`` (each interval includes both of its cycles)."""
        return any(start <= cycle <= end for start, end in self.bist)

    def _begin_cycle(self, cycle):
        # the registered state decides whether a new set reloads the loop
        acquisition = self.state == ACQUISITION
        changed = cycle in self.config_changes
        if changed:
            self.config = replace(self.config, **self.config_changes[cycle]).clamped()
        config = self.config

        self._filter(cycle, config)
        if changed and acquisition:
            self.frequency = config.cl_f_init
            self.word_updates.append((cycle + FILTER_TO_WORD, config.cl_f_init))

        running = self.bist_at(cycle)
        if running and not self.bist_running:
            self._enter_bist()
        if running:
            self._hold_carrier()
        self.bist_running = running

        for record in self.pending_strobes:
            if record.cycle + STROBE_CONFIG_CYCLES == cycle:
                record.period = config.pl_len + config.pl_interval
        return config

    def _enter_bist(self):
        # the ring is emptied, so nothing that it holds is ever output
        for position in self.buffer:
            position.dropped = True
        self.buffer.clear()
        if self.current_segment is not None:
            self.current_segment.dropped = True
            self.current_segment = None
        self.mark_queue.clear()
        self.ring_start = len(self.outputs)

    def _hold_carrier(self):
        self.state = ACQUISITION
        self.counter_running = False
        self.block_counts = False
        self.current_segment = None
        for record in self.pending_strobes:
            record.outcome = "dropped"
        self.pending_strobes.clear()

    def strobe(self, cycle, first_position=None, reference=None):
        """Frame strobe in port cycle ``cycle``, naming F directly or by Q(t - FRM_DELAY).

        The strobe is taken or ignored when the model reaches that cycle.
        """
        if cycle < self.cycle:
            raise ValueError(f"strobe in cycle {cycle}, but the model is at cycle {self.cycle}")
        if first_position is None:
            first_position = strobe_position(self.config, reference)
        record = Strobe(int(cycle), wrap(int(first_position), 16))
        self.strobes.append(record)
        self.port_strobes.setdefault(record.cycle, []).append(record)
        return record

    def _accept_strobes(self, cycle):
        # after this cycle's decision, so a strobe in the decision cycle is taken
        for record in self.port_strobes.pop(cycle, ()):
            if self.bist_running or self.pending_strobes:
                record.outcome = "ignored"
                record.accepted = False
                continue
            record.accepted = True
            record.decision_cycle = cycle + STROBE_DECISION_CYCLES
            self.pending_strobes.append(record)

    def step(self, valid, samples_i, samples_q):
        if self.driven_by == "carrier":
            raise RuntimeError("a model driven by carrier_step() cannot take samples")
        self.driven_by = "samples"
        cycle = self.cycle
        config = self._begin_cycle(cycle)

        self._read_lanes(cycle - 2)
        cycle_record = self._nco_step(cycle)
        self._carrier(cycle)
        self._accept_strobes(cycle)
        self._loop_filter(cycle, config)

        # end of cycle: window write, input register
        if self.in_valid:
            for k in range(4):
                self.window[(self.write_pointer + k) % WINDOW_SIZE] = (self.in_i[k], self.in_q[k])
            self.write_pointer = (self.write_pointer + 4) % WINDOW_SIZE
        self.in_valid = 1 if valid else 0
        self.in_i = tuple(samples_i)
        self.in_q = tuple(samples_q)
        self.cycle += 1
        return cycle_record

    def carrier_step(self, chips=()):
        """One cycle of the carrier loop alone.

        ``chips`` lists the chips entering K1 in this cycle in lane order, each
        as (skip, on_i, on_q). A chip with ``skip`` set carries a skip mark, so
        the position before it is skipped. Returns the new positions.
        """
        if self.driven_by == "samples":
            raise RuntimeError("a model driven by step() cannot take chips")
        self.driven_by = "carrier"
        if len(chips) > self.lanes:
            raise ValueError(f"{len(chips)} chips for {self.lanes} lanes")
        cycle = self.cycle
        self._begin_cycle(cycle)

        entering = []
        for lane, (skip, on_i, on_q) in enumerate(chips):
            nco_cycle = cycle - NCO_TO_K1
            if skip:
                record = Skip(self.next_index, nco_cycle, 0, 0)
                self.skipped.append(record)
                self.skipped_at[record.index] = record
                self.next_index += 1
            position = Position(
                index=self.next_index,
                lane=lane,
                nco_cycle=nco_cycle,
                lag=0,
                skip=bool(skip),
                first=bool(skip),
                sample_position=0,
                entry_on=0,
                mu_on=0,
                entry_mid=0,
                mu_mid=0,
                on_i=int(on_i),
                on_q=int(on_q),
                number=len(self.positions),
            )
            self.positions.append(position)
            entering.append(position)
            self.next_index += 1
        self.placed[cycle - NCO_TO_K1] = entering

        self._carrier(cycle)
        self._accept_strobes(cycle)
        self.cycle += 1
        return entering

    def run(self, stimulus, strobes=(), cycles=None):
        """Run port values (valid, samples_i, samples_q) indexed by cycle, up to ``cycles``.

        Strobes are (cycle, F). A later call goes on from the cycle where the last one stopped.
        """
        for cycle, first_position in strobes:
            self.strobe(cycle, first_position)
        total = len(stimulus) if cycles is None else cycles
        idle = (0, (0, 0, 0, 0), (0, 0, 0, 0))
        for cycle in range(self.cycle, total):
            valid, samples_i, samples_q = stimulus[cycle] if cycle < len(stimulus) else idle
            self.step(valid, samples_i, samples_q)
        return self

    def _nco_step(self, cycle):
        record = Cycle(cycle, self.in_valid, self.lag, self.interval)
        self.cycles.append(record)
        if self.lag > LAG_OVERRUN:
            self.st_overruns = min(self.st_overruns + 1, 0xFFFF)

        interval = self.interval
        half = interval >> 1
        half_int = half >> FRACTION_BITS
        half_frac = half & FRACTION_MASK
        lag = self.lag
        advanced = 0

        # slip, ahead of the candidates
        if lag > LAG_HIGH:
            self.st_slips = min(self.st_slips + 1, 0xFFFF)
            # the mark stands for one index, so a second skip before its chip takes none
            index = None if self.skip_mark else self.next_index
            skip = Skip(index, cycle, lag, self.position_abs)
            self.skipped.append(skip)
            if index is not None:
                self.skipped_at[index] = skip
                self.next_index += 1
            self.skip_mark = True
            record.skipped = True
            advance = self._advance(interval)
            lag -= advance
            advanced += advance

        placed = []
        for lane in range(self.lanes):
            if lag < LAG_LOW or lag > LAG_HIGH:
                break
            base = self.base
            fraction = self.fraction
            borrow = 1 if fraction < half_frac else 0
            entry_mid = (base - half_int - borrow) % WINDOW_SIZE
            fraction_mid = (fraction - half_frac) & FRACTION_MASK
            skip = self.skip_mark
            self.skip_mark = False
            position = Position(
                index=self.next_index,
                lane=lane,
                nco_cycle=cycle,
                lag=lag,
                skip=skip,
                first=skip or not self.positions,
                sample_position=self.position_abs,
                entry_on=base,
                mu_on=fraction >> 8,
                entry_mid=entry_mid,
                mu_mid=fraction_mid >> 8,
                number=len(self.positions),
            )
            position.selects = tuple((base - 1 + k) % WINDOW_SIZE for k in range(4)) + tuple(
                (entry_mid - 1 + k) % WINDOW_SIZE for k in range(4)
            )
            placed.append(position)
            self.positions.append(position)
            self.next_index += 1
            advance = self._advance(interval)
            lag -= advance
            advanced += advance

        self.placed[cycle] = placed
        record.placed = len(placed)
        self.lag = swrap(self.lag - advanced + 4 * self.in_valid, 8)
        return record

    def _advance(self, interval):
        total = self.fraction + interval
        advance = total >> FRACTION_BITS
        self.fraction = total & FRACTION_MASK
        self.base = (self.base + advance) % WINDOW_SIZE
        self.position_abs += interval
        return advance

    def position(self, index):
        """The chip with position index ``index``, or None if that position was skipped."""
        number = bisect_left(self.positions, index, key=lambda position: position.index)
        if number < len(self.positions) and self.positions[number].index == index:
            return self.positions[number]
        return None

    def _read_lanes(self, nco_cycle):
        placed = self.placed.get(nco_cycle)
        if not placed:
            return
        for position in placed:
            taps = [self.window[select] for select in position.selects]
            position.taps_i = tuple(tap[0] for tap in taps)
            position.taps_q = tuple(tap[1] for tap in taps)
            position.on_i = self.interpolator(position.taps_i[:4], position.mu_on)
            position.on_q = self.interpolator(position.taps_q[:4], position.mu_on)
            position.mid_i = self.interpolator(position.taps_i[4:], position.mu_mid)
            position.mid_q = self.interpolator(position.taps_q[4:], position.mu_mid)

        # gardner error, in placement order
        total = 0
        for position in placed:
            if position.first:
                position.error = 0
            else:
                previous = self.positions[position.number - 1]
                position.error = (position.on_i - previous.on_i) * position.mid_i + (
                    position.on_q - previous.on_q
                ) * position.mid_q
            total += position.error
        self.cycles[nco_cycle].error = sat(total >> 12, 20)

    def _loop_filter(self, cycle, config):
        # t8 in this cycle takes e_cycle of the positions placed in cycle - 9
        source = cycle - (TIMING_LOOP_CYCLES - 1)
        error = self.cycles[source].error if source >= 0 else 0
        self.integrator = sat(self.integrator + (error >> config.tl_ki), 28)
        correction = sat((error >> config.tl_kp) + (self.integrator >> 6), 22)
        self.interval = min(max(config.tl_t_nom - correction, T_MIN), T_MAX)
        self.cycles[cycle].integrator = self.integrator

    def _filter(self, cycle, config):
        # k3 shows phi, k4 takes the gains of the set active in its own cycle
        for block in self.filter_updates:
            if block.detector_cycle == cycle:
                self.last_phase = block.phase
        while self.filter_updates and self.filter_updates[0].filter_cycle <= cycle:
            block = self.filter_updates.popleft()
            self.frequency = sat(self.frequency + ((block.phase << 8) >> config.cl_ki), 24)
            block.frequency = self.frequency
            block.word = sat(self.frequency + ((block.phase << 8) >> config.cl_kp), 24)
            self.word_updates.append((cycle + FILTER_TO_WORD, block.word))

    def _carrier(self, cycle):
        while self.word_updates and self.word_updates[0][0] <= cycle:
            self.word = self.word_updates.popleft()[1]
        entering = self.placed.get(cycle - NCO_TO_K1)
        if not entering:
            return
        for slot, position in enumerate(entering):
            # a skipped position enters with the chip that carries its mark, just before it
            if position.skip:
                self._skipped_position(cycle, position.index - 1)
            if slot == 0:
                self._decide_strobe(cycle, position.index)
            self._derotate(cycle, position)

    def _decide_strobe(self, cycle, index):
        if not self.pending_strobes or self.pending_strobes[0].decision_cycle > cycle:
            return
        record = self.pending_strobes.popleft()
        record.decision_index = index
        period = record.period or self.config.pl_len + self.config.pl_interval
        expected = wrap(index - record.first_position, 16) % period
        record.expected = expected
        config = self.config
        if not self.counter_running:
            record.outcome = "start"
            self._start_counter(expected, config)
        elif self.counter == expected:
            record.outcome = "ongrid"
            self.st_ongrid = min(self.st_ongrid + 1, 0xFFFF)
        else:
            record.outcome = "offgrid"
            self.st_offgrid = min(self.st_offgrid + 1, 0xFFFF)
            if self.current_segment is not None:
                self.current_segment.closed = True
                self.current_segment.released = True
                self.current_segment = None
            self._start_counter(expected, config)
            self._release()

    def _start_counter(self, expected, config):
        self.counter_running = True
        self.counter = expected
        self.pilot_len = config.pl_len
        self.pilot_interval = config.pl_interval
        self.block_counts = False
        self.state = SYNCHRONIZING

    def _skipped_position(self, cycle, index):
        skip = self.skipped_at.get(index)
        theta = self.theta_next
        self.theta_next = wrap(self.theta_next + self.word, 24)
        counter = self._count(cycle, index, None)
        if skip is not None:
            skip.theta = theta
            skip.counter = counter

    def _derotate(self, cycle, position):
        position.theta = self.theta_next
        self.theta_next = wrap(self.theta_next + self.word, 24)
        position.z_i, position.z_q = rotate(position.on_i, position.on_q, sincos_index(position.theta))

        # class and segment
        if self.state == TRACKING and self.current_segment is not None:
            segment = self.current_segment
            position.kind = SEGMENT
            position.segment = segment.number
            position.offset = position.index - segment.start_index
            position.segment_start = position.offset == 0 or (position.skip and position.offset == 1)
        else:
            position.kind = PASS

        # the buffer drops every chip that reaches it while BIST runs
        if self.bist_running:
            position.dropped = True
        else:
            self.buffer.append(position)
            if position.skip:
                self._hold_mark(position)

        position.counter = self._count(cycle, position.index, position)
        self._release()

    def _hold_mark(self, position):
        # a mark is taken back when its chip is released, which is no later
        # than the read, so this occupancy is a lower bound of the buffer's
        if len(self.mark_queue) >= MARK_QUEUE_ENTRIES:
            self.lost_marks.append(position.index)
            return
        self.mark_queue.add(position.index)
        self.mark_peak = max(self.mark_peak, len(self.mark_queue))

    def _count(self, cycle, index, position):
        """Pilot counter and correlator for one position, the chip or None if it was skipped."""
        if not self.counter_running:
            return None
        count = self.counter
        if count < self.pilot_len:
            if count == 0:
                self.corr_i = 0
                self.corr_q = 0
                self.block_counts = True
            if position is not None:
                ref_i, ref_q = pilot_reference(self.config.pl_seq, count)
                self.corr_i += position.z_i * ref_i + position.z_q * ref_q
                self.corr_q += position.z_q * ref_i - position.z_i * ref_q
            if count == self.pilot_len - 1 and self.block_counts:
                self._measure_block(cycle, index)
        self.counter = count + 1 if count + 1 < self.pilot_len + self.pilot_interval else 0
        return count

    def _measure_block(self, cycle, last_index):
        phase = phase_detector(swrap(self.corr_i, 24), swrap(self.corr_q, 24))
        first = self.state != TRACKING
        block = Block(cycle, last_index, self.corr_i, self.corr_q, phase, None, None, first)
        self.blocks.append(block)
        self.filter_updates.append(block)
        if self.current_segment is not None:
            self.current_segment.phase_end = phase
            self.current_segment.released = True
        self.state = TRACKING
        self.current_segment = Segment(
            number=len(self.segments),
            start_index=last_index + 1,
            pilot_len=self.pilot_len,
            interval=self.pilot_interval,
            phase_start=phase,
        )
        self.segments.append(self.current_segment)

    def _release(self):
        while self.buffer:
            head = self.buffer[0]
            if head.kind == SEGMENT:
                segment = self.segments[head.segment]
                if not segment.released:
                    return
                self._release_segment(segment)
                continue
            self.buffer.popleft()
            self._output(head, head.z_i, head.z_q, False, None, None)

    def _release_segment(self, segment):
        ramp = segment_ramp(segment)
        while self.buffer and self.buffer[0].segment == segment.number and self.buffer[0].kind == SEGMENT:
            position = self.buffer.popleft()
            offset = position.offset
            value_i, value_q = rotate(position.z_i, position.z_q, ramp_index(ramp[offset]))
            self._output(position, value_i, value_q, offset >= segment.interval, segment.number, ramp[offset])

    def _output(self, position, value_i, value_q, pilot, segment, ramp):
        self.mark_queue.discard(position.index)
        self.outputs.append(
            Output(
                position.index,
                value_i,
                value_q,
                pilot,
                position.skip,
                position.kind,
                segment,
                ramp,
                len(self.outputs) - self.ring_start,
            )
        )

    def status(self):
        return {
            "st_state": self.state,
            "st_slips": self.st_slips,
            "st_overruns": self.st_overruns,
            "st_offgrid": self.st_offgrid,
            "st_ongrid": self.st_ongrid,
            "st_t": self.interval,
            "st_lag": self.lag,
            "st_freq": self.frequency,
            "st_phase": self.last_phase,
        }
