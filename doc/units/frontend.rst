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
     - History shift, pulse sum taps 23 and 27, window position and closing, energy hold after
       a closed window, correction decision against limits registered in the cycles before
   * - 4
     - Residual written back into the newest bit, removed amounts registered, low six bits of
       the half-bit sums, first part of the score (4 x pulse sum - total sum - magnitude),
       energy excess and drop
   * - 5
     - High six bits of the half-bit sums, score from its first part and the removed amounts,
       the two energy guards
   * - 6
     - Total sum rewritten as 4 x pulse sum - score; search, candidate, runner-up scores,
       confirmation and window opening; block totals and noise floor at a block end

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

The bounds hold while the span is full of data. As the data leaves the span, the newest samples
are quiet and the total falls, so the last bits score up to 44L (0.93 of the preamble) when the
newest 24 samples are quiet. In general a span whose newest k samples are quiet (k up to 24)
scores at most 32L + kL/2 while its total has fallen by about kL/2.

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

Replies without a window
~~~~~~~~~~~~~~~~~~~~~~~~

A reply can get no window of its own. Its preamble is lost inside another reply's peak
search (a stronger reply up to 63 samples later wins, or the reply starts later and scores
lower), or its search inside a window is refused by the limit, or the window's residual
removes so much of its preamble that it never crosses the threshold. Its data stays in the
history and scores as given in Scores of a reply's own data, and more where it adds to bits of
the open reply that the residual skipped. Two rules keep such data from opening windows: every
crossing must pass an energy guard, unless outside every window its span has a preamble's shape
or pulse energy, and a window that absorbed a second reply takes the higher limit.

*Energy guard.* Data of a reply carries energy in the span that its score cannot exceed by
much, since every bit holds one pulse: a span full of data at pulse magnitude L totals 28L to
36L (64 samples cover seven to nine pulses) and scores at most 32L. The detector keeps the
total (after correction) at the end of every 64-sample block of samples, counted from reset,
for the last two blocks. The noise floor F takes the first block total after reset and then the
lowest block total, rising by 1/1024 of the difference plus 1 at every block end above it. The
steady energy S is the larger of F and 64 times the lowest magnitude of the last block. A tone
or other steady interference raises every sample, so S follows it from the next block on, while
data always leaves quiet halves and cannot lift S above the noise. With E the total of the
block before last and T the total of the previous sample, a score C starts a search only when

   C > ``cfg_threshold`` and C > G,

   G = 1.25 x max(0, E - S) + 2 x max(0, E - T) outside a window,

   G = 2 x max(0, E - S) + 2 x max(0, E - T) while a window is open.

The first term stands above the scores of data that filled the earlier block. The second grows
as data leaves the span, by about twice what its score can gain (0.5L per quiet sample). A new
preamble is judged against the energy that lay in the span before it began, and the noise is in
S. Outside every window a reply with no other reply's data in its span or in the two blocks
before it therefore starts a search above ``cfg_threshold`` alone, at any noise level. Inside a
window the factor is 2, since the residual also takes energy from other replies' pulses that
coincide with the open reply's, so the corrected total understates their data.

E describes the span before the new preamble, so it can hold data that has ended since (for up
to two blocks) or that lies under the preamble, and G then refuses real preambles. Outside every
window a crossing above ``cfg_threshold`` therefore also starts a search when either of two tests
holds, with pulse = max(0, pulse sum - (S >> 2)), level = pulse >> 4 and f = S >> 6:

* *Preamble shape.* The 38 entries of ages 0 to 23 and 37 to 50 (span samples 40 to 63 and 13
  to 26, quiet in a preamble at its peak and at a crossing a few samples before it) total less
  than 38 x f + 2 x level, and each pulse pair, ages 24 to 27 with 32 to 35 and ages 52 to 55
  with 60 to 63, totals at least pulse / 4 + (S >> 3). Data of one reply leaves at most eight
  quiet samples in a row, so it puts several pulses at its own level into those 38 entries, and
  a preamble over data fails the test where that data lies in them.
* *Pulse energy.* 8 x pulse > 5 x max(0, E - S) and 4 x max(0, E - T) <= max(0, E - S). Data
  whose span totalled E puts at most half of it into the 16 pulse samples, so pulse slots above
  5/8 of it hold a new preamble's pulses as well; the second condition keeps the test off data
  that is leaving the span, whose tail can fill the early slots.

A reply that starts just after another reply's data has ended passes the first test, and a
reply over a refused reply's data passes the second where its own pulses outweigh that data's
share of the span. The quiet entries hold the noise as well, so at higher noise the first test
passes fewer replies (Detection cases below). Both tests are registered in step 5 from a running
sum of the 38 quiet entries and of the earlier pulse pair, which follow the history and the
residual.

The block totals follow the open window: a confirmation clears both, and a block that ends
while the span still reaches uncorrected window data (position < j0 + 63) counts as zero,
because those blocks hold the window's own reply. When a window closes, E becomes the larger of
E, the newest block and T, and the newest block the larger of itself and T, and until the
next block end E follows T upward, because the blocks before were reduced by the window's
residual and a reply refused late in the window has only started its data. At that next block end both block totals become the larger of the newest
block and the total of that sample.

*Absorbed reply.* During a peak search the detector keeps two runner-up scores: the
highest candidate that was replaced by a candidate at least four samples later (before the
peak), and the highest score at least four samples after the present candidate (after the
peak), which starts again at zero with each new candidate. Both start at zero with the
search. At confirmation the window is marked absorbed when

   before > C(P) >> 1, or after > C(P) - (C(P) >> 2), or C(P) < 42 x clean level

where clean level = (pulse(P) - (S >> 2)) >> 4, at least zero, is the preamble's pulse level
above the steady energy. A single clean reply's own scores four or more samples from its peak stay
near 0.42 of the peak before it (at P - 28) and near two thirds after it (its first data bits),
so the first two terms mark a second preamble in the search. The third marks a second reply
whose pulses fill the winner's quiet slots, which a clean preamble keeps close to the floor: it
scores close to 48 x clean level, and the term fires when the twelve quiet slots hold more than
about 3/8 of the pulse slot sum above the floor. In an absorbed window every candidate must
exceed the early limit C(P) + (C(P) >> 1), because the absorbed reply makes the residual skip
bits of the open reply, whose data then scores up to about 1.66 times the window's peak.

Residual
~~~~~~~~

For window positions 0 to 895, bit k covers positions 8k to 8k + 7. The detector sums the first
half (8k to 8k + 3) and the second half (8k + 4 to 8k + 7) of each bit as its samples arrive.
When the last sample of a bit arrives and all eight samples arrived while the window was open,
the stronger half is the first half if its sum is larger, else the second. If the weaker sum is
below 3 x level and the stronger sum below 5 x level, each of the four stronger-half entries h
loses r = min(max(0, h - f), level), where f = S >> 6 is the steady energy per sample, and total
loses the sum of r. A corrected pulse sample thus keeps the noise and any steady interference on
other channels (a tone, say) at the floor, instead of falling below it into a negative copy of
the open reply's data. The score of that same sample already uses the corrected entries.

Subtracting the level from the stronger half alone also removes a second reply's pulse wherever
it shares a half with the open reply, because magnitudes of overlapping replies do not add.
The two bounds skip bits in which both halves carry a pulse or the stronger half carries clearly
more than one reply, which restores most of those cases. The bits that end before the window
opens stay uncorrected, which is what the higher limit covers.

Measured behaviour
~~~~~~~~~~~~~~~~~~

The figures below are from the model (``python3 -m ors_model.preamble measure 8``, run in
``model``) with fraction 128. Each case names its threshold and its noise in LSB rms per
component. A multiple of the threshold is the noiseless peak score of the reply at its sample
phase. Every window beyond the expected ones is counted as a further window. The unit
testbench checks the RTL against the model on a subset of these streams, which includes eight
pairs at 2 us, equal-strength pairs 1 to 32 samples apart, refused replies followed by a reply
after their data, over it or just after the window's end, and two pairs on 2 and 3 LSB of
noise.

.. list-table::
   :header-rows: 1

   * - Case (threshold 1,024, noise 0.5 LSB unless stated)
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
     - No further window in 64
   * - Equal-strength reply at 4x starting on each of the 112 bit boundaries of the first
       reply's data
     - Window at the second reply's start in 268 of 448 (60%), 54 further windows in all
   * - Same, second reply starting at every third sample of the first reply's data
     - Window at the second reply's start in 198 of 299 (66%), 28 further windows in all
   * - Reply at 8x; a reply at 2x to 3.5x starting 264 to 944 samples later; a reply at 8x
       starting 980 to 1,020 samples after the second (after its last data sample); 48 trios
     - Windows at the first and third replies, the third without the overlap flag, and no other
       window in 47 of 48; 1 further window in all
   * - Same with the second reply at 2.8x to 2.9x starting 380 to 492 samples after the first
     - Windows at the first and third replies only in 48 of 48
   * - Reply at 8x; a reply at 2x to 2.5x starting 300 to 500 samples later; a reply at 3x to
       3.8x starting 1,100 to 1,220 samples after the first (outside every window, over the
       second reply's data); 48 trios
     - Windows at the first and third replies, the third without the overlap flag, and no other
       window in 46 of 48; no further window
   * - Threshold 512, noise 1.5 LSB: reply at 16x; a reply at 4x to 7x starting 1,100 to 1,900
       samples later; 48 pairs
     - Windows at both replies without the overlap flag in 48 of 48, no further window
   * - Threshold 512, noise 1.0 LSB: reply at 2x to 4x; a reply 1.0 to 1.3 times as strong
       starting 300 to 700 samples later; 48 pairs
     - Overlap window at the second reply's start in 35 of 48, 3 further windows
   * - Same on 1.5 LSB
     - Overlap window at the second reply's start in 39 of 48, 4 further windows
   * - Threshold 512, noise 1.0 LSB: reply at 3.5x; a reply 1.1 times as strong starting 300
       to 360 samples later; 48 pairs
     - 2 windows in 48 pairs away from both replies' starts
   * - Reply at 4x, reply at 8x 16 samples later, third reply at 8x starting 300 to 600
       samples after the second (inside its window); 48 trios
     - One window at the stronger of the pair, no further window; a window at the third reply
       in 1 of 48
   * - Same, third reply starting 1,024 to 1,032 samples after the second (after its window)
     - Window at the third reply without the overlap flag in 48 of 48, no further window
   * - Reply at 8x; a reply at 2x to 3.5x starting 264 to 700 samples later (refused); a reply
       at 3x to 8x starting 64 to 340 samples after the first window's end, over the second
       reply's data; 48 trios
     - Windows at the first and third replies, the third without the overlap flag, and no other
       window in 45 of 48; no further window

A weaker later reply is lost when it scores below the limit, and a stronger reply within the
peak search of an earlier one replaces it. A reply inside a window loses part of its preamble
where its pulses share a half with the open reply's and the residual takes the open reply's
level from them. In the missed pairs on 1.0 and 1.5 LSB the second reply's preamble then did
not cross the threshold, stayed under the normal limit, or opened its window one or two
samples from its start. A reply whose preamble lies over another reply's data must exceed 1.25
times that data's energy or hold more than 5/8 of it in its pulse slots; in the two missed trios
over a refused reply's data its score (1,850 and 1,264) stayed under the guard (2,027 and 2,050)
and its pulse slots under 5/8 of that data's energy. A third reply inside a window that
absorbed a reply must exceed 1.5 times the window's peak, which an equal-strength reply does
not reach.

Two weaknesses come from the energy guard. A reply refused near the end of a window has
barely started its data when the window closes, so the guard holds little of its energy; in
the chain of test=overlaps (a reply at 8x, one at 3x starting at position 886 of its window
and refused, another at 3x starting as the second one's data ends) the refused reply's data
opened a window 74 samples after the first window's end, and the third reply, whose preamble
lay inside that window, got none. The case generator (``model/gen_cases.py``) reports both
expectations of that chain as misses. A reply that starts shortly after a window's end over
a refused reply's data is judged against the energy that the closing window handed over,
which the guard raises with the span total up to the next block end and so with the new
reply's own preamble, and its quiet samples hold the refused reply's data: third replies at
3x to 8x starting 64 to 340 samples after the window's end got their window in 45 of 48 trios
(last row of the table), and test=overlaps holds two of the misses.

Detection cases
~~~~~~~~~~~~~~~

The cases below state Window Processing of the interface specification on groups of replies,
each group in a stream of its own from reset. A reply at sample s has its preamble at s to
s + 63, so its own window starts at s + 64, and a window within two samples of a reply's start
counts as that reply's. A group is as required when every window it requires opened with the
stated overlap flag and no window opened where no reply starts. A window required without the
overlap flag, at a reply outside every window, is required where that reply alone, in a stream
with the same noise, opens a window. All replies have the phase of sample 0. ``python3 -m
ors_model.preamble cases`` (run in ``model``, ``make detection_cases``) prints the counts and
fails when a case misses. The unit testbench also streams one group of each of eight cases
(``UNIT_CASE_GROUPS`` in the model), so the RTL is checked against the model on them as well.

.. list-table::
   :header-rows: 1

   * - Case (threshold 1,024, noise 0.5 LSB unless stated)
     - Required
     - Groups as required
   * - Reply at 8x; a reply at 2x to 3.5x starting 500 to 880 samples later (refused); a reply
       at 1.5x to 4x starting 4 to 128 samples after the second one's data
     - Window at the third reply without the overlap flag
     - 48 of 48
   * - Same at threshold 512 (registers at reset), noise 1.0 LSB
     - Same
     - 46 of 48, 1 window where no reply starts
   * - Same on 1.5 LSB
     - Same
     - 43 of 48, 4 windows where no reply starts
   * - Reply at 0.9x to 0.99x; a reply at 1.1x to 1.3x starting 4 to 40 samples after its data
     - Window at the second reply without the overlap flag
     - 66 of 66 (in 4 of them the second reply alone opens no window)
   * - Equal-strength replies at 4x, 1 to 32 samples apart
     - No window where no reply starts
     - 140 of 144, 4 windows where no reply starts
   * - Reply at 8x; a reply at 2.9x starting 492 samples later; a reply at 8x starting 980 to
       1,020 samples after the second
     - Windows at the first and third replies without the overlap flag
     - 159 of 160, 2 windows where no reply starts
   * - Same with the second reply at 2.1x starting 846 samples after the first
     - Same
     - 160 of 160
   * - Threshold 512, noise 1.0 LSB: reply at 2x to 4x; a reply 1.0 to 1.3 times as strong
       starting 300 to 700 samples later
     - No window where no reply starts
     - 310 of 320, 10 windows where no reply starts
   * - Same on 1.5 LSB
     - Overlap window at the second reply
     - 44 of 48, 2 windows where no reply starts
   * - Reply at 8x; a reply at 2x to 2.5x starting 300 to 500 samples later; a reply at 3x to
       3.8x starting 1,100 to 1,220 samples after the first
     - Window at the third reply without the overlap flag
     - 30 of 30
   * - Reply at 4x; a reply at 8x 16 samples later; a reply at 8x starting 300 to 600 samples
       after the second
     - Window at the second reply and an overlap window at the third
     - 1 of 18

Seven of the eleven cases miss. Outside every window the cases after and over other replies'
data are met on 0.5 LSB. On 1.0 and 1.5 LSB the noise in the 38 quiet entries takes part of
the preamble-shape test's margin, and a reply after a refused reply's data that the guard
refuses then gets no window, or a window opens in the refused reply's data. Inside windows the
rules are those of the guard, the limits and the residual above: the absorbed window's limit
refused the third reply in 13 groups and the guard inside that window in 4, and on 1.5 LSB the
second reply of 4 lone pairs scored under the threshold at its peak sample, inside the first
reply's window. Every other miss is a window where no reply starts. The guard, the absorbed
window's limit and the quiet-slot term stand in for following the data of a reply that gets
no window, which the detector does not do.
