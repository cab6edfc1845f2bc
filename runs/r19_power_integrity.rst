===========================
Run 19: power integrity
===========================

This is the power and IR drop record of run 19's final database
(sign-off at c597258, ``r19_clock_trim.rst``): the power-virus activity on the final
netlist, the power of each group at the typical corner, the current of each core supply
pad, and the static drop of each rail at the virus power and at 1.25 times it. The drop
itself is sign-off's (its ``ir`` folder of run 19). The new scripts only read the
database and that folder, and ``mk/power.mk`` runs them::

    make power-virus POWER_BUILD=/var/cache/power_build POWER_NETLIST=.../run19/final.v
    make power POWER_BUILD=/var/cache/power_build POWER_ODB=.../run19/final.odb \
      POWER_SIGNOFF=.../signoff_run19

``POWER_SIGNOFF`` names a sign-off run of the same database (its typical SPEF and its
``ir`` folder). By default the targets take ``build/flow/final.odb``, ``final.v`` and
``build/signoff/oleander_regen``, and write into ``build/power``.

Power-virus activity
====================

``scripts/power_virus.py`` builds the bench of ``design.json`` around the final netlist
with Verilator (cell models from the typical Liberty, the kit's SRAM models, zero-delay
pads) and runs ``+test=virus`` at 8.333 ns with a SAIF dump of the chip. The run passed
with the figures of sign-off's own run of the same netlist::

    oleander_tb: counters at 5839.0 us: bits 32535, busy 68464, packets 16, corrected 128, failed 0, ...
    FIGURE decoded_mbps 57.03
    modulator_monitor: 21 output symbols, 21 compared in full, 21 clean, ...
    BENCH PASS

The build took 10 minutes and the run 36 minutes on one thread (sign-off's run without a
dump takes 7). Verilator leaves names that begin with an underscore out of a dump unless
it is given ``--trace-underscore``. Without it the first SAIF missed the 36,000
synthesized cells named ``_NNNNN_`` and gave activity to only 110,042 pins.

``scripts/power_report.tcl`` reads the final database, sign-off's typical SPEF, the
functional constraints, the typical Liberty of cells, pads and SRAMs, and the SAIF.

============================================= ========= =======
Signal pins of the cells (229,515)            Pins      Share
============================================= ========= =======
Activity from the SAIF                        214,864   93.62%
Clock network, from the clock's own activity  12,847    5.60%
No activity                                   1,804     0.79%
============================================= ========= =======

The 1,804 pins without activity are the SRAM outputs and the register inputs on their
nets (128 at each macro) and 12 others. The SAIF holds their toggles, but OpenSTA takes
none of them, and we have not found why. Their nets are charged to the macro group, so
the loss is small (sign-off's macro figure is 0.016 mW higher).

Power by group
==============

At the typical corner (typ_1p20V_25C), in mW. The groups are those of ``report_power``:
the clock tree holds every cell whose outputs are all in a clock network (buffers,
inverters, clock gates and dummy loads), and the registers' own clock pins count under
registers.

=============== ======== ========= ======= ====== ===============
Group           Internal Switching Total   Share  Sign-off run 19
=============== ======== ========= ======= ====== ===============
SRAM macros     2.628    0.000     2.633   2.2%   2.649
Clock tree      34.459   16.507    50.972  41.6%  50.658
Registers       24.495   0.507     25.009  20.4%  24.764
Other logic     1.084    2.527     3.616   3.0%   3.616
Pads            12.836   27.384    40.220  32.8%  40.207
Total           75.503   46.924    122.450 100%   121.894
=============== ======== ========= ======= ====== ===============

Leakage is 0.023 mW in all. Our total is 0.46% above sign-off's, and every group agrees
with sign-off's within 1%. The core draws 82.2 mW without the pads, 68.5 mA at
1.2 V. The pads' own 40.2 mW is left out of the IR analysis.

Core supply pad currents
========================

There are five VDD and five VSS pads (west, north and south one each, east two).
Sign-off feeds each rail at the pads' TopMetal2 pin shapes, so a pad's current is the
sum over the grid segments of ``ir/NET.current.csv`` that have one end inside its pin
shape and one outside (``scripts/power_summary.py``). The five currents add up to the
rail's current (68.08 mA VDD, 68.07 mA VSS, from 81.7 mW in sign-off's ``VDD.log``).

=================== ============= ========= ====== ===========
Pad                 Pin shape, um mA        Share  At 1.25x mA
=================== ============= ========= ====== ===========
VDD west            70, 1315      23.61     34.7%  29.51
VDD south           994, 70       3.56      5.2%   4.45
VDD north           1422, 3009    3.79      5.6%   4.74
VDD east, south     3009, 352     15.61     22.9%  19.51
VDD east, north     3009, 2599    21.50     31.6%  26.88
VSS west            70, 1422      28.68     42.1%  35.85
VSS south           1101, 70      2.95      4.3%   3.69
VSS north           1529, 3009    2.72      4.0%   3.40
VSS east, south     3009, 459     18.79     27.6%  23.49
VSS east, north     3009, 2706    14.93     21.9%  18.66
=================== ============= ========= ====== ===========

The west and east pads carry 89% of VDD and 92% of VSS current, and the north and south
pads about 5% each. The cause is in the grid's pad connection. ``add_pdn_ring
-connect_to_pads`` joins the pads' own supply bus to the core ring with TopMetal2 straps
(13.3 um wide, one at each pad cell), and it draws them only where TopMetal2 runs from
the pads to the ring, on the west and east sides (21 a side for VDD, 20 for VSS in the
DEF). On the north and south sides no strap joins the two, so those pads reach the core
only through the I/O cells' supply bus and round the corners.

IR drop
=======

The limit is 2% of 1.2 V (24 mV) per rail at 1.25 times virus power. Drop is linear in
current, so the figures at 1.25 times are sign-off's scaled by 1.25.

==== ============ ======== ============= ========== ====================================
Rail Virus power  Share    1.25 times    Margin     Worst cell
==== ============ ======== ============= ========== ====================================
VDD  4.603 mV     0.384%   5.754 mV      18.25 mV   ``clkload449`` (2079.6, 1742.1)
VSS  4.045 mV     0.337%   5.056 mV      18.94 mV   ``clkbuf_7_43__f_pad_core_clk_regs``
                                                    (1201.2, 2139.1)
==== ============ ======== ============= ========== ====================================

``scripts/ir_report.py`` reads ``ir/NET.voltage.csv`` and the instance boxes of the
database (``scripts/power_layout.tcl``). It lists the three worst places on each rail at
least 200 um apart, with the cells in a 100 um box around each::

    VDD hot spots (100 um box around each)
      4.603 mV at clkload449 (2079.6, 1742.1), band E2 (between STG1 and STG0)
        cells: 238 other logic, 53 clock cells, 41 registers; cell area 59% of the box; named cells by unit: u_time_il 54, ...
      4.589 mV at clkbuf_3_4_0_pad_core_clk_regs (2309.0, 1674.0), band E2 (between STG1 and STG0)
      4.349 mV at falling_clock_1_feed_0_0 (1778.6, 1674.0), spine
    VSS hot spots (100 um box around each)
      4.045 mV at clkbuf_7_43__f_pad_core_clk_regs (1201.2, 2139.1), spine
        cells: 18 registers, 12 other logic, 12 clock cells; cell area 16% of the box; named cells by unit: u_reencoder 15, u_freq_reint 13
      3.950 mV at clkbuf_7_67__f_pad_core_clk_regs (1963.9, 1768.7), spine
      3.806 mV at clkload522 (1878.5, 2577.6), spine

Units are read from cell names, which the registers keep. The synthesized cells named
``_NNNNN_`` count under their kind alone.

The VDD hot spot is in band E2, the SDRAM band between STG1 and STG0, on the SDRAM
staging logic of ``time_il`` and a cluster of 53 core_clk buffers and dummy loads, with
cells over 59% of the box. The VSS hot spot is in the spine
at the east edge of FRI1, where cells are sparse (16%) and a core_clk buffer is the
largest load. That place is far from every VSS pad (the north one carries 4%). The
next VSS spots are at clock buffers beside band E2 and in the ACS array beside band E1.
Clock buffers are the worst cell at every hot spot. The clock tree draws 51.0 of the
core's 82.2 mW.

The channels between the SRAM strips are those of the floorplan. The table gives the
worst and mean drop over every supply pin inside each, at virus power, in mV.

====== ================== ========= ======== ========= ========
Band   Between            VDD worst VDD mean VSS worst VSS mean
====== ================== ========= ======== ========= ========
W1     FDI0, FDI1         3.669     3.155    3.038     2.554
W2     FDI2, FDI3         3.770     3.249    3.171     2.437
W3     FDI4, FRI1         3.947     3.473    3.227     2.765
N1     FRI0, core edge    3.810     3.422    3.269     2.906
E4     core edge, BYI     3.933     3.224    3.195     2.463
E3     BYD, BDI           4.111     3.758    3.550     3.113
E2     STG1, STG0         4.603     3.934    3.885     3.453
E1     SRV1, SRV0         4.023     3.542    3.781     3.276
Spine  rest of the core   4.420     3.754    4.045     3.194
====== ================== ========= ======== ========= ========

The worst drop of any band at 1.25 times is 5.75 mV (E2, VDD). The plan expected the
worst drop beside band E1, where the ACS array is. E1 is 0.58 mV below E2 on VDD, and the
ACS array's place (3.81 mV) is only the third VSS hot spot.

Most of the drop arises before the core. Logic cells within 30 um of the core edge are
at 3.41 mV on average on VDD (2.82 mV VSS), 74% (70%) of the worst drop, and even the
core-edge cell nearest a pad is 2.24 mV (1.27 mV) down. So the pad cells, their straps
to the ring and the ring take about three quarters of the drop, and the core's straps,
via stacks and Metal1 rails the last 1.2 mV.

Grid changes since the first routed run
=======================================

The grid script (``flow/grid.tcl``) and the strap widths and pitches in
``flow/flow.mk`` (``GRID_TM1_*``, ``GRID_TM2_*``: 8.0 um at 75.6 um) have not changed
since the first commit of the flow, 0d829d2. Four changes have reached the grid since run
3, and none was made for IR drop. Figures are sign-off's at virus power. Each run's power
comes from its own netlist, so a pair also differs by the logic of the run.

=== ======= ======= ========================================================================
No. Commit  Runs    Change and reason
=== ======= ======= ========================================================================
1   7714a5d 3 to 4  Core 2,150 to 2,308 um, so the ring and straps follow the core edge.
                    Reason: 56% utilization at the RTL freeze (run 3 measured 64%).
2   449f20c 4 to 6  A VDD TopMetal2 stripe narrowed by 0.3 um along a VSS pad strap on both
                    sides, in the ECO round ``eco_finish``. Reason: two TM2.bR markers of
                    the kit's DRC deck on run 4's GDS.
3   d55dff6 10, 11b The supply pins of the ECO's dont_touch cells joined to their nets
                    (``flow/supplies.tcl``), with no shape changed. Reason: run 11's
                    sign-off grid check found 96 supply pins on no net.
4   a68a3af 15, 16  Core 2,308 to 2,344 um. Reason: 56% of the 3.08 mm2 of cells and macros
                    that run 15 measured.
=== ======= ======= ========================================================================

The maps before and after each change, drawn by ``make check-ir-map`` from each run's
sign-off ``ir`` folder, with sign-off's figures at virus power:

=== ================ ================ ======== ============================================
Run VDD              VSS              mW       Maps
=== ================ ================ ======== ============================================
3   3.36 mV (0.28%)  2.95 mV (0.25%)  -        ``r03_ir_vdd.png``, ``r03_ir_vss.png``
4   3.62 mV (0.30%)  3.22 mV (0.27%)  100.6    ``r04_ir_vdd.png``, ``r04_ir_vss.png``
6   3.63 mV (0.30%)  3.37 mV (0.28%)  100.8    ``r06_ir_vdd.png``, ``r06_ir_vss.png``
10  4.81 mV (0.40%)  3.86 mV (0.32%)  118.1    ``r10_ir_vdd.png``, ``r10_ir_vss.png``
11b 4.81 mV (0.40%)  3.86 mV (0.32%)  118.1    ``r11_ir_vdd.png``, ``r11_ir_vss.png``
15  4.30 mV (0.358%) 3.63 mV (0.302%) 114.75   ``r15_ir_vdd.png``, ``r15_ir_vss.png``
16  4.37 mV (0.36%)  3.77 mV (0.31%)  114.89   ``r16_ir_vdd.png``, ``r16_ir_vss.png``
19  4.60 mV (0.384%) 4.04 mV (0.337%) 121.89   ``r19_ir_vdd.png``, ``r19_ir_vss.png``
=== ================ ================ ======== ============================================

Run 3's record gives no power figure. Run 11 itself could not be analysed (its ECO cells'
current had no supply pin to go to), so the pair for change 3 is run 10 and run 11b, the
same layout with the pins joined. Run 6 is run 4's database after its ECO rounds, so its
pair with run 4 holds change 2 and those rounds. The worst drop of any run was run 12's VSS, 5.03 mV (0.42%)
at 119.2 mW, which is 6.29 mV at 1.25 times against 24 mV. With at least 17.7 mV of
margin in every run, no change to the grid was needed for IR drop.

What was not done
=================

- The drop is static. Dynamic drop and the clock tree's switching peaks are not
  analysed, although clock buffers are the worst cell at every hot spot.
- Current density was not judged here.
- The SRAM figures rest on the macros' typical Liberty, so they are estimates.
- 1,804 pins (0.79%) have no activity, as described above.
- The north and south supply pads have no strap of their own to the core ring. The grid
  meets the limit with 18 mV to spare without them, so it was left as it is, but the
  plan's supply pads on every side feed the core from two sides only.
- The bench was taken from the working tree while other runs of it were being added
  (a lost-lock run). ``test=virus`` gave the same counters and output checks as in
  sign-off's run.
- The scripts were seen to fail on bad inputs: a voltage file with a value that is not a
  number, a missing ``ir`` folder, a power report without its pin table, a current file
  with an unreadable row, a missing netlist and a missing database each stop them with
  a FAIL line and exit 1.
