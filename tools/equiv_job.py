#!/usr/bin/env python3
# Equivalence job set-up

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"equiv: {message}")


def remove_output_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"the netlist has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Turn each removed output into a wire, so that its drivers stay connected
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description="Fill one run folder with the reference, the netlist and the job.")
    parser.add_argument("--run-dir", required=True, help="folder in which the checker runs; inputs go to its inputs/")
    parser.add_argument("--template", required=True)
    parser.add_argument("--design", help="design.json, which names the top and its clocks")
    parser.add_argument("--top", help="top of both designs, in place of the design's; a unit of the block")
    parser.add_argument("--clock", action="append", default=[], help="a clock port of --top; none for a logic block")
    parser.add_argument("--reference", required=True, help="reference netlist, with its .boxes file beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True, help="folder of hints and stages of the synthesis run")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held in the check")
    parser.add_argument("--remove-port", action="append", default=[], help="an output of the netlist that the reference lacks")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget-wall-s", type=int, required=True)
    arguments = parser.parse_args()

    # Read the top and every clock, of the block or of the unit named
    if arguments.top:
        top = arguments.top
        clocks = arguments.clock
    elif arguments.design:
        with open(arguments.design) as handle:
            design = json.load(handle)
        top = design["top"]
        clocks = [clock["port"] for clock in design["clocks"]]
        if not clocks:
            fail(f"{arguments.design} names no clock")
    else:
        fail("give --design, or --top with its clocks")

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
    shutil.copytree(hints, inputs / "hints")
    print(f"equiv: reference {reference}, hints {hints}")

    # Copy the netlist without the outputs that the reference lacks
    netlist = Path(arguments.netlist).read_text()
    if arguments.remove_port:
        netlist = remove_output_ports(netlist, top, arguments.remove_port)
    (inputs / "net.v").write_text(netlist)
    print(f"equiv: netlist {arguments.netlist}, without {' '.join(arguments.remove_port) or 'no port'}")

    # Fill in the job template
    constants = []
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")
    fields = {
        "@TOP@": top,
        "@LIBERTY_FILES@": "[" + ", ".join(arguments.liberty) + "]",
        "@CLOCKS@": "[" + ", ".join(clocks) + "]",
        "@CONSTANTS@": "{" + ", ".join(constants) + "}",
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
    print(f"equiv: job {run_dir / 'job.yaml'}, top {top}, clocks {' '.join(clocks) or 'none'}, "
          f"{arguments.threads} threads, {arguments.budget_wall_s} s")


if __name__ == "__main__":
    main()
