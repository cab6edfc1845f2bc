=====================================================================
Run 17: clock-tree trials on run 16's placement
=====================================================================

Run 17 takes run 16's databases up to placement unchanged (same synthesis, floorplan,
grid and placement; the stamps copied with the folder's name changed) and runs the
clock-tree stage again with trial versions of its script. Its aim was the core_clk
targets of the specification, insertion within 3.5 ns and skew within 0.7 ns, which run
16 misses. No trial went past the clock-tree stage: none reached a falling-edge tree
that would meet the insertion target after routing, so the flow was not rerun and run
16 stays the signed-off chip. The trial script is kept as ``r17_cts_trial.tcl`` beside
this record, with options for runs 17b to 17d; it is not part of the flow.

All latencies here are check-clocks' measure: the late arrival of a sink's active edge
less the time of the core_clk edge that launched it, with the constraints' 5% late
derate on cell and net delays, at the slow corner. Registers only; SRAM clock pins are
reported apart and are not judged.

check-clocks: the SDRAM divider
-------------------------------

check-clocks counted the SDRAM divider register as a core_clk sink, the earliest one
(1.930 ns slow, 0.830 ns fast on run 16). Its own rule says that a register whose output
carries a clock is part of the tree, but it told that only by the timer's clock on the
output pin, and sdram_clk is defined on the buffer after the divider, so the divider's
output carries none. The script now also takes as part of the tree a register that
drives, through single-input cells, the pin where a generated clock is defined, and
prints its latency on a line of its own. On run 16's final database with sign-off's
parasitics (``make check-clocks`` figures, both corners in separate sessions):

====== =================== =================== ================================
Corner Before              After               Latest, earliest
====== =================== =================== ================================
slow   1.930 to 4.049 ns,  2.309 to 4.049 ns,  ``u_byi.macro_data[52]_reg``,
       skew 2.119          skew 1.741          ``u_acs.metric_q[53][6]_reg``
fast   0.830 to 2.303 ns,  1.009 to 2.303 ns,  ``u_byi.macro_data[48]_reg``,
       skew 1.473          skew 1.295          ``u_acs.metric_q[1][2]_reg``
====== =================== =================== ================================

The check still fails on run 16: insertion 4.049 ns and skew 1.741 ns slow, skew
1.295 ns fast.

Run 16's sinks
--------------

From sessions on run 16's ``final.odb`` with sign-off's extraction at each corner (the
parasitics that ``make check-clocks`` read), sinks by kind, in ns:

============================ ======= ======================= =======================
Sinks                        Count   Slow: min / median /    Fast: min / median /
                                     max                     max
============================ ======= ======================= =======================
rising-edge registers        8,720   2.309 / 2.731 / 3.284   1.009 / 1.198 / 1.483
falling-edge registers (R4)  1,150   3.311 / 3.554 / 4.049   1.846 / 1.990 / 2.303
lockup latches on core_clk   3       3.492 / 3.539 / 3.807   1.930 / 1.953 / 2.113
SRAM clock pins              36      2.199 / 2.244 / 3.135   0.962 / 0.976 / 1.398
SDRAM divider                1       1.930                   0.830
============================ ======= ======================= =======================

Three things spread them:

- The core_clk pad's slow fall (R4's registers and the lockup latches, which open on
  the falling edge). Its Liberty fall delay grows with the input edge (0.68 ns at a
  0.12 ns edge, 1.18 ns at 1.2 ns, slow corner, lightest load) while its rise stays at
  0.13 ns; at the fast corner 0.30 and 0.86 ns against 0.05 ns.
- Within the falling-edge tree, 0.74 ns between its first and its last register. The
  latest (``u_byi.macro_data[46..55]``, 4.049 ns) are 2.0 to 2.3 mm from the pad, and
  hang on a leaf whose stage takes 0.53 ns (placement estimates), most of it the wire
  from the H-tree's branch end; the registers beside the north-east SRAM (``u_srv0``),
  3.2 to 4.1 mm from the pad, come at 3.40 to 3.55 ns.
- Within the rising-edge tree, 0.59 ns between its 1st and 99th percentiles: the
  ungated registers came about 0.25 ns before the gated ones, and the ECO rounds' clock
  edits moved a few further.

Placement estimates against routed wires, per sink, run 16's ``cts.odb`` against its
``final.odb`` with the flow's final extraction (slow): falling-edge registers 0.02 to 0.65 ns later on the estimates,
median 0.42 ns, and the same registers latest on both; rising-edge registers -0.57 to
+0.78 ns, median 0.37 ns, the wider spread from the ECO rounds' edits.

Trials
------

Each trial ran the clock-tree stage on run 16's ``placed.odb``, 8 threads, about 7
minutes to the point measured. Slow corner, placement estimates, ns; a routed figure is
about 0.35 to 0.42 ns lower.

======================================================= ================ ================
Trial                                                   Falling-edge     Rising-edge
                                                        registers        registers
======================================================= ================ ================
run 16's stage (the builder's tree under the inverter)  3.528 to 4.267   2.482 to 3.527
own tree by halves of place: leaves of 8 (buf_4), then  up to 4.545      2.483 to 3.529
buf_8 and buf_16 levels, built after the trunk repair
the same with leaves no wider than 80 um and a top       up to 4.620      as above
level of 2 (five levels)
fishbone: a buf_16 spine each 350 um from the centre to  3.000 to 4.154   as above
each quarter's registers, a tap and local tree on each
the same at 600 um, spine buffers driving the local     up to 4.425      as above
levels
builder's tree; rising-edge roots moved up (one delay   3.511 to 4.250   3.288 to 3.823
cell), then delay cells on early leaves (1,033, then
239; 1,384 cells); lockup latches on a branch of
their own from the trunk (3.307 to 3.470)
and late falling-edge leaves moved one level up, four   3.199 to 4.957   3.288 to 3.823
rounds
or given a tap beside a driver two or three levels up   3.039 to 4.436   3.288 to 3.823
or given branches of their own from the inverter (166   3.511 to 4.878   3.288 to 3.823
leaves, four groups)
======================================================= ================ ================

What was learnt:

- The falling-edge registers are not in two narrow columns beside the SRAM strips: they
  stand in the standard-cell bands between the SRAMs, over the SRAMs' whole width (x 508
  to 1,163 um in the west, 1,893 to 2,738 um in the east). 640 of the 1,150 are in the
  north-east quarter. A spine per quarter therefore drew long local trees there.
- No own tree brought the latest falling-edge register below 4.15 ns on the estimates
  (the builder's: 4.27 ns), and each spread them wider. The long wires of a group's
  last stage dominated: a group buffer at the centre of scattered loads, or a spine
  point's local tree over a band 700 um wide.
- Moving a leaf up its tree, or hanging it on a tap further up, drew a long wire from an
  upper net and made that leaf, and the net's other loads, later.
- The rising-edge side can be balanced at the slow corner: one delay cell ahead of the
  two roots and 1,384 delay cells ahead of early leaves put all 8,720 registers within
  0.54 ns (3.288 to 3.823 ns on the estimates), and the lockup latches within it on
  their own branch.
- The falling-edge registers need about 3.80 ns on the estimates (3.4 ns routed) at
  most for the insertion target, with margin for routing and the ECO rounds. Run 16's
  tree reaches the farthest of them (``u_srv0``, 3.2 to 4.1 mm from the pad) at 3.40 to
  3.55 ns on sign-off's extraction, of which the pad's fall, late-derated, is about
  1.45 ns. From the pad to them the clock takes about 0.5 ns a millimetre, as on the
  trunk (1.9 mm of buf_16, one each 500 um, 0.94 ns late-derated). With this pad place,
  the plan's 1.0 ns board edge and a tree of buf_16 on Metal2 to Metal5, these
  registers come within about 0.05 ns of the insertion target at best, and past it
  in run 16. Faster repeaters (inverters), the thick top metals for the clock's long
  wires, or a change of the plan would give margin; of these only an inverter trunk was
  tried (run 17c, below).

The trial stage also ran to its end without the late-leaf step (balance of the rising
side and the lockup latches only); its figures are in the next section.

Balance alone, to the end of the stage
--------------------------------------

The trial script with the late-leaf step left out (rising-edge roots moved up, delay
cells on early leaves, the lockup latches on their own branch; run 17b) ran the whole
clock-tree stage and its three hold sessions on run 16's placement. It added 1,394 cells
to the tree: 614 buf_4 (a buffer of its own for leaves whose driver also drives the
builder's dummy loads, and the lockup branch), 433 buf_2, 230 dlygate4sd1_1, 116
dlygate4sd2_1 and one buf_8. ``make check-clocks`` on its ``cts.odb`` and on run 16's
(placement estimates, both corners, registers):

====== ============================== ==============================
Corner Run 16's ``cts.odb``           Run 17b's ``cts.odb``
====== ============================== ==============================
slow   2.597 to 4.268 ns, skew 1.671  3.286 to 4.258 ns, skew 0.972
fast   1.449 to 2.819 ns, skew 1.370  1.684 to 2.813 ns, skew 1.129
====== ============================== ==============================

The latest sink is ``u_byi.macro_data[49]_reg`` in both. Balanced at the slow corner,
the rising-edge side does not keep its place at the fast one: there the pad's fall is
0.7 ns slower than its rise, against 1.06 ns at the slow corner, but the delay cells and
buffers ahead of the rising-edge leaves lose more, so the falling-edge registers come
relatively later at the fast corner. A balance would have to be judged at both corners.

The stage's own timing (flow reports, func mode) was as in run 16: setup -0.04 ns at
the slow corner after the stage's repair in both, hold -0.31 ns at the fast corner
before the hold sessions in both; after them, shift mode at the slow corner, setup
+3.35 ns against +4.08 ns and hold +0.15 ns against +0.08 ns.

Inverter trunk and a nearby parent
----------------------------------

At a 0.1 ns input edge and 0.08 pF, about one trunk stage's load,
the slow Liberty gives sg13g2_inv_16 0.074 ns rising and about the same falling,
against 0.152 ns for sg13g2_buf_16. Run 17c is run 17b with a trunk of ten inv_16 on
the same line in place of five buf_16 (``INVERTER_TRUNK=1``). Before the balance every
sink came about 0.15 ns earlier than with the buffer trunk (rising-edge registers 2.331
to 3.376 ns, falling-edge 3.371 to 4.110 ns, placement estimates), not the 0.3 ns that
the cell delays alone suggest. ``make check-clocks`` on its ``cts.odb``: slow 3.283 to
4.089 ns, skew 0.806 ns; fast 1.715 to 2.768 ns, skew 1.052 ns; the stage's timing as
in run 16 (setup -0.04 ns after its repair, hold -0.31 ns fast before the hold
sessions). Run 17d added, on top, a move of late falling-edge leaves onto the parent
net of a nearby earlier leaf (``LATE_NEAREST=1``); after its first eight moves the
next parasitic estimate stopped with EST-0104 (inconsistent parasitics state), twice,
so it gave no figure.

Not done
--------

No trial was routed, extracted or signed off, and no trial's script is in the flow.
The falling-edge tree that the insertion target needs is not built. Not tried: an
inverter tree below the trunk, clock wires on TopMetal1, a balance judged at both
corners, and any change of the plan (the core_clk pad's
place on the south side, the SRAM inputs' falling-edge launch of R4, or the 1.0 ns
board transition). The figures in the run 16 record's clock path table are the capture
clock path's, with the constraints' early derate (0.95); check-clocks takes the late
arrival (1.05), hence 3.66 ns there against check-clocks' 4.049 ns for the same pin.
