# Oleander-REGEN

Oleander-REGEN is the codec of an ISDB-T regenerative gap filler. It sits between a
demodulator and a modulator, undoes the frequency and time interleaving of the received
carriers, decodes up to three hierarchical layers (Viterbi, then RS(204,188)) and encodes
the corrected packets again, so that the modulator sends the broadcaster's own signal,
corrected and delayed by a programmed number of symbols. A 16-bit SDR SDRAM holds the
time-interleave delay lines and the TMCC delay ring, and a host sets the chip up over SPI.
The chip is one flat level, `oleander_regen`, in IHP SG13G2: 92 pads, 14 SRAM macros,
a 120 MHz core clock, a 2,344 um core on a 3,149 um die (9.92 mm2).

![run 20, placed cells by unit](runs/r20_units.png)

Run 20's final database (`make flow-units-image`): cells coloured by unit, the SRAM
strips in the west and east columns, the TopMetal straps and the pad ring.

The design is in `doc/specification.rst` (function, memories, floorplan, pads, power grid,
clocks, physical flow), `doc/interface.rst` (ports and SPI registers), `doc/model.rst`
(the reference model), `doc/design_review.rst` (review findings and weaknesses, each with
its state and covering run) and `doc/integration.rst` (for the integrator and the board
designer). Run records are in `runs/`, the testbench in `tb/README.rst`.

## Status

**Run 20 passes the sign-off command (`SIGNOFF PASS`) but misses one project target, the
core_clk insertion limit, by 0.020 ns at one register, so it is not yet signed off.** It
is the chip built by `make signoff` from a clean checkout
with an empty build folder: the flow ran in one build folder and was resumed three times
from the stages already built after a flow change at the stage where a figure moved, and
the sign-off run and the project's checks ran on d6c7e60 (`runs/r20_rebuild.rst`). The
sign-off run ends in `SIGNOFF PASS oleander_regen: 30 passed` (every check in the func,
shift and bist modes at the slow, typical and fast corners, with the hand-off views held
equal to the committed ones), with no pending row. The figures below are run
20's unless a row names another run. Run 19, signed off before it, was assembled from run
18's databases with rounds run by hand.

The changes that run 20 needed: global route repairs setup without buffering (3385bd4),
and a last cleaning round takes out cells that drive nothing, repairs functional setup at
the slow corner and gives slow register clock pins a buffer each (38776a1 to c9bfd56).
After it, the four ECO rounds that edited no cell on run 20 came out of the chain; no
rebuild has run that chain yet.

The project's checks after the sign-off run: four-state, scan (six chains flushed),
IR maps, floorplan (with the cells that drive nothing), SRAM pins (slow hold at least
3.447 ns, setup at least 0.223 ns) and supply current density pass. check-clocks fails by
0.020 ns: the register whose clock pin the cleaning round buffered, to mend sign-off's
clock slew there, reaches 3.520 ns of insertion at the slow corner against 3.5 ns. So
`make signoff` ends in failure, and the miss stands in `signoff/pending`. The views read back (`make views-check`, 185 passed).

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
  corner (run 19, `runs/r19_views.rst`).
- The Liberty model of the chip has no arcs for the SDRAM port, which is timed against
  the forwarded `sdr_clk`.
- The bench's run time follows the machine's load (30 s in run 19's sign-off against
  40 s).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.333 ns (120 MHz) | met in every mode and corner | run 20, sign-off, d6c7e60 |
| Setup WNS, sign-off | at least 0 | func and bist +0.044 ns slow, +1.311 typical, +1.984 fast; shift +0.216, +6.108, +9.172 | run 20, d6c7e60 |
| Hold WNS, sign-off | at least 0 | +0.062 ns slow, +0.071 typical, +0.013 fast (shift +0.041 fast) | run 20, d6c7e60 |
| core_clk insertion and skew, registers | 3.5 ns, 0.7 ns | slow 2.944 to **3.520 ns** (over by 0.020 ns at one register, listed in `signoff/pending`), skew 0.576; typical 1.926 to 2.580, skew 0.653; fast 1.350 to 2.010, skew 0.659 | run 20, `make check-clocks` |
| Static IR drop per rail | 1.6% at virus power (24 mV at 1.25 times) | VDD 0.399% (4.79 mV), VSS 0.373% (4.48 mV) at 124.69 mW; 5.99 and 5.60 mV at 1.25 times | run 20, sign-off |
| Supply current density | kit's DC limits | worst 41.2% of the limit at 1.25 times virus current (a Metal1 supply pin); straps and pad connections at most 13.6% | run 20, `make check-current` |
| DRC, antennas, LVS | clean | 0 markers, 0 antennas, 27 of 27 | run 20, sign-off |
| Global route overflow | 0 | 0 (WNS -0.48 ns at global route) | run 20 |
| Utilization | 56% | 56.9% | run 20, sign-off |
| Die area (`die_area_um2`) | at most 9,916,201 um2 | 9,916,201 um2 (3,149 um square) | run 20, sign-off goals |
| Standard cells (logic_cells) | about 31,000 planned | 46,732 | run 20, sign-off |
| Decoded rate, power virus (`decoded_mbps`) | at least 54 Mbit/s | 57.03 Mbit/s | run 20, sign-off bench |
| Coverage, lines and branches | 90% each | 98.75% and 96.88% (with the extra run `test=lost_lock`) | run 20 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | run 20 |
| Gate-level runs | every run | 24 of 24 | run 20, sign-off |
| Cells that drive nothing | none but accepted dummy loads | 968, all the tree builder's dummy loads (the cleaning round took out 3 buffers and their diodes) | run 20, `make check-floorplan` |
| Scan | six chains | 6 chains of 1,754 to 1,757, every chain flushed | run 20, `make check-scan` |
| Hand-off views | read back | sign-off's worst slack in every mode and corner to the picosecond, 185 checks passed | run 20, `make views-check` |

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
