#!/usr/bin/env python3
"""Static IR drop per rail, its hot spots and the drop in the channels between the SRAM strips."""

import argparse
import csv
import math
import re
import sys
from collections import Counter
from pathlib import Path

SUPPLY_VOLTS = 1.2
LIMIT_PCT = 2.0
LIMIT_SCALE = 1.25
GAP_UM = 20.0
EDGE_UM = 30.0

# Names of the bands in the specification's floorplan, south to north
BAND_NAMES = {"west": ["W1", "W2", "W3", "N1"], "east": ["E4", "E3", "E2", "E1"]}

CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_|falling_clock|eco_eco_clock|cts_)")
REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl|sdl)")
UNIT_NAME = re.compile(r"^u_regen_core\.(u_\w+)")


class ReportError(Exception):
    pass


def read_layout(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    layout = {"die": None, "core": None, "instances": [], "pins": []}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] in ("die", "core"):
                    layout[fields[0]] = [float(value) for value in fields[1:5]]
                elif fields[0] == "instance":
                    layout["instances"].append((fields[1], fields[2], fields[3], [float(value) for value in fields[4:8]]))
                elif fields[0] == "pin":
                    layout["pins"].append((fields[1], fields[2], [float(value) for value in fields[3:7]]))
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: unreadable line")
    if layout["core"] is None or not layout["instances"]:
        raise ReportError(f"{path}: no core box or no instances")
    return layout


def read_voltages(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise ReportError(f"{path}: expected the columns {sorted(wanted)}")
        for number, row in enumerate(reader, start=2):
            try:
                values = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                raise ReportError(f"{path}:{number}: unreadable row")
            if not all(math.isfinite(value) for value in values):
                raise ReportError(f"{path}:{number}: value is not a number")
            nodes.append((row["Instance"].replace("\\", ""), *values))
    if not nodes:
        raise ReportError(f"{path}: no voltages")
    return nodes


def short_name(instance):
    parts = instance.split(".")
    return (parts[-2] if parts[-1] == "u_macro" and len(parts) > 1 else parts[-1]).removeprefix("u_").upper()


def sram_bands(layout):
    """Bands between the SRAM strips of each column, south to north."""
    left, bottom, right, top = layout["core"]
    macros = [(name, box) for name, _, kind, box in layout["instances"] if kind == "BLOCK"]
    if not macros:
        raise ReportError("the layout has no SRAM macro")
    columns = {"west": [], "east": []}
    for name, box in macros:
        columns["west" if box[0] - left < right - box[2] else "east"].append((name, box))
    bands = []
    for side, strip in columns.items():
        if not strip:
            continue
        strip.sort(key=lambda item: item[1][1])
        edges = [("core edge", None)] + [(short_name(name), box) for name, box in strip] + [("core edge", None)]
        found = []
        for below, above in zip(edges, edges[1:]):
            y0 = below[1][3] if below[1] else bottom
            y1 = above[1][1] if above[1] else top
            sides = [edge[1] for edge in (below, above) if edge[1]]
            x0, x1 = min(box[0] for box in sides), max(box[2] for box in sides)
            if y1 - y0 > GAP_UM:
                found.append((below[0], above[0], [x0, y0, x1, y1]))
        names = BAND_NAMES[side] if len(found) == len(BAND_NAMES[side]) else [f"{side} {k + 1}" for k in range(len(found))]
        bands += [(name, side, below, above, box) for name, (below, above, box) in zip(names, found)]
    return bands


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def region_of(x, y, bands, macros, core):
    if not inside(core, x, y):
        return "outside the core"
    for name, _, below, above, box in bands:
        if inside(box, x, y):
            return f"band {name} (between {below} and {above})"
    for name, box in macros:
        if inside(box, x, y):
            return f"over {short_name(name)}"
    return "spine"


def contents(layout, box):
    """Logic cells whose centre lies in the box, by kind and by unit."""
    kinds, units, area = Counter(), Counter(), 0.0
    for name, master, kind, cell in layout["instances"]:
        if kind != "CORE" and kind != "BLOCK":
            continue
        x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        if not inside(box, x, y):
            continue
        area += (cell[2] - cell[0]) * (cell[3] - cell[1])
        if kind == "BLOCK":
            kinds["SRAM"] += 1
        elif CLOCK_NAME.match(name) or "slgcp" in master:
            kinds["clock cells"] += 1
        elif REGISTER_CELL.match(master):
            kinds["registers"] += 1
        else:
            kinds["other logic"] += 1
        unit = UNIT_NAME.match(name)
        if unit:
            units[unit.group(1)] += 1
    window = (box[2] - box[0]) * (box[3] - box[1])
    return kinds, units, 100 * area / window if window > 0 else 0.0


def hot_spots(nodes, drop, count, spacing):
    """The worst nodes, each at least spacing um from a worse one."""
    order = sorted(range(len(nodes)), key=lambda k: -drop[k])
    chosen = []
    for k in order:
        x, y = nodes[k][1], nodes[k][2]
        if all(math.hypot(x - nodes[j][1], y - nodes[j][2]) >= spacing for j in chosen):
            chosen.append(k)
            if len(chosen) == count:
                break
    return chosen


def logic_node(nodes, drop, worst, logic):
    """Filler pins share the rail with their neighbours, so a node is named by
    the worst logic cell within 20 um of it."""
    x, y = nodes[worst][1], nodes[worst][2]
    near = [k for k, node in enumerate(nodes) if node[0] in logic and abs(node[1] - x) <= 20 and abs(node[2] - y) <= 20]
    return max(near, key=lambda k: drop[k]) if near else worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=Path, help="sign-off ir folder with NET.voltage.csv")
    parser.add_argument("--layout", required=True, type=Path, help="layout TSV from scripts/power_layout.tcl")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=SUPPLY_VOLTS)
    parser.add_argument("--window", type=float, default=100.0, help="side of the box around a hot spot, um")
    parser.add_argument("--spots", type=int, default=3, help="hot spots listed on each rail")
    parser.add_argument("--out", type=Path, help="report file (default: standard output)")
    arguments = parser.parse_args()

    lines = []
    try:
        layout = read_layout(arguments.layout)
        bands = sram_bands(layout)
        macros = [(name, box) for name, _, kind, box in layout["instances"] if kind == "BLOCK"]
        logic = {name for name, _, kind, _ in layout["instances"] if kind in ("CORE", "BLOCK")}
        core = layout["core"]
        limit_mv = 10 * LIMIT_PCT * arguments.supply
        lines.append(f"Static IR drop from {arguments.ir}, limit {limit_mv:.1f} mV ({LIMIT_PCT:g}% of "
                     f"{arguments.supply:g} V) at {LIMIT_SCALE:g} times the analysed power")
        lines.append("")
        lines.append("rail  nodes    worst mV  worst %  at 1.25x mV  margin mV  worst node")
        per_rail = {}
        for net in arguments.nets:
            nodes = read_voltages(arguments.ir / f"{net}.voltage.csv")
            volts = [node[3] for node in nodes]
            ground = sorted(volts)[len(volts) // 2] < arguments.supply / 2
            drop = [1e3 * (value if ground else arguments.supply - value) for value in volts]
            worst = max(range(len(nodes)), key=lambda k: drop[k])
            per_rail[net] = (nodes, drop)

            worst = logic_node(nodes, drop, worst, logic)
            scaled = LIMIT_SCALE * drop[worst]
            lines.append(f"{net:<5} {len(nodes):<8} {drop[worst]:<9.3f} {100 * drop[worst] / (1e3 * arguments.supply):<8.3f} "
                         f"{scaled:<12.3f} {limit_mv - scaled:<10.2f} {nodes[worst][0]} "
                         f"({nodes[worst][1]:.1f}, {nodes[worst][2]:.1f})")

        for net, (nodes, drop) in per_rail.items():
            lines.append("")
            lines.append(f"{net} hot spots ({arguments.window:g} um box around each)")
            for k in hot_spots(nodes, drop, arguments.spots, 2 * arguments.window):
                k = logic_node(nodes, drop, k, logic)
                x, y = nodes[k][1], nodes[k][2]
                half = arguments.window / 2
                kinds, units, density = contents(layout, [x - half, y - half, x + half, y + half])
                kind_text = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())
                unit_text = ", ".join(f"{unit} {count}" for unit, count in units.most_common(4)) or "none named"
                lines.append(f"  {drop[k]:.3f} mV at {nodes[k][0]} ({x:.1f}, {y:.1f}), {region_of(x, y, bands, macros, core)}")
                lines.append(f"    cells: {kind_text}; cell area {density:.0f}% of the box; named cells by unit: {unit_text}")

        lines.append("")
        lines.append("Channels between the SRAM strips and the spine (worst and mean drop of the nodes inside, mV)")
        header = "region  between          box (um)                            " + "  ".join(
            f"{net} worst  {net} mean" for net in per_rail)
        lines.append(header)
        regions = [(name, f"{below}-{above}", box) for name, _, below, above, box in bands]
        regions.append(("spine", "-", layout["core"]))
        for name, between, box in regions:
            figures = []
            for net, (nodes, drop) in per_rail.items():
                if name == "spine":
                    values = [drop[k] for k, node in enumerate(nodes)
                              if region_of(node[1], node[2], bands, macros, core) == "spine"]
                else:
                    values = [drop[k] for k, node in enumerate(nodes) if inside(box, node[1], node[2])]
                if not values:
                    raise ReportError(f"{net}: no supply node in region {name}")
                figures.append(f"{max(values):<10.3f} {sum(values) / len(values):<9.3f}")
            corners = f"({box[0]:.0f}, {box[1]:.0f})-({box[2]:.0f}, {box[3]:.0f})" if name != "spine" else "rest of the core"
            lines.append(f"{name:<7} {between:<16} {corners:<35} " + "  ".join(figures))

        # Cells along the core edge see the drop of the pads and the ring alone
        left, bottom, right, top = layout["core"]
        lines.append("")
        lines.append(f"Logic cells within {EDGE_UM:g} um of the core edge (drop of the pad entry and the ring, mV)")
        lines.append("rail  worst    mean     least    share of the worst drop")
        for net, (nodes, drop) in per_rail.items():
            values = [drop[k] for k, node in enumerate(nodes) if node[0] in logic and inside(layout["core"], node[1], node[2])
                      and min(node[1] - left, right - node[1], node[2] - bottom, top - node[2]) <= EDGE_UM]
            if not values:
                raise ReportError(f"{net}: no logic cell at the core edge")
            mean = sum(values) / len(values)
            lines.append(f"{net:<5} {max(values):<8.3f} {mean:<8.3f} {min(values):<8.3f} {100 * mean / max(drop):.0f}%")
    except ReportError as error:
        print(f"ir-report: FAIL: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
