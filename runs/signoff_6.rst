.. ===========================================================================
.. signoff_6.rst : sign-off run with the incremental ECO stage
.. ===========================================================================

===========================
Run record: run signoff-6
===========================

1 Run
=====

Run signoff-6 is ``make signoff`` with ``THREADS=8`` and ``RLW_THREADS=8``
in a clean checkout of commit 91da9e7 with ``flow/eco.tcl`` as committed in
commit 981ccaf, started on a copy of run signoff-5's build folder. Every
stage up to the detailed route was up to date by its content stamp, since
commit 91da9e7 changes no input of those stages after commit dacfdd3, on
which run signoff-5 built them from an empty folder. ``make signoff`` ran
the ECO stage, the finish stage, the own checks and the sign-off with
``--record``. The ECO stage is the only flow input that differs from run
signoff-5, and the README's figures are from this run.

Stage times at eight threads: ECO 17.5 minutes (its detailed route 7.3),
finish 3, own checks 9, sign-off 43 (DRC the longest at 2,560 s). The stages before the ECO
are run signoff-5's (runs/signoff_5.rst): synthesis, floorplan and grid 1
minute, placement 4, clock trees 3, balance 2, global route 26, detailed
route 21.

2 Stage figures
===============

================ ========== ========== =========================================
Stage            Setup (ns) Hold (ns)  Note
================ ========== ========== =========================================
placement        +0.295     .          ideal clocks, 43,467 cells, 57.3%
clock trees      +0.261     -0.105     17 leaf gate clones
global route     +0.006     +0.050     no overflow; 0 slew, load, fanout misses
detailed route   +0.630     -0.046     0 router markers
ECO              +0.630     +0.041     123 cells added; 276 nets routed again
finish           +0.630     +0.041     0 slew, 0 load, 0 fanout misses
sign-off         +0.630     +0.041     both modes, every corner
================ ========== ========== =========================================

The ECO stage and its method are in runs/eco_stage.rst, section 7.

3 Sign-off
==========

The tool's verdict of ``make signoff`` (``signoff run
signoff/rlw_engine.toml -j 8 --record``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 281 s
    PASS  slack        36 of 36 items passed, 287 s
    PASS  clocks       22 of 22 items passed, 515 s
    PASS  routing      6 of 6 items passed, 687 s
    PASS  lvs          12 of 12 items passed, 1353 s
    PASS  ir           2 of 2 items passed, 1496 s
    PASS  drc          3 of 3 items passed, 2560 s
    figures: bench_underruns=0 bench_row_cycles=512 synth_cells=46012 die_area_um2=2.7824e+06
      core_area_um2=2.7309e+06 cell_area_um2=7.4682e+05 wire_length_um=2.6354e+06 power_mw=23.612
      period_ns=8.695 setup_slack_ns=0.62966 hold_slack_ns=0.041157 timed_endpoints=28120
      exceptions=27 excepted_endpoints=910 max_delays_ns=8.6 core_aspect=1.4996
    SIGNOFF PASS rlw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Eight of the 29 passed groups are shown; the others (design, size,
placement, structure, antenna, crossings, equiv, grid, parasitics, corners,
constrained, exceptions, sdc, macros, coverage, bench, power, rtl, gatesim,
mutants, goals) passed too. ``runs/signoff.csv`` is from this run.

The worst path of each mode and check, from sign-off's timing reports over
all three corners:

===== ====== ====== ======== ============================================ ==========================================
Mode  Check  Corner Slack    Start                                        End
===== ====== ====== ======== ============================================ ==========================================
func  setup  slow   +0.630   ``u_row_queue.u_queue0_high`` (SRAM)         ``u_row_queue.capture_high[17]``
func  hold   fast   +0.041   ``u_pixel_fifo.write_pointer[7]``            ``u_pixel_fifo.u_fifo_low`` (SRAM)
shift setup  slow   +6.636   ``u_ahb_regs.panel_rows_reg[12]``            ``u_mesh_store.rows_left[12]``
shift hold   fast   +0.041   ``u_pixel_fifo.write_pointer[7]``            ``u_pixel_fifo.u_fifo_low`` (SRAM)
===== ====== ====== ======== ============================================ ==========================================

The worst setup path of run signoff-5 (queue capture to lane 0, +0.554 ns)
came from the full reroute of its ECO stage. Here those nets keep the wires
of the detailed route stage, on which the database read +0.630 ns before
the ECO too.

Other figures of the sign-off report: port register means (late, 5%
derate) core_clk 2.197, 1.403 and 0.953 ns at the slow, typical and fast
corners, pix_clk 1.313, 0.824 and 0.542 ns, hclk 0.760, 0.477 and 0.318 ns;
port register skew 0.205 ns at most; clock-pin slew 79.6 ps at most (limit
150); static IR drop 0.170% (VSS, 2.04 mV) and 0.091% (VDD); power 23.61 mW
at typical on the workload run; 36,856 cells without buffers and ties; LVS
136,384 instances and 48,786 nets compared, 0 opens and 0 shorts; routing 0
of 48,592 signal nets open; lines and branches 100% covered; mutants 28 of
30 and 19 of 20 caught.

4 Own checks
============

All own checks of ``make signoff`` passed on the final database:

::

    FLOORPLAN CHECK PASS: 0 failed
    SCAN SHIFT PASS: 8 chains, longest 816 flops
    PASS  core_clk insertion delay  2.553 ns  (at most 2.7, 4896 flops, 11 SRAM pins)
    PASS  core_clk skew             0.515 ns  (at most 0.6, 2.038 to 2.553)
    PASS  core_clk gated flops      92.4 %  (at least 90, 4523 of 4896)
    PASS  pix_clk  insertion delay  1.467 ns  (at most 2.7, 260 flops, 2 SRAM pins)
    PASS  pix_clk  skew             0.184 ns  (at most 0.6, 1.283 to 1.467)
    PASS  hclk     insertion delay  0.863 ns  (at most 2.7, 240 flops, 0 SRAM pins)
    PASS  hclk     skew             0.108 ns  (at most 0.6, 0.755 to 0.863)
    PASS  queue    root-to-gate     0.857 ns  (1.0 +- 0.2)
    PASS  mesh     root-to-gate     0.924 ns  (1.0 +- 0.2)
    PASS  lane     root-to-gate     0.878 ns  (1.0 +- 0.2)
    PASS  raster   root-to-gate     0.887 ns  (1.0 +- 0.2)
    CLOCK REPORT PASS
    PASS  queue    enable setup     6.200 ns  (budget 6.782, path 0.583)
    PASS  mesh     enable setup     6.028 ns  (budget 6.835, path 0.806)
    PASS  lane     enable setup     5.922 ns  (budget 6.758, path 0.836)
    PASS  raster   enable setup     5.739 ns  (budget 6.717, path 0.978)
    PASS  queue    enable hold      0.652 ns  (fast corner, at least 0)
    PASS  mesh     enable hold      0.705 ns  (fast corner, at least 0)
    PASS  lane     enable hold      0.712 ns  (fast corner, at least 0)
    PASS  raster   enable hold      0.758 ns  (fast corner, at least 0)
    TRUNK REPORT PASS
    FOUR STATE PASS

The floorplan check gave die area 2,782,433 um2, core aspect 1.4996 and the
frozen outline; the clock report and the trunk report each failed their
two damaged cases (a missing database, a missing SPEF), as they must.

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
clock-to-output scaled by 1.2 in one view), as it must. The clock report at
the other corners, with one corner loaded per session (all clock targets
are judged at the slow corner):

============= ===================== ===================== =====================
Corner        core_clk (ns)         pix_clk (ns)          hclk (ns)
============= ===================== ===================== =====================
slow          2.038 - 2.553         1.283 - 1.467         0.755 - 0.863
typical       1.295 - 1.642         0.808 - 0.939         0.477 - 0.541
fast          0.860 - 1.126         0.528 - 0.644         0.315 - 0.360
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
Figure                                    signoff-2      signoff-5      signoff-6
========================================= ============== ============== ==============
sign-off verdict                          OPEN           PASS           PASS
sign-off setup, worst (ns)                +0.398         +0.554         +0.630
sign-off hold, worst (ns)                 +0.027         +0.023         +0.041
slew / load violations, func slow         35 / 27        0 / 0          0 / 0
ECO stage (minutes, eight threads)        35             25             17.5
nets routed again by the ECO stage        every net      every net      276
core_clk insertion (ns)                   2.547          2.548          2.553
core_clk skew (ns)                        0.445          0.513          0.515
root-to-gate (ns)                         0.856 - 0.917  0.859 - 0.924  0.857 - 0.924
gated share                               92.4%          92.4%          92.4%
cell area, sign-off (um2)                 734,800        746,827        746,816
wire length, sign-off (um)                .              2,633,600      2,635,406
========================================= ============== ============== ==============

7 Repeat at commit 8709dbe (run signoff-7)
==========================================

Commit 8709dbe moves the ECO stage's procedures into ``flow/eco_lib.tcl``,
which the trial script sources too, with the same commands in the same
order. Run signoff-7 is ``make signoff`` at eight threads in a clean
checkout of commit 8709dbe, started on a copy of run signoff-6's build
folder, so that it made the ECO stage again (19.9 minutes, 276 nets routed
again, the same summary figures apart from its times), the finish stage, the own checks and the
sign-off. Its final DEF, both netlists and the three SPEF files are equal
to run signoff-6's byte for byte apart from the SPEF date lines, and its
GDS is equal record for record apart from the date fields of the library
and cell headers. Every own check passed, and its sign-off with
``--record`` ended so, DRC the longest group at 2,221 s:

::

    figures: bench_underruns=0 bench_row_cycles=512 synth_cells=46012 die_area_um2=2.7824e+06
      core_area_um2=2.7309e+06 cell_area_um2=7.4682e+05 wire_length_um=2.6354e+06 power_mw=23.612
      period_ns=8.695 setup_slack_ns=0.62966 hold_slack_ns=0.041157 timed_endpoints=28120
      exceptions=27 excepted_endpoints=910 max_delays_ns=8.6 core_aspect=1.4996
    SIGNOFF PASS rlw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the same runs/signoff.csv. The release run was not repeated on
this database, since it equals run signoff-6's.
