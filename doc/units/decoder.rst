PPM decoders and vote
=====================

Three copies of ``ors_ppm`` slice the application-phase streams into 112-bit candidates and
check each with the Mode S CRC-24 as the bits are decided. ``ors_vote`` then picks one
candidate, or forms the bitwise majority of the three when none passes, and offers at most one
message word per window to the output queue ``ors_msg_out``. Decoder 0 receives stream 1,
decoder 1 receives stream 2 when ``stream2_enable`` is set and the second-strongest raw channel
otherwise, and decoder 2 receives the strongest raw channel.

The bit-exact reference is ``model/ors_model/ppm.py`` for the decoder, ``vote.py`` for the vote
and ``crc.py`` for the CRC and the message builders.

Decoder arithmetic
------------------

A decoder takes one sample per ``in_valid``, at most one per cycle. Window sample n is the n-th
sample after ``dec_start``, counting a sample presented in the ``dec_start`` cycle as sample 0.
Only samples 0 to 895 are used. Samples 896 to 959 are accepted and ignored.

Both input kinds carry four bits below one input LSB. A stream from the MAC array is the
weighted sum of the channels in input LSB times 16, and a raw channel enters as its 8-bit sample
shifted left by 4. Each 16-bit component c is therefore shifted right arithmetically by 4 and
folded to a level::

   t = c >>> 4
   a = t          for t >= 0
   a = -t - 1     for t < 0   (ones' complement, the bitwise inverse of t)
   a = min(a, 255)

The level equals floor(|c| / 16) within one count, so noise just below zero reads 0 and not 1.
For a raw channel a is the sample's magnitude, less 1 for a negative sample. The limit of 255 is
reached only by a stream component beyond 255 input LSB, which needs about full-scale samples on
every channel. The magnitude is::

   m = max(a_re, a_im) + (min(a_re, a_im) >> 1)

so m lies in 0 to 382. This is the rule of the preamble detector applied to one channel.

Bit k (k = 0 to 111) is taken from samples 8k to 8k + 7. The decoder keeps the running
difference of the first half (samples 8k to 8k + 3) and the second half (8k + 4 to 8k + 7) in a
12-bit signed register, range -1,528 to 1,528. The bit is 1 when the difference is greater than
zero and 0 otherwise, so a tie gives 0. Bit 0 is the first received bit and ends in ``cand[111]``.

The CRC register is cleared by ``dec_start`` and divides the bit sequence by the generator
0x1FFF409 as the bits arrive, first bit first. With r the 24-bit register and b the new bit, one
step is r = ((r << 1) | b) xor (r[23] ? 0xFFF409 : 0). After 112 bits r is the remainder of the
whole candidate, and ``crc_ok`` is set when all of the following hold:

- the remainder is zero,
- the downlink format ``cand[111:107]`` is 17 or 18,
- the candidate is not all zero.

The third condition follows from the second, so no separate logic is built for it.
The 896 magnitudes are summed in a 19-bit register (at most 342,272). ``energy`` is this sum
shifted right by 4 and zero-extended to 32 bits, so its unit is 16 input LSB for a stream and a
raw channel alike, which is the unit of ``cfg_energy_floor``.

Sensitivity
-----------

With the registers at reset, isolated DF17 and DF18 replies of equal amplitude on the four
channels, random channel phases and Gaussian noise of 0.5 LSB rms on every I and Q are decoded
from 4 LSB per channel upward. Below 4 LSB they are not decoded because the preamble detector
opens no window for them (1 of 32 replies at 3 LSB, none at 2 LSB), while a window opened at the
first data bit is still decoded at 1 LSB (31 of 32). The figures are measured on the bit-exact
model with ``python3 -m ors_model.ppm measure`` from ``model/`` and are listed below for 32
replies per level.

.. list-table::
   :header-rows: 1

   * - Amplitude per channel (LSB)
     - 2
     - 3
     - 4
     - 6
     - 8
     - 10
     - 12
     - 16
     - 20
     - 24
   * - Windows opened
     - 0
     - 1
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
   * - Replies decoded
     - 0
     - 1
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32

Decoder timing
--------------

The decoder is a three-stage pipeline and holds no sample buffer. The stages are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Component levels (shift, fold and limit)
   * - 2
     - Magnitude
   * - 3
     - Half-bit difference and energy, bit decision, shift register and CRC step

``dec_done`` is a one-cycle pulse, high 3 cycles after the cycle in which sample 895 is
presented. ``cand``, ``crc_ok`` and ``energy`` are valid from that cycle until the next
``dec_start``. ``crc_ok`` reads 0 from ``dec_start`` until ``dec_done``. A sample presented in
the cycle before ``dec_start`` is discarded. The three decoders share ``dec_start`` and
``in_valid``, so they finish in the same cycle.

Candidate choice
----------------

The vote starts on ``vote_start``, which the sequencer raises in the cycle in which the window's
side information (stamp, overlap flag, ``stream2_enable``, sweeps used, raw1 index, block
exponent) is presented. It may coincide with ``dec_done`` or follow it. The candidates are read
in place from the decoders and are not copied.

A candidate passes when its ``crc_ok`` is set. Decoder 1's candidate passes only if, in addition,
its energy is at least ``cfg_energy_floor``. The floor applies to decoder 1 whatever its input.
The first passing candidate in the order decoder 0, 1, 2 is output. When none passes, the
bitwise majority of the three candidates is formed and checked with the same CRC rule. The
majority always takes all three candidates, including a decoder 1 candidate below the floor. A
majority that passes is output with source 3. Otherwise the window ends without a message and
``ev_decode_failed`` is pulsed.

Message word
------------

The message word is {message[111:0], stamp[31:0], quality[15:0]}, with the first received bit
in bit 159. The quality field is given in the table below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:14]
     - Source: decoder index 0, 1 or 2, or 3 for the majority vote
   * - [13]
     - Overlap flag of the window
   * - [12]
     - ``stream2_enable`` (with 0, source 1 is the second-strongest raw channel)
   * - [11:9]
     - Jacobi sweeps used
   * - [8:7]
     - Number of passing candidates, 0 to 3 (0 for a vote result)
   * - [6:5]
     - raw1 index
   * - [4:0]
     - Block exponent

Vote sequence
-------------

The vote is a five-state machine, shown in the table below. ``vote_busy`` is high in every
state but IDLE. The sequencer must not start the next application phase (``dec_start``) while it
is high, because the decoders hold the candidates that wait for the queue.

.. list-table::
   :header-rows: 1

   * - State
     - Leaves on
     - Next
   * - IDLE
     - ``vote_start``, else ``dec_done``
     - PUSH or CHECK, else WAIT
   * - WAIT
     - ``vote_start``
     - PUSH when a candidate passes, else CHECK
   * - CHECK
     - 112 cycles, one majority bit per cycle into the CRC register
     - JUDGE
   * - JUDGE
     - one cycle
     - PUSH when the majority passes, else IDLE with ``ev_decode_failed``
   * - PUSH
     - ``push_ready``
     - IDLE with ``ev_message_out``

With a passing candidate, ``push_valid`` is high in the cycle after ``vote_start``. With a
vote, ``push_valid`` or ``ev_decode_failed`` is high 114 cycles after ``vote_start``.
``push_data`` is held while ``push_valid`` is high and ``push_ready`` is low. The events are
one-cycle pulses in the cycle after the word is accepted (``ev_message_out``, and
``ev_vote_recovered`` as well for source 3) or after JUDGE (``ev_decode_failed``). Exactly one
of ``ev_message_out`` and ``ev_decode_failed`` is raised per window.

Special cases
-------------

The outcomes below follow from the rules above and are covered by the unit testbenches.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or three candidates pass with different messages
     - The first in decoder order is output, quality [8:7] counts every passing candidate
   * - No candidate passes
     - Majority vote, output with source 3 or counted as decode failed
   * - 56-bit reply
     - Its format is never 17 or 18, so it fails and is counted as decode failed
   * - All-zero candidate or majority (silent stream)
     - Fails the format test and is never output
   * - Half-bit tie
     - Bit 0
   * - Samples 896 to 959
     - Ignored

Ports
-----

The decoder ports are listed below. All are on ``clk``, and ``rst_n`` is the synchronized core
reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - Clock-gate test enable
   * - ``dec_start``
     - in
     - 1
     - Clears the decoder for a new window
   * - ``in_valid``, ``in_re``, ``in_im``
     - in
     - 1, 16, 16
     - Window sample
   * - ``dec_done``
     - out
     - 1
     - Candidate ready
   * - ``cand``, ``crc_ok``, ``energy``
     - out
     - 112, 1, 32
     - Candidate, CRC result, energy

The vote ports are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - Clock-gate test enable
   * - ``cfg_energy_floor``
     - in
     - 32
     - ENERGY_FLOOR register
   * - ``dec_done``
     - in
     - 1
     - Decoder 0 finished, raises ``vote_busy``
   * - ``vote_start``
     - in
     - 1
     - Hand-off from the sequencer
   * - ``vote_stamp``, ``vote_overlap``, ``vote_stream2_enable``
     - in
     - 32, 1, 1
     - Window side information, sampled with ``vote_start``
   * - ``vote_sweeps``, ``vote_raw1_index``, ``vote_block_exponent``
     - in
     - 3, 2, 5
     - Window side information, sampled with ``vote_start``
   * - ``cand0`` to ``cand2``, ``crc_ok0`` to ``crc_ok2``
     - in
     - 112, 1 each
     - Decoder results
   * - ``energy1``
     - in
     - 32
     - Decoder 1 energy
   * - ``push_valid``, ``push_data``
     - out
     - 1, 160
     - Message word to the output queue
   * - ``push_ready``
     - in
     - 1
     - Queue not full
   * - ``vote_busy``
     - out
     - 1
     - A window's result is pending
   * - ``ev_message_out``, ``ev_vote_recovered``, ``ev_decode_failed``
     - out
     - 1 each
     - Counter events

Verification
------------

The unit testbenches ``tb/unit/ors_ppm_tb.sv`` and ``tb/unit/ors_vote_tb.sv`` compare the RTL
with vectors written by the model (``python3 -m ors_model.ppm DIR`` and
``python3 -m ors_model.vote DIR`` from ``model/``, read through ``+vectors=DIR``). The decoder
vectors hold clean and noisy replies on stream and raw-channel inputs, weak replies (streams of
8 to 32 input LSB and raw channels of 4 to 16 LSB, both with 0.5 LSB noise), a stream with
pulses at (403, 353) at the decoder input, components at the edges of the level fold and of the
limit, full-scale and random samples, an all-zero window, half-bit ties, a 56-bit reply and a
full-scale tail after sample 895, with sample gaps of 1 to 8 cycles and ``dec_start`` alone,
with the first sample, or after a stale sample. The vote vectors hold one, two and three candidates in error, two and three
passing candidates with different messages, the energy floor at, below and above decoder 1's
energy, silent and 56-bit candidates, and a full queue held for up to 200 cycles while
``vote_busy`` and ``push_data`` are checked.
