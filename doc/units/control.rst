Register block, output queue and wrappers
=========================================

The AXI4-Lite port is served by ``ors_axi`` on ``axi_clk``, which holds one transaction at a
time and passes it as a request to the register block ``ors_regs`` on ``clk``. The register
block holds the configuration registers, the nine event counters and the status word. The
output queue ``ors_msg_out`` sits between the vote and the message port. Kit cells and
synchronizers are reached only through the wrappers ``ors_clock_gate``, ``ors_sync`` and
``ors_reset_sync``.

The register map as data (address, name, access, reset value, fields) and a model of the
register file are in ``model/ors_model/regs.py``. The unit testbenches read the map and a
request sequence generated from it.

Library wrappers
----------------

The wrappers are listed in the table below.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``ors_clock_gate``
     - One ``sky130_fd_sc_hd__sdlclkp_1``: ``clk_in`` to CLK, ``enable`` to GATE, ``scan_en``
       to SCE, GCLK to ``clk_out``
   * - ``ors_sync #(WIDTH)``
     - Two flip-flops per bit, both cleared asynchronously by ``rst_n``
   * - ``ors_reset_sync``
     - Two flip-flops without reset, the first sampling ``rst_n_in``. The output is the second
       stage, or ``rst_n_in`` itself while ``test_mode`` is high

A synchronized reset asserts and releases two edges after its pin, on edges of its own clock.
Flip-flops behind a clock gate see the asynchronous clear as soon as the synchronized reset
falls, whether or not their gated clock runs.

Resets in the top level
-----------------------

The top level holds six reset synchronizers. The core reset passes two of them in series, so
that the bus interface learns of a core reset before the register block enters it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Input
     - Output and use
   * - ``u_rst_core_early``
     - clk
     - ``rst_n``
     - ``core_rst_early_n``, read by ``ors_axi`` only
   * - ``u_rst_core``
     - clk
     - ``core_rst_early_n``
     - ``core_rst_n``, every clk-domain unit
   * - ``u_rst_smp_core``
     - clk
     - ``smp_rst_n``
     - ``smp_rst_core_n``, FIFO clk side, detector, window abort
   * - ``u_rst_smp_smp``
     - smp_clk
     - ``smp_rst_n``
     - ``smp_rst_smp_n``, FIFO smp side
   * - ``u_rst_core_smp``
     - smp_clk
     - ``rst_n``
     - ``core_rst_smp_n``, FIFO smp side
   * - ``u_rst_axi``
     - axi_clk
     - ``axi_rst_n``
     - ``axi_rst_axi_n``, ``ors_axi``

The core enters reset four ``clk`` edges after ``rst_n`` falls and leaves it four edges after
``rst_n`` rises. ``ors_axi`` treats the core as ready only while both ``core_rst_early_n`` and
``core_rst_n`` are high. Its registered AWREADY and ARREADY therefore fall at an ``axi_clk``
edge no later than the fourth ``clk`` edge, so the last address that can be taken is taken
while the register block is still out of reset. On release the readies rise at the first
``axi_clk`` edge after ``core_rst_n`` has risen. Because both signals are ``clk`` flip-flops
and ``axi_clk`` is ``clk`` divided by two with aligned rising edges, they are read as ordinary
synchronous data.

Bus interface
-------------

``ors_axi`` takes a write address first and its data afterwards. WREADY rises only after the
address of that write has been taken, so a master that presents W before AW waits for it.
AWREADY and ARREADY are high only while no channel of a transaction is held, no response is
pending, the request handshake is idle and the core is ready. A write address and a read
address taken at the same edge are served write first, and the read returns the value after
the write.

When a transaction is complete (AW and W, or AR), one request is raised to the register block
(``req`` with ``req_write``, ``req_addr``, ``req_wdata`` and ``req_wstrb``) and held until
``ack`` is seen. ``ors_regs`` acts in the first ``clk`` cycle with ``req`` high and ``ack`` low,
and ``ack`` follows ``req`` one ``clk`` cycle later. ``ors_axi`` lowers ``req`` and raises the
response when it sees ``ack``, and raises no new request until ``ack`` has fallen. The response
can be taken at the third ``axi_clk`` edge after the W handshake of a write or the AR
handshake of a read. BVALID, RVALID, BRESP, RRESP and RDATA stay unchanged until the master
takes them.

The responses are given in the table below.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - Mapped register (the two low address bits are ignored)
     - OKAY
   * - Write to a read-only register or to ``COUNTER_CLEAR``
     - OKAY, no effect except the clears of ``COUNTER_CLEAR``
   * - Address 0x50 and above
     - SLVERR, read data 0
   * - Transaction holding any channel while the core is not ready
     - SLVERR, read data 0

Register block
--------------

A write updates only the byte lanes whose strobe is set, and bits outside a register's fields
keep reading 0. Each byte lane of a wide configuration register is clocked through its own
clock gate. Reads return the value at the ``clk`` edge that serves the request. STATUS,
``WINDOW_CYCLES_LAST`` and ``WINDOW_CYCLES_MAX`` are read straight from their sources.

Every event input is registered once inside ``ors_regs``, so a counter changes two ``clk``
edges after its event pulse. A counter whose clear and registered event fall in the same cycle
is set to 1. A write of ``COUNTER_CLEAR`` with bit 9 set gives one ``cycles_max_clear`` pulse to
the sequencer, which owns ``WINDOW_CYCLES_MAX``. Counter clear bits 0 to 7 follow strobe lane 0
and bits 8 and 9 follow lane 1.

Resets of the bus interface
---------------------------

A core reset clears the register block and leaves ``ors_axi`` running. While the core is not
ready, no new AW or AR is taken. A write whose address was taken before still has its W taken,
even during the reset, so the master never waits for WREADY. Any transaction that holds a
channel, or has a request outstanding, when the core is seen not ready is marked and completes
with SLVERR and read data 0 once all its channels have arrived. A transaction whose
acknowledge was seen before that completes normally. A pending response is held until the
master takes it, whatever the core reset does.

An AXI reset clears ``ors_axi`` only. Every ready and valid output is low from the edge at
which ``axi_rst_axi_n`` falls. A request outstanding at that moment is dropped and the register
block lowers ``ack`` one ``clk`` cycle later. If the request had already been served, the write
stays in effect without a response. AWREADY and ARREADY rise at the first ``axi_clk`` edge
after ``axi_rst_axi_n`` rises, which is the third edge after the pin rises, so the first
address can be taken at the fourth.

Output queue
------------

``ors_msg_out`` is a two-entry queue whose first entry is the ``msg_data`` register itself.
A word moves in when ``push_valid`` and ``push_ready`` are both high and out when ``msg_valid``
and ``msg_ready`` are both high. ``push_ready`` is a flip-flop that is high while fewer than two
words are held, so it never depends on ``push_valid``. A word can enter and leave in the same
cycle, which gives one word per cycle when the port is never stalled. While ``msg_valid`` is
high and ``msg_ready`` low, ``msg_data`` holds its value. ``queue_level`` (0 to 2) feeds
STATUS, and bit 6 of STATUS is ``push_valid`` high with ``push_ready`` low (the vote waits for
the queue). A core reset empties the queue and holds ``msg_valid`` and ``push_ready`` low.

Cell counts
-----------

The counts in the table below come from a generic Yosys synthesis (``synth``, not mapped to the
kit) of each module with its clock gates.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flip-flops
     - Clock gates
   * - ``ors_axi``
     - 208
     - 100
     - 4
   * - ``ors_regs``
     - 2,396
     - 421
     - 21
   * - ``ors_msg_out``
     - 505
     - 325
     - 2

The longest path of the register block runs from the ``req_addr`` flip-flops on ``axi_clk``
through the address decode and the 20-way read multiplexer into ``ack_rdata``, about eight
levels of logic within one ``clk`` period. The counters use a 32-bit incrementer, which fits
one period without pipelining.
