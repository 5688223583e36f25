Sample input and preamble detector
==================================

The sample stream enters on ``smp_clk`` through ``ors_sample_in``, an input register and an
eight-word asynchronous FIFO, and leaves it on ``clk`` one word per ``sample_valid`` pulse.
``ors_preamble`` forms a magnitude for every sample, correlates the last 64 magnitudes with the
preamble, searches the correlation peak and reports each confirmed preamble to the window
control. Window control and banks take the same ``sample_valid`` stream.

The bit-exact reference is ``model/ors_model/preamble.py``. Test streams (Mode S waveforms at
8 MSPS, per-channel amplitude and phase, noise, 8-bit saturation) come from
``model/ors_model/modes.py``.

Sample input
------------

The ports are listed below. Resets are the combined synchronized resets of each side
(``smp_rst_smp_n & core_rst_smp_n`` and ``core_rst_n & smp_rst_core_n``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``smp_clk``, ``smp_side_rst_n``
     - in
     - 1 each
     - smp_clk
     - Sample clock and its side's reset
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 64
     - smp_clk
     - Sample bus pins, registered before use
   * - ``clk``, ``core_side_rst_n``
     - in
     - 1 each
     - clk
     - Core clock and its side's reset
   * - ``scan_en``
     - in
     - 1
     - static
     - Clock-gate test enable
   * - ``sample_ready``
     - in
     - 1
     - clk
     - A word is popped only while high
   * - ``sample_valid``, ``sample_data``
     - out
     - 1, 64
     - clk
     - One-cycle pulse per word, data held until the next pop
   * - ``overflow_event``
     - out
     - 1
     - clk
     - One-cycle pulse per dropped word

A sample is captured by the input register at a ``smp_clk`` edge and written into the FIFO at
the next edge, unless the FIFO is full, in which case it is dropped and the drop count
advances. The write pointer is a 4-bit Gray count. Full is detected against the read pointer
synchronized by ``ors_sync``. The storage words sit in the ``smp_clk`` domain, each behind its own
clock gate.

On the ``clk`` side the write pointer is synchronized by ``ors_sync``, and a word is read only
when that pointer shows it written, so the storage reaches ``clk`` flip-flops only as a settled,
qualified word. A word is popped in a cycle in which the FIFO is not empty, ``sample_ready`` is
high and no word is being presented, so ``sample_valid`` pulses are at least two cycles apart.

Dropped words are counted on the ``smp_clk`` side in an 8-bit Gray register, which changes one
bit per drop and therefore crosses through an 8-bit ``ors_sync``. The ``clk`` side holds the
number of drops already reported. In every cycle in which the synchronized count differs from it,
``overflow_event`` is asserted for the next cycle and the reported number advances by one, so each
dropped word gives exactly one pulse. While ``clk`` runs, a drop is reported three or four
``clk`` edges after the ``smp_clk`` edge that dropped it, well before the next drop can come
9.375 cycles later. Apart from the write pointer and the drop count, each through ``ors_sync``,
and the storage words read under the synchronized write pointer, no path leads from a ``smp_clk``
flip-flop to a ``clk`` flip-flop.

At the nominal rates the FIFO fills only while ``clk`` is stopped. Drops made while ``clk`` is
stopped accumulate in the count and are reported after ``clk`` restarts, one pulse per cycle.
The number of pulses is exact up to 255 words dropped while ``clk`` is stopped.
Beyond that the count wraps, and the pulses fall short by a multiple of 256.

Either reset pin reaches both sides, each through its own synchronizer, and both clocks run
during reset. The ``clk`` side enters reset within two ``clk`` edges of ``smp_rst_n`` and four of
``rst_n``, and leaves it the same number of edges after release. The ``smp_clk`` side enters reset
within two ``smp_clk`` edges and leaves it two or three edges after release. With the minimum pin
reset of 500 ns, the ``smp_clk`` side is in reset for at least 250 ns before the ``clk`` side
leaves reset, so both pointers are zero and the FIFO is empty when reading resumes. No word
written before a reset can be read after it. Words presented while the ``smp_clk`` side is in
reset are not accepted.

The drop count is cleared like the pointers. The ``smp_clk`` side reset clears the Gray count
with the write pointer, and the ``clk`` side reset clears the reported number, its synchronizer
and ``overflow_event`` with the read pointer. When the ``clk`` side leaves reset the ``smp_clk``
side is still in reset, so the count, its synchronized copy and the reported number are all
zero, and no pulse is raised for a word dropped before the reset. Drops not yet reported when the
``clk`` side entered reset are not counted.

The detector stamps a sample with ``time_count_q`` in its ``sample_valid`` cycle. When the FIFO is
empty and the detector idle, which holds at the nominal rate because the detector needs seven
cycles per sample, the ``sample_valid`` cycle of a sample begins 125 ns plus two to four ``clk``
periods after the ``smp_clk`` edge that captured it at the pins, that is 11.4 to 13.4 ``clk``
cycles. The spread comes from the phase of ``smp_clk`` against ``clk`` and from the one cycle that
the synchronizer may add. ``time_count_q`` itself lags the ``time_count`` pins by one cycle.

Preamble detector
-----------------

The ports are listed below. The reset is ``core_rst_n & smp_rst_core_n``, so a sample reset
also clears the history, the search and the open window.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``cfg_enable``
     - in
     - 1
     - CONTROL[0]; while low no search starts and a running search is abandoned
   * - ``cfg_threshold``
     - in
     - 16
     - DET_THRESHOLD, compared with the signed score
   * - ``cfg_overlap_fraction``
     - in
     - 8
     - OVERLAP_FRACTION in 1/256
   * - ``time_count_q``
     - in
     - 32
     - Registered time count
   * - ``sample_valid``, ``sample_data``
     - in
     - 1, 64
     - From ``ors_sample_in``
   * - ``sample_ready``
     - out
     - 1
     - High while idle and in step 6
   * - ``det_valid``
     - out
     - 1
     - One-cycle pulse, seven cycles after the ``sample_valid`` of the raising sample
   * - ``det_lag``, ``det_stamp``, ``det_peak``, ``det_overlap``
     - out
     - 7, 32, 16, 1
     - Valid with ``det_valid``

Schedule
~~~~~~~~

Each sample is computed in seven steps on shared adders, as given below. Step 0 is the
``sample_valid`` cycle. The FIFO may pop in step 6, so samples can follow every seven cycles, and
``det_valid`` comes no later than the next ``sample_valid``.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - 0
     - Absolute values of channels 0 and 1, larger and half smaller registered; pulse sum taps
       59 and 63; ``time_count_q`` registered
   * - 1
     - Channels 2 and 3 likewise; magnitude of channels 0 and 1; pulse sum taps 51 and 55
   * - 2
     - Magnitude completed; pulse sum taps 31 and 35; oldest magnitude taken off the total sum
   * - 3
     - History shift, pulse sum taps 23 and 27, window position, correction decision against
       limits registered in the cycles before
   * - 4
     - Residual written back into the newest bit, removed amounts registered, low six bits of
       the half-bit sums, first part of the score (4 x pulse sum - total sum - magnitude)
   * - 5
     - High six bits of the half-bit sums, score from its first part and the removed amounts
   * - 6
     - Total sum rewritten as 4 x pulse sum - score; search, candidate, confirmation and window
       opening

Every step flag is decoded one cycle ahead into its own register, and the comparisons of the
search are registered each cycle from inputs that change only in steps 3 and 6. The split
keeps every stage well inside the clock period and leaves the arithmetic unchanged.

Arithmetic
~~~~~~~~~~

The magnitude of a sample is

   m = sum over k of max(\|I_k\|, \|Q_k\|) + (min(\|I_k\|, \|Q_k\|) >> 1)

with \|-128\| = 128, so 0 <= m <= 768 (10 bits). The history h[0..63] holds the last 64
magnitudes, h[0] the newest, after any correction. Slot s (s = 0 oldest) holds ages 60 - 4s to
63 - 4s. Pulse slots 0, 2, 7 and 9 are ages 60-63, 52-55, 32-35 and 24-27. Two running sums are
kept instead of 16 slot sums. With h the history before the shift and m the new magnitude, the
updates are

   pulse = pulse + (h[59] - h[63]) + (h[51] - h[55]) + (h[31] - h[35]) + (h[23] - h[27])

   total = total + m - h[63]

and the score is

   C = 4 * pulse - total

which equals 3 times the pulse slot sums less the twelve quiet slot sums. The ranges are given in
the table below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Format
   * - m, h
     - 0 to 768
     - 10-bit unsigned
   * - pulse
     - 0 to 12,288
     - 14-bit unsigned
   * - total
     - 0 to 49,152
     - 16-bit unsigned
   * - C
     - -49,152 to 36,864
     - 17-bit signed
   * - Half-bit sum
     - 0 to 3,072
     - 12-bit unsigned
   * - level
     - 0 to 768
     - 10-bit unsigned

Scores of a reply's own data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With weights +3 and -1 the data bits of a reply do not score at most zero. Take a clean reply
whose pulse samples have magnitude L, so that its preamble scores 48L. Every bit holds exactly one
4-sample pulse, so at each of the eight alignments of the 64-sample span to the bit grid the
score depends on nine bits. Enumerating all 512 patterns gives the extremes below (units of L).

.. list-table::
   :header-rows: 1

   * - Alignment (samples)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Highest score
     - 32
     - 21
     - 10
     - 20
     - 32
     - 20
     - 8
     - 20
   * - Lowest score
     - -32
     - -21
     - -10
     - -20
     - -32
     - -20
     - -8
     - -20

At alignment 0 the bits under slots (0, 1), (2, 3), (6, 7) and (8, 9) each score +12 when their
pulse lies in the +3 slot and -4 otherwise, and the four remaining bits score -4 each. The
pattern 1, 1, x, 0, 0 therefore reaches 4 x 12 - 4 x 4 = 32, which is two thirds of the
preamble. Weights +1 and -1 would keep every pattern at or below zero, but at a third of the
peak and with a bias of -32 per unit of noise magnitude. The detector keeps +3 and -1, which
balance to zero on a constant input, and removes the open reply's own data by the residual
below. The overlap rule guards the part that the residual cannot reach.

Peak search and confirmation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While no search runs, a score C > ``cfg_threshold`` starts a search at that sample, which is the
first candidate. During the next 63 samples a score above the candidate's replaces it (the first
of equal scores stays). With each candidate the detector keeps its score, its pulse sum and the
``time_count_q`` of its ``sample_valid`` cycle. At the 64th sample after the crossing the search
ends and the candidate P is confirmed:

* ``det_lag`` = n - (P + 1), where n is the index of the sample being processed (0 to 63),
* ``det_stamp`` = ``time_count_q`` of P, ``det_peak`` = C(P),
* ``det_overlap`` = 1 when the crossing fell inside an open window.

The same sample may start the next search, after the window has opened.

Open window and overlap rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A confirmation opens a window over samples P + 1 to P + 960 (window positions 0 to 959) and
takes the place of any window still open. It records level = pulse(P) >> 4, the peak C(P), the
normal limit (C(P) x ``cfg_overlap_fraction``) >> 8, computed by shift and add over the next
ten cycles, and the first corrected position j0 = (lag + 8) rounded down to a multiple of 8.
A threshold crossing at any sample up to and including P + 960 is inside the window, so the
search it starts is an overlap search, and its detection carries ``det_overlap``.

A search that started inside an open window is confirmed only if its peak exceeds a limit. When
the candidate's 64-sample span reaches window data that was not corrected (candidate position
< j0 + 63), the limit is C(P) + (C(P) >> 1), because a span holding uncorrected pulses in its
+3 slots and corrected bits in its quiet slots can score up to about 0.9 of the open preamble.
Otherwise the normal limit applies. While the open window was itself confirmed as an overlap,
no search starts. Both banks are filling then, so a third window could not be stored.

A second reply can lose its preamble inside the peak search of another one, either because a
stronger reply up to 63 samples later wins the search or because the reply itself starts later
and scores lower. The window then opens for the winner alone, and the residual removes only the
winner's level, so the data of the lost reply stays in the history and can score above the
normal limit. Such a window is recognized at confirmation by the energy in the quiet slots of
the peak span. A clean preamble scores close to 48 x level, and the window is marked mixed when

   C(P) < 42 x level

that is, when the twelve quiet slots hold more than about 3/8 of the pulse slot sum. The rule applies
to every window, whether or not it was confirmed as an overlap. In a mixed window every
candidate must exceed C(P) + (C(P) >> 1). The lost reply can end up to 63 samples after the
winner, so the rule also covers samples P + 961 to P + 1023 after a mixed window closes. A
search that starts there is not an overlap search, but it is confirmed only above the same
higher limit. Noise and half-sample phase lower the ratio of a clean reply, but it stays above
42 except, rarely, for replies close to the threshold. Such a reply is then treated as mixed and
admits only overlapping replies above the higher limit.

Residual
~~~~~~~~

For window positions 0 to 895, bit k covers positions 8k to 8k + 7. The detector sums the first
half (8k to 8k + 3) and the second half (8k + 4 to 8k + 7) of each bit as its samples arrive.
When the last sample of a bit arrives and all eight samples arrived while the window was open,
the stronger half is the first half if its sum is larger, else the second. If the weaker sum is
below 3 x level and the stronger sum below 5 x level, each of the four stronger-half entries is
replaced by max(0, h - level) and total is reduced by the sum of min(h, level). The score of
that same sample already uses the corrected entries.

Subtracting the level from the stronger half alone also removes a second reply's pulse wherever
it shares a half with the open reply, because magnitudes of overlapping replies do not add.
The two bounds skip bits in which both halves carry a pulse or the stronger half carries clearly
more than one reply, which restores most of those cases. The bits that end before the window
opens stay uncorrected, which is what the higher limit covers.

Measured behaviour
~~~~~~~~~~~~~~~~~~

The figures below are from the model (``python3 -m ors_model.preamble measure 8``, run in
``model``) with threshold 1,024, fraction 128 and noise 0.5 LSB per component. A multiple of the
threshold is the noiseless peak score of the reply at its sample phase. Every window beyond the
expected ones is counted as a further window. The unit testbench checks the RTL against the
model on a subset of these streams, which includes eight pairs at 2 us and five equal-strength
pairs 4 to 32 samples apart.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Isolated reply at 1.2x, 2x, 4x, 16x threshold, eight sample phases, eight offsets
     - Window start at P + 1 on the first sample that the first data half-bit covers for at least
       half of its period in 64 of 64 at every level (at exactly one half, either sample next to
       the half-bit's start counts), exactly one window in 64 of 64
   * - Reply at 8x over one at 4x, starting 30, 60 or 115 us later
     - Second window at the later reply's start with the overlap flag in 40 of 40 each, no
       further window
   * - Same, 2 us later, 48 pairs
     - One window, at the stronger reply, in 48 of 48, no further window. The stronger preamble
       wins the first reply's peak search
   * - Equal-strength reply at 4x starting 1 to 32 samples after the first, two pairs each
     - A further window in 4 of 64
   * - Equal-strength reply at 4x starting on each of the 112 bit boundaries of the first
       reply's data
     - Window at the second reply's start in 266 of 448 (59%)
   * - Same, second reply starting at every third sample of the first reply's data
     - Window at the second reply's start in 199 of 299 (67%)

A weaker later reply is lost when it scores below the limit, and a stronger reply within the
peak search of an earlier one replaces it. The further windows that remain with equal-strength
pairs come from two sources. Some pairs leave too little energy in the quiet slots to be marked
mixed, mostly when the second reply starts 1 or 28 samples after the first, so that its pulses
fall into the pulse slots. In others the two replies add in phase to more than 1.5 times the
window's peak.
