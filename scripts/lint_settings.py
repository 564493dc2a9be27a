# Lint of the RTL at several register segment counts
"""Lint the design at each REG_SEGMENTS setting in Verilator.

Each setting gets a copy of the RTL whose package names that count. A run
passes when Verilator reports no warning or error. The kit's cell models are
read for the clock gate cell, and their own warnings are not counted.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

SETTING = re.compile(r"(localparam\s+int\s+REG_SEGMENTS\s*=\s*)\d+(\s*;)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", required=True, help="design description whose files are linted")
    parser.add_argument("--work", required=True)
    parser.add_argument("--segments", nargs="+", type=int, required=True)
    parser.add_argument("--cell-models", required=True, help="kit model file with the clock gate cell")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    files = [pathlib.Path(name) for name in design["files"]]
    work = pathlib.Path(args.work)
    config = work / "kit.vlt"
    failed = []
    for segments in args.segments:
        folder = work / f"segments_{segments}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        copies = []
        changed = 0
        for source in files:
            text = source.read_text()
            text, count = SETTING.subn(rf"\g<1>{segments}\g<2>", text)
            changed += count
            copy = folder / source.name
            copy.write_text(text)
            copies.append(str(copy))
        if changed != 1:
            print(f"lint: REG_SEGMENTS is set {changed} times in the sources, not once")
            sys.exit(1)
        config.write_text('`verilator_config\nlint_off -file "*/asap7sc7p5t_*"\n')

        # Keep the kit's model out of the count, and the C++ word check, which names
        # like queue and abort trip without meaning anything for the RTL
        command = [args.verilator, "--lint-only", "-Wall", "-Wno-SPECIFYIGN", "-Wno-SYMRSVDWORD",
                   "--timescale", "1ns/1ps", "--top-module", design["top"], str(config), *copies,
                   "-v", args.cell_models]
        print(f"lint: REG_SEGMENTS {segments}, {len(copies)} files")
        result = subprocess.run(command, capture_output=True, text=True)
        messages = [line for line in result.stderr.splitlines() if line.startswith("%")]
        log = folder / "lint.log"
        log.write_text(result.stdout + result.stderr)
        if result.returncode != 0 or messages:
            failed.append(segments)
            for line in messages[:10]:
                print(f"lint:   {line}")
            print(f"lint: REG_SEGMENTS {segments} FAIL, exit {result.returncode}, {len(messages)} messages, log in {log}")
        else:
            print(f"lint: REG_SEGMENTS {segments} pass")
    if failed:
        print(f"lint: FAIL at {' '.join(map(str, failed))}")
        sys.exit(1)
    print(f"lint: pass at {' '.join(map(str, args.segments))}")


if __name__ == "__main__":
    main()
