# Utilization of the final layout

import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\S+", re.S)


class CheckError(Exception):
    pass


def finish(passed, figure, limit):
    print(f"CHECK utilization {'PASS' if passed else 'FAIL'} {figure} {limit}")
    sys.exit(0 if passed else 1)


def read_tech_lefs(tech_dir):
    """Return the technology LEF and the cell and macro LEFs named by the set-up."""
    path = tech_dir / "tech.tcl"
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    text = path.read_text()
    tech = re.search(r"^set tech_lef (\S+)", text, re.M)
    if tech is None:
        raise CheckError(f"no tech_lef in {path}")
    lefs = []
    for name in ("cell_lefs", "macro_lefs"):
        found = re.search(rf"^set {name} \{{(.*?)\}}", text, re.M | re.S)
        if found is None or not found.group(1).split():
            raise CheckError(f"no {name} in {path}")
        lefs += found.group(1).split()
    return pathlib.Path(tech.group(1)), [pathlib.Path(lef) for lef in lefs]


def read_sites(paths):
    """Return {site: (width, height)} in um."""
    sites = {}
    for path in paths:
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", path.read_text(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_masters(paths):
    """Return {master: (class, area_um2)}."""
    masters = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing file {path}")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", path.read_text(), re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z]+(?: [A-Z]+)?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", body, re.M)
            if kind is None or size is None:
                raise CheckError(f"no class or size for {name} in {path}")
            masters[name] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
    return masters


def read_section(path, name):
    """Return the header count and the entries of a DEF section, and the lines before it."""
    header = re.compile(rf"^{name} (\d+) ;")
    before = []
    entries = []
    count = None
    with open(path) as stream:
        for line in stream:
            if count is None:
                match = header.match(line)
                if match:
                    count = int(match.group(1))
                    entry = ""
                else:
                    before.append(line)
                continue
            if line.startswith(f"END {name}"):
                if entry.strip():
                    raise CheckError(f"unterminated entry at the end of {name} in {path}: {entry.strip()[:80]}")
                return count, entries, before
            entry += line
            while ";" in entry:
                head, entry = entry.split(";", 1)
                entries.append(head.strip())
    if count is None:
        raise CheckError(f"no {name} section in {path}")
    raise CheckError(f"{name} section of {path} has no end")


def core_box(lines, sites, path):
    """Return the bounding box of the rows in um, and their count."""
    units = None
    rows = []
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
        if line.startswith("ROW "):
            row = ROW.match(line)
            if row is None or int(row.group(5)) != 1:
                raise CheckError(f"unparsed row in {path}: {line.strip()}")
            site, x, y, across, _, step, _ = row.groups()
            if site not in sites:
                raise CheckError(f"row site {site} not in the LEFs")
            rows.append((int(x), int(y), int(x) + int(across) * int(step), sites[site][1]))
    if units is None:
        raise CheckError(f"no UNITS DISTANCE MICRONS in {path}")
    if not rows:
        raise CheckError(f"no rows in {path}")
    left = min(row[0] for row in rows) / units
    bottom = min(row[1] for row in rows) / units
    right = max(row[2] for row in rows) / units
    top = max(row[1] / units + row[3] for row in rows)
    return left, bottom, right, top, len(rows)


def main():
    parser = argparse.ArgumentParser(description="Hold the final layout's utilization to its limit.")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="final DEF")
    parser.add_argument("--floorplan", required=True, type=pathlib.Path, help="DEF of the floorplan, whose rows give the core")
    parser.add_argument("--tech", required=True, type=pathlib.Path, help="technology set-up folder")
    parser.add_argument("--limit", required=True, type=float, help="highest utilization in percent")
    args = parser.parse_args()
    limit = f"{args.limit:.1f}%"

    try:
        # Read the cell and macro sizes
        tech_lef, lefs = read_tech_lefs(args.tech)
        print(f"utilization: reading {len(lefs)} LEFs named in {args.tech / 'tech.tcl'}")
        sites = read_sites([tech_lef] + lefs)
        masters = read_masters(lefs)

        # Take the core from the floorplan's rows
        # The macro stage later drops the rows above the north SRAMs, but the
        # core, and the 53% start, stay those of the floorplan.
        for path in (args.floorplan, args.def_file):
            if not path.is_file():
                raise CheckError(f"missing file {path}")
        print(f"utilization: reading the rows of {args.floorplan}")
        _, _, lines = read_section(args.floorplan, "COMPONENTS")
        left, bottom, right, top, rows = core_box(lines, sites, args.floorplan)
        core_area = (right - left) * (top - bottom)
        print(f"utilization: core {right - left:.2f} x {top - bottom:.2f} um from {rows} rows, {core_area:.1f} um2")

        # Sum the placed components by class
        print(f"utilization: reading the components of {args.def_file}")
        count, entries, _ = read_section(args.def_file, "COMPONENTS")
        if len(entries) != count:
            raise CheckError(f"read {len(entries)} of the {count} components")
        areas = {"logic": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
        counts = dict.fromkeys(areas, 0)
        for entry in entries:
            match = COMPONENT.match(entry)
            if match is None or re.search(r"\n\s*-\s", entry):
                raise CheckError(f"unparsed or unplaced component: {entry[:100]}")
            master = match.group(2)
            if master not in masters:
                raise CheckError(f"{match.group(1)} has master {master}, which no LEF holds")
            kind, area = masters[master]
            if kind == "BLOCK":
                group = "macros"
            elif kind == "CORE SPACER":
                group = "fill"
            elif kind == "CORE WELLTAP":
                group = "taps"
            elif kind.startswith("CORE"):
                group = "logic"
            else:
                raise CheckError(f"{match.group(1)} has master {master} of class {kind}")
            areas[group] += area
            counts[group] += 1
    except (CheckError, OSError) as error:
        print(f"utilization: {error}")
        finish(False, "error", limit)

    # Report the figure
    for group, name in (("logic", "logic cells"), ("taps", "taps"), ("macros", "macros"), ("fill", "fillers and decaps, not counted")):
        print(f"utilization: {counts[group]:7d} {name:32} {areas[group]:9.1f} um2 {100 * areas[group] / core_area:5.1f}%")
    used = areas["logic"] + areas["taps"] + areas["macros"]
    utilization = 100 * used / core_area
    print(f"utilization: {used:.1f} um2 of {core_area:.1f} um2")
    finish(utilization <= args.limit, f"{utilization:.1f}%", limit)


if __name__ == "__main__":
    main()
