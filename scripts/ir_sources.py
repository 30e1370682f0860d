#!/usr/bin/env python3
import argparse
import re
import sys

LAYER = "TopMetal1"
NETS = ("VDD", "VSS")
END_INSET_UM = 1.0


def read_straps(def_path):
    units = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    stripe = re.compile(r"(?:\+ ROUTED|NEW) " + LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            if net not in straps:
                continue
            found = stripe.search(line)
            if not found:
                continue
            x0, y0 = int(found.group(2)), int(found.group(3))
            x1 = x0 if found.group(4) == "*" else int(found.group(4))
            y1 = y0 if found.group(5) == "*" else int(found.group(5))
            if x0 != x1:
                sys.exit(f"ir_sources: {net} strap on {LAYER} is not upright: {line.strip()}")
            straps[net].append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    if units is None:
        sys.exit(f"ir_sources: no UNITS line in {def_path}")
    for net in NETS:
        if not straps[net]:
            sys.exit(f"ir_sources: no {LAYER} strap of {net} in {def_path}")
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = read_straps(args.def_path)
    lines = [
        "# written by scripts/ir_sources.py from the routed DEF (make ir-sources); not edited by hand",
        "# each TopMetal1 strap is fed at both ends, as a TopMetal2 ring round the block would feed it",
        "[power]",
    ]
    for net in NETS:
        points = []
        for x, low, high in sorted(straps[net]):
            points.append(f'["{LAYER}", {x:.3f}, {low + END_INSET_UM:.3f}]')
            points.append(f'["{LAYER}", {x:.3f}, {high - END_INSET_UM:.3f}]')
        lines.append(f"sources.{net} = [")
        for point in points:
            lines.append(f"  {point},")
        lines.append("]")
        print(f"ir_sources: {net} {len(straps[net])} straps, {len(points)} feed points")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
