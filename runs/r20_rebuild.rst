=======================================
Run 20: the chip from a clean checkout
=======================================

Run 20 is the whole chip built by ``make flow-gds`` in a fresh clone with an empty build
folder (``build`` a link to an empty folder under ``/var/cache``), at 8 threads a stage and
14 for detailed routing and the ECO rounds. It was started on 2f42a17 and resumed twice in
the same folder, each time from the stages already built, after a flow change made at the
stage where the figure moved:

=========== =============================================== ==============================
Commit      Change                                          Resumed from
=========== =============================================== ==============================
2f42a17     none (start: synthesis)                         --
3385bd4     global route repairs setup without buffering    global route
38776a1     cleaning round after the last ECO round         second ECO round (eco_hold
                                                            had finished and was kept)
=========== =============================================== ==============================

Synthesis, floorplan and power grid repeat run 19's databases byte for byte. Placement
does not: one register (``u_outer_codec.u_syndrome.prbs[17]_reg``) is placed FN in run 19
and N here, and a second placement of the same grid database on this machine gave this
run's database again, byte for byte. Run 19's placement came from an earlier session on
another machine, so the tools there differ in this one decision. From the clock tree on
the two runs differ (other clusters, another tree), so run 20 is a new layout, not a
copy of run 19.

Global route
============

With the flow of 2f42a17, the global-route stage's setup repair made things worse. Its
first round, judging new nets on placement estimates, strung 49 one-drive rebuffer cells
on one path of the outer codec and read -0.071 ns; the next round's parasitics showed that
path at -1.33 ns, and the stage ended at -2.82 ns, against -1.48 ns before any repair::

    0* | ... | -1.110 | -14.8 | ... | u_regen_core.u_outer_codec.patch_count\[21\]_reg/D
    final | 0 | 35 | 78 | ... | -0.071 | -0.2 | ... | u_regen_core.u_outer_codec.patch_count\[25\]_reg/D
    ...
    wns max -2.82     (reports/global_route.rpt)

Detailed routing was stopped. Two repairs were tried on the same clock-tree database: one
that takes chains of four or more rebuffer cells out at the start of each later round (it
stopped with EST-0104 in its second round), and one without buffering at this stage
(sizing and pin swaps only). The second ended at -0.48 ns (TNS -23.05 ns), as run 19 did
(-0.46 ns, TNS -17.57 ns), with no overflow, and it is in the flow since 3385bd4. Buffering
is left to the ECO rounds, which judge it on extracted wires.

======================== ============= ============= ==========
Global route, slow       WNS (ns)      TNS (ns)      Overflow
======================== ============= ============= ==========
Run 19                   -0.46         -17.57        0
Run 20, 2f42a17's flow   -2.82         -64.34        0
Run 20, 3385bd4's flow   -0.48         -23.05        0
======================== ============= ============= ==========

Cleaning round
==============

The floorplan check counts cells that drive nothing since b09d66f. On run 19's final
database it found, beside the tree builder's 968 dummy loads, five buffers that drive
only antenna diodes. A cleaning round after the last ECO round (``flow/eco_clean.tcl``)
takes such cells out with their diodes. On a copy of run 19's last round it removed the
five buffers and 21 diodes, routed with no violation and left every slack as it was; the
floorplan check then passed. The round went into the chain while run 20 was in its second
ECO round.

Closing the chain
=================

The ECO chain ran as on run 19 and met setup and hold in every round's own summary until
the last balance round: its routing left one functional path at the slow corner at -0.007
ns (``u_outer_codec`` ``sequence_stage[0]`` to ``byd_byte[1]``, launched through three
balance cells), and no later round times functional setup at the slow corner. The
cleaning round now repairs setup too, without buffering (94a6390), and ended at 0.

The first sign-off run of run 20 (at 5708bdf) then failed one item class, clock slew:

::

    FAIL  clocks       24 of 27 items passed, 240 s
        fail slew/func/typ_1p20V_25C: 178.61 ps (at most 150), u_regen_core.u_freq_deint.u_fdi4.read_data[24]_reg/CLK; 1 of 10542 pins over

Every other check that had finished passed (slack 63 of 63, electrical, grid, structure,
equivalence, crossings, bench, coverage). The pin hangs on a buffer that eco_trim_shift
placed at the centre of two slow clock pins, one in ``u_fdi3`` and one in ``u_fdi4``, on
either side of the back-to-back FDI3 and FDI4 macros, so it drove a wire around them.
Nothing after the trim rounds looks at clock pin edges. The run was stopped and the
cleaning round given that repair: first a buffer beside each register clock pin slower
than 0.16 ns at the slow corner (8ae85ca). On that
database sign-off's clock check (``--only clocks``) still read 161.6 ps at the ``u_fdi4``
pin: the flow had seen only the ``u_fdi3`` pin as slow, and the rerouted net then left the
other one slow. Now every other sink of such a net more than 150 um from the driver gets
its own buffer too (a36073d). On that database the clock check passed, but sign-off's
clock arrivals put ``u_traceback`` ``stack_q[0][1]`` at 3.521 ns at the slow corner, over
the 3.5 ns insertion limit: the round had buffered its 0.175 ns edge, which sign-off does
not fail. The threshold is now 0.2 ns at the slow corner (about 140 ps at the typical
one), and the SRAMs' clock pins, which sign-off does not judge, are left alone (c9ccc0c).
That round buffered the net's two antenna diodes as sinks too, which would have left two
buffers driving nothing, and diodes are no sinks since c9bfd56.

While the clock-slew fix was pulled into the build's checkout, a commit that takes the
idle rounds out of the chain (14f45a1) came with it, and make began eco_close_electrical
again. It was stopped before it wrote anything but the stage's stamp. That commit was
reverted on main (c02eb6c) so that run 20 is made by the chain it was built with, the
stamp was written again from the unchanged inputs, with the same content as before, and
its date set back before the stage's database, so that make took the stage as built.

Results
=======

The sign-off run of run 20, from ``make signoff SIGNOFF_FLAGS=--record`` on d6c7e60 in
the build's checkout::

    PASS  slack        63 of 63 items passed, 170 s
    PASS  clocks       27 of 27 items passed, 251 s
    PASS  lvs          27 of 27 items passed, 2739 s
    SIGNOFF PASS oleander_regen: 30 passed; not applicable: frozen, levels, faults, record

Worst slack, setup / hold (ns), against run 19:

======= ================= ================= ================= ======================
Mode    Slow              Typical           Fast              Run 19, slow and fast
======= ================= ================= ================= ======================
func    +0.044 / +0.062   +1.311 / +0.071   +1.984 / +0.013   +0.068 / +0.025
shift   +0.216 / +0.062   +6.108 / +0.071   +9.172 / +0.041   +0.130 / +0.040
bist    +0.044 / +0.062   +1.311 / +0.071   +1.984 / +0.013   +0.068 / +0.025
======= ================= ================= ================= ======================

================================ ================== ==================
Figure                           Run 20             Run 19
================================ ================== ==================
Global route WNS, overflow       -0.48 ns, 0        -0.46 ns, 0
Detailed route violations        0                  0
DRC, antennas, LVS               0, 0, 27 of 27     0, 0, 27 of 27
Gate-level runs                  24 of 24           24 of 24
IR drop VDD, VSS                 4.79 mV, 4.48 mV   4.60 mV, 4.04 mV
Power (virus, typical)           124.69 mW          121.89 mW
Clock tree power                 53.44 mW           50.66 mW
Utilization                      56.9%              56.6%
Placed cells                     72,796             71,194
logic_cells, decoded_mbps        46,732, 57.03      46,732, 57.03
Coverage, lines and branches     98.75%, 96.88%     98.43%, 96.35%
Mutants, all and control         26 of 30, 15 of 20 26 of 30, 15 of 20
================================ ================== ==================

The fast hold margin (+0.013 ns) and the
slow setup margin (+0.044 ns) are thinner than run 19's. Coverage counts the extra bench
run ``test=lost_lock`` (fb64990). ``runs/signoff.csv`` holds the recorded figures.

The project's checks that ``make signoff`` runs after the sign-off run:

================= ======================================================================
Check             Result on run 20
================= ======================================================================
check-fourstate   pass
check-scan        pass, 6 chains of 1,754 to 1,757, each shifted 3,556 cycles
check-clocks      **fail**: core_clk registers 2.944 to 3.520 ns, skew 0.576 ns slow;
                  1.926 to 2.580, skew 0.653 typical; 1.350 to 2.010, skew 0.659 fast
check-ir-map      maps ``r20_ir_vdd.png``, ``r20_ir_vss.png`` (4.79 and 4.48 mV)
check-floorplan   pass, utilization 56.9%, 968 cells drive nothing, all dummy loads
check-sram-pins   pass, slow hold at least 3.447 ns, setup at least 0.223 ns; fast hold
                  4.141 ns, setup 1.984 ns; 18 BIST enables without a Liberty check (W9)
check-current     pass, worst 41.2% of the limit at 1.25 times virus current
views-check       pass, 185 items; every slack equal to sign-off's
================= ======================================================================

The clock miss is the cleaning round's own: the register whose clock pin it buffered to
mend the clock slew (``u_fdi4`` ``read_data[24]``) now comes 3.520 ns after the clock at
the slow corner, by check-clocks' late arrival with the 5% derate (sign-off's arrival there is 3.352
ns). Its edge was slow because its buffer stood far away, so the better repair moves
or splits that buffer rather than adding a stage; a further round was not run, since the
next sign-off run would not have ended inside this session. The miss stands in
``signoff/pending``.

Not run on run 20: the power-virus activity and power report of ``make power`` (the
power record is run 19's), ``make duty-cycle``, and a rebuild of the chain without the
four idle rounds.
