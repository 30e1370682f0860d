#!/usr/bin/env python3
"""Hold the block's abstract to the pins and outline of its final DEF."""
import argparse
import re
import sys

OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLIES = ("VDD", "VSS")
# obstruction must cover the outline on each layer, all but rounding
COVERAGE = 0.999

# DEF pin orientations as maps of a shape's corner
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


def read_def(path):
    """Outline and pins of a DEF, in microns: ((x1, y1, x2, y2), {pin: {"direction", "use", "shapes"}})."""
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                name, pin = def_pin(statement)
                pins[name] = pin
                statement = []
    if units is None or die is None or not in_pins:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value * scale for value in box)) for layer, box in pin["shapes"]]
    return die, pins


def def_pin(words):
    if words[0] != "-":
        raise Unparsed("pin statement " + " ".join(words[:6]))
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = [[]]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" or word == ";":
            index += 1
            continue
        if word in ("NET", "SPECIAL"):
            index += 2 if word == "NET" else 1
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "PORT":
            ports.append([])
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2
            box = [float(words[index + 1]), float(words[index + 2]), float(words[index + 5]), float(words[index + 6])]
            ports[-1].append((layer, box))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            if orient not in ORIENTS:
                raise Unparsed(f"pin {name}: orientation {orient}")
            for layer, (x1, y1, x2, y2) in ports[-1]:
                corners = [ORIENTS[orient](x1, y1), ORIENTS[orient](x2, y2)]
                pin["shapes"].append((layer, (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                                              max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)))
            index += 6
        else:
            raise Unparsed(f"pin {name}: {word}")
    return name, pin


def read_lef(path):
    """Size, pins and obstructions of the first macro in a LEF, in microns from its origin."""
    with open(path) as handle:
        tokens = re.findall(r";|[^\s;]+", re.sub(r"#.*", "", handle.read()))
    if "MACRO" not in tokens:
        raise Unparsed(f"{path}: no MACRO")
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = []
    shapes = None
    layer = None
    stack = ["macro"]
    index = tokens.index("MACRO") + 2

    def statement_end(at):
        return tokens.index(";", at) + 1

    while stack:
        word = tokens[index]
        if word == "END":
            context = stack.pop()
            index += 2 if context in ("macro", "pin") else 1
        elif word == "PIN":
            pin = pins.setdefault(tokens[index + 1], {"direction": None, "use": "SIGNAL", "shapes": []})
            stack.append("pin")
            index += 2
        elif word == "PORT":
            shapes = pin["shapes"]
            stack.append("port")
            index += 1
        elif word == "OBS":
            shapes = obstructions
            stack.append("obs")
            index += 1
        elif word == "SIZE":
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = statement_end(index)
        elif word == "ORIGIN":
            origin = (float(tokens[index + 1]), float(tokens[index + 2]))
            index = statement_end(index)
        elif word in ("DIRECTION", "USE") and stack[-1] == "pin":
            pin[word.lower()] = tokens[index + 1]
            index = statement_end(index)
        elif word == "LAYER":
            layer = tokens[index + 1]
            index = statement_end(index)
        elif word == "RECT":
            end = statement_end(index)
            values = [float(value) for value in tokens[end - 5:end - 1]]
            xs = (values[0] + origin[0], values[2] + origin[0])
            ys = (values[1] + origin[1], values[3] + origin[1])
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = end
        elif word in ("POLYGON", "VIA"):
            raise Unparsed(f"{path}: {word} on {layer}")
        else:
            index = statement_end(index)
    if size is None:
        raise Unparsed(f"{path}: no SIZE")
    return size, pins, obstructions


def edges(shapes, width, height, grid=0.0005):
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= grid:
            found.add("west")
        if x2 >= width - grid:
            found.add("east")
        if y1 <= grid:
            found.add("south")
        if y2 >= height - grid:
            found.add("north")
    return "+".join(sorted(found)) or "inside"


def covered(area, boxes):
    """Share of a rectangle that a set of rectangles covers."""
    x1, y1, x2, y2 = area
    boxes = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x1, x2} | {value for box in boxes for value in (box[0], box[2])})
    ys = sorted({y1, y2} | {value for box in boxes for value in (box[1], box[3])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(a <= left and right <= c and b <= bottom and top <= d for a, b, c, d in boxes):
                total += (right - left) * (top - bottom)
    return total / ((x2 - x1) * (y2 - y1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        die, placed = read_def(args.def_file)
        size, pins, obstructions = read_lef(args.lef)
    except (OSError, Unparsed, ValueError, IndexError) as error:
        print(f"FAIL  cannot read the abstract or the DEF: {error!r}")
        return 1

    failed = 0

    def check(ok, text):
        nonlocal failed
        print(("PASS  " if ok else "FAIL  ") + text)
        failed += not ok

    def listed(names):
        return ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
          f"outline: abstract {size[0]:.3f} x {size[1]:.3f} um, DEF {width:.3f} x {height:.3f} um")

    # every port of the DEF, on its edge and layer
    for pin in placed.values():
        pin["shapes"] = [(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                         for layer, (x1, y1, x2, y2) in pin["shapes"]]
    missing = sorted(name for name in placed if name not in pins)
    extra = sorted(name for name in pins if name not in placed)
    check(not missing, f"pins: {len(missing)} of {len(placed)} DEF ports missing from the abstract"
          + (f" ({listed(missing)})" if missing else ""))
    check(not extra, f"pins: {len(extra)} abstract pins not in the DEF" + (f" ({listed(extra)})" if extra else ""))
    faults = {"edge": [], "layer": [], "place": [], "direction": [], "no shape": []}
    for name in sorted(set(placed) & set(pins)):
        in_def, in_lef = placed[name], pins[name]
        if in_def["direction"] and in_lef["direction"] and in_def["direction"] != in_lef["direction"]:
            faults["direction"].append(f"{name} {in_lef['direction']}, DEF {in_def['direction']}")
        if not in_def["shapes"] or not in_lef["shapes"]:
            faults["no shape"].append(name)
            continue
        side, def_side = edges(in_lef["shapes"], width, height), edges(in_def["shapes"], width, height)
        if side != def_side:
            faults["edge"].append(f"{name} {side}, DEF {def_side}")
        layers = "+".join(sorted({layer for layer, _ in in_lef["shapes"]}))
        def_layers = "+".join(sorted({layer for layer, _ in in_def["shapes"]}))
        if layers != def_layers:
            faults["layer"].append(f"{name} {layers}, DEF {def_layers}")
        if side != def_side or layers != def_layers:
            continue
        for layer, (x1, y1, x2, y2) in in_def["shapes"]:
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(other == layer and a <= x <= c and b <= y <= d for other, (a, b, c, d) in in_lef["shapes"]):
                faults["place"].append(f"{name} at ({x:.3f}, {y:.3f}) on {layer}")
                break
    common = len(set(placed) & set(pins))
    sides = {}
    for pin in placed.values():
        side = edges(pin["shapes"], width, height)
        sides[side] = sides.get(side, 0) + 1
    print("info  DEF ports: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))
    check(not faults["edge"], f"pins: {len(faults['edge'])} of {common} on another edge than in the DEF"
          + (f" ({listed(faults['edge'])})" if faults["edge"] else ""))
    check(not faults["layer"], f"pins: {len(faults['layer'])} of {common} on other layers than in the DEF"
          + (f" ({listed(faults['layer'])})" if faults["layer"] else ""))
    check(not faults["place"], f"pins: {len(faults['place'])} of {common} with a DEF shape outside the abstract's"
          + (f" ({listed(faults['place'])})" if faults["place"] else ""))
    if faults["direction"]:
        check(False, f"pins: {len(faults['direction'])} with another direction ({listed(faults['direction'])})")
    if faults["no shape"]:
        check(False, f"pins: {len(faults['no shape'])} without a shape ({listed(faults['no shape'])})")

    # supplies
    for name in SUPPLIES:
        pin = pins.get(name)
        if pin is None:
            check(False, f"supplies: no pin {name}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        check(pin["use"] in ("POWER", "GROUND") and layers == [SUPPLY_LAYER],
              f"supplies: {name} ({pin['use']}) has {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}")

    # obstructions and the chip's layer
    for layer in OBSTRUCTED:
        share = covered((0.0, 0.0, width, height), [box for other, box in obstructions if other == layer])
        check(share >= COVERAGE, f"obstruction: {layer} covers {100 * share:.2f}% of the outline")
    above = [name for name, pin in pins.items() if any(layer == CHIP_LAYER for layer, _ in pin["shapes"])]
    above += ["OBS"] if any(layer == CHIP_LAYER for layer, _ in obstructions) else []
    check(not above, f"layers: {CHIP_LAYER} " + (f"used by {listed(above)}" if above else "is left to the chip"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
