#!/usr/bin/env python3
"""Spare cell tiles of the wgd block."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

# Keep the counts' matrix products on one thread, so that runs repeat at the flow's pinned thread count
os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"
import numpy  # noqa: E402

SITE = 0.054
ROW = 0.27

# Reach that the specification asks of every row position where logic can be placed
REACH_UM = 30.0
REACH_GATES = 50
REACH_FLOPS = 8

# A checkerboard of 15 um would give every point of an open field four tiles
# within 30 um, with none to spare once tiles move to a free place. At 13.5 um
# that holds with tiles moved by up to 3 um, and fewer tiles are added where
# the core's edges, macros and channels leave a position short.
LATTICE_UM = 13.5
SEARCH_UM = 12.0

# Row positions are sampled every ten sites along each row
SAMPLE_SITES = 10

# Cells of one tile, lower row first, west to east
# The flip-flops stand in the middle, so that each lies within a site or two
# of the tile's centre.
# Every kind is the RVT flavour, which the registers use and which leaks least
# of the three flavours in the netlist.
TILE_ROWS = [
    [("inv", "INVx2", "gate"), ("inv", "INVx2", "gate"), ("buf", "BUFx2", "gate"), ("tielo", "TIELOx1", "tie"),
     ("dff", "DFFHQNx1", "flop"), ("dff", "DFFHQNx1", "flop"), ("icg", "ICGx1", "gate_clock"),
     ("tiehi", "TIEHIx1", "tie")],
    [("and", "AND2x2", "gate"), ("and", "AND2x2", "gate"), ("or", "OR2x2", "gate"), ("or", "OR2x2", "gate"),
     ("nand", "NAND2x1", "gate"), ("nand", "NAND2x1", "gate"), ("nor", "NOR2x1", "gate"), ("aoi", "AOI22x1", "gate"),
     ("aoi", "AOI22x1", "gate"), ("oa", "OA211x2", "gate"), ("xor", "XOR2x2", "gate")],
]
FLAVOUR = "_ASAP7_75t_R"
ROLE_OF_KIND = {kind: role for row in TILE_ROWS for kind, _, role in row}
MASTER_OF_KIND = {kind: master + FLAVOUR for row in TILE_ROWS for kind, master, _ in row}
NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
CLOCK_LEAF = re.compile(r"^clknet_\S*core_clk$")
SCAN_ENABLE = re.compile(r"^scan_en(_net_\d+_\d+)?$")


def fail(text):
    sys.exit(f"spares: {text}")


# Reading the layout

def read_widths(tech_dir):
    """Width of every cell master in the technology set-up's LEFs."""
    tech = (Path(tech_dir) / "tech.tcl").read_text()
    match = re.search(r"set cell_lefs \{(.*?)\}", tech, re.S)
    if match is None:
        fail(f"no cell_lefs in {tech_dir}/tech.tcl")
    widths = {}
    for path in match.group(1).split():
        for name, width in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY", Path(path).read_text(), re.M | re.S):
            widths[name] = float(width)
    return widths


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        return []
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


class Layout:
    """Rows, fixed cells, macros with their halos, blockages, and the spares of a DEF."""

    def __init__(self, path, widths):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units is None:
            fail(f"{path} has no DEF units")
        self.units = int(units.group(1))
        scale = 1.0 / self.units
        self.rows = []
        for name, x, y, orient, count, step in re.findall(
                r"^ROW (\S+) \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((int(x) * scale, int(y) * scale, int(count) * int(step) * scale, orient))
        if not self.rows:
            fail(f"{path} has no rows")
        self.core = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[0] + r[2] for r in self.rows), max(r[1] for r in self.rows) + ROW)
        self.blockages = [tuple(int(v) * scale for v in box) for box in re.findall(
            r"- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
        self.macros = []
        self.fixed = []
        self.spares = {}
        for entry in section(text, "COMPONENTS"):
            fields = entry.split()
            name, master = fields[1], fields[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if place is None:
                continue
            x, y = int(place.group(2)) * scale, int(place.group(3)) * scale
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
            if halo:
                left, bottom, right, top = (int(v) * scale for v in halo.groups())
                self.macros.append((name, master, x, y, left, bottom, right, top))
            elif place.group(1) == "FIXED":
                self.fixed.append((x, y, widths.get(master, SITE)))
            if name.startswith("spare_"):
                self.spares[name] = {"master": master, "x": x, "y": y, "orient": place.group(4),
                                     "status": place.group(1)}
        self.nets = {}
        self.members = {}
        for entry in section(text, "NETS"):
            net = entry.split()[1]
            pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            for instance, pin in pins:
                if instance.startswith("spare_"):
                    self.nets.setdefault(instance, {})[pin] = net
            if net.startswith("spare_"):
                self.members[net] = pins
        self.text = text


def macro_boxes(layout, macro_sizes):
    """Each macro's box grown by its halo."""
    boxes = []
    for name, master, x, y, left, bottom, right, top in layout.macros:
        if master not in macro_sizes:
            fail(f"no size for macro {master}")
        width, height = macro_sizes[master]
        boxes.append((x - left, y - bottom, x + width + right, y + height + top))
    return boxes


def read_macro_sizes(tech_dir):
    tech = (Path(tech_dir) / "tech.tcl").read_text()
    match = re.search(r"set macro_lefs \{(.*?)\}", tech, re.S)
    if match is None:
        fail(f"no macro_lefs in {tech_dir}/tech.tcl")
    sizes = {}
    for path in match.group(1).split():
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def inside(x, y, boxes):
    return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)


def positions(layout, keepouts):
    """Centres of the sampled row positions where logic can be placed."""
    points = []
    for x0, y, length, _ in layout.rows:
        sites = int(round(length / SITE))
        yc = y + ROW / 2
        for site in range(0, sites, SAMPLE_SITES):
            xc = x0 + (site + 0.5) * SITE
            if not inside(xc, yc, keepouts):
                points.append((xc, yc))
    # the last site of every row, so that no row end is left unsampled
    for x0, y, length, _ in layout.rows:
        xc, yc = x0 + length - SITE / 2, y + ROW / 2
        if not inside(xc, yc, keepouts):
            points.append((xc, yc))
    return numpy.array(points)


# Finding places

class Occupancy:
    """Free sites of each row, as intervals of site indices from the core's left edge."""

    def __init__(self, layout, keepouts):
        self.core = layout.core
        self.rows = {}
        for x0, y, length, orient in layout.rows:
            key = round((y - self.core[1]) / ROW)
            first = round((x0 - self.core[0]) / SITE)
            self.rows.setdefault(key, []).append([first, first + round(length / SITE), orient])
        self.taken = {key: [] for key in self.rows}
        for x, y, width in layout.fixed:
            key = round((y - self.core[1]) / ROW)
            if key in self.taken:
                first = round((x - self.core[0]) / SITE)
                self.taken[key].append((first, first + max(1, round(width / SITE))))
        self.keepouts = keepouts

    def orient(self, row, site):
        for first, last, orient in self.rows.get(row, []):
            if first <= site < last:
                return orient
        return None

    def free(self, row, first, count):
        """Whether sites first to first + count - 1 of a row lie in one row piece, clear of everything."""
        if not any(a <= first and first + count <= b for a, b, _ in self.rows.get(row, [])):
            return False
        if any(a < first + count and first < b for a, b in self.taken[row]):
            return False
        x_min = self.core[0] + first * SITE
        x_max = x_min + count * SITE
        y_min = self.core[1] + row * ROW
        y_max = y_min + ROW
        return not any(box[0] < x_max and x_min < box[2] and box[1] < y_max and y_min < box[3]
                       for box in self.keepouts)

    def take(self, row, first, count):
        self.taken[row].append((first, first + count))


def tile_sites(widths):
    """Sites of each tile row, and of the tile."""
    counts = []
    for row in TILE_ROWS:
        count = 0
        for _, master, _ in row:
            name = master + FLAVOUR
            if name not in widths:
                fail(f"no LEF size for {name}")
            count += round(widths[name] / SITE)
        counts.append(count)
    return counts, max(counts)


def find_place(occupancy, x, y, tile_width):
    """The free place for a tile nearest to a point: lower row and first site, or None."""
    core = occupancy.core
    search_rows = int(SEARCH_UM / ROW)
    search_sites = int(SEARCH_UM / SITE)
    centre_row = round((y - core[1]) / ROW - 1)
    centre_site = round((x - core[0]) / SITE - tile_width / 2)
    best = None
    for row in range(centre_row - search_rows, centre_row + search_rows + 1):
        if row not in occupancy.rows or row + 1 not in occupancy.rows:
            continue
        dy = abs(row - centre_row) * ROW
        if best is not None and dy >= best[0]:
            continue
        for step in range(0, search_sites + 1):
            dx = step * SITE
            if best is not None and dx + dy >= best[0]:
                break
            for site in {centre_site - step, centre_site + step}:
                if occupancy.free(row, site, tile_width) and occupancy.free(row + 1, site, tile_width):
                    best = (dx + dy, row, site)
                    break
    return None if best is None else best[1:]


class Reach:
    """Distance from each point to its nearest spare cell, and the gates and flip-flops within reach.

    Cells count by their own centres, so that a tile half in reach counts only
    the cells that are.
    """

    def __init__(self, points):
        self.points = points
        self.nearest = numpy.full(len(points), numpy.inf)
        self.gates = numpy.zeros(len(points))
        self.flops = numpy.zeros(len(points))

    def add(self, cells):
        """Add cells given as (x, y, role) rows."""
        centres = numpy.array([(x, y) for x, y, _ in cells])
        gates = numpy.array([role == "gate" for _, _, role in cells], float)
        flops = numpy.array([role == "flop" for _, _, role in cells], float)
        step = max(1, 4000000 // len(cells))
        for start in range(0, len(self.points), step):
            chunk = self.points[start:start + step]
            distance = (numpy.abs(chunk[:, None, 0] - centres[None, :, 0])
                        + numpy.abs(chunk[:, None, 1] - centres[None, :, 1]))
            within = distance <= REACH_UM
            self.nearest[start:start + step] = numpy.minimum(self.nearest[start:start + step], distance.min(axis=1))
            self.gates[start:start + step] += within @ gates
            self.flops[start:start + step] += within @ flops

    def served(self):
        return (self.nearest <= REACH_UM) & (self.gates >= REACH_GATES) & (self.flops >= REACH_FLOPS)


def tile_cells(core, row, site, widths):
    """Centre and role of each cell of a tile whose lower row and first site are given."""
    cells = []
    for level, kinds in enumerate(TILE_ROWS):
        x = core[0] + site * SITE
        for _, master, role in kinds:
            width = widths[master + FLAVOUR]
            cells.append((x + width / 2, core[1] + (row + level + 0.5) * ROW, role))
            x += width
    return cells


def tile_counts():
    gates = sum(1 for row in TILE_ROWS for _, _, role in row if role == "gate")
    flops = sum(1 for row in TILE_ROWS for _, _, role in row if role == "flop")
    return gates, flops


def plan(arguments):
    widths = read_widths(arguments.tech)
    layout = Layout(arguments.def_file, widths)
    keepouts = macro_boxes(layout, read_macro_sizes(arguments.tech)) + layout.blockages
    occupancy = Occupancy(layout, keepouts)
    row_sites, tile_width = tile_sites(widths)
    gates_per_tile, flops_per_tile = tile_counts()
    points = positions(layout, keepouts)
    core = layout.core

    tiles = []
    coverage = Reach(points)
    lattice_cells = []

    def add(x, y, cells=None):
        place = find_place(occupancy, x, y, tile_width)
        if place is None:
            return False
        row, site = place
        occupancy.take(row, site, tile_width)
        occupancy.take(row + 1, site, tile_width)
        tiles.append((row, site))
        if cells is None:
            coverage.add(tile_cells(core, row, site, widths))
        else:
            cells += tile_cells(core, row, site, widths)
        return True

    # The checkerboard, from the core's south-west corner
    columns = int(math.floor((core[2] - core[0]) / LATTICE_UM))
    rows = int(math.floor((core[3] - core[1]) / LATTICE_UM))
    x_offset = core[0] + ((core[2] - core[0]) - columns * LATTICE_UM) / 2
    y_offset = core[1] + ((core[3] - core[1]) - rows * LATTICE_UM) / 2
    lattice = 0
    for b in range(rows + 1):
        for a in range(columns + 1):
            if (a + b) % 2:
                continue
            if add(x_offset + a * LATTICE_UM, y_offset + b * LATTICE_UM, lattice_cells):
                lattice += 1
    coverage.add(lattice_cells)

    # Tiles where the lattice leaves a position short
    added = 0
    while True:
        short = ~coverage.served()
        if not short.any():
            break
        if added >= arguments.max_added:
            fail(f"{short.sum()} row positions still short after {added} added tiles")
        # The short position whose reach holds the most short positions: a tile
        # there serves the most of them at once
        short_points = points[short]
        candidates = short_points[::max(1, len(short_points) // 400)]
        gain = numpy.array([((numpy.abs(short_points[:, 0] - x) + numpy.abs(short_points[:, 1] - y)) <= REACH_UM).sum()
                            for x, y in candidates])
        for index in numpy.argsort(-gain, kind="stable"):
            if add(candidates[index][0], candidates[index][1]):
                break
        else:
            fail(f"no free place for a tile near any of {len(candidates)} short positions")
        added += 1

    # Write the tile list for the stage: one line a cell
    lines = ["# Spare tiles planned by flow/spares.py from " + str(arguments.def_file),
             "# generated file: name master x_um y_um orientation",
             f"# insertion {arguments.insertion}"]
    for row, site in sorted(tiles):
        counters = {}
        for level, cells in enumerate(TILE_ROWS):
            place_row = row + level
            x_site = site
            orient = occupancy.orient(place_row, x_site)
            for kind, master, _ in cells:
                index = counters.get(kind, 0)
                counters[kind] = index + 1
                name = f"spare_{site}_{row}_{kind}{index}"
                lines.append(f"{name} {master}{FLAVOUR} {core[0] + x_site * SITE:.3f} {core[1] + place_row * ROW:.3f} {orient}")
                x_site += round(widths[master + FLAVOUR] / SITE)
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    area = sum(widths[master + FLAVOUR] * ROW for cells in TILE_ROWS for _, master, _ in cells) * len(tiles)
    print(f"spares: {len(tiles)} tiles ({lattice} on the {LATTICE_UM:g} um checkerboard, {added} added), "
          f"{tile_width} sites wide in two rows, {gates_per_tile} gates and {flops_per_tile} flip-flops each")
    print(f"spares: {area:.1f} um2 in all, against a budget of {arguments.budget_um2:g} um2")
    summarize(coverage)
    if area > arguments.budget_um2:
        fail(f"the spares take {area:.1f} um2, over the budget of {arguments.budget_um2:g} um2")
    return 0


def summarize(coverage):
    """Print the reach figures and the positions served worst, each at least 10 um from the others."""
    points, nearest = coverage.points, coverage.nearest
    print(f"spares: {len(points)} row positions sampled; farthest from a spare {nearest.max():.1f} um "
          f"at ({points[nearest.argmax()][0]:.2f}, {points[nearest.argmax()][1]:.2f})")
    print(f"spares: within {REACH_UM:g} um of every position at least {int(coverage.gates.min())} gates and "
          f"{int(coverage.flops.min())} flip-flops")
    shown = []
    for index in numpy.lexsort((-nearest, coverage.gates, coverage.flops)):
        x, y = points[index]
        if any(abs(x - u) + abs(y - v) < 10 for u, v in shown):
            continue
        shown.append((x, y))
        print(f"spares: served worst ({x:.2f}, {y:.2f}): nearest spare {nearest[index]:.1f} um, "
              f"{int(coverage.gates[index])} gates and {int(coverage.flops[index])} flip-flops within reach")
        if len(shown) == 5:
            break
    return coverage.served().all()


# The table of the routed spares

def report(arguments):
    widths = read_widths(arguments.tech)
    layout = Layout(arguments.def_file, widths)

    # Take the pin channels from the power grid stage, since fill removes their blockages
    keepout_layout = Layout(arguments.keepouts, widths)
    keepouts = macro_boxes(keepout_layout, read_macro_sizes(arguments.tech)) + keepout_layout.blockages
    if not keepout_layout.blockages:
        fail(f"{arguments.keepouts} has no pin channel blockages")
    failures = []

    planned = {}
    for line in Path(arguments.plan).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"unread line in {arguments.plan}: {line}")
        planned[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), fields[4])
    if not planned:
        fail(f"no spares in {arguments.plan}")

    # One line a spare: kind, master, place, and the nets on its pins
    table = ["name\tkind\tmaster\tx_um\ty_um\tstatus\tpins"]
    counts = {}
    tiles = {}
    for name in sorted(layout.spares):
        spare = layout.spares[name]
        match = NAME.match(name)
        if match is None:
            failures.append(f"{name} does not read as spare_<col>_<row>_<kind><n>")
            continue
        site, row, kind = int(match.group(1)), int(match.group(2)), match.group(3)
        pins = layout.nets.get(name, {})
        table.append(f"{name}\t{kind}\t{spare['master']}\t{spare['x']:.3f}\t{spare['y']:.3f}\t{spare['status']}\t"
                     + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
        counts.setdefault(kind, [0, 0])[1] += 1
        tiles.setdefault((site, row), []).append(name)
        if name not in planned:
            failures.append(f"{name} is not in the plan")
            continue
        master, x, y, orient = planned[name]
        if spare["status"] != "FIXED" or spare["orient"] != orient:
            failures.append(f"{name} is {spare['status']} {spare['orient']}, planned FIXED {orient}")
        if spare["master"] != master:
            failures.append(f"{name} is {spare['master']}, planned {master}")
        if abs(spare["x"] - x) > 1e-3 or abs(spare["y"] - y) > 1e-3:
            failures.append(f"{name} stands at ({spare['x']:.3f}, {spare['y']:.3f}), planned ({x:.3f}, {y:.3f})")
        low = f"spare_{site}_{row}_low"
        role = ROLE_OF_KIND.get(kind)
        if role == "gate":
            inputs = {pin: net for pin, net in pins.items() if pin != "Y"}
            if not inputs or any(net != low for net in inputs.values()):
                failures.append(f"{name} has inputs {inputs}, not all on its tile's {low}")
            if "Y" in pins:
                failures.append(f"{name} drives {pins['Y']}, where its output should be open")
        elif role == "flop":
            if pins.get("D") != low:
                failures.append(f"{name} has D on {pins.get('D')}, not its tile's {low}")
            if not CLOCK_LEAF.match(pins.get("CLK", "")) or "QN" in pins:
                failures.append(f"{name} has pins {pins}, where CLK should be on a core_clk leaf and QN open")
        elif role == "gate_clock":
            if (pins.get("ENA") != low or not CLOCK_LEAF.match(pins.get("CLK", ""))
                    or not SCAN_ENABLE.match(pins.get("SE", "")) or "GCLK" in pins):
                failures.append(f"{name} has pins {pins}, where ENA should be on {low}, CLK on the tree, "
                                f"SE on scan_en and GCLK open")
        elif kind == "tielo":
            if pins.get("L") != low:
                failures.append(f"{name} drives {pins.get('L')}, not {low}")
        elif kind == "tiehi":
            if pins:
                failures.append(f"{name} has pins {pins}, where its output should be open")
        else:
            failures.append(f"{name} is of no kind that the tile holds")
    for name, (master, _, _, _) in planned.items():
        kind = NAME.match(name).group(3)
        counts.setdefault(kind, [0, 0])[0] += 1
        if name not in layout.spares:
            failures.append(f"{name} of the plan is missing")

    Path(arguments.table).write_text("# Spare cells of " + str(arguments.def_file)
                                     + ", written by flow/spares.py report\n" + "\n".join(table) + "\n")
    print(f"spares: {len(layout.spares)} spares in {len(tiles)} tiles, table in {arguments.table}")
    for kind in sorted(counts, key=lambda k: (ROLE_OF_KIND.get(k, ""), k)):
        print(f"spares: {kind:6s} {MASTER_OF_KIND.get(kind, '?'):24s} planned {counts[kind][0]:5d}, "
              f"in the layout {counts[kind][1]:5d}")

    # Hold each tie-low net to its own tile
    for (site, row) in tiles:
        low = f"spare_{site}_{row}_low"
        strangers = [instance for instance, _ in layout.members.get(low, [])
                     if not instance.startswith(f"spare_{site}_{row}_")]
        if strangers:
            failures.append(f"{low} reaches {strangers[:3]}, outside its tile")

    # Reach from the cells as they stand
    cells = []
    for name, spare in layout.spares.items():
        match = NAME.match(name)
        if match and spare["master"] in widths:
            cells.append((spare["x"] + widths[spare["master"]] / 2, spare["y"] + ROW / 2,
                          ROLE_OF_KIND.get(match.group(3))))
    coverage = Reach(positions(layout, keepouts))
    coverage.add(cells)
    if not summarize(coverage):
        failures.append(f"{int((~coverage.served()).sum())} row positions lack the reach")

    if arguments.picture:
        centres = [(layout.core[0] + (site + tile_sites(widths)[1] / 2) * SITE, layout.core[1] + (row + 1) * ROW)
                   for site, row in tiles]
        draw(arguments.picture, layout, keepout_layout, keepouts, centres, tile_sites(widths), coverage.points,
             coverage.nearest)

    for text in failures[:40]:
        print(f"spares: FAIL {text}")
    if failures:
        print(f"spares: FAIL, {len(failures)} findings")
        return 1
    print("spares: PASS")
    return 0


def draw(path, layout, keepout_layout, keepouts, centres, sites, points, nearest):
    """Vector drawing of the core with macros, pin channels and tiles, for ImageMagick."""
    scale = 6.0
    margin = 10
    core = layout.core
    width = int((core[2] - core[0]) * scale) + 2 * margin
    height = int((core[3] - core[1]) * scale) + 2 * margin

    def box(x_min, y_min, x_max, y_max):
        return (f"rectangle {margin + (x_min - core[0]) * scale:.1f},{margin + (core[3] - y_max) * scale:.1f} "
                f"{margin + (x_max - core[0]) * scale:.1f},{margin + (core[3] - y_min) * scale:.1f}")

    lines = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0,0 {width},{height}",
             "fill none", "stroke black", "stroke-width 1", box(*core), "stroke none"]
    lines.append("fill #b0b0b0")
    lines += [box(*keepout) for keepout in keepouts[:len(keepouts) - len(keepout_layout.blockages)]]
    lines.append("fill #c8dcf0")
    lines += [box(*blockage) for blockage in keepout_layout.blockages]
    tile_width = sites[1] * SITE
    lines.append("fill #d01010")
    for x, y in centres:
        lines.append(box(x - tile_width / 2, y - 1.0, x + tile_width / 2, y + 1.0))
    worst = points[nearest.argmax()]
    lines += ["fill none", "stroke #1030c0", "stroke-width 2",
              f"circle {margin + (worst[0] - core[0]) * scale:.1f},{margin + (core[3] - worst[1]) * scale:.1f} "
              f"{margin + (worst[0] - core[0]) * scale + 12:.1f},{margin + (core[3] - worst[1]) * scale:.1f}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan", help="plan the tiles on the power grid stage's DEF")
    plan_parser.add_argument("--def", dest="def_file", required=True)
    plan_parser.add_argument("--tech", required=True, help="technology set-up folder")
    plan_parser.add_argument("--out", required=True, help="tile list for flow/spares.tcl")
    plan_parser.add_argument("--budget-um2", type=float, required=True, help="largest area of all spares")
    plan_parser.add_argument("--max-added", type=int, default=200, help="most tiles to add beyond the checkerboard")
    plan_parser.add_argument("--insertion", choices=("before_global_placement", "after_global_placement"), required=True,
                             help="where the placement stage inserts the tiles")
    report_parser = commands.add_parser("report", help="table of the spares of a routed DEF")
    report_parser.add_argument("--def", dest="def_file", required=True)
    report_parser.add_argument("--tech", required=True, help="technology set-up folder")
    report_parser.add_argument("--plan", required=True, help="tile list that the plan wrote")
    report_parser.add_argument("--keepouts", required=True, help="DEF of the power grid stage, with the pin channels")
    report_parser.add_argument("--table", required=True, help="table to write")
    report_parser.add_argument("--picture", help="ImageMagick drawing of the tiles to write")
    arguments = parser.parse_args()
    return plan(arguments) if arguments.command == "plan" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())
