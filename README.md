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

**Run 19 is signed off and meets the clock targets.** Its GDS, built by `make flow-gds`
with the flow of c597258 on the 2,344 um core (a68a3af: die 3,149 um, 9.92 mm2, 56.6%
utilization), ends its sign-off run in `SIGNOFF PASS oleander_regen: 29 passed` (every
check in the func, shift and bist modes at the slow, typical and fast corners; frozen,
rebuilt, levels, faults and record not applicable), and the project's clock script
passes on it with sign-off's parasitics: core_clk insertion 3.461 ns and skew 0.525 ns
at the slow corner, skew 0.504 ns at the typical and 0.602 ns at the fast corner. The record is
`runs/r19_clock_trim.rst`. Run 19 has a falling-edge tree for each SRAM
(`flow/cts_sram.tcl`, run 18, `runs/r18_falling_trees.rst`) and three clock-balance
rounds on the routed wires after the ECO rounds (`flow/eco_clock.tcl`, then two of
`flow/eco_clock_trim.tcl`), which work from the latencies measured on the database
before them. Runs 15 and 16 were signed off before it with run 14's clock tree and miss
the clock targets (run 16: 4.049 ns, skew 1.741 ns slow; `runs/r16_core.rst`);
`make CTS_SCRIPT=cts FINAL_ROUND=eco_close_hold flow-gds` builds run 16's chain.

The RTL was frozen at commit 6f16dc8 and changed twice since: at c52d40e for weakness W8,
and at 1684b01 for weakness W10 (in test mode the SDRAM data inputs read as zero ahead of
their register). Two closing ECO rounds (864283d) repair what the trim rounds' own
routing leaves, and each ECO round removes the route guides that the global router's
incremental mode repeats (2b66a66; without it run 16's final database grew to 4.67 GB
and the sign-off routing check ran out of memory).

## Layout

![routed chip, run 19](runs/r19_final.png)

The routed chip of run 19 (core 2,344 um, die 3,149 um), with fill cells over the core:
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
| `make flow-cts` | clock tree (`flow/cts_sram.tcl`: the builder's tree for the rising-edge registers, a falling-edge tree for each SRAM by hand, a balance on placement estimates), with setup repair at the slow corner and hold repair at the fast corner and in shift |
| `make flow-gds` | global route with repair, detailed route, extraction, the twelve ECO rounds, the three clock-balance rounds with their shift and hold rounds, the sign-off views, GDS with seal ring, the kit's metal fill and the project's own fill (`make CTS_SCRIPT=cts FINAL_ROUND=eco_close_hold flow-gds` builds run 16's chain) |
| `make flow-eco` | the twelve ECO rounds on the routed database: port delay chains, clock fanout and falling-edge leaves, slew on extracted wires, setup and hold in func and shift, input pad delays and the SDRAM data inputs' rise-delay pairs, TopMetal2 spacing at the pad straps (`flow/eco.tcl`, with `flow/eco_shift.tcl` for the shift round); then rebuffer chains taken out, setup without buffering, slew and capacitance in shift mode, and a delay cell at each hold pin that the resizer leaves (`flow/eco_last.tcl`); then late falling-edge clock leaves hung on taps from the trunk with repeaters on long wires, slow clock pins buffered, and setup and hold again (`flow/eco_trim.tcl`); then buffers on nets over their slew or capacitance limit and a delay cell at each pin failing hold on the extracted wires (`flow/eco_close.tcl`). Each round removes the route guides that the global router's incremental mode repeats |
| `make flow-eco-clock` | after the closing rounds, a clock-balance round from the latencies measured on the routed wires (`flow/eco_clock.tcl`, `flow/clock_leaves.tcl`), then shift and fast hold rounds |
| `make flow-eco-clock-trim` | two more balance rounds (`flow/eco_clock_trim.tcl`), each from the latencies measured on the rounds before it, the second also from the tree's cell delays measured there (`flow/clock_cells.tcl`), each followed by shift and fast hold rounds; the last one's database is the final one (`FINAL_ROUND`, run 19) |
| `make flow-final` | the sign-off views from the last round, with the supply pins of the ECO's dont_touch cells on their nets (`flow/supplies.tcl`) |
| `make check-floorplan` | utilization, keep-outs, pad sides and order, macro columns and orientation, scan chains, routing layers |
| `make check-selftest` | shows each of the project's own checks failing on a bad input |
| `make check-fourstate` | four-state Icarus run: no control output unknown after reset |
| `make check-clocks` | core_clk insertion and skew at the slow, typical and fast corners, register sinks and SRAM clock pins apart |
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
| Routed setup WNS, sign-off | at least 0 | met in every mode: func and bist +0.068 ns slow (inside the Viterbi ACS, `entry_phase_q[1]_reg` to `group_index_q[0][4]_reg`), +1.445 typical, +2.047 fast; shift +0.130, +6.067, +9.149 ns; run 16: +0.045 ns slow | run 19, sign-off, flow at c597258 |
| Routed hold WNS, sign-off | at least 0 | met in every mode at every corner: +0.125 ns slow, +0.087 typical, +0.025 fast (func and bist; shift +0.040 fast); run 16: +0.013 ns fast | run 19, sign-off |
| SDRAM output hold (-1.2 ns budget) | at least 0 | met (+0.025 ns at the fast corner, sdr_we_n; run 16: +0.039 ns) | run 19, sign-off |
| Standard cells (logic_cells at synthesis) | about 31,000 planned, 62,000 ceiling | 46,716 in the flow's count (10,539 flip-flops, 0.839 mm2); 46,732 in sign-off's size check (46,797 synth_cells) | runs 13, 15, 16 and 19, 1684b01 |
| ACS_UNITS | 16, 32 or 64 | 32 | 6f16dc8 |
| Decoded rate, power virus (FIGURE decoded_mbps) | at least 54 Mbit/s | 57.03 Mbit/s | bench, 7fc8523; the same in runs 13, 15, 16 and 19's sign-off |
| Coverage, lines and branches | 90% each | 98.43% and 96.35% | sign-off coverage, runs 15, 16 and 19 (c597258) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | sign-off mutants, runs 12, 13, 15, 16 and 19 |
| Utilization, cells and macros over the core | 56% | 56.6% on the 2,344 um core (run 19's final database; run 16's: 55.8%); 57.7% on the 2,308 um core (run 15) | runs 15, 16 and 19, `make check-floorplan` |
| Core and die | 56% at RTL freeze, die 400 um larger a side | core 2,344.3 x 2,347.4 um, die 3,149 um square (9.92 mm2), from 56% of run 15's 3.08 mm2 of cells and macros, built and signed off as runs 16 and 19; run 15 was signed off on the 2,308 um core (die 3,111 um, 9.68 mm2) | a68a3af; runs 15, 16 and 19 |
| core_clk insertion and skew | 3.5 ns and 0.7 ns | met at every corner: insertion 3.461 ns and skew 0.525 ns slow (2.936 to 3.461 ns), skew 0.504 ns typical (1.994 to 2.498 ns), skew 0.602 ns fast (1.343 to 1.944 ns), registers on sign-off's extraction. SRAM clock pins (reported only) 2.129 to 3.127 ns slow; the SDRAM divider is part of sdram_clk's tree and reported apart. Run 16, signed off with run 14's tree: 4.049 ns and skew 1.741 ns slow, 1.295 ns fast | run 19, c597258, `make check-clocks` |
| Global route overflow | 0 | 0 | runs 3, 4, 7, 10, 13 to 16 and 18 (run 19 is run 18's routing) |
| Static IR drop per rail | 1.6% at virus power | VDD 0.38% (4.60 mV), VSS 0.34% (4.04 mV) at 121.89 mW; run 16: 0.36% and 0.31% at 114.89 mW | run 19, sign-off, `runs/r19_ir_vdd.png` and `runs/r19_ir_vss.png` |
| DRC, main rules and density | clean | 0 markers (1,050 Pad.fR inside the kit's pads not counted; extra rules not run); routing 0 violations | runs 15, 16 and 19, sign-off |
| Metal, Activ and GatPoly density | kit's minimums | every 800 um metal window at least 31.98%, Activ 36.4%, GatPoly 16.0% | run 10, `flow/fill.py` |
| LVS | clean | pass, 27 of 27 items (run 15: 28 of 28) | runs 3, 4, 6, 10 to 13, 15, 16 and 19, sign-off |
| Antennas | none | 0 | runs 12, 13, 15, 16 and 19, sign-off |
| Gate-level runs | every run from four starts, two netlists | all 24 pass | runs 10 to 13, 15, 16 and 19, sign-off |
| Final netlist against the RTL (rtl check) | proved | pass, 6 of 6 items (the merged SRAM input registers under `[[retimed]]`) | runs 12, 13, 15, 16 and 19, sign-off |
| Scan | six chains by location | 6 chains of 1,754 to 1,757, 3 lockup latches; shift simulation passes | runs 15, 16 and 19 final netlists, `make check-scan` |

## Status

Closed: the specification, interface and review documents; the reference model; every
unit of the plan in RTL, each tested against the model on its own; the top-level bench
(12 runs, all passing on RTL, with the power-virus run); coverage and mutants above their
bars; the full chip placed, routed, repaired by ECO, its clock balanced on the routed
wires and streamed to GDS with seal ring and fill; run 19's GDS, the one `make flow-gds`
builds, signed off (`SIGNOFF PASS`, every check in every mode at the three corners), with
the project's clock, floorplan, scan and SRAM pin checks passing on it, and the
four-state check passing on the RTL (`make check-fourstate`, in the same session).

Open, each with its figure above or in `runs/r19_clock_trim.rst`:

- Run 19 was not built from a clean checkout in one go: its databases to the first
  clock-balance round are run 18's (`runs/r18_falling_trees.rst`, scripts equal to
  c597258's but for comments), and its trim rounds ran by hand with the commands of
  `flow/eco.mk`'s rules, which were written during the run; `make flow-gds` then found
  them up to date and built the sign-off views and the GDS (the record says how).
  `make flow-eco-clock-trim` on a fresh copy of run 18's closing database repeated
  every balance round byte for byte; a rebuild from a clean checkout through synthesis
  and routing has not been run on c597258.
- The bench's seconds follow the machine's load: 30 s in run 19's sign-off, 34 s in run 16's, 30.9 s in
  run 15's and 78 s beside two layout runs, against the 40 s that the sign-off command
  asks; 47 s in run 13's sign-off.
- Nine mutants survive (4 of 30 and 5 of 20, inside the bars); `tb/README.rst` gives for
  each why no run within the interface's clocks and the 40 s budget sees it at the pins.
  One (`rs_syndrome`, a held byte kept on an abort) could be seen after a lost lock, which
  takes two frames, beyond the budget.
- Cells that drive nothing: on run 16's final database 1,133, all of them the tree
  builder's dummy loads (`clkload`), counted in a session that was not made a project
  check (not counted on run 19); run 13 had 1,106 with clock and repair buffers among
  them. Only a cell with an open input is removed (6973413).
- Weaknesses W2 to W9 of the review list.
