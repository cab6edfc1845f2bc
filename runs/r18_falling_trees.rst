=====================================================================
Run 18: a falling-edge tree for each SRAM
=====================================================================

Run 16 is signed off but misses the core_clk targets of the specification, insertion
within 3.5 ns and skew within 0.7 ns, on the project's own clock script (4.049 ns and
1.741 ns at the slow corner, skew 1.295 ns at the fast one, on sign-off's parasitics).
Run 17's trials (``r17_clock_trials.rst``) showed two causes: the builder's H-tree over
the whole core for the 1,150 falling-edge registers of R4 drew long wires at its branch
ends (up to 4.27 ns on the placement estimates), and the rising-edge side, balanced at
the slow corner alone, lost its place at the fast one.

Run 18 takes run 16's databases up to placement unchanged (same synthesis, floorplan,
grid and placement; the stamps copied with the folder's name changed) and runs the
flow from the clock-tree stage with a new stage script, written as ``flow/cts.tcl``
(d5ed90b) and kept as ``flow/cts_sram.tcl`` (``make CTS_SCRIPT=cts_sram``); the default
``flow/cts.tcl`` is run 16's again.

The falling-edge trees
======================

Before the builder runs, the falling-edge registers come off the one inverter that
synthesis gives them, and the inverter goes. The builder then makes the rising-edge
tree alone. Once the trunk is in, the stage builds by hand, for each SRAM wrapper's
registers:

- buf_8 leaves, each for eight registers or fewer within 100 um;
- buf_16 middle buffers, each for eight leaves or fewer within 300 um;
- an inv_16, the inversion, for eight middle buffers or fewer (one for each SRAM but
  ``u_byi``, whose registers stand in two bands and get two);
- a chain of buf_16, a stage each 550 um or less, from the inverter to one of two hubs
  (west and east of the centre). The chain runs upright through the core's middle,
  which holds no SRAM, and then across along the SRAM's register band.

Each cell stands at the load nearest its loads' centre, which is never over an SRAM.
The hubs hang on the trunk's last but one stage, beside its last buffer, so that the
falling edge takes one stage fewer than the rising-edge roots. The structure costs 410
cells (290 leaves, 66 middle buffers, 15 inverters, 37 chain buffers, 2 hubs).

The balance that follows is run 17b's with two changes: each SRAM's tree moves up by
delay cells ahead of its inverter where its registers come before the floor, no later
than a ceiling of its own (3.65 ns), and the floor is 3.48 ns (3.80 ns less 0.32 ns)
rather than 3.35 ns. The rising-edge registers must start high because the pad's fall
shrinks less at the fast corner than the tree's stages do: the pad is 1.15 ns slower
falling than rising at the slow corner, 0.89 ns at the fast one (Liberty, at the 1.33 ns
edge that the board's 1.0 ns makes at the pad's thresholds), while the buffers' delays
fall to about 0.46 of their slow values.

The stage's own trials
======================

Each trial ran the clock-tree stage on run 16's placement (8 threads, about 6 minutes
to the end of the balance). Latencies are check-clocks' (late arrival of a sink's active
edge less the time of the core_clk edge that launched it, with the constraints' 5% late
derate), registers only, on the placement estimates, ns.

=========================================== ====================== =====================
Trial                                       Slow: min to max,      Fast: min to max,
                                            skew                   skew
=========================================== ====================== =====================
run 16's stage                              2.597 to 4.268, 1.671  1.449 to 2.819, 1.370
a: the trees, leaves by count alone, floor  3.244 to 3.794, 0.550  1.728 to 2.461, 0.733
3.35 ns
b: leaves within 100 um, floor 3.40 ns      3.339 to 3.813, 0.474  1.753 to 2.489, 0.736
c: middle buffers within 300 um (two        falling-edge up to     not measured
inverters for ``u_byi`` on one chain)       3.988 (balance log)
e: a chain for each inverter, each cell at  falling-edge up to     not measured
the load nearest its loads' centre, floor   3.819 (balance log)
3.48 ns
f (run 18): e with the inverters' own       3.418 to 3.738, 0.320  1.786 to 2.417, 0.631
delay steps
=========================================== ====================== =====================

What was learnt:

- In trial b the latest registers (``u_byi``) hung on a middle buffer whose leaves stood
  far apart (its stage 0.28 ns against 0.14 ns for the others); the 300 um limit on
  middle buffers took them apart. In trial c ``u_byi``'s two inverters, at their middle
  buffers' centres, shared one chain's end and a centre that had been moved off the
  SRAM to its far edge; a chain for each and a place at a load cured both.
- In trial e one dlygate4sd2_1 ahead of an inverter moved its SRAM's registers by
  0.52 ns, against the 0.38 ns that the balance's step list assumes ahead of a leaf:
  an inv_16's input is 0.041 pF. The inverters now get a step list of their own, and a
  cell only where it adds no more than the need and 0.03 ns.
- Trial d was stopped after its first minutes; it gave no figure.

Run 18's clock-tree database
============================

``make check-clocks`` on ``build/run18/cts.odb`` (after the stage's three hold sessions;
placement estimates), and sinks by kind from the same sessions:

=========================== ======= ======================= =======================
Sinks                       Count   Slow: min / median /    Fast: min / median /
                                    max                     max
=========================== ======= ======================= =======================
rising-edge registers       8,720   3.418 / 3.506 / 3.738   1.786 / 1.891 / 2.351
falling-edge registers (R4) 1,150   3.426 / 3.546 / 3.730   2.116 / 2.214 / 2.417
lockup latches              3       3.523 / 3.529 / 3.587   2.108 / 2.159 / 2.163
SRAM clock pins             36      2.591 / 2.711 / 3.119   1.457 / 1.539 / 1.893
=========================== ======= ======================= =======================

Registers: skew 0.320 ns slow and 0.631 ns fast, insertion 3.738 ns. On these
estimates the insertion target is missed; run 16's falling-edge registers read 0.35 to
0.42 ns later on the estimates than on their routed wires.

The balance added 2,632 cells: 1,844 delay cells and 779 leaf buffers on the rising-edge
side (a buffer of its own for a leaf whose driver also drives the builder's dummy
loads), two delay cells ahead of the rising-edge roots and seven ahead of falling-edge
inverters. The clock-tree database holds 68,391 instances against run 16's 66,036.

The stage's timing (flow reports, func mode) was as in run 16's: setup -0.04 ns at the
slow corner after its repair, hold -0.31 ns at the fast corner before the hold sessions;
after them, shift mode at the slow corner, setup +2.55 ns and hold +0.06 ns.

Routing and the ECO rounds
==========================

``make flow-gds FLOW_BUILD=build/run18`` then ran from the clock-tree database, at the
pinned thread counts, with the script now kept as ``flow/cts_sram.tcl`` (``make
CTS_SCRIPT=cts_sram``; the default ``flow/cts.tcl`` stays run 16's):

- Global route: overflow 0, 14.54% of the resources used (run 16: 14.4%); setup from
  -1.09 ns to -0.46 ns after the stage's repair (run 16: -1.34 to -0.45 ns). Detailed
  route in 18 minutes.
- The twelve ECO rounds, on their own extraction: eco_setup from -2.668 ns (91
  endpoints) to -1.048 ns (15), eco_finish -0.653 ns (3), met from eco_last_setup on;
  eco_close_hold ends with setup and hold met at the fast corner and the same pad-only
  electrical lines as run 16's (plus two fanout lines that count antenna diodes, as run
  16's three did).

core_clk on the routed wires
----------------------------

``make check-clocks`` on ``build/run18/extracted.odb`` with the flow's extraction
(``extracted.spef``, not scaled to the corner), registers:

====== ========================= ================================================
Corner Min to max, skew          Latest, earliest
====== ========================= ================================================
slow   2.716 to 3.504, 0.788     ``u_fdi4.macro_mask[15]_reg``, ``u_fri1.read_data[45]_reg``
fast   1.276 to 2.065, 0.790     ``u_byi.macro_bist_address[1]_reg``, ``u_fri1.read_data[45]_reg``
====== ========================= ================================================

Against run 16 (4.049 ns and 1.741 ns slow, 1.295 ns fast on sign-off's extraction)
the skew halves, but the estimates did not carry over: per sink, routed less
estimated, the rising-edge registers moved -0.16 to -0.86 ns (median -0.42 ns), the
falling-edge ones -0.45 to +0.02 ns (median -0.25 ns). The chains and small local trees
of the falling edge gain less from routing than the builder's long wires. The latest
falling-edge registers were those of the SRAMs whose inverter had delay cells ahead of
it (``u_fdi4``, ``u_fdi3``), and ten ``u_byi`` registers that stand 450 um from the rest,
across the SRAM, whose middle buffer's wire from the inverter took 0.36 ns.

On the closing round's database (``eco_close_hold``, ``flow/clock_leaves.tcl``, the
extraction scaled as sign-off scales it, 1.12 and 0.88 on capacitance), ns:

============================ ========================= =========================
Sinks                        Slow: min / median / max  Fast: min / median / max
============================ ========================= =========================
rising-edge registers        2.774 / 3.135 / 3.823     1.216 / 1.349 / 1.664
falling-edge registers (R4)  3.074 / 3.286 / 3.490     1.752 / 1.848 / 2.006
lockup latches               3.328 / 3.328 / 3.450     1.782 / 1.782 / 1.847
============================ ========================= =========================

The four latest rising-edge registers (3.59 to 3.82 ns) hang on buffers that the ECO
rounds' slow-sink edit put beside clock pins with a slow edge (``eco_eco_setup_1``,
``eco_eco_setup_20``, ``eco_eco_trim_shift_11``, ``eco_eco_trim_shift_13``). On this
database the targets are missed: insertion 3.823 ns and skew 1.05 ns slow, skew 0.79 ns
fast.

A clock-balance round on the routed wires
-----------------------------------------

``flow/eco_clock.tcl`` (``make flow-eco-clock``) is a round of ``flow/eco_last.tcl``
with one edit more, made from those measured latencies before any parasitics are read:
balance cells ahead of late leaves (and ahead of a late SRAM's inverter) out, a late
falling-edge middle buffer onto a nearby earlier inverter, and delay cells ahead of
leaves that come before a floor 0.62 ns under the latest sink at either corner; then a
shift round and a fast hold round as the last rounds. Its dry run on the first routed
database planned 28 cells out, 2 middle buffers moved and 1,465 cells in, for a top of
3.461 ns slow.

Its one run, on the closing database, took 7 cells out (the cells ahead of the
``u_fdi4`` and ``u_fdi3`` inverters, of three rising-edge leaves and of the two
rising-edge roots), moved ``u_byi``'s two far middle buffers onto ``u_bdi``'s inverter
and put 1,572 cells ahead of 1,479 leaf nets. The rounds closed timing on their own
extraction (setup and hold met in func at both corners; shift hold -0.025 ns at three
endpoints at the fast corner after the shift round, which the last round, in func, does
not see). ``make check-clocks`` on the final database with the flow's extraction scaled
to each corner:

====== ========================= ================================================
Corner Min to max, skew          Latest, earliest
====== ========================= ================================================
slow   2.586 to 3.700, 1.114     ``u_time_il.u_point.fifo_write_data[29]_reg``, ``u_bdi.read_data[0]_reg``
fast   1.145 to 1.941, 0.795     ``u_fdi1.macro_address[7]_reg``, ``u_bdi.read_data[0]_reg``
====== ========================= ================================================

The round made the slow corner worse. The latest sink stands behind a slow-sink buffer,
with no balance cell ahead of it, so the top could not come down; and the earliest,
``u_bdi``'s read data leaf, had lost cells of its own and then moved up again with every
rising-edge leaf when the roots' cells came out, after which the raise left it out as a
leaf already changed. The round is therefore kept out of the chain to the sign-off
views; its GDS (``build/run18/final.gds``) was not signed off, and no sign-off run was
made on run 18.

Not done
--------

- No sign-off run on run 18, and no routed figure for the flow as committed with
  ``CTS_SCRIPT=cts_sram`` beyond the closing database above (its final database and GDS
  were built with the clock round in the chain).
- The slow-sink edit of the ECO rounds (``electrical`` and ``sinks``) adds a stage
  ahead of some registers after the balance; a balance that outlasts the ECO rounds needs
  that edit to go into the balance, or leaf buffers with edges fast enough that it is
  not needed.
- The clock round's leaf that loses cells of its own and is then moved by the roots'
  removal should be raised again like any other leaf.
