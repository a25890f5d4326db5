#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import sys

RELEASED = ["fakeregfile_64x64", "fakeram7_128x64"]
WITHDRAWN = ["fakeregfile_128x64"]
SUPPLIES = {"VDD", "VSS"}


def fail(message):
    print(f"memory release: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def add_bit(pins, name, index, direction, origin):
    bits = pins.setdefault(name, {"bits": set(), "direction": direction})
    if bits["direction"] != direction:
        fail(f"{origin}: pin {name} is both {bits['direction']} and {direction}")
    bits["bits"].add(index)


def lef_pins(path, macro):
    text = read(path)
    match = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} holds no macro {macro}")
    pins = {}
    for block in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", match.group(1), re.M | re.S):
        name, body = block.group(1), block.group(2)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        if not direction:
            fail(f"{path}: pin {name} has no direction")
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            add_bit(pins, bit.group(1), int(bit.group(2)), direction.group(1).lower(), path)
        else:
            add_bit(pins, name, None, direction.group(1).lower(), path)
    return pins


def liberty_pins(path, macro):
    text = read(path)
    widths = {}
    for block in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", block.group(2))
        low = re.search(r"bit_to\s*:\s*(\d+)", block.group(2))
        if width:
            widths[block.group(1)] = (int(width.group(1)), int(low.group(1)) if low else 0)
    if not re.search(rf"cell\s*\(\s*{macro}\s*\)", text):
        fail(f"{path} holds no cell {macro}")
    pins = {}
    for block in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text):
        kind, name = block.groups()
        body = text[block.end():block.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            fail(f"{path}: {kind} {name} has no direction")
        if kind == "pin":
            add_bit(pins, name, None, direction.group(1), path)
            continue
        bus_type = re.search(r"bus_type\s*:\s*(\w+)", body)
        if not bus_type or bus_type.group(1) not in widths:
            fail(f"{path}: bus {name} has no known bus_type")
        width, low = widths[bus_type.group(1)]
        for index in range(low, low + width):
            add_bit(pins, name, index, direction.group(1), path)
    return pins


def model_pins(path, macro):
    text = re.sub(r"//.*", "", read(path))
    match = re.search(rf"\bmodule\s+{macro}\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"{path} holds no module {macro} with an ANSI port list")
    pins = {}
    for port in match.group(1).split(","):
        words = re.fullmatch(
            r"\s*(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)\s*", port)
        if not words:
            fail(f"{path}: cannot read port '{port.strip()}'")
        direction, high, low, name = words.groups()
        if high is None:
            add_bit(pins, name, None, direction, path)
        else:
            for index in range(int(low), int(high) + 1):
                add_bit(pins, name, index, direction, path)
    return pins


def compare(macro, views):
    names = list(views)
    reference = views[names[0]]
    for other in names[1:]:
        pins = views[other]
        for name in sorted(set(reference) | set(pins)):
            if name not in pins or name not in reference:
                where = other if name not in pins else names[0]
                fail(f"{macro}: pin {name} is missing from the {where}")
            if reference[name]["direction"] != pins[name]["direction"]:
                fail(f"{macro}: pin {name} is {reference[name]['direction']} in the {names[0]}"
                     f" and {pins[name]['direction']} in the {other}")
            if reference[name]["bits"] != pins[name]["bits"]:
                fail(f"{macro}: pin {name} has other bits in the {names[0]} and the {other}")
    return sum(len(pin["bits"]) for pin in reference.values())


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--out", default="build/release")
    arguments = parser.parse_args()

    lef_out = os.path.join(arguments.out, "lef")
    lib_out = os.path.join(arguments.out, "lib")

    # start empty, so that no earlier copy of a withdrawn view survives
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(lef_out)
    os.makedirs(lib_out)

    manifest = []
    for macro in RELEASED:
        lef = os.path.join(arguments.platform, "lef", f"{macro}.lef")
        lib = os.path.join(arguments.platform, "lib", "NLDM", f"{macro}.lib")
        model = os.path.join(arguments.models, f"{macro}.sv")
        bits = compare(macro, {
            "LEF": lef_pins(lef, macro),
            "Liberty": liberty_pins(lib, macro),
            "model": model_pins(model, macro),
        })
        shutil.copyfile(lef, os.path.join(lef_out, f"{macro}.lef"))
        shutil.copyfile(lib, os.path.join(lib_out, f"{macro}.lib"))
        manifest.append(f"{macro} {bits} signal pins lef {digest(lef)} lib {digest(lib)}")
        print(f"memory release: {macro}: {bits} signal pins agree in LEF, Liberty and model")

    for macro in WITHDRAWN:
        for folder in (lef_out, lib_out):
            for name in os.listdir(folder):
                if macro in name:
                    fail(f"withdrawn view {name} found in {folder}")
        manifest.append(f"{macro} withdrawn")

    with open(os.path.join(arguments.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(manifest) + "\n")


if __name__ == "__main__":
    main()
