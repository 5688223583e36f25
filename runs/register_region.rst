Register block held in the west column (probe place_l1_r)
==========================================================

The plan puts the register block in the west column, so that only its
fields and strobes cross bank 0. The placer spreads it instead: on
place_l1_m's placed database 3,312 of u_regs' 27,699 um2 lie in the west
column (x below 100 um), and the floorplan check of the
final database failed on keepouts in signoff_l1_r3 (a channel at 2.4
times its density cap).

Probe: place_l1_m's power grid database with an inclusive region over the
west column's soft blockage (x = 10.12 to 100.40 um, the full core
height; an uncommitted OpenDB script) holding every cell of u_regs, u_axi
and u_rst_axi (2,749 cells, 27,764 um2 at the floorplan), then the
committed place stage (``make place`` with ``FROM_PDN=1`` in a scratch
folder, 8 threads).

* Global placement ran both regions (GPL-0014 ``register_block``, 88,402
  um2) and warned that the target of 0.68 is too low for the free area
  (GPL-0302). Its timing-driven passes kept no repair (GPL-1013, delta
  area 0.00%), against +3.69% in place_l1_m.
* After stitching (``4_scan.odb``), all of u_regs' 23,993 um2 and u_axi's
  3,704 um2 lay in the west column; the placed cell area was 524,646 um2
  against place_l1_m's 546,719 at the same point.
* The stage's repair_design after stitching had not finished its first
  6,800 of 69,299 nets after 55 minutes (place_l1_m's took a few minutes),
  and the probe was stopped there, so it gave no legal placement, timing
  or route.

So the region holds the block where the plan wants it, but the nets that
then cross bank 0 or run the column's height have not been measured, and
the repair that follows stalled. Not in the flow.
