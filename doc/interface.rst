.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and outcomes seen at the boundary
.. ----------------------------------------------------------------------------

=============================
ORS Interface Specification
=============================

.. sectnum::

Overview
========

The ORS block receives four channels of 8-bit I/Q samples at 8 MSPS, finds Mode S
preambles, stores a 120 us window for each reply, separates overlapping replies and
sends every decoded 112-bit DF17 or DF18 message on a 160-bit valid/ready port.
Control, status and event counters are read and written over AXI4-Lite. This
document gives everything that can be observed at the ports, to the level needed to
verify the block from outside.

Ports
=====

The ports are grouped by the edge of the block on which they are placed. Every
output is driven directly by a flip-flop.

.. table:: Port list

   ==================  =====  ======  ===========  ====  ==========================================
   Port                Dir    Width   Clock        Edge  Description
   ==================  =====  ======  ===========  ====  ==========================================
   smp_clk             in     1       ..           N     Sample clock, 8 MHz
   smp_rst_n           in     1       async        N     Sample domain reset, active low
   smp_valid           in     1       smp_clk      N     Sample word valid
   smp_data            in     64      smp_clk      N     Four channels, 16 bits each
   scan_en             in     1       ..           N     Scan shift enable, 0 in functional mode
   test_mode           in     1       ..           N     Test mode, 0 in functional mode
   scan_in             in     8       shift        N     Scan chain inputs
   scan_out            out    8       shift        N     Scan chain outputs
   clk                 in     1       ..           S     Core clock, 75 MHz
   rst_n               in     1       async        S     Core reset, active low
   msg_valid           out    1       clk          S     Message valid
   msg_ready           in     1       clk          S     Message accepted when high with msg_valid
   msg_data            out    160     clk          S     Message word
   time_count          in     32      clk          E     Time count for stamps
   axi_clk             in     1       ..           W     AXI4-Lite clock, clk divided by two
   axi_rst_n           in     1       async        W     AXI interface reset, active low
   s_axi_awaddr        in     8       axi_clk      W     Write address (byte address)
   s_axi_awvalid       in     1       axi_clk      W
   s_axi_awready       out    1       axi_clk      W
   s_axi_wdata         in     32      axi_clk      W
   s_axi_wstrb         in     4       axi_clk      W     Byte strobes
   s_axi_wvalid        in     1       axi_clk      W
   s_axi_wready        out    1       axi_clk      W
   s_axi_bresp         out    2       axi_clk      W     OKAY (0) or SLVERR (2)
   s_axi_bvalid        out    1       axi_clk      W
   s_axi_bready        in     1       axi_clk      W
   s_axi_araddr        in     8       axi_clk      W     Read address (byte address)
   s_axi_arvalid       in     1       axi_clk      W
   s_axi_arready       out    1       axi_clk      W
   s_axi_rdata         out    32      axi_clk      W
   s_axi_rresp         out    2       axi_clk      W     OKAY (0) or SLVERR (2)
   s_axi_rvalid        out    1       axi_clk      W
   s_axi_rready        in     1       axi_clk      W
   ==================  =====  ======  ===========  ====  ==========================================

The AXI4-Lite protection signals (AWPROT, ARPROT) are not implemented, because the
block gives every access the same treatment.

Clocks
------

``axi_clk`` is derived outside the block by dividing the source of ``clk`` by two,
and its rising edges are aligned with rising edges of ``clk`` at the boundary. The
two clocks are timed as one synchronous system. ``smp_clk`` is asynchronous to both.

.. table:: Clocks

   ========  ===========  ======================================
   Clock     Period (ns)  Notes
   ========  ===========  ======================================
   clk       13.333       Core logic, message port, time count
   axi_clk   26.666       AXI4-Lite interface
   smp_clk   125.0        Sample bus
   ========  ===========  ======================================

In scan shift mode (``scan_en`` = 1, ``test_mode`` = 1) all three clocks run at
25 MHz from their own pins.

Sample Bus
==========

A sample word is taken on every rising edge of ``smp_clk`` with ``smp_valid`` high.
Channel k (k = 0 to 3) occupies ``smp_data[16k+15:16k]`` as {Q[7:0], I[7:0]},
both signed two's complement. Channels 0 and 1 are the two polarizations of antenna
element A, channels 2 and 3 those of element B.

Words pass through an 8-entry FIFO into the core clock domain. The core reads
every word as soon as it is written, so the FIFO fills only when the core clock
stops or the core logic is held in reset. A word that arrives while the FIFO is full
is dropped and counted in ``FIFO_OVERFLOWS``. The count is exact for up to 255
words dropped while the core clock is stopped.

Message Port
============

A message is transferred on a rising edge of ``clk`` at which ``msg_valid`` and
``msg_ready`` are both high. While ``msg_valid`` is high and ``msg_ready`` is low,
``msg_data`` holds its value. Messages leave in the order in which their windows
were decoded. The port is fed by a two-entry queue.

.. table:: Message word

   =========  ======  ============================================================
   Bits       Width   Content
   =========  ======  ============================================================
   159:48     112     Message, first received bit in bit 159
   47:16      32      Time stamp
   15:0       16      Quality
   =========  ======  ============================================================

Only 112-bit replies of downlink format 17 or 18 whose CRC-24 remainder is zero are
sent. An all-zero message is never sent. A 56-bit reply, or a reply of any other
format, fails the check and is counted in ``DECODE_FAILED``.

Time stamp
----------

The time stamp is the value at the ``time_count`` pins sampled at the rising ``clk``
edge at which the sample at the correlation peak of the reply's preamble leaves the
FIFO. That edge comes 125 ns plus two to four ``clk`` periods after the ``smp_clk``
edge that captured the sample at the ``smp_data`` pins, when the FIFO is empty as at
the nominal sample rate. The peak sample is the last sample of the preamble, so the
window's first sample follows it.

Quality field
-------------

The quality field describes how the message was recovered.

.. table:: Quality field

   ======  ===================  ===================================================
   Bits    Name                 Meaning
   ======  ===================  ===================================================
   15:14   source               0 separated stream 1, 1 separated stream 2,
                                2 strongest raw channel, 3 majority vote
   13      overlap              The window was opened inside another open window
   12      stream2_enable       Stream 2 was decoded (eigenvalue ratio above
                                ``STREAM2_FRACTION``), else the second-strongest
                                raw channel was the second voter
   11:9    sweeps               Jacobi sweeps used, 1 to 6
   8:7     passing              Number of candidates that passed CRC-24 (0 to 3,
                                0 when the vote recovered the message)
   6:5     raw_channel          Index of the strongest raw channel
   4:0     exponent             Block exponent of the covariance scaling
   ======  ===================  ===================================================

Window Processing
=================

A window of 960 samples (120 us) starts at the sample after the preamble's
correlation peak. It is stored in one of two banks. A detection takes the
lowest-numbered free bank that has recorded every sample since the window's first
sample. When no bank qualifies, the window is dropped and counted in
``WINDOWS_DROPPED``. A bank is busy from the detection until the end of its
application phase. Processing time per window is given in the specification; the
longest is reported in ``WINDOW_CYCLES_MAX``.

A preamble outside every window opens a window when its correlation peak exceeds
``DET_THRESHOLD``. A preamble found while an earlier window is still open opens a second
window only when its correlation peak exceeds the open window's peak times
``OVERLAP_FRACTION`` / 256. A threshold crossing up to and including the window's last
sample (sample P + 960, with P the open window's peak sample) is inside the window. Such a
window is counted in ``OVERLAPS`` as well as in ``WINDOWS_OPENED``. Near the window's start,
while the correlator still holds bits of the window's own reply that the detector has not
yet removed, the limit is 1.5 times the open window's peak. The limit is 1.5 times the peak
in the whole window as well when its peak search absorbed a second reply's preamble
(frontend unit document, Replies without a window). A weaker later reply is therefore not
separated and is lost.

The data of a reply that got no window of its own, inside a window or after it, must not
open a window. Every threshold crossing must therefore also exceed an energy guard: 1.25
times (twice, inside a window) the energy that the correlation span held one to two
64-sample blocks earlier above the steady noise and interference, plus twice the amount by
which the span's energy has fallen since then (frontend unit document, Replies without a
window). Outside every window a crossing passes without the guard where the span has a
preamble's shape (its quiet samples hold less than twice its pulse level above the noise,
and each pair of its pulses a quarter of its pulse energy), or where its pulse slots hold
more than 5/8 of the energy that the span held one to two blocks earlier, which data of that
span cannot put into them. A preamble with no other reply's data in its span, or in the span
one to two blocks earlier, is judged by ``DET_THRESHOLD`` or the overlap limit alone, at any
noise level. Outside every window one that starts just after another reply's data has ended
is judged by ``DET_THRESHOLD`` alone where the noise leaves its quiet samples under that
bound, which held in every measured case on 0.5 LSB of noise and in most on 1.0 and 1.5
LSB at the reset threshold. One that lies over another reply's data passes where its pulses
outweigh that data's share of the span or its score the guard, and can be refused; inside a
window such a preamble must exceed the guard as well. The frontend unit document measures
these cases (Detection cases) and lists the remaining ones.

The application phase of a window does not start until the message of the previous
window, if any, has entered the output queue. While the queue stays full, the bank
stays busy, so later windows can be dropped and counted. No message is lost or
duplicated by back-pressure.

Registers
=========

The registers are 32 bits wide at byte addresses that are multiples of four. Bits
not listed read as zero and ignore writes. The access types are RW (read and write),
RO (read only, writes are ignored and answered OKAY), and WC (write 1 to clear,
reads zero).

.. table:: Register map

   =======  ==================  ======  ===========  ==========================================
   Address  Name                Access  Reset        Fields
   =======  ==================  ======  ===========  ==========================================
   0x00     ID                  RO      0x4F525301   Block identifier and revision
   0x04     CONTROL             RW      0x00000001   [0] detection enable
   0x08     DET_THRESHOLD       RW      0x00000200   [15:0] correlation threshold,
                                                     unsigned
   0x0C     OVERLAP_FRACTION    RW      0x00000080   [7:0] fraction of the open peak, /256
   0x10     SWEEP_STOP          RW      0x00000010   [15:0] off-diagonal fraction, /65536
   0x14     STREAM2_FRACTION    RW      0x00000400   [15:0] eigenvalue ratio, /65536
   0x18     ENERGY_FLOOR        RW      0x00001000   [31:0] stream 2 energy floor
   0x1C     STATUS              RO      0x00000000   [3:0] bank states, [5:4] queue level,
                                                     [6] vote waiting for the queue
   0x20     COUNTER_CLEAR       WC      0x00000000   [i] clears counter i, [9] clears
                                                     WINDOW_CYCLES_MAX
   0x24     WINDOWS_OPENED      RO      0            Windows opened (counter 0)
   0x28     OVERLAPS            RO      0            Windows opened inside an open one (1)
   0x2C     WINDOWS_DROPPED     RO      0            Detections with no bank (2)
   0x30     WINDOWS_ABORTED     RO      0            Filling windows ended by a sample
                                                     reset (3)
   0x34     MESSAGES_OUT        RO      0            Messages entered into the queue (4)
   0x38     VOTE_RECOVERED      RO      0            Messages recovered by the vote (5)
   0x3C     DECODE_FAILED       RO      0            Windows with no message (6)
   0x40     FIFO_OVERFLOWS      RO      0            Sample words dropped (7)
   0x44     FULL_SWEEP_WINDOWS  RO      0            Windows that used six sweeps (8)
   0x48     WINDOW_CYCLES_LAST  RO      0            Cycles of the last window
   0x4C     WINDOW_CYCLES_MAX   RO      0            Largest window cycle count
   =======  ==================  ======  ===========  ==========================================

The bank state in ``STATUS`` uses two bits for each bank (bank 0 in bits 1:0): 0
free, 1 filling, 2 ready, 3 busy. Counters are 32 bits wide and wrap.

The two low address bits are ignored. An access to address 0x50 or above is answered
with SLVERR, and a read of such an address returns zero. ``s_axi_wstrb`` selects the
bytes written; a byte whose strobe is zero keeps its value.

Write ``SWEEP_STOP``, ``STREAM2_FRACTION`` and ``ENERGY_FLOOR`` only while no bank is
busy. They are read while a window is processed, so a write at another time may apply
to part of the window being processed.

Outcomes of Colliding Requests
==============================

The table below gives the outcome wherever two requests can meet on one address or
resource in the same cycle.

.. table:: Outcomes

   ==============================================  ==================================================
   Requests                                        Outcome
   ==============================================  ==================================================
   Counter event and its clear in one cycle        The clear acts first and the event is counted, so
                                                   the counter reads 1
   AXI write and read presented together           The write is served first; the read returns the
                                                   value after the write
   AXI write and read of one register              As above, since requests are served one at a time
   Detection in the cycle a bank is released       The release acts first. The released bank has
                                                   recorded nothing yet, so only the other bank can
                                                   take the window
   Two detections needing a bank                   Cannot meet: detections are at least one sample
                                                   apart, and each is decided in its own cycle
   Two candidates passing CRC-24                   The first in the order stream 1, second voter,
                                                   strongest raw channel is sent; ``passing`` counts
                                                   both
   No candidate passing                            The bitwise majority of the three candidates is
                                                   checked again. If it passes, it is sent with source
                                                   3 and ``VOTE_RECOVERED`` counts it; else
                                                   ``DECODE_FAILED`` counts the window
   A 56-bit reply                                  Fails the check, counted in ``DECODE_FAILED``
   Message ready while the queue is full           The vote waits and holds its message; the next
                                                   window's application phase waits too
   ==============================================  ==================================================

Resets
======

Each clock domain has its own active-low reset pin. Every flip-flop is reset through
the synchronizer of its own domain, which asserts and releases the reset on a clock
edge of that domain, so the clocks must run during reset. In test mode the
synchronizers pass the pins straight through.

.. table:: Reset effects and minimum lengths

   ==========  ==========  ==================================================================
   Reset       Minimum     Effect
   ==========  ==========  ==================================================================
   rst_n       500 ns      Every core register, both banks freed, every window aborted, the
                           output queue emptied, configuration and counters to their reset
                           values, the FIFO cleared. The AXI interface is not reset.
   smp_rst_n   500 ns      The FIFO is cleared. A window being filled is aborted and counted in
                           ``WINDOWS_ABORTED``, and its bank is freed. Windows already stored
                           are processed.
   axi_rst_n   4 axi_clk   The AXI interface only. Configuration registers and counters keep
               periods     their values.
   ==========  ==========  ==================================================================

The minimum length of ``rst_n`` and ``smp_rst_n`` is four ``smp_clk`` periods,
because the sample-side synchronizer needs two ``smp_clk`` edges to assert and the
FIFO pointers one more to settle. The minimum length of ``axi_rst_n`` is four
``axi_clk`` periods.

No port accepts a transfer while the logic behind it is in reset:

* From the second ``axi_clk`` edge after ``axi_rst_n`` falls until AWREADY and ARREADY
  rise again, every AXI ready and valid output is low.
* While the core is in reset, no new write address or read address is accepted. A
  write whose address was accepted before the reset still has its data accepted.
  A transaction that has not been served by the register block when the core reset
  is seen completes with SLVERR (read data zero). One that was served before
  completes with OKAY. A pending response is held until the master accepts it.
* While the sample side is in reset, ``smp_valid`` is ignored.
* ``msg_valid`` is low while the core is in reset.

The first access after a reset ends is served normally. After ``axi_rst_n`` rises,
AWREADY and ARREADY rise at the third ``axi_clk`` edge, so an address presented in
the first cycle is taken at the fourth edge. After ``rst_n`` rises, the core leaves
reset at the fourth ``clk`` edge and the AXI readies rise at the next ``axi_clk``
edge. The first sample word is taken at the third ``smp_clk`` edge after
``smp_rst_n`` rises.
