# rlw_engine: run-length warp engine

`rlw_engine` is the run-length warp engine of a laser direct imager's head
controller chip. It takes rows of runs over AXI4-Stream, moves every run edge
by a distortion mesh interpolated in x and y, restores edge order, unites
overlapping runs, and delivers each row as 512 words of 64 pixels on a
pixel port clocked by the head timing generator. The mesh and the panel
settings are written over AHB-Lite. The block is one flat level on IHP
SG13G2 with seven SRAM macros, three clocks (core_clk 115 MHz, pix_clk
100 MHz, hclk 50 MHz), two modes (func, shift) and four regional clock gates
on core_clk.

![routed layout](doc/layout_route.png)

The picture is the routed design of run signoff-1, drawn by
`make picture-routed` (`scripts/layout_picture.tcl`).

## Status

**Not signed off.** Each figure below names the run that made it, and
`runs/runs.rst` gives the commit of each run's inputs. Run signoff-1 is
`make signoff` from an empty build folder on the flow of commit bf2b6bf
(8 threads); its sign-off result is recorded in `runs/signoff.csv`. The RTL
is frozen (runs/rtl_freeze.rst).

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at most 512 core cycles per full row | 512 | signoff-1, bench +test=throughput | met |
| pixel FIFO underruns, sustained workload | 0 | 0 | signoff-1, bench +test=workload | met |
| bench, coverage, mutants | pass; 90% lines and branches; 26 of 30, 14 of 20 | 11 of 11 runs; 100% and 100%; 28 of 30, 19 of 20 | signoff-1 | met, 3 survivors listed below |
| standard cells | plan about 31,000, bar 62,000 | 38,727 in the scan netlist | signoff-1 | over the plan, under the bar |
| starting utilization, aspect | 56%, width 1.5 x height | 56.0%, 2,023.68 x 1,349.46 um core | signoff-1 | met |
| placed setup, slow corner, scan, 5% OCV | core_clk WNS no worse than -0.43 ns | +0.288 ns | signoff-1 | met |
| floorplan and scan targets (own check) | all items | 33 of 33 pass | place-c17-scan-pins | met |
| scan shift through every chain (own check) | every chain in order | 8 chains pass, longest 833 flops, routed netlist | signoff-1 | met |
| no unknown control output after reset (own check, Icarus) | none | pass on the routed netlist | signoff-1 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.860, 0.901, 0.863, 0.871 ns | signoff-1 | met |
| core_clk flops behind a regional gate | at least 90% | 92.5% | signoff-1 | met |
| insertion delay, each domain, routed | at most 2.7 ns | core 2.905, pix 1.398, hclk 0.896 ns | signoff-1 | open (core_clk) |
| skew, each domain, SRAM pins included, routed | at most 0.6 ns | core 0.593, pix 0.228, hclk 0.063 ns | signoff-1 | met |
| sign-off setup, both modes, every corner | 0 | -0.577 ns, func at the slow corner, 35 endpoints | signoff-1 | open |
| sign-off hold, both modes, every corner | 0 | met at every corner | signoff-1 | met |
| clocks (port registers, clock-pin slew) | sign-off group | pass | signoff-1 | met |
| electrical (slew, load, fanout) | sign-off group | SRAM address pins 0.903 ns slew (limit 0.595), capture flop outputs 372 fF (limit 300) | signoff-1 | open |
| antenna, structure, crossings | sign-off groups | pass | signoff-1 | met |
| LVS, equivalence, gate simulation, power | sign-off groups | pass; 24.45 mW at typical on the workload run | signoff-1 | met |
| DRC | clean, no waiver | 3 of 3 items pass; density not checked by the command | signoff-1 | met, density open |
| static IR drop | at most 3% per rail | 0.147% | signoff-1 | met |

Run signoff-1 ended in SIGNOFF FAIL: slack and electrical were open, and
structure, crossings, antenna, clocks and record failed only because their
rows from run route-scan still stood in `signoff/pending`, with nothing
failing under them. Those rows are removed, and a second sign-off run on
the same database (`make signoff` again, every stage up to date) ended in
SIGNOFF OPEN with 27 groups passed and only slack and electrical open, at
the same figures. Runs are listed in
`runs/runs.rst`. Every miss stands in `signoff/pending` with its figure.

### Closed
- Specification, interface, design review (R1 to R11 and the second review's
  S1 to S4), reference model, full RTL, testbench with eleven runs, coverage
  and mutants in CI.
- Sizing at the first synthesis (runs/sizing.rst): 17 mesh columns.
- RTL freeze with area and outline (runs/rtl_freeze.rst).
- Constraints by mode, flow through placement with scan, placed timing within
  5% of the period, floorplan and scan checks, early sign-off of the placed
  database.
- Scan (eight chains), the core_clk trunk with its four regional gates,
  trees balanced on placement estimates and again on the global routes,
  routing with antenna repair, an ECO stage on the routed database, GDS, and
  the full sign-off in both modes at every corner from `make signoff`
  (runs/route_balance.rst, runs/signoff_full.rst).
- Clock skew in every domain, port register skew, clock-pin slew, hold at
  every corner, antennas, structure and crossings on the routed database.

### Open
- Setup misses by 0.577 ns at the slow corner (sign-off) on the queue
  capture flops to the lanes' segment and slope flops. Each capture flop
  fans out to all four lanes, and synthesis merges duplicated flops, so the
  remedy is in the RTL or in the lane select, and after the freeze it needs
  this report as its reason.
- core_clk insertion delay is 2.905 ns against 2.7. The latest sinks hang
  below a leaf gate of 674 flops, three buffer levels under the gate.
- Slew at the queue SRAM address pins (0.903 ns at the slow corner) and load
  on the capture flop outputs (372 fF), both from the same wide fan-out.
- Mutant survivors, judged functionally equivalent by reading the RTL and
  not proved: the coverage merge's slot 0 end stuck at 0 (every group starts
  at an even count, so the case never arises), the lane clock enable flop
  without reset (only power changes), and the rasterizer's row-done toggle
  without reset (the false event lands while the panel count is idle).
- The bench's 264-word bound for BUSY is a bench margin; the interface
  states the FIFO's 256 words.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the plan: units, pipeline, memories, clocks, gating, floorplan, scan |
| doc/interface.rst | ports, registers and behaviour, enough to verify from |
| doc/design_review.rst | review cases of the plan and the test that covers each |
| doc/integration.rst | views, clocks, resets, power and scan for chip integration |
| runs/runs.rst | table of flow runs, with a record of each that decided something |
| runs/signoff.csv | figures of each recorded sign-off run (written by `signoff run --record`) |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, KLayout, GNU make and Python 3, and the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`.

## Test command

`.ci/run` installs what it needs and runs `make ci`, which is:

1. `signoff run signoff/rlw_engine.toml --only lock,design,bench,coverage,mutants`
2. the flow through placement (`make place`: synthesis, floorplan, grid,
   scan, placement), which stops on an illegal or overlapping macro, a port
   without a side or an unconnected supply pin
3. `signoff run signoff/rlw_engine.toml --early build/rlw_engine/3_place.odb`,
   which fails on an unconstrained endpoint or a constraint that matches
   nothing
4. the floorplan and scan target check and the scan shift simulation on the
   placed database, each also run on a damaged copy that it must fail

`make signoff` runs every stage to GDS (synthesis, floorplan, grid,
placement with scan, clock trees, tree balance on global routes, global
route with repair, detailed route, ECO, finish), then the own checks on the
routed database (scan shift, clock report and its failing cases, four-state
reset) and the whole sign-off with `--record`. A failed own check does not
hold back the sign-off run, and still fails the target. Each stage reruns
only when the content of its inputs changes. `make views` writes the
hand-off views.
