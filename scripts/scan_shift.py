#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text, flush=True)
        if ok:
            self.passed += 1
        else:
            self.items.append(text)
        return ok


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def read_cells(paths):
    cells = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;)]*)",
                                               body):
                for pin in re.findall(r"\w+", names):
                    directions[pin] = direction
            function = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.S)
            gates = [gate for gate in re.findall(r"^\s*(\w+)\s*(?:#\s*\S+\s*)?\(", function, re.M)
                     if gate not in ("input", "output", "inout", "wire", "reg", "initial", "always", "if")]
            inputs = [pin for pin, direction in directions.items() if direction == "input"]
            outputs = [pin for pin, direction in directions.items() if direction == "output"]
            cell = {"inputs": inputs, "outputs": outputs, "repeater": None, "scan": False}
            if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0] in ("buf", "not"):
                cell["repeater"] = (inputs[0], outputs[0], gates[0] == "not")
            if {"SCD", "SCE"} <= set(inputs) and "Q" in outputs:
                cell["scan"] = True
            cells[name] = cell
    return cells


class Netlist:
    def __init__(self, path):
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}
        self.top = None
        tokens = TOKEN.findall(strip_comments(open(path).read()))
        self.parse(tokens)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name, low=None, high=None):
        if name.startswith("\\"):
            return [name]
        if low is None:
            if name not in self.ranges:
                return [name]
            msb, lsb = self.ranges[name]
        else:
            msb, lsb = high, low
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            result = []
            position += 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                result += part
                if tokens[position] == ",":
                    position += 1
            return result, position + 1
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                bits = digits
            else:
                bits = bin(int(digits, {"d": 10, "h": 16, "o": 8}[base]))[2:]
            size = int(width) if width else len(bits)
            bits = bits.rjust(size, "0")[-size:]
            return ["'" + bit for bit in bits], position + 1
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                return self.bits(name, low, high), position + 5
            return ["%s[%d]" % (name, high)], position + 3
        return self.bits(name), position

    def declaration(self, tokens, position):
        kind = tokens[position]
        position += 1
        while tokens[position] in ("wire", "reg", "logic", "signed"):
            position += 1
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while tokens[position] not in (";", ")"):
            name = tokens[position]
            if name in ("input", "output", "inout"):
                break
            if name != ",":
                if width:
                    self.ranges[name] = width
                if kind != "wire":
                    self.directions[name] = kind
                    if name not in self.ports:
                        self.ports.append(name)
            position += 1
        return position

    def parse(self, tokens):
        position = tokens.index("module")
        self.top = tokens[position + 1]
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] in ("input", "output", "inout"):
                    position = self.declaration(tokens, position)
                    continue
                if tokens[position] != ",":
                    self.ports.append(tokens[position])
                position += 1
            position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token == ";":
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position = self.declaration(tokens, position) + 1
            elif token == "assign":
                left, position = self.expression(tokens, position + 1)
                right, position = self.expression(tokens, position + 1)
                for first, second in zip(left, right):
                    self.join(first, second)
                position += 1
            else:
                cell, name = token, tokens[position + 1]
                position += 2
                if name == "#":
                    depth = 0
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                    name = tokens[position]
                    position += 1
                connections = {}
                position += 1
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            connections[pin] = []
                        else:
                            connections[pin], position = self.expression(tokens, position)
                        position += 1
                    else:
                        position += 1
                self.instances[name.lstrip("\\")] = (cell, connections)
                position += 2


def trace(netlist, cells, scan_in, scan_out, failures):
    loads = defaultdict(list)
    for name, (cell, connections) in netlist.instances.items():
        model = cells.get(cell)
        if model is None:
            continue
        for pin, bits in connections.items():
            if pin in model["inputs"] and len(bits) == 1:
                loads[netlist.find(bits[0])].append((name, pin))
    port_of = {}
    for bit in netlist.bits(scan_out) if scan_out in netlist.directions else []:
        port_of[netlist.find(bit)] = bit

    def single(name, pin):
        bits = netlist.instances[name][1].get(pin, [])
        return netlist.find(bits[0]) if len(bits) == 1 else None

    # scan data pins and scan outputs behind buffers and inverters
    def reach(net):
        found = []
        todo = [(net, False)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in port_of:
                found.append((None, port_of[net], inverted))
            for name, pin in loads[net]:
                model = cells[netlist.instances[name][0]]
                if model["repeater"] and pin == model["repeater"][0]:
                    todo.append((single(name, model["repeater"][1]), inverted ^ model["repeater"][2]))
                elif model["scan"] and pin == "SCD":
                    found.append((name, pin, inverted))
        return found

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cells.get(cell, {}).get("scan")}
    inputs = netlist.bits(scan_in) if netlist.directions.get(scan_in) == "input" else []
    chains = {}
    placed = {}
    numbered = sorted((int(re.search(r"\[(\d+)\]$", bit).group(1)) if bit.endswith("]") else 0, bit) for bit in inputs)
    for index, port in numbered:
        members = []
        inverted = False
        end = None
        problem = None
        net = netlist.find(port)
        while True:
            found = reach(net)
            following = [item for item in found if item[0] is not None]
            ports = [item for item in found if item[0] is None]
            if len(found) != 1:
                where = "scan input" if not members else "flop %s (position %d)" % (members[-1], len(members))
                if not found:
                    problem = "the %s drives no scan data pin and no %s bit" % (where, scan_out)
                else:
                    problem = "the %s forks to %s" % (where, ", ".join(item[0] or item[1] for item in found[:4]))
                break
            if ports:
                end = ports[0][1]
                inverted ^= ports[0][2]
                break
            name = following[0][0]
            inverted ^= following[0][2]
            if name in placed:
                problem = "flop %s is reached again, already on the chain of %s" % (name, placed[name])
                break
            placed[name] = port
            members.append(name)
            net = single(name, "Q")
        expected_end = "%s[%d]" % (scan_out, index) if port.endswith("]") else scan_out
        if problem is None and end != expected_end:
            problem = "the chain ends at %s, not %s" % (end, expected_end)
        if failures.check(problem is None and bool(members), "trace: chain %d runs from %s through %d flops to %s%s%s"
                          % (index, port, len(members), end or "nowhere", ", inverted" if inverted else "",
                             (": " + problem) if problem else "")):
            chains[index] = {"port": port, "members": members, "end": end, "inverted": inverted}

    if not failures.check(bool(chains), "trace: %d of %d chains whole, %d scan flops in the netlist" % (
            len(chains), len(inputs), len(scan_flops))):
        return chains
    missing = sorted(scan_flops - set(placed))
    failures.check(not missing, "trace: %d of %d scan flops on no chain%s" % (
        len(missing), len(scan_flops), (", such as " + missing[0]) if missing else ""))
    return chains


def compare_stitch_log(path, chains, failures):
    counts = {}
    if os.path.exists(path):
        for line in open(path, errors="replace"):
            match = re.search(r"scan stitch: chain (\d+) (\S+) (\d+) flops", line)
            if match:
                counts[int(match.group(1))] = int(match.group(3))
    if not failures.check(bool(counts), "flow: chain lengths found in %s" % path):
        return
    for index in sorted(set(counts) | set(chains)):
        traced = len(chains[index]["members"]) if index in chains else None
        failures.check(counts.get(index) == traced, "flow: chain %d stitched with %s flops, traced with %s" % (
            index, counts.get(index, "no"), traced if traced is not None else "no"))


def write_bench(netlist, arguments, width, cycles, out):
    pattern_path = os.path.abspath(os.path.join(out, "pattern.mem"))
    samples_path = os.path.abspath(os.path.join(out, "samples.txt"))
    holds = dict(item.split("=", 1) for item in arguments.hold)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in netlist.ports:
        direction = netlist.directions.get(port)
        size = len(netlist.bits(port))
        declared = "[%d:0] " % (size - 1) if size > 1 else ""
        lines.append("  %s %s%s;" % ("logic" if direction == "input" else "wire", declared, port))
        connections.append("    .%s(%s)" % (port, port))
    period = arguments.period
    lines += [
        "  logic [%d:0] pattern [0:%d];" % (width - 1, cycles - 1),
        "  integer samples;",
        "  integer cycle;",
        "",
        "  %s dut (" % netlist.top,
        ",\n".join(connections),
        "  );",
        "",
        "  // shift clocks",
        "  initial begin",
    ]
    for clock in arguments.clock:
        lines.append("    %s = 1'b0;" % clock)
    lines += ["    forever begin", "      #%g;" % (period / 2)]
    for clock in arguments.clock:
        lines.append("      %s = ~%s;" % (clock, clock))
    lines += ["    end", "  end", "", "  // held inputs", "  initial begin"]
    for port in netlist.ports:
        if netlist.directions.get(port) != "input" or port in arguments.clock or port == arguments.scan_in:
            continue
        lines.append("    %s = %s;" % (port, holds.get(port, "'0")))
    lines += [
        "  end",
        "",
        "  // one sample of the outputs before each new input",
        "  initial begin",
        "    $readmemb(\"%s\", pattern);" % pattern_path,
        "    samples = $fopen(\"%s\", \"w\");" % samples_path,
        "    %s = '0;" % arguments.scan_in,
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      @(negedge %s);" % arguments.clock[0],
        "      $fdisplay(samples, \"%%b\", %s);" % arguments.scan_out,
        "      %s = pattern[cycle];" % arguments.scan_in,
        "    end",
        "    @(negedge %s);" % arguments.clock[0],
        "    $fdisplay(samples, \"%%b\", %s);" % arguments.scan_out,
        "    $fdisplay(samples, \"end\");",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    bench = os.path.join(out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bench, pattern_path, samples_path


def delay_of(stream, pattern, inverted, length, largest):
    best = None
    for delay in range(0, largest + 1):
        pairs = [(stream[cycle], pattern[cycle - delay] ^ inverted)
                 for cycle in range(delay, min(len(stream), len(pattern) + delay))]
        if len(pairs) < 32:
            break
        if all(bit == str(expected) for bit, expected in pairs):
            if best is None or abs(delay - length) < abs(best - length):
                best = delay
    return best


def compare(chains, pattern, samples_path, width, cycles, failures):
    rows = []
    if os.path.exists(samples_path):
        rows = [line.strip() for line in open(samples_path)]
    if not failures.check(bool(rows) and rows[-1] == "end" and len(rows) == cycles + 2,
                          "shift: %d of %d samples written" % (max(len(rows) - 1, 0), cycles + 1)):
        return
    rows = rows[:-1]
    for index in sorted(chains):
        chain = chains[index]
        length = len(chain["members"])
        column = width - 1 - index
        stream = [row[column].lower() if len(row) == width else "?" for row in rows]
        sent = [word[index] for word in pattern]
        wrong = [cycle for cycle in range(length, len(stream))
                 if stream[cycle] != str(sent[cycle - length] ^ chain["inverted"])]
        unknown = [cycle for cycle in wrong if stream[cycle] not in "01"]
        compared = len(stream) - length
        if not wrong:
            failures.check(True, "shift: chain %d returns the pattern %d cycles late (%d bits compared)"
                           % (index, length, compared))
            continue
        found = delay_of(stream, sent, chain["inverted"], length, len(stream) - 32)
        if found is not None:
            detail = "the pattern comes back %d cycles late" % found
        elif unknown:
            detail = "%d bits unknown, the first at cycle %d" % (len(unknown), unknown[0])
        else:
            detail = "the first wrong bit at cycle %d" % wrong[0]
        failures.check(False, "shift: chain %d, traced with %d flops, has %d of %d bits wrong: %s"
                       % (index, length, len(wrong), compared, detail))


def shift(netlist, chains, arguments, failures):
    named = arguments.clock + [item.split("=", 1)[0] for item in arguments.hold] + [arguments.scan_out]
    absent = [name for name in named if name not in netlist.directions]
    if not failures.check(bool(arguments.simulator) and bool(arguments.clock) and not absent,
                          "shift: simulator hook, clocks %s and held ports found%s" % (
                              ", ".join(arguments.clock) or "none", (", not " + ", ".join(absent)) if absent else "")):
        return
    width = len(netlist.bits(arguments.scan_in))
    if len(netlist.bits(arguments.scan_out)) != width:
        failures.check(False, "shift: %s and %s differ in width" % (arguments.scan_in, arguments.scan_out))
        return

    cycles = max(len(chain["members"]) for chain in chains.values()) + arguments.margin
    draw = random.Random(arguments.seed)
    pattern = [[draw.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    bench, pattern_path, samples_path = write_bench(netlist, arguments, width, cycles, arguments.out)
    with open(pattern_path, "w") as handle:
        for word in pattern:
            handle.write("".join(str(bit) for bit in reversed(word)) + "\n")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    sources = os.path.join(arguments.out, "sources.f")
    with open(sources, "w") as handle:
        paths = arguments.model + [arguments.netlist, bench]
        handle.write("\n".join(os.path.abspath(path) for path in paths) + "\n")

    log_path = os.path.join(arguments.out, "simulation.log")
    command = [arguments.simulator, sources, "scan_shift_tb", os.path.join(arguments.out, "work"),
               str(arguments.threads)]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        ending = "exit %d" % status
    except subprocess.TimeoutExpired:
        status, ending = None, "a time-out"
    except OSError as error:
        status, ending = None, str(error)
    if not failures.check(status == 0, "shift: simulation of %d cycles at %g ns ended with %s after %.0f s (%s)"
                          % (cycles, arguments.period, ending, time.time() - start, log_path)):
        for line in open(log_path, errors="replace").readlines()[-15:]:
            print("  " + line.rstrip())
    compare(chains, pattern, samples_path, width, cycles, failures)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a scan-inserted netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell and macro models (Verilog)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", help="hook: SOURCES TOP WORK THREADS")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds of the simulation")
    parser.add_argument("--stitch-log", help="flow log with the stitched chain lengths")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE during the shift")
    parser.add_argument("--period", type=float, default=40.0, help="shift period in ns")
    parser.add_argument("--margin", type=int, default=200, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    failures = Failures()
    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()
    missing = [path for path in [arguments.netlist] + arguments.model if not os.path.isfile(path)]
    if not failures.check(not missing and bool(arguments.model), "inputs: netlist and %d models found%s" % (
            len(arguments.model), (", missing " + ", ".join(missing)) if missing else "")):
        print("%d passed, %d failed" % (failures.passed, len(failures.items)))
        return 1

    cells = read_cells(arguments.model)
    netlist = Netlist(arguments.netlist)
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
    failures.check(not unknown, "inputs: %d instances of %s, every cell with a model%s" % (
        len(netlist.instances), netlist.top, (", not " + ", ".join(unknown[:4])) if unknown else ""))
    chains = trace(netlist, cells, arguments.scan_in, arguments.scan_out, failures)
    print("trace took %.0f s" % (time.time() - start), flush=True)
    if arguments.stitch_log:
        compare_stitch_log(arguments.stitch_log, chains, failures)

    if chains:
        shift(netlist, chains, arguments, failures)

    print("run took %.0f s" % (time.time() - start))
    print("%d passed, %d failed" % (failures.passed, len(failures.items)))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
