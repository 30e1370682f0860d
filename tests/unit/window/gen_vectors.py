#!/usr/bin/env python3
"""Vectors for the sample window testbench, from the reference model.

Each line is one cycle: reset, the sample port and the read selects, then the
ports to check, the input register's valid and the read data expected in that
cycle. A port is checked once its entry has been written since the start. The
last part reads with the selects of the chips that the model's NCO places
while it skips positions at the top of the lag band.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.tcr_model import FRACTION_BITS, WINDOW_SIZE, Config, TcrModel  # noqa: E402

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047


class Window:
    def __init__(self, lanes):
        self.lanes = lanes
        self.ports = 8 * lanes
        self.model = TcrModel(lanes=lanes)
        self.written = []
        self.lines = []
        self.sample_count = 0
        self.numbers = [None] * WINDOW_SIZE
        self.nco_reads = 0

    def restart(self, config):
        """A fresh model after a core reset. Its NCO places the reads, and the entries keep their values."""
        window = self.model.window
        self.model = TcrModel(config, lanes=self.lanes)
        self.model.window = list(window)
        self.sample_count = 0
        self.numbers = [None] * WINDOW_SIZE

    def nco_selects(self):
        """Selects of the chips read in this cycle, with the sample numbers they must find."""
        placed = self.model.placed.get(self.model.cycle - 2, [])
        if not placed:
            return None, None
        selects = [0] * self.ports
        wanted = {}
        for position in placed:
            interval = self.model.cycles[position.nco_cycle].interval
            base = position.sample_position >> FRACTION_BITS
            middle = (position.sample_position - (interval >> 1)) >> FRACTION_BITS
            numbers = [base - 1 + k for k in range(4)] + [middle - 1 + k for k in range(4)]
            for port, select in enumerate(position.selects):
                selects[8 * position.lane + port] = select
                wanted[8 * position.lane + port] = numbers[port]
        return selects, wanted

    def cycle(self, valid, reset=False, selects=None):
        model = self.model

        # the model has no reset, so the core reset is applied to its input
        # register and write pointer here, and the entries keep their values
        accepted = valid
        if reset:
            model.in_valid = 0
            model.write_pointer = 0
            accepted = 0

        samples_i = [random_sample() for _ in range(4)]
        samples_q = [random_sample() for _ in range(4)]
        wanted = None
        if selects == "nco":
            selects, wanted = self.nco_selects()
        if selects is None:
            selects = [self.pick() for _ in range(self.ports)]
        check = [select in self.written for select in selects]
        data = [model.window[select] for select in selects]
        self.lines.append((0 if reset else 1, valid, samples_i, samples_q, selects, check, model.in_valid, data))

        # a read placed by the nco must find the sample that its chip names
        if wanted:
            for port, number in wanted.items():
                if self.numbers[selects[port]] != number:
                    raise ValueError(f"cycle {model.cycle}: port {port} reads sample {self.numbers[selects[port]]}, not {number}")
                self.nco_reads += 1

        # entries written at the end of this cycle, newest last
        if model.in_valid:
            for k in range(4):
                entry = (model.write_pointer + k) % WINDOW_SIZE
                if entry in self.written:
                    self.written.remove(entry)
                self.written.append(entry)
                self.numbers[entry] = self.sample_count + k
            self.sample_count += 4
        model.step(accepted, samples_i, samples_q)

    def pick(self):
        if self.written and random.random() < 0.5:
            return random.choice(self.written[-8:])
        return random.randrange(WINDOW_SIZE)


def random_sample():
    return random.choice([SAMPLE_MIN, SAMPLE_MAX, random.randint(SAMPLE_MIN, SAMPLE_MAX)])


def build(lanes, seed):
    random.seed(seed)
    window = Window(lanes)

    # reset, then one valid cycle at once
    for _ in range(3):
        window.cycle(1, reset=True)
    window.cycle(1)

    # every cycle valid, as in ordinary traffic
    for _ in range(300):
        window.cycle(1)

    # every select value on every port
    for select in range(WINDOW_SIZE):
        window.cycle(0, selects=[(select + port) % WINDOW_SIZE for port in range(window.ports)])

    # gaps of every length up to 50 cycles
    for _ in range(400):
        window.cycle(int(random.random() < 0.6))
    for gap in (1, 2, 5, 13, 50):
        for _ in range(gap):
            window.cycle(0)
        for _ in range(random.randint(1, 15)):
            window.cycle(1)

    # resets in mid traffic, each followed by a valid cycle
    for length in (1, 2, 5):
        for _ in range(random.randint(5, 30)):
            window.cycle(int(random.random() < 0.8))
        for _ in range(length):
            window.cycle(random.randint(0, 1), reset=True)
        for _ in range(random.randint(3, 20)):
            window.cycle(1)

    # random traffic
    for _ in range(1500):
        window.cycle(int(random.random() < 0.9))

    # reads placed by the nco at T = 1.9375, so the lag climbs to the top of the
    # band after some 270 cycles and positions are skipped from then on; one lane
    # gets every other cycle
    for _ in range(2):
        window.cycle(1, reset=True)
    window.restart(Config(tl_t_nom=0x1F0000, tl_kp=15, tl_ki=31))
    for cycle in range(900):
        window.cycle(1 if lanes == 2 else 1 - cycle % 2, selects="nco")
    if window.model.st_slips == 0 or window.model.st_overruns:
        raise ValueError(f"{window.model.st_slips} skips and {window.model.st_overruns} overruns in the nco reads")
    window.slips = window.model.st_slips
    return window


def pack(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * position)
    return word


def write(lines, lanes, path):
    ports = 8 * lanes
    with open(path, "w") as handle:
        handle.write(f"{lanes:x} {len(lines):x}\n")
        for cycle, (reset_n, valid, samples_i, samples_q, selects, check, in_valid, data) in enumerate(lines):
            entries = [((value_i & 0xFFF) << 12) | (value_q & 0xFFF) for value_i, value_q in data]
            text = [
                f"{cycle:x}",
                f"{reset_n:x}",
                f"{valid:x}",
                f"{pack(samples_i, 12):012x}",
                f"{pack(samples_q, 12):012x}",
                f"{pack(selects, 6):0{ports * 6 // 4}x}",
                f"{pack([int(flag) for flag in check], 1):0{ports // 4}x}",
                f"{in_valid:x}",
                f"{pack(entries, 24):0{ports * 6}x}",
            ]
            handle.write(" ".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Vectors for the sample window testbench")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    window = build(args.lanes, args.seed)
    write(window.lines, args.lanes, args.output)
    print(f"{len(window.lines)} cycles written to {args.output}, {window.nco_reads} reads placed by the NCO, {window.slips} skips")


if __name__ == "__main__":
    main()
