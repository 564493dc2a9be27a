#!/usr/bin/env python3
# Equivalence of the kept units to a release

import argparse
import io
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import tarfile
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BASE_PATHS = ["rtl", "tb", "model", "tests", "design.json"]
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
PACKAGE = re.compile(r"\bpackage\s+(\w+)\s*;(.*?)\bendpackage\b", re.S)
CONSTANT = re.compile(r"\b(?:localparam|parameter)\b\s*(?:int|integer|bit|logic)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?"
                      r"(\w+)\s*=\s*([^;]+);")
GENVAR_LOOP = re.compile(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*(\w+)\s*<\s*([^;]+);[^)]*\)\s*begin\b")
SEGMENTS = re.compile(r"\blocalparam\s+int\s+REG_SEGMENTS\s*=\s*(\d+)\s*;")
EXITS = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job, library or reference refused",
         5: "checker could not run"}
SIDES = ("release", "sources")
SIDE_NAMES = {"release": "the release", "sources": "sources"}

print_lock = threading.Lock()


class Failure(Exception):
    pass


def report(message):
    with print_lock:
        print(f"unit_equiv: {message}", flush=True)


# Source text

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Text inside the parentheses that open at text[start], and the index after them
def balanced(text, start):
    if start >= len(text) or text[start] != "(":
        raise Failure(f"expected '(' in '{text[start:start + 40]}'")
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise Failure("unbalanced parentheses")


def split_top(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current.strip())
    return items


def skip_space(text, index):
    while index < len(text) and text[index].isspace():
        index += 1
    return index


class Module:
    def __init__(self, name, text):
        self.name = name
        self.parameters = []
        self.defaults = {}
        index = re.match(r"(\s*import\s+[\w:*,\s]+;)*\s*", text).end()
        if text.startswith("#", index):
            block, index = balanced(text, skip_space(text, index + 1))
            for item in split_top(block):
                match = re.fullmatch(r"(?:parameter\s+)?(?:int|integer|bit|logic)?\s*(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*(.+)",
                                     item, re.S)
                if not match:
                    raise Failure(f"{name}: cannot read the parameter '{item}'")
                self.parameters.append(match.group(1))
                self.defaults[match.group(1)] = match.group(2).strip()
            index = skip_space(text, index)
        if text.startswith("(", index):
            _, index = balanced(text, index)
        self.body = text[index:]
        self.constants = {constant: value.strip() for constant, value in CONSTANT.findall(self.body)}


def read_sources(files):
    modules, constants = {}, {}
    for path in files:
        text = strip_comments(path.read_text())
        for name, body in PACKAGE.findall(text):
            constants.update({constant: value.strip() for constant, value in CONSTANT.findall(body)})
        for name, body in MODULE.findall(text):
            if name in modules:
                raise Failure(f"module {name} is defined twice")
            modules[name] = Module(name, body)
    return modules, constants


# Constant expressions of parameters

TOKEN = re.compile(r"\s*(\d*'[sS]?[hHdDbBoO][0-9a-fA-F_]+|\d[\d_]*|\$clog2|\w+|<<|>>|<=|>=|==|!=|&&|\|\||[-+*/%<>?:()!&|^])")


LEVELS = [["||"], ["&&"], ["|"], ["^"], ["&"], ["==", "!="], ["<", "<=", ">", ">="], ["<<", ">>"], ["+", "-"],
          ["*", "/", "%"]]
OPERATORS = {
    "||": lambda a, b: int(bool(a) or bool(b)), "&&": lambda a, b: int(bool(a) and bool(b)),
    "|": lambda a, b: a | b, "^": lambda a, b: a ^ b, "&": lambda a, b: a & b,
    "==": lambda a, b: int(a == b), "!=": lambda a, b: int(a != b), "<": lambda a, b: int(a < b),
    "<=": lambda a, b: int(a <= b), ">": lambda a, b: int(a > b), ">=": lambda a, b: int(a >= b),
    "<<": lambda a, b: a << b, ">>": lambda a, b: a >> b, "+": lambda a, b: a + b, "-": lambda a, b: a - b,
    "*": lambda a, b: a * b, "/": lambda a, b: int(a / b), "%": lambda a, b: a % b,
}


def clog2(value):
    return max(0, (value - 1).bit_length())


class Expression:

    def __init__(self, text, lookup):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise Failure(f"cannot evaluate '{self.text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.lookup = lookup

    def value(self):
        result = self.ternary()
        if self.position != len(self.tokens):
            raise Failure(f"cannot evaluate '{self.text}'")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"cannot evaluate '{self.text}'")
        self.position += 1
        return token

    def ternary(self):
        condition = self.binary(0)
        if self.peek() != "?":
            return condition
        self.take("?")
        first = self.ternary()
        self.take(":")
        second = self.ternary()
        return first if condition else second

    def binary(self, level):
        if level == len(LEVELS):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in LEVELS[level]:
            operator = self.take()
            left = OPERATORS[operator](left, self.binary(level + 1))
        return left

    def unary(self):
        token = self.take()
        if token == "-":
            return -self.unary()
        if token == "+":
            return self.unary()
        if token == "!":
            return int(not self.unary())
        if token == "(":
            result = self.ternary()
            self.take(")")
            return result
        if token == "$clog2":
            self.take("(")
            result = clog2(self.ternary())
            self.take(")")
            return result
        sized = re.fullmatch(r"\d*'[sS]?([hHdDbBoO])([0-9a-fA-F_]+)", token)
        if sized:
            return int(sized.group(2).replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[sized.group(1).lower()])
        if re.fullmatch(r"\d[\d_]*", token):
            return int(token.replace("_", ""))
        return self.lookup(token)


# Names that a module's expressions reach: genvars, parameters, its own and the package's constants
class Scope:
    def __init__(self, module, package, values):
        self.module = module
        self.package = package
        self.values = dict(values)
        self.busy = set()

    def lookup(self, name):
        if name in self.values:
            return self.values[name]
        for table in (self.module.defaults, self.module.constants, self.package):
            if name in table:
                if name in self.busy:
                    raise Failure(f"{self.module.name}: {name} depends on itself")
                self.busy.add(name)
                self.values[name] = Expression(table[name], self.lookup).value()
                self.busy.discard(name)
                return self.values[name]
        raise Failure(f"{self.module.name}: no value for {name}")

    def evaluate(self, text):
        return Expression(text, self.lookup).value()


# Genvar loops around a position of the module's text, as {name: range}
def genvar_ranges(module, position, scope):
    ranges = {}
    for loop in GENVAR_LOOP.finditer(module.body):
        if loop.start() > position or loop.group(1) != loop.group(3):
            continue
        depth = 0
        end = len(module.body)
        for word in re.finditer(r"\b(begin|end)\b", module.body[loop.end() - len("begin"):]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                end = loop.end() - len("begin") + word.end()
                break
        if position < end:
            ranges[loop.group(1)] = range(scope.evaluate(loop.group(2)), scope.evaluate(loop.group(4)))
    return ranges


# Instances of the design's modules in a module, as (child, overrides, connections, position)
def instances(module, modules):
    names = "|".join(sorted(modules, key=len, reverse=True))
    for match in re.finditer(r"\b(" + names + r")\b", module.body):
        index = skip_space(module.body, match.end())
        overrides = {}
        if module.body.startswith("#", index):
            block, index = balanced(module.body, skip_space(module.body, index + 1))
            for item in split_top(block):
                named = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item, re.S)
                if not named:
                    raise Failure(f"{module.name}: parameters of {match.group(1)} are not given by name")
                overrides[named.group(1)] = named.group(2).strip()
            index = skip_space(module.body, index)
        name = re.match(r"\w+", module.body[index:])
        if not name:
            continue
        index = skip_space(module.body, index + name.end())
        if not module.body.startswith("(", index):
            continue
        block, _ = balanced(module.body, index)
        connections = {}
        for item in split_top(block):
            named = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item, re.S)
            if named:
                connections[named.group(1)] = named.group(2).strip()
        yield match.group(1), overrides, connections, match.start()


# Every parameter set of every module under the top, with the clock ports of each module
def parameter_sets(modules, package, top, clocks):
    found = {}
    clock_ports = {}

    def walk(module, values, module_clocks):
        scope = Scope(module, package, values)
        for child, overrides, connections, position in instances(module, modules):
            loops = genvar_ranges(module, position, scope)
            used = [name for name in loops if any(re.search(r"\b" + name + r"\b", text) for text in overrides.values())]
            combinations = [{}]
            for name in used:
                combinations = [dict(item, **{name: value}) for item in combinations for value in loops[name]]
            child_clocks = {port for port, net in connections.items() if net in module_clocks}
            clock_ports.setdefault(child, set()).update(child_clocks)
            for genvars in combinations:
                try:
                    inner = Scope(module, package, dict(scope.values, **genvars))
                    given = {name: inner.evaluate(text) for name, text in overrides.items()}
                    unknown = set(given) - set(modules[child].parameters)
                    if unknown:
                        raise Failure(f"no parameter {' '.join(sorted(unknown))}")
                    child_scope = Scope(modules[child], package, given)
                    child_values = {name: child_scope.lookup(name) for name in modules[child].parameters}
                except Failure as error:
                    raise Failure(f"{module.name}, instance of {child}: {error}")
                key = tuple((name, child_values[name]) for name in modules[child].parameters)
                found.setdefault(child, set()).add(key)
                walk(modules[child], child_values, child_clocks)

    top_module = modules[top]
    top_scope = Scope(top_module, package, {})
    walk(top_module, {name: top_scope.lookup(name) for name in top_module.parameters}, set(clocks))
    return found, clock_ports


# Sources of both releases

# Logic files of a design description, without the macro models, resolved inside a source tree
def design_sources(design_path, tree, name):
    design = json.loads(design_path.read_text())
    for key in ("top", "files", "clocks"):
        if not design.get(key):
            raise Failure(f"{name}: {design_path} has no {key}")
    macros = set(design.get("macros") or [])
    files = []
    for entry in design["files"]:
        parts = Path(entry).parts
        path = next((tree.joinpath(*parts[index:]) for index in range(len(parts))
                     if tree.joinpath(*parts[index:]).is_file()), None)
        if path is None:
            raise Failure(f"{name}: missing {entry}")
        modules = set(module for module, _ in MODULE.findall(strip_comments(path.read_text())))
        if modules and modules <= macros:
            continue
        files.append(path)
    return design, files


def build_release(arguments, folder):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    patch_paths = [arguments.patch] if arguments.patch else []
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "--format=tar", arguments.base, *BASE_PATHS,
                              *patch_paths], capture_output=True)
    if archive.returncode != 0:
        raise Failure(f"git archive of {arguments.base} failed: {archive.stderr.decode(errors='replace').strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder, filter="data")
    if not arguments.patch:
        report(f"{arguments.base_name}: {arguments.base}, no patch")
        return
    patch_file = folder / arguments.patch
    report(f"{arguments.base_name}: {arguments.base} with {arguments.patch}, '{patch_file.read_text().splitlines()[0]}'")
    with open(patch_file) as handle:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch"], stdin=handle,
                                cwd=folder, capture_output=True, text=True)
    (folder / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"the patch did not apply, exit {result.returncode}, log in {folder / 'patch.log'}")
    changed = len(re.findall(r"^patching file ", result.stdout, re.M))
    report(f"{arguments.base_name}: patch applied to {changed} files in {folder}")


def segment_count(files, name):
    counts = [int(value) for path in files for value in SEGMENTS.findall(strip_comments(path.read_text()))]
    if len(counts) != 1:
        raise Failure(f"{name}: REG_SEGMENTS is set {len(counts)} times, not exactly once")
    return counts[0]


# Tool runs

def run_logged(command, log, timeout, step, cwd=None):
    # Run in a session of its own, so that a time-out ends the tool and its children alone
    start = time.monotonic()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", cwd=cwd or ROOT, start_new_session=True)
    except OSError as error:
        raise Failure(f"{step} could not start: {error}")
    expired = threading.Event()

    def stop():
        expired.set()
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    timer = threading.Timer(timeout, stop)
    timer.start()
    try:
        with open(log, "w") as handle:
            for line in process.stdout:
                handle.write(line)
        status = process.wait()
    finally:
        timer.cancel()
    if expired.is_set():
        raise Failure(f"{step} timed out after {timeout} s, log in {log}")
    return status, time.monotonic() - start


def tail(path, count=10):
    lines = Path(path).read_text(errors="replace").splitlines() if Path(path).is_file() else []
    return "\n".join(f"    {line}" for line in lines[-count:])


def prove_set(arguments, unit, values, clocks, sources, folder, times):
    parameters = " ".join(f"{name}={value}" for name, value in values)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # Write each side's netlist and reference
    for side in SIDES:
        for mode, output in (("netlist", "net.v"), ("reference", "ref.v")):
            out_dir = folder / f"{side}_{mode}"
            out_dir.mkdir()
            command = [*arguments.synth_cmd, mode, str(arguments.tech), str(out_dir), str(arguments.threads),
                       arguments.effort, unit, parameters, *map(str, sources[side])]
            step = f"{SIDE_NAMES[side]} {mode}"
            status, seconds = run_logged(command, out_dir / f"{mode}.log", arguments.step_timeout_s, step)
            times["synthesis" if mode == "netlist" else "reference"] += seconds
            if status != 0 or not (out_dir / output).is_file():
                raise Failure(f"{step} exit {status}, or no {output}, log in {out_dir / f'{mode}.log'}\n"
                              f"{tail(out_dir / f'{mode}.log')}")
            findings = out_dir / "ref.findings"
            if mode == "reference" and findings.is_file():
                kinds = [line.split()[0] for line in findings.read_text().splitlines() if line.strip()]
                if "stop" in kinds:
                    raise Failure(f"{step}: the findings hold a stop, see {findings}")

    # Prove both ways, since each proof lets the reference power up in whatever state serves
    failures = []
    for netlist_side, reference_side in ((SIDES[0], SIDES[1]), (SIDES[1], SIDES[0])):
        run_dir = (folder / f"{netlist_side}_against_{reference_side}").resolve()
        step = f"{SIDE_NAMES[netlist_side]} netlist against {SIDE_NAMES[reference_side]}"
        command = [*arguments.job_cmd, "--run-dir", str(run_dir), "--top", unit,
                   *[word for clock in clocks for word in ("--clock", clock)],
                   "--reference", str(folder / f"{reference_side}_reference" / "ref.v"),
                   "--netlist", str(folder / f"{netlist_side}_netlist" / "net.v"),
                   "--hints", str(folder / f"{netlist_side}_netlist" / "hints"),
                   *[word for library in arguments.liberty for word in ("--liberty", library)],
                   "--threads", str(arguments.threads), "--budget-wall-s", str(arguments.budget_wall_s)]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        if result.returncode != 0 or not (run_dir / "job.yaml").is_file():
            failures.append(f"{step}: job set-up exit {result.returncode}: {(result.stdout + result.stderr).strip()}")
            continue

        # The checker's own budget ends the search first; the time-out only catches a hang.
        status, seconds = run_logged([*arguments.equiv_cmd, "job.yaml"], run_dir / "equiv.out",
                                     arguments.budget_wall_s + 300, step, cwd=run_dir)
        times["proof"] += seconds
        if status != 0:
            meaning = EXITS.get(status, "crash" if status < 0 else "unknown exit")
            failures.append(f"{step}: exit {status} ({meaning}) after {seconds:.0f} s, only exit 0 passes, "
                            f"log in {run_dir / 'equiv.out'}\n{tail(run_dir / 'equiv.out', 6)}")
    if failures:
        raise Failure("\n".join(failures))


def main():
    parser = argparse.ArgumentParser(description="Prove each kept unit of the sources equal to its RTL in a release.")
    parser.add_argument("--design", required=True, type=Path, help="design description of the sources")
    parser.add_argument("--base", required=True, help="commit of the release")
    parser.add_argument("--base-name", required=True, help="the release's name in reports, such as 'release 1.3'")
    parser.add_argument("--patch", default="", help="a patch of that commit that makes the release, as a path in it")
    parser.add_argument("--units", required=True, nargs="+")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--tech", required=True, type=Path, help="folder of the technology set-up")
    parser.add_argument("--liberty", action="append", default=[], help="a library of the proofs")
    parser.add_argument("--synth-cmd", required=True, help="command that writes a unit's netlist or reference")
    parser.add_argument("--job-cmd", required=True, help="command that fills a proof's run folder")
    parser.add_argument("--equiv-cmd", required=True, help="command that runs a job file")
    parser.add_argument("--effort", required=True, help="synthesis effort")
    parser.add_argument("--jobs", type=int, default=1, help="parameter sets built and proved side by side")
    parser.add_argument("--threads", type=int, default=4, help="threads of each tool run")
    parser.add_argument("--budget-wall-s", type=int, default=600, help="the checker's own wall budget of one proof")
    parser.add_argument("--step-timeout-s", type=int, default=1200, help="limit on one netlist or reference")
    arguments = parser.parse_args()
    for name in ("synth_cmd", "job_cmd", "equiv_cmd"):
        setattr(arguments, name, shlex.split(getattr(arguments, name)))
    if arguments.jobs < 1 or arguments.threads < 1:
        parser.error("--jobs and --threads take 1 or more")
    start = time.monotonic()

    # Hold the run to its share of cores, since the checker runs a certificate checker beside its own threads
    cores = sorted(os.sched_getaffinity(0))[:arguments.jobs * arguments.threads]
    os.sched_setaffinity(0, cores)
    report(f"{len(arguments.units)} units, {arguments.jobs} side by side with {arguments.threads} threads each, "
           f"on cores {' '.join(map(str, cores))}")

    # Read both releases and the instances of the units
    shown_work = arguments.work
    arguments.work = arguments.work.resolve()
    arguments.tech = arguments.tech.resolve()
    sources, sets, clocks, modules = {}, {}, {}, {}
    try:
        if not arguments.liberty:
            raise Failure("no libraries given")
        SIDE_NAMES["release"] = arguments.base_name
        release = arguments.work / "release"
        build_release(arguments, release)
        designs = {}
        designs["release"], sources["release"] = design_sources(release / "design.json", release, arguments.base_name)
        designs["sources"], sources["sources"] = design_sources(arguments.design.resolve(), ROOT, "sources")
        segments = {side: segment_count(sources[side], SIDE_NAMES[side]) for side in SIDES}
        if segments["release"] != segments["sources"]:
            raise Failure(f"REG_SEGMENTS is {segments['sources']} in the sources and {segments['release']} in "
                          f"{arguments.base_name}")
        report(f"REG_SEGMENTS {segments['sources']} in both")
        for side in SIDES:
            modules[side], package = read_sources(sources[side])
            top = designs[side]["top"]
            if top not in modules[side]:
                raise Failure(f"{SIDE_NAMES[side]}: no top module {top}")
            top_clocks = [clock["port"] for clock in designs[side]["clocks"]]
            found, ports = parameter_sets(modules[side], package, top, top_clocks)
            for unit in arguments.units:
                sets.setdefault(unit, set()).update(found.get(unit, set()))
                clocks.setdefault(unit, set()).update(ports.get(unit, set()))
    except (Failure, OSError, ValueError, KeyError) as error:
        report(f"FAIL: {error}")
        sys.exit(1)
    left_out = sorted(set(modules["sources"]) - set(arguments.units))
    report(f"modules of the sources not proved here: {' '.join(left_out) or 'none'}")

    # List the parameter sets to prove
    shutil.rmtree(arguments.work / "units", ignore_errors=True)
    results = {unit: [] for unit in arguments.units}
    tasks = []
    for unit in arguments.units:
        missing = [SIDE_NAMES[side] for side in SIDES if unit not in modules[side]]
        if missing:
            results[unit].append({"label": "", "verdict": "FAIL", "times": None, "total": 0.0,
                                  "detail": f"no module {unit} in {' or '.join(missing)}"})
        elif not sets.get(unit):
            results[unit].append({"label": "", "verdict": "FAIL", "times": None, "total": 0.0,
                                  "detail": f"no instance of {unit} under the top"})
        else:
            for key in sorted(sets[unit]):
                name = unit + "".join(f".{parameter}-{value}" for parameter, value in key)
                tasks.append((unit, key, sorted(clocks[unit]), arguments.work / "units" / name))
            report(f"{unit}: parameter sets {len(sets[unit])}, clocks {' '.join(sorted(clocks[unit])) or 'none'}")

    # Prove each set in its own folder
    def run(task):
        unit, key, unit_clocks, folder = task
        label = " ".join(f"{name}={value}" for name, value in key)
        row = {"label": label, "verdict": "PASS", "times": {"synthesis": 0.0, "reference": 0.0, "proof": 0.0},
               "detail": ""}
        set_start = time.monotonic()
        try:
            prove_set(arguments, unit, key, unit_clocks, sources, folder, row["times"])
        except (Failure, OSError) as error:
            row["verdict"], row["detail"] = "FAIL", str(error)
        row["total"] = time.monotonic() - set_start
        report(f"{' '.join([unit, label]).strip()}: {row['verdict']} after {row['total']:.0f} s"
               + (f"\n{row['detail']}" if row["detail"] else ""))
        return unit, row

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for unit, row in pool.map(run, tasks):
            results[unit].append(row)

    # Print the results by unit and parameter set
    print(f"{'unit':16}  {'parameters':36}  {'result':6}  {'synthesis_s':>11}  {'reference_s':>11}  {'proofs_s':>8}  "
          f"{'total_s':>7}", flush=True)
    failed_units = []
    for unit in arguments.units:
        for row in results[unit]:
            cells = [f"{row['times'][key]:.1f}" if row["times"] else "-" for key in ("synthesis", "reference", "proof")]
            print(f"{unit:16}  {row['label'] or '-':36}  {row['verdict']:6}  {cells[0]:>11}  {cells[1]:>11}  "
                  f"{cells[2]:>8}  {row['total']:7.1f}")
        if any(row["verdict"] != "PASS" for row in results[unit]):
            failed_units.append(unit)
    for unit in failed_units:
        for row in results[unit]:
            for line in row["detail"].splitlines():
                if not line.startswith("    "):
                    report(f"{' '.join([unit, row['label']]).strip()}: {line}")
    report(f"{time.monotonic() - start:.0f} s in all, work in {shown_work}")
    print(f"unit_equiv: {len(arguments.units) - len(failed_units)} passed, {len(failed_units)} failed")
    sys.exit(1 if failed_units else 0)


if __name__ == "__main__":
    main()
