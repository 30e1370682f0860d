#!/usr/bin/env python3
"""Count the standard cells and area that each step of the layout flow adds, resizes and removes."""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

STAGES = ["1_synth", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt", "5_2_route",
          "6_final"]
STEP_NAMES = {
    "3_3_place_gp": "floorplan and global placement",
    "3_4_place_resized": "placement repair",
    "3_5_place_dp": "detail-place repair",
    "4_1_cts": "clock tree",
    "5_1_grt": "global route",
    "5_2_route": "routed repair",
    "6_final": "filler",
}

# cells that the flow adds, by instance name, in the order of the tables
KINDS = [
    ("clock tree", r"clk(buf|load|inv)_.*"),
    ("SRAM clock taps", r".*_clock_(buffer|delay_\d+)"),
    ("fan-out trees", r".*_tree_(\d+_\d+|inverted)"),
    ("port buffers", r"(input|output)\d+|scan_(in|out)_buffer_\d+"),
    ("fanout", r"fanout\d+"),
    ("load_slew", r"load_slew\d+"),
    ("max_cap", r"max_cap\d+"),
    ("max_length", r"max_length\d+"),
    ("wire", r"wire\d+"),
    ("split", r"split\d+"),
    ("rebuffer", r"rebuffer\d+"),
    ("hold", r"hold\d+"),
    ("remap", r"remap\d+"),
    ("antenna", r"ANTENNA_\d+"),
]
KIND_PATTERNS = [(kind, re.compile(pattern)) for kind, pattern in KINDS]
KIND_ORDER = ["synthesized", "registers", "tie cells"] + [kind for kind, _ in KINDS]
TIE_MASTER = re.compile(r".*_tie(hi|lo)")
REGISTER_MASTER = re.compile(r".*_s?df\w*")
SYNTHESIZED_TOP = re.compile(r"_\d+_")

# LEF classes of the cells that the census leaves out
LEFT_OUT = {"BLOCK": "SRAM", "CORE_SPACER": "filler", "CORE_ANTENNACELL": "antenna diode", "CORE_WELLTAP": "tap",
            "ENDCAP_PRE": "end cap", "ENDCAP_POST": "end cap"}


def kind_of(name, master):
    """Kind of a cell: its repair by name, tie cells by master, and the rest as synthesized."""
    if TIE_MASTER.fullmatch(master):
        return "tie cells"
    for kind, pattern in KIND_PATTERNS:
        if pattern.fullmatch(name):
            return kind
    if "." in name or SYNTHESIZED_TOP.fullmatch(name):
        return "synthesized"
    return re.sub(r"_?\d+$", "", name) + "*"


def read_census(path):
    cells = {}
    left_out = defaultdict(lambda: [0, 0.0])
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tmaster\ttype\tarea_um2":
            raise ValueError(f"{path}: header is not that of a cell census")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, master, lef_class, area = fields
                area = float(area)
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}") from None
            if lef_class in LEFT_OUT or not lef_class.startswith("CORE"):
                left_out[LEFT_OUT.get(lef_class, lef_class)][0] += 1
                left_out[LEFT_OUT.get(lef_class, lef_class)][1] += area
                continue
            cells[name] = (master, area)
    if not cells:
        raise ValueError(f"{path}: no standard cell")
    return cells, dict(left_out)


def compare(before, after):
    """Added, removed and resized cells of one step, by kind, as [cells, area]."""
    changes = {change: defaultdict(lambda: [0, 0.0]) for change in ("added", "resized", "removed")}
    # registers stand apart, since the scan swap changes the master of every one ahead of placement
    for name, (master, area) in after.items():
        if name not in before:
            entry = changes["added"][kind_of(name, master)]
            entry[0] += 1
            entry[1] += area
        elif before[name][0] != master:
            kind = "registers" if REGISTER_MASTER.fullmatch(master) else kind_of(name, master)
            entry = changes["resized"][kind]
            entry[0] += 1
            entry[1] += area - before[name][1]
    for name, (master, area) in before.items():
        if name not in after:
            entry = changes["removed"][kind_of(name, master)]
            entry[0] += 1
            entry[1] -= area
    return changes


def signed(area):
    return f"{area:+,.0f}" if round(area) else "0"


def total_area(cells):
    return sum(area for _, area in cells.values())


def ordered(kinds):
    known = [kind for kind in KIND_ORDER if kind in kinds]
    return known + sorted(set(kinds) - set(known))


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {value}".rstrip() for value in row[1:])
    return "\n".join(lines) + "\n"


def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="the layout's results folder")
    parser.add_argument("--tables", required=True, help="folder of the census tables, one per stage")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--report", help="a sign-off run's report.json, whose cell area the last stage must match")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    args = parser.parse_args()

    try:
        censuses = []
        for stage in args.stages:
            database = Path(args.results) / f"{stage}.odb"
            if not database.is_file():
                raise ValueError(f"{database}: missing stage database")
            table = Path(args.tables) / f"{stage}.tsv"
            if not table.is_file():
                raise ValueError(f"{table}: no census of {database}")
            censuses.append(read_census(table))
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    # each step's changes, which must account for the whole change of area
    steps = []
    for (stage_before, (before, _)), (stage_after, (after, _)) in zip(
            zip(args.stages, censuses), zip(args.stages[1:], censuses[1:])):
        changes = compare(before, after)
        change = sum(entry[1] for per_kind in changes.values() for entry in per_kind.values())
        if abs(total_area(after) - total_area(before) - change) > 0.01:
            print(f"FAIL  {stage_before} -> {stage_after}: changes of {change:.2f} um2 do not account for the area")
            return 1
        steps.append((STEP_NAMES.get(stage_after, stage_after), stage_after, changes, after))

    long_rows = []
    step_header = ["Change"] + [f"{name} ({re.match(r'[0-9_]*[0-9]', stage).group()})" for name, stage, _, _ in steps]
    area_rows = [["area before the step"] + [f"{total_area(before):,.0f}" for before, _ in censuses[:-1]]]
    count_rows = [["cells before the step"] + [f"{len(before):,}" for before, _ in censuses[:-1]]]
    added_kinds = ordered({kind for _, _, changes, _ in steps for kind in changes["added"]})
    for kind in added_kinds:
        area_rows.append([f"added {kind}"] + [f"{changes['added'][kind][1]:,.0f}" if kind in changes["added"] else ""
                                             for _, _, changes, _ in steps])
        count_rows.append([f"added {kind}"] + [f"{changes['added'][kind][0]:,}" if kind in changes["added"] else ""
                                              for _, _, changes, _ in steps])
    def summed(per_kind, keep):
        chosen = [entry for kind, entry in per_kind.items() if keep(kind)]
        return sum(entry[0] for entry in chosen), sum(entry[1] for entry in chosen)

    for label, change, keep in (("resized registers", "resized", lambda kind: kind == "registers"),
                                ("resized other cells", "resized", lambda kind: kind != "registers"),
                                ("removed synthesized cells", "removed", lambda kind: kind == "synthesized"),
                                ("removed cells of the flow", "removed", lambda kind: kind != "synthesized")):
        sums = [summed(changes[change], keep) for _, _, changes, _ in steps]
        area_rows.append([label] + [signed(area) for _, area in sums])
        count_rows.append([label] + [f"{cells:,}" for cells, _ in sums])
    area_rows.append(["net change"] + [signed(sum(e[1] for c in changes.values() for e in c.values()))
                                       for _, _, changes, _ in steps])
    area_rows.append(["area after the step"] + [f"{total_area(after):,.0f}" for _, _, _, after in steps])
    count_rows.append(["cells after the step"] + [f"{len(after):,}" for _, _, _, after in steps])
    for name, stage, changes, _ in steps:
        for change, per_kind in changes.items():
            for kind in ordered(per_kind):
                cells, area = per_kind[kind]
                long_rows.append([name, stage, change, kind, cells, f"{area:.4f}"])

    # what the last stage holds, by kind, against the sign-off's count
    last, left_out = censuses[-1]
    composition = defaultdict(lambda: [0, 0.0])
    for name, (master, area) in last.items():
        entry = composition[kind_of(name, master)]
        entry[0] += 1
        entry[1] += area
    standard_area = total_area(last)
    composition_rows = [[kind, f"{composition[kind][0]:,}", f"{composition[kind][1]:,.1f}",
                         f"{100 * composition[kind][1] / standard_area:.1f}"] for kind in ordered(composition)]
    composition_rows.append(["standard cells", f"{len(last):,}", f"{standard_area:,.1f}", "100.0"])
    for kind, (cells, area) in composition.items():
        long_rows.append(["composition", args.stages[-1], "held", kind, cells, f"{area:.4f}"])
    left_rows = [[what, f"{cells:,}", f"{area:,.1f}"] for what, (cells, area) in sorted(left_out.items())]

    verdict = 0
    if args.report:
        try:
            figures = json.load(open(args.report))["figures"]
            signed_area, signed_cells = figures["cell_area_um2"], figures["placed_cells"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  {args.report}: {error}")
            return 1
        # the sign-off counts every cell but filler and macros, so the antenna diodes join the standard cells here
        diodes = left_out.get("antenna diode", [0, 0.0])
        counted_area = standard_area + diodes[1]
        counted_cells = len(last) + diodes[0]
        match = abs(counted_area - signed_area) <= 0.05 and counted_cells == signed_cells
        print(f"{'PASS' if match else 'FAIL'}  {counted_cells:,} cells and {counted_area:,.2f} um2 with antenna "
              f"diodes ({diodes[0]}), {signed_cells:,} and {signed_area:,.2f} um2 at sign-off")
        verdict = 0 if match else 1

    print(text_table(["Cell area (um2)"] + step_header[1:], area_rows))
    print()
    print(text_table(["Cells"] + step_header[1:], count_rows))
    print()
    print(text_table(["Kind", "Cells", "Area (um2)", "Share (%)"], composition_rows))
    print()
    print(text_table(["Left out", "Cells", "Area (um2)"], left_rows))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["step", "stage", "change", "kind", "cells", "area_um2"])
            writer.writerows(long_rows)
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(rst_table("Cell area by step (um2)", ["Change"] + step_header[1:], area_rows) + "\n")
            handle.write(rst_table("Cells by step", ["Change"] + step_header[1:], count_rows) + "\n")
            handle.write(rst_table(f"Standard cells of {args.stages[-1]} by kind",
                                   ["Kind", "Cells", "Area (um2)", "Share (%)"], composition_rows) + "\n")
            handle.write(rst_table(f"Cells of {args.stages[-1]} left out", ["Kind", "Cells", "Area (um2)"],
                                   left_rows))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
