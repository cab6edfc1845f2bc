=====================================================
Run 23: symbol strobes through resets, BIST enable
=====================================================

Run 23 is the chip built by ``make flow-gds`` from bbc7251 in a fresh checkout with an
empty build folder, at 8 threads a stage and 14 for detailed routing and the ECO rounds.
Against run 21 (release 1.0) it carries three changes:

- RTL. Every ``car_in_sym`` gives one symbol strobe (332b464). Before, a symbol start
  inside a carrier reset or a BIST run gave none, so the TMCC frame position, and with it
  the packet boundaries and the dispersal phase, fell one symbol behind the input for
  each such start while the lock was kept. ``carrier_out`` now drops the carriers that the
  output buffer sends while its port is in reset, and ``time_il`` counts strobes from
  ``rst_n`` alone and writes the TMCC word of every pass (bbc7251).
- Constraints. The BIST case analysis sits on the 14 SRAM wrappers' own BIST enable
  registers, so the half-cycle paths from ``mem_bist``'s enable register into them are
  timed in the func and bist modes (332b464).
- Sign-off configuration. The power, IR drop and pad currents are taken over the virus
  run's power window, from symbol 19 to the end of the input (b0bcde7).

Run 22
======

Run 22 was the same build from 332b464, with the first RTL change alone. It reached the
ECO rounds: global route at +0.030 ns after repair with no overflow, detailed routing
with 0 violations, and eco_setup and eco_hold done. It was stopped in eco_shift, because
the bench's new run ``test=reset_strobes`` found two faults of 332b464 on the RTL:

- an output symbol of a few carriers left the chip as soon as a carrier reset ended, one
  for each strobe given while it was held, since the output buffer had started those
  symbols and waited on ``carrier_out``'s closed port;
- after a BIST run across a strobe, the time-interleave rows stayed one symbol behind the
  chip's symbol number, since ``time_il`` counted strobes under the stream reset, and the
  TMCC words of the symbols around the BIST were not written, since a pass without
  carriers wrote no TMCC word.

bbc7251 mends both, and run 23 was started from it.

Build and sign-off ECO round
============================

Run 23 started at 23:37 from bbc7251 and wrote its first GDS at 02:58. Global route ended
at +0.024 ns after repair with no overflow, and detailed routing with 0 violations. Cells
that each round added, removed or resized (``scripts/eco_edits.py build/flow``, antenna
diodes apart):

===================== ===== ======= ======= ======
Round                 Added Removed Resized Diodes
===================== ===== ======= ======= ======
eco_setup             327   0       38      +232
eco_hold              80    0       0       0
eco_shift             6     0       1       0
eco_finish            104   0       14      +21
eco_last_setup        2     0       11      +2
eco_last_shift        2     0       0       0
eco_last_hold         0     0       0       0
eco_trim_shift        3     0       0       0
eco_trim_setup        3     0       3       0
eco_close_electrical  0     0       0       0
eco_close_hold        0     0       0       0
eco_clock             861   297     6       +8
eco_clock_shift       1     0       1       +2
eco_clock_hold        197   0       0       0
eco_clock_trim        273   3       6       +2
eco_clock_trim2       13    15      5       +4
eco_clock_trim2_shift 53    0       0       0
eco_clean             0     39      2       -177
eco_signoff           2     0       2       0
===================== ===== ======= ======= ======

Three rounds edited no cell on this build (eco_last_hold, eco_close_electrical,
eco_close_hold). The cleaning round ended at -0.060 ns of setup at the slow corner on its
routed wires, and sign-off's slack check on that database (``signoff run --only
parasitics,slack``) failed two ways::

    fail setup/func/slow_1p08V_125C: -0.060271 ns (at least 0), u_regen_core.u_mem_bist.bist_enable_reg/Q
         to u_regen_core.u_outer_codec.u_byd.macro_bist_enable_reg/D; 1 of 23924 endpoints miss
    fail output_hold/func/fast_1p32V_m40C: -0.037446 ns (at least 0), u_regen_core.u_sdram_ctrl.sdr_cas_n_reg/Q
         to sdr_cas_n; 2 of 48 endpoints miss, by 0.03804 ns in all

The first is the half-cycle path that 332b464 made timed in func: ``mem_bist`` sits in
the middle of the die and ``u_byd`` in the south-east, and the path ran through seven
repair buffers, one a ``sg13g2_buf_2`` of 0.525 ns with 8 loads. The second is the
SDRAM port's output hold, which no round after eco_clock_hold times at the fast corner
alone, while the balance rounds after it move register clocks.

A sign-off round, eco_signoff (``flow/eco_signoff.tcl``, c696b47 to cc69507), now follows
the cleaning round. As the incremental router opens it takes every buffer of the BIST
enable tree below ``sg13g2_buf_8`` to it (the first try resized after the parasitics
were read and stopped with EST-0104). It then repairs hold at the fast corner alone and
puts delay cells at the pad input of each SDRAM output below 0.04 ns of hold, since the
resizer and eco_last.tcl's delay cells leave output ports alone (the second try repaired
nothing at sdr_cas_n)::

    eco eco_signoff BIST enable tree: fanout32477 sg13g2_buf_4 to sg13g2_buf_8
    eco eco_signoff BIST enable tree: fanout32256 sg13g2_buf_2 to sg13g2_buf_8
    eco eco_signoff sdr_cas_n: 1 delay cells, hold slack 0.055 ns, setup slack 7.189 ns
    eco eco_signoff sdr_cs_n: 1 delay cells, hold slack 0.098 ns, setup slack 7.152 ns

The round, the final stage and the GDS were rebuilt in the run's own checkout (stamps
hold input content, so nothing before eco_signoff ran again), and the GDS was written at
03:28. Sign-off's slack check then passed, setup +0.056 ns and hold +0.039 ns.

Sign-off
========

As for run 21, a ``--record`` run of the groups that give figures (18 passed, SIGNOFF
PARTIAL) on 438c85e wrote ``runs/signoff.csv`` (7cf1d7f), and the release run,
``signoff run signoff/oleander_regen.toml --release -j 9``, started on 438c85e and read
that record at its end::

    PASS  drc          3 of 3 items passed, 2243 s
    PASS  gatesim      24 of 24 items passed, 2884 s
    PASS  lvs          27 of 27 items passed, 2991 s
    PASS  mutants      2 of 2 items passed, 3032 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oleander_regen: 31 passed; not applicable: frozen, levels, faults

Both runs were made in a checkout of main whose ``build/flow`` is run 23's flow folder.
The RTL and constraints there are bbc7251's, and the flow scripts cc69507's, which the
build used.

Worst slack, setup / hold (ns):

======= ================= ================= ================= ======================
Mode    Slow              Typical           Fast              Run 21, slow and fast
======= ================= ================= ================= ======================
func    +0.056 / +0.146   +1.585 / +0.077   +2.194 / +0.039   +0.069 / +0.029
shift   +1.541 / +0.144   +6.872 / +0.077   +9.656 / +0.041   +0.223 / +0.041
bist    +0.056 / +0.146   +1.585 / +0.077   +2.194 / +0.039   +0.069 / +0.029
======= ================= ================= ================= ======================

The fast hold figure in func and bist is the SDRAM port's output hold at ``sdr_cas_n``
(+0.039 ns, behind eco_signoff's delay cell); register hold at the fast corner is
+0.041 ns. The slow setup path runs inside ``u_time_il`` (``slot_rx_write_address[2]``
to ``[21]``). The BIST enable paths into the 14 wrappers are timed in func and bist.

================================ ================== ==================
Figure                           Run 23             Run 21
================================ ================== ==================
Global route WNS, overflow       +0.024 ns, 0       -0.48 ns, 0
Detailed route violations        0                  0
Power (virus, typical)           126.59 mW          124.04 mW
Power window                     5,044 to 6,863 us  whole run
IR drop VDD, VSS                 4.39 mV, 3.83 mV   4.76 mV, 4.39 mV
IR drop, per cent of 1.2 V       0.366%, 0.319%     0.397%, 0.366%
Utilization                      56.4%              56.8%
Placed cells                     70,414             72,310
Cell area                        1.318 mm2          1.339 mm2
Wire length                      4.342 m            4.299 m
logic_cells, decoded_mbps        46,912, 56.87      46,732, 57.03
================================ ================== ==================

Run 21's power and drop averaged its whole virus run, of which only the last symbols had
the RS decoder at work; run 23's are taken over the power window. At 1.25 times the
virus power the drops are 5.49 and 4.79 mV, against 24 mV. In the release, coverage is
98.4% of lines and 96.3% of branches by the bench's own twelve runs. Mutants: 26 of 30
caught over all modules and 15 of 20 in control logic, with nine survivors; the ninth,
``carrier_out``'s ``aligned`` stuck at 1, is caught by the extra run
``test=reset_strobes``, which a release leaves out (``make check`` with the extra runs
catches 16 of 20 in control logic).

Project checks
==============

Run on the release run's parasitics and ``ir`` folder, one at a time rather than by
``make signoff``, since the flow folder belongs to another checkout:

================= ======================================================================
Check             Result on run 23
================= ======================================================================
check-fourstate   pass
check-scan        pass, 6 chains of 1,756 to 1,758, every chain flushed
check-clocks      **fail**: core_clk insertion 3.545 ns at the slow corner, over the
                  3.5 ns limit, at the scan lockup latch ``scan_lockup_4`` (its
                  falling-edge GATE_N); registers 2.983 to 3.545 ns, skew 0.562 ns
                  slow; 1.956 to 2.524, skew 0.568 typical; 1.361 to 1.966, skew 0.605
                  fast. Listed in ``signoff/pending``
check-ir-map      maps ``r23_ir_vdd.png``, ``r23_ir_vss.png`` (4.39 and 3.83 mV)
check-floorplan   pass, utilization 56.4%, 987 cells drive nothing, all dummy loads
check-sram-pins   pass, slow hold at least 3.669 ns, setup at least 0.605 ns (FDI4's
                  ``A_BIST_DIN[0]``); fast hold at least 4.222 ns
check-current     pass, worst 48.4% of the limit at 1.25 times virus current (Metal1);
                  Metal3 to TopMetal2 at most 13.2%, pad connections at most 2.0%
views-check       pass, 185 items
================= ======================================================================

The lockup latch's miss was found after the release run, and no round was run for it:
a clock round, the GDS and a new sign-off would not have ended within the session.

Power by group
==============

``make power-virus`` (two gate-level runs of ``test=virus``, to the window's start and to
its end, 1,819.023 us of window) and ``make power`` on run 23's final database, from
``build/power/power_summary.txt``::

    group          internal mW  switching mW  leakage mW  total mW  share
    SRAM macros    3.073        0.000         0.0043      3.077     2.4%
    clock tree     33.046       16.557        0.0052      49.609    39.0%
    registers      24.774       0.598         0.0074      25.378    20.0%
    other logic    1.200        2.785         0.0064      3.991     3.1%
    pads           14.257       30.730        0.0001      44.988    35.4%
    total          76.350       50.668        0.0233      127.042   100.0%
    core (total less pads) 82.054 mW, 68.38 mA at 1.2 V

Our total is 0.36% above sign-off's 126.59 mW; 93.9% of the cells' signal pins take
their activity from the SAIF. The core supply pads carry 68.02 mA a rail, the west pads
the most (VDD 23.50 mA, VSS 28.56 mA), the north and south ones 2.7 to 3.8 mA each (W12).

What was not run
================

``make test-directed`` was run on c009546's RTL and bench (resets, tmcc_ring,
directed_w2 and directed_w4 pass; directed_w6 fails as its listed miss), not on the
gate-level netlist. The kit's extra DRC rules were not run. ``make duty-cycle`` on the
release run's parasitics: every path met from 49% to 57% high at the slow corner in func
and bist (run 21: 48% to 52%), and over the whole walk, 30% to 70%, at the fast corner.
