#!/usr/bin/env python3
"""Split a sign-off run's power by group, by the kind of cell and by unit."""
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict

from repair_census import KIND_ORDER, kind_of, rst_table, text_table

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PIN_HEADER = ["instance", "cell", "internal_w", "clock_pin_w"]
MACRO = re.compile(r"RM_\w+")
CLOCK_GATE = re.compile(r".*_(slgcp|lgcp)_\d+")
TREE_LEAF = re.compile(r"clkbuf_leaf_.*")
PHYSICAL = re.compile(r".*_(fill|decap|antenna)\w*")
# sums of rows are held to the sign-off's figures within rounding of its report
TOLERANCE_MW = 0.0005


class Power:
    def __init__(self):
        self.cells = 0
        self.values = [0.0, 0.0, 0.0]

    def add(self, internal, switching, leakage, cells=1):
        self.cells += cells
        self.values = [self.values[0] + internal, self.values[1] + switching, self.values[2] + leakage]

    def join(self, other):
        self.add(*other.values, cells=other.cells)

    @property
    def total(self):
        return sum(self.values)


def read_table(path, header):
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise ValueError(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}") from None
            yield number, fields[0], fields[1], values


def read_instances(path):
    instances = {}
    for number, name, cell, (internal, switching, leakage, total) in read_table(path, INSTANCE_HEADER):
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise ValueError(f"{path}:{number}: the total of {name} is not the sum of its parts")
        instances[name] = (cell, internal, switching, leakage)
    if not instances:
        raise ValueError(f"{path}: no instance")
    return instances


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                groups.setdefault(fields[2], fields[1])
    if not groups:
        raise ValueError(f"{path}: no GROUP line")
    return groups


def read_loads(path):
    loads = defaultdict(list)
    with open(path) as handle:
        if handle.readline().rstrip("\n") != "driver\tload":
            raise ValueError(f"{path}:1: header is not driver load")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            loads[fields[0]].append(fields[1])
    return loads


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def assign_units(names, loads):
    """Unit of each top-level cell: the unit with most of the unit cells that its fan-out reaches."""
    reached = {}

    def reach(driver, path):
        if driver in reached:
            return reached[driver]
        counts = Counter()
        for load in loads.get(driver, []):
            unit = unit_of(load)
            if unit:
                counts[unit] += 1
            elif load not in path:
                counts.update(reach(load, path | {load}))
        reached[driver] = counts
        return counts

    assigned = {}
    for name in names:
        counts = reach(name, {name})
        if counts:
            assigned[name] = min(counts, key=lambda unit: (-counts[unit], unit))
    return assigned


def plain(text):
    return text[1:] if text.startswith("-") and not text.strip("-0.") else text


def mw(value):
    return plain(f"{1e3 * value:.3f}")


def share(value, total):
    return plain(f"{100 * value / total:.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="a sign-off run's power/instances.tsv")
    parser.add_argument("--groups", required=True, help="a sign-off run's power/clocks.log, which names its groups")
    parser.add_argument("--report", required=True, help="that run's report.json")
    parser.add_argument("--clock-pins", required=True, help="registers' clock-pin power, from flow/power_groups.tcl")
    parser.add_argument("--loads", required=True, help="loads of the top-level cells, from flow/power_groups.tcl")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    args = parser.parse_args()

    try:
        instances = read_instances(args.instances)
        groups = read_groups(args.groups)
        figures = json.load(open(args.report))["figures"]
        signed = {key: figures[f"{key}_mw"] / 1e3 for key in
                  ("power", "internal_power", "switching_power", "leakage_power", "clock_power", "sequential_power",
                   "combinational_power", "macro_power")}
        clock_pins = {name: values for _, name, _, values in read_table(args.clock_pins, CLOCK_PIN_HEADER)}
        loads = read_loads(args.loads)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1

    # rows of the group table
    parts = defaultdict(Power)
    tree = defaultdict(Power)
    quiet = defaultdict(Power)
    failures = []
    worst = (0.0, "")
    for name, (cell, internal, switching, leakage) in instances.items():
        group = groups.get(name)
        if MACRO.fullmatch(cell):
            parts[("SRAMs", "macros")].add(internal, switching, leakage)
        elif group == "clock":
            if CLOCK_GATE.fullmatch(cell):
                part = "clock gates"
            elif kind_of(name, cell) == "SRAM clock taps":
                part = "SRAM clock taps"
            else:
                part = "tree leaf buffers" if TREE_LEAF.fullmatch(name) else "tree upper buffers"
                tree[cell].add(internal, switching, leakage)
            parts[("clock network", part)].add(internal, switching, leakage)
        elif group == "sequential":
            if name not in clock_pins:
                failures.append(f"{name} is a register without a clock-pin figure in {args.clock_pins}")
                continue
            full, clock_pin = clock_pins[name]
            if clock_pin > 0 and abs(full - clock_pin) <= 1e-6 * full:
                quiet[unit_of(name) or "top level"].add(clock_pin, 0.0, 0.0)
            # the clock-pin figure must come from the same setup as the sign-off's own
            error = abs(full - internal) / max(abs(internal), 1e-12)
            worst = max(worst, (error, name))
            parts[("clock network", "register clock pins")].add(clock_pin, 0.0, 0.0, cells=0)
            parts[("registers", "data, output and leakage")].add(internal - clock_pin, switching, leakage)
        elif PHYSICAL.fullmatch(cell):
            parts[("combinational", "filler and antenna diodes")].add(internal, switching, leakage)
        else:
            kind = kind_of(name, cell)
            parts[("combinational", "synthesized logic" if kind == "synthesized" else kind)].add(
                internal, switching, leakage)
    if worst[0] > 1e-3:
        failures.append(f"{worst[1]}: internal power {100 * worst[0]:.2f}% off the sign-off's in {args.clock_pins}")

    # sums against the sign-off's figures
    total = Power()
    for power in parts.values():
        total.join(power)
    groups_total = defaultdict(float)
    for (group, _), power in parts.items():
        groups_total[group] += power.total
    clock_pins_total = parts[("clock network", "register clock pins")].total
    checks = [
        ("power", total.total),
        ("internal_power", total.values[0]),
        ("switching_power", total.values[1]),
        ("leakage_power", total.values[2]),
        ("macro_power", groups_total["SRAMs"]),
        ("clock_power", groups_total["clock network"] - clock_pins_total),
        ("sequential_power", groups_total["registers"] + clock_pins_total),
        ("combinational_power", groups_total["combinational"]),
    ]
    for key, value in checks:
        if abs(value - signed[key]) * 1e3 > TOLERANCE_MW:
            failures.append(f"{key}: rows add up to {mw(value)} mW, and the sign-off gives {mw(signed[key])} mW")

    order = {"SRAMs": 0, "clock network": 1, "registers": 2, "combinational": 3}
    part_order = ["macros", "tree upper buffers", "tree leaf buffers", "SRAM clock taps", "clock gates",
                  "register clock pins", "data, output and leakage", "synthesized logic"] + KIND_ORDER + [
                  "filler and antenna diodes"]
    keys = sorted(parts, key=lambda key: (order[key[0]],
                                          part_order.index(key[1]) if key[1] in part_order else len(part_order),
                                          key[1]))
    header = ["Group", "Part", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    group_rows = []
    csv_rows = []
    for index, key in enumerate(keys):
        power = parts[key]
        group_rows.append([key[0] if index == 0 or keys[index - 1][0] != key[0] else "", key[1],
                           f"{power.cells:,}" if power.cells else "",
                           *[mw(value) for value in power.values], mw(power.total),
                           share(power.total, total.total)])
        csv_rows.append(["group", key[0], key[1], power.cells, *[mw(value) for value in power.values],
                         mw(power.total)])
    group_rows.append(["total", "", f"{total.cells:,}", *[mw(value) for value in total.values], mw(total.total),
                       "100.0"])

    # units, with the top-level cells charged to the unit that their fan-out reaches most
    top_level = [name for name in instances if unit_of(name) is None]
    assigned = assign_units(top_level, loads)
    own, charged = defaultdict(Power), defaultdict(Power)
    for name, (cell, internal, switching, leakage) in instances.items():
        unit = unit_of(name)
        if unit:
            own[unit].add(internal, switching, leakage)
        elif PHYSICAL.fullmatch(cell):
            charged["filler and antenna diodes"].add(internal, switching, leakage)
        else:
            charged[assigned.get(name, "top level, no unit load")].add(internal, switching, leakage)
    unit_header = ["Unit", "Own cells", "Own (mW)", "Top-level cells charged", "Charged (mW)", "Total (mW)",
                   "Share (%)"]
    unit_rows = []
    unit_sum = 0.0
    for unit in sorted(set(own) | set(charged), key=lambda unit: -(own[unit].total + charged[unit].total)):
        power = own[unit].total + charged[unit].total
        unit_sum += power
        unit_rows.append([unit, f"{own[unit].cells:,}", mw(own[unit].total), f"{charged[unit].cells:,}",
                          mw(charged[unit].total), mw(power), share(power, total.total)])
        for part, power in (("own", own[unit]), ("charged", charged[unit])):
            if power.cells:
                csv_rows.append(["unit", unit, part, power.cells, *[mw(value) for value in power.values],
                                 mw(power.total)])
    unit_rows.append(["total", f"{sum(power.cells for power in own.values()):,}",
                      mw(sum(power.total for power in own.values())),
                      f"{sum(power.cells for power in charged.values()):,}",
                      mw(sum(power.total for power in charged.values())), mw(unit_sum), "100.0"])
    if abs(unit_sum - signed["power"]) * 1e3 > TOLERANCE_MW:
        failures.append(f"units add up to {mw(unit_sum)} mW, and the sign-off gives {mw(signed['power'])} mW")

    # the tree's buffers by cell, and the registers whose only internal power is the clock pin's
    tree_header = ["Tree cell", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)"]
    tree_rows = [[cell, f"{tree[cell].cells:,}", mw(tree[cell].values[0]), mw(tree[cell].values[1]),
                  mw(tree[cell].total)] for cell in sorted(tree, key=lambda cell: -tree[cell].total)]
    quiet_header = ["Unit", "Registers", "Clock pins (mW)"]
    quiet_rows = [[unit, f"{quiet[unit].cells:,}", mw(quiet[unit].total)]
                  for unit in sorted(quiet, key=lambda unit: -quiet[unit].total)]
    quiet_rows.append(["total", f"{sum(power.cells for power in quiet.values()):,}",
                       mw(sum(power.total for power in quiet.values()))])
    for cell, power in tree.items():
        csv_rows.append(["tree", "clock network", cell, power.cells, *[mw(value) for value in power.values],
                         mw(power.total)])
    for unit, power in quiet.items():
        csv_rows.append(["quiet registers", unit, "clock pins", power.cells, *[mw(value) for value in power.values],
                         mw(power.total)])

    print(text_table(header, group_rows))
    print()
    print(text_table(unit_header, unit_rows))
    print()
    print(text_table(tree_header, tree_rows))
    print()
    print(text_table(quiet_header, quiet_rows))
    print()
    print(f"clock-pin table: {len(clock_pins):,} registers, internal power within {100 * worst[0]:.3f}% of the "
          f"sign-off's")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "group", "part", "cells", "internal_mw", "switching_mw", "leakage_mw",
                             "total_mw"])
            writer.writerows(csv_rows)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(rst_table("Power by group", header, group_rows) + "\n")
            handle.write(rst_table("Power by unit", unit_header, unit_rows) + "\n")
            handle.write(rst_table("Clock tree buffers by cell", tree_header, tree_rows) + "\n")
            handle.write(rst_table("Registers whose other pins do not switch", quiet_header, quiet_rows))
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    units = sum(1 for power in own.values() if power.cells)
    print(f"PASS  {mw(total.total)} mW in {len(keys)} parts and {units} units, "
          f"{mw(signed['power'])} mW at sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
