#!/usr/bin/env python3
"""Vectors for the chip buffer testbench, from the reference model.

Each case writes two files. The input file has one line per cycle with the
buffer's inputs from the carrier and the BIST enable. The expected file has
one line per chip in arrival order: its position index, the cycle in which it
reaches the buffer, whether it must or may appear at the chip port, its pilot
flag and its value there.
"""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.arith import wrap  # noqa: E402
from model.loops import LOOP_GAINS, frame_strobe_position  # noqa: E402
from model.stimulus import generate  # noqa: E402
from model.tcr_model import SEGMENT, Config, Segment, TcrModel, ramp_index, rotate, segment_ramp  # noqa: E402

CHIP_LIMIT = 32767

# the write port shows a chip two cycles after it enters K1, and a block's
# phase one cycle after the chip that completes the block
K1_TO_WRITE = 2
WRITE_TO_BLOCK = 1

# cycles that the buffer stays halted after bist_en falls at its port
BIST_LEAVE = 3

# positions already in the buffer this many cycles before bist may be lost
BIST_MARGIN = 40

MUST = 1
MAY = 2
NEVER = 0


@dataclass
class Item:
    """One chip as the carrier hands it over."""

    index: int
    skip: bool
    passed: bool
    start: bool
    value_i: int
    value_q: int
    segment: Segment | None = None
    offset: int = 0
    cycle: int = 0


@dataclass
class Case:
    lanes: int
    items: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    bist: list = field(default_factory=list)
    latency_limit: int = 0


def random_chip():
    edge = random.random() < 0.05
    value_i = random.choice([-CHIP_LIMIT, CHIP_LIMIT]) if edge else random.randint(-CHIP_LIMIT, CHIP_LIMIT)
    value_q = random.choice([-CHIP_LIMIT, CHIP_LIMIT]) if edge else random.randint(-CHIP_LIMIT, CHIP_LIMIT)
    return value_i, value_q


def random_phase():
    return random.choice([0, 0x7FFF, 0x8000, 0xFFFF, random.randint(0, 0xFFFF)])


class Plan:
    """Positions with their classes, skips and block phases, in index order.

    A skipped position has no chip; the next chip carries its mark. Blocks are
    noted by their last position and counted from the chip that completes
    them, which is the next chip when that position is skipped.
    """

    def __init__(self, skip_rate, skip_period=None):
        self.skip_rate = skip_rate
        self.skip_period = skip_period
        self.items = []
        self.blocks = []
        self.chain_phase = None
        self.next_index = 0
        self.pending_skip = False

    def position(self, kind, segment=None, offset=0, skip=False):
        """One position; returns the chip placed, or None if it was skipped."""
        index = self.next_index
        self.next_index += 1
        if self.skip_period is not None:
            skipped = index % self.skip_period == self.skip_period - 1
        else:
            skipped = skip or random.random() < self.skip_rate
        if not self.pending_skip and skipped:
            self.pending_skip = True
            return None
        value_i, value_q = random_chip()
        item = Item(index, self.pending_skip, kind == "pass", False, value_i, value_q, segment, offset)
        self.pending_skip = False
        self.items.append(item)
        return item

    def passing(self, count, skip_last=False):
        for number in range(count):
            self.position("pass", skip=skip_last and number == count - 1)

    def first_block(self, phase=None):
        """The last pass position ends a block measured in synchronizing."""
        phase = random_phase() if phase is None else phase
        self.blocks.append((self.next_index - 1, True, phase))
        self.chain_phase = phase

    def segment(self, interval, pilot_len, closed_after=None, phase_end=None, skips=()):
        """Segment from the last block, complete or closed after some positions."""
        segment = Segment(
            number=0, start_index=self.next_index, pilot_len=pilot_len, interval=interval,
            phase_start=self.chain_phase,
        )
        count = segment.length if closed_after is None else closed_after
        start_given = False
        for offset in range(count):
            item = self.position("segment", segment, offset, skip=offset in skips)
            # the first chip carries the start, also when its mark stands for it
            if item is not None and offset <= 1 and not start_given:
                item.start = True
            start_given = start_given or item is not None
        if closed_after is None:
            segment.phase_end = random_phase() if phase_end is None else phase_end
            self.blocks.append((self.next_index - 1, False, segment.phase_end))
            self.chain_phase = segment.phase_end
        else:
            segment.closed = True
            self.chain_phase = None
        return segment


def expected_value(item, ramps):
    if item.passed:
        return item.value_i, item.value_q, False
    segment = item.segment
    key = id(segment)
    if key not in ramps:
        ramps[key] = segment_ramp(segment)
    value_i, value_q = rotate(item.value_i, item.value_q, ramp_index(ramps[key][item.offset]))
    return value_i, value_q, item.offset >= segment.interval


def schedule(plan, lanes, rate, start=4, bist=()):
    """Give each chip a write cycle, at most ``lanes`` a cycle and a marked chip in lane 0."""
    case = Case(lanes)
    bist_cycles = set()
    for first, length in bist:
        bist_cycles.update(range(first, first + length))
    cycle = start
    position = 0
    while position < len(plan.items):
        count = lanes if cycle in bist_cycles else rate(cycle)
        for lane in range(min(count, lanes)):
            if position >= len(plan.items):
                break
            item = plan.items[position]
            if item.skip and lane != 0:
                break
            item.cycle = cycle
            position += 1
        cycle += 1
    case.items = plan.items

    # a block is counted with the chip of its last position, or with the next
    # chip when that position was skipped
    for last, first, phase in plan.blocks:
        completing = next(item for item in plan.items if item.index >= last)
        case.blocks.append((completing.cycle + WRITE_TO_BLOCK, first, phase))
    case.bist = list(bist)
    return case


def expected_lines(case):
    """Expected file lines; chips lost to bist or waiting for their word or pair are optional."""
    ramps = {}
    halted = set()
    for first, length in case.bist:
        halted.update(range(first + 1, first + length + BIST_LEAVE))

    rows = []
    waiting = len(case.items)
    for number, item in enumerate(case.items):
        # nothing passes a segment whose end phase never came
        unreleased = item.segment is not None and not item.segment.closed and item.segment.phase_end is None
        if unreleased and waiting == len(case.items):
            waiting = number
        if number >= waiting:
            rows.append([item.index, item.cycle, NEVER, 0, 0, 0])
            continue
        value_i, value_q, pilot = expected_value(item, ramps)
        show = MUST
        if item.cycle in halted:
            show = MAY
        for first, length in case.bist:
            if first - BIST_MARGIN <= item.cycle <= first + length:
                show = MAY
        rows.append([item.index, item.cycle, show, int(pilot), value_i & 0xFFFF, value_q & 0xFFFF])

    # a word leaves only when complete and a pair only when both chips are
    # released; the ring restarts at every bist, so this is judged per ring
    rings = [[]]
    for number, item in enumerate(case.items):
        if item.cycle in halted:
            rings.append([])
            continue
        rings[-1].append(number)
    for ring in rings:
        complete = len(ring) - len(ring) % 4
        released = next((place for place, number in enumerate(ring) if number >= waiting), len(ring))
        released -= released % case.lanes
        for place, number in enumerate(ring):
            if (place >= complete or place >= released) and rows[number][2] == MUST:
                rows[number][2] = MAY
    return [" ".join(f"{value:x}" for value in row) for row in rows]


def input_lines(case, total_cycles):
    by_cycle = {}
    for item in case.items:
        by_cycle.setdefault(item.cycle, []).append(item)
    blocks = {cycle: (first, phase) for cycle, first, phase in case.blocks}
    bist_on = set()
    for first, length in case.bist:
        bist_on.update(range(first, first + length))

    lines = []
    next_index = 0
    seg_len, seg_lp, seg_n = 0, 0, 0
    for cycle in range(total_cycles):
        items = by_cycle.get(cycle, [])
        pos = skip = passed = start = 0
        value_i = value_q = 0
        index = next_index
        for lane, item in enumerate(items):
            pos |= 1 << lane
            skip |= int(item.skip) << lane
            passed |= int(item.passed) << lane
            start |= int(item.start) << lane
            value_i |= (item.value_i & 0xFFFF) << (16 * lane)
            value_q |= (item.value_q & 0xFFFF) << (16 * lane)
            if item.start:
                segment = item.segment
                seg_len, seg_lp, seg_n = segment.length, segment.pilot_len, segment.interval
        if items:
            index = items[0].index
            next_index = items[-1].index + 1
        block_valid, block_first, block_phase = 0, 0, 0
        if cycle in blocks:
            block_valid = 1
            block_first = int(blocks[cycle][0])
            block_phase = wrap(blocks[cycle][1], 16)
        fields = [
            cycle, pos, skip, passed, start, value_i, value_q, wrap(index, 16), seg_len, seg_lp, seg_n,
            block_valid, block_first, block_phase, int(cycle in bist_on),
        ]
        lines.append(" ".join(f"{value:x}" for value in fields))
    return lines


def full_rate(lanes):
    return lambda cycle: lanes


def random_rate(lanes, idle):
    return lambda cycle: 0 if random.random() < idle else random.randint(1, lanes)


def case_pass(lanes):
    plan = Plan(skip_rate=0.03)
    plan.passing(6000)
    return schedule(plan, lanes, random_rate(lanes, 0.2))


def case_shortest(lanes):
    """N = 64, Lp = 8 at the full rate: the output must keep up for good."""
    plan = Plan(skip_rate=0.005)
    plan.passing(501)
    plan.first_block()
    for _ in range(160):
        plan.segment(64, 8)
    plan.passing(40)
    case = schedule(plan, lanes, full_rate(lanes))
    case.latency_limit = 72 // lanes + 60
    return case


def case_longest(lanes):
    """N = 3000, Lp = 64 at 1.99 samples per chip, one position in 199 skipped."""
    plan = Plan(skip_rate=0.0, skip_period=199)
    plan.passing(300)
    plan.first_block()
    for _ in range(4):
        plan.segment(3000, 64)
    plan.passing(20)
    case = schedule(plan, lanes, full_rate(lanes))
    case.latency_limit = 3064 * 2 // lanes + 400
    return case


def case_closed(lanes):
    """Segments closed early, some by a chip whose skipped position was their last."""
    plan = Plan(skip_rate=0.004)
    plan.passing(37)
    for closed_after in (1, 2, 3, 5, 40, 70, 71, None, 1, None, 63, None, None, 2):
        plan.first_block()
        interval = random.choice([64, 65, 100])
        pilot_len = random.choice([8, 9, 36])
        if closed_after is None:
            plan.segment(interval, pilot_len)
            plan.segment(interval, pilot_len, closed_after=random.choice([1, 2, 7]))
        else:
            closed_after = min(closed_after, interval + pilot_len - 1)
            plan.segment(interval, pilot_len, closed_after=closed_after, skips=(closed_after - 1,))
        plan.passing(random.randint(40, 90))
    return schedule(plan, lanes, random_rate(lanes, 0.1))


def case_skips(lanes):
    """Skips on the positions that bound segments and pilot blocks."""
    plan = Plan(skip_rate=0.002)
    plan.passing(101, skip_last=True)
    plan.first_block()
    patterns = [(0,), (71,), (63,), (64,), (0, 71), (1,), (70,), ()]
    for number in range(40):
        plan.segment(64, 8, skips=patterns[number % len(patterns)])
    plan.passing(30)
    plan.passing(40, skip_last=True)
    plan.first_block()
    plan.segment(64, 8, skips=(0,))
    plan.passing(60)
    plan.first_block()
    plan.segment(64, 8, skips=(1, 70))
    plan.passing(30)
    return schedule(plan, lanes, random_rate(lanes, 0.05))


def case_bist(lanes):
    plan = Plan(skip_rate=0.02)
    plan.passing(5000)
    bist = [(600, 300), (1800, 120), (2500, 200)]
    return schedule(plan, lanes, random_rate(lanes, 0.1), bist=bist)


def model_case(lanes, cycles, samples_per_chip, pl_len, pl_interval, strobes, seed):
    """The carrier's own stream from a model run, with the model's released values checked."""
    # one lane takes samples in every second cycle
    stimulus = generate(
        cycles, samples_per_chip=samples_per_chip, frequency=1e-5, phase=0.7, pl_len=pl_len,
        pl_interval=pl_interval, seed=seed, valid_pattern=(1, 0) if lanes == 1 else None,
    )
    interval = round(samples_per_chip * 2**20)
    config = Config(
        pl_seq=stimulus.pl_seq, pl_len=pl_len, pl_interval=pl_interval, tl_t_nom=interval, **LOOP_GAINS,
    )
    model = TcrModel(config, lanes=lanes)
    port = stimulus.port()
    for cycle, shift in strobes:
        model.run(port, cycles=cycle)
        model.strobe(cycle, frame_strobe_position(model, stimulus) + shift)
    model.run(port)

    segments = {segment.number: segment for segment in model.segments}
    case = Case(lanes)
    for position in model.positions:
        if position.k1_cycle >= cycles:
            break
        segment = segments.get(position.segment) if position.kind == SEGMENT else None
        item = Item(
            position.index, position.skip, position.kind != SEGMENT, position.segment_start,
            position.z_i, position.z_q, segment, position.offset or 0, position.k1_cycle + K1_TO_WRITE,
        )
        case.items.append(item)
    case.blocks = [(block.cycle + K1_TO_WRITE + WRITE_TO_BLOCK, block.first, block.phase) for block in model.blocks]

    released = {output.index: output for output in model.outputs}
    checked = 0
    for item in case.items:
        output = released.get(item.index)
        if output is None:
            continue
        value_i, value_q, pilot = expected_value(item, {})
        if (value_i, value_q, pilot) != (output.value_i, output.value_q, output.pilot):
            raise AssertionError(f"position {item.index}: model output differs from its segment ramp")
        checked += 1
    if checked == 0 or not model.segments:
        raise AssertionError("the model run released no segment")
    return case, model


def case_model(lanes):
    """Short intervals at 1.99 samples per chip, so that the NCO slips."""
    case, model = model_case(lanes, 14000, 1.99, 8, 120, [(2500, 0)], seed=3)
    if not any(item.skip for item in case.items):
        raise AssertionError("the model run skipped no position")
    case.latency_limit = 128 * 2 // lanes + 100
    return case


def case_model_strobes(lanes):
    """Default intervals at 2.0 samples per chip, with a strobe off the grid."""
    case, model = model_case(lanes, 16000, 2.0, 36, 1440, [(2500, 0), (9000, 17)], seed=5)
    if not any(segment.closed for segment in model.segments):
        raise AssertionError("the off-grid strobe closed no segment")
    case.latency_limit = 1476 * 2 // lanes + 400
    return case


CASES = {
    "pass": case_pass,
    "shortest": case_shortest,
    "longest": case_longest,
    "closed": case_closed,
    "skips": case_skips,
    "bist": case_bist,
    "model": case_model,
    "model_strobes": case_model_strobes,
}


def write(lines, path, *header):
    with open(path, "w") as handle:
        handle.write(" ".join(f"{value:x}" for value in (len(lines), *header)) + "\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, required=True, help="folder for the vector files")
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)

    for name in options.cases:
        random.seed(options.seed)
        case = CASES[name](options.lanes)
        last_write = max(item.cycle for item in case.items)
        last_block = max((cycle for cycle, _, _ in case.blocks), default=0)
        total = max(last_write, last_block) + 400 + case.latency_limit
        write(input_lines(case, total), options.out / f"{name}_inputs.txt")
        write(expected_lines(case), options.out / f"{name}_expected.txt", case.latency_limit)
        print(f"{name}: {total} cycles, {len(case.items)} chips")


if __name__ == "__main__":
    main()
