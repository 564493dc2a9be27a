# Threshold-voltage share of the final layout
"""Count the final layout's standard cells by threshold-voltage flavour.

The specification allows SLVT cells to make up at most 28% of the
instances. Every standard cell of the DEF counts but taps, fillers and
decaps, which carry no logic; macros are left out.
"""

import argparse
import pathlib
import re
import sys

LIMIT = 0.28
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def finish(passed, figure):
    print(f"CHECK vt_share {'PASS' if passed else 'FAIL'} {figure} {100 * LIMIT:.0f}%")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="final DEF")
    args = parser.parse_args()

    # Read the components
    if not args.def_file.is_file():
        print(f"vt_share: missing file {args.def_file}")
        finish(False, "error")
    print(f"vt_share: reading {args.def_file}")
    text = args.def_file.read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        print(f"vt_share: no COMPONENTS section in {args.def_file}")
        finish(False, "error")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        print(f"vt_share: read {len(components)} of the {section.group(1)} components")
        finish(False, "error")

    # Count the cells by flavour
    counts = dict.fromkeys(FLAVORS.values(), 0)
    physical = 0
    others = {}
    for _, master in components:
        match = re.match(r"^(\w+?)_ASAP7_75t_(R|L|SL)$", master)
        if match is None:
            others[master] = others.get(master, 0) + 1
        elif PHYSICAL_ONLY.match(match.group(1)):
            physical += 1
        else:
            counts[FLAVORS[match.group(2)]] += 1
    total = sum(counts.values())
    macros = "".join(f", {count} {master}" for master, count in sorted(others.items()))
    print(f"vt_share: {len(components)} components: {total} standard cells, "
          f"{physical} taps, fillers and decaps (not counted){macros}")
    if total == 0:
        print("vt_share: no standard cells found")
        finish(False, "error")
    for flavor, count in counts.items():
        print(f"vt_share: {flavor:4} {count:7d} cells, {100 * count / total:5.1f}%")
    share = counts["SLVT"] / total
    finish(share <= LIMIT, f"{100 * share:.1f}%")


if __name__ == "__main__":
    main()
