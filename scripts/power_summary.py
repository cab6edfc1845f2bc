#!/usr/bin/env python3
"""Power by group from the power report, and the current of each core supply pad from the IR analysis."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

SUPPLY_VOLTS = 1.2

# Groups of report_power, as the specification names them
GROUPS = [("Macro", "SRAM macros"), ("Clock", "clock tree"), ("Sequential", "registers"),
          ("Combinational", "other logic"), ("Pad", "pads")]


class SummaryError(Exception):
    pass


def read_power(path):
    if not path.is_file():
        raise SummaryError(f"{path}: no such file")
    text = path.read_text(errors="replace")

    # Pins by activity source: the SAIF, the clock, or none
    sources = {}
    for found in re.finditer(r"^pins (\w+) (\d+)$", text, re.M):
        sources[found.group(1)] = int(found.group(2))
    if not sources.get("saif"):
        raise SummaryError(f"{path}: no pin takes its activity from the SAIF")

    groups = {}
    for name, _ in GROUPS + [("Total", "")]:
        found = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)%", text, re.M)
        if not found:
            raise SummaryError(f"{path}: no {name} row in the power table")
        try:
            groups[name] = [float(value) for value in found.groups()[:4]]
        except ValueError:
            raise SummaryError(f"{path}: unreadable {name} row")
    return sources, groups


def read_pins(path):
    if not path.is_file():
        raise SummaryError(f"{path}: no such file")
    pins, pads = [], []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin" and fields[1] in ("VDD", "VSS"):
                pins.append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
            elif fields[0] == "instance" and fields[3] == "PAD_POWER":
                pads.append((fields[1], fields[2], [float(value) for value in fields[4:8]]))
    if not pins:
        raise SummaryError(f"{path}: no VDD or VSS pin shapes")
    return pins, pads


def pad_currents(ir, net, boxes):
    """Current through the edge of each pin box: the sum over segments with one end inside."""
    path = ir / f"{net}.current.csv"
    if not path.is_file():
        raise SummaryError(f"{path}: no such file")
    currents = [0.0 for _ in boxes]
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            raise SummaryError(f"{path}: expected seven columns ending in Current, found {header}")
        for number, row in enumerate(reader, start=2):
            try:
                x0, y0, x1, y1, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            except (IndexError, ValueError):
                raise SummaryError(f"{path}:{number}: unreadable row")
            if not math.isfinite(amps):
                raise SummaryError(f"{path}:{number}: current is not a number")
            for k, box in enumerate(boxes):
                first = box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]
                second = box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]
                if first != second:
                    currents[k] += abs(amps)
    return currents


def nearest_pad(box, pads, net):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    kind = "sg13g2_IOPadVdd" if net == "VDD" else "sg13g2_IOPadVss"
    candidates = [(math.hypot(x - (pad[0] + pad[2]) / 2, y - (pad[1] + pad[3]) / 2), name)
                  for name, master, pad in pads if master == kind]
    if not candidates:
        raise SummaryError(f"no {kind} pad in the layout")
    return min(candidates)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", type=Path, help="report from scripts/power_report.tcl")
    parser.add_argument("--ir", required=True, type=Path, help="sign-off ir folder with NET.current.csv")
    parser.add_argument("--layout", required=True, type=Path, help="layout TSV from scripts/power_layout.tcl")
    parser.add_argument("--supply", type=float, default=SUPPLY_VOLTS)
    parser.add_argument("--out", type=Path, help="summary file (default: standard output)")
    arguments = parser.parse_args()

    lines = []
    try:
        sources, groups = read_power(arguments.power)
        pins = sum(sources.values())
        lines.append(f"Signal pins of the cells: {pins}")
        for source, count in sorted(sources.items(), key=lambda item: -item[1]):
            label = {"saif": "activity from the SAIF", "clock": "clock network, the clock's activity"}.get(
                source, f"no activity ({source})")
            lines.append(f"  {count:<7} {100 * count / pins:6.2f}%  {label}")
        lines.append("")
        total = groups["Total"][3]
        lines.append("group          internal mW  switching mW  leakage mW  total mW  share")
        for name, label in GROUPS + [("Total", "total")]:
            internal, switching, leakage, watts = groups[name]
            lines.append(f"{label:<14} {1e3 * internal:<12.3f} {1e3 * switching:<13.3f} {1e3 * leakage:<11.4f} "
                         f"{1e3 * watts:<9.3f} {100 * watts / total:.1f}%")
        core = total - groups["Pad"][3]
        lines.append(f"core (total less pads) {1e3 * core:.3f} mW, {1e3 * core / arguments.supply:.2f} mA "
                     f"at {arguments.supply:g} V")

        pins, pads = read_pins(arguments.layout)
        lines.append("")
        lines.append(f"Core supply pad currents from {arguments.ir} (segments leaving each pad's pin shape)")
        lines.append("net  pad                    pin box (um)                 mA      share")
        for net in ("VDD", "VSS"):
            boxes = [box for pin_net, _, box in pins if pin_net == net]
            currents = pad_currents(arguments.ir, net, boxes)
            rail = sum(currents)
            if rail <= 0:
                raise SummaryError(f"{net}: no current leaves the pin shapes")
            for box, amps in zip(boxes, currents):
                corners = f"({box[0]:.0f}, {box[1]:.0f})-({box[2]:.0f}, {box[3]:.0f})"
                lines.append(f"{net:<4} {nearest_pad(box, pads, net):<22} {corners:<28} {1e3 * amps:<7.2f} "
                             f"{100 * amps / rail:.1f}%")
            lines.append(f"{net:<4} {'all pads':<22} {'':<28} {1e3 * rail:<7.2f}")
    except SummaryError as error:
        print(f"power-summary: FAIL: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
