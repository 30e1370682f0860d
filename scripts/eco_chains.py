#!/usr/bin/env python3
import argparse
import json
import re
import sys

from scan_shift import Failures, Netlist, read_cells, trace

REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def chains_of(path, cells, failures, label):
    print(f"{label}: {path}")
    return trace(Netlist(path), cells, "scan_in", "scan_out", failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--summary", help="the ECO's patch summary, with the registers it adds and removes")
    arguments = parser.parse_args()

    failures = Failures()
    cells = read_cells(arguments.model)
    released = chains_of(arguments.released, cells, failures, "released")
    eco = chains_of(arguments.eco, cells, failures, "eco")
    added, removed = set(), set()
    if arguments.summary:
        summary = json.load(open(arguments.summary))
        added = set(summary["added_registers"])
        removed = set(summary["removed_registers"])

    # every released flop keeps its chain and its place in the order; added flops may stand between them
    failures.check(sorted(released) == sorted(eco) and bool(released),
                   f"chains: {len(eco)} in the ECO, {len(released)} released")
    for index in sorted(set(released) & set(eco)):
        before = [register_name(name) for name in released[index]["members"] if register_name(name) not in removed]
        after = [register_name(name) for name in eco[index]["members"]]
        kept = [name for name in after if name not in added]
        inserted = len(after) - len(kept)
        first = next((i for i, (a, b) in enumerate(zip(before, kept)) if a != b), min(len(before), len(kept)))
        same = before == kept and released[index]["inverted"] == eco[index]["inverted"]
        failures.check(same, f"chain {index}: {len(after)} flops, {inserted} added, "
                       f"{len(released[index]['members']) - len(before)} removed"
                       + ("" if same else f", order differs from position {first} "
                          f"({before[first] if first < len(before) else 'end'} released, "
                          f"{kept[first] if first < len(kept) else 'end'} in the ECO)"))
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
