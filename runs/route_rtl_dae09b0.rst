Layout of the RTL of dae09b0 (route_l1_ak)
==========================================

The preamble detector changed at dae09b0 (a window tail while data goes on
after a window, and an absorbed-reply mark from the peak search's runner-up
scores), so the block was placed and routed again from synthesis with
route_l1_aj's settings: ``make global_route`` and ``make gds`` in one build
folder with ``PLACE_KEEP_RESIZE=0`` and ``ROUTE_OVERFLOW_LIMIT=80``, 7
threads up to the global route and 14 for the detailed route, at the
scripts of dae09b0 (unchanged since 34a1581). Figures come from the stage
logs and reports named.

1 Synthesis to the tree (place_l1_y, cts_l1_k)
----------------------------------------------

Synthesis gave 68,802 cells (``reports/synth_stat.txt``), against 68,474
for the RTL of c5547e1. The placement converged at 57.3% utilization
(``logs/4_place.log``), with 3,125 buffers and 1,397 resizes from
repair_design, and read -3.715 ns setup at slow (u_jacobi at_slot[1] to
operand_coef[1][16]), against -4.860 in place_l1_x. The tree stage ended at
-0.004 ns setup (clk) and +0.037 ns hold at fast
(``reports/5_cts.clocks.txt``), against -0.126 and +0.037 ns in cts_l1_j.

2 Global route
--------------

================================  ========  ===========================
Step                              Overflow  Cells
================================  ========  ===========================
First route                       0
Clock repeaters                   0
Repair round 1                    95        2,248 changed, 1,502 added
Repair round 2                    157       240 changed, 189 added
================================  ========  ===========================

Round 1's setup repair took the guides from -4.653 ns (u_sample_in
sample_data[23] RESET_B, a recovery check of the core reset) to -0.257 ns
(u_jacobi lambda[26]) on its estimate, and its hold repair inserted 1,122
buffers (margin 0.10 ns; route_l1_aj's round inserted 638). After the
round's incremental route the guides read -4.633 ns again (u_preamble
history[89] RESET_B, 2,565 endpoints): the reset nets that the round had
buffered were routed round the crowded gcells. Round 2's repair ran for
about an hour and ended at -3.046 ns (u_preamble quiet_run[6] SET_B, 2,476
endpoints) with 6 hold buffers. The 157 overflows lie in 149 gcells (87
horizontal with 92 tracks over, 62 vertical with 65), at x 1,504 to 2,574 um
and y 345 to 752 um (``reports/6_0_global.congestion.rpt``); 48 of those
gcells lie inside the hub box (x 1,750 to 2,450, y 100 to 900 um). The stage stopped over its limit (80 for this run,
12 by default) after writing ``6_0_global_overflow.odb``, and the detailed
route took that database by hand, as route_l1_aj's did.

3 Detailed route
----------------

The detailed route of ``6_1_global.odb`` (the stage's database, copied on
by ``make gds``) ended with no marker after 31 iterations in 2 h 20 min at
14 threads (``logs/6_route.log``), against 43 iterations and 2 h 26 min for
route_l1_aj. The markers after each iteration were:

::

   42,916 29,695 27,184 8,694 3,320 1,809 987 629 481 418 314 137 120 118
   118 105 88 85 77 26 19 11 11 10 10 10 10 3 3 2 0

On the guides' parasitics the route stage read -3.013 ns setup at slow
(clk, u_jacobi lambda[47] to u_vector lambda2[11], -226.53 ns in all),
+3.617 ns for axi_clk, +2.156 ns for smp_clk and -0.273 ns hold at fast
(``reports/6_route.clocks.txt``). Finish and GDS were written by ``make
gds``. ``runs/route.png`` is this database.

4 Sign-off (signoff_l1_ak)
--------------------------

Run by hand with the commands of ``make signoff`` on ``6_final.odb`` and
``6_final.gds``: first ``--only antenna,slack,clocks,electrical`` (not
recorded, its own output folder) to key the pending rows to the failing
items, then the whole run, ``-j 11 --record``, at the checkout of d65947a
with those rows (check lines in ``runs/signoff_l1_ak.txt``, figures in
``runs/signoff.csv``). Verdict SIGNOFF FAIL: 24 checks pass, and drc fails
on one marker, ``npc.2`` (npc spacing under 0.27 um) at (1720.48, 741.46),
where an o21ai_0 (u_mac/g_lane[0].u_lane/_4643_) abuts an and2_0 (_4644_)
in the row at y 739.84 um. Antenna, slack, clocks and electrical are open,
each failing item under its own row in ``signoff/pending``:

==================================  ==========================  ==========================
Figure                              signoff_l1_aj               signoff_l1_ak
==================================  ==========================  ==========================
Setup, func, ss                     -1.492 ns (157 endpoints)   -3.920 ns (410 endpoints):
                                                                u_bank0 capture[33] to
                                                                u_regs counter[235] SCD
Setup, shift, ss                    passes                      -1.763 ns (49), rst_n to
                                                                u_axi s_axi_rdata[25]
Recovery, shift, ss                 -0.335 ns (231)             -6.647 ns (2,152 of 2,347),
                                                                rst_n to u_preamble
                                                                window_open RESET_B
Hold, ss / tt / ff                  -0.285 / -0.239 / -0.178    -0.239 / -0.354 / -0.208
                                                                (u_bank0 capture_valid[1]
                                                                to rd_data[42])
Antenna nets                        782                         769
Clock slew at tt                    527.8 ps (190 pins)         1,539.3 ps (170 pins)
Port skew at ss, clk / axi_clk      0.948 / 1.348 ns            0.600 / 0.928 ns
Slew pins over at ss                1,458                       1,423 (worst wire23530/A
                                                                11.7 ns)
Capacitance pins over at ss         208                         192 (worst u_bank0
                                                                capture[33]/Q 1,055 fF)
IR drop, worst rail                 0.156%                      0.155% (VDD)
Power, tt, test=workload            99.4 mW                     99.35 mW
Logic cells (sign-off's count)      67,758                      68,086
DRC                                 pass                        1 marker (npc.2)
LVS, routing                        pass                        pass
==================================  ==========================  ==========================

The shift-mode recovery miss is the core reset's tree from ``rst_n``
through the test-mode reset bypass; the global route's second repair round
had left the same tree at -3.046 ns on the guides (section 2). The func
setup miss is a scan hop from bank 0's capture register to a register of
``u_regs`` whose driver carries 1,055 fF, also the worst capacitance miss.
No ECO round ran on this layout. The row for the npc.2 marker was added to
``signoff/pending`` after this run, so the recorded verdict is FAIL.

5 Own checks
------------

Run by hand with the commands of ``make signoff`` on ``6_final.odb``: the
scan shift simulation passes on all eight chains (8,116 flops) and its
broken variant fails; the four-state reset simulation passes (511 samples,
none unknown) and its broken variant fails; the clock report fails at slow,
bank 1's SRAMs -0.536 ns from clk's registers (bound 0.50), while bank 0
(-0.476 ns) and clk less axi_clk at their meeting registers (+0.070 ns,
bound 0.25) pass and every figure passes at fast, and its perturbed run
fails as it must; the floorplan check on the final database fails on
keepouts, a channel at 2.3 times its density cap (limit 2.0), and passes
its other checks.
