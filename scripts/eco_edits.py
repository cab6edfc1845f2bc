#!/usr/bin/env python3
"""Cells that each ECO round adds, removes and resizes, from the netlists the rounds write."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\(")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")

# Rounds in chain order, each with the database it starts from
ROUNDS = [
    ("eco_setup", "extracted"), ("eco_hold", "eco_setup"), ("eco_shift", "eco_hold"),
    ("eco_finish", "eco_shift"), ("eco_last_setup", "eco_finish"), ("eco_last_shift", "eco_last_setup"),
    ("eco_last_hold", "eco_last_shift"), ("eco_trim_shift", "eco_last_hold"),
    ("eco_trim_setup", "eco_trim_shift"), ("eco_close_electrical", "eco_trim_setup"), ("eco_close_hold", "eco_close_electrical"),
    ("eco_clock", "eco_close_hold"), ("eco_clock_shift", "eco_clock"), ("eco_clock_hold", "eco_clock_shift"),
    ("eco_clock_trim", "eco_clock_hold"), ("eco_clock_trim2", "eco_clock_trim"),
    ("eco_clock_trim2_shift", "eco_clock_trim2"),
]


def cells(path):
    found = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_module = True
                continue
            match = INSTANCE.match(line) if in_module else None
            if match and match.group(1) not in ("module", "wire", "input", "output", "inout", "assign"):
                found[match.group(2)] = match.group(1)
    if not found:
        sys.exit(f"eco_edits: no cell instances read from {path}")
    return found


def kind(master):
    if master.startswith("sg13g2_antennanp"):
        return "diode"
    if master.startswith("sg13g2_dlygate"):
        return "delay"
    if re.match(r"sg13g2_(buf|clkbuf)", master):
        return "buffer"
    if re.match(r"sg13g2_(inv|clkinv)", master):
        return "inverter"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--final", default="eco_clock_trim2_shift")
    args = parser.parse_args()

    rounds = []
    for name, start in ROUNDS:
        rounds.append((name, start))
        if name == args.final:
            break
    rounds.append(("eco_clean", args.final))
    rounds.append(("eco_signoff", "eco_clean"))

    rows = []
    for name, start in rounds:
        before_path, after_path = args.build / f"{start}.v", args.build / f"{name}.v"
        for path in (before_path, after_path):
            if not path.is_file():
                sys.exit(f"eco_edits: missing {path}")
        before, after = cells(before_path), cells(after_path)
        added = Counter(kind(after[n]) for n in after.keys() - before.keys())
        removed = Counter(kind(before[n]) for n in before.keys() - after.keys())
        resized = sum(1 for n in before.keys() & after.keys() if before[n] != after[n])
        diodes = added.pop("diode", 0) - removed.pop("diode", 0)
        edits = sum(added.values()) + sum(removed.values()) + resized
        rows.append((name, sum(added.values()), sum(removed.values()), resized, diodes, edits, added))

    print(f"{'round':24} {'added':>6} {'removed':>8} {'resized':>8} {'diodes':>7} {'edits':>6}  added by kind")
    for name, added, removed, resized, diodes, edits, by_kind in rows:
        kinds = ", ".join(f"{k} {v}" for k, v in sorted(by_kind.items()))
        print(f"{name:24} {added:6d} {removed:8d} {resized:8d} {diodes:+7d} {edits:6d}  {kinds}")
    idle = [row[0] for row in rows if row[5] == 0]
    print("rounds that edit no cell: " + (", ".join(idle) if idle else "none"))


if __name__ == "__main__":
    main()
