=======================
Oleander-REGEN model
=======================

The reference model in ``model/`` is the executable form of the specification. It
builds a broadcast from random transport-stream packets through every step of the
transmitted-signal chain, passes it through a small channel (noise, CSI and deliberate
byte errors) and then works out, for a run of the chip, everything that the top-level
testbench checks. It is plain Python 3 with numpy.

Running the model
=================

``python3 model/selftest.py`` runs the model's own checks in about 30 s and ends with a
``N passed, N failed`` line. ``python3 model/make_cases.py`` writes the folders of the
bench's runs under ``tests/cases/`` in about 30 s and prints, for each run and layer, the
Viterbi check, the packet window and the number of expected writes. ``--runs NAME ...``
limits it to some runs and ``--output DIR`` writes elsewhere. The output is the same on
every call, because every run has its own fixed seed. Two more generators write the
directed cases and the case of the extra run ``test=reset_strobes`` (below).

What the model computes
=======================

The package ``model/oleander`` has one module for each part:

=============== =====================================================================
Module          Content
=============== =====================================================================
``config``      layers, run settings, ``a(j)``, ``m_i`` and ``D_min``
``rs``          GF(2^8), RS(204,188) encoder and the Berlekamp-Massey decoder
``chain``       dispersal, byte interleave, convolutional code, puncturing, bit
                interleave and mapping
``broadcast``   every layer from the broadcast's first frame, the TMCC frames and the
                received carriers of any symbol
``receiver``    soft demap, bit deinterleave, depuncture and the block Viterbi decoder
``chip``        the run: positions, lock, packet window, expected writes, preload,
                expected output and counter bounds
``simulate``    the chip's streams from reset with random memory contents, used only to
                check ``chip``
``vectors``     the files of a case
=============== =====================================================================

Each layer is built from broadcast symbol 0, a frame start, far enough ahead of the
run that every value the run touches has a full history. The broadcast carries the
packets with their injected byte errors. The regenerated stream is the decoder's result
for every packet (corrected, or unchanged when uncorrectable) passed through the same
chain, and it fills the transmit-ring preload. The noise (at most 6 levels on each axis
in the cases of the bench's twelve runs, 7 in the reset strobes case) never changes a hard
decision, and the model's Viterbi decoder, run on every block of
every run, decodes without error.

After reset the chip's own history is short, so only part of what it writes during a
run is predictable. The model marks a regenerated label bit as predictable when every
step behind it has a valid history: soft bits from points received after reset, a
Viterbi block that is not the first and whose 128 replay steps are valid, deinterleaver
bytes that were decoded after reset, a packet that the RS decoder started after lock,
byte-interleaver branches fed after that start, six encoder bits and the 120-point
bit-interleave delay. The lock symbol is read either as symbol 16 or 17, and a byte that
spans two blocks as belonging to either, and a value is predictable only when it is
under every reading. Every such rule is checked against ``simulate``, which runs the
same streams from random memory contents and must agree with each expected write.

A layer's byte deinterleaver restarts when the layer starts and wherever the layer's
byte numbering moves its bytes onto other branches, and the RS decoder starts only once
the deinterleaver has taken 2,268 bytes since the restart. These are 2,244 bytes to fill
the branches and the 24 bytes by which the syndromes trail the deinterleaver's output.
The first packet decoded after a restart is therefore the first one whose bytes all
entered the deinterleaver after it, and the packets before it are neither decoded nor
counted. After reset the restart byte is the layer's first whole byte, which comes from
its second block because the first block gives no output. Where the numbering moves, it
is the byte that holds the first bit of the moved block, which keeps the bits received
before it. For example, a layer with fewer than about 150 bytes a symbol has not taken
2,244 bytes by the lock on symbol 16, so its first packets after lock are not decoded.
``simulate`` starts each layer's packets from the same first packet, so it does not check
this rule. The rule is checked on the RTL by ``directed_w2`` and ``test=virus``.

Test vector formats
===================

``model/make_cases.py`` writes one folder ``tests/cases/<run>/`` for each testbench run.
Every file is plain hexadecimal for ``$readmemh``, one value a line, fixed width. The
first line of each file is a comment (``// generated by model/make_cases.py ...``), which
``$readmemh`` skips. Line counts below never include it.

A run has the following timeline. The chip is reset, programmed, and the codec reset is
released. The SDRAM initialization must end before the first ``car_in_sym``. The chip's
symbol ``n`` is the ``n``-th input strobe after reset, counted from 0, and symbol 0 sits
at frame position 0, so the TMCC lock is found on symbol 16 (the 17th). The testbench
sends ``L`` symbols, one every symbol period, each as a burst of carriers from the start
of its period, and then waits at least one more symbol period before it reads the
counters and closes the write checks.

``params.mem``
--------------

64 words of 8 hex digits. Unused words are 0.

===== ===============================================================================
Index Content
===== ===============================================================================
0     format tag ``0x4F4C0001``
1     ``MODE`` register value
2     ``LAYER_A`` register value
3     ``LAYER_B`` register value
4     ``LAYER_C`` register value
5     ``DELAY`` register value (``D``)
6     symbol period in ``car_clk`` cycles
7     carriers per input symbol, ``13 * (Nc + Nt)``
8     run length ``L`` in input symbols
9     lines in ``input.mem`` (``L`` times word 7)
10    first strobe followed by an expected output symbol (1)
11    output symbols in ``expect_out.mem`` (``L - 1``)
12    carriers per output symbol, ``13 * (Nc + Nt)``
13    lines in ``expect_out.mem``
14    lines in ``preload.mem``
15    lines in ``expect_tx.mem``
16    least number of ``expect_tx.mem`` addresses that must have been written by the end
17    broadcast symbol number of the chip's symbol 0
18    frame position of the chip's symbol 0 (0)
19    ``D_min`` from the specification's delay formula
20    receive ring rows ``W``
21    transmit ring rows ``D + 1``
22    ``PACKETS`` at the end, least
23    ``PACKETS`` at the end, most
24    ``CORRECTED`` at the end, least
25    ``CORRECTED`` at the end, most
26    ``FAILED`` at the end, least
27    ``FAILED`` at the end, most
28    ``k`` such that ``CORRECTED == k * (PACKETS - FAILED)`` holds exactly, or
      ``0xFFFFFFFF`` when no such relation holds in this run
29    decoded bits (``BITS``) at the end, least
30    decoded bits at the end, most
31    trellis steps at the end, least (``BUSY = steps * 64 / ACS_UNITS``)
32    trellis steps at the end, most
33    ``TMCC_ERRORS`` at the end (exact)
34    ``CARRIER_ERRORS`` at the end (exact)
35    ``STATUS`` bit 0 (TMCC locked) at the end
36    data carriers with the check flag set in ``expect_out.mem``
37    TMCC carriers with the check flag set in ``expect_out.mem``
38    random seed of the run
39    byte errors injected in every packet, or ``0xFFFFFFFF`` when they vary
===== ===============================================================================

The counter bounds allow for the timing of the first and last packets and for packets
that the chip decodes from bytes of Viterbi blocks that are not yet valid, whose outcome
is unknown. They assume the counters were cleared (or reset) before symbol 0.

``input.mem``
-------------

``L * 13 * (Nc + Nt)`` lines of 5 hex digits, ``{tmcc, data[15:0]}``, where ``data`` is
``car_in_data`` (``[6:0]`` I, ``[13:7]`` Q, ``[15:14]`` CSI) and ``tmcc`` is
``car_in_tmcc``. Symbols follow each other with no separator. Within a symbol the carriers
are in order of position, segment 0 first, and each segment gives its ``Nc`` data
carriers followed by its ``Nt`` TMCC carriers. The first line of each symbol is sent
with ``car_in_sym``.

``expect_out.mem``
------------------

``(L - 1) * 13 * (Nc + Nt)`` lines of 3 hex digits,
``{2'b00, check, tmcc, mod[1:0], point[5:0]}``. The output symbols are those that follow
input strobes 1 to ``L - 1``, in order. Each gives the ``13 * Nc`` data carriers in order
of position and then the ``13 * Nt`` TMCC carriers, as the chip sends them. A TMCC line
has ``tmcc`` 1, ``mod`` 0 and the phase in ``point[0]``. A line with ``check`` 0 is not
predictable (the chip may have written that transmit-ring word from a partial history
during the run, or the TMCC phase or parity state is not yet known) and must not be
compared. The output symbol after strobe ``n`` carries the broadcast symbol received at
strobe ``n - D``.

``preload.mem``
---------------

Lines of 10 hex digits, ``{address[23:0], data[15:0]}``, to be written into the SDRAM
model before the run. The address is the SDRAM word address with its bank:
``[8:0]`` column, ``[20:9]`` row, ``[22:21]`` bank, ``[23]`` 0. It holds the receive-ring
words that the run reads for layers with ``I > 0``, the transmit-ring rows read during
symbols 0 to ``L - 1``, and the TMCC-ring words read during the same symbols, all as the
chip would have written them had it run for a long time before symbol 0. The order of
lines has no meaning.

The ring layouts are those of the specification (section Time deinterleave and the
SDRAM). A receive-ring word is ``car_in_data`` as received. A transmit-ring word is
``{8'h00, mod[1:0], point[5:0]}`` with ``mod`` 1, 2 or 3 as on ``car_out_mod``. The TMCC
word of input symbol ``m`` is stored at ``0x3FF000 + (m mod 4096)`` in the transmit banks
and holds ``{2'b00, bit, locked, frame[3:0], symbol[7:0]}``: the received TMCC bit, the
lock, the frame number and the frame position (the ``symbol_tag_t`` of the symbol). It is
written at the start of symbol ``m + 1`` and read at the start of symbol ``m + D - 1``
for the output symbol after strobe ``m + D``.

``expect_tx.mem``
-----------------

Lines of 14 hex digits, ``{address[23:0], mask[15:0], data[15:0]}``, with the address as
in ``preload.mem``. Each line is a write that the chip must make to the transmit banks
during the run from its own decoding: transmit-ring points and TMCC-ring words. A write
to a listed address must satisfy ``(written ^ data) & mask == 0``. The mask leaves out
label bits (and TMCC word fields) whose history is not valid in this run. Writes to
addresses that are not listed are not predictable and are not compared. Every address is
listed at most once. By the end of the run at least word 16 of ``params.mem`` of the
listed addresses must have been written.

The receive-ring writes are not listed because the testbench can form them itself: during
symbol ``n + 1`` carrier ``j`` of input symbol ``n`` is written at word address
``j * W + (n mod W)`` in bank 0 or 1, with the data of the input carrier at position
``a(j)``.

Runs
====

All runs are in mode 1 (``Nc`` = 96, ``Nt`` = 1, 1,261 carriers a symbol) and 30 symbols
long, with a 1/32 guard (8,448 ``car_clk`` cycles a symbol) unless stated. Every delay
is the smallest of at least ``D_min + 30`` that puts output frame position 0 at strobe 2,
so no transmit-ring word written during a run is read in it, every output data carrier is
checked and the TMCC phase is known from strobe 2 on. Layers are given as segments,
modulation, rate and ``I``.

================== ================================= ========== ===== ======
Run                Layers                            Errors     ``D`` Size
================== ================================= ========== ===== ======
``virus``          1, 6 and 6, 64QAM 7/8, ``I`` 0    8          206   1.0 MB
``qpsk_half``      13 QPSK 1/2, ``I`` 0              3          206   0.9 MB
``mixed``          10 QPSK 2/3, 3 64QAM 5/6, ``I`` 0 5          206   0.9 MB
``uncorrectable``  9 QPSK 3/4, 4 16QAM 7/8, ``I`` 0  9 to 16, 8 206   0.9 MB
``tmcc_change``    8 QPSK 5/6, 5 16QAM 5/6, ``I`` 0  2          206   0.9 MB
``guard_quarter``  8 QPSK 7/8, 5 16QAM 3/4, ``I`` 0  6          206   0.9 MB
``qam16``          6 16QAM 2/3, 7 16QAM 1/2, ``I`` 0 1          206   1.0 MB
``interleave_mix`` 5 64QAM 1/2 ``I`` 16, 4 64QAM 2/3 4          1,634 1.2 MB
                   ``I`` 4, 4 64QAM 3/4 ``I`` 0
================== ================================= ========== ===== ======

Errors are byte errors in every packet (for ``uncorrectable``, 9 to 16 in layer A and 8
in layer B). The virus has noise of 6 levels and the other runs 4, and CSI is 3 on 70% of
the carriers and 2, 1 or 0 on the rest. In ``guard_quarter`` a symbol lasts 10,240
``car_clk`` cycles. In ``tmcc_change`` the TMCC information bits differ in every frame,
the input frame carries ``w1`` and the output frame ``w0`` with other information bits.
Together the runs cover every modulation and code rate. Apart from the virus's
one-segment layer every layer has a ``Bsym`` of at least 156, so that its deinterleaver
fills before lock and the RS decoder works on valid packets from its start. The virus's
small layer (``Bsym`` 63) takes 36 symbols to fill its deinterleaver, so it decodes no
packet in the run. Every packet that the virus counts then has exactly 8 corrections
(word 28 is 8).

The resets (carrier, codec, SDRAM port and ``rst_n``, each alone in mid-traffic) and the
memory BIST reuse the vectors of ``mixed``. Its output data come from the preload only,
so they stay checkable across a codec reset, while the expected writes and counter bounds
hold only up to the reset.

Directed cases
==============

``python3 model/make_directed.py`` (``make directed-cases``) writes three more folders,
``tests/cases/directed_w2``, ``directed_w4`` and ``directed_w6``, for the directed runs
of weaknesses W2, W4 and W6 (Design review, Weaknesses found while building). Their
files have the formats above, with a first line that names this generator, and
``tests/directed/model_case_tb.sv`` runs them (``make test-directed``). They are all in
mode 1 at 1/32 guard.

=============== =========================================== ===== ===== ========== ============
Case            Layers                                      ``D`` ``L`` Symbol 0   Lock symbol
                                                                        position
=============== =========================================== ===== ===== ========== ============
``directed_w2`` 10 QPSK 2/3, 3 64QAM 5/6, ``I`` 0            20    80    190        30
``directed_w4`` 7 64QAM 7/8, 6 16QAM 3/4, ``I`` 0            409   205   0          16
``directed_w6`` 7 64QAM 7/8, 6 16QAM 3/4, ``I`` 0            16    221   0          16
=============== =========================================== ===== ===== ========== ============

``directed_w2`` starts away from frame position 0, so that layer A puts its bytes into
the wrong deinterleaver branches until lock and layer B does not. Layer A's deinterleaver
restarts at the lock, so that layer decodes its first packet about 2,244 bytes (14
symbols) later, the first whose bytes all entered the deinterleaver from locked blocks.
Layer B decodes on across the lock. ``directed_w4`` reads a whole output frame, parity
included, from the preloaded TMCC ring, with other information bits in every frame.
``directed_w6`` starts at position 0 of a ``w1`` frame with the least delay, so that the
frame in which lock is found and the next frame's position 0 leave in the run.

In ``directed_w2`` and ``directed_w6`` the delay is short against the run, so the chip
reads transmit-ring rows that it has written in the same run. In every directed case
``preload.mem`` therefore holds only the words that the chip does not write itself, ``expect_tx.mem`` lists the TMCC-ring words alone, and the
TMCC phase is not flagged for checking in ``expect_out.mem`` after a start away from
position 0. ``params.mem`` has the words 0 to 39 above and these:

===== ===============================================================================
Index Content
===== ===============================================================================
18    frame position of the chip's symbol 0, not always 0
40    symbol on which the TMCC lock is found
41    layers whose bytes are misplaced before lock, one bit a layer (bit 0 layer A)
42    first symbol of the frame in which the lock is found (word 40 less 16)
44-46 first line of each layer's section in ``expect_bytes.mem``
47-49 lines of each layer's section, 0 when the case has no byte check
50-52 offset in the section of the first byte of the lock frame (two's complement)
53-55 bytes a frame of each layer
===== ===============================================================================

``expect_bytes.mem`` is written for ``directed_w2`` alone. Its lines of 3 hex digits,
``{valid, byte[7:0]}``, give the interleaved bytes that the outer codec hands to the
re-encoder in each layer, from two packets before the layer's first packet to the end of
its last one. The testbench places each byte by its frame and position and compares it
when ``valid`` is 1, from two strobes after the lock.

Reset strobes case
==================

``python3 model/make_reset_strobes.py`` writes ``tests/cases/reset_strobes`` in about 5 s,
for the extra bench run ``test=reset_strobes`` (Top-level testbench, Extra runs). The
case is in mode 1 at 1/32 guard with one layer of 13 segments 64QAM 7/8 at ``I`` of 0,
``D`` of 7, and 96 symbols. Symbol 0 is at position 0 of a frame with ``w0``, so the lock
is found on symbol 16. Exactly half of the packets carry 1 to 4 byte errors and the rest
none, so every packet is corrected. The noise is up to 7 levels on each axis, the most that
keeps every hard decision of 64QAM, so some samples lie one level inside a lane's decision
boundary. There the demapper's offsets decide the hard decision (for the third lane of an
axis, a likelihood of -1 gives a soft value of 4 at every CSI), and at rate 7/8 the decoded
packets depend on them. After the lock, carrier resets and a BIST run take
some symbol starts away from the chip, and every such symbol start must still give a
strobe.

The files have the formats above, with a first line that names this generator, and they
are built as those of the directed cases: the chip reads transmit-ring rows that it has
written in the run, so ``preload.mem`` holds only the words that the chip does not write,
and ``expect_tx.mem`` lists the TMCC-ring words alone. The case differs from them in
these points:

- A data or TMCC line of ``expect_out.mem`` has its check flag set only in the output
  symbols that the run judges: those after strobes 23 to 26 (from ``D`` symbols after the
  lock to the first event), and those from 2D symbols after each release up to the next
  event. There the output is the corrected broadcast, its TMCC phase included.
- The TMCC-ring word of a dropped symbol has bit 0, and the next received symbol's bit is
  decided against the last TMCC carriers received before it. The bit of a symbol start at
  a release, and of the symbol after it, is masked, since either outcome is allowed. The
  word that falls due at the strobe inside the BIST run is listed too, since that strobe's
  pass writes it once the run ends.
- The receive-ring writes are formed by the testbench, as in every case. A dropped
  symbol's row holds the stale half of the frequency deinterleaver, the symbol two before
  it.
- Words 22 to 34 of ``params.mem`` are 0, since the run judges its counters event by event.

``params.mem`` has the words 0 to 39 above and these:

===== ===============================================================================
Index Content
===== ===============================================================================
40    first strobe of the output symbols judged before the first event (23)
41    time after a strobe at which carrier resets are written and released, in ns
42    time from the BIST start's last SCLK edge to the next strobe, in ns
43-62 five events of four words each: kind, the symbol in which the reset is written or
      the BIST started, the symbol in which it is released or ends, and the first strobe
      of the output symbols judged after it (0 for none). A kind of 0 ends the list.
===== ===============================================================================

====== ==================================================================================
Kind   Event
====== ==================================================================================
1      carrier reset across the symbol starts after the first symbol up to the second
2      BIST run across the symbol start after the first symbol
3      carrier reset released just before the next symbol start, which falls in the last
       ``car_clk`` cycle before the carrier side leaves the reset
4      the same, with the symbol start in the first ``car_clk`` cycle after it
====== ==================================================================================

The events are 1 in symbols 26 to 27, 1 in 43 to 45, 3 in 61, 4 in 62 and 2 in 78 to 79,
each but the third followed by 2D + 2 symbols.

Where the model decides
=======================

The model follows the specification except where it is silent or, in one case, where
its text cannot work:

- Each traceback starts from the state with the smallest path metric (the lowest state
  on a tie), not from state 0. Starting from state 0 leaves 0.05% to 0.3% of the bits
  wrong at rate 7/8, and some at 5/6, even without noise (``selftest.py``, check
  ``viterbi_noise_margin``), far more than the RS code can absorb next to the injected
  byte errors.
- The frame position of a block is that of its pre-interleave symbol, which is the
  input symbol's position less ``95 * I``.
- The TMCC carriers of each input segment follow its data carriers. Each TMCC carrier
  has its own reference phase at ``B0``, and ``B17`` to ``B19`` are 1 in every frame.
  ``w0`` is sent in even broadcast frames.
- The TMCC ring row, the TMCC word and the transmit-ring word are as given under
  ``preload.mem``. The frame number counts on from the chip's symbol 0, so a word
  written before it carries ``(m div 204) mod 16``.
- No receive-ring access is made during symbol 0, because no input symbol precedes it.
