==========================
Oleander-REGEN interface
==========================

This document gives what the chip shows at its pins and in its registers. The
specification defines the signal processing behind them.

Ports
=====

====================== ===== ======== =============================================================
Port                   Dir   Clock    Meaning
====================== ===== ======== =============================================================
``core_clk``           in             120 MHz core clock (20 MHz in scan shift)
``rst_n``              in    async    chip reset, active low
``test_mode``          in    static   1 selects scan: all domains on ``core_clk``
``scan_en``            in    core     scan shift enable, used only with ``test_mode``
``car_clk``            in             32.508 MHz carrier clock from the demodulator
``car_in_data[15:0]``  in    car_clk  ``[6:0]`` I, ``[13:7]`` Q (two's complement), ``[15:14]`` CSI
``car_in_valid``       in    car_clk  a carrier is present
``car_in_tmcc``        in    car_clk  the carrier is a TMCC carrier
``car_in_sym``         in    car_clk  first carrier of a symbol (with ``car_in_valid``)
``car_out_point[5:0]`` out   car_clk  point label, or the TMCC phase in bit 0
``car_out_mod[1:0]``   out   car_clk  1 QPSK, 2 16QAM, 3 64QAM, 0 for a TMCC carrier
``car_out_valid``      out   car_clk  a carrier is present
``car_out_tmcc``       out   car_clk  the carrier is a TMCC carrier
``car_out_sym``        out   car_clk  first carrier of an output symbol
``sdr_clk``            out            60 MHz SDRAM clock, forwarded
``sdr_cs_n`` ...       out   sdr_clk  ``sdr_cs_n``, ``sdr_ras_n``, ``sdr_cas_n``, ``sdr_we_n``
``sdr_ba[1:0]``        out   sdr_clk  bank
``sdr_addr[11:0]``     out   sdr_clk  row or column address (``[10]`` is auto-precharge)
``sdr_dqm[1:0]``       out   sdr_clk  byte masks, 1 during initialization and 0 after
``sdr_dq[15:0]``       inout sdr_clk  data
``spi_sclk``           in             SPI clock, at most 20 MHz
``spi_cs_n``           in    spi_sclk chip select, active low
``spi_mosi``           in    spi_sclk data in, sampled on the rising edge
``spi_miso``           out   spi_sclk data out, changed after the rising edge
====================== ===== ======== =============================================================

SDRAM CKE is tied high on the board. The SDRAM is a 16-bit SDR part of 128 Mbit with 4
banks, 4,096 rows and 512 columns.

With ``test_mode`` at 1 the read-data register behind ``sdr_dq`` captures zero, whatever
the pins carry, so that a tester may change ``sdr_dq`` at the ``core_clk`` edge in scan
shift and capture.

Carrier input
-------------

A symbol is a burst of carriers with ``car_in_valid`` high, and gaps are allowed
anywhere. ``car_in_sym`` is high with the first carrier only. Carriers come in order of
position, segment 0 first, with ``13 * Nt`` TMCC carriers among the ``13 * Nc`` data
carriers. Successive ``car_in_sym`` must be at least one symbol at 1/32 guard apart
(8,448, 16,896 and 33,792 ``car_clk`` cycles in modes 1, 2 and 3), as an ISDB-T
demodulator sends them.

Carrier output
--------------

After each input symbol strobe the chip sends one output symbol: ``13 * Nc`` data
carriers in order of position and then the ``13 * Nt`` TMCC carriers, one a ``car_clk``
cycle while the output FIFO holds data, with ``car_out_sym`` on the first. The output
starts at the second strobe after the SDRAM has been initialized.

SPI
===

A transfer is 32 ``spi_sclk`` cycles with ``spi_cs_n`` low, most significant bit first:

===== ==========================================================
Bits  Content
===== ==========================================================
31    1 for a read, 0 for a write
30:24 register address
23:16 turnaround, ignored (``spi_miso`` is 0)
15:0  write data from ``spi_mosi``, or read data on ``spi_miso``
===== ==========================================================

``spi_miso`` changes after each rising edge and is sampled by the host on the next one.
A read returns the register as it stood when the address was complete (bit 24). A write
takes effect within 8 ``core_clk`` cycles of the last rising edge. ``spi_cs_n`` must stay
high for at least 100 ns between transfers. A write that is cut short has no effect. A
read acts once its address is complete (bit 24).
Requests that reach the core while its reset is asserted are ignored and reads return
zero.

Registers
=========

All registers are 16 bits. Reserved bits read 0.

======= ================== ====== ==============================================================
Address Name               Access Content
======= ================== ====== ==============================================================
0x00    ``ID``             R      0x0E1A
0x01    ``CONTROL``        RW     bit 0 carrier reset, bit 1 codec reset, bit 2 SDRAM port reset
                                  (each held while 1); reset value 0x0002
0x02    ``MODE``           RW     ``[1:0]`` mode 1 to 3; reset value 1
0x03    ``LAYER_A``        RW     ``[3:0]`` segments, ``[5:4]`` modulation (0 off, 1 QPSK,
                                  2 16QAM, 3 64QAM), ``[8:6]`` rate (0 to 4 for 1/2, 2/3, 3/4,
                                  5/6, 7/8), ``[10:9]`` interleave code (``I`` = 0, 4, 8, 16
                                  in mode 1, halved in mode 2, quartered in mode 3)
0x04    ``LAYER_B``        RW     as ``LAYER_A``
0x05    ``LAYER_C``        RW     as ``LAYER_A``
0x06    ``DELAY``          RW     ``[10:0]`` end-to-end delay ``D`` in symbols
0x07    ``STATUS``         R      bit 0 TMCC locked, bit 1 SDRAM ready, bit 2 BIST busy,
                                  bit 3 BIST done
0x08    ``BIST``           W      bit 0 starts the memory BIST (reads 0)
0x09    ``BIST_FAIL``      R      ``[13:0]`` one bit for each macro that failed, in the order
                                  FDI0..4, FRI0, FRI1, BYD, BYI, BDI, SRV0, SRV1, STG0, STG1
0x10    ``BITS_LO``        RC     decoded bits, low half (a read takes a snapshot of all
                                  counters)
0x11    ``BITS_HI``        R      decoded bits, high half of the snapshot
0x12    ``BUSY_LO``        R      decoder-busy cycles, low half of the snapshot
0x13    ``BUSY_HI``        R      decoder-busy cycles, high half of the snapshot
0x14    ``PACKETS``        R      packets decoded (snapshot)
0x15    ``CORRECTED``      R      bytes corrected (snapshot)
0x16    ``FAILED``         R      uncorrectable packets (snapshot)
0x17    ``TMCC_ERRORS``    R      TMCC frames with a parity or sync error (snapshot)
0x18    ``CARRIER_ERRORS`` R      symbols with a wrong carrier count or dropped at the carrier
                                  input (snapshot)
0x1F    ``CLEAR``          W      any write clears every counter
======= ================== ====== ==============================================================

The layer, mode and delay registers must be written only while the codec reset is held.
``LAYER_A`` to ``LAYER_C``, ``DELAY`` and ``BIST_FAIL`` reset to 0. ``BIST``, ``CLEAR`` and
unused addresses read 0.

Counters are 32 bits (decoded bits and busy cycles) or 16 bits, and stop at their largest
value. A packet is counted when the RS decoder has finished it, at most two packets of its
layer after its last byte left the deinterleaver, so the last packets before the input
stops may stay uncounted. A TMCC frame is counted at its B203, or at its B16 when that
sync word drops the lock.

Where requests meet
-------------------

- Counter read while it counts: the read of ``BITS_LO`` copies every counter into the
  snapshot in one cycle, so the snapshot registers agree with each other. Increments in
  that cycle are counted in the live counter and appear in the next snapshot.
- Clear while a counter counts: a write to ``CLEAR`` sets each counter to the increment
  of that cycle, so no event is lost.
- SPI write against a datapath update: no register is written by both, so the order is
  free.
- BIST start during traffic: accepted. A BIST run acts as the carrier, codec and
  SDRAM-side resets together, except that the SDRAM is neither reset nor initialized
  again. It keeps being refreshed. A second start while busy is ignored.
- SDRAM slots against refresh: a due refresh takes the next slot, and the carrier slot
  waits 12 cycles.
- Soft reset during a transfer of the other side: see the reset table of the
  specification.
