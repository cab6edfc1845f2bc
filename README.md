# Oleander-REGEN

Oleander-REGEN is the codec of an ISDB-T regenerative gap filler. It sits between a
demodulator and a modulator, undoes the frequency and time interleaving of the received
carriers, decodes up to three hierarchical layers (Viterbi, then RS(204,188)) and encodes
the corrected packets again, so that the modulator sends the broadcaster's own signal,
corrected and delayed by a programmed number of symbols. A 16-bit SDR SDRAM holds the
time-interleave delay lines and the TMCC delay ring, and a host sets the chip up over SPI.
The chip is one flat level, `oleander_regen`, in IHP SG13G2: 92 pads, 14 SRAM macros,
a 120 MHz core clock, a 2,344 um core on a 3,149 um die (9.92 mm2).

![run 21, placed cells by unit](runs/r21_units.png)

Run 21's final database (`make flow-units-image`): cells coloured by unit, the SRAM
strips in the west and east columns, the TopMetal straps and the pad ring.

The design is in `doc/specification.rst` (function, memories, floorplan, pads, power grid,
clocks, physical flow), `doc/interface.rst` (ports and SPI registers), `doc/model.rst`
(the reference model), `doc/design_review.rst` (review findings and weaknesses, each with
its state and covering run) and `doc/integration.rst` (for the integrator and the board
designer). Run records are in `runs/`, the testbench in `tb/README.rst`.

## Status

**Release 1.0 is run 21: `make signoff` with `--release` ends in `SIGNOFF PASS
oleander_regen: 31 passed`, with nothing pending, and every project check passes.**
Run 21 is the chip built by `make flow-gds` from a fresh checkout with an empty build
folder. The release commit is 6d9bc41. The release sign-off run started on 4d89248, and
6d9bc41 adds only the record `runs/signoff.csv`, which the run read at its end
(`runs/r21_release.rst`). It checks every mode (func, shift, bist) at the slow, typical
and fast corners, the kit's main DRC rules, LVS, and the hand-off views against the
committed ones. Its record check compares with `runs/signoff.csv`, which a separate
`--record` run of the same database wrote. The command takes `--record` and `--release`
only in separate runs.

The project's checks after the sign-off run all pass: four-state, scan (six chains
flushed), clocks at three corners, IR maps, floorplan (with the cells that drive
nothing), SRAM pins, supply current density and the views' read-back. The views read
back with sign-off's worst slack in every mode and corner to the picosecond (`make
views-check`, 185 passed).

What 1.0 contains: the RTL and its bench (`tb/`), the constraints of the three modes,
the flow from RTL to GDS (`flow/`, `make flow-gds`), the hand-off views (`views/` holds
the LEF abstract and the Liberty model at three corners; `make views` builds the rest
from the final database), the specification, interface, model, design review and
integration notes in `doc/`, and the run records in `runs/`. What it leaves open is
listed below.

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
- The core_clk duty cycle at its pad must stay between 48% and 52% high at the slow
  corner (run 21, `make duty-cycle`; run 19 allowed 48% to 55%), which is narrower than
  a common 45/55 oscillator gives (`doc/integration.rst`).
- Thin margins on run 21: the latest core_clk register is 0.019 ns inside the 3.5 ns
  insertion limit at the slow corner, fast hold is +0.029 ns at the SDRAM port
  (`sdr_we_n`), and slow setup is +0.069 ns.
- The eco_setup round still buffers a net's slow clock pins with one buffer at their
  centre (`flow/eco.tcl`); only the trim rounds group them by place since 6c14bb3.
- The power-grid derivation in the specification and the power-integrity record
  (`runs/r19_power_integrity.rst`) give run 19's figures; run 21's power, pad currents
  and drop are in `runs/r21_release.rst`, and the integration notes name the run of
  each figure.
- The Liberty model of the chip has no arcs for the SDRAM port, which is timed against
  the forwarded `sdr_clk`.
- The bench's run time follows the machine's load (30 s in run 19's sign-off against
  40 s).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.333 ns (120 MHz) | met in every mode and corner | run 21, release sign-off (4d89248) |
| Setup WNS, sign-off | at least 0 | func and bist +0.069 ns slow, +1.320 typical, +1.989 fast; shift +0.223, +6.112, +9.175 | run 21, release sign-off |
| Hold WNS, sign-off | at least 0 | +0.055 ns slow, +0.073 typical, +0.029 fast (the SDRAM port's output hold at `sdr_we_n`; registers +0.041) | run 21, release sign-off |
| core_clk insertion and skew, registers | 3.5 ns, 0.7 ns | slow 2.869 to 3.481 ns, skew 0.612; typical 1.959 to 2.563, skew 0.604; fast 1.379 to 1.996, skew 0.616 | run 21, `make check-clocks` on the release run's parasitics |
| Static IR drop per rail | 1.6% at virus power (24 mV at 1.25 times) | VDD 0.397% (4.76 mV), VSS 0.366% (4.39 mV) at 124.04 mW; 5.95 and 5.49 mV at 1.25 times | run 21, release sign-off |
| Supply current density | kit's DC limits | worst 53.1% of the limit at 1.25 times virus current (a Metal1 rail beside the VDD hot spot); Metal3 to TopMetal2 and the pad connections at most 13.5% | run 21, `make check-current` |
| DRC, antennas, LVS | clean | 0 markers (main rules), 0 antennas, 27 of 27 | run 21, release sign-off |
| Global route overflow | 0 | 0 (WNS -0.48 ns at global route) | run 21 |
| Utilization | 56% | 56.8% | run 21, release sign-off |
| Die area (`die_area_um2`) | at most 9,916,201 um2 | 9,916,201 um2 (3,149 um square) | run 21, release sign-off, goals |
| Standard cells (logic_cells) | about 31,000 planned | 46,732 | run 21, release sign-off |
| Decoded rate, power virus (`decoded_mbps`) | at least 54 Mbit/s | 57.03 Mbit/s | run 21, release sign-off, bench |
| Coverage, lines and branches | 90% each | 98.43% and 96.35% (98.75% and 96.88% with the extra run `test=lost_lock`, which a release leaves out: run 20) | run 21, release sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | run 21, release sign-off |
| Gate-level runs | every run | 24 of 24 | run 21, release sign-off |
| Cells that drive nothing | none but accepted dummy loads | 968, all the tree builder's dummy loads (the cleaning round took out 3 buffers and their 13 diodes) | run 21, `make check-floorplan` |
| Scan | six chains | 6 chains of 1,754 to 1,757, every chain flushed | run 21, `make check-scan` |
| Hand-off views | read back | sign-off's worst slack in every mode and corner to the picosecond, 185 checks passed | run 21, `make views-check` |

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
any of them fails. `SIGNOFF_FLAGS=--record` or `--release` go to the sign-off run; the
command takes them only in separate runs, so a release is a `--record` run, a commit of
`runs/signoff.csv`, then `make signoff SIGNOFF_FLAGS=--release`. The
flow's targets are listed in the specification's physical flow section; `make
test-directed` runs the chip-level directed runs, `make power-virus power` the power
report.

## Tools

The project needs, on the machine's PATH: `signoff` (the sign-off command; only its
`SIGNOFF PASS` signs the chip off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit under `$PDK_ROOT` with
the flow platform under `$FLOW_HOME`. `build/` is local and is not committed.
