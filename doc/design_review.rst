=============
Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. A second set of cases (S1 to S4) came later, from a reading of the plan
and the requirements. Each row gives the failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Bench runs are named by their plusargs.

========= ======== ================================================ ================================================ ================================================
Finding   Severity Failing case                                     Fix                                              Covered by
========= ======== ================================================ ================================================ ================================================
R1        high     Refresh counted in carrier slots gives 3,756     A free-running ``sdram_clk`` counter requests    SDRAM model's refresh-interval check in every
                   refreshes in 64 ms at mode 3, 1/8 guard, and     a refresh every 900 cycles; it takes the next    bench run, and the 1/4 guard run
                   none without input                               slot (longest interval 912 cycles)
R2        high     A synchronizer on the SPI clock loses the first  SPI shift logic is reset by ``spi_cs_n`` high    Write and read-back in the first transfer after
                   two MOSI bits after reset and shifts the address only; the core ignores requests in its reset     each reset in the reset runs
R3        high     Layers at different ``I`` need up to 1.98 M      Transmit ring of ``D + 1`` symbol rows in the    The run with layers at different ``I`` from a
                   words of realignment, beyond the on-chip SRAM    transmit banks of a 128 Mbit SDRAM               preloaded SDRAM, and the ring sizes in the
                                                                                                                     specification
R4        high     SRAM input hold at the slow corner (up to 1.2    Every SRAM input, functional and BIST, is        ``make check-sram-pins`` on the routed
                   ns) exceeds the skew budget                      launched from a falling-edge register in the     database (run 6: worst hold +4.86 ns slow,
                                                                    wrapper; DOUT goes straight into a flip-flop     +4.76 ns fast, none negative)
R5        medium   ``bist`` mode left ``car_clk`` and ``sdram_clk`` ``bist`` has the same five clocks as ``func``    ``signoff run`` timing in the bist mode
                   untimed
R6        medium   8 pF board load on ``sdr_dq`` loaded a buffer    Board input transition of 1.0 ns instead of a    Sign-off electrical check and SDRAM port slack
                   cell, giving 12.9 ns edges                       driving cell; 16 mA and 30 mA pads on the SDRAM  at the slow corner
R7        medium   A 2,890 um die left no room for the core ring    Core edge 400 um inside the die edge             The floorplan check in CI and the sign-off grid
                                                                                                                     and routing checks
R8        medium   Shift-mode port delays of 10 ns were kinder than Every port keeps at least its functional         ``signoff run`` sdc check in the shift mode
                   the functional budgets                           budget in shift mode, and at least 10 ns
R9        medium   16 units cannot reach a 54 Mbit/s goal, and at   The unit count is set at the first synthesis;    ``FIGURE decoded_mbps`` of ``test=virus``
                   64 units one traceback pointer keeps 72 Mbit/s   two traceback pointers keep pace at 32 units
S1        high     TMCC regenerated from the newest frame announces The TMCC bit of every symbol, with its frame     Output TMCC carriers checked against the model
                   a parameter switch about 0.4 s before the data   position, goes through a 4,096-word ring in the  in every run, and the TMCC change run
                   changes                                          transmit banks and leaves ``D`` symbols later
S2        medium   SDRAM outputs timed with no hold at the SDRAM    Minimum output delay of -1.2 ns on every         ``signoff run`` port timing (output hold) at the
                   (0.8 to 1.0 ns plus board skew)                  ``sdr_*`` output but ``sdr_clk``                 fast corner
S3        high     Nothing keeps a layer's Viterbi state while the  Each layer's last 128 steps are kept in the      Every multi-layer bench run, and
                   other layers are decoded                         upper half of STG0 and replayed at each block    ``test=virus`` for the throughput it costs
S4        medium   The effect of a reset of one part alone on       The specification's reset table: both sides of   The reset runs (each reset alone in mid-traffic)
                   traffic and alignment was not defined            each crossing are cleared, traffic resumes
                   traffic and alignment was not defined            at the next symbol with addresses from the
                   traffic and alignment was not defined            running symbol count
========= ======== ================================================ ================================================ ================================================

Weaknesses found while building
===============================

These came up while the reference model, the RTL and the bench were built. They are
listed with what was done, and with what stays open.

====== ======== ================================================ ================================================ ================================================
Item   Severity Case                                             Action                                           Covered by
====== ======== ================================================ ================================================ ================================================
W1     high     A traceback from state 0 after 64 steps left     Traceback starts from the state with the         Viterbi unit cases against the model (noisy
                0.05 to 0.3% of the bits wrong at rate 7/8 with  smallest metric, lowest state on a tie           cases make 1,000 to 15,000 bits depend on the
                no noise at all                                                                                   start rule), every bench run
W2     medium   After a start away from frame position 0, a      Not fixed. The specification tells the host to   Unit case of the outer codec with a start 37
                layer whose ``d * Bsym`` is not a multiple of    mute the modulator until ``D`` symbols after     symbols off the frame. No bench run starts off
                12 decodes wrongly placed bytes for up to        lock                                             the frame
                ``2244 / Bsym`` symbols
W3     medium   The frequency interleave rule ``13 * (k + s)``   Not fixed: the chip cannot relay a real          Nothing; the model and the RTL use the same
                stands in for the ARIB STD-B31 randomization     broadcast until the table is built in            stand-in
                table
W4     low      The TMCC parity of a regenerated frame needs     Not tested. The bench runs are too short         Open (bench runs listed in the testbench
                more than 103 output symbols to be seen          to reach an output frame's parity bits           description)
W5     medium   A carrier reset also cleared the frequency       Fixed: ``freq_deint`` takes the stream reset,    ``test=reset_carrier``, ``test=chip_reset_bist``
                deinterleaver, and the memory BIST restarted     and the row counters take the core reset alone
                the time-interleave row counters
W6     low      The output TMCC phase is not toggled by the      Not fixed. The first frame after lock falls in   Open: no bench run starts on a ``w1`` frame
                unlocked bits B1 to B15 of the frame in which    the time the host keeps the modulator muted
                lock is found, so it is inverted for the rest of
                a first frame locked on ``w1``
W7     low      After ``rst_n``, a strobe that comes while the   Not fixed: found after the RTL freeze. The       ``test=chip_reset_bist`` (the symbol is not
                SDRAM is still being initialized makes the chip  host keeps the modulator muted after a reset     judged, as the testbench description says)
                send one output symbol a strobe early, from a
                buffer that no transmit read has filled
W8     medium   From some random power-up states, a few          Fixed in the RTL at c52d40e, a change after the  Sign-off gate-level runs; ``make
                transmit points after reset differ from the      freeze for this failing test.                    test-directed`` (``start_state.sh``) failed on
                model (gate-level runs of run 4). A negative     ``output_position`` in the outer codec has no    the RTL of 6f16dc8 and passes on c52d40e
                start value of ``output_position``, with         reset, and its wrap step ran whenever it was
                ``output_read_layer`` on a layer of size 0,      negative, overriding the frame load. It now
                sends the first byte with a wrong frame, so its  wraps only the byte under way. Layouts before
                points land in another symbol's row              run 9 keep the fault. All sign-off gate-level
                                                                 runs pass on run 10 (flow at de83071)
W9     low      The kit's Liberty gives ``A_BIST_EN`` and        Not fixed. The wrappers launch it from a         ``make check-sram-pins`` lists the 18 pins as
                ``B_BIST_EN`` no setup or hold check, though     falling-edge register like every other SRAM      having no Liberty check
                the model uses them to select the BIST address,  input, so it changes while the macro clocks
                data and clock. No tool times these 18 pins      are low
W10    medium   In shift mode an ``sdr_dq`` input may change at  Fixed in the RTL at 1684b01, a change after the  Sign-off slack in the shift mode: no path from
                the core_clk edge at its pin, and hold at the    freeze: in test mode the SDRAM data inputs read  ``sdr_dq`` to ``dq_in_q`` there, and hold met
                ``dq_in_q`` flip-flops is missed by 0.88 ns      as zero ahead of ``dq_in_q``, so that shift      in every mode and corner (run 13: +0.171 ns
                (slow) without delay; in func mode the same      mode has no path from these pads to the          slow, +0.037 ns fast). Before the fix, run 11:
                path keeps only +0.02 to +0.33 ns of setup       flip-flops. Before it, the ECO's NAND4 and NOR4  -0.744 ns slow, -0.466 ns fast
                after ``sdr_clk`` on the falling input           pairs met hold at 5 of 16 pins within the func
                                                                 budget (run 11)
====== ======== ================================================ ================================================ ================================================
