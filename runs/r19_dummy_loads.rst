=====================================================================
Run 19: cells that drive nothing, and what the dummy loads buy
=====================================================================

The clock-tree builder hangs dummy loads (``clkload``, inverters and buffers whose
output is left open) on clock nets to even out the load of its own buffers. Run 16's
final database had 1,133 of them. The floorplan check now adds a count of every cell that drives
nothing to the floorplan check and measures, on run 19's final database, the skew that
the dummy loads buy. No flow stage was run, and run 19's databases were read from a
copy.

Cells that drive nothing
========================

``scripts/check_floorplan.tcl`` (with ``CHECK_DEAD_CELLS=1``, which ``make
check-floorplan`` sets) counts a cell as driving nothing when none of its outputs
reaches an output port or another cell, directly or through cells that drive nothing
themselves. Cells without a signal output (fill, decap, tap, antenna diodes, pad fillers
and bond pads) are not counted, and they are not counted as loads either, so a net that
reaches only antenna diodes drives nothing. The cells found are sorted into classes.
The dummy loads are accepted and every other class fails the check.

On run 19's final database::

         cells that drive nothing: 973 (968 accepted)
    ok   968 tree builder's dummy loads (clkload) drive nothing, accepted
    FAIL 5 repair and ECO buffers, inverters and delay cells drive nothing
         eco_eco_trim_shift_132964 (sg13g2_buf_4)
         ...
         fanout32699 (sg13g2_buf_1)
         200903 cells without a signal output not counted
    FLOORPLAN CHECK FAILED (1)

============================================= ================ ============== ==============
Class                                         Run 19 final     Run 19 placed  Run 16 final
============================================= ================ ============== ==============
tree builder's dummy loads (accepted)         968              0              1,133
clock buffers, inverters and delay cells      0                0              0
repair and ECO buffers, inverters, delay      5                0              4
cells
tie cells, logic cells, pad cells, macros     0                0              0
============================================= ================ ============== ==============

The five buffers drive antenna diodes alone (four or five each). ``fanout32699`` is
like this from the first ECO round on (``eco_setup``), and the four
``eco_eco_trim_shift`` buf_4 from the round that made them (``eco_trim_shift``), both
rounds that run 18 made and run 19 took over. Run 16's final database has four of the
same kind (``fanout30247``, ``fanout30249``, ``fanout30629`` with four diodes each,
``eco_eco_setup_7930162`` with seven). The count in run 16's
record, which found the dummy loads alone, took antenna diodes for loads. We did not
find out which step of those rounds takes the loads away, and the flow is unchanged,
so ``make check-floorplan`` on run 19's final database now fails. The placed database
has no cell that drives nothing.

The check's selftest (``make check-selftest``) builds its cases from the stand-in chip.
The stand-in leaves its 14 SRAMs, 15 input pads and a spare inverter without loads, so
the older floorplan cases run the check without the new part, and
``tests/cases/checks/dead_cells.tcl`` first gives every such cell a load. On that copy,
the check passes as it is and with one dummy load added. It fails with a repair buffer
that drives nothing, and with a clock buffer whose only load is a dummy load. The
original stand-in fails on its macros.

What the dummy loads buy
========================

``scripts/dummy_load_skew.tcl`` sorts the dummy loads by the clock that reaches them in
the func mode and by the level of their net: leaf when the net also drives register or
macro clock pins, upper when it drives tree cells alone. Pin capacitance is from the
typical Liberty:

============= ===== ============= ======= ==========
Clock         Upper Pin cap (pF)  Leaf    Pin cap
============= ===== ============= ======= ==========
core_clk      876   7.076         44      0.183
car_clk       1     0.023         32      0.093
sdram_clk     1     0.044         11      0.032
spi_sclk      0     -             3       0.009
============= ===== ============= ======= ==========

Every dummy load is on a rising-edge tree, since the falling-edge SRAM trees of R4 are
built without the builder. Most of the core_clk ones hang on the nets of the builder's
old leaf buffers, which since run 18's balance drive a buffer or delay cell of their
own, so that these nets now reach tree cells alone.

The script writes a copy of the database without the chosen classes, and ``make
check-clocks`` then reads the copy with sign-off's parasitics of run 19 at each corner.
The wires to the removed pins stay in the database and in the SPEF, whose lines for
those pins are dropped when it is read (at the slow corner 968 ``STA-1648`` warnings,
one for each removed pin, and ``STA-1650`` warnings for their wire and coupling
entries up to the tool's limit of 1,000, all naming removed pins). Removing a load changes only its pin capacitance, so timing on the old
SPEF is a fair estimate. A reroute would also drop the wire stubs to those pins, which
makes the real change somewhat larger than measured here.

core_clk registers, min to max and skew in ns:

=============================== ====================== ====================== ======================
Database                        Slow                   Typical                Fast
=============================== ====================== ====================== ======================
run 19 final, unchanged         2.936 to 3.461, 0.525  1.994 to 2.498, 0.504  1.343 to 1.944, 0.602
without all 968                 2.936 to 3.455, 0.519  1.971 to 2.498, 0.527  1.337 to 1.944, 0.607
without core_clk upper (876)    2.936 to 3.458, 0.521  1.971 to 2.498, 0.527  1.337 to 1.944, 0.607
without core_clk leaf (44)      2.936 to 3.458, 0.522  1.994 to 2.498, 0.504  1.343 to 1.944, 0.602
without the other clocks' (48)  2.936 to 3.461, 0.525  1.994 to 2.498, 0.504  1.343 to 1.944, 0.602
=============================== ====================== ====================== ======================

The unchanged row repeats run 19's figures. Without any dummy load the typical skew
grows by 0.023 ns and the fast one by 0.005 ns, while the slow skew shrinks by 0.006 ns.
The latest and earliest sinks are the same ones as in run 19. The other clocks' loads
change car_clk alone, whose skew falls from 0.649 to 0.644 ns slow, 0.438 to 0.431 ns
typical and 0.308 to 0.302 ns fast. sdram_clk (0.843, 0.553, 0.376 ns) and spi_sclk
stay as they are.

A timing session (not a project script) compared every register clock pin that core_clk
reaches (9,892) between the unchanged database and the one without any dummy load. No
pin comes later. At the slow corner 5,101 pins come earlier by more than 1 ps and 1,151
by more than 10 ps, the most 0.044 ns; at the typical and fast corners the most is
0.031 and 0.023 ns. The balance rounds of runs 18 and 19 were measured with the dummy
loads in place, so the tree is now balanced around them, and they buy little skew.

A vectorless power report in the same kind of session (typical corner, clock activity
from the constraints, sign-off's typical parasitics) gives the dummy loads 3.41 mW of
internal power, against 33.2 mW for the builder's 2,441 tree buffers. Charging their
7.46 pF of pin capacitance takes about 1.3 mW more at the clocks' rates.

Commands
========

From the project's root, with ``DB`` a copy of run 19's final database and ``SPEF`` the
parasitics folder of run 19's sign-off run::

    make check-floorplan FLOORPLAN_DB=DB
    DUMMY_DB=DB DUMMY_OUT=no_dummy.odb DUMMY_REMOVE='*' \
      openroad -no_init -no_splash -exit scripts/dummy_load_skew.tcl
    make check-clocks CLOCK_DB=no_dummy.odb CLOCK_SPEF_SLOW=SPEF/slow_1p08V_125C.spef \
      CLOCK_SPEF_TYP=SPEF/typ_1p20V_25C.spef CLOCK_SPEF_FAST=SPEF/fast_1p32V_m40C.spef

The classes were removed with ``DUMMY_REMOVE`` set to ``core_clk/upper``,
``core_clk/leaf`` and ``'sdram_clk/* car_clk/* spi_sclk/*'``.

What was not run
================

- The copies without dummy loads were not rerouted, extracted, repaired or signed off,
  and only clock latencies were measured on them, in the func mode. Setup and hold on
  them were not timed.
- The tree was not built again without dummy loads (the builder's
  ``-dont_use_dummy_load``), which would also change its buffers and the balance.
- The power figures are vectorless and typical, not the power virus's.
- The five buffers that drive antenna diodes alone are still in the flow's output.
