================================
Run 21: the release build
================================

Run 21 is the whole chip built by ``make flow-gds`` in a fresh checkout of main with an
empty build folder (``build`` a link to an empty folder under ``/var/cache``), at 8 threads
a stage and 14 for detailed routing and the ECO rounds. The build started at b42633b, whose
chain no longer has the four rounds that edited no cell on run 20. One flow change was
committed while the build was in its first ECO rounds, before any round that it touches
had run: 6c14bb3 (``flow/eco_trim.tcl``) gives each group of a net's slow clock pins
within 100 um a buffer of its own. On run 20 there was one buffer at the centre of all of
them. Each stage's stamp holds the content of its inputs, so the build is the one that
6c14bb3's files give. Synthesis started at 02:36 and the GDS was written at 05:52 (3 h 16
min).

Synthesis, floorplan, placement, clock tree and global routing match run 20. The global
route stage ends at -0.48 ns, TNS -23.05 ns, with no overflow, as on run 20. The ECO chain
matches run 20's up to eco_last_hold and then differs, from eco_trim_shift on.

The clock-pin change
====================

Run 20 missed the core_clk insertion limit by 0.020 ns (``r20_rebuild.rst``). Its
eco_trim_shift round put one buffer at the centre of two slow register clock pins, one in
``u_fdi3`` and one in ``u_fdi4``, on either side of the back-to-back FDI3 and FDI4 macros.
That buffer drove a wire around the macros, so sign-off read a slow edge at the ``u_fdi4``
pin. The cleaning round then buffered that pin, which added a stage and took the
register to 3.520 ns at the slow corner.

On run 21, eco_trim_shift buffered the slow pins of 5 clock nets with 9 buffers, where one
buffer for each net would have made 5::

    eco eco_trim_shift clock net eco_eco_setup_12_net32665: 2 slow sinks buffered in 2 groups
    eco eco_trim_shift clock net clknet_3_1__leaf__35259_: 3 slow sinks buffered in 1 groups
    ...
    eco eco_trim_shift slow-sink nets 5, buffers 9

The balance rounds then took out the delay cell above the ``u_fdi4`` register that had
come late (``clock_balance_27929 (0.21 ns) out``, eco_clock_trim2). The cleaning round
found no slow clock pin::

    eco eco_clean clock nets with slow pins 0, sinks buffered 0

eco.tcl's own slow-sink repair in eco_setup still puts one buffer at the centre of a
net's slow pins (``eco_setup_12`` drives the ``u_fdi3`` and ``u_fdi4`` pins across the
macros on run 21 too). It was not changed: changing it would have rebuilt every ECO round
of this run.

ECO rounds
==========

Cells that each round added, removed or resized (``scripts/eco_edits.py build/flow``,
antenna diodes apart). The specification's physical flow section holds the same counts.

===================== ===== ======= ======= ======
Round                 Added Removed Resized Diodes
===================== ===== ======= ======= ======
eco_setup             242   0       30      +126
eco_hold              89    0       0       0
eco_shift             10    0       2       0
eco_finish            67    0       5       +19
eco_last_setup        2     0       4       0
eco_last_shift        7     0       1       +13
eco_last_hold         2     0       0       0
eco_trim_shift        18    0       0       +13
eco_trim_setup        1     0       2       0
eco_close_electrical  2     0       0       +4
eco_close_hold        3     0       0       0
eco_clock             1357  27      11      0
eco_clock_shift       3     0       0       0
eco_clock_hold        32    0       0       0
eco_clock_trim        197   1       5       +1
eco_clock_trim2       1189  1       5       +6
eco_clock_trim2_shift 1     0       0       0
eco_clean             0     3       3       -13
===================== ===== ======= ======= ======

Every round edited at least one cell. The cleaning round took out three buffers that drove
nothing (with 13 diodes) and repaired one functional setup path at the slow corner, which
had read -0.018 ns on its input. Its own summary ends at 0 ns setup and hold, and its
detailed routing ended with 0 violations.

Sign-off
========

The command does not take ``--record`` and ``--release`` in one run. Run 21 therefore has
two sign-off runs. The first, ``signoff run signoff/oleander_regen.toml --record --only
design,bench,size,placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``
on 4d89248 (18 passed, SIGNOFF PARTIAL), wrote the record ``runs/signoff.csv``
(6d9bc41). The second is the release run, ``make signoff SIGNOFF_FLAGS=--release``, which
started on 4d89248. ``runs/signoff.csv`` was committed while it ran, before its record
check read the file, so what the release run read is 6d9bc41.

Worst slack, setup / hold (ns), from the record run:

======= ================= ================= ================= ======================
Mode    Slow              Typical           Fast              Run 20, slow and fast
======= ================= ================= ================= ======================
func    +0.069 / +0.055   +1.320 / +0.073   +1.989 / +0.029   +0.044 / +0.013
shift   +0.223 / +0.055   +6.112 / +0.073   +9.175 / +0.041   +0.216 / +0.041
bist    +0.069 / +0.055   +1.320 / +0.073   +1.989 / +0.029   +0.044 / +0.013
======= ================= ================= ================= ======================

The fast hold figure in func and bist is the SDRAM port's output hold at ``sdr_we_n``
(+0.029 ns). Register-to-register hold at the fast corner is +0.041 ns. The slow setup
path runs from ``u_spi_regs`` ``config_q[45]`` to ``u_freq_deint`` ``u_position``
``position[12]``.

================================ ================== ==================
Figure                           Run 21             Run 20
================================ ================== ==================
Global route WNS, overflow       -0.48 ns, 0        -0.48 ns, 0
Detailed route violations        0                  0
IR drop VDD, VSS                 4.76 mV, 4.39 mV   4.79 mV, 4.48 mV
IR drop, per cent of 1.2 V       0.397%, 0.366%     0.399%, 0.373%
Power (virus, typical)           124.04 mW          124.69 mW
Clock tree power                 52.80 mW           53.44 mW
Utilization                      56.8%              56.9%
Placed cells                     72,310             72,796
Cell area                        1.339 mm2          1.346 mm2
Wire length                      4.299 m            4.305 m
logic_cells, decoded_mbps        46,732, 57.03      46,732, 57.03
================================ ================== ==================

The IR hot spots are a clock balance cell at (2239, 1675) um on VDD and a balance cell of
eco_clock_trim at (1206, 1512) um on VSS. At 1.25 times the virus power the drops are
5.95 and 5.49 mV, against 24 mV.

Release run
===========

The release run, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=9`` in the build's
checkout (started on 4d89248; it read ``runs/signoff.csv`` of 6d9bc41)::

    PASS  drc          3 of 3 items passed, 2218 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 2716 s
    PASS  mutants      2 of 2 items passed, 2798 s
    PASS  lvs          27 of 27 items passed, 3063 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oleander_regen: 31 passed; not applicable: frozen, levels, faults

In the release, coverage is 98.43% of lines and 96.35% of branches. A release leaves out
the extra bench run ``test=lost_lock``, with which run 20 had 98.75% and 96.88%. Mutants:
26 of 30 caught over all modules and 15 of 20 in control logic, with the same nine
survivors as before (``tb/README.rst``). DRC ran the kit's main rules and found 0 markers.
The 1,050 Pad.fR markers inside the kit's pads were not counted, and the kit's extra rules
were not run. LVS passed 27 of 27. The rebuilt views equal the committed ones (LEF, and
Liberty at three corners).

The project's checks that ``make signoff`` runs after the sign-off run, on the release
run's parasitics and ``ir`` folder:

================= ======================================================================
Check             Result on run 21
================= ======================================================================
check-fourstate   pass
check-scan        pass, 6 chains of 1,754 to 1,757, each shifted 3,556 cycles
check-clocks      pass: core_clk registers 2.869 to 3.481 ns, skew 0.612 ns slow;
                  1.959 to 2.563, skew 0.604 typical; 1.379 to 1.996, skew 0.616 fast
check-ir-map      maps ``r21_ir_vdd.png``, ``r21_ir_vss.png`` (4.76 and 4.39 mV)
check-floorplan   pass, utilization 56.8%, 968 cells drive nothing, all dummy loads
check-sram-pins   pass, slow hold at least 3.845 ns, setup at least 0.238 ns (FDI4's
                  ``A_BIST_DIN[0]``); fast hold at least 4.431 ns; 18 BIST enables
                  without a Liberty check (W9)
check-current     pass, worst 53.1% of the limit at 1.25 times virus current (Metal1,
                  beside the VDD hot spot); Metal3 to TopMetal2 at most 13.5%, pad
                  connections at most 2.5%
views-check       pass, 185 items; every slack equal to sign-off's, SPEF equal but for
                  its date
================= ======================================================================

The latest register at the slow corner is 0.019 ns inside the 3.5 ns insertion limit
(``u_byi`` ``macro_bist_address[6]``), so that margin is thin.

Power and drop
==============

``make power-virus`` (the bench's ``test=virus`` on ``final.v``, a 40 minute build and
run) and ``make power`` (typical corner, the release run's typical SPEF and ``ir``
folder) on run 21's final database, from ``build/power/power_summary.txt``::

    Signal pins of the cells: 231867
      216105   93.20%  activity from the SAIF
      13958     6.02%  clock network, the clock's activity
      1804      0.78%  no activity (unknown)

    group          internal mW  switching mW  leakage mW  total mW  share
    SRAM macros    2.628        0.000         0.0043      2.633     2.1%
    clock tree     35.970       17.134        0.0057      53.110    42.6%
    registers      24.495       0.516         0.0073      25.018    20.1%
    other logic    1.086        2.516         0.0063      3.609     2.9%
    pads           12.836       27.387        0.0001      40.224    32.3%
    total          77.016       47.553        0.0236      124.593   100.0%
    core (total less pads) 84.369 mW, 70.31 mA at 1.2 V

Our total is 0.44% above the sign-off run's 124.04 mW. Core supply pad currents
(segments that leave each pad's pin shape, sign-off's ``ir`` folder, at virus power):

====================== ======== ====== ====================== ======== ======
VDD pad                mA       Share  VSS pad                mA       Share
====================== ======== ====== ====================== ======== ======
west                   24.22    34.7%  west                   29.44    42.1%
south                  3.66     5.2%   south                  3.03     4.3%
north                  3.90     5.6%   north                  2.80     4.0%
east, south            16.02    22.9%  east, south            19.28    27.6%
east, north            22.06    31.6%  east, north            15.32    21.9%
all                    69.86           all                    69.86
====================== ======== ====== ====================== ======== ======

Drop (``build/power/ir.rpt``), limit 24 mV at 1.25 times the analysed power:

===== ========= ======== ============ ========= ===================================================
Rail  Worst mV  Worst %  At 1.25x mV  Margin mV Hot spot
===== ========= ======== ============ ========= ===================================================
VDD   4.764     0.397    5.955        18.05     ``clock_balance_29305`` (2239, 1675), band E2
                                                between STG1 and STG0: ``u_time_il`` logic, 28
                                                clock cells in the 100 um box
VSS   4.391     0.366    5.489        18.51     ``eco_eco_clock_trim_balance_145`` (1206, 1512),
                                                the spine: ``u_tmcc_regen`` logic
===== ========= ======== ============ ========= ===================================================

In the channels between the SRAM strips, the worst VDD drop is 4.764 mV in E2 (STG1 to
STG0) and 4.728 mV in W3 (FDI4 to FRI1). The worst VSS drop is 4.019 mV in E2. No change
was made to the power grid for run 21.

Not run on run 21: the kit's extra DRC rules, an antenna deck stricter than the kit's (the
sign-off antenna check passed), and ``make test-directed``, since the RTL has not changed
since its last run.
