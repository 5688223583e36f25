.. ----------------------------------------------------------------------------
.. specification.rst
.. Specification of the ORS block
.. ----------------------------------------------------------------------------

==============================================
ORS Overlapped-Reply Separator Specification
==============================================

.. sectnum::
   :depth: 2

Design
======

The ORS block separates overlapping 1090 MHz Mode S replies in a space-based ADS-B
receiver. Four channels, two polarizations on each of two antenna elements, arrive
as 8-bit I/Q samples at 8 MSPS. A preamble detector opens a 120 us window for each
reply and stamps it with the time count. The window is recorded in one of two SRAM
banks while the other bank is processed. For a stored window, a MAC array forms the
4x4 sample covariance, a Jacobi engine diagonalizes it, and the MAC array applies
the demixing vectors of the two strongest eigenvalues. Three PPM decoders slice the
two separated streams and the strongest raw channel and check each candidate with
CRC-24. When none passes, a bitwise majority vote is checked again. Messages leave
on a 160-bit valid/ready port, and control and counters sit behind AXI4-Lite.

The block is one flat level, ``ors``, in sky130hd at 75 MHz, with about 37,000
standard cells and eight 512x32 SRAM macros. The ports, registers and every outcome
seen from outside are given in the ORS Interface Specification. This document
gives the design behind them.

Data Flow and Units
===================

Each unit is one module. The units are listed below in data-flow order.

.. table:: Units

   ==========================  =================  ================  ==================================================
   Unit                        Module             Clock             Function
   ==========================  =================  ================  ==================================================
   Sample input                ors_sample_in      smp_clk, clk      Input register, 8-entry FIFO with Gray pointers
   Preamble detector           ors_preamble       clk               Magnitude, 16-slot correlator, peak search, stamp
   Window control              ors_window         clk               Bank states, ring position, drops and aborts
   Bank interface (2)          ors_bank           clk               Write path, capture registers, column read mux
   SRAM wrapper (8)            ors_sram           clk               One 512x32 macro, port 0 used
   Sequencer                   ors_seq            clk               Phases per window, read addressing, cycle count
   MAC array                   ors_mac_array      clk               Lanes, covariance accumulators, demixing sums
   MAC lane                    ors_mac_lane       clk               One complex product per cycle
   Jacobi engine               ors_jacobi         clk               Scaling, rotations, eigenvector matrix
   CORDIC                      ors_cordic         clk               Vectoring and rotation, 16 micro-rotations
   Vector unit                 ors_vector         clk               Two largest eigenvalues, re-orthogonalization
   PPM decoder (3)             ors_ppm            clk               Magnitude, half-bit energy, bits, CRC-24
   Vote                        ors_vote           clk               Candidate choice, majority vote, message word
   Output queue                ors_msg_out        clk               Two-entry queue on the message port
   AXI interface               ors_axi            axi_clk           AXI4-Lite slave, one request at a time
   Register block              ors_regs           clk               Configuration, status, event counters
   Clock gate                  ors_clock_gate     any               Kit clock gate with test enable
   Synchronizer                ors_sync           any               Two-flop synchronizer
   Reset synchronizer          ors_reset_sync     any               Reset synchronizer with test bypass
   ==========================  =================  ================  ==================================================

The parameter ``MAC_LANES`` sets the number of complex MAC lanes, from 1 to 4. It
changes throughput, not function. Its value was set from the first synthesis at 1, 2
and 4 lanes (section `Sizing`_).

Memory Organization
===================

Each bank holds 1,024 samples in four macros of 512 words of 32 bits. The macro at
row r and column c holds channel pair r (row 0 channels 0 and 1, row 1 channels 2
and 3) for ring positions 512c to 512c + 511, at the word address equal to the
position modulo 512. A sample is written or read as one 64-bit access to the two
macros of one column. Port 1 of every macro is tied off.

A global ring position advances with every sample. Every free bank records every
sample at that position, so the 64 samples of a preamble and the window's first
samples are already stored when the detector confirms the preamble at its peak. A
bank's state moves as shown below.

.. table:: Bank states

   =========  ==========================================================  ================================
   State      Activity                                                    Leaves on
   =========  ==========================================================  ================================
   FREE       Records every sample and counts how many it holds           A detection it qualifies for
   FILLING    Records until the window's 960 samples are stored           960th sample, or a sample reset
   READY      Holds the window                                            Taken by the sequencer
   BUSY       Read by the sequencer                                       End of the application phase
   =========  ==========================================================  ================================

A detection is given to the lowest-numbered free bank that has recorded every sample
since the window's first sample. The recorded count of a bank restarts at zero when
it is released and at every core or sample reset. When no bank qualifies, the window
is dropped and counted. The sequencer adds the window's start position to every read
address. When both banks are ready, the one that became ready first is processed
first.

Read data of a macro is valid after the falling edge of the clock cycle whose rising
edge latched the address. It is captured by a register beside the macro's output
pins at the next rising edge, so that the half cycle carries only a short wire.

Cycle Budget
============

The sequencer runs four phases for each window. Covariance needs 10 complex
products per sample and application 8, spread over the lanes, so a sample takes
ceil(10 / L) and ceil(8 / L) cycles. The Jacobi engine takes 52 + 198 cycles a sweep,
the vector unit 41 cycles, and pipeline fill and hand-over add 19. The window total is
therefore 960 (ceil(10 / L) + ceil(8 / L)) + 52 + 198 S + 41 + 19 for S sweeps. The
table gives the lengths for six sweeps.

.. table:: Phase lengths in clk cycles, six sweeps

   =================================================  ========  ========  ========
   Phase                                              L = 1     L = 2     L = 4
   =================================================  ========  ========  ========
   Covariance, 960 samples                            9,600     4,800     2,880
   Scaling and Jacobi, six sweeps                     1,240     1,240     1,240
   Vector selection and re-orthogonalization          41        41        41
   Application and decoding, 960 samples              7,680     3,840     1,920
   Fill and hand-over                                 19        19        19
   Window total to bank release                       18,580    9,940     6,100
   =================================================  ========  ========  ========

The figure ``window_cycles`` is the longest time from the start of a window's
covariance phase to the release of its bank, over every window of a workload. Cycles
in which the application phase waits for the output queue are not counted. The
throughput goal is at most 10,500 cycles at two lanes and follows the lane count set,
which gives about 19,000 cycles at one lane. The block is built with one lane
(section `Sizing`_), and the workload measures 18,580 cycles.

Clocks and Resets
=================

Three clocks enter the block. ``axi_clk`` is ``clk`` divided by two outside the block,
with rising edges aligned at the boundary, so paths between the two are timed as
synchronous paths. ``smp_clk`` is asynchronous to both and crosses only through the
sample FIFO, whose Gray pointers and Gray drop count pass through two-flop
synchronizers.

.. table:: Clocks

   ========  ============  =============  ======================  ====================
   Clock     Period func   Period shift   Setup / hold unc. (ns)  Root
   ========  ============  =============  ======================  ====================
   clk       13.333 ns     40 ns          0.4 / 0.05              South edge, centre
   axi_clk   26.666 ns     40 ns          0.8 / 0.05              West edge
   smp_clk   125 ns        40 ns          2.5 / 0.05              North edge, centre
   ========  ============  =============  ======================  ====================

Each domain has its own active-low reset pin. Every flip-flop is cleared through a
reset synchronizer of its own domain, whose first stage samples the pin, so that the
reset is asserted and released on that domain's clock edge. The clocks run during
reset, and an asynchronous clear between edges would tear registers that a live
domain is reading. A reset reaches another domain only through that domain's own
synchronizer. Six synchronizers are used. The core reset passes two in series, so that
the AXI interface sees a core reset two ``clk`` edges before the register block enters
it and drops its readies first.

.. table:: Reset synchronizers

   ==================  ================  =========  ===========================================
   Synchronized reset  Input             Clock      Clears
   ==================  ================  =========  ===========================================
   core_rst_early_n    rst_n             clk        Nothing; read by the AXI interface
   core_rst_n          core_rst_early_n  clk        Every core register, FIFO read side
   smp_rst_core_n      smp_rst_n         clk        FIFO read side, detector, window abort
   smp_rst_smp_n       smp_rst_n         smp_clk    FIFO write side
   core_rst_smp_n      rst_n             smp_clk    FIFO write side
   axi_rst_axi_n       axi_rst_n         axi_clk    AXI handshake and responses
   ==================  ================  =========  ===========================================

The minimum length of a reset is set by the slowest clock that must see it and by
what it must clear. ``rst_n`` and ``smp_rst_n`` must reach the ``smp_clk`` side,
whose synchronizer needs two ``smp_clk`` edges to assert, and the FIFO pointers then
need one edge to clear and one more before the read side can see them, so both need
four ``smp_clk`` periods (500 ns). ``axi_rst_n`` is seen only on ``axi_clk`` and
clears the request held between the AXI interface and the register block, which the
register block drops within two ``clk`` cycles, so four ``axi_clk`` periods
(106.7 ns) suffice.

What each reset does alone is given in the ORS Interface Specification (Resets).

Modes and Scan
==============

The block has two modes. In ``func``, ``scan_en`` and ``test_mode`` are low. In
``shift``, both are high and all three clocks run at 25 MHz from their own pins.

Full scan uses eight chains. Chain 0 holds the ``smp_clk`` flip-flops, chain 1 the
``axi_clk`` flip-flops, and chains 2 to 7 the ``clk`` flip-flops, so no chain changes
clock and no lockup latch is needed. Chains are stitched by placement after global
placement, and none ends on a synchronizer's first stage. Clock gates are the kit's
``sdlclkp`` behind ``ors_clock_gate``, with the test enable on ``scan_en``. In
``test_mode`` the reset synchronizers pass the reset pins straight through, so the
tester controls every reset.

Unit Details
============

The subsections below give the arithmetic, rounding, saturation, cycle counts and
state rules of each unit. The reference model in ``model/ors_model`` is bit-exact to
them.

.. include:: units/frontend.rst

.. include:: units/datapath.rst

.. include:: units/jacobi.rst

.. include:: units/decoder.rst

.. include:: units/control.rst

Floorplan and Power
===================

.. include:: units/floorplan.rst

Sizing
======

The number of MAC lanes was chosen by synthesizing the full design at 1, 2 and 4
lanes and taking the count whose logic cell figure comes nearest the planned 37,000.
The table gives the counts of the first synthesis, which the run record
``runs/sizing.rst`` keeps with the later ones.

.. table:: Logic cells at the first synthesis

   =========  ===========
   Lanes      Logic cells
   =========  ===========
   1          59,541
   2          65,695
   4          77,073
   =========  ===========

Every count lies above the plan, mainly because the Jacobi engine and the vector unit
take about 27,000 cells. One lane comes nearest, so ``MAC_LANES`` is 1 and the
throughput goal follows one lane.
