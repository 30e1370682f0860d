#!/usr/bin/env python3
"""Vectors for the Farrow lane testbench, from the reference model.

Each line is one cycle: the lane's inputs, then the flags and interpolants
expected in that cycle, and whether the interpolants must hold their previous
value because the lane's clock was gated off.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import stimulus  # noqa: E402
from model.tcr_model import FRACTION_BITS, Config, TcrModel, farrow  # noqa: E402

LATENCY = 5
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
MU_MAX = 4095


def interpolate(taps, mu_on, mu_mid):
    return (
        farrow([tap[0] for tap in taps[0:4]], mu_on),
        farrow([tap[1] for tap in taps[0:4]], mu_on),
        farrow([tap[0] for tap in taps[4:8]], mu_mid),
        farrow([tap[1] for tap in taps[4:8]], mu_mid),
    )


def random_taps():
    return [(random.randint(SAMPLE_MIN, SAMPLE_MAX), random.randint(SAMPLE_MIN, SAMPLE_MAX)) for _ in range(8)]


class Lane:
    """The lane's flag pipeline and what it shows in each cycle."""

    def __init__(self):
        self.lines = []
        self.stages = [None] * (LATENCY - 1)
        self.shown = None
        self.values = (0, 0, 0, 0)
        self.hold = False

    def cycle(self, skip=None, first=False, taps=None, mu_on=None, mu_mid=None, expected=None, reset=False):
        """One cycle, with a chip unless skip is None."""
        if taps is None:
            taps = random_taps()
        if mu_on is None:
            mu_on = random.randint(0, MU_MAX)
        if mu_mid is None:
            mu_mid = random.randint(0, MU_MAX)

        # the flags clear as soon as the reset is asserted
        if reset:
            self.stages = [None] * (LATENCY - 1)
            self.shown = None
        present = skip is not None
        busy = present or any(stage is not None for stage in self.stages)
        if self.shown is None:
            flags = (0, 0, 0)
        else:
            flags = (1, int(self.shown[0]), int(self.shown[1]))
            self.values = self.shown[2]

        inputs = (int(present), int(bool(skip)), int(first), mu_on, mu_mid, taps)
        self.lines.append((0 if reset else 1, inputs, flags, self.values, self.hold))

        # end of the cycle, the datapath loads only while the lane is busy
        self.hold = not busy
        if reset:
            return
        entering = None
        if present:
            values = interpolate(taps, mu_on, mu_mid)
            if expected is not None and expected != values:
                raise ValueError(f"model interpolants {expected} differ from farrow() {values}")
            entering = (skip, first, values)
        self.shown = self.stages[-1]
        self.stages = [entering] + self.stages[:-1]

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()


def corner_taps():
    patterns = [
        [SAMPLE_MAX] * 4,
        [SAMPLE_MIN] * 4,
        [SAMPLE_MIN, SAMPLE_MAX, SAMPLE_MIN, SAMPLE_MAX],
        [SAMPLE_MAX, SAMPLE_MIN, SAMPLE_MAX, SAMPLE_MIN],
        [SAMPLE_MIN, SAMPLE_MAX, SAMPLE_MAX, SAMPLE_MIN],
        [SAMPLE_MAX, SAMPLE_MIN, SAMPLE_MIN, SAMPLE_MAX],
        [0, SAMPLE_MAX, SAMPLE_MIN, 0],
        [0, 0, 0, 0],
        [-1, -1, -1, -1],
        [1, -1, 1, -1],
    ]
    for pattern_i in patterns:
        for pattern_q in patterns:
            yield list(zip(pattern_i, pattern_q)) + list(zip(pattern_q, pattern_i))


def model_positions(cycles, samples_per_chip, gaps, seed, lane):
    """Chips of one lane from a model run, by the cycle of their window read."""
    source = stimulus.generate(cycles, samples_per_chip=samples_per_chip, gap_probability=gaps, seed=seed)
    config = Config(tl_t_nom=round(samples_per_chip * 2**FRACTION_BITS))
    model = TcrModel(config, lanes=2).run(source.port())
    placed = {}
    for position in model.positions:
        if position.lane == lane:
            placed[position.read_cycle] = position
    return placed


def build(seed):
    random.seed(seed)
    lane = Lane()

    # reset
    for _ in range(4):
        lane.cycle(reset=True)
    lane.idle(3)

    # corner taps and fractions, back to back
    for taps in corner_taps():
        mu = random.choice([0, 1, 2047, 2048, 4094, MU_MAX])
        lane.cycle(False, False, taps, mu, MU_MAX - mu)
    for mu in range(0, MU_MAX + 1, 15):
        lane.cycle(False, False, None, mu, MU_MAX - mu)
    lane.idle(8)

    # random traffic with gaps, skip marks and long idle runs
    for _ in range(1500):
        choice = random.random()
        if choice < 0.03:
            lane.idle(random.randint(6, 14))
        elif choice < 0.75:
            mu_on = random.choice([0, MU_MAX, random.randint(0, MU_MAX)])
            lane.cycle(random.random() < 0.1, random.random() < 0.2, None, mu_on)
        else:
            lane.cycle()

    # resets in mid traffic, each followed at once by a position
    for length in (1, 2, 1, 3):
        for _ in range(random.randint(1, 4)):
            lane.cycle(False, False)
        for _ in range(length):
            if random.random() < 0.5:
                lane.cycle(False, False, reset=True)
            else:
                lane.cycle(reset=True)
        for _ in range(random.randint(1, 7)):
            lane.cycle(random.random() < 0.2, True)
        lane.idle(8)

    # chips of model runs, above 2.0 samples per chip, at 2.0 with input gaps,
    # and below 2.0, where positions are skipped from about cycle 330 on
    for samples_per_chip, gaps, offset, number in ((2.05, 0.0, 1, 0), (2.0, 0.2, 2, 1), (1.95, 0.0, 3, 0)):
        cycles = 1200
        placed = model_positions(cycles, samples_per_chip, gaps, seed + offset, number)
        for cycle in range(cycles):
            position = placed.get(cycle)
            if position is None:
                lane.cycle()
                continue
            taps = list(zip(position.taps_i, position.taps_q))
            expected = (position.on_i, position.on_q, position.mid_i, position.mid_q)
            lane.cycle(position.skip, position.first, taps, position.mu_on, position.mu_mid, expected)
    lane.idle(8)
    return lane.lines


def pack_taps(taps):
    word = 0
    for port, (value_i, value_q) in enumerate(taps):
        word |= (((value_i & 0xFFF) << 12) | (value_q & 0xFFF)) << (24 * port)
    return word


def write(lines, path):
    with open(path, "w") as handle:
        handle.write(f"{len(lines):x}\n")
        for cycle, (reset_n, inputs, flags, values, hold) in enumerate(lines):
            pos, skip, first, mu_on, mu_mid, taps = inputs
            text = [f"{cycle:x}", f"{reset_n:x}", f"{pos:x}", f"{skip:x}", f"{first:x}", f"{mu_on:03x}", f"{mu_mid:03x}"]
            text.append(f"{pack_taps(taps):048x}")
            text += [f"{flag:x}" for flag in flags]
            text.append(f"{int(hold):x}")
            text += [f"{value & 0xFFFF:04x}" for value in values]
            handle.write(" ".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Vectors for the Farrow lane testbench")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    lines = build(args.seed)
    write(lines, args.output)
    marked = sum(1 for _, inputs, _, _, _ in lines if inputs[0] and inputs[1])
    print(f"{len(lines)} cycles written to {args.output}, {marked} chips with a skip mark")


if __name__ == "__main__":
    main()
