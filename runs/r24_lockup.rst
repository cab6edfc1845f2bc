===================================================
Run 24: the scan lockup latches' clock branches
===================================================

Run 24 is run 23's build folder with the sign-off ECO round of 21f11c4 run again. The
RTL, the constraints and every stage up to the cleaning round are run 23's (bbc7251's
RTL, built by ``make flow-gds`` in a fresh checkout with an empty build folder,
``runs/r23_strobes.rst``). ``make flow-gds`` in the run's checkout at 21f11c4 reran
eco_signoff, the final stage and the GDS alone, since the stamps hold input content and
only ``flow/eco_signoff.tcl`` had changed. Detailed routing and the ECO rounds used 14
threads, as for run 23. A fresh checkout of 21f11c4 or later feeds every stage the same
inputs; the chain was not rebuilt from an empty folder at 21f11c4.

Cause
=====

``make check-clocks`` on run 23's release parasitics read 3.545 ns of core_clk insertion
at the slow corner at the scan lockup latch ``scan_lockup_4``, against the 3.5 ns that
the requirements allow. The latches (``sg13g2_dllrq_1``) open on the falling edge. With
the 1 ns input transition on ``core_clk``, the clock pad's output falls about 1.3 ns after its
input at the slow corner and rises 0.26 ns after it, so a falling-edge sink starts about
1.1 ns behind the rising-edge ones. The latches' branch from the clock trunk, built at
the tree stage (``flow/cts_sram.tcl``), has a root ``sg13g2_buf_8`` and one
``sg13g2_buf_4`` each 500 um towards each latch; ``scan_lockup_4`` had three of them,
0.24 to 0.25 ns each. No balance round touches these latches.

The sign-off round now takes every buffer from a lockup latch's gate pin up to and with
the branch's root buffer to ``sg13g2_buf_16``, as the incremental router opens, before
the parasitics are read (``flow/eco_signoff.tcl``, 21f11c4). Resized in a scratch timer
session on run 23's sign-off parasitics, the three latches read 2.955 to 3.310 ns at the
slow corner, against 2.983 to 3.545 before; with ``sg13g2_buf_8`` in place of
``sg13g2_buf_16``, 3.417 ns at most. The round's own summary::

    eco eco_signoff BIST enable tree: 10 buffers, 2 resized
    eco eco_signoff lockup branches: 3 latches, 8 buffers, 8 resized
    eco eco_signoff before fast hold  wns  -0.037 tns    -0.038 endpoints 2
    eco eco_signoff sdr_cas_n: 1 delay cells, hold slack 0.055 ns, setup slack 7.189 ns
    eco eco_signoff sdr_cs_n: 1 delay cells, hold slack 0.098 ns, setup slack 7.152 ns
    eco eco_signoff after  fast setup wns   0.000 tns     0.000 endpoints 0
    eco eco_signoff after  fast hold  wns   0.000 tns     0.000 endpoints 0

``scripts/eco_edits.py build/flow`` (which now lists eco_signoff too) counts 3 cells added
(the two delay cells at the pads and one hold cell from the resizer) and 10 resized in
eco_signoff; every other round's count is run 23's. The round ran from 05:11 to 05:16 and the
GDS was written at 05:28.

Sign-off
========

As for run 23, a ``--record`` run of the groups that give figures (``signoff run
signoff/oleander_regen.toml --record --only
design,bench,size,placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
--out build/signoff/record -j 5``, 18 passed, SIGNOFF PARTIAL) on e60a244 wrote
``runs/signoff.csv`` (2287e70). The release run, ``signoff run
signoff/oleander_regen.toml --release -j 9``, started on e60a244 beside it and read that
record at its end::

    PASS  drc          3 of 3 items passed, 2421 s
    PASS  gatesim      24 of 24 items passed, 2660 s
    PASS  mutants      2 of 2 items passed, 2792 s
    PASS  lvs          27 of 27 items passed, 2842 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oleander_regen: 31 passed; not applicable: frozen, levels, faults

DRC 0 markers on the kit's main rules, 0 antenna faults, LVS 27 of 27, gate-level runs 24
of 24, coverage 98.38% of lines and 96.31% of branches, mutants 26 of 30 and 15 of 20 in
control logic, with run 23's survivors.

Both runs were made in a checkout of main whose ``build/flow`` is run 24's flow folder.

Worst slack, setup / hold (ns), from the record run:

======= ================= ================= ================= ======================
Mode    Slow              Typical           Fast              Run 23, slow and fast
======= ================= ================= ================= ======================
func    +0.056 / +0.153   +1.586 / +0.083   +2.194 / +0.037   +0.056 / +0.039
shift   +1.541 / +0.147   +6.872 / +0.083   +9.655 / +0.041   +1.541 / +0.041
bist    +0.056 / +0.153   +1.586 / +0.083   +2.194 / +0.037   +0.056 / +0.039
======= ================= ================= ================= ======================

The fast hold figure in func and bist is the SDRAM port's output hold at ``sdr_cas_n``
(+0.037 ns, behind eco_signoff's delay cell); register hold at the fast corner is
+0.041 ns (``u_carrier_in``'s ``pad_data[2]`` into its FIFO). The slow setup path is
run 23's, inside ``u_time_il`` (``slot_rx_write_address[2]`` to ``[21]``).

================================ ================== ==================
Figure                           Run 24             Run 23
================================ ================== ==================
Power (virus, typical)           126.71 mW          126.59 mW
IR drop VDD, VSS                 4.40 mV, 3.83 mV   4.39 mV, 3.83 mV
IR drop, per cent of 1.2 V       0.366%, 0.320%     0.366%, 0.319%
Utilization                      56.4%              56.4%
Placed cells                     70,414             70,414
Cell area                        1.318 mm2          1.318 mm2
Wire length                      4.342 m            4.342 m
logic_cells, decoded_mbps        46,912, 56.87      46,912, 56.87
================================ ================== ==================

The power window is run 23's, 5,043.955 to 6,862.978 us of ``test=virus``.

Project checks
==============

Run on the release run's parasitics and ``ir`` folder, one at a time rather than by
``make signoff``, since the flow folder belongs to another checkout:

================= ======================================================================
Check             Result on run 24
================= ======================================================================
check-fourstate   pass
check-scan        pass, 6 chains of 1,756 to 1,758 registers (three with a lockup
                  latch), 10,546 scan flip-flops, every chain flushed
check-clocks      pass: core_clk registers 2.963 to 3.481 ns, skew 0.518 ns slow (the
                  latest ``u_outer_codec``'s ``byi_data[26]``, the earliest
                  ``scan_lockup_5``); 1.963 to 2.524, skew 0.561 typical; 1.361 to
                  1.966, skew 0.605 fast
check-ir-map      maps ``r24_ir_vdd.png``, ``r24_ir_vss.png`` (4.40 and 3.83 mV)
check-floorplan   pass, utilization 56.4%, 987 cells drive nothing, all dummy loads
check-sram-pins   pass, slow hold at least 3.669 ns, setup at least 0.606 ns (FDI4's
                  ``A_BIST_DIN[0]``); fast hold at least 4.222 ns
check-current     pass, worst 48.5% of the limit at 1.25 times virus current (Metal1);
                  Metal3 to TopMetal2 at most 13.2%, pad connections at most 2.4%
views-check       pass, 185 items
duty-cycle        every path met from 49% to 57% high at the slow corner in func and
                  bist, and over the whole walk, 30% to 70%, at the fast corner
================= ======================================================================

Power by group
==============

``make power-virus`` (two gate-level runs of ``test=virus``, to the window's start and to
its end, 1,819.023 us of window) and ``make power`` on run 24's final database, from
``build/power/power_summary.txt``::

    group          internal mW  switching mW  leakage mW  total mW  share
    SRAM macros    3.073        0.000         0.0043      3.077     2.4%
    clock tree     33.147       16.574        0.0052      49.726    39.1%
    registers      24.774       0.598         0.0074      25.378    20.0%
    other logic    1.200        2.785         0.0064      3.991     3.1%
    pads           14.257       30.730        0.0001      44.988    35.4%
    total          76.450       50.685        0.0233      127.158   100.0%
    core (total less pads) 82.171 mW, 68.48 mA at 1.2 V

Our total is 0.35% above sign-off's 126.71 mW; 93.9% of the cells' signal pins take
their activity from the SAIF. Against run 23 only the clock tree's figure moved, by
+0.117 mW (49.609 mW there); the sign-off round's resized buffers are all on clock nets
but the two of the BIST enable tree. The core supply pads carry 68.12 mA a rail,
the west pads the most (VDD 23.54 mA, VSS 28.62 mA), the north and south ones 2.7 to
3.8 mA each (W12).

Pictures
========

``r24_units.png`` (cells by unit, ``scripts/units_image.py`` on the final DEF) and the
IR maps above. The layout differs from run 23's by the 13 cells of the sign-off round.

What was not run
================

The kit's extra DRC rules were not run (the release runs the main rules). ``make
test-directed`` was not run again: the RTL is run 23's. The chain was not rebuilt from
an empty build folder at 21f11c4.
