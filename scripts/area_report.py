#!/usr/bin/env python3
"""Area tables of one layout, for sizing a floorplan from it."""

import argparse
import collections
import glob
import os
import re
import sys
import types

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = [os.path.join(KIT_LEF, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
RELEASE_LEF = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "release", "lef")
FILL = re.compile(r"^(FILLER|DECAP)")
VT = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")
SCAN_FLOP = re.compile(r"^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$")

# cells the layout adds, by instance name, in order of precedence
ADDED = [
    ("scan lockup latches", r"^scan_lockup_"),
    ("scan-out buffers", r"^scan_out_buffer_"),
    ("clock tree buffers", r"^clk(buf|load|inv)_"),
    ("port buffers", r"^(input|output)\d+$"),
    ("repair buffers", r"^(rebuffer|load_slew|split|wire|max_cap|max_length|max_slew)\d+$"),
    ("hold buffers", r"^hold\d+$"),
    ("logic rebuilt for timing", r"^remap\d+$"),
    ("spare cells", r"^spare_"),
    ("tap cells", r"^TAP_"),
    ("row end cells", r"^PHY_EDGE_ROW_"),
]
TIE_CAUSE = "tie cells, one per load"


class InputError(Exception):
    pass


def read_lefs(paths):
    """Size in nm and pin directions of every MACRO, and the names of the block macros."""
    cells, blocks = {}, set()
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
            if not size:
                raise InputError(f"{path}: MACRO {name} has no SIZE")
            pins = dict(re.findall(r"^\s*PIN (\S+)\s*$.*?DIRECTION (\w+)", body, re.M | re.S))
            width, height = (round(float(value) * 1000) for value in size.groups())
            cells[name] = (width, height, pins)
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                blocks.add(name)
    if not cells:
        raise InputError("no MACRO in the LEF files")
    return cells, blocks


def read_netlist(path):
    """Instances as name: (master, {pin: net}); names lose the escape backslash."""
    instances, current, ended = {}, None, False
    for line in open(path):
        line = line.strip()
        if current is not None:
            pin = re.match(r"\.(\w+)\s*\((.*)\)\s*,?$", line)
            if pin:
                current[pin.group(1)] = pin.group(2).strip()
            elif line == ");":
                current = None
            elif line:
                raise InputError(f"{path}: unexpected line in an instance: {line}")
            continue
        header = re.match(r"^([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($", line)
        if header and header.group(1) not in ("module", "input", "output", "wire"):
            current = {}
            instances[header.group(2).lstrip("\\")] = (header.group(1), current)
        ended = ended or line == "endmodule"
    if not ended or current is not None:
        raise InputError(f"{path}: netlist ends before endmodule")
    return instances


def read_def(path):
    text = open(path).read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise InputError(f"{path}: no END DESIGN, the file is truncated")
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not scale or scale.group(1) != "1000":
        raise InputError(f"{path}: expected UNITS DISTANCE MICRONS 1000")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if not match:
            raise InputError(f"{path}: component not placed: {statement.strip()[:80]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS declares {section.group(1)}, found {len(components)}")
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    return components, rows


def box(cells, master, x, y, orient):
    width, height, _ = cells[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def area(cells, master):
    return cells[master][0] * cells[master][1]


def threshold(master):
    match = VT.match(master)
    return match.group(2) if match else None


def check_masters(cells, masters, where):
    unknown = collections.Counter(master for master in masters if master not in cells)
    if unknown:
        listing = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(5))
        raise InputError(f"{where}: cell masters that no LEF file defines: {listing}")


def units_of(instances, cells, blocks):
    """Unit of each synthesized instance; unnamed logic takes the unit of its nearest named load,
    or failing that of its nearest named driver (inverters in front of output ports, dead logic)."""
    unit = {name: name.split(".")[0] for name in instances if "." in name}
    pins_on = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            pins_on[net].append((name, cells[master][2].get(pin)))
    for inward, outward in (("INPUT", "OUTPUT"), ("OUTPUT", "INPUT")):
        queue = collections.deque(unit)
        while queue:
            name = queue.popleft()
            master, pins = instances[name]
            for pin, net in pins.items():
                if cells[master][2].get(pin) != inward:
                    continue
                for other, direction in pins_on[net]:
                    if direction == outward and other not in unit:
                        unit[other] = unit[name]
                        queue.append(other)
    for name, (master, _) in instances.items():
        if name not in unit and master not in blocks:
            unit[name] = "(not connected)"
    return unit


def added_cause(name, master):
    for cause, pattern in ADDED:
        if re.match(pattern, name):
            return cause
    if master.startswith("TIE"):
        return TIE_CAUSE
    return "unclassified"


def um2(value):
    return value / 1e6


def free_area(rows, sites, halos, low, high):
    """Row area between low and high that no macro halo covers."""
    total = 0
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height, _ = sites[site]
        left, right = x, x + (count_x - 1) * step_x + width
        for index in range(count_y):
            bottom = max(y + index * step_y, low)
            top = min(y + index * step_y + height, high)
            if bottom >= top:
                continue

            # halo edges cut the row into strips, each crossed by one set of halos
            edges = sorted({bottom, top} | {edge for halo in halos for edge in (halo[1], halo[3]) if bottom < edge < top})
            for strip_bottom, strip_top in zip(edges, edges[1:]):
                spans = sorted((max(halo[0], left), min(halo[2], right)) for halo in halos
                               if halo[1] <= strip_bottom and halo[3] >= strip_top)
                blocked, reach = 0, left
                for start, end in spans:
                    blocked += max(0, end - max(start, reach))
                    reach = max(reach, end)
                total += (strip_top - strip_bottom) * (right - left - blocked)
    return total


def read_layout(options):
    lefs = options.lef or CELL_LEFS + sorted(glob.glob(os.path.join(RELEASE_LEF, "*.lef")))
    cells, blocks = read_lefs(lefs)
    sites = {}
    for path in lefs:
        for site in re.finditer(r"^SITE (\S+)\s*$.*?SIZE\s+(\S+)\s+BY\s+(\S+)", open(path).read(), re.M | re.S):
            sites[site.group(1)] = (round(float(site.group(2)) * 1000), round(float(site.group(3)) * 1000), {})
    netlist = options.netlist or os.path.join(options.layout, "1_synth.v")
    final_def = options.def_file or os.path.join(options.layout, "6_final.def")
    instances = read_netlist(netlist)
    check_masters(cells, (master for master, _ in instances.values()), netlist)
    components, rows = read_def(final_def)
    check_masters(cells, (master for master, *_ in components.values()), final_def)
    check_masters(sites, (row[0] for row in rows), final_def + " rows")
    layout = types.SimpleNamespace(netlist=netlist, final_def=final_def, cells=cells, blocks=blocks, sites=sites,
                                   instances=instances, components=components, rows=rows)
    layout.unit = units_of(instances, cells, blocks)

    # standard cells of the final layout, by unit or by the cause that added them
    layout.group = {}
    for name, (master, *_) in components.items():
        if master in blocks or FILL.match(master):
            continue
        layout.group[name] = layout.unit[name] if name in instances else added_cause(name, master)
    layout.cell_area = sum(area(cells, components[name][0]) for name in layout.group)
    layout.synthesized = collections.Counter()
    for name, (master, _) in instances.items():
        if master not in blocks:
            layout.synthesized[layout.unit[name]] += area(cells, master)
    return layout


def unit_table(layout):
    placed, counts = collections.Counter(), collections.Counter()
    for name, key in layout.group.items():
        placed[key] += area(layout.cells, layout.components[name][0])
        counts[key] += 1
    units = sorted(set(layout.unit[name] for name in layout.group if name in layout.instances))
    added = sorted((key for key in placed if key not in units), key=lambda key: -placed[key])
    lines = ["Placed standard-cell area by unit (um2)", "",
             f"{'unit':<28}{'cells':>8}{'synthesized':>13}{'placed':>11}{'share':>8}"]
    for key in units:
        lines.append(f"{key:<28}{counts[key]:>8}{um2(layout.synthesized[key]):13.2f}{um2(placed[key]):11.2f}"
                     f"{100 * placed[key] / layout.cell_area:7.1f}%")
    lines.append("added by the layout:")
    for key in added:
        lines.append(f"{'  ' + key:<28}{counts[key]:>8}{'':13}{um2(placed[key]):11.2f}"
                     f"{100 * placed[key] / layout.cell_area:7.1f}%")
    fill = [master for master, *_ in layout.components.values() if FILL.match(master)]
    macros = sum(1 for master, *_ in layout.components.values() if master in layout.blocks)
    lines += [f"{'cell area':<28}{len(layout.group):>8}{um2(sum(layout.synthesized.values())):13.2f}"
              f"{um2(layout.cell_area):11.2f}",
              f"{'fill and decap cells':<28}{len(fill):>8}{'':13}"
              f"{um2(sum(area(layout.cells, master) for master in fill)):11.2f}",
              f"{'macros':<28}{macros:>8}"]
    return lines


def band_table(layout, band_options, halo_um):
    bands = []
    for text in band_options:
        match = re.match(r"^(\w+):([\d.]+):([\d.]+)$", text)
        if not match or float(match.group(2)) >= float(match.group(3)):
            raise InputError(f"band {text}: expected NAME:Y1:Y2 in um with Y1 below Y2")
        bands.append((match.group(1), round(float(match.group(2)) * 1000), round(float(match.group(3)) * 1000)))
    ordered = sorted(bands, key=lambda band: band[1])
    for first, second in zip(ordered, ordered[1:]):
        if second[1] < first[2]:
            raise InputError(f"bands {first[0]} and {second[0]} overlap")

    halo = round(halo_um * 1000)
    halos = []
    boxes = []
    for master, x, y, orient in layout.components.values():
        left, bottom, right, top = box(layout.cells, master, x, y, orient)
        if master in layout.blocks:
            halos.append((left - halo, bottom - halo, right + halo, top + halo))
        else:
            boxes.append(("fill" if FILL.match(master) else "cells", left, bottom, right, top))

    lines = [f"Placed standard-cell area by band (um2, macro halo {halo_um} um)", "",
             f"{'band':<10}{'y1 um':>9}{'y2 um':>9}{'cells':>11}{'fill':>11}{'free':>11}{'density':>9}"]
    in_bands = 0
    for band_name, low, high in bands:
        inside = collections.Counter()
        for kind, left, bottom, right, top in boxes:
            inside[kind] += (right - left) * max(0, min(top, high) - max(bottom, low))
        free = free_area(layout.rows, layout.sites, halos, low, high)
        in_bands += inside["cells"]
        density = f"{100 * inside['cells'] / free:8.1f}%" if free else f"{'-':>9}"
        lines.append(f"{band_name:<10}{low / 1000:9.2f}{high / 1000:9.2f}{um2(inside['cells']):11.2f}"
                     f"{um2(inside['fill']):11.2f}{um2(free):11.2f}{density}")
    lines += [f"{'outside the bands':<28}{um2(layout.cell_area - in_bands):11.2f}",
              "Free area is row area less the macros and their halos."]
    return lines


def growth_table(layout):
    cells = layout.cells
    causes, counts = collections.Counter(), collections.Counter()
    threshold_swaps = 0
    for name, (master, _) in layout.instances.items():
        if master in layout.blocks:
            continue
        if name not in layout.components:
            causes["removed by the layout"] -= area(cells, master)
            counts["removed by the layout"] += 1
            continue
        final = layout.components[name][0]

        # the scan swap keeps drive and threshold, so any other change is sizing
        flop = SCAN_FLOP.match(master)
        if flop and final.startswith("SDF"):
            scan_master = f"SDF{flop.group(1)}x{flop.group(2)}_ASAP7_75t_{flop.group(3)}"
            causes["scan flops"] += area(cells, scan_master) - area(cells, master)
            counts["scan flops"] += 1
            master = scan_master

        change = area(cells, final) - area(cells, master)
        if change:
            key = "upsized" if change > 0 else "downsized"
            causes[key] += change
            counts[key] += 1
        if threshold(final) != threshold(master):
            threshold_swaps += 1

    unclassified = []
    for name, key in layout.group.items():
        if name not in layout.instances:
            causes[key] += area(cells, layout.components[name][0])
            counts[key] += 1
            if key == "unclassified":
                unclassified.append(f"  {name} {layout.components[name][0]}")

    before = sum(layout.synthesized.values())
    synthesized_cells = sum(1 for master, _ in layout.instances.values() if master not in layout.blocks)
    order = ["scan flops", "scan lockup latches", "scan-out buffers", "clock tree buffers", "port buffers",
             "repair buffers", "hold buffers", "logic rebuilt for timing", "upsized", "downsized",
             "removed by the layout", TIE_CAUSE, "spare cells", "tap cells", "row end cells", "unclassified"]
    lines = ["Cell area growth from synthesis to the final layout (um2)", "",
             f"{'':<28}{'cells':>8}{'area':>11}{'share':>11}",
             f"{'synthesized cell area':<28}{synthesized_cells:>8}{um2(before):11.2f}{100.0:10.2f}%"]
    for key in order:
        lines.append(f"  {key:<26}{counts[key]:>8}{um2(causes[key]):11.2f}{100 * causes[key] / before:10.2f}%")
    lines += [f"  {'threshold swaps':<26}{threshold_swaps:>8}{0:11.2f}{0:10.2f}%",
              f"{'final cell area':<28}{len(layout.group):>8}{um2(layout.cell_area):11.2f}"
              f"{100 * layout.cell_area / before:10.2f}%"]
    residue = before + sum(causes.values()) - layout.cell_area
    lines.append(f"check: synthesized + causes - final = {um2(residue):.6f} um2")
    if unclassified:
        lines += ["unclassified cells:"] + unclassified
    return lines, residue


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="layout directory holding 1_synth.v and 6_final.def")
    parser.add_argument("--netlist", help="synthesized netlist, instead of the layout's 1_synth.v")
    parser.add_argument("--def", dest="def_file", help="final DEF, instead of the layout's 6_final.def")
    parser.add_argument("--lef", action="append", help="LEF file; default the kit's cells and build/release/lef")
    parser.add_argument("--band", action="append", default=[], metavar="NAME:Y1:Y2")
    parser.add_argument("--halo", type=float, default=1.08, help="macro halo in um")
    parser.add_argument("--out", help="file to write the tables to")
    options = parser.parse_args()

    try:
        layout = read_layout(options)
        lines = [f"Generated by scripts/area_report.py from {layout.netlist} and {layout.final_def}", ""]
        lines += unit_table(layout) + [""]
        if options.band:
            lines += band_table(layout, options.band, options.halo) + [""]
        growth, residue = growth_table(layout)
        lines += growth
    except (InputError, OSError) as error:
        sys.exit(f"area_report: {error}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.out:
        with open(options.out, "w") as out:
            out.write(text)
    if residue:
        sys.exit("area_report: the causes do not add up to the growth")


if __name__ == "__main__":
    main()
