Clock tree depth at the tree stage
==================================

Sign-off run signoff_l1_r3 read clk's insertion at about 4.5 ns (6.6 ns on
u_jacobi's product registers) and 2.6 ns of skew within clk after the ECO
round, with 80 register clock pins over the 150 ps slew limit. These probes
rebuilt the tree stage (flow/cts_tree.tcl and flow/cts.tcl) from the
placement under cts_l1_d and route_l1_r, each at 2 threads, and
measured it at ss on placement parasitics: the latency is the mean of early
and late over clk's 7,358 register clock pins, setup at ss and hold at ff.
The probe scripts were edited copies outside the repository; none of them
is committed, and nothing was routed or extracted.

1 Cause
-------

The tree builder's latency balancing pads every leaf tree, the free
register clusters and each clock gate's subtree, up to the latest leaf
tree's mean arrival. The reference here is bank 1's capture gate, whose 64
sinks span 1.15 mm. The pads are clkbuf_16 chains counted from a buffer
delay that is estimated low, so they overshoot (u_seq's cycle gate branch
got six and ends 0.6 ns after the reference). The chains are not what makes
the tree deep, though: a gated register sits twelve stages of 0.3 to
0.45 ns below the port at ss (a three-stage trunk, four or five hub levels,
the gate and a three-level subtree), a free register seven or eight.

2 Probes
--------

Each variant and its reason are in the first column.

======================================================  ====  =====  =====  =====  =====  =========  =====  =====  ======
variant                                                 pads  mean   min    max    skew   pins over  cells  setup  hold
======================================================  ====  =====  =====  =====  =====  =========  =====  =====  ======
stage as committed (matches cts_l1_d)                     40  4.189  3.367  5.094  1.727        399   1636  0.082   0.039
``-no_insertion_delay``, no pads                           0  4.026  2.642  5.715  3.073        378   1619  0.106   0.035
clock gates moved to their sinks' centroid                39  4.178  3.352  5.069  1.717        416   1522  0.115  -0.004
west column and bank branches on their own port buffer    40  3.880  3.017  4.744  1.727        399   1565  0.082   0.039
clock wire limit 800 um instead of 400 um                 40  4.035  2.617  4.666  2.048        431   1462  0.067   0.002
both, and the axi_clk matching step from 0.6 to 1.0 ns    40  3.680  2.746  4.243  1.497        431   1430  0.034  -0.004
======================================================  ====  =====  =====  =====  =====  =========  =====  =====  ======

Times in ns; "pads" counts delaybuf cells on clk, "pins over" register
clock pins over 150 ps, "cells" all clock cells. ``-delay_buffer_derate 0``
and ``-balance_levels`` left the tree unchanged (88 delay buffers logged;
the second is reported obsolete, CTS-0132). Larger gate clusters
(``-macro_clustering_size 20 -macro_clustering_max_diameter 300``) and
larger register clusters (30 sinks, 150 um) were worse at the tree step
(skew 2.46 and 2.27 ns, the second with 1,996 pins over 150 ps).

The last row is the best: 0.5 ns less insertion and 0.23 ns less skew, and
the only variant whose axi_clk matching passes the clock report's bound
(-0.025 ns against 0.25). It costs 0.05 ns of setup at this stage. It went
into the flow (flow/cts.tcl, flow/cts_tree.tcl) after these probes; the
routed databases built before that (route_l1_r, route_l1_s) carry the
earlier tree.

3 Open
------

Neither target (about 2.5 ns of insertion, 0.5 ns of skew) is within reach
of the tree builder's settings. Insertion near 2.5 ns needs the gated paths
cut to six or seven stages, for example a one-level subtree behind each
gate (a stronger gate cell than sdlclkp_1) or fewer, merged gate branches.
The skew extremes come from gates whose sinks span 1 to 1.9 mm (u_regs'
counter gates and u_bank1's capture gates), which a compact placement of
those registers would shorten. Clock slew over 150 ps comes from those
spread leaf nets and from buf_6 and buf_8 that repair_clock_nets puts into
leaf nets.

4 In the flow (cts_l1_e)
------------------------

Run cts_l1_e is ``make cts`` at commit 83d15cd (4 threads) on place_l1_m,
the committed place stage's database (8 threads; its timing equals
place_l1_k's, -0.313 ns, with the scan ports now buffered after
stitching). ``flow/clock_report.tcl`` at slow on each tree's database
(placement estimates; one thread):

=====================  ======  ======  ======  ======  ========  ==========  =================
tree                   min     mean    max     skew    macros    port dev    clk - axi_clk
=====================  ======  ======  ======  ======  ========  ==========  =================
cts_l1_d (clk)         3.367   4.189   5.094   1.727   4.148     0.397       -0.319 (fails 0.25)
cts_l1_e (clk)         2.746   3.681   4.243   1.497   3.778     0.243       -0.025
cts_l1_d (axi_clk)     3.963   4.546   5.318   1.355   -         0.771
cts_l1_e (axi_clk)     3.323   3.498   4.024   0.700   -         0.525
=====================  ======  ======  ======  ======  ========  ==========  =================

Times in ns; "port dev" is the largest deviation of a port register's
latency from its clock's mean, "clk - axi_clk" the gap at their meeting
registers. Banks against clk's registers: -0.160 and -0.045 ns (cts_l1_e).
Setup after the tree +0.034 ns, hold +0.034 ns (cts_l1_e), against +0.082
and +0.039 (cts_l1_d).
