"""Fill rules for the router's density fill, from the filler rules of the installed PDK and the flow's settings."""

import argparse
import json
import pathlib
import sys

# gds layer numbers, and the routing direction that long fill shapes follow
LAYERS = {"Metal1": (8, "x"), "Metal2": (10, "y"), "Metal3": (30, "x"), "Metal4": (50, "y"), "Metal5": (67, "x"),
          "TopMetal1": (126, "y")}
GRID = 0.005


def steps(name, low, high, step):
    """Sizes from the largest down to the smallest, on the layout grid."""
    if step <= 0 or round(step / GRID, 6) % 1:
        sys.exit(f"FAIL  {name} fill step {step} um off the {GRID} um grid")
    count = int(round((high - low) / step, 6))
    sizes = [round(high - index * step, 3) for index in range(count + 1)]
    return sizes if sizes[-1] == low else sizes + [low]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-rules", required=True, help="the PDK's technology rule file")
    parser.add_argument("--layers", required=True, help="layers to fill")
    parser.add_argument("--to-wires", type=float, required=True, help="fill to wires of Metal1 to Metal5, um")
    parser.add_argument("--top-to-wires", type=float, required=True, help="fill to wires of TopMetal1, um")
    parser.add_argument("--edge", type=float, required=True, help="fill to the outline, um")
    parser.add_argument("--min-width", type=float, required=True, help="narrowest fill of Metal1 to Metal5, um")
    parser.add_argument("--space", type=float, required=True, help="fill to fill of Metal1 to Metal5, um")
    parser.add_argument("--stepped", default="", help="layers that take fill of every width and length in steps")
    parser.add_argument("--width-step", type=float, required=True, help="step of fill widths across the wires, um")
    parser.add_argument("--length-step", type=float, required=True, help="step of fill lengths along the wires, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    values = json.loads(pathlib.Path(args.pdk_rules).read_text())["drc_rules"]
    rules = {}
    for name in args.layers.split():
        if name not in LAYERS:
            sys.exit(f"FAIL  no fill rules for {name}")
        number, direction = LAYERS[name]
        if name == "TopMetal1":
            # TM1Fil.a and .a1 widths, .b space, .c to TopMetal1
            low, high, space, to_metal, to_wires = (values["TM1Fil_a"], values["TM1Fil_a1"], values["TM1Fil_b"],
                                                    values["TM1Fil_c"], args.top_to_wires)
            sizes = [(high, high), (low, low)]
        else:
            # MFil.a2 longest side, .c to Metaln
            low, high, space, to_metal, to_wires = (args.min_width, values["MFil_a2"], args.space, values["MFil_c"],
                                                    args.to_wires)
            middle = 2 * low
            sizes = [(high, high), (high, middle), (middle, middle), (high, low), (middle, low), (low, low)]
            if space < to_metal or middle > high:
                sys.exit(f"FAIL  {name} fill space {space} um below {to_metal} um, or sizes beyond {high} um")
            if name in args.stepped.split():
                # Shapes of every width and length go largest first, so that a gap between two wires takes one
                # shape of its own width rather than the next smaller of six sizes.
                widths = steps(name, low, high, args.width_step)
                lengths = steps(name, low, high, args.length_step)
                sizes = sorted(((length, width) for width in widths for length in lengths),
                               key=lambda size: (-size[0] * size[1], -size[0]))
            if direction == "y":
                sizes = [(short, long) for long, short in sizes]
        if to_wires < to_metal:
            sys.exit(f"FAIL  {name} fill {to_wires} um from wires, below the PDK's {to_metal} um")
        rules[name] = {"layer": number, "datatype": 0, "name": name, "space_to_outline": args.edge,
                       "non-opc": {"datatype": 22, "width": [width for width, _ in sizes],
                                   "height": [height for _, height in sizes], "space_to_fill": space,
                                   "space_to_non_fill": to_wires}}
    pathlib.Path(args.out).write_text(json.dumps({"layers": rules}, indent=1) + "\n")


if __name__ == "__main__":
    main()
