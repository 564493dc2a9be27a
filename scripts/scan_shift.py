# Scan shift simulation of the final netlist
"""Shift a known pattern through every scan chain of the final netlist.

The chains are traced in the netlist from each scan_in to its scan_out
through the scan flip-flops' SI and QN pins and any buffers or inverters
that repair put between them. A testbench written into the work folder then
holds scan_mode and scan_en at 1, runs both clocks at the shift period and
drives a pseudo-random pattern into every scan_in. Each scan_out must give
the pattern back after the chain's latency, inverted once for every flop
(ASAP7's scan flops have only QN) and every inverter on the way.

Combinational cells come from the kit's models. The flip-flops, latches and
clock gates get small models written here, whose outputs change 10 ps after
the clock edge: in a simulation without delays, a flop behind a deeper clock
buffer would otherwise take the value that its neighbour has just launched.
"""

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys

CHAIN_COUNT = 17
SHIFT_PERIOD_NS = 10.0
DRIVE_OFFSET_NS = 1.0
SAMPLE_OFFSET_NS = 4.0
PATTERN_BITS = 128
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")


def fail(text):
    print(f"scan_shift: {text}")
    print("CHECK scan_shift FAIL error 0_failing_chains")
    sys.exit(1)


class NetlistError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Netlist reading

def read_netlist(path):
    """Return the top module's ports and its cell instances as (master, name, {pin: net})."""
    text = path.read_text()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        raise NetlistError(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
    for item in body.split(";"):
        item = item.strip()
        if not item or item.startswith(("input", "output", "wire", "inout", "reg")):
            continue
        if item.startswith("assign"):
            raise NetlistError(f"unparsed assign statement in {path}: {item[:80]}")
        match = statement.match(item)
        if match is None:
            raise NetlistError(f"unparsed statement in {path}: {item[:80]}")
        master, name, connections = match.groups()
        pins = {pin_name: unescape(net) for pin_name, net in pin.findall(connections) if net}
        instances.append((master, unescape(name), pins))
    return module.group(1), ports, instances


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    if re.match(r"SDF[HL]x\d+$", base):
        return "scan"
    if re.match(r"(BUF|HB)\w*$", base):
        return "buffer"
    if re.match(r"(INV|CKINV)\w*$", base):
        return "inverter"
    return "other"


def trace_chains(ports, instances):
    """Follow each chain from scan_in[k] to scan_out[k]; returns lists of (flop, master, inversions)."""
    loads = {}
    for master, name, pins in instances:
        for pin_name, net in pins.items():
            if pin_name not in ("Y", "QN", "Q", "GCLK"):
                loads.setdefault(net, []).append((master, name, pin_name, pins))

    # Find the scan inputs and the chain's end reached from a net
    def follow(net, chain):
        found = []
        stack = [(net, 0, 0)]
        while stack:
            current, inversions, depth = stack.pop()
            if current == f"scan_out[{chain}]":
                found.append(("port", None, inversions))
            if depth > 16:
                continue
            for master, name, pin_name, pins in loads.get(current, []):
                kind = cell_kind(master)
                if kind == "scan" and pin_name == "SI":
                    found.append((name, master, inversions))
                elif kind in ("buffer", "inverter") and "Y" in pins:
                    stack.append((pins["Y"], inversions + (kind == "inverter"), depth + 1))
        return found

    flops = {name: (master, pins) for master, name, pins in instances if cell_kind(master) == "scan"}
    if "scan_in" not in ports or "scan_out" not in ports:
        fail("netlist has no scan_in or scan_out port")
    chains = []
    for chain in range(CHAIN_COUNT):
        stages = []
        seen = set()
        net = f"scan_in[{chain}]"
        while True:
            found = follow(net, chain)
            if len(found) != 1:
                where = stages[-1][0] if stages else f"scan_in[{chain}]"
                fail(f"chain broken: chain {chain} after {where} reaches {len(found)} scan inputs or ports: "
                     f"{[item[0] for item in found][:4]}")
            name, master, inversions = found[0]
            if name == "port":
                stages.append(("port", None, inversions))
                break
            if name in seen:
                fail(f"chain loops: chain {chain} meets {name} twice")
            seen.add(name)
            stages.append((name, master, inversions))
            net = flops[name][1].get("QN")
            if net is None:
                fail(f"chain broken: {name} has no QN net")
        chains.append(stages)
    on_chain = sum(len(stages) - 1 for stages in chains)
    print(f"scan_shift: {len(flops)} scan flops in the netlist, {on_chain} on the {CHAIN_COUNT} chains")
    return chains


# Cell accounting

def read_sequential(kit_dir):
    """Base names of the kit's flip-flops, latches and clock gates."""
    names = set()
    for path in sorted(kit_dir.glob("asap7sc7p5t_SEQ_*.v")):
        names.update(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", path.read_text(), re.M))
    if not names:
        fail(f"no sequential cell models in {kit_dir}")
    return names


def check_cells(instances, chains, sequential):
    """Count the spares apart, and hold every other flip-flop to a chain and every clock gate to scan_en."""
    on_chain = {name for stages in chains for name, _, _ in stages if name != "port"}

    # Find the test enables that scan_en reaches through buffers and inverters
    loads = {}
    for master, name, pins in instances:
        for pin_name, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin_name, pins))
    enabled = set()
    inverted = set()
    visited = set()
    stack = [("scan_en", 0)]
    while stack:
        net, inversions = stack.pop()
        if (net, inversions) in visited:
            continue
        visited.add((net, inversions))
        for master, name, pin_name, pins in loads.get(net, []):
            kind = cell_kind(master)
            if kind in ("buffer", "inverter") and pin_name == "A" and "Y" in pins:
                stack.append((pins["Y"], inversions ^ (kind == "inverter")))
            elif pin_name == "SE":
                (inverted if inversions else enabled).add(name)

    # Sort the sequential cells, spares first by name
    def base_of(master):
        return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)

    spares = {}
    problems = []
    gates = []
    synchronizers = []
    flops = []
    for master, name, pins in instances:
        match = SPARE_NAME.match(name)
        if match:
            spares.setdefault(match.group(3), []).append((master, name))
            continue
        if name.startswith("spare_"):
            problems.append(f"{name} is not named spare_<site>_<row>_<kind><n>")
        base = base_of(master)
        if base not in sequential:
            continue
        if base.startswith("ICG"):
            gates.append(name)
        elif base.startswith("DFFASRHQN"):
            synchronizers.append(name)
        else:
            flops.append((master, name))

    # Count the spares by kind
    tiles = {SPARE_NAME.match(name).group(1, 2) for cells in spares.values() for _, name in cells}
    counts = ", ".join(f"{len(spares[kind])} {kind}" for kind in sorted(spares))
    print(f"scan_shift: {sum(map(len, spares.values()))} spare cells in {len(tiles)} tiles{': ' + counts if counts else ''}")

    # Hold each spare to its kind
    # Only dff and icg spares may be sequential, and a dff must stay a plain
    # flip-flop on no chain.
    for kind, cells in spares.items():
        for master, name in cells:
            base = base_of(master)
            found = "logic" if base not in sequential else "icg" if base.startswith("ICG") else "dff"
            if found != (kind if kind in ("dff", "icg") else "logic"):
                problems.append(f"spare {name} is {master}")
    spare_flops = spares.get("dff", [])
    for master, name in spare_flops:
        if cell_kind(master) == "scan" or name in on_chain:
            problems.append(f"spare flip-flop {name} is {master}{' on a chain' if name in on_chain else ''}")
    print(f"scan_shift: {len(spare_flops)} spare flip-flops, to be plain and on no chain")

    # Hold every functional flip-flop to a chain
    # The reset synchronizers' DFFASRHQN flops have no scan twin and stay off.
    owners = sorted({re.sub(r"\.[^.]*$", "", name) for name in synchronizers})
    print(f"scan_shift: {len(synchronizers)} DFFASRHQN flops off the chains, reset synchronizers without a scan twin"
          + (f" ({', '.join(owners)})" if owners else ""))
    off_chain = [(master, name) for master, name in flops if name not in on_chain]
    for master, name in off_chain:
        problems.append(f"functional flip-flop {name} ({master}) is on no chain")
    if not flops:
        problems.append("no functional flip-flop found")
    print(f"scan_shift: {len(flops) - len(off_chain)} of {len(flops)} functional flip-flops on the chains")

    # Hold every clock gate's test enable to scan_en
    for label, group in (("functional", gates), ("spare", [name for _, name in spares.get("icg", [])])):
        for name in group:
            if name not in enabled:
                problems.append(f"{label} clock gate {name} has SE {'inverted from' if name in inverted else 'off'} scan_en")
        print(f"scan_shift: scan_en reaches SE of {sum(name in enabled for name in group)} of {len(group)} {label} clock gates")

    for problem in problems[:20]:
        print(f"scan_shift: {problem}")
    if problems:
        fail(f"scan rules broken at {len(problems)} cells")


def chain_timing(stages):
    """Return the latency in shift cycles and the output's inversion parity of one chain."""
    capture = DRIVE_OFFSET_NS
    inversions = 0
    for name, master, wire_inversions in stages:
        inversions += wire_inversions
        if name == "port":
            break
        inversions += 1
        falling = cell_kind(master) == "scan" and master.startswith("SDFL")
        edge_offset = SHIFT_PERIOD_NS if falling else SHIFT_PERIOD_NS / 2
        cycles = int((capture - edge_offset) // SHIFT_PERIOD_NS) + 1
        capture = cycles * SHIFT_PERIOD_NS + edge_offset
    sample = 0
    while sample * SHIFT_PERIOD_NS + SAMPLE_OFFSET_NS <= capture:
        sample += 1
    return sample, inversions % 2


# Models and bench

def sequential_model(master):
    base = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", master).group(1)
    delay = "#0.01"
    if re.match(r"SDF([HL])x\d+$", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        return (f"module {master} (output reg QN, input D, input SE, input SI, input CLK);\n"
                f"  always @({edge} CLK) QN <= {delay} ~(SE ? SI : D);\nendmodule\n")
    if re.match(r"DFF([HL])QNx\d+$", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        return (f"module {master} (output reg QN, input D, input CLK);\n"
                f"  always @({edge} CLK) QN <= {delay} ~D;\nendmodule\n")
    if re.match(r"DFF([HL])Qx\d+$", base):
        edge = "posedge" if base[3] == "H" else "negedge"
        return (f"module {master} (output reg Q, input D, input CLK);\n"
                f"  always @({edge} CLK) Q <= {delay} D;\nendmodule\n")
    if re.match(r"DFFASRHQNx\d+$", base):
        return (f"module {master} (output reg QN, input D, input RESETN, input SETN, input CLK);\n"
                f"  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                f"    if (!RESETN) QN <= {delay} 1'b1;\n"
                f"    else if (!SETN) QN <= {delay} 1'b0;\n"
                f"    else QN <= {delay} ~D;\nendmodule\n")
    if re.match(r"D([HL])Lx\d+$", base):
        level = "CLK" if base[1] == "H" else "!CLK"
        return (f"module {master} (output reg Q, input D, input CLK);\n"
                f"  always @* if ({level}) Q = D;\nendmodule\n")
    if re.match(r"ICGx\w+$", base):
        return (f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                f"  reg enable;\n  always @* if (!CLK) enable = ENA | SE;\n"
                f"  assign GCLK = CLK & enable;\nendmodule\n")
    return None


def write_cell_models(masters, kit_dir, out_path):
    """Write models of every master in the netlist: the kit's for logic, small ones for state."""
    kit_modules = {}
    for path in sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v")):
        if "_SEQ_" in path.name:
            continue
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", path.read_text(), re.S | re.M):
            kit_modules[match.group(1)] = match.group(0)
    lines = ["// Written by scripts/scan_shift.py for one simulation run", "`timescale 1ns/1ps"]
    missing = []
    for master in sorted(masters):
        match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", master)
        if match is None:
            continue
        base = match.group(1)
        model = sequential_model(master)
        if model is None and re.match(r"(TAPCELL|FILLER|DECAP)", base):
            model = f"module {master};\nendmodule\n"
        if model is None and base in kit_modules:
            model = kit_modules[base].replace(f"{base}_ASAP7_75t_R", master, 1)
        if model is None:
            missing.append(master)
            continue
        lines.append(model)
    if missing:
        raise NetlistError(f"no model for cells: {missing[:5]}")
    out_path.write_text("\n".join(lines) + "\n")


def write_bench(path, top, ports, patterns, cycles):
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    lines = [
        "// Written by scripts/scan_shift.py for one simulation run",
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
    ]
    for name, (direction, width) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {top} dut ({connections});")
    lines.append(f"  logic [{CHAIN_COUNT - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  initial begin")
    for index in range(cycles):
        word = 0
        for chain in range(CHAIN_COUNT):
            word |= patterns[chain][index] << chain
        lines.append(f"    pattern[{index}] = {CHAIN_COUNT}'h{word:x};")
    lines.append("  end")

    # Clocks in phase at the shift period, rising at 5 ns
    lines.append(f"  initial begin core_clk = 0; reg_clk = 0; forever begin #{SHIFT_PERIOD_NS / 2}; "
                 "core_clk = ~core_clk; reg_clk = ~reg_clk; end end")
    held = {"scan_mode": 1, "scan_en": 1, "core_rst_n": 1, "reg_rst_n": 1}
    lines.append("  initial begin")
    for name in inputs:
        if name in ("core_clk", "reg_clk", "scan_in"):
            continue
        lines.append(f"    {name} = {held.get(name, 0)};")
    lines.append("    scan_in = 0;")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      #{DRIVE_OFFSET_NS} scan_in = pattern[cycle];")
    lines.append(f"      #{SAMPLE_OFFSET_NS - DRIVE_OFFSET_NS} $display(\"SAMPLE %0d %b\", cycle, scan_out);")
    lines.append(f"      #{SHIFT_PERIOD_NS - SAMPLE_OFFSET_NS};")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    if "scan_out" not in outputs:
        fail("netlist has no scan_out output")


def run(command, log_path):
    print(f"scan_shift: running the simulator, log in {log_path}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(pathlib.Path(log_path).read_text()[-3000:])
        fail(f"simulator failed: exit {result.returncode}, log {log_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="final netlist")
    parser.add_argument("--macro-models", nargs="*", default=[], type=pathlib.Path, help="models of the macros")
    parser.add_argument("--cell-models", required=True, type=pathlib.Path, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder for the bench and the build")
    parser.add_argument("--sim", required=True, help="simulator command with its fixed options, which builds and runs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern")
    args = parser.parse_args()

    # Read the netlist and trace the chains
    for path in [args.netlist, *args.macro_models]:
        if not path.is_file():
            fail(f"missing file: {path}")
    print(f"scan_shift: reading {args.netlist}", flush=True)
    try:
        top, ports, instances = read_netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    print(f"scan_shift: module {top}, {len(ports)} ports, {len(instances)} instances")
    chains = trace_chains(ports, instances)
    timing = []
    for chain, stages in enumerate(chains):
        latency, parity = chain_timing(stages)
        flops = len(stages) - 1
        falling = sum(1 for name, master, _ in stages if master and master.startswith("SDFL"))
        inverters = sum(wire for _, _, wire in stages)
        timing.append((latency, parity))
        print(f"scan_shift: chain {chain:2d}: {flops:5d} flops ({falling} falling-edge), {inverters} inverters, "
              f"latency {latency} cycles, output {'inverted' if parity else 'true'}")
    check_cells(instances, chains, read_sequential(args.cell_models))

    # Write the bench and the cell models
    args.work.mkdir(parents=True, exist_ok=True)
    generator = random.Random(args.seed)
    cycles = max(latency for latency, _ in timing) + PATTERN_BITS
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
    bench = args.work / "scan_shift_bench.sv"
    models = args.work / "scan_shift_cells.v"
    write_bench(bench, top, ports, patterns, cycles)
    try:
        write_cell_models({master for master, _, _ in instances}, args.cell_models, models)
    except NetlistError as error:
        fail(str(error))
    print(f"scan_shift: wrote {bench} ({cycles} shift cycles) and {models}")

    # Run the simulation
    log = args.work / "scan_shift.log"
    command = [*shlex.split(args.sim), "--top", "scan_shift_bench", str(bench), str(models), str(args.netlist),
               *map(str, args.macro_models)]
    run(command, log)

    # Compare each chain's output with its pattern
    samples = {}
    done = False
    for line in log.read_text().splitlines():
        match = re.match(r"SAMPLE (\d+) ([01xz]+)$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
        done = done or line.strip() == "SHIFT DONE"
    if not done or len(samples) != cycles:
        fail(f"simulation incomplete: {len(samples)} of {cycles} samples")
    failing = 0
    checked = 0
    for chain, (latency, parity) in enumerate(timing):
        errors = []
        for cycle in range(PATTERN_BITS):
            expected = patterns[chain][cycle] ^ parity
            seen = samples[cycle + latency][chain]
            checked += 1
            if seen != str(expected):
                errors.append(cycle)
        state = "ok" if not errors else f"FAIL at {len(errors)} of {PATTERN_BITS} bits, first bit {errors[0]}"
        print(f"scan_shift: chain {chain:2d}: {PATTERN_BITS} bits out after {latency} cycles, {state}")
        failing += bool(errors)
    verdict = "PASS" if failing == 0 else "FAIL"
    print(f"scan_shift: {CHAIN_COUNT - failing} of {CHAIN_COUNT} chains shift the pattern ({checked} bits compared)")
    print(f"CHECK scan_shift {verdict} {failing}_failing_chains 0_failing_chains")
    sys.exit(0 if failing == 0 else 1)


if __name__ == "__main__":
    main()
