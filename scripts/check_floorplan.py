#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

KIT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = KIT_LAYERS[:5]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class Failures:
    def __init__(self, pending=()):
        self.items = []
        self.passed = 0
        self.open = 0
        self.pending = set(pending)

    def check(self, ok, text, key=None):
        if not ok and key in self.pending:
            print("OPEN  %s (signoff/pending: %s)" % (text, key))
            self.open += 1
            return
        print(("PASS  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.items.append(text)


def pending_keys(path):
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sections(text):
    found = {}
    for name in ["COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES"]:
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def records(section):
    return [record.strip() for record in re.split(r";\s*\n", section) if record.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    parts = sections(text)

    components = {}
    for record in records(parts["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+)", record)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", record)
        name = match.group(1).replace("\\", "")
        components[name] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    supplies = {}
    for record in records(parts["PINS"]):
        name = re.match(r"-\s+(\S+)", record).group(1).replace("\\", "")
        layer = re.search(r"LAYER\s+(\S+)", record)
        place = re.search(r"(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        net = re.search(r"\+\s+NET\s+(\S+)", record)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", record):
            supplies[name] = layer.group(1) if layer else None
            continue
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "net": net.group(1).replace("\\", "") if net else None,
        }

    nets = {}
    routed_layers = Counter()
    for record in records(parts["NETS"]):
        name = re.match(r"-\s+(\S+)", record).group(1).replace("\\", "")
        head = record.split("+")[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record):
            routed_layers[layer] += 1

    special_layers = Counter(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", parts["SPECIALNETS"]))

    regions = {}
    for record in records(parts["REGIONS"]):
        name = re.match(r"-\s+(\S+)", record).group(1)
        boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        regions[name] = [[int(value) / units for value in box] for box in boxes]

    return {"die": die, "rows": rows, "units": units, "components": components, "pins": pins, "supplies": supplies,
            "nets": nets,
            "routed_layers": routed_layers, "special_layers": special_layers, "regions": regions}


def core_box(design, settings):
    left, bottom, right, top = design["die"]
    margin_x = float(settings["CORE_MARGIN_X"])
    margin_y = float(settings["CORE_MARGIN_Y"])
    return (left + margin_x, bottom + margin_y, right - margin_x, top - margin_y)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def netlist_area(path, sizes):
    area = 0.0
    for master in re.findall(r"^\s*(\S+)\s+\\?\S+\s*\(", open(path).read(), re.M):
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
    return area


def check_outline(design, settings, sizes, netlist, failures):
    left, bottom, right, top = design["core"]
    core_area = (right - left) * (top - bottom)
    aspect = (right - left) / (top - bottom)
    target_aspect = float(settings["ASPECT_RATIO"])
    failures.check(abs(aspect - target_aspect) <= 0.01 * target_aspect,
                   "outline: core %.2f x %.2f um, aspect %.4f against %.2f" % (right - left, top - bottom, aspect,
                                                                               target_aspect))
    start_area = netlist_area(netlist, sizes)
    utilization = start_area / core_area
    target = float(settings["TARGET_UTILIZATION"])
    failures.check(abs(utilization - target) <= 0.01,
                   "outline: starting utilization %.4f (synthesized cells and SRAMs %.4f mm2 over %.4f mm2), "
                   "target %.2f" % (utilization, start_area / 1e6, core_area / 1e6, target), "starting_utilization")
    placed = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
                 for component in design["components"].values() if component["master"] in sizes)
    print("info  outline: placed utilization %.4f" % (placed / core_area))


def check_macros(design, settings, sizes, failures):
    left, bottom, right, top = design["core"]
    srams = sorted([name for name, component in design["components"].items()
                    if component["master"] == settings["SRAM_MASTER"]],
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    failures.check(len(srams) == 8, "macros: %d SRAMs" % len(srams))
    if len(srams) != 8:
        return []
    boxes = {name: box_of(design["components"][name], sizes) for name in srams}
    for stack, members in (("west", srams[0:4]), ("east", srams[4:8])):
        column = [boxes[name][0] for name in members] if stack == "west" else [boxes[name][2] for name in members]
        edge = left if stack == "west" else right
        failures.check(all(abs(value - edge) < 0.01 for value in column),
                       "macros: %s stack flush with the core's %s edge" % (stack, stack))
        failures.check(abs(boxes[members[0]][3] - top) < 0.01, "macros: %s stack flush with the core's north edge"
                       % stack)
        for pair in range(2):
            upper, lower = members[2 * pair], members[2 * pair + 1]
            orients = (design["components"][upper]["orient"], design["components"][lower]["orient"])
            failures.check(orients == ("N", "FS"),
                           "macros: %s in R0 over %s in MX, found %s and %s" % (upper, lower, *orients))
            channel = boxes[upper][1] - boxes[lower][3]
            failures.check(channel > 0 and boxes[upper][1] < boxes[members[2 * pair - 1]][1] if pair else channel > 0,
                           "macros: channel of %.2f um between %s and %s" % (channel, upper, lower))
        status = {design["components"][name]["status"] for name in members}
        failures.check(status <= {"FIXED", "FIRM"}, "macros: %s stack fixed (%s)" % (stack, ", ".join(sorted(status))))
    return [boxes[name] for name in srams]


def check_keepouts(design, settings, sizes, sram_boxes, failures):
    halo_x, halo_y = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    intruders = []
    outside = []
    left, bottom, right, top = design["core"]
    for name, component in design["components"].items():
        if component["master"] == settings["SRAM_MASTER"] or component["x"] is None:
            continue
        box = box_of(component, sizes)
        if box[0] < left - 1e-3 or box[1] < bottom - 1e-3 or box[2] > right + 1e-3 or box[3] > top + 1e-3:
            outside.append(name)
        for sram in sram_boxes:
            if (box[0] < sram[2] + halo_x and box[2] > sram[0] - halo_x and
                    box[1] < sram[3] + halo_y and box[3] > sram[1] - halo_y):
                intruders.append(name)
                break
    failures.check(not intruders, "keep-outs: %d cells inside an SRAM or its %.2f x %.2f um halo%s"
                   % (len(intruders), halo_x, halo_y, (", such as " + intruders[0]) if intruders else ""))
    failures.check(not outside, "keep-outs: %d cells outside the core" % len(outside))
    unplaced = [name for name, component in design["components"].items() if component["x"] is None]
    failures.check(not unplaced, "placement: %d cells unplaced" % len(unplaced))


def check_pins(design, sram_boxes, order_file, failures):
    die_left, die_bottom, die_right, die_top = design["die"]
    order = [line.strip() for line in open(order_file) if line.strip()]
    pins = design["pins"]
    south = sorted([name for name, pin in pins.items() if abs(pin["y"] - die_bottom) < 1.0], key=lambda name: pins[name]["x"])
    north = [name for name, pin in pins.items() if abs(pin["y"] - die_top) < 1.0]
    sides = [name for name in pins if name not in south and name not in north]
    failures.check(south == order, "pins: the south edge holds exactly the %d ports of the order file, in its order"
                   % len(order))
    if south != order:
        mismatch = next((index for index, (a, b) in enumerate(zip(south, order)) if a != b), min(len(south), len(order)))
        print("      first difference at position %d: %s placed, %s in the file" % (
            mismatch, south[mismatch] if mismatch < len(south) else "none", order[mismatch] if mismatch < len(order) else "none"))
    samples = [pins[name]["x"] for name in south if name.startswith("smp_")]
    chips = [pins[name]["x"] for name in south if name.startswith("chp_")]
    if samples and chips:
        failures.check(max(samples) < min(chips), "pins: samples (%.1f to %.1f um) west of chips (%.1f to %.1f um)"
                       % (min(samples), max(samples), min(chips), max(chips)))
    failures.check(not sides, "pins: %d ports on the east or west edge%s" % (
        len(sides), (", such as " + sides[0]) if sides else ""))
    if sram_boxes:
        span = (max(box[2] for box in sram_boxes if box[0] < (die_left + die_right) / 2),
                min(box[0] for box in sram_boxes if box[0] > (die_left + die_right) / 2))
        over = [name for name in north if not span[0] <= pins[name]["x"] <= span[1]]
        failures.check(not over, "pins: %d north ports within %.1f to %.1f um, between the SRAM stacks; %d outside%s"
                       % (len(north), span[0], span[1], len(over), (", such as " + over[0]) if over else ""))
    layers = Counter(pin["layer"] for pin in pins.values())
    failures.check(set(layers) <= set(SIGNAL_LAYERS), "pins: signal ports on %s" % ", ".join(
        "%s (%d)" % (layer, count) for layer, count in sorted(layers.items(), key=lambda item: str(item[0]))))
    supplies = design["supplies"]
    failures.check(bool(supplies) and set(supplies.values()) == {"TopMetal1"}, "pins: supply ports %s on %s" % (
        ", ".join(sorted(supplies)), ", ".join(sorted({str(layer) for layer in supplies.values()}))))


def check_layers(design, settings, failures):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    failures.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                   "layers: flow routes signals on %s to %s" % (low, high))
    stray = {layer: count for layer, count in design["routed_layers"].items() if layer not in SIGNAL_LAYERS}
    failures.check(not stray, "layers: signal wires only on Metal1 to Metal5%s" % (
        "" if not stray else ", found " + ", ".join("%s (%d)" % item for item in sorted(stray.items()))))
    failures.check(design["special_layers"].get("TopMetal2", 0) == 0,
                   "layers: TopMetal2 empty (%d supply wires)" % design["special_layers"].get("TopMetal2", 0))


def check_region(design, failures):
    boxes = design["regions"].get("u_window", [])
    failures.check(bool(boxes), "window: region u_window defined")
    members = [name for name in design["components"] if re.match(r"u_window[./]", name)]
    outside = [name for name in members if not any(
        box[0] <= design["components"][name]["x"] <= box[2] and box[1] <= design["components"][name]["y"] <= box[3]
        for box in boxes)]
    failures.check(members and not outside, "window: %d of %d cells under u_window inside its region"
                   % (len(members) - len(outside), len(members)))


def trace_chains(design, settings, failures):
    components = design["components"]
    pins_of_net = design["nets"]
    net_of = {}
    for net, members in pins_of_net.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def repeater(inst):
        return re.match(r"sg13g2_(buf|inv)_\d+$", components[inst]["master"]) is not None

    def reach(net):
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in pins_of_net.get(net, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inverted))
                elif pin == "A" and repeater(inst):
                    output = "X" if (inst, "X") in net_of else "Y"
                    todo.append((net_of.get((inst, output)), inverted ^ (output == "Y")))
                elif pin not in OUTPUT_PINS:
                    found.append((inst, pin, inverted))
        return found

    def driver(net):
        for inst, pin in pins_of_net.get(net, []):
            if inst != "PIN" and pin in OUTPUT_PINS:
                return inst, pin
        return None

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for member, pin in pins_of_net.get(net, []) if member == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            upstream = "CLK" if (source[0], "CLK") in net_of else "A"
            net = net_of.get((source[0], upstream))
        return None

    scan_flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    first_stages = settings.get("SYNC_FIRST_STAGE", "").split()
    clocks = settings["SCAN_CHAIN_CLOCKS"].split()
    failures.check(len(clocks) == 8, "scan: %d chains planned" % len(clocks))
    on_chain = Counter()
    lengths = {}
    for number, clock in enumerate(clocks):
        chain = []
        inverted = 0
        ends_at_port = False
        net = port_net.get("scan_in[%d]" % number)
        for _ in range(len(scan_flops) + 1):
            found = reach(net)
            following = [(inst, parity) for inst, pin, parity in found if pin == "SCD"]
            if any(inst == "PIN" and pin == "scan_out[%d]" % number for inst, pin, parity in found) and chain:
                ends_at_port = not following
                inverted ^= next(parity for inst, pin, parity in found if inst == "PIN")
                break
            if len(following) != 1:
                break
            chain.append(following[0][0])
            inverted ^= following[0][1]
            net = net_of.get((following[0][0], "Q"))
        domains = Counter(clock_of(inst) for inst in chain)
        failures.check(ends_at_port, "scan: chain %d runs from scan_in[%d] through %d flops to scan_out[%d]%s"
                       % (number, number, len(chain), number, ", inverted" if inverted else ""))
        failures.check(set(domains) == {clock}, "scan: chain %d on %s alone (%s)" % (
            number, clock, ", ".join("%s %d" % (key, count) for key, count in domains.items())))
        end = chain[-1] if chain else ""
        failures.check(bool(chain) and not any(fnmatch.fnmatch(end, pattern) for pattern in first_stages),
                       "scan: chain %d does not end on a synchronizer's first stage (%s)" % (number, end))
        for inst in chain:
            on_chain[inst] += 1
        lengths[number] = (clock, len(chain))
    missing = scan_flops - set(on_chain)
    twice = [inst for inst, count in on_chain.items() if count > 1]
    failures.check(not missing, "scan: %d of %d scan flops on no chain%s" % (
        len(missing), len(scan_flops), (", such as " + sorted(missing)[0]) if missing else ""))
    failures.check(not twice, "scan: %d flops on more than one chain" % len(twice))
    # full scan: every flip-flop and latch of the kit's cells lies on a chain
    storage = {name: component["master"] for name, component in components.items()
               if re.match(r"sg13g2_(s?df|dl[hl])", component["master"])}
    off_chain = sorted(name for name in storage if name not in on_chain)
    latches = [name for name in off_chain if re.match(r"sg13g2_dl[hl]", storage[name])]
    failures.check(not off_chain, "scan: %d of %d flip-flops and latches on no chain (%d latches)%s" % (
        len(off_chain), len(storage), len(latches), (", such as " + off_chain[0]) if off_chain else ""), "full_scan")
    by_clock = defaultdict(list)
    for clock, length in lengths.values():
        by_clock[clock].append(length)
    for clock, values in by_clock.items():
        if len(values) > 1:
            failures.check(max(values) <= 1.05 * min(values) + 2, "scan: %s chains balanced, %d to %d flops"
                           % (clock, min(values), max(values)))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's cells and the SRAM")
    parser.add_argument("--pending", default="signoff/pending", help="open items, by key")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = arguments.lef or [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef"),
                             os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                                          "sg13g2_sram", "lef", settings["SRAM_MASTER"] + ".lef")]
    sizes = read_lef_sizes(lefs)
    tech = open(lefs[0]).read()
    for site, width, height in re.findall(r"SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", tech, re.S):
        sizes.setdefault(site, (float(width), float(height)))

    failures = Failures(pending_keys(arguments.pending))
    design = read_def(arguments.def_file)
    unknown = {component["master"] for component in design["components"].values()} - set(sizes)
    failures.check(not unknown, "views: every master has a size (%s)" % ", ".join(sorted(unknown)[:3]))
    design["core"] = core_box(design, settings)

    check_outline(design, settings, sizes, arguments.netlist, failures)
    sram_boxes = check_macros(design, settings, sizes, failures)
    check_keepouts(design, settings, sizes, sram_boxes, failures)
    check_pins(design, sram_boxes, arguments.pin_order, failures)
    check_layers(design, settings, failures)
    check_region(design, failures)
    trace_chains(design, settings, failures)

    print("%d passed, %d failed, %d open" % (failures.passed, len(failures.items), failures.open))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
