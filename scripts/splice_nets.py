#!/usr/bin/env python3
"""Routed wiring of the changed nets spliced into the rewired layout."""
import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+)")
LAYERS = [f"M{number}" for number in range(1, 10)] + [f"V{number}" for number in range(1, 9)]


def fail(message):
    print(f"FAIL splice: {message}")
    sys.exit(1)


def read_def(path):
    """Returns the text ahead of the nets, the net entries by name in order, and the text after."""
    with open(path) as handle:
        lines = handle.readlines()
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        last = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    nets = {}
    name = None
    for line in lines[first + 1:last]:
        match = NET_START.match(line)
        if match:
            name = match.group(1)
            if name in nets:
                fail(f"{path} names net {name} twice")
            nets[name] = []
        elif name is None:
            fail(f"{path}: cannot read net line {line.strip()}")
        nets[name].append(line)
    return lines[:first], nets, lines[last:]


def pins_of(entry):
    text = "".join(entry)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def wiring_of(entry):
    """The routing statements of a net entry, each with the layers that it draws on."""
    text = "".join(entry).rstrip().rstrip(";")
    statements = []
    for part in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        part = " ".join(part.split("+")[0].split())
        words = part.split()
        layers = {words[0]}
        via = re.search(r"\bVIA(\d)(\d)", part)
        if via:
            layers |= {f"M{via.group(1)}", f"V{via.group(1)}", f"M{via.group(2)}"}
        statements.append((part, frozenset(layers)))
    return statements


def layer_changes(before, after):
    """Counts of removed and added statements on each layer."""
    counts = {layer: [0, 0] for layer in LAYERS}
    old = {}
    for statement in before:
        old[statement] = old.get(statement, 0) + 1
    new = {}
    for statement in after:
        new[statement] = new.get(statement, 0) + 1
    for statement in set(old) | set(new):
        removed = max(0, old.get(statement, 0) - new.get(statement, 0))
        added = max(0, new.get(statement, 0) - old.get(statement, 0))
        for layer in statement[1]:
            if layer not in counts:
                fail(f"unknown layer {layer} in a changed net")
            counts[layer][0] += removed
            counts[layer][1] += added
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="layout before the change")
    parser.add_argument("--rewired", required=True, help="layout with the spares rewired, old wiring")
    parser.add_argument("--routed", required=True, nargs="+",
                        help="scratch layouts with the changed nets routed, each net taken from the first that wires it")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", required=True, help="report of the wires removed and added by layer")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        changed = [line.split()[0] for line in handle if line.strip()]
    if not changed:
        fail("no changed nets listed")

    start_head, start_nets, start_tail = read_def(arguments.start)
    head, nets, tail = read_def(arguments.rewired)
    # a net held in a scratch session is listed there without wiring
    routed_nets = {}
    for path in arguments.routed:
        for name, entry in read_def(path)[1].items():
            if name not in routed_nets or ("ROUTED" in "".join(entry) and "ROUTED" not in "".join(routed_nets[name])):
                routed_nets[name] = entry

    if start_head != head:
        fail("the rewired layout differs from the start ahead of its nets")
    if start_tail != tail:
        fail("the rewired layout differs from the start after its nets")

    for name, entry in nets.items():
        if name in changed:
            continue
        if start_nets.get(name) != entry:
            fail(f"net {name} is not listed as changed but differs from the start")
    for name in start_nets:
        if name not in nets:
            fail(f"net {name} of the start is missing")

    totals = {layer: [0, 0] for layer in LAYERS}
    for name in changed:
        if name not in nets:
            fail(f"changed net {name} is not in the rewired layout")
        if name not in routed_nets:
            fail(f"changed net {name} was not routed")
        if pins_of(routed_nets[name]) != pins_of(nets[name]):
            fail(f"net {name} has other pins after routing")
        if "ROUTED" not in "".join(routed_nets[name]) and len(pins_of(nets[name])) > 1:
            fail(f"net {name} has no wiring after routing")
        before = wiring_of(start_nets.get(name, []))
        for layer, (removed, added) in layer_changes(before, wiring_of(routed_nets[name])).items():
            totals[layer][0] += removed
            totals[layer][1] += added
        nets[name] = routed_nets[name]

    with open(arguments.out, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {len(nets)} ;\n")
        for entry in nets.values():
            handle.writelines(entry)
        handle.writelines(tail)
    added = len(nets) - len(start_nets)
    changed_layers = [layer for layer in LAYERS if any(totals[layer])]
    held = [layer for layer in LAYERS if not any(totals[layer])]
    with open(arguments.layers, "w") as handle:
        handle.write("layer removed added\n")
        for layer in LAYERS:
            handle.write(f"{layer} {totals[layer][0]} {totals[layer][1]}\n")
        handle.write(f"changed {' '.join(changed_layers)}\n")
        handle.write(f"held {' '.join(held)}\n")
    print(f"splice: {len(changed)} nets rewired and routed, {added} of them new; every other net as at the start")
    print(f"splice: layers changed {' '.join(changed_layers)}; held {' '.join(held)}")


if __name__ == "__main__":
    main()
