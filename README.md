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

**The chip is not signed off.** The RTL was frozen at commit 6f16dc8 and changed twice
since: at c52d40e for weakness W8, and at 1684b01 for weakness W10 (in test mode the
SDRAM data inputs read as zero ahead of their register). The database put through
sign-off last is run 12: run 11b's chip (the RTL before the W10 change) with three trim
rounds after its ECO rounds (`flow/eco_trim.tcl`, commit 4f3624b), the supply stage and
the GDS with seal ring and fill. Its sign-off run ends in `SIGNOFF OPEN`: 26 checks pass, DRC, LVS, IR drop, rtl and gatesim among them, and
slack, clocks and electrical limits stay open, each on its pending row. The open
items are listed under Status and in `signoff/pending`; the run's record is
`runs/r12_trim.rst`. `make flow-gds` from this checkout builds run 13, the whole chip
with the W10 change, which was under way through its ECO rounds when this was written
and is not yet signed off.

## Layout

![routed chip, run 12](runs/r12_final.png)

The routed chip of run 12 (core 2,308 um, die 3,111 um), with fill cells over the core
(at this scale the same picture as run 10's, whose placement and routing run 12 keeps but
for its ECO rounds):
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
| `make flow-gds` | global route with repair, detailed route, extraction, the ten ECO rounds, the sign-off views, GDS with seal ring, the kit's metal fill and the project's own fill |
| `make flow-eco` | the ten ECO rounds on the routed database: port delay chains, clock fanout and falling-edge leaves, slew on extracted wires, setup and hold in func and shift, input pad delays and the SDRAM data inputs' rise-delay pairs, TopMetal2 spacing at the pad straps (`flow/eco.tcl`, with `flow/eco_shift.tcl` for the shift round); then rebuffer chains taken out, setup without buffering, slew and capacitance in shift mode, and a delay cell at each hold pin that the resizer leaves (`flow/eco_last.tcl`); then late falling-edge clock leaves hung on taps from the trunk with repeaters on long wires, slow clock pins buffered, and setup and hold again (`flow/eco_trim.tcl`) |
| `make flow-final` | the sign-off views from the last round, with the supply pins of the ECO's dont_touch cells on their nets (`flow/supplies.tcl`) |
| `make check-floorplan` | utilization, keep-outs, pad sides and order, macro columns and orientation, scan chains, routing layers |
| `make check-selftest` | shows each of the project's own checks failing on a bad input |
| `make check-fourstate` | four-state Icarus run: no control output unknown after reset |
| `make check-clocks` | core_clk insertion and skew at both corners, register sinks and SRAM clock pins apart |
| `make check-sram-pins` | hold and setup slack at every SRAM input pin, both corners (review item R4) |
| `make test-directed` | chip-level runs of each reset alone, of the TMCC delay ring, and of the outer codec from a negative start position (weakness W8: failed on the RTL of 6f16dc8, passes since c52d40e) |
| `python3 model/selftest.py` | the reference model's own checks |
| `python3 model/make_cases.py` | writes `tests/cases/` again |

A stage of the flow reruns when the content of its inputs changes. Stages run on 8
threads (`THREADS`), and detailed routing, extraction and the ECO rounds on 14
(`ROUTE_THREADS`); at the same counts a run repeats exactly (runs 9 and 10 gave the same
figures up to the first ECO round). The whole flow to GDS took about 3 hours 15 minutes
in run 10 (synthesis to the fourth ECO round 2 h 52 min, the GDS 23 min); in run 11 the
rounds from the shift round on took 23, 29, 18, 18 and 11 minutes, and the GDS 26.
`build/` is local and is not committed.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.333 ns | 8.333 ns in every flow stage | runs 1 to 4 |
| Placed setup WNS, core_clk, slow corner, 5% OCV, 0.25 ns uncertainty | no worse than -0.42 ns | +0.065 ns (func and bist) | run 3, 768dfa4 with the SPI counter fix |
| Routed setup WNS, slow corner, sign-off | at least 0 | -0.353 ns at 1 endpoint (func and bist, `u_bit_deint.u_delay` `held_layer[1]` to `write_value[2]`); shift met (+0.520 ns); run 11: -0.043 ns at 1 endpoint | run 12, sign-off, flow at 4f3624b |
| Routed hold WNS, sign-off | at least 0 | func and bist met at every corner (+0.006 ns fast); shift -0.775 ns (slow), -0.595 ns (typical), -0.479 ns (fast) at 12 to 14 of the 16 sdr_dq inputs (design review W10, fixed in the RTL at 1684b01 for run 13, not in run 12) | run 12, sign-off |
| SDRAM output hold (-1.2 ns budget) | at least 0 | met (inside the func hold above) | run 12, sign-off |
| Standard cells (logic_cells at synthesis) | about 31,000 planned, 62,000 ceiling | 46,974 (10,539 flip-flops, 0.840 mm2); 46,716 with the W10 change (0.839 mm2) | run 10, a989853; run 13, 1684b01 |
| ACS_UNITS | 16, 32 or 64 | 32 | 6f16dc8 |
| Decoded rate, power virus (FIGURE decoded_mbps) | at least 54 Mbit/s | 57.03 Mbit/s | bench, 7fc8523; the same in run 12's sign-off |
| Coverage, lines and branches | 90% each | 98.4% and 96.4% | sign-off coverage, 7fc8523 and run 12 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | sign-off mutants, run 12 |
| Utilization, cells and macros over the core | 56% | 54% placed, 58.4% routed after the trim rounds | runs 10 and 12 |
| Core and die | 56% at RTL freeze, die 400 um larger a side | core 2,308 x 2,310 um, die 3,111 um square (9.68 mm2); 58.4% routed, over the 56% that sized the core | runs 4, 10 and 12, `make check-floorplan` |
| core_clk insertion and skew | 3.5 ns and 0.7 ns | 4.78 ns at most and skew 3.37 ns at the slow corner, 2.83 ns and 2.19 ns at the fast corner, on sign-off's extraction (registers only; the SDRAM divider is the earliest sink); run 11b: 5.01 and 3.62 ns | run 12, `make check-clocks` |
| Global route overflow | 0 | 0 | runs 3, 4, 7 and 10 (runs 11 and 12 keep run 10's routing) |
| Static IR drop per rail | 1.6% at virus power | VDD 0.41% (4.86 mV), VSS 0.42% (5.03 mV) at 119.2 mW | run 12, sign-off |
| DRC, main rules and density | clean | 0 markers (1,050 Pad.fR inside the kit's pads not counted; extra rules not run) | runs 11, 11b and 12, sign-off |
| Metal, Activ and GatPoly density | kit's minimums | every 800 um metal window at least 31.98%, Activ 36.4%, GatPoly 16.0% | run 10, `flow/fill.py` |
| LVS | clean | pass, 28 of 28 items | runs 3, 4, 6, 10, 11, 11b and 12, sign-off |
| Antennas | none | 0 | run 12, sign-off |
| Gate-level runs | every run from four starts, two netlists | all 24 pass (the W8 fix in both netlists) | runs 10, 11 and 12, sign-off |
| Final netlist against the RTL (rtl check) | proved | pass, 6 of 6 items (the merged SRAM input registers under `[[retimed]]`) | run 12, sign-off |
| Scan | six chains by location | 6 chains of 1,754 to 1,757, 3 lockup latches; shift simulation passes | run 12 final netlist, `make check-scan` |

## Status

Closed: the specification, interface and review documents; the reference model; every
unit of the plan in RTL, each tested against the model on its own; the top-level bench
(12 runs, all passing on RTL, with the power-virus run); coverage and mutants above their
bars; the full chip rebuilt from this checkout, placed, routed, repaired by ECO and
streamed to GDS with seal ring and fill (runs 10, 11 and 12); on run 12's GDS, sign-off's
gate-level runs (all 24), rtl (with the wrappers' merged SRAM input registers listed
under `[[retimed]]`), equivalence, routing, antenna, crossings, grid, power, DRC (0
markers, main rules and density) and LVS, with the results under Targets.

Open, each with its figure above, in `runs/r12_trim.rst` or in `signoff/pending`:

- Shift-mode hold at the SDRAM data inputs of run 12, -0.775 ns (slow), -0.595 ns
  (typical) and -0.479 ns (fast) at 12 to 14 of 16 endpoints (design review W10). The RTL
  change of 1684b01 removes these paths in test mode; run 13 carries it, and its shift
  round read no hold miss at the slow or fast corner on its own wires (flow timing), but
  run 13 has not reached sign-off.
- Setup at the slow corner in func and bist, -0.353 ns at one endpoint (`u_bit_deint`
  delay line, `held_layer[1]` to `write_value[2]`), left by the trim rounds' own routing
  (run 11: -0.043 ns at another endpoint).
- Shift-mode port skew, 1.759 ns (slow, 26 registers) and 1.569 ns (typical, 4) against
  1.5 ns, all in the outer codec's wrappers `u_byd` and `u_byi` under one trim buffer
  whose tap stands at the root of the register tree (run 11: 1.92 ns at 143 registers).
  e172c4a puts a repeater each 400 um on such wires; it has not been routed yet.
  The clock-pin slew item passes (119.6 ps against 150 ps; run 11: 157 ps).
- Capacitance at 2 pins, 314.5 fF and 304.3 fF against 300 fF at the slow corner (run 11:
  one pin at 303.9 fF), after the trim rounds' own routing.
- core_clk insertion and skew (project's clock script) 4.78 ns and 3.37 ns at the slow corner, 2.83 ns and
  2.19 ns at the fast one, against 3.5 ns and
  0.7 ns; the pad's own rise and fall differ by 1.23 ns for the falling-edge sinks, so the
  skew target is not met by this tree's structure.
- Routed utilization 58.4%, over the 56% that sized the core.
- The bench's 12 runs take 41 to 50 s against the 40 s that design.json allows (41 s in
  run 12's sign-off)
  (sign-off notes it; runs measured at 48.6 and 49.8 s on a loaded machine).
- Nine mutants survive (4 of 30 and 5 of 20, inside the bars); `tb/README.rst` gives for
  each why no run within the interface's clocks and the 40 s budget sees it at the pins.
  One (`rs_syndrome`, a held byte kept on an abort) could be seen after a lost lock, which
  takes two frames, beyond the budget.
- Weaknesses W2 to W10 of the review list.
