============================================
Run 5: timing ECO on run 4's routed database
============================================

``make flow-eco`` (``flow/eco.tcl``) on a copy of run 4's final database and its
extracted SPEF: fillers removed, repair of slew, capacitance and fanout, then setup and
hold repair on the extracted parasitics at the slow corner, detailed placement of the
changed cells only, incremental global route, detailed route of the touched nets, fill,
and extraction again. It ran twice, the second time on the first one's output, about
25 minutes a round on 8 threads. Figures are the flow's own timing on the nominal SPEF,
one corner a session; no sign-off run and no GDS were made from it yet.

===================================== =============== =============== ===============
Figure                                run 4           after round 1   after round 2
===================================== =============== =============== ===============
setup WNS / TNS, slow (func and bist) -1.476 / -23.70 -0.401 / -4.05  -0.162 / -1.07
hold WNS, slow                        -0.918          +0.033          +0.03
hold WNS, fast                        -0.446          -0.098          -0.10
shift-mode hold, slow / fast          -2.19 / -1.13   unchanged       -2.18 / -1.12
slew violators (and 49 output pads)   134             111             107
fanout violators                      41              11              8
detailed-router markers at the end    0               0               0
antenna nets at the end               0               0               0
===================================== =============== =============== ===============

Round 1 added 68 buffers for slew and fanout and resized 51 cells for setup; 146 nets
were rerouted. What is left: the BIST write strobe from fri1's wrapper into fri0
(-0.162 ns) and srv1's BIST read strobe into three SRAMs, which the resizer could not
fix because one register drives SRAMs across a strip; three hold paths in the outer
codec and the re-encoder at the fast corner (the stage loads the slow corner only, since
with both corners in one session the generated clocks' latencies mix); and the shift
mode, which the flow's constraints do not repair.
