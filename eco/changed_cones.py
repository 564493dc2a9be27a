# Changed cones of a functional ECO
"""Find what a resynthesized netlist changes and list the cells that carry it.

Both netlists come from the same synthesis script, so registers keep their
source names. Every net of both is simulated on the same random words: each
register's state, each input port and each macro output gets one word by
name, and the cells' Liberty functions give the rest. An endpoint (a
register's next state, a clock gate's enable, a macro input or an output
port) whose word differs between the netlists has changed, and so has every
register that only the new netlist holds.

Each changed endpoint's cone is then taken from the new netlist back to
signals that the routed database already carries: register outputs, macro
outputs, ports, or any net of the old netlist with the same word whose driver
still stands in the database. The cells in between are the patch. The edit
list is written as JSON for the layout script.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WORD_BITS = 16384
BLOCK_BITS = 512

# Probability of a one in each block: an OR of n draws gives 1 - 2^-n, an AND 2^-n
DENSITIES = [(True, 1), (True, 3), (False, 3), (True, 5), (False, 5), (True, 2), (False, 2), (True, 4)]
MASK = (1 << WORD_BITS) - 1


# Liberty functions

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def compile_function(text, inputs):
    """Turn a Liberty function into a Python expression over the pin names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = inner
        elif token in ("0", "1"):
            result = "MASK" if token == "1" else "0"
        elif re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                raise ValueError(f"function {text!r} names {token}, not an input")
            result = f"v[{token!r}]"
        else:
            raise ValueError(f"unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def product():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def expression():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    python = expression()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text!r}")
    return python


def read_liberty(paths):
    """Return {cell: {"inputs": [...], "outputs": {pin: expr or None}, "state": bool}}."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            state = bool(re.search(r"\b(ff|latch|ff_bank|clock_gating_integrated_cell)\b", body))
            inputs, outputs, widths = [], {}, {}
            for group in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin = group.group(2)
                segment = body[group.end():group.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment.split("timing")[0])
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin)
                elif direction.group(1) == "output":
                    outputs[pin] = function.group(1) if function else None
            cells[name] = {"inputs": inputs, "outputs": outputs, "state": state, "macro": group_is_macro(body)}
    for cell in cells.values():
        compiled = {}
        for pin, function in cell["outputs"].items():
            if function is not None and not cell["state"] and not cell["macro"]:
                compiled[pin] = compile(compile_function(function, cell["inputs"]), "<function>", "eval")
            else:
                compiled[pin] = None
        cell["compiled"] = compiled
    return cells


def group_is_macro(body):
    return bool(re.search(r"\bbus\s*\(", body)) or "memory" in body[:2000]


# Netlists

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part) for part in text[1:-1].split(",") if part.strip()]
    return [unescape(text)] if text else []


def read_netlist(path):
    """Return ports {name: direction} and instances [(master, name, {pin: [nets]})]."""
    text = read_text(path)
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S).group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit("changed_cones: the netlist has assign statements, which this script does not read")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire"):
            continue
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            connections[pin] = split_nets(nets)
        instances.append((master, unescape(name), connections))
    return ports, instances


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


class Netlist:
    def __init__(self, path, cells, physical=()):
        self.ports, self.instances = read_netlist(path)
        self.instances = [entry for entry in self.instances if not entry[0].startswith(tuple(physical))]
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.by_name = {}
        for master, name, connections in self.instances:
            if master not in cells:
                raise SystemExit(f"changed_cones: {path} uses {master}, which no Liberty file given defines")
            cell = cells[master]
            self.by_name[name] = (master, connections)
            for pin, nets in connections.items():
                pin_bits = [f"{pin}[{len(nets) - 1 - i}]" if len(nets) > 1 else pin for i in range(len(nets))]
                for pin_bit, net in zip(pin_bits, nets):
                    if pin in cell["outputs"]:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.clock_gate_of = {}
        for master, name, connections in self.instances:
            if master.startswith("ICG"):
                for net in connections.get("GCLK", []):
                    for load, _ in self.loads[net]:
                        self.clock_gate_of[load] = name

    def is_register(self, name):
        master = self.by_name[name][0]
        return self.cells[master]["state"] and not master.startswith("ICG")

    def registers(self):
        return {register_key(name): name for master, name, _ in self.instances if self.is_register(name)}


# Simulation

class Words:
    """Random words for the sources, the same for a name in every netlist.

    Each word is cut into blocks of BLOCK_BITS vectors, and the sources are
    set with one probability of a one throughout a block. Dense and sparse
    blocks reach the cases that even odds almost never give, such as a lowest
    free slot above ten busy ones or a decode of every bit of a field.
    """

    def __init__(self, seed):
        self.seed = seed
        self.cache = {}

    def source(self, key):
        if key not in self.cache:
            generator = random.Random(f"{self.seed}:{key}")
            word = 0
            for block in range(WORD_BITS // BLOCK_BITS):
                ones, draws = DENSITIES[block % len(DENSITIES)]
                bits = generator.getrandbits(BLOCK_BITS)
                for _ in range(draws - 1):
                    bits = bits | generator.getrandbits(BLOCK_BITS) if ones else bits & generator.getrandbits(BLOCK_BITS)
                word |= bits << (block * BLOCK_BITS)
            self.cache[key] = word
        return self.cache[key]


def simulate(netlist, words):
    """Give every net a word. Sources are named so that both netlists share them."""
    value = {}
    order = []
    pending = {}
    ready = []
    for port, direction in netlist.ports.items():
        if direction == "input":
            value[port] = words.source(f"port:{port}")
    for master, name, connections in netlist.instances:
        cell = netlist.cells[master]
        if cell["state"] or cell["macro"]:
            for pin, nets in connections.items():
                if pin not in cell["outputs"]:
                    continue
                for i, net in enumerate(nets):
                    if master.startswith("ICG"):
                        value[net] = words.source(f"clock:{name}")
                    elif cell["macro"]:
                        value[net] = words.source(f"macro:{name}:{pin}[{len(nets) - 1 - i}]")
                    else:
                        state = words.source(f"state:{register_key(name)}")
                        value[net] = (~state & MASK) if pin.startswith("QN") else state
    for master, name, connections in netlist.instances:
        cell = netlist.cells[master]
        if cell["state"] or cell["macro"]:
            continue
        inputs = [net for pin in cell["inputs"] for net in connections.get(pin, [])]
        pending[name] = sum(1 for net in inputs if net not in value)
        if pending[name] == 0:
            ready.append(name)
    waiting = defaultdict(list)
    for master, name, connections in netlist.instances:
        if name in pending and pending[name]:
            cell = netlist.cells[master]
            for pin in cell["inputs"]:
                for net in connections.get(pin, []):
                    if net not in value:
                        waiting[net].append(name)
    while ready:
        name = ready.pop()
        master, connections = netlist.by_name[name]
        cell = netlist.cells[master]
        v = {pin: value[connections[pin][0]] for pin in cell["inputs"] if pin in connections}
        for pin in cell["inputs"]:
            v.setdefault(pin, 0)
        for pin, code in cell["compiled"].items():
            if pin not in connections:
                continue
            result = eval(code, {"MASK": MASK}, {"v": v}) & MASK
            net = connections[pin][0]
            value[net] = result
            for load in waiting.pop(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        order.append(name)
    netlist.order = order
    stuck = [name for name, count in pending.items() if count]
    if stuck:
        raise SystemExit(f"changed_cones: {len(stuck)} cells never got their inputs (a loop or an undriven net), e.g. {stuck[:3]}")
    return value


def tainted_nets(netlist, added_registers):
    """Nets that the registers only the new netlist holds reach through logic.

    Random words can miss a change that shows only on a rare input, such as
    one value of a wide decode behind several enables. Every endpoint that a
    new register reaches is taken as changed, whatever its word says. Where
    its function is in fact the same, the patch only rebuilds it.
    """
    tainted = set()
    for master, name, connections in netlist.instances:
        if netlist.is_register(name) and register_key(name) in added_registers:
            for pin in netlist.cells[master]["outputs"]:
                tainted.update(connections.get(pin, []))
    for name in netlist.order:
        master, connections = netlist.by_name[name]
        cell = netlist.cells[master]
        if any(net in tainted for pin in cell["inputs"] for net in connections.get(pin, [])):
            for pin in cell["outputs"]:
                for net in connections.get(pin, []):
                    tainted.add(net)
    return tainted


def endpoints(netlist, value):
    """Words at every endpoint: registers' next state and enable, macro inputs, output ports."""
    result = {}
    for master, name, connections in netlist.instances:
        cell = netlist.cells[master]
        if cell["macro"]:
            for pin, nets in connections.items():
                if pin in cell["inputs"] and "clk" not in pin:
                    for i, net in enumerate(nets):
                        result[f"macro:{name}:{pin}[{len(nets) - 1 - i}]"] = value[net]
        elif netlist.is_register(name):
            key = register_key(name)
            for pin in cell["inputs"]:
                if pin != "CLK" and pin in connections:
                    result[f"register:{key}:{pin}"] = value[connections[pin][0]]
            gate = netlist.clock_gate_of.get(name)
            if gate is not None:
                gate_connections = netlist.by_name[gate][1]
                enable = value[gate_connections["ENA"][0]] | value[gate_connections["SE"][0]]
                result[f"register:{key}:enable"] = enable
    for port, direction in netlist.ports.items():
        if direction == "output":
            net = port
            result[f"port:{port}"] = value.get(net, 0)
    return result


def logic_depth(netlist):
    """Cells between each net and the registers, ports and macros that start it."""
    depth = {}
    for name in netlist.order:
        master, connections = netlist.by_name[name]
        cell = netlist.cells[master]
        level = 1 + max((depth.get(net, 0) for pin in cell["inputs"] for net in connections.get(pin, [])), default=0)
        for pin in cell["outputs"]:
            for net in connections.get(pin, []):
                depth[net] = level
    return depth


def endpoint_nets(netlist, tainted):
    """Endpoint keys, as endpoints() names them, whose nets are tainted."""
    result = set()
    for master, name, connections in netlist.instances:
        cell = netlist.cells[master]
        if cell["macro"]:
            for pin, nets in connections.items():
                if pin in cell["inputs"] and "clk" not in pin:
                    for i, net in enumerate(nets):
                        if net in tainted:
                            result.add(f"macro:{name}:{pin}[{len(nets) - 1 - i}]")
        elif netlist.is_register(name):
            key = register_key(name)
            for pin in cell["inputs"]:
                if pin != "CLK" and pin in connections and connections[pin][0] in tainted:
                    result.add(f"register:{key}:{pin}")
            gate = netlist.clock_gate_of.get(name)
            if gate is not None:
                gate_connections = netlist.by_name[gate][1]
                if gate_connections["ENA"][0] in tainted or gate_connections["SE"][0] in tainted:
                    result.add(f"register:{key}:enable")
    for port, direction in netlist.ports.items():
        if direction == "output" and port in tainted:
            result.add(f"port:{port}")
    return result


# Cones

def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"changed_cones: name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def tcl_reference(ref, prefix):
    kind, value = next(iter(ref.items()))
    if kind == "new":
        return f"new {tcl_word(prefix + '.' + value)}"
    if kind == "pin":
        return f"pin {{{tcl_word(value[0])} {tcl_word(value[1])}}}"
    if kind == "tie":
        return f"tie {value}"
    if kind == "port":
        return f"port {tcl_word(value)}"
    if kind == "clock":
        return f"clock {tcl_word(value)}"
    raise SystemExit(f"changed_cones: unknown reference {ref}")


def write_tcl(path, edit):
    """Write the edit list as Tcl lists for the layout script."""
    prefix = edit["prefix"]
    lines = ["# Generated by eco/changed_cones.py from the two netlists; do not edit", ""]
    lines.append("set eco_cells {")
    for cell in edit["cells"]:
        name = cell["name"] if cell["register"] else f"{prefix}.{cell['name']}"
        pins = " ".join(f"{tcl_word(pin)} {{{tcl_reference(ref, prefix)}}}" for pin, ref in sorted(cell["pins"].items()))
        lines.append(f"    {{{tcl_word(name)} {cell['master']} {int(cell['register'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for sink in edit["sinks"]:
        lines.append(f"    {{{tcl_word(sink['inst'])} {tcl_word(sink['pin'])} {{{tcl_reference(sink['ref'], prefix)}}}}}")
    lines.append("}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database-netlist", required=True, help="netlist written from the routed database")
    parser.add_argument("--prefix", required=True, help="name prefix of the cells and nets the patch adds")
    parser.add_argument("--tcl", required=True, help="edit list for the layout script (Tcl)")
    parser.add_argument("--out", required=True, help="edit list (JSON)")
    parser.add_argument("--seed", default="cones")
    args = parser.parse_args()

    print("changed_cones: reading the Liberty files")
    cells = read_liberty(args.liberty)
    print(f"changed_cones: reading {args.old} and {args.new}")
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"changed_cones: {len(old.instances)} and {len(new.instances)} instances")

    words = Words(args.seed)
    old_value = simulate(old, words)
    new_value = simulate(new, words)
    old_ends = endpoints(old, old_value)
    new_ends = endpoints(new, new_value)

    old_registers = old.registers()
    new_registers = new.registers()
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    if removed_registers:
        raise SystemExit(f"changed_cones: the new netlist drops registers, which this ECO does not do: {removed_registers[:5]}")
    tainted = tainted_nets(new, set(added_registers))
    tainted_ends = endpoint_nets(new, tainted)
    changed = sorted(key for key in new_ends if key in old_ends and (new_ends[key] != old_ends[key] or key in tainted_ends))
    print(f"changed_cones: {sum(1 for key in changed if new_ends[key] != old_ends[key])} endpoints with another word, "
          f"{len(changed)} with new signals in their cones")
    missing = sorted(key for key in old_ends if key not in new_ends)
    structure = [key for key in new_ends if key not in old_ends and key.split(":")[1] not in added_registers]
    if missing or structure:
        raise SystemExit(f"changed_cones: endpoints differ in kind between the netlists: {(missing + structure)[:5]}")
    print(f"changed_cones: {len(changed)} endpoints changed, {len(added_registers)} registers added")

    # Simulate the database's own netlist on the same words
    # Repair may have removed, renamed or rebuilt a cell of the old netlist. A
    # net of the old netlist is taken from the database only where the
    # database's cell of that name drives the same word on that pin.
    database = Netlist(args.database_netlist, cells, physical=("TAPCELL", "FILLER", "DECAP"))
    database_value = simulate(database, words)
    standing = {}
    for master, name, connections in database.instances:
        for pin in cells[master]["outputs"]:
            for net in connections.get(pin, []):
                standing[(name, pin)] = database_value.get(net)
    print(f"changed_cones: {len(database.instances)} cells in the database netlist")

    # Index the old nets by word, for reuse
    # A net is taken only where a cell of the old netlist drives it, so that
    # the database can find it on that cell's pin.
    depth = logic_depth(old)
    reusable = defaultdict(list)
    for net, (driver, pin) in old.driver.items():
        if driver == "port" or net not in old_value or standing.get((driver, pin)) != old_value[net]:
            continue
        word = old_value[net]
        if word in (0, MASK):
            continue
        reusable[word].append((depth.get(net, 0), driver, pin))

    def unit(name):
        return name.rsplit(".", 1)[0]

    def common(a, b):
        length = 0
        for x, y in zip(a, b):
            if x != y:
                break
            length += 1
        return length

    # Collect each changed endpoint's cone
    patch_cells = {}
    boundary = {}
    sink_pins = []

    def reference(net, near):
        """A database reference for a new-netlist net, or None if the cone goes on through its driver."""
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"changed_cones: net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "port":
            return {"port": pin}
        master, _ = new.by_name[name]
        cell = cells[master]
        if master.startswith("TIE"):
            return {"tie": 1 if master.startswith("TIEHI") else 0}
        if cell["macro"]:
            return {"pin": [name, pin]}
        if new.is_register(name):
            key = register_key(name)
            if key in added_registers:
                return {"new": net}
            if standing.get((old_registers[key], pin)) != new_value[net]:
                raise SystemExit(f"changed_cones: register {old_registers[key]} does not drive its state on {pin} in the database")
            return {"pin": [old_registers[key], pin]}
        if master.startswith("ICG"):
            return {"new": net}
        # A net that a new register reaches is part of the change, whatever its word
        if net in tainted:
            return None
        word = new_value[net]
        candidates = reusable.get(word)
        if candidates:
            # Take the copy nearest its source, then the one in the cone's own unit
            best = min(candidates, key=lambda candidate: (candidate[0], -common(candidate[1], near)))
            return {"pin": [best[1], best[2]]}
        return None

    def take_cone(net, near):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in boundary:
                continue
            ref = reference(net, near)
            if ref is not None:
                boundary[net] = ref
                continue
            boundary[net] = {"new": net}
            name, _ = new.driver[net]
            if name in patch_cells:
                continue
            master, connections = new.by_name[name]
            patch_cells[name] = master
            for pin in cells[master]["inputs"]:
                for input_net in connections.get(pin, []):
                    stack.append(input_net)

    # Changed endpoints of registers that both netlists hold, and of macros and ports
    for key in changed:
        kind, rest = key.split(":", 1)
        if kind == "register":
            register, pin = rest.rsplit(":", 1)
            name = new_registers[register]
            if pin == "enable":
                gate = new.clock_gate_of[name]
                old_gate = old.clock_gate_of.get(old_registers[register])
                if old_gate is None:
                    raise SystemExit(f"changed_cones: {register} is newly clock gated, which this script does not patch")
                for gate_pin in ("ENA", "SE"):
                    net = new.by_name[gate][1][gate_pin][0]
                    take_cone(net, gate)
                    sink_pins.append({"inst": old_gate, "pin": gate_pin, "net": net})
                continue
            net = new.by_name[name][1][pin][0]
            take_cone(net, name)
            sink_pins.append({"inst": old_registers[register], "pin": pin, "net": net})
        elif kind == "macro":
            name, pin_bit = rest.split(":")
            pin, bit = re.match(r"(\w+)\[(\d+)\]", pin_bit).groups()
            nets = new.by_name[name][1][pin]
            net = nets[len(nets) - 1 - int(bit)]
            take_cone(net, name)
            sink_pins.append({"inst": name, "pin": pin_bit, "net": net})
        else:
            raise SystemExit(f"changed_cones: output port {rest} changed, which this ECO does not patch")

    # Registers that only the new netlist holds, with their clock gates
    for register in added_registers:
        name = new_registers[register]
        master, connections = new.by_name[name]
        patch_cells[name] = master
        for pin in cells[master]["inputs"]:
            for net in connections.get(pin, []):
                if pin == "CLK":
                    gate = new.clock_gate_of.get(name)
                    if gate is not None:
                        raise SystemExit(f"changed_cones: new register {name} is clock gated, which this script does not place on the tree")
                    boundary[net] = {"clock": net}
                else:
                    take_cone(net, name)
        for pin in cells[master]["outputs"]:
            for net in connections.get(pin, []):
                boundary[net] = {"new": net}

    # Write the edit list
    cells_out = []
    for name, master in sorted(patch_cells.items()):
        connections = new.by_name[name][1]
        pins = {}
        for pin, nets in connections.items():
            if len(nets) != 1:
                raise SystemExit(f"changed_cones: patch cell {name} has a bus pin {pin}")
            net = nets[0]
            if net not in boundary:
                if pin in cells[master]["outputs"]:
                    boundary[net] = {"new": net}
                else:
                    raise SystemExit(f"changed_cones: input {name}/{pin} has no reference")
            pins[pin] = boundary[net]
        cells_out.append({"name": name, "master": master, "pins": pins,
                          "register": register_key(name) in added_registers})
    sinks_out = [dict(sink, ref=boundary[sink["net"]]) for sink in sink_pins]
    masters = defaultdict(int)
    for master in patch_cells.values():
        masters[master] += 1
    edit = {
        "prefix": args.prefix,
        "changed_endpoints": changed,
        "added_registers": added_registers,
        "cells": cells_out,
        "sinks": sinks_out,
        "masters": dict(sorted(masters.items())),
    }
    with open(args.out, "w") as stream:
        json.dump(edit, stream, indent=1)
    write_tcl(args.tcl, edit)
    reused = sum(1 for ref in boundary.values() if "pin" in ref)
    print(f"changed_cones: {len(cells_out)} cells in the patch, {len(sinks_out)} endpoints to reconnect, "
          f"{reused} signals taken from the database")
    for key in changed[:20]:
        print(f"changed_cones: changed {key}")
    print(f"changed_cones: wrote {args.out}")


if __name__ == "__main__":
    main()
