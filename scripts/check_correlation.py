#!/usr/bin/env python3
"""Hold the flow's final timing to the sign-off's, setup at the slow corner and hold at the fast.

The flow must not read the worst slack, its own worst endpoints or the sign-off's worst endpoints better than the
sign-off does by more than the tolerance. Where it reads them worse, the difference is reported and allowed.

A latch whose data arrives while it is open borrows what it needs, so both timers read its data pin at zero slack,
and thousands of such pins tie at the top of either list in no fixed order. The setup lists leave out the pins that
the report names on latch_end lines; the worst slack still counts them."""
import argparse
import re
import sys

CHECKS = ("setup", "hold")


def read_flow(paths):
    endpoints = {}
    latches = set()
    worst = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"endpoint (setup|hold) (slow|fast) (\S+) (\S+)$", line.strip())
                if match:
                    endpoints.setdefault(match.group(1), {})[match.group(4)] = float(match.group(3))
                match = re.match(r"latch_end (\S+)$", line.strip())
                if match:
                    latches.add(match.group(1))
                match = re.match(r"worst slack (max|min) (-?\d+\.\d+)$", line.strip())
                if match:
                    check = "setup" if match.group(1) == "max" else "hold"
                    worst[check] = min(float(match.group(2)), worst.get(check, float("inf")))
    return endpoints, latches, worst


def read_signoff(path, delay):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: slack line with {len(fields)} fields")
            slack = float(fields[4])
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, nargs="+", help="final timing reports with their endpoint lines")
    parser.add_argument("--setup", required=True, help="the sign-off's slow-corner timing table")
    parser.add_argument("--hold", required=True, help="the sign-off's fast-corner timing table")
    parser.add_argument("--tolerance", type=float, default=0.025, help="largest optimism of the flow, in ns")
    parser.add_argument("--count", type=int, default=20, help="endpoints compared from each side")
    args = parser.parse_args()

    failures = 0
    try:
        flow, latches, flow_worsts = read_flow(args.report)
        tables = {"setup": read_signoff(args.setup, "max"), "hold": read_signoff(args.hold, "min")}
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    for check in CHECKS:
        signoff = tables[check]
        ours = flow.get(check, {})
        if len(ours) < args.count:
            print(f"FAIL  {check}: {len(ours)} endpoint lines in the final report, {args.count} expected")
            failures += 1
            continue
        if not signoff:
            print(f"FAIL  {check}: no slack line in the sign-off's table")
            failures += 1
            continue

        # the report's worst slack line counts every end, the latches' too
        flow_worst = min(min(ours.values()), flow_worsts.get(check, float("inf")))
        signoff_worst = min(signoff.values())
        difference = flow_worst - signoff_worst
        status = "pass" if difference <= args.tolerance else "FAIL"
        failures += status == "FAIL"
        print(f"{status}  {check}: worst slack {flow_worst:.3f} ns in the flow, {signoff_worst:.3f} ns at sign-off, "
              f"{difference * 1000:+.0f} ps")

        # the flow's worst endpoints, then the sign-off's, for setup without the latches' data pins
        if check == "setup" and latches:
            left_out = len(latches & set(signoff))
            print(f"info  setup: {left_out} latch data pins at sign-off and {len(latches & set(ours))} in the flow's "
                  f"lines left out of the endpoint lists")
            ours = {pin: slack for pin, slack in ours.items() if pin not in latches}
            signoff = {pin: slack for pin, slack in signoff.items() if pin not in latches}
            if len(ours) < args.count:
                print(f"FAIL  {check}: {len(ours)} endpoint lines in the final report without latches, "
                      f"{args.count} expected")
                failures += 1
                continue
        flow_first = sorted(ours, key=ours.get)[:args.count]
        signoff_first = sorted(signoff, key=signoff.get)[:args.count]
        offsets = []
        for side, pins in (("flow", flow_first), ("sign-off", signoff_first)):
            for pin in pins:
                if pin not in signoff:
                    print(f"FAIL  {check}: {pin} is not timed at sign-off")
                    failures += 1
                    continue
                if pin not in ours:
                    print(f"FAIL  {check}: {pin} at {signoff[pin]:.3f} ns at sign-off is not among the flow's "
                          f"{len(ours)} worst endpoints")
                    failures += 1
                    continue
                offset = ours[pin] - signoff[pin]
                offsets.append(offset)
                print(f"      {check} {side:8s} {pin:60s} {ours[pin]:8.3f} {signoff[pin]:8.3f} "
                      f"{offset * 1000:+6.0f} ps")
        if offsets:
            optimism, pessimism = max(offsets), min(offsets)
            status = "pass" if optimism <= args.tolerance else "FAIL"
            failures += status == "FAIL"
            print(f"{status}  {check}: worst {args.count} endpoints of each side read {optimism * 1000:+.0f} to "
                  f"{pessimism * 1000:+.0f} ps against sign-off (at most {args.tolerance * 1000:+.0f} ps allowed)")

    print(f"{'FAIL' if failures else 'PASS'}  correlation: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
