#!/usr/bin/env python3
"""Vectors for the carrier loop testbench, from the reference model.

The model's carrier loop is driven with chips entering the derotator, frame
strobes and configuration, cycle by cycle. Each line of the vector file is one
cycle: the unit's inputs, then the outputs expected in that cycle.
"""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.arith import wrap  # noqa: E402
from model.tcr_model import ACQUISITION, SEGMENT, STROBE_DECISION_CYCLES, Config, TcrModel  # noqa: E402

# cycles from a position's select registers, and from the lane outputs, to
# the derotator input
SELECT_TO_K1 = 6
LANE_TO_K1 = 1
# derotator input to the buffer outputs, and to the block phase
K1_TO_WRITE = 2
K1_TO_BLOCK = 3
# first cycle with a position at the derotator: its selects and the initial
# frequency word must have reached the phase nco after the reset
FIRST_CYCLE = 8
# a reset in mid-traffic, long enough for the synchronized reset of the core
RESET_CYCLES = 3

RESET_STATUS = {"st_state": ACQUISITION, "st_offgrid": 0, "st_ongrid": 0, "st_freq": 0, "st_phase": 0}

FIELDS = (
    "cycle rst_n sel_pos sel_skip lane_pos lane_skip lane_on_i lane_on_q frm_strobe out_q bist_hold "
    "cl_kp cl_ki cl_f_init pl_len pl_interval pl_seq frm_delay frm_offset cfg_applied "
    "wr_pos wr_skip wr_pass wr_seg_start wr_i wr_q wr_n seg_len seg_lp seg_n "
    "blk_valid blk_first blk_phase frm_seen st_state st_offgrid st_ongrid st_freq st_phase"
).split()


def chip_value(value):
    return max(-32767, min(32767, int(round(value))))


class Scenario:
    """Inputs of one test, built cycle by cycle before the model runs."""

    def __init__(self, cycles, lanes, config, seed):
        self.cycles = cycles
        self.lanes = lanes
        self.random = random.Random(seed)
        self.config = config.clamped()
        self.entering = [[] for _ in range(cycles)]
        self.strobes = {}
        self.delays = {}
        self.offsets = {}
        self.config_changes = {}
        self.bist_hold = [0] * cycles
        self.out_q = [0] * cycles

        # signal of the transmitted chips
        self.amplitude = 4000.0
        self.frequency = 0.0
        self.phase = 0.0
        self.noise = 0.0
        self.grid_start = 0
        self.grid_len = self.config.pl_len
        self.grid_period = self.config.pl_len + self.config.pl_interval
        self.pl_seq = self.config.pl_seq

    def chip(self, index):
        """Derotator input y of position ``index``: pilots on the grid, random data elsewhere."""
        offset = (index - self.grid_start) % self.grid_period
        if index >= self.grid_start and offset < self.grid_len:
            ref_i = -1 if (self.pl_seq >> (2 * offset)) & 1 else 1
            ref_q = -1 if (self.pl_seq >> (2 * offset + 1)) & 1 else 1
            symbol = complex(ref_i, ref_q)
        else:
            symbol = complex(self.random.choice((-1, 1)), self.random.choice((-1, 1)))
        rotation = cmath.exp(1j * (self.phase + 2 * math.pi * self.frequency * index))
        value = symbol * rotation * self.amplitude / math.sqrt(2)
        value += complex(self.random.gauss(0, self.noise), self.random.gauss(0, self.noise))
        return chip_value(value.real), chip_value(value.imag)

    def traffic(self, start, stop, gap=0.0, single=0.0, skip=0.0, skip_second=0.0, full_scale=0.0):
        """Chips entering K1 in cycles start to stop - 1.

        A slip marks lane 0's chip with probability ``skip``; ``skip_second``
        also marks lane 1's, which the timing NCO never does but the unit takes.
        """
        index = self.first_after(start)
        for cycle in range(start, min(stop, self.cycles)):
            if self.random.random() < gap:
                continue
            count = self.lanes
            if self.lanes == 2 and self.random.random() < single:
                count = 1
            for lane in range(count):
                marked = self.random.random() < (skip if lane == 0 else skip_second)
                index += marked
                if self.random.random() < full_scale:
                    value_i = self.random.choice((-32767, 32767, self.random.randint(-32767, 32767)))
                    value_q = self.random.choice((-32767, 32767, self.random.randint(-32767, 32767)))
                    self.entering[cycle].append((marked, value_i, value_q))
                else:
                    self.entering[cycle].append((marked, *self.chip(index)))
                index += 1

    def first_after(self, cycle):
        """Index of the first position entering K1 in ``cycle`` or later, skipped ones included."""
        return sum(len(chips) + sum(marked for marked, _, _ in chips) for chips in self.entering[:cycle])

    def mark(self, cycle, lane=0):
        """Give the chip of ``lane`` in ``cycle`` a skip mark; return its new index."""
        marked, value_i, value_q = self.entering[cycle][lane]
        self.entering[cycle][lane] = (True, value_i, value_q)
        return self.first_after(cycle) + sum(1 + m for m, _, _ in self.entering[cycle][:lane]) + 1

    def holder(self, index):
        """Cycle and lane of the chip at position ``index``."""
        position = 0
        for cycle, chips in enumerate(self.entering):
            for lane, (marked, _, _) in enumerate(chips):
                position += marked
                if position == index:
                    return cycle, lane
                position += 1
        raise ValueError(f"no chip holds position {index}")

    def mark_after(self, index):
        """Skip position ``index``: the chip that holds it now takes the mark."""
        return self.mark(*self.holder(index))

    def walk_out_q(self, weights=(0.2, 0.6, 0.2)):
        value = 0
        for cycle in range(self.cycles):
            self.out_q[cycle] = value
            value = wrap(value + self.random.choices((0, 2, 4), weights)[0], 16)

    def strobe(self, cycle, first_position, delay=None):
        """Strobe in port cycle ``cycle`` that names ``first_position``, through FRM_DELAY and FRM_OFFSET."""
        if delay is None:
            delay = self.random.randint(0, 63)
        reference = self.out_q[cycle - delay] if cycle >= delay else 0
        self.strobes[cycle] = wrap(first_position, 16)
        self.delays[cycle] = delay
        self.offsets[cycle] = wrap(first_position - reference, 16)

    def change(self, cycle, **values):
        self.config_changes[cycle] = values


def bist_intervals(hold):
    """(first, last) cycle of every run of BIST in a per-cycle list."""
    intervals = []
    start = None
    for cycle, value in enumerate(list(hold) + [0]):
        if value and start is None:
            start = cycle
        elif not value and start is not None:
            intervals.append((start, cycle - 1))
            start = None
    return intervals


def run_model(scenario):
    """Run the model's carrier loop on the scenario and return the vector lines."""
    cycles = scenario.cycles
    model = TcrModel(
        scenario.config,
        lanes=scenario.lanes,
        config_changes=tuple(scenario.config_changes.items()),
        bist=bist_intervals(scenario.bist_hold),
    )

    # FRM_DELAY is read in t + 1 and FRM_OFFSET in t + 2
    delay_input = [0] * cycles
    offset_input = [0] * cycles
    delay = offset = 0
    for cycle in range(cycles):
        if cycle - 1 in scenario.delays:
            delay = scenario.delays[cycle - 1]
        if cycle - 2 in scenario.offsets:
            offset = scenario.offsets[cycle - 2]
        delay_input[cycle] = delay
        offset_input[cycle] = offset

    # the status after each cycle is what the unit shows in the next one
    chips = []
    configs = []
    status = []
    for cycle in range(cycles):
        if cycle in scenario.strobes:
            model.strobe(cycle, scenario.strobes[cycle])
        chips.append(model.carrier_step(scenario.entering[cycle]))
        configs.append(model.config)
        status.append(model.status())

    seen = {record.seen_cycle for record in model.strobes if record.accepted}
    blocks = {block.cycle + K1_TO_BLOCK: block for block in model.blocks}
    segment_starts = {}
    for cycle, placed in enumerate(chips):
        for chip in placed:
            if chip.kind == SEGMENT and chip.segment_start:
                segment = model.segments[chip.segment]
                segment_starts[cycle + K1_TO_WRITE] = (segment.length, segment.pilot_len, segment.interval)

    lines = []
    held_segment = (0, 0, 0)
    held_first = 0
    for cycle in range(cycles):
        config = configs[cycle]
        ahead = chips[cycle + SELECT_TO_K1] if cycle + SELECT_TO_K1 < cycles else []
        arriving = chips[cycle + LANE_TO_K1] if cycle + LANE_TO_K1 < cycles else []
        line = dict(
            cycle=cycle,
            rst_n=1,
            sel_pos=lane_bits(ahead),
            sel_skip=lane_bits(ahead, lambda chip: chip.skip),
            lane_pos=lane_bits(arriving),
            lane_skip=lane_bits(arriving, lambda chip: chip.skip),
            lane_on_i=lane_values(arriving, "on_i"),
            lane_on_q=lane_values(arriving, "on_q"),
            frm_strobe=int(cycle in scenario.strobes),
            out_q=scenario.out_q[cycle],
            bist_hold=scenario.bist_hold[cycle],
            cl_kp=config.cl_kp,
            cl_ki=config.cl_ki,
            cl_f_init=wrap(config.cl_f_init, 24),
            pl_len=config.pl_len,
            pl_interval=config.pl_interval,
            pl_seq=config.pl_seq,
            frm_delay=delay_input[cycle],
            frm_offset=offset_input[cycle],
            cfg_applied=int(cycle in scenario.config_changes or cycle == 0),
        )

        written = chips[cycle - K1_TO_WRITE] if cycle >= K1_TO_WRITE else []
        line["wr_pos"] = lane_bits(written)
        line["wr_skip"] = lane_bits(written, lambda chip: chip.skip)
        line["wr_pass"] = lane_bits(written, lambda chip: chip.kind != SEGMENT)
        line["wr_seg_start"] = lane_bits(written, lambda chip: chip.kind == SEGMENT and chip.segment_start)
        line["wr_i"] = lane_values(written, "z_i")
        line["wr_q"] = lane_values(written, "z_q")
        line["wr_n"] = written[0].index & 0xFFFF if written else 0
        held_segment = segment_starts.get(cycle, held_segment)
        line["seg_len"], line["seg_lp"], line["seg_n"] = held_segment
        block = blocks.get(cycle)
        if block is not None:
            held_first = int(block.first)
        line["blk_valid"] = int(block is not None)
        line["blk_first"] = held_first
        line["frm_seen"] = int(cycle in seen)

        # the unit loads the initial word with the first cfg_applied, so it shows zero in cycle 0
        shown = status[cycle - 1] if cycle >= 1 else RESET_STATUS
        line["st_state"] = shown["st_state"]
        line["st_offgrid"] = shown["st_offgrid"]
        line["st_ongrid"] = shown["st_ongrid"]
        line["st_freq"] = wrap(shown["st_freq"], 24)
        line["st_phase"] = wrap(shown["st_phase"], 16)
        line["blk_phase"] = line["st_phase"]
        lines.append(line)
    return lines, model


def lane_bits(chips, test=lambda chip: True):
    return sum(1 << chip.lane for chip in chips if test(chip))


def lane_values(chips, name):
    return sum(wrap(getattr(chip, name), 16) << (16 * chip.lane) for chip in chips)


def reset_lines(count, generator):
    """Cycles in reset: the unit ignores its inputs and shows its reset values."""
    lines = []
    for cycle in range(count):
        line = {name: 0 for name in FIELDS}
        line["lane_on_i"] = generator.getrandbits(32)
        line["lane_on_q"] = generator.getrandbits(32)
        line["frm_strobe"] = int(cycle == count - 1)
        line["cl_f_init"] = generator.getrandbits(24)
        line["pl_len"] = 36
        line["pl_interval"] = 1440
        line["cfg_applied"] = 1
        lines.append(line)
    return lines


def strobe_on_grid(scenario, cycle, blocks_back=1):
    """Strobe in ``cycle`` naming a block start of the transmitted grid before m."""
    m = scenario.first_after(cycle + STROBE_DECISION_CYCLES)
    period = scenario.grid_period
    last_start = scenario.grid_start + ((m - scenario.grid_start) // period) * period
    scenario.strobe(cycle, last_start - (blocks_back - 1) * period)


def test_track(lanes, seed):
    config = Config(cl_kp=11, cl_ki=13, pl_seq=random.Random(seed).getrandbits(128), cl_f_init=2300)
    scenario = Scenario(9000, lanes, config, seed)
    scenario.frequency = 1.5e-4
    scenario.phase = 2.0
    scenario.noise = 300.0
    scenario.grid_start = 37
    scenario.traffic(FIRST_CYCLE, 8000, gap=0.05, single=0.05, skip=0.002)
    scenario.traffic(8400, 9000, gap=0.05, single=0.05, skip=0.002)

    # lone positions in the idle stretch meet a stopped datapath clock
    for cycle in (8100, 8200, 8207):
        scenario.entering[cycle] = [(False, *scenario.chip(scenario.first_after(cycle)))]

    # an initial word applied outside acquisition changes nothing
    scenario.change(1000, cl_f_init=777)
    scenario.change(5000, cl_f_init=-3)
    scenario.walk_out_q()

    # start, then on the grid, a strobe while one is decided, one at t + 20,
    # one off the grid, and back onto the grid
    strobe_on_grid(scenario, 700)
    strobe_on_grid(scenario, 2500, blocks_back=2)
    strobe_on_grid(scenario, 2510)
    strobe_on_grid(scenario, 2520)
    scenario.strobe(4000, scenario.first_after(4020) - 333)
    strobe_on_grid(scenario, 6000)
    return scenario


def test_limits(lanes, seed):
    # shortest period, full-scale chips, widest gains, extreme initial word
    config = Config(cl_kp=0, cl_ki=0, pl_len=8, pl_interval=64, pl_seq=random.Random(seed).getrandbits(128),
                    cl_f_init=-(1 << 23) + 1)
    scenario = Scenario(6000, lanes, config, seed)
    scenario.amplitude = 32767 * math.sqrt(2)
    scenario.frequency = -0.01
    scenario.grid_start = 5
    scenario.traffic(FIRST_CYCLE, 6000, gap=0.2, single=0.2, skip=0.02, skip_second=0.01, full_scale=0.3)
    scenario.walk_out_q((0.1, 0.5, 0.4))

    # F at m, one and seven positions before it, so that the distance wraps
    m = scenario.first_after(300 + STROBE_DECISION_CYCLES)
    scenario.strobe(300, m, delay=63)
    m = scenario.first_after(800 + STROBE_DECISION_CYCLES)
    scenario.strobe(800, m - 1, delay=0)
    m = scenario.first_after(1300 + STROBE_DECISION_CYCLES)
    scenario.strobe(1300, m - 7, delay=17)
    scenario.strobe(1900, scenario.first_after(1920) - 30000)
    strobe_on_grid(scenario, 2600)
    strobe_on_grid(scenario, 3100, blocks_back=5)

    # the reset gains and an initial word, applied in acquisition while no position enters
    scenario.bist_hold[4000:4100] = [1] * 100
    scenario.entering[4100:4110] = [[] for _ in range(10)]
    scenario.change(4103, cl_kp=12, cl_ki=18, cl_f_init=(1 << 22) + 12345)
    strobe_on_grid(scenario, 4400)

    # lone positions after an idle stretch, at a large frequency word
    scenario.entering[5500:5600] = [[] for _ in range(100)]
    for cycle in (5520, 5540, 5547, 5560, 5561, 5580, 5581):
        scenario.entering[cycle] = [(False, 12345, -23456)]
    return scenario


def test_long(lanes, seed):
    # longest period, through the wrap of the position index
    config = Config(cl_kp=13, cl_ki=15, pl_len=64, pl_interval=3000, pl_seq=random.Random(seed).getrandbits(128),
                    cl_f_init=250)
    cycles = 36000 if lanes == 2 else 67000
    scenario = Scenario(cycles, lanes, config, seed)
    scenario.frequency = 2e-5
    scenario.noise = 100.0
    scenario.grid_start = 1000
    scenario.traffic(FIRST_CYCLE, cycles, gap=0.01, skip=0.0005)
    scenario.walk_out_q()
    strobe_on_grid(scenario, 2000)
    strobe_on_grid(scenario, 20000)
    strobe_on_grid(scenario, cycles - 3000)
    return scenario


def test_bist(lanes, seed):
    config = Config(cl_kp=11, cl_ki=13, pl_seq=random.Random(seed).getrandbits(128), cl_f_init=500)
    scenario = Scenario(7000, lanes, config, seed)
    scenario.frequency = 3e-5
    scenario.grid_start = 0
    scenario.traffic(FIRST_CYCLE, 7000, gap=0.1, single=0.1)
    scenario.walk_out_q()

    # BIST in tracking, in the middle of a strobe decision, and over a strobe
    strobe_on_grid(scenario, 200)
    scenario.bist_hold[3000:3050] = [1] * 50
    strobe_on_grid(scenario, 3500)
    scenario.bist_hold[3510] = 1
    strobe_on_grid(scenario, 3700)
    scenario.bist_hold[3700:3702] = [1, 1]
    strobe_on_grid(scenario, 3800)
    strobe_on_grid(scenario, 5000)
    scenario.bist_hold[5000 + STROBE_DECISION_CYCLES] = 1
    strobe_on_grid(scenario, 5500)
    scenario.bist_hold[6000] = 1
    return scenario


def test_detector(lanes, seed):
    # short blocks of random pilots give a phase in every octant, at every scale
    config = Config(cl_kp=31, cl_ki=31, pl_len=8, pl_interval=64, pl_seq=random.Random(seed).getrandbits(128))
    scenario = Scenario(12000, lanes, config, seed)
    scenario.traffic(FIRST_CYCLE, 12000, gap=0.02, skip=0.01)
    generator = random.Random(seed + 1)
    for cycle in range(12000):
        for lane, (marked, _, _) in enumerate(scenario.entering[cycle]):
            scale = 2 ** generator.randint(0, 15)
            value_i = max(-32767, min(32767, generator.randint(-scale, scale)))
            value_q = max(-32767, min(32767, generator.randint(-scale, scale)))
            scenario.entering[cycle][lane] = (marked, value_i, value_q)
    scenario.walk_out_q()
    strobe_on_grid(scenario, 100)
    return scenario


def test_reset(lanes, seed):
    # a reset in tracking, with a strobe being decided, then a fresh start
    # with a strobe in the first cycle after the reset
    first = test_bist(lanes, seed)
    first.bist_hold = [0] * first.cycles
    strobe_on_grid(first, 3000)
    config = Config(cl_kp=9, cl_ki=11, pl_len=16, pl_interval=200, pl_seq=random.Random(seed + 2).getrandbits(128),
                    cl_f_init=-700)
    second = Scenario(3000, lanes, config, seed + 2)
    second.frequency = -4e-5
    second.grid_start = 50
    second.traffic(FIRST_CYCLE, 3000, gap=0.05, single=0.05)
    second.walk_out_q()
    m = second.first_after(STROBE_DECISION_CYCLES)
    second.strobe(0, second.grid_start if m >= second.grid_start else m)
    strobe_on_grid(second, 1500)
    return [(first, 3010), (second, None)]


def test_skip(lanes, seed):
    # skipped positions where the pilot counter turns: at a block's first and
    # last position, at a segment start, and ahead of the chip m of a decision
    config = Config(cl_kp=8, cl_ki=10, pl_len=16, pl_interval=100, pl_seq=random.Random(seed).getrandbits(128))
    scenario = Scenario(5000, lanes, config, seed)
    scenario.frequency = 2e-4
    scenario.traffic(FIRST_CYCLE, 5000)
    scenario.walk_out_q()
    period = config.pl_len + config.pl_interval

    # F at a marked m, so that m - F is 0 while the skipped position lies before F
    anchor = scenario.mark(320)
    scenario.strobe(300, anchor)
    for block in range(6):
        start = anchor + block * period
        scenario.mark_after((start + config.pl_len - 1, start + config.pl_len, start)[block % 3])
    if lanes == 2:
        scenario.mark(600, lane=1)
        scenario.mark(601, lane=1)

    # F at a marked m that starts a block, on the grid. a skipped data
    # position ahead of it moves that chip into lane 0
    start = anchor + 8 * period
    if scenario.holder(start - 1)[1] != 0:
        scenario.mark_after(start - 30)
    cycle, _ = scenario.holder(start - 1)
    scenario.strobe(cycle - STROBE_DECISION_CYCLES, scenario.mark(cycle))

    # off the grid where the skipped position ahead of m starts a segment
    for block in range(13, 17):
        cycle, lane = scenario.holder(anchor + block * period + config.pl_len)
        if lane == 0:
            m = scenario.mark(cycle)
            scenario.strobe(cycle - STROBE_DECISION_CYCLES, m - 3)
            anchor = m - 3
            break

    # on the grid, off it, at m again and one before m, each m marked
    grid = scenario.mark(2420)
    scenario.strobe(2400, anchor + ((grid - anchor) // period) * period)
    scenario.strobe(3000, scenario.mark(3020) - 7)
    scenario.strobe(3600, scenario.mark(3620))
    scenario.strobe(4200, scenario.mark(4220) - 1)
    return scenario


def blocks_of(scenario):
    """K1 cycles of the blocks' last positions, from a model run of the scenario as it stands."""
    return [block.cycle for block in run_model(scenario)[1].blocks]


def first_block_after(scenario, cycle):
    return next(block for block in blocks_of(scenario) if block > cycle)


def test_rules(lanes, seed):
    config = Config(cl_kp=9, cl_ki=11, pl_len=16, pl_interval=200, pl_seq=random.Random(seed).getrandbits(128),
                    cl_f_init=3000)
    scenario = Scenario(7000, lanes, config, seed)
    scenario.frequency = 1e-4
    scenario.phase = 1.0
    scenario.noise = 200.0
    scenario.grid_start = 20
    waiting = 1500
    scenario.traffic(FIRST_CYCLE, 400)
    scenario.traffic(400, waiting + 12, gap=0.03, single=0.03, skip=0.002)
    scenario.traffic(waiting + 41, 7000, gap=0.03, single=0.03, skip=0.002)
    scenario.walk_out_q()

    # initial words applied in acquisition while chips enter, three cycles apart
    scenario.change(100, cl_f_init=2000000)
    scenario.change(103, cl_f_init=-3000000)
    scenario.change(150, cl_f_init=400)
    strobe_on_grid(scenario, 300)

    # gains applied in a block's K4 take part in its update, one cycle later they do not
    blocks = blocks_of(scenario)
    scenario.change(blocks[2] + 3, cl_kp=7, cl_ki=8)
    scenario.change(blocks[3] + 4, cl_kp=12, cl_ki=14)
    scenario.change(blocks[4] + 1, cl_kp=8, cl_ki=10, cl_f_init=-5)
    scenario.change(blocks[5] + 2, cl_kp=9, cl_ki=11)
    scenario.changed_blocks = (2, 4, 5)

    # a decision that waits for a chip ignores the strobes meanwhile and
    # takes one in its own cycle
    strobe_on_grid(scenario, waiting)
    scenario.strobe(waiting + 25, scenario.first_after(waiting + 45))
    strobe_on_grid(scenario, waiting + 41)
    scenario.strobe(waiting + 44, scenario.first_after(waiting + 64))

    # BIST just after a block: its update still runs, and a set applied in
    # the same cycle as that update wins over it
    block = first_block_after(scenario, 2500)
    scenario.bist_hold[block + 1:block + 61] = [1] * 60
    scenario.change(block + 3, cl_f_init=123456)
    scenario.strobe(block + 10, scenario.first_after(block + 30))
    scenario.change(block + 30, cl_f_init=-77777)
    strobe_on_grid(scenario, block + 61)

    # a set applied as BIST starts finds the registered state still tracking
    block = first_block_after(scenario, 4500)
    start = block + 50
    scenario.bist_hold[start:start + 20] = [1] * 20
    scenario.change(start, cl_f_init=-400000)
    scenario.change(start + 1, cl_f_init=-600)
    strobe_on_grid(scenario, start + 100)
    scenario.outcomes = "start ongrid ignored ongrid ignored ignored start start".split()
    return scenario


def test_restart(lanes, seed):
    # decisions whose start value lies at the end of the period, so that the
    # counter wraps in the cycle of the decision, decisions whose remainder
    # wraps while it is worked out, and a period that a set applied after
    # t + 2 shortens below the start value
    config = Config(cl_kp=9, cl_ki=11, pl_len=16, pl_interval=100, pl_seq=random.Random(seed).getrandbits(128))
    scenario = Scenario(4200, lanes, config, seed)
    scenario.frequency = 1e-4
    scenario.traffic(FIRST_CYCLE, 4200)
    scenario.walk_out_q()
    period = config.pl_len + config.pl_interval

    def strobe_at_end(cycle, back, marked=False):
        decision = cycle + STROBE_DECISION_CYCLES
        m = scenario.mark(decision) if marked else scenario.first_after(decision)
        scenario.strobe(cycle, m - back)

    strobe_at_end(300, period - 1)
    strobe_at_end(1000, period - 2)
    strobe_at_end(1700, period - 1, marked=True)
    strobe_at_end(2000, period - 3)

    # F a period and a few positions before m, so that the positions that
    # enter while E is worked out carry the remainder past the period
    strobe_at_end(600, period + 5)
    strobe_at_end(1300, period + 20)
    strobe_at_end(2200, period, marked=True)

    # E is taken with a period of 116 and the counter restarts with 80
    strobe_at_end(2400, 100)
    scenario.change(2410, pl_interval=64)
    strobe_at_end(3100, 78)
    scenario.change(3110, pl_len=8, pl_interval=100)
    strobe_at_end(3700, 107)
    return scenario


TESTS = {
    "skip": test_skip,
    "track": test_track,
    "detector": test_detector,
    "limits": test_limits,
    "long": test_long,
    "bist": test_bist,
    "reset": test_reset,
    "rules": test_rules,
    "restart": test_restart,
}


def main():
    parser = argparse.ArgumentParser(description="Write carrier loop vectors from the reference model.")
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("output", type=Path)
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    runs = TESTS[options.test](options.lanes, options.seed)
    if isinstance(runs, Scenario):
        runs = [(runs, None)]
    generator = random.Random(options.seed)
    lines = []
    for number, (scenario, stop) in enumerate(runs):
        if number > 0:
            lines += reset_lines(RESET_CYCLES, generator)
        run_lines, model = run_model(scenario)
        lines += run_lines[:stop]
        outcomes = [record.outcome for record in model.strobes]
        planned = getattr(scenario, "outcomes", None)
        if planned is not None and outcomes != planned:
            sys.exit(f"{options.test}: strobe outcomes {outcomes}, planned {planned}")
        for number in getattr(scenario, "changed_blocks", ()):
            if model.blocks[number].phase == 0:
                sys.exit(f"{options.test}: block {number} measures no phase, so its gains are not seen")
        print(
            f"{options.test}: {len(run_lines[:stop])} cycles, {model.next_index} positions, "
            f"{len(model.blocks)} blocks, strobes {' '.join(outcomes)}, final state {model.state}, word {model.word}"
        )
    text = [f"{len(lines):x}"]
    for cycle, line in enumerate(lines):
        line["cycle"] = cycle
        text.append(" ".join(f"{line[name]:x}" for name in FIELDS))
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
