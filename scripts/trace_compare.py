#!/usr/bin/env python3
# Port traces against release 1.1

import argparse
import concurrent.futures
import io
import os
import shlex
import shutil
import subprocess
import sys
import tarfile
import time
from pathlib import Path

# The release 1.1 patch names its copy's files under this folder
PATCHED_SOURCE = "build/eco1/src/"
REFERENCE_PATHS = ["rtl", "tb", "model", "tests", "design.json"]


def say(message):
    print(f"trace: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def design_value(design, key, runs=False):
    command = [sys.executable, "flow/design_files.py", "--design", str(design), key]
    if runs:
        command.insert(-1, "--runs")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {key} of {design}: {result.stderr.strip()}")
    return result.stdout.splitlines()


def build_reference(commit, patch, folder):
    if shutil.which("git") is None:
        fail("git is not installed, so release 1.1 cannot be built")
    if subprocess.run(["git", "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True).returncode != 0:
        fail(f"commit {commit} is not in this repository (a shallow clone leaves it out)")

    # Extract the sources of the commit
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "--format=tar", commit, *REFERENCE_PATHS, patch],
                             capture_output=True)
    if archive.returncode != 0:
        fail(f"git archive {commit} failed: {archive.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder, filter="data")

    # Apply the patch of the same commit
    with open(folder / patch) as handle:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(folder)],
                                stdin=handle, capture_output=True, text=True)
    (folder / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{patch} of {commit} does not apply, see {folder / 'patch.log'}")
    say(f"release 1.1 built from {commit} and its {patch} in {folder}")


def reference_path(path, folder):
    if not path.startswith(PATCHED_SOURCE):
        fail(f"the patched design description names {path} outside {PATCHED_SOURCE}")
    return str(folder / path[len(PATCHED_SOURCE):])


def reference_side(folder, current_runs):
    design = folder / "design.json"
    files = [reference_path(path, folder) for path in design_value(design, "files")]
    bench_files = [reference_path(path, folder) for path in design_value(design, "bench.files")]

    # Point each run at the reference's own cases
    runs = []
    for plusargs in design_value(design, "bench.plusargs", runs=True):
        words = []
        for word in shlex.split(plusargs):
            if word.startswith("+cases="):
                word = "+cases=" + reference_path(word[len("+cases="):], folder)
            words.append(word)
        runs.append(words)
    plain = [[word for word in words if not word.startswith("+cases=")] for words in runs]
    if plain != [shlex.split(plusargs) for plusargs in current_runs]:
        fail("the runs of release 1.1 and of the current design description differ")
    return {
        "name": "reference",
        "files": files,
        "bench_top": design_value(design, "bench.top")[0],
        "bench_files": bench_files,
        "period_ns": design_value(design, "clocks.0.period_ns")[0],
        "runs": runs,
    }


def current_side(design, rtl, runs):
    files = []
    for path in design_value(design, "files"):
        if rtl != "rtl" and path.startswith("rtl/"):
            path = str(Path(rtl) / path[len("rtl/"):])
        files.append(path)
    return {
        "name": "current",
        "files": files,
        "bench_top": design_value(design, "bench.top")[0],
        "bench_files": design_value(design, "bench.files"),
        "period_ns": design_value(design, "clocks.0.period_ns")[0],
        "runs": [shlex.split(plusargs) for plusargs in runs],
    }


def run_bench(job):
    start = time.monotonic()
    for path in (job["log"], job["trace"]):
        path.unlink(missing_ok=True)
    try:
        with open(job["log"], "w") as log:
            status = subprocess.run(job["command"], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=job["timeout"]).returncode
        text = job["log"].read_text(errors="replace").rstrip().splitlines()
        passed = status == 0 and bool(text) and text[-1] == "BENCH PASS"
        note = "BENCH PASS" if passed else f"exit {status}, last line: {text[-1] if text else 'none'}"
    except FileNotFoundError as error:
        passed, note = False, f"cannot start the simulator: {error}"
    except subprocess.TimeoutExpired:
        passed, note = False, f"timed out after {job['timeout']} s"
    return job, passed, note, time.monotonic() - start


def read_trace(path):
    if not path.is_file():
        return None
    return path.read_text().splitlines()


def first_difference(reference, current):
    for index in range(max(len(reference), len(current))):
        left = reference[index] if index < len(reference) else None
        right = current[index] if index < len(current) else None
        if left != right:
            cycles = [int(line.split()[0]) for line in (left, right) if line and line.split()[0].isdigit()]
            return min(cycles, default="unknown"), left, right
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of every bench run with release 1.1.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--reference", required=True, help="commit of release 1.1")
    parser.add_argument("--patch", required=True, help="the release 1.1 patch, as the commit names it")
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/ on the current side")
    parser.add_argument("--trace-source", default="verif/wgd_port_trace.sv")
    parser.add_argument("--work", default="build/trace")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one run")
    parser.add_argument("--sim", required=True, help="the simulator's command")
    parser.add_argument("--cell-models", required=True)
    arguments = parser.parse_args()
    start = time.monotonic()
    work = Path(arguments.work)

    # Pin every run to as many CPUs as jobs
    # The simulator builds each run on several threads of its own, so a job
    # count alone would not hold the runs to their cores.
    cpus = sorted(os.sched_getaffinity(0))[-arguments.jobs:]
    os.sched_setaffinity(0, cpus)
    say(f"{arguments.jobs} runs at a time on CPUs {','.join(map(str, cpus))}")

    # Build both sides
    build_reference(arguments.reference, arguments.patch, work / "reference")
    runs = design_value(arguments.design, "bench.plusargs", runs=True)
    sides = [reference_side(work / "reference", runs), current_side(arguments.design, arguments.rtl, runs)]
    for side in sides:
        for path in side["files"] + side["bench_files"] + [arguments.cell_models, arguments.trace_source]:
            if not Path(path).is_file():
                fail(f"{side['name']} side: {path} is missing")
    say(f"current side reads its RTL from {arguments.rtl}/, {len(runs)} runs on each side")

    # List the runs, alternating the sides
    jobs = []
    for number in range(1, len(runs) + 1):
        for side in sides:
            folder = work / side["name"]
            folder.mkdir(parents=True, exist_ok=True)
            trace = folder / f"run{number}.trace"
            command = (shlex.split(arguments.sim) + ["--top", side["bench_top"]] + side["files"]
                       + [arguments.cell_models] + side["bench_files"] + [arguments.trace_source]
                       + side["runs"][number - 1] + [f"+period_ns={side['period_ns']}", f"+port_trace={trace}"])
            (folder / f"run{number}.command").write_text(shlex.join(command) + "\n")
            jobs.append({"side": side["name"], "number": number, "command": command, "trace": trace,
                         "log": folder / f"run{number}.log", "timeout": arguments.timeout})

    # Run them
    bench_passed = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_bench, job) for job in jobs]
        for count, future in enumerate(concurrent.futures.as_completed(futures), 1):
            job, passed, note, seconds = future.result()
            bench_passed[(job["side"], job["number"])] = passed
            verdict = "passed" if passed else "FAILED"
            say(f"{count} of {len(jobs)}: {job['side']} run {job['number']} {verdict} in {seconds:.1f} s ({note})")

    # Compare the traces of each run
    passed = failed = 0
    for number in range(1, len(runs) + 1):
        label = f"run {number} ({' '.join(sides[1]['runs'][number - 1])})"
        problems = [f"{side['name']} bench failed" for side in sides if not bench_passed[(side["name"], number)]]
        traces = {}
        for side in sides:
            lines = read_trace(work / side["name"] / f"run{number}.trace")
            if not lines:
                problems.append(f"{side['name']} trace {'missing' if lines is None else 'empty'}")
            traces[side["name"]] = lines or []
        difference = None
        if traces["reference"] and traces["current"]:
            difference = first_difference(traces["reference"], traces["current"])
        if difference:
            cycle, left, right = difference
            problems.append(f"first difference at cycle {cycle}")
        if problems:
            failed += 1
            say(f"{label} FAIL: {', '.join(problems)}")
            if difference:
                say(f"    reference: {left if left is not None else 'end of trace'}")
                say(f"    current:   {right if right is not None else 'end of trace'}")
        else:
            passed += 1
            say(f"{label} PASS, {len(traces['current'])} lines")

    say(f"{time.monotonic() - start:.0f} s in all, traces in {work}")
    print(f"trace: {passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
