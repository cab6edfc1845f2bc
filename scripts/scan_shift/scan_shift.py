#!/usr/bin/env python3
"""Scan shift simulation through every chain of the scan netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHAINS = 6
TOP = "oleander_regen"
SCAN_IN = "car_in_data[{}]"
SCAN_OUT = "car_out_point[{}]"
HAND_MODELS = ("sg13g2_slgcp_1", "sg13g2_dllrq_1")


class ScanError(Exception):
    pass


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        raise ScanError("PDK_ROOT and FLOW_HOME must be set")
    libs = Path(flow) / "platforms" / "ihp-sg13g2" / "lib"
    return (libs / "sg13g2_stdcell_typ_1p20V_25C.lib", libs / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
            Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib")


def run(command, log, seconds, cwd=None):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {seconds} s (log: {log})")
    except FileNotFoundError:
        raise ScanError(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise ScanError(f"{command[0]} failed with status {result.returncode} (log: {log})\n" + "\n".join(tail))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(expression):
    """One net from a port expression: escaped names lose their backslash."""
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return re.sub(r"\s+", "", expression)


def statements(text):
    """Module bodies as lists of statements, keyed by module name."""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        body = match.group(3)
        parts, current, escaped = [], [], False
        for character in body:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
            if character == ";":
                parts.append("".join(current).strip())
                current = []
            else:
                current.append(character)
        modules[net_name(match.group(1))] = parts
    return modules


def pin_directions(model_files):
    """Direction of every pin of every cell model."""
    directions = {}
    for path in model_files:
        for name, body in statements(strip_comments(Path(path).read_text())).items():
            pins = directions.setdefault(name, {})
            for statement in body:
                found = re.match(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?(.*)$", statement, re.S)
                if found:
                    for pin in found.group(3).split(","):
                        pins[pin.strip()] = found.group(1)
    return directions


def read_netlist(path, top):
    text = strip_comments(Path(path).read_text())
    modules = statements(text)
    if top not in modules:
        raise ScanError(f"{path}: no module {top}")
    ports, instances, aliases = {}, {}, {}
    for statement in modules[top]:
        found = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if found:
            for name in found.group(4).split(","):
                name = net_name(name)
                if found.group(2) is None:
                    ports[name] = found.group(1)
                else:
                    high, low = int(found.group(2)), int(found.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = found.group(1)
            continue
        if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
            continue
        found = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if found:
            aliases[net_name(found.group(1))] = net_name(found.group(2))
            continue
        found = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not found:
            if statement:
                raise ScanError(f"{path}: cannot read the statement '{statement[:80]}'")
            continue
        cell, name, body = found.group(1), net_name(found.group(2)), found.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            expression = pin.group(2).strip()
            if expression and "{" not in expression:
                pins[pin.group(1)] = net_name(expression)
        instances[name] = (cell, pins)
    return ports, instances, aliases


class Design:
    def __init__(self, ports, instances, aliases, directions):
        self.ports, self.instances, self.aliases = ports, instances, aliases
        missing = sorted({cell for cell, _ in instances.values() if cell not in directions})
        if missing:
            raise ScanError(f"no cell model for {', '.join(missing[:8])}")
        self.directions = directions
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if directions[cell].get(pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.drivers.setdefault(port, []).append(("", port))

    def driver(self, net):
        """The one driver of a net, seen through assignments."""
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return net, None
        return net, found[0]

    def follow_buffers(self, net):
        """Back through buffers and inverters, to the first other driver."""
        inverted = False
        for _ in range(1000):
            net, found = self.driver(net)
            if found is None or not found[0]:
                return net, found, inverted
            cell, pins = self.instances[found[0]]
            if not re.match(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf)", cell):
                return net, found, inverted
            inverted ^= cell.startswith("sg13g2_inv")
            net = pins.get("A")
        raise ScanError(f"buffer loop at {net}")

    def from_port(self, net, port):
        """True where the net comes from the named input port through its pad and buffers."""
        net, found, inverted = self.follow_buffers(net)
        if found is None or inverted:
            return False
        if not found[0]:
            return found[1] == port
        cell, pins = self.instances[found[0]]
        return cell.startswith("sg13g2_IOPadIn") and found[1] == "p2c" and pins.get("pad") == port

    def trace(self, chain):
        """Scan flip-flops of one chain, from scan input to scan output."""
        scan_in, scan_out = SCAN_IN.format(chain), SCAN_OUT.format(chain)
        if self.ports.get(scan_out) != "output" or self.ports.get(scan_in) != "input":
            raise ScanError(f"chain {chain}: ports {scan_in} and {scan_out} are missing")
        net, flops, latches, inverted, seen = scan_out, [], [], False, set()
        while True:
            if net in seen:
                raise ScanError(f"chain {chain}: loop at net {net}")
            seen.add(net)
            net, found = self.driver(net)
            if found is None:
                count = len(self.drivers.get(net, []))
                raise ScanError(f"chain {chain} is cut: net {net} has {count} drivers, after {len(flops)} registers from the output")
            name, pin = found
            if not name:
                raise ScanError(f"chain {chain} starts at port {pin} without its pad")
            cell, pins = self.instances[name]
            if cell.startswith("sg13g2_IOPad"):
                if pin == "p2c":
                    if pins.get("pad") != scan_in:
                        raise ScanError(f"chain {chain} starts at port {pins.get('pad')}, not {scan_in}")
                    break
                net = pins.get("c2p")
            elif "SCD" in self.directions[cell] and pin in ("Q", "Q_N"):
                if "SCD" not in pins:
                    raise ScanError(f"chain {chain} is cut: the scan input of {name} is unconnected, "
                                    f"after {len(flops)} registers from the output")
                if not self.from_port(pins.get("SCE", ""), "scan_en"):
                    raise ScanError(f"chain {chain}: the scan enable of {name} does not come from scan_en")
                flops.append(name)
                inverted ^= pin == "Q_N"
                net = pins["SCD"]
            elif re.match(r"sg13g2_dl", cell) and "D" in pins and pin == "Q":
                latches.append(name)
                net = pins["D"]
            elif re.match(r"sg13g2_mux2", cell) and pin == "X":
                if not self.from_port(pins.get("S", ""), "test_mode"):
                    raise ScanError(f"chain {chain}: mux {name} on the scan path is not selected by test_mode")
                net = pins.get("A1")
            elif re.match(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf)", cell):
                inverted ^= cell.startswith("sg13g2_inv")
                net = pins.get("A")
            else:
                raise ScanError(f"chain {chain} is cut: net {net} is driven by {name} ({cell}), "
                                f"after {len(flops)} registers from the output")
            if net is None:
                raise ScanError(f"chain {chain} is cut: {name} ({cell}) has its input unconnected")
        if inverted:
            raise ScanError(f"chain {chain} inverts the data")
        flops.reverse()
        latches.reverse()
        return flops, latches


def physical_stubs(build, cells):
    """Empty modules for pad-ring cells that have a LEF view and no function: bond pads, corners, fillers."""
    lefs = sorted((Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef").glob("*.lef"))
    macros = {}
    for lef in lefs:
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", lef.read_text(errors="replace"), re.S | re.M):
            pins = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", found.group(2), re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins.append((pin.group(1), direction.group(1) if direction else "INOUT"))
            macros[found.group(1)] = pins
    lines = []
    for cell in sorted(cells):
        if cell not in macros:
            raise ScanError(f"no cell model for {cell}: neither the Liberty nor the LEF has it")
        if any(direction == "OUTPUT" for _, direction in macros[cell]):
            raise ScanError(f"no cell model for {cell}, which drives an output")
        names = [name for name, _ in macros[cell]]
        lines.append(f"module {cell} ({', '.join(names)});")
        lines += [f"  input {name};" for name in names]
        lines.append("endmodule")
    path = build / "physical.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def build_models(build, netlist_cells):
    stdcell, io, sram = kit_paths()
    for path in (stdcell, io):
        if not path.is_file():
            raise ScanError(f"missing Liberty {path}")
    macros = sorted(cell for cell in netlist_cells if cell.startswith("RM_IHPSG13"))
    macro_libs = []
    for macro in macros:
        path = sram / f"{macro}_typ_1p20V_25C.lib"
        if not path.is_file():
            raise ScanError(f"missing Liberty {path}")
        macro_libs.append(path)
    script = [f"read_liberty -ignore_miss_func {stdcell}", f"read_liberty -ignore_miss_func {io}"]
    script += [f"delete {cell}" for cell in HAND_MODELS]
    script += [f"write_verilog -noattr {build / 'cells.v'}"]
    script += [f"read_liberty -lib {path}" for path in macro_libs]
    script += [f"write_verilog -noattr -blackboxes {build / 'macros.v'}"]
    run(["yosys", "-q", "-p", "; ".join(script)], build / "models.log", 300)
    models = [build / "cells.v", build / "macros.v", HERE / "cells_extra.v"]
    missing = set(netlist_cells) - set(pin_directions(models))
    return models + [physical_stubs(build, missing)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="scan netlist of the whole chip")
    parser.add_argument("--build", type=Path, default=Path("build/checks/scan_shift"), help="build folder")
    parser.add_argument("--lengths", help="chain lengths, comma separated, in place of the traced ones")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seconds", type=int, default=1800, help="time-out of each tool")
    arguments = parser.parse_args()

    problems = []
    try:
        if not arguments.netlist.is_file():
            raise ScanError(f"{arguments.netlist}: no such file")
        build = arguments.build.resolve()
        build.mkdir(parents=True, exist_ok=True)

        ports, instances, aliases = read_netlist(arguments.netlist, TOP)
        models = build_models(build, {cell for cell, _ in instances.values()})
        design = Design(ports, instances, aliases, pin_directions(models))

        # Chains by tracing scan data from each output back to its input
        traced, chained = {}, set()
        for chain in range(CHAINS):
            try:
                flops, latches = design.trace(chain)
                traced[chain] = len(flops)
                first = flops[0] if flops else "-"
                print(f"chain {chain}: {len(flops)} registers, {len(latches)} lockup latches, "
                      f"from {first} to {flops[-1] if flops else '-'}")
                chained.update(flops)
            except ScanError as error:
                problems.append(str(error))
                print(f"chain {chain}: {error}")
        scan_flops = {name for name, (cell, _) in instances.items() if "SCD" in design.directions[cell]}
        plain_flops = [name for name, (cell, _) in instances.items() if re.match(r"sg13g2_(dfrbp|dfrbpq|dfbbp|dfbbpq)_", cell)]
        if len(traced) == CHAINS:
            off_chain = scan_flops - chained
            if off_chain:
                problems.append(f"{len(off_chain)} scan flip-flops lie on no chain, such as {sorted(off_chain)[0]}")
        print(f"{len(scan_flops)} scan flip-flops, {len(plain_flops)} flip-flops without scan")

        if arguments.lengths:
            lengths = [int(value) for value in arguments.lengths.split(",")]
            if len(lengths) != CHAINS:
                raise ScanError(f"--lengths needs {CHAINS} values")
            for chain in range(CHAINS):
                if chain in traced and traced[chain] != lengths[chain]:
                    problems.append(f"chain {chain}: {traced[chain]} registers traced, {lengths[chain]} given")
        elif all(chain in traced for chain in range(CHAINS)):
            lengths = [traced[chain] for chain in range(CHAINS)]
        else:
            untraced = ", ".join(str(chain) for chain in range(CHAINS) if chain not in traced)
            raise ScanError(f"length of chain {untraced} unknown, so no simulation (give --lengths to simulate)")

        # Verilator with cell models from the Liberty
        objects = build / "obj"
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-O1",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
                   "--top-module", "scan_shift_tb", "-Mdir", str(objects)]
        command += [str(path) for path in models] + [str(arguments.netlist.resolve()), str(HERE / "scan_shift_tb.sv")]
        print(f"building the simulation in {objects}")
        run(command, build / "verilator.log", arguments.seconds)
        plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
        run([str(objects / "Vscan_shift_tb")] + plusargs, build / "run.log", arguments.seconds, cwd=build)
        report = (build / "run.log").read_text(errors="replace").splitlines()
        for line in report:
            if line.startswith("SCAN"):
                print(line)
        if "SCAN PASS" not in report:
            problems.append("the shifted patterns do not come out as sent")
    except ScanError as error:
        problems.append(str(error))

    if problems:
        for problem in problems:
            print(f"check-scan: FAIL: {problem}", file=sys.stderr)
        return 1
    print("check-scan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
