# ORS: overlapped-reply separator

The ORS block separates overlapping 1090 MHz Mode S replies for a space-based ADS-B
receiver. It takes four channels of 8-bit I/Q samples at 8 MSPS, opens a 120 us window
for each reply, stores the window in one of two banks of four 512x32 SRAMs, forms the
4x4 sample covariance, diagonalizes it with a complex Jacobi engine, applies the two
strongest demixing vectors and decodes the separated streams and the strongest raw
channel with PPM decoders, CRC-24 and a majority vote. Messages leave on a 160-bit
valid/ready port, and control and counters sit behind AXI4-Lite. It is one flat sky130hd
level, `ors`, at 75 MHz.

![Placed layout after the clock tree](runs/place.png)

The picture shows the clock-tree database of run cts_l1_d (commit 118c5c9): the two banks
of SRAMs at the ends, the hub of logic in the centre, the register column at the west edge
and the middle channels between the macro rows. Darker pixels hold more cell area.

## Targets and results

The table compares each target of the statement of work with what has been measured.
Each figure names the run that made it; the runs are recorded under `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 75 MHz, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | setup slack >= 0 at sign-off | +0.033 ns placed (ideal clocks), +0.021 ns after the tree, -3.372 ns after global route and repair | place_l1_k, cts_l1_d, route_l1_e; 118c5c9, a6acad2 |
| AXI clock 37.5 MHz | >= 0 | +6.145 ns after the tree, +5.778 ns after global route | cts_l1_d, route_l1_e |
| Sample clock 8 MHz | >= 0 | +8.018 ns after the tree, +6.384 ns after global route | cts_l1_d, route_l1_e |
| Hold, ff_n40C_1v95 | >= 0 | clk +0.029 ns, axi_clk +0.069, smp_clk +0.067 after global route and repair | route_l1_e, a6acad2 |
| Throughput, window_cycles | 10,500 at two lanes (locked); about 19,000 at one lane | 18,580 at one lane (pending, see below) | bench_a, 2466a83 |
| Logic cells | 74,000 ceiling, 37,000 planned | 67,482 | synthesis of place_l1_k, 118c5c9 |
| Starting utilization | 42% | 42.00% at the floorplan, 45.72% placed | place_l1_k, 118c5c9 |
| Hub density before the tree | about 53% (plan) | 0.53 | place_l1_i, 12e85b9 |
| Middle channel | design input (now >= 140 um) | 142.36 um | place_l1_k, 118c5c9 |
| Outline | 4:1 | die 4,003.84 x 1,000.96 um, core 3,983.60 x 979.20 um | place_l1_k, 118c5c9 |
| Clock matching | axi_clk and SRAMs at clk's register latency | axi_clk -0.307 ns, bank 0 -0.060, bank 1 -0.063 (placement parasitics, ss) | cts_l1_d, 118c5c9 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (two equivalent survivors) | bench_a, 2466a83 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.6% of branches | bench_a, 2466a83 |
| Scan chains | 8, one clock each | 8 chains, 8,064 flops; shift simulation of the clock-tree netlist (nets renamed as the finish stage does) passes on every chain | cts_l1_d, 118c5c9 |
| Four-state reset check | no unknown control output | 511 samples, none unknown; the broken variant fails | `make reset_x` at a6acad2 (RTL of 2a078e1) |
| Global route | no overflow | 12 one-unit overflows before repair, 193 after | route_l1_d, route_l1_e |
| Detailed route, DRC, LVS, antennas, IR drop | clean, 3% drop | not reached in a recorded run | route_l1_e |
| Narrowed outline, pin displacement | zero displacement on N, S, W | not started | none |

## Status

The RTL is frozen at commit 2a078e1: `rtl/` has not changed since, and any later RTL
change must name, in its commit message, the report, review item or failing test that
calls for it.

No whole `signoff run` has been made: the layout has not reached a finished detailed
route, so the design is not signed off. `make signoff` holds the whole sequence, from
synthesis to the ECO round and the sign-off run with the project's own checks.

Open:

* Timing after global route: repair on global-route parasitics left clk at -3.372 ns
  (969 endpoints) in run route_l1_e. The worst paths run through nets that the global
  router detoured around the congested centre of the hub. The ECO stage (`flow/eco.tcl`)
  repairs on sign-off's extraction; it has not run on the full design.
* Routing: 12 one-unit global-route overflows at bank 0's lower macro pins before repair
  and 193 after it. The route stage lets up to 250 through to the detailed router, against
  the rule of starting detailed routing at zero overflow. Antenna repair before detailed
  routing inserted 5,359 diodes and left 1,456 nets in violation.
* The block is larger than planned: 67,482 logic cells against the plan's 37,000,
  mainly because the Jacobi engine and the vector unit take about 27,000. By the
  sizing rule the lane count is therefore 1, and window_cycles is 18,580. The locked
  bar of 10,500 is the two-lane goal, so it stands in `signoff/pending`.
* The middle channel is 142.36 um, not the plan's 84 um minimum, because about 340 nets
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
check, and ends with a line `N passed, N failed`. On a clean clone of commit 59044aa it took 15 min 47 s and ended `4 passed, 0 failed`.

`make signoff` builds everything from synthesis to the ECO round's GDS and then runs the
whole `signoff run signoff/ors.toml` and the project's own checks: the scan shift
simulation (`tests/scan_shift`), the four-state reset simulation (`tests/reset_x`), the
clock report (`flow/clock_report.tcl`, insertion delay and skew per clock, and the
axi_clk and SRAM matching) and the floorplan check on the final database. Each own check
also runs once on a broken input, which must fail.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`,
`make route`, `make finish`, `make gds`, `make eco`, `make sizing` (synthesis at 1, 2 and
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
