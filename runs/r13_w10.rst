=====================================================================
Run 13: the whole chip with the W10 change, to GDS and sign-off
=====================================================================

Run 13 is the chip rebuilt from synthesis with the RTL of 1684b01, in which the SDRAM
data inputs read as zero in test mode ahead of ``dq_in_q`` (design review W10). It runs
the flow of e172c4a: the ten ECO rounds, the three trim rounds with repeaters between a
tap and a far new buffer, the supply stage and the GDS with seal ring and fill. It was
built in the main checkout on 8 threads (14 for detailed route and the rounds), partly
beside run 12's sign-off; its last three rounds and its GDS ran in this session after
the previous one ended in eco_last_hold.

Synthesis gave 46,721 cells (46,716 logic, 10,539 flip-flops, 0.839 mm2). Flow timing
after each round, on the round's own extraction scaled as sign-off scales it:

=============== ====== ====== ================================= ===========================
Round           Mode   Corner Before                            After
=============== ====== ====== ================================= ===========================
eco_setup       func   slow                                     setup -0.973 (339), hold
                                                                -0.410 (146)
eco_hold        func   fast                                     hold -0.008 (1)
eco_shift       shift  both                                     setup 0, hold 0
eco_finish      func   slow   setup -6.305 (631)                setup -2.394 (103)
eco_last_setup  func   slow   setup -2.349 (101)                setup -0.723 (21)
eco_last_shift  shift  both   fast hold -0.455 (58)             fast hold -0.455 (58)
eco_last_hold   func   fast   hold -0.455 (58)                  hold 0
eco_trim_shift  shift  both   after the moves: hold -1.655      fast hold -0.155 (3)
                              (186, slow), -1.153 (403, fast)
eco_trim_setup  func   slow   setup -5.351 (301)                setup -0.559 (41)
eco_trim_hold   func   fast   hold -0.144 (8)                   hold 0
=============== ====== ====== ================================= ===========================

Slack in ns, failing endpoints in brackets.

The shift round read no hold miss at either corner, where run 11's read -0.879 ns at
the sdr_dq inputs: in test mode no path leads from sdr_dq to ``dq_in_q`` now.
eco_trim_shift's early edit found a mean sink latency of 4.048 ns on its global-routing
estimates (limit 5.248 ns) and moved 237 leaves onto 33 new buffers under 5 taps, with
33 repeaters, 758 registers in all.

Sign-off run
------------

``signoff run signoff/oleander_regen.toml -D layout=build/run13 --out build/signoff_run13
-j 14 --record``, every check in every mode at the three corners, 74 minutes. Verdict:
``SIGNOFF FAIL oleander_regen (not signed off): 25 passed; failed: structure, clocks;
open: slack, electrical``.

================================ ============================= ============================
Check                            Run 13                        Run 12
================================ ============================= ============================
func and bist setup, slow        -1.279 ns, 54 endpoints, TNS  -0.353 ns, 1 endpoint
                                 -24.48 ns
func and bist setup, typical,    +1.308, +1.836                +0.913, +1.523
fast
hold, every mode                 +0.171 slow, +0.101 typical,  func +0.163, +0.097, +0.006;
                                 +0.037 fast                   shift -0.775 (sdr_dq)
shift setup                      +2.597 slow, +7.54 typical,   +0.520 slow
                                 +10.13 fast
clocks (shift port skew, clock   met (the only failing item    1.759 ns (26 registers),
pin slew)                        was the stale pending row)    slew met
electrical                       slew 0.5961 against 0.5952    capacitance 314.5 and
                                 ns at one SRAM input          304.3 fF at 2 pins
                                 (``u_stg1`` ``A_DIN[29]``);
                                 capacitance met
structure                        one undriven pin (below)      met
IR drop at virus power           VDD 0.39% (4.62 mV), VSS      VDD 0.41%, VSS 0.42% at
                                 0.35% (4.16 mV) at 120.1 mW   119.2 mW
DRC, LVS, antenna                0 markers, 28 of 28, 0        the same
bench, coverage, mutants         17 of 17 (runs 47 s), 3 of    the same (41 s)
                                 3, 2 of 2
================================ ============================= ============================

The shift hold miss that design review W10 named is gone at every corner. The worst setup
path runs from ``u_bit_deint.u_delay`` ``held_layer[1]`` to ``field_select[14]``:

::

    2.72 ^ u_regen_core.u_bit_deint.u_delay.held_layer[1]_reg/CLK   (after a clock gate)
   11.66   data arrival time (four dlygate4sd3 cells on the path, one of them
           put in by eco_trim_hold, 0.90 ns)
   10.90 ^ u_regen_core.u_bit_deint.u_delay.field_select[14]_reg/CLK
           (flat register tree, through a trim tap, repeater and early buffer)

The launching registers hang on a clock-gated branch about 1 ns ahead of the capturing
ones on the flat register tree, so hold repair had put delay cells on the shared logic.
eco_trim_shift then moved the capturing leaf to an early buffer: the leaf drove the
inverters of late falling-edge sinks and rising-edge registers alike, and the rising ones
came 1.2 ns earlier with it. eco_trim_setup met that by resizing on its estimates
(-5.351 to 0), and its own routing left -0.559 ns. eco_trim_hold's hold repair then put
one more delay cell on the path, and sign-off reads -1.279 ns.
The tree's skew is the cause in each case; run 14 changes the tree
(`r14_clock_tree.rst`_).

The structure check failed on one pin: ``A1`` of
``clone_1_u_regen_core.u_clock_reset.u_sdram_clock_mux.u_mux``, a copy of the SDRAM clock
mux that the resizer's gate cloning left in the clock-tree stage, with no load and A1 on
no net. It is in every netlist from extraction on. 6973413 makes the supply stage remove a
cell with an open input that drives nothing; on run 13 it removes exactly this cell, and
run 13's supply stage and GDS were made again with it. A first version, which removed
every cell that drives nothing, took out 1,106 cells, the tree builder's dummy loads
(``clkload``) among them, and was stopped before its GDS. Unloaded cells with every input
connected (the dummy loads, and clock and repair buffers that the rounds left without a
load) stay.

The second complete sign-off run, on the remade GDS (``--out build/signoff_run13b``, 89
minutes beside run 14's ECO rounds), ends in ``SIGNOFF FAIL oleander_regen (not signed
off): 26 passed; failed: routing; open: slack, electrical``. Structure and clocks pass;
slack, electrical, IR and the other figures are those of the first run. The routing
check now fails on two Metal1 Min_Area markers at (1660.3, 402.4) and (1658.9, 402.4) um,
on ``clknet_1_0_0_u_regen_core.u_clock_reset.sdram_divided_clk`` and
``eco_eco_setup_101_net32375``: the wire stubs that reached the removed cell's A0 and S
pins. The supply stage has to trim such stubs too, or the clock-tree stage has to repair
without gate cloning; neither is done yet.

The project's own checks on run 13 (before the supply-stage fix, which changes no wire):

- ``make check-floorplan``: pass, utilization 58.8%.
- ``make check-scan``: pass, six chains of 1,754 to 1,757 flushed.
- ``make check-sram-pins``: hold at least 4.333 ns (slow) and 4.477 ns (fast), setup at
  least +0.300 ns (slow, ``u_fdi1`` ``A_BIST_DIN[0]``).
- ``make check-clocks`` on sign-off's extraction: core_clk insertion 5.181 ns and skew
  3.552 ns at the slow corner, 2.995 ns and 2.213 ns at the fast one (latest
  ``scan_lockup_3``, earliest the SDRAM divider), against 3.5 and 0.7 ns.
- IR maps ``r13_ir_vdd.png`` and ``r13_ir_vss.png`` (VDD worst at 2319, 1652 um; VSS at
  1197, 1671 um).

What run 13 decided: the W10 change holds in sign-off, and the trim rounds met the shift
port skew and capacitance limits, but the func setup residual grew to -1.279 ns at 54
endpoints. Each round's routing leaves such endpoints because the skew between the clock
gate branches, the flat tree and the falling-edge sinks calls for hold delay on shared
logic; more ECO rounds on this tree are not expected to close it.

.. _r14_clock_tree.rst: r14_clock_tree.rst
