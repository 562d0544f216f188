# rlw_engine: run-length warp engine

`rlw_engine` is the run-length warp engine of a laser direct imager's head
controller chip. It takes rows of runs over AXI4-Stream, moves every run edge
by a distortion mesh interpolated in x and y, restores edge order, unites
overlapping runs, and delivers each row as 512 words of 64 pixels on a
pixel port clocked by the head timing generator. The mesh and the panel
settings are written over AHB-Lite. The block is one flat level on IHP
SG13G2 with seven SRAM macros, three clocks (core_clk 115 MHz, or 125 MHz
in the 125 MHz grade; pix_clk 100 MHz, hclk 50 MHz), two modes (func,
shift) and four regional clock gates on core_clk.

![routed layout](doc/layout_route.png)

The picture is the routed design of run signoff-6, drawn by
`make picture-routed` (`scripts/layout_picture.tcl`).

## Status

Two revisions and two speed grades stand in this repository. Revision 1 is
the frozen design (`rtl/`, `tb/`, the flow), released as 1.1. Revision 2 is
a functional ECO on revision 1's signed-off database: its RTL and bench
changes are patches in `eco/` that make applies to a copy, `make eco`
patches the routed database, and `signoff/rlw_engine_eco.toml` signs it off
with the same limits, a `[frozen]` table and its own goals. The 125 MHz
grade is revision 2's RTL implemented a second time with `core_clk` at
8.0 ns by the same flow, with its build settings in `grade125/`
(`make signoff-125`, `signoff/rlw_engine_125.toml`).

| build | revision | core_clk | release (commit) | configuration | state |
|---|---|---|---|---|---|
| `build/rlw_engine` | 1 | 115 MHz, 8.695 ns | 1.1 (ed97717) | `signoff/rlw_engine.toml` | signed off (runs signoff-6, signoff-8, signoff-10) |
| `build/rlw_engine_eco` | 2 (ECO on 1) | 115 MHz, 8.695 ns | 1.2 (77443cd) | `signoff/rlw_engine_eco.toml` | signed off (runs signoff-9, signoff-10) |
| `build/rlw_engine_125` | 2 | 125 MHz, 8.0 ns | 1.3 (e40a644) | `signoff/rlw_engine_125.toml` | signed off (run signoff-12; run signoff-11 from an empty folder failed electrical alone) |

**The 125 MHz grade is signed off (run signoff-12).** Run signoff-11 made
it from an empty build folder at commit 6b7aece: setup +0.064 ns (the
queue read path, func, slow) and hold +0.033 ns (fast) at 8.0 ns, every own
check passing and the pins and die equal to revision 2's, but its sign-off
ended **SIGNOFF FAIL** on electrical alone: one SRAM data input's slew
(0.619 ns against 0.595 ns) and two FIFO SRAM outputs' load (68.5 and
65.3 fF against 64 fF), which the flow's single ECO round left. The grade
now runs repair rounds on its routed database (`grade125/repair.tcl`:
design repair, then a buffer beside each SRAM pin still over its limit),
and run signoff-12 (commit bf1d36f) ran them in run signoff-11's build
folder, whose stages up to the flow's ECO stage were up to date by content:
three buffers, one round, then clean. `signoff run
signoff/rlw_engine_125.toml --record` ended **SIGNOFF PASS rlw_engine_125: 29 passed**, with
setup +0.064 ns and hold +0.033 ns, and every own check passing on its
database (the checks after the floorplan check ran by hand with the
recipe's make variables, since the recipe's list was empty in that commit;
fixed in commit f18903c). No commit after 6b7aece changes an input of the
grade's flow stages, and none after dc91ba2 an input of the released
builds' stages (`git diff` on `flow/`, `constraints/`, `rtl/`, `tb/`,
`eco/`, `design.json`, the configurations' shared file and the grade's
settings is empty).

**Both earlier releases made again at one commit (run signoff-10).** The
period, the crossing bound, the synthesis target and the queue macro
branch became settings of each build (defaults unchanged), and the mode
tables moved into each configuration with the period and the bound as
mode `vars`. Those files are inputs of every base stage and of revision
2's ECO stages, so run signoff-10 made both released builds from an empty
build folder at commit dc91ba2, eight threads: the base stages in 95
minutes, the base sign-off **SIGNOFF PASS rlw_engine: 29 passed** and the
revision 2 sign-off **SIGNOFF PASS rlw_engine_eco: 30 passed**, every own
check passing on both databases. `scripts/compare_builds.py` found both
builds' synthesized and final netlists, DEF, GDS (KLayout's comparison) and
SPEFs (but for their date line) equal to run signoff-9's, and revision 2's
cone list too; both recorded figure sets in `runs/signoff.csv` are
unchanged. Before it, runs sdc-recheck-base and sdc-recheck-eco ran the
sdc, timing and crossings groups of both configurations on run signoff-9's
databases after the configuration change, with run signoff-9's figures
(runs/grade_125.rst, section 3). This closes the open item of run
signoff-9's two commits.

**Revision 1 is signed off.** Run signoff-8 (runs/signoff_8.rst) is `make
signoff` at eight threads from an empty build folder at commit ed97717
(release 1.1), the locked limits compared: **SIGNOFF PASS**, 29 groups,
every own check passing, 150 minutes, with the figures of run signoff-6 to
the last digit and `runs/signoff.csv` unchanged. This closes the earlier
open item that no run had made the present flow from an empty folder.

**Revision 2 is signed off in run signoff-9.** Run signoff-9 made both
revisions in one build folder started empty, at eight threads:
`make finish` and `make signoff` with the base stages at commit 87f4e49,
and `make signoff-eco` with the ECO stages at commit 02afa39 (the commits
between change only `eco/`, documents and run records, none of them an
input of a base stage, so every base stage is that of commit 02afa39 too).
The base sign-off ended **SIGNOFF PASS**, 29 groups, every own check
passing, 162 minutes from the empty folder, with run signoff-6's figures.
The revision 2 sign-off with `--record` ended **SIGNOFF PASS
rlw_engine_eco: 30 passed** (frozen included; rebuilt, levels, faults and
record not applicable), with the `[frozen]` table check, the floorplan
check, the scan shift through every chain, the clock and trunk reports with
their failing cases and the four-state check all passing on the revision 2
database. Before it, run eco-dev's sign-off had failed electrical on one
item (the cone of the new reset logic read `core_rst_n` ahead of the port's
buffer), which commit 02afa39 fixed (runs/eco_rev2.rst).

Release 1.1 figures below are from run signoff-6 (runs/signoff_6.rst),
which run signoff-8 repeated exactly; `runs/signoff.csv` is from it.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at most 512 core cycles per full row | 512 | signoff-6, bench +test=throughput | met |
| pixel FIFO underruns, sustained workload | 0 | 0 | signoff-6, bench +test=workload | met |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants caught | 11 of 11 runs; 100% and 100%; 28 of 30, 19 of 20 | signoff-6 | met |
| surviving mutants | a test or a proof for each | 3 proved equivalent (`make prove-mutants`, fails on non-equivalent mutants with `make prove-mutants-bad`) | commit fe83390 | met |
| standard cells | plan about 31,000 (limits: 62,000, bar 93,000) | 36,856 without buffers and ties; 46,012 synthesized, 43,467 placed | signoff-6 | over the plan, under the limit |
| outline | die at most 2,782,434 um2, core aspect 1.49 to 1.51 | 2,782,433 um2, 1.4996 (2,023.68 x 1,349.46 um) | signoff-6 | met |
| utilization | reported | 55.8% at the floorplan, 57.3% placed | signoff-6 | . |
| floorplan and scan targets (own check) | all items | pass | signoff-6 | met |
| scan shift through every chain (own check) | every chain in order | 8 chains, longest 816 flops, routed netlist | signoff-6 | met |
| no unknown control output after reset (own check, Icarus) | none | pass on the routed netlist | signoff-6 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.857, 0.924, 0.878, 0.887 ns | signoff-6 | met |
| enable setup of each regional gate, slow (trunk report) | at least 0 | 6.200, 6.028, 5.922, 5.739 ns | signoff-6 | met |
| enable hold of each regional gate, fast (trunk report) | at least 0 | 0.652, 0.705, 0.712, 0.758 ns | signoff-6 | met |
| core_clk flops behind a regional gate | at least 90% | 92.4% | signoff-6 | met |
| insertion delay, each domain, routed, slow | at most 2.7 ns | core 2.553, pix 1.467, hclk 0.863 ns | signoff-6 | met |
| skew, each domain, SRAM pins included, routed | at most 0.6 ns | core 0.515, pix 0.184, hclk 0.108 ns | signoff-6 | met |
| sign-off setup, both modes, every corner | 0 | +0.630 ns (func, slow) | signoff-6 | met |
| sign-off hold, both modes, every corner | 0 | +0.041 ns (fast) | signoff-6 | met |
| flow against sign-off timing | setup within 25 ps | equal to the picosecond (ECO stage and sign-off both +0.630 and +0.041 ns) | signoff-6 | met |
| clocks (port registers, clock-pin slew) | sign-off group | pass, port register skew 0.205 ns at most, clock-pin slew 79.6 ps | signoff-6 | met |
| electrical (slew, load, fanout) | sign-off group | 19 of 19 items pass | signoff-6 | met |
| antenna, structure, crossings, equivalence, gate simulation | sign-off groups | pass | signoff-6 | met |
| LVS, DRC | clean, no waiver | pass (0 opens, 0 shorts); DRC density not checked by the command | signoff-6 | met, density for the chip |
| static IR drop | at most 3% per rail | 0.170% (VSS), 0.091% (VDD) | signoff-6 | met |
| power | reported | 23.61 mW at typical on the workload run | signoff-6 | . |
| hand-off views | built, agreeing with flat timing within 2% of the period | 6 Liberty views within 0.002 ns, LEF pins 247 of 247 (`make check-views`; the damaged copy fails) | signoff-6 | met |
| ECO stage | incremental: only touched nets routed again | 276 nets routed again (30 of them the trunk), 48,313 kept, 0 router markers, 17.5 minutes at eight threads against 25 for the full reroute; one round (runs/eco_stage.rst, section 7) | signoff-6 | met, one round |

### Closed
- Specification, interface, design reviews (R1 to R11, S1 to S4, and T1 to
  T13 of the lane search split), reference model, RTL, testbench with eleven
  runs, coverage and mutants in CI, mutant survivors proved equivalent.
- The lane search split: the first lane stage holds only the wire from the
  capture register and the compares, the select moves into the second, and
  each queue has its own address registers. Setup went from -0.577 ns (run
  signoff-1) to +0.630 ns at sign-off (run signoff-6).
- Every stage times the slow corner with maximum RC and the fast corner with
  minimum RC, with the cell views that sign-off reads, and fitted layer
  capacitances; the flow's final timing equals sign-off's.
- Leaf gates cloned by size and across gaps, with an insertion budget of
  2.58 ns (doc/specification.rst, section 4.4); core_clk insertion 2.553 ns.
- Electrical: design repair with margins on the global routes, a buffer at
  the far end of each net whose global route detours round an SRAM, and
  placement estimates for nets that the ECO stage makes (runs/electrical.rst);
  19 of 19 items pass, from 35 slew and 27 load violations in run signoff-2.
- The ECO stage routes again only the nets that its repair touched and the
  trunk nets, after three methods that missed (router markers, gaps in the
  trunk with no marker, a single-width trunk); runs/eco_stage.rst.
- Trunk report and enable budget, integration notes, hand-off views and
  their check.
- Both released builds made again from an empty build folder at one
  commit (run signoff-10, commit dc91ba2), equal to run signoff-9's
  netlists, DEF, GDS and SPEFs; this closes run signoff-9's two commits.
- The 125 MHz grade closed in the implementation, without an RTL patch,
  and signed off in run signoff-12 with its views checked
  (runs/grade_125.rst).
- CI runs its targets side by side and checks the grade (bench, early
  constraints, floorplan settings): 16.3 minutes alone (run ci-2), against
  an aim of about 20.

### Open
- The base's ECO stage runs one round. A second round, tried on a trial
  database, stopped in design repair with RSZ-0074; one round met every
  limit in run signoff-6. Revision 2's repair stage runs rounds until
  nothing is left (two in run signoff-9), each after an extraction in a
  session of its own.
- The grade's signed-off database (run signoff-12) came from run
  signoff-11's build folder with only the repair rounds, finish and checks
  run again, not from an empty folder in one run; run signoff-11 was the
  empty-folder run, and no input of the earlier stages changed between
  them. Run signoff-12's make ran only the floorplan check and the pin
  comparison of the own checks (an empty list, fixed in commit f18903c);
  the others ran by hand on its database.
- The grade's early queue clocks gave 0.18 ns of the planned 0.25 ns; the
  read path is the worst path at +0.064 ns.
- The grade's repair rounds (`grade125/repair.tcl`) repeat revision 2's
  rounds loop in `eco/repair.tcl`, the ECO repair set-up of
  `flow/eco_lib.tcl` and the stage header of the flow scripts (`duplicates`
  lists these four pairs, and `scripts/compare_builds.py` and
  `scripts/compare_pins.py` share one report shape); `eco/repair.tcl` and
  `flow/eco_lib.tcl` are inputs of the released stages, so they were left
  unchanged rather than shared.
- The flow's tree builder splits a group at a strip only where a build sets
  `tree_split_groups`; the 115 MHz builds keep the old split, which was
  left so that both releases stay equal to run signoff-9's.
- Revision 2 weaknesses: the cone script's handling of a changed clock gate
  enable (case E1) is written but no run has exercised it, since this
  change alters no enable; the random vectors of its cross-check hit none
  of the 16 changed inputs; the new bench run stops `core_clk` during the
  65,536 underruns, a stimulus the interface does not state, and its read
  in the wrap cycle relies on the fixed 2 to 1 ratio of hclk and pix_clk.
- DRC density is not checked by the command; the block carries no fill and
  leaves density to the chip.
- Weaknesses: the mutant proofs assume functional mode and model the SRAMs
  and the clock gate; the view check uses the same timer on both sides;
  the resolved SDCs name internal register clock pins in `-reference_pin`;
  `scripts/trunk_report.tcl` repeats procedures of `scripts/clock_report.tcl`;
  `duplicates` finds one repeated shape in `scripts/fit_layer_rc.py`, and
  two same-shape traversals in `eco/cones.py` (structure numbers and random
  vectors).

## Revision 2

Revision 2 is made by `make eco` on `build/rlw_engine/6_final.odb`
(runs/eco_rev2.rst): the patched copy is synthesized with the base's
script; `eco/cones.py` finds every register, gate and port input whose
logic differs from the base netlist, by structure and then by proof (16
read data registers and the new flag; no clock gate enable); the patch
stage copies those cones in with new names, adds the flag as a scan flop in
the hclk chain on a new leaf beside the nearest full hclk leaf, removes the
cells that then drive nothing, and legalizes with every unchanged cell
locked; the touched nets and the 30 trunk nets are routed again; repair
rounds on sign-off's parasitics run until nothing is left; the base's
finish stage writes the outputs. `make signoff-eco` runs it, checks the
committed `[frozen]` table against the patch stage's lists, runs the own
checks on the revision 2 database and the sign-off with `--record`.

The table gives revision 2's targets, every one measured again on the
revision 2 database of run signoff-9 (commit 02afa39 for the ECO stages)
unless the row names another run; `runs/signoff.csv` holds its recorded
figures under `rlw_engine_eco`.

| target | limit or goal | measured | run | state |
|---|---|---|---|---|
| changed inputs found | every register input and gate enable | 16 register inputs, 2 new (the flag), 0 gate enables; 1,327 more equal by proof | signoff-9 | . |
| cells_moved | 0 | 0 | signoff-9 | met |
| cells_added | at most 450 | 343: 306 by the patch (304 cone cells, flag, clock leaf), 37 by the repair | signoff-9 | met |
| cells_removed | at most 200 | 173 | signoff-9 | met |
| cells_resized | reported | 0 | signoff-9 | . |
| nets_rerouted | at most 1,500 (from the base ECO stage: 322 nets changed for 276 routed again) | 860 | signoff-9 | met |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | 7 of 7 items pass | signoff-9 | met |
| sustained throughput, underruns on the workload | 512 cycles a row, 0 | 512, 0 | signoff-9 | met |
| bench, coverage, mutants (patched copy) | pass; 90% lines and branches; 85% and 70% caught | 12 runs (17 of 17 items); 100% and 100%; 28 of 30, 19 of 20 | signoff-9 | met |
| new run on the base RTL | fails | every run fails on the ID, the new run on the count (runs/eco_rev2.rst, section 7) | bench patch on the base RTL | met |
| gate simulation of every run on the ECO netlist, equivalence (case E1) | pass | 24 of 24; equiv 6 of 6 | signoff-9 | met |
| standard cells | limit 62,000 | 37,075 without buffers and ties; 48,487 placed | signoff-9 | met |
| outline, utilization | die at most 2,782,434 um2 | 2,782,433 um2, aspect 1.4996; 59.4% | signoff-9 | met |
| own checks: floorplan, scan shift, clock and trunk reports, four-state | all items | all pass; 8 chains, hclk chain 241 flops | signoff-9 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.856, 0.925, 0.877, 0.888 ns | signoff-9 | met |
| enable setup, slow; enable hold, fast | at least 0 | 6.200, 6.030, 5.923, 5.741 ns; 0.652, 0.704, 0.712, 0.758 ns | signoff-9 | met |
| core_clk flops behind a regional gate | at least 90% | 92.4% | signoff-9 | met |
| insertion delay, slow | at most 2.7 ns | core 2.552, pix 1.467, hclk 0.863 ns | signoff-9 | met |
| skew, SRAM pins included | at most 0.6 ns | core 0.515, pix 0.185, hclk 0.104 ns | signoff-9 | met |
| sign-off setup, both modes, every corner | 0 | +0.630 ns (func, slow); shift +6.571 ns | signoff-9 | met |
| sign-off hold, both modes, every corner | 0 | +0.051 ns (fast) | signoff-9 | met |
| clocks (port registers, clock-pin slew) | sign-off group | pass; port register skew 0.213 ns at most, 79.6 ps | signoff-9 | met |
| electrical | sign-off group | 19 of 19 (18 of 19 in run eco-dev, before commit 02afa39) | signoff-9 | met |
| antenna, structure, crossings, routing | sign-off groups | pass | signoff-9 | met |
| LVS, DRC | clean, no waiver | pass; DRC density not checked by the command | signoff-9 | met, density for the chip |
| static IR drop | at most 3% per rail | 0.170% (2.04 mV) | signoff-9 | met |
| power | reported | 23.62 mW at typical on the workload run | signoff-9 | . |
| hand-off views of revision 2 | within 2% of the period | 6 Liberty views within 0.002 ns, `VIEWS PASS` | signoff-9 | met |
| ECO stage time at eight threads | reported | patch route 22.5 min, repair 21.6 min (two rounds) | signoff-9 | . |

## Speed grade 125

The 125 MHz grade is revision 2's RTL built again by the flow with
`core_clk` at 8.0 ns (runs/grade_125.rst). `make signoff-125` copies the
source, applies `eco/*.patch` (and `grade125/patches/*.patch`, of which
there are none), sets the copy's `core_clk` period to 8.0 ns, and runs every
stage into `build/rlw_engine_125` with `grade125/settings.tcl` as the
build's settings: the SDC period, crossing bound and synthesis target at
8.0 ns, the eight queue macro clock pins on a branch of their own from the
queue gate with a routed target of 2.05 ns, and tree groups split at the
SRAM strips. After the flow's ECO stage, repair rounds on the routed
database (`grade125/repair.tcl`) and the flow's finish stage write the
final files into `build/rlw_engine_125/rounds`. It then runs the own
checks on the grade's databases, compares
its pins and die with revision 2's DEF (`make check-pins-125`, which fails
on a copy with one pin moved) and runs `signoff run
signoff/rlw_engine_125.toml --record`. `make views-125` and
`make check-views-125` write and check its hand-off views, and
`make paths-125` reports the queue read path and the lane search path of
the grade and of revision 2's database timed at 8.0 ns.

![routed layout of the 125 MHz grade](doc/layout_route_125.png)

The picture is the grade's final database of run signoff-12, drawn by
`make picture-125` (`scripts/layout_picture.tcl`).

No RTL change was needed: the read path, which the queue macros'
clock-to-output time sets, gained from the early macro clocks, and the lane
search path from synthesis and repair at 8.0 ns.

| path (slow corner, routed) | revision 2 timed at 8.0 ns (run signoff-9's database) | 125 MHz grade (run signoff-12) |
|---|---|---|
| queue read, macro to capture register | -0.044 ns; macro clock 2.260 ns, capture clock 1.989 ns (early) | +0.064 ns; macro clock 2.083 ns, capture clock 1.958 ns (early) |
| lane search, capture register to first lane stage | -0.020 ns; launch 2.157 ns, capture 1.858 ns (early) | +0.317 ns; launch 2.114 ns, capture 2.009 ns (early) |

The table gives the grade's targets, every one measured on the grade's
final database of run signoff-12 (commit bf1d36f, six threads, on run
signoff-11's stages from an empty build folder at commit 6b7aece) unless
the row names another run; `runs/signoff.csv` holds its recorded figures
under `rlw_engine_125`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core_clk period | 8.0 ns, 0.24 ns setup uncertainty | SDCs, synthesis (`abc -D 8000`) and design description at 8.0 ns; sdc group 24 of 24 | signoff-12, early-125 | met |
| sign-off setup, both modes, every corner | 0 | +0.064 ns (func, slow: the queue read path); shift +6.082 ns | signoff-12 | met |
| sign-off hold, both modes, every corner | 0 | +0.033 ns (fast) | signoff-12 | met |
| flow against sign-off timing | setup within 25 ps | repair rounds +0.064 and +0.033 ns, sign-off +0.064 and +0.033 ns | signoff-12 | met |
| sustained throughput at 8.0 ns | at most 512 core cycles per full row | 512 | signoff-12, bench-125 | met |
| pixel FIFO underruns, sustained workload at 8.0 ns | 0 | 0 | signoff-12, bench-125 | met |
| bench, coverage, mutants (grade's copy) | pass; 90%; 85% and 70% | 17 of 17 items; 100% lines and branches; 93.3% and 95.0% | signoff-12 | met |
| insertion delay, each domain, routed, slow | at most 2.7 ns | core 2.457, pix 1.417, hclk 0.855 ns | signoff-12 | met |
| skew, each domain, SRAM pins included | at most 0.6 ns | core 0.461 (1.996 to 2.457), pix 0.169, hclk 0.112 ns | signoff-12 | met |
| queue macro clock pins (G4) | about 2.05 ns, capture registers held | 2.019 to 2.083 ns; capture registers 2.108 to 2.248 ns (2.145 to 2.269 in revision 2) | signoff-12 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.854, 0.921, 0.880, 0.890 ns | signoff-12 | met |
| enable setup at 8.0 ns, slow; enable hold, fast | at least 0 | 5.592, 5.231, 5.585, 5.270 ns (budgets 6.141, 6.114, 6.155, 6.087); 0.631, 0.734, 0.629, 0.704 ns | signoff-12 | met |
| core_clk flops behind a regional gate | at least 90% | 92.4% | signoff-12 | met |
| clocks (port registers, clock-pin slew) | sign-off group | 22 of 22; port register skew 0.151 ns at most, 124.0 ps | signoff-12 | met |
| electrical (slew, load, fanout) | sign-off group | 19 of 19 (15 of 19 in run signoff-11) | signoff-12 | met |
| static IR drop | at most 3% per rail | 0.159% (1.91 mV) | signoff-12 | met |
| LVS, DRC | clean, no waiver | pass; DRC density not checked by the command | signoff-12 | met, density for the chip |
| antenna, structure, crossings, equivalence, gate simulation, routing, grid, macros | sign-off groups | pass | signoff-12 | met |
| pins, pin order, sides, die equal to revision 2's | equal | 247 pins and the die equal (`make check-pins-125`; the moved-pin copy fails) | signoff-12 | met |
| own checks: floorplan, scan shift, clock and trunk reports, four-state | all items | all pass; 8 chains, longest 816 flops | signoff-12 | met |
| standard cells | limit 62,000 | 37,075 without buffers and ties; 47,870 placed | signoff-12 | met |
| outline, utilization | die at most 2,782,434 um2, aspect 1.49 to 1.51 | 2,782,433 um2, 1.4996; 59.2% | signoff-12 | met |
| power | reported | 24.11 mW at typical on the workload run | signoff-12 | . |
| hand-off views of the grade | within 2% of the period | 6 Liberty views within 0.002 ns, LEF pins 247 of 247, `VIEWS PASS` (`make views-125`, `make check-views-125`, each view in a session of its own) | signoff-12 | met |

## Release

Each release is named by its commit, so that it is found from the history
alone; the tags name the same commits where the checkout has them.

| release | commit | tag | content | state |
|---|---|---|---|---|
| 1.0 | 111a715 | v1.0 | revision 1, run signoff-2 | not signed off: electrical was open |
| 1.1 | ed97717 | v1.1 | revision 1, run signoff-6 | signed off; `--release` SIGNOFF PASS, 30 groups |
| 1.2 | 77443cd | v1.2 | revision 2 (ECO), run signoff-9 | signed off; `--release` SIGNOFF PASS, 31 groups |
| 1.3 | e40a644 | v1.3 | revision 1 and 2 at 115 MHz (run signoff-10) and the 125 MHz grade (run signoff-12) | signed off; `--release` SIGNOFF PASS, 30 groups |

Release 1.1 goes out from the final database of run signoff-6; run
signoff-8 made the same database from an empty build folder at commit
ed97717, and run signoff-10 at commit dc91ba2. `signoff run
signoff/rlw_engine.toml --release` on run signoff-6's database ended
SIGNOFF PASS, 30 groups passed (runs/signoff_6.rst). Release 1.0 was not
signed off: electrical was open.

Release 1.2 is revision 2, from the revision 2 database of run signoff-9.
`signoff run signoff/rlw_engine_eco.toml --release` on that database ended
**SIGNOFF PASS rlw_engine_eco: 31 passed** (record 18 of 18; rebuilt,
levels and faults not applicable).

Release 1.3 is revision 1 and revision 2 at 115 MHz, made again by run
signoff-10 (both earlier releases at one commit, equal to run signoff-9),
and the 125 MHz grade from run signoff-12's database. `signoff run
signoff/rlw_engine_125.toml --release` on that database (at commit
0b041f0, whose grade stages' inputs are those of runs signoff-11 and
signoff-12) ended **SIGNOFF PASS rlw_engine_125: 30 passed** (record 18 of
18; frozen, rebuilt, levels and faults not applicable). The part 2 runs of
both earlier releases stand for it, since no later commit changes an input
of their stages. The release is commit e40a644 (message "Release 1.3"), which carries
this record.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the plan: units, pipeline, memories, clocks, gating, floorplan, scan |
| doc/interface.rst | ports, registers and behaviour, enough to verify from |
| doc/design_review.rst | review cases of the plan and the test that covers each |
| doc/integration.rst | pins, clocks, budgets, resets, scan, power, views and risks for chip integration |
| runs/runs.rst | table of flow runs, with a record of each that decided something |
| runs/signoff_6.rst | the signed-off run: stage figures, sign-off lines, worst paths, own checks, views |
| runs/signoff_5.rst | the run from an empty build folder before the incremental ECO stage |
| runs/signoff_2.rst | the release 1.0 run (not signed off) |
| runs/eco_stage.rst | the incremental ECO trials |
| runs/eco_rev2.rst | revision 2 as a functional ECO: cones, patch, routing, repair rounds, failures |
| runs/signoff_8.rst | release 1.1 from an empty build folder |
| eco/ | revision 2: RTL and bench patches, cone comparison, ECO stage scripts, make rules |
| runs/grade_125.rst | the 125 MHz grade: build settings, trials, both releases made again, the grade's sign-off |
| doc/layout_route_125.png | the 125 MHz grade's routed layout (run signoff-12, `make picture-125`) |
| grade125/ | the 125 MHz grade: build settings, make rules, repair rounds, design description setter, patch folder (empty) |
| runs/signoff.csv | figures of each recorded sign-off run (written by `signoff run --record`) |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, SymbiYosys with Yices (the mutant proofs),
KLayout, GNU make and Python 3, the open flow's IHP SG13G2 platform
Liberty in `$FLOW_HOME` (which sign-off also reads), and the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`.

## Test command

`.ci/run` installs what it needs and runs `make ci`, which runs these
targets side by side (`make -j 5`): the flow through placement at six
threads beside three sign-off runs of three jobs each, which fits the
machine's 15 cores, and the checks on the placed database once placement
is done:

1. `signoff run signoff/rlw_engine.toml --only lock,design,bench` (`make bench`),
   `signoff run signoff/rlw_engine_eco.toml --only lock,design,bench,coverage,mutants`
   on the patched copy of revision 2 (`make eco-test`), and
   `signoff run signoff/rlw_engine_125.toml --only lock,design,bench` on
   the 125 MHz grade's copy with core_clk at 8.0 ns (`make bench-125`)
2. the flow through placement (`make place`: synthesis, floorplan, grid,
   scan, placement), which stops on an illegal or overlapping macro, a port
   without a side or an unconnected supply pin
3. `signoff run signoff/rlw_engine.toml --early build/rlw_engine/3_place.odb`,
   which fails on an unconstrained endpoint or a constraint that matches
   nothing, and `signoff run signoff/rlw_engine_125.toml --early` on the
   grade's synthesized netlist (`make early-125`), which holds the grade's
   constraints to its limits at 8.0 ns
4. the floorplan and scan target check and the scan shift simulation on the
   placed database, and the four-state reset check on the synthesized
   netlist, each also run on a damaged copy that it must fail, and the
   floorplan check with the grade's settings and outline limits
   (`make check-floorplan-125`)

CI passed alone in 16.3 minutes (977 s) at commit 0b041f0 (run ci-2:
`.ci/run` in a fresh checkout with an empty build folder, with no other
run on the machine). Before it, run ci-1 passed in 21 minutes at commit
b4264a4 at nice 10 beside two layout runs.

`make signoff` runs every stage to GDS (synthesis, floorplan, grid,
placement with scan, clock trees, tree balance on global routes, global
route with repair, detailed route, ECO with only the touched and the trunk
nets routed again, finish), then the own checks
(floorplan check, scan shift on the routed netlist, clock report and trunk
report each with their failing cases, four-state reset) and the whole
sign-off with `--record`. A failed own check does not hold back the
sign-off run, and still fails the target. Each stage reruns only when the
content of its inputs changes. After it, `make views`, `make check-views`
and `make check-views-bad` write and check the hand-off views,
`make clock-corners` reports the clocks at the typical and fast corners,
and `make prove-mutants` and `make prove-mutants-bad` run the mutant proofs.

`make signoff-eco` builds the base if needed, runs `make eco` (patched copy,
synthesis, cones, patch, route, repair rounds, finish into
`build/rlw_engine_eco`), checks the `[frozen]` table against the patch
stage's lists (and fails on a table with one name left out), runs the own
checks on the revision 2 database and `signoff run
signoff/rlw_engine_eco.toml --record`. `make eco-views` and
`make eco-check-views` write and check its hand-off views.
