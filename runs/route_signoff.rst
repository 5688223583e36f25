Detailed route and the first whole sign-off run
===============================================

All runs below start from the clock tree database of run cts_l1_d
(placement place_l1_k, one MAC lane) and use 14 threads for routing.

1 Global route (route_l1_g, route_l1_h)
---------------------------------------

``flow/global_route.tcl`` (commit 83b829d) gave the same result in both runs:
12 one-unit overflows at bank 0's lower macro pin row, then, on global-route
parasitics and with no repair:

::

   clock    corner     wns_ns       tns_ns    hold_ns
   clk      slow       -4.390    -1253.244      0.070
   axi_clk  slow        5.824        0.000     -0.100
   smp_clk  slow        5.742        0.000      0.248
   clk      fast        3.502        0.000     -0.142
   axi_clk  fast       10.178        0.000     -0.171
   smp_clk  fast       10.110        0.000      0.029

2 Detailed route
----------------

``flow/detail_route.tcl`` routed the guides to zero markers in 32 iterations
(about 70 minutes; 50,101 markers after the first, 1,061 after the eighth)
in both runs.

* route_l1_g (commit 83b829d): antenna repair on the routed wires found
  1,063 nets over the ratio and inserted 5,837 diodes; check_placement then
  stopped the stage on a diode beside a padded conb_1 (DPL-0011, DPL-0033),
  and the routed database was not written.
* route_l1_h (commit 26d0096): the same route, now saved as
  ``6_route_droute.odb`` before antenna repair. The re-route after the 5,837
  diodes began at 87,949 markers and was at 45,093 after its second
  iteration, so the round would have taken about as long as the first
  route, and up to three rounds are allowed. The run was stopped there. The
  repair's legalizer reported 1,627 cells in its summary; the log does not
  say whether routed cells were among them. Locking the routed cells during
  the repair, as the ECO round does, has not been tried yet.

3 Layout judged
---------------

The saved detailed route of route_l1_h was finished by hand with the
committed scripts of commit d3e5738, outside make:

::

   DB_IN=build/ff/6_route_droute.odb DB_OUT=build/ff/6_droute_final.odb \
     openroad -exit -no_init -threads 4 flow/finish.tcl
   python3 flow/gds.py build/ff/6_droute_final.def build/ff/6_droute_final.gds

``route.png`` is the picture of this database (cells and macros).

4 Whole sign-off runs
---------------------

Run signoff_l1_a (commit d3e5738, ``-j 8``, about 26 minutes) read that
layout: SIGNOFF FAIL. Run signoff_l1_b (commit 9557a5c with the pending rows
of the commit of this record, ``-j 8 --record``, about 26 minutes) read the
same layout with the constant response bit and the drop count's Gray bit
listed: **SIGNOFF OPEN** (24 passed; open: antenna, slack, clocks,
electrical, goals). It wrote ``runs/signoff.csv``. Both runs read
``-D synth=build/ff/1_synth.v -D views=build/ff/views -D
odb=build/ff/6_droute_final.odb -D gds=build/ff/6_droute_final.gds``.

Failing checks by class in signoff_l1_a (signoff_l1_b: the same, less
structure, crossings and record):

=========== ====================================================================
check       figure
=========== ====================================================================
structure   s_axi_bresp[0], s_axi_rresp[0] constant (now listed: OKAY or SLVERR)
crossings   u_sample_in.drop_binary[7] unlisted (the drop count's top Gray bit)
antenna     1,063 nets over the ratio, worst 686 for at most 400 (met3)
slack       setup -5.532 ns func ss (842 endpoints), -1.171 ns shift ss (45);
            hold -0.173 ns tt (3); recovery -3.494 ns shift ss (1,596)
clocks      axi_clk port skew 0.831 ns (at most 0.800); clock slew 743 ps at
            tt on 111 pins of u_regs (at most 150)
electrical  1,073 slew pins at ss (worst 12.06 ns), 296 capacitance pins
goals       bench_window_cycles 18,580 (at most 10,500), pending since the
            sizing run
record      no row in runs/signoff.csv yet
=========== ====================================================================

Passed in both: lock, design, size, bench, coverage (99.4% lines, 98.6%
branches), mutants, gatesim, equiv, rtl, placement, macros, grid, routing (0
router markers, 3,811,749 um of signal wire), power (99.0 mW), ir (0.15%,
2.78 mV, fed at the plan's points), drc (0 markers), lvs, corners,
parasitics, sdc, constrained, exceptions. Figures of signoff_l1_b: logic
cells 67,488, placed cells 76,052, utilisation 74.68% (cells, taps and
macros over the core), clock latency 4.418 ns and skew 2.413 ns at ss.

The project's own checks on the same database, run by hand with the
scripts of commit 9557a5c:

* scan shift simulation (``tests/scan_shift/run.sh``): 8 chains pass; the
  broken variant fails on chain 6 (99 errors).
* clock report (``flow/clock_report.tcl``, extracted): **fails**. clk and
  axi_clk differ by -0.920 ns at their meeting registers at slow (bound
  0.25) and -0.333 ns at fast; the SRAM banks are within -0.040 and -0.131 ns
  (bound 0.50). clk skew 1.108 ns at slow, axi_clk 0.749, smp_clk 0.094.
* floorplan check (``flow/check_floorplan.py --final``): **fails** on
  keepouts, a channel holds 2.1 times its density cap (limit 2.0). The clock
  tree database of cts_l1_d fails the same way, so the tree's buffers, not
  routing, put it there. Utilization, channel, pins, orientation, macro
  inputs, scan and layers pass.
* four-state reset check: not rerun (RTL unchanged since a6acad2's pass).

5 ECO round on this layout (eco_l1_a, stopped)
----------------------------------------------

``flow/eco.tcl`` (commit d3e5738) ran by hand on the layout judged, with
signoff_l1_a's parasitics. On those parasitics repair_design found 299 slew
and 91 capacitance misses, resized 228 cells and inserted 10 buffers
(RSZ-0038 counts 357 nets),
repair_timing took setup from -5.532 to -0.091 ns (3 endpoints left,
RSZ-0062), and hold repair inserted 65 buffers. Only one new cell lay over a
macro. Its detailed route started at 17,063 markers and was at 2,852 after
three iterations. The round is not part of the layout judged.

6 Locked antenna repair (probe, stopped)
----------------------------------------

A probe on ``6_route_droute.odb`` locked all 76,012 placed cells, ran one
round of ``repair_antennas`` (5,837 diodes again) and a detailed route: the
router stopped in its first iteration with DRT-1231 (no access point on
u_window/win_stamp[2]/RESET_B), so diodes placed with their neighbours locked
can block a pin. The flow was left unlocked. Next candidates: diodes before
the detailed route with jumpers on the long met3 nets, or fewer diodes a net.
