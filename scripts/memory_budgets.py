#!/usr/bin/env python3
"""Timing budgets of the memory arcs of one release, and its slack at the kit's corner spread."""

import argparse
import concurrent.futures
import csv
import fcntl
import glob
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
VT_ORDER = ("RVT", "LVT", "SLVT")
GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
TOLERANCE = 1.0
STEP = 5.0
# derates of the constraints on the memories (typical-only views), and of a characterized view
TYPICAL = {"delay_early": 0.90, "delay_late": 1.10, "check": 1.10}
CHARACTERIZED = {"delay_early": 0.95, "delay_late": 1.05, "check": 1.00}
SCHEMES = {"5%": CHARACTERIZED, "10%": TYPICAL}

HEADER = "# written by make memory_budgets (scripts/memory_budgets.py)\n"

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}", flush=True)


def note(text):
    print(text, flush=True)


# memory views

def liberty_groups(text, keyword):
    """(name, body) of each top-level group KEYWORD(name) { ... } in TEXT."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([\w\[\]]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        found.append((match.group(1), text[match.end():position - 1], match.start()))
    return found


def table_values(body, table):
    values = []
    for match in re.finditer(rf"\b{table}\s*\([^)]*\)\s*\{{(.*?)\}}", body, re.S):
        found = re.search(r"values\s*\((.*?)\)\s*;?", match.group(1), re.S)
        if not found:
            raise ValueError(f"{table} without values")
        values += [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", found.group(1))]
    return values


def read_view(path, cell):
    """Pins of CELL by port, and each port's flat arc values in ps."""
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    scale = {"ns": 1000.0, "ps": 1.0}.get(unit.group(1) if unit else "", None)
    if scale is None:
        raise ValueError(f"{path}: time unit not ns or ps")
    cells = [body for name, body, _ in liberty_groups(text, "cell") if name == cell]
    if len(cells) != 1:
        raise ValueError(f"{path}: cell {cell} found {len(cells)} times")
    pins = {}
    arcs = {}
    groups = liberty_groups(cells[0], "pin") + liberty_groups(cells[0], "bus")
    for name, body, _ in groups:
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        if re.search(r"\bclock\s*:\s*true", body):
            pins[name] = ("clock", name)
            continue
        kinds = {}
        for timing in timings_of(body):
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing).group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            if kind == "rising_edge":
                values = table_values(timing, "cell_rise") + table_values(timing, "cell_fall")
                arc = "c2q"
            elif kind == "setup_rising":
                values = table_values(timing, "rise_constraint") + table_values(timing, "fall_constraint")
                arc = "setup"
            elif kind == "hold_rising":
                values = table_values(timing, "rise_constraint") + table_values(timing, "fall_constraint")
                arc = "hold"
            else:
                raise ValueError(f"{cell}/{name}: timing type {kind} is not one the stage budgets")
            if not values:
                raise ValueError(f"{cell}/{name}: {arc} arc has no values")
            if max(values) != min(values):
                raise ValueError(f"{cell}/{name}: {arc} table is not flat, so one budget cannot stand for it")
            kinds[arc] = (related, values[0] * scale)
        needed = ("c2q",) if direction == "output" else ("setup", "hold")
        for arc in needed:
            if arc not in kinds:
                raise ValueError(f"{cell}/{name}: the view has no {arc} arc")
        ports = {related for related, _ in kinds.values()}
        if len(ports) != 1:
            raise ValueError(f"{cell}/{name}: arcs to more than one clock pin")
        port = ports.pop()
        pins[name] = (direction, port)
        for arc, (_, value) in kinds.items():
            previous = arcs.setdefault((port, arc), value)
            if previous != value:
                raise ValueError(f"{cell}/{name}: {arc} {value} ps differs from the port's {previous} ps")
    return pins, arcs


def timings_of(body):
    return [timing for _, timing, _ in liberty_groups(body, "timing")]


# libraries, parasitics and sessions

def cell_libraries(platform, corner, liberty_dir):
    found = []
    for vt in VT_ORDER:
        for group, date in GROUPS:
            if group == "SEQ":
                found.append(os.path.join(liberty_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_{date}.lib"))
                continue
            matches = glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib*"))
            if len(matches) != 1:
                raise FileNotFoundError(f"{group} {vt} {corner}: {len(matches)} Liberty files")
            found.append(matches[0])
    return found


def ungated_sequential(platform, liberty_dir):
    """Copies of the kit's sequential Liberty whose clock gates pass the clock unconditionally.

    The clock gates' clock-to-output arc holds a 'when' condition on the enables. Where case
    analysis keeps a gate's enables low, the timer then drops the clock behind it, and every
    register that it clocks goes untimed. Sign-off's timing removes that condition, and so
    does this copy, so that both time the same registers.
    """
    os.makedirs(liberty_dir, exist_ok=True)
    condition = re.compile(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"')
    for source in sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib"))):
        target = os.path.join(liberty_dir, os.path.basename(source))
        lines = []
        cell = pin = None
        depth = 0
        timing_depth = None
        removed = 0
        with open(source) as library:
            for line in library:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)', line)
                cell = found.group(1) if found else cell
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)', line)
                pin = found.group(1) if found else pin
                if re.match(r"\s*timing\s*\(", line):
                    timing_depth = depth
                if cell and cell.startswith("ICG") and pin == "GCLK" and timing_depth is not None and condition.match(line):
                    lines.append(re.match(r"(\s*)", line).group(1) + "\n")
                    removed += 1
                else:
                    lines.append(line)
                depth += line.count("{") - line.count("}")
                if timing_depth is not None and depth <= timing_depth:
                    timing_depth = None
        if removed == 0:
            raise ValueError(f"{source}: no clock gate condition found")
        part = f"{target}.{os.getpid()}.part"
        with open(part, "w") as copy:
            copy.writelines(lines)
        os.replace(part, target)


def run_session(timer, script, environment, log):
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(timer) + [script], env={**os.environ, **environment},
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"session failed ({result.returncode}), see {log}")
    with open(log) as output:
        for line in output:
            if line.startswith("Error") or "[ERROR" in line:
                raise RuntimeError(f"session error in {log}: {line.strip()}")


def read_session(path):
    rows = []
    ended = False
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] in ("pin_group", "class", "detail", "endpoint", "whole"):
                rows.append(fields)
            else:
                raise ValueError(f"{path}: cannot parse '{line.strip()}'")
    if not ended:
        raise ValueError(f"{path}: the session ended early")
    return rows


# sign-off's own figures

def signoff_figures(report_path):
    with open(report_path) as report:
        figures = json.load(report)["figures"]
    found = {}
    for key, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns", key)
        if match:
            found[(match.group(2), match.group(3), match.group(1))] = value * 1000.0
    return found


def signoff_endpoints(timing_dir, mode, corner):
    path = os.path.join(timing_dir, mode, corner, "sta.tsv")
    found = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] in ("setup", "hold"):
                delay = "max" if fields[2] == "setup" else "min"
                found[(delay, fields[5])] = (float(fields[4]) * 1000.0, fields[6])
    if not found:
        raise ValueError(f"{path}: no endpoint slack")
    return found


# reading the sessions

def pairs_of(text):
    words = text.split()
    return {words[index]: int(words[index + 1]) for index in range(0, len(words) - 1, 2)}


def parse_classes(results):
    """{(run, mode, corner, cell, port, class, delay): row} of every class line."""
    classes = {}
    for (mode, corner), rows in results.items():
        for row in rows:
            if row[0] != "class":
                continue
            if len(row) != 13:
                raise ValueError(f"class line with {len(row)} fields: {row}")
            _, run, cell, port, kind, delay, count, slack, start, end, _, counts, pins = row
            classes[(run, mode, corner, cell, port, kind, delay)] = {
                "count": int(count), "slack": float(slack) if slack else None, "start": start, "end": end,
                "counts": pairs_of(counts), "pins": pairs_of(pins)}
    return classes


ALLOWED = {"read": {"memory-register"}, "input": {"register-memory", "port-memory"}}


def check_pin_groups(results, views):
    """Every class path fits its class, and every pin group that is free in a mode has paths there."""
    for (mode, corner), rows in results.items():
        groups = [row for row in rows if row[0] == "pin_group"]
        lines = [row for row in rows if row[0] == "class" and row[1] == "base"]
        for row in lines:
            _, _, cell, port, kind, delay, count, *_ , counts, pins = row
            for pair, number in pairs_of(counts).items():
                if pair not in ALLOWED[kind]:
                    fail(f"{mode} {corner} {cell} {port} {kind} {delay}: {number} paths {pair} fit no class")
        for _, cell, port, pin, direction, total, constant, unloaded in groups:
            if direction == "clock":
                continue
            free = int(total) - int(constant) - int(unloaded)
            kind = "read" if direction == "output" else "input"
            for delay in ("max", "min"):
                line = [row for row in lines if row[2:6] == [cell, port, kind, delay]]
                found = pairs_of(line[0][12]).get(pin, 0) if line else 0
                if free and not found:
                    fail(f"{mode} {corner} {cell} {port} {pin}: {free} pins free in this mode and no {delay} path")
                if not free and found:
                    fail(f"{mode} {corner} {cell} {port} {pin}: held constant yet {found} {delay} paths")
            if int(constant) and corner == "SS":
                note(f"{mode}: {cell} {pin}: {constant} of {total} pins held constant, so untimed in this mode")


def check_whole(results, arguments, modes):
    if arguments.signoff_out:
        figures = signoff_figures(os.path.join(arguments.signoff_out, "report.json"))
        if arguments.record:
            record_figures(arguments.figures, arguments.name, figures,
                           os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "figures.lock"))
    else:
        figures = recorded_figures(arguments.figures, arguments.name)
    for mode, _ in modes:
        for corner in CORNERS:
            rows = results[(mode, corner)]
            for check in ("setup", "hold"):
                mine = [float(row[3]) for row in rows if row[0] == "whole" and row[1] == "base" and row[2] == check]
                theirs = figures.get((mode, corner, check))
                if len(mine) != 1 or theirs is None:
                    fail(f"whole block {check} {mode} {corner}: no figure to compare")
                    continue
                verdict = "equal" if abs(mine[0] - theirs) <= TOLERANCE else "DIFFERS"
                note(f"whole block {check} {mode} {corner}: {mine[0]:.2f} ps, sign-off {theirs:.2f} ps, {verdict}")
                if verdict != "equal":
                    fail(f"whole block {check} {mode} {corner}: {mine[0]:.2f} ps against sign-off's {theirs:.2f} ps")


def record_figures(path, name, figures, lock_path):
    """Sign-off's slack by mode and corner into the recorded table, which other releases'
    runs may be writing at the same time."""
    with open(lock_path, "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        rows = []
        if os.path.exists(path):
            with open(path) as table:
                rows = [row for row in csv.reader(table) if row and row[0] not in ("release", name) and not row[0].startswith("#")]
        rows += [[name, mode, corner, check, f"{value / 1000.0:.6f}"] for (mode, corner, check), value in sorted(figures.items())]
        with open(path + ".part", "w", newline="") as table:
            table.write("# written by make memory_budgets (scripts/memory_budgets.py --record) from sign-off's report.json\n")
            writer = csv.writer(table, lineterminator="\n")
            writer.writerow(["release", "mode", "corner", "check", "slack_ns"])
            writer.writerows(sorted(rows))
        os.replace(path + ".part", path)


def recorded_figures(path, name):
    found = {}
    with open(path) as table:
        for row in csv.DictReader(line for line in table if not line.startswith("#")):
            if row["release"] == name:
                found[(row["mode"], row["corner"], row["check"])] = float(row["slack_ns"]) * 1000.0
    if not found:
        raise SystemExit(f"FAIL {path}: no figures of {name}")
    return found


def check_endpoints(results, arguments):
    """The worst slack at each endpoint that a class reaches, against sign-off's saved timing."""
    if not arguments.signoff_out:
        fail("no sign-off output folder, so its saved timing cannot be compared")
        return
    timing = os.path.join(arguments.signoff_out, "timing")
    for (mode, corner), rows in sorted(results.items()):
        theirs = signoff_endpoints(timing, mode, corner)
        compared = worst = 0
        for row in rows:
            if row[0] != "endpoint" or row[1] != "base":
                continue
            _, _, cell, port, kind, delay, endpoint, slack, start = row
            saved = theirs.get((delay, endpoint))
            if saved is None:
                fail(f"{mode} {corner} {endpoint} ({delay}): not in sign-off's saved timing")
                continue
            difference = abs(float(slack) - saved[0])
            worst = max(worst, difference)
            compared += 1
            if difference > TOLERANCE:
                fail(f"{mode} {corner} {endpoint} ({delay}): {float(slack):.2f} ps against sign-off's {saved[0]:.2f} ps")
        note(f"endpoints {mode} {corner}: {compared} compared with sign-off's saved timing, largest difference {worst:.3f} ps")
        if not compared:
            fail(f"{mode} {corner}: no endpoint compared")


def path_clocks(path, kind):
    """Clock arrival at the start's and the end's clock pin, and the slews at the memory."""
    check = path_report(path)[0]
    launch = check["source_clock_path"][-1]["arrival"] - check["source_clock_path"][0]["arrival"]
    capture = check["target_clock_path"][-1]["arrival"] - check["target_clock_path"][0]["arrival"]
    if kind == "input":
        slews = (f"data {check['source_path'][-1]['slew'] * 1e12:.1f} ps, "
                 f"clock {check['target_clock_path'][-1]['slew'] * 1e12:.1f} ps")
    else:
        slews = (f"clock {check['source_clock_path'][-1]['slew'] * 1e12:.1f} ps, "
                 f"output {check['source_path'][0]['slew'] * 1e12:.1f} ps")
    return launch * 1e12, capture * 1e12, slews


def base_table(results, classes, out):
    details = {}
    for (mode, corner), rows in results.items():
        for row in rows:
            if row[0] == "detail" and row[1] == "base":
                details[(mode, corner) + tuple(row[2:6])] = row[6]
    with open(os.path.join(out, "classes.tsv"), "w") as table:
        table.write(HEADER)
        table.write("mode\tcorner\tcell\tport\tclass\tcheck\tpaths\tslack_ps\tstart\tend\t"
                    "launch_clock_ps\tcapture_clock_ps\tslews\n")
        for (run, mode, corner, cell, port, kind, delay), row in sorted(classes.items()):
            if run != "base":
                continue
            check = "setup" if delay == "max" else "hold"
            if row["slack"] is None:
                table.write(f"{mode}\t{corner}\t{cell}\t{port}\t{kind}\t{check}\t0\t\t\t\t\t\t\n")
                continue
            launch, capture, slews = path_clocks(details[(mode, corner, cell, port, kind, delay)], kind)
            table.write(f"{mode}\t{corner}\t{cell}\t{port}\t{kind}\t{check}\t{row['count']}\t{row['slack']:.2f}\t"
                        f"{row['start']}\t{row['end']}\t{launch:.1f}\t{capture:.1f}\t{slews}\n")
            note(f"class {mode} {corner} {cell} {port} {kind} {check}: {row['count']} paths, worst {row['slack']:.2f} ps, "
                 f"{row['start']} to {row['end']}, clock {launch:.1f} ps at the start and {capture:.1f} ps at the end, {slews}")


# budgets

# (arc, class, check, corner): the arc that a class's check bounds, and at which corner
BOUNDS = (
    ("c2q_max", "read", "max", "SS"),
    ("c2q_min", "read", "min", "SS"),
    ("c2q_min", "read", "min", "FF"),
    ("setup", "input", "max", "SS"),
    ("hold", "input", "min", "SS"),
    ("hold", "input", "min", "FF"),
)


def worst_over_modes(classes, run, corner, cell, port, kind, delay):
    found = [(row["slack"], mode, row) for (r, mode, c, ce, po, k, d), row in classes.items()
             if (r, c, ce, po, k, d) == (run, corner, cell, port, kind, delay) and row["slack"] is not None]
    return min(found, key=lambda item: item[0]) if found else None


def budget_value(arc, slack, view, scheme):
    factors = SCHEMES[scheme]
    if arc == "c2q_max":
        return (slack + TYPICAL["delay_late"] * view) / factors["delay_late"]
    if arc == "c2q_min":
        return (TYPICAL["delay_early"] * view - slack) / factors["delay_early"]
    return (slack + TYPICAL["check"] * view) / factors["check"]


def derive_budgets(classes, views):
    budgets = []
    for cell, (pins, arcs) in views.items():
        for port in sorted({port for direction, port in pins.values() if direction != "clock"}):
            for arc, kind, delay, corner in BOUNDS:
                view_arc = "c2q" if arc.startswith("c2q") else arc
                if (port, view_arc) not in arcs:
                    continue
                worst = worst_over_modes(classes, "base", corner, cell, port, kind, delay)
                if worst is None:
                    fail(f"{cell} {port} {kind} {delay} {corner}: no path to take a budget from")
                    continue
                slack, mode, row = worst
                view = arcs[(port, view_arc)]
                entry = {"cell": cell, "port": port, "arc": arc, "class": kind, "delay": delay, "corner": corner,
                         "view": view, "slack": slack, "mode": mode, "start": row["start"], "end": row["end"]}
                for scheme in SCHEMES:
                    value = budget_value(arc, slack, view, scheme)
                    # upper bounds are rounded down and lower bounds up, to 0.01 ps
                    entry[scheme] = math.ceil(value * 100) / 100 if arc == "c2q_min" else math.floor(value * 100) / 100
                budgets.append(entry)
    return budgets


def budget_table(budgets, out):
    with open(os.path.join(out, "budgets.tsv"), "w") as table:
        table.write(HEADER)
        table.write("cell\tport\tarc\tcorner\tview_ps\tbase_slack_ps\tbudget_5pct_ps\tbudget_10pct_ps\tmode\tstart\tend\n")
        for entry in budgets:
            table.write("\t".join([entry["cell"], entry["port"], entry["arc"], entry["corner"], f"{entry['view']:.1f}",
                                   f"{entry['slack']:.2f}", f"{entry['5%']:.2f}", f"{entry['10%']:.2f}",
                                   entry["mode"], entry["start"], entry["end"]]) + "\n")
            note(f"budget {entry['cell']} {entry['port']} {entry['arc']} {entry['corner']}: view {entry['view']:.1f} ps, "
                 f"{entry['5%']:.2f} ps at 5%, {entry['10%']:.2f} ps at 10% ({entry['mode']}, "
                 f"{entry['start']} to {entry['end']}, base slack {entry['slack']:.2f} ps)")


def derate_for(arc, value, view, scheme):
    """The memory cell's derate that gives ARC the view value VALUE under SCHEME."""
    factors = SCHEMES[scheme]
    if arc == "c2q_max":
        return factors["delay_late"] * value / view
    if arc == "c2q_min":
        return factors["delay_early"] * value / view
    return factors["check"] * value / view


def check_ports(budgets, cell):
    return sorted({entry["port"] for entry in budgets if entry["cell"] == cell and entry["arc"] in ("setup", "hold")})


def port_group(budgets, cell, port):
    return check_ports(budgets, cell).index(port)


def pair_runs(budgets, views, corner, scope):
    """Runs at each budget and 5 ps past it. The check derate is the cell's, so the
    two ports of a two-port memory are moved in runs of their own."""
    runs = []
    groups = range(max(len(check_ports(budgets, cell)) for cell in views))
    schemes = ("5%",) if scope == "ci" else tuple(SCHEMES)
    for scheme in schemes:
        for side in ("at", "past"):
            for group in groups:
                derates = {}
                for cell in views:
                    cell_ports = check_ports(budgets, cell)
                    port = cell_ports[group] if group < len(cell_ports) else None
                    base = TYPICAL
                    values = [base["delay_early"], base["delay_late"], base["check"], base["check"]]
                    for entry in budgets:
                        if entry["cell"] != cell or entry["corner"] != corner:
                            continue
                        if entry["arc"] in ("setup", "hold") and entry["port"] != port:
                            continue
                        value = entry[scheme]
                        if side == "past":
                            value = value - STEP if entry["arc"] == "c2q_min" else value + STEP
                        if entry["arc"] == "c2q_min" and value <= 0:
                            value = 0.0
                        slot = {"c2q_min": 0, "c2q_max": 1, "hold": 2, "setup": 3}[entry["arc"]]
                        values[slot] = derate_for(entry["arc"], value, entry["view"], scheme)
                    derates[cell] = values
                runs.append((f"pair_{scheme[:-1]}_{side}_{group}", False, derates))
    return runs


def spread_runs(views, corner, ratios):
    runs = []
    ends = ("SS_RATIO_MIN", "SS_RATIO_MAX") if corner == "SS" else ("FF_RATIO_MIN", "FF_RATIO_MAX")
    for end in ends:
        ratio = ratios[end]
        # the memory's checks scale with the kit's delays at SS and are never reduced at FF
        check = ratio if corner == "SS" else 1.0
        derates = {cell: [CHARACTERIZED["delay_early"] * ratio, CHARACTERIZED["delay_late"] * ratio, check, check]
                   for cell in views}
        runs.append((f"spread_{end.split('_')[2].lower()}", True, derates))
    return runs


def check_pairs(results, budgets, scope):
    classes = parse_classes(results)
    for entry in budgets:
        for scheme in (("5%",) if scope == "ci" else tuple(SCHEMES)):
            found = {}
            for side in ("at", "past"):
                runs = {key[0] for key in classes if key[0].startswith(f"pair_{scheme[:-1]}_{side}_")}
                # a port's checks move only in the run of its own group
                if entry["arc"] in ("setup", "hold"):
                    runs = {f"pair_{scheme[:-1]}_{side}_{port_group(budgets, entry['cell'], entry['port'])}"} & runs
                slacks = []
                for run in runs:
                    worst = worst_over_modes(classes, run, entry["corner"], entry["cell"], entry["port"], entry["class"], entry["delay"])
                    if worst is not None:
                        slacks.append(worst[0])
                found[side] = min(slacks) if slacks else None
            label = f"{entry['cell']} {entry['port']} {entry['arc']} {entry['corner']} at {scheme}"
            # the test run shows one pair, of the largest clock to output
            if scope == "ci" and entry["arc"] != "c2q_max":
                continue
            at, past = found["at"], found["past"]
            if at is None:
                fail(f"{label}: no run at the budget")
                continue
            if entry["arc"] == "c2q_min" and entry[scheme] <= 0:
                entry[f"{scheme} runs"] = f"{at:.2f} at 0 ps"
                ok = at >= 0
                note(f"{'pass' if ok else 'FAIL'} {label}: no lower bound, slack {at:.2f} ps at 0 ps")
            else:
                ok = 0 <= at < TOLERANCE and past is not None and past < 0
                entry[f"{scheme} runs"] = f"{at:.2f}, {past:.2f}" if past is not None else f"{at:.2f}, none"
                note(f"{'pass' if ok else 'FAIL'} {label}: {entry[scheme]:.2f} ps, slack {at:.2f} ps at it and "
                     f"{past if past is None else round(past, 2)} ps 5 ps past it")
            if not ok:
                fail(f"{label}: the runs do not show the budget")


# the kit's corner spread

def spread_points(results, out):
    """Stages of registers and buffers on the worst paths of every class, at TT."""
    path = os.path.join(out, "spread_points.tsv")
    seen = set()
    with open(path, "w") as points:
        points.write("cell\tfrom_pin\tto_pin\tedge\tslew_ps\tload_ff\n")
        for (mode, corner), rows in sorted(results.items()):
            if corner != "TT":
                continue
            for row in rows:
                if row[0] != "detail" or row[1] != "base":
                    continue
                checks = path_report(row[6])
                for check in checks:
                    launch = check.get("source_clock_path", []) + check.get("source_path", [])
                    for entries in (launch, check.get("target_clock_path", [])):
                        for first, second in zip(entries, entries[1:]):
                            if not first.get("instance") or first.get("instance") != second.get("instance"):
                                continue
                            cell = first["cell"]
                            line = (cell, first["pin"].rsplit("/", 1)[1], second["pin"].rsplit("/", 1)[1],
                                    f"{first['slew'] * 1e12:.2f}", f"{second.get('capacitance', 0) * 1e15:.3f}")
                            for edge in ("rise", "fall"):
                                if (line, edge) not in seen:
                                    seen.add((line, edge))
                                    points.write("\t".join(line[:3] + (edge,) + line[3:]) + "\n")
    return path


def kit_spread(arguments, points, out):
    result = subprocess.run([sys.executable, arguments.spread_script, "--points", points,
                             "--out", os.path.join(out, "spread.tsv")], capture_output=True, text=True)
    with open(os.path.join(out, "spread.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"kit spread: see {os.path.join(out, 'spread.log')}")
        return None
    ratios = dict(re.findall(r"^((?:SS|FF)_RATIO_(?:MIN|MAX)) ([\d.]+)$", result.stdout, re.M))
    if len(ratios) != 4:
        fail("kit spread: the ratios could not be read")
        return None
    for key, value in sorted(ratios.items()):
        note(f"kit spread {key} {value}")
    return {key: float(value) for key, value in ratios.items()}


def spread_table(results, budgets, views, ratios, out):
    classes = parse_classes(results)
    with open(os.path.join(out, "spread_classes.tsv"), "w") as table:
        table.write(HEADER)
        table.write("cell\tport\tclass\tcheck\tcorner\tslack_ps\tmode\trun\tstart\tend\tzero_slack_ratio\trisk\n")
        for cell, (pins, arcs) in views.items():
            for port in sorted({port for direction, port in pins.values() if direction != "clock"}):
                for kind, delay, corner in (("read", "max", "SS"), ("read", "min", "SS"), ("read", "min", "FF"),
                                            ("input", "max", "SS"), ("input", "min", "SS"), ("input", "min", "FF")):
                    found = []
                    for run in ("spread_min", "spread_max"):
                        worst = worst_over_modes(classes, run, corner, cell, port, kind, delay)
                        if worst:
                            found.append((worst[0], worst[1], run, worst[2]))
                    if not found:
                        continue
                    slack, mode, run, row = min(found, key=lambda item: item[0])
                    arc = {"read": {"max": "c2q_max", "min": "c2q_min"}, "input": {"max": "setup", "min": "hold"}}[kind][delay]
                    entry = [b for b in budgets if (b["cell"], b["port"], b["arc"], b["corner"]) == (cell, port, arc, corner)]
                    ratio = f"{entry[0]['5%'] / entry[0]['view']:.3f}" if entry else ""
                    risk = "risk" if slack < 0 else ""
                    check = "setup" if delay == "max" else "hold"
                    table.write(f"{cell}\t{port}\t{kind}\t{check}\t{corner}\t{slack:.2f}\t{mode}\t{run}\t{row['start']}\t{row['end']}\t{ratio}\t{risk}\n")
                    note(f"spread {cell} {port} {kind} {check} {corner}: {slack:.2f} ps ({mode}, {run}), zero-slack ratio {ratio} {risk}")
                    if entry:
                        entry[0][f"spread_{corner}_{check}"] = slack


def path_report(path):
    """The checks of a path report, after the timer's warnings that precede it."""
    with open(path) as report:
        text = report.read()
    start = text.find('{"checks"')
    if start < 0:
        raise ValueError(f"{path}: no path report")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        raise ValueError(f"{path}: no path")
    return checks


def binding_slews(out, entry):
    """Slews of the budget's binding path at the memory: data and clock pin for a check,
    clock pin and output load for clock to output."""
    path = os.path.join(out, "paths", f"base_{entry['mode']}_{entry['corner']}",
                        f"base.{entry['cell']}.{entry['port']}.{entry['class']}.{entry['delay']}.json")
    check = path_report(path)[0]
    if entry["class"] == "input":
        data = check["source_path"][-1]
        clock = check["target_clock_path"][-1]
        return f"data {data['slew'] * 1e12:.1f} ps, clock {clock['slew'] * 1e12:.1f} ps"
    clock = check["source_clock_path"][-1]
    output = check["source_path"][0]
    return f"clock {clock['slew'] * 1e12:.1f} ps, load {output.get('capacitance', 0) * 1e15:.2f} fF"


def summary_table(budgets, classes, out):
    ends = {}
    for (run, mode, corner, cell, port, kind, delay), row in classes.items():
        if run.startswith("spread_") and row["slack"] is not None:
            key = (cell, port, kind, delay, corner)
            ends[key] = min(ends.get(key, row["slack"]), row["slack"])
    with open(os.path.join(out, "summary.tsv"), "w") as table:
        table.write(HEADER)
        table.write("cell\tport\tarc\tcorner\tview_ps\tbudget_5pct_ps\tbudget_10pct_ps\tmode\tstart\tend\tslews\t"
                    "runs_5pct\truns_10pct\tspread_SS_ps\tspread_FF_ps\n")
        for entry in budgets:
            spread = [ends.get((entry["cell"], entry["port"], entry["class"], entry["delay"], corner)) for corner in ("SS", "FF")]
            table.write("\t".join([entry["cell"], entry["port"], entry["arc"], entry["corner"], f"{entry['view']:.1f}",
                                   f"{entry['5%']:.2f}", f"{entry['10%']:.2f}", entry["mode"], entry["start"], entry["end"],
                                   binding_slews(out, entry), entry.get("5% runs", ""), entry.get("10% runs", "")]
                                  + ["" if value is None else f"{value:.2f}" for value in spread]) + "\n")


# the enable pins of each memory, whose slews the views' tables may not reach
ENABLES = {"fakeregfile_64x64": "wen_in,ren_in", "fakeram7_128x64": "ce_in,we_in"}


def enable_slews(arguments, root, out, definition, spef, lefs, mode, libs):
    name, sdcs = mode
    table = os.path.join(out, f"enable_slews_{name}_SS.tsv")
    environment = {
        "MEMORY_LIBS": " ".join(libs), "MEMORY_LEFS": " ".join(lefs), "MEMORY_DEF": definition,
        "MEMORY_SPEF": spef, "MEMORY_MODE": name, "MEMORY_CORNER": "SS", "MEMORY_ROOT": root,
        "MEMORY_SDCS": " ".join(sdcs), "MEMORY_OUT": table,
        "MEMORY_ENABLES": " ".join(f"{cell} {pins}" for cell, pins in ENABLES.items()),
    }
    if os.path.exists(table):
        os.remove(table)
    try:
        run_session(arguments.timer, os.path.join(root, "scripts", "memory_enable_slews.tcl"), environment,
                    os.path.join(out, f"enable_slews_{name}_SS.log"))
    except RuntimeError as error:
        fail(f"enable slews: {error}")
        return 1
    worst = {}
    ended = False
    with open(table) as rows:
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "slew" and len(fields) == 5:
                key = (fields[1], fields[2])
                value = float(fields[4])
                if key not in worst or value > worst[key][0]:
                    worst[key] = (value, fields[3], worst.get(key, (0, "", 0))[2] + 1)
                else:
                    worst[key] = (worst[key][0], worst[key][1], worst[key][2] + 1)
            else:
                fail(f"enable slews: cannot parse '{line.strip()}' in {table}")
                return 1
    if not ended:
        fail(f"enable slews: {table} ended early")
        return 1
    expected = {(cell, pin) for cell, pins in ENABLES.items() for pin in pins.split(",")}
    for key in sorted(expected - set(worst)):
        fail(f"enable slews: no pin {key[1]} of {key[0]} in the layout")
    for (cell, pin), (value, where, count) in sorted(worst.items()):
        note(f"enable slew {cell} {pin} {name} SS: largest {value:.1f} ps of {count} pins, at {where}")
    note(f"{'PASS' if not failures else 'FAIL'} enable slews of {arguments.name}: {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the release's sign-off configuration")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", choices=("full", "ci"), default="full")
    parser.add_argument("--signoff-out", help="sign-off's output folder of this release, for its saved timing")
    parser.add_argument("--figures", required=True, help="sign-off's slack by mode and corner, recorded")
    parser.add_argument("--record", action="store_true", help="write sign-off's figures into --figures")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timer", required=True, help="command line of a timing session")
    parser.add_argument("--spread-script", default="scripts/kit_spread.py")
    parser.add_argument("--view-dir", help="memory views to read in place of the configuration's")
    parser.add_argument("--enable-slews", action="store_true",
                        help="report the largest slew at each memory enable pin at SS in the first mode, and stop")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    root = os.getcwd()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    with open(arguments.config, "rb") as config_file:
        config = tomllib.load(config_file)
    definition = os.path.abspath(config["files"]["def"])
    modes = [(mode["name"], mode["sdc"]) for mode in config["mode"]]

    # views
    views = {}
    lefs = []
    view_libs = {corner: [] for corner in CORNERS}
    for macro in config["macro"]:
        cell = macro["name"]
        libs = {corner: os.path.abspath(macro["lib"][role]) for corner, role in CORNERS.items()}
        if arguments.view_dir:
            libs = {corner: os.path.abspath(os.path.join(arguments.view_dir, f"{cell}.lib")) for corner in CORNERS}
        if len(set(libs.values())) != 1:
            raise SystemExit(f"FAIL {cell}: the stage budgets one view for every corner, the configuration gives several")
        try:
            views[cell] = read_view(libs["SS"], cell)
        except (ValueError, AttributeError) as error:
            fail(f"view {cell}: {error}")
            continue
        lefs.append(os.path.abspath(macro["lef"]))
        for corner in CORNERS:
            view_libs[corner].append(libs[corner])
    if failures:
        return 1
    with open(os.path.join(out, "pins.tsv"), "w") as pin_file:
        for cell, (pins, _) in views.items():
            for pin, (direction, port) in pins.items():
                pin_file.write(f"{cell}\t{pin}\t{direction}\t{port}\n")
    for cell, (pins, arcs) in views.items():
        for (port, arc), value in sorted(arcs.items()):
            note(f"view {cell} port {port} {arc} {value:.1f} ps")

    platform = arguments.platform
    liberty_dir = os.path.join(os.path.dirname(out), "liberty")
    ungated_sequential(platform, liberty_dir)
    kit_lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
        [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL", "SRAM")]
    lefs = kit_lefs + lefs

    # parasitics, one extraction for every corner
    spef = os.path.join(out, "parasitics.spef")
    inputs = [definition] + lefs + [os.path.join(platform, "setRC.tcl"), os.path.join(platform, "rcx_patterns.rules"),
                                    os.path.join(root, "scripts", "memory_extract.tcl")]
    digest = hashlib.sha256(b"".join(open(path, "rb").read() for path in inputs)).hexdigest()
    stamp = spef + ".sha256"
    if os.path.exists(spef) and os.path.exists(stamp) and open(stamp).read() == digest:
        note(f"parasitics: {spef} kept, its inputs are unchanged")
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        run_session(arguments.timer, os.path.join(root, "scripts", "memory_extract.tcl"),
                    {"MEMORY_LEFS": " ".join(lefs), "MEMORY_DEF": definition, "MEMORY_SPEF": spef,
                     "MEMORY_RC": os.path.join(platform, "setRC.tcl"), "MEMORY_RULES": os.path.join(platform, "rcx_patterns.rules")},
                    os.path.join(out, "extract.log"))
        with open(stamp, "w") as stamp_file:
            stamp_file.write(digest)

    if arguments.enable_slews:
        return enable_slews(arguments, root, out, definition, spef, lefs, modes[0],
                            cell_libraries(platform, "SS", liberty_dir) + view_libs["SS"])

    def session(phase, mode, sdcs, corner, runs):
        name = f"{phase}_{mode}_{corner}"
        detail = os.path.join(out, "paths", name)
        os.makedirs(detail, exist_ok=True)
        runs_path = os.path.join(out, f"{name}.runs")
        with open(runs_path, "w") as runs_file:
            for run, with_detail, derates in runs:
                runs_file.write(f"run\t{run}\t{1 if with_detail else 0}\n")
                for cell, values in derates.items():
                    runs_file.write("derate\t" + "\t".join([cell] + [f"{value:.6f}" for value in values]) + "\n")
        environment = {
            "MEMORY_LIBS": " ".join(cell_libraries(platform, corner, liberty_dir) + view_libs[corner]),
            "MEMORY_LEFS": " ".join(lefs), "MEMORY_DEF": definition, "MEMORY_SPEF": spef,
            "MEMORY_MODE": mode, "MEMORY_CORNER": corner, "MEMORY_ROOT": root, "MEMORY_SDCS": " ".join(sdcs),
            "MEMORY_PINS": os.path.join(out, "pins.tsv"), "MEMORY_RUNS": runs_path,
            "MEMORY_OUT": os.path.join(out, f"{name}.tsv"), "MEMORY_DETAIL": detail,
        }
        run_session(arguments.timer, os.path.join(root, "scripts", "memory_paths.tcl"), environment,
                    os.path.join(out, f"{name}.log"))
        return (mode, corner), read_session(os.path.join(out, f"{name}.tsv"))

    def sessions(phase, plan):
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(session, phase, mode, sdcs, corner, runs) for mode, sdcs, corner, runs in plan]
            for future in futures:
                try:
                    key, rows = future.result()
                    results[key] = rows
                except (RuntimeError, ValueError, OSError) as error:
                    fail(f"{phase}: {error}")
        return results

    # base run
    base_plan = [(mode, sdcs, corner, [("base", True, {})]) for mode, sdcs in modes for corner in CORNERS]
    base = sessions("base", base_plan)
    if failures:
        return 1
    classes = parse_classes(base)
    check_pin_groups(base, views)
    check_whole(base, arguments, modes)
    if arguments.scope == "full":
        check_endpoints(base, arguments)
    base_table(base, classes, out)

    # budgets from the base run
    budgets = derive_budgets(classes, views)
    budget_table(budgets, out)
    if failures:
        return 1

    # the two runs of each budget, and the runs at the kit's spread
    points = spread_points(base, out)
    ratios = kit_spread(arguments, points, out)
    pair_plan = []
    for mode, sdcs in modes:
        for corner in ("SS", "FF"):
            runs = pair_runs(budgets, views, corner, arguments.scope)
            if arguments.scope == "full" and ratios:
                runs += spread_runs(views, corner, ratios)
            if arguments.scope == "ci" and (mode != modes[0][0] or corner != "SS"):
                continue
            pair_plan.append((mode, sdcs, corner, runs))
    pairs = sessions("runs", pair_plan)
    if failures:
        return 1
    check_pairs(pairs, budgets, arguments.scope)
    if arguments.scope == "full":
        spread_table(pairs, budgets, views, ratios, out)
        summary_table(budgets, parse_classes(pairs), out)
    note(f"{'PASS' if not failures else 'FAIL'} memory budgets of {arguments.name}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
