#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 512
# the Liberty's max_fanout of the kit's cells
FANOUT_LIMIT = 8
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")


def stable_hash(key):
    return hashlib.blake2b(repr(key).encode(), digest_size=16).digest()


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def holds_complement(name):
    return re.search(r"\$_S?DFFE?_[PN][PN]1", name) is not None


def drive_class(master):
    return re.sub(r"_\d+$", "", master)


def scan_twin(master):
    return master.replace("sg13g2_df", "sg13g2_sdf", 1) if master.startswith("sg13g2_df") else master


# liberty

def liberty_groups(text, start, end):
    """Top-level groups between start and end as (kind, argument, body start, body end)."""
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                raise ValueError("unbalanced liberty group")
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.clocks = set()
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        library = next(liberty_groups(text, 0, len(text)))
        for kind, name, start, end in liberty_groups(text, library[2], library[3]):
            if kind != "cell":
                continue
            cell = Cell(name)
            for sub_kind, argument, sub_start, sub_end in liberty_groups(text, start, end):
                body = text[sub_start:sub_end]
                if sub_kind == "pin":
                    direction = attribute(body, "direction")
                    if direction == "input":
                        cell.inputs.append(argument)
                        if attribute(body, "clock") == "true":
                            cell.clocks.add(argument)
                    elif direction == "output":
                        cell.outputs[argument] = attribute(body, "function") or attribute(body, "state_function")
                elif sub_kind == "bus":
                    cell.sequential = True
                elif sub_kind in ("ff", "latch"):
                    cell.sequential = True
                    cell.state = argument.split(",")
                    cell.next_state = attribute(body, "next_state") or attribute(body, "data_in")
                    cell.clear = attribute(body, "clear")
                    cell.preset = attribute(body, "preset")
                elif sub_kind == "statetable":
                    cell.sequential = True
            if attribute(text[start:end], "clock_gating_integrated_cell"):
                cell.sequential = True
            if not cell.outputs and not cell.inputs:
                cell.sequential = True
            cells[name] = cell
    return cells


def compile_function(expression):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", code))
    return compile(code, expression, "eval")


# netlist

NAME = r"(?:\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'b[01])"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r")?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?", token)
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        self.inputs, self.outputs = [], []
        for direction, high, low, names in DECLARATION.findall(text):
            for name in names.split(","):
                name = name.strip()
                bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        body = text[text.find(");") + 2:]
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net}
            self.instances[name] = (master, pins)
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
        self.registers = {register_name(name): name for name, (master, _) in self.instances.items()
                          if master in cells and cells[master].state}


class Simulation:
    """Bit-parallel values of every net, with registers' states, macro outputs and inputs as leaves."""

    def __init__(self, netlist, cells, seed, held, flipped=()):
        self.netlist, self.cells = netlist, cells
        self.flipped = set(flipped)
        self.values, self.support = {}, {}
        self.seed, self.held = seed, held
        self.constants = {"ZERO": np.zeros(WORDS, np.uint64), "ONE": np.full(WORDS, ~np.uint64(0))}
        self.functions = {}

    def leaf(self, key):
        # Each eighth of the patterns draws ones at another rate, so that wide decodes and rare conditions are met
        # as well as even mixes.
        seed = int.from_bytes(stable_hash((self.seed,) + key)[:8], "little")
        draws = np.frombuffer(np.random.default_rng(seed).bytes(8 * WORDS * 3), dtype=np.uint64).reshape(3, WORDS)
        a, b, c = draws
        rates = [a, a & b, a | b, a & b & c, a | b | c, a, a & b, a | b]
        block = WORDS // len(rates)
        return np.concatenate([rate[i * block:(i + 1) * block] for i, rate in enumerate(rates)])

    def support_bit(self, key):
        return 1 << (int.from_bytes(stable_hash(("support",) + key)[:4], "little") % 1024)

    def function(self, expression):
        if expression not in self.functions:
            self.functions[expression] = compile_function(expression)
        return self.functions[expression]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = self.constants["ONE" if current.endswith("1") else "ZERO"]
                self.support[current] = 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                key = ("port", current)
                if current in self.held:
                    self.values[current] = self.constants["ONE" if self.held[current] else "ZERO"]
                    self.support[current] = 0
                else:
                    self.values[current] = self.leaf(key)
                    self.support[current] = self.support_bit(key)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            if cell.sequential:
                if cell.state:
                    key = ("register", register_name(name))
                    state = self.leaf(key)
                    if key[1] in self.flipped:
                        state = ~state
                    scope = {cell.state[0]: state, cell.state[1]: ~state}
                    self.values[current] = eval(self.function(cell.outputs[pin]), {}, {**scope, **self.constants})
                else:
                    key = ("macro", name, pin)
                    self.values[current] = self.leaf(key)
                self.support[current] = self.support_bit(key)
                stack.pop()
                continue
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[pins[p]] for p in cell.inputs if p in pins}
            self.values[current] = eval(self.function(cell.outputs[pin]), {}, {**scope, **self.constants})
            support = 0
            for p in cell.inputs:
                if p in pins:
                    support |= self.support[pins[p]]
            self.support[current] = support
            stack.pop()
        return self.values[net]

    def leaf_key(self, net):
        """Key of a net that starts a cone: a port, a constant, or a register's or macro's output."""
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        master, _ = self.netlist.instances[name]
        cell = self.cells[master]
        if cell.state:
            function = cell.outputs[pin]
            if register_name(name) in self.flipped:
                function = {"IQ": "IQN", "IQN": "IQ"}[function]
            return ("register", register_name(name), function)
        if cell.sequential:
            return ("macro", name, pin)
        return None

    def structure(self, net, memo):
        """Hash of a net's cone by cell function and pin, through buffers, so that equal hashes mean equal logic."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                memo[current] = stable_hash(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = [pins[p] for p in cell.inputs if p in pins]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            if cell.outputs[pin] == "A" and len(cell.inputs) == 1:
                memo[current] = memo[pins["A"]]
            else:
                memo[current] = stable_hash((drive_class(master), pin) + tuple((p, memo[pins[p]])
                                                                              for p in cell.inputs if p in pins))
            stack.pop()
        return memo[net]

    def cone_leaves(self, net, limit):
        """Leaves of a net's cone, or None past the limit."""
        leaves, seen, stack = {}, set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key is not None:
                if key[0] != "constant" and current not in self.held:
                    leaves[key[:2]] = current
                    if len(leaves) > limit:
                        return None
                continue
            name, _ = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            stack.extend(pins[p] for p in self.cells[master].inputs if p in pins)
        return leaves

    def exhaustive(self, net, order, leaves):
        """Values of a net over every assignment of the given leaves, in the given order."""
        count = 1 << len(order)
        bits = np.arange(max(count, 64), dtype=np.uint64) % np.uint64(count)
        width = max(count, 64) // 64
        patterns = {}
        for index, key in enumerate(order):
            column = ((bits >> np.uint64(index)) & np.uint64(1)).reshape(width, 64)
            patterns[key] = (column << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)
        ones = np.full(width, ~np.uint64(0))
        zeros = np.zeros(width, np.uint64)
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "constant":
                    values[current] = ones if current.endswith("1") else zeros
                elif current in self.held:
                    values[current] = ones if self.held[current] else zeros
                else:
                    values[current] = patterns[key[:2]] ^ (ones if key[-1] == "IQN" else zeros)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: values[pins[p]] for p in cell.inputs if p in pins}
            values[current] = eval(self.function(cell.outputs[pin]), {}, {**scope, "ZERO": zeros, "ONE": ones})
            stack.pop()
        return values[net]

    def expression(self, instance, expression):
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        scope = {p: self.net(pins[p]) if p in pins else self.constants["ZERO"] for p in cell.inputs}
        return eval(self.function(expression), {}, {**scope, **self.constants})

    def endpoints(self):
        """Next state, clear and preset of each register, and each input of a macro or clock gate."""
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or not cell.sequential:
                continue
            if cell.state:
                key = register_name(name)
                for part in ("next_state", "clear", "preset"):
                    expression = getattr(cell, part)
                    if expression:
                        points[(key, part)] = self.expression(name, expression)
                if key in self.flipped:
                    points[(key, "next_state")] = ~points[(key, "next_state")]
            else:
                for pin in cell.inputs:
                    if pin not in cell.clocks and pin in pins:
                        points[(name, pin)] = self.net(pins[pin])
        for port in self.netlist.outputs:
            points[("port", port)] = self.net(port)
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--released", help="synthesis of the released RTL, whose cells the routed netlist sized")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in every pattern")
    parser.add_argument("--ignore-port", action="append", default=[], help="output that the layout drives anew")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keep-polarity", action="store_true",
                        help="a register that loses its reset keeps the polarity of the routed netlist")
    parser.add_argument("--check", action="store_true", help="fail unless the routed netlist already follows the patch")
    parser.add_argument("--patch", help="patch for the layout, one Tcl list a line")
    parser.add_argument("--summary")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {hold.split("=")[0]: int(hold.split("=")[1]) for hold in args.hold}
    routed = Netlist(args.routed, cells)
    patched = Netlist(args.patched, cells)
    unknown = sorted({m for m, _ in patched.instances.values() if m not in cells})
    if unknown:
        sys.exit(f"FAIL  patched netlist uses cells without a model: {unknown}")

    # A register that had a reset of 1 holds its complement, since the kit's flops reset to 0 alone. Where the patch
    # takes that reset away, the flop can keep the complement, and its data and its readers stay as they are.
    flipped = set()
    released = Netlist(args.released, cells) if args.released else None
    if args.keep_polarity:
        if released is None:
            parser.error("--keep-polarity needs --released")
        probe = Simulation(patched, cells, args.seed, held)
        for key, name in patched.registers.items():
            if key not in released.registers or holds_complement(name) == holds_complement(released.registers[key]):
                continue
            master, _ = patched.instances[name]
            resets = [getattr(cells[master], part) for part in ("clear", "preset") if getattr(cells[master], part)]
            if all(not probe.expression(name, expression).any() for expression in resets):
                flipped.add(key)
    routed_simulation = Simulation(routed, cells, args.seed, held)
    patched_simulation = Simulation(patched, cells, args.seed, held, flipped)
    routed_points = routed_simulation.endpoints()
    patched_points = patched_simulation.endpoints()

    # registers matched by name without the suffix that records their reset value
    added = sorted(set(patched.registers) - set(routed.registers))
    removed = sorted(set(routed.registers) - set(patched.registers))
    ignored = {("port", port) for port in routed.outputs
               if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_port)}
    changed = sorted(key for key, value in patched_points.items() if key not in ignored
                     if key not in routed_points or not np.array_equal(value, routed_points[key]))
    changed_registers = sorted({key[0] for key in changed if key[0] != "port" and key[0] in patched.registers})
    missing = [key for key in routed_points if key not in patched_points and key[0] not in removed
               and key not in ignored]
    if missing:
        sys.exit(f"FAIL  {len(missing)} endpoints of the routed netlist have no match, such as {missing[0]}")

    if args.check:
        print(f"eco cones: {len(changed)} endpoints of {len(patched_points)} differ from the patched synthesis"
              + (f", such as {changed[0]}" if changed else "") + f", seed {args.seed}")
        return 1 if changed else 0

    if not (args.patch and args.summary and released):
        parser.error("--patch, --summary and --released are needed unless --check is given")
    released_points = Simulation(released, cells, args.seed, held).endpoints()
    released_changes = sorted({key[0] for key, value in patched_points.items() if key not in ignored
                               if key not in released_points or not np.array_equal(value, released_points[key])})

    # Existing nets are reused only where that is exact: a cone of equal structure, or a cone of at most 14 leaves
    # whose value agrees on every assignment of them. Agreement on random patterns alone once let nets through that
    # differ only at a few register-port addresses.
    # Buffers are transparent to the structure, so the root of a fanout tree and each of its branches are equal
    # nets: a copied load takes the branch with the fewest loads, since one branch taking every copied load gave
    # released fanout buffers 24 loads against the Liberty's limit of 8.
    routed_structure, patched_structure = {}, {}
    by_structure = defaultdict(list)
    by_value = defaultdict(list)
    for net in list(routed.driver) + [port for port in routed.inputs if port not in held]:
        by_structure[routed_simulation.structure(net, routed_structure)].append(net)
        value = routed_simulation.net(net)
        by_value[(stable_hash(value.tobytes()), routed_simulation.support[net])].append(net)

    lines = []
    new_cells = {}
    realized = {}

    # a constant gets a tie cell of its own beside its loads rather than a wire to a distant one
    def existing(net):
        driver = patched.driver.get(net)
        if driver is not None and not cells[patched.instances[driver[0]][0]].inputs:
            return None
        found = by_structure.get(patched_simulation.structure(net, patched_structure))
        if found:
            return found
        value = patched_simulation.net(net)
        candidates = by_value.get((stable_hash(value.tobytes()), patched_simulation.support[net]), [])
        if not candidates:
            return None
        leaves = patched_simulation.cone_leaves(net, 14)
        if leaves is None:
            return None
        order = sorted(leaves)
        target = patched_simulation.exhaustive(net, order, leaves)
        for candidate in candidates[:8]:
            other = routed_simulation.cone_leaves(candidate, 14)
            if other is not None and set(other) <= set(leaves):
                if np.array_equal(routed_simulation.exhaustive(candidate, order, other), target):
                    return by_structure[routed_simulation.structure(candidate, routed_structure)]
        return None

    loads = {net: len(pins) for net, pins in routed.loads.items()}

    def source(net):
        """Net that a copied load of a patched net takes: among equal released nets, the first with room for one
        more load, else the one with the fewest."""
        kind, found = realize(net)
        if kind == "net":
            return found
        roomy = [candidate for candidate in found if loads.get(candidate, 0) < FANOUT_LIMIT]
        chosen = roomy[0] if roomy else min(found, key=lambda candidate: loads.get(candidate, 0))
        loads[chosen] = loads.get(chosen, 0) + 1
        return chosen

    def inverter(source, owner):
        path, _, leaf = register_name(owner).rpartition(".")
        leaf = f"{args.prefix}inverter_{len(new_cells)}"
        copy = f"{path}.{leaf}" if path else leaf
        new_cells[copy] = "sg13g2_inv_1"
        lines.extend([["cell", copy, "sg13g2_inv_1"], ["net", f"{copy}_Y"], ["connect", copy, "Y", f"{copy}_Y"],
                      ["connect", copy, "A", source]])
        return f"{copy}_Y"

    def realize(net):
        if net in realized:
            return realized[net]
        found = existing(net)
        driver = patched.driver.get(net)
        if found is not None:
            realized[net] = ("pool", found)
            return realized[net]
        if driver is None:
            raise SystemExit(f"FAIL  patched net {net} has no driver and no match in the routed netlist")
        name, pin = driver
        master, pins = patched.instances[name]
        if register_name(name) in added:
            realized[net] = ("net", f"{name}_{pin}")
            return realized[net]
        if register_name(name) in flipped:
            routed_name = routed.registers[register_name(name)]
            realized[net] = ("net", inverter(routed.instances[routed_name][1]["Q"], routed_name))
            return realized[net]
        if cells[master].sequential:
            raise SystemExit(f"FAIL  register or macro output {name}/{pin} has no match in the routed netlist")
        path, _, leaf = name.rpartition(".")
        leaf = args.prefix + leaf.strip("_")
        copy = f"{path}.{leaf}" if path else leaf
        copy_net = f"{copy}_{pin}"
        realized[net] = ("net", copy_net)
        new_cells[copy] = master
        lines.append(["cell", copy, master])
        lines.append(["net", copy_net])
        lines.append(["connect", copy, pin, copy_net])
        for input_pin in cells[master].inputs:
            if input_pin in pins:
                lines.append(["connect", copy, input_pin, source(pins[input_pin])])
        return realized[net]

    sys.setrecursionlimit(100000)
    renames = []
    swaps = []
    for key in sorted(set(changed_registers) | set(added)):
        name = patched.registers[key]
        master, pins = patched.instances[name]
        if key in added:
            lines.append(["register", name, scan_twin(master)])
            for pin in cells[master].outputs:
                if pin in pins:
                    lines.append(["net", f"{name}_{pin}"])
                    lines.append(["connect", name, pin, f"{name}_{pin}"])
            # clock and chain of a released register on the same clock net, the nearest by name
            clock = [pins[pin] for pin in cells[master].clocks if pin in pins]
            siblings = sorted((len(os.path.commonprefix([name, other])), other) for other_key, other in patched.registers.items()
                              if other_key in routed.registers and other_key not in added
                              and [patched.instances[other][1].get(pin) for pin in cells[master].clocks] == clock)
            if not siblings:
                raise SystemExit(f"FAIL  added register {name} shares its clock with no released register")
            sibling = routed.registers[register_name(siblings[-1][1])]
            for pin in cells[master].clocks:
                lines.append(["connect", name, pin, routed.instances[sibling][1][pin]])
            lines.append(["scan", name, sibling])
            target = name
        else:
            target = routed.registers[key]
        for pin in cells[master].inputs:
            if pin in cells[master].clocks or pin not in pins:
                continue
            inverted = key in flipped and re.search(r"\b" + pin + r"\b", cells[master].next_state) is not None
            if key not in added:
                current = routed.instances[target][1].get(pin)
                wanted = patched_simulation.net(pins[pin])
                if current is not None and np.array_equal(routed_simulation.net(current), ~wanted if inverted else wanted):
                    continue
            driver = source(pins[pin])
            if inverted:
                driver = inverter(driver, f"{target}_{pin}")
            lines.append(["rewire", target, pin, driver])

    for key, name in sorted(patched.registers.items()):
        if key in added:
            continue
        old = routed.registers[key]
        master = patched.instances[name][0]
        if key not in released.registers:
            raise SystemExit(f"FAIL  register {name} is in the routed netlist but not in the released synthesis")
        if drive_class(master) != drive_class(released.instances[released.registers[key]][0]):
            swaps.append(["swap", old, scan_twin(master)])
        if old != name:
            renames.append(["rename", old, name])

    outputs = [key[1] for key in changed if key[0] == "port"]
    for port in outputs:
        lines.append(["output", port, source(port)])
    for key in removed:
        lines.append(["unregister", routed.registers[key]])
    lines.extend(swaps)
    lines.extend(renames)

    def tcl_word(word):
        return "{" + word + "}"

    with open(args.patch, "w") as patch:
        for line in lines:
            patch.write(" ".join(tcl_word(word) for word in line) + "\n")

    summary = {
        "changed_endpoints": [list(key) for key in changed],
        "changed_registers": changed_registers,
        "added_registers": added,
        "removed_registers": removed,
        "renamed_registers": [line[1:] for line in renames],
        "swapped_registers": [line[1:] for line in swaps],
        "changed_outputs": outputs,
        "registers_keeping_polarity": sorted(flipped),
        "new_cells": len(new_cells),
        "new_cell_masters": {m: list(new_cells.values()).count(m) for m in sorted(set(new_cells.values()))},
        "released_to_patched_changes": released_changes,
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco cones: {len(changed)} endpoints differ on {len(changed_registers)} registers and {len(outputs)} outputs;"
          f" {len(added)} registers added, {len(removed)} removed, {len(renames)} renamed, {len(swaps)} swapped;"
          f" {len(new_cells)} cells to copy")
    print(f"eco cones: released and patched synthesis differ at {len(released_changes)} registers or outputs")


if __name__ == "__main__":
    sys.exit(main())
