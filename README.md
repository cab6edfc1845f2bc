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
sign-off last is run 13: the whole chip with the W10 change, built with the flow of
e172c4a (ten ECO rounds, three trim rounds, the supply stage, the GDS with seal ring and
fill). Its first complete sign-off run ends in `SIGNOFF FAIL`: 25 checks pass, DRC, LVS, IR
drop, gate-level runs and the clock limits among them, and the shift hold miss of W10 is
gone. Func setup (-1.279 ns at 54 endpoints) and one slew pin stay open on their pending
rows. The structure check failed on one undriven pin of a dangling cell that the tree builder
left in the clock-tree stage, and the clocks check only on a pending row that run 13 no
longer needed. 6973413 removes that cell in the supply stage and the row is gone; the
second complete sign-off run on the remade GDS ends in `SIGNOFF FAIL`: 26 passed, structure
and clocks pass, but routing now fails on 2 Metal1 Min_Area markers, the wire stubs left
at the removed cell's A0 and S pins. The record is `runs/r13_w10.rst`.

`make flow-gds` from this checkout builds run 15: run 14's clock tree (ea45b83: a
buffered trunk from the pad, the falling-edge registers on a tree of their own,
`runs/r14_clock_tree.rst`), and since 8b84004 the clock-tree stage removes the tree
builder's copies of a gate that drive nothing, right after the tree is built. The undriven
pin of run 13 was such a copy of the SDRAM clock mux, made by the tree builder (not, as
run 13's record first read, by the resizer). Run 14's databases were lost with its
machine before its ECO rounds ended. Run 15 reached global route in this checkout's last
session and has not been through the ECO rounds, the GDS or sign-off
(`runs/r15_rebuild.rst`).

## Layout

![routed chip, run 13](runs/r13_final.png)

The routed chip of run 13 (core 2,308 um, die 3,111 um), with fill cells over the core:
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
| Routed setup WNS, slow corner, sign-off | at least 0 | -1.279 ns at 54 endpoints, TNS -24.48 ns (func and bist, `u_bit_deint.u_delay` `held_layer[1]` to `field_select[14]`); shift met (+2.597 ns); run 12: -0.353 ns at 1 endpoint | run 13, sign-off, flow at e172c4a |
| Routed hold WNS, sign-off | at least 0 | met in every mode at every corner (+0.171 ns slow, +0.101 typical, +0.037 fast); run 12 missed shift hold at the sdr_dq inputs by 0.775 ns, which the W10 change removed | run 13, sign-off |
| SDRAM output hold (-1.2 ns budget) | at least 0 | met (inside the func hold above) | run 13, sign-off |
| Standard cells (logic_cells at synthesis) | about 31,000 planned, 62,000 ceiling | 46,974 (10,539 flip-flops, 0.840 mm2); 46,716 with the W10 change (0.839 mm2) | run 10, a989853; run 13, 1684b01 |
| ACS_UNITS | 16, 32 or 64 | 32 | 6f16dc8 |
| Decoded rate, power virus (FIGURE decoded_mbps) | at least 54 Mbit/s | 57.03 Mbit/s | bench, 7fc8523; the same in run 13's sign-off |
| Coverage, lines and branches | 90% each | 98.4% and 96.4% | sign-off coverage, 7fc8523 and runs 12 and 13 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | sign-off mutants, runs 12 and 13 |
| Utilization, cells and macros over the core | 56% | 54% placed, 58.8% routed after the trim rounds | runs 10 and 13 |
| Core and die | 56% at RTL freeze, die 400 um larger a side | core 2,308 x 2,310 um, die 3,111 um square (9.68 mm2); 58.8% routed, over the 56% that sized the core | runs 4, 10 and 13, `make check-floorplan` |
| core_clk insertion and skew | 3.5 ns and 0.7 ns | 5.18 ns at most and skew 3.55 ns at the slow corner, 3.00 ns and 2.21 ns at the fast corner, on sign-off's extraction (registers only; the SDRAM divider is the earliest sink, a lockup latch the latest); run 12: 4.78 and 3.37 ns. Run 14's tree at its own stage: 4.35 and 3.07 ns slow, 2.84 and 2.10 ns fast, on placement estimates | run 13, `make check-clocks`; run 14 |
| Global route overflow | 0 | 0 | runs 3, 4, 7, 10, 13 and 14 |
| Static IR drop per rail | 1.6% at virus power | VDD 0.39% (4.62 mV), VSS 0.35% (4.16 mV) at 120.1 mW | run 13, sign-off |
| DRC, main rules and density | clean | 0 markers (1,050 Pad.fR inside the kit's pads not counted; extra rules not run) | runs 11, 11b, 12 and 13, sign-off |
| Metal, Activ and GatPoly density | kit's minimums | every 800 um metal window at least 31.98%, Activ 36.4%, GatPoly 16.0% | run 10, `flow/fill.py` |
| LVS | clean | pass, 28 of 28 items | runs 3, 4, 6, 10, 11, 11b, 12 and 13, sign-off |
| Antennas | none | 0 | runs 12 and 13, sign-off |
| Gate-level runs | every run from four starts, two netlists | all 24 pass (the W8 fix in both netlists) | runs 10 to 13, sign-off |
| Final netlist against the RTL (rtl check) | proved | pass, 6 of 6 items (the merged SRAM input registers under `[[retimed]]`) | runs 12 and 13, sign-off |
| Scan | six chains by location | 6 chains of 1,754 to 1,757, 3 lockup latches; shift simulation passes | run 13 final netlist, `make check-scan` |

## Status

Closed: the specification, interface and review documents; the reference model; every
unit of the plan in RTL, each tested against the model on its own; the top-level bench
(12 runs, all passing on RTL, with the power-virus run); coverage and mutants above their
bars; the full chip rebuilt from this checkout, placed, routed, repaired by ECO and
streamed to GDS with seal ring and fill (runs 10 to 13); on run 13's GDS, sign-off's
gate-level runs (all 24), rtl (with the wrappers' merged SRAM input registers listed
under `[[retimed]]`), equivalence, routing, antenna, crossings, grid, power, DRC (0
markers, main rules and density), LVS, hold in every mode and corner (W10) and the clock
limits (shift port skew, clock-pin slew), with the results under Targets.

Open, each with its figure above, in `runs/r13_w10.rst` or in `signoff/pending`:

- Setup at the slow corner in func and bist, -1.279 ns at 54 endpoints (run 13; run 12:
  -0.353 ns at one). The worst paths launch from clock-gated registers about 1 ns ahead
  of the capturing registers on the flat tree, with hold delay cells on the shared logic;
  each ECO round's own routing leaves such endpoints. Run 14's tree is the answer under
  way.
- Slew at one SRAM input, 0.5961 ns against 0.5952 ns (run 13).
- Routing rules: 2 Metal1 Min_Area markers at the wire stubs of the cell that the supply
  stage of 6973413 removes (run 13's second sign-off run); the stage must also trim the
  stubs, or the clone must not be made (repair_timing without gate cloning in the
  clock-tree stage).
- core_clk insertion and skew (project's clock script), 5.18 ns and 3.55 ns at the slow
  corner, against 3.5 ns and 0.7 ns. Run 14's tree brings the rising-edge registers
  within the insertion target at its own stage, but the falling-edge registers stay 0.9
  to 1.0 ns later, most of it the pad's own fall, so the skew target is not met by the
  tree alone.
- Routed utilization 58.8%, over the 56% that sized the core.
- The bench's 12 runs take 41 to 50 s against the 40 s that design.json allows (47 s in
  run 13's sign-off, which notes it).
- Nine mutants survive (4 of 30 and 5 of 20, inside the bars); `tb/README.rst` gives for
  each why no run within the interface's clocks and the 40 s budget sees it at the pins.
  One (`rs_syndrome`, a held byte kept on an abort) could be seen after a lost lock, which
  takes two frames, beyond the budget.
- In run 13's last round, 1,106 cells drive nothing or only such cells: the tree
  builder's dummy loads, and clock and repair buffers that the ECO rounds left without a
  load. Only a cell with an open input is removed (6973413).
- Weaknesses W2 to W9 of the review list.
