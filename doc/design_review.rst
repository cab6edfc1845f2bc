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
                                                                    at the next symbol with addresses from the
                                                                    running symbol count
========= ======== ================================================ ================================================ ================================================

Weaknesses found while building
===============================

These came up while the reference model, the RTL and the bench were built. They are
listed with what was done, and with what stays open.

====== ======== ================================================ ================================================ ================================================
Item   Severity Case                                             State and action                                 Covered by
====== ======== ================================================ ================================================ ================================================
W1     high     A traceback from state 0 after 64 steps left     Fixed: traceback starts from the state with the  Viterbi unit cases against the model; every
                0.05 to 0.3% of the bits wrong at rate 7/8 with  smallest metric, lowest state on a tie           bench run (run 19's sign-off bench, c597258)
                no noise at all
W2     medium   After a start away from frame position 0, a      Closed, no fault in the RTL. The RTL restarts    make test-directed, directed_w2: passes,
                layer whose d * Bsym is not a multiple of 12 has that layer's deinterleaver at lock and decodes   PACKETS 68 within the model's 66 to 70, FAILED
                wrongly placed bytes in its deinterleaver for up none of the misplaced packets, as the            0, bytes and output carriers after lock as the
                to 2244 / Bsym symbols                           specification and the model say (Positions       model gives
                                                                 and lock). The host keeps the modulator muted
                                                                 until 2D symbols after lock
W3     medium   The frequency interleave rule 13 * (k + s)       Open. The chip cannot relay a real broadcast     Nothing: the model and the RTL use the same
                stands in for the ARIB STD-B31 randomization     until the table is built in; the host must not   stand-in
                table                                            use it on air
W4     low      The TMCC parity of a regenerated frame needs     Closed, no fault found                           make test-directed, directed_w4 (df4cf76): a
                more than 103 output symbols to be seen                                                           whole output frame from the TMCC ring, all 82
                                                                                                                  parity bits right
W5     medium   A carrier reset also cleared the frequency       Fixed: freq_deint takes the stream reset, and    test=reset_carrier, test=chip_reset_bist
                deinterleaver, and the memory BIST restarted the the row counters take the core reset alone
                time-interleave row counters
W6     low      The output TMCC phase is not toggled by the      Open, listed miss. The first frame after lock    make test-directed, directed_w6 (df4cf76):
                unlocked bits B1 to B15 of the frame in which    falls in the time the host keeps the modulator   fails, the lock frame's phase wrong at 195 of
                lock is found, so it is inverted for the rest of muted                                            204 positions; parity and the next frame right
                a first frame locked on w1
W7     low      After rst_n, a strobe that comes while the SDRAM Open: found after the RTL freeze. The host keeps test=chip_reset_bist (the symbol is not judged,
                is still being initialized makes the chip send   the modulator muted after a reset                as the testbench description says)
                one output symbol a strobe early, from a buffer
                that no transmit read has filled
W8     medium   From some random power-up states, a few transmit Fixed in the RTL at c52d40e: output_position     Sign-off gate-level runs (24 of 24 in run 19);
                points after reset differ from the model: a      wraps only the byte under way. Layouts before    make test-directed, start_state.sh (failed on
                negative start value of output_position sent the run 9 keep the fault                             6f16dc8, passes on c52d40e)
                first byte with a wrong frame
W9     low      The kit's Liberty gives A_BIST_EN and B_BIST_EN  Open. The wrappers launch it from a falling-edge make check-sram-pins lists the 18 pins as having
                no setup or hold check, though the model uses    register like every other SRAM input, so it      no Liberty check
                them to select the BIST address, data and clock  changes while the macro clocks are low
W10    medium   In shift mode an sdr_dq input may change at the  Fixed in the RTL at 1684b01: in test mode the    Sign-off slack in the shift mode: no path from
                core_clk edge at its pin, and hold at the        SDRAM data inputs read as zero ahead of dq_in_q  sdr_dq to dq_in_q there, hold met in every mode
                dq_in_q flip-flops was missed by 0.88 ns (slow)                                                   and corner (run 19)
W11    low      In the frame in which lock is found, the output  Open, with W6: the host keeps the modulator      make test-directed, directed_w6 (7 of those 15
                TMCC phase stays 0 at positions 1 to 15, also on muted then                                       positions wrong)
                a lock on w0 (found by the W6 run)
W12    low      The north and south core supply pads have no     Open. The drop is 5.75 mV at 1.25 times virus    runs/r19_power_integrity.rst (pad currents from
                strap of their own to the core ring and feed it  power against 24 mV, so the grid was left as it  run 19's sign-off)
                only through the pads' supply bus, about 5% of   is
                the current each
W13    low      The pad supplies are not analysed: the east side Open. The board should decouple IOVDD close to   Nothing; the integration notes list it
                has 18 output drivers of 16 mA beside one IOVSS  the east side
                pad and no IOVDD pad, and simultaneous switching
                on the SDRAM port is not checked
W14    high     A symbol start inside a carrier reset or a BIST  Fixed at 332b464 and bbc7251: every car_in_sym   test=reset_strobes (an extra bench run):
                run gave no strobe, so the frame position fell   gives one strobe, one that the carrier FIFO does carrier resets across one and two symbol
                one symbol behind the input for each, with the   not deliver without carriers; the output drops   starts, both cycles at a release, and a BIST
                lock kept, and the output stayed wrong for 1.5   carriers while its port is in reset, and a       across a strobe; test=reset_carrier
                to 3 frames                                      strobe inside a BIST run gets its time-
                                                                 interleave pass from the run's end to the next
                                                                 strobe
W15    medium   The BIST enable register was held by case        Fixed at 332b464: the case is set on the         Sign-off timing of the func and bist modes
                analysis in func and bist, so its half-cycle     wrappers' own BIST enable registers, so those
                paths into the 14 SRAM wrappers were timed only  paths are timed in every mode
                in the shift mode
====== ======== ================================================ ================================================ ================================================
