Global route of the base outline
================================

1 Cause
-------

Run route_l1_a overflowed by about 20,400 gcells over bank 0 and the west
column. Cuts through the placed database of run place_l1_f count the nets
whose pins lie on both sides of a vertical line through bank 0.

::

   x (um)   nets   largest sources
   300      182    register block
   823      337    bank 0 read data and capture, register block, sequencer
   1200     339    SRAM outputs 84, sample FIFO write data 66, register block 62
   1480     355
   2000    1455    (hub)

Bank 0's middle channel carries the 64-bit write data, the outer column's
64-bit read data and the register fields, about 340 nets, against about 240
horizontal tracks that the global router gives a 107.86 um channel on met1
and met3 after its layer adjustments (15 per 6.9 um gcell). Overflowing
gcells over the macros had no capacity at all: the router pushed the excess
nets over them.

2 Runs
------

Each global-route figure is the total overflow reported by ``global_route``
at met1 0.45, met2 0.35, met3 and met4 0.10 unless noted. A probe routes the
placed database without the tree or repair; a route run is the flow's route
stage on the tree stage's database.

===========  =======================================  ===============  =================
Run          Change                                   clk WNS placed   Global route
===========  =======================================  ===============  =================
route_l1_a   base (place_l1_e)                        -0.086 ns        20,437
place_l1_f   target density 0.68, west column cap     -0.603 ns        5,383 (probe)
place_l1_g   as place_l1_f at 0.64                    -1.776 ns        not routed
place_l1_f   met1 0.30, met3 0.05; or channel-only    (same)           router stopped
             region adjustments                                        (GRT-0228/0229)
place_l1_h   channel minimum 140 um (142.36 um,       -0.265 ns        112 (probe)
             halo 55.89 um)
place_l1_i   soft blockages at the channel mouths     -0.031 ns        78 (route_l1_b)
place_l1_j   port buffers, scan_en buffered, register +0.033 ns        27,687 (route_l1_c)
             block moved into the west column
place_l1_k   as place_l1_j without the move; met3 and  +0.033 ns        12 (route_l1_d),
             met4 reserved at 0.05                                     193 after repair
                                                                       (route_l1_e)
===========  =======================================  ===============  =================

3 Findings
----------

The overflow followed the channel's width, not the placement density. At
142.36 um (place_l1_h) the channel holds the crossing nets, and the
remaining overflow sat at the channel mouths in the hub, which a 40 um band
at 35% density cleared. Lowering the router's layer adjustments on the
congested database, globally or in the channels only, stopped the router
with an edge usage of 65,535 (GRT-0228, GRT-0229), so the channel was
widened instead.

Moving the register block into the west column (place_l1_j) concentrated
every register field in a 90 um column that has to bring them to the channel
mouth, and the column overflowed in both directions. With the block where the
placer puts it, spread over the column, bank 0's inner channel and the hub,
the fields cross the bank about as the plan counted for the channel.

The twelve overflows of route_l1_d are one unit each, on the row of gcells
that overlaps the upper edge of bank 0's lower macros by 0.8 um, where their
data pins leave the macros:

::

   comment: capacity:0 usage:1 overflow:1   bbox = (1393.8000, 427.8000) - (1400.7000, 434.7000)
   comment: capacity:2 usage:3 overflow:1   bbox = (1069.5000, 427.8000) - (1076.4000, 434.7000)
   comment: capacity:12 usage:13 overflow:1 bbox = (821.1000, 427.8000) - (828.0000, 434.7000)

The route stage lets such overflow through up to a limit of 20 and lists it.
Detailed routing starts on it, which goes against the rule of starting it
only at zero overflow; the detailed router's markers decide.

4 Route stage on place_l1_k
---------------------------

Run route_l1_d stopped when the detailed placer could not legalize 15 buffers
that ``repair_design`` had put on long nets over the macros (DPL-0036). Run
route_l1_e (commit a6acad2) retried with a wider search and went on. Its
global route summary after repair on global-route parasitics follows.

::

   clock    corner     wns_ns       tns_ns    hold_ns
   clk      slow       -3.372      -28.432      0.343
   axi_clk  slow        5.778        0.000      0.441
   smp_clk  slow        6.384        0.000      0.356
   clk      fast        2.716        0.000      0.029
   axi_clk  fast       10.125        0.000      0.069
   smp_clk  fast       10.020        0.000      0.067

Setup after the tree was +0.021 ns. The worst paths now end in the Jacobi
engine's rotation registers, where one xor2_1 drives a single load 130 um
away through 0.218 pF (6.7 ns of slew): the global router detoured the net
around the congested centre of the hub. Repair left 969 endpoints it could
not fix (RSZ-0062). ``repair_antennas`` inserted 5,359 diodes and reported
1,456 nets still in violation, then spent over 20 minutes in incremental
maze routing.

A placement at a target density of 0.60 in place of 0.68 (run place_l1_l,
commit e38c705 with ``PLACE_DENSITY=0.60``) met setup after the tree by
+0.006 ns, but its global route overflowed by 222 before repair and 368
after, over the stage's limit, and its placed utilization was 0.4611. A
lower density is therefore not the way to clear the hub.

5 Route stage without repair on the guides
------------------------------------------

Run route_l1_f (the global route of cts_l1_d with no repair after it, and
antenna repair still on the guides; flow changed after commit 094f4a3, not
committed as run) kept the 12 one-unit overflows of route_l1_d. Its timing
on global-route parasitics, before any repair:

::

   clock    corner     wns_ns       tns_ns    hold_ns
   clk      slow       -4.390    -1253.244      0.070
   axi_clk  slow        5.824        0.000     -0.100
   smp_clk  slow        5.742        0.000      0.248
   clk      fast        3.502        0.000     -0.142
   axi_clk  fast       10.178        0.000     -0.171
   smp_clk  fast       10.110        0.000      0.029

The worst path ends at a rotation register of the Jacobi engine, through an
xor2_1 at (2249.9, 699.0) that drives one a21oi_1 117 um away through
0.153 pF (5.2 ns of slew), beside the first overflowing gcell of route_l1_e
at (2242.5, 703.8). Antenna repair on the guides found 1,617 nets over the
ratio, inserted 285 jumpers and 5,509 diodes, and reported 1,394 still over
it (GRT-0243); the incremental global route that followed had not ended 14
minutes later, and the run was stopped there.

The route stage was therefore split in two: ``flow/global_route.tcl``
(global route, no repair, database with the guides) and
``flow/detail_route.tcl`` (detailed route, then up to four rounds of antenna
repair on the routed wires, each followed by a detailed route). Timing is
repaired in the ECO round on sign-off's extraction.

6 Not done
----------

No run reached a finished detailed route, so there is no DRC, antenna or
timing figure from extracted parasitics, no GDS and no whole sign-off run.
Run route_l1_e was still in antenna repair when the session's work stopped.
