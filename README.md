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

The picture is the routed design of run signoff-2, drawn by
`make picture-routed` (`scripts/layout_picture.tcl`).

## Status

**Signed off in run signoff-4.** Run signoff-4 is `make signoff` at eight
threads (`THREADS=8 RLW_THREADS=8`) from an empty build folder in a clean
checkout of commit 9bbe40e. Its sign-off with `--record` ended **SIGNOFF
PASS** (28 groups passed; lock, frozen, rebuilt, levels, faults and record
not applicable). Every own check passed: floorplan, scan shift (8 chains,
longest 816), clock report (core_clk insertion 2.548 ns, skew 0.513 ns,
92.4% gated; pix_clk 1.469/0.188; hclk 0.870/0.121; root-to-gate 0.859,
0.924, 0.875, 0.887 ns), trunk report, four-state reset, and the failing
cases of the clock and trunk reports. Sign-off setup +0.554 ns (func, slow,
capture_queue to lane 0 hit_e1), hold +0.023 ns (fast, rasterizer FIFO
write data to the pixel FIFO SRAM), electrical 19 of 19 items. The
electrical fix is in runs/electrical.rst; `runs/signoff.csv` is from this
run. The table below still gives run signoff-2's figures except where its
rows say otherwise; it was not brought up to run signoff-4 before the
session ended, and neither were the integration notes, the routed picture
(still signoff-2's) or a release run for run signoff-4 (v1.0 stays the
last tag, not signed off).

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at most 512 core cycles per full row | 512 | signoff-2, bench +test=throughput | met |
| pixel FIFO underruns, sustained workload | 0 | 0 | signoff-2, bench +test=workload | met |
| bench, coverage, mutants | pass; 90% lines and branches; 26 of 30, 14 of 20 | 11 of 11 runs; 100% and 100%; 28 of 30, 19 of 20 | signoff-2 | met |
| surviving mutants | a test or a proof for each | 3 proved equivalent (`make prove-mutants`, fails on non-equivalent mutants with `make prove-mutants-bad`) | commit fe83390 | met |
| standard cells | plan about 31,000, bar 62,000 | 46,012 synthesized (with buffers), 43,467 placed | signoff-2 | over the plan, under the bar |
| outline | die at most 2,782,434 um2, core aspect 1.49 to 1.51 | 2,782,433 um2, 1.4996 (2,023.68 x 1,349.46 um) | signoff-2 | met |
| utilization | reported | 56.0% at the floorplan, 57.3% placed | signoff-2 | . |
| floorplan and scan targets (own check) | all items | pass | signoff-2 | met |
| scan shift through every chain (own check) | every chain in order | 8 chains, longest 816 flops, routed netlist | signoff-2 | met |
| no unknown control output after reset (own check, Icarus) | none | pass on the routed netlist | signoff-2 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.856, 0.917, 0.865, 0.890 ns | signoff-2 | met |
| enable setup of each regional gate, slow (trunk report) | at least 0 | 6.158, 5.833, 5.818, 5.838 ns | signoff-2 | met |
| enable hold of each regional gate, fast (trunk report) | at least 0 | 0.674, 0.771, 0.757, 0.753 ns | signoff-2 | met |
| core_clk flops behind a regional gate | at least 90% | 92.4% | signoff-2 | met |
| insertion delay, each domain, routed, slow | at most 2.7 ns | core 2.547, pix 1.473, hclk 0.875 ns | signoff-2 | met |
| skew, each domain, SRAM pins included, routed | at most 0.6 ns | core 0.445, pix 0.185, hclk 0.126 ns | signoff-2 | met |
| sign-off setup, both modes, every corner | 0 | +0.554 ns (func, slow) | signoff-4 | met |
| sign-off hold, both modes, every corner | 0 | +0.023 ns (fast) | signoff-4 | met |
| flow against sign-off timing | setup within 25 ps | equal to the picosecond (runs/rc_correlation.rst) | fin-test3, signoff-2 | met |
| clocks (port registers, clock-pin slew) | sign-off group | pass, clock-pin slew 80 ps | signoff-2 | met |
| electrical (slew, load, fanout) | sign-off group | 19 of 19 items pass (signoff-2: 35 slew and 27 load violations) | signoff-4 | met |
| antenna, structure, crossings, equivalence, gate simulation | sign-off groups | pass | signoff-2 | met |
| LVS, DRC | clean, no waiver | pass; DRC density not checked by the command | signoff-2 | met, density for the chip |
| static IR drop | at most 3% per rail | 0.165% | signoff-2 | met |
| power | reported | 23.61 mW at typical on the workload run | signoff-2 | . |
| hand-off views | built, agreeing with flat timing within 2% of the period | 6 Liberty views within 0.002 ns (`make check-views`) | signoff-2 | met |

### Closed
- Specification, interface, design reviews (R1 to R11, S1 to S4, and T1 to
  T13 of the lane search split), reference model, RTL, testbench with eleven
  runs, coverage and mutants in CI, mutant survivors proved equivalent.
- The lane search split: the first lane stage holds only the wire from the
  capture register and the compares, the select moves into the second, and
  each queue has its own address registers. Setup went from -0.577 to
  +0.398 ns at sign-off.
- Every stage times the slow corner with maximum RC and the fast corner with
  minimum RC, with the cell views that sign-off reads; the flow's final
  timing equals sign-off's.
- Leaf gates cloned by size and across gaps, with an insertion budget of
  2.58 ns (doc/specification.rst, section 4.4); core_clk insertion 2.547 ns.
- Trunk report and enable budget, integration notes, hand-off views and
  their check.

### Open
- Electrical: 35 slew and 27 load violations at the slow corner, the worst
  a queue capture flop output at 420.8 fF (limit 300) and a rasterizer FIFO
  data input at 3.41 ns (limit 2.51). The queue SRAM address pins are clean
  now. This is the second attempt: run signoff-1's ECO had no design repair,
  run signoff-2's ECO has `repair_design` with a 10% margin, which does not
  see the wires that detour round the SRAM strips. The third, the
  incremental ECO that buffers such nets by their extracted load, reached 2
  slew and 1 load violations in trial but left 83 router markers and a hold
  miss (runs/eco_stage.rst), so it is not in the flow.
- The ECO stage still strips and reroutes every signal wire (35 minutes at
  eight threads); the incremental ECO is in trial only
  (`make eco-incremental-trial`).
- DRC density is not checked by the command; the block carries no fill and
  leaves density to the chip.
- Weaknesses: the mutant proofs assume functional mode and model the SRAMs
  and the clock gate; the view check uses the same timer on both sides;
  the resolved SDCs name internal register clock pins in `-reference_pin`.

## Release

Release 1.0 is tagged v1.0 at the commit that carries this README. It goes
out from the routed database of run signoff-2 and is **not signed off**:
electrical stays open in `signoff/pending`. `signoff run
signoff/rlw_engine.toml --release` was run once on that database and ended
in SIGNOFF FAIL, 28 groups passed and electrical failed, since the release
bars allow no open item (runs/signoff_2.rst).

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the plan: units, pipeline, memories, clocks, gating, floorplan, scan |
| doc/interface.rst | ports, registers and behaviour, enough to verify from |
| doc/design_review.rst | review cases of the plan and the test that covers each |
| doc/integration.rst | pins, clocks, budgets, resets, scan, power, views and risks for chip integration |
| runs/runs.rst | table of flow runs, with a record of each that decided something |
| runs/signoff_2.rst | the release run: stage figures, sign-off lines, worst paths, own checks |
| runs/signoff.csv | figures of each recorded sign-off run (written by `signoff run --record`) |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, SymbiYosys with Yices (the mutant proofs),
KLayout, GNU make and Python 3, the open flow's IHP SG13G2 platform
Liberty in `$FLOW_HOME` (which sign-off also reads), and the IHP SG13G2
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
route with repair, detailed route, ECO, finish), then the own checks
(floorplan check, scan shift on the routed netlist, clock report and trunk
report each with their failing cases, four-state reset) and the whole
sign-off with `--record`. A failed own check does not hold back the
sign-off run, and still fails the target. Each stage reruns only when the
content of its inputs changes. After it, `make views`, `make check-views`
and `make check-views-bad` write and check the hand-off views,
`make clock-corners` reports the clocks at the typical and fast corners,
and `make prove-mutants` and `make prove-mutants-bad` run the mutant proofs.
