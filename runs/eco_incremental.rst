ECO round with an incremental detailed route
============================================

route_l1_ae's layout (runs/route_reserve.rst) routes clean but was routed on
guides that no repair session saw, so its sign-off run (signoff_l1_ae)
missed setup by 2.835 ns and hold by 1.239 ns, with 1,637 slew pins and 829
antenna nets over. The ECO round repairs such a layout on sign-off's own
extraction, but until this record its detailed route routed every net
again (about 2.5 hours here) and lost the repair on the way (eco_l1_r3:
+0.003 ns on the round's estimate, -4.742 ns on its own guides). This
record makes the round's route incremental. All runs start from
route_l1_ae's ``6_final.odb`` and signoff_l1_ae's parasitics (build folders
probe-only; 14 threads for detailed routes, 4 to 6 for global routes).

1 What the detailed router keeps
--------------------------------

A probe session read route_l1_ae's routed database, kept the guides of
every 200th signal net (381 nets, their wires removed), cleared every other
net's guides and ran ``detailed_route``. Its track assignment saw 1,399
vertical and 877 horizontal wires (a whole route sees over 300,000), and the
other nets' wires came out as they went in. With every guide cleared the
router stops at once::

  [INFO DRT-0157] Number of guides:     0
  [ERROR DRT-0626] Guide loading failed.

So the router routes the nets that have guides and keeps the wires of the
others. ``route_touched`` (``flow/route_lib.tcl``) uses this: it sets the
guides of every net outside the changed set aside for the route and puts
them back after it. The probe also stopped once on DRT-1231 (no access point
on u_preamble/history[348]'s RESET_B, a pin with no access point in the
routed layout too); the cell's nets then join the changed set.

2 Kept wires are fixed (eco_l1_ae)
----------------------------------

``flow/eco.tcl`` as committed before this record, with its last step
replaced by ``route_touched``: the edits changed 984 cells (389 added: 50
clock leaf repeaters, 61 repair_design buffers, 76 clones, 4 setup buffers,
105 hold buffers, and resized cells), setup from -2.796 ns to -1.138 ns on
the round's estimate (122 endpoints left, worst u_axi s_axi_bresp[1]), hold
from -1.614 ns to +0.051 ns, and 2,507 nets were routed again. The detailed
route went 14,094 / 11,893 / 11,533 ... and stood at 10,736 markers after 29
iterations, 9,885 of them shorts between a changed net and a kept one (for
example req_wdata[19] against a new clock leaf net in u_regs). A wire that
the router was not asked to route is fixed for it, so a new cell under an
old wire leaves a short that no iteration removes.

The route was restarted from the edited database with every net that the
29th iteration's markers named added (6,011 nets): 67,139 / 21,671 / 17,733
/ 9,606 / 6,603 / 5,395 / 4,410 / 3,943 / 3,501 / 3,131 / 2,558 after eleven
iterations, of which 1,254 still named a kept net, 647 an SRAM's
obstruction and 164 a supply net. It was stopped there.
``route_touched`` now stops each attempt but the last after
``ECO_PASS_ITER`` iterations (12) and routes the nets that its markers name
again in the next, up to six attempts.

3 The incremental global route counts kept wires twice
------------------------------------------------------

The changed nets' guides from the round's incremental global route were
long: 1,335 mm for 2,702 nets whose pins span 332 mm, 400 of them over three
times their span (u_jacobi/_03222_, pins within x = 1,972 to 2,176 um, had
guides from x = 1,386 to 2,187 um and over bank 0's lower SRAM; the SRAM
shorts above). Whole global routes of the same edited database (uncommitted
probe script, 4 threads, about 5 minutes each):

=====================================  ========  ================
route                                  overflow  changed nets' guides
=====================================  ========  ================
wires kept, stage's reservation        8,056     1,308 mm, 391 long
wires kept, no reservation             3,705     1,339 mm, 383 long
every wire removed, stage's            12        880 mm, 166 long
=====================================  ========  ================

The global router counts a routed net's wires as blockage and routes the
net again on top of them. The round now takes its guides from a session of
its own (``flow/eco_guides.tcl``): every signal wire removed, pin access,
and a whole global route of the edited placement at the stage's layer
settings; only the changed nets' guides are written out, and the route
session (``flow/eco_route.tcl``) puts them on the edited database, whose
wires are intact.

4 The round on new guides (eco_l1_ae2)
--------------------------------------

The edited database of eco_l1_ae, its 2,702 changed nets and the nets of
u_preamble/history[348] (2,709), through ``flow/eco_guides.tcl`` (6
threads, 10 minutes: overflow 28 in the whole route, 61,601 guides written)
and ``flow/eco_route.tcl`` (14 threads). The first attempt's iterations:
35,943 / 13,553 / 11,773 / 6,922 / 5,274 / 4,326 / 3,930 / 3,618 / 3,375 /
3,170, about 4 minutes each; after the tenth, 2,731 of its markers named one
of 922 kept nets, 323 only changed nets, 101 an obstruction and 15 a supply
net.
