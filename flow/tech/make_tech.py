#!/usr/bin/env python3
# Technology set-up from the installed ASAP7 kit

import argparse
import fnmatch
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FAMILIES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ", "DFFHQNV2X", "DFFHQNH2V2X", "DFFHQNV4X"]
CORNERS = {"ss": ("SS", "slow"), "tt": ("TT", "typical"), "ff": ("FF", "fast")}
MACROS = ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"]
STAGES = {"all", "synthesis"}
TECH_LEF = "asap7_tech_1x_201209.lef"

# M1 carries the cell pins and rails, and the clock stays off the short low layers
MIN_ROUTING_LAYER = "M2"
MIN_CLOCK_ROUTING_LAYER = "M4"

# Unit wire RC from the kit's OpenRCX rules, the tables that extraction uses
# Resistance is the RESOVER value of the layer's minimum width. Capacitance is
# ground plus coupling on both sides of a minimum-width wire in the pattern over
# the routing layer below and under the one above (over the one below alone on
# the top signal layer, which has no routing above). The neighbour spacing of
# each layer comes from the crowding table, which calibrate_crowding.py derives
# from the extraction of a routed block, because how close the neighbours run
# differs from layer to layer. A layer whose pattern under the next layer up
# gives the routed block's value at no spacing takes the pattern under the next
# signal layer above that does, which the table names as its upper plane.
CROWDING = PROJECT / "flow/tech/layer_crowding.txt"

# Factor on the wire capacitance of the global route estimate
# The route stage prices wires from the global routes with the table's unit
# values, which put more capacitance on the nets of the worst paths than
# extraction of their detailed routes finds, because those nets run with fewer
# close neighbours than the mean and their global routes are longer than their
# detailed routes. calibrate_route_estimate.py derives the factor from a routed
# block; the route stage reads the scaled values in route_rc.tcl, and every
# other stage the table's own in rc.tcl.
ROUTE_ESTIMATE = PROJECT / "flow/tech/route_estimate.txt"

# Setup margin of each stage as a fraction of the period, and hold margin in ps
MARGINS = PROJECT / "flow/tech/stage_margins.txt"
MARGIN_STAGES = ["synthesis", "placement", "clock_tree", "global_route", "eco"]


def fail(message):
    print(f"make_tech: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_file(folder, family, flavour, corner):
    found = sorted(folder.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
    unique = {path.resolve(): path for path in reversed(found)}
    if len(unique) != 1:
        fail(f"expected one {family} {flavour} {corner} library in {folder}, found {[str(p) for p in found]}")
    return next(iter(unique.values()))


def liberty_cells(text):
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.MULTILINE)


def liberty_value(text, key, path):
    match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, re.MULTILINE)
    if not match:
        fail(f"{path} has no {key}")
    return float(match.group(1))


def drive_strength(cell):
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_", cell)
    if not match:
        return None
    whole = int(match.group(1) or 0)
    fraction = float("0." + match.group(2)) if match.group(2) else 0.0
    return whole + fraction


def read_dont_use(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) < 3 or words[1] not in STAGES:
            fail(f"{path}:{number}: expected a pattern, a stage ({' or '.join(sorted(STAGES))}) and a reason")
        entries.append({"pattern": words[0], "stage": words[1], "reason": words[2].strip(), "line": number})
    return entries


def barred(cell, entries, stages):
    return any(entry["stage"] in stages and fnmatch.fnmatchcase(cell, entry["pattern"]) for entry in entries)


def scan_twin(cell):
    match = re.match(r"DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$", cell)
    if match:
        return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
    return None


def tcl_list(name, items):
    if not items:
        return f"set {name} {{}}\n"
    body = "".join(f"    {item}\n" for item in items)
    return f"set {name} {{\n{body}}}\n"


def make_list(name, items):
    if not items:
        return f"{name} :=\n"
    body = " \\\n".join(f"    {item}" for item in items)
    return f"{name} := \\\n{body}\n"


def read_rc_rules(path):
    """Return {(metal, pattern): [(spacing, coupling, fringe, resistance)]} of an OpenRCX rules file."""
    if not path.is_file():
        fail(f"{path} is missing")
    tables = {}
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines[:-1]):
        header = re.match(r"Metal (\d+) (RESOVER \d+|OVER \d+ UNDER \d+|OVER \d+|UNDER \d+)\s*$", line)
        if not header or not lines[index + 1].startswith("DIST count"):
            continue
        rows = []
        for row in lines[index + 2:]:
            if row.startswith("END DIST"):
                break
            rows.append(tuple(float(word) for word in row.split()))
        tables[(int(header.group(1)), header.group(2))] = rows
    return tables


def total_capacitance(rows, spacing):
    """Return fF/um of a wire with a neighbour at the spacing on each side, interpolated in the table."""
    per_side = [(row[0], row[1] + row[2]) for row in rows]
    if spacing >= per_side[-1][0]:
        return 2000.0 * per_side[-1][1]
    for (near, near_c), (far, far_c) in zip(per_side, per_side[1:]):
        if near <= spacing <= far:
            return 2000.0 * (near_c + (far_c - near_c) * (spacing - near) / (far - near))
    return 2000.0 * per_side[0][1]


def read_crowding(path, layers):
    """Return {layer: (neighbour spacing in um, upper plane or None)} of the crowding table."""
    if not path.is_file():
        fail(f"{path} is missing")
    crowding = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) not in (2, 3) or not re.fullmatch(r"\d+(\.\d+)?", words[1]) \
                or (len(words) == 3 and not re.fullmatch(r"M\d+", words[2])):
            fail(f"{path}:{number}: expected a layer, a spacing in um and an optional upper plane")
        crowding[words[0]] = (float(words[1]), words[2] if len(words) == 3 else None)
    missing = [layer for layer in layers if layer not in crowding]
    if missing:
        fail(f"{path} gives no spacing for {missing}")
    return crowding


def read_route_factor(path):
    """Return the capacitance factor of the global route estimate."""
    if not path.is_file():
        fail(f"{path} is missing")
    factors = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"capacitance_factor (\d+(?:\.\d+)?)", line.strip())
        if match is None:
            fail(f"{path}:{number}: expected 'capacitance_factor F'")
        factors.append(float(match.group(1)))
    if len(factors) != 1 or not 0.5 <= factors[0] <= 1.5:
        fail(f"{path} must give one capacitance_factor from 0.5 to 1.5")
    return factors[0]


def read_stage_margins(path):
    """Return {stage: (setup fraction of the period, hold ps or None)} of the margin table."""
    if not path.is_file():
        fail(f"{path} is missing")
    margins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in MARGIN_STAGES or words[0] in margins \
                or not re.fullmatch(r"\d+(\.\d+)?", words[1]) or not re.fullmatch(r"\d+(\.\d+)?|-", words[2]):
            fail(f"{path}:{number}: expected a stage ({', '.join(MARGIN_STAGES)}), a setup fraction and a hold margin in ps or -")
        setup = float(words[1])
        if setup >= 1:
            fail(f"{path}:{number}: the setup margin {words[1]} is not a fraction of the period")
        margins[words[0]] = (setup, None if words[2] == "-" else float(words[2]))
    missing = [stage for stage in MARGIN_STAGES if stage not in margins]
    if missing:
        fail(f"{path} gives no margin for {missing}")
    return margins


def layer_geometry(layer, lef_text):
    """Return (track pitch, minimum width) in um of a routing layer."""
    lef_layer = re.search(rf"^LAYER {layer}\s*\n(.*?)^END {layer}", lef_text, re.MULTILINE | re.DOTALL)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", lef_layer.group(1), re.MULTILINE)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)", lef_layer.group(1), re.MULTILINE)
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", lef_layer.group(1), re.MULTILINE)
    if not pitch or not width or not direction:
        fail(f"the technology LEF gives no pitch, width or direction of {layer}")

    # Take the track pitch across the wires, the second value of an x y pitch on a horizontal layer
    horizontal = direction.group(1) == "HORIZONTAL" and pitch.group(2)
    return float(pitch.group(2) if horizontal else pitch.group(1)), float(width.group(1))


def capacitance_pattern(rules, layer, routing_layers, signal_layers, upper=None):
    """Return the name and rows of the capacitance pattern of a signal wire."""
    number = routing_layers.index(layer) + 1
    above = f"M{number + 1}" in signal_layers
    if upper is not None:
        pattern = f"OVER {number - 1} UNDER {routing_layers.index(upper) + 1}"
    elif above:
        pattern = f"OVER {number - 1} UNDER {number + 1}"
    else:
        pattern = f"OVER {number - 1}"
    rows = rules.get((number, pattern))
    if not rows:
        fail(f"rcx_patterns.rules has no {pattern} table of {layer}")
    return pattern, rows


def unit_rc(rules, layer, routing_layers, signal_layers, spacing, upper=None):
    """Return (kohm/um, fF/um) of a minimum-width signal wire with neighbours at the spacing."""
    number = routing_layers.index(layer) + 1

    # Take the resistance of an unshadowed wire
    resistance = rules.get((number, "RESOVER 0"))
    if not resistance:
        fail(f"rcx_patterns.rules has no RESOVER table of {layer}")

    # Take the capacitance between the routing layers next to it
    pattern, rows = capacitance_pattern(rules, layer, routing_layers, signal_layers, upper)
    if spacing < rows[0][0]:
        fail(f"the spacing {spacing} um of {layer} is below the first of its {pattern} table")
    return resistance[0][3], total_capacitance(rows, spacing)


def main():
    parser = argparse.ArgumentParser(description="Write the technology set-up from the installed ASAP7 kit.")
    parser.add_argument("--out", required=True, help="output folder, such as build/tech")
    parser.add_argument("--dont-use", default=str(PROJECT / "flow/tech/dont_use.txt"))
    parser.add_argument("--limits", default=str(PROJECT / "signoff/wgd.limits.toml"))
    parser.add_argument("--crowding", default=str(CROWDING), help="neighbour spacing of each layer")
    parser.add_argument("--route-estimate", default=str(ROUTE_ESTIMATE),
                        help="capacitance factor of the global route estimate")
    parser.add_argument("--margins", default=str(MARGINS), help="setup and hold margin of each stage")
    arguments = parser.parse_args()

    # Find the kit
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    kit = Path(os.environ["PDK_ROOT"]) / "asap7"
    lib_folder = platform / "lib" / "NLDM"
    for folder in (platform, lib_folder, kit / "netlist"):
        if not folder.is_dir():
            fail(f"{folder} is missing")
    print(f"make_tech: platform {platform}, kit {kit}")

    # Read the exclusions and the routing limits
    entries = read_dont_use(Path(arguments.dont_use))
    margins = read_stage_margins(Path(arguments.margins))
    route_factor = read_route_factor(Path(arguments.route_estimate))
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    routing = limits.get("routing", {})

    # Take each functional clock's setup uncertainty from the limits, in ps
    setup_uncertainty = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []):
            for name in clock["name"]:
                setup_uncertainty[name] = round(clock["uncertainty_ns"][1] * 1000, 3)
    if not setup_uncertainty:
        fail(f"{arguments.limits} gives no functional clock with an uncertainty")
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        fail(f"{arguments.limits} has no [routing] top_layer and top_supply_layer")
    top_layer = routing["top_layer"]
    supply_layer = routing["top_supply_layer"]

    # Check the layers against the technology LEF
    tech_lef = platform / "lef" / TECH_LEF
    routing_layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", read_text(tech_lef), re.MULTILINE)
    for layer in (MIN_ROUTING_LAYER, MIN_CLOCK_ROUTING_LAYER, top_layer, supply_layer):
        if layer not in routing_layers:
            fail(f"{layer} is no routing layer of {tech_lef}")
    signal_layers = routing_layers[routing_layers.index(MIN_ROUTING_LAYER):routing_layers.index(top_layer) + 1]
    print(f"make_tech: signal routing {signal_layers[0]} to {signal_layers[-1]}, supply up to {supply_layer}")

    # Collect the libraries and their cells
    libraries = {}
    all_cells = set()
    corner_figures = {}
    for corner, (tag, role) in CORNERS.items():
        for flavour in FLAVOURS:
            for family in FAMILIES:
                path = liberty_file(lib_folder, family, flavour, tag)
                text = read_text(path)
                cells = liberty_cells(text)
                if not cells:
                    fail(f"{path} holds no cells")
                libraries[(corner, flavour, family)] = (path, cells)
                all_cells.update(cells)
                if family == "SEQ" and flavour == "RVT":
                    corner_figures[corner] = (liberty_value(text, "nom_voltage", path),
                                              liberty_value(text, "nom_temperature", path))
    print(f"make_tech: {len(libraries)} libraries, {len(all_cells)} cells over three corners and three flavours")

    # Check that every exclusion matches a cell
    for entry in entries:
        if not any(fnmatch.fnmatchcase(cell, entry["pattern"]) for cell in all_cells):
            fail(f"{arguments.dont_use}:{entry['line']}: {entry['pattern']} matches no cell of the kit")

    # Check the cell list against the drive rules and scan twins
    allowed = sorted(cell for cell in all_cells if not barred(cell, entries, {"all"}))
    for cell in allowed:
        drive = drive_strength(cell)
        if drive is None:
            fail(f"{cell} has no drive strength in its name")
        if drive != int(drive) or drive < 1 or drive >= 16:
            fail(f"{cell} has drive {drive:g} and no exclusion in {arguments.dont_use}")
        if cell.startswith("DFF") and not cell.startswith("DFFASRHQN"):
            twin = scan_twin(cell)
            if twin is None or twin not in all_cells:
                fail(f"{cell} has no scan twin and no exclusion in {arguments.dont_use}")
    synthesis_allowed = [cell for cell in allowed if not barred(cell, entries, {"all", "synthesis"})]
    print(f"make_tech: {len(allowed)} cells in the list, {len(synthesis_allowed)} of them for synthesis")

    # Keep only libraries that hold a usable cell
    corner_libraries = {}
    for corner in CORNERS:
        files = []
        for flavour in FLAVOURS:
            for family in FAMILIES:
                path, cells = libraries[(corner, flavour, family)]
                if any(cell in allowed for cell in cells):
                    files.append(str(path))
        corner_libraries[corner] = files

    # Find the macro views
    macro_lefs = []
    macro_libs = []
    for macro in MACROS:
        lef = platform / "lef" / f"{macro}.lef"
        lib = lib_folder / f"{macro}.lib"
        for path in (lef, lib):
            if not path.is_file():
                fail(f"{path} is missing")
        macro_lefs.append(str(lef))
        macro_libs.append(str(lib))

    # Find the cell views of each flavour
    cell_lefs = [str(platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in FLAVOURS.values()]
    cell_gds = [str(platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in FLAVOURS.values()]
    cell_cdl = [str(kit / "netlist" / f"asap7sc7p5t_28_{tag}.cdl") for tag in FLAVOURS.values()]
    for path in [str(tech_lef)] + cell_lefs + cell_gds + cell_cdl:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # Derive the wire RC from the kit's extraction rules
    rules = read_rc_rules(platform / "rcx_patterns.rules")
    crowding = read_crowding(Path(arguments.crowding), signal_layers)
    layer_rc = {}
    for layer in signal_layers:
        spacing, upper = crowding[layer]
        layer_rc[layer] = unit_rc(rules, layer, routing_layers, signal_layers, spacing, upper)
        pitch, width = layer_geometry(layer, read_text(tech_lef))
        plane = f", under {upper}" if upper else ""
        print(f"make_tech: {layer} {1000 * layer_rc[layer][0]:.2f} ohm/um, {layer_rc[layer][1]:.4f} fF/um "
              f"with neighbours {spacing:.4f} um away ({(spacing + width) / pitch:.2f} pitches){plane}")
    clock_layers = signal_layers[signal_layers.index(MIN_CLOCK_ROUTING_LAYER):]
    def wire_rc_lines(factor):
        lines = [f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {factor * c:.5E}"
                 for layer, (r, c) in layer_rc.items()]
        for role, layers in (("signal", signal_layers), ("clock", clock_layers)):
            resistance = sum(layer_rc[layer][0] for layer in layers) / len(layers)
            capacitance = factor * sum(layer_rc[layer][1] for layer in layers) / len(layers)
            lines.append(f"set_wire_rc -{role} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
        return lines
    rc_lines = wire_rc_lines(1.0)
    route_rc_lines = wire_rc_lines(route_factor)
    print(f"make_tech: the global route estimate takes {route_factor:g} of the table's wire capacitance")

    # Take the via and M1 RC of the platform, since M1 carries only pin access
    via_layers = set()
    for line in (platform / "setRC.tcl").read_text().splitlines():
        line = line.strip()
        via = re.match(r"set_layer_rc\s+-via\s+V(\d+)\s", line)
        if via and int(via.group(1)) < int(top_layer[1:]):
            rc_lines.append(line)
            route_rc_lines.append(line)
            via_layers.add(int(via.group(1)))
        elif re.match(r"set_layer_rc\s+-layer\s+M1\s", line):
            rc_lines.insert(0, line)
            route_rc_lines.insert(0, line)
            via_layers.add(0)
    for number in range(0, int(top_layer[1:])):
        if number not in via_layers:
            fail(f"setRC.tcl gives no RC for {'M1' if number == 0 else f'V{number}'}")

    # Write the files
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "# Generated by flow/tech/make_tech.py from the installed kit; do not edit\n"
    synthesis_barred = [entry["pattern"] for entry in entries if entry["stage"] in ("all", "synthesis")]
    layout_barred = [entry["pattern"] for entry in entries if entry["stage"] == "all"]

    (out / "cells.txt").write_text(header + "".join(f"{cell}\n" for cell in allowed))

    (out / "rc.tcl").write_text(header + "".join(f"{line}\n" for line in rc_lines))
    (out / "route_rc.tcl").write_text(
        header + f"# The wire capacitance of rc.tcl times {route_factor:g}, for the global route estimate\n"
        + "".join(f"{line}\n" for line in route_rc_lines))

    (out / "layers.tcl").write_text(
        header
        + f"set min_routing_layer {MIN_ROUTING_LAYER}\n"
        + f"set max_routing_layer {top_layer}\n"
        + f"set min_clock_routing_layer {MIN_CLOCK_ROUTING_LAYER}\n"
        + f"set top_supply_layer {supply_layer}\n"
        + f"set_routing_layers -signal {MIN_ROUTING_LAYER}-{top_layer} -clock {MIN_CLOCK_ROUTING_LAYER}-{top_layer}\n")

    for corner, (tag, role) in CORNERS.items():
        voltage, temperature = corner_figures[corner]
        (out / f"corner_{corner}.tcl").write_text(
            header
            + f"set corner {corner}\n"
            + f"set corner_role {role}\n"
            + f"set corner_voltage {voltage:g}\n"
            + f"set corner_temperature {temperature:g}\n"
            + tcl_list("corner_lib_files", corner_libraries[corner])
            + "# The macros have one typical view, which serves every corner\n"
            + tcl_list("corner_macro_lib_files", macro_libs)
            + f"set corner_rc_file {out.resolve() / 'rc.tcl'}\n"
            + f"set corner_route_rc_file {out.resolve() / 'route_rc.tcl'}\n")

    (out / "tech.tcl").write_text(
        header
        + f"set tech_dir {out.resolve()}\n"
        + "set tech_corners {ss tt ff}\n"
        + f"set tech_lef {tech_lef}\n"
        + tcl_list("cell_lefs", cell_lefs)
        + tcl_list("macro_lefs", macro_lefs)
        + tcl_list("cell_gds_files", cell_gds)
        + tcl_list("cell_cdl_files", cell_cdl)
        + f"set cell_verilog_dir {platform / 'verilog' / 'stdcell'}\n"
        + tcl_list("dont_use_cells", layout_barred)
        + tcl_list("synthesis_dont_use_cells", synthesis_barred)
        + f"set place_site asap7sc7p5t\n"
        + f"set stage_setup_margins {{{' '.join(f'{stage} {setup:g}' for stage, (setup, hold) in margins.items())}}}\n"
        + f"set stage_hold_margins {{{' '.join(f'{stage} {hold:g}' for stage, (setup, hold) in margins.items() if hold is not None)}}}\n"
        + f"set route_capacitance_factor {route_factor:g}\n"
        + f"set clock_setup_uncertainty {{{' '.join(f'{name} {value:g}' for name, value in setup_uncertainty.items())}}}\n"
        + "proc stage_setup_margin {stage clock} {\n"
        + "    global stage_setup_margins\n"
        + "    return [expr {[dict get $stage_setup_margins $stage] * [get_property [get_clocks $clock] period]}]\n"
        + "}\n"
        + "proc stage_hold_margin {stage} {\n"
        + "    global stage_hold_margins\n"
        + "    return [dict get $stage_hold_margins $stage]\n"
        + "}\n")

    (out / "tech.mk").write_text(
        header
        + f"TECH_DIR := {out.resolve()}\n"
        + f"PLATFORM_DIR := {platform}\n"
        + f"TECH_LEF := {tech_lef}\n"
        + make_list("CELL_LEFS", cell_lefs)
        + make_list("MACRO_LEFS", macro_lefs)
        + make_list("CELL_GDS_FILES", cell_gds)
        + make_list("CELL_CDL_FILES", cell_cdl)
        + "".join(make_list(f"LIB_FILES_{corner.upper()}", corner_libraries[corner]) for corner in CORNERS)
        + make_list("MACRO_LIB_FILES", macro_libs)
        + make_list("DONT_USE_CELLS", layout_barred)
        + make_list("SYNTH_DONT_USE_CELLS", synthesis_barred)
        + f"MIN_ROUTING_LAYER := {MIN_ROUTING_LAYER}\n"
        + f"MAX_ROUTING_LAYER := {top_layer}\n"
        + f"MIN_CLK_ROUTING_LAYER := {MIN_CLOCK_ROUTING_LAYER}\n"
        + f"TOP_SUPPLY_LAYER := {supply_layer}\n")

    print(f"make_tech: wrote {out}")


if __name__ == "__main__":
    main()
