=====================================================
Run 16: the core at 56% utilization
=====================================================

Run 15 was signed off on the 2,308 um core that run 3's area had set, but its routed
database held 3.08 mm2 of cells and macros, 57.7% of that core. Run 16 is the same RTL
and flow on a core sized from that figure at 56%: 2,344 um square (a68a3af), which the
row grid makes 2,344.3 x 2,347.4 um, in a die of 3,149 um (9.92 mm2). The macro columns
and pad sides follow the core edges, so the logic spine between the macro columns
widens from 739 to 775 um.

It was built with ``make flow-gds FLOW_BUILD=build/run16 CORE_SIZE=2344`` from 18:37, at
the pinned thread counts, beside run 15's ECO rounds and sign-off run, and reached its
first GDS at 21:23.

================================ =========================== ===========================
Figure                           Run 16 (2,344 um)           Run 15 (2,308 um)
================================ =========================== ===========================
Utilization, placed              52.3%                       54.0%
Global route                     overflow 0, 14.4% used;     overflow 0, 15.0% used;
                                 repair from -0.930 ns (149) repair from -1.911 ns (72)
                                 to met                      to met
Detailed route                   0 violations                0 violations
Routed, before the ECO rounds    setup -4.714 ns (71), 222   setup -3.146 ns (80), 193
                                 slew misses                 slew misses
Utilization, routed              55.6%                       57.5%
Utilization, final               55.8%                       57.7%
================================ =========================== ===========================

The ECO rounds on their own extraction:

=============== ====== ====== ================================ ===========================
Round           Mode   Corner Before                           After
=============== ====== ====== ================================ ===========================
eco_setup       func   slow   setup -4.714 (71), hold -0.074   setup -0.085 (2), hold 0
                              (26)
eco_hold        func   fast   hold -0.051 (74)                 hold 0
eco_shift       shift  both   met                              fast hold -0.001 (1)
eco_finish      func   slow   setup -0.084 (2)                 setup -0.415 (13)
eco_last_setup  func   slow   setup -0.415 (13)                setup -0.036 (1)
eco_last_shift  shift  both   fast hold -0.001 (1)             fast hold -0.001 (1)
eco_last_hold   func   fast   hold -0.001 (1)                  met
eco_trim_shift  shift  both   met                              met
eco_trim_setup  func   slow   setup -0.036 (1)                 met; 3 slew and 1
                                                               capacitance miss left
eco_trim_hold   func   fast   met                              hold -0.000 (1)
=============== ====== ====== ================================ ===========================

First sign-off run
==================

The first sign-off run on that GDS (``-j 14``, from a clean worktree of 19bd1a0) was
stopped at 36 minutes, once slack and electrical had failed. Every check before them
passed: bench (34 s), structure, equiv, coverage, rtl, placement, antenna, crossings,
mutants, gatesim, power, grid, parasitics, DRC and corners. The misses were left by the
trim rounds' own routing:

::

    FAIL  electrical   22 of 28 items passed
          slew/func/slow_1p08V_125C: 3 pins over; worst eco_eco_setup_9730180/A 2.712 ns (at most 2.507)
          capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regen_core.u_freq_deint.u_fdi0.read_data[35]_reg/Q 304.7 fF (at most 300)
    FAIL  slack        60 of 63 items passed
          hold/func/fast_1p32V_m40C: -0.000399 ns (at least 0), u_regen_core.u_outer_codec.ahead_next_count[3]_reg/Q
          to u_regen_core.u_outer_codec.arrival_count[29]_reg/D; 1 of 23833 endpoints miss

The same hold miss stood in shift and bist. The two registers are joined by a bare wire,
and the capturing one sits behind a clock gate 0.3 ns later.

Closing rounds
==============

864283d adds two rounds after the trim rounds. eco_close_electrical buffers at the
driver each net that breaks its slew or capacitance limit on the extracted wires at the
slow corner. It buffered 2 nets, and its own extraction showed no slew or capacitance
miss left beyond the listed pad pins. eco_close_hold is a hold round at the fast corner.
Its first version, on flow/eco_last.tcl, changed nothing. The resizer judged the pin on
its own estimates and read it as met, though the extracted wires gave -0.0004 ns.
flow/eco_close.tcl therefore puts a delay cell at each load pin that fails on the
extracted wires before the resizer runs. That was one cell at ``arrival_count[29]_reg/D``
(hold +0.340 ns, setup +7.447 ns at the fast corner on the estimates).

Second sign-off run
===================

The closing rounds' GDS went through a complete sign-off run (``-j 10``, from a clean
worktree of 864283d, 22:38 to 23:43, 65 minutes). Every check that ran passed: slack in every
mode at the three corners, electrical, clocks, IR drop, DRC and the rest, with LVS
27 of 27. One did not run to its end. The routing check's rule tiles were killed by the
operating system (``openroad exited with -9``) when the machine's 47 GB filled, so the
last line is ``SIGNOFF FAIL oleander_regen (not signed off): 28 passed; failed:
routing``. We take the size of the database to be the cause. It grows with each ECO
round from eco_last_hold on (283 MB, then 424 MB, 707 MB, 1.27 GB, 2.40 GB and 4.67 GB
for final.odb, where run 15's final.odb had 1.25 GB), and the routing check loads it once
per tile. The routing check alone, run again afterwards with ``--only routing -j 3``,
was killed the same way on the same tile, beside the full run's LVS. What grows was found
later (see Repeated route guides below).

The slack figures below were read from the run's own timing tables (``sta.tsv`` of each
mode and corner).

================================ ============================================ ===========
Figure                           Run 16 (second sign-off run)                 Run 15
================================ ============================================ ===========
Setup, func and bist             slow +0.045, typical +1.257, fast +1.909 ns                                    +0.052 slow
Setup, shift                     slow +0.396, typical +6.308, fast +9.372 ns                                   +2.902 slow
Hold, every mode                 +0.013 fast, +0.067 typical, +0.121 slow                                      +0.024 fast
Slew, capacitance, fanout        0 pins over (49 listed pad pins aside)       same
IR drop                          VDD 0.36% (4.37 mV), VSS 0.31% (3.77 mV)                                       0.358%, 0.302%
DRC                              0 markers (main rules and density)           0
Bench                            17 of 17, 37 s                               30.9 s
Utilization                      55.8% (first final database)                                      57.7%
Core, die                        2,344.3 x 2,347.4 um, 3,149 um (9.92 mm2)    2,308 um,
                                                                              3,111 um
================================ ============================================ ===========

The drop maps are ``r16_ir_vdd.png`` and ``r16_ir_vss.png``. check-scan passes on run 16's
final netlist, and check-floorplan passed on its first final database (55.8%). The
project's clock check and the SRAM pin check were not run on run 16.

This second run did not write ``runs/signoff.csv``; the third run below did.

Repeated route guides
=====================

Counting the objects in each round's database (an OpenROAD session reading the database
and walking every net) showed the instances, nets, wires and their shapes unchanged from
round to round, and the route guides growing:

================ ============ ===================== ===============
Database         Size         Route guides          Distinct guides
================ ============ ===================== ===============
extracted        145 MB       608,650               600,546
eco_setup        143 MB       640,289               602,969
eco_last_shift   212 MB       2,544,512             604,863
eco_trim_setup   707 MB       16,295,303            not counted
================ ============ ===================== ===============

Every extra guide is an exact copy (same layer, via layer, box and flags) of one already
on its net. The global router's incremental mode (``global_route -start_incremental`` and
``-end_incremental``, as each ECO round uses it) reads every net's guides from the
database when it starts and writes all of them again when it ends, without removing the
old ones, so each round doubled them; a guide record in the database file is 34 bytes,
which accounts for the 4.67 GB. 2b66a66 makes each round remove the repeated copies after
its global route and again before it writes its database (``remove_repeated_guides`` in
``flow/eco.tcl``).

Run 16 again
============

``make FLOW_BUILD=build/run16 flow-gds`` with 2b66a66 reran every ECO round from
eco_setup (the stages before them kept their stamps), 00:00 to 01:44. Each round printed
the same slack, electrical and edit lines as before, word for word; only the guide lines
are new. eco_setup removed 37,320 repeated guides, and every later round wrote between
602,969 and 605,131 guides with none repeated. The rounds took 5 to 20 minutes each, and
the chain from eco_setup to the GDS 1 h 44 min, alone on the machine. Databases: eco_close_hold and final 143 MB (4.67 GB before). The
routed picture and the IR maps came out the same, byte for byte, as ``r16_final.png``,
``r16_ir_vdd.png`` and ``r16_ir_vss.png``.

Third sign-off run: signed off
==============================

From a clean worktree of 2b66a66, ``-j 12 --record``, 02:04 to 02:49 (45 minutes):

::

    PASS  bench        17 of 17 items passed, 34 s
    PASS  electrical   28 of 28 items passed, 156 s
    PASS  slack        63 of 63 items passed, 161 s
    PASS  routing      5 of 5 items passed, 788 s
    PASS  ir           2 of 2 items passed, 1386 s
    PASS  drc          3 of 3 items passed, 1666 s
    PASS  gatesim      24 of 24 items passed, 1808 s
    PASS  mutants      2 of 2 items passed, 1824 s
    PASS  lvs          27 of 27 items passed, 2465 s
    SIGNOFF PASS oleander_regen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The routing check, killed twice on the 4.67 GB database, passed in 13 minutes. Slack
equals the second run's, from each mode's and corner's ``sta.tsv``:

========= ================= ================== ==================
Mode      Slow              Typical            Fast
========= ================= ================== ==================
func      setup +0.045,     setup +1.257,      setup +1.909,
          hold +0.121       hold +0.067        hold +0.013
bist      the same as func  the same as func   the same as func
shift     setup +0.396,     setup +6.308,      setup +9.372,
          hold +0.121       hold +0.067        hold +0.013
========= ================= ================== ==================

Other figures of the run: IR drop VDD 0.36% (4.37 mV), VSS 0.31% (3.77 mV) at 114.89 mW;
DRC 0 (main rules and density; the kit's extra rules not run, 1,050 Pad.fR markers inside
the kit's pads not counted); LVS 27 of 27; coverage 98.43% of lines and 96.35% of
branches; mutants 26 of 30 and 15 of 20, with the same nine survivors; decoded_mbps 57.03;
synth_cells 46,797. ``runs/signoff.csv`` holds this run's figures (``--record``).

The project's own checks on this GDS's databases (sign-off's parasitics where they take
them):

================================ ==============================================================
Check                            Result
================================ ==============================================================
check-floorplan (final.odb)      pass: utilization 55.8% (56% planned), keep-outs, pad sides,
                                 macro orientation, 6 chains of 1,754 to 1,757
check-scan (final.v)             pass: every chain flushed, 3,556 cycles each
check-sram-pins                  slow: hold at least 3.605 ns, setup at least 0.155 ns; fast:
                                 4.223 and 1.909 ns, over 2,948 timed pins (1,064 tied, 18
                                 BIST enables without a Liberty check, weakness W9)
check-clocks (sign-off SPEF)     fails: core_clk insertion 4.049 ns (3.5), skew 2.119 ns
                                 (0.7) slow; skew 1.473 ns fast
================================ ==============================================================

check-clocks names the same sinks as on run 15: the latest is a falling-edge SRAM input
register (``u_byi.macro_data[52]_reg``, 4.049 ns slow), the earliest the SDRAM divider
(1.930 ns). A count on ``final.odb`` (a session walking every standard cell, not a
project check) found 1,133 cells that drive nothing, all of them the tree builder's
dummy loads (``clkload``); no clock or repair buffer is left without a load.

Where the core_clk insertion goes
---------------------------------

A timing session on ``final.odb`` gave the clock paths of the latest sink and of an SRAM
clock pin. It used sign-off's slow parasitics, the func constraints and propagated clocks
(``report_checks -format full_clock_expanded``). Times are in ns at the slow corner,
counted from the core_clk edge at the port:

========================================= ================== ====================
Stage                                     Falling edge, to   Rising edge, to
                                          ``u_byi.macro_     ``u_byi.u_macro/
                                          data[52]_reg/CLK`` A_CLK``
========================================= ================== ====================
core_clk pad, 1.0 ns board edge, 0.14 pF  1.32               0.26
five buf_16 of the trunk to the centre    0.85               0.91
inverter of the falling-edge tree         0.11               -
tree below the trunk                      1.38 (5 levels)    1.13 (5 levels)
ECO buffers                               -                  0.78 (2)
at the pin                                3.66               3.08
========================================= ================== ====================

These are the capture clock path's times, with the constraints' early derate (0.95);
check-clocks takes the late arrival (1.05), hence its 4.049 ns for the same pin.

The pad's fall is 1.06 ns slower than its rise. Even at the Liberty table's sharpest
input edge (0.12 ns) and lightest load, its fall is 0.68 ns against 0.13 ns rising. The
pad's output drives 0.14 pF of wire to the first trunk buffer. The table gives about
0.2 ns less fall delay at 0.024 pF. Neither the tree nor the pad's load can take back the
difference between the two edges.
