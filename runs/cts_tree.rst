Clock trees of the base outline
===============================

1 Cause
-------

In run cts_l1_a the stock tree put the eight SRAMs and the clock gates on one
tree with the registers. A trial of the same stage on place_l1_f measured
clk latency at the registers that meet axi_clk (the west column) of 9.5 ns
at ss. Three causes showed in the tree's paths:

* The SRAMs lie up to 1.9 mm from the clk pin, and the register block's
  gates in the west column as far. The builder's trunk over the west bank
  then set the latency of every branch.
* The ports' specified driver is a buf_2, which drove the trunk.
* ``repair_clock_nets`` used a maximum wire length of 3,160 um, so the long
  wires to the branches stayed bare (8.9 ns at ss to the west column).

2 Stage
-------

``flow/cts_tree.tcl`` takes the SRAM clock pins and the clk sinks west of
bank 0 off the clk net and builds the hub's tree. ``flow/cts.tcl``, in a
second session because the builder fails when run twice in one (CTS-0065),
puts a clkbuf_16 at each clock pin, builds the west column's tree, hangs a
branch with one buffer per bank on the clk port's buffer, buffers long clock
wires at 400 um, and delays the axi_clk root and each bank's branch until
their latency matches clk's register mean. It then reads the constraints
again and repairs setup and hold at ss and ff.

3 Results
---------

The table gives the stage's summary (ss setup, ff hold, placement
parasitics) and the matching steps of ``5_cts.clock_matching.txt``.

===========  ==========  ==============  =========  ==============================  ============
Run          Placement   clk setup (ns)  Hold (ns)  Matching gap before/after (ns)  Commit
===========  ==========  ==============  =========  ==============================  ============
cts_l1_a     place_l1_e  -0.038          -0.144     no matching of SRAMs            2466a83
cts_l1_b     place_l1_i  +0.072          +0.029     axi 1.026/-0.086                12e85b9
cts_l1_c     place_l1_j  +0.029          +0.035     axi 2.802/0.100                 12e85b9
cts_l1_d     place_l1_k  +0.021          +0.031     axi 0.597/-0.307, bank 0        118c5c9
                                                    1.689/-0.060, bank 1
                                                    1.892/-0.063
===========  ==========  ==============  =========  ==============================  ============

Register latency of run cts_l1_b at ss, from a query of every clock pin
(placement parasitics):

::

   clk      hub    n= 7283 min 3.280 p10 4.018 med 4.463 p90 4.859 max 5.264
   clk      SRAM   n=    8 min 4.525                           max 4.667
   clk      west   n=   75 min 3.670 p10 4.353 med 4.450 p90 4.718 max 5.359
   axi_clk  west   n=   92 min 4.364 p10 4.504 med 4.561 p90 4.959 max 4.960
   smp_clk  hub    n=  604 min 2.296 p10 2.398 med 2.435 p90 2.462 max 2.488

The builder still adds delay buffers to balance free registers against
gated branches (seven clkbuf_16 in series on the free registers' path), so
clk's insertion is about 4.5 ns at ss. Between the 10th and 90th percentile
the spread is 0.84 ns; the extremes are 2 ns apart, which hold repair
covers. The measurement of the routed database is in ``clock_report``'s
output of the sign-off run.
