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

The picture is the routed base of run signoff-18, drawn by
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
| `build/rlw_engine` | 1 | 115 MHz, 8.695 ns | 1.6 | `signoff/rlw_engine.toml` | signed off (run signoff-18) |
| `build/rlw_engine_eco` | 2 (ECO on 1) | 115 MHz, 8.695 ns | 1.6 | `signoff/rlw_engine_eco.toml` | signed off (run signoff-18) |
| `build/rlw_engine_125` | 2 | 125 MHz, 8.0 ns | 1.6 | `signoff/rlw_engine_125.toml` | signed off (run signoff-18) |

Run signoff-18 laid the three builds out from one empty build folder at
commit 023edd7: the base at eight threads and the grade at six, then
revision 2 on that base at six. Later commits change no file that a stage
stamp names, so every stamp matches the final commit and `make` runs no
stage in any of the three builds (runs/antenna_gds.rst, section 8). In
each build every own check passes, the GDS antenna check with 0 markers,
and the hand-off views agree with flat timing: **SIGNOFF PASS rlw_engine:
29 passed**, **SIGNOFF PASS rlw_engine_eco: 30 passed** and **SIGNOFF PASS
rlw_engine_125: 29 passed** (`--record`). Release 1.6 carries these three
databases (section Release).

The table gives revision 1's targets, every one measured on the base
database of run signoff-18 unless the row names another run;
`runs/signoff.csv` holds its recorded figures under `rlw_engine`, and
runs/antenna_gds.rst, section 7, records the run.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained throughput | at most 512 core cycles per full row | 512 | signoff-18, bench +test=throughput | met |
| pixel FIFO underruns, sustained workload | 0 | 0 | signoff-18, bench +test=workload | met |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants caught | 16 of 16 items; 99.7% lines, 99.7% branches; 28 of 30, 19 of 20 | signoff-18 | met |
| surviving mutants | a test or a proof for each | 3 proved equivalent (`make prove-mutants`, fails on non-equivalent mutants with `make prove-mutants-bad`) | commit 68df7c9 | met |
| reset crossings (own check) | every crossing cleared by the same reset or waived with a reason | 123 groups, all waived; on the design before the mend (commit bce5427) 4 of 123 not waived, `hrdata` among them | signoff-18 | met |
| order error count bound (own check) | at most three steps between two hclk samples | 5.5 ns, three steps; 8.6 ns gives four and fails | signoff-18 | met |
| antenna ratios in the GDS, SRAMs included (own check) | no marker of the kit's rules, counted from the metal that joins a diffusion | 31 rules, 0 markers (`make check-antenna-gds`, 16.3 min at three threads); 20 markers on the base of commit 9831387 (run signoff-17-old), 7 on the bad GDS | signoff-18 | met |
| antenna diode beside each SRAM input and each gate that an SRAM output drives (antenna fault report) | a diode of its own within 50 um of each pin | 1,774 of 2,244 pins have no diode within 50 um, 1,669 of them no diode on their net | signoff-18 | miss |
| driver or diode within 50 um of each such pin (flow rule; `make check-macro-diodes`) | every pin | 295 of 2,244 pins have their nearest driver or diode beyond 50 um (218 SRAM inputs driven by a tie cell of their own, 77 pins whose diode stands off), the farthest 165.9 um; every pin has its driver, its own tie or a diode on its net, which is the check's pass rule (its copy without one input's diodes fails) | signoff-18 | miss |
| standard cells | plan about 31,000 (limits: 62,000, bar 93,000) | 36,680 without buffers and ties; 45,916 synthesized, 48,125 routed with the macros, of them 745 antenna diodes | signoff-18 | over the plan, under the limit |
| outline | die at most 2,782,434 um2, core aspect 1.49 to 1.51 | 2,782,433 um2, 1.4996 (2,023.68 x 1,349.46 um) | signoff-18 | met |
| utilization | reported | 55.8% at the floorplan, 57.3% placed; routed cell area 745,002 um2, 59.3% with the macros | signoff-18 | . |
| floorplan and scan targets (own check) | all items | pass | signoff-18 | met |
| scan shift through every chain (own check) | every chain in order | 8 chains, longest 817 flops, routed netlist | signoff-18 | met |
| no unknown control output after reset (own check, Icarus) | none | pass on the routed netlist | signoff-18 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.863, 0.917, 0.872, 0.896 ns | signoff-18 | met |
| enable setup of each regional gate, slow (trunk report) | at least 0 | 6.283, 6.059, 5.988, 6.288 ns | signoff-18 | met |
| enable hold of each regional gate, fast (trunk report) | at least 0 | 0.631, 0.675, 0.694, 0.635 ns | signoff-18 | met |
| core_clk flops behind a regional gate | at least 90% | 92.3% | signoff-18 | met |
| insertion delay, each domain, routed, slow | at most 2.7 ns | core 2.461, pix 1.348, hclk 0.856 ns | signoff-18 | met |
| skew, each domain, SRAM pins included, routed | at most 0.6 ns | core 0.440 (2.021 to 2.461), pix 0.122, hclk 0.076 ns; the clock pad stage found nothing to pad | signoff-18 | met |
| sign-off setup, both modes, every corner | 0 | +0.324 ns (func, slow); shift +6.863 ns | signoff-18 | met |
| sign-off hold, both modes, every corner | 0 | +0.028 ns (fast) | signoff-18 | met |
| flow against sign-off timing | setup within 25 ps | equal to the picosecond (repair rounds and sign-off both +0.324 and +0.028 ns) | signoff-18 | met |
| clocks (port registers, clock-pin slew) | sign-off group | 22 of 22; port register skew 0.171 ns at most, clock-pin slew 98.9 ps | signoff-18 | met |
| electrical (slew, load, fanout) | sign-off group | 19 of 19 items pass; worst load 62.57 fF against 64 fF (a FIFO SRAM output) | signoff-18 | met |
| antenna, structure, crossings, equivalence, gate simulation | sign-off groups | pass | signoff-18 | met |
| LVS, DRC | clean, no waiver | pass; DRC density not checked by the command | signoff-18 | met, density for the chip |
| static IR drop | at most 3% per rail | 0.140% (VSS, 1.68 mV), 0.083% (VDD) | signoff-18 | met |
| power | reported | 23.20 mW at typical on the workload run | signoff-18 | . |
| hand-off views | built, agreeing with flat timing within 2% of the period | 6 Liberty views within 0.002 ns (0.02% of the period), LEF pins 247 of 247 (`make views check-views`; the copy with one pin and one arc changed fails) | signoff-18 | met |
| ECO stage and repair rounds | incremental: only touched nets routed again | ECO stage: 149 cells, 300 nets routed again (30 of them the trunk), 47,412 kept, 0 router markers, 11.1 minutes; repair rounds: three, 34 cells, 96 nets routed again, slew, load and fanout clean; clock pads: none | signoff-18 | met |

### Closed
- Specification, interface, design reviews (R1 to R11, S1 to S4, T1 to
  T13 of the lane search split, G1 to G4 of the grade, X1 to X6 of the
  reset crossings), reference model, RTL, testbench with eleven runs,
  coverage and mutants in CI, mutant survivors proved equivalent.
- Reset crossings: every flop, SRAM pin and clock gate enable of each
  build's netlist is cleared by the resets that clear its sources or has a
  waiver with a reason, and the order error count has a bound that keeps
  three steps (runs/reset_crossings.rst). An UNDERRUN_COUNT read that
  meets a pixel reset returns the count before it or 0, in every build
  (runs/underrun_read.rst).
- Antenna ratios in the GDS, counted with the SRAMs' own metal and gates
  and with a driver or diode only from the metal that joins it: the final
  GDS of each build passes `make check-antenna-gds` with 0 markers
  (runs/antenna_gds.rst).
- All three builds made in one run from an empty build folder at one
  commit (run signoff-18), with every stage stamp equal to the final
  commit's, and their views, pictures and checks made by the make rules.
- The lane search split, every stage timed with sign-off's corners and
  views, leaf gates cloned by size and across gaps, electrical repair on
  the global routes, and the incremental ECO stage (runs/signoff_6.rst,
  runs/electrical.rst, runs/eco_stage.rst).
- Repair rounds on the routed database run in every build until slew,
  load and fanout are clean or three rounds have run, tree groups that
  span a gap are split in every build, and early clock leaves get pads on
  the routed database.
- Trunk report and enable budget, integration notes, hand-off views and
  their check.
- CI runs its targets side by side and checks the grade, the reset
  crossings, the count bound and the GDS antenna check's bad cases.

### Open
- Antenna diodes: the antenna fault report asks for a diode beside each
  SRAM input and each gate that an SRAM output drives. The flow misses
  it: 1,774 of the 2,244 such pins in the base and in revision 2, and 1,760 in the grade, have no diode within 50 um, and 295, 295 and 248 have their nearest driver or diode beyond 50 um, at most 165.9, 165.9 and 160.1 um (run signoff-18). A diode at every such pin overflowed global route
  in the channel between the FIFO SRAMs (3,739, then 8 with 703 diodes;
  runs/antenna_gds.rst, section 4), so the flow gives a pin a diode only
  where neither its driver nor a diode lies within 50 um. That a driver
  within 50 um serves rests on the diffusion areas (standard-cell outputs
  0.30 um2 or more, SRAM outputs 0.988 um2, against the kit's 0.16) and on
  the GDS check of these layouts.
- Antenna weaknesses: the routed repair's margin of 20% was set from one
  net (198.7 by `check_antennas`, over 200 by the kit's deck); the GDS
  check takes about 14 minutes and runs among the sign-off targets only
  (CI runs its bad cases); its failing run on the base of commit 9831387
  is recorded, not repeatable from this commit.
- In a routed antenna round the fill placer puts back no fill after the
  round takes it out; the cause was not found. The finish stage places
  the fill, and the detailed routes of such a round run without fill.
- The grade's own rules end with the repair rounds in its folder and have
  no clock pad stage (its skew is 0.508 ns).
- The read window of UNDERRUN_COUNT at a pixel reset has no bench run,
  since the testbench is locked; no mutant of the sign-off draw falls in
  the hold (runs/underrun_read.rst, section 3). Every clock must run while
  a reset that reaches its domain is held (Interface document, section
  9.2), which no check covers.
- Reset crossings: three waivers rest on a copy that a reset can mix but
  that is never used (the panel settings copy, the mesh access fields, the
  mesh read word). No timing simulation sweeps a reset across a capturing
  edge; the netlist check and its written reasons stand for it. The bench
  never meets a core reset in the slave's PHASE_DONE state
  (`rlw_ahb_regs.sv`, three uncovered lines).
- `flow/repair_rounds.tcl` repeats revision 2's rounds loop in
  `eco/repair.tcl` and the ECO repair set-up of `flow/eco_lib.tcl`, and it
  and `flow/skew_pads.tcl` repeat the stage header of the flow scripts
  (`duplicates` lists these pairs); `scripts/compare_builds.py` and
  `scripts/compare_pins.py` share one report shape, and the step flops
  of `rtl/rlw_ahb_regs.sv` have one shape with different resets.
- Revision 2 weaknesses: the cone script's handling of a changed clock gate
  enable (case E1) is written but no run has exercised it, since this
  change alters no enable; the random vectors of its cross-check hit none
  of the 16 changed inputs; the new bench run stops `core_clk` during the
  65,536 underruns, a stimulus the interface does not state, and its read
  in the wrap cycle relies on the fixed 2 to 1 ratio of hclk and pix_clk.
- DRC density is not checked by the command; the block carries no metal
  fill and leaves density to the chip.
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
the hclk chain on the nearest hclk leaf with room (or a new leaf beside a
full one), removes the cells that then drive nothing, and legalizes with
every unchanged cell locked; the touched nets and the 30 trunk nets are
routed again; repair rounds on sign-off's parasitics run until nothing is
left, counting fanout without antenna diodes as sign-off does; the base's
finish stage writes the outputs. `make signoff-eco` runs it, checks the
committed `[frozen]` table against the patch stage's lists, runs the own
checks on the revision 2 database and the sign-off with `--record`.

The table gives revision 2's targets, every one measured on the revision
2 database of run signoff-18 (on the base of the same run, six threads)
unless the row names another run; `runs/signoff.csv` holds its recorded
figures under `rlw_engine_eco`.

| target | limit or goal | measured | run | state |
|---|---|---|---|---|
| changed inputs found | every register input and gate enable | 16 register inputs, 2 new (the flag), 0 gate enables | signoff-18 | . |
| cells_moved | 0 | 0 | signoff-18 | met |
| cells_added | at most 450 | 351 | signoff-18 | met |
| cells_removed | at most 200 | 166 | signoff-18 | met |
| nets_rerouted | at most 1,500 | 822 | signoff-18 | met |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | 7 of 7 items pass | signoff-18 | met |
| antenna ratios in the GDS, SRAMs included (own check) | no marker | 31 rules, 0 markers (13.6 min at three threads) | signoff-18 | met |
| antenna diode beside each SRAM input and each gate that an SRAM output drives (antenna fault report) | a diode of its own within 50 um of each pin | 1,774 of 2,244 pins have no diode within 50 um, 1,669 of them no diode on their net | signoff-18 | miss |
| driver or diode within 50 um of each such pin (flow rule; `make check-macro-diodes`) | every pin | 295 of 2,244 pins have their nearest driver or diode beyond 50 um, the farthest 165.9 um; every pin has its driver, its own tie or a diode on its net (the check's pass rule) | signoff-18 | miss |
| sustained throughput, underruns on the workload | 512 cycles a row, 0 | 512, 0 | signoff-18 | met |
| bench, coverage, mutants (patched copy) | pass; 90% lines and branches; 85% and 70% caught | 17 of 17 items; 99.7% and 99.7%; 28 of 30, 19 of 20 | signoff-18 | met |
| new run on the base RTL | fails | every run fails on the ID, the new run on the count (runs/eco_rev2.rst, section 7) | bench patch on the base RTL | met |
| gate simulation of every run on the ECO netlist, equivalence (case E1) | pass | 24 of 24; equiv 6 of 6 | signoff-18 | met |
| reset crossings (own check) | every crossing cleared by the same reset or waived with a reason | 123 groups, all waived (`make check-resets-eco`) | signoff-18 | met |
| standard cells | limit 62,000 | 37,024 without buffers and ties; 48,306 placed with the macros | signoff-18 | met |
| outline, utilization | die at most 2,782,434 um2 | 2,782,433 um2, aspect 1.4996; 59.4% | signoff-18 | met |
| own checks: floorplan, scan shift, trunk report, four-state | all items | all pass; 8 chains | signoff-18 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.861, 0.917, 0.878, 0.894 ns | signoff-18 | met |
| enable setup, slow; enable hold, fast | at least 0 | 6.275, 6.053, 5.987, 6.279 ns; 0.636, 0.679, 0.694, 0.641 ns | signoff-18 | met |
| core_clk flops behind a regional gate | at least 90% | 92.3% | signoff-18 | met |
| insertion delay, slow | at most 2.7 ns | core 2.467, pix 1.349, hclk 0.857 ns | signoff-18 | met |
| skew, SRAM pins included | at most 0.6 ns | core 0.449 (2.018 to 2.467), pix 0.121, hclk 0.075 ns | signoff-18 | met |
| sign-off setup, both modes, every corner | 0 | +0.332 ns (func, slow); shift +6.958 ns | signoff-18 | met |
| sign-off hold, both modes, every corner | 0 | +0.048 ns (fast) | signoff-18 | met |
| clocks (port registers, clock-pin slew) | sign-off group | 22 of 22; port register skew 0.170 ns at most, 98.9 ps | signoff-18 | met |
| electrical | sign-off group | 19 of 19; worst load 62.57 fF against 64 fF | signoff-18 | met |
| antenna, structure, crossings, routing | sign-off groups | pass | signoff-18 | met |
| LVS, DRC | clean, no waiver | pass; DRC density not checked by the command | signoff-18 | met, density for the chip |
| static IR drop | at most 3% per rail | 0.140% (1.68 mV) | signoff-18 | met |
| power | reported | 23.21 mW at typical on the workload run | signoff-18 | . |
| hand-off views of revision 2 | within 2% of the period | 6 Liberty views within 0.002 ns, LEF pins 247 of 247 (`make eco-views eco-check-views`) | signoff-18 | met |
| ECO stage time at six threads | reported | patch route 9.3 min, repair 15.8 min (two rounds), beside the grade's layout and the base's sign-off | signoff-18 | . |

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

The picture is the grade's final database of run signoff-18, drawn by
`make picture-125` (`scripts/layout_picture.tcl`).

No grade patch was needed. The worst path of run signoff-18 is the mesh
SRAM's read data into `mesh_read_data` (+0.071 ns); the queue read path,
which the early queue macro clocks serve, is not the worst.

The table gives the grade's targets, every one measured on the grade's
final database of run signoff-18 (six threads) unless the row names
another run; `runs/signoff.csv` holds its recorded figures under
`rlw_engine_125`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core_clk period | 8.0 ns, 0.24 ns setup uncertainty | SDCs, synthesis (`abc -D 8000`) and design description at 8.0 ns; sdc group 24 of 24 | signoff-18 | met |
| order error count bound | at most three steps between two hclk samples | 3.5 ns, three steps (`make check-count-bound-125`) | signoff-18 | met |
| reset crossings (own check) | every crossing cleared by the same reset or waived with a reason | 123 groups, all waived (`make check-resets-125`) | signoff-18 | met |
| antenna ratios in the GDS, SRAMs included (own check) | no marker | 31 rules, 0 markers (13.8 min at three threads) | signoff-18 | met |
| antenna diode beside each SRAM input and each gate that an SRAM output drives (antenna fault report) | a diode of its own within 50 um of each pin | 1,760 of 2,244 pins have no diode within 50 um, 1,700 of them no diode on their net | signoff-18 | miss |
| driver or diode within 50 um of each such pin (flow rule; `make check-macro-diodes`) | every pin | 248 of 2,244 pins have their nearest driver or diode beyond 50 um, the farthest 160.1 um; every pin has its driver, its own tie or a diode on its net (the check's pass rule) | signoff-18 | miss |
| sign-off setup, both modes, every corner | 0 | +0.071 ns (func, slow: the mesh SRAM read path); shift +6.190 ns | signoff-18 | met |
| sign-off hold, both modes, every corner | 0 | +0.040 ns (fast) | signoff-18 | met |
| flow against sign-off timing | setup within 25 ps | repair rounds +0.071 and +0.040 ns, sign-off +0.071 and +0.040 ns | signoff-18 | met |
| sustained throughput at 8.0 ns | at most 512 core cycles per full row | 512 | signoff-18 | met |
| pixel FIFO underruns, sustained workload at 8.0 ns | 0 | 0 | signoff-18 | met |
| bench, coverage, mutants (grade's copy) | pass; 90%; 85% and 70% | 17 of 17 items; 99.7% lines, 99.7% branches; 93.3% and 95.0% | signoff-18 | met |
| insertion delay, each domain, routed, slow | at most 2.7 ns | core 2.496, pix 1.265, hclk 0.859 ns | signoff-18 | met |
| skew, each domain, SRAM pins included | at most 0.6 ns | core 0.508 (1.988 to 2.496), pix 0.129, hclk 0.124 ns | signoff-18 | met |
| queue macro clock pins (G4) | about 2.05 ns, capture registers held | 2.042 to 2.104 ns; capture registers 2.153 to 2.268 ns | signoff-18 | met |
| root-to-gate latency of each regional gate | 1.0 +- 0.2 ns | 0.869, 0.923, 0.873, 0.886 ns | signoff-18 | met |
| enable setup at 8.0 ns, slow; enable hold, fast | at least 0 | 5.588, 5.213, 5.482, 5.816 ns (budgets 6.247, 6.044, 6.225, 6.297); 0.629, 0.738, 0.646, 0.559 ns | signoff-18 | met |
| core_clk flops behind a regional gate | at least 90% | 92.3% | signoff-18 | met |
| clocks (port registers, clock-pin slew) | sign-off group | 22 of 22; port register skew 0.266 ns at most, 97.6 ps | signoff-18 | met |
| electrical (slew, load, fanout) | sign-off group | 19 of 19; worst load 57.18 fF against 64 fF (a queue SRAM output) | signoff-18 | met |
| static IR drop | at most 3% per rail | 0.166% (VSS, 1.99 mV), 0.094% (VDD) | signoff-18 | met |
| LVS, DRC | clean, no waiver | pass; DRC density not checked by the command | signoff-18 | met, density for the chip |
| antenna, structure, crossings, equivalence, gate simulation, routing, grid, macros | sign-off groups | pass | signoff-18 | met |
| pins, pin order, sides, die equal to revision 2's | equal | 247 pins and the die equal (`make check-pins-125`; the moved-pin copy fails) | signoff-18 | met |
| own checks: floorplan, scan shift, clock and trunk reports, four-state | all items | all pass; 8 chains, longest 817 flops | signoff-18 | met |
| standard cells | limit 62,000 | 37,024 without buffers and ties; 47,809 routed with the macros, of them 740 antenna diodes | signoff-18 | met |
| outline, utilization | die at most 2,782,434 um2, aspect 1.49 to 1.51 | 2,782,433 um2, 1.4996; 59.2% | signoff-18 | met |
| power | reported | 23.63 mW at typical on the workload run | signoff-18 | . |
| hand-off views of the grade | within 2% of the period | 6 Liberty views within 0.002 ns, LEF pins 247 of 247 (`make views-125 check-views-125`) | signoff-18 | met |

## Release

Each release is named by its commit, so that it is found from the history
alone; the tags name the same commits where the checkout has them. Each
release run is `signoff run --release` on the release's final databases,
each with its own output folder, and its record names the commit at which
it ran.

| release | commit | tag | content | release run | state |
|---|---|---|---|---|---|
| 1.0 | 111a715 | v1.0 | revision 1, run signoff-2 | none | not signed off: electrical was open |
| 1.1 | ed97717 | v1.1 | revision 1, run signoff-6 | SIGNOFF PASS, 30 groups (runs/signoff_6.rst) | signed off; carries faults X1 to X6; not checked for the antenna fault |
| 1.2 | 77443cd | v1.2 | revision 2 (ECO), run signoff-9 | SIGNOFF PASS, 31 groups (runs/eco_rev2.rst) | signed off; carries faults X1 to X6; not checked for the antenna fault |
| 1.3 | e40a644 | v1.3 | revisions 1 and 2 at 115 MHz (run signoff-10), the 125 MHz grade (run signoff-12) | release-125: SIGNOFF PASS, 30 groups (runs/grade_125.rst) | signed off; carries faults X1 to X6; not checked for the antenna fault |
| 1.4 | ca0765d | v1.4 | the reset crossing mends X1 to X5 in all three builds (runs signoff-15 and signoff-14) | release-14: SIGNOFF PASS, 30, 31 and 30 groups (runs/reset_crossings.rst) | signed off; carries fault X6; not checked for the antenna fault |
| 1.5 | db821dc | v1.5 | the underrun count read mend X6 in all three builds (run signoff-16) | release-16: SIGNOFF PASS, 30, 31 and 30 groups (runs/underrun_read.rst) | signed off; carries the antenna fault |
| 1.6 | 65f623d | v1.6 | the antenna mend in all three builds (run signoff-18) | release-18: SIGNOFF PASS, 30, 31 and 30 groups, record 18 of 18 each (runs/antenna_gds.rst, section 8) | signed off |

The antenna fault is the one of runs/antenna_gds.rst, section 1, found on
release 1.5's base; faults X1 to X6 are the reset crossing faults of the
design review (section 5).
Release 1.6's three builds were made from one empty build folder.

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
| runs/underrun_read.rst | the UNDERRUN_COUNT read at a pixel reset, its mend and check, run signoff-16 |
| runs/antenna_gds.rst | antenna ratios in the GDS: the fault, the mend, the checks, runs signoff-17 and signoff-18, release 1.6 |
| doc/layout_route.png | the base's routed layout (run signoff-18, `make picture-routed`) |
| doc/layout_route_125.png | the 125 MHz grade's routed layout (run signoff-18, `make picture-125`) |
| grade125/ | the 125 MHz grade: build settings, make rules, design description setter, patch folder (empty) |
| runs/signoff.csv | figures of each recorded sign-off run (written by `signoff run --record`) |

## Scripts outside the build

These scripts stay in the tree for the run records that used them; no
make target and no CI step runs them, and no layout needs them.

| script | use | run at |
|---|---|---|
| `flow/eco_incremental.tcl` (`make eco-incremental-trial`) | the incremental ECO trials on a copy of the routed base, whose routes left router markers or gaps in the trunk wires (runs/eco_stage.rst, section 6) | commit 91da9e7, on run signoff-5's routed base of commit dacfdd3 (runs eco-keep, eco-stash, eco-ndr, eco-keep-r2) |
| `scripts/eco_wires.py` | counts the nets whose routed wiring differs between two DEF files (the same trials) | commit 91da9e7 |
| `scripts/compare_builds.py` | compares two build folders' netlists, DEF, GDS and SPEF files (runs/grade_125.rst, section 3) | commit 0a5c968 (run signoff-10 against run signoff-9) |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, SymbiYosys with Yices (the mutant proofs),
KLayout, GNU make and Python 3, the open flow's IHP SG13G2 platform
Liberty in `$FLOW_HOME` (which sign-off also reads), and the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`, whose KLayout antenna deck
`make check-antenna-gds` copies at run time into the build folder with
three substitutions (`scripts/check_antenna_gds.py`).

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
6. the GDS antenna check on its bad cases (`make check-antenna-gds-bad`),
   a missing GDS and a small GDS of one gate on a long Metal1 strip, which
   it must fail

CI passed in 13.9 minutes (834 s) at commit 316bcaf (run ci-6: `.ci/run`
at nice 10 in a fresh clone with an empty build folder and an empty HOME,
beside the 125 MHz grade's sign-off and release runs of runs signoff-18
and release-18). Run ci-4 passed in 9.1 minutes (548 s) at commit a6895d6,
alone on the machine.

`make signoff` runs every stage to GDS (synthesis, floorplan, grid,
placement with scan, clock trees, tree balance on global routes, global
route with repair and antenna diodes beside the SRAM pins, detailed route
with the routed antenna repair, ECO with only the touched and the trunk
nets routed again, repair rounds on the routed database until slew and
load are clean, clock pads for core_clk sinks that arrive too early for
the skew limit, finish with fill cells), then the own checks
(floorplan check, scan shift on the routed netlist, clock report and trunk
report each with their failing cases, four-state reset, reset crossings,
order error count bound, the diode check and the GDS antenna check, each
of the last two with its failing cases) and the whole sign-off with
`--record`. A failed own check does not hold back the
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
