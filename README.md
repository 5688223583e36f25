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

The picture shows the routed database of run route_l1_p (global route, detailed route
and finish with the scripts of commit cec2c73, `runs/route_repair.rst`): the two banks of
SRAMs at the ends, the hub of logic in the centre, the register column at the west edge
and the middle channels between the macro rows. It draws cells and macros, not wires;
darker pixels hold more cell area. `runs/place.png` is the clock-tree database of cts_l1_d.

## Targets and results

The table compares each target of the statement of work with what has been measured.
Each figure names the run that made it; the runs are recorded under `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 75 MHz, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | setup slack >= 0 at sign-off | -1.666 ns at sign-off (49 endpoints, 19.3 ns in all; repair on the guides at global route, no ECO); +0.082 ns after the tree | signoff_l1_f, f6d0478; route_l1_p's tree, 68b4fa0 |
| AXI clock 37.5 MHz | >= 0 | +3.174 ns on global-route estimates of the routed database (sign-off gives one worst slack for all clocks) | route_l1_p, cec2c73 |
| Sample clock 8 MHz | >= 0 | +7.262 ns on global-route estimates of the routed database | route_l1_p, cec2c73 |
| Hold, every corner | >= 0 | -0.640 ns at ss, -0.404 at tt, -0.266 at ff at sign-off (41 to 53 endpoints); removal passes | signoff_l1_f, f6d0478 |
| Shift mode | slack >= 0 | recovery -0.876 ns (rst_n to 40 clears) and setup -0.600 ns (8 endpoints) at ss | signoff_l1_f, f6d0478 |
| Throughput, window_cycles | 10,500 at two lanes (locked); about 19,000 at one lane | 18,580 at one lane (pending, see below) | bench_a, 2466a83 |
| Logic cells | 74,000 ceiling, 37,000 planned | 67,482 | synthesis of place_l1_k, 118c5c9 |
| Starting utilization | 42% | 42.00% at the floorplan, 45.72% placed | place_l1_k, 118c5c9 |
| Hub density before the tree | about 53% (plan) | 0.53 | place_l1_i, 12e85b9 |
| Middle channel | design input (now >= 140 um) | 143.26 um (lower macros' pin edge under a gcell line) | route_l1_p's floorplan, 68b4fa0 |
| Outline | 4:1 | die 4,003.84 x 1,000.96 um, core 3,983.60 x 979.20 um | place_l1_k, 118c5c9 |
| Clock matching | axi_clk and SRAMs at clk's register latency | axi_clk -0.307 ns, bank 0 -0.060, bank 1 -0.063 (placement parasitics, ss) | cts_l1_d, 118c5c9 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (two equivalent survivors) | bench_a, 2466a83 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.6% of branches | bench_a, 2466a83 |
| Scan chains | 8, one clock each | 8 chains, 8,064 flops; shift simulation of the clock-tree netlist (nets renamed as the finish stage does) passes on every chain | cts_l1_d, 118c5c9 |
| Four-state reset check | no unknown control output | 511 samples, none unknown; the broken variant fails | `make reset_x` at f6d0478 (RTL of 2a078e1) |
| Global route | no overflow | 0 at the first route; 46 after the diodes and clock repeaters, 1 after the two repair rounds (the stage's limit of 0 raised by hand) | route_l1_p, cec2c73 |
| Detailed route | no marker | 0 markers after 32 iterations; sign-off routing passes | route_l1_p, signoff_l1_f, f6d0478 |
| DRC, LVS | clean | drc and lvs pass | signoff_l1_f, f6d0478 |
| Antennas | none | 521 nets over the ratio (1,129 diodes at global route; ECO diodes not judged) | signoff_l1_f, f6d0478 |
| IR drop, power | 3% per rail | 0.155% (2.79 mV) at 99.6 mW, fed at the plan's points | signoff_l1_f, f6d0478 |
| Clock slew, port skew | 150 ps; 0.8 ns for axi_clk | 335 ps on 99 clock pins; axi_clk 1.620 ns, clk 1.334 ns at ss | signoff_l1_f, f6d0478 |
| Electrical | no slew or capacitance miss | 432 slew and 74 capacitance pins over at ss | signoff_l1_f, f6d0478 |
| Narrowed outline, pin displacement | zero displacement on N, S, W | not started | none |

## Status

The RTL is frozen at commit 2a078e1: `rtl/` has not changed since, and any later RTL
change must name, in its commit message, the report, review item or failing test that
calls for it.

The design is not signed off. The latest whole `signoff run signoff/ors.toml` (both
modes, ss, tt and ff) on a routed layout is run signoff_l1_f (commit f6d0478,
`runs/route_repair.rst` section 7, check lines in `runs/signoff_l1_f.txt`): verdict
**SIGNOFF FAIL**, 24 checks passed; antenna, clocks, electrical and goals open. Slack
failed only because the removal miss of the earlier layout was gone and its pending row
named nothing; that row is removed and the other rows carry signoff_l1_f's figures, and a
sign-off run limited to those checks on the same layout reads them (section 7). The
layout is run route_l1_p, built on this machine from the committed scripts (the earlier
build folder was lost): the lower macros' pin edge under a gcell line, diodes and clock
repeaters at global route, two rounds of repair on the guides' parasitics, detailed
route, finish and GDS. The earlier layout route_l1_i was judged by signoff_l1_e (commit
55cb7cf, `runs/route_antenna.rst`): SIGNOFF OPEN, setup -3.259 ns. `make signoff` holds
the whole sequence, from synthesis to the ECO round and the sign-off run with the
project's own checks; it has not run end to end, and no ECO database has been judged.

Open:

* Timing: setup at sign-off misses by 1.666 ns at ss on 49 endpoints (signoff_l1_f),
  against 3.259 ns on 1,101 before repair at global route. The stage's two repair rounds
  on the guides' parasitics each met setup on their own estimate (+0.066 and +0.012 ns),
  but each round's incremental route detoured some repaired nets again (-0.963 ns after
  the first, -1.950 ns after the second); the worst path also launches 1.9 ns after it
  captures, a skew between gated branches of clk's tree. Hold misses by up to 0.640 ns
  on 41 to 53 scan links: it is repaired on placement parasitics, since on the guides'
  the resizer's hold repair had not ended after 25 minutes, and reads -0.424 ns on the
  guides. The ECO round (`flow/eco.tcl`, which now reroutes only the changed cells' nets)
  has not run on this layout; on the earlier layout its 1,900 edits could not be routed
  (runs eco_l1_c2 and eco_l1_d, `runs/route_antenna.rst`), and the router's
  access-point fault there (DRT-1231) was not traced.
* Antennas: 521 nets over the ratio at sign-off (signoff_l1_f; 716 on route_l1_i). One diode
  does not serve a pin whose gate already sees a driver's diffusion (limit about
  2,780 to 2,960, ratios up to about 13,700 on long met3 runs such as bank_rd_data into
  u_mac): those need shorter wires. repair_antennas' jumpers mended 117 of 1,163 nets
  on the guides, and its diodes stalled in its own incremental global route.
* Clocks: 99 register clock pins stay over the 150 ps slew limit (worst 335 ps at tt),
  and the port skew got worse (axi_clk 1.620 ns, clk 1.334 ns at ss, signoff_l1_f); the
  clock repeaters placed at global route mend slew but shift arrivals, and the clock
  tree needs rebuilding rather than mending after routing.
* Global route: the one-unit overflows along bank 0's lower macros came from their pin
  edge lying 0.8 um above a gcell line; with it 0.1 um below one (commit 68b4fa0) and
  40% of met1 and 30% of met2 reserved, the first whole route of the global route stage
  has no overflow (run route_l1_p, `runs/route_repair.rst`). The 1,129 diodes and the
  clock repeaters placed on its guides raise it to 46, mostly where bank 0's channel
  meets the hub, and the two repair rounds' incremental routes bring it to 6 and then 1,
  so the stage, whose limit is now 0 (`ROUTE_OVERFLOW_LIMIT`), stops after the diodes;
  route_l1_p went on with the limit raised by hand. Detailed routing therefore still
  starts with one overflow.
* Own checks on the layout judged (run by hand on route_l1_p's final database,
  `runs/route_repair.rst` section 6): the scan shift simulation passes on all 8 chains
  (its broken variant fails); the clock report fails at slow, clk and axi_clk 0.630 ns
  apart at their meeting registers (bound 0.25); the floorplan check fails on keepouts,
  a channel at 2.3 times its density cap (limit 2.0). The four-state reset check passes
  (rerun at f6d0478, RTL unchanged).
* The block is larger than planned: 67,482 logic cells against the plan's 37,000,
  mainly because the Jacobi engine and the vector unit take about 27,000. By the
  sizing rule the lane count is therefore 1, and window_cycles is 18,580. The locked
  bar of 10,500 is the two-lane goal, so it stands in `signoff/pending`.
* The middle channel is 143.26 um, not the plan's 84 um minimum, because about 340 nets
  cross bank 0 (runs/route_congestion.rst). The register block is spread by the placer
  over the west column, bank 0's inner channel and the hub, not held in the west column.
* The clock tree builder balances free registers against gated branches with delay
  buffers, so clk's insertion is about 4.5 ns at ss; the extremes of the register
  latency are 2 ns apart (runs/cts_tree.rst).
* The narrowed outline revision has not been started.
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
check, after the overflow count check (`make route_overflow`), and ends with a line `N passed, N failed`. On a clean clone of commit e5543ad it ended `5 passed, 0 failed` in about 20 minutes.

`make signoff` builds everything from synthesis to the ECO round's GDS and then runs the
whole `signoff run signoff/ors.toml` and the project's own checks: the scan shift
simulation (`tests/scan_shift`), the four-state reset simulation (`tests/reset_x`), the
clock report (`flow/clock_report.tcl`, insertion delay and skew per clock, and the
axi_clk and SRAM matching) and the floorplan check on the final database. Each own check
also runs once on a broken input, which must fail.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`,
`make global_route`, `make route`, `make finish`, `make gds`, `make eco`, `make route_overflow` (the overflow count on a stored report and on a bad input), `make sizing` (synthesis at 1, 2 and
4 lanes), `make picture`, `make picture_route`, and `python3 tb/unit/run_units.py` for the
unit benches.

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
| `doc/` | Specification, interface specification, design review |
| `runs/` | Run table, run records and report excerpts |
