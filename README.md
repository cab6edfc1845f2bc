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

**The chip is not signed off.** The RTL was frozen at commit 6f16dc8 and changed once since, at c52d40e, for weakness W8. The database put
through sign-off is run 6: run 4's routed chip after four scripted ECO rounds, streamed
to GDS with seal ring and fill. Its sign-off run passes 24 checks, DRC, LVS and IR drop
among them, fails the rtl check, and leaves slack, clocks, electrical limits and two
gate-level runs open. These are listed under Status and in `signoff/pending`.

Run 6's stages up to detailed route were made by the flow at 7714a5d, before the port
budgets were referenced to the clock at each pin, and from run 4's synthesis. `make` from
this checkout rebuilds the chip with the current constraints and the synthesis of
3c0234d, so it does not reproduce run 6's database. The next layout (run 9) is that rebuild, with the
outer codec's start-position fix (weakness W8) in the RTL at c52d40e.

## Layout

![routed chip, run 6](runs/r06_final.png)

The routed chip of run 6 (core 2,308 um, die 3,111 um), with fill cells over the core:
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
| `make flow-gds` | global route with repair, detailed route, extraction, the four ECO rounds, GDS with seal ring, the kit's metal fill and the project's own fill |
| `make flow-eco` | the ECO rounds on the routed database (`flow/eco.tcl`): port delay chains, clock fanout and edges, slew on extracted wires, setup and hold in func and shift, TopMetal2 spacing at the pad straps |
| `make check-floorplan` | utilization, keep-outs, pad sides and order, macro columns and orientation, scan chains, routing layers |
| `make check-selftest` | shows each of the project's own checks failing on a bad input |
| `make check-fourstate` | four-state Icarus run: no control output unknown after reset |
| `make check-clocks` | core_clk insertion and skew at both corners, register sinks and SRAM clock pins apart |
| `make check-sram-pins` | hold and setup slack at every SRAM input pin, both corners (review item R4) |
| `make test-directed` | chip-level runs of each reset alone, of the TMCC delay ring, and of the outer codec from a negative start position (weakness W8: failed on the RTL of 6f16dc8, passes since c52d40e) |
| `python3 model/selftest.py` | the reference model's own checks |
| `python3 model/make_cases.py` | writes `tests/cases/` again |

A stage of the flow reruns when the content of its inputs changes. `build/` is local and
is not committed.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.333 ns | 8.333 ns in every flow stage | runs 1 to 4 |
| Placed setup WNS, core_clk, slow corner, 5% OCV, 0.25 ns uncertainty | no worse than -0.42 ns | +0.065 ns (func and bist) | run 3, 768dfa4 with the SPI counter fix |
| Routed setup WNS, slow corner, sign-off | at least 0 | -0.444 ns, 38 endpoints (func and bist); shift met | run 6, sign-off, ECO at f62b368 |
| Routed hold WNS, sign-off | at least 0 | met in func and bist at every corner (+0.018 ns, fast); -1.07 ns in shift at 16 sdr_dq inputs | run 6, sign-off |
| SDRAM output hold (-1.2 ns budget) | at least 0 | met (inside the func hold above) | run 6, sign-off |
| Standard cells (logic_cells at synthesis) | about 31,000 planned, 62,000 ceiling | 44,610 | run 4, 19e48c1 |
| ACS_UNITS | 16, 32 or 64 | 32 | 6f16dc8 |
| Decoded rate, power virus (FIGURE decoded_mbps) | at least 54 Mbit/s | 57.03 Mbit/s | bench, 7fc8523 |
| Coverage, lines and branches | 90% each | 98.4% and 96.4% | sign-off coverage, 7fc8523 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | sign-off mutants, run 6 |
| Utilization, cells and macros over the core | 56% | 53% placed, 56.2% routed after the ECO | runs 4 and 6 |
| Core and die | 56% at RTL freeze, die 400 um larger a side | core 2,308 x 2,310 um, die 3,111 um square (9.68 mm2) | run 4 |
| core_clk insertion and skew | 3.5 ns and 0.7 ns | 4.50 ns at most, skew 3.56 ns at the slow corner (2.68 and 2.18 ns fast), `make check-clocks` | run 6 |
| Global route overflow | 0 | 0 | runs 3, 4 and 7 |
| Static IR drop per rail | 1.6% at virus power | VDD 0.30% (3.63 mV), VSS 0.28% (3.37 mV) at 100.8 mW | run 6, sign-off |
| DRC, main rules and density | clean | 0 markers (1,050 Pad.fR inside the kit's pads not counted; extra rules not run) | run 6, sign-off |
| Metal, Activ and GatPoly density | kit's minimums | every 800 um metal window at least 32%, Activ 36.2%, GatPoly 16.2% | run 6, `flow/fill.py` |
| LVS | clean | pass | runs 3, 4 and 6, sign-off |
| Antennas | none | 0 | run 6, sign-off |
| Gate-level runs | every run from four starts, two netlists | 22 of 24 (W8) | run 6, sign-off |
| Final netlist against the RTL (rtl check) | proved | fail on run 4's synthesis; pass on the synthesis at 3c0234d (not yet laid out) | run 6, sign-off |
| Scan | six chains by location | 6 chains of 1,602, 3 lockup latches; shift simulation passes | run 3 final netlist |

## Status

Closed: the specification, interface and review documents; the reference model; every
unit of the plan in RTL, each tested against the model on its own; the top-level bench
(12 runs, all passing on RTL, with the power-virus run); coverage and mutants above their
bars; the full chip placed, routed, repaired by ECO and streamed to GDS with seal ring and
fill; sign-off's routing, antenna, LVS, IR drop, power grid, crossings, equivalence, port
budget and constraint checks on that GDS.

Open, each with its figure above, in `runs/` or in `signoff/pending`:

- Setup at the slow corner, -0.444 ns at 38 endpoints. The BIST address and strobe
  registers of one SRAM wrapper drive macros across a strip, because synthesis merged the
  wrappers' equal registers, and so do the write data registers of `fdi4` for `fdi0` and
  `fdi1`. The synthesis of the next layout keeps them apart.
- Shift-mode hold at the SDRAM data inputs, -1.07 ns at 16 endpoints. In shift mode
  `sdr_dq` may change at the clock edge at the core_clk pin, while in func mode the same
  path has a setup budget of 9 ns after `sdr_clk`. The last ECO round put delay cells on
  these inputs for shift, and its functional setup repair took them out again. The two
  budgets leave no common window with this clock tree, and this is not resolved.
- Shift-mode port skew, 1.80 ns against 1.5 ns: the SDRAM divider sits on the root of
  the tree (0.95 ns) while the mean is 2.75 ns.
- Slew at 12 pins (2.72 ns against 2.51 ns) and capacitance at one or two pins at the slow
  corner, left by the last ECO round's own buffers.
- core_clk insertion 4.50 ns and skew 3.56 ns at the slow corner (project's clock
  script), against 3.5 ns and 0.7 ns.
- Gate-level runs: 22 of 24. The outer codec's start-position fault (W8) is diagnosed,
  and fixed in the RTL at c52d40e; run 6's database predates the fix.
- The rtl check fails on this database's netlist because synthesis recoded state
  machines and merged or moved registers. The synthesis at 3c0234d passes it on the same
  RTL, and the next layout uses it.
- Weaknesses W2 to W9 of the review list.
