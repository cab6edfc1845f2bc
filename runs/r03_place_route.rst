====================================================
Run 3: placement closed, clock tree and global route
====================================================

RTL with the split SPI counters, setup repair after placement, and the clock tree
changes of run 2. Synthesis gave 44,622 cells (logic_cells 44,617) and 9,612
flip-flops, stitched into six scan chains of 1,602 with 3 lockup latches.

.. image:: r03_placed.png
   :width: 400

Placed timing met the trial-netlist target in func and bist:

========================= ========== ========== ========== ==========
Clock (placed, slow)      func WNS   bist WNS   shift WNS  TNS
========================= ========== ========== ========== ==========
core_clk                  +0.065 ns  +0.065 ns  -2.63 ns   0 (func)
sdram_clk                 +2.45 ns   +2.45 ns
car_clk                   +10.31 ns  +10.31 ns
spi_sclk                  +21.2 ns   +21.2 ns
========================= ========== ========== ========== ==========

The worst core_clk paths were the SPI counters again and clock-gate enables::

  0.07 core_clk  u_spi_regs.u_decoded_bits.value[0]_reg -> u_spi_regs.u_decoded_bits.value[22]_reg
  0.07 core_clk  u_viterbi.u_acs.g_butterfly[15].local_active_q_reg -> u_spi_regs.u_busy_cycles.value[1]_reg
  0.12 core_clk  u_time_il.tmcc_load_valid_reg -> clock gate enable

The shift-mode miss came from the ``sdr_clk`` port, driven by the unbuffered core_clk pad
net before the tree. The early sign-off run on this placed database passed lock,
constrained (26 of 26), exceptions (3 of 3) and sdc (31 of 31).

After the clock tree the SDRAM outputs missed hold: the forwarded clock leaves through
the 30 mA pad with 4.62 ns into 8 pF, so data and enables reach their pins before it,
and the repair does not buffer a path that ends at a pad. Fixed chains of
``sg13g2_dlygate4sd3_1`` now stand before every SDRAM pad input. With them, and with the
crossings' hold in shift repaired in two more sessions:

============================== ========= ========= ========== ==========
Figure (placement parasitics)  func slow func fast shift slow shift fast
============================== ========= ========= ========== ==========
core_clk setup WNS             +0.052    +1.590    +8.30      +9.10
hold WNS, every clock          +0.126    +0.029
============================== ========= ========= ========== ==========

core_clk insertion at the slow corner has a median of 3.84 ns, 3.70 to 4.86 ns between
the 5th and 95th percentiles, and 5.49 ns at most. That misses the specification's
3.5 ns insertion and 0.7 ns skew, and is still open.

Global route on this database had no overflow (Metal2 32.9%, Metal3 28.6%, Metal4 14.5%,
Metal5 10.7% used), but setup fell to -2.78 ns (TNS -290.6 ns): long nets driven by
small cells that placement parasitics had underestimated (a ``nor2_1`` in
``bit_deint_delay`` driving 0.17 pF with a 2.2 ns edge), with no repair between the tree
and the router, and 1.17 ns on the buffer after the core_clk pad, whose net also carried
the divider and the three test multiplexers. Detailed routing was not started on it.
