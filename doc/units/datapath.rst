Window memory, sequencer and MAC array
======================================

Two banks (``ors_bank``) of four 512 x 32 SRAM macros (``ors_sram``) record the sample
stream, and ``ors_window`` decides which bank holds which window. ``ors_seq`` takes a stored
window through its phases: covariance on the MAC array, Jacobi engine and vector unit, then
application of the two demixing vectors on the same array, feeding the three decoders. The MAC
array (``ors_mac_array``) holds ``MAC_LANES`` lanes (``ors_mac_lane``), each forming one complex
product per cycle.

The bit-exact references are ``model/ors_model/window.py`` (bank states, cycle by cycle),
``model/ors_model/mac.py`` (covariance and application arithmetic) and
``model/ors_model/timing.py`` (phase lengths and ``window_cycles``).

Banks
-----

A bank holds ring positions 0 to 1,023. The macro at row r and column c holds channels 2r and
2r + 1 (bits [32r + 31 : 32r] of the sample word) for positions 512c to 512c + 511, at word
address position mod 512. A sample is written or read as one access to both macros of its
column, with all four byte masks set. Port 1 of every macro is tied off (``csb1`` high, ``clk1``
and ``addr1`` low, ``dout1`` open).

The macro's own input latch serves as the request register, so the bank inputs reach the macro
pins through the column decode only and must come from flip-flops. The read pipeline is given
in the table below, for a request presented in cycle k.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read
     - Write
   * - k
     - ``rd_en``, ``rd_pos`` at the bank, latched by the macro at the end of the cycle
     - ``wr_en``, ``wr_pos``, ``wr_data`` at the bank, latched likewise
   * - k + 1
     - Data valid after the falling edge, captured beside ``dout0`` at the end of the cycle
     - Macro writes after the falling edge
   * - k + 2
     - Column mux register loaded at the end of the cycle
     -
   * - k + 3
     - ``rd_valid`` high, ``rd_data`` valid
     -

``rd_data`` holds its value until the next read returns. Only the capture registers of the
column that was read are clocked. A bank is never written and read in one cycle, because it is
written only while FREE or FILLING and read only while BUSY.

Window control
--------------

``wr_pos`` is the ring position of the next sample and advances by one (mod 1,024) on every
``sample_valid``. Each bank is in one of four states, encoded in ``bank_state`` as given below.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Writes samples
     - Leaves on
   * - 0
     - FREE
     - yes, counting them in its recorded count
     - a detection it is eligible for (to FILLING)
   * - 1
     - FILLING
     - yes, until the window's 960th sample
     - that sample (to READY), or a sample reset (to FREE)
   * - 2
     - READY
     - no
     - ``seq_take`` (to BUSY)
   * - 3
     - BUSY
     - no
     - ``seq_release`` (to FREE, recorded count 0)

The recorded count of a FREE bank is the number of samples written since it last became FREE,
saturating at 1,023. It is cleared by a release, by the core reset and, for every FREE bank, in
every cycle in which ``smp_abort`` is high.

A detection names its first window sample P + 1 by ``det_lag``, the number of samples that
arrived after P + 1 up to and including the sample that raised ``det_valid``. That sample is
the last one presented in a cycle before ``det_valid``. A sample presented in the same cycle as
``det_valid`` is a later one. The window start is therefore

   ``win_start`` = (``wr_pos`` - 1 - ``det_lag``) mod 1,024

A FREE bank is eligible when its recorded count is greater than ``det_lag``, which means that
it has recorded every sample from P + 1 on. The lowest-numbered eligible bank takes the window
and becomes FILLING, with ``win_start``, ``det_stamp`` and ``det_overlap`` stored for it and its
count set to the number of window samples already written (``det_lag`` + 1, plus one if a
sample is presented in the same cycle). It becomes READY in the cycle in which the window's 960th
sample is written. When no bank is eligible the window is dropped. A bank released in the same
cycle as a detection is released first, so it has a recorded count of 0 and cannot take that
window.

While ``smp_abort`` is high, no bank is eligible. A FILLING bank returns to FREE with one
``ev_aborted``. When both banks are FILLING, bank 0 is aborted first and bank 1 in the next
cycle, so that every aborted window gives its own pulse. READY and BUSY banks are not affected.

``win_order`` is 1 when bank 1 became READY before bank 0. When both become READY in one cycle,
bank 0 counts as the older one. The events are one-cycle pulses from flip-flops, one count each,
given in the table below.

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
   * - ``ev_window_opened``
     - A detection was taken by a bank
   * - ``ev_dropped``
     - A detection found no eligible bank
   * - ``ev_overlap``
     - A detection had ``det_overlap`` set, whether taken or dropped
   * - ``ev_aborted``
     - A FILLING bank was aborted by ``smp_abort``

Sequencer
---------

``ors_seq`` waits in IDLE for a READY bank and takes the older one when both are READY. With
L = ``MAC_LANES``, the covariance period is P_cov = ceil(10 / L) cycles and the application
period is P_app = ceil(8 / L) cycles. Cycle 0 is the cycle in which ``seq_take`` and
``mac_clear`` are high. The phases are listed below, and read n (n = 0 to 959) of a phase is at
position (``win_start`` + n) mod 1,024.

.. list-table::
   :header-rows: 1

   * - Phase
     - Start
     - Length in cycles
   * - COV
     - Cycle 0, reads in cycles n P_cov
     - 960 P_cov + 7, ending with ``jac_start``
   * - JAC
     - ``jac_start``
     - J = ``jacobi_cycles`` (sweeps) to ``jac_done``, then one cycle to ``vec_start``
   * - VEC
     - ``vec_start``
     - V = ``vector_cycles`` to ``vec_done``, then one cycle in the APP wait state
   * - APP wait
     - Cycle after ``vec_done``
     - Stays while ``vote_busy`` is high (not counted), leaves when it is low
   * - APP
     - ``dec_start`` and the first read, cycle after the wait ends
     - 960 P_app + 9, ending with ``seq_release`` and ``vote_start``

The seven cycles after the last covariance read are the bank latency (3) and the array
pipeline (4). The nine after the last application read are the bank latency and the
application pipeline (6), so the release is in the cycle of the last ``app_valid``. The APP wait
keeps the bank BUSY, so windows that arrive during it can be dropped, and ``dec_start`` is never
raised while ``vote_busy`` is high, which protects the candidates that the vote still reads from
the decoders.

``window_cycles`` is the number of the release cycle less the APP wait cycles:

   ``window_cycles`` = 960 (P_cov + P_app) + J + V + 19

``WINDOW_CYCLES_LAST`` takes it in the cycle after the release, and ``WINDOW_CYCLES_MAX`` takes
it when it is larger than the value held. ``cycles_max_clear`` clears the maximum. A clear in the
release cycle acts first, so the maximum then reads the new value. The figures for six sweeps
(J = 1,240, V = 41) are given below.

.. list-table::
   :header-rows: 1

   * - L
     - P_cov
     - P_app
     - COV
     - APP
     - ``window_cycles``
   * - 1
     - 10
     - 8
     - 9,607
     - 7,689
     - 18,580
   * - 2
     - 5
     - 4
     - 4,807
     - 3,849
     - 9,940
   * - 3
     - 4
     - 3
     - 3,847
     - 2,889
     - 8,020
   * - 4
     - 3
     - 2
     - 2,887
     - 1,929
     - 6,100

``ev_full_sweep`` pulses in the cycle after ``jac_done`` when ``sweeps_used`` is 6. With
``vote_start``, ``vote_stamp`` and ``vote_overlap`` present the window's stamp and overlap flag
and hold them until the next ``vote_start``. The sequencer returns to IDLE in the cycle after
the release, so the next window can start while the vote still works on the previous one.

MAC array
---------

A sample word arrives with ``rd_valid`` of either bank and is held in the array for its
P cycles (the slot). In slot cycle t, lane l forms product p = t L + l, if p exists. Every lane
computes conj(a) b, with a an 18-bit and b an 8-bit complex operand, on four 18 x 8 signed
multipliers:

   re = a_re b_re + a_im b_im,  im = a_re b_im - a_im b_re

Covariance products are R_ij = x_i conj(x_j) in the order R00, R11, R22, R33, R01, R02, R03,
R12, R13, R23 (p = 0 to 9), so the lane operands are a = x_j (sign-extended) and b = x_i. Sixteen
28-bit signed accumulators collect them: four real diagonal entries and six complex
off-diagonal entries, whose output order is R01, R02, R03, R12, R13, R23. They are cleared by
``mac_clear`` and hold their values until the next clear. A sample adds at most 32,768 to an
entry, so 960 samples stay within 26 bits and the accumulators never wrap.

Application products are conj(w_m,k) x_k with p = 4 (m - 1) + k (m = 1, 2, k = 0 to 3) and
weights in Q2.16. For each stream the exact sum over the four channels is formed, shifted right
arithmetically by 12 and saturated to 16 bits:

   y_m = sat16((sum_k conj(w_m,k) x_k) >>> 12)

The exact sum lies in -2^27 to 2^27, so only the positive limit can be reached, by
2^27 >>> 12 = 32,768, which saturates to 32,767. ``app_raw1`` and ``app_raw2`` carry the raw
samples of channels ``raw1_index`` and ``raw2_index`` with the same timing. The products are
exact, so the order of the sum and the lane count do not change any result.

Because the weights carry 16 fraction bits, y_m is the weighted sum in input LSB times 16. With
unit-norm weights a reply of A LSB on every channel gives a stream of up to 2A LSB, so y_m stays
within about 32 x 181 = 5,793. The decoders take a stream and a raw channel shifted left by 4 at
the same scale and keep every input LSB (PPM Decoders and Vote, Decoder arithmetic). With the registers at reset, isolated replies with 0.5 LSB rms noise are decoded from
4 LSB per channel upward and are not decoded below it, where the preamble detector opens no
window, as measured with ``python3 -m ors_model.ppm measure`` from ``model/``.

The lane and array pipeline is given below, counted from the cycle of ``rd_valid``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers loaded at the end of the cycle
   * - 0
     - Sample hold and slot counter
   * - 1 + t
     - Operand registers (operand select by slot cycle t and mode)
   * - 2 + t
     - Multiplier outputs (four 26-bit products)
   * - 3 + t
     - Complex sums (27-bit real and imaginary parts)
   * - 4 + t
     - Covariance accumulators, or the application partial sum of each lane and stream
   * - P + 4
     - Sum over the lanes, bits [28:12] kept
   * - P + 5
     - Saturation, ``app_y*`` and ``app_raw*``, ``app_valid`` high in cycle P + 6

Timing closure
--------------

Every lane stage holds at most one arithmetic step from registered inputs: operand select,
one 18 x 8 product per multiplier, one 27-bit complex sum, one 28- or 29-bit accumulation. The
product selects of the application partial sums are decoded one stage early, so those adders
start from flip-flops. With four lanes the lane sum chains three 29-bit adders.

A trial mapping of the array to the ss_100C_1v60 library (no placement, wire load from the met2
resistance and capacitance, no clock uncertainty, technology mapping aimed at the clock period)
shows that the stage budget depends on the adder structure chosen in synthesis, as given below.
Because the mapping is aimed at the period, a slack near zero means that the stage fits, not
that it has no margin. The figures are estimates.

.. list-table::
   :header-rows: 1

   * - Synthesis adders
     - L
     - Cells
     - Worst slack after sizing (ns)
     - Longest stage
   * - Ripple (default)
     - 2
     - 12,943
     - -1.41
     - Complex sum, 14.45 ns
   * - Booth and Kogge-Stone
     - 2
     - 12,388
     - 0.04
     - Partial sum
   * - Ripple (default)
     - 4
     - 20,944
     - -1.50
     - Complex sum
   * - Booth and Kogge-Stone
     - 4
     - 19,660
     - 0.01
     - Partial sum

Synthesis must therefore map the adders to a parallel-prefix structure. In a bank, the half
cycle from the falling edge to the capture register carries only the short wire beside the
macro, and the column mux register gives the path to the hub a full cycle.
