# Oleander-REGEN

Oleander-REGEN is the codec of an ISDB-T regenerative gap filler. It sits between a
demodulator and a modulator, undoes the frequency and time interleaving of the received
carriers, decodes up to three hierarchical layers (Viterbi, then RS(204,188)) and encodes
the corrected packets again, so that the modulator sends the broadcaster's own signal,
corrected and delayed by a programmed number of symbols. A 16-bit SDR SDRAM holds the
time-interleave delay lines and the TMCC delay ring, and a host sets the chip up over SPI.
The chip is one flat level, `oleander_regen`, in IHP SG13G2: 92 pads, 14 SRAM macros,
a 120 MHz core clock, a 2,344 um core on a 3,149 um die (9.92 mm2).

![run 24, placed cells by unit](runs/r24_units.png)

Run 24's final database (`make flow-units-image`): cells coloured by unit, the SRAM
strips in the west and east columns, the TopMetal straps and the pad ring.

The design is in `doc/specification.rst` (function, memories, floorplan, pads, power grid,
clocks, physical flow), `doc/interface.rst` (ports and SPI registers), `doc/model.rst`
(the reference model), `doc/design_review.rst` (review findings and weaknesses, each with
its state and covering run) and `doc/integration.rst` (for the integrator and the board
designer). Run records are in `runs/`, the testbench in `tb/README.rst`.

## Status

**Run 24 is the current chip and it is signed off: its release sign-off ends in `SIGNOFF PASS oleander_regen: 31 passed`, with `--release`, and every project check passes.** It is run 23's build (`make flow-gds` from bbc7251 in a fresh checkout with an
empty build folder, `runs/r23_strobes.rst`) with the sign-off ECO round of 21f11c4 run
again in that folder: the round now also takes the scan lockup latches' clock branches
to `sg13g2_buf_16`, since on run 23 one latch had 3.545 ns of core_clk insertion at the
slow corner against 3.5 ns (`runs/r24_lockup.rst`). Against release 1.0 (run 21, at
6d9bc41) it carries three changes: every `car_in_sym` gives one symbol
strobe, so that the chip's symbol number and TMCC frame position follow the input
through a carrier reset or a BIST run (W14); the BIST enable's paths into the SRAM
wrappers are timed in the func and bist modes (W15); and sign-off takes the power, IR
drop and pad currents over the virus run's power window, from symbol 19, once the RS
decoder works on every packet after the lock, to the end of the input. The release
sign-off started on e60a244 and read the record `runs/signoff.csv` of 2287e70. The
project's checks were run after it on its parasitics and `ir` folder. Main's RTL
differs from run 24's in one comment of `rtl/time_il.sv` (72624bd); `make flow-synth`
of 72624bd gave a netlist equal byte for byte to run 24's synthesis, but the synthesis
stamp differs, so `make flow-gds` in run 24's build folder would run every stage again.

The release sign-off runs every mode (func, shift, bist) at the slow, typical and fast
corners, the kit's main DRC rules, LVS, and the hand-off views against the committed
ones. Its record check compares with `runs/signoff.csv`, which a separate `--record` run
of the same database wrote; the command takes `--record` and `--release` only in
separate runs.

What the design contains: the RTL and its bench (`tb/`), the constraints of the three
modes, the flow from RTL to GDS (`flow/`, `make flow-gds`), the hand-off views (`views/`
holds the LEF abstract and the Liberty model at three corners; `make views` builds the
rest from the final database), the specification, interface, model, design review and
integration notes in `doc/`, and the run records in `runs/`. What it leaves open is
listed below.

Open:

- Weaknesses W3, W6, W7, W9 and W11 to W13 (`doc/design_review.rst`). W3 matters most:
  the frequency-interleave randomization is a stand-in for the table of ARIB STD-B31, so
  the chip must not relay a real broadcast. After lock, after a loss of lock and after
  any reset of a part of the chip or a BIST run, the host must keep the modulator muted
  until 2D symbols after `STATUS` shows lock or the release (W6, W7, W11).
- One directed run fails as a listed miss (`make test-directed`): `directed_w6` (the lock
  frame's TMCC phase wrong at 195 of 204 positions). `directed_w2` passes since the
  specification and the model say what the RTL does (a layer's RS decoder starts once its
  deinterleaver has taken 2,268 bytes since its last restart).
- Eight mutants survive with the extra bench runs, nine without them (a release leaves
  them out); `tb/README.rst` gives the reason for each.
- `test=reset_strobes`, the run that checks symbol starts through carrier resets and a
  BIST run, takes 17 to 21 s, so it is an extra bench run: CI runs it (with coverage and
  mutants), and a release sign-off does not.
- Only `test=reset_strobes` has noise of 7 levels, which brings samples to one level
  inside the demapper's decision boundaries; the twelve runs keep 2 levels away. A
  demapper fault that shows only there, such as the third lane's offset at 15 instead of
  16 (`rtl/soft_demap.sv`, line 53), is therefore caught in CI but not by a release: the
  twelve runs pass on it and `test=reset_strobes` fails (1,151 output mismatches, at
  9f2b6ad; `tb/README.rst`, What the bench does not check).
- A symbol start that the carrier input drops has its TMCC bit decided as 0. Where it
  falls in B20 to B121, the parity that the chip computes again for that output frame
  follows the decided bits (specification, Carrier input).
- The virus run's one-segment layer decodes no packet within the run (its deinterleaver
  needs 36 symbols), so the RS load in the power window is that of layers B and C.
- The core_clk duty cycle at its pad must stay between 49% and 57% high at the slow
  corner (run 24, `make duty-cycle` on the release run's parasitics; run 21 allowed 48%
  to 52%), narrower at the low end than a common 45/55 oscillator gives
  (`doc/integration.rst`, Duty cycle and jitter of core_clk).
- Thin margins on run 24: slow setup +0.056 ns, fast hold +0.037 ns at the SDRAM port
  (`sdr_cas_n`, behind the sign-off round's delay cell), and core_clk insertion 3.481 ns
  against 3.5 ns at the slow corner.
- The eco_setup round still buffers a net's slow clock pins with one buffer at their
  centre (`flow/eco.tcl`); only the trim rounds group them by place.
- The power-grid derivation in the specification and the power-integrity record
  (`runs/r19_power_integrity.rst`) give run 19's figures; run 24's power, pad currents and drop are in
  `runs/r24_lockup.rst`.
- The Liberty model of the chip has no arcs for the SDRAM port, which is timed against
  the forwarded `sdr_clk`.
- The bench's run time follows the machine's load against its 40 s.
- `test=mode_two_three` and `test=lost_lock` send TMCC-only symbols 800 `car_clk` cycles
  apart, closer than the interface allows a demodulator, to reach the lock in time.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.333 ns (120 MHz) | met in every mode and corner | run 24, release sign-off (e60a244) |
| Setup WNS, sign-off | at least 0 | func and bist +0.056 ns slow, +1.586 typical, +2.194 fast; shift +1.541, +6.872, +9.655 | run 24, release sign-off |
| Hold WNS, sign-off | at least 0 | +0.147 ns slow, +0.083 typical, +0.037 fast (the SDRAM port's output hold at `sdr_cas_n`; registers +0.041) | run 24, release sign-off |
| core_clk insertion and skew, registers | 3.5 ns, 0.7 ns | slow 2.963 to 3.481 ns, skew 0.518; typical 1.963 to 2.524, skew 0.561; fast 1.361 to 1.966, skew 0.605 | run 24, `make check-clocks` on the release run's parasitics |
| Static IR drop per rail | 1.6% at virus power (24 mV at 1.25 times) | VDD 0.366% (4.40 mV), VSS 0.320% (3.83 mV) at 126.71 mW over the power window; 5.50 and 4.79 mV at 1.25 times | run 24, release sign-off |
| Supply current density | kit's DC limits | worst 48.5% of the limit at 1.25 times virus current (Metal1); Metal3 to TopMetal2 at most 13.2%, the pad connections at most 2.4% | run 24, `make check-current` |
| DRC, antennas, LVS | clean | 0 markers (main rules), 0 antennas, 27 of 27 | run 24, release sign-off |
| Global route overflow | 0 | 0 (WNS +0.024 ns at global route) | run 23, whose stages run 24 shares up to the cleaning round |
| Utilization | 56% | 56.4% | run 24, release sign-off |
| Die area (`die_area_um2`) | at most 9,916,201 um2 | 9,916,201 um2 (3,149 um square) | run 24, release sign-off, goals |
| Standard cells (logic_cells) | about 31,000 planned | 46,912 | run 24, release sign-off |
| Decoded rate, power virus (`decoded_mbps`) | at least 54 Mbit/s | 56.87 Mbit/s | run 24, release sign-off, bench |
| Coverage, lines and branches | 90% each | 98.38% and 96.31% (the twelve runs; a release leaves the extra runs out) | run 24, release sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 (16 of 20 with the extra runs, `make check` on 629be6d) | run 24, release sign-off |
| Gate-level runs | every run | 24 of 24 | run 24, release sign-off |
| Cells that drive nothing | none but accepted dummy loads | 987, all the tree builder's dummy loads | run 24, `make check-floorplan` |
| Scan | six chains | 6 chains of 1,756 to 1,758, every chain flushed | run 24, `make check-scan` |
| Hand-off views | read back | 185 checks passed | run 24, `make views-check` |

## Test command

    make check

This is what CI runs (`.ci/run` calls it): the sign-off command's lock, design, bench,
coverage and mutants checks beside the flow through global placement, then the sign-off
command's early run on the placed database and the project's floorplan check. The bench
check there includes the extra runs `test=lost_lock` and `test=reset_strobes`, which a
release leaves out. It ends with `check: N passed, N failed`.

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
