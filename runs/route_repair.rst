Lower macros' pin edge, repair at global route
==============================================

The build folder of the earlier runs was lost with the machine, so every
stage was rebuilt from the committed scripts on a new machine (15 cores).
The rebuilt placement and clock tree of commit 72917ee equal runs
place_l1_k and cts_l1_d figure for figure (clk +0.033 ns placed and +0.021
ns after the tree, axi_clk +6.145, hold +0.031).

1 Where the one-unit overflows came from (gr_edge_a to gr_edge_f)
----------------------------------------------------------------

Every global route since run route_l1_d left one-unit overflows in the
row of gcells along the upper edge of bank 0's lower macros (12 at the
clock tree, 19 after the diodes and clock repeaters, route_l1_i). The lower
macros are mirrored, so their pins (met4, 1.06 um deep) run along that
edge, which lay 0.8 um above a gcell line (gcell pitch 6.9 um, lines at
multiples of 6.9 um from the die's origin). The reports give those gcells a
vertical capacity of 0 to 2. The upper macros' pins run along their lower
edge, 5.16 um above a line, and never overflowed.

Probes: a whole global route of the rebuilt placement (4_place.odb of
commit 72917ee, no clock tree) with the stage's layers and reserved
capacity, after the four lower macros were moved by hand in the probe's
session (an uncommitted probe script; the power grid was not rebuilt).

=========  ==========================================  ========
probe      lower macros' upper edge                    overflow
=========  ==========================================  ========
gr_edge_a  428.6 um, 0.8 um above a line (as placed)          2
gr_edge_b  429.54 um, 1.74 um above (a placement of it)      28
gr_edge_c  427.9 um, 0.1 um above                             0
gr_edge_d  427.8 um, on the line                              0
gr_edge_e  427.7 um, 0.1 um below                             0
gr_edge_f  427.4 um, 0.4 um below                             0
=========  ==========================================  ========

gr_edge_b was a whole placement (the lower macros placed with the upper
macros' pin depth mirrored, 1.74 um above a line); its 28 gcells lay along
the same edge, with capacities 0 to 2. Two other probes on the placed
database changed nothing: ``global_route -grid_origin {0 800}`` (with and
without pin access first; the gcells in the report stayed on the same lines,
so the option took no effect here) and a region adjustment of 0.1 on met2
over bank 0's lower edge (250, worse).

The floorplan (``flow/floorplan.py``, LOWER_PIN_EDGE) now lifts the lower
macros so that their pin edge lies 0.1 um below a gcell line (427.7 um; the
lift above the core's south edge is 0.28 um, under a row, so no untapped
row fits below). The middle channel grows from 142.36 to 143.26 um and the
channel halo from 55.89 to 56.34 um.

2 Reserved capacity on the new placement (route_l1_j, route_l1_k, gr_adjust_*)
------------------------------------------------------------------------------

With the lower macros moved (commit 68b4fa0), placement and tree were
rebuilt (clk +0.111 ns placed, +0.082 after the tree, hold +0.039). The
global route stage (``make global_route``, 8 threads, overflow limit now 0)
stopped at its first whole route:

* route_l1_j, the stage's reserved capacity (met1 0.45, met2 0.35, met3 and
  met4 0.05): 16 one-unit overflows (4 horizontal, 12 vertical), none along
  the lower macros' edge; they lay over the hub's west part and bank 1's
  upper pin row (x 1,497 to 2,546 um), with capacities of 12 to 20, and one
  net (u_vote/net11249, from a nand2 at the hub's south edge to a buffer in
  bank 0's channel) crossed two gcells at the east edge of bank 0's lower
  inner macro with capacity 0.

Probes on that tree database (uncommitted probe script: the stage's layers,
pin access, one whole global route, 3 threads, slow corner only):

===========  ===============================================  ========
probe        change                                           overflow
===========  ===============================================  ========
gr_adjust_a  ``-congestion_iterations 150`` (default 50)             4
gr_adjust_b  met1 0.40, met2 0.30                                    0
gr_adjust_c  met2 0.30                                               0
gr_adjust_d  signals also on met5 (reserved 0.5)                     5
===========  ===============================================  ========

* route_l1_k, the stage with met2 at 0.30: 2 horizontal one-unit
  overflows (capacity 20) in bank 0's middle channel near its east mouth
  (x 1,511 um, y 469 and 531 um), where gr_adjust_c at 3 threads had none:
  the route differs with the thread count, and the margin was one unit.

The channel holds few cells (its halos leave a band of 30.58 um), so met1
there is not crowded by pin access; the stage now reserves 0.40 on met1 and
0.30 on met2 (``flow/route_lib.tcl``), as gr_adjust_b.

3 Diodes and clock repeaters without moving the rest (route_l1_l, route_l1_m)
---------------------------------------------------------------------------

* route_l1_l, the stage with met1 0.40 and met2 0.30: its first whole
  global route ended with no overflow. The antenna check on the guides then
  placed 1,129 diodes (230 pins left whose gate already sees diffusion),
  the clock-leaf plan added its repeaters, 74 new cells were moved off the
  macros, and the stage legalized the new cells together with all the
  others and routed everything again: 41 overflows (13 horizontal, 28
  vertical), most where bank 0's channel meets the hub (x 1,511 to 1,621
  um, y 400 to 441 um). Nets between bank 0's inner channel and the
  registers east of its lower inner macro (such as net14046, from a buffer
  at x 836 um to u_preamble/history[192] at x 1,549 um, both below the
  channel) crossed that macro's east end through gcells of capacity 0.

The stage now places the diodes and clock repeaters with every other cell
locked (``legalize_changed`` in ``flow/legalize_lib.tcl``) and routes only
the nets they touch, by an incremental global route, as the repair after it
does.

* route_l1_m, the same stage with the new cells legalized alone and an
  incremental route: 0 before the diodes, 46 after them (15 horizontal, 31
  vertical). 22 lay in the 100 x 50 um box at x 1,500 um, y 400 um: the hub
  beside the north-east corner of bank 0's lower inner macro, below the
  channel's mouth. Only 12 diodes and no clock repeater stood in that box,
  which holds 556 cells (157 of them registers) in about 150 x 80 um; the
  soft blockage at the mouth covered only the channel's height, so the
  placer packed the corner below it.

4 Wider mouth band (route_l1_o) and repair on the guides (route_l1_n)
--------------------------------------------------------------------

* route_l1_o: the mouth's soft blockage (35% density) extended 40 um
  beyond the channel's upper and lower edges, placement and tree rebuilt
  in a separate build folder (clk +0.132 ns after the tree): its first
  global route, before any diode, overflowed by 26 (7 horizontal, 19
  vertical), against none for route_l1_l's placement. The change was
  dropped and is not committed.
* route_l1_n: route_l1_m's stage with the overflow limit raised to 60 by
  hand, to read the repair: 0 before the diodes, 46 after them, as
  route_l1_m. The first repair round on the guides' parasitics
  (``repair_design``: 130 buffers in 181 nets; ``repair_timing -setup
  -hold``, setup margin 0.10 ns) took setup from -2.534 ns (1,169
  endpoints, worst u_jacobi/g_rotation[1].twice_r[23]) to +0.066 ns on its
  own estimate with 546 cells sized up, 49 buffers, 29 pin swaps and one
  clone. Its hold repair (576 endpoints, worst -0.982 ns at
  u_bank1/capture[42]/SCD, a scan path) printed its first iteration, then
  a failed detailed placement of six of repair_design's wire buffers
  (DPL-0036), and nothing more in 25 minutes; the run was stopped. On the
  guides' parasitics the resizer routes every changed net again in the
  congested grid, so hold is now repaired on placement parasitics, after
  the setup repair on the guides'.

5 The stage with both repair rounds (route_l1_p)
------------------------------------------------

``make global_route`` of commit cec2c73 with ``ROUTE_OVERFLOW_LIMIT=60``
set by hand (12 threads; its first attempt at commit 02eee7c stopped at the
first repair round's overflow count, see that commit). Log
``build/ors2/logs/6_1_global.log``; the congestion reports are kept per
route under ``reports/6_1_global.congestion_*.rpt``.

========================  ========  ==============================================
route                     overflow  edits before it
========================  ========  ==============================================
first, whole                     0  none
after the diodes                46  1,129 diodes, clock-leaf repeaters and
                                    drivers (74 new cells moved off the macros)
after repair round 1             6  repair_design 130 buffers and 142 resizes;
                                    setup -2.534 to +0.066 ns (1,169 endpoints;
                                    546 resized, 49 buffers); hold on placement
                                    parasitics, 608 endpoints, 573 buffers;
                                    1,337 cells changed, 753 of them new
after repair round 2             1  setup from -0.963 ns (253 endpoints) to
                                    +0.012; 1 hold buffer; 170 cells changed
========================  ========  ==============================================

Each round's incremental route detoured some of the repaired nets again, so
setup read -0.963 ns after round 1's route and -1.950 ns after round 2's.
The one overflow left is vertical, at the hub's edge beside bank 0. Timing
of the written database on the guides' parasitics:

::

   clock    corner     wns_ns       tns_ns    hold_ns
   clk      slow       -1.950       -7.801     -0.424
   axi_clk  slow        3.174        0.000      0.475
   smp_clk  slow        7.123        0.000      0.544
   clk      fast        4.845        0.000     -0.267
   axi_clk  fast        9.034        0.000      0.146
   smp_clk  fast       10.980        0.000      0.115

Against route_l1_i (the layout that sign-off judged): setup -1.950 ns with
a TNS of -7.8 ns, against -3.153 and -1,296.7; hold -0.424 and -0.267,
against -0.980 and -0.497. The worst setup path (-1.950 ns, into
u_jacobi/g_rotation[1].twice_rho[23]) launches 1.891 ns later than it
captures (clock network delay 6.348 against 4.457 ns) and crosses one
nor4_4 driving 0.106 pF at 2.246 ns of slew: clock skew between gated
branches and one detoured net. Hold is repaired on placement parasitics,
and reads -0.424 ns on the guides'. The stage stops at an overflow above
the limit of 0, so with the Makefile as committed it stops after the
diodes; this run went on by hand to read the repair.

6 Detailed route, finish and the project's own checks (route_l1_p)
-----------------------------------------------------------------

``make route`` then ``make gds`` on route_l1_p's guides (commit cec2c73
scripts, 14 threads, the stage's overflow limit passed as 60 so that make
kept the global route): 0 markers after 32 iterations in 1 h 48 min
(markers after each: 49,602, 38,190, 35,721, 14,078, 6,905, 3,920, 2,635,
1,959, 1,539, 1,180, 469, 238, 204, 149, 94, 61, 56, 53, 42, 21, 20, 20,
4, 4, 3, then 2 for five iterations, 0 at the 32nd). The wires' antenna
check: 521 nets, 581 pins over the ratio (route_l1_i: 716 nets, 806 pins).
Timing on global-route estimates of the routed database equals the stage's
for clk (-1.950 ns setup, -0.424 and -0.267 ns hold). The finish stage
placed 107,821 fill cells; design area 2,929,964 um2, 75% utilization;
``flow/gds.py`` wrote the GDS. ``route.png`` is the picture of this
database.

The project's own checks on ``6_final.odb`` (by hand, uncommitted chain
script, with the committed scripts):

* scan shift simulation (``tests/scan_shift/run.sh``): 8 passed, 0 failed;
  the broken variant exits 1, as it must.
* clock report (``flow/clock_report.tcl``) at slow: fails, clk and axi_clk
  -0.630 ns apart at their meeting registers (bound 0.25); the banks'
  SRAMs 0.284 and 0.019 ns from clk's register mean (bound 0.50); clk's
  register latency 2.251 to 3.884 ns. At fast it passes.
* floorplan check (``flow/check_floorplan.py --final``): fails on keepouts,
  a channel at 2.3 times its density cap; utilization, channel (143.26
  um), pins, orientation, macro inputs, scan (8 chains, 8,064 flops) and
  layers pass.
* four-state reset check (``make reset_x`` at commit f6d0478, RTL of
  2a078e1): 511 samples, none with an unknown control output; the broken
  variant fails.

7 Whole sign-off run on route_l1_p's layout (signoff_l1_f)
---------------------------------------------------------

``signoff run signoff/ors.toml -j 12 --record --out build/signoff/l1f``
with ``-D synth=build/ors2/1_synth.v -D views=build/ors2/views -D
odb=build/ors2/6_final.odb -D gds=build/ors2/6_final.gds``, commit f6d0478
(pending rows of signoff_l1_e), both modes, ss, tt and ff, 26 minutes.
Check lines: ``signoff_l1_f.txt``; figures: ``signoff.csv``.

Verdict **SIGNOFF FAIL**: 24 checks passed; slack failed only because the
removal miss of signoff_l1_e is gone and its pending row named nothing
("remove the row"); antenna, clocks, electrical and goals open. The row is
removed and the others carry this run's figures; a sign-off run limited to
slack, antenna, clocks, electrical and goals on the same layout
(``--only``, ``-j 12``, ``--out build/signoff/l1f_pending``, commit 0696f85)
read each of the five as OPEN with the new rows (SIGNOFF PARTIAL, as a
limited run ends; the whole run was not repeated). Against signoff_l1_e
(route_l1_i):

=========== =================================== ===================================
check       signoff_l1_e (route_l1_i)           signoff_l1_f (route_l1_p)
=========== =================================== ===================================
setup       -3.259 ns func ss (1,101)           -1.666 ns func ss (49, 19.3 ns in
                                                all); shift -0.600 (8)
hold        -0.732 ss, -0.516 tt, -0.320 ff     -0.640 ss, -0.404 tt, -0.266 ff
            (259 to 596 endpoints)              (41 to 53 endpoints)
removal     -0.198 ns (1)                       passes
recovery    -1.351 ns shift ss (249)            -0.876 ns shift ss (40)
antenna     716 nets                            521 nets (worst 4,800 for 2,956)
clock slew  317 ps tt, 118 pins                 335 ps tt, 99 pins
port skew   axi_clk 1.485 ss; clk 0.606 ss      axi_clk 1.620 ss, 0.908 tt;
                                                clk 1.334 ss, 0.694 tt
electrical  1,246 slew, 309 cap (ss)            432 slew, 74 cap (ss)
drc, lvs    pass                                pass
IR, power   0.15%, 99.4 mW                      0.155% (2.79 mV), 99.6 mW
wire        3,904,160 um                        3,795,657 um
=========== =================================== ===================================

Port skew got worse: clk's one register over the bound
(u_jacobi/operand_coef[3][6], 6.456 ns against a mean of 5.122 at ss) and
axi_clk's 27 of 95; the clock report's axi_clk matching fails as before
(section 6). Neither was traced in this run.
