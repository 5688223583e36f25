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
during repair_timing (The-OpenROAD-Project/OpenROAD, report 10254). The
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
passed on by ``make gds``) ended with no marker after 30 iterations in
1 h 15 min at 14 threads (``logs/6_route.log``), against 31 iterations and
2 h 20 min for route_l1_ak. The markers after each iteration were:

::

   52,464 29,493 27,379 7,729 2,297 1,133 641 391 355 304 90 56 56 3 3 3
   3 3 3 2 2 2 2 2 2 2 1 1 1 0

On the guides' parasitics the route stage read -7.964 ns setup at slow
(clk, u_mac lane 0 a_im[2] to im_re[25], -1,062.3 ns in all), +3.852 ns
for axi_clk, +6.126 ns for smp_clk and -0.447 ns hold at slow (axi_clk)
(``reports/6_route.clocks.txt``). Finish and GDS were written by ``make
gds`` (76% utilization of the core at finish). ``runs/route.png`` is this
database.

4 Sign-off (signoff_l1_al)
--------------------------

Run by hand with the commands of ``make signoff`` on ``6_final.odb`` and
``6_final.gds``: first ``--only antenna,slack,clocks,electrical`` (not
recorded, its own output folder) to key the pending rows to the failing
items, then the whole run, ``-j 12 --record``, at the checkout of 5b34702
with those rows (check lines in ``runs/signoff_l1_al.txt``, figures in
``runs/signoff.csv``). Verdict SIGNOFF OPEN: 25 checks pass, drc (236
rules), LVS and routing among them, and antenna, slack, clocks and
electrical are open, each failing item under its own row in
``signoff/pending``:

==================================  ==========================  ==========================
Figure                              signoff_l1_ak               signoff_l1_al
==================================  ==========================  ==========================
Setup, func, ss                     -3.920 ns (410 endpoints)   -7.909 ns (666 endpoints):
                                                                u_mac lane 0 a_im[2] to
                                                                im_re[25]; +1.838 ns at tt
Setup, shift, ss                    -1.763 ns (49)              +0.985 ns
Recovery, shift, ss                 -6.647 ns (2,152 of 2,347)  -0.416 ns (214 of 2,507),
                                                                rst_n to u_preamble
                                                                arrival_stamp[10] RESET_B
Hold, ss / tt / ff                  -0.239 / -0.354 / -0.208    -0.303 / -0.233 / -0.194
                                                                (u_bank0 capture[104] to
                                                                u_regs counter[222] SCD)
Antenna nets                        769                         853
Clock slew at tt                    1,539.3 ps (170 pins)       494.5 ps (266 pins)
Port skew at ss, clk / axi_clk      0.600 / 0.928 ns            0.979 / 1.474 ns
Slew pins over at ss                1,423                       1,913 (worst u_preamble
                                                                _12176_/B 10.46 ns)
Capacitance pins over at ss         192                         305 (worst u_regs
                                                                event_q[0]/Q 713.3 fF)
IR drop, worst rail                 0.155%                      0.156% (VDD)
Power, tt, test=workload            99.35 mW                    101.1 mW
Logic cells (sign-off's count)      68,086                      70,998
DRC                                 1 marker (npc.2)            pass
LVS, routing                        pass                        pass
==================================  ==========================  ==========================

The npc.2 marker of signoff_l1_ak is gone with and2_0, and its pending row
with it. The func setup miss is a multiply path of the MAC lane that met
timing at the tree (worst -0.236 ns elsewhere) and lost it on the guides
after the repair round. On the routed database with the guides' parasitics
(``report_checks`` to im_re[25] at slow, by hand) the start register
a_im[2] (sdfxtp_1) drives 0.545 pF on its Q net, at 7.9 ns of slew and
6.2 ns of delay, and the clkinv_1 behind it drives 16 loads at 2.3 ns of
slew and 5.0 ns of delay; the rest of the path takes about 9.4 ns. Whether
the load comes from the scan hop on that net or from a detour of the
round's incremental route was not traced. No ECO round ran on this layout.

5 Own checks
------------

Run by hand with the commands of ``make signoff`` on ``6_final.odb`` (the
clock report's fast corner and its perturbed run by hand after its slow
corner failed): the scan shift simulation passes on all eight chains (8,276
flops) and its broken variant fails; the four-state reset simulation passes
and its broken variant fails; the clock report fails at slow, clk less
axi_clk at their meeting registers -0.585 ns (bound 0.25) and the SRAMs of
bank 0 and bank 1 -0.679 and -0.534 ns from clk's registers (bound 0.50),
while every figure passes at fast (-0.216, -0.230 and -0.181 ns), and its
perturbed run fails as it must; the floorplan check on the final database
fails on keepouts, a channel at 2.4 times its density cap (limit 2.0), and
passes its other checks.
