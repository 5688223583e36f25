# ORS: overlapped-reply separator

The ORS block separates overlapping 1090 MHz Mode S replies for a space-based ADS-B
receiver. It takes four channels of 8-bit I/Q samples at 8 MSPS, opens a 120 us window
for each reply, stores the window in one of two banks of four 512x32 SRAMs, forms the
4x4 sample covariance, diagonalizes it with a complex Jacobi engine, applies the two
strongest demixing vectors and decodes the separated streams and the strongest raw
channel with PPM decoders, CRC-24 and a majority vote. Messages leave on a 160-bit
valid/ready port, and control and counters sit behind AXI4-Lite. It is one flat sky130hd
level, `ors`, at 75 MHz.

![Routed layout](runs/route.png)

The picture shows the routed database of the ECO round eco_l1_r3 on route_l1_r (scripts
of commit dc34f1b, `runs/route_eco.rst` section 8), the layout that signoff_l1_r3 judged: the two banks of
SRAMs at the ends, the hub of logic in the centre, the register column at the west edge
and the middle channels between the macro rows. It draws cells and macros, not wires;
darker pixels hold more cell area. `runs/place.png` is the placed database of place_l1_m (`make picture`, scripts of a90087a).

## Targets and results

The table compares each target of the statement of work with what has been measured.
Each figure names the run that made it; the runs are recorded under `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 75 MHz, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | setup slack >= 0 at sign-off | -4.510 ns at sign-off after the ECO round (517 endpoints, 1,653 ns in all); -5.918 ns before it (signoff_l1_r) | signoff_l1_r3, fe04051 |
| AXI clock 37.5 MHz | >= 0 | +0.387 ns on global-route estimates after the ECO round (sign-off gives one worst slack for all clocks) | eco_l1_r3, dc34f1b |
| Sample clock 8 MHz | >= 0 | +3.983 ns on global-route estimates after the ECO round | eco_l1_r3, dc34f1b |
| Hold, every corner | >= 0 | -0.393 ns at ss, -0.284 at tt, -0.168 at ff at sign-off (17 to 207 endpoints); removal -0.088 ns at tt (1 endpoint) | signoff_l1_r3, fe04051 |
| Shift mode | slack >= 0 | recovery -0.148 ns at ss (rst_n to 62 clears); setup -0.368 ns (rst_n, 1 endpoint) | signoff_l1_r3, fe04051 |
| Throughput, window_cycles | at most 19,950 at one lane (about 19,000 plus 5%) | 18,580 at one lane | bench_a, 2466a83 |
| Logic cells | 74,000 ceiling, 37,000 planned | 67,482 | synthesis of place_l1_k, 118c5c9 |
| Starting utilization | 42% | 42.00% at the floorplan, 45.72% placed | place_l1_k, 118c5c9 |
| Hub density before the tree | about 53% (plan) | 0.53 | place_l1_i, 12e85b9 |
| Middle channel | design input (now >= 140 um) | 143.26 um (lower macros' pin edge under a gcell line) | route_l1_p's floorplan, 68b4fa0 |
| Outline | 4:1; die area at most 4,008,000 um2 | die 4,003.84 x 1,000.96 um (4,007,684 um2), core 3,983.60 x 979.20 um | place_l1_k, 118c5c9 |
| Clock matching | axi_clk and SRAMs at clk's register latency | clk to axi_clk 0.123 ns at their meeting registers, banks -0.360 and 0.359 ns (extracted, slow; bounds 0.25 and 0.50) | make signoff's clock report on eco_l1_r3, fe04051 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (two equivalent survivors) | bench_a, 2466a83 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.6% of branches | bench_a, 2466a83 |
| Scan chains | 8, one clock each | 8 chains, 8,064 flops; the shift simulation of the routed netlist passes on every chain, its broken variant fails | make signoff on eco_l1_r3, fe04051 |
| Four-state reset check | no unknown control output | none unknown; the broken variant fails | make signoff, fe04051 (RTL of 2a078e1) |
| Global route | no overflow | 0 at the first route, 0 after the clock repeaters, 0 at the stage's end (no diodes and no repair rounds in the stage) | route_l1_r, af3d606 |
| Global route of the present flow: repair rounds, antenna diodes, repair of their load | no overflow, setup on the guides near 0 | overflow 0 at the end (1 after the repair rounds and the diodes); +0.049 ns setup, +0.016 ns hold on the guides (test pins free, both corners); 1,047 nets over the antenna ratio before the diodes, 28 after | route_l1_u, a2e998f (end-of-stage limit as in b7b8785) |
| Detailed route | no marker | 0 markers after 18 iterations; after the ECO round's whole route, 0 after 33; sign-off routing passes | route_l1_r, eco_l1_r3, signoff_l1_r3, fe04051 |
| DRC, LVS | clean | drc and lvs pass | signoff_l1_r3, fe04051 |
| Antennas | none | 690 nets over the ratio after the ECO round's 1,043 diodes (1,082 before) | signoff_l1_r3, fe04051 |
| IR drop, power | 3% per rail | 0.155% (2.793 mV) at 99.68 mW, fed at the plan's points | signoff_l1_r3, fe04051 |
| Clock slew, port skew | 150 ps; 0.8 ns for axi_clk, 0.5 ns for clk | 326 ps on 80 clock pins; axi_clk 1.600 ns, clk 0.800 ns at ss | signoff_l1_r3, fe04051 |
| Electrical | no slew or capacitance miss; a buffer at each port | 508 slew and 121 capacitance pins over at ss; 8 scan ports with no buffer | signoff_l1_r3, fe04051 |
| Narrowed outline, pin displacement | zero displacement on N, S, W; east pins shifted in order | floorplan and power grid built; the check passes on them (0.000 um on N, S and W; east shifted by 158.590 um) and fails on a pin moved by one track; not yet routed | scratch build of the scripts of dc84c5e |
| Narrowed outline, placement and global route | placed utilization within the check's 0.52; no overflow | at a placement target of 0.68: 0.534, first global route overflow 13,170 (logic spilled into the west column); at 0.80: 0.5255, overflow 89 in the hub | place_n_a/route_n_a, a2e998f; place_n_b/route_n_b, scripts of b7b8785 with the target set by hand (the default since 2247f52) |

## Status

The RTL is frozen at commit 2a078e1: `rtl/` has not changed since, and any later RTL
change must name, in its commit message, the report, review item or failing test that
calls for it.

The design is not signed off. The latest whole `signoff run signoff/ors.toml` (both
modes, ss, tt and ff) is run signoff_l1_r3, made by `make signoff SIGNOFF_RECORD=--record`
at commit fe04051 on the ECO round's routed database and GDS (`runs/route_eco.rst`
sections 8 to 10, check lines in `runs/signoff_l1_r3.txt`, figures in `runs/signoff.csv`):
verdict **SIGNOFF OPEN**, 24 checks passed (drc, lvs, routing, ir and power among them);
antenna, slack, clocks, electrical and goals are open, every miss standing in
`signoff/pending` with its figure. The layout is route_l1_r (global route with no
overflow, detailed route with 0 markers) after the ECO round eco_l1_r3: 1,043 antenna
diodes, clock leaf repeaters and timing repair on sign-off's extraction of route_l1_r,
then a whole global route (overflow 54) and detailed route (0 violations), fill and GDS.
The same layout before the ECO round was judged by signoff_l1_r (SIGNOFF FAIL on a
removal miss that had no pending row).

`make signoff` ran end to end: the stages before the ECO round were skipped by their
content stamps (built by the same targets from the committed scripts earlier on this
machine), then the ECO round, its GDS, the sign-off run and the own checks. The scan
shift simulation, the four-state reset simulation and the clock report passed; the
floorplan check failed on keepouts (a channel at 2.4 times its density cap, limit 2.0),
so the target ended with one failed step.

Work since that run (not yet through sign-off):

* Setup: the 4.5 ns miss comes from the global router, not the detailed router. To reach
  zero overflow with 40% of met1 and 30% of met2 reserved, it sent about 90 nets 2 to
  5 mm round bank 1's west column on met1, among them u_jacobi's product[3][17] net
  (301 um half-perimeter, 2,423 um routed, 410 fF at sign-off) that launches all 20 worst
  paths (`runs/route_detour.rst`, `runs/jacobi.png`). Critical-net priority and CUGR did
  not remove the loops; 30% and 20% reserved did (29 loops, -1.7 ns on the guides, still
  no overflow). With that and the repair rounds on the guides back on, the global route
  stage read +0.015 ns setup and +0.054 ns hold at overflow 0 (route_l1_s, on
  route_l1_r's tree).
* Antennas: every detailed route in this build draws every net again, so the diodes now
  go in at the global route stage, after its repair rounds, and their load is repaired in
  a second session (`flow/global_repair.tcl`; in the diodes' own session the resizer
  stops on EST-0104). On route_l1_s's guides 12,025 diodes took 1,025 nets over the
  ratio to 21 and setup to -0.765 ns; the repair session brought setup back to
  +0.017 ns with no overflow (`runs/route_antenna.rst` section 8).
* Shift mode: the global route stage, like the ECO round, now frees the test pins' case
  analysis, so scan links and the reset bypass paths get repaired at both corners (hold on
  route_l1_s's guides read -1.359 ns on shift links before that repair).
* The present flow end to end (route_l1_u): place_l1_m (the place stage that buffers the
  scan ports after stitching), cts_l1_e (the tree below), then the global route stage:
  overflow 0, +0.049 ns setup and +0.016 ns hold on the guides, 28 nets over the antenna
  ratio. Its detailed route (12 threads) went from 88,433 violations after the first
  iteration to 3,309 after the twelfth in three and a half hours, the last four
  iterations 23 to 30 minutes each with about two threads busy; without diodes (route_l1_s, 6 threads)
  the first iteration left 72,173. It had not ended when the session stopped. Run
  route_l1_v routed the same guides again and repeated its counts; 2,694 were left after
  a thirteenth iteration of 61 minutes, 43% of them in one 100 um square of u_jacobi and
  u_vector cells, and it was stopped 4 h 45 min in. So the present flow has no routed
  database and no sign-off run yet (`runs/route_antenna.rst` sections 8 and 9).
* ECO round: it repairs on sign-off's extraction and gives new guides only to the nets
  that it changed (`runs/route_eco.rst` section 11). On route_l1_r it repaired setup from
  -5.918 to +0.041 ns and hold from -1.310 to +0.050 ns before its route, which, being a
  whole route here, had 383 violations left after 17 iterations when that session ended.
  `make signoff ECO_ROUND=0` judges the finished route without the round.
* Clock tree: the best probe of `runs/cts_study.rst` is in the flow (cts_l1_e): clk's
  mean latency 3.681 ns against 4.189, skew 1.497 against 1.727 ns, axi_clk's port
  registers within 0.525 ns of their mean against 0.771, at slow on placement estimates;
  still short of the 2.5 ns and 0.5 ns aimed at.
* Narrowed outline: placed, tree built and globally routed once (`runs/narrow.rst`). At the
  base's placement target (0.68) the smaller hub spilled logic into the west column and
  the first global route overflowed by 13,170 over bank 0; at 0.80 (now the revision's
  setting) by 89, in the hub. Not yet routed.

Open:

* Timing: setup at sign-off misses by 4.510 ns at ss on 517 endpoints (signoff_l1_r3).
  Hold misses by up to 0.393 ns on scan links into SCD pins, removal by 0.088 ns at tt on
  one u_regs counter clear, and shift recovery by 0.148 ns on 62 clears through the
  test-mode reset bypass.
* Antennas: 690 nets over the ratio after the ECO round (signoff_l1_r3), 1,082 before.
  One diode does not serve a pin whose gate already sees a driver's diffusion (232 such
  pins; ratios up to about 13,700 on long met3 runs such as bank_rd_data into u_mac):
  those need shorter wires.
* Clocks: 80 register clock pins stay over the 150 ps slew limit (worst 326 ps at tt);
  port skew is 1.600 ns for axi_clk and 0.800 ns for clk at ss (signoff_l1_r3).
* Electrical: 508 slew and 121 capacitance misses at ss, and 8 scan ports unbuffered
  (port_buffers) on the routed database.
* Own checks: the floorplan check fails on keepouts (a channel at 2.4 times its density
  cap, limit 2.0) on the final database; the other own checks pass (above).
* No `make signoff` has run from an empty build folder; the stages before the ECO round
  of signoff_l1_r3 were built earlier on this machine by the same targets.
* The block is larger than planned: 67,482 logic cells against the plan's 37,000,
  mainly because the Jacobi engine and the vector unit take about 27,000. By the
  sizing rule the lane count is therefore 1, and window_cycles is 18,580, within the
  one-lane goal of 19,950.
* The middle channel is 143.26 um, not the plan's 84 um minimum, because about 340 nets
  cross bank 0 (runs/route_congestion.rst). The register block is spread by the placer
  over the west column, bank 0's inner channel and the hub, not held in the west column.
  A probe with an inclusive region held all of u_regs in the column, but the place
  stage's repair_design then stalled (not through its first 6,800 nets in 55 minutes;
  `runs/register_region.rst`); no region is in the flow.
* The clock tree builder balances free registers against gated branches with delay
  buffers, so clk's insertion was about 4.5 ns at ss in signoff_l1_r3; the tree now in
  the flow reads 3.681 ns mean and 1.497 ns skew at the tree stage (runs/cts_tree.rst,
  runs/cts_study.rst).
* The narrowed outline: its floorplan and power grid build from the base's scan-stitched
  netlist (die 3,845.25 x 1,000.96 um, utilization 0.480, bank 1 moved west by
  158.70 um, whole sites), and the pin displacement check passes between the base
  floorplan and that power grid (85 north, 164 south and 100 west pins unmoved, 32 east
  pins shifted by 158.59 um in order) and fails on a pin moved by one track. Placed at
  0.80 it is 0.5255 utilized, over the check's ceiling of 0.52; the base's own placed
  cell area is already 0.5225 of the narrowed free area, and removing the start
  netlist's placement buffers did not lower it (place_n_e: 0.5257, clk -0.938 ns). Its
  first global route overflows by 89 in the hub, where the Jacobi engine meets the
  units that read its results; the placer's routability mode did not help (place_n_f,
  place_n_g), and with 5% more of met1 free the first route had no overflow but the
  repair round found no site for a buffer and stopped on GRT-0229 (route_n_d,
  `runs/narrow.rst` section 4). It is not routed and has no sign-off run; the views and
  `make signoff` cover the base only.
* Only one detailed route fits in a session here, and not always one (route_l1_s:
  1,253 violations left after 13 iterations in 3.9 hours at 6 threads; route_l1_u with
  the diodes: 3,309 after 12 in 3.5 hours at 12; route_l1_v, the same guides again:
  the same counts, iteration for iteration, then 2,694 after a thirteenth of 61 minutes,
  stopped in the fourteenth), and the router keeps no routed wire, so
  every ECO round and every antenna round after the route costs a whole route. The
  markers that route_l1_v wrote after each iteration show where the tail sits: after
  the twelfth iteration a 100 um square of u_jacobi and u_vector cells at x = 2,150,
  y = 650 um holds 1,637 of the 3,309, mostly met1 shorts (`runs/route_antenna.rst`
  section 9, `flow/drc_hotspots.py`). A density cap over that square during placement
  emptied it but sent the first global route over by 37 in the banks' middle channels
  (place_l1_s, route_l1_w), so it is not in the flow. One site of padding on every
  cell's right in global placement (place_l1_t) took the fullest bin from 0.399 to
  0.304 pins per um2 with no overflow at the first route, but placed utilization rose
  to 0.4671, over the floorplan check's 0.46, and the first repair round found no site
  for three repeaters in u_bank0 (DPL-0036), so it is not in the flow either.
* Detection: a stronger reply 2 us after a weaker one takes the weaker reply's peak
  search, so the weaker reply is lost; equal-strength overlaps open a second window
  in 60 to 68% of cases; replies below about 10 LSB per channel are detected but not
  decoded. No top-level run recovers a message by majority vote. The design review
  lists these.

## Tools

The project needs the machine's installed tools: Yosys (with read_slang), OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Magic, Python 3.11 with its standard library, and the
sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`. The
project's sign-off is the `signoff` command installed on the machine. Only its verdict
SIGNOFF PASS counts as signed off.

## Test command

```
bash .ci/run
```

It runs `make ci`, which runs the bench with coverage and mutants through `signoff`, the flow
through placement, the early sign-off run on the placed database and the floorplan
check, after the overflow count check (`make route_overflow`), and ends with a line `N passed, N failed`. On a clean clone of commit af3d606 it ended `5 passed, 0 failed` in about 16 minutes; on a clean clone of a90087a, run at 4 placement and 2 flow threads beside two routing runs, `5 passed, 0 failed` in about 37 minutes; on a clean clone of bfa42c5, at 2 placement and 2 flow threads beside a routing run, `5 passed, 0 failed` in about 18 minutes.

`make signoff` builds everything from synthesis to the ECO round's GDS and then runs the
whole `signoff run signoff/ors.toml` and the project's own checks; with `ECO_ROUND=0` it
takes the finished route (`6_final`) instead of the ECO round's database, since each ECO
route in this build is a whole detailed route of two to four hours. The own checks are: the scan shift
simulation (`tests/scan_shift`), the four-state reset simulation (`tests/reset_x`), the
clock report (`flow/clock_report.tcl`, insertion delay and skew per clock, and the
axi_clk and SRAM matching) and the floorplan check on the final database. Each own check
also runs once on a broken input, which must fail. The sign-off run's record check
compares its figures with `runs/signoff.csv`; `make signoff SIGNOFF_RECORD=--record`
writes them there instead.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`,
`make global_route` (the route, its repair rounds and the antenna diodes in one session,
`6_0_global`, then the repair of the diodes' load in a second, `6_1_global`), `make route`, `make finish`, `make gds`, `make eco`, `make route_overflow` (the overflow count on a stored report and on a bad input), `make sizing` (synthesis at 1, 2 and
4 lanes), `make picture`, `make picture_route`, `make picture_unit` (u_jacobi's cells and
the last sign-off run's worst path, `runs/jacobi.png`), and `python3 tb/unit/run_units.py`
for the unit benches.

The hand-off views come from `make views`: the GDS, a LEF abstract, Liberty models at
ss_100C_1v60 and ff_n40C_1v95 (each written in a session of its own), the final netlist
with and without supply pins, SPEF at ss, tt and ff from OpenROAD's extraction, and the
SDC of each mode, in `$(BUILD_DIR)/handoff/`, each read back in OpenROAD or Yosys.
`doc/integration.rst` is the datasheet for the chip team.

The narrowed outline starts from the base's scan-stitched netlist (`4_scan.v`, written by
the place stage): `make narrow_pdn` builds its floorplan and power grid in `build/narrow`,
`make narrow_place`, `make narrow_cts`, `make narrow_global_route` and `make narrow`
(to GDS) run the base stages there at a placement target of 0.80,
`make narrow_check` holds that database to the revision's floorplan targets (and fails on
three bad inputs), and `make pin_check` compares the final databases of both revisions
(zero displacement on the north, south and west edges, the east pins shifted by the
strip in their order and spacing), then shows that the check fails on a pin moved by one
track. Its sign-off configuration is `signoff/ors_narrow.toml`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ors` |
| `tb/` | Top-level testbench (`ors_tb.sv`) and unit benches (`tb/unit/`) |
| `model/` | Bit-exact reference model and the case generator |
| `tests/` | Generated bench inputs and expected outputs, scan shift and reset checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS scripts |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface specification, integration datasheet, design review |
| `runs/` | Run table, run records and report excerpts |
