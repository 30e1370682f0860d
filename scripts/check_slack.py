#!/usr/bin/env python3
"""Fail on negative setup or hold slack in a flow report unless signoff/pending lists it."""
import argparse
import re
import sys


def worst_slack(report, delay):
    values = []
    with open(report) as handle:
        for line in handle:
            match = re.match(rf"\s*worst slack {delay}\s+(\S+)", line)
            if match:
                values.append(float(match.group(1)))
    if not values:
        raise ValueError(f"{report}: no 'worst slack {delay}' line")
    return values[-1]


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", required=True)
    parser.add_argument("--check", choices=["setup", "hold"], default="setup")
    args = parser.parse_args()
    try:
        slack = worst_slack(args.report, {"setup": "max", "hold": "min"}[args.check])
        keys = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if slack >= 0:
        print(f"PASS  {args.key} {slack:.3f} ns")
        return 0
    if args.key in keys:
        print(f"OPEN  {args.key} {slack:.3f} ns, listed in {args.pending}")
        return 0
    print(f"FAIL  {args.key} {slack:.3f} ns, not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
