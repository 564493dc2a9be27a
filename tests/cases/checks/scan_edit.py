#!/usr/bin/env python3
"""Scan faults made in a good placed DEF or final netlist."""

import argparse
import re
import sys
from pathlib import Path

EDITS = {
    "unswapped-flop": "a functional scan flop of the longest core chain made a plain DFFHQN again and left off the chain",
    "gate-off-scan-en": "the test enable of a functional clock gate taken off scan_en and left open",
    "spare-on-chain": "a spare flip-flop swapped for an SDFH flop and stitched into the shortest core chain",
}
SPARE_FLOP = re.compile(r"^spare_\d+_\d+_dff\d+$")


class Design:
    """Masters and pin nets of every instance, read from a DEF or a Verilog netlist."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.verilog = path.suffix == ".v"
        self.masters = {}
        self.pins = {}
        if self.verilog:
            for master, name, connections in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", self.text, re.M | re.S):
                if master in ("module", "input", "output", "wire"):
                    continue
                name = name.lstrip("\\")
                self.masters[name] = master
                self.pins[name] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections) if net.strip()}
        else:
            components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", self.text, re.M | re.S).group(1)
            for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
                self.masters[name] = master
                self.pins[name] = {}
            self.nets = []
            self.port_net = {}
            nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", self.text, re.M | re.S).group(1)
            for entry in nets.split(";"):
                if not entry.strip().startswith("-"):
                    continue
                head, plus, rest = entry.strip().partition("+")
                name = head.split()[1]
                connections = re.findall(r"\( (\S+) (\S+) \)", head)
                self.nets.append([name, connections, plus + rest])
                for instance, pin in connections:
                    if instance == "PIN":
                        self.port_net[pin] = name
                    else:
                        self.pins[instance][pin] = name
        self.loads = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.changed = set()
        self.new_nets = []

    # Follow a chain from its scan input through SI, QN, buffers and inverters
    def chain(self, index):
        port = f"scan_in[{index}]"
        net = port if self.verilog else self.port_net.get(port)
        flops = []
        seen = set()
        while net is not None:
            following = self.next_flop(net)
            if following is None or following in seen:
                break
            seen.add(following)
            flops.append(following)
            net = self.pins[following].get("QN")
        return flops

    def next_flop(self, net):
        pending = [(net, 0)]
        while pending:
            net, depth = pending.pop()
            for name, pin in self.loads.get(net, []):
                if pin == "SI":
                    return name
                if pin == "A" and depth < 16 and re.match(r"(BUF|INV|HB)", self.masters[name]) and "Y" in self.pins[name]:
                    pending.append((self.pins[name]["Y"], depth + 1))
        return None

    # Pick a flop whose QN drives the next flop's SI with nothing between
    def direct_link(self, flops):
        middle = len(flops) // 2
        for offset in range(middle):
            flop, following = flops[middle + offset], flops[middle + offset + 1]
            if self.pins[following]["SI"] == self.pins[flop]["QN"]:
                return flop, following
        sys.exit("scan_edit: no two neighbouring flops joined directly")

    # Change the netlist
    def set_master(self, name, master):
        self.masters[name] = master
        self.changed.add(name)

    def connect(self, name, pin, net):
        if net is None:
            self.pins[name].pop(pin, None)
        else:
            self.pins[name][pin] = net
        self.changed.add(name)

    def write(self, path):
        text = self.text
        if self.verilog:
            # Escaped names end at white space
            def identifier(name):
                return name if re.match(r"[A-Za-z_]\w*$", name) else "\\" + name

            def reference(net):
                return net + " " if net.startswith("\\") else net

            for name in self.changed:
                pins = ", ".join(f".{pin}({reference(net)})" for pin, net in self.pins[name].items())
                statement = f" {self.masters[name]} {identifier(name)} ({pins});"
                pattern = rf"^\s*\w+\s+{re.escape(identifier(name))}\s*\(.*?\);"
                text, count = re.subn(pattern, lambda _: statement, text, count=1, flags=re.M | re.S)
                if count != 1:
                    sys.exit(f"scan_edit: {name} not found in {self.path}")
            declarations = "".join(f" wire {net};\n" for net in self.new_nets)
            text = re.sub(r"^ wire ", lambda _: declarations + " wire ", text, count=1, flags=re.M)
        else:
            for name in self.changed:
                text = re.sub(rf"^(\s*- {re.escape(name)} )\S+", lambda match: match.group(1) + self.masters[name], text, count=1, flags=re.M)
            owned = {}
            for name, pins in self.pins.items():
                for pin, net in pins.items():
                    owned.setdefault(net, []).append((name, pin))
            entries = []
            for name, connections, rest in self.nets + [[net, [], "+ USE SIGNAL "] for net in self.new_nets]:
                ports = [(instance, pin) for instance, pin in connections if instance == "PIN"]
                joined = " ".join(f"( {instance} {pin} )" for instance, pin in ports + owned.get(name, []))
                entries.append(f"    - {name} {joined} {rest.strip()} ;")
            section = f"NETS {len(entries)} ;\n" + "\n".join(entries) + "\nEND NETS"
            text = re.sub(r"^NETS \d+ ;.*?^END NETS", lambda _: section, text, count=1, flags=re.M | re.S)
        Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", choices=EDITS)
    parser.add_argument("good", type=Path, help="placed DEF or final netlist (.v) that passes the scan checks")
    parser.add_argument("bad", type=Path, help="file to write")
    arguments = parser.parse_args()

    print(f"scan_edit: reading {arguments.good}", flush=True)
    design = Design(arguments.good)
    chains = sorted((design.chain(index) for index in range(16)), key=len)

    # Take a scan flop off its chain as synthesis mapped it
    if arguments.edit == "unswapped-flop":
        flop, following = design.direct_link(chains[-1])
        design.set_master(flop, re.sub(r"^SDF([HL])(x\d+)_", r"DFF\1QN\2_", design.masters[flop]))
        design.connect(following, "SI", design.pins[flop]["SI"])
        design.connect(flop, "SI", None)
        design.connect(flop, "SE", None)
        print(f"scan_edit: {flop} is now {design.masters[flop]}, and {following} takes its scan input")

    # Open the test enable of a clock gate
    elif arguments.edit == "gate-off-scan-en":
        gate = next(name for name, master in design.masters.items()
                    if master.startswith("ICG") and not name.startswith("spare_") and "SE" in design.pins[name])
        print(f"scan_edit: {gate} loses SE from {design.pins[gate]['SE']}")
        design.connect(gate, "SE", None)

    # Stitch a spare flip-flop between two neighbours
    else:
        spare = next(name for name in design.masters if SPARE_FLOP.match(name))
        flop, following = design.direct_link(chains[0])
        link = "scan_spare_link"
        design.new_nets.append(link)
        design.set_master(spare, re.sub(r"^DFF([HL])QN(x\d+)_", r"SDF\1\2_", design.masters[spare]))
        design.connect(spare, "SI", design.pins[flop]["QN"])
        design.connect(spare, "SE", design.pins[flop]["SE"])
        design.connect(spare, "QN", link)
        design.connect(following, "SI", link)
        print(f"scan_edit: {spare} is now {design.masters[spare]}, between {flop} and {following} on a chain of {len(chains[0])}")

    design.write(arguments.bad)
    print(f"scan_edit: wrote {arguments.bad} with {EDITS[arguments.edit]}")


if __name__ == "__main__":
    main()
