==================================================
Run 4: the frozen RTL on the 56% core, through GDS
==================================================

The frozen RTL (6f16dc8) on a core of 2,308 um (die 3,111 um), set from 56% of the
2.98 mm2 of cells and macros measured on run 3. Two changes to the flow: the SDRAM
divider and the clock-mux inputs hang on the first buffer after the core_clk pad, and
global routing is followed by four rounds of setup repair on the router's parasitics.

.. image:: r04_routed.png
   :width: 400

============================================ ===========================================
Stage                                        Figure
============================================ ===========================================
synthesis                                    44,615 cells (logic_cells 44,610), 9,622
                                             flip-flops, 0.784 mm2
placement                                    52.6% utilization; core_clk WNS 0.00 ns
clock tree, slow then fast                   setup -0.019 ns, hold met but sdr_dq at
                                             fast (-0.237 ns); 56% utilization
global route                                 overflow 0; setup -1.57 ns before repair,
                                             -0.40 ns after four rounds
detailed route                               23,148 markers after the first pass, 0 after
                                             the 21st; 0 antennas after two reroutes
final, extracted, func slow                  setup -1.476 ns (TNS -23.7 ns, 97
                                             endpoints); spi_mosi hold -0.918 ns
final, extracted, func fast                  hold -0.098 ns (core_clk), -0.446 ns (SPI)
final, shift                                 hold -2.19 ns (carrier inputs), removal
                                             -1.44 ns (rst_n)
core_clk insertion, slow (extracted)         median 2.56 ns, 95th percentile 3.76 ns,
                                             4.24 ns at most
============================================ ===========================================

Routed setup went from -8.65 ns (run 3, sign-off) to -1.48 ns (flow timing on the
extracted nominal SPEF). What is left has two causes. Small cells still drive routed
wire that global routing underestimated (two ``nor2_1`` cells in ``freq_deint`` drive
0.23 and 0.24 pF with 2.1 and 2.6 ns edges), and the BIST address and strobe nets run
from one wrapper's registers to SRAMs across a strip. Both call for a repair after
detailed route, done as a scripted ECO stage on the routed database. The SPI input hold
appeared at final because the pad now drives the data pins directly while spi_sclk's
registers are clocked 1.58 ns after the pin.

The median insertion now meets 3.5 ns. The latest 5% of core_clk sinks are the
falling-edge SRAM interface registers behind their inverter, so the 0.7 ns skew target
is missed by about 1.1 ns at the slow corner.

Sign-off run on this database
-----------------------------

``signoff run`` with every check but bench, coverage and mutants (run on their own),
rtl and drc, on run 4's synthesized netlist, routed database and GDS, in every mode at
the three corners:

=========== ====== ====================================================================
Check       Result Figure
=========== ====== ====================================================================
lock        pass
design      pass
size        pass   logic_cells 44,626, synth_cells 44,691
equiv       pass   6 of 6, synthesized against final netlist (scan_en and test_mode 0)
structure   pass
crossings   pass   14 of 14
placement   pass
macros      pass
grid        pass
routing     pass   5 of 5 (ports now on the pads' Metal5)
antenna     pass
power       pass   100.6 mW on the power-virus run (clock 35.6 mW, pads 40.2 mW)
ir          pass   VDD 3.62 mV (0.30%), VSS 3.22 mV (0.27%) against 1.6%
lvs         pass
corners     pass
parasitics  pass
sdc         pass   31 of 31 with the pin-referenced pad budgets
constrained pass
exceptions  pass
slack       fail   setup -2.41 ns (slow, 160 endpoints); hold -0.92 ns (spi_mosi);
                   shift hold -2.33 ns and rst_n removal -1.44 ns
clocks      fail   clock-pin slew 311 ps at the SDRAM divider (typical); shift port skew
                   2.02 ns; latency 3.21 ns, skew 3.64 ns as sign-off reports them
electrical  fail   219 slew, 24 capacitance and 7 fanout pins over (slow)
gatesim     fail   21 of 24; see ``signoff/pending``
goals       error  bench_decoded_mbps is measured by the bench, which this run left out
=========== ====== ====================================================================

.. image:: r04_ir_vdd.png
   :width: 400

The worst VDD drop sits in the spine east of the centre, at the Viterbi and outer-codec
logic between the east strips, as in run 3; the VSS map is ``r04_ir_vss.png``. The
sign-off setup figure is 0.9 ns worse than the flow's own, because sign-off times the
slow corner with the maximum RC (1.12 times the nominal capacitance).
