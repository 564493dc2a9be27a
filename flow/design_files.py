#!/usr/bin/env python3
# Lists from design.json for make

import argparse
import json
import sys


def lookup(design, key):
    value = design
    for part in key.split("."):
        value = value[int(part)] if isinstance(value, list) else value[part]
    return value


def main():
    parser = argparse.ArgumentParser(description="Print a value of design.json, a list as one item a line.")
    parser.add_argument("key", help="dotted key, such as files, bench.files or clocks.0.period_ns")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", action="store_true", help="print one empty line for an empty list, so that it counts as one run")
    arguments = parser.parse_args()

    # Read the key
    with open(arguments.design) as handle:
        design = json.load(handle)
    try:
        value = lookup(design, arguments.key)
    except (KeyError, IndexError, TypeError):
        sys.exit(f"design_files: {arguments.design} has no {arguments.key}")

    # Print it
    if value is None:
        return
    if not isinstance(value, list):
        print(value)
        return
    if not value and arguments.runs:
        print()
    for item in value:
        print(item)


if __name__ == "__main__":
    main()
