Layout of the RTL of c5547e1 (route_l1_aj)
==========================================

The RTL changed after route_l1_ae (STATUS[6], the mixed-window rule of the
preamble detector and the decoders' input precision, commit c5547e1), and
the constraints gained 0.25 ns of pin skew between ``clk`` and ``axi_clk``
(b93a6ef), so the block was placed and routed again from synthesis with
route_l1_ae's settings. The stages ran through ``make`` in one build
folder, with ``PLACE_KEEP_RESIZE=0``, 7 threads up to the global route and
14 for the detailed route. Figures come from the stage logs and reports
named.

1 Synthesis to the tree (place_l1_x, cts_l1_j)
----------------------------------------------

Synthesis gave 68,474 cells (``reports/synth_stat.txt``), against 68,187
for route_l1_ae's RTL. The placement converged, with 3,113 buffers and
1,427 resizes from repair_design, and read -4.860 ns setup at slow
(u_jacobi lambda[62] to u_vector lambda2[17], as in place_l1_u). The tree
stage ended at -0.126 ns setup (clk, 0.404 ns in all) and +0.037 ns hold
at fast (``reports/5_cts.clocks.txt``), against -0.037 and +0.035 ns in
cts_l1_h.

2 Global route
--------------

The first try of the global route stage stopped in its first repair round:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 89 GRT-0232

The round starts an incremental route with ``global_route
-start_incremental``, and the command sets the router's congestion
allowance from its own flags, so the resizer's reroutes during
repair_timing ran with congestion not allowed. route_l1_ae's round had
met no such reroute. With ``-allow_congestion`` on that call (34a1581) the
stage ran through:

================================  ========  ===========================
Step                              Overflow  Cells
================================  ========  ===========================
First route                       0
Clock repeaters                   1         149 clock nets repaired
Repair round 1                    30        2,292 changed, 1,536 added
Repair round 2                    58        293 changed, 136 added
================================  ========  ===========================

Round 1's setup repair took the guides from -5.565 ns (u_preamble
arrival_stamp[21] RESET_B) to -0.306 ns on its estimate, and its hold
repair inserted 638 buffers (margin 0.10 ns). Which paths they serve was
not counted. The 58 overflows are single
tracks inside the hub box. They are over the stage's limit, which this run
raised to 40 (``ROUTE_OVERFLOW_LIMIT=40``), so the stage stopped after
writing its database (``6_0_global_overflow.odb``), and the detailed route
took that database by hand, as route_l1_ae's took its stage database. The
guides send 63 clock nets round the hub (guides over three times their
pins' span plus 200 um), as in route_l1_ae.

3 Detailed route
----------------

The committed detailed route stage (``flow/detail_route.tcl``, 14
threads) on that database ended with no marker after 43 iterations in
2 h 26 min (``logs/6_route.log``, DRT-0267). Violations after each
iteration:

==========  ==========  ==========================================
Iteration   Markers     Note
==========  ==========  ==========================================
1           52,210      route_l1_ae: 56,426
2 to 4      30,325, 27,417, 9,049
8           833
12          126         route_l1_ae: 152
20          38
30          3
31 to 42    2           two shorts of u_jacobi _00410_ and _04399_
                        on met1 at (2227, 706) um
43          0
==========  ==========  ==========================================

Every eighth iteration takes 7 to 15 minutes, the others seconds once
fewer than 100 markers remain. On the guides' parasitics after the route,
``clk`` read -0.948 ns setup (20.8 ns in all) and -0.408 ns hold at slow,
-0.166 ns hold at fast (route_l1_ae: -2.119 and -0.609 ns). The flow's
antenna check found 782 nets over the ratio (route_l1_ae: 829), which get
no diode without the ECO round. The finish stage and the GDS followed
(``6_final``).

4 Sign-off (signoff_l1_aj)
--------------------------

The whole ``signoff run signoff/ors.toml`` ran twice on ``6_final.odb``
and ``6_final.gds`` at 11 threads. The first run (signoff_l1_aj1, the
pending rows of route_l1_ae) ended SIGNOFF FAIL on two counts: the row
``ors:slack:pulse_width/*`` covered nothing that failed, and the record
check compared against route_l1_ae's figures. The pending rows were then
keyed to each failing item with its figure (8e678a1), and the second run,
signoff_l1_aj, recorded its figures (``--record``; check lines in
``runs/signoff_l1_aj.txt``). Both runs judged the same files, so their
figures are equal.

=================================  ==============  ==============
Figure                             signoff_l1_ae2  signoff_l1_aj
=================================  ==============  ==============
Setup, func, ss                    -2.835 ns       -1.492 ns
Endpoints missing setup            442             157
Hold at ss, tt, ff                 -1.239, -0.922,  -0.285, -0.239,
                                   -0.517 ns       -0.178 ns
Shift setup                        -1.251 ns       passes
Shift recovery                     -0.475 ns       -0.335 ns
Pulse width                        -0.056 ns       passes
Antenna nets                       829             782
Clock slew at tt                   2,508 ps        527.8 ps
Port skew at ss, axi_clk and clk   1.926, 0.679    1.348, 0.948 ns
Slew pins over at ss               1,637           1,458
Capacitance pins over at ss        238             208
IR drop                            0.156%          0.156%
DRC, LVS, routing                  pass            pass
=================================  ==============  ==============

The timing figures are estimates, because the SRAM has a typical view
only (derated 10% each way). The setup miss is in u_jacobi (at_slot[1] to
operand_coef[2][17]) and the hold miss in u_mac (raw_delay[149] to
app_raw2_re[5]), both on a layout whose guides no repair session saw. The
clock slew still comes from clock nets that the global route sends round
the hub: 63 clock nets have guides over three times their pins' span plus
200 um (a count on ``6_1_global.odb``), the same number as in route_l1_ae.

5 Own checks
------------

Run by hand with the commands of ``make signoff`` on ``6_final.odb``:

* Scan shift simulation: 8 chains, 8,075 flops, all pass; the broken
  variant fails.
* Four-state reset simulation: no unknown control output in 511 samples;
  the broken variant fails.
* Clock report: fails at slow, clk less axi_clk at their meeting registers
  -0.296 ns (bound 0.25); the banks read -0.414 and -0.402 ns (bound 0.50).
  At fast every figure passes (-0.105, -0.147 and -0.127 ns). The
  perturbed run fails as it must.
* Floorplan check on the final database: fails on keepouts (a channel at
  2.4 times its density cap, limit 2.0), passes utilization, channel,
  pins, orientation, macro inputs, scan and layers.

6 Not done
----------

No repair session and no ECO round ran on this layout, so its setup,
hold, slew, antenna and port-skew misses stand as the pending rows give
them. ``make signoff`` from an empty build folder would stop at the global
route stage's default overflow limit of 12.
