#!/usr/bin/env python3
"""Vectors for the timing loop testbench, from the reference model.

The model runs the whole front end (window, lanes, timing loop). Each line is
one cycle of the timing unit: its inputs as the window and the lanes give them,
the active configuration, then the lane controls and status expected in that
cycle. Runs of different stimuli follow each other, separated by a core reset
of one to four cycles that may cut a run in mid-traffic.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import stimulus  # noqa: E402
from model.tcr_model import T_MAX, T_MIN, Config, TcrModel  # noqa: E402

SELECT_CYCLES = 2
LANE_CYCLES = 7
SAMPLE_MAX = 2047
PATTERN_LEVEL = 32767
RESET_T = 0x200000
RESET_LAG = -3


def random_port(cycles, gap_probability):
    port = []
    for _ in range(cycles):
        valid = 0 if random.random() < gap_probability else 1
        samples_i = tuple(random.randint(-SAMPLE_MAX, SAMPLE_MAX) for _ in range(4))
        samples_q = tuple(random.randint(-SAMPLE_MAX, SAMPLE_MAX) for _ in range(4))
        port.append((valid, samples_i, samples_q))
    return port


def random_changes(cycles, spacing, extreme):
    """Configuration changes at random cycles, with extreme gains if asked."""
    changes = []
    cycle = random.randint(spacing // 2, spacing)
    while cycle < cycles:
        values = {}
        if random.random() < 0.5:
            values["tl_t_nom"] = random.choice([T_MIN, T_MAX, random.randint(T_MIN, T_MAX)])
        if random.random() < 0.6:
            values["tl_kp"] = random.choice([0, 1, 15, random.randint(0, 15)] if extreme else [random.randint(4, 12)])
        if random.random() < 0.6:
            values["tl_ki"] = random.choice([0, 1, 31, random.randint(0, 31)] if extreme else [random.randint(10, 24)])
        if values:
            changes.append((cycle, values))
        cycle += random.randint(1, spacing)
    return changes


class PatternLanes:
    """Lane outputs that steer the Gardner error by the model's integral.

    It stands in for the model's interpolator, which is called for the on-time
    I and Q and then the midpoint I and Q of each position. With sign s each
    position gets a random chip c and shows c for the on-time point and s c for
    the midpoint, so (y - y_prev) m is s (c - c_prev) c times the level squared
    and every error has the sign s. The errors first hold the integral at its
    top, then at its bottom, and then bring it back to where the interval
    follows it, after which small random values give small errors of both
    signs.
    """

    HOLD = 200
    RETURN = -(1 << 23)

    def __init__(self, level):
        self.level = level
        self.model = None
        self.calls = 0
        self.chip = 1
        self.phase = "up"
        self.held = 0

    def advance(self):
        integral = self.model.integrator
        limit = (1 << 27) - 1
        if self.phase == "up":
            self.held = self.held + 1 if integral == limit else 0
            if self.held > self.HOLD:
                self.phase = "down"
                self.held = 0
        elif self.phase == "down":
            self.held = self.held + 1 if integral == -limit else 0
            if self.held > self.HOLD:
                self.phase = "back"
        elif self.phase == "back" and integral >= self.RETURN:
            self.phase = "random"

    def __call__(self, taps, mu):
        point = self.calls % 4
        self.calls += 1
        if point == 0:
            self.advance()
            self.chip = random.choice((-1, 1))
        if self.phase == "random":
            return random.randint(-self.level // 16, self.level // 16)
        if point >= 2 and self.phase == "down":
            return -self.chip * self.level
        return self.chip * self.level


class Recorder:
    """Cycle lines of consecutive model runs."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.lines = []
        self.counts = {}

    def count(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def reset(self, cycles):
        for _ in range(cycles):
            self.lines.append(
                {
                    "rst_n": 0,
                    "in_valid": 0,
                    "lanes": [None] * self.lanes,
                    "config": Config(),
                    "selects": [None] * self.lanes,
                    "st_t": RESET_T,
                    "st_lag": RESET_LAG,
                    "st_slips": 0,
                    "st_overruns": 0,
                }
            )
            self.count("reset cycles")

    def run(self, port, config=None, changes=(), cycles=None, lanes=None):
        """One model run from the core reset, cut after ``cycles`` cycles.

        ``lanes`` replaces the model's interpolator for this run.
        """
        model = TcrModel(config=config, lanes=self.lanes, config_changes=changes)
        total = len(port) if cycles is None else cycles
        status = []
        configs = []
        if lanes is not None:
            lanes.model = model
            model.interpolator = lanes
        for cycle in range(total):
            status.append((model.st_slips, model.st_overruns))
            model.step(*port[cycle])
            configs.append(model.config)

        by_cycle = {}
        for position in model.positions:
            by_cycle.setdefault(position.nco_cycle, []).append(position)

        for cycle in range(total):
            record = model.cycles[cycle]
            reaching = by_cycle.get(cycle - LANE_CYCLES, [])
            selected = by_cycle.get(cycle - SELECT_CYCLES, [])
            lanes = [None] * self.lanes
            for position in reaching:
                lanes[position.lane] = position
            selects = [None] * self.lanes
            for position in selected:
                selects[position.lane] = position
            self.lines.append(
                {
                    "rst_n": 1,
                    "in_valid": record.valid,
                    "lanes": lanes,
                    "config": configs[cycle],
                    "selects": selects,
                    "st_t": record.interval,
                    "st_lag": record.lag,
                    "st_slips": status[cycle][0],
                    "st_overruns": status[cycle][1],
                }
            )
            self.tally(record, selected)
        self.count("skips that take no index", sum(1 for skip in model.skipped if skip.index is None))

    def tally(self, record, selected):
        self.count("cycles")
        self.count(f"cycles placing {len(selected)}")
        if record.interval == T_MIN:
            self.count("interval at 1.75")
        if record.interval == T_MAX:
            self.count("interval at 2.25")
        if record.integrator == (1 << 27) - 1:
            self.count("integral at the top")
        if record.integrator == -(1 << 27) + 1:
            self.count("integral at the bottom")
        if abs(record.error) == (1 << 19) - 1:
            self.count("error saturated")
        if record.lag > 41:
            self.count("overrun cycles")
        if record.lag < 0:
            self.count("negative lag")
        if record.skipped:
            self.count(f"skips with {len(selected)} chips placed")
        for position in selected:
            if position.skip:
                self.count(f"skip marks in lane {position.lane}")
            elif position.first:
                self.count(f"first chips in lane {position.lane}")
            elif position.error != 0:
                self.count("chips with an error")


def build_main(recorder, seed):
    """Every stage in normal traffic, at its limits, and across resets.

    One lane takes half the input rate of two, so its runs have gaps.
    """
    random.seed(seed)
    gaps = 0.0 if recorder.lanes == 2 else 0.5
    recorder.reset(3)

    # tracking at, above and below 2.0 samples per chip
    source = stimulus.generate(2500, samples_per_chip=2.0, gap_probability=gaps, seed=seed)
    recorder.run(source.port())
    recorder.reset(1)
    source = stimulus.generate(2000, samples_per_chip=2.05, sample_offset=1.2, gap_probability=gaps, seed=seed + 1)
    recorder.run(source.port(), Config(tl_t_nom=round(2.05 * (1 << 20))), cycles=1700)
    recorder.reset(2)
    source = stimulus.generate(2000, samples_per_chip=1.97, gap_probability=gaps, seed=seed + 2)
    recorder.run(source.port())
    recorder.reset(1)

    # more gaps in the input
    source = stimulus.generate(2000, samples_per_chip=2.0, gap_probability=gaps + 0.25, seed=seed + 3)
    recorder.run(source.port(), Config(tl_kp=6, tl_ki=12))
    recorder.reset(4)

    # full-scale noise with gains and intervals changed in mid-run
    cycles = 4000
    recorder.run(random_port(cycles, gaps + 0.1), Config(tl_kp=2, tl_ki=3), random_changes(cycles, 200, True))
    recorder.reset(1)
    cycles = 2000
    recorder.run(random_port(cycles, gaps), Config(tl_kp=0, tl_ki=0), random_changes(cycles, 60, True))
    recorder.reset(2)

    # errors of one sign that saturate the error and the integral both ways
    # and bring the integral back to where the interval follows it
    recorder.run(random_port(4000, gaps), Config(tl_kp=3, tl_ki=0), lanes=PatternLanes(PATTERN_LEVEL))
    recorder.reset(2)

    # an interval too short for the input: slips, and with one lane overruns
    # and a wrapping lag
    recorder.run(random_port(1500, 0.0), Config(tl_t_nom=T_MIN, tl_kp=15, tl_ki=31))
    recorder.reset(3)

    # short runs cut in mid-traffic
    for number in range(4):
        source = stimulus.generate(300, samples_per_chip=2.0, gap_probability=gaps, seed=seed + 10 + number)
        recorder.run(source.port(), cycles=random.randint(20, 300))
        recorder.reset(random.randint(1, 4))


def build_saturate(recorder, seed):
    """An interval too short for the input until the status counters saturate."""
    random.seed(seed)
    cycles = 240000 if recorder.lanes == 2 else 160000
    recorder.reset(3)
    recorder.run(random_port(cycles, 0.0), Config(tl_t_nom=T_MIN, tl_kp=15, tl_ki=31))
    last = recorder.lines[-1]
    wanted = ("st_slips",) if recorder.lanes == 2 else ("st_slips", "st_overruns")
    for name in wanted:
        if last[name] != 0xFFFF:
            sys.exit(f"{name} reaches only {last[name]} in {cycles} cycles")
    recorder.reset(2)


def pack(values, width):
    word = 0
    for number, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * number)
    return word


def line_text(cycle, line, lanes):
    config = line["config"]
    present = line["lanes"]
    selects = line["selects"]

    # lanes without a chip carry noise, which the unit must ignore
    def lane_value(position, name):
        if position is None:
            return random.randint(-32767, 32767)
        return getattr(position, name)

    text = [f"{cycle:x}", f"{line['rst_n']:x}", f"{line['in_valid']:x}"]
    text.append(f"{pack([int(p is not None) for p in present], 1):x}")
    text.append(f"{pack([int(p is not None and p.skip) for p in present], 1):x}")
    text.append(f"{pack([int(p is not None and p.first) for p in present], 1):x}")
    for name in ("on_i", "on_q", "mid_i", "mid_q"):
        text.append(f"{pack([lane_value(p, name) for p in present], 16):0{4 * lanes}x}")
    text += [f"{config.tl_t_nom:06x}", f"{config.tl_kp:x}", f"{config.tl_ki:02x}"]

    text.append(f"{pack([int(p is not None) for p in selects], 1):x}")
    text.append(f"{pack([int(p is not None and p.skip) for p in selects], 1):x}")
    text.append(f"{pack([int(p is not None and p.first) for p in selects], 1):x}")
    ports = []
    for position in selects:
        ports += list(position.selects) if position is not None else [0] * 8
    text.append(f"{pack(ports, 6):0{12 * lanes}x}")
    text.append(f"{pack([p.mu_on if p is not None else 0 for p in selects], 12):0{3 * lanes}x}")
    text.append(f"{pack([p.mu_mid if p is not None else 0 for p in selects], 12):0{3 * lanes}x}")
    text += [f"{line['st_t']:06x}", f"{line['st_lag'] & 0xFF:02x}", f"{line['st_slips']:04x}", f"{line['st_overruns']:04x}"]
    return " ".join(text)


def main():
    parser = argparse.ArgumentParser(description="Vectors for the timing loop testbench")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--case", choices=("main", "saturate"), default="main")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # a failed run leaves no vectors behind for the testbench to read
    Path(args.output).unlink(missing_ok=True)
    recorder = Recorder(args.lanes)
    if args.case == "main":
        build_main(recorder, args.seed)
    else:
        build_saturate(recorder, args.seed)

    random.seed(args.seed + 1000)
    with open(args.output, "w") as handle:
        handle.write(f"{len(recorder.lines):x}\n")
        for cycle, line in enumerate(recorder.lines):
            handle.write(line_text(cycle, line, args.lanes) + "\n")
    for name in sorted(recorder.counts):
        print(f"{name}: {recorder.counts[name]}")
    print(f"{len(recorder.lines)} cycles written to {args.output}")


if __name__ == "__main__":
    main()
