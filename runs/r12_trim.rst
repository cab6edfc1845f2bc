=====================================================================
Run 12: three trim rounds on run 11b, to GDS; run 13 started
=====================================================================

Run 12 takes run 11b's databases (the flow of d55dff6, RTL before the W10 change) up
to its last hold round unchanged, and adds the three trim rounds of 4f3624b
(``flow/eco_trim.tcl``), the sign-off views' supply stage and the GDS. Its build folder
was made from run 11b's by copying every stage; each stage's stamp holds the same hashes
with the folder's name changed, so no stage before eco_trim_shift ran again. The rounds
answer what run 11b's complete sign-off run left open (`r11_eco_order.rst`_):

- shift-mode port skew, 1.92 ns (slow) and 1.55 ns (typical) against 1.5 ns, at 143
  falling-edge registers (the SRAM wrappers' input registers), late because core_clk's
  pad passes a falling edge 1.23 ns slower than a rising one at the slow corner
  (1.447 against 0.219 ns with the board's 1.0 ns edge);
- clock-pin slew of 157 ps against 150 ps at ``sdr_cas_n_reg`` (typical);
- one pin at 303.9 fF against 300 fF;
- func setup -0.043 ns at one endpoint.

Run 12 was built in a checkout of 4f3624b, whose RTL is run 11b's. Run 13, the whole
chip from synthesis with the RTL change for weakness W10 (1684b01), was started at the
same time in the main checkout; it is described at the end.

The trim rounds
---------------

``eco_trim_shift`` (shift mode, both corners): the edit ``early`` finds, at the start of
the incremental router, every falling-edge sink whose clock arrives later than the mean
plus 1.2 ns (on the round's global-routing estimates: mean 3.796 ns, limit 4.996 ns at
the slow corner), and the leaf buffers that drive their inverters. Each such leaf goes
on a new ``sg13g2_buf_16`` at the centre of up to 8 leaves; that buffer hangs on a tap,
a new buffer beside the driver of the first net up the leaf's branch whose falling edge
comes no later than the mean plus 0.2 ns and that has room for one more load. The
registers under a moved leaf get their scan enable from a branch of their own from the
scan_en pad, without the delay chain that the rising-edge registers' shift hold needs:
their clock comes earlier now, and a falling-edge register has half a cycle of hold
margin on scan enable in shift mode. The edit ``sinks`` puts a buffer beside each clock
pin whose edge is slower than 0.16 ns at the slow corner. Then slew and capacitance on
the extracted wires, setup without buffering, and hold, with the sdr_dq paths left to
sign-off (run 12 has the RTL before the W10 change).

``eco_trim_setup`` (func, slow): repair_design, setup without buffering, hold.
``eco_trim_hold`` (func, fast): hold.

The round was started eight times. Four starts stopped on faults of the new script (a
register clock pin not found in the database, an inverter output on no net, the resizer
refusing to buffer the middle net of a rise-delay pair, and OpenSTA reading a bracketed
port list back from the command's text). Two were stopped: one whose edit list had no
hold repair, though the moves broke hold at 303 endpoints, and one when eco_last.tcl's
hold delay cells went in at the ``dq_in_q`` pins in shift mode, which the round now
leaves to sign-off by a hold false path in its own session. The seventh hung the new
buffers on the trunk nets themselves. Its round read
shift hold -0.348 ns (slow, 208 endpoints) and -0.326 ns (fast, 632) on its own wires:
the wires to the new buffers slowed the trunk net's driver output, and with it one
quarter of the tree, by 0.5 ns (``clkbuf_2_2_2`` from 0.13 to 0.75 ns). It was stopped
in its next round and run again with the taps (4f3624b). A session without routing on
run 11b's eco_last_hold database, with placement estimates for the new nets, put the
latest sink at 4.19 ns against 5.01 ns before and none over the mean plus 1.575 ns
(145 before).

=============== ====== ====== =================================== ================== ===================
Round           Mode   Corner Before                              Repair             After
=============== ====== ====== =================================== ================== ===================
eco_trim_shift  shift  slow   after the moves: setup 0, hold      setup 0, hold 0    setup 0; hold
                       fast   -0.894 (205), fast hold -0.638                         -0.105 (3), fast
                              (393)                                                  -0.321 (55)
eco_trim_setup  func   slow   setup -0.900 (34), hold -0.105 (3)  setup 0, hold 0    setup -0.353 (1),
                                                                                     hold 0
eco_trim_hold   func   fast   hold -0.317 (55)                    hold 0             hold 0
=============== ====== ====== =================================== ================== ===================

Slack in ns, failing endpoints in brackets, flow timing on each round's extraction scaled
as sign-off scales it.

- eco_trim_shift moved 215 leaves onto 37 new buffers under 6 taps, 716 registers in
  all, and put their scan enables on a branch of 147 buffers. Its own extraction, read
  as sign-off reads arrivals (midway between early and late) in a session of the
  project's, gave a mean of 2.789 ns, the latest register at 4.549 ns and 25 registers
  more than 1.5 ns after the mean at the slow corner. The 25 are in the outer codec's
  wrappers ``u_byd`` and ``u_byi``, under a new buffer whose tap stands at the root of
  the register tree: the wire between them is long, and the new buffer took 0.72 ns
  at the fast corner. Repeaters on such wires (one each 400 um) came after this run, in
  e172c4a; they have been tried only in a session without routing (35 repeaters, no sink
  over the mean plus 1.575 ns on placement estimates), and run 13 is the first run to
  take them.
- The hold misses after the moves are scan-data pins from moved to unmoved falling-edge
  registers; the shift round's hold repair and the fast round met them.
- eco_trim_setup found the moved registers' functional setup at -0.900 ns (34
  endpoints) and met it by resizing; on its own wires one endpoint stayed at -0.353 ns.
  Its electrical leftovers: one SRAM BIST address pin at its 0.60 ns slew limit and
  two pins at 300 to 310 fF.

Sign-off run
------------

``signoff run signoff/oleander_regen.toml -D layout=build/run12 --out build/signoff_run12
-j 14 --record`` in the checkout of 4f3624b, every check in every mode at the three
corners, 90 minutes beside run 13. Verdict: ``SIGNOFF OPEN oleander_regen (not signed
off): 26 passed; open: slack, clocks, electrical``; every check that fails is on its
pending row.

================================ ============================= ============================
Check                            Run 12                        Run 11b
================================ ============================= ============================
func and bist setup, slow        -0.353 ns, 1 endpoint         -0.043 ns, 1 endpoint
                                 (``u_bit_deint.u_delay``
                                 ``held_layer[1]`` to
                                 ``write_value[2]``)
func and bist hold               +0.163 slow, +0.097 typical,  met
                                 +0.006 fast
shift setup, slow                +0.520 ns                     +0.276 ns
shift hold (sdr_dq, W10)         -0.775 slow (12), -0.595      -0.744 slow (12), -0.576
                                 typical (14), -0.479 fast     typical, -0.466 fast
                                 (14)
shift port skew, slow            1.759 ns, 26 registers        1.92 ns, 143 registers
shift port skew, typical         1.569 ns, 4 registers         1.55 ns
shift port skew, fast            1.376 ns, met                 met
clock-pin slew, typical          119.6 ps, met                 157 ps at one pin
capacitance, slow                314.5 and 304.3 fF, 2 pins    303.9 fF, 1 pin
IR drop at virus power           VDD 0.41% (4.86 mV), VSS      VDD 0.40%, VSS 0.32% at
                                 0.42% (5.03 mV) at 119.2 mW   118.1 mW
DRC, LVS, antenna                0 markers, 28 of 28, 0        the same
utilization, routed              58.4%                         58.2%
================================ ============================= ============================

The project's own checks on run 12: ``make check-floorplan`` and ``make check-scan``
pass (six chains of 1,754 to 1,757 flushed); ``make check-sram-pins`` gives hold of at
least 4.43 ns and setup of at least +0.036 ns at the SRAM pins at the slow corner;
``make check-clocks`` on sign-off's extraction reads core_clk insertion 4.78 ns and skew
3.37 ns at the slow corner, 2.83 ns and 2.19 ns at the fast one (run 11b: 5.01 and 3.62,
2.78 and 2.14), against 3.5 and 0.7 ns. The IR maps of the run are ``r12_ir_vdd.png``
and ``r12_ir_vss.png``; the VSS hot spot is at a tap of the trim round (1989, 2132 um).

What run 12 decided: the taps took the shift port skew from 143 registers over to 26
and cleared the clock-pin slew, at the price of one setup endpoint (-0.353 ns) and one
capacitance pin more that the trim rounds' own routing left. The 26 registers sit under
one new buffer fed across most of the die; e172c4a puts repeaters on such wires.

Run 13
------

Run 13 is the whole chip from synthesis with the RTL of 1684b01 (W10: the SDRAM data
inputs read as zero in test mode), started in the main checkout at the same time as
run 12, on 8 threads (14 for detailed route and the ECO rounds), at lower priority once
run 12's sign-off began. Synthesis gave 46,721 cells (46,716 logic, 10,539 flip-flops,
0.839 mm2). When this was written it had reached its sixth ECO round; flow timing after
each round on its own extraction:

=============== ====== ====== ==========================================
Round           Mode   Corner After
=============== ====== ====== ==========================================
eco_setup       func   slow   setup -0.973 (339), hold -0.410 (146)
eco_hold        func   fast   hold -0.008 (1)
eco_shift       shift  both   setup 0, hold 0 at both corners
eco_finish      func   slow   setup -2.394 (103), hold 0; no rise-delay
                              pair went in
eco_last_setup  func   slow   setup -0.723 (21), hold 0
=============== ====== ====== ==========================================

Its shift round read no hold miss: the W10 paths are gone in test mode, where run 11's
shift round had read -0.879 ns at 16. Its remaining rounds, the GDS and the sign-off run
are the next steps; its setup residuals after eco_finish and eco_last_setup have not been
read yet.

.. _r11_eco_order.rst: r11_eco_order.rst
