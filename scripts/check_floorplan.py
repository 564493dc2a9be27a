#!/usr/bin/env python3
"""Floorplan and scan check of the placed wgd block."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
CORE_CHAINS = 16
TOP_SIGNAL_LAYER = 7
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = [
            (int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
        ]
        self.track_layers = set(re.findall(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            fields = entry.split()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
            self.components[fields[1]] = {
                "master": fields[2],
                "location": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                "orient": place.group(3) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = entry.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
            }
        self.nets = {}
        for entry in self.section(text, "NETS"):
            name = entry.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        self.soft_blockages = len(re.findall(r"- PLACEMENT \+ SOFT", text))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    def core(self):
        """Bounding box of the rows."""
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] for row in self.rows)
        top = max(row[1] for row in self.rows) + 0.27
        return left, bottom, right, top


def read_lefs(tech_dir):
    """Size, class, pin directions, signal pin places and clock pins of every cell and macro."""
    tech = (Path(tech_dir) / "tech.tcl").read_text()
    paths = []
    for name in ("cell_lefs", "macro_lefs"):
        paths += re.search(rf"set {name} \{{(.*?)\}}", tech, re.S).group(1).split()
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            block = re.search(r"CLASS BLOCK", body) is not None
            directions = {}
            signal_x = []
            clocked = False
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                directions[pin] = direction.group(1) if direction else "INOUT"
                clocked = clocked or "USE CLOCK" in pin_body
                if "USE POWER" not in pin_body and "USE GROUND" not in pin_body:
                    rect = re.search(r"RECT ([\d.]+) [\d.]+ ([\d.]+)", pin_body)
                    if rect:
                        signal_x.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            masters[name] = {
                "width": width,
                "height": height,
                "block": block,
                "directions": directions,
                "signal_x": signal_x,
                "sequential": clocked and not block,
            }
    return masters


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {text}")
        if not condition:
            self.failures += 1


def scan_twin(master):
    return re.sub(r"^DFF([HL])QN(x\d+)_", r"SDF\1\2_", master)


def macro_role(name):
    """Role and index of a macro from its instance path."""
    match = re.search(r"u_alloc_(\d+)[./]u_records[./]", name) or re.search(r"\[(\d+)\\?\][./]u_alloc[./]u_records[./]", name)
    if match:
        return "record", int(match.group(1))
    match = re.search(r"u_packet_(low|high)[./]", name)
    if match:
        return "packet", match.group(1)
    match = re.search(r"u_inflight_([01])[./]", name)
    if match:
        return "inflight", int(match.group(1))
    return None, None


def pin_side(master, orient):
    """Edge of an upright macro that its signal pins face after orientation."""
    if orient not in ("N", "S", "FN", "FS"):
        return "turned"
    x_values = master["signal_x"]
    west = sum(x_values) / len(x_values) < master["width"] / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_utilization(checks, floorplan, masters):
    left, bottom, right, top = floorplan.core()
    width = right - left
    height = top - bottom
    cell_area = 0.0
    macro_area = 0.0
    for component in floorplan.components.values():
        master = masters[scan_twin(component["master"])] if scan_twin(component["master"]) in masters else masters[component["master"]]
        area = master["width"] * master["height"]
        if master["block"]:
            macro_area += area
        else:
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    print(f"check_floorplan: core {width:.3f} x {height:.3f} um, cells {cell_area:.1f} um2 (flip-flops at their scan twins), macros {macro_area:.1f} um2")
    checks.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization at the floorplan {100 * utilization:.1f}% (netlist cells and macros over the area of the rows) "
                  f"within {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%")
    aspect = width / height
    checks.expect(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"core aspect {aspect:.3f} within {ASPECT} +/- {100 * ASPECT_TOLERANCE:.0f}%")


def check_pins(checks, placed):
    die_left, die_bottom, die_right, die_top = placed.die
    middle_y = (die_bottom + die_top) / 2
    middle_x = (die_left + die_right) / 2

    def side(name):
        x, y = placed.pins[name]["location"]
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        return min(distances, key=distances.get)

    expected = [
        (r"pkt_", "west"),
        (r"launch_", "east"),
        (r"cmp", "east"),
        (r"reg_", "north"),
        (r"core_clk$|core_rst_n$|scan_", "south"),
    ]
    for pattern, edge in expected:
        names = [name for name in placed.pins if re.match(pattern, name)]
        wrong = [name for name in names if side(name) != edge]
        checks.expect(names and not wrong, f"{len(names)} pins matching {pattern} on the {edge} edge" + (f", not {wrong[:3]}" if wrong else ""))

    data_y = [placed.pins[f"pkt_data[{bit}]"]["location"][1] for bit in range(128)]
    checks.expect(all(lower < upper for lower, upper in zip(data_y, data_y[1:])), "pkt_data bits rise from south to north in bit order")
    launch_y = [placed.pins[name]["location"][1] for name in placed.pins if name.startswith("launch_")]
    lane0_y = [placed.pins[name]["location"][1] for name in placed.pins if name.startswith("cmp0_")]
    lane1_y = [placed.pins[name]["location"][1] for name in placed.pins if name.startswith("cmp1_")]
    checks.expect(min(lane0_y) > max(launch_y) and max(lane1_y) < min(launch_y),
                  "completion lane 0 north and lane 1 south of the launch port")
    launch_middle = (min(launch_y) + max(launch_y)) / 2
    checks.expect(abs(launch_middle - middle_y) < 0.1 * (die_top - die_bottom), f"launch port centred at {launch_middle:.1f} um, edge middle {middle_y:.1f} um")
    clock_x = placed.pins["core_clk"]["location"][0]
    checks.expect(abs(clock_x - middle_x) < 0.05 * (die_right - die_left), f"core_clk at {clock_x:.1f} um, edge middle {middle_x:.1f} um")


def check_macros(checks, placed, masters, final):
    die_left, die_bottom, die_right, die_top = placed.die
    middle_y = (die_bottom + die_top) / 2
    found = defaultdict(dict)
    for name, component in placed.components.items():
        master = masters[component["master"]]
        if not master["block"]:
            continue
        role, index = macro_role(name)
        checks.expect(role is not None, f"macro {name} has a known role")
        if role is None:
            continue
        x, y = component["location"]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        found[role][index] = (name, x, y, width, height, pin_side(master, component["orient"]))
        halo = component["halo"]
        checks.expect(halo is not None and min(halo) > 0, f"keep-out around {name}: {halo}")
    checks.expect(len(found["record"]) == 16 and len(found["packet"]) == 2 and len(found["inflight"]) == 2,
                  "16 record, 2 packet and 2 in-flight SRAMs")

    for half, (name, x, y, width, height, side) in found["packet"].items():
        north = y + height / 2 > middle_y
        checks.expect(side == "west" and north == (half == "high") and x < 0.25 * (die_right - die_left),
                      f"packet SRAM {half} in the west {'north' if half == 'high' else 'south'}, pins west (pins {side})")
    for lane, (name, x, y, width, height, side) in found["inflight"].items():
        north = y + height / 2 > middle_y
        checks.expect(side == "west" and north == (lane == 0) and x + width > 0.9 * die_right,
                      f"in-flight SRAM {lane} at the east edge {'north' if lane == 0 else 'south'}, pins west (pins {side})")
    for core, (name, x, y, width, height, side) in found["record"].items():
        north = y + height / 2 > middle_y
        partner = found["record"].get(core ^ 1)
        facing = partner is not None and side == ("east" if core % 2 == 0 else "west") \
            and partner[5] != side and (partner[1] > x) == (core % 2 == 0)
        checks.expect(north == (core < 8) and facing,
                      f"record SRAM {core} {'north' if core < 8 else 'south'}, pins {side} facing core {core ^ 1} across its channel")
    if final:
        print("check_floorplan: n/a  pin channel blockages, which the fill of a final layout removes")
    else:
        checks.expect(placed.soft_blockages >= 10, f"{placed.soft_blockages} soft placement blockages reserve the pin channels")


def check_scan(checks, placed, masters):
    pins_of = defaultdict(dict)
    for net, members in placed.nets.items():
        for instance, pin in members:
            pins_of[instance][pin] = net
    net_members = placed.nets

    def driver(net):
        for instance, pin in net_members.get(net, []):
            if instance == "PIN":
                continue
            master = masters[placed.components[instance]["master"]]
            if master["directions"].get(pin) == "OUTPUT":
                return instance
        return None

    def through_buffers(net, steps=8):
        """Instance that drives a net through buffers and inverters."""
        for _ in range(steps):
            instance = driver(net)
            if instance is None:
                return None
            master = placed.components[instance]["master"]
            if not re.match(r"(BUF|INV|HB)", master):
                return instance
            net = pins_of[instance].get("A")
        return None

    def clock_of(instance):
        net = pins_of[instance].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for kind, pin in net_members.get(net, []) if kind == "PIN" and pin in ("core_clk", "reg_clk")]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            net = pins_of[source].get("CLK") or pins_of[source].get("A")
        return None

    def reach(net, steps=8):
        """Input pins and ports that a net reaches through buffers."""
        found = []
        pending = [(net, 0)]
        while pending:
            net, depth = pending.pop()
            for instance, pin in net_members.get(net, []):
                if instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", placed.components[instance]["master"]) and depth < steps:
                    pending.append((pins_of[instance].get("Y"), depth + 1))
                else:
                    found.append((instance, pin))
        return found

    scan_flops = [name for name, component in placed.components.items() if component["master"].startswith("SDF")]
    domain = {name: clock_of(name) for name in scan_flops}
    on_chain = set()
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        net = pins_of["PIN"].get(f"scan_in[{chain}]")
        flops = []
        ends = False
        while net is not None:
            loads = reach(net)
            if ("PIN", f"scan_out[{chain}]") in loads:
                ends = True
                break
            next_flops = [instance for instance, pin in loads if pin == "SI"]
            if len(next_flops) != 1 or next_flops[0] in on_chain:
                break
            flops.append(next_flops[0])
            on_chain.add(next_flops[0])
            net = pins_of[next_flops[0]].get("QN")
        domains = {domain[flop] for flop in flops}
        wanted = "reg_clk" if chain == CORE_CHAINS else "core_clk"
        checks.expect(flops and ends and domains == {wanted},
                      f"chain {chain} runs scan_in[{chain}] to scan_out[{chain}] through {len(flops)} flops of {sorted(domains, key=str)}")
        if flops:
            last = flops[-1]
            source = through_buffers(pins_of[last].get("D"))
            crossing = source in domain and domain[source] != domain[last]
            checks.expect(not crossing, f"chain {chain} does not end on a synchronizer's first stage ({last})")
        if chain < CORE_CHAINS:
            lengths.append(len(flops))
    checks.expect(lengths and max(lengths) - min(lengths) <= 1, f"core chains balanced, {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    checks.expect(len(on_chain) == len(scan_flops), f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain")

    # Sort the sequential cells, spares first by name
    spares = defaultdict(list)
    misnamed = []
    gates = []
    synchronizers = []
    flops = []
    for name, component in placed.components.items():
        master_name = component["master"]
        match = SPARE_NAME.match(name)
        if match:
            spares[match.group(3)].append(name)
            continue
        if name.startswith("spare_"):
            misnamed.append(name)
        if not masters[master_name]["sequential"]:
            continue
        if master_name.startswith("ICG"):
            gates.append(name)
        elif master_name.startswith("DFFASRHQN"):
            synchronizers.append(name)
        else:
            flops.append(name)

    # Count the spares by kind
    tiles = {SPARE_NAME.match(name).group(1, 2) for names in spares.values() for name in names}
    counts = ", ".join(f"{len(spares[kind])} {kind}" for kind in sorted(spares))
    print(f"check_floorplan: {sum(map(len, spares.values()))} spare cells in {len(tiles)} tiles{': ' + counts if counts else ''}")
    checks.expect(not misnamed, "every cell named spare_* is a spare_<site>_<row>_<kind><n>" + (f", not {misnamed[:3]}" if misnamed else ""))

    # Hold each spare to its kind
    # Only dff and icg spares may be sequential, and a dff must stay a plain
    # flip-flop on no chain.
    def spare_kind_of(master_name):
        if not masters[master_name]["sequential"]:
            return "logic"
        return "icg" if master_name.startswith("ICG") else "dff"

    wrong_kind = [f"{name} ({placed.components[name]['master']})" for kind, names in spares.items() for name in names
                  if spare_kind_of(placed.components[name]["master"]) != (kind if kind in ("dff", "icg") else "logic")]
    checks.expect(not wrong_kind, "spare cells match their kind, flip-flops and clock gates only as dff and icg"
                  + (f", not {wrong_kind[:3]}" if wrong_kind else ""))
    spare_flops = spares.get("dff", [])
    scanned = [f"{name} ({placed.components[name]['master']}{', on a chain' if name in on_chain else ''})" for name in spare_flops
               if placed.components[name]["master"].startswith("SDF") or name in on_chain]
    checks.expect(not scanned, f"{len(spare_flops)} spare flip-flops plain and on no chain" + (f", not {scanned[:3]}" if scanned else ""))

    # Hold every functional flip-flop to a chain
    # The reset synchronizers' DFFASRHQN flops have no scan twin and stay off.
    owners = sorted({re.sub(r"\.[^.]*$", "", name) for name in synchronizers})
    print(f"check_floorplan: {len(synchronizers)} DFFASRHQN flops off the chains, reset synchronizers without a scan twin"
          + (f" ({', '.join(owners)})" if owners else ""))
    unscanned = [f"{name} ({placed.components[name]['master']})" for name in flops if name not in on_chain]
    checks.expect(flops and not unscanned, f"{len(flops) - len(unscanned)} of {len(flops)} functional flip-flops are scan flops on a chain"
                  + (f", not {unscanned[:3]}" if unscanned else ""))

    enabled = set()
    pending = [pins_of["PIN"].get("scan_en")]
    while pending:
        net = pending.pop()
        for instance, pin in net_members.get(net, []):
            if instance == "PIN":
                continue
            if pin == "A" and re.match(r"(BUF|INV|HB)", placed.components[instance]["master"]):
                pending.append(pins_of[instance].get("Y"))
            elif pin == "SE":
                enabled.add(instance)
    checks.expect(all(flop in enabled for flop in scan_flops), f"scan_en reaches SE of {sum(flop in enabled for flop in scan_flops)} of {len(scan_flops)} scan flops")
    for label, group in (("functional", gates), ("spare", spares.get("icg", []))):
        missed = [gate for gate in group if gate not in enabled]
        checks.expect(not missed, f"scan_en reaches the test enable of {len(group) - len(missed)} of {len(group)} {label} clock gates"
                      + (f", not {missed[:3]}" if missed else ""))


def check_layers(checks, placed, tech_dir, flow_dir):
    def layer_number(layer):
        return int(layer[1:]) if re.match(r"M\d+$", layer) else 0

    settings = (Path(tech_dir) / "layers.tcl").read_text()
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        settings += script.read_text()
    signal_layers = re.findall(r"set_routing_layers[^\n]*-signal (\S+)-(\S+)", settings)
    checks.expect(signal_layers and all(layer_number(high) <= TOP_SIGNAL_LAYER for _, high in signal_layers),
                  f"signal routing layers in the settings {signal_layers}")
    pin_layers = {pin["layer"] for pin in placed.pins.values() if pin["layer"] and pin["layer"] not in ("M9",)}
    checks.expect(all(layer_number(layer) <= TOP_SIGNAL_LAYER for layer in pin_layers), f"signal pins on {sorted(pin_layers)}")
    checks.expect(all(layer_number(layer) <= TOP_SIGNAL_LAYER for layer in placed.track_layers),
                  f"routing tracks on {sorted(placed.track_layers, key=layer_number)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology set-up folder")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--final", action="store_true", help="the placed DEF is a final layout, after fill")
    arguments = parser.parse_args()

    print("check_floorplan: reading LEF and DEF")
    masters = read_lefs(arguments.tech)
    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    checks = Checks()

    print("check_floorplan: outline")
    check_utilization(checks, floorplan, masters)
    print("check_floorplan: pins")
    check_pins(checks, placed)
    print("check_floorplan: macros")
    check_macros(checks, placed, masters, arguments.final)
    print("check_floorplan: scan")
    check_scan(checks, placed, masters)
    print("check_floorplan: layers")
    check_layers(checks, placed, arguments.tech, arguments.flow)

    if checks.failures:
        print(f"check_floorplan: FAIL, {checks.failures} checks missed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
