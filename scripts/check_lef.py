#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# edge and layers of each signal pin, as the floorplan places them
PIN_RULES = [
    (["w_*"], "west", {"M4", "M6"}),
    (["e_*"], "east", {"M4", "M6"}),
    (["ahb_*", "irq", "clk_fab", "rst_fab_n"], "north", {"M5", "M7"}),
    (["mon_*", "scan_*", "clk_link", "rst_link_n"], "south", {"M5", "M7"}),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
EPSILON = 1e-4


def rectangles(text):
    """(layer, x1, y1, x2, y2) of every RECT, under the LAYER statement before it"""
    found = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [word for word in words[1:] if word != "MASK"]
            if layer is None or len(numbers) < 4:
                raise ValueError(f"cannot read '{statement.strip()}'")
            x1, y1, x2, y2 = (float(number) for number in numbers[-4:])
            found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] not in ("PORT", "END", "CLASS", "MASK"):
            raise ValueError(f"unexpected '{words[0]}' in a pin or obstruction")
    return found


def read_macro(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*MACRO {re.escape(name)}\s*$(.*?)^\s*END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for block in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin_body = block.group(2)
        use = re.search(r"^\s*USE (\w+)\s*;", pin_body, re.M)
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S)
        pins[block.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "shapes": [shape for port in ports for shape in rectangles(port)],
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = rectangles(obstruction.group(1)) if obstruction else []
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def edge_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    touches = []
    if x1 <= EPSILON:
        touches.append("west")
    if x2 >= width - EPSILON:
        touches.append("east")
    if y2 >= height - EPSILON:
        touches.append("north")
    if y1 <= EPSILON:
        touches.append("south")
    return touches


def overlaps(first, second):
    return first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="fei")
    parser.add_argument("--reference", help="a LEF whose footprint, pin names, pin shapes and supply pins "
                        "this one must repeat (a drop-in part)")
    arguments = parser.parse_args()

    try:
        width, height, pins, obstructions = read_macro(arguments.lef, arguments.macro)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.lef}: cannot check: {error}")
        return 1

    failures = []
    signals = 0
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        signals += 1
        rule = next((rule for rule in PIN_RULES if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[0])),
                    None)
        if rule is None:
            failures.append(f"pin {name} has no edge rule")
            continue
        edge, layers = rule[1], rule[2]
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for shape in pin["shapes"]:
            if shape[0] not in layers:
                failures.append(f"pin {name} on {shape[0]}, not on {' or '.join(sorted(layers))}")
            if edge not in edge_of(shape, width, height):
                touches = edge_of(shape, width, height) or ["no edge"]
                failures.append(f"pin {name} on the {' and '.join(touches)}, not on the {edge}")

    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"supply pin {name} is missing")
            continue
        if pin["use"] != use:
            failures.append(f"supply pin {name} has USE {pin['use']}, not {use}")
        if not pin["shapes"]:
            failures.append(f"supply pin {name} has no shape")
        for layer in sorted({shape[0] for shape in pin["shapes"]} - {SUPPLY_LAYER}):
            failures.append(f"supply pin {name} on {layer}, not on {SUPPLY_LAYER}")

    # every layer that the block routes on is blocked over the whole die, which covers the macros
    for layer in BLOCKED_LAYERS:
        whole = [shape for shape in obstructions if shape[0] == layer and shape[1] <= EPSILON and
                 shape[2] <= EPSILON and shape[3] >= width - EPSILON and shape[4] >= height - EPSILON]
        if not whole:
            failures.append(f"no obstruction over the whole die on {layer}")

    # the top's straps land on the supply pins, so no obstruction may cover them
    covering = [shape for shape in obstructions if shape[0] == SUPPLY_LAYER]
    for name in SUPPLIES:
        if any(overlaps(cover, shape) for cover in covering for shape in pins.get(name, {"shapes": []})["shapes"]):
            failures.append(f"obstruction on {SUPPLY_LAYER} covers supply pin {name}")

    # a drop-in part: the same footprint, the same pins, and each pin's shapes on the same layers
    matched = ""
    if arguments.reference:
        try:
            ref_width, ref_height, ref_pins, _ = read_macro(arguments.reference, arguments.macro)
        except (OSError, ValueError) as error:
            print(f"FAIL {arguments.reference}: cannot read the reference: {error}")
            return 1
        if abs(ref_width - width) > EPSILON or abs(ref_height - height) > EPSILON:
            failures.append(f"footprint {width} x {height} um, reference {ref_width} x {ref_height} um")
        for name in sorted(set(ref_pins) - set(pins)):
            failures.append(f"pin {name} of the reference is missing")
        for name in sorted(set(pins) - set(ref_pins)):
            failures.append(f"pin {name} is not in the reference")
        for name in sorted(set(pins) & set(ref_pins)):
            def key(shapes):
                return sorted((shape[0], *(round(value, 4) for value in shape[1:])) for shape in shapes)
            if key(pins[name]["shapes"]) != key(ref_pins[name]["shapes"]):
                failures.append(f"pin {name} differs in shape or layer from the reference")
            if pins[name]["use"] != ref_pins[name]["use"]:
                failures.append(f"pin {name} has USE {pins[name]['use']}, the reference {ref_pins[name]['use']}")
        matched = f"; footprint and all {len(ref_pins)} pins equal to {arguments.reference}"

    for failure in failures[:20]:
        print(f"FAIL {arguments.lef}: {failure}")
    if len(failures) > 20:
        print(f"FAIL {arguments.lef}: {len(failures) - 20} more")
    if failures:
        return 1
    print(f"PASS {arguments.lef}: {signals} signal pins on their edges and layers, {', '.join(SUPPLIES)} on "
          f"{SUPPLY_LAYER}, {', '.join(BLOCKED_LAYERS)} blocked over the die{matched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
