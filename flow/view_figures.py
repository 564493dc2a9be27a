#!/usr/bin/env python3
# Boundary figures of the hand-off views

import argparse
import re
import sys
from pathlib import Path

# Port groups of the integration guide, by name prefix
INTERFACES = [
    ("packet", ("pkt_",)),
    ("launch", ("launch_",)),
    ("completion", ("cmp",)),
    ("register", ("reg_",)),
]
CLOCKS = {"packet": "core_clk", "launch": "core_clk", "completion": "core_clk", "register": "reg_clk"}


def say(message):
    print(f"view figures: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def interface_of(pin):
    for name, prefixes in INTERFACES:
        if pin.startswith(prefixes) and pin not in ("reg_clk", "reg_rst_n"):
            return name
    return None


def blocks(text, keyword):
    # Yield (argument, body) of every group 'keyword (argument) { body }' at any depth
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"unbalanced group {keyword} ({match.group(1)})")
        yield match.group(1), text[match.end():index - 1]


def first_value(body, table):
    # The first entry of a table, at the smallest transition and load
    for _, group in blocks(body, table):
        values = re.search(r"values\s*\(\s*\"\s*([-0-9.eE+]+)", group)
        if values is None:
            fail(f"table {table} without values")
        return float(values.group(1))
    return None


def read_liberty(path):
    # Return {pin: [(related pin, timing type, {table: first value})]} in ps
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    unit = re.search(r"time_unit\s*:\s*\"1(\w+)\"", text)
    if unit is None or unit.group(1) not in ("ns", "ps"):
        fail(f"{path}: no time_unit of 1ns or 1ps")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    arcs = {}
    for pin_names, pin_body in blocks(text, "pin"):
        for timing_name, timing in blocks(pin_body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([\w\[\]]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            if related is None or kind is None:
                continue
            values = {}
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                value = first_value(timing, table)
                if value is not None:
                    values[table] = value * scale
            for pin in pin_names.split(","):
                arcs.setdefault(pin.strip(), []).append((related.group(1), kind.group(1), values))
    return arcs


def boundary(arcs_ss, arcs_ff):
    # Worst case of each interface at the smallest transition and load
    rows = {}
    for name, _ in INTERFACES:
        rows[name] = {"late_ss": None, "early_ff": None, "setup_ss": None, "hold_ff": None,
                      "late_pin": "", "setup_pin": ""}
    for corner, arcs in (("ss", arcs_ss), ("ff", arcs_ff)):
        for pin, entries in arcs.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            group = interface_of(base)
            if group is None:
                continue
            row = rows[group]
            for related, kind, values in entries:
                if related != CLOCKS[group]:
                    continue
                if kind.startswith("rising_edge") or kind.startswith("falling_edge"):
                    delays = [values[table] for table in ("cell_rise", "cell_fall") if table in values]
                    if not delays:
                        continue
                    if corner == "ss" and (row["late_ss"] is None or max(delays) > row["late_ss"]):
                        row["late_ss"] = max(delays)
                        row["late_pin"] = pin
                    if corner == "ff" and (row["early_ff"] is None or min(delays) < row["early_ff"]):
                        row["early_ff"] = min(delays)
                elif kind.startswith("setup") and corner == "ss":
                    checks = [values[table] for table in ("rise_constraint", "fall_constraint") if table in values]
                    if checks and (row["setup_ss"] is None or max(checks) > row["setup_ss"]):
                        row["setup_ss"] = max(checks)
                        row["setup_pin"] = pin
                elif kind.startswith("hold") and corner == "ff":
                    checks = [values[table] for table in ("rise_constraint", "fall_constraint") if table in values]
                    if checks and (row["hold_ff"] is None or max(checks) > row["hold_ff"]):
                        row["hold_ff"] = max(checks)
    for name, row in rows.items():
        missing = [key for key in ("late_ss", "early_ff", "setup_ss", "hold_ff") if row[key] is None]
        if missing:
            fail(f"interface {name} has no arc for {', '.join(missing)}")
    return rows


def read_lef(path):
    # Return the outline, signal pin centres {pin: (layer, x, y)} and supply strap x centres
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if size is None:
        fail(f"{path}: no SIZE")
    pins, straps = {}, {"VDD": [], "VSS": []}
    strap_span = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        layer = None
        rectangles = []
        for line in body.splitlines():
            word = line.split()
            if word[:1] == ["LAYER"]:
                layer = word[1]
            elif word[:1] == ["RECT"]:
                x1, y1, x2, y2 = map(float, word[1:5])
                rectangles.append((layer, x1, y1, x2, y2))
        if not rectangles:
            fail(f"{path}: pin {name} has no shape")
        if name in straps:
            for layer, x1, y1, x2, y2 in rectangles:
                straps[name].append((x1 + x2) / 2)
                strap_span[name] = (min(y1, strap_span.get(name, (y1, y2))[0]), max(y2, strap_span.get(name, (y1, y2))[1]))
            continue
        layer, x1, y1, x2, y2 = rectangles[0]
        pins[name] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
    return (float(size.group(1)), float(size.group(2))), pins, straps, strap_span


def main():
    parser = argparse.ArgumentParser(description="Write the boundary figures of the hand-off views.")
    parser.add_argument("--views", required=True, type=Path, help="folder of the views")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    say(f"reading {arguments.views}")
    rows = boundary(read_liberty(arguments.views / "wgd_ss.lib"), read_liberty(arguments.views / "wgd_ff.lib"))
    (width, height), pins, straps, strap_span = read_lef(arguments.views / "wgd.lef")

    lines = [f"outline {width:.2f} by {height:.2f} um", ""]

    # Boundary arcs
    lines.append("interface   late c-q SS   early c-q FF   setup SS   hold FF   (ps, smallest transition and load)")
    for name, _ in INTERFACES:
        row = rows[name]
        lines.append(f"{name:<11} {row['late_ss']:>10.1f}   {row['early_ff']:>11.1f}   {row['setup_ss']:>8.1f}   "
                     f"{row['hold_ff']:>7.1f}   late {row['late_pin']}, setup {row['setup_pin']}")
    lines.append("")

    # Pin groups along the edges
    groups = {}
    for pin, (layer, x, y) in pins.items():
        base = re.sub(r"\[\d+\]$", "", pin)
        edge = ("west" if x < 1.0 else "east" if x > width - 1.0 else "south" if y < 1.0
                else "north" if y > height - 1.0 else "inside")
        along = y if edge in ("west", "east") else x
        key = (edge, layer, base)
        groups.setdefault(key, []).append(along)
    lines.append("edge   layer  pins                     count  span along the edge (um)")
    # Split a group where other pins lie between its own
    spans = []
    for (edge, layer, base), positions in groups.items():
        positions.sort()
        start = 0
        for index in range(1, len(positions) + 1):
            if index == len(positions) or positions[index] - positions[index - 1] > 3.0:
                spans.append((edge, positions[start], layer, base, positions[start:index]))
                start = index
    for edge, _, layer, base, positions in sorted(spans):
        lines.append(f"{edge:<6} {layer:<6} {base:<24} {len(positions):>5}  {positions[0]:.2f} to {positions[-1]:.2f}")
    lines.append("")

    # Supply straps
    for net in ("VSS", "VDD"):
        centres = sorted(straps[net])
        if not centres:
            fail(f"no {net} straps")
        pitches = sorted(set(round(b - a, 3) for a, b in zip(centres, centres[1:])))
        low, high = strap_span[net]
        lines.append(f"{net} straps {len(centres)}, first centre {centres[0]:.2f} um from the west edge, "
                     f"last {width - centres[-1]:.2f} um from the east edge, pitch {pitches}, y {low:.2f} to {high:.2f}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
