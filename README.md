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

The picture is the routed base of run signoff-15, drawn by
`make picture-routed` (`scripts/layout_picture.tcl`).

## Status

Two revisions and two speed grades stand in this repository. Revision 1 is
the frozen design (`rtl/`, `tb/`, the flow). Revision 2 is a functional ECO
on revision 1's signed-off database: its RTL and bench changes are patches
in `eco/` that make applies to a copy, `make eco` patches the routed
database, and `signoff/rlw_engine_eco.toml` signs it off with the same
limits, a `[frozen]` table and its own goals. The 125 MHz grade is
revision 2's RTL implemented a second time with `core_clk` at 8.0 ns by
the same flow, with its build settings in `grade125/` (`make signoff-125`,
`signoff/rlw_engine_125.toml`).

| build | revision | core_clk | release | configuration | state |
|---|---|---|---|---|---|
| `build/rlw_engine` | 1 | 115 MHz, 8.695 ns | 1.4 | `signoff/rlw_engine.toml` | release 1.4 signed off (run signoff-15); the mend of commit 68df7c9 not yet laid out |
| `build/rlw_engine_eco` | 2 (ECO on 1) | 115 MHz, 8.695 ns | 1.4 | `signoff/rlw_engine_eco.toml` | release 1.4 signed off (run signoff-15); the mend of commit 68df7c9 not yet laid out |
| `build/rlw_engine_125` | 2 | 125 MHz, 8.0 ns | 1.4 | `signoff/rlw_engine_125.toml` | release 1.4 signed off (run signoff-14); the mend of commit 68df7c9 not yet laid out |

**UNDERRUN_COUNT read at a pixel reset (commit 68df7c9, not yet laid
out).** The read data register took the underrun count from flops that
the pixel reset clears at once, so a read whose data phase met the reset
could return a value the count never held (65,535 in revision 2). The
count, its hclk synchronizer and copies now have no asynchronous reset:
the count clears at a `pix_clk` edge, and one flop on the carried pixel
reset holds the reading at 0 while it clears (Specification, section
4.3). `make check-resets` with this commit's waivers fails on the design
before it (`hrdata` from the synchronizer) and passes after it in all
three builds. The signed-off databases below are release 1.4's, made
before the mend; run signoff-16 lays all three builds out again, and the
figures of the tables below are release 1.4's until it lands.

**Reset crossings mended in every build (release 1.4).** A reset clears its
flops at once, on paths of different delay, and four places let flops or an
SRAM that a reset does not clear take such flops' outputs: the room flag
into the rasterizer at a pixel reset, the panel start and settings at an
hresetn, the mesh SRAM's pins at a core reset or hresetn, and the AHB
slave's response at a core reset. The order error count's crossing bound
also let four steps fall between two hclk samples. Commit 99b2172 mends the
RTL and gives the count its own bound (5.5 ns at 115 MHz, 3.5 ns at
125 MHz), and `make check-resets` traces every flop, SRAM pin and clock
gate enable of a build's synthesized netlist to the resets that clear its
sources: it fails on the design before the mend (148 crossing groups,
each of the four cases among them) and passes after it, every remaining
crossing waived with its reason in `constraints/reset_crossings.txt`
(runs/reset_crossings.rst, doc/design_review.rst section 5). The RTL is
changed in `rtl/`, so every build was laid out again.

Run signoff-14 made the three builds in one build folder started empty,
the base at eight threads and the grade at six. Its first pass found two
faults of the flow, each fixed and the base made again from its first
stage: the flow's single ECO round left one load miss on the base
(1.1 fF over on a capture flop), so repair rounds on the routed database
became a stage of every build (`flow/repair_rounds.tcl`, the grade's
script); and one tree group of queue capture registers spanned the
blockage between the queue pairs, which put the base's core_clk insertion
at 2.732 ns against 2.7 ns, so every build now splits such groups (the
grade already did). The base's sign-off then ended **SIGNOFF PASS rlw_engine: 29 passed**
(setup +0.587 ns, hold +0.038 ns) and revision 2's, on that base, **SIGNOFF
PASS rlw_engine_eco: 30 passed** (setup +0.587 ns, hold +0.044 ns, frozen 7
of 7, goals 9 of 9), every own check passing but the clock report, whose
core_clk skew is 0.648 ns on the base and 0.647 ns on revision 2 against
0.6 ns: two lane flops on a leaf of their own arrive 0.13 ns before every
other sink. The grade's sign-off ended **SIGNOFF PASS
rlw_engine_125: 29 passed** with setup +0.061 ns and hold +0.020 ns at
8.0 ns and every own check passing. The grade's stages ran at commits
7eb64c9 to d0eeb44, whose stage inputs are equal; commit 6d346df then set
the default of `tree_split_groups` to 1, which the grade's settings already
set, so the grade's settings are unchanged in value but its input stamps
differ, and `make signoff-125` at a later commit lays it out again.

**Run signoff-15 closes the 115 MHz builds' skew.** Commit 4002abb adds a
stage on the routed database that pads clock nets whose sinks arrive too
early for the skew limit (`flow/skew_pads.tcl`): two pads on one leaf.
Run signoff-15 ran it on run signoff-14's base (stages through the repair
rounds unchanged), then revision 2 on that base: **SIGNOFF PASS
rlw_engine: 29 passed** and **SIGNOFF PASS rlw_engine_eco: 30 passed**,
core_clk skew 0.519 and 0.521 ns, and every own check passing on both.

The table gives revision 1's targets, every one measured on the base
database of run signoff-15 (commit 4002abb: run signoff-14's base stages
through the repair rounds, then the clock pad stage and finish) unless the
row names another run; `runs/signoff.csv` holds its recorded figures under
`rlw_engine`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at most 512 core cycles per full row | 512 | signoff-15, bench +test=throughput | met |
| pixel FIFO underruns, sustained workload | 0 | 0 | signoff-15, bench +test=workload | met |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants caught | 16 of 16 items; 99.7% lines, 99.7% branches; 28 of 30, 19 of 20 | signoff-15 | met |
| surviving mutants | a test or a proof for each | 3 proved equivalent (`make prove-mutants`, fails on non-equivalent mutants with `make prove-mutants-bad`) | commit 0520d08 | met |
| reset crossings (own check) | every crossing cleared by the same reset or waived with a reason | 123 groups, all waived; 148 groups, 52 not waived, on the netlist before the mend | signoff-15 | met |
| order error count bound (own check) | at most three steps between two hclk samples | 5.5 ns, three steps; 8.6 ns gives four and fails | signoff-15 | met |
| standard cells | plan about 31,000 (limits: 62,000, bar 93,000) | 36,825 without buffers and ties; 46,027 synthesized, 48,042 routed | signoff-15 | over the plan, under the limit |
| outline | die at most 2,782,434 um2, core aspect 1.49 to 1.51 | 2,782,433 um2, 1.4996 (2,023.68 x 1,349.46 um) | signoff-15 | met |
| utilization | reported | 55.8% at the floorplan, 57.3% placed, 59.3% routed | signoff-15 | . |
| floorplan and scan targets (own check) | all items | pass | signoff-15 | met |
| scan shift through every chain (own check) | every chain in order | 8 chains, longest 817 flops, routed netlist | signoff-15 | met |
| no unknown control output after reset (own check, Icarus) | none | pass on the routed netlist | signoff-15 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.861, 0.920, 0.871, 0.904 ns | signoff-15 | met |
| enable setup of each regional gate, slow (trunk report) | at least 0 | 6.186, 5.964, 5.860, 6.350 ns | signoff-15 | met |
| enable hold of each regional gate, fast (trunk report) | at least 0 | 0.659, 0.709, 0.714, 0.601 ns | signoff-15 | met |
| core_clk flops behind a regional gate | at least 90% | 92.3% | signoff-15 | met |
| insertion delay, each domain, routed, slow | at most 2.7 ns | core 2.527, pix 1.416, hclk 0.902 ns | signoff-15 | met |
| skew, each domain, SRAM pins included, routed | at most 0.6 ns | core 0.519 (2.009 to 2.527), pix 0.170, hclk 0.094 ns; 0.648 ns in run signoff-14, before the clock pads | signoff-15 | met |
| sign-off setup, both modes, every corner | 0 | +0.587 ns (func, slow); shift +6.849 ns | signoff-15 | met |
| sign-off hold, both modes, every corner | 0 | +0.038 ns (fast) | signoff-15 | met |
| flow against sign-off timing | setup within 25 ps | equal to the picosecond (clock pad stage and sign-off both +0.587 and +0.038 ns) | signoff-15 | met |
| clocks (port registers, clock-pin slew) | sign-off group | 22 of 22; port register skew 0.197 ns at most, clock-pin slew 96.8 ps | signoff-15 | met |
| electrical (slew, load, fanout) | sign-off group | 19 of 19 items pass; worst load 63.27 fF against 64 fF (a FIFO SRAM output) | signoff-15 | met |
| antenna, structure, crossings, equivalence, gate simulation | sign-off groups | pass | signoff-15 | met |
| LVS, DRC | clean, no waiver | pass; DRC density not checked by the command | signoff-15 | met, density for the chip |
| static IR drop | at most 3% per rail | 0.145% (VSS, 1.73 mV), 0.078% (VDD) | signoff-15 | met |
| power | reported | 23.07 mW at typical on the workload run | signoff-15 | . |
| hand-off views | built, agreeing with flat timing within 2% of the period | 6 Liberty views within 0.002 ns, LEF pins 247 of 247 (`make check-views`; the damaged copy fails) | signoff-15 | met |
| ECO stage and repair rounds | incremental: only touched nets routed again | ECO stage: 123 cells, 274 nets routed again (30 of them the trunk), 48,010 kept, 0 router markers, 9.1 minutes; repair rounds: clean at round 1; clock pads: 2 on one leaf, 33 nets routed again (30 trunk), 0 markers | signoff-15 | met |

### Closed
- Specification, interface, design reviews (R1 to R11, S1 to S4, T1 to
  T13 of the lane search split, G1 to G4 of the grade, X1 to X5 of the
  reset crossings), reference model, RTL, testbench with eleven runs,
  coverage and mutants in CI, mutant survivors proved equivalent.
- Reset crossings: every flop, SRAM pin and clock gate enable of each
  build's netlist is cleared by the resets that clear its sources or has a
  waiver with a reason, and the order error count has a bound that keeps
  three steps (runs/reset_crossings.rst).
- The lane search split, every stage timed with sign-off's corners and
  views, leaf gates cloned by size and across gaps, electrical repair on
  the global routes, and the incremental ECO stage (runs/signoff_6.rst,
  runs/electrical.rst, runs/eco_stage.rst).
- Repair rounds on the routed database run in every build until slew,
  load and fanout are clean, tree groups that span a gap are split in
  every build, and early clock leaves get pads on the routed database.
- Trunk report and enable budget, integration notes, hand-off views and
  their check.
- CI runs its targets side by side and checks the grade, the reset
  crossings and the count bound.

### Open
- The 115 MHz builds' signed-off databases come from run signoff-15 in
  run signoff-14's build folder, with the base's stages through the repair
  rounds taken from run signoff-14 (equal by content) and only the clock
  pad stage, finish, revision 2's ECO stages and the checks run again; no
  single run made them from an empty folder. The grade's own rules end
  with the repair rounds in its folder and have no clock pad stage (its
  skew is 0.429 ns).
- The grade's stages ran at commits 7eb64c9 to d0eeb44; commit 6d346df set
  the default of `tree_split_groups` that the grade's settings already set,
  so the grade's stage stamps differ from the final commit's while its
  settings do not, and a `make signoff-125` at the final commit lays the
  grade out again. Its views, clock corners and picture were made by the
  same make rules with the rules' stage prerequisites left out.
- The mend of commit 68df7c9 is not yet in a signed-off database
  (`signoff/pending`).
- Reset crossings: three waivers rest on a copy that a reset can mix but
  that is never used (the panel settings copy, the mesh access fields, the
  mesh read word). No timing
  simulation sweeps a reset across a capturing edge; the netlist check and
  its written reasons stand for it. The bench never meets a core reset in
  the slave's PHASE_DONE state (`rlw_ahb_regs.sv`, three uncovered lines).
- `flow/repair_rounds.tcl` repeats revision 2's rounds loop in
  `eco/repair.tcl` and the ECO repair set-up of `flow/eco_lib.tcl`, and it
  and `flow/skew_pads.tcl` repeat the stage header of the flow scripts
  (`duplicates` lists these pairs); `scripts/compare_builds.py` and
  `scripts/compare_pins.py` share one report shape, and the two step flops
  of `rtl/rlw_ahb_regs.sv` have one shape with different resets.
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

The table gives revision 2's targets, every one measured on the revision
2 database of run signoff-15 (on the base of the same run, commit
4002abb) unless the row
names another run; `runs/signoff.csv` holds its recorded figures under
`rlw_engine_eco`.

| target | limit or goal | measured | run | state |
|---|---|---|---|---|
| changed inputs found | every register input and gate enable | 16 register inputs, 2 new (the flag), 0 gate enables; 1,288 more equal by proof | signoff-15 | . |
| cells_moved | 0 | 0 | signoff-15 | met |
| cells_added | at most 450 | 365: 337 by the patch (336 cone cells and the flag), 28 by the repair | signoff-15 | met |
| cells_removed | at most 200 | 170 | signoff-15 | met |
| cells_resized | reported | 0 | signoff-15 | . |
| nets_rerouted | at most 1,500 | 862 | signoff-15 | met |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | 7 of 7 items pass | signoff-15 | met |
| sustained throughput, underruns on the workload | 512 cycles a row, 0 | 512, 0 | signoff-15 | met |
| bench, coverage, mutants (patched copy) | pass; 90% lines and branches; 85% and 70% caught | 17 of 17 items; 99.7% and 99.7%; 28 of 30, 19 of 20 | signoff-15 | met |
| new run on the base RTL | fails | every run fails on the ID, the new run on the count (runs/eco_rev2.rst, section 7) | bench patch on the base RTL | met |
| gate simulation of every run on the ECO netlist, equivalence (case E1) | pass | 24 of 24; equiv 6 of 6 | signoff-15 | met |
| reset crossings (own check) | every crossing cleared by the same reset or waived with a reason | 125 groups, all waived (`make check-resets-eco`) | signoff-15 | met |
| standard cells | limit 62,000 | 36,823 without buffers and ties; 48,237 routed | signoff-15 | met |
| outline, utilization | die at most 2,782,434 um2 | 2,782,433 um2, aspect 1.4996; 59.3% | signoff-15 | met |
| own checks: floorplan, scan shift, trunk report, four-state | all items | all pass; 8 chains, hclk chain 249 flops | signoff-15 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.866, 0.926, 0.864, 0.896 ns | signoff-15 | met |
| enable setup, slow; enable hold, fast | at least 0 | 6.182, 5.962, 5.881, 6.335 ns; 0.661, 0.708, 0.713, 0.610 ns | signoff-15 | met |
| core_clk flops behind a regional gate | at least 90% | 92.3% | signoff-15 | met |
| insertion delay, slow | at most 2.7 ns | core 2.523, pix 1.416, hclk 0.895 ns | signoff-15 | met |
| skew, SRAM pins included | at most 0.6 ns | core 0.521 (2.001 to 2.523), pix 0.169, hclk 0.105 ns; 0.647 ns in run signoff-14, before the base's clock pads | signoff-15 | met |
| sign-off setup, both modes, every corner | 0 | +0.587 ns (func, slow); shift +6.842 ns | signoff-15 | met |
| sign-off hold, both modes, every corner | 0 | +0.043 ns (fast) | signoff-15 | met |
| clocks (port registers, clock-pin slew) | sign-off group | 22 of 22; port register skew 0.191 ns at most, 96.8 ps | signoff-15 | met |
| electrical | sign-off group | 19 of 19 | signoff-15 | met |
| antenna, structure, crossings, routing | sign-off groups | pass | signoff-15 | met |
| LVS, DRC | clean, no waiver | pass; DRC density not checked by the command | signoff-15 | met, density for the chip |
| static IR drop | at most 3% per rail | 0.145% (1.73 mV) | signoff-15 | met |
| power | reported | 23.08 mW at typical on the workload run | signoff-15 | . |
| hand-off views of revision 2 | within 2% of the period | 6 Liberty views within 0.002 ns, LEF pins 247 of 247, `VIEWS PASS` | signoff-15 | met |
| ECO stage time at seven threads | reported | patch route 8.6 min, repair 7.9 min (two rounds) | signoff-15 | . |

## Speed grade 125

The 125 MHz grade is revision 2's RTL built again by the flow with
`core_clk` at 8.0 ns (runs/grade_125.rst). `make signoff-125` copies the
source, applies `eco/*.patch` (and `grade125/patches/*.patch`, of which
there are none), sets the copy's `core_clk` period to 8.0 ns, and runs every
stage into `build/rlw_engine_125` with `grade125/settings.tcl` as the
build's settings: the SDC period, crossing bound and synthesis target at
8.0 ns, the eight queue macro clock pins on a branch of their own from the
queue gate with a routed target of 2.05 ns, and tree groups split at the
SRAM strips. After the flow's ECO stage, the flow's repair rounds
(`flow/repair_rounds.tcl`) and finish stage write the final files into
`build/rlw_engine_125/rounds`. It then runs the own
checks on the grade's databases, compares
its pins and die with revision 2's DEF (`make check-pins-125`, which fails
on a copy with one pin moved) and runs `signoff run
signoff/rlw_engine_125.toml --record`. `make views-125` and
`make check-views-125` write and check its hand-off views, and
`make paths-125` reports the queue read path and the lane search path of
the grade and of revision 2's database timed at 8.0 ns.

![routed layout of the 125 MHz grade](doc/layout_route_125.png)

The picture is the grade's final database of run signoff-14, drawn by
`make picture-125` (`scripts/layout_picture.tcl`).

No grade patch was needed. The worst path of run signoff-14 is the lane
search path, from a queue capture register to the first lane stage
(+0.061 ns); the queue read path, which the early queue macro clocks
serve, is no longer the worst.

The table gives the grade's targets, every one measured on the grade's
final database of run signoff-14 (six threads, from an empty build folder,
stages at commits 7eb64c9 to d0eeb44) unless the row names another run;
`runs/signoff.csv` holds its recorded figures under `rlw_engine_125`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core_clk period | 8.0 ns, 0.24 ns setup uncertainty | SDCs, synthesis (`abc -D 8000`) and design description at 8.0 ns; sdc group 24 of 24 | signoff-14 | met |
| order error count bound | at most three steps between two hclk samples | 3.5 ns, three steps (`make check-count-bound-125`) | signoff-14 | met |
| reset crossings (own check) | every crossing cleared by the same reset or waived with a reason | 125 groups, all waived (`make check-resets-125`) | signoff-14 | met |
| sign-off setup, both modes, every corner | 0 | +0.061 ns (func, slow: the lane search path); shift +5.811 ns | signoff-14 | met |
| sign-off hold, both modes, every corner | 0 | +0.020 ns (fast) | signoff-14 | met |
| flow against sign-off timing | setup within 25 ps | repair rounds +0.061 and +0.020 ns, sign-off +0.061 and +0.020 ns | signoff-14 | met |
| sustained throughput at 8.0 ns | at most 512 core cycles per full row | 512 | signoff-14 | met |
| pixel FIFO underruns, sustained workload at 8.0 ns | 0 | 0 | signoff-14 | met |
| bench, coverage, mutants (grade's copy) | pass; 90%; 85% and 70% | 17 of 17 items; 99.7% lines, 99.7% branches; 93.3% and 95.0% | signoff-14 | met |
| insertion delay, each domain, routed, slow | at most 2.7 ns | core 2.449, pix 1.474, hclk 0.950 ns | signoff-14 | met |
| skew, each domain, SRAM pins included | at most 0.6 ns | core 0.429 (2.020 to 2.449), pix 0.388, hclk 0.135 ns | signoff-14 | met |
| queue macro clock pins (G4) | about 2.05 ns, capture registers held | 2.037 to 2.067 ns; capture registers 2.182 to 2.281 ns | signoff-14 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.855, 0.914, 0.878, 0.890 ns | signoff-14 | met |
| enable setup at 8.0 ns, slow; enable hold, fast | at least 0 | 5.610, 5.100, 5.344, 5.831 ns (budgets 6.187, 6.115, 6.176, 6.277); 0.638, 0.748, 0.692, 0.571 ns | signoff-14 | met |
| core_clk flops behind a regional gate | at least 90% | 92.3% | signoff-14 | met |
| clocks (port registers, clock-pin slew) | sign-off group | 22 of 22; port register skew 0.185 ns at most, 98.4 ps | signoff-14 | met |
| electrical (slew, load, fanout) | sign-off group | 19 of 19; worst load 63.06 fF against 64 fF (a FIFO SRAM output) | signoff-14 | met |
| static IR drop | at most 3% per rail | 0.174% (VSS, 2.09 mV), 0.080% (VDD) | signoff-14 | met |
| LVS, DRC | clean, no waiver | pass; DRC density not checked by the command | signoff-14 | met, density for the chip |
| antenna, structure, crossings, equivalence, gate simulation, routing, grid, macros | sign-off groups | pass | signoff-14 | met |
| pins, pin order, sides, die equal to revision 2's | equal | 247 pins and the die equal (`make check-pins-125`; the moved-pin copy fails) | signoff-14 | met |
| own checks: floorplan, scan shift, clock and trunk reports, four-state | all items | all pass; 8 chains, longest 817 flops | signoff-14 | met |
| standard cells | limit 62,000 | 36,823 without buffers and ties; 48,301 placed | signoff-14 | met |
| outline, utilization | die at most 2,782,434 um2, aspect 1.49 to 1.51 | 2,782,433 um2, 1.4996; 59.4% | signoff-14 | met |
| power | reported | 23.67 mW at typical on the workload run | signoff-14 | . |
| hand-off views of the grade | within 2% of the period | 6 Liberty views within 0.002 ns, LEF pins 247 of 247, `VIEWS PASS` | signoff-14 | met |

## Release

Each release is named by its commit, so that it is found from the history
alone; the tags name the same commits where the checkout has them.

| release | commit | tag | content | state |
|---|---|---|---|---|
| 1.0 | 111a715 | v1.0 | revision 1, run signoff-2 | not signed off: electrical was open |
| 1.1 | ed97717 | v1.1 | revision 1, run signoff-6 | signed off; `--release` SIGNOFF PASS, 30 groups |
| 1.2 | 77443cd | v1.2 | revision 2 (ECO), run signoff-9 | signed off; `--release` SIGNOFF PASS, 31 groups |
| 1.3 | e40a644 | v1.3 | revision 1 and 2 at 115 MHz (run signoff-10) and the 125 MHz grade (run signoff-12) | signed off; `--release` SIGNOFF PASS, 30 groups |
| 1.4 | ca0765d | v1.4 | the reset crossing mends in revision 1 and revision 2 (run signoff-15) and the 125 MHz grade (run signoff-14) | signed off; `--release` SIGNOFF PASS, 30, 31 and 30 groups |

Releases 1.1 to 1.3 carry the reset crossing faults X1 to X5 of the
design review (section 5), which release 1.4 is to mend. Its databases are
run signoff-15's (115 MHz) and run signoff-14's (125 MHz). `signoff run
--release` on them (run release-14, at commit eab12f2, each with its own
output folder) ended **SIGNOFF PASS rlw_engine: 30 passed**, **SIGNOFF PASS
rlw_engine_eco: 31 passed** and **SIGNOFF PASS rlw_engine_125: 30 passed**,
each with record 18 of 18. The release is commit ca0765d (message
"Release 1.4"), which carries this record.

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
| runs/reset_crossings.rst | the reset crossing faults, their mends, the netlist check and the count bound, run signoff-14 |
| doc/layout_route_125.png | the 125 MHz grade's routed layout (run signoff-14, `make picture-125`) |
| grade125/ | the 125 MHz grade: build settings, make rules, design description setter, patch folder (empty) |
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
5. the reset crossing check on the synthesized netlists of the base,
   revision 2 and the grade (`make check-resets`, `check-resets-eco`,
   `check-resets-125`), which fails without its waivers
   (`check-resets-bad`), and the order error count's crossing bound at
   both periods (`make check-count-bound`, `check-count-bound-125`), which
   fails on the constraints without that bound (`check-count-bound-bad`)

CI passed in 13.6 minutes (814 s) at commit c3c5f64 (run ci-3: `.ci/run`
at nice 10 in a fresh checkout with an empty build folder, beside run
signoff-15's layout and sign-off). Before the reset crossing checks, run
ci-2 passed alone in 16.3 minutes at commit 0b041f0.

`make signoff` runs every stage to GDS (synthesis, floorplan, grid,
placement with scan, clock trees, tree balance on global routes, global
route with repair, detailed route, ECO with only the touched and the trunk
nets routed again, repair rounds on the routed database until slew and
load are clean, clock pads for core_clk sinks that arrive too early for
the skew limit, finish), then the own checks
(floorplan check, scan shift on the routed netlist, clock report and trunk
report each with their failing cases, four-state reset, reset crossings,
order error count bound) and the whole sign-off with `--record`. A failed own check does not hold back the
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
