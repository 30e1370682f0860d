#!/usr/bin/env python3
"""Run the unit testbenches in Verilator and in the four-state simulator."""

import argparse
import fnmatch
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
UNITS = ROOT / "tests" / "unit"

VERILATOR_OPTIONS = ["--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN"]
GENERATE_SECONDS = 900
BUILD_SECONDS = 900
RUN_SECONDS = 600
SCRIPT_SECONDS = 1800

VECTOR_BENCHES = ("window", "farrow", "timing", "carrier", "buffer")
SCRIPT_BENCHES = ("regs", "sram")
SIMULATORS = ("verilator", "four-state")


@dataclass
class Run:
    unit: str
    simulator: str
    lanes: int | None
    case: str
    plusargs: list
    passed: bool = False
    reason: str = ""
    seconds: float = 0.0
    log: Path | None = None


@dataclass
class Bench:
    unit: str
    lanes: int | None
    cases: list = field(default_factory=list)
    vectors: Path | None = None
    binary: Path | None = None
    problems: list = field(default_factory=list)
    out: Path = Path("build/test")

    @property
    def folder(self):
        suffix = "" if self.lanes is None else f"/lanes{self.lanes}"
        return self.out / f"{self.unit}{suffix}"

    @property
    def label(self):
        return self.unit if self.lanes is None else f"{self.unit} lanes {self.lanes}"


def clean_environment():
    # a make parent's jobserver would leak into Verilator's own make
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    return environment


def execute(command, log, seconds):
    """Run a command from the root with its output in a log; return (status, seconds)."""
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(
                command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                env=clean_environment(), start_new_session=True)
        except OSError as error:
            handle.write(f"cannot start {command[0]}: {error}\n")
            return 127, 0.0
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


def judge(log, status):
    """Reason why a bench run failed, or an empty string when it passed."""
    if status is None:
        return "timed out"
    text = log.read_text(errors="replace").splitlines()
    for line in text:
        if "BENCH FAIL" in line:
            return line.strip()
    for line in text:
        if re.match(r"(%Error|%Fatal|ERROR|FATAL)", line):
            return line.strip()
    if status != 0:
        return f"exit {status}"
    if not any(line.strip() == "BENCH PASS" for line in text):
        return "no BENCH PASS"
    return ""


def help_text(unit):
    # a generator that cannot print its help fails later, at its own run
    result = subprocess.run([sys.executable, str(UNITS / unit / "gen_vectors.py"), "--help"],
                            cwd=ROOT, capture_output=True, text=True, env=clean_environment())
    return result.stdout if result.returncode == 0 else ""


def choices(text, option=None):
    """Choices of an option, or of the first positional argument with choices."""
    if option:
        match = re.search(re.escape(option) + r"\s+\{([\w,]+)\}", text)
        return match.group(1).split(",") if match else []
    section = text.partition("positional arguments:")[2].partition("\n\n")[0]
    match = re.search(r"\{([\w,]+)\}", section)
    return match.group(1).split(",") if match else []


def plan(unit, lanes_wanted, out):
    """Benches of one unit, one per lane count that its generator accepts."""
    text = help_text(unit)
    lanes = [int(value) for value in choices(text, "--lanes")]
    if not lanes:
        return [Bench(unit, None, out=out)]
    return [Bench(unit, count, out=out) for count in sorted(lanes, reverse=True) if lanes_wanted in (None, count)]


def case_names(bench, text):
    if bench.unit == "timing":
        return choices(text, "--case")
    if bench.unit == "carrier":
        return choices(text)
    if bench.unit == "buffer":
        return sorted(path.name[: -len("_inputs.txt")] for path in bench.vectors.glob("*_inputs.txt"))
    return ["main"]


def generate_command(bench, case, seed):
    script = str(UNITS / bench.unit / "gen_vectors.py")
    lanes = [] if bench.lanes is None else ["--lanes", str(bench.lanes)]
    if bench.unit == "buffer":
        return [sys.executable, script, "--out", str(bench.vectors), *lanes, "--seed", str(seed)]
    target = str(bench.vectors / f"{case}.txt")
    if bench.unit == "carrier":
        return [sys.executable, script, *lanes, "--seed", str(seed), case, target]
    if bench.unit == "timing":
        return [sys.executable, script, "-o", target, "--case", case, *lanes, "--seed", str(seed)]
    return [sys.executable, script, "-o", target, *lanes, "--seed", str(seed)]


def plusargs(bench, case):
    if bench.unit == "buffer":
        return [f"+vectors={bench.vectors}", f"+test={case}"]
    return [f"+vectors={bench.vectors / f'{case}.txt'}"]


def parameters(bench):
    return [] if bench.lanes is None else [f"-GLANES={bench.lanes}"]


def top(bench):
    return f"tcr_{bench.unit}_tb"


def prepare(bench, seed, cases_wanted, simulators):
    """Vectors and the Verilator build of one bench."""
    text = help_text(bench.unit)
    bench.vectors = bench.folder / "vectors"
    shutil.rmtree(ROOT / bench.vectors, ignore_errors=True)
    (ROOT / bench.vectors).mkdir(parents=True)

    if bench.unit == "buffer":
        status, _ = execute(generate_command(bench, None, seed), bench.folder / "generate.log", GENERATE_SECONDS)
        if status != 0:
            bench.problems.append(f"vectors: exit {status} ({bench.folder / 'generate.log'})")
    names = case_names(bench, text)
    if not names:
        bench.problems.append("vectors: no case found")
    bench.cases = [name for name in names if fnmatch.fnmatch(name, cases_wanted)]

    if bench.unit != "buffer":
        for case in bench.cases:
            log = bench.folder / f"generate_{case}.log"
            status, _ = execute(generate_command(bench, case, seed), log, GENERATE_SECONDS)
            if status != 0:
                bench.problems.append(f"vectors of {case}: exit {status} ({log})")

    if "verilator" in simulators and bench.cases:
        objects = bench.folder / "verilator"
        shutil.rmtree(ROOT / objects, ignore_errors=True)
        command = ["verilator", *VERILATOR_OPTIONS, *parameters(bench), "--top-module", top(bench),
                   "-f", str(UNITS.relative_to(ROOT) / bench.unit / "sources.f"), "--Mdir", str(objects), "-o", "bench"]
        log = bench.folder / "verilator_build.log"
        status, _ = execute(command, log, BUILD_SECONDS)
        if status == 0 and (ROOT / objects / "bench").exists():
            bench.binary = objects / "bench"
        else:
            bench.problems.append(f"Verilator build: exit {status} ({log})")
    return bench


def simulate(run, bench, simulator_command):
    if bench.problems:
        run.reason = "not run, " + bench.problems[0]
        return run
    run.log = bench.folder / f"{run.case}.{run.simulator}.log"
    if run.simulator == "verilator":
        command = [str(ROOT / bench.binary), *run.plusargs]
    else:
        command = [*simulator_command, "-f", str(UNITS.relative_to(ROOT) / bench.unit / "sources.f"),
                   *parameters(bench), "--top-module", top(bench), *run.plusargs]
    status, run.seconds = execute(command, run.log, RUN_SECONDS)
    run.reason = judge(ROOT / run.log, status)
    run.passed = not run.reason
    return run


def script_bench(unit, out):
    """Run a unit's own run.sh and turn its report into runs."""
    log = out / f"{unit}.log"
    status, _ = execute(["bash", str(UNITS / unit / "run.sh")], log, SCRIPT_SECONDS)
    lines = (ROOT / log).read_text(errors="replace").splitlines()
    runs = []
    problems = []
    summary = None
    after_failure = False
    for line in lines:
        match = re.fullmatch(r"(pass|FAIL)\s+(\S+)", line)
        if match:
            path = match.group(2)
            simulator = "verilator" if "/verilator/" in path else "four-state" if "/four_state/" in path else "?"
            name = Path(path).stem if path.endswith(".log") else path
            runs.append(Run(unit, simulator, None, name, [], passed=match.group(1) == "pass",
                            reason="" if match.group(1) == "pass" else "see log", log=Path(path)))
            after_failure = match.group(1) == "FAIL"
            continue
        match = re.fullmatch(r"(\d+) passed, (\d+) failed", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
            continue
        if not after_failure:
            problems.append(f"unparsed line: {line.strip()}")
    counted = (sum(run.passed for run in runs), sum(not run.passed for run in runs))
    if status is None:
        problems.append("timed out")
    if summary is None:
        problems.append(f"no summary line (exit {status})")
    elif summary != counted:
        problems.append(f"summary {summary} does not match its lines {counted}")
    if summary is not None and (status == 0) != (summary[1] == 0):
        problems.append(f"exit {status} with {summary[1]} failed")
    for problem in problems:
        runs.append(Run(unit, "run.sh", None, "report", [], reason=problem, log=log))
    return runs


def report(run):
    lanes = "" if run.lanes is None else f"lanes {run.lanes}"
    line = f"{'pass' if run.passed else 'FAIL':<5} {run.simulator:<11} {run.unit:<8} {lanes:<8} {run.case:<14}"
    if run.seconds:
        line += f" {run.seconds:6.1f} s"
    if not run.passed:
        line += f"  {run.reason}" + (f" ({run.log})" if run.log else "")
    print(line.rstrip(), flush=True)


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, epilog="make exports SIM, the four-state simulator's command, and SIM_RANDOM_START.")
    parser.add_argument("units", nargs="*", metavar="unit",
                        help="benches to run, all by default (regs and sram run both simulators)")
    parser.add_argument("--only", choices=SIMULATORS, help="one simulator")
    parser.add_argument("--lanes", type=int, choices=(1, 2), help="one lane count")
    parser.add_argument("--case", default="*", help="pattern of case names")
    parser.add_argument("--seed", type=int, default=1, help="seed of the vector generators")
    parser.add_argument("--jobs", type=int, default=4, help="commands at once, one thread each")
    parser.add_argument("--out", type=Path, default=Path("build/test"), help="folder under the root")
    options = parser.parse_args()
    for unit in options.units:
        if unit not in VECTOR_BENCHES + SCRIPT_BENCHES:
            parser.error(f"no bench {unit}, only {', '.join(VECTOR_BENCHES + SCRIPT_BENCHES)}")
    units = options.units or [*VECTOR_BENCHES, *SCRIPT_BENCHES]
    simulators = [options.only] if options.only else list(SIMULATORS)
    (ROOT / options.out).mkdir(parents=True, exist_ok=True)

    # tools and kit models
    problems = []
    if "verilator" in simulators and not shutil.which("verilator"):
        problems.append("verilator is not on the path")
    simulator_command = shlex.split(os.environ.get("SIM", ""))
    if "four-state" in simulators or any(unit in SCRIPT_BENCHES for unit in units):
        if not simulator_command:
            problems.append("SIM is not set, so the four-state simulator is unknown (make exports it)")
        elif not shutil.which(simulator_command[0]):
            problems.append(f"{simulator_command[0]} from SIM is not on the path")
        if any(unit in SCRIPT_BENCHES for unit in units) and not os.environ.get("SIM_RANDOM_START"):
            problems.append("SIM_RANDOM_START is not set")
    if not os.environ.get("PDK_ROOT"):
        problems.append("PDK_ROOT is not set")
    for unit in units:
        sources = UNITS / unit / "sources.f"
        if not sources.exists():
            problems.append(f"{sources.relative_to(ROOT)} is missing")
            continue
        for line in sources.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "-v" or len(words) == 1 and not words[0].startswith("+"):
                path = Path(os.path.expandvars(words[-1]))
                if not (path if path.is_absolute() else ROOT / path).exists():
                    problems.append(f"{path} from {sources.relative_to(ROOT)} is missing")
    if problems:
        for problem in problems:
            print(f"FAIL  setup  {problem}")
        print(f"0 passed, {len(problems)} failed")
        return 1

    # vectors and builds, then every case
    benches = []
    for unit in units:
        if unit in VECTOR_BENCHES:
            benches += plan(unit, options.lanes, options.out)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        benches = list(pool.map(lambda bench: prepare(bench, options.seed, options.case, simulators), benches))
    runs = []
    for bench in benches:
        for problem in bench.problems:
            print(f"FAIL  {bench.label}: {problem}", flush=True)
        for case in bench.cases:
            for simulator in simulators:
                runs.append((Run(bench.unit, simulator, bench.lanes, case, plusargs(bench, case)), bench))
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(simulate, run, bench, simulator_command) for run, bench in runs]
        results = []
        for future in futures:
            results.append(future.result())
            report(results[-1])
    failed_setups = sum(len(bench.problems) for bench in benches if not bench.cases)

    # benches with their own run script, one at a time since each builds with four threads
    for unit in units:
        if unit in SCRIPT_BENCHES:
            for run in script_bench(unit, options.out):
                report(run)
                results.append(run)

    passed = sum(run.passed for run in results)
    failed = len(results) - passed + failed_setups
    if not results:
        print("FAIL  no run was made")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
