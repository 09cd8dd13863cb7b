#!/usr/bin/env python3
"""Functional ECO cones: the logic that a resynthesized netlist adds or changes."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """A flat name as the layout database keeps it."""
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def read_lef_directions(paths):
    """Output pins of each LEF macro."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.output_ports = set()
        for statement in text.split(";"):
            port = PORT.match(statement)
            if port:
                width = port.group(2)
                names = [port.group(3)]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    names = [f"{port.group(3)}[{bit}]" for bit in range(low, high + 1)]
                (self.inputs if port.group(1) == "input" else self.output_ports).update(names)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "wire", "assign", "input", "output"):
                continue
            cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
            if not pins.lstrip().startswith("."):
                continue
            connections = {pin: plain(net) for pin, net in PIN.findall(pins) if net}
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in outputs.get(cell, ()):
                    if net in self.drivers:
                        sys.exit(f"eco cones: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = outputs

    def is_flop(self, name):
        return self.instances[name][0].startswith("DFF")

    def is_macro(self, name):
        return self.instances[name][0].startswith("fakeregfile")

    def is_leaf(self, name):
        return self.is_flop(name) or self.is_macro(name)

    def is_buffer(self, name):
        return self.instances[name][0].startswith("BUF")

    def source(self, net):
        """The net ahead of any buffers."""
        while net in self.drivers and self.is_buffer(self.drivers[net][0]):
            net = self.instances[self.drivers[net][0]][1]["A"]
        return net

    def flops(self):
        return [name for name in self.instances if self.is_flop(name)]


def changed_registers(old, new, patterns):
    """Registers that the patch adds, and those of the frozen design whose inputs it changes.
    Only * is a wildcard in the patterns."""
    added = sorted(set(new.flops()) - set(old.flops()))
    removed = sorted(set(old.flops()) - set(new.flops()))
    if removed:
        sys.exit(f"eco cones: {len(removed)} registers of the frozen design are gone, such as {removed[0]}")
    changed = []
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted(name for name in old.flops() if expression.match(name))
        if not found:
            sys.exit(f"eco cones: no register of the frozen design matches {pattern}")
        changed += found
    return added, changed


def cone(netlist, nets):
    """Gates of the fan-in cones of the nets, down to registers, macros and ports, buffers aside."""
    gates = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or netlist.is_leaf(driver[0]):
            continue
        name = driver[0]
        cell, connections = netlist.instances[name]
        if not netlist.is_buffer(name):
            gates.add(name)
        for pin, input_net in connections.items():
            if pin not in netlist.outputs.get(cell, ()):
                stack.append(input_net)
    return gates


def copy_name(name):
    """The unit path of a gate or net, with the local name marked as the ECO's."""
    unit, _, local = name.rpartition("/")
    return f"{unit}/eco{local}" if unit else f"eco{local}"


def tcl_list(items):
    return "\n".join("    {{" + "} {".join(item) + "}}" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the frozen design's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--changed", required=True, help="patterns of the registers whose inputs the patch changes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-master", default="SDFHx{drive}_ASAP7_75t_{vt}")
    parser.add_argument("--tcl", required=True, help="edits for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    outputs = read_lef_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    print(f"eco cones: old {len(old.instances)} cells, new {len(new.instances)} cells")

    patterns = [line.split("#")[0].strip() for line in Path(args.changed).read_text().splitlines()]
    added, changed = changed_registers(old, new, [pattern for pattern in patterns if pattern])

    # the gates behind each new or changed register input
    sink_nets = [new.instances[name][1]["D"] for name in added] + [new.instances[name][1]["D"] for name in changed]
    gates = sorted(cone(new, sink_nets))

    # nets that the copied gates drive, and the leaves they read
    new_nets = {}
    for gate in gates:
        cell, connections = new.instances[gate]
        for pin, net in connections.items():
            if pin in outputs.get(cell, ()):
                new_nets[net] = copy_name(net)

    # Buffers are left out: the layout's repair buffers the copied logic for its own loads.
    def reference(net):
        net = new.source(net)
        if net in new_nets:
            return ("net", escaped(new_nets[net]))
        driver = new.drivers.get(net)
        if driver is None:
            if net in new.inputs:
                return ("port", net)
            sys.exit(f"eco cones: net {net} has no driver")
        name, pin = driver
        return ("pin", escaped(name), pin)

    connections_out = []
    cells_out = []
    for gate in gates:
        cell, connections = new.instances[gate]
        cells_out.append((escaped(copy_name(gate)), cell))
        for pin, net in sorted(connections.items()):
            connections_out.append((escaped(copy_name(gate)), pin) + reference(net))

    flops_out = []
    for name in added:
        cell, connections = new.instances[name]
        drive, vt = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)", cell).groups()
        clock = connections["CLK"]
        siblings = [load for load, pin in new.loads[clock] if pin == "CLK" and load not in added and new.is_flop(load)]
        unit = name.rpartition("/")[0]
        near = [sibling for sibling in siblings if sibling.rpartition("/")[0] == unit] or siblings
        if not near:
            sys.exit(f"eco cones: no register of the frozen design shares the clock of {name}")
        master = args.scan_master.format(drive=drive, vt=vt)
        flops_out.append((escaped(name), master, " ".join(escaped(s) for s in sorted(near))))
        connections_out.append((escaped(name), "D") + reference(connections["D"]))

    sinks_out = [(escaped(name), "D") + reference(new.instances[name][1]["D"]) for name in changed]

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by flow/eco_cones.py from the two synthesized netlists; do not edit\n")
        tcl.write("set eco_flops {\n" + tcl_list(flops_out) + "\n}\n")
        tcl.write("set eco_cells {\n" + tcl_list(cells_out) + "\n}\n")
        tcl.write("set eco_nets {\n" + tcl_list([(name,) for name in sorted(escaped(n) for n in new_nets.values())]) + "\n}\n")
        tcl.write("set eco_connections {\n" + tcl_list(connections_out) + "\n}\n")
        tcl.write("set eco_sinks {\n" + tcl_list(sinks_out) + "\n}\n")

    units = defaultdict(lambda: [0, 0])
    for name in added:
        units[name.rpartition("/")[0]][0] += 1
    for gate in gates:
        units[gate.rpartition("/")[0]][1] += 1
    with open(args.report, "w") as report:
        report.write(f"registers added    {len(added)}\n")
        report.write(f"registers changed  {len(changed)}\n")
        report.write(f"gates copied       {len(gates)}\n")
        report.write("\nunit  registers  gates\n")
        for unit, (registers, count) in sorted(units.items()):
            report.write(f"{unit or '(top)'}  {registers}  {count}\n")
        report.write("\nchanged registers\n")
        for name in changed:
            report.write(f"{name}\n")
        report.write("\nadded registers\n")
        for name in added:
            report.write(f"{name}\n")
    print(Path(args.report).read_text().split("\nadded registers")[0])


if __name__ == "__main__":
    main()
