===========================
Run 1: first full placement
===========================

The complete chip (every unit but a re-encoder written minutes later, taken at its first
version) went through synthesis, floorplan, pads, macros, the power grid, scan and
placement at 8.333 ns.

============================== ==============================================
Figure                         Value
============================== ==============================================
Cells after synthesis          43,299 (logic_cells 43,294), 8,967 flip-flops
Clock gates                    227
Tie cells                      4,915 high, 489 low
Scan                           9,066 scan flip-flops in 6 chains, 3 lockup
                               latches
Utilization                    60% (cells and macros over the core)
Setup WNS / TNS (func, slow)   -7.01 ns / -1,404 ns
============================== ==============================================

Of the 665 failing endpoints, 615 were inside ``outer_codec``: 94 cells from the byte
assembly to the word registers of BYD and BYI. 31 ran from the Viterbi into the SPI
decoded-bit counter (64 cells), and 2 from the SPI configuration into ``freq_reint``.
The outer codec's byte decisions were then spread over four register stages, and its
patch pipeline over eight (its own unit synthesis gave +1.46 ns after buffering).

The placer's routability loop ended with 20% of its tiles over capacity. The global
router's layer derating had been set before placement, and the placer reads it, so it
moved to the routing stage. The scan inputs ``car_in_data[5:0]`` showed -8.8 ns into
the chain heads because the car_clk to core_clk crossing bound applied to them. They got
a bound of one car_clk period of their own.
