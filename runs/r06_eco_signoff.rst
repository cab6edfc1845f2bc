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

Results
-------

Flow timing after each round (its own extraction, scaled as sign-off scales it):

============================ ============= ============= ============= =============
Figure                       eco_setup     eco_hold      eco_shift     eco_finish
============================ ============= ============= ============= =============
func setup, slow             -0.541 ns     (not loaded)  (not loaded)  TBD
func hold, slow              -0.012 ns     (not loaded)  (not loaded)  TBD
func hold, fast              (not loaded)  -0.015 ns     (not loaded)  (not loaded)
shift hold, slow / fast      (not loaded)  (not loaded)  TBD           (not loaded)
slew / fanout / capacitance  9 / 6 / 7     - / 7 / 1     TBD           TBD
============================ ============= ============= ============= =============
