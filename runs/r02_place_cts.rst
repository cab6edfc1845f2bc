=========================================
Run 2: placement with the new outer codec
=========================================

The outer codec's pipelined version took the placed setup WNS from -7.01 ns to
-1.054 ns (TNS -40.3 ns, 64 endpoints). Synthesis gave 44,762 cells (logic_cells
44,757) and 9,604 flip-flops, and placement reached 61% utilization.

Every failing endpoint was in the two 32-bit SPI counters, 56 cells from
``u_viterbi.decoded_valid_q_reg`` through a ripple increment and the saturation
multiplexer. ABC's delay target at 100%, 50% and 30% of the period gave the same
netlist, so the fix went into the RTL: every count event is registered, and the upper
16 bits are formed by carry select.

The first clock tree on this database missed badly:

============================== ==============================================
Figure                         Value
============================== ==============================================
core_clk latency (slow)        2.56 to 5.30 ns, skew 2.9 ns
Setup WNS after repair         -1.82 ns
Hold WNS                       -7.66 ns at ``sdr_dq``, 1,832 endpoints
============================== ==============================================

Buffers every 100 um made chains of 18 ``buf_16`` from root to leaf, and gated branches
were not balanced against free ones. The divider register was a leaf of core_clk, so the
SDRAM tree hung 2.5 ns behind it. The hold figure is not real: with both corners in one
session, the fast-corner check used the slow latency of the generated clock. The tree now
uses 200 um buffer spacing and level balancing, the divider's clock pin moves to the pad
net, and hold repair runs in its own session at the fast corner.
