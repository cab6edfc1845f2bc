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
per tile. What grows has not been found. The routing check alone, run again afterwards
with ``--only routing -j 3``, was killed the same way on the same tile, beside the full run's LVS.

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

``runs/signoff.csv`` keeps run 15's figures, the signed-off run's. Run 16's sign-off run
recorded setup_slack_ns 0.045304, hold_slack_ns 0.012623, power_mw 114.89, die_area_um2
9.9162e+06 and core_area_um2 5.503e+06.
