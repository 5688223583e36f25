.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

=================
ORS Design Review
=================

.. sectnum::

Findings on the Plan
====================

The plan was reviewed before design work began, by working concrete cases through it.
Each row of the table below gives a case that broke the plan, its severity, the change
made and the test or run that covers it. Severity S marks a fault that loses messages
or hangs the block, and M one that degrades it. Runs are named as the sign-off bench
names them.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 5 5 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - S
     - A reply at twice the threshold first crosses 28 samples ahead of its peak on a correlator sidelobe, so the window and stamp start 3.5 us early.
     - Every free bank records the stream as a ring. The detector confirms the preamble at the peak of a 64-sample search, and the window starts at the sample after it.
     - test=detection: replies at 1.2, 2, 4 and 16 times the threshold at eight sample phases open one window each at the peak, with the right message and stamp.
   * - R2
     - S
     - A reply's own data (bits 1,1,x,0,0) matches the pulse slots and opens a false second window that takes the other bank.
     - Quiet slots are weighted negative, and a preamble inside an open window must also exceed a programmable fraction of the open window's peak. A window whose peak search absorbed a second reply's preamble (a runner-up score of the search, or energy in its quiet slots above the steady level) admits only a preamble above 1.5 times its peak. Every crossing must also exceed an energy guard, 1.25 times (twice inside a window) the span's energy of one to two blocks earlier above the steady noise and interference, plus twice its fall since, unless outside every window its span has a preamble's shape (quiet samples under twice its pulse level above the floor, a quarter of the pulse energy in each pulse pair) or its pulse slots hold more than 5/8 of that earlier energy. These rules stand in for following the data of a reply that got no window. A preamble with no other reply's data in its span, or in the span one to two blocks earlier, is judged by the threshold or the overlap limit alone; outside every window one just after ended data is judged by the threshold where the noise leaves its quiet samples under the shape test's bound.
     - test=overlaps: a strong isolated reply opens exactly one window, a stronger reply 30, 60 and 115 us later opens a second, and a stronger reply 2 us later opens one window, at the stronger reply, with no further window. The weaker reply of the 2 us case is lost (section 3). Replies refused by the limit, equal-strength replies absorbed by a peak search, and a reply absorbed by the 2 us search open no window in their data, and a reply after such data, or over it, opens its own; at the reset threshold on 1.0 and 1.5 LSB of noise a reply after a window, and a reply inside a lone reply's window, open theirs. The case generator lists a chain with a reply refused near a window's end as a miss (frontend unit document, Measured behaviour). make detection_cases states Window Processing on eleven cases of groups of replies, and seven of them miss (frontend unit document, Detection cases).
   * - R3
     - S
     - Two lanes above the cell estimate would force one lane and miss the 10,500-cycle goal.
     - The lane count is set from the first synthesis at 1, 2 and 4 lanes. One lane came nearest 37,000 cells, and the goal follows it.
     - runs/sizing.rst, and test=workload, which prints window_cycles and fails above the goal for the lane count set.
   * - R4
     - S
     - A core reset just before an AXI handshake edge half-accepts a write and hangs the bus.
     - The AXI handshake is reset only by axi_rst_n. The readies fall before the register block enters reset, and a request met by the core reset completes with SLVERR.
     - test=reset_core (seeds 1 and 2) and test=reset_all: the core reset stepped over every cycle of a write, a read and a split write, then an access in the first cycle after release.
   * - R5
     - S
     - An asynchronous reset of one domain tears a register that a live domain is reading, and a sample reset mid-window shifts the window.
     - Every flip-flop is reset through its own domain's synchronizer. A sample reset aborts the filling window and counts it.
     - test=reset_sample, test=reset_axi, test=reset_core and test=reset_all: each reset alone and together at its minimum length, at a random time, stepped across a FIFO transfer and an AXI transfer.
   * - R6
     - S
     - A silent stream 2 slices to 112 zero bits, which pass Mode S parity.
     - Stream 2 is decoded only above an eigenvalue ratio and an energy floor, ties give 0, and an all-zero message is never sent.
     - test=detection: one-channel, all-zero and noise-only windows give no message.
   * - R7
     - S
     - A rank-one covariance of equal power overflows the 18-bit matrix by two bits.
     - The block exponent fits the trace in 18 bits with two guard bits, and the CORDIC carries one more.
     - test=detection: equal-power rank-one and full-scale inputs decode. The Jacobi unit bench covers the matrices directly.
   * - R8
     - S
     - The middle channel shrinks with the cell area, to 62 um for 210 signals.
     - The channel is a design input, now at least 140 um for the 340 signals that cross bank 0, and the channel-side halos (up to 60 um) hold the utilization at 0.42.
     - flow/check_floorplan.py in CI: the channel item fails below 140 um.
   * - R9
     - S
     - Three dependent CORDIC passes a round do not fit the planned 1,100-cycle Jacobi budget.
     - A round takes 66 cycles and the engine at most 1,240 cycles, inside the 1,450 budgeted.
     - test=workload, with six-sweep windows (FULL_SWEEP_WINDOWS must be nonzero).
   * - R10
     - S
     - Nothing forms the decoders' sample magnitude, and adding it on the lanes breaks the goal.
     - Each decoder forms its own magnitude, and the vector unit picks the strongest raw channel.
     - Every run compares message bits and quality with the model. The PPM unit bench compares each decoder's bits.
   * - R11
     - M
     - Holding a bank through CRC, vote and output inflates the window time.
     - The bank is released at the end of the application phase.
     - test=backpressure.
   * - R12
     - M
     - The third voter is noise for an isolated reply.
     - The second-strongest raw channel replaces stream 2 when its eigenvalue is small.
     - test=overlaps, test=drops and test=detection compare the source field. No top-level run reaches a majority recovery; the vote unit bench covers it.
   * - R13
     - M
     - Projecting the first vector out of the second does almost nothing.
     - Kept as a fixed-point re-orthogonalization, because the requirements ask for it.
     - test=overlaps, bit-exact with the model.
   * - R14
     - M
     - The narrowed hub density is 64%, not 61%.
     - Area-driven synthesis and bank-interface cells in the channels. Density is reported at placement.
     - The floorplan check reports the base density. The narrowed revision is not built yet.
   * - R15
     - M
     - SRAM power is counted twice in the IR estimate.
     - No change. Each macro is held at the active figure, since the active column moves.
     - The IR estimate in the floorplan section. The sign-off IR run is not done yet.
   * - R16
     - M
     - Port-1 tie-offs face the core boundary.
     - Tie cells in the nearest rows, and the flow checks that every macro input is connected.
     - flow/check_floorplan.py, macro inputs item.
   * - R17
     - M
     - Functional inputs are timed against the 40 ns shift clock.
     - The shift constraints give the functional inputs budgets that fit 40 ns.
     - constraints/shift.sdc, checked by the early sign-off run in CI.
   * - R18
     - M
     - Stamp, quality field and the outcomes of several passing or no passing candidates were undefined.
     - Defined in the ORS Interface Specification.
     - test=detection and test=registers.
   * - R19
     - M
     - The sweep stop test mixed squared and linear units.
     - Off-diagonal energy is compared with a fraction of the sum of squared diagonal entries.
     - Every run compares the sweep count in the quality field with the model.

Cases from a Second Reading
===========================

Five further cases were found by reading the plan and the requirements. Each was
settled in the specification and given a test, as the table below shows.

.. list-table:: Second reading
   :header-rows: 1
   :widths: 5 5 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - S
     - An equal-strength reply that starts during another reply's data is cancelled by the open reply's bits in about two thirds of bit patterns.
     - While a window is open, the open reply's level is taken off the stronger half of each of its bits before correlating, bounded so a second reply in the same half-bit survives.
     - test=overlaps. Measured on the model against the transmitted start: 59 to 67% of equal-strength overlaps open a window. Still open.
   * - C2
     - S
     - A bank released just before a detection is given a window whose first samples it never recorded.
     - A bank qualifies only if it has recorded every sample since the window's first sample. Otherwise the other bank takes the window, or it is dropped and counted.
     - test=drops, and the window unit bench.
   * - C3
     - M
     - A stamp taken at window opening varies with signal strength by up to 3.25 us.
     - The stamp is the time count when the peak sample leaves the FIFO.
     - test=detection: stamps of replies from 1.2 to 16 times the threshold lie within 11 to 13 counts of the peak sample's arrival.
   * - C4
     - S
     - A core reset between write address and write data hangs or misaligns the AXI port.
     - Only axi_rst_n resets the handshake. The missing channel is collected and answered with SLVERR, and pending responses are held.
     - test=reset_core and test=reset_all, with six axi_clk cycles between address and data.
   * - C5
     - S
     - Candidates waiting for a full output queue are overwritten by the next window.
     - The application phase waits until the previous message is in the queue. The wait is left out of window_cycles.
     - test=backpressure.

Open Points
===========

The following weaknesses were found while testing and are not fixed. The figures are from
the model on 0.5 LSB rms of noise per component unless stated.

* A stronger reply that starts 2 us after a weaker one lies inside the weaker reply's
  64-sample peak search, so only the stronger reply gets a window and the weaker one is
  lost. test=overlaps requires exactly one window, at the stronger reply, in that case.
* Equal-strength overlapping replies open a second window in 60 to 66% of cases
  (case C1), and 54 further windows in 448 such pairs and 28 in 299 open in their data.
* Outside every window a reply that starts within two blocks after another reply's data
  has ended passes the guard by its preamble's shape, whose quiet samples also hold the
  noise. A reply 4 to 128 samples after the data of a reply refused inside a window got its
  window in 48 of 48 trios on 0.5 LSB, and at the reset threshold in 46 of 48 on 1.0 LSB and
  43 of 48 on 1.5 LSB, with 1 and 4 windows where no reply starts (frontend unit document,
  Detection cases).
* Equal-strength replies 1 to 32 samples apart opened 4 windows where no reply starts in
  the 144 pairs of the detection cases (none in the 64 pairs of the model's measurement).
* A reply whose preamble lies over a refused reply's data after the window must exceed
  1.25 times that data's energy or hold more than 5/8 of it in its pulse slots, and is lost
  in 2 of 48 trios of the model's measurement, and in 3 of 48 where it starts 64 to 340
  samples after the window's end.
  On 1.0 and 1.5 LSB of noise a reply 1.0 to 1.3 times as strong as a lone reply, inside
  its window, gets no window in 13 and 9 of 48 pairs, where the residual took so much of
  its preamble that it stayed under the threshold or the limit (frontend unit document,
  Measured behaviour).
* A reply inside a window whose peak search absorbed another reply must exceed 1.5 times
  the window's peak, so an equal-strength reply there is lost (a window at it in 1 of 48
  trios of the measurement).
* A reply refused near a window's end has barely started its data when the window
  closes, and that data can open a window after it (the chain of test=overlaps, which the
  case generator lists as a miss). A reply at 2.9x refused early in a window opened an
  overlap window 28 samples after its own preamble peak in 1 of 160 trios of the detection
  cases.
* Replies below 4 LSB per channel are not decoded, because the preamble detector opens
  no window for them. From 4 LSB upward every isolated reply is decoded (decoder unit
  document, Sensitivity).
