#!/usr/bin/env python3
"""Copy of extraction rules with every capacitance scaled; resistance and distances stay."""
import argparse
import re
import sys

CAPACITANCE_SECTIONS = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--capacitance", type=float, required=True, help="factor on coupling and fringe capacitance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = open(args.rules).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {args.rules}: {error.strerror}")

    section = None
    scaled = 0
    out = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:1] == ["Metal"]:
            # Metal N KIND [...]: the kind names the table that follows
            if len(fields) < 3:
                sys.exit(f"FAIL  {args.rules}:{number}: unparsed line: {line}")
            section = "OVERUNDER" if "UNDER" in fields[3:] else fields[2]
        elif section in CAPACITANCE_SECTIONS and fields and re.fullmatch(r"[-+0-9.eE]+", fields[0]):
            if len(fields) != 4:
                sys.exit(f"FAIL  {args.rules}:{number}: unparsed line: {line}")
            distance, coupling, fringe, resistance = (float(field) for field in fields)
            line = f"{fields[0]} {coupling * args.capacitance:g} {fringe * args.capacitance:g} {fields[3]}"
            scaled += 1
        out.append(line)
    if scaled == 0:
        sys.exit(f"FAIL  {args.rules}: no capacitance table")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"{scaled} capacitance lines of {args.rules} scaled by {args.capacitance}")


if __name__ == "__main__":
    main()
