.. ===========================================================================
.. signoff_5.rst : sign-off run from an empty build folder
.. ===========================================================================

===========================
Run record: run signoff-5
===========================

1 Run
=====

Run signoff-5 is ``make signoff`` with ``THREADS=8`` and ``RLW_THREADS=8``
from an empty build folder, in a clean checkout of commit dacfdd3 placed
where the locked limits can be compared. Its flow inputs are those of commit
9bbe40e, on which run signoff-4 passed: commit dacfdd3 changes documents and
records only. Every figure below is equal to run signoff-4's where both were
taken (sections 2 to 4), so the flow repeats exactly at eight threads.
``runs/signoff.csv`` was written again with the same 16 figures.

Stage times at eight threads, while trial runs of four threads each shared
the machine during the ECO stage: synthesis, floorplan and grid 1 minute,
placement 4, clock trees 3, balance on global routes 2, global route 26,
detailed route 21, ECO 25, finish 2; own checks 7 minutes; sign-off 40
minutes, DRC the longest at 2,411 s.

2 Stage figures
===============

Every stage times the slow corner with the maximum RC and the fast corner
with the minimum RC that sign-off extracts (runs/rc_correlation.rst).

================ ========== ========== =========================================
Stage            Setup (ns) Hold (ns)  Note
================ ========== ========== =========================================
placement        +0.295     .          ideal clocks, 43,467 cells, 57.3%
clock trees      +0.261     -0.105     17 leaf gate clones
global route     +0.006     +0.050     no overflow; 0 slew, load, fanout misses
detailed route   +0.630     -0.046     0 router markers
ECO              +0.554     +0.023     123 cells added, 0 router markers
finish           +0.554     +0.023     0 slew, 0 load, 0 fanout misses
sign-off         +0.554     +0.023     both modes, every corner
================ ========== ========== =========================================

3 Sign-off
==========

The tool's verdict of ``make signoff`` (``signoff run
signoff/rlw_engine.toml -j 8 --record``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 182 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  clocks       22 of 22 items passed, 339 s
    PASS  routing      6 of 6 items passed, 734 s
    PASS  lvs          12 of 12 items passed, 953 s
    PASS  ir           2 of 2 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 2411 s
    figures: bench_underruns=0 bench_row_cycles=512 synth_cells=46012 die_area_um2=2.7824e+06
      core_area_um2=2.7309e+06 cell_area_um2=7.4683e+05 wire_length_um=2.6336e+06 power_mw=23.61
      period_ns=8.695 setup_slack_ns=0.55375 hold_slack_ns=0.022576 timed_endpoints=28120
      exceptions=27 excepted_endpoints=910 max_delays_ns=8.6 core_aspect=1.4996
    SIGNOFF PASS rlw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Eight of the 29 passed groups are shown; the others (design, size,
structure, antenna, equiv, parasitics, corners, grid, crossings,
constrained, exceptions, placement, sdc, macros, bench, power, coverage,
gatesim, rtl, mutants, goals) passed too. The run signoff-4 lacked only the
lock group, whose checkout had no locked limits beside it.

The worst path of each mode and check, from sign-off's timing reports over
all three corners:

===== ====== ====== ======== ============================================ ==========================================
Mode  Check  Corner Slack    Start                                        End
===== ====== ====== ======== ============================================ ==========================================
func  setup  slow   +0.554   ``u_row_queue.capture_queue``                ``u_edge_lane0.hit_e1[5]``
func  hold   fast   +0.023   ``u_rasterizer.fifo_write_data[55]``         ``u_pixel_fifo.u_fifo_high`` (SRAM)
shift setup  slow   +6.662   ``u_ahb_regs.panel_rows_reg[12]``            ``u_mesh_store.rows_left[12]``
shift hold   fast   +0.023   ``u_rasterizer.fifo_write_data[55]``         ``u_pixel_fifo.u_fifo_high`` (SRAM)
===== ====== ====== ======== ============================================ ==========================================

Other figures of the sign-off report: port register means (late, 5%
derate) core_clk 2.196, 1.402 and 0.952 ns at the slow, typical and fast
corners, pix_clk 1.312, 0.823 and 0.542 ns, hclk 0.759, 0.476 and 0.317 ns;
clock-pin slew 78.5 ps at most (limit 150); static IR drop 0.168% (VSS,
2.02 mV) and 0.090% (VDD); power 23.61 mW at typical on the workload run;
36,856 cells without buffers and ties; LVS 136,358 instances and 48,786 nets
compared, 0 opens and 0 shorts; lines and branches 100% covered; mutants 28
of 30 and 19 of 20 caught.

4 Own checks
============

All own checks of ``make signoff`` passed on the final database:

::

    FLOORPLAN CHECK PASS: 0 failed
    SCAN SHIFT PASS: 8 chains, longest 816 flops
    PASS  core_clk insertion delay  2.548 ns  (at most 2.7, 4896 flops, 11 SRAM pins)
    PASS  core_clk skew             0.513 ns  (at most 0.6, 2.036 to 2.548)
    PASS  core_clk gated flops      92.4 %  (at least 90, 4523 of 4896)
    PASS  pix_clk  insertion delay  1.469 ns  (at most 2.7, 260 flops, 2 SRAM pins)
    PASS  pix_clk  skew             0.188 ns  (at most 0.6, 1.281 to 1.469)
    PASS  hclk     insertion delay  0.870 ns  (at most 2.7, 240 flops, 0 SRAM pins)
    PASS  hclk     skew             0.121 ns  (at most 0.6, 0.749 to 0.870)
    PASS  queue    root-to-gate     0.859 ns  (1.0 +- 0.2)
    PASS  mesh     root-to-gate     0.924 ns  (1.0 +- 0.2)
    PASS  lane     root-to-gate     0.875 ns  (1.0 +- 0.2)
    PASS  raster   root-to-gate     0.887 ns  (1.0 +- 0.2)
    CLOCK REPORT PASS
    PASS  queue    enable setup     6.215 ns  (budget 6.797, path 0.582)
    PASS  mesh     enable setup     6.066 ns  (budget 6.853, path 0.788)
    PASS  lane     enable setup     5.890 ns  (budget 6.758, path 0.868)
    PASS  raster   enable setup     5.759 ns  (budget 6.731, path 0.972)
    PASS  queue    enable hold      0.646 ns  (fast corner, at least 0)
    PASS  mesh     enable hold      0.691 ns  (fast corner, at least 0)
    PASS  lane     enable hold      0.719 ns  (fast corner, at least 0)
    PASS  raster   enable hold      0.753 ns  (fast corner, at least 0)

The floorplan check gave die area 2,782,433 um2, core aspect 1.4996 and the
frozen outline; the clock report and the trunk report each failed their
two damaged cases (a missing database, a missing SPEF), as they must, and
the four-state reset check passed on the routed netlist.

5 After the run
===============

``make views``, ``make check-views``, ``make check-views-bad``, ``make
clock-corners`` and ``make picture-routed`` ran on the final database of
the run at four threads:

::

    LEF pins                     247 pins for 247 ports, 0 missing, 0 extra                         PASS
    rlw_engine_func_slow.lib      472 checks, worst 0.002 ns (0.02% of 10.000) pix_data[7] setup    PASS
    rlw_engine_shift_fast.lib     472 checks, worst 0.002 ns (0.01% of 40.000) pix_data[7] setup    PASS
    VIEWS PASS

All six Liberty views agree with flat timing within 0.002 ns, and the check
failed its damaged copy (one LEF pin taken out, and pix_valid's
clock-to-output scaled by 1.2 in one view), as it must. The clock report at the other corners, with one corner loaded per
session (all clock targets are judged at the slow corner):

============= ===================== ===================== =====================
Corner        core_clk (ns)         pix_clk (ns)          hclk (ns)
============= ===================== ===================== =====================
slow          2.036 - 2.548         1.281 - 1.469         0.749 - 0.870
typical       1.290 - 1.638         0.804 - 0.938         0.474 - 0.546
fast          0.857 - 1.124         0.526 - 0.643         0.313 - 0.363
============= ===================== ===================== =====================

``doc/layout_route.png`` is this run's final database.

The release run, ``signoff run signoff/rlw_engine.toml --release -j 8`` on
the same database and checkout, ended so:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rlw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record group compared the 18 recorded figures with runs/signoff.csv.

6 Before and after
==================

========================================= ============== ============== ==============
Figure                                    signoff-2      signoff-4      signoff-5
========================================= ============== ============== ==============
sign-off verdict                          OPEN           PASS           PASS
sign-off setup, worst (ns)                +0.398         +0.554         +0.554
sign-off hold, worst (ns)                 +0.027         +0.023         +0.023
slew / load violations, func slow         35 / 27        0 / 0          0 / 0
core_clk insertion (ns)                   2.547          2.548          2.548
core_clk skew (ns)                        0.445          0.513          0.513
root-to-gate (ns)                         0.856 - 0.917  0.859 - 0.924  0.859 - 0.924
gated share                               92.4%          92.4%          92.4%
cell area, sign-off (um2)                 734,800        746,827        746,827
wire length, sign-off (um)                .              2,633,600      2,633,600
========================================= ============== ============== ==============

Run signoff-2's cell area is its row in runs/runs.rst; the other two are
the ``cell_area_um2`` figure that each run wrote to runs/signoff.csv, the
same in both.
