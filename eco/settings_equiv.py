#!/usr/bin/env python3
# Equivalence to 1.0 at other register segment counts

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

SETTING = re.compile(r"(localparam\s+int\s+REG_SEGMENTS\s*=\s*)\d+(\s*;)")
LIBRARY = re.compile(r"^\s*(/\S*\.lib(?:\.gz)?)\s*$", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
ROOT = Path(__file__).resolve().parent.parent
EQUIV_EXITS = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job, library or reference refused",
               5: "checker could not run"}


class Failure(Exception):
    pass


def report(message):
    print(f"settings_equiv: {message}", flush=True)


def read_design(path):
    design = json.loads(Path(path).read_text())
    for key in ("top", "files", "clocks"):
        if not design.get(key):
            raise Failure(f"{path} has no {key}")
    return design


def logic_files(design, name):
    # Leave out the macro models, so that the macros stay black boxes of their Liberty
    macros = set(design.get("macros") or [])
    files = []
    for entry in design["files"]:
        path = Path(entry)
        if not path.is_file():
            raise Failure(f"{name}: missing {path}")
        modules = set(MODULE.findall(path.read_text()))
        if modules and modules <= macros:
            continue
        files.append(path)
    names = [path.name for path in files]
    if len(set(names)) != len(names):
        raise Failure(f"{name}: two sources share a file name, so the copies would clash")
    return files


def copy_with_setting(files, folder, segments, name):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copies = []
    changed = 0
    for source in files:
        text, count = SETTING.subn(rf"\g<1>{segments}\g<2>", source.read_text())
        changed += count
        copy = folder / source.name
        copy.write_text(text)
        copies.append(copy)
    if changed != 1:
        raise Failure(f"{name}: REG_SEGMENTS is set {changed} times in the sources, not exactly once")
    return copies


def run_logged(command, log, timeout, step, cwd=None, show=False):
    # Run in a session of its own, so that a time-out ends the tool and its children alone
    start = time.monotonic()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", cwd=cwd, start_new_session=True)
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
                if show:
                    print(f"    {line.rstrip()}", flush=True)
        status = process.wait()
    finally:
        timer.cancel()
    if expired.is_set():
        raise Failure(f"{step} timed out after {timeout} s, log in {log}")
    return status, time.monotonic() - start


def tail(path, count):
    lines = Path(path).read_text(errors="replace").splitlines()
    for line in lines[-count:]:
        print(f"    {line}")


def prove_setting(segments, arguments, designs, libraries, times):
    folder = arguments.work / f"segments_{segments}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    top = designs["new"]["top"]

    # Copy both sources with the segment count
    old_copies = copy_with_setting(designs["old_files"], folder / "old", segments, "1.0 sources")
    new_copies = copy_with_setting(designs["new_files"], folder / "new", segments, "patched sources")
    report(f"{segments}: copies of {len(old_copies)} 1.0 and {len(new_copies)} patched sources in {folder}")

    # Synthesize the 1.0 copy
    synth_dir = folder / "syn"
    synth_dir.mkdir()
    netlist = synth_dir / "old.v"
    stages = synth_dir / "stages"
    command = [arguments.gatesyn, "--top", top, *[word for lib in libraries for word in ("--lib", lib)],
               "--same-polarity", "--stages", str(stages), "--threads", str(arguments.threads),
               "-o", str(netlist), *map(str, old_copies)]
    report(f"{segments}: synthesizing the 1.0 copy, log in {synth_dir / 'synth.log'}")
    status, times["synthesis"] = run_logged(command, synth_dir / "synth.log", arguments.step_timeout_s, "synthesis")
    if status != 0 or not netlist.is_file() or not (stages / "hints.lec").is_file():
        tail(synth_dir / "synth.log", 15)
        raise Failure(f"synthesis exit {status}, or no netlist or stages")
    size = re.search(r"FLOW-040\] (\d+ cells, \d+ of them registers)", (synth_dir / "synth.log").read_text())
    report(f"{segments}: synthesis took {times['synthesis']:.0f} s, {size.group(1) if size else 'no cell count in the log'}")

    # Write the reference from the patched copy
    ref_dir = folder / "ref"
    ref_dir.mkdir()
    reference = ref_dir / "ref.v"
    findings = ref_dir / "ref.findings"
    command = [arguments.gatesyn, "ref", "--top", top, *[word for lib in libraries for word in ("--lib", lib)],
               "--threads", str(arguments.threads), "--findings", str(findings), "-o", str(reference),
               *map(str, new_copies)]
    report(f"{segments}: writing the reference from the patched copy, log in {ref_dir / 'ref.log'}")
    status, times["reference"] = run_logged(command, ref_dir / "ref.log", arguments.step_timeout_s, "reference")
    if status != 0 or not reference.is_file() or not Path(f"{reference}.boxes").is_file():
        tail(ref_dir / "ref.log", 15)
        raise Failure(f"reference exit {status}, or no reference or boxes file")
    kinds = {}
    if findings.is_file():
        for line in findings.read_text().splitlines():
            if line.strip():
                kinds[line.split()[0]] = kinds.get(line.split()[0], 0) + 1
    if "stop" in kinds:
        raise Failure(f"the reference findings hold a stop, see {findings}")
    summary = " ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"
    report(f"{segments}: reference took {times['reference']:.0f} s, findings {summary}")

    # Fill the job with the project's own set-up
    run_dir = folder / "equiv"
    command = [sys.executable, str(ROOT / "tools" / "equiv_job.py"), "--run-dir", str(run_dir),
               "--template", str(ROOT / "tools" / "equiv.yaml.in"), "--design", str(arguments.new_design),
               "--reference", str(reference), "--netlist", str(netlist), "--hints", str(stages),
               *[word for lib in libraries for word in ("--liberty", lib)],
               *[word for item in arguments.constant for word in ("--constant", item)],
               "--threads", str(arguments.threads), "--budget-wall-s", str(arguments.budget_wall_s)]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(f"    {line}")
    if result.returncode != 0 or not (run_dir / "job.yaml").is_file():
        raise Failure(f"job set-up exit {result.returncode}")

    # Prove the 1.0 netlist against the patched reference
    # The checker's own budget ends the search first; the time-out only catches a hang.
    log = run_dir / "eqcheck.out"
    report(f"{segments}: proving, {arguments.threads} threads, {arguments.budget_wall_s} s budget, log in {log}")
    status, times["proof"] = run_logged([arguments.eqcheck, "--config", "job.yaml"], log,
                                        arguments.budget_wall_s + 300, "proof", cwd=run_dir, show=True)
    if status != 0:
        meaning = EQUIV_EXITS.get(status, "crash" if status < 0 else "unknown exit")
        raise Failure(f"eqcheck exit {status} ({meaning}) after {times['proof']:.0f} s, only exit 0 passes")
    report(f"{segments}: eqcheck exit 0 after {times['proof']:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Prove the patched RTL equal to the 1.0 RTL at each REG_SEGMENTS count.")
    parser.add_argument("--old-design", required=True, type=Path, help="1.0 design.json")
    parser.add_argument("--new-design", required=True, type=Path,
                        help="patched design.json; the paths of both count from the current folder")
    parser.add_argument("--segments", required=True, nargs="+", type=int)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--tech", required=True, type=Path, help="folder with corner_ss.tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget-wall-s", type=int, default=900, help="the checker's own wall budget")
    parser.add_argument("--step-timeout-s", type=int, default=1800, help="limit on synthesis and the reference")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held in the proof")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= 4:
        parser.error("--threads takes 1 to 4")

    # Check the tools and inputs
    try:
        for name in ("gatesyn", "eqcheck"):
            found = shutil.which(getattr(arguments, name))
            if not found:
                raise Failure(f"{getattr(arguments, name)} is not on PATH")
            setattr(arguments, name, found)
        corner = arguments.tech / "corner_ss.tcl"
        if not corner.is_file():
            raise Failure(f"missing {corner}")
        libraries = LIBRARY.findall(corner.read_text())
        missing = [lib for lib in libraries if not Path(lib).is_file()]
        if not libraries or missing:
            raise Failure(f"{corner} lists no libraries, or missing ones: {' '.join(missing)}")
        designs = {"old": read_design(arguments.old_design), "new": read_design(arguments.new_design)}
        for key in ("top", "clocks"):
            if designs["old"][key] != designs["new"][key]:
                raise Failure(f"the two designs differ in {key}")
        designs["old_files"] = logic_files(designs["old"], "1.0 design")
        designs["new_files"] = logic_files(designs["new"], "patched design")

        # Refuse two identical source sets, which would pass without proving anything
        old_texts = {path.name: path.read_text() for path in designs["old_files"]}
        changed = [path.name for path in designs["new_files"] if old_texts.get(path.name) != path.read_text()]
        if not changed:
            raise Failure("the patched sources are the same as the 1.0 sources")
        report(f"patched sources that differ from 1.0: {' '.join(changed)}")
    except (Failure, OSError, ValueError) as error:
        report(f"FAIL: {error}")
        sys.exit(1)
    arguments.work = arguments.work.resolve()
    arguments.work.mkdir(parents=True, exist_ok=True)
    clocks = " ".join(clock["port"] for clock in designs["new"]["clocks"])
    report(f"{len(libraries)} libraries, clocks {clocks}, {arguments.threads} threads, work in {arguments.work}")

    # Prove each setting in its own folder
    results = []
    for segments in arguments.segments:
        start = time.monotonic()
        report(f"{segments}: start")
        times = {}
        try:
            prove_setting(segments, arguments, designs, libraries, times)
            verdict = "PASS"
        except (Failure, OSError) as error:
            report(f"{segments}: FAIL: {error}")
            verdict = "FAIL"
        total = time.monotonic() - start
        results.append((segments, verdict, times, total))

    # Print the results
    print(f"{'segments':>8}  {'result':6}  {'synthesis_s':>11}  {'reference_s':>11}  {'proof_s':>7}  {'total_s':>7}")
    for segments, verdict, times, total in results:
        cells = [f"{times[key]:.0f}" if key in times else "-" for key in ("synthesis", "reference", "proof")]
        print(f"{segments:>8}  {verdict:6}  {cells[0]:>11}  {cells[1]:>11}  {cells[2]:>7}  {total:7.0f}")
    failed = [str(segments) for segments, verdict, _, _ in results if verdict != "PASS"]
    if failed:
        report(f"FAIL at REG_SEGMENTS {' '.join(failed)}")
        sys.exit(1)
    report(f"PASS at REG_SEGMENTS {' '.join(str(item) for item in arguments.segments)}")


if __name__ == "__main__":
    main()
