.. ----------------------------------------------------------------------------
.. integration.rst
.. Outline, pins, clocks, budgets, power and views for the integration
.. ----------------------------------------------------------------------------

===========================
ORS Integration Datasheet
===========================

.. sectnum::
   :depth: 2

Block
=====

The ORS block separates overlapping 1090 MHz Mode S replies in a space-based ADS-B
receiver. Four channels of 8-bit I/Q samples enter at 8 MSPS on the north edge. Each
reply is stored as a 120 us window in one of two banks of four 512x32 SRAMs, separated
by a covariance and Jacobi engine and decoded, and each message leaves on a 160-bit
valid/ready port on the south edge. A 32-bit time count enters on the east edge, and
control and counters are reached over AXI4-Lite on the west edge. The block is one flat
sky130hd level, ``ors``, with a core clock of 75 MHz. It has two revisions of its
outline, the base outline and a narrowed outline that is 158.59 um narrower. Both have
the same logic and the same north, south and west pins. The ports and registers are
given in the ORS Interface Specification, and the design in the ORS Overlapped-Reply
Separator Specification.

Outline and Pins
================

Coordinates are die coordinates in um, with the origin at the lower left corner of the
die.

Base revision
-------------

The base outline is given below.

.. table:: Base outline

   ==================  ==================================================
   Quantity            Value
   ==================  ==================================================
   Die                 4,003.84 x 1,000.96 um (4,007,684 um2)
   Die area limit      4,008,000 um2
   Core                3,983.60 x 979.20 um, lower left corner at
                       (10.12, 10.88)
   SRAM macro          683.10 x 416.54 um
   ==================  ==================================================

The eight macros (``sky130_sram_2kbyte_1rw1r_32x512_8``, instances
``u_bank<b>/g_column[<c>].g_row[<r>].u_sram/u_macro``) are placed fixed at the positions
below, each given by the lower left corner of the placed macro. Bank 0 is placed at the
west end of the core and bank 1 at the east end. Row 0 is the upper row.

.. table:: Macro positions, base revision

   ======  ===  ======  ===========  ===========  ==========
   Bank    Row  Column  Orientation  x (um)       y (um)
   ======  ===  ======  ===========  ===========  ==========
   0       0    1       MY           110.40       570.96
   0       1    1       R180         110.40       11.16
   0       0    0       R0           853.76       570.96
   0       1    0       MX           853.76       11.16
   1       0    0       MY           2,567.26     570.96
   1       1    0       R180         2,567.26     11.16
   1       0    1       R0           3,310.62     570.96
   1       1    1       MX           3,310.62     11.16
   ======  ===  ======  ===========  ===========  ==========

Narrowed revision
-----------------

The narrowed revision removes a strip of 158.59 um from the east edge of the base
outline. It is made by the floorplan stage with ``OUTLINE=narrow`` from the base plan,
as described in the ORS Floorplan and Power Grid document (Narrowed revision). Its
outline and the positions that differ from the base are given below.

.. table:: Narrowed outline

   ==================  ==================================================
   Quantity            Value
   ==================  ==================================================
   Die                 3,845.25 x 1,000.96 um (3,848,921 um2)
   Die area limit      3,849,000 um2
   Core                3,824.90 x 979.20 um, lower left corner at
                       (10.12, 10.88)
   Bank 1, column 0    x = 2,408.56 um, MY in row 0 and R180 in row 1
   Bank 1, column 1    x = 3,151.92 um, R0 in row 0 and MX in row 1
   Macro rows          y = 570.96 um (row 0) and 11.16 um (row 1)
   ==================  ==================================================

Because the core width is rounded down to whole sites, the core loses 345 sites
(158.70 um) and its east margin grows from 10.12 to 10.23 um. Bank 1 keeps its outer
column on the east edge of the core and moves west by 158.70 um. Bank 0 and the rows do
not move.

Pin map
-------

The block has 381 signal pins. They are placed at fixed coordinates, on met2 on the
north and south edges and on met3 on the west and east edges, each centred on a routing
track. A pin shape measures 0.28 x 2.0 um on met2 and 2.0 x 0.3 um on met3, and it
reaches from the die edge 2 um into the block. The pins of one edge lie on one pitch,
given below with the centre of the first and last pin.

.. table:: Pin edges

   =====  =====  ====  ========================  ==========  ===================================
   Edge   Layer  Pins  Span of centres (um)      Pitch (um)  Centre across the edge (um)
   =====  =====  ====  ========================  ==========  ===================================
   North  met2   85    x = 1,566.99 to 2,378.43  9.66        y = 999.96
   South  met2   164   x = 1,560.09 to 2,384.87  5.06        y = 1.00
   East   met3   32    y = 446.42 to 551.82      3.40        x = 4,002.84 (base), 3,844.25
                                                             (narrowed)
   West   met3   100   y = 28.90 to 971.38       9.52        x = 1.00
   =====  =====  ====  ========================  ==========  ===================================

Buses are ordered by bit, with bit 0 towards the west or the south, and the clock of the
north, south and west edges sits at the centre of the pins of its edge. The table gives each group
in order along its edge, with the centre of its first pin (bit 0 of a bus) and of its
last pin.

.. table:: Pin groups

   =====  ==============  ====  ============  ============
   Edge   Port            Pins  First (um)    Last (um)
   =====  ==============  ====  ============  ============
   North  scan_in         8     x = 1,566.99  x = 1,634.61
   North  scan_en         1     x = 1,644.27
   North  test_mode       1     x = 1,653.93
   North  smp_rst_n       1     x = 1,663.59
   North  smp_valid       1     x = 1,673.25
   North  smp_data        64    x = 1,682.91  x = 2,301.15
   North  smp_clk         1     x = 1,972.71  (between smp_data bits 29 and 30)
   North  scan_out        8     x = 2,310.81  x = 2,378.43
   South  rst_n           1     x = 1,560.09
   South  msg_ready       1     x = 1,565.15
   South  msg_valid       1     x = 1,570.21
   South  msg_data        160   x = 1,575.27  x = 2,384.87
   South  clk             1     x = 1,969.95  (between msg_data bits 77 and 78)
   East   time_count      32    y = 446.42    y = 551.82
   West   axi_rst_n       1     y = 28.90
   West   s_axi_awaddr    8     y = 38.42     y = 105.06
   West   s_axi_awvalid   1     y = 114.58
   West   s_axi_awready   1     y = 124.10
   West   s_axi_wdata     32    y = 133.62    y = 428.74
   West   s_axi_wstrb     4     y = 438.26    y = 466.82
   West   s_axi_wvalid    1     y = 476.34
   West   s_axi_wready    1     y = 485.86
   West   axi_clk         1     y = 495.38
   West   s_axi_bresp     2     y = 504.90    y = 514.42
   West   s_axi_bvalid    1     y = 523.94
   West   s_axi_bready    1     y = 533.46
   West   s_axi_araddr    8     y = 542.98    y = 609.62
   West   s_axi_arvalid   1     y = 619.14
   West   s_axi_arready   1     y = 628.66
   West   s_axi_rdata     32    y = 638.18    y = 933.30
   West   s_axi_rresp     2     y = 942.82    y = 952.34
   West   s_axi_rvalid    1     y = 961.86
   West   s_axi_rready    1     y = 971.38
   =====  ==============  ====  ============  ============

Changes between the revisions
-----------------------------

The table lists the figures that differ between the two revisions.

.. table:: Changes

   ==========================  ==========================  ==========================
   Item                        Base                        Narrowed
   ==========================  ==========================  ==========================
   Die width                   4,003.84 um                 3,845.25 um
   Core width                  3,983.60 um                 3,824.90 um
   Bank 1 columns, x           2,567.26 and 3,310.62 um    2,408.56 and 3,151.92 um
   East pins, x of centre      4,002.84 um                 3,844.25 um
   Hub width                   1,030.40 um                 871.70 um
   Utilization A / F           0.4200                      0.4801
   Feed points, VDD and VSS    260 and 164                 248 and 152
   ==========================  ==========================  ==========================

The die height, the core height, the rows, bank 0 and the y positions of all macros
are the same in both revisions. North, south and west pins keep their coordinates. East
pins move west with the edge by the strip width (158.59 um) and keep their y
coordinates, order and pitch. The narrowed revision starts from the scan-stitched
netlist of the base, so its logic, scan chains and pin order are those of the base.
Only buffering, sizing and the clock tree may change, which its sign-off configuration
(``signoff/ors_narrow.toml``) checks against the base database written right after
scan stitching. ``make pin_check`` compares the pins of the final databases of both
revisions.

Clocks
======

Three clocks enter the block. ``axi_clk`` is derived outside the block by dividing the
source of ``clk`` by two, and its rising edges must be aligned with rising edges of
``clk`` at the block pins, because paths between the two clocks are timed as
synchronous paths. The block tolerates up to 0.25 ns of skew between the ``clk`` and
``axi_clk`` pins in either direction, and sign-off adds that figure to the uncertainty of
every path between the two clocks. ``smp_clk`` is asynchronous to both and crosses only
through the sample FIFO. The clocks and the uncertainties used at sign-off are given
below.

.. table:: Clocks

   ========  ====  =========  ===========  ============  =========================
   Clock     Edge  Frequency  Period func  Period shift  Setup / hold unc. (ns)
   ========  ====  =========  ===========  ============  =========================
   clk       S     75 MHz     13.333 ns    40 ns         0.4 / 0.05
   axi_clk   W     37.5 MHz   26.666 ns    40 ns         0.8 / 0.05
   smp_clk   N     8 MHz      125.0 ns     40 ns         2.5 / 0.05
   ========  ====  =========  ===========  ============  =========================

Paths from ``clk`` to ``axi_clk`` are timed with 1.05 ns of setup uncertainty and paths
from ``axi_clk`` to ``clk`` with 0.65 ns, and both directions with 0.30 ns of hold
uncertainty, which is each clock's own figure plus the pin skew.

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) all three clocks run at 25 MHz from
their pins and are timed together.

Insertion delay
---------------

The latency of a register is the mean of its early and late clock arrival. After the
clock trees are built, the port budgets of section 5 count from the mean latency of the
clock of the port over the registers of the block. The clock tree of the chip must
therefore treat each clock pin as a sink with the insertion delay given below, so that
the registers on both sides of a port see the same edge.

The figures come from the clock report (``flow/clock_report.tcl``, as ``make signoff``
runs it) on the routed database of route_l1_an, the layout of the RTL of 866be8c built
from an empty build folder, with extracted parasitics; ``make signoff`` stops the report
at its failing slow corner, so the fast column comes from the same script run at fast by
hand on that database. They are figures of the base revision, and those of the SRAM rows
are estimates, because the SRAM has a typical view only. At ss, both banks' SRAMs lie
outside their bound, so the own clock report fails there. The narrowed revision has not been routed yet and has no
figures.

.. table:: Clock latency, run route_l1_an, base revision

   =============================================  ============  ============  =======
   Quantity                                       ss_100C_1v60  ff_n40C_1v95  Bound
   =============================================  ============  ============  =======
   clk, mean latency of its registers             3.778 ns      1.425 ns      ..
   clk, skew of its registers                     1.458 ns      0.552 ns      ..
   axi_clk, skew of its registers                 0.650 ns      0.258 ns      ..
   smp_clk, skew of its registers                 0.092 ns      0.050 ns      ..
   clk less axi_clk at the registers they share   -0.051 ns     -0.013 ns     0.25 ns
   clk registers less bank 0 SRAMs                -0.613 ns     -0.216 ns     0.50 ns
   clk registers less bank 1 SRAMs                -0.787 ns     -0.280 ns     0.50 ns
   =============================================  ============  ============  =======

The rising edges of ``axi_clk`` and ``clk`` must be aligned at the block pins within
0.25 ns, which means that the chip delivers both clocks with the same insertion delay
within that figure. Inside the
block, ``axi_clk`` is delayed at its root until its registers on the paths to and from
``clk`` see the latency of ``clk`` there, within the bound above.

Resets
======

Each clock domain has an active-low reset pin, asynchronous to the clocks. A reset is
asserted and released inside the block on a clock edge of each domain it clears,
through a two-flop reset synchronizer, and the clocks must therefore run during reset. In
test mode the synchronizers pass the pins straight through, and the tester holds the
resets through shift. The minimum lengths are given below.

.. table:: Resets

   ==========  ====  ========  ============================  ===================================
   Reset       Edge  Clock     Minimum length                Clears
   ==========  ====  ========  ============================  ===================================
   rst_n       S     clk       500 ns (4 smp_clk periods)    Core registers, FIFO, output queue
   smp_rst_n   N     smp_clk   500 ns (4 smp_clk periods)    FIFO, the window being filled
   axi_rst_n   W     axi_clk   106.7 ns (4 axi_clk periods)  AXI interface only
   ==========  ====  ========  ============================  ===================================

``rst_n`` and ``smp_rst_n`` must reach the ``smp_clk`` side, whose synchronizer needs
two ``smp_clk`` edges to assert, and the FIFO pointers need two more edges to clear and
to be seen by the read side. ``axi_rst_n`` is seen only on ``axi_clk``. Each reset pin
is timed with an input delay of 0 ns and a maximum delay of 13.333 ns to the first
stages of its synchronizers, with no hold check. What each reset does alone is given in
the ORS Interface Specification (Resets).

Port Budgets
============

A budget is the delay outside the block, counted from the mean latency of the port's
clock at the registers of the block (section 3.1). The minimum delay is 0 ns on all
inputs and outputs. The inputs are timed as driven by a ``sky130_fd_sc_hd__buf_2`` and
the outputs as loaded by 20 fF. ``scan_en`` and ``test_mode`` must be held at 0 in
functional mode.

Functional mode
---------------

The budgets of the sample bus, the message port, the time count and AXI4-Lite are the
limits of the specification (``signoff/ors.limits.toml``). The scan budgets are set in
the sign-off configuration (``signoff/ors.toml``). The table gives the maximum delays.

.. table:: Functional-mode budgets

   ==================  ====  ============================  ========  =========  ==========
   Interface           Edge  Ports                         Clock     Input      Output
   ==================  ====  ============================  ========  =========  ==========
   Sample bus          N     smp_valid, smp_data           smp_clk   55.0 ns    ..
   Message port        S     msg_ready (in), msg_valid,    clk       6.0 ns     6.0 ns
                             msg_data (out)
   Time count          E     time_count                    clk       5.3 ns     ..
   AXI4-Lite           W     s_axi_*                       axi_clk   13.0 ns    13.0 ns
   Scan chain 0        N     scan_in[0], scan_out[0]       smp_clk   6.0 ns     6.0 ns
   Scan chain 1        N     scan_in[1], scan_out[1]       axi_clk   6.0 ns     6.0 ns
   Scan chains 2 to 7  N     scan_in[7:2], scan_out[7:2]   clk       6.0 ns     6.0 ns
   ==================  ====  ============================  ========  =========  ==========

Shift mode
----------

The shift-mode budgets are set in the sign-off configuration (``signoff/ors.toml``,
``[[timing.port]]`` with ``modes = ["shift"]``). All clocks run at 40 ns. The table gives
the maximum delays.

.. table:: Shift-mode budgets

   ==================  ====  ===================  =========  ==========
   Interface           Edge  Clock                Input      Output
   ==================  ====  ===================  =========  ==========
   Sample bus          N     smp_clk              20.0 ns    ..
   Message port        S     clk                  6.0 ns     6.0 ns
   Time count          E     clk                  5.3 ns     ..
   AXI4-Lite           W     axi_clk              13.0 ns    13.0 ns
   Scan chains         N     clock of the chain   10.0 ns    10.0 ns
   ==================  ====  ===================  =========  ==========

In shift mode the reset pins reach the flip-flop clears through the synchronizer
bypass, with the same input delay of 0 ns and maximum delay of 13.333 ns as in
functional mode.

Routing Layers and Keep-outs
============================

Signals of the block route on met1 to met4, and its clocks on met3 and met4. met5
carries only the power grid. The sign-off limits set met4 as the top signal layer and
met5 as the top supply layer. The use of each layer is given below.

.. table:: Layer use in the block

   =====  ========================================================================
   Layer  Use
   =====  ========================================================================
   li1    Cells
   met1   Signals, VDD and VSS cell rails (0.48 um)
   met2   Signals, north and south pins
   met3   Signals, clocks, west and east pins
   met4   Signals, clocks, vertical VDD and VSS straps (1.6 um wide, 27.6 um pitch
          per net) outside the macros and their halos, out to the die edge
   met5   Horizontal VDD and VSS straps (4.0 um wide, 27.2 um pitch per net) over
          the whole core and the macros, out to the die edge
   =====  ========================================================================

The abstract blocks all layers from li1 to met5 over the whole outline. The top
therefore routes nothing over the block, on any layer, and connects to it only at the
signal pins and at the strap ends on the die edge (section 7).

Power
=====

The block has two supply nets, VDD (1.8 V) and VSS. The SRAM supplies ``vccd1`` and
``vssd1`` are joined to them inside the block. The chip grid feeds the block at the
ends of its straps on the die edge, met5 on the west and east edges and met4 on the
north and south edges, and the abstract gives these strap ends as VDD and VSS pins.
The feed points are the power sources of sign-off, listed in ``signoff/ors.toml`` for
the base revision and in ``signoff/ors_narrow.toml`` for the narrowed one. The table
gives their number on each edge.

.. table:: Feed points

   ========  ===  ==========  ==========  ===========  ===========  =====
   Revision  Net  met5, west  met5, east  met4, south  met4, north  Total
   ========  ===  ==========  ==========  ===========  ===========  =====
   Base      VDD  36          36          44           144          260
   Base      VSS  36          36          46           46           164
   Narrowed  VDD  36          36          38           138          248
   Narrowed  VSS  36          36          40           40           152
   ========  ===  ==========  ==========  ===========  ===========  =====

The met5 feed points lie 1 um inside the west and east edges (x = 1.00 um, and
x = 4,002.84 um in the base or 3,844.25 um in the narrowed revision), at a pitch of
27.2 um, with VDD from y = 38.08 to 990.08 um and VSS from y = 24.48 to 976.48 um. The met4 feed
points lie at y = 1.00 and 999.96 um, at the x positions listed in the sign-off
configuration.

The static drop is limited to 3% of the supply (54 mV) per rail, and the whole limit
applies inside the block, from the feed points inward. In sign-off run signoff_l1_ae2 at
commit aa8baae, on the base revision, the drop was 0.156% (2.808 mV) at 100.1 mW of
block power (signoff_l1_zc at fd6db38: 0.155%, 2.781 mV at 98.84 mW). The narrowed
revision has no figure yet.

Views and Corners
=================

Hand-off views
--------------

``make views`` writes the hand-off views of the routed database to
``$(BUILD_DIR)/handoff/``. It then reads the abstract and both timing models back and
compares their pins with the ports of the database. Both netlists are read with the kit
cells as a last check. The files are listed below.

.. table:: Hand-off views

   =========================  ==============================================================
   File                       Content
   =========================  ==============================================================
   ors.gds                    Layout of the routed block after the ECO round, with fill
   ors.lef                    Abstract from ``write_abstract_lef -bloat_occupied_layers``,
                              with the signal pins, VDD and VSS pins at the strap ends and
                              li1 to met5 blocked over the whole block, with no antenna data
   ors.v                      Netlist without fill and tap cells
   ors_power.v                Netlist with supply connections, taps kept for LVS, without
                              fill cells
   ors_<corner>.spef          Parasitics at the three corners below
   ors_<corner>.lib           Liberty timing models at ss_100C_1v60 and ff_n40C_1v95
   ors_func.sdc               Copy of ``constraints/func.sdc``
   ors_shift.sdc              Copy of ``constraints/shift.sdc``
   =========================  ==============================================================

The parasitics are extracted by OpenROAD with the extraction rules of the kit, and the
vias take the nominal resistance of the kit. Names are written with plain slashes, as in
the netlist, and the files give ``|`` as their hierarchy divider.

.. table:: Corners

   ============  ====================  ==============
   Corner        Extraction rules      Liberty model
   ============  ====================  ==============
   ss_100C_1v60  max                   yes
   tt_025C_1v80  nom                   no
   ff_n40C_1v95  min                   yes
   ============  ====================  ==============

Each Liberty model is written in a separate session from the routed database, the
parasitics of its corner and propagated clocks, because with several corners loaded the
model would take the clock-to-output delay of the slow corner at the fast corner too.
The models are written from a copy of ``constraints/func.sdc`` without
``set_driving_cell``, to avoid folding the delay of a driver into the arcs from the
inputs. They cover functional mode only, with ``scan_en`` and ``test_mode`` at 0. The
SRAM has a typical view only, so both models use it, with the 10% derate of the SDC on
its delays, and their timing is an estimate.

Note that the SDC copies source ``sdc.tcl`` of the sign-off tool for the procedure
``at_mean_arrival``. They can therefore be read only where that tool is installed.

Revisions
---------

The views are written from the routed database of the build directory, which is that of
the base revision. The narrowed revision has not been routed yet and has no views.

Open Items
==========

The figures of the latest sign-off run are listed in the table of the README, and the
open items in ``signoff/pending``.
