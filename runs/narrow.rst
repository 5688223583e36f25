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

4 Open
------

The revision is not routed. At a target of 0.80 the hub's logic stays out
of the west column, and the first global route still overflows by 89 in
the hub's eastern half; the placed utilization (0.5255) still exceeds the
check's ceiling of 0.52. Removing the base placement's repair buffers from the start
netlist before the narrowed placement (buffering may change in this
revision) would give back part of the added area; it was not tried.
