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

Flow, from synthesis to GDS (8b84004)
=====================================

The run was made again from synthesis on a later machine, which had also lost the build
folder, with ``make flow-gds FLOW_BUILD=build/run15`` at the flow's pinned thread counts
(8, and 14 for routing and the ECO rounds). Synthesis to GDS took 2 h 4 min, from 18:01
to 20:05, the last 90 minutes beside a second layout run.

================================ ==============================================
Synthesis                        46,721 cells, 46,716 logic cells, 10,539 flip-flops
Clock-tree stage, setup repair   from -0.366 ns (28 endpoints) to -0.123 ns at 7,
                                 worst ``u_sdram_ctrl.dq_in_q[1]_reg/D``
Clock-tree stage, hold repair    382 hold buffers (run 14: 383)
Global route                     overflow 0, 15% of the resources; repair from
                                 -1.911 ns (72 endpoints) to met (+0.041 ns)
Detailed route                   0 violations, 0 antenna violations
Routed, before the ECO rounds    setup -3.146 ns (80 endpoints, TNS -75.5) on the
                                 extraction; 193 slew and 55 capacitance misses
Utilization                      54.0% placed, 57.5% routed, 57.7% final
================================ ==============================================

The setup misses after detailed routing were long nets from weak gates. The worst,
``u_freq_reint`` ``return_tag[4]`` to ``queue[3][5]``, had an ``o21ai_1`` driving 0.30 pF
at a 4.37 ns slew. The ECO rounds buffered or resized them:

=============== ====== ====== ================================ ===========================
Round           Mode   Corner Before                           After
=============== ====== ====== ================================ ===========================
eco_setup       func   slow   setup -3.146 (80), hold -0.125   setup -0.455 (8), hold 0
                              (34)
eco_hold        func   fast   hold -0.059 (50)                 hold 0
eco_shift       shift  both   slow hold -0.374 (5)             setup 0, hold 0
eco_finish      func   slow   setup -0.457 (8)                 setup -1.118 (13)
eco_last_setup  func   slow   setup -1.118 (13)                setup -0.689 (7)
eco_last_shift  shift  both   met                              met
eco_last_hold   func   fast   met                              met
eco_trim_shift  shift  both   met                              met
eco_trim_setup  func   slow   setup -0.233 (3)                 setup 0, hold 0
eco_trim_hold   func   fast   met                              met
=============== ====== ====== ================================ ===========================

Slack in ns on each round's own extraction, failing endpoints in brackets. Run 13's
rounds ended at -0.559 ns (41) before its last hold round. With run 14's tree the
clock-gated branches and the flat register tree arrive close enough that the last setup
round met and its hold round added nothing. The supply stage removed no cell, since the
dangling clock mux copy no longer reaches it.

Sign-off
========

``signoff run signoff/oleander_regen.toml -D layout=build/run15 -j 12 --record``, from a
clean worktree of 922f715 (the bench at that commit, which ends the mode 3 part of
``test=mode_two_three`` once its 1,400 writes are in), 51 minutes beside run 16's ECO
rounds. The last line:

::

    SIGNOFF PASS oleander_regen: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================ ============================================ ===========
Figure                           Run 15 (sign-off)                            Run 13
================================ ============================================ ===========
Setup, func and bist             slow +0.052, typical +1.252, fast +1.916 ns  slow -1.279
Setup, shift                     slow +2.902, typical +7.811, fast +10.272 ns +2.597
Hold, func and bist              slow +0.042, typical +0.051, fast +0.024 ns  +0.037 fast
Hold, shift                      slow +0.042, typical +0.051, fast +0.024 ns  met
Slew, capacitance, fanout        0 pins over (49 listed pad pins aside)       1 slew pin
IR drop at 114.75 mW             VDD 0.358% (4.30 mV), VSS 0.302% (3.63 mV)   0.39%, 0.35%
DRC, LVS, antennas               0 markers, 28 of 28, 0 nets                  2 Min_Area
Routing                          0 violations, 0 opens, 0 shorts              2 markers
Clock slew                       119.7 ps (150 ps)                            -
Port skew, shift core_clk        1.113 ns (1.5 ns)                            -
Bench                            17 of 17, 30.9 s, decoded_mbps 57.03         47 s
Coverage                         98.43% lines, 96.35% branches                same
Mutants                          26 of 30, 15 of 20                           same
synth_cells, logic_cells         46,797, 46,732                               46,797
Utilization                      57.7% (1.290 mm2 cells, 1.786 mm2 macros)    58.8%
Core, die                        2,308.3 x 2,309.6 um, 3,111 um (9.68 mm2)    same
================================ ============================================ ===========

The worst setup path is ``u_mem_bist.bist_write_reg`` to ``u_stg0.macro_bist_read_reg``
and the worst fast hold ``u_outer_codec.packet_failed_reg`` to
``size_frame_sum[16]_reg/SCD``. DRC ran the main rules and density (591 rules). The kit's
extra rules were not run, and the 1,050 Pad.fR markers inside the kit's pads are not
counted. The drop maps are ``r15_ir_vdd.png`` and ``r15_ir_vss.png``. The worst drops are
at clock buffers, ``clkbuf_6_11_0__03189_`` at (2,215, 1,123) um for VDD and
``clkbuf_7_35__f_pad_core_clk_regs`` at (1,201, 1,474) um for VSS.

Own checks
==========

================================ ==============================================================
Check                            Result on run 15
================================ ==============================================================
check-floorplan (final.odb)      pass: utilization 57.7% (56% planned), keep-outs, pad sides,
                                 macro orientation, 6 chains of 1,754 to 1,757
check-scan (final.v)             pass: every chain flushed, 3,556 cycles each
check-sram-pins                  slow: hold at least 3.962 ns, setup at least 0.190 ns; fast:
                                 4.264 and 1.916 ns, over 4,046 pins
check-clocks (sign-off SPEF)     fails: core_clk insertion 3.949 ns (3.5), skew 2.114 ns
                                 (0.7) slow; skew 1.434 ns fast
================================ ==============================================================

The clock targets are missed by two groups of sinks. The SDRAM divider register is
clocked early (1.835 ns) on purpose. The falling-edge registers that launch every SRAM
input (1,150 of them) come late. On run 15's global-route estimates the rising-edge
registers mostly span 2.64 to 3.3 ns at the slow corner, while the falling-edge ones span 3.5
to 4.2 ns. Most of that is the core_clk pad itself. With the board's 1.0 ns input
transition its falling output at the slow corner takes 1.380 ns against 0.166 ns rising.
The tree below it cannot take that back, and the skew target of 0.7 ns cannot be met
across both edges with this pad.

Not run
=======

The kit's extra DRC rules, and any check inside the kit's pads and SRAM macros. The
bench's seconds depend on the machine's load: 30.9 s here, 47 s in run 13's sign-off.
