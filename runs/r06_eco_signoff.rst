==========================================================
Run 6: ECO rounds on run 4's routed database, to sign-off
==========================================================

Run 5 brought setup to -0.162 ns in the flow's own timing, but sign-off read the same
database at -0.84 ns. The cause was the extraction. The platform's RC script sets the via
resistances to a tenth of the technology LEF's (2 ohm against 20 ohm a cut), the
database keeps that, and every extraction after it read the vias ten times too fast.
Sign-off also scales the nominal rules' capacitance by 1.12 at the slow corner and by
0.88 at the fast one. With the LEF's cut resistances (``flow/parasitics.tcl``) and the
same scaling (``flow/scale_spef.py``), the ECO's first timing of run 4 read exactly what
sign-off had read::

    eco eco_setup  before slow setup wns  -2.408 tns   -73.657 endpoints 160
    eco eco_setup  before slow hold  wns  -0.920 tns    -2.527 endpoints 5
    eco eco_setup before electrical slew_pad 49 slew 219 fanout 40 capacitance_pad 49 capacitance 24

The ECO (``make flow-eco``, ``flow/eco.tcl``) now runs four rounds, each one session in
one sign-off mode, each ending in an incremental detailed route and a new extraction.

=========== ========== ============ ================================================
Round       Mode       Corners      Repairs
=========== ========== ============ ================================================
eco_setup   func       slow         port delay chains, clock tree, slew on extracted
                                    wires, repair_design, setup, hold
eco_hold    func       fast         hold
eco_shift   shift      slow, fast   hold
eco_finish  func       slow         TopMetal2 stripes at the pad straps, slew,
                                    repair_design, setup, hold
=========== ========== ============ ================================================

What each edit is for:

- Port delay chains. In shift mode every input may change at the clock edge at its pin,
  while the tree reaches the flip-flops 2 to 5 ns later. The scan enable tree missed
  hold at 2,604 SCE pins (worst -1.75 ns, slow) and rst_n missed removal by 1.44 ns.
  Five delay cells after the scan_en pad and four after the rst_n pad, ahead of their
  buffer trees, took shift-mode hold misses from 2,604 endpoints to 36.
- Clock tree. Seven roots of small gated trees drove 16 or 32 sinks, over Liberty's
  fanout limit of 8. Their sinks were split by place into groups of 8 behind a buffer
  each. 17 leaf nets had sinks whose clock edge was over 0.16 ns at the slow corner
  (the SDRAM divider on the root net had 0.39 ns); those sinks got a buffer beside them.
- Slew on extracted wires. The resizer judges the nets it visits by placement
  estimates, which miss the detours around the SRAM strips, so it left 219 slew
  violators. 141 SRAM inputs got a buffer at the pin and 41 nets a buffer at the driver
  (a tree of buffers for the 87 loads of test_mode).
- TopMetal2 stripes. The kit's main deck on run 4's GDS found two TM2.bR markers: a VDD
  stripe of 8 um ran 4.71 um from a VSS pad's strap for 65 um. The stripe is narrowed by
  0.3 um along the strap, on both sides of the die.

- Input pads. After the shift round, the SDRAM data and carrier inputs still missed
  shift-mode hold by up to 0.47 ns (slow) and 0.40 ns (fast), since the resizer does not
  buffer a bidirectional pad's net. The last round put two delay cells in front of the
  first flip-flop behind each of 37 input pads.

Results
-------

Flow timing after each round, on its own extraction scaled as sign-off scales it (the
``eco`` lines of ``build/flow/logs/eco_*.log``):

============================ ============= ============= ============= =============
Figure                       eco_setup     eco_hold      eco_shift     eco_finish
============================ ============= ============= ============= =============
func setup, slow             -0.541 ns     not loaded    not loaded    -0.444 ns
func hold, slow              -0.012 ns     not loaded    not loaded    0
func hold, fast              not loaded    -0.015 ns     not loaded    not loaded
shift hold, slow / fast      not loaded    not loaded    -0.47 / -0.40 not loaded
slew / fanout / capacitance  9 / 6 / 7     0 / 7 / 1     9 / 9 / 9     12 / 3 / 1
cells changed or moved       362           69            198           196
============================ ============= ============= ============= =============

The hold rounds cost setup. eco_finish started from -1.440 ns at the slow corner (102
endpoints) and, after its own edits, repairs and routing, ended at -0.444 ns. Each round
took 35 to 45 minutes on 8 threads, most of it in the detailed router's pin access,
which runs over the whole design twice when antenna diodes are added.

.. image:: r06_final.png
   :width: 400

Sign-off run
------------

``signoff run signoff/oleander_regen.toml -D layout=build/run4eco -j 8 --record`` on
run 6's database and GDS (run 4's synthesized netlist), every check, in every mode at the
three corners, about 65 minutes. Verdict: ``SIGNOFF FAIL``, 24 checks passed.

=========== ====== ====================================================================
Check       Result Figure
=========== ====== ====================================================================
lock        pass
design      pass
size        pass   logic_cells 44,626
bench       pass   17 of 17
coverage    pass
mutants     pass   86.7% of all, 75% of control
gatesim     open   22 of 24 (W8: test=uncorrectable from all ones, and from seed 3 on the
                   final netlist)
equiv       pass   6 of 6
rtl         fail   1,889 of 11,073 registers and 2,124 macro inputs not paired with the
                   RTL (run 4's synthesis; see below)
structure   pass
crossings   pass   14 of 14
placement   pass   56.2% utilization
macros      pass
grid        pass
routing     pass   0 router violations, 4.11 m of wire, 454,215 vias
antenna     pass
power       pass   100.8 mW on the power-virus run (clock 35.8 mW, pads 40.2 mW)
ir          pass   VDD 3.63 mV (0.30%), VSS 3.37 mV (0.28%) against 1.6%
drc         pass   0 markers (main rules and density; 1,050 Pad.fR markers inside the
                   kit's pads noted and not counted; extra rules not run)
lvs         pass   28 of 28
corners     pass
parasitics  pass
slack       open   setup -0.444 ns (slow, func and bist, 38 endpoints); hold met in func
                   and bist at every corner (fast +0.018 ns); shift hold -1.07 ns (slow),
                   -0.59 ns (fast) at 16 sdr_dq inputs
clocks      open   shift port skew 1.80 ns against 1.5 ns; latency 3.31 ns and skew
                   3.46 ns as sign-off reports them; clock-pin slew met
electrical  open   12 slew pins (2.72 ns against 2.51 ns) and 1 or 2 capacitance pins
sdc         pass   31 of 31
constrained pass
exceptions  pass
goals       pass   decoded_mbps 57.03
=========== ====== ====================================================================

Against run 4's sign-off run: setup -2.41 to -0.444 ns (160 to 38 endpoints), func hold
-0.92 ns to met, shift hold -2.33 ns at 2,642 endpoints to -1.07 ns at 16, slew pins 219
to 12, capacitance pins 24 to 1, fanout 7 to 0, clock-pin slew 311 ps to met, port skew
2.02 to 1.80 ns, DRC no verdict to pass.

What is left, and why:

- The 38 setup endpoints are SRAM inputs driven from another wrapper's register, because
  synthesis merged equal registers across wrappers (the BIST address of ``fri1`` drives
  ``stg1``, ``stg0`` and ``srv0``; ``fdi4``'s write data drives ``fdi0`` and ``fdi1``).
  The synthesis of 3c0234d merges only within a wrapper's own input copies.
- Shift-mode hold at ``sdr_dq``. The last round's delay cells went in, and its
  functional setup repair took them out again (``design`` after the edits read
  -2.81 ns). In shift mode these inputs may change at the core_clk pin's edge, while the
  capture registers are clocked about 3 ns later; in func mode the same path has 9 ns of
  input delay after ``sdr_clk``. Not resolved.
- The rtl check. Run 4's synthesis recoded state machines, widened arrays into words,
  moved registers into memory read ports and merged equal registers, so 1,789 RTL
  registers had no partner in the netlist. A synthesis of the same RTL at 3c0234d passes
  the check (11,730 of 11,738 registers proved, 8 on random runs), for 46,324 cells.
- W8, diagnosed after this database was made: the next layout takes the patch.

The project's own checks on this database: ``make check-clocks`` gives core_clk insertion
4.50 ns and skew 3.56 ns at the slow corner (2.68 ns and 2.18 ns at the fast), against
3.5 ns and 0.7 ns; SRAM clock pins spread 0.47 ns. ``make check-ir-map`` maps are
``r06_ir_vdd.png`` and ``r06_ir_vss.png`` (hot spots in the core_clk tree's buffers east of
centre, at (1927, 1123) um for VDD and (1197, 1572) um for VSS). ``make check-sram-pins``
(func mode, sign-off's parasitics) finds no SRAM input with negative hold::

    slow: all hold 4.863 (u_regen_core.u_freq_deint.u_fdi2.u_macro/A_ADDR[4]) setup -0.444
          (u_regen_core.u_time_il.u_stg1.u_macro/B_BIST_ADDR[3]) pins 2620 negative_hold 0 untimed 0 unchecked 18
    fast: all hold 4.757 (u_regen_core.u_freq_deint.u_fdi2.u_macro/A_ADDR[4]) setup 1.547
          (u_regen_core.u_viterbi.u_srv1.u_macro/B_BIST_MEN) pins 2620 negative_hold 0 untimed 0 unchecked 18

The 18 unchecked pins are ``A_BIST_EN`` and ``B_BIST_EN``, which the kit's Liberty gives
no setup or hold check (weakness W9). No hold buffer was needed at any SRAM pin.

Not run on this database: the scan-shift simulation (run 3's final netlist passed it), the
four-state check (RTL, unchanged), the strict antenna deck from the sign-off tool's
closing notes, and the kit's extra DRC rules.
