.. ===========================================================================
.. signoff_2.rst : release run from an empty build folder
.. ===========================================================================

===========================
Run record: run signoff-2
===========================

1 Run
=====

Run signoff-2 is ``make signoff`` with ``THREADS=8`` and ``RLW_THREADS=8``
from an empty build folder, in a clean checkout of the repository. It was
started at commit e847794 as ``make route``. The checkout was then moved
to commit 84da721, whose only flow change is design repair in the ECO stage,
so every stage up to the detailed route stayed up to date by its content
stamp, and ``make signoff`` ran the ECO stage, the finish stage, the own
checks and the sign-off with ``--record``. Later commits change documents,
records and reports only, and no stage's inputs.

Stage times at eight threads: synthesis, floorplan and grid 1 minute,
placement 5, clock trees 4, balance on global routes 3, global route 26,
detailed route 28, ECO 35, finish 2.

2 Stage figures
===============

Every stage times the slow corner with the maximum RC and the fast corner
with the minimum RC that sign-off extracts (runs/rc_correlation.rst).

================ ========== ========== ================================
Stage            Setup (ns) Hold (ns)  Note
================ ========== ========== ================================
placement        +0.295     .          ideal clocks, 43,467 cells
clock trees      +0.261     -0.105     17 leaf gate clones
global route     -0.004     -0.000     no overflow
detailed route   +0.042     -0.058     0 router violations
ECO              +0.398     +0.027     309 cells added
finish           +0.398     +0.027     35 slew, 27 load, 1 fanout over
sign-off         +0.398     +0.027     func, slow and fast corners
================ ========== ========== ================================

3 Sign-off
==========

The first sign-off verdict of the run failed one item of slack, because the
pending row ``rlw_engine:slack`` from run signoff-1 had nothing failing
under it, and reported electrical open. The rows for slack and the core_clk
insertion delay were removed, and the sign-off was run again on the same
database with ``--record``. The tool's own lines of the first run:

::

    OPEN  electrical   9 of 19 items passed, 196 s
        fail slew/func/slow_1p08V_125C: 35 pins over; worst
          u_rasterizer.fifo_write_data[50]$_DFF_PN0_/D 3.411 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 27 pins over; worst
          u_row_queue.capture_high[38]$_DFF_PN0_/Q 420.8 fF (at most 300)
    FAIL  slack        36 of 37 items passed, 198 s
        fail pending/*: nothing fails under the pending row rlw_engine:slack: remove the row
    PASS  clocks       22 of 22 items passed, 469 s

The worst paths of each mode, from sign-off's reports:

===== ====== ====== ========= ================================== ==================================
Mode  Check  Corner Slack     Start                              End
===== ====== ====== ========= ================================== ==================================
func  setup  slow   +0.398    u_row_queue.capture_queue          u_edge_lane2.hit_e1[7]
func  hold   fast   +0.027    u_rasterizer.fifo_write_data[62]   u_pixel_fifo.u_fifo_high (SRAM)
shift setup  slow   +6.511    u_ahb_regs.panel_rows_reg[12]      u_mesh_store.rows_left[12]
shift hold   fast   +0.027    u_rasterizer.fifo_write_data[62]   u_pixel_fifo.u_fifo_high (SRAM)
===== ====== ====== ========= ================================== ==================================

The queue SRAM address pins, 0.903 ns in run signoff-1, no longer appear
among the slew violations. What is left is in three groups: the queue
capture flops' wires to the lanes (up to 420.8 fF) and the queue SRAMs'
read data outputs (over their 64 fF), the shared write data register's
wires to the queue SRAM ``A_DIN`` pins, and a few nets of the rasterizer's
FIFO write data. The ECO stage's ``repair_design`` left them, because it
does not see the wires that detour round the SRAM strips. The incremental
ECO in trial buffers such nets by their extracted load (runs/eco_stage.rst)
and took electrical to 2 slew and 1 load violation on the routed database
of run signoff-1, but left router markers.

The second sign-off run, with ``--record`` (figures in runs/signoff.csv),
and the release run, ``signoff run signoff/rlw_engine.toml --release``, both
on the same database and the committed pending list, ended so:

::

    record:  SIGNOFF OPEN rlw_engine (not signed off): 27 passed; open: electrical;
             not applicable: lock, frozen, rebuilt, levels, faults, record
    release: SIGNOFF FAIL rlw_engine (not signed off): 28 passed; failed: electrical;
             not applicable: lock, frozen, rebuilt, levels, faults

The release bars allow nothing open, so the pending electrical row fails
there. DRC passed its three items in 2,353 s (density not checked), LVS,
IR drop (0.165%), power (23.61 mW), gate simulation, equivalence, antenna,
structure, crossings, clocks, slack and every other group passed. The
checkout of the run has no ``../shared/lock`` beside it, so lock was not
compared there; the repository's limits file equals the locked one.

4 Own checks
============

All own checks of ``make signoff`` passed on the final database: the
floorplan check (die area 2,782,433 um2, core aspect 1.4996, frozen outline,
57.3% placed utilization), the scan shift through all eight chains (longest
816 flops), the clock report and its two failing cases, the trunk report and
its two failing cases, and the four-state reset check.

::

    PASS  core_clk insertion delay  2.547 ns  (at most 2.7, 4896 flops, 11 SRAM pins)
    PASS  core_clk skew             0.445 ns  (at most 0.6, 2.102 to 2.547)
    PASS  core_clk gated flops      92.4 %  (at least 90, 4523 of 4896)
    PASS  pix_clk  insertion delay  1.473 ns  (at most 2.7, 260 flops, 2 SRAM pins)
    PASS  hclk     insertion delay  0.875 ns  (at most 2.7, 240 flops, 0 SRAM pins)
    PASS  queue    root-to-gate     0.856 ns  (1.0 +- 0.2)
    PASS  mesh     root-to-gate     0.917 ns  (1.0 +- 0.2)
    PASS  lane     root-to-gate     0.865 ns  (1.0 +- 0.2)
    PASS  raster   root-to-gate     0.890 ns  (1.0 +- 0.2)
    PASS  queue    enable setup     6.158 ns  (budget 6.695, path 0.537)
    PASS  lane     enable setup     5.818 ns  (budget 6.634, path 0.816)
    TRUNK REPORT PASS

``make views``, ``make check-views`` and ``make check-views-bad`` ran on the
same database: all six Liberty views agree with flat timing within 0.002 ns,
and the check fails on its damaged copy.

5 Before and after
==================

========================================= ============== ==============
Figure                                    signoff-1      signoff-2
========================================= ============== ==============
sign-off setup, worst (ns)                -0.577         +0.398
sign-off hold, worst (ns)                 +0.023         +0.027
slew / load violations, func slow         40 / 39        35 / 27
core_clk insertion (ns)                   2.905          2.547
core_clk skew (ns)                        0.593          0.445
root-to-gate (ns)                         0.860 - 0.901  0.856 - 0.917
gated share                               92.5%          92.4%
standard-cell area, placed (um2)          702,590        689,182
========================================= ============== ==============
