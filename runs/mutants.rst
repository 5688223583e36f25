Mutants of the top-level bench
==============================

1 Runs
------

The bench runs with signoff's mutant check in CI. The first run with the full
bench caught 26 of 30 mutants in the draw over all modules and 18 of 20 in
control logic, which met the bars, and left six survivors. Each survivor was
read at its line, and the bench was given a case that shows its effect at the
ports. Commit f7d554f holds the new cases.

2 Survivors and their tests
---------------------------

The table lists each survivor, what it changes and the case added for it.

=========  =============================================  ===================================================
Survivor   Effect                                         Case added
=========  =============================================  ===================================================
4, 22, 27  A few units of 2^-16 in the demixing vectors,  test=registers plays one overlap window twice, with
           seen only in stream 2's energy                 ENERGY_FLOOR at its stream-2 energy and one above
25         A read met by a core reset answers OKAY        test=reset_core takes write and read addresses in
                                                          one cycle and holds the write data past the reset
=========  =============================================  ===================================================

Two more mutants appeared in the draw once the detector and the Jacobi engine
were changed (a residual correction flag stuck at 1, and bit 9 of a scaled
matrix input stuck at 1). The first is caught by a nearly equal later reply at
the highest overlap fraction that still opens its window, the second by weaker
replies in the energy-floor window.

3 Equivalent survivors
----------------------

Two control mutants survive and change no output under any input.

* Jacobi ``round_type`` (``SCALE: begin`` constant bit inverted). The mutant
  moves the clear of ``round_type`` from the scaling state to the idle state
  when ``scale_step`` is 12. The idle state never holds 12 (it is 0 after reset
  and 13 after a run), and ``round_type`` is already 0 outside the round state,
  because the engine leaves that state only with ``round_type`` equal to 0.
* Sequencer ``cycles[11]`` inverted ahead of the increment. The count then reads
  k after an even number of increments and k with bit 11 flipped after an odd
  number. It is observed only at the release, where the number of increments is
  always even, so WINDOW_CYCLES_LAST and WINDOW_CYCLES_MAX never change.

4 Result
--------

The run of commit 2466a83 on a clean clone caught 30 of 30 in the draw over all
modules and 18 of 20 in control, with the two equivalent survivors above.
Coverage in the same run was 99.4% of lines and 98.6% of branches.

5 Survivors after the decoder and detector changes
--------------------------------------------------

The decoders now keep every input LSB and the preamble detector has the mixed-window rule, so
several older cases no longer show their mutants. The run ``signoff run signoff/ors.toml -j 4
--only lock,design,bench,coverage,mutants`` on the previous bench caught 25 of 30 in the draw
over all modules and 17 of 20 in control. Each of the five survivors of the draw over all
modules was read at its line, and a case that changes the ports under it was added to an
existing run. The table lists them by their number in that draw.

======  ==========================================  ===============================================
Mutant  Effect                                      Case added
======  ==========================================  ===============================================
4       Each w2 element takes the correction of     test=registers, a second overlap window with
        the next element in the                     ENERGY_FLOOR one above its stream-2 energy
        re-orthogonalization (vector unit write
        offset 30 instead of 26)
7       Window start two samples early when bit 1   test=detection, a reply after a lone pulse that
        of ``det_lag`` is clear                     starts the peak search early (lag 28)
14      Source 3 outputs candidate 0 and source 0   test=detection, a reply whose three candidates
        outputs the majority                        are each wrong in a different bit
22      Phase factor's imaginary part off by 32     as for 4
        LSB in one coefficient of the phase step
29      Phase factor's real part of rotation 0      as for 4
        loses bit 9
======  ==========================================  ===============================================

No earlier case delivered a vote-recovered message, and every source-0 window had candidate 0
equal to the majority, so the vote's output selection was never seen. The new reply is placed
while STREAM2_FRACTION is 0xFFFF, which gives decoder 1 channel 1 and decoder 2 channel 0. A
pulse in the wrong half of one bit on channel 0 alone and of a second bit on channel 1 alone
turns only that raw candidate's bit. A pulse on channels 2 and 3 in the wrong half of a third
bit turns only stream 1's bit. No candidate passes and the majority is delivered with source 3.

Clean replies are detected with lags 26, 34 and 62, which have bit 1 set, or with lags 33 and
61, whose peak falls one sample late. Their windows still decode when they start two samples
early, so the lag cases of the detection run did not show mutant 7. A lone pulse ahead of the
preamble starts the search earlier and gives lag 28 with the peak in place. The reply is chosen
so that its window, started two samples early, gives no message.

The first energy-floor window keeps its stream-2 energy of 913 under mutants 4, 22 and 29.
A second window from the same search (its fifth) has energy 1223, which rises by 1 under
mutants 4 and 22 and by 28 under mutant 29, so with ENERGY_FLOOR at 1224 the mutants count
stream 2 and the real design does not. The window was picked by applying the three changes to a
copy of the model, and the mutant runs confirm it. Only the floor one above the energy is
placed for it, to keep the run short.

The results of the runs before and after the new cases are compared in the table below.

=========================  ========  ========
Figure                     Before    After
=========================  ========  ========
Draw over all modules      25 of 30  30 of 30
Control logic              17 of 20  17 of 20
Lines covered              99.4%     99.6%
Branches covered           98.6%     98.8%
Bench runs, total          47 s      40 s
=========================  ========  ========

The same command on the new bench caught all five, and the check proved mutant 0 equivalent. The
control survivors are 93 and 98, which section 3 shows to be equivalent, and 96 (the clear of
rotation 1's phase factor when ``twice_r`` is 0 stuck off), which was not looked at. The bench
times are the simulators' wall times summed over the 12 runs. They vary with the load of the
machine, and the new cases add about 1.2 ms of simulated time (detection from 9 to 10 ms).

6 Survivor after the preamble detector's tail (dae09b0)
-------------------------------------------------------

The detector's window tail and absorbed-reply mark (dae09b0) changed
``rtl/ors_preamble.sv``, so the mutant draw changed. ``make bench`` on that RTL
with test=overlaps before its tail-cap stream (uncommitted state of the
working tree) caught 30 of 30 over all modules (2 proved equivalent) and 16 of
20 in control logic (1 proved equivalent). The control survivors were 93, 96
and 98, as in section 5, and 109: ``position_next < 11'(TAIL_END)`` stuck at 1
in ``tail_next``, the tail's cap at position 1,983, which no stream reached.

test=overlaps gained a chain of two replies below the window's limit (an 8x
reply, a 3x reply 950 samples later and a second 3x reply 955 samples after
that, seed ``TAIL_CAP_SEED`` in ``model/gen_cases.py``) whose data keeps the
samples active past the cap. A copy of the RTL with mutant 109 applied by hand
fails test=overlaps (WINDOWS_OPENED reads 15 for 16), and the real RTL passes.

==========================  ==========================  ==========================
Figure                      Before the cap stream       CI on a clean clone of
                                                        ccea3fb
==========================  ==========================  ==========================
Draw over all modules       30 of 30                    30 of 30
Control logic               16 of 20                    17 of 20
Lines covered               99.56%                      99.56%
Branches covered            98.79%                      98.79%
Bench runs, total           51 s                        60 s
==========================  ==========================  ==========================

The control survivors on ccea3fb are 93, 96 and 98, as in section 5. The bench
times are the simulators' wall times summed over the 12 runs, beside a layout
run; the tail streams add about 40,000 samples to test=overlaps.

7 Survivors after the energy guard (b33672b)
--------------------------------------------

The energy guard (b33672b, ``runs/detector_guard.rst``) changed
``rtl/ors_preamble.sv`` and with it the mutant draw. ``make bench`` on b33672b
caught 29 of 30 over all modules and 16 of 20 in control logic. Two survivors
lay in the new logic of ``u_preamble.block_total``: 21 (all modules),
``!window_open`` stuck at 0 in the refresh at the first block end after a
window, and 90 (control), ``window_closing`` stuck at 0 in the raise when a window
closes. No stream of the bench had a reply starting in the blocks right after
a window's end, where both decide.

test=overlaps gained the part "window's end" (``WINDOW_END_STREAMS`` in
``model/gen_cases.py``): two trios whose third reply starts 50 to 110 samples
after the window's end over a refused reply's data, each placed on a 64-sample
block of the detector. The model with either mutation applied by hand opens a
window at a third reply that the present model does not open (51 windows in
test=overlaps against 52 and 53), and ``make bench`` then caught both. The
unit streams gained the same two trios. The bench's stamp table grew from
131,072 to 262,144 samples, since test=overlaps now holds 150,981.

==========================  ==========================  ==========================
Figure                      b33672b                     With the window's end part
==========================  ==========================  ==========================
Draw over all modules       29 of 30                    30 of 30
Control logic               16 of 20                    17 of 20
Lines covered               passed, figure not kept     99.58%
Branches covered            passed, figure not kept     98.86%
Bench runs, total           66 s                        63 s
==========================  ==========================  ==========================

The control survivors left are 94 (``SCALE`` constant bit in u_jacobi's round
type), 97 (``twice_r == 0`` in u_jacobi's rotation phase) and 99 (bit 11 of
u_seq's cycle count), of the kinds listed in section 5. Each run proved one
further mutant equivalent. The bench times are the simulators' wall times
summed over the 12 runs, beside a layout run.
