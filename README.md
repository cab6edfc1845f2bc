# Oleander-REGEN

Oleander-REGEN is the codec of an ISDB-T regenerative gap filler. It sits between a
demodulator and a modulator, undoes the frequency and time interleaving of the received
carriers, decodes up to three hierarchical layers (Viterbi, then RS(204,188)) and encodes
the corrected packets again, so that the modulator sends the broadcaster's own signal,
corrected and delayed by a programmed number of symbols. A 16-bit SDR SDRAM holds the
time-interleave delay lines and the TMCC delay ring, and a host sets the chip up over SPI.
The chip is one flat level, `oleander_regen`, in IHP SG13G2: 92 pads, 14 SRAM macros,
a 120 MHz core clock, a 2,344 um core on a 3,149 um die (9.92 mm2).

![run 19, placed cells by unit](runs/r19_units.png)

Run 19's final database (`make flow-units-image`): cells coloured by unit, the SRAM
strips in the west and east columns, the TopMetal straps and the pad ring.

The design is in `doc/specification.rst` (function, memories, floorplan, pads, power grid,
clocks, physical flow), `doc/interface.rst` (ports and SPI registers), `doc/model.rst`
(the reference model), `doc/design_review.rst` (review findings and weaknesses, each with
its state and covering run) and `doc/integration.rst` (for the integrator and the board
designer). Run records are in `runs/`, the testbench in `tb/README.rst`.

## Status

**Run 19 is signed off and meets every target.** Its GDS ends its sign-off run in
`SIGNOFF PASS oleander_regen: 29 passed` (every check in the func, shift and bist modes
at the slow, typical and fast corners), and the project's own checks pass on it
(`runs/r19_clock_trim.rst`). Run 19 was assembled from run 18's databases with its last
balance rounds run by hand, so it is not the output of one `make signoff`. Run 20, the
rebuild from a clean checkout with the flow of this tree, is under way
(`runs/r20_rebuild.rst`); until its sign-off run passes, the figures below are run 19's.

Since run 19 the flow repairs setup at global route without buffering (the clean
rebuild's first try strung 49 buffers on one path, 3385bd4), and a last ECO round takes
out the cells that drive nothing (38776a1; run 19 had five buffers driving only antenna
diodes, and the floorplan check now fails on such cells).

Open:

- Weaknesses W2, W3, W6, W7, W9 and W11 to W13 (`doc/design_review.rst`). W3 matters
  most: the frequency-interleave randomization is a stand-in for the table of ARIB
  STD-B31, so the chip must not relay a real broadcast. After lock, and after any reset,
  the host must keep the modulator muted until `D` symbols after `STATUS` shows lock
  (W2, W6, W7, W11).
- Two directed runs fail as listed misses (`make test-directed`): `directed_w2` (PACKETS
  68 against the model's 77 to 81, since the RTL restarts a misplaced layer's byte
  deinterleaver at lock where the specification says its packets are decoded) and
  `directed_w6` (the lock frame's TMCC phase wrong at 195 of 204 positions). The RTL is
  frozen, and a fix would need a full rebuild.
- Nine mutants survive (4 of 30 and 5 of 20, inside the bars). The extra bench run
  `test=lost_lock` did not catch the `rs_syndrome` one, and `tb/README.rst` gives the
  reason for each.
- The core_clk duty cycle at its pad must stay between 48% and 55% high at the slow
  corner (run 19, `runs/r19_views.rst`).
- The Liberty model of the chip has no arcs for the SDRAM port, which is timed against
  the forwarded `sdr_clk`.
- The bench's run time follows the machine's load (30 s in run 19's sign-off against
  40 s).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.333 ns (120 MHz) | met in every mode and corner | run 19, sign-off, c597258 |
| Setup WNS, sign-off | at least 0 | func and bist +0.068 ns slow, +1.445 typical, +2.047 fast; shift +0.130, +6.067, +9.149 | run 19, c597258 |
| Hold WNS, sign-off | at least 0 | +0.125 ns slow, +0.087 typical, +0.025 fast (SDRAM output hold at `sdr_we_n`) | run 19, c597258 |
| core_clk insertion and skew, registers | 3.5 ns, 0.7 ns | 3.461 ns and 0.525 ns slow, 2.498 and 0.504 typical, 1.944 and 0.602 fast | run 19, `make check-clocks` |
| Static IR drop per rail | 1.6% at virus power (24 mV at 1.25 times) | VDD 0.384% (4.60 mV), VSS 0.337% (4.04 mV) at 121.89 mW; 5.75 and 5.06 mV at 1.25 times | run 19, `runs/r19_power_integrity.rst` |
| Supply current density | kit's DC limits | worst 42.1% of the limit at 1.25 times virus current | run 19, `make check-current` |
| DRC, antennas, LVS | clean | 0 markers, 0 antennas, 27 of 27 | run 19, sign-off |
| Global route overflow | 0 | 0 | run 19 (run 18's routing) |
| Utilization | 56% | 56.6% | run 19, `make check-floorplan` |
| Die area (`die_area_um2`) | at most 9,916,201 um2 | 3,149 um square, 9.92 mm2 | a68a3af, runs 16 to 19 |
| Standard cells (logic_cells) | about 31,000 planned | 46,732 | run 19, sign-off |
| Decoded rate, power virus (`decoded_mbps`) | at least 54 Mbit/s | 57.03 Mbit/s | run 19, sign-off bench |
| Coverage, lines and branches | 90% each | 98.43% and 96.35% (98.75% and 96.88% with the extra bench run) | run 19; fb64990 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | run 19; fb64990 |
| Gate-level runs | every run | 24 of 24 | run 19, sign-off |
| Scan | six chains | 6 chains of 1,754 to 1,757, shift simulation passes | run 19, `make check-scan` |
| Hand-off views | read back | sign-off's worst slack in every mode and corner to the picosecond | run 19, `make views-check` |

## Test command

    make check

This is what CI runs (`.ci/run` calls it): the sign-off command's lock, design, bench,
coverage and mutants checks beside the flow through global placement, then the sign-off
command's early run on the placed database and the project's floorplan check. It ends with
`check: N passed, N failed`.

`make signoff` builds the chip from a clean checkout to GDS (`make flow-gds`, hours), the
hand-off views (`make views`), runs the sign-off command and then every project check:
four-state, scan shift, clocks at three corners, IR maps, floorplan with the cells that
drive nothing, SRAM pins, supply current density and the views' read-back. It fails when
any of them fails. `SIGNOFF_FLAGS=--record` or `--release` go to the sign-off run. The
flow's targets are listed in the specification's physical flow section; `make
test-directed` runs the chip-level directed runs, `make power-virus power` the power
report.

## Tools

The project needs, on the machine's PATH: `signoff` (the sign-off command; only its
`SIGNOFF PASS` signs the chip off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit under `$PDK_ROOT` with
the flow platform under `$FLOW_HOME`. `build/` is local and is not committed.
