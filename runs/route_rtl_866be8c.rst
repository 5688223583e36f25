Layout of the RTL of 866be8c (route_l1_an, signoff_l1_an)
==========================================================

The preamble detector changed at 866be8c: outside every window a threshold
crossing also passes on a preamble's shape or on its pulse energy (frontend
unit document, Energy guard). The block was built again from synthesis by
``make signoff`` with no variable set, in an empty build folder (the build of
route_l1_am was moved aside first), at 14 flow threads and 7 placement
threads. Figures come from the stage logs and reports named, under
``build/ors``.

1 Synthesis to the tree
-----------------------

Synthesis gave 73,450 cells (``reports/synth_stat.txt``), u_preamble
10,970 of them against 8,780 in route_l1_am; sign-off counts 73,442 cells in
synthesis and 72,734 logic cells in the final netlist. The placement
converged at 60.404% utilization (``logs/4_place.log``; 59.401% for
route_l1_am) and read -4.008 ns setup at slow (u_jacobi product[1][0] to
v_re[115]), against -4.961 ns. The floorplan check at placement (``make
check``) fails on utilization at 0.4660 of the free area (ceiling 0.46;
0.4665 for route_l1_am) and passes its other checks. The tree stage ended at
-0.125 ns setup (clk, slow) and +0.039 ns hold at fast
(``reports/5_cts.clocks.txt``), against -0.236 and +0.038 ns.

2 Global route
--------------

The first route and the route after the clock repeaters ended with no
overflow. Repair round 1 changed 2,665 cells (1,784 added, 1,240 of them
hold buffers; setup repair from -4.870 to -0.404 ns on its estimate). Its
incremental route ended with

::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

and wrote no congestion report, so the stage had no overflow to read and
stopped (``Error: global_route.tcl, 93 route: the global route ended
congested (GRT-0115), but no overflow was read``). The router leaves out
congestion reports on some incremental paths (The-OpenROAD-Project/OpenROAD,
pull request 4641); which path ran here was not traced, and route_l1_am's
round did write one (27 gcells). Since 464c8bd such a route gives the overflow
``unread``: the stage prints it and goes on, the limits file holds

::

   0       0   at the first route        build/ors/reports/6_0_global.congestion_first.rpt
   unread  12  at the end of the stage   build/ors/reports/6_0_global.congestion.rpt

and the own check ``route_limits`` fails on the second line, a miss listed in
``signoff/pending``. ``make signoff`` was started again at 464c8bd; every
stage up to the tree kept its content stamp, and the global route stage ran
again with the same figures. The guides read -1.803 ns setup at slow (clk,
u_jacobi g_rotation[0] gain_shift[1] to twice_r[22], -236.3 ns in all),
-0.238 ns for axi_clk (rst_n to u_axi s_axi_rdata[23]) and -0.106 ns hold at
fast (``reports/6_0_global.clocks.txt``), against -7.964 ns setup for
route_l1_am.

3 Detailed route
----------------

The detailed route ended with no marker after 17 iterations in 31 min at 14
threads (``logs/6_route.log``). The markers after each iteration were:

::

   52,287 30,272 28,286 7,930 2,364 896 537 316 210 152 28 13 11 11 1 1 0

On the guides' parasitics the route stage read -1.803 ns setup at slow
(-231.3 ns in all), +2.396 ns for axi_clk, +5.054 ns for smp_clk and
-0.136 ns hold at fast (``reports/6_route.clocks.txt``). Finish reports 77%
utilization of the core, and ``make gds`` wrote the GDS. ``runs/route.png``
was drawn from this database by ``make picture_route``.

4 Sign-off
----------

The first sign-off of this database (signoff_l1_an1, in ``make signoff`` at
464c8bd) ran with the pending rows of route_l1_am and ended SIGNOFF FAIL: a
new miss, setup in shift mode at ss (-0.594 ns, rst_n to u_axi
s_axi_rdata[28], 9 endpoints), had no row, two port-skew rows of axi_clk had
nothing failing under them, and the record check found setup slack, excepted
endpoints and synthesis cells more than 2% from ``runs/signoff.csv``. The
pending rows were rewritten with that run's figures, and ``make signoff
SIGNOFF_RECORD=--record`` (signoff_l1_an) found every stage current and ran
the sign-off and the own checks again; section 5 gives its result.

Items of signoff_l1_an1, which used the same database:

==============================  =============================================
Item                            Figure
==============================  =============================================
Setup, func, ss                 -1.984 ns, u_jacobi slot[0] to threshold[39];
                                349 of 17,101 endpoints, 208.2 ns in all
Setup, shift, ss                -0.594 ns, rst_n to u_axi s_axi_rdata[28];
                                9 endpoints
Hold, ss / tt / ff              -0.192 / -0.186 / -0.108 ns, u_ppm1
                                magnitude[6] to energy[3] (14, 29, 30
                                endpoints)
Recovery, shift, ss             -0.617 ns, rst_n to u_preamble
                                arrival_stamp[20]; 602 of 2,538 endpoints
Antenna                         730 nets over the ratio
Clock slew, tt                  504.4 ps, 289 of 8,307 pins over
Port skew, ss                   clk 1.105 ns (14 of 208 over), axi_clk
                                1.130 ns (18 of 95)
Electrical, ss                  slew over at 1,116 pins, capacitance at 226
DRC, LVS, routing               pass
IR drop, power                  pass; 100.94 mW
==============================  =============================================

5 Own checks and result
-----------------------

``make signoff SIGNOFF_RECORD=--record`` at 464c8bd, with the pending rows
rewritten as in the commit that adds this record (its clock_report row gained
the fast figures after the run), on the build folder of
route_l1_an: every stage's content stamp matched, so it ran the whole
``signoff run signoff/ors.toml -j 8 --record`` and the own checks, and exited
0 after 34 minutes (check lines in ``runs/signoff_l1_an.txt``). Verdict
SIGNOFF OPEN: 25 checks pass, drc (236 rules), LVS (216,056 instances),
routing, equivalence, gate-level simulation and mutants among them; antenna,
slack, clocks and electrical are open, every failing item under its pending
row with the figures of section 4; the record check is not applicable in a
recording run, which wrote ``runs/signoff.csv`` (setup -1.98375 ns, hold
-0.192087 ns, 73,442 synthesis cells, cell area 689,172 um2). Setup at tt
and ff passes (+2.914 and +3.909 ns in func); IR drop 0.156% (2.81 mV, VDD)
and 0.149% (VSS) at 100.9 mW (estimates, since the SRAM's power is only its
Liberty's).

Own checks, through ``flow/own_checks.sh``:

================  ==============================================================
Check             Result
================  ==============================================================
route_limits      fails: the overflow at the end of the stage was not read
                  (``unread``, limit 12); the first route 0 within 0; its two
                  bad inputs fail; a listed miss
scan_shift        passes on all eight chains (8,307 flops); its broken variant
                  fails
reset_x           passes; its broken variant fails
clock_report      fails at slow: bank 0's SRAMs -0.613 ns and bank 1's
                  -0.787 ns from clk's registers (bound 0.50); clk less axi_clk
                  at their meeting registers -0.051 ns passes (bound 0.25); the
                  target stops there, so its fast corner did not run in it; run
                  by hand at fast on the same database the report passes every
                  figure (-0.013, -0.216, -0.280 ns); a listed miss
check_final       fails on keepouts (a channel at 2.4 times its density cap,
                  limit 2.0) and passes its other checks (utilization 0.5223
                  after the tree, no ceiling there); a listed miss
================  ==============================================================

The summary line reads ``2 passed, 3 listed misses, 0 failed``.

6 CI
----

``bash .ci/run`` on a clean clone of 464c8bd, beside the sign-off run, with
an empty HOME: ``5 passed, 2 listed misses, 0 failed`` in 1,529 s. The
listed misses are the detection cases of the detector model and the
floorplan check at placement (0.4660 of the free area against 0.46). On a
clean clone of 1c39084, which adds this record: the same line in 1,440 s.
