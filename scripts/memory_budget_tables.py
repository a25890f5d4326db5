#!/usr/bin/env python3
"""Tables of the memory timing budgets of every release, for the integration notes."""

import argparse
import csv
import os
import re
import sys

RELEASES = {"fei": "1.0", "fei_eco": "1.1", "fei_fast": "1.2", "fei_fast_eco": "1.3", "fei_compact": "1.4", "fei_r16": "1.5"}
ARCS = {"c2q_max": "clock to output, largest", "c2q_min": "clock to output, smallest",
        "setup": "setup time, largest", "hold": "hold time, largest"}


def cell(text):
    return f"     - {text}" if text else "     -"


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 12 6 12 6 6 8 8 6 20 10 7 7", ""]
    header = ["memory", "port", "arc", "corner", "view (ps)", "5% (ps)", "10% (ps)", "ratio at 5%", "binding path",
              "slews", "SS end (ps)", "FF end (ps)"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [cell(value) for value in row[1:]]
    return lines


def release_rows(folder):
    path = os.path.join(folder, "summary.tsv")
    rows = []
    with open(path) as summary:
        for entry in csv.DictReader((line for line in summary if not line.startswith("#")), delimiter="\t"):
            lower = entry["arc"] == "c2q_min"
            budgets = []
            for key in ("budget_5pct_ps", "budget_10pct_ps"):
                value = float(entry[key])
                budgets.append("none" if lower and value <= 0 else f"{value:.2f}")
            ratio = float(entry["budget_5pct_ps"]) / float(entry["view_ps"])
            rows.append([f"``{entry['cell']}``", f"``{entry['port']}``", ARCS[entry["arc"]], entry["corner"],
                         f"{float(entry['view_ps']):.0f}", *budgets, "" if lower and ratio <= 0 else f"{ratio:.3f}",
                         f"``{entry['start']}`` to ``{entry['end']}`` ({entry['mode']})", entry["slews"],
                         entry["spread_SS_ps"], entry["spread_FF_ps"]])
    if not rows:
        raise ValueError(f"{path}: no budget")
    return rows


def ratios(folder):
    with open(os.path.join(folder, "spread.log")) as log:
        found = dict(re.findall(r"^((?:SS|FF)_RATIO_(?:MIN|MAX)) ([\d.]+)$", log.read(), re.M))
    if len(found) != 4:
        raise ValueError(f"{folder}: the kit's ratios are missing")
    return found


def risks(folder):
    found = []
    with open(os.path.join(folder, "spread_classes.tsv")) as spread:
        for entry in csv.DictReader((line for line in spread if not line.startswith("#")), delimiter="\t"):
            if entry["risk"]:
                found.append(f"``{entry['cell']}`` ``{entry['port']}`` {entry['class']} {entry['check']} at the {entry['corner']} "
                             f"end, {entry['slack_ps']} ps (``{entry['start']}`` to ``{entry['end']}``, {entry['mode']})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    lines = [".. Written by make memory_budgets (scripts/memory_budget_tables.py) from each release's",
             "   build/memory_budgets/NAME/summary.tsv. Do not edit.", ""]
    for folder in arguments.folders:
        name = os.path.basename(os.path.normpath(folder))
        if name not in RELEASES:
            print(f"FAIL {folder}: not a release's folder")
            return 1
        try:
            rows = release_rows(folder)
            spread = ratios(folder)
            listed = risks(folder)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {folder}: {error}")
            return 1
        title = f"Release {RELEASES[name]} (``{name}``)"
        lines += [title, "^" * len(title), ""]
        lines.append(f"The kit's spread read on this release's paths: SS/TT {spread['SS_RATIO_MIN']} to "
                     f"{spread['SS_RATIO_MAX']}, FF/TT {spread['FF_RATIO_MIN']} to {spread['FF_RATIO_MAX']}.")
        lines.append("")
        if listed:
            lines.append("At the kit's spread these classes fail:")
            lines.append("")
            lines += [f"* {risk}" for risk in listed]
        else:
            lines.append("Every class keeps zero slack or more at both ends of the kit's spread.")
        lines.append("")
        lines += table(rows)
        lines.append("")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines))
    print(f"PASS {arguments.out}: {len(arguments.folders)} releases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
