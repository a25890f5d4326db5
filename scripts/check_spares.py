#!/usr/bin/env python3
"""Spare cell check of a placed or routed DEF."""
import argparse
import re
import sys

SHARE_PERCENT = (0.8, 1.5)
FARTHEST_UM = 25.0
NOT_PLACED_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set (spare_\w+|macro_halo) (?:\{([^}]*)\}|(\S+))", line)
        if match:
            values[match.group(1)] = (match.group(2) if match.group(2) is not None else match.group(3)).split()
    for name in ("spare_prefix", "spare_vt", "spare_kinds", "spare_tie"):
        if name not in values:
            raise ValueError(f"{path} does not set {name}")
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(2))
            pins = {pin.group(1): pin.group(2) for pin in re.finditer(
                r"^\s*PIN (\S+)\s*$.*?DIRECTION (\w+)", macro.group(2), re.M | re.S)}
            block = re.search(r"CLASS BLOCK", macro.group(2)) is not None
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins, block)
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="spares taken by a metal-only change, the third word of each line")
    parser.add_argument("--clock", help="the clock port whose ungated leaves clock the spare flops")
    arguments = parser.parse_args()

    try:
        plan = settings(arguments.settings)
        sizes = lef_sizes(arguments.lef)
        text = open(arguments.def_file).read()
        used = set()
        if arguments.used:
            used = {line.split()[2] for line in open(arguments.used) if line.strip()}
            if not used:
                raise ValueError(f"{arguments.used} names no spare")
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL spares: cannot check: {error}")
        return 1
    prefix = plan["spare_prefix"][0]
    suffix = f"_ASAP7_75t_{plan['spare_vt'][0]}"
    kinds = [kind + suffix for kind in plan["spare_kinds"]]
    tie = plan["spare_tie"][0] + suffix
    halo = float(plan.get("macro_halo", ["1.08"])[0])
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    rows = [tuple(int(value) for value in row.groups()) for row in
            re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        print("FAIL spares: no rows in the DEF")
        return 1
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[0] + r[2] * r[3] for r in rows) / units, max(r[1] for r in rows) / units + 0.27)
    regions = [tuple(int(value) / units for value in region.groups()) for region in re.finditer(
        r"^\s+- ports\S* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)]

    cells = {}
    placed = 0
    macros = []
    for match in re.finditer(r"^\s+- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                             text, re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units
        if master not in sizes:
            print(f"FAIL spares: no LEF for {master}")
            return 1
        width, height, _, block = sizes[master]
        if block:
            if match.group(5) not in ("N", "S", "FN", "FS"):
                width, height = height, width
            macros.append((x - halo, y - halo, x + width + halo, y + height + halo))
            continue
        if not NOT_PLACED_CELLS.match(master):
            placed += 1
        if name.startswith(prefix):
            cells[name] = (master, x, y, x + width, y + height)

    failures = []
    clusters = {}
    for name in cells:
        match = re.fullmatch(re.escape(prefix) + r"(\d+)_(tie|\d+)", name)
        if not match:
            failures.append(f"{name} is no spare of a cluster")
            continue
        clusters.setdefault(int(match.group(1)), {})[match.group(2)] = cells[name]
    if not clusters:
        print(f"FAIL spares: no spare cells named {prefix}* in {arguments.def_file}")
        return 1
    for index, members in sorted(clusters.items()):
        expected = {"tie": tie, **{str(number): kind for number, kind in enumerate(kinds, 1)}}
        got = {member: value[0] for member, value in members.items()}
        if got != expected:
            failures.append(f"cluster {index} holds {sorted(got.items())}, not its planned cells")

    # inputs on the cluster's tie net, outputs open
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    tied = set()
    wired = set()
    clocked = {}
    drivers = {}
    inputs = {}
    masters = {match.group(1): match.group(2) for match in re.finditer(
        r"^\s+- (\S+) (\S+) ", re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1), re.M)}
    for inst in used:
        if inst not in cells:
            failures.append(f"used spare {inst} is not in the layout")
    for net in re.finditer(r"^\s+- (\S+)((?:(?!^\s+- ).)*)", nets, re.M | re.S):
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net.group(2)):
            if inst == "PIN":
                drivers[net.group(1)] = ("PIN", pin)
                continue
            if arguments.clock and inst in masters and masters[inst] in sizes:
                direction = sizes[masters[inst]][2].get(pin, "")
                if direction == "OUTPUT":
                    drivers[net.group(1)] = (inst, pin)
                elif direction == "INPUT":
                    inputs.setdefault(inst, {})[pin] = net.group(1)
            if inst not in cells:
                continue
            if arguments.clock and cells[inst][0].startswith("DFF") and pin == "CLK" and inst not in used:
                clocked[inst] = net.group(1)
                continue
            direction = sizes[cells[inst][0]][2].get(pin, "")
            cluster = re.match(re.escape(prefix) + r"(\d+)_", inst).group(1)
            if inst in used:
                if net.group(1).startswith(prefix):
                    failures.append(f"used spare {inst}/{pin} is still on net {net.group(1)}")
                else:
                    wired.add((inst, pin))
            elif direction == "INPUT" and net.group(1) == f"{prefix}{cluster}_low":
                tied.add((inst, pin))
            elif not (direction == "OUTPUT" and inst == f"{prefix}{cluster}_tie" and net.group(1) == f"{prefix}{cluster}_low"):
                failures.append(f"{inst}/{pin} is on net {net.group(1)}")
    for inst, (master, *_) in cells.items():
        for pin, direction in sizes[master][2].items():
            if inst in used:
                if direction in ("INPUT", "OUTPUT") and (inst, pin) not in wired:
                    failures.append(f"used spare {inst}/{pin} is on no net of the design")
            elif arguments.clock and master.startswith("DFF") and pin == "CLK":
                if inst not in clocked:
                    failures.append(f"{inst}/CLK is on no net")
            elif direction == "INPUT" and (inst, pin) not in tied:
                failures.append(f"{inst}/{pin} is not tied")

    # each spare flop's clock net back to the port, through buffers and inverters only
    leaves = set()
    for inst, net in sorted(clocked.items()):
        path = net
        cells_on_way = 0
        inversions = 0
        for _ in range(64):
            driver = drivers.get(path)
            if driver is None:
                failures.append(f"{inst}/CLK: net {path} has no driver")
                break
            if driver[0] == "PIN":
                if driver[1] != arguments.clock:
                    failures.append(f"{inst}/CLK reaches port {driver[1]}, not {arguments.clock}")
                elif not cells_on_way:
                    failures.append(f"{inst}/CLK is on the port net itself, not on a leaf of the clock tree")
                elif inversions % 2:
                    failures.append(f"{inst}/CLK takes {arguments.clock} inverted")
                break
            master = masters[driver[0]]
            if not re.match(r"(BUF|INV|CKINV|HB)", master) or "A" not in inputs.get(driver[0], {}):
                failures.append(f"{inst}/CLK passes {driver[0]} ({master}), which is no buffer or inverter")
                break
            cells_on_way += 1
            inversions += 1 if "INV" in master else 0
            path = inputs[driver[0]]["A"]
        else:
            failures.append(f"{inst}/CLK: no port within 64 cells")
        leaves.add(net)

    def overlaps(box, other):
        return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]

    for inst, (master, *box) in sorted(cells.items()):
        if any(overlaps(box, macro) for macro in macros):
            failures.append(f"{inst} lies within {halo} um of a macro")
        if any(overlaps(box, region) for region in regions):
            failures.append(f"{inst} lies in a port register region")

    # the farthest free point of the core from the nearest cluster, on a 1 um raster
    centres = []
    for members in clusters.values():
        boxes = list(members.values())
        centres.append(((min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2,
                        (min(b[2] for b in boxes) + max(b[4] for b in boxes)) / 2))
    blocked = [(b[0] - 1.0, b[1] - 1.0, b[2] + 1.0, b[3] + 1.0) for b in macros]
    farthest = 0.0
    y = core[1]
    while y <= core[3]:
        x = core[0]
        while x <= core[2]:
            if not any(b[0] < x < b[2] and b[1] < y < b[3] for b in blocked):
                nearest = min(abs(cx - x) + abs(cy - y) for cx, cy in centres)
                if nearest > farthest:
                    farthest = nearest
                    farthest_point = (x, y)
            x += 1.0
        y += 1.0
    share = 100.0 * len(cells) / placed
    if not SHARE_PERCENT[0] <= share <= SHARE_PERCENT[1]:
        failures.append(f"spares are {share:.2f}% of the placed cells, outside {SHARE_PERCENT[0]} to {SHARE_PERCENT[1]}%")
    if farthest > FARTHEST_UM:
        failures.append(f"a free point of the core ({farthest_point[0]:.0f}, {farthest_point[1]:.0f} um) lies "
                        f"{farthest:.1f} um from the nearest cluster (limit {FARTHEST_UM})")

    for failure in failures[:15]:
        print(f"FAIL spares: {failure}")
    if len(failures) > 15:
        print(f"FAIL spares: {len(failures) - 15} more")
    if failures:
        return 1
    print(f"PASS spares: {len(clusters)} clusters, {len(cells)} cells ({share:.2f}% of {placed} placed cells), "
          f"inputs tied, outputs open, none in a macro halo or port register region, farthest free point "
          f"{farthest:.1f} um from a cluster")
    if arguments.clock:
        print(f"PASS spares: {len(clocked)} spare flops clocked from {len(leaves)} ungated leaf nets of {arguments.clock}")
    if used:
        free = {}
        for inst, (master, *_) in cells.items():
            if inst not in used:
                kind = master.replace(suffix, "")
                free[kind] = free.get(kind, 0) + 1
        print(f"PASS spares: {len(used)} used, every pin on a net of the design; left: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(free.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
