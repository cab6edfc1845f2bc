# Oleander-REGEN

Oleander-REGEN is the codec of an ISDB-T regenerative gap filler. It sits between a
demodulator and a modulator, undoes frequency and time interleaving of the received
carriers, decodes up to three hierarchical layers (Viterbi, then RS(204,188)), and
encodes the corrected packets again, so that the modulator sends the broadcaster's own
signal, corrected and delayed by a programmed number of symbols. A 16-bit SDR SDRAM holds
the time-interleave delay lines and the TMCC delay ring. The chip is one flat level,
`oleander_regen`, in IHP SG13G2: 92 pads, 14 SRAM macros and a 120 MHz core clock.

The design is described in `doc/specification.rst` (function, memories, floorplan, pads,
grid, clocks), `doc/interface.rst` (ports and SPI registers), `doc/model.rst` (the
reference model and the bench vectors) and `doc/design_review.rst` (the review findings
and the weaknesses found while building, with their fixes and covering tests). The run
records are in `runs/`.

**The chip is not signed off.** The RTL is frozen at commit 6f16dc8. The chip has been
placed, routed and streamed to GDS. The sign-off run on the routed database of run 4
passes 19 checks, LVS, IR drop, the power grid, routing, crossings, equivalence and the
port budgets among them, and still fails timing, electrical limits, clock slew and skew,
and three gate-level runs (see Status and `signoff/pending`). DRC has no verdict yet.

## Layout

![routed chip, run 4](runs/r04_routed.png)

The routed chip of run 4 (core 2,308 um, die 3,111 um), with fill cells over the core:
SRAM strips in the west and east columns, the logic spine between them, the pad ring
outside. The placed cells of run 3 are easier to see in `runs/r03_placed.png`.

## Tools

The project needs, on the machine's PATH: `signoff` (the sign-off command; only its
`SIGNOFF PASS` signs the chip off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit under `$PDK_ROOT` with
the flow platform under `$FLOW_HOME`.

## Test command

    make check

This is what CI runs (`.ci/run` calls it): the sign-off command's lock, design, bench and
mutants checks, beside the flow through global placement, then the sign-off command's
early run on the placed database and the project's own floorplan and scan-settings check.
It ends with a line `check: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make flow-place` | synthesis with clock gating and scan, floorplan, pads, macros, power grid, placement (a database a stage in `build/flow/`) |
| `make flow-cts` | clock tree, with setup repair at the slow corner and hold repair at the fast corner and in shift |
| `make flow-gds` | global route with repair, detailed route, final database and SPEF, GDS with seal ring and metal fill |
| `make flow-eco` | timing ECO on the routed database: repair on its extracted parasitics, incremental route (not yet streamed to GDS) |
| `make check-floorplan` | utilization, keep-outs, pad sides and order, macro columns and orientation, scan chains, routing layers |
| `make check-selftest` | shows each of the project's own checks failing on a bad input |
| `make check-fourstate` | four-state Icarus run: no control output unknown after reset |
| `make test-directed` | chip-level runs of each reset alone and of the TMCC delay ring |
| `python3 model/selftest.py` | the reference model's own checks |
| `python3 model/make_cases.py` | writes `tests/cases/` again |

A stage of the flow reruns when the content of its inputs changes. `build/` is local and
is not committed.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.333 ns | 8.333 ns in every flow stage | runs 1 to 4 |
| Placed setup WNS, core_clk, slow corner, 5% OCV, 0.25 ns uncertainty | no worse than -0.42 ns | +0.065 ns (func and bist) | run 3, 768dfa4 with the SPI counter fix |
| Routed setup WNS, slow corner | at least 0 | -2.41 ns, 160 endpoints (sign-off, max RC); -1.476 ns in the flow (nominal RC) | run 4, 19e48c1 |
| Setup WNS after the timing ECO, slow | at least 0 | -0.162 ns, 12 endpoints (flow, nominal RC; not signed off) | run 5, 24592c6 |
| Routed hold WNS | at least 0 | -0.92 ns (spi_mosi), -2.33 ns in shift (sign-off) | run 4 |
| SDRAM output hold (-1.2 ns budget) | at least 0 | +0.092 ns at the fast corner | run 4, sign-off |
| Standard cells (logic_cells at synthesis) | about 31,000 planned, 62,000 ceiling | 44,610 | run 4, 19e48c1 |
| ACS_UNITS | 16, 32 or 64 | 32 | 6f16dc8 |
| Decoded rate, power virus (FIGURE decoded_mbps) | at least 54 Mbit/s | 57.03 Mbit/s | bench, 7fc8523 |
| Coverage, lines and branches | 90% each | 98.4% and 96.4% | sign-off coverage, 7fc8523 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | sign-off mutants, 7fc8523 |
| Utilization, cells and macros over the core | 56% | 53% placed, 56% after the clock tree and repair | run 4 |
| Core and die | 56% at RTL freeze, die 400 um larger a side | core 2,308 x 2,310 um, die 3,111 um square (9.68 mm2) | run 4 |
| core_clk insertion and skew | 3.5 ns and 0.7 ns | median 2.56 ns, 4.24 ns at most, skew about 1.8 ns (slow, extracted) | run 4 |
| Global route overflow | 0 | 0 | runs 3 and 4 |
| Static IR drop per rail | 1.6% at virus power | VDD 0.30%, VSS 0.27% at 100.6 mW | run 4, sign-off |
| LVS | clean | pass | runs 3 and 4, sign-off |
| Gate-level runs | every run from four starts, two netlists | 21 of 24 | run 4, sign-off |
| Scan | six chains by location | 6 chains of 1,602, 3 lockup latches; shift simulation passes | run 3 final netlist |

## Status

Closed: the specification, interface and review documents; the reference model; every
unit of the plan in RTL, each tested against the model on its own; the top-level bench
(12 runs, all passing on RTL, with the power-virus run); coverage and mutants above their
bars; the full chip placed at 8.333 ns within the trial target; a routed GDS.

Open, each with its figure above, in `runs/` or in `signoff/pending`:

- Routed timing. Small cells drive routed wire that global routing underestimated, and
  the BIST nets run between SRAM strips. The ECO stage (run 5) brought setup to
  -0.162 ns in the flow's own timing; it has not been streamed to GDS or signed off. Input hold at spi_mosi, and in shift at
  the carrier inputs and rst_n, is not repaired against the pin-referenced budgets.
- Clock skew misses 0.7 ns (falling-edge SRAM interface registers come latest), and
  the tree breaks Liberty's fanout limit of 8 at the roots of small gated trees.
- Slew and capacitance limits on the routed database.
- DRC of the GDS: the run on run 3 was stopped by its time limit; its finished tables
  showed only `Pad.fR` markers where the kit's bond pad meets its I/O cell, and fill
  density. Activ and poly fill are missing (the kit's filler ran on metal only).
- Three gate-level runs from random starts (W8).
- Weaknesses W2 to W7 of the review list.
