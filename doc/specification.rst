=============================
Oleander-REGEN specification
=============================

Oleander-REGEN sits between an ISDB-T demodulator and a modulator in a regenerative gap
filler. It takes the equalized data carriers of each received symbol, undoes frequency
and time interleaving, decodes up to three hierarchical layers (Viterbi, then
RS(204,188)), and encodes the corrected packets again, so that the modulator sends the
broadcaster's own signal, corrected and delayed by a programmed whole number of symbols.
The external demodulator and modulator handle OFDM, pilots and the FFT. A 16-bit SDR
SDRAM holds the time-interleave delay lines of both directions.

The chip is one level, ``oleander_regen``, built flat in IHP SG13G2: 92 pads, about
31,000 standard cells and 14 SRAM macros, with a 120 MHz core clock. The ports and the
SPI registers are specified in the interface document. The reference model in
``model/`` is the executable form of this document and gives the testbench its expected
values.

The RTL was frozen at commit 6f16dc8, after the first full pass to GDS. From then on an
RTL change needs a reason from a report, a review or a failing test, named in its commit.
Two changes have been made since: the outer codec's output position wraps only while a
byte is under way (c52d40e, weakness W8, for the failing gate-level and directed runs),
and in test mode the SDRAM data inputs read as zero ahead of the read-data register
(1684b01, weakness W10, for sign-off's shift-mode hold at those inputs).

Signal structure
================

Terms
-----

Every symbol carries 13 segments. A segment has ``Nc`` data carriers (96, 192 or 384 in
modes 1, 2 and 3) and ``Nt`` TMCC carriers (1, 2 or 4). The segments are shared out
between up to three layers (A, B, C), in that order, and each layer has a modulation
(QPSK, 16QAM or 64QAM, ``b`` = 2, 4 or 6 coded bits a carrier), a code rate ``R``
(1/2, 2/3, 3/4, 5/6, 7/8) and a time-interleave length ``I``. A frame is 204 symbols.

For a layer with ``n`` segments we use:

============ ============================== ======================================
Name         Value                          Example, mode 1, 13 segments 64QAM 7/8
============ ============================== ======================================
``Ncar``     ``n * Nc``                     1,248 carriers a symbol
``Bsym``     ``Ncar * b * R / 8``           819 bytes a symbol
``Ibits``    ``8 * Bsym``                   6,552 information bits a symbol
``Ntsp``     ``204 * Bsym / 204``           819 packets a frame
============ ============================== ======================================

``Bsym`` is a whole number for every allowed setting, and every symbol boundary is both
a byte boundary and a puncture-period boundary of the layer's code. Every count below
that is called a position is taken from the start of the frame.

Transmitted signal
------------------

The broadcaster builds each layer as follows, and the chip rebuilds exactly this chain.

1. Packets of 204 bytes are RS(204,188) codewords (sync byte 0x47 first).
2. Energy dispersal: every byte except the sync byte is XORed with a PRBS
   ``1 + x^14 + x^15``, loaded with ``100101010000000`` (stages 1 to 15) at the start of
   each frame of packets. Output bit is stage 14 XOR stage 15, fed back into stage 1.
   The generator does not advance over sync bytes. Bytes are sent MSB first.
3. Byte interleave: a convolutional interleaver of 12 branches. Byte ``m`` of the packet
   stream goes to branch ``m mod 12`` and leaves ``204 * (m mod 12)`` bytes later, so the
   interleaved stream is ``X[n] = T[n - 204 * (n mod 12)]``. A sync byte always takes
   branch 0. The frame of ``X`` starts at the same byte index as the frame of ``T``.
4. Convolutional code, K = 7, G1 = 171 (output X) and G2 = 133 (output Y), octal. The
   encoder register ``r[6:0]`` holds the newest bit in ``r[6]``, so
   ``X = ^(r & 7'b1111001)`` and ``Y = ^(r & 7'b1011011)``. The register runs on across
   frames.
5. Puncturing, with the period restarted at the first bit of each frame. Sent order
   within one period:

   ====== ===============================
   Rate   Sent bits
   ====== ===============================
   1/2    X1 Y1
   2/3    X1 Y1 Y2
   3/4    X1 Y1 Y2 X3
   5/6    X1 Y1 Y2 X3 Y4 X5
   7/8    X1 Y1 Y2 Y3 Y4 X5 Y6 X7
   ====== ===============================

6. Bit interleave: coded bits are grouped ``b`` at a time into points (bit ``k`` of the
   group is lane ``k``). Lane ``k`` is delayed by ``k * Dstep`` points of the same layer,
   with ``Dstep`` = 120, 40 and 24 for QPSK, 16QAM and 64QAM, so lane ``b-1`` is
   always 120 points late. Point ``p`` therefore carries lane ``k`` of group
   ``p - k * Dstep``. The delay lines run on across symbols and frames.
7. Mapping: the point label is the lane bits, lane ``k`` in label bit ``k``. The I axis
   takes the even lanes and Q the odd lanes. On each axis, with ``s = 1 - 2 * bit``,
   the level is ``32 * s0`` (QPSK), ``s0 * (32 + 16 * s2)`` (16QAM) or
   ``s0 * (32 + s2 * (16 + 8 * s4))`` (64QAM), where ``s0`` comes from the axis's first
   lane. These levels are the demodulator's 7-bit output scale.
8. Time interleave: the points of each symbol fill the layer's carriers in order.
   Carrier ``i`` of a segment (0 to ``Nc - 1``) is delayed by ``m_i * I`` symbols, with
   ``m_i = (5 * i) mod 96``.
9. Frequency interleave over the whole symbol. The data carriers of all layers form the
   sequence ``j = 0 .. 13*Nc - 1`` (layer A first). Carrier ``j`` is sent at position
   ``a(j) = s * Nc + (13 * (k + s)) mod Nc`` with ``s = j mod 13`` and ``k = j div 13``.
   The sum of segment spreading, rotation by the segment number and a fixed
   randomization is kept in this one rule.

Note that the randomization table of ARIB STD-B31 (intra-segment frequency interleaving)
is not used here: the multiplier 13 stands in for it. A chip that must relay a real
broadcast needs the standard's table in place of this rule.

Differential modulation (DQPSK) and partial reception are not supported. The layers must
take whole segments and their segment counts must add to 13.

TMCC
----

Each symbol carries one TMCC bit, repeated on every TMCC carrier as DBPSK. Bit ``B0``
of a frame is the phase reference. ``B1`` to ``B16`` hold the sync word, ``w0 =
0011010111101110`` and its inverse ``w1``, which alternate from frame to frame. ``B20``
to ``B121`` hold the 102 information bits and ``B122`` to ``B203`` their 82 parity bits,
from the shortened (273,191) difference-set cyclic code with generator

``g(x) = x^82 + x^77 + x^76 + x^71 + x^67 + x^66 + x^56 + x^52 + x^48 + x^40 + x^36 +
x^34 + x^24 + x^22 + x^18 + x^10 + x^4 + 1``

The parity is the remainder of ``x^82 * u(x)`` by ``g(x)``, where ``u(x)`` has ``B20`` as
its highest term. This generator was typed from ARIB STD-B31 (TMCC error correction)
and was not checked against a second source here.

Receive path
============

Carrier input
-------------

The demodulator delivers each symbol's carriers in order of position, segment 0 first,
with the TMCC carriers among them flagged by ``car_in_tmcc``. ``car_in_sym`` marks the
first carrier of a symbol. ``carrier_in`` registers the pads on ``car_clk`` and passes the
carriers through a 16-entry Gray-pointer FIFO into ``core_clk``. Every ``car_in_sym`` on
the pads gives exactly one symbol strobe in core_clk, which advances the chip's symbol
number ``n`` and the TMCC frame position. A symbol with fewer data carriers than
``13 * Nc`` leaves the missing carriers undefined, a longer one is cut, and either counts
one carrier error.

A ``car_in_sym`` that the FIFO does not deliver still gives its strobe, about 35
core_clk cycles after it (32 cycles after its mark has crossed), but no carriers, and it
counts one carrier error. This is the case for a symbol start that falls in a carrier
reset or a BIST run on either side of the crossing, in the cycles in which either side
leaves that reset, or whose FIFO entry the reset takes before the core side has read it.
The units take such a symbol as one whose carriers are all missing: the frequency
deinterleaver reads out the stale half of its buffer, the TMCC bit decided for the symbol
is 0, and the next symbol's bit is decided against the last TMCC carriers received, so
that it is the sum of both bits. From 2D symbols after the release the output is the
corrected broadcast again. Where a dropped symbol falls in B20 to B121, the parity bits
that the chip computes again for the output of that frame follow the decided bits.

Frequency deinterleave
----------------------

``freq_deint`` writes symbol ``n`` into FDI0 to FDI4 in arrival order, four carriers a
word, and during symbol ``n + 1`` reads it out in the order ``j``, from position
``a(j)``. Two symbols of up to 4,992 carriers take 2,496 of the 2,560 words, in two
halves of 1,248 words. Reads and writes to the shared FDI2 are arbitrated, writes first.

Time deinterleave and the SDRAM
-------------------------------

Both delay lines are rings of symbol rows in the SDRAM, addressed carrier-major, so that
no modulo by a carrier's delay is needed. A word address has 22 bits: column
``[8:0]``, row ``[20:9]`` and the lower bank bit ``[21]``. The receive ring uses banks 0
and 1, the transmit ring banks 2 and 3.

=========== =================================== ==========================================
Ring        Rows ``W``                          Word address of carrier ``j``, row ``r``
=========== =================================== ==========================================
receive     ``95 * Imax + 1`` (1,521, 761, 381) ``j * W + r``
transmit    ``D + 1``                           ``j * W + r``
TMCC        4,096                               ``0x3FF000 + r`` (transmit banks)
=========== =================================== ==========================================

``Imax`` is 16, 8 and 4 in modes 1, 2 and 3. The receive ring takes 1.90 M words in every
mode, twice the compact layout's 0.95 M words, which the 4.19 M words of the bank pair
hold. The transmit ring takes ``(D + 1) * 13 * Nc`` words, below ``0x3FF000``, which
limits ``D`` to 3,356, 1,677 and 838 symbols in modes 1, 2 and 3.

During symbol ``n + 1``, carrier ``j`` of input symbol ``n`` is written at row
``n mod W`` and then read from row ``(n - (95 - m_i) * I) mod W``, so the read returns
carrier ``j`` of the pre-interleave symbol ``n - 95 * I``. Write before read makes
``I = 0`` a zero delay.

Every SDRAM access is a single word with auto-precharge. ``time_il`` runs a fixed slot
of 12 ``sdram_clk`` cycles, one slot for each carrier:

===== ============================ ===============================================
Cycle Command                      Access
===== ============================ ===============================================
0, 2  ACTIVE, WRITE with AP        receive write, bank 0 or 1
3, 5  ACTIVE, WRITE with AP        transmit write, bank 2 or 3
6, 8  ACTIVE, READ with AP         receive read, data at cycle 10
9, 11 ACTIVE, READ with AP         transmit read, data at cycle 1 of the next slot
===== ============================ ===============================================

Any access of a slot can be left out (NOP). A bank sees at most two row cycles a slot,
six cycles apart (100 ns against a tRC of 63 ns). CAS latency is 2 and burst length 1.

A free-running ``sdram_clk`` counter raises a refresh request every 900 cycles. The next
slot becomes a refresh slot, with AUTO REFRESH at its cycle 3, after the banks of the
previous slot have precharged. The longest refresh interval is 912 cycles, against 937
for 4,096 rows in 64 ms, and refresh does not depend on carriers. At 1/32 guard in mode 1
a symbol lasts 15,592 ``sdram_clk`` cycles and needs 1,248 carrier slots and at most 18
refresh slots (15,192 cycles).

At the start of each symbol one TMCC slot writes the TMCC word of the previous input
symbol and reads the word for the next output symbol. Slots left over after the last
carrier of a symbol carry transmit writes only, so that a backlog of regenerated points
drains.

After reset the controller waits 100 us, then issues PRECHARGE ALL, two AUTO REFRESH and
MODE REGISTER SET (CAS latency 2, burst length 1, single-location write), and then
starts slots at the next symbol strobe.

Soft demap
----------

Each carrier is split into ``b`` soft bits, each a 3-bit value ``v`` from 0 (a sure 0)
to 7 (a sure 1). On one axis with sample ``x`` the likelihoods are ``L0 = x``,
``L2 = |x| - 32`` and ``L4 = ||x| - 32| - 16``, each positive towards bit 0. The CSI
weights them: ``t = L``, ``L >>> 1``, ``L >>> 2`` or ``L >>> 3`` for CSI 3, 2, 1 and 0.
Then ``v = clamp(3 - (t >>> 3), 0, 7)``, where ``>>>`` is an arithmetic shift. Lane
``k`` of the label takes ``L`` of level ``k div 2`` on the I axis for even ``k`` and on
the Q axis for odd ``k``.

Bit deinterleave and depuncture
-------------------------------

``bit_deint`` delays lane ``k`` of each layer by ``(b - 1 - k) * Dstep`` points, so
that every lane of its output at point ``p`` belongs to group ``c = p - 120``. The delay
lines live in BDI: 360 soft bits of 3 bits for each 64QAM layer, 1,080 in all. The coded
bits ``c * b + k`` are then depunctured into trellis steps, each with a soft X and Y and
an erasure flag for a bit that was not sent.

A block is all the steps that one layer's points of one symbol give: ``Ibits`` steps. The
period restarts at each block, because every block start is a period boundary. The
frame position of a block's first information bit is
``(f * Ibits - 120 * b * R) mod (204 * Ibits)``, where ``f`` is the frame position of the
symbol. That position, with the frame number, travels with the block.

Viterbi decoder
---------------

The decoder folds the 64 states onto ``ACS_UNITS`` units, so one trellis step takes
``64 / ACS_UNITS`` cycles (two at 32 units). The state after step ``t`` is
``{u_t, ..., u_(t-5)}`` with ``u_t`` in bit 5. New state ``ns`` has the predecessors
``{ns[4:0], d}`` for ``d`` = 0 and 1, and the encoder register of that branch is
``{ns, d}``. The branch metric adds, for X and for Y, ``v`` where the expected bit is 0,
``7 - v`` where it is 1, and nothing for an erased bit. Path metrics are 8-bit modular
and compared by the sign of their difference, the smaller being better. The spread of
the metrics is at most 84, so no normalization is needed. On a tie ``d = 0`` wins. The
decisions of a cycle form one survivor word, written to SRV0 in the first cycle of a step
and to SRV1 in the second, at the step's address in a ring of 256 steps.

Layers are decoded one block at a time. Each layer keeps its last 128 steps in a replay
store in the upper half of STG0 (96 words, one byte a step, written with the bit mask).
A block starts from equal metrics, replays those 128 steps and then takes its ``Ibits``
new steps. Traceback works on sub-blocks of 64 steps: at the end of each sub-block a
traceback starts from the state with the smallest path metric at the newest step (the
lowest state number on a tie), runs 64 steps back without output and then decodes the 64
steps before them. At the end of the block a last traceback, started the same way,
decodes whatever lies more than 64 steps before the end. A start from state 0 was tried
in the reference model first: at rate 7/8 it left 0.05 to 0.3% of the bits wrong with no
noise at all, because 64 steps are too few for the heavily punctured paths to merge. The first 64 replayed
steps only warm the metrics up, and the last 64 steps of each block are decoded in the
layer's next block. So each block gives exactly ``Ibits`` bits, the layer's information
bits 64 steps late.

A traceback reads one step every two cycles, since the survivor read, the capture of its
output and the next address close a loop of two cycles. Two traceback pointers take turns
on the B ports. The ring holds four sub-blocks: the one being written, the warm-up and
decode sub-blocks of the older traceback, and the warm-up of the newer.

The decoder-busy count rises in every cycle in which a step enters the add-compare-select
array. With 32 units the decoded rate is ``60 * Ibits / (Ibits + 128)`` Mbit/s for a block.
For the power-virus load in mode 1 (layers of 1, 6 and 6 segments) that is
``60 * 6552 / (6552 + 384) = 56.7`` Mbit/s, against a goal of 54.

The first block of a layer after a start replays stale steps, so it gives no output.

Positions and lock
------------------

Every block carries a tag: lock, frame number (4 bits) and symbol within the frame. Until
the TMCC lock is found the symbol field is ``n mod 204`` and the frame number 0, so a
position taken from such a tag is off from the true one by ``d * Ibits`` bits, where
``d`` is the chip's frame offset in symbols. The byte deinterleaver fills while the chip
waits for lock, and its branches are right only where ``d * Bsym`` is a multiple of 12.
Packet boundaries and the dispersal phase need the true frame position, so the RS
decoder starts with the first packet whose first byte left the deinterleaver from a
locked block, and only once its deinterleaver has taken 2,268 bytes since its last
restart.

A layer's byte deinterleaver restarts when the layer starts (``rst_n``, a codec reset, a
BIST run) and wherever the layer's byte numbering moves its bytes onto other branches,
for example at lock when ``d * Bsym`` is not a multiple of 12, and after an SDRAM port
reset. The 2,268 bytes are the 2,244 that fill the branches and the 24 by which the
syndromes trail the deinterleaver's output, so packets of stale or wrongly placed bytes
are neither decoded nor counted, and their bytes reach the re-encoder uncorrected. When
the chip starts at frame position 0 (as every bench run does) only a layer of fewer than
about 150 bytes a symbol waits past the lock, about ``2244 / Bsym`` symbols after the
start. When it starts elsewhere, a layer whose ``d * Bsym`` is not a multiple of 12
decodes its first packet about ``2244 / Bsym`` symbols after lock. Since ``D`` is at
least ``2652 / Bsym + 3`` symbols (End-to-end delay), the output of every layer is the
corrected broadcast from ``2D`` symbols after ``STATUS`` shows lock, and the host keeps
the modulator muted until then.

Outer decoder
-------------

Decoded bits form bytes at positions that are multiples of 8. Byte ``n`` takes branch
``n mod 12`` of the deinterleaver, whose branch ``k`` is a FIFO of ``17 * (11 - k)``
bytes, so the output is the packet stream ``T[n - 2244]``. BYD holds the 1,122 bytes of
each layer's branches and the RS codeword buffer.

The RS decoder works on ``GF(2^8)`` with ``p(x) = x^8 + x^4 + x^3 + x^2 + 1`` and
``g(x) = (x - a^0) ... (x - a^15)``, byte 0 of the packet being the highest term. It
removes the dispersal while it forms the 16 syndromes, then runs an inversionless
Berlekamp-Massey solver, a Chien search over the 204 valid positions and Forney's
formula, one byte or iteration a cycle. A packet with more than 8 errors, or whose error
locator has roots outside the shortened code or fewer roots than its degree, is
uncorrectable and passes unchanged.

Because dispersal is an XOR, an error value is the same before and after it. The
corrected packet is therefore the buffered, still dispersed packet with the error values
XORed in, and no second PRBS is needed for the transmit side. Each corrected byte enters
the byte interleaver in BYI, whose branch ``k`` delays by ``17 * k`` bytes.

Transmit path
=============

Re-encoder
----------

``reencoder`` takes the interleaved bytes with their frame positions and runs the
transmitter's steps 4 to 7. Its bit-interleave delay lines are registers, 360 bits for a
64QAM layer. Each point leaves with its frame position, from which its symbol and its
carrier ``j`` follow.

Time interleave
---------------

During symbol ``n`` the transmit reads take row ``r`` in the order ``j``. ``r`` is 1 at
the first strobe after ``rst_n`` and rises by one at each later strobe, to 0 after ``D``
(also when a smaller ``D`` is written). A point of pre-interleave symbol ``s`` on carrier
``j`` is written at row ``(r + s - n - 1 + m_i * I + D) mod (D + 1)``. Until ``D`` is
changed, ``r = (n + 1) mod (D + 1)``.

Frequency re-interleave and carrier output
------------------------------------------

``freq_reint`` writes each point of the output symbol into FRI0 or FRI1 at position
``a(j)``, ten 6-bit points a word, using the bit mask. During the next symbol
``carrier_out`` reads the positions in order, finds each carrier's layer (and so its
modulation) from the inverse of ``a(j)``, and sends the ``13 * Nc`` data carriers and
then the ``13 * Nt`` TMCC carriers through an output FIFO into ``car_clk``. The output
symbol that starts after input strobe ``n`` therefore carries the symbol received at
strobe ``n - D``.

TMCC regeneration
-----------------

``tmcc_regen`` decides each TMCC bit by a majority over the symbol's TMCC carriers of the
sign of I against the same carrier in the previous symbol (a tie gives 0). It locks when
the last 16 bits equal ``w0`` or ``w1``, which places the frame, and it drops the lock
after two frames with a wrong sync word. It checks the parity of each locked frame and
counts the frames that fail.

The received bit of each symbol, its frame position and the lock are written as one word
into the TMCC ring and read back ``D`` symbols later. The word holds the bit in ``[13]``,
the lock in ``[12]``, the frame number in ``[11:8]`` and the frame position in ``[7:0]``. The output TMCC carriers carry the
phase in bit 0 of ``car_out_point``: 0 at frame position 0, and toggled by each later
bit. The sync word and the information bits are those received, and the parity bits are
computed again from the delayed information bits, so that the TMCC leaves with the frame
it describes.

End-to-end delay
================

The programmed delay ``D`` must cover each layer's time interleave and processing. A
layer needs ``95 * I + 3 + ceil(8 * 2652 / Ibits)`` symbols: the time interleave, the two
symbol buffers and a symbol of slack, and the byte deinterleave and interleave
(2,244 bytes) with two more packets for decoding. For example, mode 1 with a 13-segment
64QAM 7/8 layer at ``I = 4`` needs ``380 + 3 + 4 = 387`` symbols. Below that bound the
output is not valid.

Resets and modes
================

The reset pad ``rst_n`` is asserted asynchronously and released through one synchronizer
in each of the ``core_clk``, ``sdram_clk`` and ``car_clk`` domains. SPI register bits reset
one part of the chip alone, and are held while they read 1.

================= ====================================== =============================================
Reset             What it clears                         What happens to traffic
================= ====================================== =============================================
carrier           ``carrier_in``, ``carrier_out`` and    Input carriers are dropped, but every
                  both sides of their FIFOs              ``car_in_sym`` still gives a strobe without
                                                         carriers, so the symbol count and the frame
                                                         position run on with the input (the carrier
                                                         error count rises once a symbol). After
                                                         release the input resumes at the next
                                                         ``car_in_sym`` that the carrier side takes and
                                                         the output at the next strobe.
codec             demap, bit deinterleave, Viterbi,      The SDRAM schedule runs on. Received
                  outer decoder, re-encoder              carriers are dropped, no new points are
                                                         formed, and points already queued for the
                                                         SDRAM are still written. After release
                                                         every layer restarts at the next block
                                                         start that reaches the decoder, which can be
                                                         one kept in the receive FIFO through the
                                                         reset, with positions from the running
                                                         symbol count.
SDRAM port        ``sdram_ctrl`` and the SDRAM side of   Slots stop, the receive stream carries zero
                  ``time_il``                            carriers in their place, and the SDRAM is
                                                         initialized again. Slots resume at the next
                                                         strobe with addresses from the symbol count.
``rst_n``         everything                             as after power-up
================= ====================================== =============================================

After a carrier, codec or SDRAM port reset or a BIST run, the output is valid again from
2D symbols after the release. The host keeps the modulator muted until then.

The SPI shift logic is reset by ``spi_cs_n`` high and by nothing else, so the first
transfer after any reset is framed correctly. The core side ignores SPI requests until
its own reset has ended. No port accepts a transfer while the logic behind it is in
reset.

The chip has three timing modes. In ``func`` all five clocks run. In ``shift``
(``test_mode`` 1) every domain runs on ``core_clk`` at 20 MHz, the reset synchronizers
are bypassed, scan inputs come from ``car_in_data[5:0]`` and scan outputs leave on
``car_out_point[5:0]``. In ``bist`` all clocks run and the memory BIST owns the SRAMs.
Scan is full scan in six chains with lockup latches (``sg13g2_dllrq_1``) where a chain
changes clock branch. Clock gates are ``sg13g2_slgcp_1`` with their test enable on
``scan_en``.

Memory BIST
===========

Writing the BIST start bit runs a March C- test (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) with all-0 and all-1 words on the A port of all 14 macros at once, and
a final read of the two-port macros through the B port. While it runs the carrier, codec
and SDRAM-side logic is held in reset, and it ends as that reset does. A strobe that comes
during the run still advances the symbol count, and its time-interleave pass, with its
rows and TMCC word, runs from the end of the BIST until the next strobe starts the next
pass. The status bits give busy, done and one fail bit for each macro.

Memories
========

=========== ================================= =========== ==============================================
Name        Macro                             Unit        Contents
=========== ================================= =========== ==============================================
FDI0..FDI4  RM_IHPSG13_1P_512x64_c2_bm_bist   freq_deint  two symbols of up to 4,992 carriers, four a
                                                          word (2,496 of 2,560 words)
FRI0, FRI1  RM_IHPSG13_1P_512x64_c2_bm_bist   freq_reint  one output symbol each, ten 6-bit points a
                                                          word (500 of 512 words)
BYD         RM_IHPSG13_1P_512x64_c2_bm_bist   outer_codec deinterleave branches of three layers (3 x
                                                          1,122 bytes) and the codeword storage
BYI         RM_IHPSG13_1P_512x64_c2_bm_bist   outer_codec interleave branches of three layers and output
                                                          buffering
BDI         RM_IHPSG13_1P_64x64_c2_bm_bist    bit_deint   lane delays, 3 x 360 soft bits of 3 bits
SRV0, SRV1  RM_IHPSG13_2P_256x32_c2_bm_bist   viterbi     survivor words of a 256-step ring
STG0        RM_IHPSG13_2P_256x32_c2_bm_bist   time_il,    receive FIFO (words 0 to 127) and the
                                              viterbi     Viterbi replay store (words 128 to 223)
STG1        RM_IHPSG13_2P_256x32_c2_bm_bist   time_il     FIFO of regenerated points
=========== ================================= =========== ==============================================

Every macro sits behind a wrapper (``sram_sp_512x64``, ``sram_sp_64x64``,
``sram_tp_256x32``) that ties ``A_DLY`` and ``B_DLY`` to 1, puts both clock pins on
``core_clk``, registers every input on the falling edge and the read data on the next
rising edge, and compares BIST read data itself. The slow-corner read access is 6.4 to
6.6 ns (512x64) and 5.3 ns (256x32) of the 8.333 ns period, and the input hold is up to
1.2 ns, more than the clock skew target can lend. Launching the inputs half a period
early gives that margin and leaves about 2.4 ns of setup slack, so a unit must drive a
wrapper's inputs straight from flip-flops. A read requested from flip-flops in cycle
``t`` returns its data after the rising edge of cycle ``t + 2``.

Floorplan
=========

The macros take 1.79 mm2: nine 512x64 of 784.5 x 191.3 um, one 64x64 of 784.5 x 64.4 um
and four 256x32 of 702.8 x 137.0 um. The plan assumed about 0.75 mm2 of standard cells
after scan, the clock tree and repair, which at 56% utilization of standard cells and
macros over the core gave a core of about 2,150 um square. The first routed run (run 3 in
``runs/``) measured 2.98 mm2 of cells and macros, 64% of that core. At RTL freeze the
core was therefore set from 56% of 2.98 mm2 (5.33 mm2): a core of 2,308 um square.
The final clock tree, hold repair and ECO rounds then added cells: run 15, the first
pass with that tree, measured 3.08 mm2 of cells and macros on its routed database, 57.7%
of the 2,308 um core. The core is now set from 56% of that (5.49 mm2): 2,344 um square,
which the row grid makes 2,344.3 x 2,347.4 um. Run 16, the first pass on this core,
measured 55.8% on its routed database and was signed off; run 19, with a falling-edge
clock tree for each SRAM and the clock balanced on the routed wires, measured 56.6% and
was signed off with the core clock's insertion and skew targets met.

The core edge lies 400 um inside the die edge: 140 um to the I/O row, 180 um of pad and
80 um for the core ring and its clearance to the pads' own supply buses. The die is
therefore 3,149 um square (9.92 mm2), and each side has about 2,509 um between the
corner cells for 23 pads of 80 um.

The macros stand in two columns of horizontal strips, flush with the west and east core
edges, with a logic spine of about 775 um between them (580 um in the first core). Their pins are on one long edge,
so macros come in pairs that face one logic band across their pin edges, and pairs stand
back to back with a 10 um blocked gap. Only R0 (pins down) and MX (pins up) are used.

====== ===================================================================================
Column South to north
====== ===================================================================================
west   FDI0 MX, band W1, FDI1 R0, FDI2 MX, band W2, FDI3 R0, FDI4 MX, band W3, FRI1 R0,
       FRI0 MX, band N1 at the north edge (carrier output)
east   band E4 at the south edge (RS, interleave), BYI R0, BYD MX, band E3 (Viterbi input
       and output), BDI R0, STG1 MX, band E2 (SDRAM, at the east edge), STG0 R0, SRV1 MX,
       band E1 (traceback), SRV0 R0 at the north edge
====== ===================================================================================

In the west column seven macros (1,339 um) and three gaps leave 939 um for four bands of
about 235 um. In the east column the macros take 995 um, which with three gaps leaves
1,283 um for four bands of about 321 um. The add-compare-select array sits in the spine
beside band E1, the RS decoder beside E3 and E4, and SPI, BIST, clocks and resets at the
south of the spine near their pads. SDRAM port registers sit beside their pads. Standard
cells are kept out of the back-to-back gaps and out of a 10 um halo on the pin-less
edges.

Pads
====

The 92 pads are 76 signal pads, 5 core VDD, 5 core VSS, 3 IOVDD and 3 IOVSS, 23 a side.

====== ====================================================================================
Side   Order
====== ====================================================================================
west   south to north: IOVDD, car_in_data[0..7], VDD, VSS, car_clk, car_in_data[8..15],
       car_in_valid, car_in_tmcc, car_in_sym
north  west to east: IOVDD, IOVSS, car_out_point[0..5], car_out_mod[0..1], VDD, VSS,
       car_out_valid, car_out_tmcc, car_out_sym, sdr_addr[4..11]
east   south to north: VDD, VSS, sdr_dqm[0], sdr_dq[0..7], IOVSS, sdr_dq[8..15],
       sdr_dqm[1], VDD, VSS
south  west to east: IOVDD, IOVSS, test_mode, scan_en, rst_n, core_clk, VDD, VSS, spi_sclk,
       spi_cs_n, spi_mosi, spi_miso, sdr_clk, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n,
       sdr_ba[0..1], sdr_addr[0..3]
====== ====================================================================================

Inputs use ``sg13g2_IOPadIn``. ``car_out_*`` and ``spi_miso`` use 4 mA output pads, the
SDRAM outputs 16 mA pads, ``sdr_clk`` a 30 mA pad and ``sdr_dq`` 16 mA bidirectional pads.

Power grid
==========

A core ring of two rails about 30 um wide on TopMetal1 and TopMetal2 lies in the 80 um
between the pads and the core, fed by the five VDD and five VSS pads. TopMetal1 and
TopMetal2 straps cross the core, Metal1 rails are tied to TopMetal1 by via stacks, and
Metal5 straps cross every SRAM strip to tie the macros' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) to TopMetal1. Signals route on Metal1 to Metal5, so the two top
metals carry the supplies alone.

Static drop must stay within 2% of 1.2 V per rail at 1.25 times power-virus power. Drop is
linear in current, so this is 1.6% (19.2 mV) at the virus power that the sign-off run
measures. The pads' own current comes from IOVDD and is not counted.

The grid is sized from the virus current. On run 19 (sign-off at c597258) the core draws
81.7 mW of the chip's 121.9 mW at virus power, 68.1 mA on each rail, so 85.1 mA at 1.25
times. Within 24 mV that allows 0.28 ohm from the pads to any cell. We give half the
budget (12 mV) to the pads and the ring and half to the grid inside the core. The
estimates below use the kit's resistances (TopMetal2 0.0145, TopMetal1 0.021 and Metal1
0.135 ohm a square, 20 ohm a cut for Via1 to Via4, 4 ohm for TopVia1) at 85.1 mA.

================= =============================================== =========================
Part              Shipped, on each rail                           Estimate at 1.25 times
================= =============================================== =========================
Core ring         30 um, TopMetal1 on the west and east sides,    about 3 mV along the
                  TopMetal2 on the north and south, 5 um apart    ring (0.48 and 0.70 mohm
                  and 5 um from the core                          per um)
TopMetal straps   8 um every 75.6 um (20 rows), 31 on each        0.9 mV for an even load
                  layer, TopMetal1 north to south and TopMetal2   fed from four sides, 2 mV
                  east to west, joined by 4 x 4 TopVia2 cuts at   with the load in the
                  every crossing                                  bands and the spine
Via stacks        at every crossing of a Metal1 rail with a       4.7 ohm a stack, 13 uA
                  TopMetal1 strap of its net, 19 cuts on each of  each on average, 0.25 mV
                  Via1 to Via4 and 9 of TopVia1 (6,400 a rail)    at four times that
Metal1 rails      0.44 um, the cells' own, fed every 75.6 um      0.1 mV at four times the
                                                                  mean current density
Metal5 over SRAMs 3 um every 15 um across each strip              set by the pins, not by
                                                                  current
================= =============================================== =========================

The ring's 30 um is what the 80 um between the pads and the core allows: two rails and
5 um between them, 5 um to the core and 10 um to the pads' own TopMetal1 buses. The
grid inside the core needs about a fifth of its 12 mV (2.4 mV), so straps of 8 um at
75.6 um keep a wide margin while taking a tenth of each top metal for each rail. ``VDD!`` lies only near a macro's pin
edge and ``VDDARRAY!`` over its array, so Metal5 at a 15 um pitch crosses both in either
orientation. The 14 SRAMs draw 2.6 mW in all.

Run 19 measured 4.60 mV (0.384%) on VDD and 4.04 mV (0.337%) on VSS at virus power,
which is 5.75 and 5.06 mV at 1.25 times, against 24 mV. Cells within 30 um of the core
edge are already 3.41 mV (VDD) and 2.82 mV (VSS) down on average, so the pads and the ring take about three
quarters of the drop, and the grid inside the core 1.2 mV (1.5 mV at 1.25 times). The
plan expected the worst drop in the spine beside band E1, at the ACS array. It lies in
band E2 on VDD, at a cluster of core_clk buffers over the SDRAM staging logic, and in the
spine beside FRI1 on VSS. Band E1 is at 4.02 mV (VDD) and 3.78 mV (VSS). No grid change
has been needed for IR drop in any run.

The ring is joined to the pads' own supply bus by TopMetal2 straps, one at each pad cell,
and only on the west and east sides, where TopMetal2 runs from the pads to the ring. The
north and south supply pads therefore feed the core through the I/O cells' bus and carry
about 5% of the current each (run 19: VDD pads 23.6, 15.6 and 21.5 mA west, east south
and east north, 3.8 mA north, 3.6 mA south).

Clocks and timing
=================

============= ============================================== ============= ===================
SDC clock     Source                                         Period        Setup uncertainty
============= ============================================== ============= ===================
core_clk      port ``core_clk``                              8.333 ns      0.25 ns
                                                             (50 ns shift)
sdram_clk     divide-by-2 of core_clk, on the buffer after   16.667 ns     0.5 ns
              the divider register
sdr_clk       sdram_clk forwarded, generated on port         16.667 ns     0.5 ns
              ``sdr_clk``
car_clk       port ``car_clk``                               30.76 ns      0.923 ns
spi_sclk      port ``spi_sclk``                              50 ns         1.5 ns
============= ============================================== ============= ===================

Hold uncertainty is 0.05 ns on every clock. Carrier data crosses between car_clk and
core_clk through Gray-pointer FIFOs and SPI requests through toggles with held data. Each
crossing has a maximum delay of one core_clk period without clock latency and no hold
check. SDRAM commands, addresses and write data leave on the sdram_clk edge that is also
forwarded as sdr_clk, so they get a minimum output delay of -1.2 ns (the SDRAM's hold of
up to 1.0 ns and 0.2 ns of board skew) besides the 6.7 ns maximum. The carrier-input hold
of 2 ns is met with delay on the data side at the pads.

The core clock insertion delay must stay within 3.5 ns and its skew within 0.7 ns, and
every timing target holds in every mode after the last grid change.

The tree builder hangs dummy loads (``clkload`` inverters and buffers with open outputs)
on the rising-edge trees to even out the load of its buffers. Run 19's final database
has 968 of them: 920 on core_clk (876 on nets that reach only tree cells, 44 beside
register clock pins), 33 on car_clk, 12 on sdram_clk and 3 on spi_sclk. They buy little
skew. With all of them taken out of a copy of that database and sign-off's parasitics
kept, the core_clk register skew moves by 0.023 ns at most at any corner:

============================ ====================== ====================== ======================
core_clk registers (ns)      Slow                   Typical                Fast
============================ ====================== ====================== ======================
Run 19, as built             2.936 to 3.461, 0.525  1.994 to 2.498, 0.504  1.343 to 1.944, 0.602
Without the 968 dummy loads  2.936 to 3.455, 0.519  1.971 to 2.498, 0.527  1.337 to 1.944, 0.607
============================ ====================== ====================== ======================

They stay, since a tree built without them would need its balance rounds and a sign-off
run again. The floorplan check counts every cell that drives nothing and accepts only
these (``runs/r19_dummy_loads.rst``).

Physical flow
=============

The chip is built flat by ``make flow-gds``: synthesis with Yosys, then one OpenROAD
session a stage (floorplan with pads and macros, power grid, placement with scan
stitching, clock tree, global route, detailed route, extraction), a chain of ECO rounds on
the routed database, the sign-off views, and the GDS with seal ring and fill. Every stage
starts from the database that the stage before saved, and it runs again only when the
content of its inputs changes. Detailed routing and the ECO rounds run on 14 threads and
the other stages on 8, so that a run repeats exactly on one machine.

=========================== ====================================================================
Target                      What it builds
=========================== ====================================================================
``make flow-place``         synthesis, floorplan, power grid, placement (``build/flow/``)
``make flow-cts``           the clock tree (``flow/cts_sram.tcl``) with setup and hold repair
``make flow-gds``           global route, detailed route, extraction, the ECO chain below, the
                            sign-off views (``final.odb``, ``final.v``) and the GDS
``make views``              the hand-off views from the final database (``build/views/``)
``make flow-units-image``   the final database's cells coloured by unit
=========================== ====================================================================

Placement, the clock tree and global routing judge timing on estimates. The global-route
stage repairs setup by sizing and pin swaps alone, since on those estimates its buffering
strung dozens of one-drive buffers on one path (run 20, ``runs/r20_rebuild.rst``). Every
repair that needs the real wires is left to the ECO rounds. A round reads the parasitics
that the round before extracted, makes its edits, routes the changed nets again and
extracts. Its own routing changes wires that earlier rounds judged, so each class of
violation is repaired again by a later round, and the chain ends when a round finds
nothing. Setup and hold are repaired one mode at a time, because the shift mode has
constraints of its own. Fast-corner hold has rounds of its own, because with both corners
loaded the generated SDRAM clocks take the slow corner's latency at the fast corner.

The table gives each round, what it repairs and why the round before it cannot. Cells
edited are the cells that the round adds, removes or resizes, counted by
``scripts/eco_edits.py`` on the netlists that the rounds write (antenna diodes not
counted).

====================== ============ ====================================== ====================================== ================
Round                  Mode,        Repairs                                Why the round before cannot            Cells edited,
                       corners                                                                                    run 21
====================== ============ ====================================== ====================================== ================
eco_setup              func, slow   Port delay chains, clock-tree fanout   First round on extracted wires. The    272 (242 in, 0
                                    and slow sink edges, slew and          tree stage and global route judge      out, 30 resized)
                                    capacitance on the extracted wires,    estimates, and the port budgets follow
                                    setup and hold                         the built tree
eco_hold               func, fast   Hold at the fast corner                With both corners loaded, the          89 (89 in, 0
                                                                           generated SDRAM clocks take the slow   out, 0 resized)
                                                                           latency at the fast corner, so
                                                                           eco_setup cannot judge fast hold
eco_shift              shift, both  Shift setup without buffering, shift   The shift mode has its own constraints 12 (10 in, 0
                                    hold with the sdr_dq inputs left alone and no generated clock, and the func   out, 2 resized)
                                                                           rounds do not time it
eco_finish             func, slow   A delay cell after each input pad that The input-pad delay needs the shift    72 (67 in, 0
                                    drives a flip-flop, rise-delay pairs   round's hold to be settled first, and  out, 5 resized)
                                    at sdr_dq, TopMetal2 stripes narrowed  the rounds before left wires that
                                    beside the pad straps, slew,           change setup
                                    capacitance, setup and hold
eco_last_setup         func, slow   Rebuffer chains taken out, setup       Eco_finish's own routing undoes some   6 (2 in, 0 out,
                                    without buffering, hold with a delay   of its setup repair, and its buffering 4 resized)
                                    cell at each pin the resizer leaves    can string rebuffer chains
eco_last_shift         shift, both  Slew and capacitance on the extracted  The func rounds' routing leaves pins   8 (7 in, 0 out,
                                    wires, shift setup                     over the limits and moves shift paths  1 resized)
eco_last_hold          func, fast   Fast hold with per-pin delay cells     The two rounds before it change hold   2 (2 in, 0 out,
                                                                           paths at the fast corner               0 resized)
eco_trim_shift         shift, both  Late falling-edge leaves hung on new   Shift port skew is judged on routed    18 (18 in, 0
                                    buffers from the trunk, a buffer for   latencies, which no earlier round has  out, 0 resized)
                                    each group of a net's clock pins with
                                    a slow edge, slew, capacitance, setup
                                    and hold
eco_trim_setup         func, slow   Setup and hold                         Eco_trim_shift's new clock buffers     3 (1 in, 0 out,
                                                                           move func paths                        2 resized)
eco_close_electrical   func, slow   Slew and capacitance                   The trim rounds' own routing can leave 2 (2 in, 0 out,
                                                                           a net over its limit                   0 resized)
eco_close_hold         func, fast   Fast hold, with delay cells at the     The resizer reads a pin that fails by  3 (3 in, 0 out,
                                    pins that fail on the extracted wires  a fraction of a picosecond on          0 resized)
                                    before the resizer runs                extracted wires as met
eco_clock              func, slow   Clock balance from latencies measured  The tree stage balances on placement   1395 (1357 in,
                                    on its input (delay cells out ahead of estimates, and routing moves the sinks 27 out, 11
                                    late leaves, in ahead of early ones),  unevenly                               resized)
                                    setup and hold
eco_clock_shift        shift, both  Slew, capacitance and shift setup      Eco_clock's cells move shift paths     3 (3 in, 0 out,
                                                                                                                  0 resized)
eco_clock_hold         func, fast   Fast hold                              Eco_clock's cells move hold paths      32 (32 in, 0
                                                                                                                  out, 0 resized)
eco_clock_trim         func, slow   Second balance: rising-edge roots      The first balance round works on the   203 (197 in, 1
                                    moved, late leaves' cells out or       latencies before its own edits and     out, 5 resized)
                                    smaller, early leaves raised, on       routing
                                    latencies measured on its input
eco_clock_trim2        func, slow   Third balance, also on the tree's cell The second round still works on        1195 (1189 in, 1
                                    delays measured on its input           nominal cell delays                    out, 5 resized)
eco_clock_trim2_shift  shift, both  Slew, capacitance, shift setup and     As eco_clock_shift                     1 (1 in, 0 out,
                                    hold                                                                          0 resized)
eco_clean              func, slow   Cells that drive nothing, with their   A round that moves loads can leave the 6 (0 in, 3 out,
                                    antenna diodes, and setup without      driver without any, and no later round 3 resized)
                                    buffering                              times func setup at the slow corner
                                                                           after the last balance round
eco_signoff            func, fast   Buffers of the BIST enable tree below  No round after eco_clock_hold times    run 24: 13 (3
                                    sg13g2_buf_8 taken to it, the scan     hold at the fast corner alone, and the in, 0 out, 10
                                    lockup latches' clock branches taken   balance rounds move register clocks;   resized)
                                    to sg13g2_buf_16, hold, and delay      the resizer leaves output ports alone;
                                    cells at the pad input of SDRAM        no round balances the lockup latches,
                                    outputs below 0.04 ns of hold          which open on the falling edge
====================== ============ ====================================== ====================================== ================

The counts are run 21's, but for eco_signoff, which run 23 added and whose count is run
24's. On run 23, which carries the changes of 332b464 and bbc7251, eco_last_hold,
eco_close_electrical and eco_close_hold edited no cell (counts in
``runs/r23_strobes.rst``). They stay in the chain, since they served earlier builds. Run
24 is run 23's build with the sign-off round of 21f11c4. A net's slow clock pins get one buffer for
each group within 100 um (6c14bb3), so that no buffer drives pins on either side of a
macro.
