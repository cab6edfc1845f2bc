#!/usr/bin/env python3
"""Power-virus activity of the final netlist: the bench's test=virus run with a SAIF dump."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HAND_MODELS = ROOT / "scripts" / "scan_shift" / "cells_extra.v"
SRAM_MODELS = ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
               "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Pad cells with the directions of their Liberty. The kit's own models declare
# every pad pin inout, which Verilator rejects on an input port.
PADS = """module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut4mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadInOut16mA (inout pad, input c2p, input c2p_en, output p2c);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule
module sg13g2_IOPadInOut30mA (inout pad, input c2p, input c2p_en, output p2c);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule
"""
EMPTY_CELLS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_Corner",
               "sg13g2_Filler200", "sg13g2_Filler400", "sg13g2_Filler1000", "sg13g2_Filler2000",
               "sg13g2_Filler4000", "sg13g2_Filler10000")

# Wrapper around the bench: the dump covers the chip alone, so that the SAIF
# scope is bench.dut and the bench's own signals stay out of it
WRAPPER = """`timescale 1ns/1ps
module power_virus_top;
  oleander_tb bench ();
  initial begin
    $dumpfile("{saif}");
    $dumpvars(0, bench.dut);
  end
endmodule
"""


class ActivityError(Exception):
    pass


def run(command, log, seconds, cwd=ROOT):
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise ActivityError(f"{command[0]} ran past {seconds} s; see {log}")
    if result.returncode != 0:
        raise ActivityError(f"{Path(command[0]).name} failed with exit code {result.returncode}; see {log}")


def bench_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["bench"]["files"]]


def netlist_cells(netlist):
    cells = set()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|bondpad_\w+)\s")
    with open(netlist) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                cells.add(found.group(1))
    if not cells:
        raise ActivityError(f"{netlist}: no kit cells found")
    return cells


def build_models(build, cells):
    pdk, flow = os.environ.get("PDK_ROOT"), os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        raise ActivityError("PDK_ROOT and FLOW_HOME must be set")
    liberty = Path(flow) / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [HAND_MODELS] + [sram / name for name in SRAM_MODELS]
    for path in [liberty] + models:
        if not path.is_file():
            raise ActivityError(f"missing model {path}")

    # Standard cells from the typical Liberty, less the two that the scan
    # check models by hand (clock gate and lockup latch)
    cells_v = build / "cells.v"
    script = [f"read_liberty -ignore_miss_func {liberty}", "delete sg13g2_slgcp_1 sg13g2_dllrq_1",
              f"write_verilog -noattr {cells_v}"]
    run(["yosys", "-q", "-p", "; ".join(script)], build / "models.log", 300)

    # Pads; the bond pad and the supply, corner and filler cells have no function
    stub = build / "pads.v"
    stub.write_text(PADS + "".join(f"module {cell} (pad);\n  input pad;\nendmodule\n"
                                   for cell in sorted(cells) if cell.startswith("bondpad_"))
                    + "".join(f"module {cell} ();\nendmodule\n" for cell in EMPTY_CELLS))

    modelled = set()
    for path in [cells_v, stub] + models:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
    missing = sorted(cells - modelled)
    if missing:
        raise ActivityError(f"no model for {len(missing)} cells of the netlist, such as {missing[0]}")
    return [cells_v, stub] + models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="final netlist of the chip")
    parser.add_argument("--out", required=True, type=Path, help="build folder; the SAIF is virus.saif")
    parser.add_argument("--test", default="virus", help="bench run (default virus)")
    parser.add_argument("--period", default="8.333", help="core_clk period in ns")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seconds", type=int, default=7200, help="time-out of each tool")
    arguments = parser.parse_args()

    try:
        if not arguments.netlist.is_file():
            raise ActivityError(f"{arguments.netlist}: no such file")
        build = arguments.out.resolve()
        build.mkdir(parents=True, exist_ok=True)
        saif = build / f"{arguments.test}.saif"
        saif.unlink(missing_ok=True)

        models = build_models(build, netlist_cells(arguments.netlist))
        wrapper = build / "power_virus_top.sv"
        wrapper.write_text(WRAPPER.format(saif=saif))

        # Zero delay, and unknown start values drawn from the seed. Verilator
        # leaves names that begin with an underscore out of the dump unless
        # told otherwise, and most synthesized cells are named so.
        objects = build / "obj"
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
                   "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "-Wno-COMBDLY", "--x-initial", "unique", "--x-assign", "unique", "-O1",
                   "-j", str(arguments.threads), "--top-module", "power_virus_top", "-Mdir", objects,
                   "-I" + str(ROOT / "tb"), "-I" + str(ROOT / "rtl")]
        command += models + [arguments.netlist.resolve()] + bench_files() + [wrapper]
        print(f"building the simulation in {objects}")
        run(command, build / "build.log", arguments.seconds)

        log = build / "run.log"
        print(f"running test={arguments.test}, log {log}")
        run([objects / "Vpower_virus_top", "+verilator+seed+1", f"+test={arguments.test}",
             f"+period_ns={arguments.period}"], log, arguments.seconds)
        report = log.read_text(errors="replace").splitlines()
        for line in report:
            if line.startswith("FIGURE") or line.startswith("BENCH"):
                print(line)
        if "BENCH PASS" not in report:
            raise ActivityError(f"the bench did not pass on the netlist; see {log}")
        if not saif.is_file() or saif.stat().st_size == 0:
            raise ActivityError(f"{saif}: no SAIF written")
    except ActivityError as error:
        print(f"power-virus: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"power-virus: activity in {saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
