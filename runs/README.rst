====
Runs
====

The cell counts and the choice of ACS_UNITS are in `r00_cells.rst`_. One line for each run of the physical flow that decided something, with its record.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty
on core_clk, in the func mode, from the flow's own timing sessions; hold is the worst
over both corners where both were run. Area is the synthesized standard-cell area. A
dash means the stage was not reached or the figure was not taken.

=== ===== ================= =========== ======== =========== ======== ======= ========== ======================
Run Time  Stage reached     WNS (ns)    TNS (ns) Hold (ns)   Overflow DRC     Area (mm2) Record
=== ===== ================= =========== ======== =========== ======== ======= ========== ======================
1   17:45 placement         -7.01       -1,404   -0.28       20% (1)  -       0.745      `r01_place.rst`_
2   18:05 clock tree        -1.054      -40.3    -7.66 (2)   -        -       0.78       `r02_place_cts.rst`_
3   18:36 global route      -2.78 (3)   -290.6   -0.17       0        -       0.803      `r03_place_route.rst`_
3s  20:57 sign-off (routed) -8.65       -860     -2.52       0        n/a (4) 0.803      `r03_signoff.rst`_
4   20:53 GDS               -1.476 (5)  -23.7    -0.918      0        0 (6)   0.784      `r04_route.rst`_
4s  23:00 sign-off (routed) -2.41       -73.7    -2.33       0        n/a (4) 0.784      `r04_route.rst`_
5   23:27 ECO, two rounds   -0.162 (5)  -1.07    -0.10       0        0 (6)   0.784      `r05_eco.rst`_
6   00:53 ECO, four rounds  -0.444 (7)  -4.24    -1.07 (8)   0        0       0.784      `r06_eco_signoff.rst`_
6s  04:42 sign-off (GDS)    -0.444      -4.24    -1.07 (8)   0        0       0.784      `r06_eco_signoff.rst`_
7   00:54 global route      -1.11 (9)   -751.7   0.05        0        -       0.784      `r07_rebuild.rst`_
8   05:19 detailed route    -1.32 (10)  -112.5   -0.98       0        -       0.811      `r08_rebuild_w8.rst`_
9a  07:12 global route      -0.47 (11)  -        -           -        -       0.811      `r08_rebuild_w8.rst`_
9   09:25 ECO, third round  -0.382 (12) -        -0.420      0        0 (6)   0.840      `r10_rebuild_eco.rst`_
10  12:30 ECO, four rounds  -0.286 (13) -1.26    -0.946 (15) 0        0 (6)   0.840      `r10_rebuild_eco.rst`_
10s 14:50 sign-off (GDS)    -0.286 (14) -1.26    -0.946 (15) 0        0       0.840      `r10_rebuild_eco.rst`_
11  17:55 ECO, 7 rounds     -0.030 (16) -0.03    -0.744 (17) 0        0 (6)   0.840      `r11_eco_order.rst`_
11s 19:40 sign-off (GDS)    -0.043 (18) -0.04    -0.744 (17) 0        0       0.840      `r11_eco_order.rst`_
11b 20:55 sign-off (GDS)    -0.043 (19) -0.04    -0.744 (17) 0        0       0.840      `r11_eco_order.rst`_
12  01:05 ECO, 10 rounds    -0.353 (20) -0.35    -0.775 (21) 0        0 (6)   0.840      `r12_trim.rst`_
12s 02:36 sign-off (GDS)    -0.353 (20) -0.35    -0.775 (21) 0        0       0.840      `r12_trim.rst`_
13  05:00 ECO, 13 rounds    -0.559 (22) -8.40    0 (23)      0        0 (6)   0.839      `r13_w10.rst`_
13s 06:39 sign-off (GDS)    -1.279 (24) -24.48   +0.037 (25) 0        0       0.839      `r13_w10.rst`_
14  05:05 global route      -0.39 (26)  -22.9    -0.30 (27)  0        -       0.839      `r14_clock_tree.rst`_
15  16:45 clock tree        -0.123 (28) -0.3     -           -        -       0.839      `r15_rebuild.rst`_
15  20:05 ECO, 10 rounds    0 (29)      0        0           0        0 (6)   0.839      `r15_rebuild.rst`_
15s 21:06 sign-off (GDS)    +0.052      0        +0.024      0        0       0.839      `r15_rebuild.rst`_
16  22:38 ECO, 12 rounds    0 (30)      0        0           0        0 (6)   0.839      `r16_core.rst`_
16s 23:43 sign-off (GDS)    +0.045      0        +0.013      0        0 (31)  0.839      `r16_core.rst`_
16b 01:44 ECO, 12 rounds    0 (32)      0        0           0        0 (6)   0.839      `r16_core.rst`_
16t 02:49 sign-off (GDS)    +0.045      0        +0.013      0        0       0.839      `r16_core.rst`_
17b 04:56 clock tree        -0.04 (33)  -0.08    -           -        -       0.839      `r17_clock_trials.rst`_
17c 05:38 clock tree        -0.04 (34)  -0.08    -           -        -       0.839      `r17_clock_trials.rst`_
18  07:18 clock tree        -0.04 (35)  -0.08    -           -        -       0.839      `r18_falling_trees.rst`_
18  09:11 ECO, 12 rounds    0 (36)      0        0           0        0 (6)   0.839      `r18_falling_trees.rst`_
18c 09:51 ECO, clock round  0 (37)      0        -0.025      0        0 (6)   0.839      `r18_falling_trees.rst`_
19  13:42 ECO, clock rounds 0 (38)      0        0           0        0 (6)   0.839      `r19_clock_trim.rst`_
19s 15:00 sign-off (GDS)    +0.068      0        +0.025      0        0       0.839      `r19_clock_trim.rst`_
20a 18:05 global route      -2.82 (39)  -64.34   -0.12       0        -       0.839      `r20_rebuild.rst`_
20  22:35 ECO, 22 rounds    0 (40)      0        0           0        0 (6)   0.839      `r20_rebuild.rst`_
20s 23:32 sign-off (GDS)    +0.044      0        +0.013      0        0       0.839      `r20_rebuild.rst`_
21  05:52 ECO, 18 rounds    0 (41)      0        0           0        0 (6)   0.839      `r21_release.rst`_
21s 07:14 sign-off (GDS)    +0.069      0        +0.029      0        0       0.839      `r21_release.rst`_
22  23:37 ECO, two rounds    0 (42)      0        0           0        0 (6)   0.839      `r23_strobes.rst`_
23a 02:58 GDS               -0.060 (43) -0.06    -0.037      0        0       0.839      `r23_strobes.rst`_
23  03:28 ECO, 19 rounds    0 (44)      0        0           0        0 (6)   0.839      `r23_strobes.rst`_
23s 04:25 sign-off (GDS)    +0.056      0        +0.039      0        0       0.839      `r23_strobes.rst`_
24  05:28 ECO, sign-off      0 (45)      0        0           0        0 (6)   0.839      `r24_lockup.rst`_
24s 06:26 sign-off (GDS)    +0.056      0        +0.037      0        0       0.839      `r24_lockup.rst`_
=== ===== ================= =========== ======== =========== ======== ======= ========== ======================

Notes: (1) the placer's own routability estimate, not the global router's. (2) Not real: with both corners in one session the fast check took the slow latency of
the generated SDRAM clock. (3) At global route, before any repair on its parasitics. At placement the same run
had +0.065 ns. (4) Sign-off DRC was stopped by the run's time limit (run 3) or left out (run 4). (5) Flow timing on
the extracted nominal SPEF, slow corner. (6) The detailed router's own count. (7) Flow timing on an extraction with the kit's via
resistances and sign-off's capacitance scaling, equal to sign-off's figure. (8) Shift mode,
slow corner, at the SDRAM data inputs; func and bist hold are met at every corner. (9) Every
path starts at scan_en, under the flow's own functional bound on it (see the record).
(10) At the end of global route, after four repair rounds, which started from 10,449 failing
endpoints at scan enable pins; the run was stopped by the end of its session in detailed
route. (11) The repair rounds' own worst figure, at SRAM BIST strobes driven across the
strips; stopped, and restarted as run 9. (12) After the first ECO round's routing; the
machine was replaced in the third round and the build folder was lost. (13) Flow timing
on eco_finish's extraction scaled as sign-off scales it. (14) Func and bist at the slow
corner; shift setup is -0.363 ns at five SCE pins, and func hold -0.077 ns at two scan-data
pins at the fast corner. (15) Shift mode, slow corner, at the SDRAM data inputs; func and
bist hold miss by 0.077 ns at the fast corner and 0.004 ns at the typical one. (16) Run 10's
databases to its second ECO round, then the rounds from the shift round again and three
more; flow timing on the last setup round's extraction scaled as sign-off scales it. (17) Shift
mode, slow corner, at 12 of the 16 sdr_dq inputs (-0.466 ns at 16 at the fast corner); func
and bist hold met at both corners in flow timing. (18) Func and bist at the slow corner, one
endpoint; shift setup and func hold met at every corner. grid and ir failed on 96 supply pins
of the ECO's pairs on no net, and pass on run 11b (the same GDS, with flow/supplies.tcl).
(19) Run 11b, the complete sign-off run: SIGNOFF OPEN, every failing check on its
pending row. (20) Run 12 (run 11b and the three trim rounds), func and bist at the slow
corner, one endpoint, after the trim rounds' own routing; shift setup +0.520 ns. (21) Shift
mode, slow corner, at 12 of the 16 sdr_dq inputs (run 12 has the RTL before the W10
change); func and bist hold met at every corner. (22) Run 13, the whole chip with the W10
change of 1684b01: flow timing on eco_trim_setup's extraction scaled as sign-off scales
it (eco_last_setup: -0.723 ns). (23) Its shift round read no hold miss at either corner
on its own wires: in test mode no path leads from sdr_dq to dq_in_q. (24) Func and bist
at the slow corner, 54 endpoints; shift setup +2.597 ns. The structure check failed on a
dangling copy of the SDRAM clock mux, which the supply stage of 6973413 removes. (25)
Every mode, fast corner; met at every corner in every mode. (26) Run 13's placement with
the clock tree of d13356c, after the global-route repair rounds. (27) Before the ECO
rounds' hold repair (run 13 at the same point: -0.04 ns). (28) The whole chip again
with the flow of 8b84004 on a machine without the build folder: the clock-tree stage's
own setup repair on placement estimates, worst at an sdr_dq input register.
(29) eco_trim_setup on its own extraction; SIGNOFF PASS on the GDS, in every mode at the
three corners.
(30) Run 16, the 2,344 um core of a68a3af, with the closing rounds of 864283d, on
eco_close_hold's extraction. (31) Sign-off's DRC; its routing check was killed for want
of memory, so the run is not signed off.
(32) Run 16's ECO rounds again with 2b66a66, which removes the route guides that each
round repeated (final database 143 MB against 4.67 GB); every round's slack and edit
lines as in run 16. Its sign-off run (16t): SIGNOFF PASS, 29 passed, in every mode at the
three corners.
(33) A trial of the clock-tree stage on run 16's placement (rising-edge registers delayed
to a floor, lockup latches on a branch of their own), after the stage's own repair;
not routed. check-clocks on its database: skew 0.972 ns slow and 1.129 ns fast,
insertion 4.258 ns, on placement estimates.
(34) Run 17b with a trunk of ten inv_16 in place of five buf_16: check-clocks on its
database, skew 0.806 ns slow and 1.052 ns fast, insertion 4.089 ns, on placement
estimates.
(35) Run 16's placement with a falling-edge tree for each SRAM (``flow/cts_sram.tcl``):
check-clocks on its clock-tree database, skew 0.320 ns slow and 0.631 ns fast,
insertion 3.738 ns, on placement estimates. (36) The ECO rounds' own figures at the
closing round; on the first routed wires check-clocks read skew 0.788 ns slow and
0.790 ns fast, insertion 3.504 ns, and on the closing database skew 1.05 ns slow and
0.79 ns fast, insertion 3.823 ns (extraction scaled to the corner). Detailed route
left 0 violations. Not signed off. (37) The clock-balance round (``flow/eco_clock.tcl``)
and a shift and a fast hold round after it: hold -0.025 ns in shift at the fast corner
after the shift round; check-clocks on its final database, skew 1.114 ns slow and
0.795 ns fast, insertion 3.700 ns. Kept out of the flow's chain; not signed off.
(38) Run 18's databases to its clock round, then two trim rounds of
``flow/eco_clock_trim.tcl`` with their shift and fast hold rounds (c597258); figures of
the last round on its own extraction. core_clk registers on the final database: 2.936
to 3.461 ns, skew 0.525 ns slow; skew 0.602 ns fast (flow extraction scaled to the
corner). Its sign-off run (19s, c597258): SIGNOFF PASS, 29 passed, in every mode at
the three corners; check-clocks on sign-off's parasitics passes with the same figures.
(39) Run 20, the clean rebuild, with 2f42a17's flow: the global-route stage's repair
strung 49 rebuffer cells on one path; with repair by sizing alone (3385bd4) the stage
ended at -0.48 ns, TNS -23.05 ns. (40) Flow of c9bfd56, resumed three times in the same
build folder; the cleaning round's own summary. Its sign-off run (20s, d6c7e60): SIGNOFF
PASS, 30 passed; check-clocks fails by 0.020 ns (3.520 ns insertion at the slow
corner at one register).
(41) Run 21, the release build: a fresh checkout with an empty build folder, the chain
without run 20's four idle rounds, and a buffer for each group of a net's slow clock pins
(6c14bb3); the cleaning round's own summary. Its release sign-off run (21s, started on
4d89248): SIGNOFF PASS, 31 passed, with ``--release``; every project check passes, and
check-clocks reads 3.481 ns at the slow corner.

(42) Run 22, from 332b464 (a strobe for every symbol start): global route +0.030 ns with
no overflow, detailed routing 0 violations; stopped in eco_shift when the bench's new run
found the two faults that bbc7251 mends. (43) Run 23 from bbc7251 before the sign-off
round: sign-off's slack check, setup -0.060 ns at the BIST enable path into u_byd (slow)
and output hold -0.037 ns at sdr_cas_n (fast). (44) Run 23 with the sign-off round
eco_signoff (cc69507's files); the round's own summary. Its release sign-off run (23s,
on 438c85e): SIGNOFF PASS, 31 passed, with ``--release``; every project check passes but
check-clocks, which reads 3.545 ns at a scan lockup latch at the slow corner.
(45) Run 24, run 23's build folder with the sign-off round of 21f11c4 (the scan lockup
latches' clock branches taken to sg13g2_buf_16) run again; the round's own summary. Its
release sign-off run (24s, on e60a244): SIGNOFF PASS, 31 passed, with ``--release``;
every project check passes, and check-clocks reads 3.481 ns at the slow corner.

.. _r00_cells.rst: r00_cells.rst
.. _r01_place.rst: r01_place.rst
.. _r02_place_cts.rst: r02_place_cts.rst
.. _r03_place_route.rst: r03_place_route.rst
.. _r03_signoff.rst: r03_signoff.rst
.. _r04_route.rst: r04_route.rst
.. _r05_eco.rst: r05_eco.rst
.. _r06_eco_signoff.rst: r06_eco_signoff.rst
.. _r07_rebuild.rst: r07_rebuild.rst
.. _r08_rebuild_w8.rst: r08_rebuild_w8.rst
.. _r10_rebuild_eco.rst: r10_rebuild_eco.rst
.. _r11_eco_order.rst: r11_eco_order.rst
.. _r12_trim.rst: r12_trim.rst
.. _r13_w10.rst: r13_w10.rst
.. _r14_clock_tree.rst: r14_clock_tree.rst
.. _r15_rebuild.rst: r15_rebuild.rst
.. _r16_core.rst: r16_core.rst
.. _r17_clock_trials.rst: r17_clock_trials.rst
.. _r18_falling_trees.rst: r18_falling_trees.rst
.. _r19_clock_trim.rst: r19_clock_trim.rst
.. _r20_rebuild.rst: r20_rebuild.rst
.. _r21_release.rst: r21_release.rst
.. _r23_strobes.rst: r23_strobes.rst
.. _r24_lockup.rst: r24_lockup.rst
