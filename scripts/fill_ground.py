"""A copy of a DEF whose fill stands as one grounded special net, so that an extractor that skips fill sees it."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", default="FILL_GROUND")
    args = parser.parse_args()

    fill = re.compile(r"^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
    rects = []
    section = None
    with open(args.source) as source, open(args.out + ".body", "w") as body:
        for line in source:
            if line.startswith("FILLS "):
                section = "fills"
                continue
            if section == "fills":
                if line.startswith("END FILLS"):
                    section = None
                    continue
                found = fill.match(line)
                if not found:
                    sys.exit(f"FAIL  unparsed fill line: {line.strip()}")
                rects.append(found.groups())
                continue
            if line.startswith("SPECIALNETS "):
                count = int(line.split()[1])
                body.write(f"SPECIALNETS {count + 1} ;\n")
                body.write(f"    - {args.net}\n")
                for layer, left, bottom, right, top in rects:
                    body.write(f"      + RECT {layer} ( {left} {bottom} ) ( {right} {top} )\n")
                body.write("      + USE GROUND ;\n")
                continue
            body.write(line)
    if not rects:
        sys.exit(f"FAIL  no fill in {args.source}")
    if section is not None:
        sys.exit(f"FAIL  {args.source} ends inside a section")
    os.replace(args.out + ".body", args.out)
    print(f"{len(rects)} fill shapes as special net {args.net}")


if __name__ == "__main__":
    main()
