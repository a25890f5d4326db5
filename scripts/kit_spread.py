#!/usr/bin/env python3
"""Slow and fast corner delays of the ASAP7 registers and buffers against typical."""

import argparse
import glob
import gzip
import os
import re
import sys

CORNERS = ("TT", "SS", "FF")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
GROUPS = {"DFF": "SEQ", "SDF": "SEQ", "BUF": "INVBUF", "HB": "INVBUF"}
COLUMNS = ("cell", "from_pin", "to_pin", "edge", "slew_ps", "load_ff")
SLEW, LOAD = "input_net_transition", "total_output_net_capacitance"
TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;\n]*?)[ \t]*(?:;|(?=\n))|(\w+)\s*\(([^)]*)\)[ \t]*;?)')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_points(path):
    if not os.path.isfile(path):
        fail(f"no points file {path}")
    with open(path) as points_file:
        lines = [line.rstrip("\n") for line in points_file if line.strip()]
    if not lines:
        fail(f"points file {path} is empty")
    header = lines[0].split("\t")
    if sorted(header) != sorted(COLUMNS):
        fail(f"{path}: header must hold the columns {' '.join(COLUMNS)}")
    points = []
    for number, line in enumerate(lines[1:], 2):
        fields = dict(zip(header, line.split("\t")))
        try:
            slew, load = float(fields["slew_ps"]), float(fields["load_ff"])
            if len(line.split("\t")) != len(header) or fields["edge"] not in ("rise", "fall"):
                raise ValueError
        except (KeyError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
        if not (0 <= slew < float("inf") and 0 <= load < float("inf")):
            fail(f"{path}:{number}: slew or load out of range in '{line}'")
        points.append((fields["cell"], fields["from_pin"], fields["to_pin"], fields["edge"], slew, load))
    if not points:
        fail(f"points file {path} holds no points")
    return points


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def bracket(axis, wanted):
    # Points past either end of an index take the end point, since the timer extrapolates from it.
    start = max([i for i, value in enumerate(axis) if value <= min(wanted)], default=0)
    end = min([i for i, value in enumerate(axis) if value >= max(wanted)], default=len(axis) - 1)
    if start == end:
        end, start = (end + 1, start) if end + 1 < len(axis) else (end, max(start - 1, 0))
    return axis[start:end + 1]


class Library:
    def __init__(self, path):
        self.name = os.path.basename(path)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib_file:
            self.text = re.sub(r"/\*.*?\*/", "", lib_file.read(), flags=re.S).replace("\\\n", " ")
        first_cell = re.search(r"\bcell\s*\(", self.text)
        head = self.text[:first_cell.start()] if first_cell else self.text
        self.cells = {}

        # units and conditions
        time_unit = re.search(r'\btime_unit\s*:\s*"?([^";]+)"?\s*;', head)
        load_unit = re.search(r"\bcapacitive_load_unit\s*\(([^)]*)\)", head)
        if not time_unit or time_unit.group(1).strip() != "1ps":
            fail(f"{self.name}: time unit is not 1ps")
        if not load_unit or load_unit.group(1).replace(" ", "").lower() != "1,ff":
            fail(f"{self.name}: load unit is not 1 fF")
        default = re.search(r'\bdefault_operating_conditions\s*:\s*"?(\w+)', head)
        conditions = re.findall(r'\boperating_conditions\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', head)
        chosen = [item for item in conditions if default and item[0] == default.group(1)] or conditions
        if len(chosen) != 1:
            fail(f"{self.name}: no single operating condition in the header")
        self.condition = chosen[0][0]
        self.pvt = {}
        for key in ("process", "voltage", "temperature"):
            match = re.search(rf"\b{key}\s*:\s*([-\d.eE+]+)\s*;", chosen[0][1])
            if not match:
                fail(f"{self.name}: operating condition {self.condition} has no {key}")
            self.pvt[key] = match.group(1)

        # table templates
        self.templates = {}
        for name, body in re.findall(r'\blu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', head):
            variables = dict(re.findall(r"\b(variable_[12])\s*:\s*(\w+)", body))
            indices = dict(re.findall(r"\b(index_[12])\s*\(([^)]*)\)", body))
            self.templates[name] = ((variables.get("variable_1"), variables.get("variable_2")), indices)

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        start = re.search(rf'\bcell\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', self.text)
        if not start:
            fail(f"cell {name} is not in {self.name}")
        node, stack, position = {"kind": "cell", "attributes": {}, "groups": []}, [], start.end()
        while True:
            match = TOKEN.match(self.text, position)
            if not match:
                excerpt = " ".join(self.text[position:position + 60].split())
                fail(f"{self.name}: cannot parse cell {name} near '{excerpt}'")
            position = match.end()
            if match.group(1):
                child = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
                node["groups"].append(child)
                stack.append(node)
                node = child
            elif match.group(3) and stack:
                node = stack.pop()
            elif match.group(3):
                self.cells[name] = node
                return node
            elif match.group(4):
                node["attributes"][match.group(4)] = match.group(5)
            else:
                node["attributes"][match.group(6)] = match.group(7)

    def table(self, cell_name, from_pin, to_pin, kind, register):
        where = f"{self.name}: {cell_name} {from_pin}->{to_pin} {kind}"
        pins = [group for group in self.cell(cell_name)["groups"] if group["kind"] == "pin" and group["name"] == to_pin]
        arcs = [group for pin in pins for group in pin["groups"] if group["kind"] == "timing"
                and from_pin in group["attributes"].get("related_pin", "").strip('"').split()
                and any(table["kind"] == kind for table in group["groups"])]
        if len(arcs) != 1:
            fail(f"{where}: {len(arcs)} timing groups found, expected one")
        timing_type = arcs[0]["attributes"].get("timing_type", "combinational")
        if timing_type not in (("rising_edge", "falling_edge") if register else ("combinational",)):
            fail(f"{where}: arc is of type {timing_type}")
        table = next(group for group in arcs[0]["groups"] if group["kind"] == kind)
        if table["name"] not in self.templates:
            fail(f"{where}: template '{table['name']}' is not in the header")
        variables, indices = self.templates[table["name"]]
        try:
            first = numbers(table["attributes"].get("index_1") or indices["index_1"])
            second = numbers(table["attributes"].get("index_2") or indices["index_2"])
            values = [numbers(row) for row in re.findall(r'"[^"]*"', table["attributes"]["values"])]
        except (KeyError, ValueError):
            fail(f"{where}: cannot parse the table")
        if len(values) != len(first) or any(len(row) != len(second) for row in values):
            fail(f"{where}: values are not {len(first)} by {len(second)}")

        # either axis order
        if variables == (SLEW, LOAD):
            slews, loads = first, second
            entries = {(slew, load): values[i][j] for i, slew in enumerate(first) for j, load in enumerate(second)}
        elif variables == (LOAD, SLEW):
            slews, loads = second, first
            entries = {(slew, load): values[j][i] for j, load in enumerate(first) for i, slew in enumerate(second)}
        else:
            fail(f"{where}: template {table['name']} has the variables {variables[0]} and {variables[1]}")
        if any(b <= a for axis in (slews, loads) for a, b in zip(axis, axis[1:])):
            fail(f"{where}: index is not ascending")
        return slews, loads, entries


def find_library(lib_dir, group, flavour, corner, cache):
    # Links are resolved first because the kit holds one file under two dates (SIMPLE RVT FF).
    pattern = os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*")
    paths = {os.path.realpath(path) for path in glob.glob(pattern) if re.search(r"\.lib(\.gz)?$", path)}
    if len(paths) != 1:
        fail(f"{len(paths)} files match {pattern}.lib, expected one")
    path = paths.pop()
    if path not in cache:
        cache[path] = Library(path)
    return cache[path]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    options = parser.parse_args()
    if not os.path.isdir(options.lib_dir):
        fail(f"no library folder {options.lib_dir}")

    # registers and buffers only
    arcs, left_out = {}, {}
    for cell, from_pin, to_pin, edge, slew, load in read_points(options.points):
        group = next((GROUPS[prefix] for prefix in GROUPS if cell.startswith(prefix)), None)
        if group:
            arcs.setdefault((cell, from_pin, to_pin, edge, group), []).append((slew, load))
        else:
            left_out[cell] = left_out.get(cell, 0) + 1
    for group, label in (("SEQ", "register"), ("INVBUF", "buffer")):
        if not any(key[4] == group for key in arcs):
            fail(f"no {label} point in {options.points}")

    # entries of every corner
    cache, rows, outside, used = {}, [], 0, {corner: set() for corner in CORNERS}
    for (cell, from_pin, to_pin, edge, group), spots in sorted(arcs.items()):
        suffix = SUFFIX.search(cell)
        if not suffix:
            fail(f"cell {cell} has no RVT, LVT or SLVT suffix")
        flavour = FLAVOURS[suffix.group(1)]
        tables = {}
        for corner in CORNERS:
            library = find_library(options.lib_dir, group, flavour, corner, cache)
            used[corner].add(library)
            tables[corner] = library.table(cell, from_pin, to_pin, f"cell_{edge}", group == "SEQ")
        slews, loads, _ = tables["TT"]
        for corner in ("SS", "FF"):
            if tables[corner][:2] != (slews, loads):
                fail(f"{cell} {from_pin}->{to_pin} cell_{edge}: {corner} index differs from TT")
        outside += sum(not (slews[0] <= s <= slews[-1] and loads[0] <= l <= loads[-1]) for s, l in spots)
        for slew in bracket(slews, [s for s, _ in spots]):
            for load in bracket(loads, [l for _, l in spots]):
                values = {corner: tables[corner][2][(slew, load)] for corner in CORNERS}
                if min(values.values()) <= 0:
                    fail(f"{cell} {from_pin}->{to_pin} {edge} at {slew:g} ps, {load:g} fF: non-positive delay {values}")
                rows.append((cell, flavour, f"{from_pin}->{to_pin}", edge, slew, load, values["TT"], values["SS"],
                             values["FF"], values["SS"] / values["TT"], values["FF"] / values["TT"]))

    with open(options.out, "w") as out_file:
        out_file.write("cell\tvt\tarc\tedge\tslew_ps\tload_ff\ttt_ps\tss_ps\tff_ps\tss_tt\tff_tt\n")
        for row in rows:
            out_file.write("\t".join([*row[:4], *(f"{value:g}" for value in row[4:9]),
                                      f"{row[9]:.4f}", f"{row[10]:.4f}"]) + "\n")

    # summary
    for corner in CORNERS:
        for library in sorted(used[corner], key=lambda item: item.name):
            pvt = library.pvt
            print(f"{corner} {library.name}: {library.condition}, process {pvt['process']}, "
                  f"{pvt['voltage']} V, {pvt['temperature']} C")
    print(f"cells read: {' '.join(sorted({row[0] for row in rows}))}")
    print(f"flavours read: {' '.join(sorted({row[1] for row in rows}))}")
    if left_out:
        print(f"left out, neither register nor buffer: {sum(left_out.values())} points of "
              f"{' '.join(sorted(left_out))}")
    print(f"arcs {len(arcs)}, entries {len(rows)}, points outside the table index {outside}")
    for column, label in ((9, "SS"), (10, "FF")):
        for name, pick in (("least", min), ("greatest", max)):
            row = pick(rows, key=lambda item: item[column])
            print(f"{label}/TT {name} {row[column]:.4f} at {row[0]} {row[2]} {row[3]}, "
                  f"{row[4]:g} ps, {row[5]:g} fF (TT {row[6]:g} ps)")
    for column, label in ((9, "SS"), (10, "FF")):
        print(f"{label}_RATIO_MIN {min(row[column] for row in rows):.4f}")
        print(f"{label}_RATIO_MAX {max(row[column] for row in rows):.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
