#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF."""

import argparse
import re
import sys

SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def count_flavours(path):
    counts = {"SL": 0, "L": 0, "R": 0}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            master = fields[2]
            if master.startswith(NOT_LOGIC):
                continue
            match = SUFFIX.search(master)
            if match:
                counts[match.group(1)] += 1
    raise SystemExit(f"FAIL no COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-percent", type=float, default=28.0)
    options = parser.parse_args()

    counts = count_flavours(options.def_file)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {options.def_file}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: SLVT {counts['SL']} ({share:.1f}%), LVT {counts['L']}, RVT {counts['R']}")
    if share > options.max_slvt_percent:
        print(f"FAIL SLVT share {share:.1f}% is over {options.max_slvt_percent:.0f}%")
        return 1
    print(f"PASS SLVT share {share:.1f}% is within {options.max_slvt_percent:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
