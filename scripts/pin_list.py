#!/usr/bin/env python3
"""Lists the die and every signal pin of a DEF (name, layer, rectangle in DEF units), sorted, and
writes the list or compares a DEF with a written one. A drop-in part must give the same list
(--check); a part for another outline must give every pin the same edge and layer, and the same
order along each edge by the pin's centre (--check-order)."""
import argparse
import re
import sys


def pin_list(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ([^;]*);", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError("no UNITS, DIEAREA or PINS section")
    lines = [f"units {units.group(1)}", "die " + " ".join(re.findall(r"-?\d+", die.group(1)))]
    pins = []
    for entry in section.group(1).split(" ;\n"):
        name = re.match(r"\s*-\s+(\S+)\s", entry)
        if not name or re.search(r"USE (POWER|GROUND)", entry):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place or place.group(3) != "N":
            raise ValueError(f"cannot read the shape and place of pin {name.group(1)}")
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        pins.append(f"pin {name.group(1).replace(chr(92), '')} {shape.group(1)} {x + x1} {y + y1} {x + x2} {y + y2}")
    if not pins:
        raise ValueError("no signal pins")
    return lines + sorted(pins)


def edges(lines):
    """Pins by edge of the die, each edge's pins in order of their centre along it, with layers."""
    die = [int(value) for value in next(line for line in lines if line.startswith("die ")).split()[1:]]
    found = {"west": [], "east": [], "south": [], "north": []}
    for line in lines:
        if not line.startswith("pin "):
            continue
        _, name, layer, x1, y1, x2, y2 = line.split()
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if x1 == die[0]:
            edge, centre = "west", y1 + y2
        elif x2 == die[2]:
            edge, centre = "east", y1 + y2
        elif y1 == die[1]:
            edge, centre = "south", x1 + x2
        elif y2 == die[3]:
            edge, centre = "north", x1 + x2
        else:
            raise ValueError(f"pin {name} is on no edge of the die")
        found[edge].append((centre, name, layer))
    for pins in found.values():
        pins.sort()
        for (centre, name, _), (next_centre, next_name, _) in zip(pins, pins[1:]):
            if centre == next_centre:
                raise ValueError(f"pins {name} and {next_name} share a place along their edge")
    return found


def check_order(def_file, found, reference):
    try:
        expected = [line for line in open(reference).read().splitlines() if line and not line.startswith("#")]
        now, before = edges(found), edges(expected)
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL {def_file}: cannot compare pin order with {reference}: {error}")
        return 1
    failures = []
    for edge in before:
        names_now = [(name, layer) for _, name, layer in now[edge]]
        names_before = [(name, layer) for _, name, layer in before[edge]]
        if names_now == names_before:
            continue
        if sorted(names_now) != sorted(names_before):
            moved = sorted(set(names_now) ^ set(names_before))
            failures.append(f"the {edge} edge differs in its pins or their layers: {moved[:4]}")
        else:
            first = next(i for i, (a, b) in enumerate(zip(names_now, names_before)) if a != b)
            failures.append(f"the {edge} edge differs in order from place {first}: {names_now[first][0]} "
                            f"where {reference} has {names_before[first][0]}")
    for failure in failures:
        print(f"FAIL {def_file}: {failure}")
    if failures:
        return 1
    print(f"PASS {def_file}: {sum(len(pins) for pins in now.values())} signal pins on the edges, layers and in the "
          f"order along each edge of {reference}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", help="write the list, headed by the comment given with --source")
    group.add_argument("--check", help="compare with a written list")
    group.add_argument("--check-order", help="compare edges, layers and order along each edge with a written list")
    parser.add_argument("--source", default="", help="what the written list was taken from")
    arguments = parser.parse_args()

    try:
        found = pin_list(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.def_file}: cannot list pins: {error}")
        return 1
    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write(f"# generated by scripts/pin_list.py from {arguments.source}\n")
            handle.write("\n".join(found) + "\n")
        return 0
    if arguments.check_order:
        return check_order(arguments.def_file, found, arguments.check_order)
    try:
        expected = [line for line in open(arguments.check).read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        print(f"FAIL {arguments.check}: {error.strerror}")
        return 1
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    for line in missing[:10]:
        print(f"FAIL {arguments.def_file}: lacks '{line}'")
    for line in extra[:10]:
        print(f"FAIL {arguments.def_file}: has '{line}', which {arguments.check} lacks")
    if missing or extra:
        return 1
    print(f"PASS {arguments.def_file}: die and {len(found) - 2} signal pins equal to {arguments.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
