#!/usr/bin/env python3
"""Write the testbench's vector folders under tests/cases/."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from oleander.config import FRAME_SYMBOLS, Layer, RunConfig  # noqa: E402
from oleander.vectors import build_case, folder_size, write_case  # noqa: E402

QPSK, QAM16, QAM64 = 1, 2, 3
RATE_1_2, RATE_2_3, RATE_3_4, RATE_5_6, RATE_7_8 = range(5)
SYMBOLS = 30
DELAY_PHASE = 2


def choose_delay(layers, symbols=SYMBOLS, **options):
    """Smallest delay of at least D_min + L that puts output frame position 0 at strobe 2.

    With D >= D_min + L no transmit-ring word written during the run is read in it, so
    every output data carrier comes from the preload and can be checked.
    """
    probe = RunConfig("probe", layers, 0, symbols=symbols, **options)
    delay = probe.delay_min + symbols
    while delay % FRAME_SYMBOLS != DELAY_PHASE:
        delay += 1
    return delay


def run(name, layers, **options):
    delay = choose_delay(layers, **{key: value for key, value in options.items() if key == "mode"})
    return RunConfig(name, layers, delay, **options)


RUNS = [
    run("virus", [Layer(1, QAM64, RATE_7_8, 0), Layer(6, QAM64, RATE_7_8, 0), Layer(6, QAM64, RATE_7_8, 0)],
        seed=11, byte_errors=(8, 8), noise=6),
    run("qpsk_half", [Layer(13, QPSK, RATE_1_2, 0)], seed=12, byte_errors=(3, 3)),
    run("mixed", [Layer(10, QPSK, RATE_2_3, 0), Layer(3, QAM64, RATE_5_6, 0)], seed=13, byte_errors=(5, 5)),
    run("uncorrectable", [Layer(9, QPSK, RATE_3_4, 0), Layer(4, QAM16, RATE_7_8, 0)], seed=14,
        byte_errors=[(9, 16), (8, 8)]),
    run("tmcc_change", [Layer(8, QPSK, RATE_5_6, 0), Layer(5, QAM16, RATE_5_6, 0)], seed=15,
        byte_errors=(2, 2), tmcc_change=True, frame_parity=1),
    run("guard_quarter", [Layer(8, QPSK, RATE_7_8, 0), Layer(5, QAM16, RATE_3_4, 0)], seed=16,
        byte_errors=(6, 6), guard="1/4"),
    run("qam16", [Layer(6, QAM16, RATE_2_3, 0), Layer(7, QAM16, RATE_1_2, 0)], seed=17, byte_errors=(1, 1)),
    run("interleave_mix", [Layer(5, QAM64, RATE_1_2, 3), Layer(4, QAM64, RATE_2_3, 1), Layer(4, QAM64, RATE_3_4, 0)],
        seed=18, byte_errors=(4, 4)),
]


def describe(case):
    run_model = case["run"]
    config = run_model.config
    params = case["params"]
    lines = [f"{config.name}: D {config.delay} (D_min {config.delay_min}), start {run_model.start}, "
             f"period {config.symbol_period}"]
    for number, (geometry, result) in enumerate(zip(config.geometry, run_model.layers)):
        stream = run_model.broadcast.layers[number]
        lines.append(
            f"  layer {'ABC'[number]}: {geometry.layer.segments} seg mod {geometry.modulation} "
            f"rate {geometry.rate} I {geometry.interleave} Bsym {geometry.symbol_bytes}: "
            f"viterbi {result.viterbi_errors}/{result.viterbi_bits} errors, "
            f"packets {len(result.packets_certain)}..{len(result.packets_possible)} "
            f"({len(result.packets_valid)} valid), writes {len(result.writes)} "
            f"({result.writes_full} full, {result.writes_certain} certain), "
            f"miscorrected {stream.miscorrected}")
    lines.append(f"  lines: input {params[9]}, output {params[13]}, preload {params[14]}, "
                 f"writes {params[15]} (least {params[16]}), checked {params[36]} data {params[37]} tmcc")
    lines.append(f"  counters: packets {params[22]}..{params[23]}, corrected {params[24]}..{params[25]}, "
                 f"failed {params[26]}..{params[27]}, relation {params[28]:#x}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "tests", "cases"))
    parser.add_argument("--runs", nargs="*", help="names of the runs to write (default all)")
    arguments = parser.parse_args()

    chosen = [config for config in RUNS if not arguments.runs or config.name in arguments.runs]
    total = 0
    for config in chosen:
        began = time.time()
        case = build_case(config)
        for result in case["run"].layers:
            if result.viterbi_errors:
                raise SystemExit(f"{config.name}: the Viterbi decoder left errors, reduce the noise")
        folder = os.path.join(arguments.output, config.name)
        write_case(case, folder)
        size = folder_size(folder)
        total += size
        print(describe(case))
        print(f"  {size / 1e6:.2f} MB in {time.time() - began:.1f} s")
    print(f"total {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
