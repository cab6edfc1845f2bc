=====================================================================
Run 19: the clock balanced on the routed wires
=====================================================================

Run 18 (``r18_falling_trees.rst``) built a falling-edge tree for each SRAM and came
close to the core_clk targets on its first routed wires (skew 0.788 ns slow, 0.790 ns
fast, insertion 3.504 ns), but the ECO rounds' slow-sink buffers and a first
clock-balance round on the routed wires (``flow/eco_clock.tcl``) left it at 2.586 to
3.700 ns slow and 1.145 to 1.941 ns fast. Run 19 takes run 18's databases to the end of
that round unchanged (``build/run18`` copied to ``build/run19``, the stamps' folder
name changed, as run 18 did with run 16's) and adds two balance rounds of
``flow/eco_clock_trim.tcl``, each followed by a shift round and a fast hold round, as
the first balance round is. The flow of c597258 puts all three in the chain to the
sign-off views: ``make flow-gds`` now runs ``flow/cts_sram.tcl`` and takes the final
database from the last of these rounds (``CTS_SCRIPT=cts FINAL_ROUND=eco_close_hold``
give run 16's chain again).

Latencies here are ``flow/clock_leaves.tcl``'s: late arrival of each core_clk register
sink's active edge less the time of the core_clk edge that launched it, with the
constraints' 5% late derate, on the flow's extraction scaled to the corner as sign-off
scales it (capacitance times 1.12 and 0.88). On run 16's final database these give
``make check-clocks`` the same figures, to the picosecond, as sign-off's own parasitics
do (4.049 ns and skew 1.741 ns slow, skew 1.295 ns fast, both ways; a session of this
run).

What the first balance round left
=================================

On its last database (``eco_clock_hold``), ns:

============================ ========================= =========================
Sinks                        Slow: min / median / max  Fast: min / median / max
============================ ========================= =========================
rising-edge registers        2.586 / 3.095 / 3.700     1.145 / 1.333 / 1.614
falling-edge registers (R4)  2.948 / 3.276 / 3.387     1.691 / 1.844 / 1.941
lockup latches               2.811 / 3.341 / 3.373     1.575 / 1.774 / 1.788
============================ ========================= =========================

Ten leaves made the extremes. Eight late ones (3.40 to 3.70 ns slow) hung on the ECO
rounds' slow-sink buffers in two gated trees, with the clock-tree stage's delay cells
higher up their branch, where the first round looked only at the cells right ahead of
a leaf. Two early ones (2.586 ns) had lost a cell of their own and were then moved up
again with every rising-edge leaf when the roots' cells came out, and the round does
not raise a leaf that had a removal. Without them the rising-edge registers spanned
2.911 to 3.288 ns and 1.257 to 1.509 ns. The falling-edge registers came later than the
rising-edge ones at the fast corner by more than at the slow one: the pad's fall is
1.15 ns slower than its rise at the slow corner and 0.89 ns at the fast one, while the
cells of the trees shrink to about 0.46 of their slow delay.

The trim rounds
===============

``flow/eco_clock_trim.tcl`` (its header has the rules) reads the latencies measured on
the database before it and walks each sink's tree up to the pad. In order:

1. The rising-edge tree moves up by one cell ahead of each of its roots (the topmost
   cells whose registers all take the rising edge and that have no late leaf below),
   the cell of a short list (none, buf_1, buf_2, dlygate4sd1_1) that brings the two
   corners' skews between the 1st and 99th percentiles closest, no higher than the
   ceiling of 3.42 ns for the rising-edge 99.5th percentile.
2. Late leaves, latest first, lose balance cells above them or have them swapped for a
   smaller cell of the list, nearest first, where the registers below stay after the
   floors; a buffer that a delay cell, a buf_1 or a buf_2 drives stays (see below).
3. Early leaves get delay cells ahead of their buffer, up to a floor 0.62 ns (0.58 ns
   with measured delays) below the top at each corner; every shift of a leaf is summed
   at each corner first.

The second trim round also reads the delays of the tree's cells measured on its input
database (``flow/clock_cells.tcl``): an existing cell counts its own, a new cell the
median of its master's balance cells. With measured delays a removal may take up to
eight other leaf nets below the floor, which step 3 lifts again.

========================= ================================================ ==========================
Round                     Edit                                             Expected top, slow / fast
========================= ================================================ ==========================
eco_clock_trim            buf_1 ahead of 33 rising-edge roots (43 cells    3.420 / 1.941 ns
                          held above late leaves); 2 cells out, 3          
                          swapped; 2 leaf nets raised                      
eco_clock_trim2           no root shift; 14 cells out, 20 swapped for 41   3.454 / 1.943 ns
                          late leaves (7 left over, up to 0.034 ns over    
                          the ceiling); 3 leaf nets raised                 
========================= ================================================ ==========================

Each round repaired setup and hold in func at the slow corner; the shift round after
it repaired shift setup and hold at both corners with the nets from the bidirectional
pads left alone (``flow/eco_trim.tcl``: the first balance round's shift round, with
``flow/eco_last.tcl``, had left shift hold at -0.025 ns at three endpoints; after the
first trim round it read -0.015 ns at four, which its own hold repair took to 0); then
functional hold at the fast corner. Every round ended with setup and hold met on its own
extraction, and with the same electrical lines as run 18's closing round (pad pins
only, and two fanout lines in func and seven in shift that count antenna diodes, which
sign-off's electrical check does not count as fanout). A trim round took about 9
minutes, its shift round 7 and its hold round 4 (14 threads).

core_clk after each round
=========================

Registers, flow extraction scaled to the corner, ns:

=============================== ========================= =========================
Database                        Slow: min to max, skew    Fast: min to max, skew
=============================== ========================= =========================
run 18 closing (eco_close_hold) 2.774 to 3.823, 1.050     1.216 to 2.006, 0.791
first balance (eco_clock_hold)  2.586 to 3.700, 1.114     1.145 to 1.941, 0.795
first trim (eco_clock_trim_     2.801 to 3.507, 0.706     1.322 to 1.943, 0.621
hold)
second trim (eco_clock_trim2_   2.936 to 3.461, 0.525     1.343 to 1.944, 0.602
hold), the final database
=============================== ========================= =========================

On the final database, by kind (slow min / median / max; fast): rising-edge 3.102 /
3.288 / 3.461 and 1.343 / 1.417 / 1.600; falling-edge 2.953 / 3.282 / 3.392 and 1.694
/ 1.848 / 1.944; lockup latches 2.936 / 3.359 / 3.382 and 1.635 / 1.792 / 1.799. The
latest sink at the slow corner, ``u_bit_deint.u_delay.access_lane[0]_reg`` (3.461 ns),
hangs on a slow-sink buffer that run 18's trim rounds put in (``eco_eco_trim_shift_9``);
the earliest is the lockup latch ``scan_lockup_5`` (2.936 ns). At the fast corner
``u_fdi1``'s falling-edge registers come latest (1.944 ns) and
``u_traceback.stack_q[0][23]_reg``, behind another slow-sink buffer, earliest
(1.343 ns).

What was learnt
---------------

- The nominal delays that the rounds use without measurements were far off for cells
  ahead of a buf_16: the first trim round's buf_1 ahead of the roots took 0.19 ns at the
  slow corner (measured 0.17 to 0.20 ns) against 0.10 ns nominal, so its expected top
  of 3.420 ns came out at 3.507 ns. With measured delays the second round expected
  3.454 ns and read 3.461 ns.
- A first try of the second round (not kept) took out two leaf buffers that stood
  behind a delay cell. The delay cell then drove the buffer's wire, and one leaf came
  0.04 ns later instead of 0.14 ns earlier (3.529 ns, slow). The round now leaves a
  buffer that a delay cell, a buf_1 or a buf_2 drives, and that try's databases were
  removed and the round run again.
- A latency session on a database read that round's scaled parasitics while the next
  round was writing the same files; that round stopped on a SPEF syntax error and was
  run again. The numbers in this record come from sessions run after each round had
  finished.

How run 19 was made
===================

Not every step came from ``make``, and this is what differs:

- The first trim round and every later round ran by hand with the commands and
  environment of ``flow/eco.mk``'s rules (14 threads); the latencies and cell delays
  that they read were written by the same scripts at 2 threads (a timing session, the
  same figures at any thread count). The rules that ``make`` now has for them were
  written during the run; ``make flow-gds FLOW_BUILD=build/run19`` then found every
  stage to the last trim round up to date (after the stamps were written for the new
  stages and rewritten for two comment-only changes, of ``flow/cts_sram.tcl`` and
  ``flow/eco_clock.tcl``) and ran the sign-off views and the GDS (14:03 to 14:15).
  Synthesis ran once more by mistake in that session and wrote a ``synth.v`` equal,
  byte for byte, to run 18's.
- The first trim round's log was overwritten by a dry run of the edit; its edit and
  summary lines are in the session's console copy, quoted above. The edit that the
  committed script makes on that round's input was checked with a dry run: the same
  lines.
- ``make flow-eco-clock-trim FLOW_BUILD=build/run19v`` on a fresh copy of run 18's
  databases to its closing round (c597258's scripts, stamps written for them as above),
  15:31 to 16:40, ran the three balance rounds with their shift and hold rounds from
  the committed rules alone: every round's DEF, and the latency and cell-delay files
  that the rounds read, came out byte for byte equal to run 19's. A rebuild from a
  clean checkout through synthesis, placement and routing has not been run on this
  flow; runs 9 and 10 showed that the flow repeats exactly at fixed thread counts.

Sign-off
========

From a clean worktree of c597258, ``signoff run signoff/oleander_regen.toml -D
layout=build/run19 -j 12 --record``, 14:15 to 15:00 (45 minutes)::

    SIGNOFF PASS oleander_regen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed in the func, shift and bist modes at the slow, typical and fast
corners. Worst slack (ns, sign-off's report):

===== ================ ================ ================
Mode  Slow setup/hold  Typ setup/hold   Fast setup/hold
===== ================ ================ ================
func  +0.068 / +0.125  +1.445 / +0.087  +2.047 / +0.025
shift +0.130 / +0.125  +6.067 / +0.087  +9.149 / +0.040
bist  +0.068 / +0.125  +1.445 / +0.087  +2.047 / +0.025
===== ================ ================ ================

The worst setup is inside the Viterbi ACS (``entry_phase_q[1]_reg`` to
``group_index_q[0][4]_reg``, slow); the worst hold is the SDRAM output hold at
``sdr_we_n`` (+0.025 ns, fast; run 16: +0.039 ns). IR drop at the power-virus load
(121.89 mW): VDD 0.384% (4.60 mV), VSS 0.337% (4.04 mV), against 1.6%; DRC 0 markers
(the 1,050 Pad.fR markers inside the kit's pads not counted, the kit's extra rules not
run), LVS 27 of 27, antennas 0, gate-level runs 24 of 24, coverage and mutants as in run
16 (nine survivors). ``runs/signoff.csv`` holds the run's figures.

The project's checks on the final database, with sign-off's parasitics where a check
takes them:

================================ ==============================================================
Check                            Result
================================ ==============================================================
check-clocks                     pass: core_clk registers 2.936 to 3.461 ns, skew 0.525 ns
                                 slow; 1.994 to 2.498 ns, skew 0.504 ns typical; 1.343 to
                                 1.944 ns, skew 0.602 ns fast (slow and fast the same as on
                                 the flow's scaled extraction); SRAM clock pins 2.129 to
                                 3.127 ns slow, 0.909 to 1.384 ns fast; sdram_clk registers
                                 3.872 to 4.715 ns slow, 1.627 to 2.004 ns fast; sdr_clk at
                                 its port 7.833 ns slow, 3.401 ns fast (reported only)
check-floorplan                  pass: utilization 56.6% (56% planned), keep-outs, pad sides,
                                 macro orientation, 6 chains of 1,754 to 1,757
check-scan (final.v)             pass: every chain flushed, 3,556 cycles each
check-sram-pins                  pass: slow hold at least 3.269 ns, setup at least 0.486 ns;
                                 fast 4.110 and 2.047 ns, over 2,948 timed pins (18 BIST
                                 enables without a Liberty check, weakness W9)
check-ir-map                     VDD 4.60 mV (0.38%), VSS 4.04 mV (0.34%);
                                 ``r19_ir_vdd.png``, ``r19_ir_vss.png``
check-fourstate (RTL)            pass
================================ ==============================================================

check-clocks measured the slow and fast corners first; the typical corner was added to
the script after the run and measured on the same
database and sign-off parasitics. The layout picture is ``r19_final.png``.
