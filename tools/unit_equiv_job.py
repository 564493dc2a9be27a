#!/usr/bin/env python3
# Equivalence job set-up for one unit

import argparse
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"unit_equiv_job: {message}")


def main():
    parser = argparse.ArgumentParser(description="Fill one run folder with a unit's reference, netlist and job.")
    parser.add_argument("--run-dir", required=True, help="folder in which the checker runs; inputs go to its inputs/")
    parser.add_argument("--template", required=True)
    parser.add_argument("--top", required=True, help="the unit, top of both designs")
    parser.add_argument("--clock", action="append", default=[], help="a clock port of the unit; none for a logic block")
    parser.add_argument("--reference", required=True, help="reference netlist, with its .boxes file beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True, help="folder of stages and hints of the netlist's synthesis run")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget-wall-s", type=int, required=True)
    arguments = parser.parse_args()

    # Check the inputs
    run_dir = Path(arguments.run_dir)
    if run_dir.resolve() != run_dir.absolute():
        fail(f"{run_dir} lies behind a symbolic link; give its real path")
    reference = Path(arguments.reference)
    boxes = Path(arguments.reference + ".boxes")
    hints = Path(arguments.hints)
    for path in (reference, boxes, Path(arguments.netlist), hints / "hints.lec"):
        if not path.is_file():
            fail(f"missing {path}")
    if not arguments.liberty:
        fail("the job needs libraries")

    # Copy the inputs one folder below the run folder
    inputs = run_dir / "inputs"
    shutil.rmtree(run_dir, ignore_errors=True)
    inputs.mkdir(parents=True)
    shutil.copyfile(reference, inputs / "ref.v")
    shutil.copyfile(boxes, inputs / "ref.v.boxes")
    shutil.copyfile(arguments.netlist, inputs / "net.v")
    shutil.copytree(hints, inputs / "hints")

    # Fill in the job template, with no input held
    fields = {
        "@TOP@": arguments.top,
        "@LIBERTY_FILES@": "[" + ", ".join(arguments.liberty) + "]",
        "@CLOCKS@": "[" + ", ".join(arguments.clock) + "]",
        "@CONSTANTS@": "{}",
        "@THREADS@": str(arguments.threads),
        "@BUDGET_WALL_S@": str(arguments.budget_wall_s),
    }
    job = Path(arguments.template).read_text()
    for key, value in fields.items():
        job = job.replace(key, value)
    if "@" in job:
        fail(f"{arguments.template} holds a field that is not filled in")
    job = "".join(line for line in job.splitlines(keepends=True) if not line.startswith("#"))

    # Check the keys that the synthesis hints ask for
    for line in (hints / "hints.lec").read_text().splitlines():
        need = re.match(r"#\s*the job needs\s+(.*)", line)
        if not need:
            continue
        for item in need.group(1).split(","):
            if not re.search(r"^" + re.escape(item.strip()) + r"\s*$", job, re.M):
                fail(f"the hints ask for '{item.strip()}', which {arguments.template} lacks")
    (run_dir / "job.yaml").write_text(job)
    print(f"unit_equiv_job: {run_dir / 'job.yaml'}, top {arguments.top}, "
          f"clocks {' '.join(arguments.clock) or 'none'}, {arguments.threads} threads, {arguments.budget_wall_s} s")


if __name__ == "__main__":
    main()
