#!/usr/bin/env python3
"""Power-virus activity of the final netlist over the bench's power window of test=virus.

Verilator's SAIF counts from time 0 to the end of the simulation, so the run is made
twice from the same build and seed: once to the window's start and once to its end.
The window's SAIF is the second less the first, net by net.
"""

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
  string saif;
  initial begin
    if (!$value$plusargs("saif=%s", saif)) begin
      $display("ERROR power_virus_top: no +saif given");
      $finish;
    end
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
  end

  // One run ends as the bench opens its power window, the other as it closes it
  initial begin
    wait (bench.power_window);
    if ($test$plusargs("stop_at_window_start")) begin
      $display("WINDOW START %0.3f", $realtime);
      $finish;
    end
    wait (!bench.power_window);
    $display("WINDOW END %0.3f", $realtime);
    $finish;
  end
endmodule
"""

SAIF_FIELDS = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)$")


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


def subtract_saif(whole, prefix, out):
    """Write whole less prefix, line by line; both come from one build, so they differ only in counts."""
    duration = None
    with open(whole) as late, open(prefix) as early, open(out, "w") as stream:
        for number, (line, before) in enumerate(zip(late, early), start=1):
            found = SAIF_DURATION.match(line.strip())
            if found:
                previous = SAIF_DURATION.match(before.strip())
                if not previous:
                    raise ActivityError(f"{prefix}:{number}: no DURATION beside that of {whole}")
                duration = int(found.group(1)) - int(previous.group(1))
                if duration <= 0:
                    raise ActivityError(f"{whole}: DURATION not after that of {prefix}")
                stream.write(f"(DURATION {duration})\n")
                continue
            fields = SAIF_FIELDS.findall(line)
            if not fields:
                if line != before:
                    raise ActivityError(f"{whole}:{number} and {prefix}:{number} differ outside the counts")
                stream.write(line)
                continue
            earlier = SAIF_FIELDS.findall(before)
            if [name for name, _ in fields] != [name for name, _ in earlier] \
                    or SAIF_FIELDS.sub("", line) != SAIF_FIELDS.sub("", before):
                raise ActivityError(f"{whole}:{number} and {prefix}:{number} name different nets or fields")
            values = {}
            for (name, value), (_, old) in zip(fields, earlier):
                if int(value) < int(old):
                    raise ActivityError(f"{whole}:{number}: {name} below the prefix's, the runs differ")
                values[name] = int(value) - int(old)
            line = SAIF_FIELDS.sub(lambda match: f"({match.group(1)} {values[match.group(1)]})", line)
            stream.write(line)
        if next(late, None) is not None or next(early, None) is not None:
            raise ActivityError(f"{whole} and {prefix} have different lengths")
    if duration is None:
        raise ActivityError(f"{whole}: no DURATION")
    return duration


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
        wrapper.write_text(WRAPPER)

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

        # Both runs at once, from the same seed
        runs = {}
        for part, stop in (("start", ["+stop_at_window_start"]), ("end", [])):
            part_saif = build / f"{arguments.test}_{part}.saif"
            part_saif.unlink(missing_ok=True)
            log = build / f"run_{part}.log"
            command = [objects / "Vpower_virus_top", "+verilator+seed+1", f"+test={arguments.test}",
                       f"+period_ns={arguments.period}", f"+saif={part_saif}"] + stop
            stream = open(log, "w")
            stream.write(" ".join(str(word) for word in command) + "\n")
            stream.flush()
            runs[part] = (subprocess.Popen([str(word) for word in command], stdout=stream,
                                           stderr=subprocess.STDOUT, cwd=ROOT), stream, log, part_saif)
        print(f"running test={arguments.test} to the window's start and to its end, logs in {build}")
        for part, (process, stream, log, _) in runs.items():
            try:
                status = process.wait(timeout=arguments.seconds)
            except subprocess.TimeoutExpired:
                process.kill()
                raise ActivityError(f"the run to the window's {part} ran past {arguments.seconds} s; see {log}")
            finally:
                stream.close()
            if status != 0:
                raise ActivityError(f"the run to the window's {part} failed with exit code {status}; see {log}")

        times = {}
        for part, (_, _, log, part_saif) in runs.items():
            report = log.read_text(errors="replace").splitlines()
            errors = [line for line in report if line.startswith("ERROR") or line.startswith("BENCH FAIL")]
            if errors:
                raise ActivityError(f"the run to the window's {part} reported errors, first: {errors[0]}")
            marks = [line.split()[-1] for line in report if line.startswith(f"WINDOW {part.upper()} ")]
            if len(marks) != 1:
                raise ActivityError(f"the run to the window's {part} did not reach it; see {log}")
            times[part] = float(marks[0])
            for line in report:
                if line.startswith("FIGURE"):
                    print(f"{part}: {line}")
            if not part_saif.is_file() or part_saif.stat().st_size == 0:
                raise ActivityError(f"{part_saif}: no SAIF written")
        window_ps = subtract_saif(runs["end"][3], runs["start"][3], saif)
        print(f"power window {times['start']:.3f} ns to {times['end']:.3f} ns "
              f"({(times['end'] - times['start']) / 1000.0:.3f} us, SAIF duration {window_ps} ps)")
        if abs(window_ps / 1000.0 - (times["end"] - times["start"])) > 0.01:
            raise ActivityError("the SAIF durations do not match the window")
    except ActivityError as error:
        print(f"power-virus: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"power-virus: activity in {saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
