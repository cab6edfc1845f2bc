====================================================================
Run 11: the ECO rounds again from the shift round, to GDS
====================================================================

Run 11 takes run 10's databases up to its second ECO round (eco_hold) unchanged and runs
the rounds after it again with the flow of c73fe9b, then the GDS. Its build folder was
made from run 10's by copying every stage up to eco_hold; each stage's stamp holds the
same hashes with the folder's name changed, so no stage before eco_shift ran again.
Synthesis, placement, clock tree, routing and the first two ECO rounds are therefore
run 10's (`r10_rebuild_eco.rst`_): 46,979 cells after synthesis (46,974 logic, 10,539
flip-flops), 54% placed, overflow 0, core 2,308 um, die 3,111 um.

What changed against run 10:

- The shift round (``flow/eco_shift.tcl``) repairs setup without buffering, and keeps
  the nets from the 16 bidirectional pads to their flip-flops from its hold repair, so
  that eco_finish's rise-delay pairs find functional setup slack there.
- Three more rounds (``flow/eco_last.tcl``) after eco_finish, which now give the
  sign-off views: functional setup and hold (slow), the shift mode with slew and
  capacitance on extracted wires and setup (both corners), functional hold (fast). Setup
  repair there runs without buffering; a hold pin that the resizer leaves gets a delay
  cell of its own; and chains of rebuffer cells from the rounds before are taken out
  first.

ECO rounds
----------

Flow timing after each round, on its own extraction scaled as sign-off scales it (the
``eco`` lines of ``logs/eco_*.log``). "Repair" is the figure on placement estimates for
the nets that the round changed, at the end of its repairs; "after" is on its own routed
and extracted wires.

=============== ====== ====== ================================ ================== ==================
Round           Mode   Corner Before                           Repair             After
=============== ====== ====== ================================ ================== ==================
eco_setup,      func   slow,  as run 10                        as run 10          setup -0.313 (43);
eco_hold               fast                                                       fast hold -0.194
                                                                                  (4)
eco_shift       shift  slow   setup -0.370 (5), hold -0.879    setup 0; hold as   setup 0; hold
                       fast   (16); fast hold -0.504 (22)      before at the      -0.879 (16), fast
                                                               sdr_dq pins, fast  -0.504 (18)
                                                               -0.504 (17)
eco_finish      func   slow   setup -1.187 (52), hold 0        setup 0, hold 0    setup -1.587 (10),
                                                                                  hold 0
eco_last_setup  func   slow   setup -0.470 (9), hold 0         setup 0, hold 0    setup -0.030 (1),
                                                                                  hold 0
eco_last_shift  shift  slow   setup 0; hold -0.744 (12), fast  setup 0            setup 0; hold
                       fast   -0.466 (16)                                         -0.744 (12), fast
                                                                                  -0.466 (16)
eco_last_hold   func   fast   hold -0.076 (2)                  hold 0             hold 0
=============== ====== ====== ================================ ================== ==================

Slack in ns, failing endpoints in brackets.

What the rounds showed:

- eco_shift met shift setup at both corners by resizing the scan_en path (run 10 left
  -0.370 ns at five falling-edge SCE pins of ``srv0``, since no round repaired shift
  setup). It kept 117 nets, from the 16 sdr_dq pads to the ``dq_in_q`` flip-flops
  through the buffers on the way, from its hold repair, and checked after the repair
  that their pins were as before.
- eco_finish then found functional setup slack at the 16 ``dq_in_q`` pins (run 10, after
  eco_shift's hold delays: -0.90 to -1.45 ns). Pairs go in while the slack is expected
  to stay above 0.1 ns, the first taken to cost 0.25 ns. Eleven pins had +0.067 to
  +0.326 ns and took none; five took two or three, 12 pairs in all, and kept +0.126 to
  +0.230 ns on the round's estimates. That is all the functional budget allows: the
  falling input, which takes 1.43 ns through the pad at the slow corner, binds setup, and
  a pair costs it about 0.15 ns for 0.43 ns on the rising input (the figures of
  ``flow/eco.tcl``). On the round's own wires the 16 pins have +0.017 to +0.329 ns. Shift
  hold at these pins went from -0.879 to -0.744 ns (slow) and from -0.504 to -0.466 ns
  (fast); the five pins with pairs meet it at the slow corner, and three of them still
  miss by 0.10 to 0.15 ns at the fast corner.
- eco_finish's setup repair (``flow/eco.tcl``, with buffering) strung 52 one-drive
  rebuffer cells in series on ``u_time_il.u_point.row_state[1]`` to ``row_value[0]``, 6.3
  ns of buffers: the path read -1.587 ns on the round's wires. Run 10's first try of the
  last rounds did the same on the same path (48 cells). eco_last_setup takes such chains
  out before its repairs. The resizer's buffer removal stopped the round with GRT-0703
  with the incremental router open; the first try without it, moving the chain's pins to a
  new net before the incremental router started, left that net unrouted, which the next
  round found (EST-0005: a net without guides). The version of c73fe9b moves the pins to
  a new net once the incremental router is open, disconnects the chain, and destroys its
  cells and emptied nets after the router has closed. With the chain out the round read
  -0.470 ns at 9 endpoints before its repairs and -0.030 ns at one after its own routing
  (``u_viterbi.u_source.state_q[0]`` to ``reads_left_q[4]``). No later round repairs
  functional setup at the slow corner.
- eco_last_shift buffered five nets over their capacitance limit on the extracted wires;
  after its own routing one pin is over (it counts 5 before, 1 after).
- eco_last_hold's hold repair left the two scan-data pins that run 10's sign-off found
  (-0.076 ns at ``u_acs.best_state_q[0]``, -0.004 ns at ``u_spi_regs.corrected_event[3]``);
  one delay cell at each pin alone met them (+0.315 and +0.282 ns fast, setup +7.5 ns).

Shift hold at the SDRAM data inputs
-----------------------------------

In shift mode an sdr_dq input may change at the core_clk edge at its pin (minimum input
delay 0, from the specification's port budgets). A rising input passes the pad in about
0.2 ns, and without delay cells it reaches ``dq_in_q`` 0.879 ns (slow) and 0.504 ns
(fast) before the end of its hold window, which the flip-flops' clock latency sets. In
func mode the same path has 9 ns after ``sdr_clk`` and ends at the next sdram_clk edge,
with +0.02 to +0.33 ns left on the falling input. A delay on the data side that meets the shift hold
(about 0.75 ns more on the rising input at the slow corner) costs the falling input more
than that slack even with the NAND4 and NOR4 pairs, whose rising-to-falling ratio is
about 3. Delaying the flip-flops' clock instead would move them off the mean arrival of
sdram_clk's port registers, whose skew limit is 0.5 ns (0.39 ns in run 10). Closing this
needs a change outside the ECO: the pad inputs held constant in test mode before
``dq_in_q`` (a gate on a path with 0.02 ns of functional slack at its worst pin) or a
capture register of their own, which is an RTL change after the freeze.

Flow timing of the sign-off views (eco_last_hold), on the round extractions scaled as
sign-off scales them, one mode and corner a session:

================================ =====================================================
Check                            Flow timing
================================ =====================================================
func setup, slow                 -0.030 ns, 1 endpoint (eco_last_setup and
                                 eco_last_shift's wires)
func hold, fast                  met (eco_last_hold)
shift setup, slow and fast       met (eco_last_shift)
shift hold, slow / fast          -0.744 / -0.466 ns at the sdr_dq inputs (12 and 16
                                 pins)
================================ =====================================================

.. _r10_rebuild_eco.rst: r10_rebuild_eco.rst

The supply pins of the pairs
----------------------------

The sign-off run below found the 96 supply pins of the 12 pairs' 48 cells on no net
(grid), and could not count their current (ir). ``global_connect`` passes over cells
marked dont_touch, and eco_finish marks its pairs so; the resizer connects the supplies
of the cells it makes itself, so no earlier round showed this. ``flow/supplies.tcl``
(d55dff6) now makes the sign-off views from the last round: it frees those cells for
``global_connect``, marks them again and stops if any supply pin of a core cell is left
on no net. Its views are run 11b (``build/run11b``, the same databases to eco_last_hold
with the stage after it). Against run 11's views only the connection lists of VDD and
VSS in the DEF differ; the netlist is the same file, and ``strmcmp`` finds no difference
between the two GDS files (it reports the fill cells that differ between run 10's and
run 11's). The checks that read the layout alone therefore stand for run 11b as run
for run 11; grid, power and ir were run again on run 11b.

Sign-off run
------------

``signoff run signoff/oleander_regen.toml -D layout=build/run11 --out build/signoff_run11
-j 12 --record`` on run 11's databases and GDS (flow at c73fe9b, configuration at
ffbf105), every check in every mode at the three corners, 79 minutes (DRC and LVS the longest, 73 and 71 minutes). Verdict:
``SIGNOFF FAIL``: 24 checks passed; grid and ir failed (below); slack, clocks and electrical open on their pending rows. Then ``signoff run ... -D layout=build/run11b --only
grid,power,ir --out build/signoff_run11b -j 3`` on run 11b (flow at d55dff6), 20
minutes: grid, power and ir pass.

=========== ====== ====================================================================
Check       Result Figure
=========== ====== ====================================================================
slack       open   func and bist setup -0.043 ns (slow, 1 endpoint: viterbi source
                   ``state_q[0]`` to ``reads_left_q[4]``); func and bist hold met at
                   every corner; shift setup met; shift hold -0.744 (slow, 12
                   endpoints), -0.576 (typical, 14), -0.466 ns (fast, 14), all at the
                   sdr_dq inputs
clocks      open   shift port skew 1.92 ns (slow, 143 registers over) and 1.55 ns
                   (typical, 13) against 1.5 ns; clock-pin slew 157 ps against 150 ps at
                   ``sdr_cas_n_reg`` (typical); the clock tree is run 10's
electrical  open   capacitance 303.9 fF against 300 fF at 1 pin
                   (``u_fdi0.read_data[35]_reg/Q``), slow corner, in every mode; slew and
                   fanout met
grid        fail   96 supply pins on no net (run 11); pass on run 11b, 11 of 11
ir          error  the pairs' current could not be counted (run 11); pass on run 11b:
                   VDD 4.81 mV (0.40%), VSS 3.86 mV (0.32%) at 118.1 mW (typical
                   corner, test=virus), against 1.6%
rtl         pass   6 of 6 items, with the SRAM input registers under ``[[retimed]]``
gatesim     pass   24 of 24 runs
drc         pass   0 markers, main rules and density; the kit's extra rules not run;
                   1,050 Pad.fR markers inside the kit's pads not counted
lvs         pass   28 of 28 items; SRAMs, pads and fillers as black boxes
others      pass   lock, design, size, bench (17 items; the runs took 43 s in all against
                   40 s), structure, antenna, equiv, coverage, placement, crossings,
                   parasitics, corners, exceptions, constrained, sdc, power (118.1 mW),
                   macros, routing, mutants (26 of 30, 15 of 20, the nine survivors of
                   ``tb/README.rst``), coverage (lines 98.4%, branches 96.4%), goals
                   (bench_decoded_mbps 57.03 Mbit/s); levels, faults, frozen, rebuilt
                   and record not applicable
=========== ====== ====================================================================

A complete sign-off run of run 11b followed: ``signoff run signoff/oleander_regen.toml -D
layout=build/run11b --out build/signoff_run11b_full -j 14 --record`` (flow at d55dff6,
configuration at e43f041), 72 minutes. Verdict: ``SIGNOFF OPEN oleander_regen (not signed off): 26 passed; open: slack, clocks, electrical``. Every check that failed is on
its pending row (slack, clocks and electrical, with the figures above, which are the same
in this run); grid and ir pass, and DRC and LVS pass again on the GDS. ``runs/signoff.csv``
holds this run's figures.

The IR maps of the power-virus run on run 11b, drawn by ``make check-ir-map`` from
``build/signoff_run11b/ir``:

.. image:: r11_ir_vdd.png
   :width: 300

.. image:: r11_ir_vss.png
   :width: 300

The worst drops are at the same core_clk tree buffers as in run 10: ``clkbuf_8_143_0`` at
(2230, 1122) um on VDD and ``clkbuf_6_40_0`` at (2416, 1655) um on VSS (sign-off's
figures; the map script names the filler cell beside each).

The project's own checks on run 11
----------------------------------

=================== ======= ==============================================================
Check               Result  Figure
=================== ======= ==============================================================
check-floorplan     pass    run 11's final database: utilization 58.2%; 14 macros in plan
                            order, R0 and MX; pads in plan order; six chains of 1,754 to
                            1,757 registers, 10,539 of 10,539
check-scan          pass    run 11's final netlist (the same file as run 11b's): six chains
                            flushed, 3,556 cycles each, output matches; 3 lockup latches
check-fourstate     pass    no control output unknown after reset (RTL)
check-clocks        fail    run 11b, on sign-off's extraction: core_clk registers,
                            insertion 5.01 ns and skew 3.62 ns (slow), 2.78 ns and 2.14 ns
                            (fast); SRAM clock pins 2.07 to 2.43 ns (slow)
check-sram-pins     pass    run 11b, 2,948 SRAM input pins on sign-off's extraction: hold
                            at least 4.41 ns (slow) and 4.57 ns (fast), setup at least
                            +0.069 ns (slow, ``bdi`` A_BIST_MEN) and +1.69 ns (fast); 18
                            BIST_EN pins have no Liberty check
check-selftest      pass    23 of 23, with the chain rule's clock-root fault (a652006)
=================== ======= ==============================================================

.. image:: r11_final.png
   :width: 400
