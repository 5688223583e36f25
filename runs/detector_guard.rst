Energy guard of the preamble detector
=====================================

The detector of dae09b0 kept a window's tail while any of the last 64
samples exceeded ``DET_THRESHOLD`` >> 6, and judged a crossing in the tail by
the closed window's limit. On 1.5 LSB of noise at the reset threshold the
noise magnitude (about 7) exceeds that bound (8) in a quarter of the samples,
so every tail ran to its cap and a reply 77 to 877 samples after a window got
none. A reply over the data of a refused reply was judged by the refused
reply's window limit, and the quiet-slot term of the absorbed mark (C(P) <
42 x level) fired on lone replies once the noise magnitude passed a seventh
of the pulse level, so their windows refused an equal reply at 1.5 times the
peak. All three rules stood in for following the data of a reply without a
window, which the detector did not do.

1 Change
--------

The tail and its quiet count are gone. Every crossing must pass an energy
guard: the corrected span total at the end of each 64-sample block is kept
for two blocks, and a score starts a search only above 1.25 times (twice,
inside a window) the total of the block before last less the steady energy,
plus twice the fall of the span total since that block. The steady energy is
the larger of a noise floor (the lowest block total, rising by 1/1024 of the
gap a block) and 64 times the lowest magnitude of the last block, which
follows a tone. A detection clears the block totals, a block that ends while
the span reaches uncorrected window data counts as zero, and a closing window
raises them to the span just closed and lets them follow the span total up to
the next block end. The quiet-slot term uses the pulse level above the steady
energy, and the residual takes a pulse sample down to the steady level per
sample, not to zero, so it leaves neither a negative copy of the open reply's
data nor a hole in a tone. The absorbed window keeps the 1.5 x peak limit:
with a lower limit (the normal limit plus 1.25 times the runner-up) 4 of 288
model runs of 2 us pairs opened a further window at up to 1.32 times the
peak, and a third reply at 8x inside the window of a 2 us pair still opened
its window in only 6 of 48 trios, because the open window's residual takes
its preamble where its pulses share a half with the open reply's.

The rule and the figures are in the frontend unit document (Replies without
a window, Measured behaviour) and the interface specification (Window
Processing).

2 Measurement
-------------

``python3 -m ors_model.preamble measure 8`` in ``model``, the model of
dae09b0 (with the present measurement function) against the present one.
"Right" counts the expected windows, "further" every other window.

=======================================================  =================  =================
Case                                                     dae09b0            present
=======================================================  =================  =================
Isolated 1.2x to 16x, each level                         64 of 64           64 of 64
8x over 4x at 30, 60 and 115 us                          40 of 40, 0        40 of 40, 0
Same at 2 us, one window                                 48 of 48, 0        48 of 48, 0
Equal pairs 1 to 32 samples apart, further windows       1 of 64            0 of 64
Equal strength on bit boundaries                         266 of 448, 182    268 of 448, 54
Equal strength at every third sample                     199 of 299, 100    198 of 299, 28
Refused 2x to 3.5x, later reply                          47 of 48, 1        47 of 48, 1
Refused 2.8x to 2.9x early, later reply                  48 of 48, 0        48 of 48, 0
2 us pair, third reply inside the window                 1 of 48, 0         1 of 48, 0
2 us pair, third reply after the window                  48 of 48, 0        48 of 48, 0
Threshold 512, 1.5 LSB: reply after a window             0 of 48, 65        48 of 48, 0
Refused 2x to 2.5x, reply at 3x to 3.8x over its data    0 of 48, 59        42 of 48, 0
Threshold 512, 1.0 LSB: lone pair, overlap window        21 of 48, 6        35 of 48, 3
Same on 1.5 LSB                                          8 of 48, 1         39 of 48, 4
Threshold 512, 1.0 LSB: refused equal, further windows   8 in 48            2 in 48
=======================================================  =================  =================

The equal-strength row at every third sample lost one pair, whose second
reply peaked 0.3% above the normal limit before and just under it now. Over
six further seeds of that row (model runs, not in the table) the present
detector opened 1,187 windows at the second reply against 1,181, with 175
further windows against 610. ``python3 -m ors_model.ppm measure`` gives the
sensitivity table of the decoder unit document unchanged (no window at 2 LSB,
1 of 32 at 3 LSB, 32 of 32 from 4 LSB).

3 Tests
-------

The detector's unit streams gained two refused replies with a reply over
their data, and two pairs on 2 and 3 LSB of noise; the RTL of dae09b0 fails
the unit benches ``preamble`` and ``preamble_alternate`` against the present
model, and the present RTL passes them. test=overlaps gained, at threshold
1,024, two trios with a reply over a refused reply's data and an equal pair
(``OVER_DATA_SEEDS``, ``EQUAL_PAIR_SEEDS``), and a part at the reset threshold
on 1.0 and 1.5 LSB of noise: a reply after a window, two lone pairs with an
overlap window at the second reply, and a refused equal reply whose data must
open no window. Each stream was chosen among those that the detector of
dae09b0 fails, as the case generator's comments say.

In model runs made while choosing the guard, third replies at 3x to 8x starting
64 to 340 samples after the window's end over a refused reply's data got their
window in 179 of 200 trios, against 118 with the detector of dae09b0 (5 further
windows against 96).

A mutant draw on the first version of these tests (``make bench``) left two
survivors in the new logic: 21, ``!window_open`` stuck at 0 in the block total's
refresh at the first block end after a window, and 90, ``window_closing``
stuck at 0 in the block total's raise when a window closes. Neither changed
any stream of the bench, because no reply started in the blocks right after a
window's end. test=overlaps gained a part with two trios whose third reply
starts there (``WINDOW_END_STREAMS``, each on a 64-sample block of the
detector, drawn from model runs in which both mutations, applied to the model,
opened a window at the third reply that the present model does not open).

The chain of test=overlaps (formerly the tail's cap) now expects windows at
its first and third replies only. The case generator reports both of its
expectations as misses: the reply refused at position 886 of the first
window has barely started its data when the window closes, its data opens a
window 74 samples later, and the third reply's preamble inside that window
does not pass the guard. The test stays in.

4 Not done
----------

A third reply inside a window that absorbed a reply still needs 1.5 times
the window's peak: 1 of 48 as before. A window a few samples after a refused
reply's preamble peak, where its pulses meet bits of the open reply that the
residual skipped, did not occur in the measurement (48 of 48 before and
after). In model runs made while choosing the guard, a reply starting where a
refused reply's data ends opened its window early in 2 of 240 trios, which
the tail had prevented. No layout of this RTL was
signed off in this record.
