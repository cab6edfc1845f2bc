=========================================
Run 3 routed: the first full sign-off run
=========================================

Run 3's routed database (RTL of 18:36, core 2,150 um) was streamed to GDS with the seal
ring and metal fill, then judged by ``signoff run`` in every mode (func, shift, bist) at
the three corners. Its synthesized netlist had been overwritten by run 4, so this run
named run 3's final netlist as ``files.synth``, and equiv and rtl are not counted here
(equiv had passed 6 of 6 on the real pair in a run cut short minutes earlier). Bench,
coverage and mutants were run on their own (see the README).

=========== ====== ====================================================================
Check       Result Figure
=========== ====== ====================================================================
lock        pass
design      pass
size        pass   logic_cells within 1.5 times the planned 31,000 (62,000 ceiling)
structure   pass   3 listed lockup latches
placement   pass
macros      pass   15 of 15
grid        pass   11 of 11
antenna     pass
crossings   pass   14 of 14
parasitics  pass
corners     pass
constrained pass   26 of 26
exceptions  pass   3 of 3
power       pass   virus activity on the final netlist
ir          pass   VDD 3.36 mV (0.28%), VSS 2.95 mV (0.25%) against 1.6%
lvs         pass   27 of 27 (the kit's pads and SRAMs as black boxes)
slack       fail   setup -8.65 ns (658 endpoints), hold -2.52 ns (slow), -0.91 ns (fast)
electrical  fail   597 slew, 131 capacitance, 6 fanout pins over at the slow corner
clocks      fail   port skew of car_clk 1.19 ns (0.92 allowed), clock slew 1.1 ns at the
                   SDRAM divider, shift-mode port skew 2.96 ns
sdc         fail   pad port budgets counted from the mean register arrival, not the pin
routing     fail   76 signal ports on the pads' TopMetal2, above Metal5
gatesim     fail   every run from seeds 2, 3 and all ones failed at 0 ns: the bench judged
                   the outputs before rst_n had acted (a bench fault, fixed in 272cfc2)
drc         none   stopped by the run's own time limit of 10,000 s before a verdict
=========== ====== ====================================================================

The DRC tables that had been written by then, read as information and not as a verdict:
the metal layers showed 1,050 markers, all ``Pad.fR`` where the kit's bond pad meets its
I/O cell; the density table 37 (Metal2 to Metal5 fill ``*Fil.h`` in some tiles, and no
Activ or poly fill, since the filler ran on metal only); the front-end, well and extra
tables that had finished were clean.

.. image:: r03_ir_vdd.png
   :width: 400

The drop map is that of the power-virus run, before any grid change. The worst VDD drop
lies in the spine east of the centre, beside band E3 between the BDI/STG1 and BYI/BYD
pairs; the worst VSS drop is at a core_clk buffer in the same area (``r03_ir_vss.png``).
Both rails are far below the limit, so the grid was not changed.

The setup miss is ``u_bit_deint.u_delay.filling_reg`` to ``out_bits[5]``: a ``nor2_1``
drives 0.17 pF of routed wire with a 2.2 ns edge, and nothing repaired timing between the
clock tree and the router. The hold misses are scan data pins (``SCD``) between FIFO
words of ``carrier_in``. Run 4 added setup repair on the global router's parasitics.
The sdc failure was cleared by counting the carrier and SPI budgets from the clock's edge
at its pin (``sdc`` 31 of 31 on this database afterwards), which in turn shows input and
scan-enable hold misses in shift (4,717 endpoints, -4.42 ns) for the next run to repair.
The routing failure was met in ``flow/pads.tcl`` by putting the ports on the pads'
Metal5, from run 4 on.

The project's own scripts on this database: the scan-shift simulation flushed a pattern
through all six chains of 1,602 registers (``SCAN PASS``); the clock-tree script measured
core_clk insertion up to 5.50 ns with 4.62 ns of skew at the slow corner (fail); the
floorplan script found 64.4% utilization against 56% (fail), and passed macro columns,
orientation, keep-outs, pad order, chains and routing layers.
