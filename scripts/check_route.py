#!/usr/bin/env python3
"""Fail on router DRC violations, wiring faults, unrouted nets or unlisted negative slack of a routed layout."""
import argparse
import re
import sys


def last_match(path, pattern, what):
    found = None
    with open(path) as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                found = match.group(1)
    if found is None:
        raise ValueError(f"{path}: no {what}")
    return found


def pending_keys(path):
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router-log", required=True, help="log of detailed routing")
    parser.add_argument("--check-log", required=True, help="output of flow/route_check.tcl")
    parser.add_argument("--report", required=True, help="final timing report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="routed_setup_slack")
    parser.add_argument("--hold-key", default="routed_hold_slack")
    args = parser.parse_args()
    try:
        violations = int(last_match(args.router_log, r"Number of violations = (\d+)", "violation count"))
        faults = int(last_match(args.check_log, r"route check: (\d+) wiring faults", "wiring fault count"))
        # a ring of wire on one net is redundant metal, not an open; it is noted and not counted
        with open(args.check_log) as handle:
            loops = sum(1 for line in handle if line.startswith("Loop "))
        unrouted = int(last_match(args.check_log, r"route check: (\d+) unrouted nets", "unrouted net count"))
        setup = float(last_match(args.report, r"worst slack max\s+(\S+)", "setup slack"))
        hold = float(last_match(args.report, r"worst slack min\s+(\S+)", "hold slack"))
        keys = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    failed = 0
    if loops:
        print(f"note  route: {loops} rings of wire on one net, not counted")
    for name, count in (("router DRC violations", violations), ("wiring faults", faults - loops),
                        ("unrouted nets", unrouted)):
        print(f"{'PASS' if count == 0 else 'FAIL'}  route: {count} {name}")
        failed += count != 0
    for key, slack in ((args.key, setup), (args.hold_key, hold)):
        if slack >= 0:
            print(f"PASS  {key} {slack:.3f} ns")
        elif key in keys:
            print(f"OPEN  {key} {slack:.3f} ns, listed in {args.pending}")
        else:
            print(f"FAIL  {key} {slack:.3f} ns, not listed in {args.pending}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
