=================================
Oleander-REGEN integration notes
=================================

Oleander-REGEN is the codec of an ISDB-T regenerative gap filler. It takes the equalized
carriers of each received symbol from a demodulator, decodes up to three hierarchical
layers, encodes the corrected packets again and hands the mapped points to a modulator
a programmed number of symbols later. A 16-bit SDR SDRAM on the board holds the
time-interleave delay lines, and a host configures the chip over SPI. The chip is one
flat die in IHP SG13G2, 3,149 um square (9.92 mm2), with 92 pads, a 1.2 V core and
3.3 V pads.

These notes are for whoever places the die in a package and designs the board around
it. The functions behind the pins and registers are in the Oleander-REGEN interface
and the Oleander-REGEN specification. The layout figures here are those of run 19,
whose GDS was signed off with the flow of c597258 (SIGNOFF PASS) in the func, shift and bist
modes at three corners: slow (1.08 V core, 3.0 V pads, 125 C), typical (1.2 V, 3.3 V,
25 C) and fast (1.32 V, 3.6 V, -40 C). We cite them as run 19, sign-off at c597258, and
each table names its source. The power and the supply pad currents were measured on run
19's final database after its sign-off, and are cited as run 19 too. Run 21, the release build (sign-off with ``--release``, ``runs/r21_release.rst``),
is the same design laid out again by the same flow with one change to the clock-pin
repair. The ``core_clk`` duty-cycle range, the clock insertion and the views' read-back
below are run 24's. Run 23 (``runs/r23_strobes.rst``) carries the RTL and constraint
changes of W14 and W15. Run 24 (``runs/r24_lockup.rst``) is run 23's build with the
scan lockup latches' clock branches resized in the sign-off ECO round; it is the layout
of the views in ``views/``, and its release sign-off passed with every project check. A
figure cited as run 19's or run 21's was not measured again on run 24 unless
``runs/r24_lockup.rst`` or ``runs/r23_strobes.rst`` gives it;
the duty-cycle range shows that such a figure can move between layouts.

Pads
====

The pads stand 23 to a side at a pitch of 107 um. Each pad cell has a 70 x 70 um bond
pad on its outer side, centred 105 um from the die edge. The tables list the pads of
each side in ring order, with the bond pad centre measured from the die's south-west
corner, as placed in run 19's final database. Input pads have no drive, and a drive
figure is the pad's ``drive_current`` in the kit's pad Liberty.

West side, south to north: carrier input.

=== ====== =================== ===================== =========== ==========
No. y (um) Pin                 Cell                  Direction   Drive (mA)
=== ====== =================== ===================== =========== ==========
1   387    IOVDD               ``sg13g2_IOPadIOVdd`` pad supply
2   494    ``car_in_data[0]``  ``sg13g2_IOPadIn``    in
3   601    ``car_in_data[1]``  ``sg13g2_IOPadIn``    in
4   708    ``car_in_data[2]``  ``sg13g2_IOPadIn``    in
5   815    ``car_in_data[3]``  ``sg13g2_IOPadIn``    in
6   922    ``car_in_data[4]``  ``sg13g2_IOPadIn``    in
7   1,029  ``car_in_data[5]``  ``sg13g2_IOPadIn``    in
8   1,136  ``car_in_data[6]``  ``sg13g2_IOPadIn``    in
9   1,243  ``car_in_data[7]``  ``sg13g2_IOPadIn``    in
10  1,350  VDD                 ``sg13g2_IOPadVdd``   core supply
11  1,457  VSS                 ``sg13g2_IOPadVss``   core ground
12  1,564  ``car_clk``         ``sg13g2_IOPadIn``    in
13  1,671  ``car_in_data[8]``  ``sg13g2_IOPadIn``    in
14  1,778  ``car_in_data[9]``  ``sg13g2_IOPadIn``    in
15  1,885  ``car_in_data[10]`` ``sg13g2_IOPadIn``    in
16  1,992  ``car_in_data[11]`` ``sg13g2_IOPadIn``    in
17  2,099  ``car_in_data[12]`` ``sg13g2_IOPadIn``    in
18  2,206  ``car_in_data[13]`` ``sg13g2_IOPadIn``    in
19  2,313  ``car_in_data[14]`` ``sg13g2_IOPadIn``    in
20  2,420  ``car_in_data[15]`` ``sg13g2_IOPadIn``    in
21  2,527  ``car_in_valid``    ``sg13g2_IOPadIn``    in
22  2,634  ``car_in_tmcc``     ``sg13g2_IOPadIn``    in
23  2,741  ``car_in_sym``      ``sg13g2_IOPadIn``    in
=== ====== =================== ===================== =========== ==========

North side, west to east: carrier output and the upper SDRAM address bits.

=== ====== ==================== ======================= =========== ==========
No. x (um) Pin                  Cell                    Direction   Drive (mA)
=== ====== ==================== ======================= =========== ==========
1   387    IOVDD                ``sg13g2_IOPadIOVdd``   pad supply
2   494    IOVSS                ``sg13g2_IOPadIOVss``   pad ground
3   601    ``car_out_point[0]`` ``sg13g2_IOPadOut4mA``  out         4
4   708    ``car_out_point[1]`` ``sg13g2_IOPadOut4mA``  out         4
5   815    ``car_out_point[2]`` ``sg13g2_IOPadOut4mA``  out         4
6   922    ``car_out_point[3]`` ``sg13g2_IOPadOut4mA``  out         4
7   1,029  ``car_out_point[4]`` ``sg13g2_IOPadOut4mA``  out         4
8   1,136  ``car_out_point[5]`` ``sg13g2_IOPadOut4mA``  out         4
9   1,243  ``car_out_mod[0]``   ``sg13g2_IOPadOut4mA``  out         4
10  1,350  ``car_out_mod[1]``   ``sg13g2_IOPadOut4mA``  out         4
11  1,457  VDD                  ``sg13g2_IOPadVdd``     core supply
12  1,564  VSS                  ``sg13g2_IOPadVss``     core ground
13  1,671  ``car_out_valid``    ``sg13g2_IOPadOut4mA``  out         4
14  1,778  ``car_out_tmcc``     ``sg13g2_IOPadOut4mA``  out         4
15  1,885  ``car_out_sym``      ``sg13g2_IOPadOut4mA``  out         4
16  1,992  ``sdr_addr[4]``      ``sg13g2_IOPadOut16mA`` out         16
17  2,099  ``sdr_addr[5]``      ``sg13g2_IOPadOut16mA`` out         16
18  2,206  ``sdr_addr[6]``      ``sg13g2_IOPadOut16mA`` out         16
19  2,313  ``sdr_addr[7]``      ``sg13g2_IOPadOut16mA`` out         16
20  2,420  ``sdr_addr[8]``      ``sg13g2_IOPadOut16mA`` out         16
21  2,527  ``sdr_addr[9]``      ``sg13g2_IOPadOut16mA`` out         16
22  2,634  ``sdr_addr[10]``     ``sg13g2_IOPadOut16mA`` out         16
23  2,741  ``sdr_addr[11]``     ``sg13g2_IOPadOut16mA`` out         16
=== ====== ==================== ======================= =========== ==========

East side, south to north: SDRAM data.

=== ====== ============== ========================= =========== ==========
No. y (um) Pin            Cell                      Direction   Drive (mA)
=== ====== ============== ========================= =========== ==========
1   387    VDD            ``sg13g2_IOPadVdd``       core supply
2   494    VSS            ``sg13g2_IOPadVss``       core ground
3   601    ``sdr_dqm[0]`` ``sg13g2_IOPadOut16mA``   out         16
4   708    ``sdr_dq[0]``  ``sg13g2_IOPadInOut16mA`` inout       16
5   815    ``sdr_dq[1]``  ``sg13g2_IOPadInOut16mA`` inout       16
6   922    ``sdr_dq[2]``  ``sg13g2_IOPadInOut16mA`` inout       16
7   1,029  ``sdr_dq[3]``  ``sg13g2_IOPadInOut16mA`` inout       16
8   1,136  ``sdr_dq[4]``  ``sg13g2_IOPadInOut16mA`` inout       16
9   1,243  ``sdr_dq[5]``  ``sg13g2_IOPadInOut16mA`` inout       16
10  1,350  ``sdr_dq[6]``  ``sg13g2_IOPadInOut16mA`` inout       16
11  1,457  ``sdr_dq[7]``  ``sg13g2_IOPadInOut16mA`` inout       16
12  1,564  IOVSS          ``sg13g2_IOPadIOVss``     pad ground
13  1,671  ``sdr_dq[8]``  ``sg13g2_IOPadInOut16mA`` inout       16
14  1,778  ``sdr_dq[9]``  ``sg13g2_IOPadInOut16mA`` inout       16
15  1,885  ``sdr_dq[10]`` ``sg13g2_IOPadInOut16mA`` inout       16
16  1,992  ``sdr_dq[11]`` ``sg13g2_IOPadInOut16mA`` inout       16
17  2,099  ``sdr_dq[12]`` ``sg13g2_IOPadInOut16mA`` inout       16
18  2,206  ``sdr_dq[13]`` ``sg13g2_IOPadInOut16mA`` inout       16
19  2,313  ``sdr_dq[14]`` ``sg13g2_IOPadInOut16mA`` inout       16
20  2,420  ``sdr_dq[15]`` ``sg13g2_IOPadInOut16mA`` inout       16
21  2,527  ``sdr_dqm[1]`` ``sg13g2_IOPadOut16mA``   out         16
22  2,634  VDD            ``sg13g2_IOPadVdd``       core supply
23  2,741  VSS            ``sg13g2_IOPadVss``       core ground
=== ====== ============== ========================= =========== ==========

South side, west to east: test, reset, core clock, SPI, SDRAM clock, commands and the
lower address bits.

=== ====== =============== ======================= =========== ==========
No. x (um) Pin             Cell                    Direction   Drive (mA)
=== ====== =============== ======================= =========== ==========
1   387    IOVDD           ``sg13g2_IOPadIOVdd``   pad supply
2   494    IOVSS           ``sg13g2_IOPadIOVss``   pad ground
3   601    ``test_mode``   ``sg13g2_IOPadIn``      in
4   708    ``scan_en``     ``sg13g2_IOPadIn``      in
5   815    ``rst_n``       ``sg13g2_IOPadIn``      in
6   922    ``core_clk``    ``sg13g2_IOPadIn``      in
7   1,029  VDD             ``sg13g2_IOPadVdd``     core supply
8   1,136  VSS             ``sg13g2_IOPadVss``     core ground
9   1,243  ``spi_sclk``    ``sg13g2_IOPadIn``      in
10  1,350  ``spi_cs_n``    ``sg13g2_IOPadIn``      in
11  1,457  ``spi_mosi``    ``sg13g2_IOPadIn``      in
12  1,564  ``spi_miso``    ``sg13g2_IOPadOut4mA``  out         4
13  1,671  ``sdr_clk``     ``sg13g2_IOPadOut30mA`` out         30
14  1,778  ``sdr_cs_n``    ``sg13g2_IOPadOut16mA`` out         16
15  1,885  ``sdr_ras_n``   ``sg13g2_IOPadOut16mA`` out         16
16  1,992  ``sdr_cas_n``   ``sg13g2_IOPadOut16mA`` out         16
17  2,099  ``sdr_we_n``    ``sg13g2_IOPadOut16mA`` out         16
18  2,206  ``sdr_ba[0]``   ``sg13g2_IOPadOut16mA`` out         16
19  2,313  ``sdr_ba[1]``   ``sg13g2_IOPadOut16mA`` out         16
20  2,420  ``sdr_addr[0]`` ``sg13g2_IOPadOut16mA`` out         16
21  2,527  ``sdr_addr[1]`` ``sg13g2_IOPadOut16mA`` out         16
22  2,634  ``sdr_addr[2]`` ``sg13g2_IOPadOut16mA`` out         16
23  2,741  ``sdr_addr[3]`` ``sg13g2_IOPadOut16mA`` out         16
=== ====== =============== ======================= =========== ==========

The SDRAM port is spread over three sides: ``sdr_dq`` and ``sdr_dqm`` on the east,
``sdr_clk``, the commands, the bank and ``sdr_addr[3:0]`` at the east end of the south
side, and ``sdr_addr[11:4]`` at the east end of the north side. The SDRAM is therefore
best placed off the south-east corner, which keeps the clock trace short against the
data traces (see `SDRAM port board budget`_).

Pad drive and board loads
-------------------------

Sign-off assumed a board load of 8 pF on each ``sdr_*`` pin and 5 pF on the other
pins, and a 1.0 ns edge into each input pad. These loads lie beyond the output pads'
Liberty capacitance limits but inside their delay tables (up to 15 pF), so the sign-off
configuration lists the pad pins as facing the board and holds them to the tables'
range. The edges below are read from the kit's pad Liberty at the assumed load, with a
fast edge on the pad's core side (10% to 90%).

========================= ====================== ====== =========== ============== ==============
Cell                      Pins                   Load   Liberty     Edge, typical  Edge, slow
                                                        limit (typ)
========================= ====================== ====== =========== ============== ==============
``sg13g2_IOPadOut4mA``    ``car_out_*``,         5 pF   1.11 pF     4.3 to 4.7 ns  6.8 to 7.2 ns
                          ``spi_miso``
``sg13g2_IOPadOut16mA``   SDRAM commands, bank,  8 pF   4.21 pF     1.9 to 2.0 ns  2.9 to 3.1 ns
                          address, masks
``sg13g2_IOPadInOut16mA`` ``sdr_dq``             8 pF   4.20 pF     1.9 to 2.0 ns  2.9 to 3.1 ns
``sg13g2_IOPadOut30mA``   ``sdr_clk``            8 pF   4.53 pF     1.4 to 1.5 ns  2.1 to 2.3 ns
========================= ====================== ====== =========== ============== ==============

An input pad presents 0.22 pF, and its tables take input edges up to 3.5 ns. The
modulator and the SPI host must accept the slow edges of the 4 mA pads, about 4.5 ns at
5 pF in the typical corner. A lighter load gives faster edges, which is harmless on the
carrier and SPI outputs but not on the SDRAM port (see `SDRAM port board budget`_).

Supplies and power
==================

=========== ======================== ===== ===========================================
Rail        Voltage (signed off)     Pads  Sides
=========== ======================== ===== ===========================================
VDD         1.2 V (1.08 to 1.32 V)   5     west, north, east (two), south
VSS         0 V                      5     beside each VDD pad
IOVDD       3.3 V (3.0 to 3.6 V)     3     west, north, south
IOVSS       0 V                      3     north, east, south
=========== ======================== ===== ===========================================

VDD and VSS feed the core ring and also the core side of the pad cells. IOVDD and
IOVSS feed only the pad drivers and run round the die in the abutted pad ring, so a
pad draws its I/O current through the ring from the nearest I/O supply pads. All
signal pins work at 3.3 V levels, and the SDRAM must be a 3.3 V part.

Power
-----

The power was measured at the power-virus load of the testbench run ``test=virus``
(all layers 64QAM 7/8 in mode 1 at 1/32 guard, eight byte errors in every packet, the
SDRAM schedule in full), in the func mode at the typical corner. Sign-off reports it
for run 19 (sign-off at c597258). It was measured again on run 19's final database
(``make power-virus``, ``make power``), with the activity of every cell pin taken from
that test on the final netlist, and split it by group. The activity comes from a
simulation without cell delays, so glitch power is left out.

=============== ======== ========= ======= ================
Group           Internal Switching Total   Sign-off, run 19
=============== ======== ========= ======= ================
Clock tree      34.459   16.507    50.972  50.658
Pads            12.836   27.384    40.220  40.207
Registers       24.495   0.507     25.009  24.764
Other logic     1.084    2.527     3.616   3.616
SRAM macros     2.628    0.000     2.633   2.649
Total           75.503   46.924    122.450 121.894
=============== ======== ========= ======= ================

All figures are in mW, those of the power report first. Leakage is 0.023 mW in all. The clock
tree holds the buffers, inverters, clock gates and dummy loads of the clock networks,
and the registers' own clock pins count under registers. Without the pads the core
draws 82.2 mW, which is 68.5 mA at 1.2 V (run 19). The pads' own 40.2 mW, most of it
switching into the board loads, is left out of the supply analysis below.

Core supply pad currents
------------------------

Sign-off feeds each core rail at the TopMetal2 pins of its five pads. The power report summed
sign-off's grid segment currents across each pin (run 19, sign-off at c597258) to give
the current of each pad at the virus load. The five pads of a rail carry 68.08 mA
(VDD) and 68.07 mA (VSS). The last column is the current at 1.25 times the virus load,
where the specification sets the IR drop limit. The pin column gives the side and the
pad number of the pad tables.

==== ======== ======== ====== ================
Rail Pin      mA       Share  mA at 1.25 times
==== ======== ======== ====== ================
VDD  west 10  23.61    34.7%  29.51
VDD  north 11 3.79     5.6%   4.74
VDD  east 1   15.61    22.9%  19.51
VDD  east 22  21.50    31.6%  26.88
VDD  south 7  3.56     5.2%   4.45
VSS  west 11  28.68    42.1%  35.85
VSS  north 12 2.72     4.0%   3.40
VSS  east 2   18.79    27.6%  23.49
VSS  east 23  14.93    21.9%  18.66
VSS  south 8  2.95     4.3%   3.69
==== ======== ======== ====== ================

The west and east pads carry 89% of the VDD current and 92% of the VSS current. The
core ring is joined to the pads' own supply bus by TopMetal2 straps, one at each pad
cell, and only on the west and east sides, where TopMetal2 runs from the pads to the
ring. The north and south pads therefore reach the core only through the supply bus of
the pad ring and round the corners (weakness W12 below). All ten core supply pads were
connected in the analysis, and a package that leaves any of them out has not been
analysed.

IR drop and current density
---------------------------

At the virus load sign-off measured a static IR drop of 4.60 mV (0.38%) on VDD and
4.04 mV (0.34%) on VSS (run 19, sign-off at c597258). That is 5.75 mV and 5.06 mV at
1.25 times the load, against the specification's limit of 2% of 1.2 V (24 mV) there.
The worst VDD drop lies between the STG1 and STG0 SRAMs, at a cluster of ``core_clk``
buffers over the SDRAM staging logic, and the worst VSS drop in the logic spine beside
FRI1, at a ``core_clk`` buffer. The pad cells, their straps and the core ring take
about three quarters of the drop (run 19). The analysis left out the pads' own current,
and IOVDD and IOVSS were not analysed at all.

``make check-current`` sets the same segment currents, scaled to 1.25 times the virus
load, against the kit's DC current-density limits from its technology LEF (run 19,
sign-off at c597258). It passes, and the worst segment of each kind is:

========================= ===================== ============ ======
Part                      Worst at 1.25 times   Kit's limit  Share
========================= ===================== ============ ======
Metal1                    0.421 mA/um           1 mA/um      42.1%
Metal2                    0.118 mA/um           2 mA/um      5.9%
Metal3 to Metal5          0.263 mA/um           2 mA/um      13.1%
TopMetal1                 1.114 mA/um           15 mA/um     7.4%
TopMetal2                 0.954 mA/um           16 mA/um     6.0%
Via1 to TopVia2           0.257 mA a cut        10 mA a cut  2.6%
Supply pad connections    0.393 mA/um           16 mA/um     2.5%
========================= ===================== ============ ======

The worst Metal1 segment is the VDD pin of a small buffer of the clock-balance rounds
(``sg13g2_buf_2`` at 2,336.8, 1,674.5 um), beside the VDD hot spot. Every strap of the
grid and every pad connection stays under 14% of its limit. The vias are given as the
worst share of any via layer (TopVia2 here).

Clocks
======

The pin column gives the side and the pad number of the tables above.

=============== ============ ====================== =========== =========== ========================
Clock           Pin          Frequency              Setup       Hold        Source
                                                    uncertainty uncertainty
=============== ============ ====================== =========== =========== ========================
``core_clk``    south 6      120 MHz (8.333 ns);    0.25 ns     0.05 ns     board oscillator
                             20 MHz in scan shift
``sdr_clk``     south 13     60 MHz (16.667 ns)     0.5 ns      0.05 ns     ``core_clk`` divided by
                                                                            two, forwarded
``car_clk``     west 12      32.508 MHz (30.76 ns)  0.923 ns    0.05 ns     demodulator
``spi_sclk``    south 9      20 MHz at most (50 ns) 1.5 ns      0.05 ns     SPI host, in transfers
=============== ============ ====================== =========== =========== ========================

The periods are those signed off in run 19. A clock may run slower than that, never
faster, and ``core_clk`` has a lower limit as well. Sign-off propagates the clock trees
and derates every cell and net, so skew and on-chip variation are inside the timed
paths, and the setup uncertainty is all that it keeps back for the source's jitter. A
clock source must keep its period jitter inside that figure. Sign-off timed each clock
input at a 50% duty cycle at its pin, with a 1.0 ns edge. ``core_clk`` is used on both
edges, because the registers that launch the SRAM inputs take its falling edge
(Oleander-REGEN specification, Memories), so its high and low phases both bound paths
of half a period (see `Duty cycle and jitter of core_clk`_).

The lower limit of ``core_clk`` is set by the SDRAM schedule rather than by timing.
The controller never stalls, so a symbol's slots must fit in the symbol. At 1/32 guard
a mode 1 symbol lasts 15,592 ``sdr_clk`` cycles and takes up to 1,267 slots of 12
cycles (1,248 carriers, 18 refreshes and one TMCC slot), which is 15,204 cycles. The
schedule thus keeps pace with the demodulator only while ``core_clk`` stays above about
117 MHz, measured against the demodulator's clock.

``sdr_clk`` is the SDRAM clock itself, leaving through the 30 mA pad. It comes from a
divide-by-two register, so its duty cycle is set on chip. The divider is reset with the
core, so ``sdr_clk`` stays low while ``rst_n`` is low and starts two ``core_clk`` edges
after ``rst_n`` rises. With ``test_mode`` at 1 it carries ``core_clk``.

The carrier input and output are both timed against ``car_clk`` at the chip's own pin,
and the chip does not forward ``car_clk``. The modulator must therefore take its clock
from the same ``car_clk`` net, and any board skew of that clock between the chip and
the modulator comes out of the carrier output budget below. ``car_clk`` and
``spi_sclk`` are asynchronous to ``core_clk``, and ``spi_sclk`` needs to run only while
``spi_cs_n`` is low.

For reference, the clock script (``make check-clocks``) on the parasitics of run 24's
release sign-off run measured the ``core_clk`` register clock pins at 2.963 to 3.481 ns
after the pad's edge at the slow corner (skew 0.518 ns), 1.963 to 2.524 ns typical
(0.561 ns) and 1.361 to 1.966 ns fast (0.605 ns). A sink that works on the falling
edge counts from the pad's falling edge, which leaves the pad about 1.1 ns later than
the rising one at the slow corner.

Duty cycle and jitter of core_clk
---------------------------------

We timed the func and bist modes of run 24's final database with the parasitics of its
release sign-off run while moving the high time of ``core_clk`` away from 50% in steps of
1% (``make duty-cycle``). Each step keeps the clock's 0.25 ns setup uncertainty, and the
sweep stops where a path fails, at 30% and 70% at most. Every path is met from 49% to
57% high at the slow corner and from 30% to 70% at the fast corner, so the chip's range
is 49% to 57% high at its pin. The worst setup slack at the slow corner, the same in
both modes:

====== =========== =======================================================
High   Slack (ns)  Worst path
====== =========== =======================================================
45%    -0.325      rising-edge launch into ``macro_data[54]`` of FDI4's wrapper
48%    -0.075      rising-edge launch into ``macro_data[54]`` of FDI4's wrapper
49%    +0.008      rising-edge launch into ``macro_data[54]`` of FDI4's wrapper
50%    +0.056      as signed off
56%    +0.056      as signed off
57%    +0.023      falling-edge launch into ``A_BIST_DIN[0]`` of FDI4
58%    -0.061      falling-edge launch into ``A_BIST_DIN[0]`` of FDI4
====== =========== =======================================================

Each 1% of duty moves a half-cycle path by 83 ps. Hold does not move (+0.153 ns slow,
+0.037 ns fast at every step), because the worst hold paths are same-edge paths. A
common oscillator specified for 45% to 55% duty is outside the range at the slow corner,
where a high time of 45% misses setup by 0.325 ns. The ``core_clk`` source must be
chosen or trimmed for a high time of 49% to 57% at the chip's pin. Run 21's layout
allowed 48% to 52%, and run 19's 48% to 55%: the half-cycle paths into the SRAM
wrappers move with each layout.

The 0.25 ns setup uncertainty holds a period jitter of 0.25 ns peak, so no period may be
more than 0.25 ns short. For random jitter exceeded once in 10^12 cycles (7 standard
deviations) that is 36 ps rms. Because the sweep keeps the 0.25 ns on every setup check,
a source may have that jitter and a high time anywhere from 49% to 57% at once. The hold
uncertainty of 0.05 ns holds no jitter, since a same-edge hold check sees none. The
shift mode and the typical corner were not swept, and minimum pulse width was judged at
50% only (run 19).

Port timing
===========

Each budget counts from the rising edge of the named clock at the chip's pin. An input
delay says when the input may change after the edge that launches it: at the latest
(max) and at the earliest (min). The chip samples it at the next rising edge. The max
delay of an output is the time that the receiving part needs before its sampling edge,
and the min delay, negated, the time it needs after that edge. The slacks are run 19's
(sign-off at c597258), the worst of the func and bist modes, at the slow corner for max
and the fast corner for min.

============ ============ ====== ====== ================================ ================================
Interface    Clock        Max    Min    Max slack, pin                   Min slack, pin
============ ============ ====== ====== ================================ ================================
carrier in   ``car_clk``  13.8   2.0    +8.488, ``car_in_data[2]``       +3.477, ``car_in_data[7]``
carrier out  ``car_clk``  12.3   0.0    +8.878, ``car_out_point[1]``     +2.703, ``car_out_valid``
SDRAM out    ``sdr_clk``  6.7    -1.2   +0.770, ``sdr_dq[12]``           +0.025, ``sdr_we_n``
SDRAM in     ``sdr_clk``  9.0    0.0    +0.757, ``sdr_dq[6]``            +1.662, ``sdr_dq[11]``
SPI in       ``spi_sclk`` 22.0   0.0    +21.611, ``spi_mosi``            +0.970, ``spi_mosi``
SPI out      ``spi_sclk`` 20.0   0.0    +20.180, ``spi_miso``            +2.772, ``spi_miso``
============ ============ ====== ====== ================================ ================================

All figures in the table are in ns.

``spi_cs_n`` is timed as an input of ``spi_sclk`` and clears the SPI shift logic
asynchronously, so its release is a recovery check (+22.852 ns slow, removal
+0.767 ns fast). ``rst_n`` is asynchronous. It needs no clock to assert, and its
release is synchronized in each domain. ``test_mode`` is static, and ``scan_en`` is
held at 0 outside scan test.

SDRAM port board budget
-----------------------

Commands, address, masks and write data leave on the same ``sdram_clk`` edge that
leaves the chip as ``sdr_clk``, and the SDRAM samples them on the next one. Their hold
check is therefore against the launching edge itself, and it decides how far the board
may delay the clock against the rest. The minimum output delay of -1.2 ns is the
SDRAM's input hold time of up to 1.0 ns plus 0.2 ns of board skew. The chip keeps each
output steady for at least 1.2 ns after the ``sdr_clk`` edge at the chip's pins, with
0.025 ns to spare at the fast corner (``sdr_we_n``, run 19, with 0.904 ns typical and
2.596 ns slow). On the board, the delay of the ``sdr_clk`` trace may therefore exceed
that of any other port trace by at most 0.2 ns, for a part whose input hold time is
1.0 ns. A part with a hold time of 0.8 ns allows 0.4 ns.

This rests on the assumed 8 pF at each port pin. A lighter load speeds the 16 mA pads
more than the 30 mA clock pad. From 8 pF down to 5 pF the kit's fast-corner tables give
0.22 to 0.25 ns less delay for the 16 mA pads and 0.13 to 0.17 ns less for the clock
pad, which takes up to 0.08 ns from the hold margin. Where the SDRAM and its traces load
the port pins well below 8 pF, the 0.2 ns allowance shrinks by that difference, to
about 0.15 ns at 5 pF with run 19's slack counted. This is an estimate from the pad
tables and was not timed.

The other three budgets bound the traces in the other direction:

- Write setup: the SDRAM's input setup time plus the amount by which a data trace is
  longer than the clock trace must stay within 6.7 ns (+0.770 ns to spare at the slow
  corner).
- Read setup: the clock trace, the SDRAM's access time from clock at CAS latency 2
  (tAC) and the data trace together must stay within 9.0 ns (+0.757 ns to spare). With
  the 5.4 ns tAC that the testbench's SDRAM model uses, the clock and data traces may
  take 3.6 ns together.
- Read hold: the SDRAM's output hold (tOH) plus both traces must not be negative, which
  any part meets (+1.662 ns to spare).

SDRAM
=====

The port needs a 16-bit SDR SDRAM of 128 Mbit (8 M words) with 4 banks, 4,096 rows and
512 columns, addressed by ``sdr_ba[1:0]`` and ``sdr_addr[11:0]``. CKE is tied high on
the board, because the controller uses neither power-down nor self refresh. The
controller (``rtl/sdram_ctrl.sv``) issues only single-word accesses with
auto-precharge, in a fixed slot of 12 ``sdr_clk`` cycles (Oleander-REGEN
specification, Time deinterleave and the SDRAM). The table gives the spacing that the slot and the
initialization leave between commands, which the part's parameters must fit, and
the values that the testbench's SDRAM model checks in each run.

======================================= ================================== ================
Parameter                               Controller at 60 MHz               Model checks
======================================= ================================== ================
CAS latency, burst length               2, 1 (mode register 0x220,         tCK 10 ns at
                                        single-location write)             CAS latency 2
tRCD (ACTIVE to READ or WRITE)          2 cycles, 33.3 ns                  20 ns
tRRD (ACTIVE to ACTIVE, other bank)     3 cycles, 50 ns                    14 ns
tRC (ACTIVE to ACTIVE, same bank)       6 cycles, 100 ns                   63 ns
tWR plus tRP (WRITE to ACTIVE, same     4 cycles, 66.7 ns                  14 ns plus 20 ns
bank)
tRP (PRECHARGE ALL to AUTO REFRESH)     3 cycles, 50 ns                    20 ns
tRFC (AUTO REFRESH to next command)     5 cycles, 83.3 ns                  66 ns
tMRD                                    more than 12 cycles                2 cycles
tRAS (ACTIVE to the start of            3 cycles, 50 ns                    42 ns
auto-precharge)
Refresh                                 one AUTO REFRESH every 900 cycles, 937 cycles
                                        at most 912 apart (15.2 us)
======================================= ================================== ================

The model drives read data with a tAC of 5.4 ns and a tOH of 2.7 ns, and it does not
check the part's input setup and hold times, which the board budget above covers.
Refresh runs from a free-running ``sdr_clk`` counter and does not depend on carriers
arriving, so 4,096 refreshes take at most 62.3 ms. A part that needs more
frequent refresh, for example in an extended temperature range, is not supported.
Refresh stops while the SDRAM port is held in reset (by ``rst_n`` or ``CONTROL`` bit 2),
so the delay lines are lost, and the port initializes the SDRAM again when the reset
ends.

The initialization after each reset of the SDRAM port waits 100 us (6,000 ``sdr_clk``
cycles) with ``sdr_clk`` running, then issues PRECHARGE ALL, two AUTO REFRESH and MODE
REGISTER SET. ``sdr_dqm`` is high until MODE REGISTER SET, and ``STATUS`` bit 1 (SDRAM
ready) rises about 6,020 cycles (100.3 us) after ``rst_n`` rises. A part that asks for
a longer wait can be given it by the host, because ``sdr_clk`` keeps running while the
SDRAM port alone is in reset. The host sets ``CONTROL`` bit 2 within the first 100 us
after ``rst_n`` rises and clears it once the part's wait is over, and the port then
waits its 100 us again before the first command. This sequence is not among the
testbench runs.

Reset and start-up
==================

``rst_n`` is active low and asserted asynchronously. While it is low the control
outputs are idle (``sdr_cs_n`` high, ``car_out_valid`` low), ``sdr_dq`` is not driven and
``sdr_clk`` is stopped. A start-up runs as follows, with the times that the RTL gives:

1. Hold ``rst_n`` low until both supplies and ``core_clk`` are stable. The testbench
   holds it for 200 ns.
2. Release ``rst_n``. The core leaves reset two ``core_clk`` edges later and the SDRAM
   initialization starts. The carrier side leaves reset two ``car_clk`` edges after the
   core's reset ends, so ``car_clk`` must be running by then.
3. Program the chip over SPI. The first transfer may start as ``rst_n`` rises, because
   the SPI shift logic is cleared by ``spi_cs_n`` alone. ``CONTROL`` comes out of
   reset as 0x0002, which holds the codec in reset, so ``MODE``, ``LAYER_A`` to
   ``LAYER_C`` and ``DELAY`` are written first and ``CONTROL`` is then written with 0.
4. Wait for ``STATUS`` bit 1 (about 100.3 us after step 2) before the demodulator sends
   its first symbol strobe (weakness W7 below).
5. The first output symbol follows the second strobe after the SDRAM is ready. The
   modulator must stay muted until ``2D`` symbols after ``STATUS`` bit 0 shows the TMCC
   lock (weaknesses W2, W6 and W7), and ``D`` must be at least the bound of the
   Oleander-REGEN specification (End-to-end delay). While ``STATUS`` bit 0 shows no
   lock, and until 2D symbols after it shows lock again, the output is not valid and
   the modulator must be muted.

A reset of one part of the chip alone, by ``CONTROL``, and how long the modulator stays
muted after it, are described in the Oleander-REGEN specification (Resets and modes).

SPI
===

A transfer is 32 ``spi_sclk`` cycles with ``spi_cs_n`` low, most significant bit
first: a read flag, a 7-bit register address, 8 turnaround bits and 16 data bits. The
register map and what happens where requests meet are in the Oleander-REGEN interface
(SPI, Registers). ``spi_cs_n`` must stay high for at least 100 ns between transfers.
A write that is cut short has no effect. A read acts once its address is complete
(bit 24), so a read of ``BITS_LO`` that stops after that bit still takes the counter
snapshot.

The chip samples ``spi_mosi`` on the rising edge of ``spi_sclk`` and changes
``spi_miso`` just after it, and the host samples ``spi_miso`` on the next rising edge.
A host in SPI mode 0 works with this, as the testbench shows (``spi_sclk`` low between
transfers, MOSI changed on the falling edge). The chip uses rising edges only, so a
mode 3 host should work as well, but no run has used one.

The input budget asks ``spi_mosi`` and ``spi_cs_n`` to settle at least 28 ns before
the rising edge that samples them (22 ns after the one before) and to stay until that
edge. A mode 0 host that changes MOSI on the falling edge meets this when the low phase
of ``spi_sclk`` is at least 28 ns plus the host's output delay, which at 50% duty
is up to about 17 MHz. At 20 MHz it leaves 25 ns, beyond the budget but well inside the
+21.611 ns of setup slack that run 19 measured at the slow corner. The testbench host
runs at 20 MHz in this way, and it also lowers ``spi_cs_n`` 25 ns before the first
rising edge. ``spi_miso`` is valid at least 20 ns before the next rising edge
(+20.180 ns to spare at the slow corner).

Test access
===========

Scan
----

The chip is full scan in six chains. ``test_mode`` at 1 puts all clock domains on
``core_clk``, bypasses the reset synchronizers so that ``rst_n`` reaches every
flip-flop, and switches the scan inputs and outputs onto carrier pins. ``scan_en`` at
1 shifts and at 0 captures. Shift and capture both run at up to 20 MHz on ``core_clk``
(the shift mode, signed off in run 19 and in every sign-off since), so capture is not
at speed. The chains of run 24's final netlist (``make check-scan``, each chain flushed
in simulation) are:

===== ===================== ========================= ======== ======================
Chain Scan input            Scan output               Length   Lockup latch, tail
===== ===================== ========================= ======== ======================
0     ``car_in_data[0]``    ``car_out_point[0]``      1,758
1     ``car_in_data[1]``    ``car_out_point[1]``      1,758
2     ``car_in_data[2]``    ``car_out_point[2]``      1,758
3     ``car_in_data[3]``    ``car_out_point[3]``      1,758    one, SDRAM registers
4     ``car_in_data[4]``    ``car_out_point[4]``      1,758    one, carrier registers
5     ``car_in_data[5]``    ``car_out_point[5]``      1,756    one, SPI registers
===== ===================== ========================= ======== ======================

That is 10,546 scan flip-flops, with none left out. In shift mode the ports are timed
against the ``core_clk`` edge at its pin with a 50 ns period. The scan inputs may change
from that edge up to 13.8 ns after it, ``scan_en`` and ``rst_n`` up to 10 ns after it,
and the scan outputs are valid 12.3 ns before the next edge. ``rst_n`` is held high
while shifting. With ``test_mode`` at 1 the chip reads ``sdr_dq`` as zero, whatever the
pins carry.

Scan drives the SDRAM pins from the chain's flip-flops, so an SDRAM on the board sees
arbitrary commands during shift and capture and may drive ``sdr_dq`` against the
chip. Scan is meant for a tester. On a board, pulse ``rst_n`` after any scan so that
the SDRAM is initialized again.

Memory BIST
-----------

The memory BIST runs a March C- test over all 14 SRAMs at once at the full
``core_clk`` rate, and is started and read over SPI:

1. Write 0x0001 to ``BIST`` (0x08).
2. Read ``STATUS`` (0x07) until bit 3 (done) is set. Bit 2 (busy) is set while it
   runs, about 5,130 ``core_clk`` cycles (43 us at 120 MHz).
3. Read ``BIST_FAIL`` (0x09). Bits 0 to 13 flag FDI0 to FDI4, FRI0, FRI1, BYD, BYI,
   BDI, SRV0, SRV1, STG0 and STG1, and 0 means that all macros passed.

A BIST run acts as the carrier, codec and SDRAM-side resets together, except that the
SDRAM is neither reset nor initialized again, and it keeps being refreshed. The host
mutes the modulator after it as after those resets (Oleander-REGEN specification,
Resets and modes). The done and fail bits stay until the next start, and a start while busy is
ignored. The bist timing mode was signed off in run 19, and the testbench run
``test=chip_reset_bist`` passed on the final netlist in that sign-off from four
power-up states.

Hand-off views
==============

``make views`` writes the hand-off views of the flow's final database into
``build/views/`` (rules in ``mk/views.mk``). The views follow the database's files in
the flow's build folder (``final.odb``, ``final.def``, ``final.gds`` and ``final.spef``)
without making them, so ``make flow-gds`` must run first. They were built from run
19's final database. ``CORNER`` below is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C``, and ``MODE`` is ``func``, ``shift`` or ``bist``.

================================== ========================================================== ========
File in ``build/views/``           Made by                                                    Size
================================== ========================================================== ========
``oleander_regen.gds``             The flow's GDS, copied once the seal ring at the die edge  174.3 MB
                                   and fill on Activ, GatPoly, Metal1 to Metal5, TopMetal1
                                   and TopMetal2 are found in it
``oleander_regen.lef``             ``write_abstract_lef``, the die outline with its pins and  869 kB
                                   blockages
``oleander_regen.v``               ``write_verilog`` without supply pins                      10.8 MB
``oleander_regen.pg.v``            ``write_verilog`` with supply pins                         13.0 MB
``oleander_regen_CORNER.spef``     The flow's own extraction of the final database, which is  72.9 MB
                                   sign-off's nominal one, with the capacitance unit set to   each
                                   1.12, 1 and 0.88 pF as sign-off scales it
``oleander_regen_MODE.sdc``        ``write_sdc`` after the mode's constraint files, so that   25 to 26
                                   it sources nothing, with the analysis type added           kB
``oleander_regen_CORNER.lib``      ``write_timing_model`` in the func mode, one session a     35 kB
                                   corner                                                     each
================================== ========================================================== ========

The flow's GDS comes from ``make flow-gds``, which streams the final DEF over the kit's
cell, pad and SRAM layouts (``flow/stream.py``) and adds the kit's seal ring and metal
fill and then the project's own Activ and GatPoly fill (``flow/fill.py``). The netlists
leave out the cells without a signal pin (fill, pad fillers and corners). The three SPEF
files equal sign-off's parasitics of run 19 line for line but for the ``*DATE`` line.
The SDC files hold no ``-reference_pin``, because every port delay of these modes counts
from its clock. Two more builds into other folders gave the same files byte for byte
(run 19).

``views/`` in the repository holds the LEF abstract and the three Liberty models, each
with a first line that names its generator. Sign-off's rebuilt check compares them with
those that ``make views`` builds, so they are committed again whenever the final
database changes.

Read-back
---------

``make views-check`` reads the views back and fails on any mismatch, and ``make
signoff`` runs it after the sign-off run. Each mode's SDC with each corner's SPEF and the
netlist, in a plain timer session without the database, must give sign-off's worst
slack within 3 ps. On run 24's views, after its release sign-off run, every figure equals
sign-off's (185 checks passed):

===== ========================== ==========================
Mode  Setup, slow / typ / fast   Hold, slow / typ / fast
===== ========================== ==========================
func  +0.056 / +1.586 / +2.194   +0.153 / +0.083 / +0.037
shift +1.541 / +6.872 / +9.655   +0.147 / +0.083 / +0.041
bist  +0.056 / +1.586 / +2.194   +0.153 / +0.083 / +0.037
===== ========================== ==========================

All figures are in ns. The LEF reads into a fresh database over the kit's technology
LEF as one block of 3,149 x 3,149 um with 76 signal pins and 4 supply pins (VDD, VSS,
IOVDD and IOVSS). In the Liberty models, each of the 54 arcs a corner that the func
constraints budget (setup and hold of the carrier inputs, ``spi_cs_n`` and
``spi_mosi``, and the output delay of the carrier outputs and ``spi_miso``) agrees with
the netlist's slack at that port within 1 ps and holds its budget, 162 arcs in all,
against a tolerance of 10 ps (run 24, and runs 19 and 21 before it).

Limits of the Liberty model
---------------------------

The Liberty model covers less than sign-off does:

- It has no arcs for the SDRAM port. The port's delays count from ``sdr_clk``, a clock
  that the chip makes and forwards, and the model relates arcs only to clocks at input
  ports, so the ``sdr_*`` outputs and the ``sdr_dq`` inputs get none. The SDRAM port
  must be timed with the netlist, the SPEF and the func SDC, as the read-back does
  (output hold +0.037 ns on ``sdr_cas_n`` at the fast corner, run 24).
- It has no minimum clock-to-output tables, so output hold is not in it.
- It is timed without the sign-off derates and without clock uncertainty, so its
  margins are larger than sign-off's. The user must add the clocks' uncertainty.
- It holds the func mode alone.
- The constraints set no driving cell, so every input, the clocks among them, has the
  board's 1.0 ns edge, and the model's margins are for that edge.

It also has arcs that the constraints give no port budget: ``rst_n`` against
``core_clk`` (a maximum delay) and ``car_in_data[5:0]`` against the falling edge of
``core_clk`` (the scan inputs).

Weaknesses and what the host does
=================================

The design review lists thirteen weaknesses found while the chip was built (Design review,
Weaknesses found while building). Those still open need care on the board or in the
host software.

==== ======== ====================================================================
Item Status   What the host or board does
==== ======== ====================================================================
W1   fixed    A traceback from state 0 lost bits at rate 7/8. The traceback now
              starts from the best state, and nothing is needed.
W2   closed   After a start away from frame position 0, a layer whose ``d * Bsym``
              is not a multiple of 12 restarts its byte deinterleaver at lock and
              decodes no packet for about ``2244 / Bsym`` symbols, while its bytes
              pass uncorrected. Keep the modulator muted until ``2D`` symbols after
              ``STATUS`` bit 0 shows lock.
W3   open     The frequency interleave uses the stand-in rule ``13 * (k + s)`` in
              place of the ARIB STD-B31 randomization table, in both directions. The
              chip cannot relay a real broadcast. It works only between a
              demodulator and a modulator that use the same rule, and no host
              setting changes this.
W4   closed   The TMCC parity bits of a regenerated frame were not reached by any
              run. Its directed run now checks a whole output frame, with all 82
              parity bits right, and nothing is needed.
W5   fixed    A carrier reset also cleared the frequency deinterleaver. Nothing is
              needed.
W6   open     In the first frame locked on ``w1`` the output TMCC phase is inverted.
              Its directed run fails as a listed miss. Keep the modulator muted as
              for W2, which covers that frame.
W7   open     After ``rst_n``, a symbol strobe during the SDRAM initialization makes
              the chip send one output symbol a strobe early, from a buffer that no
              SDRAM read has filled. Hold the demodulator's strobes off until
              ``STATUS`` bit 1 is set where the demodulator allows it, and keep the
              modulator muted after any reset in any case.
W8   fixed    Some transmit points after reset were wrong from some power-up
              states. The fix (c52d40e) is in run 19, and nothing is needed.
W9   open     The kit's Liberty gives the SRAMs' BIST enable pins no timing check,
              so no tool times those 18 pins. They change only at the start and end
              of a BIST run, from a falling-edge register like the other SRAM
              inputs. No host action helps, and a BIST fail bit would be the only
              sign of a fault there.
W10  fixed    Shift-mode hold at the ``sdr_dq`` inputs. Since 1684b01 ``sdr_dq``
              reads as zero with ``test_mode`` at 1, which a tester must expect.
W11  open     In the frame in which lock is found, the output TMCC phase stays 0 at
              positions 1 to 15, also after a lock on ``w0``. Keep the modulator
              muted as for W2.
W12  open     The north and south core supply pads have no strap of their own to
              the core ring and carry about 5% of their rail's current each (see
              `Core supply pad currents`_). The drop stays within its limit, so
              nothing is needed beyond connecting all ten core supply pads.
W13  open     The I/O supplies were not analysed. The east side carries 18 of the
              16 mA drivers (``sdr_dq`` and ``sdr_dqm``) with one IOVSS pad and no
              IOVDD pad of its own, and the 36 SDRAM outputs beside ``sdr_clk``
              switch together on one edge. Their simultaneous switching has not
              been checked. Decouple IOVDD close to the east side.
W14  fixed    A symbol start inside a carrier reset or a BIST run gave no strobe,
              which left the chip's frame position behind the input. Every
              ``car_in_sym`` gives one strobe. Mute the modulator until 2D
              symbols after such a reset (Oleander-REGEN specification, Resets and
              modes).
W15  fixed    The BIST enable's paths into the SRAM wrappers were timed only in the
              shift mode. They are timed in every mode, and nothing is needed.
==== ======== ====================================================================

Further limits at the chip's boundary, which the review does not list:

- ``core_clk`` must have a high time of 49% to 57% at the slow corner (run 24), a range
  that a common 45/55 oscillator does not fit at its low end (see `Duty cycle and jitter of
  core_clk`_).
- The Liberty model has no arcs for the SDRAM port and no output hold (see `Limits of
  the Liberty model`_).
- The SDRAM port's hold margin was signed off at 8 pF on each pin and shrinks at
  lighter loads (see `SDRAM port board budget`_).
- Refresh is fixed at 4,096 rows in 64 ms, and a longer SDRAM power-up wait needs the
  host's help (see `SDRAM`_).
- The SPI input budget is tighter than a mode 0 host at 20 MHz gives (see `SPI`_).
- Scan disturbs a connected SDRAM (see `Scan`_).

What these notes rest on
========================

We read the pad order, cells and bond pad positions from run 19's final database and
checked them against ``flow/pads.tcl`` and ``rtl/oleander_regen.sv``. The SDRAM
schedule, initialization, refresh, resets, SPI and BIST were checked against the RTL,
and the budgets against ``constraints/``. Timing, power and IR figures are those of run
19's sign-off report at c597258, and the clock insertion figures come from its run
record (Run 19: the clock balanced on the routed wires). The power by group, the pad
currents and the hot spots come from the record Run 19: power integrity, and
the current density from ``make check-current`` on run 19's sign-off, with the cell at
its worst segment looked up in run 19's final database. The views, their
read-back and the duty-cycle sweep of run 19 come from the record Run 19: hand-off views
and the core clock's duty cycle; those of run 24, and its clock insertion, from the
release sign-off run, ``make views-check``, ``make duty-cycle`` and ``make check-clocks``
on run 24 (Run 24: the scan lockup latches' clock branches). The views' make
rules were read in ``mk/views.mk``. Pad
edges and the light-load estimate come from the kit's pad Liberty and were not timed.
Beyond ``make duty-cycle`` on runs 21 and 24, nothing was simulated, timed or built for
these notes.
