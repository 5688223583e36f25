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
by ``make gds``) started with 42,916 violations after its first iteration,
against 43,471 in route_l1_aj's; after the fifteenth it stood at 118,
against 58. It had not ended when this record was written.
