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
and ``flow/eco_route.tcl`` (14 threads). With fresh guides the first
iteration left more markers than on the detoured ones, since the changed
nets now cross the hub among fixed wires:

==========  =====================================================
attempt     markers after each iteration
==========  =====================================================
1           35,943 / 13,553 / 11,773 / 6,922 / 5,274 / 4,326 / 3,930
            (first run, 12 iterations a pass: ... 3,618 / 3,375 /
            3,170 / 2,830, stopped; 2,731 of its markers named one of
            922 kept nets)
2           35,222 / 15,533 / 13,928 / 10,092 (stopped)
==========  =====================================================

Each iteration took about 4 minutes. After the first attempt's six
iterations (the pass of commit aa8baae) the markers named 1,670 nets, 1,029
of them kept until then; the second attempt routed only those, every other
wire kept, and began where the first did (35,222, 15,533, 13,928, 10,092
after four iterations, when it was stopped). Routing the nets that the
markers name again moves the conflicts to other fixed wires rather than
removing them: in the hub every rerouted net meets wires that the router
may not move.

The first attempt's database (3,930 markers) was filled and streamed
(``flow/eco_antenna.tcl`` with no antenna round, ``flow/gds.py``) and
judged by ``signoff run --only timing,electrical,clocks`` (not recorded,
out folder ``ors_eco_a1``): setup -4.045 ns at ss in func (189 endpoints,
worst u_regs counter[211] to ack_rdata[19]), hold -3.375 ns at ss on 2,500
endpoints (u_axi read_addr[7] to u_regs counter[143]), removal -1.977 ns,
shift recovery -3.090 ns, 480 slew and 66 capacitance pins over at ss, one
clock leaf repeater driving 1,194 fF. Against signoff_l1_ae on the layout
it started from (-2.835 ns, -1.239 ns on 53 endpoints) it is worse: the
changed clock leaf nets took the whole route's guides, which run long, and
the route still holds its markers. Neither was examined further.

5 The round's edits with the clock balance (eco_l1_ae3)
-------------------------------------------------------

``flow/eco.tcl`` of commit 171425b (edits only) on the same database and
parasitics, 2 threads, 25 minutes. The clock steps, on sign-off's
extraction:

* clock leaf repair: 50 repeaters, 18 drivers resized;
* ``clock_balance_srams``: bank 0's SRAMs -0.894 ns and bank 1's -0.822 ns
  from clk's register mean; one delay cell taken out of each bank's branch
  (sram_clock_delay20596, sram_clock_delay20599), +0.058 and +0.133 ns on
  the session's timing;
* ``clock_balance_ports``: three u_sample_in port registers moved from
  leaves of the output_clk gate's tree to the gate's own net (+0.83 to
  +0.86 ns to within 0.06 ns), 31 u_axi write-data registers moved to
  earlier leaves (+0.86 to +2.51 ns to +0.23 to +0.53 ns), and delay cells
  added ahead of two clk and two axi_clk leaves of early registers;
* 102 clock nets with guides over three times their span plus 200 um.

Then repair_design (61 buffers, 241 resized), setup repair to -1.138 ns on
the round's estimate (117 endpoints left, the worst rst_n to u_axi
s_axi_bresp[1] through the test-mode reset bypass, a shift-mode path), hold
repair to +0.051 ns (180 buffers). 974 cells changed, 375 added, 2,548
nets to route again. Its route was not run.

6 Where this leaves the round
-----------------------------

The incremental route works where the changes are sparse, but in the hub,
where the global route stage already ended 12 gcells over, every changed
net meets fixed wires, and neither routing the marker nets again nor more
iterations brought the markers down below about 3,000. The round's edits
themselves reach -1.138 ns setup and +0.051 ns hold on sign-off's
extraction. What remains to try: a whole detailed route of the edited
placement (about the route stage's 2 h 23 min, on guides from a whole
global route, which eco_l1_r3 showed can give the repair back on the long
product nets), or edits that move no cell into the hub's fixed wires (sizing
in place, buffers outside the hub).
