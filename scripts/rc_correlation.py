# Layer RC correlation against extraction
"""Compare the flow's unit R and C of each routing layer with extraction.

Before routing, the flow prices wires by the per-layer unit resistance and
capacitance of its set_layer_rc lines, and a stage may read values of its own
(the global route stage reads route_rc.tcl). This script fits the same figures
to an OpenRCX extraction of the routed block and requires each of M2 to M7 to
agree within 5% in every set of values given, each of which is reported apart.

For every signal net, the routed length on each metal layer and the number
of vias on each cut layer are taken from the DEF's wiring, and the net's
total capacitance (ground and coupling) and the sum of its resistors are
taken from the SPEF. The unit values then follow by least squares over all
nets: total C against the layer lengths, and total R against the layer
lengths and the vias' single-cut equivalents (a via of n cuts counts 1/n).
The C fit has no via term, as the flow gives vias no capacitance and
extraction adds none to them: every wire segment ends on two vias, so a
free via term takes up part of the wire capacitance of its layers and
leaves their unit values low and unstable. Clock nets on a non-default rule are left out, since their
wider spacing is not the flow's default wire. A layer with too little wire
to fit fails the check.

The fitted values are also written beside the SPEF (route_fit.txt for
route.spef), from which flow/tech/calibrate_crowding.py derives the
neighbour spacing of each layer.
"""

import argparse
import datetime
import math
import pathlib
import re
import statistics
import sys

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
CHECKED = ("M2", "M3", "M4", "M5", "M6", "M7")
CUTS = ("V1", "V2", "V3", "V4", "V5", "V6")
TOLERANCE = 0.05
MIN_NET_LENGTH_UM = 2.0
MIN_LAYER_LENGTH_UM = 1000.0
SINGLE_LAYER_SHARE = 0.95

# Liberty units of the kit, in which set_layer_rc is given: kohm and fF
FLOW_R_TO_OHM = 1000.0
FLOW_C_TO_FF = 1.0


class InputError(Exception):
    pass


def finish(passed, figure, limit):
    print(f"CHECK rc_correlation {'PASS' if passed else 'FAIL'} {figure} {limit}")
    sys.exit(0 if passed else 1)


def read_flow_rc(path):
    """Return {layer: (ohm/um, fF/um)} from the flow's set_layer_rc lines."""
    if not path.is_file():
        raise InputError(f"missing file {path}")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layer, resistance, capacitance = match.groups()
            values[layer] = (float(resistance) * FLOW_R_TO_OHM, float(capacitance) * FLOW_C_TO_FF)
    missing = [layer for layer in CHECKED if layer not in values]
    if missing:
        raise InputError(f"no set_layer_rc line for {missing} in {path}")
    return values


def read_lef_vias(paths):
    """Return {via: (cut layer, cuts)} from LEF VIA definitions."""
    vias = {}
    for path in paths:
        current = None
        layer = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                current = words[1]
                layer = None
            elif current and words[0] == "END" and len(words) >= 2 and words[1] == current:
                current = None
            elif current and words[0] == "LAYER":
                layer = words[1]
            elif current and words[0] in ("RECT", "POLYGON") and layer in CUTS:
                cut, count = vias.get(current, (layer, 0))
                vias[current] = (layer, count + 1)
    return vias


def read_def_vias(text):
    """Return {via: (cut layer, cuts)} from the DEF's VIAS section."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section is None:
        return vias
    for item in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", item)
        if name is None:
            continue
        layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", item)
        if layers:
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", item)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name.group(1)] = (layers.group(1), cuts)
            continue
        rects = re.findall(r"\+ RECT (V\d) ", item)
        if rects:
            vias[name.group(1)] = (rects[0], len(rects))
    return vias


def normalize(name):
    return name.replace("\\", "")


def read_def_wiring(path, lef_paths):
    """Return {net: (lengths by layer in um, vias by cut, single-cut equivalents by cut)}."""
    if not path.is_file():
        raise InputError(f"missing file {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        raise InputError(f"no UNITS line in {path}")
    scale = 1.0 / int(units.group(1))
    vias = read_lef_vias(lef_paths)
    vias.update(read_def_vias(text))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise InputError(f"no NETS section in {path}")
    nets = {}
    skipped = {"non-default rule": 0, "unrouted": 0}
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|[^\s()]+")
    for item in section.group(1).split(" ;\n"):
        item = item.strip()
        if not item.startswith("- "):
            continue
        name = normalize(item.split()[1])
        if "+ NONDEFAULTRULE" in item:
            skipped["non-default rule"] += 1
            continue
        routed = item.find("+ ROUTED")
        if routed < 0:
            skipped["unrouted"] += 1
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        via_counts = dict.fromkeys(CUTS, 0)
        via_single = dict.fromkeys(CUTS, 0.0)
        for segment in re.split(r"\bNEW\b|\+ ROUTED", item[routed:])[1:]:
            segment = re.sub(r"RECT\s*\([^)]*\)", " ", segment)
            layer = None
            last = None
            virtual = False
            skip_next = 0
            for match in token.finditer(segment):
                if skip_next:
                    skip_next -= 1
                    continue
                if match.group(1) is not None:
                    if layer is None:
                        raise InputError(f"unparsed wiring of net {name}: {segment[:80]}")
                    x = last[0] if match.group(1) == "*" else int(match.group(1))
                    y = last[1] if match.group(2) == "*" else int(match.group(2))
                    if last is not None and not virtual and layer in lengths:
                        lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) * scale
                    last = (x, y)
                    virtual = False
                    continue
                word = match.group(0)
                if layer is None:
                    layer = word
                elif word == "VIRTUAL":
                    virtual = True
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    skip_next = 1
                elif word in ("TAPER", "+", "SHAPE", "FIXED", "COVER", "NOSHIELD"):
                    continue
                elif word in vias:
                    cut, cuts = vias[word]
                    if cut in via_counts:
                        via_counts[cut] += 1
                        via_single[cut] += 1.0 / cuts
                elif word.isdigit():
                    continue
                else:
                    raise InputError(f"unknown word '{word}' in the wiring of net {name}")
        nets[name] = (lengths, via_counts, via_single)
    print(f"rc_correlation: {len(nets)} routed nets in {path}; left out: "
          + ", ".join(f"{count} {reason}" for reason, count in skipped.items()))
    return nets


def read_spef(path):
    """Return {net: (total C in fF, sum of R in ohm)}."""
    if not path.is_file():
        raise InputError(f"missing file {path}")
    c_scale = {"FF": 1.0, "PF": 1000.0}
    r_scale = {"OHM": 1.0, "KOHM": 1000.0}
    names = {}
    nets = {}
    c_unit = r_unit = None
    current = None
    in_res = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                number, unit = line.split()[1:3]
                c_unit = float(number) * c_scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                number, unit = line.split()[1:3]
                r_unit = float(number) * r_scale[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                current = [float(words[2]), 0.0]
                nets[normalize(name)] = current
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                current = None
                in_res = False
            elif line.startswith("*") and current is None and line[1:2].isdigit():
                key, name = line.split()[:2]
                names[key] = name
            elif in_res and current is not None:
                words = line.split()
                if len(words) >= 4:
                    current[1] += float(words[3])
    if c_unit is None or r_unit is None:
        raise InputError(f"no *C_UNIT or *R_UNIT in {path}")
    print(f"rc_correlation: {len(nets)} extracted nets in {path}")
    return {name: (c * c_unit, r * r_unit) for name, (c, r) in nets.items()}


def median(values):
    return statistics.median(values) if values else float("nan")


def solve(matrix, vector):
    """Solve a small dense system by Gaussian elimination with partial pivoting."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            raise InputError("the fit is singular: a layer or cut has no wire")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for index in range(column, size + 1):
                    rows[row][index] -= factor * rows[column][index]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def least_squares(samples):
    """Fit y = sum(a_i x_i) over (x, y) samples; returns the coefficients and the RMS relative error."""
    size = len(samples[0][0])
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for x, y in samples:
        for i in range(size):
            if x[i] == 0.0:
                continue
            right[i] += x[i] * y
            row = normal[i]
            for j in range(size):
                row[j] += x[i] * x[j]
    # Leave out regressors that no net uses, such as M1 wires
    used = [i for i in range(size) if normal[i][i] > 0.0]
    solution = solve([[normal[i][j] for j in used] for i in used], [right[i] for i in used])
    coefficients = [0.0] * size
    for index, value in zip(used, solution):
        coefficients[index] = value
    errors = [(sum(a * b for a, b in zip(coefficients, x)) - y) / y for x, y in samples if y > 0]
    return coefficients, math.sqrt(sum(e * e for e in errors) / len(errors))


def write_fit(path, def_file, spef, r_fit, c_fit):
    """Write the fitted unit values of the checked layers and the run they come from."""
    stamp = datetime.datetime.fromtimestamp(def_file.stat().st_mtime, datetime.timezone.utc)
    lines = ["# Generated by scripts/rc_correlation.py from a routed DEF and its extraction; do not edit",
             f"def {def_file} {stamp:%Y-%m-%dT%H:%M:%SZ}",
             f"spef {spef}"]
    for index, layer in enumerate(LAYERS):
        if layer in CHECKED:
            lines.append(f"{layer} {r_fit[index]:.4f} {c_fit[index]:.5f}")
    path.write_text("".join(f"{line}\n" for line in lines))
    print(f"rc_correlation: fitted values written to {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="routed DEF")
    parser.add_argument("--spef", required=True, type=pathlib.Path, help="its OpenRCX extraction")
    parser.add_argument("--flow-rc", required=True, nargs="+", metavar="STAGE=FILE",
                        help="the set_layer_rc script of each stage that prices wires before routing")
    parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="technology LEF with the vias")
    parser.add_argument("--fit-out", type=pathlib.Path, help="fitted values to write (default beside the SPEF)")
    args = parser.parse_args()
    fit_out = args.fit_out or args.spef.with_name(f"{args.spef.stem}_fit.txt")

    # Read the flow's values, the wiring and the extraction
    try:
        if args.spef.is_file() and args.def_file.is_file() and args.spef.stat().st_mtime < args.def_file.stat().st_mtime:
            raise InputError(f"{args.spef} is older than {args.def_file}; extract the DEF again")
        flows = {}
        for item in args.flow_rc:
            stage, _, name = item.rpartition("=")
            path = pathlib.Path(name)
            flows[stage or path.stem] = (path, read_flow_rc(path))
            print(f"rc_correlation: {stage or path.stem} values from {path}")
        wiring = read_def_wiring(args.def_file, args.lef)
        extracted = read_spef(args.spef)
    except InputError as error:
        print(f"rc_correlation: {error}")
        finish(False, "error", f"{100 * TOLERANCE:.0f}%")

    # Pair the nets and build the fit's samples
    c_samples = []
    r_samples = []
    totals = dict.fromkeys(LAYERS, 0.0)
    unmatched = 0
    for name, (lengths, via_counts, via_single) in wiring.items():
        if sum(lengths.values()) < MIN_NET_LENGTH_UM:
            continue
        if name not in extracted:
            unmatched += 1
            continue
        capacitance, resistance = extracted[name]
        layer_lengths = [lengths[layer] for layer in LAYERS]
        c_samples.append((layer_lengths, capacitance))
        r_samples.append((layer_lengths + [via_single[cut] for cut in CUTS], resistance))
        for layer in LAYERS:
            totals[layer] += lengths[layer]
    print(f"rc_correlation: {len(c_samples)} nets of {MIN_NET_LENGTH_UM} um or more in the fit, "
          f"{unmatched} without an extracted net")
    if unmatched > 0.01 * max(len(c_samples), 1):
        print("rc_correlation: the DEF and the SPEF do not describe the same nets")
        finish(False, "error", f"{100 * TOLERANCE:.0f}%")
    thin = [layer for layer in CHECKED if totals[layer] < MIN_LAYER_LENGTH_UM]
    for layer in LAYERS:
        print(f"rc_correlation: {layer} carries {totals[layer]:.0f} um of the fitted nets")
    if thin:
        print(f"rc_correlation: too little wire on {thin} to fit (under {MIN_LAYER_LENGTH_UM:.0f} um)")
        finish(False, "error", f"{100 * TOLERANCE:.0f}%")

    # Take per-um figures of nets that run almost wholly on one layer
    # These are shown beside the fit as a cross-check and are not judged.
    single = {layer: ([], []) for layer in LAYERS}
    for name, (lengths, _, _) in wiring.items():
        total = sum(lengths.values())
        if total < 10 * MIN_NET_LENGTH_UM or name not in extracted:
            continue
        layer = max(lengths, key=lengths.get)
        if lengths[layer] >= SINGLE_LAYER_SHARE * total:
            capacitance, resistance = extracted[name]
            single[layer][0].append(resistance / total)
            single[layer][1].append(capacitance / total)

    # Fit the unit values
    try:
        c_fit, c_error = least_squares(c_samples)
        r_fit, r_error = least_squares(r_samples)
    except InputError as error:
        print(f"rc_correlation: {error}")
        finish(False, "error", f"{100 * TOLERANCE:.0f}%")
    print(f"rc_correlation: RMS error of the fit per net: C {100 * c_error:.1f}%, R {100 * r_error:.1f}%")
    write_fit(fit_out, args.def_file, args.spef, r_fit, c_fit)
    for index, cut in enumerate(CUTS):
        print(f"rc_correlation: {cut} fitted {r_fit[len(LAYERS) + index]:.2f} ohm a cut")

    # Compare each checked layer with the values of each stage
    verdicts = []
    for stage, (path, flow) in flows.items():
        print(f"rc_correlation: {stage} values of {path}")
        print(f"{'layer':6} {'R flow':>10} {'R fit':>10} {'diff':>7}   {'C flow':>10} {'C fit':>10} {'diff':>7}"
              f"   {'one-layer nets':>14} {'R':>8} {'C':>8}")
        print(f"{'':6} {'ohm/um':>10} {'ohm/um':>10} {'':>7}   {'fF/um':>10} {'fF/um':>10} {'':>7}"
              f"   {'':>14} {'ohm/um':>8} {'fF/um':>8}")
        worst = (0.0, "")
        for index, layer in enumerate(LAYERS):
            if layer not in CHECKED:
                continue
            flow_r, flow_c = flow[layer]
            r_diff = (flow_r - r_fit[index]) / r_fit[index]
            c_diff = (flow_c - c_fit[index]) / c_fit[index]
            marks = ["" if abs(value) <= TOLERANCE else " <" for value in (r_diff, c_diff)]
            print(f"{layer:6} {flow_r:10.3f} {r_fit[index]:10.3f} {100 * r_diff:+6.1f}%{marks[0]:2} "
                  f"{flow_c:10.4f} {c_fit[index]:10.4f} {100 * c_diff:+6.1f}%{marks[1]:2} "
                  f"{len(single[layer][0]):14d} {median(single[layer][0]):8.3f} {median(single[layer][1]):8.4f}")
            for kind, value in (("R", r_diff), ("C", c_diff)):
                if abs(value) > abs(worst[0]):
                    worst = (value, f"{layer}_{kind}")
        passed = abs(worst[0]) <= TOLERANCE
        print(f"rc_correlation: {stage} {'meets' if passed else 'misses'} {100 * TOLERANCE:.0f}%, "
              f"worst {worst[1]} {100 * worst[0]:+.1f}%")
        verdicts.append((passed, f"{stage}:{worst[1]}:{100 * worst[0]:+.1f}%"))
    print("rc_correlation: diff is the flow's value against the fitted one; '<' marks a layer outside "
          f"{100 * TOLERANCE:.0f}%. The last columns give the median per um, vias included, of nets of "
          f"{10 * MIN_NET_LENGTH_UM:.0f} um or more with {100 * SINGLE_LAYER_SHARE:.0f}% of their length on the layer.")
    finish(all(passed for passed, _ in verdicts), ",".join(figure for _, figure in verdicts), f"{100 * TOLERANCE:.0f}%")


if __name__ == "__main__":
    main()
