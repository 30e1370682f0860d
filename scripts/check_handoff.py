#!/usr/bin/env python3
"""Read the hand-off constraints and timing models in fresh timer sessions, as a chip integrator would."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MESSAGE = re.compile(r"^\[(WARNING|ERROR|CRITICAL) (\S+)\]|^(Warning|Error):")
READS_FILE = re.compile(r"^\s*(source|include|read_sdc|exec|open)\b|\[\s*(source|include|read_sdc|exec|open)\b")

PORT_GROUPS = (
    ("samples", re.compile(r"smp_|frm_strobe$")),
    ("chips", re.compile(r"chp_")),
    ("register port", re.compile(r"cfg_(req|we|addr|wdata|ack|rdata)\b")),
)
# largest difference of a group's worst slack from the reference's, in ns
# The timer that writes the models reads the chips' output paths 0.16 ns slower than the sign-off on the same netlist,
# parasitics, Liberty and constraints.
TOLERANCE = 0.20


class Verdicts:
    def __init__(self):
        self.failed = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        self.failed += not ok


def run_timer(command, script, env, log, timeout):
    """Runs one session and returns its exit code (None on time-out) and its lines."""
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(command) + [script], env={**os.environ, **env}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, Path(log).read_text(errors="replace").splitlines()


def messages(lines, allowed):
    found = []
    for line in lines:
        match = MESSAGE.match(line)
        if match and match.group(2) not in allowed:
            found.append(line.strip())
    return found


def session_ended(verdicts, name, status, timeout):
    if status is None:
        verdicts.check(False, f"{name}: the timer session did not end within {timeout} s")
        return False
    if status != 0:
        verdicts.check(False, f"{name}: the timer session ended with exit code {status}")
        return False
    return True


def first(found):
    return f"{len(found)} warnings or errors, the first: {found[0]}"


def check_sdc(args, verdicts):
    for sdc in args.sdc:
        name = Path(sdc).name
        try:
            text = Path(sdc).read_text()
        except OSError as error:
            verdicts.check(False, f"{name}: {error}")
            continue

        # commands that read another file
        commands = text.replace("\\\n", " ").splitlines()
        outside = [(number, line.strip()) for number, line in enumerate(commands, 1) if READS_FILE.search(line)]
        for number, line in outside:
            verdicts.check(False, f"{name}: line {number} reads another file: {line}")
        if not any(line.startswith("create_clock") for line in commands):
            verdicts.check(False, f"{name}: no create_clock")

        env = {"CHECK_NETLIST": args.netlist, "CHECK_SPEF": args.spef, "CHECK_TOP": args.top, "CHECK_SDC": sdc}
        log = Path(args.out) / f"session_{Path(sdc).stem}.log"
        status, lines = run_timer(args.timer, args.script, env, log, args.timeout)
        if not session_ended(verdicts, name, status, args.timeout):
            continue

        # the session's steps, and the messages given in each
        phase = "views"
        found = {"views": [], "constraints": [], "setup": []}
        stopped = None
        findings = []
        returned = None
        unparsed = []
        for line in lines:
            if line.startswith("sdc check: "):
                step = line[len("sdc check: "):]
                if step == "views read":
                    phase = "constraints"
                elif step == "constraints read":
                    phase = "setup"
                elif step.startswith("stopped "):
                    stopped = step[len("stopped "):]
                    phase = "setup"
                elif step.startswith("finding "):
                    finding = step[len("finding "):]
                    if finding.startswith("["):
                        found["setup"].extend(messages([finding], args.allow))
                    else:
                        findings.append(finding)
                elif re.fullmatch(r"end, check_setup returned (\d+)", step):
                    returned = int(step.split()[-1])
                else:
                    unparsed.append(line)
            else:
                found[phase].extend(messages([line], args.allow))
        for line in unparsed:
            verdicts.check(False, f"{name}: unparsed session line: {line}")
        if not outside:
            verdicts.check(True, f"{name}: reads no other file")
        views = f"{Path(args.netlist).name} and {Path(args.spef).name}"
        if phase == "views":
            verdicts.check(False, f"{name}: {views} were not read ({log})")
            continue
        verdicts.check(not found["views"], f"{name}: {views} read with "
                       + (first(found["views"]) if found["views"] else "no warning or error"))
        if stopped is not None:
            verdicts.check(False, f"{name}: reading stopped: {stopped}")
        if found["constraints"]:
            verdicts.check(False, f"{name}: constraints read with {first(found['constraints'])}")
        elif stopped is None:
            verdicts.check(True, f"{name}: constraints read to the end with no warning or error")
        if found["setup"]:
            verdicts.check(False, f"{name}: after the constraints, {first(found['setup'])}")
        if returned is None:
            verdicts.check(False, f"{name}: the session did not reach its end ({log})")
            continue
        summary = [line for line in findings if not line.startswith(" ")]
        verdicts.check(not findings and returned == 1, f"{name}: check_setup "
                       + (f"finds {'; '.join(summary) or f'returned {returned}'}" if findings or returned != 1
                          else "finds nothing"))


def model_ports(model):
    """The model's pins by bus, with their direction, or None without a cell tcr."""
    text = Path(model).read_text()
    start = re.search(r"\bcell\s*\(\s*\"?tcr\"?\s*\)", text)
    if not start:
        return None
    ports = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text[start.end():]):
        name, direction = match.groups()
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        entry = ports.setdefault(base, {"direction": direction, "bits": []})
        if bit:
            entry["bits"].append(int(bit.group(2)))
    return ports


def write_wrapper(ports, path):
    lines = [f"module handoff_top ({', '.join(ports)});"]
    for base, entry in ports.items():
        bits = entry["bits"]
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {entry['direction']}{width} {base};")
    lines.append("")
    lines.append("  tcr u_tcr (" + ", ".join(f".{base}({base})" for base in ports) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    names = []
    for base, entry in ports.items():
        names += [f"{base}[{bit}]" for bit in entry["bits"]] if entry["bits"] else [base]
    return names


def signoff_slack(path, check):
    """Worst slack of each port that the sign-off lists as the start or end of an endpoint's worst path."""
    delay, kinds = ("max", ("setup", "output setup")) if check == "setup" else ("min", ("hold", "output hold"))
    slack = {}
    unparsed = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            unparsed.append(line)
            continue
        if fields[1] != delay or fields[2] not in kinds:
            continue
        port = fields[5] if fields[2].startswith("output") else fields[6]
        try:
            value = float(fields[4])
        except ValueError:
            unparsed.append(line)
            continue
        slack[port] = min(slack.get(port, value), value)
    return slack, unparsed


def flow_timing(path, check, corner):
    """Mean clock arrivals, port slack, unparsed lines and other corners of one corner's final timing report."""
    arrivals = {}
    slack = {}
    unparsed = []
    others = set()
    for line in Path(path).read_text().splitlines():
        if line.startswith("port "):
            match = re.fullmatch(r"port (setup|hold) (slow|fast) (-?\d+\.\d+) (\S+)", line)
            if not match:
                unparsed.append(line)
            elif match.group(2) != corner:
                others.add(match.group(2))
            elif match.group(1) == check:
                value = float(match.group(3))
                slack[match.group(4)] = min(slack.get(match.group(4), value), value)
        elif line.startswith("mean clock arrival "):
            match = re.fullmatch(r"mean clock arrival (\S+) (slow|fast) (-?\d+\.\d+)", line)
            if not match:
                unparsed.append(line)
            elif match.group(2) != corner:
                others.add(match.group(2))
            else:
                arrivals[match.group(1)] = float(match.group(3))
    return arrivals, slack, unparsed, others


def check_model(args, verdicts):
    name = Path(args.model).name
    delay = "max" if args.check == "setup" else "min"

    # clock arrivals and port slack of the sign-off run, or of the flow's final timing
    arrivals = {}
    if args.flow_report:
        source = "flow"
        expected = "slow" if args.corner.startswith("slow") else "fast"
        try:
            arrivals, reference, unparsed, others = flow_timing(args.flow_report, args.check, expected)
        except OSError as error:
            verdicts.check(False, f"{name}: {error}")
            return
        for line in unparsed[:5]:
            verdicts.check(False, f"{args.flow_report}: unparsed line: {' '.join(line.split())}")
        if others:
            verdicts.check(False, f"{args.flow_report}: lines of corner {', '.join(sorted(others))}, "
                                  f"{expected} expected for {args.corner}")
        missing = [clock for clock in ("clk", "cfg_clk") if clock not in arrivals]
        if missing:
            verdicts.check(False, f"{name}: no mean clock arrival of {', '.join(missing)} in {args.flow_report}")
            return
    else:
        source = "sign-off"
        report = Path(args.signoff) / "report.json"
        try:
            figures = json.loads(report.read_text())["figures"]
            for clock in ("clk", "cfg_clk"):
                arrivals[clock] = float(figures[f"clock_arrival_{clock}_{args.mode}_{args.corner}_ns"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            verdicts.check(False, f"{name}: no clock arrival at {args.corner} in {report}: {error!r}")
            return
        table = Path(args.signoff) / "timing" / args.mode / args.corner / "sta.tsv"
        try:
            reference, unparsed = signoff_slack(table, args.check)
        except OSError as error:
            verdicts.check(False, f"{name}: {error}")
            return
        for line in unparsed[:5]:
            verdicts.check(False, f"{table}: unparsed slack line: {' '.join(line.split())}")
    print(f"info  mean clock arrival at the registers at {args.corner} ({source}): clk {arrivals['clk']:.4f} ns, "
          f"cfg_clk {arrivals['cfg_clk']:.4f} ns")

    # the model inside a top of its own
    try:
        ports = model_ports(args.model)
    except OSError as error:
        verdicts.check(False, f"{name}: {error}")
        return
    if not ports:
        verdicts.check(False, f"{name}: no cell tcr with pins")
        return
    wrapper = Path(args.out) / f"top_{Path(args.model).stem}.v"
    names = write_wrapper(ports, wrapper)

    env = {"CHECK_CORNER": args.corner, "CHECK_MODEL": args.model, "CHECK_WRAPPER": str(wrapper),
           "CHECK_TOP": "handoff_top", "CHECK_CLK_ARRIVAL": f"{arrivals['clk']:.6f}",
           "CHECK_CFG_CLK_ARRIVAL": f"{arrivals['cfg_clk']:.6f}"}
    log = Path(args.out) / f"session_{Path(args.model).stem}.log"
    status, lines = run_timer(args.timer, args.script, env, log, args.timeout)
    if not session_ended(verdicts, name, status, args.timeout):
        return

    steps = ("kit read", "model read", "linked", "constraints set", "end")
    reached = []
    found = {step: [] for step in ("start",) + steps}
    slack = {}
    for line in lines:
        if line.startswith("model check: "):
            step = line[len("model check: "):]
            match = re.fullmatch(r"port (max|min) (\S+) (-?\d+\.\d+)", step)
            if match:
                if match.group(1) == delay:
                    slack[match.group(2)] = float(match.group(3))
            elif step in steps:
                reached.append(step)
            else:
                verdicts.check(False, f"{name}: unparsed session line: {line}")
        else:
            found[reached[-1] if reached else "start"].extend(messages([line], args.allow))
    if reached[:2] != ["kit read", "model read"]:
        verdicts.check(False, f"{name}: the model was not read ({log})")
        return
    # the timer may resolve the model's arcs only once it is linked, so a message naming the model is its own
    everything = [line for step in found.values() for line in step]
    loading = [line for line in everything if line in found["kit read"] or args.model in line]
    verdicts.check(not loading, f"{name}: loads in a fresh session with "
                   + (first(loading) if loading else "no warning or error"))
    later = [line for line in everything if line not in loading]
    if later:
        verdicts.check(False, f"{name}: timing session with {first(later)}")
    if reached != list(steps):
        verdicts.check(False, f"{name}: the session stopped after '{reached[-1]}' ({log})")
        return

    # each group's worst slack against the sign-off's
    for group, pattern in PORT_GROUPS:
        members = [port for port in names if pattern.match(port)]
        if not members:
            verdicts.check(False, f"{args.check} at {args.corner}, {group}: the model has no such port")
            continue
        untimed = [port for port in members if port not in slack]
        if untimed:
            verdicts.check(False, f"{args.check} at {args.corner}, {group}: {len(untimed)} of {len(members)} ports "
                                  f"have no timed path in the model, the first: {untimed[0]}")
        listed = [port for port in reference if pattern.match(port)]
        timed = [port for port in members if port in slack]
        if not listed or not timed:
            verdicts.check(False, f"{args.check} at {args.corner}, {group}: no slack "
                                  + (f"in the {source}'s table" if not listed else "in the model"))
            continue
        model_port = min(timed, key=slack.get)
        reference_port = min(listed, key=reference.get)
        difference = slack[model_port] - reference[reference_port]
        verdicts.check(abs(difference) <= TOLERANCE,
                       f"{args.check} at {args.corner}, {group}: model {slack[model_port]:.3f} ns at {model_port}, "
                       f"{source} {reference[reference_port]:.3f} ns at {reference_port}, "
                       f"difference {difference:+.3f} ns (at most {TOLERANCE:.2f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="timer command, to which the session script is appended")
    parser.add_argument("--script", required=True, help="session script")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs")
    parser.add_argument("--allow", action="append", default=[], help="message number that a session may give")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    views = parser.add_subparsers(dest="view", required=True)
    sdc = views.add_parser("sdc", help="constraints, read with the netlist and parasitics alone")
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--spef", required=True)
    sdc.add_argument("--top", default="tcr")
    sdc.add_argument("sdc", nargs="+")
    model = views.add_parser("model", help="timing model, at the port budgets against the sign-off's or the flow's slack")
    model.add_argument("--model", required=True)
    model.add_argument("--corner", required=True, help="sign-off corner, which names the kit's Liberty too")
    model.add_argument("--check", choices=("setup", "hold"), required=True)
    reference = model.add_mutually_exclusive_group(required=True)
    reference.add_argument("--signoff", help="sign-off run folder")
    reference.add_argument("--flow-report", help="the flow's final timing report of the corner, with its port lines")
    model.add_argument("--mode", default="func")
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    verdicts = Verdicts()
    if args.view == "sdc":
        check_sdc(args, verdicts)
    else:
        check_model(args, verdicts)
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
