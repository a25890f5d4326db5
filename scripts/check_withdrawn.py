#!/usr/bin/env python3
import re
import sys

WITHDRAWN = ["fakeregfile_128x64"]

verilog_instance = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", re.M | re.S)
def_component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def instances(path, text):
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError("no COMPONENTS section")
        return [(master, name) for name, master in def_component.findall(section.group(1))]
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        raise ValueError("no module")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return verilog_instance.findall(text)


def main(paths):
    if not paths:
        print("usage: check_withdrawn.py NETLIST...", file=sys.stderr)
        return 2
    failures = 0
    for path in paths:
        try:
            with open(path) as handle:
                found = instances(path, handle.read())
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: cannot check: {error}")
            failures += 1
            continue
        bad = [(master, name) for master, name in found if master in WITHDRAWN]
        for master, name in bad:
            print(f"FAIL {path}: instance {name} of withdrawn macro {master}")
        if bad:
            failures += 1
        else:
            print(f"PASS {path}: no withdrawn macro among {len(found)} instances")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
