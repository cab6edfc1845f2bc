===================================================================
Runs 9 and 10: the rebuild with per-wrapper SRAM registers, to GDS
===================================================================

Run 9 took the flow of 10ef80d from synthesis through detailed route and three of the
four ECO rounds, on 8 threads (14 for detailed route, extraction and the ECO rounds).
The machine it ran on was replaced during its shift round, and its build folder went
with it; no database of run 9 was kept. Run 10 is the same flow, started again from a
clean build folder at bf6805b (the ECO's repair_design with margins), with three more
ECO rounds added while it ran (d16e4e7, 110d68f, and ec80c88 for the shift round's edit
list). Every figure of run 10 up to the first ECO round's first timing equals run
9's, since the flow's stages repeat exactly at a fixed thread count. The first ECO
round's figures after routing differ: run 9's round started before bf6805b was
committed, and read setup -0.382 ns at 31 endpoints
and slow hold -0.420 ns at 62 on its own wires, with 12 capacitance pins over.

Stages
------

========================================== =========================================
Figure                                     Run 10 (run 9 the same where given)
========================================== =========================================
cells after synthesis                      46,979 (46,974 logic, 10,539 flip-flops),
                                           0.840 mm2
placement, utilization                     54% (2,878,664 um2 of cells and macros)
clock tree, flow setup WNS / hold (slow)   0.00 / +0.21 ns
global route, start of repair              202 endpoints failing setup
global route, repair rounds                202, 62, 12, 4 endpoints; last WNS +0.022 ns
global route, final estimate (slow)        WNS -0.40 ns, TNS -32.4 ns; hold -0.19 ns
global route overflow                      0; utilization 58%
detailed route                             0 violations after 64 iterations and two
                                           antenna rounds (29 nets, then 4); one net
                                           left at a ratio of 216 against 200
                                           (``u_freq_reint.macro_point[4]``); the ECO
                                           rounds route it again
extraction, flow timing (slow, scaled)     WNS -2.27 ns, TNS -69.6 ns (nominal
                                           report); -2.640 ns at 153 endpoints in the
                                           first ECO round's timing with sign-off's
                                           scaling
========================================== =========================================

ECO rounds
----------

Flow timing after each round, on its own extraction scaled as sign-off scales it (the
``eco`` lines of ``logs/eco_*.log``). "Before" is the round's input; "repair" is the
figure on placement estimates for the nets that the round changed, at the end of its
repairs; "after" is on its own routed and extracted wires.

=============== ====== ====== =============================== ================== ==================
Round           Mode   Corner Before                          Repair             After
=============== ====== ====== =============================== ================== ==================
eco_setup       func   slow   setup -2.640 (153), hold -0.410 setup 0, hold 0    setup -0.313 (43),
                                                                                 hold -0.435 (82)
eco_hold        func   fast   hold -0.313 (381)               hold -0.208 (3)    hold -0.194 (4)
eco_shift       shift  slow   setup -0.370 (5), hold -0.879   hold 0 (slow),     setup -0.370 (5),
                       fast   (16); fast hold -0.504 (22)     -0.042 (1, fast)   hold 0 (slow),
                                                                                 -0.077 (2, fast)
eco_finish      func   slow   setup -1.734 (67), hold 0       setup -0.029 (1)   setup -0.286 (9),
                                                                                 hold 0
eco_last_setup  func   slow   setup -0.286 (9), hold 0        setup 0, hold 0    setup -1.520 (11),
                                                                                 hold 0
eco_last_shift  shift  both   stopped                         -                  -
eco_last_hold   func   fast   not run                         -                  -
=============== ====== ====== =============================== ================== ==================

Slack in ns, failing endpoints in brackets.

What the rounds showed:

- eco_setup met setup and hold on its estimates and lost both on its own wires: setup
  -0.313 ns at 43 endpoints and slow-corner hold -0.435 ns at 82. The hold misses are
  register-to-register paths in one domain whose clock arrivals moved with the round's
  clock edits (the falling-edge leaf moves: 334 leaves, 287 moved, 686 levels); the
  estimate of the moved clock nets was not what the router laid. eco_finish's hold
  repair at the slow corner then met them (0 after routing).
- eco_hold left four endpoints failing at the fast corner (RSZ-0064), three of them
  scan-data (SCD) pins behind a flip-flop output with other loads, worst -0.194 ns
  (``u_bit_deint.u_delay.held_layer[0]`` to ``u_time_il.u_stg1.b_read_data[15]``, with
  0.32 ns of skew between the gated and the register branch). A delay cell at the load
  pin alone mends such a pin; ``flow/eco_last.tcl`` does that after each later hold
  repair. On eco_hold's database, in a session without routing, it put 27 cells at the
  26 pins under 0.04 ns and left none failing.
- The shift round found setup failing, which no round repaired: -0.370 ns at five
  falling-edge SCE pins of ``srv0``. The scan_en path runs through the pad, the five
  delay cells after it, seven hold delay cells and a chain of 15 one-drive placement
  buffers, 17.9 ns from the port against 15 ns to the falling edge of the 50 ns shift
  clock. eco_last_shift repairs shift setup.
- The shift round's hold repair delayed the sdr_dq inputs, and eco_finish found their
  functional setup at -0.9 to -1.73 ns at all 16 ``dq_in_q`` flip-flops. Its rise-delay
  pairs (which delay a rising edge three times as much as a falling one) therefore went
  in nowhere (0 pairs), and its setup repair took the setup back to -0.029 ns on
  estimates. The shift-mode hold at these inputs is then what sign-off reads below. The
  order of the rounds defeats the pairs: they have to go in before a hold repair in shift
  mode reaches these nets, and that repair has to leave them alone. That change reruns
  every round from eco_shift and is not made in this run.
- eco_finish's residual after routing (-0.286 ns at nine endpoints) is ordinary logic:
  ``u_bit_deint.u_delay.held_layer[1]`` to ``write_value[2]``, ``u_viterbi.u_source``
  state to ``reads_left_q[4]``, the BIST address register of ``u_mem_bist`` to four
  wrappers' BIST address inputs, and two ``slot_rx_write_address`` to
  ``rx_read_address`` paths.

- eco_last_setup (d16e4e7, flow/eco_last.tcl) met setup and hold on its estimates and
  read -1.520 ns on its own wires, at ``u_time_il.u_point.row_state[2]`` to
  ``row_value[0]``: its setup repair had strung 48 one-drive ``rebuffer`` cells in series
  on that path, 0.10 to 0.23 ns each once routed. The run was stopped in eco_last_shift,
  and the sign-off views were taken from eco_finish (de83071). The three last rounds
  stay in the flow on their own target (``make flow-eco-last``), with setup repair
  without buffering there; that version has not been run.

Flow timing of the sign-off views (eco_finish), one corner a session as sign-off reads
it, on the round's extraction scaled as sign-off scales it:

================================ =====================================================
Check                            eco_finish
================================ =====================================================
func setup, slow                 -0.286 ns, 9 endpoints
func hold, fast                  -0.077 ns, 2 endpoints (SCD pins of
                                 ``u_acs.best_state_q[0]`` and
                                 ``u_spi_regs.corrected_event[3]``)
shift setup, slow                -0.363 ns, 5 SCE pins of ``u_viterbi.u_srv0``
shift hold, slow / fast          -0.946 / -0.559 ns at the 16 ``dq_in_q`` flip-flops
================================ =====================================================

Sign-off run
------------

``signoff run signoff/oleander_regen.toml -D layout=build/run10 --out
build/signoff_run10 -j 12 --record`` on run 10's database and GDS (flow at de83071,
configuration at 36fcf41), every check in every mode at the three corners, about
90 minutes (DRC and LVS the longest, 89 and 87 minutes). Verdict: ``SIGNOFF FAIL``: 24
checks passed; gatesim failed; rtl, slack, clocks and electrical open.

=========== ====== ====================================================================
Check       Result Figure
=========== ====== ====================================================================
slack       open   func and bist setup -0.286 ns (slow, 9 endpoints, TNS -1.256 ns);
                   func and bist hold -0.077 ns (fast, 2), -0.004 ns (typical, 1);
                   shift setup -0.363 ns (slow, 5 SCE pins); shift hold -0.946 (slow,
                   16), -0.708 (typical, 17), -0.559 ns (fast, 18), all at the sdr_dq
                   inputs but two at the fast corner
clocks      open   shift port skew 1.93 ns (slow, 153 registers over) and 1.55 ns
                   (typical, 13) against 1.5 ns; clock-pin slew 157 ps against 150 ps at
                   ``sdr_cas_n_reg`` (typical)
electrical  open   capacitance 307.5 fF against 300 fF at 3 pins (4 in shift), slow
                   corner; slew and fanout met
gatesim     fail   all 24 runs pass on both netlists; the item that fails is the pending
                   row left from run 6, under which nothing failed (removed since)
rtl         open   1,018 RTL registers without a partner (the SRAM input registers that
                   synthesis merges within each wrapper), their 1,018 macro inputs, and 43
                   undecided RS decoder registers behind them
drc         pass   0 markers, main rules and density; the kit's extra rules not run;
                   1,050 Pad.fR markers inside the kit's pads not counted
lvs         pass   28 items; SRAMs, pads and fillers as black boxes
ir          pass   VDD 4.81 mV (0.40%), VSS 3.86 mV (0.32%) at 118.1 mW (typical corner,
                   test=virus), against 1.6%
others      pass   lock, design, size, bench (17 items; the runs took 43 s against
                   40 s), placement, structure, antenna, coverage, equiv, crossings,
                   parasitics, grid, corners, macros, exceptions, constrained, sdc,
                   routing, power, mutants (26 of 30, 15 of 20, the nine survivors of
                   ``tb/README.rst``), goals (bench_decoded_mbps 57.03 Mbit/s); levels,
                   faults, frozen, rebuilt and record not applicable
=========== ====== ====================================================================

After the run, ``[[retimed]]`` in the configuration lists those SRAM input registers
(fc38461), and ``signoff run --only rtl`` on the same database (``--out
build/signoff_run10_rtl``, 184 s) proved 11,671 registers' next states, their clocks and
resets, 49 outputs and all 4,066 macro inputs; its only failing item was the pending row,
removed in the same commit.

The IR maps of the power-virus run, drawn by ``make check-ir-map`` from the sign-off
run's ``ir`` folder:

.. image:: r10_ir_vdd.png
   :width: 300

.. image:: r10_ir_vss.png
   :width: 300

The worst drops are at core_clk tree buffers east of the centre: ``clkbuf_8_143_0`` at
(2230, 1122) um on VDD and ``clkbuf_6_40_0`` at (2416, 1655) um on VSS (sign-off's
figures; the map script names the filler cell beside each).

The project's own checks on run 10
----------------------------------

=================== ======= ==============================================================
Check               Result  Figure
=================== ======= ==============================================================
check-floorplan     pass    utilization 58.2%; 14 macros in plan order, R0 and MX; pads in
                            plan order; six chains of 1,754 to 1,757 registers, 10,539 of
                            10,539. Failed first on chain 2 at ``sdram_divider_reg``,
                            whose clock the ECO delays by a delay cell; the rule traces
                            through delay cells since 36fcf41 (shift hold at the two
                            registers +0.60 ns fast, +1.65 ns slow)
check-scan          pass    six chains flushed, 3,556 cycles each, output matches; 3
                            lockup latches
check-fourstate     pass    no control output unknown after reset
check-clocks        fail    core_clk registers: insertion 5.02 ns, skew 3.62 ns (slow);
                            2.78 ns and 2.14 ns (fast), on sign-off's extraction; SRAM
                            clock pins 2.07 to 2.41 ns (slow)
check-sram-pins     pass    2,948 SRAM input pins on sign-off's extraction: hold at least
                            4.42 ns (slow) and 4.59 ns (fast), setup at least +0.046 ns
                            (slow, ``fdi3`` A_BIST_DIN[0]) and +1.69 ns (fast); 18 BIST_EN
                            pins have no Liberty check
=================== ======= ==============================================================

.. image:: r10_final.png
   :width: 400
