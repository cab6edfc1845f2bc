"""Judge the read-back of the hand-off views against sign-off and the SDC budgets."""

import argparse
import bisect
import json
import re
import sys


def read_tsv(path):
    rows = []
    with open(path) as lines:
        for line in lines:
            rows.append(line.rstrip("\n").split("\t"))
    return rows


def parse_liberty(path):
    """{pin: {"direction": d, "arcs": [(related, type, {table: (index, values)})]}}"""
    text = open(path).read()
    pins = {}
    for found in re.finditer(r'\n\s*pin\("?([^")]+)"?\)\s*\{', text):
        name = found.group(1)
        depth, at = 1, found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        body = text[found.end():at]
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            depth, end = 1, timing.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            group = body[timing.end():end]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            related = related.group(1) if related else None
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            tables = {}
            for table in re.finditer(r"(\w+)\(\w+\)\s*\{([^}]*)\}", group):
                index = re.search(r'index_1\("([^"]*)"\)', table.group(2))
                values = re.search(r'values\("([^"]*)"\)', table.group(2))
                tables[table.group(1)] = (
                    [float(x) for x in index.group(1).split(",")] if index else None,
                    [float(x) for x in values.group(1).split(",")])
            arcs.append((related, kind, tables))
        pins[name] = {"direction": direction, "arcs": arcs}
    return pins


def at_load(table, load):
    index, values = table
    if index is None:
        return values[0]
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = bisect.bisect_right(index, load) - 1
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def parse_sdc(path):
    """Clock periods and uncertainties, port delays and loads from a written SDC."""
    periods, setup, hold, delays, loads = {}, {}, {}, {}, {}
    for line in open(path):
        found = re.match(r"create_(?:generated_)?clock -name (\S+) -period (\S+)", line)
        if found:
            periods[found.group(1)] = float(found.group(2))
        found = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line)
        if found:
            (setup if found.group(1) == "setup" else hold)[found.group(3)] = float(found.group(2))
        found = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]", line)
        if found:
            kind, value, clock, side, port = found.groups()
            delays[(kind, port, clock, side)] = float(value)
        found = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
        if found:
            loads[found.group(2)] = float(found.group(1))
    return periods, setup, hold, delays, loads


class Judge:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print(f"views-check: {'pass' if ok else 'FAIL'}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_slacks(judge, report, folder, modes, corners, tolerance):
    figures = json.load(open(report))["figures"]
    print(f"{'mode':6} {'corner':16} {'setup view':>11} {'sign-off':>9} {'hold view':>10} {'sign-off':>9}")
    for mode in modes:
        for corner in corners:
            worst = {row[1]: float(row[2]) for row in read_tsv(f"{folder}/{mode}_{corner}.tsv") if row[0] == "worst"}
            reference = {side: figures[f"{word}_slack_{mode}_{corner}_ns"] for side, word in (("max", "setup"), ("min", "hold"))}
            print(f"{mode:6} {corner:16} {worst['max']:11.4f} {reference['max']:9.4f} {worst['min']:10.4f} {reference['min']:9.4f}")
            for side in ("max", "min"):
                apart = abs(worst[side] - reference[side])
                judge.item(apart <= tolerance, f"{mode} {corner} {'setup' if side == 'max' else 'hold'} "
                           f"{worst[side]:.4f} ns against sign-off's {reference[side]:.4f} ns ({apart * 1000:.1f} ps apart)")


def check_model(judge, model, sdc, tsv, corner, tolerance):
    """The model's arcs against the SDC budgets and the netlist's own slack at each port.

    write_timing_model times without derates and without clock uncertainty, so
    its slack is set against the netlist's underated slack, and the budget
    itself against the derated one.
    """
    pins = parse_liberty(model)
    periods, setup, hold, delays, loads = parse_sdc(sdc)
    flat = {}
    for row in read_tsv(tsv):
        if row[0] in ("derated", "underated"):
            flat[(row[0], row[1], row[2], row[3])] = [None if value == "-" else float(value) for value in row[4:6]]

    unmodelled = []
    for (kind, port, clock, side), delay in sorted(delays.items()):
        arcs = {arc[1]: arc[2] for arc in pins.get(port, {"arcs": []})["arcs"] if arc[0] == clock}
        wanted = {("input", "max"): "setup_rising", ("input", "min"): "hold_rising",
                  ("output", "max"): "rising_edge"}.get((kind, side))
        if wanted not in arcs:
            unmodelled.append((kind, side, clock, port))
            continue
        if kind == "input":
            margin = max(table[1][0] for table in arcs[wanted].values())
            if side == "max":
                slack = periods[clock] - delay - margin - setup[clock]
            else:
                slack = delay - margin - hold[clock]
            text = f"{port} {'setup' if side == 'max' else 'hold'} against {clock}: margin {margin:.3f} ns"
            key = (kind, port, clock)
        else:
            load = loads.get(port, 0.0)
            margin = max(at_load(table, load) for name, table in arcs[wanted].items() if name.startswith("cell_"))
            slack = periods[clock] - delay - margin - setup[clock]
            text = f"{port} output against {clock}: clock to output {margin:.3f} ns at {load:g} pF"
            key = (kind, port, "")
        column = 0 if side == "max" else 1
        underated = flat.get(("underated",) + key, [None, None])[column]
        derated = flat.get(("derated",) + key, [None, None])[column]
        if underated is None or derated is None:
            judge.item(False, f"{corner} {text}: no path in the netlist read-back")
            continue
        apart = abs(slack - underated)
        judge.item(apart <= tolerance and derated >= 0,
                   f"{corner} {text}, slack {slack:.3f} ns against {underated:.3f} ns in the netlist "
                   f"({apart * 1000:.0f} ps apart), {derated:.3f} ns with derates")
    return unmodelled


def check_lef(judge, tsv, die, signal_pins, supply_pins):
    rows = read_tsv(tsv)
    size = [row for row in rows if row[0] == "size"]
    pins = [row for row in rows if row[0] == "pin"]
    if not size:
        judge.item(False, f"{tsv} has no size line")
        return
    width, height = float(size[0][1]), float(size[0][2])
    judge.item(abs(width - die) < 0.001 and abs(height - die) < 0.001,
               f"LEF macro {width:g} x {height:g} um, die {die:g} um")
    signals = [row for row in pins if row[3] == "SIGNAL"]
    supplies = [row for row in pins if row[3] in ("POWER", "GROUND")]
    judge.item(len(signals) == signal_pins and len(supplies) == supply_pins,
               f"LEF pins: {len(signals)} signal (expected {signal_pins}), {len(supplies)} supply (expected {supply_pins})")


def check_spef(judge, ours, theirs):
    with open(ours) as first, open(theirs) as second:
        for number, (line, other) in enumerate(zip(first, second), 1):
            if line != other and not (line.startswith("*DATE") and other.startswith("*DATE")):
                judge.item(False, f"{ours} differs from {theirs} at line {number}")
                return
        rest = first.readline() or second.readline()
    judge.item(not rest, f"{ours} equals {theirs} but for its date")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", required=True, help="folder of the read-back sessions' MODE_CORNER.tsv")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--signoff-spef", required=True, help="sign-off's parasitics folder")
    parser.add_argument("--die", type=float, required=True)
    parser.add_argument("--signal-pins", type=int, required=True)
    parser.add_argument("--supply-pins", type=int, required=True)
    parser.add_argument("--slack-tolerance", type=float, required=True)
    parser.add_argument("--model-tolerance", type=float, required=True)
    arguments = parser.parse_args()

    judge = Judge()
    check_slacks(judge, arguments.report, arguments.check, arguments.modes, arguments.corners,
                 arguments.slack_tolerance)
    views = f"{arguments.views}/oleander_regen"
    for corner in arguments.corners:
        unmodelled = check_model(judge, f"{views}_{corner}.lib", f"{views}_func.sdc",
                                 f"{arguments.check}/func_{corner}.tsv", corner, arguments.model_tolerance)
        groups = {}
        for kind, side, clock, port in unmodelled:
            groups.setdefault((kind, side, clock), set()).add(re.sub(r"\[\d+\]$", "[*]", port))
        for (kind, side, clock), names in sorted(groups.items()):
            count = sum(1 for group in unmodelled if group[:3] == (kind, side, clock))
            print(f"views-check: not in the model at {corner}: {kind} delay -{side} against {clock}, "
                  f"{count} ports ({' '.join(sorted(names))})")
    check_lef(judge, f"{arguments.check}/lef.tsv", arguments.die, arguments.signal_pins, arguments.supply_pins)
    for corner in arguments.corners:
        check_spef(judge, f"{views}_{corner}.spef", f"{arguments.signoff_spef}/{corner}.spef")
    print(f"views-check: {judge.passed} passed, {judge.failed} failed")
    sys.exit(1 if judge.failed else 0)


if __name__ == "__main__":
    main()
