.. ===========================================================================
.. signoff_full.rst : first full pass from make signoff
.. ===========================================================================

=================================================
Run record: first full pass from ``make signoff``
=================================================

1 Run
=====

Run signoff-1 is ``make signoff RLW_THREADS=8 THREADS=8`` from an empty
``build/rlw_engine`` on the flow of commit bf2b6bf. It ran every stage from
synthesis to GDS, the own checks on the routed database and the whole
sign-off in both modes at the slow, typical and fast corners, with
``--record``. The first attempt stopped at the clock report's miss, which
then held back the sign-off run, so the Makefile now runs the sign-off after
a failed own check and still fails the target. Global routing with its
repair took 11 minutes, detailed routing 29 and the ECO stage 34, and every
other stage less than 6.

============================ ========== ========== ========== =================
Stage                        Setup (ns) TNS (ns)   Hold (ns)  Corners
============================ ========== ========== ========== =================
placement                    +0.288     0.000      .          slow, estimates
clock tree                   +0.032     0.000      -0.034     slow, estimates
global route, after repair   -0.125     -0.125     +0.020     slow and fast
routed, before ECO           -0.600     -9.442     -0.044     slow and fast
after ECO                    -0.219     -0.292     +0.015     slow and fast
sign-off                     -0.577     -5.982     +0.023     every corner
============================ ========== ========== ========== =================

The routed and ECO lines are on the stage's own extraction with the kit's
nominal rules. Sign-off takes the capacitance 1.12 times the nominal at the
slow corner, as its note says. The 0.36 ns between the last two lines was
not split into its causes.

2 Own checks
============

``scripts/clock_report.tcl`` on the final database, with its extracted
parasitics at the slow corner:

::

    FAIL  core_clk insertion delay  2.905 ns  (at most 2.7, 4997 flops, 11 SRAM pins)
    PASS  core_clk skew             0.593 ns  (at most 0.6, 2.312 to 2.905)
    PASS  core_clk gated flops      92.5 %  (at least 90, 4624 of 4997)
    PASS  pix_clk  skew             0.228 ns  (at most 0.6, 1.169 to 1.398)
    PASS  hclk     skew             0.063 ns  (at most 0.6, 0.833 to 0.896)
    PASS  queue    root-to-gate     0.860 ns  (1.0 +- 0.2)
    PASS  mesh     root-to-gate     0.901 ns  (1.0 +- 0.2)
    PASS  lane     root-to-gate     0.863 ns  (1.0 +- 0.2)
    PASS  raster   root-to-gate     0.871 ns  (1.0 +- 0.2)

The scan shift simulation passed on the routed netlist (8 chains, longest
833 flops), the clock report failed on its missing database and missing
SPEF as it must, and the four-state reset simulation passed on the routed
netlist.

3 Sign-off groups
=================

Every group ran. These passed: lock, design, size, placement, structure,
antenna, grid, crossings, parasitics, corners, exceptions, clocks,
constrained, sdc, routing, equiv, bench, macros, power, coverage, gatesim,
ir, lvs, rtl and mutants. Structure, antenna, crossings and clocks were
reported as failed only because their rows still stood in
``signoff/pending`` from run route-scan, and the rows were then removed.
DRC passed its three items in 2,763 s, with the SRAMs as black boxes and
density not checked. The run ended in SIGNOFF FAIL for those stale rows and
the two open groups below.

Two groups miss:

::

    slack  setup/func/slow_1p08V_125C: -0.57704 ns, u_row_queue.capture_low[39]$_DFF_PN0_/Q
           to u_edge_lane0.slope_e1[5]$_DFF_PN0_/D; 35 of 11439 endpoints miss, by 5.982 ns in all
    electrical  slew/func/slow_1p08V_125C: 40 pins over; worst u_row_queue.u_queue0_high.u_macro/A_ADDR[2]
           0.9034 ns (at most 0.5952)
    electrical  capacitance/func/slow_1p08V_125C: 39 pins over; worst
           u_row_queue.capture_low[39]$_DFF_PN0_/Q 371.8 fF (at most 300)

4 Worst paths of each mode
==========================

The worst setup path at the slow corner and the worst hold path at the
fast corner of each mode, from the sign-off run's timing reports:

============= =========== ========= ===================================== ==================================
Mode          Check       Slack (ns) Startpoint                           Endpoint
============= =========== ========= ===================================== ==================================
func          setup, slow -0.577    u_row_queue.capture_low[39]           u_edge_lane0.slope_e1[5]
func          hold, fast  +0.023    u_mesh_store.access_data[22]          u_mesh_store.u_sram.u_macro
shift         setup, slow +6.309    u_mesh_store.busy                     u_ahb_regs.u_busy_sync.stage1
shift         hold, fast  +0.023    u_mesh_store.access_data[22]          u_mesh_store.u_sram.u_macro
============= =========== ========= ===================================== ==================================

The func setup path launches from a queue capture flop whose output feeds
the segment select and slope multiply of all four lanes, so its 372 fF load
and its wire across the lanes are on the path. Repair at the global route
and in the ECO stage sized and buffered it, and the resizer reported
makeBufferedNet failures on these drivers (RSZ-0075).

5 Second sign-off run
=====================

With the stale rows removed, ``make signoff`` was run again. Every stage
was up to date by its stamps, the own checks gave the same lines, and the
sign-off run on the same database ended as below, with the same setup,
hold and electrical figures.

::

    SIGNOFF OPEN rlw_engine (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The record group is not applicable in a run that writes runs/signoff.csv,
so the figures were written and not compared.

6 Not checked
=============

The ECO stage ran one round. The mutant survivors were not proved
equivalent, only argued so from the RTL.
