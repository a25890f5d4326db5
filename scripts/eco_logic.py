#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# sequential masters: flops, scan flops, latches and clock gates
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
CLOCK_PINS = {"CLK"}
# a register keeps its RTL name, and synthesis appends the kind of flop it inferred
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"eco logic: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def key(name):
    return REGISTER_SUFFIX.sub("", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*\[\d+\]", name):
        return name
    return f"\\{name} "


class Directions:
    def __init__(self, lefs):
        self.outputs = defaultdict(set)
        self.known = set()
        self.cells = set()
        for lef in lefs:
            master = pin = None
            for line in Path(lef).read_text().splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    self.known.add(master)
                elif len(words) >= 2 and words[0] == "CLASS" and words[1] == "CORE" and master:
                    self.cells.add(master)
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    self.outputs[master].add(pin)

    def standard(self, master):
        return master in self.cells

    def output(self, master, pin):
        if master not in self.known:
            fail(f"{master} is in no LEF")
        return pin in self.outputs[master]


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
        header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
        if not header:
            fail(f"{path} holds no module")
        self.top = header.group(1)
        self.directions = directions
        self.port_order = [port.strip() for port in header.group(2).split(",")]
        body = text[header.end():text.index("endmodule", header.end())]
        self.ports = {}
        self.declarations = []
        self.cells = {}
        self.text = {}
        self.drivers = {}
        statements = [statement.strip() for statement in body.split(";")]
        for statement in statements:
            if not statement:
                continue
            declaration = re.match(r"^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                self.declarations.append(" ".join(statement.split()) + ";")
                for name in names.split(","):
                    name = plain(name)
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"{path}: cannot read '{statement[:80]}'")
            master, name, pins = instance.groups()
            name = plain(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)", pins):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = plain(net)
            self.cells[name] = (master, connections)
            self.text[name] = f"{master} {verilog_name(name)} ({' '.join(pins.split())})"
            for pin, net in connections.items():
                if directions.output(master, pin):
                    self.drivers[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)

    # ports left out of a comparison become wires
    def ignore(self, ports):
        for port in ports:
            self.port_order = [name for name in self.port_order if name != port]
            self.declarations = [re.sub(rf"^output(\s.*\b{port};)$", r"wire\1", line) for line in self.declarations]

    def sequential(self):
        return {name: cell for name, cell in self.cells.items() if SEQUENTIAL.match(cell[0])}

    def registers(self):
        return {key(name): name for name in self.sequential()}


# The flops and clock gates are cut: each output becomes an input port and each data or
# enable input an output port, named REGISTER/PIN, so that a comparison of the two netlists
# tells which next-state functions changed.
def write_cut(netlist, path, inputs, outputs):
    sequential = netlist.sequential()
    names = netlist.registers()
    ports = list(netlist.port_order)
    lines = [f"  {line}" for line in netlist.declarations]
    cut_nets = set()
    for index, point in enumerate(sorted(inputs)):
        port = verilog_name(f"cut_q.{point}")
        ports.append(port)
        lines.append(f"  input {port};")
        register, pin = point.rsplit("/", 1)
        net = sequential[names[register]][1].get(pin) if register in names else None
        if net is not None:
            cut_nets.add(net)
            lines.append(f"  BUFx2_ASAP7_75t_L cut_q_{index} (.A({port}), .Y({verilog_name(net)}));")
    for index, point in enumerate(sorted(outputs)):
        port = verilog_name(f"cut_d.{point}")
        ports.append(port)
        lines.append(f"  output {port};")
        register, pin = point.rsplit("/", 1)
        net = sequential[names[register]][1].get(pin)
        if net is not None:
            lines.append(f"  BUFx2_ASAP7_75t_L cut_d_{index} (.A({verilog_name(net)}), .Y({port}));")

    nets = set(cut_nets)
    for name, (master, connections) in netlist.cells.items():
        if name not in sequential:
            nets.update(connections.values())
    wires = [f"  wire {verilog_name(net)};" for net in sorted(nets) if net not in netlist.ports]
    cells = [f"  {netlist.text[name]};" for name in netlist.cells if name not in sequential]
    header = f"module {netlist.top} (" + ", ".join(ports) + ");"
    Path(path).write_text("\n".join([header] + wires + lines + cells + ["endmodule"]) + "\n")


def sequential_pins(netlist, direction):
    found = set()
    names = netlist.registers()
    for register, name in names.items():
        master, connections = netlist.cells[name]
        for pin in connections:
            if pin in CLOCK_PINS:
                continue
            if netlist.directions.output(master, pin) == (direction == "out"):
                found.add(f"{register}/{pin}")
    return found


def cut(arguments):
    directions = Directions(arguments.lef)
    first = Netlist(arguments.first, directions)
    second = Netlist(arguments.second, directions)
    for netlist in (first, second):
        netlist.ignore(arguments.ignore_port)
    inputs = sequential_pins(first, "out") | sequential_pins(second, "out")
    outputs = sequential_pins(first, "in") & sequential_pins(second, "in")
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_cut(first, arguments.out / "first.v", inputs, outputs)
    write_cut(second, arguments.out / "second.v", inputs, outputs)
    added = sorted(set(second.registers()) - set(first.registers()))
    dropped = sorted(set(first.registers()) - set(second.registers()))
    (arguments.out / "second_only.txt").write_text("".join(f"{name}\n" for name in added))
    (arguments.out / "first_only.txt").write_text("".join(f"{name}\n" for name in dropped))
    print(f"eco logic: {len(outputs)} register inputs compared, {len(added)} registers in the second netlist alone,"
          f" {len(dropped)} in the first alone")


class Cone:
    def __init__(self, patched, release):
        self.patched = patched
        self.release_names = release.registers()
        self.new_registers = set(patched.registers()) - set(self.release_names)
        self.cells = {}
        self.cuts = set()

    # a net of the patched netlist as the database will know it
    def net(self, net):
        cell, pin = self.patched.drivers.get(net, (None, None))
        if cell is None and net in self.patched.ports:
            self.cuts.add(f"port:{net}")
            return f"port:{net}"
        if cell is None:
            fail(f"net {net} has no driver")
        master = self.patched.cells[cell][0]
        if SEQUENTIAL.match(master):
            register = key(cell)
            if register in self.new_registers:
                return f"eco:eco_{net.strip('_')}"
            reference = f"pin:{self.release_names[register]}:{pin}"
        elif not self.patched.directions.standard(master):
            reference = f"pin:{cell}:{pin}"
        else:
            self.walk(cell)
            return f"eco:eco_{net.strip('_')}"
        self.cuts.add(reference)
        return reference

    def walk(self, cell):
        if cell in self.cells:
            return
        master, connections = self.patched.cells[cell]
        self.cells[cell] = master
        for pin, net in connections.items():
            if not self.patched.directions.output(master, pin):
                self.net(net)


def patch(arguments):
    directions = Directions(arguments.lef)
    release = Netlist(arguments.release, directions)
    patched = Netlist(arguments.patched, directions)
    cone = Cone(patched, release)
    changed = [line.strip() for line in open(arguments.changed) if line.strip()]
    patched_names = patched.registers()

    lines = []
    rewired = []
    for point in changed:
        if not point.startswith("cut_d."):
            fail(f"{point} is not a register input, and the ECO rewires registers only")
        register, pin = point[len("cut_d."):].rsplit("/", 1)
        net = patched.cells[patched_names[register]][1][pin]
        rewired.append((release.registers()[register], pin, cone.net(net)))

    new = sorted(cone.new_registers)
    for register in new:
        name = patched_names[register]
        master, connections = patched.cells[name]
        if not master.startswith("DFF"):
            fail(f"new register {name} is a {master}, and only flops can be added")
        lines.append(f"cell {name} {master}")
        for pin, net in connections.items():
            if pin in CLOCK_PINS:
                cell, _ = patched.drivers.get(net, (None, None))
                if cell is not None:
                    fail(f"new register {name} is clocked through {cell}, not from a clock port")
                lines.append(f"connect {name} {pin} clock:{net}")
            elif directions.output(master, pin):
                lines.append(f"connect {name} {pin} eco:eco_{net.strip('_')}")
            else:
                lines.append(f"connect {name} {pin} {cone.net(net)}")

    for cell, master in sorted(cone.cells.items()):
        name = f"eco_{cell.strip('_')}"
        lines.append(f"cell {name} {master}")
        for pin, net in patched.cells[cell][1].items():
            if directions.output(master, pin):
                lines.append(f"connect {name} {pin} eco:eco_{net.strip('_')}")
            else:
                lines.append(f"connect {name} {pin} {cone.net(net)}")
    for instance, pin, reference in rewired:
        lines.append(f"rewire {instance} {pin} {reference}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    families = Counter(re.sub(r"x\d.*$", "", master) for master in cone.cells.values())
    cut_kinds = Counter(reference.split(":")[0] for reference in cone.cuts)
    size = [
        f"changed registers {len(rewired)}",
        f"new registers {len(new)}",
        f"new cells {len(cone.cells) + len(new)}",
        f"new flops {len(new)}",
        f"new combinational cells {len(cone.cells)}",
        f"inputs taken from the release: {cut_kinds['pin']} register and macro outputs, {cut_kinds['port']} ports",
        "cells by kind: " + ", ".join(f"{family} {count}" for family, count in families.most_common()),
        "changed: " + " ".join(f"{instance}/{pin}" for instance, pin, _ in rewired),
        "new: " + " ".join(patched_names[register] for register in new),
    ]
    Path(arguments.size).write_text("\n".join(size) + "\n")
    print("\n".join(size[:7]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut")
    command.add_argument("--first", required=True)
    command.add_argument("--second", required=True)
    command.add_argument("--out", required=True, type=Path)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--ignore-port", nargs="*", default=[])
    command = commands.add_parser("patch")
    command.add_argument("--release", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--size", required=True)
    arguments = parser.parse_args()
    {"cut": cut, "patch": patch}[arguments.command](arguments)


if __name__ == "__main__":
    main()
