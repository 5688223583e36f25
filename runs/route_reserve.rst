Placement convergence and reserved routing capacity in the hub
==============================================================

The detailed route of the present flow (route_l1_z) had not converged after
sixteen iterations and 3 h 53 min (783 markers, runs/route_antenna.rst
section 11), while the earlier routes route_l1_p and route_l1_r of the
same netlist had ended at 0 markers (32 iterations in 1 h 48 min, and 18 in
2 h 17 min). This record follows two candidate causes: the global
placement that the hub's cells come from, and the routing capacity that the
global route leaves to the detailed router. All runs start from the power
grid database of place_l1_m (the committed floorplan and grid; build
folders probe-only, 4 to 14 threads, scripts of this record's commit with
the switches named). Figures come from the stage logs and reports named.

1 The placement ended on a divergence (place_l1_m)
--------------------------------------------------

The place stage's log of place_l1_m (``logs/4_place.log``) shows the global
placer's second timing-driven pass, at overflow 0.193, remove 8,730
buffers and insert 3,494; near overflow 0.14 the placer then reported a
divergence (GPL-0323) and went back to its snapshot of iteration 425 at
overflow 0.231 (GPL-0998, GPL-0999), where it stopped. Its target is 0.10,
so the placement that the flow has used since place_l1_m (and place_l1_k
before it) was left with a quarter of its bins over the target density, and
detailed placement legalised that locally. The placer's project lists this
as a known limitation of its "revert if diverge" step (a revert stops the
placement, sometimes at the moment of a timing-driven pass).

``PLACE_KEEP_RESIZE`` (``flow/place.tcl``, Makefile, place stamp) sets the
placer's ``-keep_resize_below_overflow``; the default stays 1.0, the setting
of every committed run. At 0 the timing-driven passes only weight nets.

place_l1_u (``PLACE_KEEP_RESIZE=0``, 7 threads, 14 minutes): overflow 0.0993
at iteration 486, no divergence; HPWL 2.726 m after detailed placement
against 2.818 m in place_l1_m. Setup at placement -3.971 ns (TNS -983 ns)
against -0.313 ns: without the placer's kept buffers the deep path from
u_jacobi/lambda[41] to u_vector/lambda2[17] (nand2_1 and clkinv_1 cells
driving 11 to 20 loads at 1.0 to 1.4 ns of slew) is left to the tree
stage's repair. The fullest 100 um bin of the hub held 0.71 of cell area
at placement, as in place_l1_m (0.70).

* cts_l1_h (committed tree stage on place_l1_u, 7 threads, 4 minutes):
  clk -0.037 ns at slow, hold +0.035 ns at fast.
* route_l1_aa (committed global route stage and repair session, 7
  threads, 24 minutes): overflow 0 at the first route and after the clock
  repeaters, 2 after repair round 1 (2,308 cells changed), 20 after round 2,
  0 at the end of the repair session; on the guides clk -0.087 ns,
  axi_clk +0.729 ns, smp_clk +3.466 ns, hold +0.025 ns. The guides'
  length per layer (boxes longer than one gcell, long side) was met1
  1,828 mm, met2 1,709, met3 991, met4 399, against route_l1_z's 1,733,
  1,663, 907 and 373.
* Its detailed route (11 threads) left 77,106, 55,340, 53,196 and 23,943
  violations after the first four iterations, against route_l1_z's 72,941,
  55,327, 51,513 and 23,541. It was stopped there: the converged placement
  alone does not change the detailed route.

2 Routability-driven placement (place_l1_v)
-------------------------------------------

``PLACE_ROUTABILITY=1`` adds ``-routability_driven``. place_l1_v (with
``PLACE_KEEP_RESIZE=0``, 7 threads): three routability passes, the last
kept at a weighted congestion estimate of 1.335 (the placer's own estimate,
which reads half the tiles over capacity), with 9.57% of artificial
inflation; overflow 0.0994 at iteration 1,073. The squares where
route_l1_z's markers stayed (x 1,900 to 2,200 um, y 500 to 700 um) held
0.44 to 0.51 of cell area at placement against about 0.60 in place_l1_m.
But the inflation moved register-block cells out of the hub: 629 of u_regs' cells
lay in bank 0's channels and 860 in the west column (place_l1_m: 1,019 and
274).

* cts_l1_i (7 threads, 4 minutes): clk -0.569 ns at slow on 13 endpoints
  (u_jacobi/lambda[37]), 709 hold buffers.
* route_l1_ab: first route overflow 35, all at x 780 to 876 um, y 400 to
  428 um, where bank 0's inner channel meets its middle channel above the
  lower macros' top edge: u_regs' counter clock nets, u_axi's write clock
  net and register-block nets. 34 were left after the clock repeaters;
  the run was stopped in its first repair round.

3 Register block region (place_l1_w, not run)
---------------------------------------------

An uncommitted copy of ``flow/place.tcl`` made an inclusive region over
the west column's soft blockage and puts u_regs, u_axi and u_rst_axi (2,749
cells, 27,764 um2) in its group, raising the column's density cap so that
cells and the placer's blockage fill take 90% of the target (70.2%). The
global placer did not place it: with the cells added to the region it
counted no movable cells in it and stopped at the first iteration
(GPL-0304, step length NaN); with the cells added to the group it counted
186,525 um2 of fixed cells in the 88,402 um2 region, set the region's
density to -0.30 (GPL-0302) and its overflow stayed at 1.632 for 1,700
iterations, and the run was stopped. The copy was not kept; the block is
still spread over the column, bank 0's channels and the hub.

4 Reserved capacity
-------------------

route_l1_p's final database (place_l1_k, tree cts_l1_d) and route_l1_z's
(place_l1_m, cts_l1_e) have the same cell density in the hub to within two
points per 100 um bin (for example 0.84 and 0.83 at x 1,600 um, y 400 um;
0.69 and 0.68 at x 2,000 um, y 500 um). What differs is the reservation:
route_l1_p's stage reserved 0.40 of met1 and 0.30 of met2, route_l1_z's
0.30 and 0.20 (set in runs/route_detour.rst section 3 to cut detours).
route_l1_p's detailed route began at 49,602 violations; route_l1_z's at
72,941. On route_l1_z's guides the marker squares (x 1,800 to 2,300 um,
y 500 to 800 um) carry 10.5 to 18.7 mm of met1 and 13.5 to 21.0 mm of met2
per 100 um bin, but only 3.6 to 12.7 mm of met3 and 1.5 to 7.8 mm of met4.

``ROUTE_MET1_ADJUST``, ``ROUTE_MET2_ADJUST`` and ``ROUTE_HUB_ADJUST`` (a box of
the hub and a further reservation per layer, which the router adds to the
layers') set this in ``flow/route_lib.tcl``; ``ROUTE_FIRST_OVERFLOW_LIMIT``
gives the first whole route a limit of its own. The defaults are those of
route_l1_z (0.30, 0.20, no box). Probes on cts_l1_h:

==============  ==========================================  =====  ======  ==============================================
run             reservation                                 first  clock   then
==============  ==========================================  =====  ======  ==============================================
route_l1_aa     0.30, 0.20                                      0       0  2 and 20 after the rounds, 0 at the end
route_l1_ac     0.40, 0.30                                     43      72  repair_design did not pass its first row in 25 min
route_l1_ad     box 1,590-2,515 x 20-980: +0.15, +0.12         46      76  as route_l1_ac
route_l1_ae     box 1,750-2,450 x 100-900: +0.12, +0.10         0       0  48 and 12 after the rounds; GRT-0228 in the session
route_l1_af     box 1,800-2,350 x 450-850: +0.20, +0.15         0       2  first round not ended after 35 min
==============  ==========================================  =====  ======  ==============================================

(first: overflow of the first whole route; clock: after the clock
repeaters.) The overflow of route_l1_ac and route_l1_ad lies at the mouth
of bank 0's middle channel (x 1,400 to 1,700 um, y 300 to 500 um), 16
gcells of it with no capacity over the lower macros' top edge. Any
reservation that reaches the mouth overflows it; a box that keeps clear of
it routes first without overflow, but the repair rounds' new cells then
overflow the box, and the router's incremental repair on congested guides
is slow or stops (GRT-0228, edge usage 65535, as in route_n_c and
route_l1_x).

Two further probes on the same databases (uncommitted probe scripts, 4
threads):

* route_l1_ag: route_l1_aa's repaired database (6_1_global, overflow 0)
  routed again whole with route_l1_ae's box, with no repair: overflow 20,
  and the guides' parasitics read -5.65 ns setup and -1.47 ns hold. The
  repair rounds' 1,600 new cells do not fit the box's reservation.
* route_l1_ah: the repair session (``flow/global_repair.tcl``, no box) on
  route_l1_ae's stage database (overflow 12; -2.119 ns setup and -0.609 ns
  hold on its guides) stopped on GRT-0228 at the same gcell (9, 73), in the
  west column at the height of bank 0's middle channel. The edge usage of
  65535 is a wrapped counter; the router's project has fixed such
  underflows in its incremental route before (usage restored from only the
  rerouted nets). Incremental routes on congested guides are where it
  appears here.

5 Detailed route on the reserved guides (route_l1_ae)
-----------------------------------------------------

The committed detailed route stage (``flow/detail_route.tcl``, 14
threads, iterations bounded at the default 64) on route_l1_ae's stage
database (``6_0_global.odb``: overflow 12, six gcells inside the box and six
at or beside bank 0's mouth, and the
guides of both repair rounds, which read -2.119 ns setup and -0.609 ns
hold), since its repair session had stopped. Violations after each
iteration:

==========  ============  ============  ============
iteration   route_l1_ae   route_l1_z    route_l1_p
==========  ============  ============  ============
1           56,426        72,941        49,602
2           31,835        55,327        38,190
3           30,495        51,513        35,721
4           10,751        23,541        14,078
5           3,656         12,847        6,905
6           1,921         9,016         3,920
7           1,275         6,669         2,635
8           860           5,368         1,959
9           683           4,095         1,539
10          502           3,287         1,180
11          326           1,877         469
12          152           1,456         238
16          131           783           61
20          95                          21
29 to 42    8                           2 to 0
43 to 47    6 to 4
48 to 52    1
53          0
==========  ============  ============  ============

The first twelve iterations took 52 minutes, against about 2 h 12 min
for route_l1_z's (section 11 of runs/route_antenna.rst). The route ended with no marker after 53 iterations, 2 h 23 min after it
started (route_l1_p: 32 iterations in 1 h 48 min). Its wires' antenna check
found 829 nets (990 pins) over the ratio; the committed finish stage and
``flow/gds.py`` then wrote the final database and GDS. From the fifteenth
iteration on, the markers lay in one 50 um square
at the west edge of the hub, x 1,650 to 1,700 um, y 400 to 450 um, where
bank 0's middle channel enters it over the lower macros' top edge: met1
shorts among u_mac cells (x_im[21], and u_mac nets _00031_, _02749_,
_03026_, _03027_, _03239_, _03240_). The reserved box does not reach that
square; five of the stage's twelve overflowed gcells lie just east of it
(x 1,700 to 1,750 um, y 400 to 550 um).

6 Sign-off of route_l1_ae's layout (signoff_l1_ae)
--------------------------------------------------

``signoff run signoff/ors.toml -j 14`` on route_l1_ae's ``6_final.odb`` and
``6_final.gds`` (by hand, not recorded, checkout of commit af8cb51 with the
pending rows written for signoff_l1_zc; 18 minutes): SIGNOFF FAIL. Routing,
DRC and LVS pass every rule; each of the three fails only because its
pending row (written for route_l1_zc's markers) no longer has anything to
cover. Setup -2.835 ns at ss in func (442 endpoints, u_jacobi
g_rotation[1].p[0] to operand_data[0][7]); hold -1.239 ns at ss, -0.922 ns
at tt and -0.517 ns at ff on scan links from u_jacobi v_im to u_vector
raw1_index, whose capture clock pin sees 2,508 ps of slew; shift recovery
-0.475 ns; 1,637 slew and 238 capacitance pins over at ss (worst u_regs
nets at 9.9 ns and 992 fF); clk port skew 0.679 ns and axi_clk 1.926 ns;
829 antenna nets; IR drop and power pass; the record check fails against
signoff_l1_zc's figures. These are the misses of guides that no repair
session saw (section 4): the layout shows that the reservation lets the
hub route clean, not a layout to release. Check lines:
``runs/signoff_l1_ae.txt``.

The project's own checks on the same database (by hand, the commands of
``make signoff``): the scan shift simulation passes on all eight chains and
its broken variant fails; the four-state reset simulation passes and its
broken variant fails; the clock report fails at slow (bank 0's SRAMs
-0.566 ns and bank 1's -0.739 ns from clk's registers, bound 0.50), passes
at fast (-0.191 and -0.255 ns), and its perturbed run fails as it must; the
floorplan check fails on keepouts (a channel at 2.5 times its density cap)
and passes its other checks.

route_l1_ai (probe, 8 threads): cts_l1_h's global route stage with a
smaller box reservation (the same box, met1 +0.08, met2 +0.06): overflow 0
at the first route and 1 after the clock repeaters; its first repair round
had not ended after 38 minutes when the session's runs were stopped.
