=====================================================
Run 15: the whole chip again, the clock mux copy
=====================================================

Run 15 is the flow of 8b84004 from synthesis, on a machine that came up without the
build folder: run 13's and run 14's databases were lost with the old one, so run 14's
ECO rounds, which had not ended, cannot be resumed. Run 15 carries the clock tree of
run 14 (ea45b83) and one change in the clock-tree stage.

The dangling clock mux copy
===========================

Run 13's sign-off structure check failed on A1 of
``clone_1_u_regen_core.u_clock_reset.u_sdram_clock_mux.u_mux``, and the supply stage of
6973413, which removed that cell from the routed database, left two Metal1 Min_Area
markers at its wire stubs. The record of run 13 put the copy down to the resizer's gate
cloning in the clock-tree stage's setup repair. That was wrong, as this run showed:

* 4e7e7ae gave that repair ``-skip_gate_cloning`` and a check (FLW-0082) that stops the
  stage if a copy of a clock mux is left. Run 15's first clock-tree stage stopped on it,
  with the copy in place.
* A probe of the stage's script (the tree alone, run 15's ``placed.odb``, 4 threads)
  listed the ``clone*`` cells before and after ``clock_tree_synthesis``: none before,
  two after. The tree builder gives the macro and register sinks of a gated clock
  separate drivers by copying the driving gate. It made
  ``clone_1__71526_`` (an ``sg13g2_slgcp_1`` that drives ``scan_lockup_4``, complete)
  and the SDRAM clock mux copy, whose A1 is on no net and whose output net
  ``clonenet_1_pad_sdr_clk`` has no load from the moment it is made. Both were unchanged
  through the trunk, the fanout split and up to the repair.
* 8b84004 takes ``-skip_gate_cloning`` back and removes, right after the tree is built,
  every copy whose output has no load, with its output net. No wire exists at that point,
  so no stub is left. The second clock-tree stage of run 15 logged
  ``FLW-0083 removed clone_1_u_regen_core.u_clock_reset.u_sdram_clock_mux.u_mux`` and
  passed the FLW-0082 check after repair; ``clone_1__71526_`` stays.

Figures so far (8b84004)
========================

================================ ==============================================
Synthesis                        46,721 cells, 46,716 logic cells, 10,539 flip-flops
                                 (run 13: 46,716 logic cells)
Clock-tree stage, setup repair   from -0.366 ns (28 endpoints) to -0.123 ns at 7,
                                 worst ``u_sdram_ctrl.dq_in_q[1]_reg/D``; slow corner,
                                 placement estimates
Clock-tree stage, hold repair    265 endpoints from -1.902 ns; 382 hold buffers
                                 (run 14: 383)
================================ ==============================================

Synthesis to the end of the clock-tree stage took about 9 minutes at 8 threads. The run
was in global route when this was written; its later stages, the ECO rounds, the GDS and
a sign-off run had not been run. The sdr_dq input setup miss at the clock-tree stage
(-0.123 ns) is the one that run 14's record names: the SDRAM delay cells were sized on
the older tree.
