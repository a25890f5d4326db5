#!/usr/bin/env python3
"""Nets of a mapped netlist that carry a product of register outputs."""
import argparse
import glob
import gzip
import itertools
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
WORDS = 1024
MASK = (1 << WORDS) - 1


def read_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in glob.glob(pattern):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for cell in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
                for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;"
                                       r"[^{}]*?function\s*:\s*\"([^\"]+)\"", cell.group(2), re.S):
                    expression = pin.group(2).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'p["\1"]', expression)
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression.strip(), cell.group(1), "eval")
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    loads = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name.lstrip("\\"), pin)
            else:
                loads[net] = loads.get(net, 0) + 1
    return instances, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns")
    parser.add_argument("--registers", required=True, help="regular expression of the registers in the products")
    parser.add_argument("--bias", default="", help="regular expression of registers held at 0 with probability 0.5")
    parser.add_argument("--width", type=int, default=13)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    if not functions:
        print("FAIL find nets: no Liberty function read")
        return 1
    instances, drivers, loads = read_netlist(arguments.netlist)
    generator = random.Random(arguments.seed)

    def is_register(cell):
        return cell not in functions or any(kind in cell for kind in ("DFF", "SDF", "ICG", "DLL", "DHL"))

    # register outputs are free variables; QN holds the complement of the stored value
    stored = {}
    values = {}
    for name, (cell, pins) in instances.items():
        if not is_register(cell) or "QN" not in pins:
            continue
        biased = arguments.bias and re.search(arguments.bias, name)
        word = 0
        for bit in range(WORDS):
            if biased and generator.random() < 0.5:
                continue
            word |= generator.getrandbits(1) << bit
        stored[name] = word
        values[pins["QN"]] = MASK ^ word

    sys.setrecursionlimit(1000000)

    def evaluate(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in drivers or is_register(instances[drivers[net][0]][0]):
            values[net] = generator.getrandbits(WORDS)
            return values[net]
        instance, pin = drivers[net]
        cell, pins = instances[instance]
        inputs = {name: evaluate(other) for name, other in pins.items() if name not in OUTPUT_PINS and other}
        values[net] = eval(functions[cell][pin], {}, {"p": inputs}) & MASK
        return values[net]

    literals = sorted((name, word) for name, word in stored.items() if re.search(arguments.registers, name))
    if not literals:
        print("FAIL find nets: no register matches --registers")
        return 1
    products = {}
    for size in range(1, min(arguments.width, len(literals)) + 1):
        for group in itertools.combinations(literals, size):
            for signs in itertools.product((0, 1), repeat=size) if size <= 2 else [(1,) * size, (0,) * size]:
                word = MASK
                terms = []
                for (name, value), sign in zip(group, signs):
                    word &= value if sign else MASK ^ value
                    terms.append(("" if sign else "!") + name)
                # a product that the random words leave nearly constant tells nothing
                ones = bin(word).count("1")
                if ones < 16 or ones > WORDS - 16:
                    continue
                products.setdefault(word, " & ".join(terms))
                products.setdefault(MASK ^ word, "!(" + " & ".join(terms) + ")")

    found = 0
    for net in sorted(drivers):
        word = evaluate(net)
        if word in products:
            instance, _ = drivers[net]
            print(f"{net} {instances[instance][0]} {instance} loads {loads.get(net, 0)}: {products[word]}")
            found += 1
    print(f"find nets: {found} nets matched over {WORDS} random words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
