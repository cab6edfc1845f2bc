# Oleander-REGEN

Oleander-REGEN is the codec of an ISDB-T regenerative gap filler. It sits between a
demodulator and a modulator, undoes frequency and time interleaving of the received
carriers, decodes up to three hierarchical layers (Viterbi, then RS(204,188)), and
encodes the corrected packets again, so that the modulator sends the broadcaster's own
signal, corrected and delayed by a programmed number of symbols. A 16-bit SDR SDRAM holds
the time-interleave delay lines. The chip is one flat level, `oleander_regen`, in IHP
SG13G2: 92 pads, about 31,000 standard cells, 14 SRAM macros and a 120 MHz core clock.

The design is described in `doc/specification.rst` (function, memories, floorplan, pads,
grid, clocks), `doc/interface.rst` (ports and SPI registers), `doc/model.rst` (the
reference model and the bench vectors) and `doc/design_review.rst` (the review findings
with their fixes and covering tests).

## Layout

Not placed yet on the complete RTL; the picture of the placed chip will stand here with
the run that made it.

## Tools

The project needs, on the machine's PATH: `signoff` (the sign-off command: only its
`SIGNOFF PASS` signs the chip off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit under `$PDK_ROOT` with the
flow platform under `$FLOW_HOME`.

## Test command

    make check

This runs what CI runs (`.ci/run` calls it): the sign-off command's lock, design and bench
checks, the flow through global placement, the sign-off command's early run on the placed
database, and the project's own floorplan and scan-settings check.

Other targets:

| Target | What it does |
|---|---|
| `make flow-place` | synthesis, floorplan, pads, macros, power grid, placement (a database a stage under `build/flow/`) |
| `make check-floorplan` | the project's floorplan and scan-settings check on the placed database |
| `python3 model/selftest.py` | the reference model's own checks |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.333 ns | not yet measured | |
| Worst setup slack at placement, core_clk | no worse than -0.42 ns | not yet measured | |
| Standard cells | about 31,000 | not yet measured | |
| Decoded rate, power virus | at least 54 Mbit/s | not yet measured | |
| Static IR drop per rail | 1.6% at virus power | not yet measured | |

## Status

Open: the trial netlist (full RTL, bench and placement), and everything after placement
(clock tree, routing, GDS, the full sign-off run). The chip is not signed off.
