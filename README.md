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

The picture shows the routed database of route_l1_an (the RTL of 866be8c, built from an
empty build folder by `make signoff`; its detailed route ended with no marker,
`runs/route_rtl_866be8c.rst`), the layout that signoff_l1_an judged: the two banks of
SRAMs at the ends, the hub of logic in the centre, the register column at the west edge
and the middle channels between the macro rows. It draws cells and macros, not wires;
darker pixels hold more cell area. It was
made by `flow/layout_png.py` on that database (as `make picture_route`).
`runs/place.png` is the placed database of place_l1_m (`make picture`, scripts of
a90087a).

## Targets and results

The table compares each target of the statement of work with what has been measured.
Each figure names the run that made it; the runs are recorded under `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock 75 MHz, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | setup slack >= 0 at sign-off | -1.984 ns in func at ss at sign-off, an estimate (SRAM typical view, derated 10%): 349 endpoints, 208.2 ns in all, worst u_jacobi slot[0] to threshold[39]; +2.914 ns at tt; the guides had one repair round and no ECO round followed | signoff_l1_an (`make signoff SIGNOFF_RECORD=--record` at 464c8bd), layout of 866be8c |
| AXI clock 37.5 MHz | >= 0 | +2.396 ns on the guides' parasitics after the detailed route, with 0.25 ns of pin skew to clk in the uncertainty (sign-off gives one worst slack for all clocks) | route_l1_an, 866be8c (`runs/route_rtl_866be8c.rst`) |
| Sample clock 8 MHz | >= 0 | +5.054 ns on the guides' parasitics after the detailed route | route_l1_an, 866be8c (`runs/route_rtl_866be8c.rst`) |
| Hold, every corner | >= 0 | estimates (SRAM typical view, derated 10%): -0.192 ns at ss (14 endpoints), -0.186 ns at tt (29), -0.108 ns at ff (30), in both modes; worst u_ppm1 magnitude[6] to energy[3] | signoff_l1_an (`make signoff SIGNOFF_RECORD=--record` at 464c8bd), layout of 866be8c |
| Shift mode | slack >= 0 | estimates (SRAM typical view): setup -0.594 ns at ss (9 endpoints, rst_n to u_axi s_axi_rdata[28]); recovery -0.617 ns (602 of 2,538 endpoints, rst_n through the test-mode reset bypass to u_preamble arrival_stamp[20]); hold as above | signoff_l1_an (`make signoff SIGNOFF_RECORD=--record` at 464c8bd), layout of 866be8c |
| Throughput, window_cycles | at most 19,950 at one lane (about 19,000 plus 5%) | 18,580 at one lane | bench of signoff_l1_an, 866be8c |
| Logic cells | at most 1.5 times the planned 74,000 (sign-off's size check: 111,000); about 37,000 in the statement of work | 72,734 logic cells in the final netlist, 73,442 cells in synthesis (sign-off's counts; u_preamble 10,970 of the flow's 73,450) | signoff_l1_an (`make signoff SIGNOFF_RECORD=--record` at 464c8bd), layout of 866be8c |
| Starting utilization | 42% | 42.00% at the floorplan, 45.72% placed | place_l1_k, 118c5c9 |
| Hub density before the tree | about 53% (plan) | 0.53 | place_l1_i, 12e85b9 |
| Middle channel | design input (now >= 140 um) | 143.26 um (lower macros' pin edge under a gcell line) | route_l1_p's floorplan, 68b4fa0 |
| Outline | 4:1; die area at most 4,008,000 um2 | die 4,003.84 x 1,000.96 um (4,007,684 um2), core 3,983.60 x 979.20 um | place_l1_k, 118c5c9 |
| Clock matching | axi_clk and SRAMs at clk's register latency | estimates (SRAM typical view): at slow clk less axi_clk -0.051 ns at their meeting registers (bound 0.25), banks -0.613 and -0.787 ns (bound 0.50, both over: the own clock report fails, and stops before its fast corner); at fast, run by hand, -0.013, -0.216 and -0.280 ns | own clock report in `make signoff` on route_l1_an, 866be8c |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (control survivors 94, 97 and 100; one equivalent mutant in each draw) | mutant check of signoff_l1_an, 866be8c |
| Coverage | 90% of lines and branches | 99.58% of lines, 98.88% of branches | same run, 866be8c |
| Scan chains | 8, one clock each | 8 chains, 8,307 flops; the shift simulation of the routed netlist passes on every chain, its broken variant fails | own scan shift check in `make signoff` on route_l1_an, 866be8c |
| Four-state reset check | no unknown control output | none unknown; the broken variant fails | own reset check in `make signoff`, 866be8c |
| Global route with the hub box reservation (the route stages' defaults, one repair round) | no overflow: at most 0 at the first route and 12 at the stage's end (`ROUTE_FIRST_OVERFLOW_LIMIT`, `ROUTE_OVERFLOW_LIMIT`) | overflow 0 at the first route and after the clock repeaters; after the repair round not read, since its incremental route warned of congestion (GRT-0115) and wrote no report: a miss of the own check route_limits, listed in `signoff/pending`; the guides read -1.803 ns setup | route_l1_an, 866be8c (`runs/route_rtl_866be8c.rst`) |
| Detailed route | no marker | 0 after 17 iterations (31 min at 14 threads): 52,287 after the first, 1 after the fifteenth; finish and GDS written | route_l1_an, 866be8c |
| Sign-off by `make signoff` of a layout built from an empty build folder | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed, drc, LVS and routing among them (the record check is not applicable in the recording run, which wrote `runs/signoff.csv`); antenna, slack, clocks and electrical open, each failing item under its own pending row with its figure; the own checks route_limits, clock_report and check_final are listed misses | signoff_l1_an, `make signoff SIGNOFF_RECORD=--record` at 464c8bd (`runs/signoff_l1_an.txt`) |
| ECO round with an incremental route (not used by the present layout) | no marker; slack >= 0 | on route_l1_ae the edits reached -1.138 ns setup and +0.051 ns hold on sign-off's extraction, but kept wires are fixed for the router and the changed nets' route stood at 3,930 markers after one attempt; stopped | eco_l1_ae, eco_l1_ae2, aa8baae (`runs/eco_incremental.rst`) |
| DRC, LVS | clean | drc passes (236 rules; SRAMs as black boxes, density not checked); lvs and routing pass | signoff_l1_an (`make signoff SIGNOFF_RECORD=--record` at 464c8bd), layout of 866be8c |
| Antennas | none | 730 nets over the ratio (no diodes: the ECO round's antenna step is not in the build) | signoff_l1_an (`make signoff SIGNOFF_RECORD=--record` at 464c8bd), layout of 866be8c |
| IR drop, power | 3% per rail | 0.156% (2.81 mV, VDD) and 0.149% (VSS) at 100.9 mW, fed at the plan's points; estimates, since the SRAM's power is only its Liberty's | signoff_l1_an (`make signoff SIGNOFF_RECORD=--record` at 464c8bd), layout of 866be8c |
| Clock slew, port skew | 150 ps; 0.8 ns for axi_clk, 0.5 ns for clk | 504.4 ps on 289 register clock pins at tt (worst u_regs counter[113]); port skew at ss clk 1.105 ns (14 of 208 port registers over) and axi_clk 1.130 ns (18 of 95), at tt clk 0.571 ns (1 of 208) and axi_clk within its bound (estimates, SRAM typical view) | signoff_l1_an (`make signoff SIGNOFF_RECORD=--record` at 464c8bd), layout of 866be8c |
| Electrical | no slew or capacitance miss; a buffer at each port | slew over at 1,116 pins at ss, 25 at tt, 3 at ff (worst u_preamble arrival_stamp[8] D 4.238 ns); capacitance over at 226 pins at ss, 12 at tt and 1 at ff (worst hold22777/X 286.1 fF); fanout and port buffers pass | signoff_l1_an (`make signoff SIGNOFF_RECORD=--record` at 464c8bd), layout of 866be8c |
| Narrowed outline, pin displacement | zero displacement on N, S, W; east pins shifted in order | floorplan and power grid built; the check passes on them (0.000 um on N, S and W; east shifted by 158.590 um) and fails on a pin moved by one track; not yet routed | scratch build of the scripts of dc84c5e |
| Narrowed outline, placement and global route | placed utilization within the check's 0.52; no overflow | at a placement target of 0.68: 0.534, first global route overflow 13,170 (logic spilled into the west column); at 0.80: 0.5255, overflow 89 in the hub | place_n_a/route_n_a, a2e998f; place_n_b/route_n_b, scripts of b7b8785 with the target set by hand (the default since 2247f52) |

## Status

The RTL was frozen at commit 2a078e1. It changed since at c5547e1, at dae09b0, at
b33672b (the preamble detector's energy guard, `runs/detector_guard.rst`) and at 866be8c
(the detector's preamble-shape and pulse-energy tests outside every window), each time
for tests that failed on it, which that commit's message names with the mends. The
constraints gained 0.25 ns of pin skew between `clk` and `axi_clk` at b93a6ef. Any later
RTL change must name, in its commit message, the report, review item or failing test
that calls for it.

The design is not signed off. The latest sign-off is run signoff_l1_an: `make signoff
SIGNOFF_RECORD=--record` at the checkout of 464c8bd with the pending rows that its
figures called for (`runs/route_rtl_866be8c.rst`; check lines in
`runs/signoff_l1_an.txt`). route_l1_an, the RTL of 866be8c, was built by `make signoff`
with no variable set in an empty build folder at the defaults of d9c7db4; its global
route stage stopped at 866be8c because the repair round's incremental route warned of
congestion (GRT-0115) and wrote no report, and since 464c8bd the stage records that
overflow as unread, a miss of the own check route_limits, and goes on. The detailed
route ended with no marker after 17 iterations. The first sign-off of this database
(signoff_l1_an1) ended SIGNOFF FAIL on pending rows that still held route_l1_am's items;
with the rows rewritten, signoff_l1_an ran the whole `signoff run signoff/ors.toml` (both
modes, ss, tt and ff) and the own checks, exited 0 and wrote `runs/signoff.csv`. Verdict
SIGNOFF OPEN: 25 checks pass, drc, LVS, routing, equivalence and gate-level simulation
among them. Antenna, slack, clocks and electrical stand in `signoff/pending`, in rows
keyed to the failing items, each naming every item it covers with its figure: setup
-1.984 ns in func at ss (u_jacobi, +2.914 ns at tt) and hold -0.192 ns (estimates,
since the SRAM has a typical view only), shift setup -0.594 ns on rst_n's input path and
shift recovery -0.617 ns on the core reset's tree, 730 antenna nets, 1,116 slew pins
over at ss, clock slew 504.4 ps at tt, and the port skew of both clocks at ss and of clk
at tt. The guides after the repair round read -1.803 ns, no repair session saw them,
and no ECO round repaired the routed layout. route_l1_am (RTL of b33672b,
`runs/route_make_signoff.rst`) read -7.909 ns of setup at sign-off on the same flow.

The ECO round (`make eco`, judged by `make signoff ECO_ROUND=1`: `flow/eco.tcl`, `flow/eco_guides.tcl`,
`flow/eco_route.tcl`, `flow/eco_antenna.tcl`, `flow/clock_balance_lib.tcl`) is not part
of the build: its incremental route did not end in the hub on route_l1_ae at commit
aa8baae, where it last ran (`runs/eco_incremental.rst`), and it has not run on
route_l1_an. `make signoff` therefore judges the finished route (`6_final`).

The project's own checks in signoff_l1_an: the global route's overflow limits fail on the
stage's end (overflow not read, limit 12) and pass at the first route (0 within 0); the
scan shift simulation passes on all eight chains (8,307 flops) and its broken variant
fails; the four-state reset simulation passes and its broken variant fails; the clock
report fails at slow, where the SRAMs of bank 0 and bank 1 read -0.613 and -0.787 ns from
clk's registers (bound 0.50) while clk less axi_clk at their meeting registers reads
-0.051 ns (bound 0.25), and so stops before its fast corner; the floorplan check on the
final database fails on keepouts, a channel at 2.4 times its density cap (limit 2.0),
and passes its other checks. The three failures stand in `signoff/pending` under their
own keys as listed misses. In CI the floorplan check at placement fails on utilization
(0.4660 of the free area against the ceiling of 0.46), and the detector model misses
seven of its eleven detection cases (Detection, below), both listed misses.

Open:

* Timing repair after the route: route_l1_an's guides had one repair round (a second
  stopped on GRT-0229 in route_l1_al) and no repair session; the round's hold repair added
  1,240 buffers, and after its incremental route the guides read -1.803 ns. The ECO
  round's incremental route does not end in the hub, where every changed net meets fixed
  kept wires. Setup therefore misses by 1.984 ns in func at ss (u_jacobi slot[0] to
  threshold[39]; +2.914 ns at tt), shift setup by 0.594 ns and shift recovery by 0.617 ns
  on rst_n's paths, and hold by 0.192 ns (u_ppm1 magnitude[6] to energy[3]).
* Antennas: 730 nets over the ratio; their diodes would come in the ECO round's antenna
  step.
* Clocks: 289 register clock pins over the 150 ps slew limit at tt (worst 504.4 ps,
  u_regs counter[113]). Port skew at ss: clk 1.105 ns (14 of 208 port registers over),
  axi_clk 1.130 ns (18 of 95). The own clock report fails at slow (banks -0.613 and
  -0.787 ns; clk less axi_clk -0.051 ns passes). `flow/clock_balance_lib.tcl` balances
  port registers in the ECO round, which has not run on this layout.
* Electrical: 1,116 slew and 226 capacitance misses at ss (worst u_preamble
  arrival_stamp[8] D and hold22777/X).
* Own checks: the global route's overflow limit, the clock report and the floorplan
  check (keepouts) fail in `make signoff`, and the floorplan check at placement
  (utilization) and the detection cases in CI, above; each is a listed miss with its
  figure.
* The global route stage of route_l1_an reads no overflow after its repair round: the
  incremental route warned GRT-0115 and wrote no congestion report, so the stage records
  it as unread and route_limits fails; route_l1_am's round of the same flow wrote one (27
  over 12). A second round stopped on GRT-0229 in route_l1_al. With the placement
  setting `PLACE_KEEP_RESIZE=1.0`, whose placement passed the floorplan check (0.4580 in
  route_l1_am1), the first route overflowed by 51 (limit 0), 30 of its 48 gcells in the
  column that the hub box's west edge at x 1,750 um divides, the stage ended at 71, and
  the detailed route had 43 markers after 29 iterations and was stopped
  (`runs/route_make_signoff.rst`). The default is therefore 0, whose placement is over the
  check's ceiling (0.4660 against 0.46 in route_l1_an).
* The block is larger than planned: 72,734 logic cells against the statement of work's
  37,000, mainly because the Jacobi engine and the vector unit take about 27,000. By the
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
* A detailed route takes 40 minutes to two and a half hours here. The present flow's route ends only
  with the hub box reservation (route_l1_ae: 0 after 53 iterations in 2 h 23 min;
  route_l1_aj: 0 after 43 in 2 h 26 min; route_l1_ak: 0 after 31 in 2 h 20 min; route_l1_al:
  0 after 30 in 1 h 15 min; route_l1_am: the same 30 in 41 min; route_l1_an: 0 after 17 in 31 min); without it, route_l1_s left 1,253 violations after 13
  iterations in 3.9 hours at 6 threads, route_l1_u with 11,803 diodes from the global
  route stage 3,309 after 12 in 3.5 hours, and route_l1_z 783 after 16 in 3 h 53 min.
  A detailed route keeps the wires of nets without guides and routes the rest whole, so
  an ECO or antenna round costs a whole route unless it routes only its changed nets
  (`runs/eco_incremental.rst`). A density cap over the hub's fullest square during
  placement sent the first global route over by 37 in the banks' middle channels
  (place_l1_s, route_l1_w), and one site of padding on every cell's right (place_l1_t)
  took placed utilization over the floorplan check's 0.46, so neither is in the flow.
* Detection (figures on 0.5 LSB rms of noise per component unless stated): a stronger
  reply 2 us after a weaker one takes the weaker reply's peak search, so the weaker reply
  is lost; equal-strength overlaps open a second window in
  60 to 66% of cases, with 54 further windows in 448 pairs and 28 in 299 opening in
  their data, and equal-strength replies 1 to 32 samples apart opened 4 windows where no
  reply starts in 144 pairs; outside every window a reply just after another reply's data,
  or over a refused reply's data, passes the energy guard by its preamble's shape or its
  pulse energy: after a refused reply's data its window in 48 of 48 trios, and at the reset
  threshold in 46 of 48 on 1.0 LSB and 43 of 48 on 1.5 LSB, where the noise in its quiet
  samples fails the shape test; after a weak reply's data 66 of 66 pairs; over a refused
  reply's data 30 of 30 in the detection cases, 46 of 48 in the measurement and 45 of 48
  where it starts 64 to 340 samples after the window's end; on 1.0 and 1.5 LSB of
  noise a reply 1.0 to 1.3 times as strong as a lone reply inside its window gets no
  window in 13 and 9 of 48 pairs; a reply inside a window whose peak search absorbed
  another reply must exceed 1.5 times the window's peak (a window at an equal-strength
  third reply in 1 of 48 trios); a reply refused near a window's end can open a window in
  its data after the window (the chain of test=overlaps, which `model/gen_cases.py`
  lists as a miss); replies below 4 LSB per channel open no window and are not decoded,
  and every isolated reply from 4 LSB upward is decoded (model measurements, `python3
  -m ors_model.preamble measure 8` and `python3 -m ors_model.ppm measure` in `model/`).
  `make detection_cases` states Window Processing on eleven cases of groups of replies, and
  seven miss (frontend unit document, Detection cases), a listed miss in CI. The design
  review lists these.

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

It runs `make ci`: the overflow count check (`make route_overflow`), the listed-miss
rule on stand-in steps (`make own_checks_test`), the detector model on the detection cases
(`make detection_cases`), the bench with coverage and mutants
through `signoff`, the flow through placement, the early sign-off run on the placed
database and the floorplan check. Every step runs through `flow/own_checks.sh`, so a step
that fails passes CI only as a listed miss under a row of its name in `signoff/pending`,
and the run ends with a line `N passed, N listed misses, N failed`. On a clean clone of
1c39084 it ended `5 passed, 2 listed misses, 0 failed` in 24 minutes; the listed misses
are the detection cases and the floorplan check at placement (utilization 0.4660 over
0.46). Earlier clean-clone runs are in the commit history.

`make signoff` builds everything from synthesis to the finished route's GDS (`6_final`)
and then runs the whole `signoff run signoff/ors.toml` and the project's own checks;
with `ECO_ROUND=1` it takes the ECO round's database (`7_eco`) instead. The ECO round
(`make eco`, not part of the build since 8e678a1) repairs the finished route on sign-off's extraction (`flow/eco.tcl`), takes
guides for the nets it changed from a whole global route without wires
(`flow/eco_guides.tcl`), routes only those nets and the kept nets that their markers name
(`flow/eco_route.tcl`, up to six attempts of `ECO_PASS_ITER` iterations, 6), then places
antenna diodes and routes their nets the same way (`flow/eco_antenna.tcl`;
`runs/eco_incremental.rst`). `ROUTE_END_ITER` (64 unless set) bounds the
detailed route's iterations; a route stopped there keeps its markers for sign-off to judge. The own checks
(`flow/own_checks.sh`) are: the global route's overflow limits (`flow/route_limits.py`
on `reports/6_0_global.limits`), the scan shift simulation (`tests/scan_shift`), the
four-state reset simulation (`tests/reset_x`), the clock report (`flow/clock_report.tcl`,
insertion delay and skew per clock, and the axi_clk and SRAM matching) and the floorplan
check on the final database. Each own check also runs once on a broken input, which must
fail. An own check that fails is a listed miss when `signoff/pending` has a row keyed by
its name, which gives the figure; `make signoff` fails on any other failed step, on a
listed check that passes (its row must go), and on a SIGNOFF FAIL or ERROR verdict, while
SIGNOFF OPEN (every miss pending) passes it. `make own_checks_test` checks that rule on
stand-in steps. The sign-off run's record check compares its figures with
`runs/signoff.csv`; `make signoff SIGNOFF_RECORD=--record` writes them there instead.
`flow/pending_rows.py` prints the pending rows of a run's failing items from its console
log, with a reason given for each check.

Switches of the place and route stages, each in its stage's content stamp (records in
`runs/route_reserve.rst`). The defaults are the settings of route_l1_am and route_l1_an,
each built from an empty build folder: `PLACE_KEEP_RESIZE` (the placer keeps its
timing-driven buffers below this overflow; 0, whose placement takes 0.4660 of the free
area in route_l1_an, over the floorplan check's 0.46; at 1.0 the check passes, but route_l1_am1's detailed route did not end), `PLACE_ROUTABILITY` (routability-driven
passes; 0), `ROUTE_REPAIR_ROUNDS` (repair rounds on the guides; 1, since a second stopped on
GRT-0229 in route_l1_al), `ROUTE_MET1_ADJUST` and `ROUTE_MET2_ADJUST` (reserved capacity;
0.30 and 0.20), `ROUTE_HUB_ADJUST` (a box in um and a further reservation per layer;
`"1750 100 2450 900 met1 0.12 met2 0.10"`), `ROUTE_FIRST_OVERFLOW_LIMIT` (the first
route's limit; 0), `ROUTE_OVERFLOW_LIMIT` (the limit of the route whose guides go to the
detailed route; 12) and `ROUTE_REPAIR_SESSION` (0 passes the global route stage's
database to the detailed route; the repair session stopped on GRT-0228 on route_l1_ah's
guides). A route over its overflow limit does not stop the flow: the stage writes the
figure and its limit to `reports/6_0_global.limits` and goes on, and the own check
`make route_limits` (`flow/route_limits.py`) fails on it at sign-off. A route that warns
of congestion (GRT-0115) but writes no congestion report gives the figure `unread`, never
a zero, on which the check fails too. The thread counts
are pinned: `FLOW_THREADS` 14 and `PLACE_THREADS` 7 (the latter in the place stage's
stamp).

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
