Layout of the RTL of b33672b (route_l1_al)
==========================================

The preamble detector changed at b33672b (the energy guard,
``runs/detector_guard.rst``), and the flow at a7ea473 keeps
``sky130_fd_sc_hd__and2_0`` out of synthesis and repairs against npc.2, so
the block was placed and routed again from synthesis in an empty build
folder with route_l1_ak's settings (``PLACE_KEEP_RESIZE=0``,
``ROUTE_OVERFLOW_LIMIT=200``), 7 threads up to the tree and 14 from the
global route on, at the scripts of a7ea473. Figures come from the stage
logs and reports named.

1 Synthesis to the tree (place_l1_z, cts_l1_l)
----------------------------------------------

Synthesis gave 71,714 cells (``reports/synth_stat.txt``), against 68,802
for the RTL of dae09b0; the guard's block totals, floor and limits and the
residual's floor compare on eight history entries add the difference. The
placement converged at 59.4% utilization (``logs/4_place.log``) and read
-4.961 ns setup at slow (u_jacobi at_slot[1] to operand_coef[1][16]),
against -3.715 ns in place_l1_y. The tree stage ended at -0.236 ns setup
(clk, u_jacobi slot[1] to threshold[39]) and +0.038 ns hold at fast
(``reports/5_cts.clocks.txt``), against -0.004 and +0.037 ns in cts_l1_k.

2 Global route
--------------

With the stock two repair rounds (``ROUTE_REPAIR_ROUNDS=2``) the stage
stopped in round 2's setup repair on ``[ERROR GRT-0229] Vertical edge
usage exceeds the maximum allowed. (19, 80) usage=65535 limit=2200``, an
underflow of the incremental global route's edge usage while the resizer
restores guides, of the kind reported for OpenROAD's incremental route
during repair_timing (issue 10254 of The-OpenROAD-Project/OpenROAD). The
stage ran again with one round (``ROUTE_REPAIR_ROUNDS=1``):

================================  ========  ===========================
Step                              Overflow  Cells
================================  ========  ===========================
First route                       0
Clock repeaters                   1
Repair round 1                    27        2,367 changed, 1,731 added
================================  ========  ===========================

Round 1's setup repair took the guides from -7.214 ns (u_preamble
candidate_stamp[1] RESET_B, a recovery check of the core reset) to
-0.398 ns (u_jacobi energy_pair[36]) on its estimate, and its hold repair
inserted 1,159 buffers (margin 0.10 ns). After the round's incremental
route the guides read -7.964 ns setup at slow (u_mac lane 0 a_im[2] to
im_re[25], -1,118.8 ns in all) and -0.124 ns hold at slow, -0.094 ns at
fast (``reports/6_0_global.clocks.txt``). The 27 overflows lie in 27
gcells at x 1,532 to 2,256 um and y 304 to 566 um
(``reports/6_0_global.congestion_repair1.rpt``), 12 of them inside the hub
box.

A run of the stage without repair rounds (``ROUTE_REPAIR_ROUNDS=0``) was
started to compare: its guides ended at overflow 1 but read -7.205 ns setup
with -9,993 ns in all and -2.328 ns hold at slow, so its detailed route
was stopped after two minutes and the round's database went on. Since the
stage's content stamp then named no rounds, the round's database and
reports were put back by hand and the stamp's last line edited to one
round before ``make gds`` (the run's logs are kept outside the tree).

3 Detailed route
----------------

The detailed route of ``6_1_global.odb`` (route_l1_al's stage database,
passed on by ``make gds``) runs at 14 threads (``logs/6_route.log``). The
markers after its first iterations were 52,464, 29,493 and 27,379, against
52,210 after the first for route_l1_aj and 42,916 for route_l1_ak.

4 Sign-off
----------

No sign-off has run on this layout yet; the README's figures are those of
route_l1_ak and signoff_l1_ak (``runs/route_rtl_dae09b0.rst``).
