#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def pending_keys(path):
    keys = []
    try:
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    except FileNotFoundError:
        pass
    return keys


def listed(keys, name, check):
    return any(fnmatch.fnmatchcase(f"{name}:{check}", key) or fnmatch.fnmatchcase(f"{name}:{check}", key + ":*")
               for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--name", default="fei")
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    failures = 0

    try:
        summary = open(arguments.summary).read().splitlines()
        drc = open(arguments.drc).read()
    except OSError as error:
        print(f"FAIL cannot check: {error}")
        return 1

    rows = 0
    for line in summary:
        match = re.match(r"(\S+)\s+(\S+)\s+(max|min)\s+WNS\s+(-?[\d.]+)\s+TNS\s+(-?[\d.]+)\s+failing\s+(\d+)", line)
        if not match:
            continue
        rows += 1
        corner, clock, side, worst, total, count = match.groups()
        if float(worst) >= 0:
            continue
        kind = "setup" if side == "max" else "hold"
        excused = listed(keys, arguments.name, "slack")
        verdict = "PENDING" if excused else "FAIL"
        print(f"{verdict} {kind} {clock} {corner}: WNS {worst} ps, TNS {total} ps, {count} endpoints")
        failures += 0 if excused else 1
    if rows == 0:
        print(f"FAIL {arguments.summary} holds no slack rows")
        failures += 1

    violations = len(re.findall(r"^\s*violation type", drc, re.M))
    if drc.strip() and violations == 0:
        violations = 1
    if violations:
        excused = listed(keys, arguments.name, "routing") or listed(keys, arguments.name, "drc")
        print(f"{'PENDING' if excused else 'FAIL'} router: {violations} DRC violations in {arguments.drc}")
        failures += 0 if excused else 1

    if failures == 0:
        print(f"PASS no unlisted negative slack or router DRC violation ({rows} slack rows)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
