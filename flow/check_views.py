#!/usr/bin/env python3
# Hand-off views check

import argparse
import re
import sys
import tomllib
from pathlib import Path

# A view passes when it exists, is not empty and holds the line that
# names the block in its format. The GDS must start with a stream header.
GDS_HEADER = b"\x00\x06\x00\x02"


def markers(top):
    return {
        ".lef": rf"^MACRO {top}\s*$",
        ".v": rf"^module {top}\b",
        ".lib": rf"^\s*cell\s*\(\s*\"?{top}\"?\s*\)",
        ".spef": rf"^\*DESIGN\s+\"{top}\"",
        ".sdc": r"^create_clock\s",
    }


def check(path, top):
    if not path.is_file():
        return "was not written"
    if path.stat().st_size == 0:
        return "is empty"
    if path.suffix == ".gds":
        with open(path, "rb") as handle:
            return None if handle.read(4) == GDS_HEADER else "has no GDS stream header"
    pattern = markers(top)[path.suffix]
    with open(path, errors="replace") as handle:
        for line in handle:
            if re.search(pattern, line):
                return None
    return f"has no line matching '{pattern}'"


def main():
    parser = argparse.ArgumentParser(description="Check that every hand-off view was written.")
    parser.add_argument("--views", required=True, type=Path, help="folder of the views")
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration, which names the modes")
    parser.add_argument("--corners", required=True, nargs="+", help="corners of the Liberty and SPEF views")
    parser.add_argument("--top", default="wgd")
    arguments = parser.parse_args()

    # List the views that must stand
    with open(arguments.config, "rb") as handle:
        modes = [mode["name"] for mode in tomllib.load(handle).get("mode", [])]
    if not modes:
        print(f"check_views: {arguments.config} names no mode")
        sys.exit(1)
    top = arguments.top
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v"]
    names += [f"{top}_{corner}.{kind}" for corner in arguments.corners for kind in ("lib", "spef")]
    names += [f"{top}_{mode}.sdc" for mode in modes]

    # Check each one
    failed = []
    for name in names:
        path = arguments.views / name
        fault = check(path, top)
        if fault:
            print(f"check_views: {path} {fault}")
            failed.append(name)
        else:
            print(f"check_views: {path} {path.stat().st_size} bytes")
    if failed:
        print(f"check_views: FAIL, {len(failed)} of {len(names)} views missing or empty: {' '.join(failed)}")
        sys.exit(1)
    print(f"check_views: {len(names)} views written")


if __name__ == "__main__":
    main()
