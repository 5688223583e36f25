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

The picture shows the routed database of route_l1_ae (the present flow's scripts of commit
1951320 with the settings that are the route stages' defaults since 171425b; its detailed
route ended with no marker, `runs/route_reserve.rst`), the layout that signoff_l1_ae2
judged: the two banks of SRAMs at the ends, the hub of logic in
the centre, the register column at the west edge and the middle channels between the macro
rows. It draws cells and macros, not wires; darker pixels hold more cell area. It was made
by `flow/layout_png.py` on that database (as `make picture_route`). `runs/place.png` is the
placed database of place_l1_m (`make picture`, scripts of a90087a).

## Targets and results

The table compares each target of the statement of work with what has been measured.
Each figure names the run that made it; the runs are recorded under `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 75 MHz, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | setup slack >= 0 at sign-off | -2.835 ns at sign-off (442 endpoints, 320.6 ns in all) on guides that no repair session saw; -0.561 ns in signoff_l1_zc (fd6db38) on a route that kept 1,877 markers; the ECO round reached -1.138 ns on its own estimate, but its route has not ended (below) | signoff_l1_ae2, aa8baae |
| AXI clock 37.5 MHz | >= 0 | +4.015 ns on global-route estimates after the bounded detailed route (sign-off gives one worst slack for all clocks) | route_l1_zc, 93584ab |
| Sample clock 8 MHz | >= 0 | +7.099 ns on global-route estimates after the bounded detailed route | route_l1_zc, 93584ab |
| Hold, every corner | >= 0 | -1.239 ns at ss, -0.922 ns at tt, -0.517 ns at ff in both modes (scan links u_jacobi v_im to u_vector raw1_index, capture clock pin at 2,508 ps of slew); passed in signoff_l1_zc | signoff_l1_ae2, aa8baae |
| Shift mode | slack >= 0 | setup -1.251 ns (rst_n to u_axi s_axi_bresp[1]), recovery -0.475 ns (198 endpoints), hold as above | signoff_l1_ae2, aa8baae |
| Throughput, window_cycles | at most 19,950 at one lane (about 19,000 plus 5%) | 18,580 at one lane | bench_a, 2466a83 |
| Logic cells | 74,000 ceiling, 37,000 planned | 67,482 | synthesis of place_l1_k, 118c5c9 |
| Starting utilization | 42% | 42.00% at the floorplan, 45.72% placed | place_l1_k, 118c5c9 |
| Hub density before the tree | about 53% (plan) | 0.53 | place_l1_i, 12e85b9 |
| Middle channel | design input (now >= 140 um) | 143.26 um (lower macros' pin edge under a gcell line) | route_l1_p's floorplan, 68b4fa0 |
| Outline | 4:1; die area at most 4,008,000 um2 | die 4,003.84 x 1,000.96 um (4,007,684 um2), core 3,983.60 x 979.20 um | place_l1_k, 118c5c9 |
| Clock matching | axi_clk and SRAMs at clk's register latency | banks -0.566 and -0.739 ns at slow (over the bound of 0.50, the own clock report fails), -0.191 and -0.255 ns at fast (extracted); the ECO round takes one delay cell out of each bank's branch (+0.058 and +0.133 ns on its estimate, eco_l1_ae3, not routed) | own clock report on route_l1_ae, af8cb51 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (two equivalent survivors) | bench_a, 2466a83 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.6% of branches | bench_a, 2466a83 |
| Scan chains | 8, one clock each | 8 chains, 8,064 flops; the shift simulation of the routed netlist passes on every chain, its broken variant fails | own scan shift check on route_l1_ae, af8cb51 |
| Four-state reset check | no unknown control output | none unknown; the broken variant fails | own reset check, 93584ab (RTL of 2a078e1) |
| Global route | no overflow | 0 at the first route, 0 after the clock repeaters, 0 at the stage's end (no diodes and no repair rounds in the stage) | route_l1_r, af3d606 |
| Global route of the present flow: repair rounds and the repair session, no diodes | no overflow, setup on the guides near 0 | overflow 0 at the first route and after the clock repeaters, 1 after each repair round, 0 after the repair session; +0.099 ns setup, +0.047 ns hold on the guides (test pins free, both corners) | route_l1_z, scripts of 28a517a with ROUTE_ANTENNA_ITERATIONS=0 (the default since 93584ab) |
| Global route with a further reservation over the hub | as above | `ROUTE_HUB_ADJUST` box x 1,750-2,450 um, y 100-900 um, met1 +0.12, met2 +0.10, on a placement without the placer's divergence (`PLACE_KEEP_RESIZE=0`): overflow 0 at the first route and after the clock repeaters, 48 and 12 after the repair rounds (six gcells inside the box, six at or beside bank 0's mouth); the repair session stopped on GRT-0228, so the guides read -2.119 ns setup and -0.609 ns hold | route_l1_ae, scripts of 1951320 with those settings; the repair session stopped, so the detailed route took the stage's database by hand (what `ROUTE_REPAIR_SESSION=0` of d051bda does) |
| Detailed route | no marker | without the hub box: 1,877 markers after eleven iterations, bounded (route_l1_zc); unbounded, 783 after sixteen iterations (3 h 53 min) and stopped (route_l1_z); the earlier flow's route ended at 0 (route_l1_r, eco_l1_r3, fe04051) | route_l1_zc and route_l1_z, 93584ab |
| Detailed route on the reserved guides (the route stages' defaults since 171425b) | no marker | 0 after 53 iterations (2 h 23 min): 56,426 after the first, 152 after the twelfth (52 min), 8 from the twenty-ninth, 1 from the forty-eighth, the last ones in one 50 um square of u_mac cells at bank 0's mouth; 829 antenna nets on the wires; finish and GDS written | route_l1_ae, scripts of 1951320 |
| Sign-off of route_l1_ae's layout | SIGNOFF PASS | SIGNOFF OPEN (25 checks passed; antenna, slack, clocks and electrical open): routing, DRC and LVS pass; setup, hold, shift recovery, antennas, clock slew, port skew and electrical open with their pending rows (this table) | signoff_l1_ae2 (`--record`), aa8baae (`runs/signoff_l1_ae2.txt`) |
| ECO round with an incremental route | no marker; slack >= 0 | the router keeps the wires of nets without guides, so the round routes only the nets it changed; on route_l1_ae the edits reached -1.138 ns setup and +0.051 ns hold on sign-off's extraction (984 cells changed), but kept wires are fixed for the router and the changed nets' route stood at 3,930 markers after one attempt, and the next attempt on the nets the markers named began as high (35,222); stopped. The first attempt's database read -4.045 ns setup and -3.375 ns hold at sign-off's timing (`--only`, its rerouted clock leaves long), worse than the layout it started from | eco_l1_ae, eco_l1_ae2, aa8baae (`runs/eco_incremental.rst`) |
| DRC, LVS | clean | clean: drc 0 rule results, lvs and routing pass | signoff_l1_ae2, aa8baae |
| Antennas | none | 829 nets over the ratio (no diodes before the ECO round, which has not ended) | signoff_l1_ae2, aa8baae |
| IR drop, power | 3% per rail | 0.156% (2.808 mV) at 100.1 mW, fed at the plan's points | signoff_l1_ae2, aa8baae |
| Clock slew, port skew | 150 ps; 0.8 ns for axi_clk, 0.5 ns for clk | 2,508 ps on 246 register clock pins at tt (63 clock nets detoured round the hub by the global route); axi_clk 1.926 ns and clk 0.679 ns at ss | signoff_l1_ae2, aa8baae |
| Electrical | no slew or capacitance miss; a buffer at each port | 1,637 slew and 238 capacitance pins over at ss (worst u_regs, 9.931 ns and 992.5 fF); every port buffered | signoff_l1_ae2, aa8baae |
| Narrowed outline, pin displacement | zero displacement on N, S, W; east pins shifted in order | floorplan and power grid built; the check passes on them (0.000 um on N, S and W; east shifted by 158.590 um) and fails on a pin moved by one track; not yet routed | scratch build of the scripts of dc84c5e |
| Narrowed outline, placement and global route | placed utilization within the check's 0.52; no overflow | at a placement target of 0.68: 0.534, first global route overflow 13,170 (logic spilled into the west column); at 0.80: 0.5255, overflow 89 in the hub | place_n_a/route_n_a, a2e998f; place_n_b/route_n_b, scripts of b7b8785 with the target set by hand (the default since 2247f52) |

## Status

The RTL is frozen at commit 2a078e1: `rtl/` has not changed since, and any later RTL
change must name, in its commit message, the report, review item or failing test that
calls for it.

The design is not signed off. The latest whole `signoff run signoff/ors.toml` (both
modes, ss, tt and ff) is run signoff_l1_ae2, `-j 12 --record` at commit aa8baae, by
hand on the routed database and GDS of route_l1_ae with the pending rows committed after
it (check lines in
`runs/signoff_l1_ae2.txt`, figures in `runs/signoff.csv`). Its layout comes from the
present flow's stages with the settings that are now the route stages' defaults:
place_l1_u (`PLACE_KEEP_RESIZE=0`), cts_l1_h, the global route stage with the hub box
reservation and its two repair rounds (overflow 12 at its end), no repair session, a
detailed route that ended with no marker after 53 iterations (2 h 23 min), fill and GDS
(`runs/route_reserve.rst`). Verdict SIGNOFF OPEN: routing, DRC and LVS pass for the
first time in the present flow, and every other check passes but antenna, slack, clocks
and electrical, which stand in `signoff/pending` with their figures. Those misses come
from guides that no repair session saw (it stopped on GRT-0228): setup -2.835 ns and hold
-1.239 ns at ss, 1,637 slew pins over, 829 antenna nets, clock slew 2,508 ps on clock
leaves that the global route detoured round the hub.

The ECO round that should repair them on sign-off's extraction now routes only the nets
it changes, since the detailed router keeps the wires of nets without guides, and takes
their guides from a whole global route without wires, since the global router counts a
routed net's wires twice (`runs/eco_incremental.rst`). Its edits reached -1.138 ns setup
and +0.051 ns hold on its estimate, but a kept wire is fixed for the router, and in the
hub the changed nets' route did not end: 3,930 markers after one attempt, and the next
attempt, on the nets those markers named, began as high. It is therefore not part of
the recorded layout; an ECO probe of its first attempt's database is described in the
record.

The project's own checks on route_l1_ae's database (by hand, as `make signoff` runs
them): the scan shift simulation passes on all eight chains and its broken variant
fails; the four-state reset simulation passes and its broken variant fails; the clock
report fails at slow, bank 0's SRAMs -0.566 ns and bank 1's -0.739 ns from clk's
registers (bound 0.50; at fast -0.191 and -0.255 ns pass), and its perturbed run fails
as it must; the floorplan check on the final database fails on keepouts, a channel at 2.5
times its density cap (limit 2.0), and passes its other checks. Both stand in
`signoff/pending` under keys of their own.

Open:

* Timing repair after the route: the global route stage's repair session stopped on
  GRT-0228 on the reserved guides, and the ECO round's incremental route does not end in
  the hub, where every changed net meets fixed kept wires (above). A whole detailed
  route of the ECO round's edits would take about as long as the route stage's (2 h 23
  min) and earlier gave back the repair (eco_l1_r3); it was not run in this session.
  Setup therefore misses by 2.835 ns at ss (u_jacobi g_rotation[1].p[0] to
  operand_data[0][7]) and hold by 1.239 ns.
* Antennas: 829 nets over the ratio; their diodes come in the ECO round's antenna step,
  which was not reached.
* Clocks: 246 register clock pins over the 150 ps slew limit at tt (worst 2,508 ps, on
  clock nets that the global route sent round the hub); axi_clk's port skew 1.926 ns and
  clk's 0.679 ns at ss; the SRAM banks late against clk's registers (own clock report).
  `flow/clock_balance_lib.tcl` mends the banks and the port registers in the ECO round
  (eco_l1_ae3, on its estimate), which has not been routed.
* Electrical: 1,637 slew and 238 capacitance misses at ss (worst in u_regs).
* Own checks: the clock report and the floorplan check (keepouts) fail, above.
* place_l1_m's global placement stopped on a divergence at overflow 0.231 (a known
  limitation of the placer's revert); without the placer's kept buffers
  (`PLACE_KEEP_RESIZE=0`, place_l1_u) it converges, and route_l1_ae comes from that
  placement, but its utilization (0.4673) is over the floorplan check's 0.46 at
  placement, so the default stays 1.0 and `make signoff` does not rebuild route_l1_ae's
  placement unless `PLACE_KEEP_RESIZE=0` is given.
* No `make signoff` has run from an empty build folder. route_l1_ae's stages ran by hand
  with the committed scripts (place, tree and global route in one session of this
  machine, the detailed route, finish and GDS in the next), and its sign-off run and own
  checks by hand with the same commands as `make signoff ECO_ROUND=0`.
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
  `runs/narrow.rst` section 4). Without the repair rounds (route_n_e: 25% of met1, overflow
  0 at the first route and 3 at the stage's end) its detailed route left 121,876
  violations after the first iteration and 104,004 after the second, twice the base's
  (56,426 in route_l1_ae), and was stopped (`runs/narrow.rst` section 5). It is not
  routed and has no sign-off run; the views and `make signoff` cover the base only.
* Only one detailed route fits in a session here. The present flow's route ends only
  with the hub box reservation (route_l1_ae: the first twelve iterations in 52 minutes,
  0 after 53 in 2 h 23 min); without it, route_l1_s left 1,253 violations after 13
  iterations in 3.9 hours at 6 threads, route_l1_u with 11,803 diodes from the global
  route stage 3,309 after 12 in 3.5 hours, and route_l1_z 783 after 16 in 3 h 53 min.
  A detailed route keeps the wires of nets without guides and routes the rest whole, so
  an ECO or antenna round costs a whole route unless it routes only its changed nets
  (`runs/eco_incremental.rst`). A density cap over the hub's fullest square during
  placement sent the first global route over by 37 in the banks' middle channels
  (place_l1_s, route_l1_w), and one site of padding on every cell's right (place_l1_t)
  took placed utilization over the floorplan check's 0.46, so neither is in the flow.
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
check, after the overflow count check (`make route_overflow`), and ends with a line `N passed, N failed`. On a clean clone of commit af3d606 it ended `5 passed, 0 failed` in about 16 minutes; on a clean clone of a90087a, run at 4 placement and 2 flow threads beside two routing runs, `5 passed, 0 failed` in about 37 minutes; on a clean clone of bfa42c5, at 2 placement and 2 flow threads beside a routing run, `5 passed, 0 failed` in about 18 minutes; on a clean clone of fd6db38, at the default threads beside a sign-off run, `5 passed, 0 failed` in about 18 minutes; on a clean clone of d051bda, beside a detailed route, `5 passed, 0 failed` in about 15 minutes; on a clean clone of 171425b, whose placement default was `PLACE_KEEP_RESIZE=0`, `4 passed, 1 failed` (the floorplan check: utilization 0.4673 over 0.46, a channel at 2.1 times its cap), so the default went back to 1.0; on a clean clone of aa8baae, beside ECO and sign-off runs, `5 passed, 0 failed` in about 20 minutes; on a clean clone of 892ea72, `5 passed, 0 failed` in about 17 minutes.

`make signoff` builds everything from synthesis to the ECO round's GDS and then runs the
whole `signoff run signoff/ors.toml` and the project's own checks; with `ECO_ROUND=0` it
takes the finished route (`6_final`) instead of the ECO round's database. The ECO round
(`make eco`) repairs the finished route on sign-off's extraction (`flow/eco.tcl`), takes
guides for the nets it changed from a whole global route without wires
(`flow/eco_guides.tcl`), routes only those nets and the kept nets that their markers name
(`flow/eco_route.tcl`, up to six attempts of `ECO_PASS_ITER` iterations, 6), then places
antenna diodes and routes their nets the same way (`flow/eco_antenna.tcl`;
`runs/eco_incremental.rst`). `ROUTE_END_ITER` (64 unless set) bounds the
detailed route's iterations; a route stopped there keeps its markers for sign-off to judge. The own checks are: the scan shift
simulation (`tests/scan_shift`), the four-state reset simulation (`tests/reset_x`), the
clock report (`flow/clock_report.tcl`, insertion delay and skew per clock, and the
axi_clk and SRAM matching) and the floorplan check on the final database. Each own check
also runs once on a broken input, which must fail. The sign-off run's record check
compares its figures with `runs/signoff.csv`; `make signoff SIGNOFF_RECORD=--record`
writes them there instead.

Switches of the place and route stages, each in its stage's content stamp (records in
`runs/route_reserve.rst`); the route stages' defaults are route_l1_ae's settings, the only
route of the present flow that ended with no marker: `PLACE_KEEP_RESIZE` (the placer keeps its
timing-driven buffers below this overflow; 1.0, which stopped place_l1_m on a divergence;
route_l1_ae's placement took 0, which fails the floorplan check at placement, utilization
0.4673 against 0.46 and a channel at 2.1 times its cap), `PLACE_ROUTABILITY` (routability-driven passes; 0), `ROUTE_MET1_ADJUST` and
`ROUTE_MET2_ADJUST` (reserved capacity; 0.30 and 0.20), `ROUTE_HUB_ADJUST` (a box in um
and a further reservation per layer; `"1750 100 2450 900 met1 0.12 met2 0.10"`),
`ROUTE_FIRST_OVERFLOW_LIMIT` (the first route's own limit; 0), `ROUTE_OVERFLOW_LIMIT`
(the stage's last route; 12) and `ROUTE_REPAIR_SESSION` (0 passes the global route
stage's database to the detailed route; the repair session stopped on GRT-0228 on these
guides).

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`,
`make global_route` (the route and its repair rounds in one session, `6_0_global`, with
antenna diodes only if `ROUTE_ANTENNA_ITERATIONS` is set, then a repair session, `6_1_global`), `make route`, `make finish`, `make gds`, `make eco`, `make route_overflow` (the overflow count on a stored report and on a bad input), `make sizing` (synthesis at 1, 2 and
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
