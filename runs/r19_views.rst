======================================================
Run 19: hand-off views and the core clock's duty cycle
======================================================

This record gives the hand-off views of run 19's final
database (flow of c597258, signed off as run 19s) with ``make views``, reads them back
with ``make views-check`` against run 19's sign-off report, and times the func and bist
modes with the core_clk waveform moved off 50% with ``make duty-cycle``. The scripts are
``mk/views.mk``, ``scripts/views_*.tcl``, ``scripts/views_*.py`` and
``scripts/duty_cycle.tcl``, run on fb983ce. Each make variable names one input
(``VIEWS_DB``, ``VIEWS_DEF``, ``VIEWS_GDS``, ``VIEWS_SPEF`` from ``FLOW_BUILD``, and
``VIEWS_SIGNOFF`` for the sign-off run), and the views follow those files without
making them, so ``make flow-gds`` must come first.

The views
=========

===================================== ===================================================== ==========
File (``build/views/``)               Made by                                               Size
===================================== ===================================================== ==========
``oleander_regen.gds``                the flow's GDS, copied once the seal ring (3,149 um   174.3 MB
                                      square at the die edge) and fill on Activ, GatPoly,
                                      Metal1 to Metal5, TopMetal1 and TopMetal2 are found
``oleander_regen.lef``                ``write_abstract_lef``                                869 kB
``oleander_regen.v``, ``.pg.v``       ``write_verilog``, without and with supply pins;      10.8 MB,
                                      cells without a signal pin (fill, pad fillers,        13.0 MB
                                      corners) left out
``oleander_regen_CORNER.spef``        the flow's nominal extraction with ``*C_UNIT`` set    72.9 MB
                                      to 1.12, 1 and 0.88 pF                                each
``oleander_regen_MODE.sdc``           ``write_sdc`` after the mode's SDC files, nothing     25 to 26 kB
                                      sourced, with the analysis type added
``oleander_regen_CORNER.lib``         ``write_timing_model`` in the func mode, one corner   35 kB each
                                      a session
===================================== ===================================================== ==========

For the SPEF we took the flow's own extraction (``final.spef``, the last round's, with
the kit's cut resistances), because sign-off extracts the same database with the same
rules and scales only the header's capacitance unit by corner. The three views equal
sign-off's parasitics of run 19s line for line but for the ``*DATE`` line, so the
read-back times the very parasitics that sign-off timed. The SDC views hold no
``-reference_pin``, which ``write_sdc`` drops: in these modes every port delay counts
from its clock (``at_mean_arrival sdr_clk`` finds no register on sdr_clk), and the
script stops if a reference pin is ever chosen.

The LEF and the three Liberty models are committed under ``views/``, each with a first
line that names its generator. Two more builds into other folders gave files equal byte
for byte to the first. ``make views views-check duty-cycle -j2`` into an empty folder
took 11 minutes 23 seconds.

Read-back
=========

Each mode's SDC with each corner's SPEF and the netlist, in a plain OpenSTA session
(``sta``, Liberty of the corner, no database), gives sign-off's worst slack exactly. The
tolerance of ``views-check`` is 3 ps. The timer finds 1,060 drivers without
parasitics, all of them expected: 968 dummy loads of the tree builder (``clkload*``),
which drive no net, and the 92 ports and pad pins on the board side. ns:

===== ================ ======================= =======================
Mode  Corner           Setup, view / sign-off  Hold, view / sign-off
===== ================ ======================= =======================
func  slow_1p08V_125C  +0.0676 / +0.0676       +0.1246 / +0.1246
func  typ_1p20V_25C    +1.4446 / +1.4446       +0.0871 / +0.0871
func  fast_1p32V_m40C  +2.0471 / +2.0471       +0.0249 / +0.0249
shift slow_1p08V_125C  +0.1304 / +0.1304       +0.1246 / +0.1246
shift typ_1p20V_25C    +6.0671 / +6.0671       +0.0870 / +0.0870
shift fast_1p32V_m40C  +9.1490 / +9.1490       +0.0400 / +0.0400
bist  slow_1p08V_125C  +0.0676 / +0.0676       +0.1246 / +0.1246
bist  typ_1p20V_25C    +1.4446 / +1.4446       +0.0871 / +0.0871
bist  fast_1p32V_m40C  +2.0471 / +2.0471       +0.0249 / +0.0249
===== ================ ======================= =======================

The LEF reads into a fresh database over the kit's technology LEF as one block of
3,149 x 3,149 um with 76 signal pins and 4 supply pins (VDD, VSS, IOVDD, IOVSS), as the
die and the pad list of the specification give.

The Liberty model
-----------------

``write_timing_model`` takes the derates and the port delays out before it times, and
leaves clock uncertainty to the user, so the model's margins are underated. The check
therefore sets each arc's slack (period less the SDC budget, the margin and the clock's
uncertainty) against the netlist's slack at that port with the derates unset, and the
budget itself against the derated slack (tolerance 10 ps). Every arc that the func
SDC budgets, 54 a corner (setup and hold of the carrier inputs, spi_cs_n and spi_mosi,
and the maximum output delay of the carrier outputs and spi_miso), agrees within 1 ps
at each corner and holds its budget. Two lines of the slow corner::

    car_in_valid setup against car_clk: margin 6.029 ns, slack 10.008 ns against 10.008 ns
      in the netlist (0 ps apart), 9.564 ns with derates
    car_out_valid output against car_clk: clock to output 7.688 ns at 5 pF, slack 9.849 ns
      against 9.849 ns in the netlist (0 ps apart), 9.465 ns with derates

The model also has arcs that the SDC gives no port budget: rst_n to core_clk and
sdram_clk (a maximum delay), and car_in_data[5:0] to core_clk on the falling edge (the
scan inputs, under their maximum delay). Three kinds of budget are not in it:

- The SDRAM port. Its delays count from sdr_clk, a clock that the chip makes and
  forwards, and the timer relates arcs only to clocks defined on input ports: the
  sdr_* outputs and sdr_dq inputs get no arc, and the forwarded clock came out related
  to its own port, which ``scripts/views_model.py`` removes (two arcs a corner).
- Minimum output delays (output hold). The model has no minimum clock-to-output table.
- Derated timing, as above.

The SDRAM port and the output hold are judged only in the netlist read-back, where they
hold (SDRAM output hold +0.025 ns at the fast corner on sdr_we_n). The SDC sets no
driving cell: every input, the clocks among them, has the board's 1.0 ns edge, and the
model's margins are for that edge.

Duty cycle of core_clk
======================

The SRAM inputs are launched on the falling edge (review item R4), so half-cycle paths
have the high or the low time of core_clk. ``scripts/duty_cycle.tcl`` reads the final
database with sign-off's parasitics of the corner and the mode's SDC files, one session a
mode and corner, redefines core_clk with its high time moved in 1% steps from 50% until
a path fails each way (30% and 70% at most), and times 45% and 55% in any case. The
redefined clock keeps its uncertainty, exceptions and generated clocks: at 50% it gives
the mode's own slack, which the script checks. sdram_clk divides the rising edges, so its
waveform does not change.

Worst slack (ns), func and bist alike:

====== ====================================== ====================================
High   Slow: setup / hold                     Fast: setup / hold
====== ====================================== ====================================
45%    -0.196 (u_srv0 macro_bist_write) /     +2.464 / +0.025
       +0.125
47%    -0.029 (u_srv0 macro_bist_write) /     +2.297 / +0.025
       +0.125
48%    +0.054 / +0.125                        +2.214 / +0.025
50%    +0.068 / +0.125                        +2.047 / +0.025
55%    +0.068 / +0.125                        +1.630 / +0.025
56%    -0.014 (u_fdi4 A_BIST_DIN[0]) / +0.125 +1.547 / +0.025
====== ====================================== ====================================

Every path is met from 48% to 55% high at the slow corner, and from 30% to 70% (the
walk's ends) at the fast one, so the chip's range is 48% to 55%; between the steps the
slack is linear, which puts the limits at about 47.4% and 55.8%. A 45/55 clock meets
timing at 55% high but not at 45%. The low side ends at the rising-edge paths into the
falling-edge BIST write registers of the wrappers (``u_srv0.macro_bist_write_reg``,
0.221 ns at 50%), the high side at the falling-edge launch into FDI4's
``A_BIST_DIN[0]`` (0.486 ns at 50%, the same figure as the SRAM pin check of run 19).
Each 1% of duty moves a half-cycle path by 83 ps. Hold does not move: the worst hold
paths are same-edge paths.

The jitter in the setup uncertainty
-----------------------------------

core_clk's setup uncertainty of 0.25 ns is 3% of its 8.333 ns period, the share that the
other clocks also have (0.5 ns of 16.667 ns, 0.923 of 30.76 and 1.5 of 50). Sign-off
propagates the tree and derates every cell and net by 5% early and late, so skew and
on-chip variation are inside the paths already, and the uncertainty is left for what
the timer cannot see: the jitter of the clock at the pad. A setup check between two
rising edges fails when one period comes short, so 0.25 ns holds a period jitter of
0.25 ns peak. For random jitter exceeded once in 10^12 cycles (7 standard deviations on
one side) that is 36 ps rms. The half-cycle paths see the high or low time instead, and
the SDC's waveform is fixed at 50%, so the same 0.25 ns would also have to hold the duty
error, 3% with no jitter at all (47% to 53%). The sweep keeps the 0.25 ns on every
setup check and finds room beyond it for about 2.6% of duty error on the low side and
5.8% on the high side, so the board clock may have both that period jitter and a high
time of 48% to 55%. The hold uncertainty (0.05 ns) holds no
jitter, because a same-edge hold check sees none.

Not checked
===========

- Minimum pulse width was not part of the sweep. Sign-off judges it at 50% only.
- The fast corner's range was not walked past 30% and 70%. The typical corner was not
  swept.
- The views were built from run 19's final database, not from a clean rebuild.
- Each part of ``views-check`` was seen to fail once on a bad input: a report figure
  moved by 10 ps, a model margin raised by 0.1 ns, a die of 3,111 um, a SPEF of another
  corner, and for the GDS check the flow's GDS before the seal ring and fill.
