=======================================
Cell counts and the choice of ACS_UNITS
=======================================

The first synthesis of the complete chip (run 1) gave 43,294 logic cells with
ACS_UNITS = 32. The count of each unit below comes from a synthesis that keeps the units
apart (run 3's RTL, ``make flow-units``), so it adds up to more than the flat netlist's
44,617 (run 3) or 44,610 (run 4).

============== ======= ====== ==========
Unit           Cells   Flops  Plan
============== ======= ====== ==========
outer_codec    15,480  2,558  6,000
viterbi        12,789  1,780  9,000
time_il        3,531   727    2,300
reencoder      3,231   1,459  2,500
bit_deint      2,071   380
freq_deint     1,931   664
freq_reint     1,654   443
spi_regs       1,479   419
carrier_in     1,251   413
tmcc_regen     1,132   281
sdram_ctrl     618     227
carrier_out    353     125
top level      344     200
mem_bist       216     48
soft_demap     191     37
clock_reset    42      11
total          46,313  9,772
============== ======= ====== ==========

The Viterbi decoder alone, synthesized at each allowed unit count (Yosys and ABC at the
slow corner, without scan or buffering), and the chip that each would give:

========= ============= ================ ============================ =====================
ACS_UNITS Viterbi cells Chip (estimate)  Decoded rate, power virus    Goal
========= ============= ================ ============================ =====================
16        9,110         about 42,600     28.3 Mbit/s (block formula)  54 Mbit/s: missed
32        11,090        44,610 (run 4)   57.03 Mbit/s (bench)         54 Mbit/s: met
64        13,256        about 46,800     66 Mbit/s (traceback-bound)  54 Mbit/s: met
========= ============= ================ ============================ =====================

Sixteen units come nearest the planned 31,000 cells, but cannot reach the decoded-rate
goal of 54 Mbit/s that the specification sets, and 64 units cost the most cells for a
rate that the traceback limits. ACS_UNITS stays at 32. Every count is well above the
plan's 31,000 and below the 62,000 ceiling: the outer codec is 2.6 times its budget,
mostly from the pipelined byte decisions and patch address units that closed its timing.
