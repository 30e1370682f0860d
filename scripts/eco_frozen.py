#!/usr/bin/env python3
import argparse
import json
import re


def toml_list(names, indent="  "):
    return "[\n" + "".join(f'{indent}"{name}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description="frozen table of the ECO's sign-off, from the ECO's patch and log")
    parser.add_argument("--summary", required=True, help="patch summary of eco_cones.py")
    parser.add_argument("--netlist-log", required=True, help="log of flow/eco_netlist.tcl")
    parser.add_argument("--start", required=True)
    parser.add_argument("--keep", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    summary = json.load(open(arguments.summary))
    swept = sorted(re.findall(r"^eco netlist: swept (\S+) ", open(arguments.netlist_log).read(), re.M))
    renamed = summary["renamed_registers"]
    removed = sorted(summary["removed_registers"])
    if not swept and not renamed and not removed:
        raise SystemExit(f"FAIL  {arguments.netlist_log} names no removed cell")

    lines = [
        "# written by scripts/eco_frozen.py from the ECO's patch and log (make eco-frozen); not edited by hand",
        "[frozen]",
        f'start = "{arguments.start}"',
        "keep = [" + ", ".join(f'"{kind}"' for kind in arguments.keep) + "]",
        'reason = "the ECO removes the gates of the changed cones, renames the registers whose reset changed, '
        'and places its new cells with every other cell locked; nothing else moves"',
        "except = [",
        f"  # registers whose reset changed, under their released and their patched names ({len(renamed)}), "
        "which the clock tree sees as new sinks",
    ]
    lines += [f'  "{name}",' for pair in summary["renamed_registers"] for name in pair]
    if removed:
        lines.append(f"  # registers that the patch removes ({len(removed)})")
        lines += [f'  "{name}",' for name in removed]
    if swept:
        lines.append(f"  # gates of the released cones that the patch leaves without a load ({len(swept)})")
        lines += [f'  "{name}",' for name in swept]
    lines.append("]")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"eco frozen: {len(swept)} swept cells, {len(renamed)} renamed and {len(removed)} removed registers "
          f"in {arguments.out}")


if __name__ == "__main__":
    main()
