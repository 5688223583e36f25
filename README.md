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

The picture shows the routed database of run route_l1_r (global route, detailed route
and finish with the scripts of commit af3d606, `runs/route_eco.rst`): the two banks of
SRAMs at the ends, the hub of logic in the centre, the register column at the west edge
and the middle channels between the macro rows. It draws cells and macros, not wires;
darker pixels hold more cell area. `runs/place.png` is the clock-tree database of cts_l1_d.

## Targets and results

The table compares each target of the statement of work with what has been measured.
Each figure names the run that made it; the runs are recorded under `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 75 MHz, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | setup slack >= 0 at sign-off | -5.918 ns at sign-off before the ECO round (1,050 endpoints, 2,585 ns in all); -1.666 ns on route_l1_p, whose global route stage still repaired on the guides (signoff_l1_f, f6d0478) | signoff_l1_r, af3d606 |
| AXI clock 37.5 MHz | >= 0 | +4.938 ns on global-route estimates (sign-off gives one worst slack for all clocks) | route_l1_r, af3d606 |
| Sample clock 8 MHz | >= 0 | +7.353 ns on global-route estimates | route_l1_r, af3d606 |
| Hold, every corner | >= 0 | -0.823 ns at ss, -0.546 at tt, -0.360 at ff at sign-off (37 to 71 endpoints); removal -0.557 ns at ss (2 endpoints) | signoff_l1_r, af3d606 |
| Shift mode | slack >= 0 | recovery -0.355 ns at ss (rst_n to 40 clears); shift setup passes | signoff_l1_r, af3d606 |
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
| Global route | no overflow | 0 at the first route, 0 after the clock repeaters, 0 at the stage's end (no diodes and no repair rounds in the stage) | route_l1_r, af3d606 |
| Detailed route | no marker | 0 markers after 18 iterations; sign-off routing passes | route_l1_r, signoff_l1_r, af3d606 |
| DRC, LVS | clean | drc and lvs pass | signoff_l1_r, af3d606 |
| Antennas | none | 1,082 nets over the ratio (no diodes before the ECO round) | signoff_l1_r, af3d606 |
| IR drop, power | 3% per rail | 0.155% (2.786 mV) at 99.26 mW, fed at the plan's points | signoff_l1_r, af3d606 |
| Clock slew, port skew | 150 ps; 0.8 ns for axi_clk | 344 ps on 98 clock pins; axi_clk 1.464 ns at ss; clk's passes | signoff_l1_r, af3d606 |
| Electrical | no slew or capacitance miss; a buffer at each port | 784 slew and 224 capacitance pins over at ss; 10 scan ports with no buffer | signoff_l1_r, af3d606 |
| Narrowed outline, pin displacement | zero displacement on N, S, W | not started | none |

## Status

The RTL is frozen at commit 2a078e1: `rtl/` has not changed since, and any later RTL
change must name, in its commit message, the report, review item or failing test that
calls for it.

The design is not signed off. The latest whole `signoff run signoff/ors.toml` (both
modes, ss, tt and ff) on a routed layout is run signoff_l1_r (started at commit af3d606,
`runs/route_eco.rst` section 6, check lines in `runs/signoff_l1_r.txt`, figures in
`runs/signoff.csv`): verdict **SIGNOFF FAIL**, 24 checks passed (drc, lvs, routing, ir
and power among them); antenna, clocks, electrical and goals open against their pending
rows; slack failed on two removal misses that had no pending row, which now has one.
Every other miss stands in `signoff/pending` with its figure. The layout is run
route_l1_r, built on this machine by `make signoff` from the committed scripts: no
antenna diodes and no repair rounds in the global route stage, which ends with no
overflow, then detailed route (0 markers), finish and GDS. It is judged before the ECO
round. The earlier layout route_l1_p, whose global route stage repaired timing on the
guides, was judged by signoff_l1_f (commit f6d0478, `runs/route_repair.rst`): setup
-1.666 ns, 521 antenna nets.

`make signoff` holds the whole sequence, from synthesis to the ECO round and the sign-off
run with the project's own checks. It has not yet run end to end: its ECO round did not
finish on route_l1_r (below).

Open:

* ECO round: on route_l1_r with that layout's sign-off parasitics (run eco_l1_r,
  `runs/route_eco.rst` section 5) it placed 1,043 antenna diodes and 44 clock
  repeaters, and its repair reached +0.003 ns of setup and a 0.05 ns hold margin on its
  own estimate (336 hold buffers); 1,443 cells were added in all. The detailed route
  then stopped on a pin without access point (DRT-1231) and an uncaught marker-file
  error (ODB-0269). With every wire removed and the incremental guides kept, which read
  an overflow of 12,453, the detailed route still had 3,403 violations after 12
  iterations and was stopped. The round now routes the edited placement whole (global
  route overflow 54); that run has not been judged.
* Timing: setup at sign-off misses by 5.918 ns at ss on 1,050 endpoints before the ECO
  round (signoff_l1_r). The global route stage no longer repairs on the guides: in
  route_l1_q its repair rounds' incremental routes left 2 overflows and a whole route of
  the repaired placement 44, so the repair is the ECO round's, on sign-off's extraction.
  Hold misses by up to 0.823 ns on scan links into SCD pins, removal by 0.557 ns on two
  u_regs counter clears, and shift recovery by 0.355 ns on 40 clears through the test-mode
  reset bypass, which the flow does not repair.
* Antennas: 1,082 nets over the ratio at sign-off before the ECO round (signoff_l1_r).
  One diode does not serve a pin whose gate already sees a driver's diffusion (232 such
  pins in eco_l1_r; ratios up to about 13,700 on long met3 runs such as bank_rd_data
  into u_mac): those need shorter wires.
* Clocks: 98 register clock pins stay over the 150 ps slew limit (worst 344 ps at tt),
  and axi_clk's port skew is 1.464 ns at ss (signoff_l1_r); the clock repeaters mend
  slew but shift arrivals, and the clock tree needs rebuilding rather than mending after
  routing.
* Electrical: 784 slew and 224 capacitance misses at ss before the ECO round, and 10
  scan ports reach the first or last flop of their chain with no buffer, since the chains
  are stitched after the ports are buffered (port_buffers).
* Global route: with the lower macros' pin edge 0.1 um below a gcell line (commit
  68b4fa0) and 40% of met1 and 30% of met2 reserved, the stage's routes have no
  overflow (route_l1_r). The repaired placement of route_l1_q overflowed by 44 where
  bank 0's channel meets the hub, in gcells of capacity 0 inside a macro's corner.
* Own checks on a routed layout were run by hand on route_l1_r's final database
  (`runs/route_eco.rst` section 7): the scan shift simulation passes on all 8 chains
  (its broken variant fails); the clock report fails at slow, clk and axi_clk 0.632 ns
  apart at their meeting registers (bound 0.25), and passes at fast (0.224 ns); the
  floorplan check fails on keepouts, a channel at 2.3 times its density cap (limit
  2.0). The four-state reset check passes (rerun at f6d0478, RTL unchanged).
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
check, after the overflow count check (`make route_overflow`), and ends with a line `N passed, N failed`. On a clean clone of commit af3d606 it ended `5 passed, 0 failed` in about 16 minutes.

`make signoff` builds everything from synthesis to the ECO round's GDS and then runs the
whole `signoff run signoff/ors.toml` and the project's own checks: the scan shift
simulation (`tests/scan_shift`), the four-state reset simulation (`tests/reset_x`), the
clock report (`flow/clock_report.tcl`, insertion delay and skew per clock, and the
axi_clk and SRAM matching) and the floorplan check on the final database. Each own check
also runs once on a broken input, which must fail. The sign-off run's record check
compares its figures with `runs/signoff.csv`; `make signoff SIGNOFF_RECORD=--record`
writes them there instead.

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
