Layout from an empty build folder and its sign-off by make signoff (route_l1_am, signoff_l1_am)
===============================================================================================

``make signoff`` builds the block from synthesis to the finished route's GDS and
then runs the sign-off and the own checks. With the defaults of caa9b0b it
stopped in the global route stage, since its first route overflowed by 51
against that route's limit of 0. This record covers the flow as it stands
from d9c7db4: a global route over its overflow limit is a miss of the own
check ``route_limits``, not a stop; the defaults are the settings of the
layout that ends with no marker; and the thread counts are pinned (14 flow
threads, 7 placement threads). The RTL is that of b33672b, and no limit
changed. Figures come from the stage logs and reports named, under
``build/ors`` and, for the second build, ``build/ors_a``.

1 Two builds from an empty build folder
---------------------------------------

Both builds ran side by side in empty build folders, stage by stage with the
targets that ``make signoff`` chains (``make cts``, ``make global_route``,
``make gds``), at the scripts of 71d7c61, which route_l1_am's stage files
equal at d9c7db4. They differ only in the placement setting
``PLACE_KEEP_RESIZE``:

==================================  ===========================  ===========================
Figure                              route_l1_am1 (1.0, the       route_l1_am (0, the default
                                    default of caa9b0b)          from d9c7db4)
==================================  ===========================  ===========================
Synthesis                           71,714 cells                 71,714 cells (the same
                                                                 netlist)
Floorplan check at placement        passes, 0.4580 of the free   fails, 0.4665 (ceiling 0.46)
(``make check``)                    area
Tree stage, clk setup at slow       +0.022 ns                    -0.236 ns
Hold at fast after the tree         +0.039 ns                    +0.038 ns
First global route overflow         51 (limit 0)                 0 (limit 0)
After the clock repeaters           56                           1
After repair round 1                71 (limit 12)                27 (limit 12)
Guides, clk setup at slow           -4.472 ns (-261.1 ns in all) -7.964 ns (-1,118.8 ns)
Guides, hold at slow / fast         -0.478 / -0.405 ns           -0.124 / -0.094 ns
Detailed route                      43 markers after 29          0 after 30 iterations
                                    iterations (2 h 23 min),
                                    stopped
==================================  ===========================  ===========================

route_l1_am1 has the placement setting of caa9b0b, whose global route stage
stopped at its first route. 30 of its 48 overflowed gcells lie in the column at x 1,745.7
to 1,752.6 um, which the hub box's west edge (x 1,750 um,
``ROUTE_HUB_ADJUST``) divides (``reports/6_0_global.congestion_first.rpt``).
Its detailed route went 58,370 markers after the first iteration, 909 after
the tenth, 221 after the fifteenth, 118 after the 26th and 43 after the 29th,
about 6 minutes an iteration on 1.6 cores on average, and was stopped once
route_l1_am had ended.

route_l1_am repeated route_l1_al's figures (``runs/route_rtl_b33672b.rst``)
at every stage read: the same utilization at placement (59.401%), the same
tree slack, the same overflows and slack on the guides, and the same marker
count after each of the 30 detailed-route iterations (52,464 after the first,
3 after the fourteenth, 0 after the 30th), in 41 minutes beside
route_l1_am1's route. After the route the guides' parasitics read -7.964 ns
setup at slow (-1,062.3 ns in all), +3.852 ns for axi_clk, +6.126 ns for
smp_clk and -0.447 ns hold at slow (``reports/6_route.clocks.txt``), as in
route_l1_al. Finish reports 76% utilization of the core.

2 Overflow limits
-----------------

The global route stage writes each held overflow and its limit to
``reports/6_0_global.limits``; for route_l1_am:

::

   0   0   at the first route        build/ors/reports/6_0_global.congestion_first.rpt
   27  12  at the end of the stage   build/ors/reports/6_0_global.congestion.rpt

The 27 gcells lie at x 1,532 to 2,256 um and y 304 to 566 um, 12 of them
inside the hub box, as in route_l1_al. The own check ``route_limits``
(``flow/route_limits.py``) fails on the second line, a miss listed in
``signoff/pending`` under ``route_limits``; the detailed route on these guides
ended with no marker.

3 Sign-off (signoff_l1_am)
--------------------------

``make signoff`` with no variable set, at the checkout of d9c7db4, on the
build folder of route_l1_am: every stage's content stamp matched, so it ran
the whole ``signoff run signoff/ors.toml -j 8`` on ``6_final.odb`` and
``6_final.gds`` and then the own checks, and exited 0 after 35 minutes
(check lines in ``runs/signoff_l1_am.txt``). Verdict SIGNOFF OPEN: 26 checks
pass, drc (236 rules), LVS, routing and the record check among them; every
figure of the record check lies within 2% of ``runs/signoff.csv``, which
signoff_l1_al wrote, and every failing item of antenna, slack, clocks and
electrical is the item of signoff_l1_al with the same figure, under the
same pending row: setup -7.909 ns in func at ss (u_mac lane 0 a_im[2] to
im_re[25]), hold -0.303 / -0.233 / -0.194 ns, shift recovery -0.416 ns, 853
antenna nets, clock slew 494.5 ps at tt, port skew clk 0.979 ns and axi_clk
1.474 ns at ss, 1,913 slew and 305 capacitance pins over at ss. IR drop
0.156% and 101.1 mW as in signoff_l1_al. ``runs/route.png``, drawn again
from this database by ``make picture_route``, is byte for byte the picture
of route_l1_al.

4 Own checks
------------

Run by ``make signoff`` through ``flow/own_checks.sh``:

================  ==============================================================
Check             Result
================  ==============================================================
route_limits      fails: overflow 27 at the end of the stage, over 12 (the first
                  route 0, within 0); its bad input fails; a listed miss
scan_shift        passes on all eight chains (8,276 flops); its broken variant
                  fails
reset_x           passes; its broken variant fails
clock_report      fails at slow: clk less axi_clk at their meeting registers
                  -0.585 ns (bound 0.25), bank 0's SRAMs -0.679 ns and bank 1's
                  -0.534 ns from clk's registers (bound 0.50); the target stops
                  there, so its fast corner and perturbed run did not run in
                  this build; a listed miss
check_final       fails on keepouts (a channel at 2.4 times its density cap,
                  limit 2.0) and passes its other checks; a listed miss
================  ==============================================================

The summary line reads ``2 passed, 3 listed misses, 0 failed``. ``make
signoff`` ran again at the checkout of ea23f72, whose pending rows differ
only in their text, and gave the same verdict, the same own-check results
and exit 0 in 34 minutes.
``make own_checks_test`` shows the rule on stand-in steps: a failure with a
row passes, a failure without one fails, a row under a passing step fails,
and a missing pending list fails.

5 CI on a clean clone
---------------------

``bash .ci/run`` on a clean clone of d9c7db4 beside the sign-off run, with an
empty HOME: ``5 passed, 1 listed misses, 0 failed`` in 1,484 s. The listed
miss is the floorplan check at placement: utilization 0.4665 against the
ceiling of 0.46 at ``PLACE_KEEP_RESIZE=0``. On a clean clone of ea23f72,
beside the second sign-off run: the same line in 1,325 s.
