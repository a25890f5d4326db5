#!/usr/bin/env python3
"""Endpoints by path class."""
import argparse
import re
import sys

FLOP_PINS = {"D", "SI", "SE", "Q", "QN", "CLK"}
CLASSES = [
    ("port paths", lambda s, e: "/" not in s or "/" not in e),
    ("clock gate enable", lambda s, e: e.rsplit("/", 1)[1] in ("ENA", "SE")),
    ("macro paths", lambda s, e: s.rsplit("/", 1)[1] not in FLOP_PINS or e.rsplit("/", 1)[1] not in FLOP_PINS),
    ("arrival CRC check", lambda s, e: re.search(r"\.s2_(clean|syndrome|crc)", e)),
    ("rule match", lambda s, e: re.search(r"lane_rules|\.rule", s) or re.search(r"\.s2_(pointers|hit)|\.s3_", e)),
    ("predictor", lambda s, e: "u_pred" in e or "u_pred" in s),
    ("mask build", lambda s, e: "u_mask" in s or "u_mask" in e),
    ("replay compare and bank mux", lambda s, e: "u_replay" in s or "u_replay" in e),
    ("tracker", lambda s, e: "u_track" in s or "u_track" in e),
    ("log", lambda s, e: "u_log" in s or "u_log" in e),
    ("register block", lambda s, e: "u_regs" in s or "u_regs" in e or "u_ahb" in s or "u_ahb" in e),
    ("lane pipeline", lambda s, e: re.match(r"u_(ds|us)\.", s) and re.match(r"u_(ds|us)\.", e)),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    raise ValueError(f"no class for {start} -> {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--scene", default="func_slow")
    parser.add_argument("--window", type=float, default=40.0)
    arguments = parser.parse_args()

    rows = []
    for number, line in enumerate(open(arguments.endpoints), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"{arguments.endpoints}:{number}: cannot read '{line.strip()}'")
        scene, slack, start, end = fields
        if scene == arguments.scene:
            rows.append((float(slack), start, end))
    if not rows:
        sys.exit(f"{arguments.endpoints}: no endpoint of {arguments.scene}")
    worst = min(slack for slack, _, _ in rows)
    table = {}
    for slack, start, end in rows:
        name = classify(start, end)
        entry = table.setdefault(name, {"failing": 0, "near": 0, "worst": slack, "example": (start, end)})
        entry["failing"] += slack < 0
        entry["near"] += slack <= worst + arguments.window
        if slack < entry["worst"]:
            entry["worst"], entry["example"] = slack, (start, end)
    print(f"worst {worst:.1f} ps; endpoints listed {len(rows)}; failing {sum(s < 0 for s, _, _ in rows)}; "
          f"within {arguments.window:.0f} ps of the worst {sum(s <= worst + arguments.window for s, _, _ in rows)}")
    print(f"{'class':30s} {'worst':>7s} {'failing':>7s} {'near':>5s}  worst path")
    for name, entry in sorted(table.items(), key=lambda item: item[1]["worst"]):
        start, end = entry["example"]
        print(f"{name:30s} {entry['worst']:7.1f} {entry['failing']:7d} {entry['near']:5d}  {start} -> {end}")


if __name__ == "__main__":
    main()
