=====================================================================
Run 14: the clock tree rebuilt, on run 13's placement
=====================================================================

Run 14 takes run 13's databases up to placement unchanged (same synthesis, floorplan,
grid and placement, the stamps copied with the folder's name changed) and builds the
clock tree again with the stage script of d13356c. It was judged at global route; its
detailed route, extraction and first ECO rounds ran beside run 13's sign-off at the
lowest priority and had not finished when this was written.

Causes
------

At run 13's clock-tree stage (slow corner, placement estimates) the core_clk registers
came 3.48 to 5.76 ns after the pad, with 2.28 ns between them (the SDRAM divider, put on
the root on purpose, left out). Reading the tree gave four causes:

- The clock pad stands at (876, 140) um and the tree's roots near the core centre, 1.9 mm
  away. ``repair_clock_nets`` put one buffer in that span, which also drove the divider
  and a clock mux 1.1 mm off it, so the roots saw a 1.3 ns edge and the tree started
  1.88 ns after the pad.
- With a buffer each 200 um, each of the first two levels held three ``buf_16`` at about
  0.12 ns each for 0.02 ns of wire.
- The 1,150 falling-edge registers (the SRAM wrappers' input registers) share one
  inverter in the netlist. ``repair_clock_inverters`` cloned it onto the leaves of the
  rising-edge tree, so these registers took the pad's slow fall (1.2 to 1.3 ns at the
  slow corner against 0.13 to 0.27 ns rising) on top of a full tree, 1.4 ns after the
  rising-edge registers.
- The roots of six small gated trees drove 16 or 32 loads, over Liberty's limit of 8,
  because the builder puts no buffer on a branch shorter than its buffer distance.

Changes
-------

The inverter becomes an ``inv_16`` at the core centre with a tree of its own (the
builder makes a tree only for a net that carries a clock, so a generated clock stands on
its output for the build and is deleted after). The divider, the clock mux test inputs
and the inverter hang on the end of a trunk of ``buf_16`` from the pad to the centre, one
each 500 um or less. Trunks get a buffer every 600 um. Clock nets over 8 loads are split
by place behind a buffer each. ``eco_trim.tcl``'s early edit now counts a sink as inverted
by the inverters up its tree, since the inverter no longer sits at the sink.

Trials at the clock-tree stage, on run 13's placement, slow corner, placement estimates
(rising and falling registers apart; min/mean/max in ns):

======================================== ================ ================ ======= =======
Trial                                    Rising           Falling          Skew    Fanout
======================================== ================ ================ ======= =======
Run 13's stage                           3.48/3.81/4.46   4.95/5.22/5.76   2.28    32
trunk repair at 500 um wire length       3.09/3.42/4.03   4.58/4.86/5.29   2.20    32
and buffers every 600 um                 2.62/3.20/3.86   3.97/4.44/4.83   2.20    32
and buffers at branching points 100 um   3.44/3.83/4.63   4.80/5.27/5.88   2.44    16
inverter on its own tree                 2.75/3.26/3.95   3.80/4.18/4.50   2.16    32
and a trunk of our own                   2.72/3.12/3.51   3.46/3.83/4.12   1.85    32
and gated roots split (run 14)           2.51/2.91/3.32   3.48/3.84/4.13   1.84    8
the same with buffers every 200 um       2.97/3.29/3.93   4.01/4.24/4.64   1.97    8
======================================== ================ ================ ======= =======

At the fast corner run 14's stage gives 1.41 to 2.84 ns (skew 1.43 ns) against 2.06 to
3.79 ns (1.73 ns). The two trials that left the inverter at the leaves or removed its
clones outright were dropped: without a tree the 1,150 registers hung on one inverter.
``make check-clocks`` on run 14's ``cts.odb`` (placement estimates, the divider counted)
reads 1.288 to 4.354 ns at the slow corner and 0.732 to 2.836 ns at the fast one, the
latest sink being the lockup latch ``scan_lockup_3``; run 13's stage read 1.536 to
5.759 ns and 1.152 to 3.792 ns.

What does not close: the falling-edge registers still come 0.9 to 1.0 ns after the
rising-edge ones, most of it the pad's own fall, so the 0.7 ns skew target is out of
reach of the tree alone. Delaying the 8,700 rising-edge registers to meet them was not
tried, since the three lockup latches, which open on the falling edge but hang on the
rising tree, would then become the latest sinks.

Global route
------------

=============================== ================= =================
Figure                          Run 13            Run 14
=============================== ================= =================
hold buffers at the tree stage  451               383
setup at global route, start    -3.33 (TNS -142)  -2.40 (TNS -62.8)
setup after the repair rounds   -0.46 (TNS -28.9) -0.39 (TNS -22.9)
overflow                        0                 0
design area, utilization        3,080,509 um2,    3,054,166 um2,
                                58%               57%
setup on the extraction         -2.70 (TNS -49.8) -2.62 (TNS -38.9)
=============================== ================= =================

Flow timing, slow corner, func mode, in ns. In a session without routing on run 14's
global route (shift mode, slow corner), the early edit found a mean sink latency of
3.135 ns, the latest sink at 4.462 ns, none past the mean plus 1.575 ns, and moved
nothing; on run 13's eco_last_hold it gives the same figures as before the change.

Not checked yet: run 14's ECO rounds, its sign-off, and whether the SDRAM inputs' delay
cell counts (sized on run 13's tree) still fit; at the clock-tree stage the sdr_dq input
setup went from -0.06 to -0.15 ns before repair. The comment over
``clock_tree_synthesis`` still says that gated branches are balanced by level, but this
OpenROAD reports ``-balance_levels`` as obsolete (CTS-0132); the line is left as run 14
used it, since the stage reruns when the script changes. The copy of the SDRAM clock mux
that the resizer's gate cloning leaves in the clock-tree stage (`r13_w10.rst`_) is in run
14 too; the supply stage removes it.

.. _r13_w10.rst: r13_w10.rst
