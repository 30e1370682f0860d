#!/usr/bin/env python3
"""Hold the final report's window and clock figures to the floorplan and clocking targets."""
import argparse
import re
import sys

SRAM_COUNT = 8
LANES = ("u_lane0", "u_lane1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="final report with the window and clock lines")
    parser.add_argument("--advance", type=float, default=0.3, help="SRAM clock advance aimed at, in ns")
    parser.add_argument("--advance-tolerance", type=float, default=0.1)
    # two bins of the density report: no other unit's row of cells fits between
    parser.add_argument("--lane-gap", type=float, default=40.0, help="largest gap from the region to a lane, in um")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL  {error}")
        return 1

    region = [re.match(r"window region: (\d+) cells, (\d+) outside the region, peak density (\S+) in (\S+) um bins", line)
              for line in lines]
    region = [match for match in region if match]
    reads = [re.match(r"window read paths: worst slack (\S+) ns, from (\S+) to (\S+)", line) for line in lines]
    reads = [match for match in reads if match]
    lanes = {}
    for line in lines:
        match = re.match(r"window lane: (\S+) cells .* (\S+) um from the region$", line)
        if match:
            lanes[match.group(1)] = float(match.group(2))
    srams = {}
    for line in lines:
        match = re.match(r"clock report: (\S+) clock (\S+) ns, read registers (\S+) ns, (\S+) ns early$", line)
        if match:
            srams[match.group(1)] = float(match.group(4))
    ports = [line for line in lines if re.match(r"clock report: \S+ port registers", line)]

    failed = 0

    def check(ok, text):
        nonlocal failed
        print(("PASS  " if ok else "FAIL  ") + text)
        failed += not ok

    if not region or not reads:
        check(False, f"{args.report}: no window region or read path line")
    else:
        members, outside, peak, bin_size = region[-1].groups()
        check(int(members) > 0 and int(outside) == 0,
              f"window: {outside} of {members} cells outside the region (peak density {peak} in {bin_size} um bins)")
        slack, start, end = reads[-1].groups()
        check(float(slack) > 0, f"window: worst read-path slack {float(slack):.3f} ns, {start} to {end}")
    for lane in LANES:
        if lane not in lanes:
            check(False, f"window: no line for {lane}")
        else:
            check(lanes[lane] <= args.lane_gap,
                  f"window: {lane} {lanes[lane]:.1f} um from the region (at most {args.lane_gap:.1f})")
    check(len(srams) == SRAM_COUNT, f"clocks: {len(srams)} SRAM lines, {SRAM_COUNT} expected")
    for name, advance in sorted(srams.items()):
        check(abs(advance - args.advance) <= args.advance_tolerance,
              f"clocks: {name} {advance:.3f} ns ahead of its read registers "
              f"(target {args.advance:.2f} +/- {args.advance_tolerance:.2f})")
    check(len(ports) == 2, f"clocks: {len(ports)} port-register lines, 2 expected")
    for line in ports:
        print("info  " + line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
