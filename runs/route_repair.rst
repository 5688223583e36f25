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
