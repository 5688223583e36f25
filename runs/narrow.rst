Narrowed outline: first placement and global route
==================================================

The narrowed revision (die 3,845.25 x 1,000.96 um, bank 1 moved west by
158.70 um in whole sites, east pins by 158.59 um) was built through its
global route with the committed targets: ``make narrow_pdn``,
``make narrow_place`` and ``make narrow_cts`` at commit a2e998f's scripts
(place 8 threads, tree 4), then ``make narrow_global_route`` (4 threads).
The start is place_l1_m's scan-stitched netlist (``build/ors/4_scan.v``),
so logic and chain order are the base's. Figures come from the stage logs
and reports and from ``flow/check_floorplan.py --outline narrow`` on the
placed database.

1 Floorplan and placement (place_n_a, cts_n_a)
----------------------------------------------

The floorplan stage reports utilization 0.4801 on the outline (cell area
521,784 um2, free area 1,086,929 um2) and a hub from x = 1,526.74 to
2,398.44 um, 872 um wide against the base's 1,030 um.

The placer found the target density of 0.68 below what the free area
allows and raised it to 0.69 (``Automatically adjusting to uniform density
0.6900``; GPL-1004, minimum feasible density 0.69). Its repair_design
calls inserted 929, 1,697 and 1,436 buffers (RSZ-0038) and resized 110, 645
and 73 cells; the base's inserted 1,448, 1,587 and 1,677 and resized 788,
457 and 53. The cell area grows more because the start netlist already
holds the base placement's repair buffers: ``4_scan.v`` is written after
the base's timing-driven global placement and its stitching, so the
narrowed placement buffers again on top of them. The placed database:

===========================  ==============  ==============
figure                       place_l1_m      place_n_a
===========================  ==============  ==============
placed utilization           0.4571          0.5342
check ceiling                0.46            0.52 (fails)
cell area                    567,926 um2     580,588 um2
cells in the channels        35,858 um2      59,142 um2
channels against their cap   1.90            1.77
clk setup (placement)        -0.313 ns       -0.704 ns
hold                         +0.311 ns       +0.313 ns
===========================  ==============  ==============

Cell area by x, in 250 um bins (um2; an uncommitted OpenDB script, macros,
taps and fill left out):

=======  ========  ========  ========  ========  ========  ========  ========  ========
x from   0         250       500       750       1000      1250      1500      1750
=======  ========  ========  ========  ========  ========  ========  ========  ========
base     8,646     818       2,502     7,219     3,029     3,587     109,476   147,044
narrow   29,814    3,212     3,102     5,284     1,889     1,279     130,216   157,915
=======  ========  ========  ========  ========  ========  ========  ========  ========

=======  ========  ========  ========  ========  ========  ========  ========  ========
x from   2000      2250      2500      2750      3000      3250      3500      3750
=======  ========  ========  ========  ========  ========  ========  ========  ========
base     140,298   119,033   20,005    1,769     1,963     1,737     513       285
narrow   150,701   86,991    1,685     2,182     3,222     1,947     920       230
=======  ========  ========  ========  ========  ========  ========  ========  ========

From x = 1,500 to 2,500 um the narrowed revision holds 525,823 um2, the
base 515,851 um2 (plus 20,005 in its next bin, still inside its hub); the west column's first bin holds
three and a half times the base's (29,814 against 8,646 um2).

The tree stage (cts_n_a): setup -0.055 ns (0.110 ns in all), hold
+0.034 ns.

2 Global route (route_n_a)
--------------------------

The first whole route overflowed by 13,170 (10,649 horizontal on 9,852
gcells, 2,521 vertical on 2,432), and the stage stopped on its limit.
Horizontal overflow by x, in 250 um bins: 1,524, 1,941, 1,653, 2,413,
1,899 and 1,021 from x = 0 to 1,500 um, then 121, 46 and 31 in the hub.
So the overflow lies over bank 0 and the west column, not in the denser
hub: the logic that the smaller hub pushed into the west column reaches
the hub across bank 0, whose middle channel (143.26 um) already carried
about 340 crossing nets in the base (``runs/route_congestion.rst``).

3 Placement target 0.80 (place_n_b, cts_n_b, route_n_b)
-------------------------------------------------------

The same stages with ``PLACE_DENSITY=0.80`` in a scratch folder (the
sub-make of ``make narrow_place`` run directly with ``FROM_PDN=1``, place
and tree at 3 threads, global route at 3):

===========================  ==============  ==============
figure                       place_n_a       place_n_b
===========================  ==============  ==============
placed utilization           0.5342          0.5255
cell area                    580,588 um2     571,173 um2
cells in the channels        59,142 um2      27,885 um2
channels against their cap   1.77            1.29
west column's first bin      29,814 um2      5,364 um2
clk setup (placement)        -0.704 ns       +0.042 ns
clk setup (tree)             -0.055 ns       -0.020 ns
hold (tree)                  +0.034 ns       +0.033 ns
first global route overflow  13,170          89
===========================  ==============  ==============

Route_n_b's overflow (79 horizontal on 72 gcells, 10 vertical on 10) lies
in the hub, 74 of it between x = 2,000 and 2,250 um and y = 500 and
1,000 um, in the hub's eastern half; 3 units lie over bank 0. The stage
stopped on its limit at the first route, so no repair or diodes ran.
``flow/narrow.mk`` now places the revision at 0.80.

The stage was run again with ``ROUTE_OVERFLOW_LIMIT=100`` (3 threads) to
see whether its repair rounds clear the overflow: 91 after the clock
repeaters; then the first repair round's repair_design ran for about an
hour and stopped the session in its incremental route with GRT-0232
(routing congestion too high) and GRT-0228 (a horizontal edge at gcell
(304, 82), about x = 2,100 um and y = 566 um, read a usage of 65,535
against a limit of 3,000).

4 Start netlist, placer mode, met1 reserve (place_n_e to route_n_d)
-------------------------------------------------------------------

Four probes at the target of 0.80, each in a scratch folder from route_n_b's
power grid or tree: three placements with the place stage's sub-make (3
threads) and one global route stage:

* place_n_e: the base placement's repair buffers (3,494 cells named
  ``placeN`` in ``4_scan.v``; 209 of them stayed, held by ports) removed by
  ``remove_buffers`` ahead of the narrowed placement. Its timing-driven
  placement inserted 1,218, 1,040 and 1,291 buffers of its own, and the
  placed utilization came out at 0.5257 (cell area 571,431 um2, against
  571,173 for place_n_b), with clk setup -0.938 ns (tns -3.995 ns)
  against place_n_b's +0.042 ns. The start netlist's buffers are not the
  cause of the area: the placed cell area of the base itself (567,926 um2
  in place_l1_m) is 0.5225 of the narrowed free area (1,086,929 um2), over
  the check's ceiling of 0.52 before any buffer is added. The change was
  not kept.
* place_n_f: the placer's routability mode with its own congestion
  estimate (``-routability_driven``). It read 53% of its tiles as
  overflowed, inflated cells by 2.7 to 3.4% per round, raised its target
  to 0.828, and left clk setup at -4.030 ns (tns -364.8 ns) and the placed
  utilization at 0.5338, with 55,508 um2 of cells in the channels (1.90 of
  their cap). Not kept.
* place_n_g: the routability mode with the global router as its
  estimate (``-routability_driven -routability_use_grt``) and the routing
  stage's layer settings. At its first check (placement overflow 0.31)
  the router read 1,779 horizontal and 730 vertical overflow on 9,230
  tiles; the placer inflated cells by 47%, which took its target over
  its limit of 0.99, and reverted to the snapshot. The session then
  stopped with signal 8 in ``dpl::Opendp::pointOffMacro`` during the
  second timing-driven repair. Not kept.
* route_n_d: route_n_b's tree (cts_n_b) through the global route stage
  with 25% of met1 reserved instead of 30% (an environment override of
  the stage's layer settings, not committed; 3 threads, repair rounds and
  limit as committed). The first route had no overflow and the clock
  repeaters left 3; the guides read clk setup -2.756 ns on 1,158
  endpoints before repair. The first repair round's legalization found no
  site for one of its buffers (DPL-0036, wire11603), and the incremental
  route then stopped on GRT-0229 (a vertical edge at gcell (304, 80),
  about x = 2,100 and y = 552 um, read 65,535 against 2,200), next to the
  edge that stopped route_n_c. The hub of the narrowed revision has no
  room left for the repair at this placement.

Cell area by x (250 um bins, um2; the same uncommitted OpenDB script):

=========  ========  ========  ========  ========  ========
x from     0         1500      1750      2000      2250
=========  ========  ========  ========  ========  ========
place_n_e  6,761     126,770   165,265   167,646   88,650
place_n_f  23,606    146,801   152,822   144,139   85,229
=========  ========  ========  ========  ========  ========

By module in 50 um bins on place_n_b's placement, the hub holds 31,000 to
35,000 um2 in every bin from x = 1,550 to 2,350 um; u_jacobi fills the
bins east of x = 2,000 um (15,900 to 23,200 um2 each) and u_mac, u_vector
and u_regs those west of it, so the overflow of route_n_b lies where the
Jacobi engine meets the units that read its results.

5 Detailed route without repair rounds (route_n_e)
--------------------------------------------------

route_n_d's tree (cts_n_b) through the global route stage with 25% of met1
reserved and no repair rounds (``ROUTE_REPAIR_ROUNDS=0``, stage limit 10;
environment settings on the committed scripts of 34bde57; 7 threads):
overflow 0 at the first route, 3 after the clock repeaters and at the end
of the stage, no repair. Its detailed route (7 threads, nice 19 from the
second iteration, beside the base's ECO runs) left 121,876 violations after
the first iteration and 104,004 after the second, against 56,426 and 31,835
for the base's route_l1_ae, and was stopped: at that rate it would not end
in a session. Timing was to be left to the ECO round.

6 Open
------

The revision is not routed. At a target of 0.80 the hub's logic stays out
of the west column, but the first global route overflows by 89 in the
hub's eastern half at the committed layer settings, and with 5% more of
met1 free the repair rounds find no room for their buffers. The placed
utilization (0.5255) exceeds the check's ceiling of 0.52, and the base's
own placed cell area is already 0.5225 of the narrowed free area, so the
ceiling cannot be met with the base's buffering and sizing. Neither the
start netlist's buffers nor the placer's routability mode gave the hub
room. Left to try: less cell area in the hub (the register block held in
the west column, which the plan asks for in both revisions, and fewer
antenna diodes), and the halos and inner channels of the narrowed plan.
