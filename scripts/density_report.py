"""Density of each layer of a GDS: over the outline, and the lowest and highest of the 800 um windows."""

import argparse
import json
import multiprocessing
import pathlib
import sys

import klayout.db as db

# drawn, filler and slit datatypes, as the kit's density rules read them
LAYERS = {
    "Activ": (1, [0, 20, 22]),
    "GatPoly": (5, [0, 22]),
    "Metal1": (8, [0, 22]),
    "Metal2": (10, [0, 22]),
    "Metal3": (30, [0, 22]),
    "Metal4": (50, [0, 22]),
    "Metal5": (67, [0, 22]),
    "TopMetal1": (126, [0, 22]),
    "TopMetal2": (134, [0, 22]),
}
SLIT = 24
BOUNDARY = (189, 0)


def windows(outline, size, step):
    """Window origins as the kit's rules step them, with the last row and column set on the outline's edge."""
    def axis(low, high):
        if high - low <= size:
            return [low]
        spots = [low + index * step for index in range(int((high - low - size) // step) + 1)]
        if spots[-1] + size < high:
            spots.append(high - size)
        return spots
    return [db.DBox(x, y, min(x + size, outline.right), min(y + size, outline.top))
            for x in axis(outline.left, outline.right) for y in axis(outline.bottom, outline.top)]


def measure(job):
    """Global, lowest and highest window density of one layer, and the fill's share."""
    gds, top_name, window, name = job
    number, datatypes = LAYERS[name]
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    outline, boxes = frame(layout, top, window)
    shapes = db.Region()
    for datatype in datatypes:
        shapes += db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    shapes -= db.Region(top.begin_shapes_rec(layout.layer(number, SLIT)))
    shapes.merge()
    fill = db.Region(top.begin_shapes_rec(layout.layer(number, 22))).merged()
    dbu2 = layout.dbu ** 2
    whole = outline.width() * outline.height()
    share = [shapes.area(box.to_itype(layout.dbu)) * dbu2 / (box.width() * box.height()) for box in boxes]
    return name, {"global": shapes.area(outline.to_itype(layout.dbu)) * dbu2 / whole,
                  "lowest_window": min(share), "highest_window": max(share), "fill": fill.area() * dbu2 / whole}


def frame(layout, top, window):
    boundary = db.Region(top.begin_shapes_rec(layout.layer(*BOUNDARY)))
    outline = boundary.bbox().to_dtype(layout.dbu) if not boundary.is_empty() else top.dbbox()
    return outline, windows(outline, window, window / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="tcr")
    parser.add_argument("--window", type=float, default=800.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL  no cell {args.top} in {args.gds}")
    outline, boxes = frame(layout, top, args.window)
    del layout

    with multiprocessing.Pool(args.jobs) as pool:
        found = dict(pool.map(measure, [(args.gds, args.top, args.window, name) for name in LAYERS]))
    figures = {"gds": args.gds, "outline_um": [outline.left, outline.bottom, outline.right, outline.top],
               "windows": len(boxes), "layers": found}
    print(f"outline {outline.width():.2f} x {outline.height():.2f} um, {len(boxes)} windows of {args.window:.0f} um")
    print(f"{'layer':<10} {'global':>8} {'lowest':>8} {'highest':>8}   of which fill")
    for name in LAYERS:
        layer = found[name]
        print(f"{name:<10} {layer['global']:8.2%} {layer['lowest_window']:8.2%} {layer['highest_window']:8.2%}   "
              f"{layer['fill']:8.2%}")
    if args.json:
        pathlib.Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")


if __name__ == "__main__":
    main()
