.. ===========================================================================
.. grade_125.rst : the 125 MHz speed grade, trials and sign-off
.. ===========================================================================

===================================
Run record: the 125 MHz speed grade
===================================

1 Build
=======

The grade is revision 2's RTL built again with ``core_clk`` at 8.0 ns
(architecture, section 12). ``make grade-125`` copies ``rtl/``, ``tb/`` and
``design.json`` to ``build/rlw_engine_125/source``, applies ``eco/*.patch``
and then ``grade125/patches/*.patch`` (there are none), and sets the copy's
``core_clk`` period to 8.0 ns (``grade125/set_clock.py``). The flow's own
stages then run on that copy in ``build/rlw_engine_125`` with
``grade125/settings.tcl`` as the build's settings file, which
``flow/settings.tcl`` sources last:

==================== ================ ================ ==============================================
Setting              115 MHz grade    125 MHz grade    Read by
==================== ================ ================ ==============================================
core_period_ns       8.695            8.0              the constraints of both modes (core_clk,
                                                       its 3% setup uncertainty, the 30% test port
                                                       budgets)
crossing_bound_ns    8.6              7.9              the constraints: crossings and reset ports
abc_clock_ps         8695             8000             synthesis
queue_clock_target   (none)           2.05             tree stage (the queue macros' own branch),
                                                       clock report
queue_tree_target    (none)           (none)           tree stage: no pads on the branch
queue_route_target   (none)           2.2              balance on the global routes
tree_split_groups    0                1                tree builder: a group that spans a gap is
                                                       split there
limits_file          rlw_engine       rlw_engine_125   floorplan check (outline limits)
==================== ================ ================ ==============================================

The sign-off configurations name their modes themselves, each with the
period and the bound as ``vars`` that the constraints read
(``RLW_CORE_PERIOD_NS``, ``RLW_CROSSING_NS``), so that
``signoff/rlw_engine_125.toml`` includes the shared file of macros, scan
and crossings with the grade's limits.

2 Trials
========

Each trial ran the flow at six threads in ``build/rlw_engine_125``; timing
is at the slow corner with the grade's 0.24 ns uncertainty and the 5%
derates. The clock figures on the global routes are from
``scripts/clock_report.tcl`` with ``RLW_CLOCK_SPEF=global_routing`` on the
balance stage's database; the 115 MHz grade's database of run signoff-9 read
the same way gives core insertion 2.785 ns, skew 0.627 ns, queue macro pins
2.286 to 2.397 ns and capture registers 2.253 to 2.396 ns there, against
2.553 ns, 0.515 ns, 2.181 to 2.263 ns and 2.145 to 2.269 ns once routed.

grade-t1 (commit 1d80601)
-------------------------

Synthesis at 8.0 ns gave 46,307 cells and 1,540,815 um2 (the 115 MHz grade:
46,019 and 1,537,176). Placement: 43,944 cells, 57.4%, setup +0.247 ns with
ideal clocks, the worst path a queue macro's read data into its capture
register (``u_queue0_low`` B_DOUT[2], 6.973 ns with the derate, setup time
0.340 ns), then the rasterizer's word index into the accumulator (+0.260 ns)
and the mesh store's read (+0.283 ns). The 115 MHz grade placed at +0.295 ns
at 8.695 ns. After the trees: setup +0.137 ns (mesh store read), hold
-0.061 ns before the global route stage's repair; root-to-gate 0.908, 0.985,
0.912 and 0.953 ns on placement estimates.

The queue macros' branch had its root buffer at the centroid of their eight
clock pins, fed by the queue gate's output. On placement estimates the
branch read 2.257 ns, above its 2.05 ns target, so it got no pad; on the
global routes it read 2.856 ns, then 2.678 ns after the first balance
round, against 2.232 to 2.716 ns for the flops. The gate cell drove the
long wire to the macros. Stopped at global route. Fix (commit 0d3e798): the
branch root sits beside the gate, as the region root does, and one buffer
at each pair of macros drives their pins.

grade-t2 (commit 0d3e798)
-------------------------

The branch read 1.645 ns on placement estimates and the tree stage padded
it in six rounds to 2.084 ns; on the global routes it read 2.308 ns and
2.313 ns, against flops at 2.230 to 2.648 ns: level with the flops, so the
read paths would gain nothing. The two estimates read the branch's long
wires differently (the tree stage's estimates read long top wires slow, as
``flow/settings.tcl`` notes for the trees). Stopped at global route. Fix
(commit 6a701f2): each stage takes its own target for the branch; the grade
leaves it unpadded at the tree stage and pads it on the global routes.

grade-t3 (commit 6a701f2)
-------------------------

Unpadded, the branch read 1.692 ns on the global routes, and six pads took
it to 2.284 ns at the target of 2.27 ns. The clock report on the global
routes then gave core insertion 2.831 ns and skew 0.663 ns, with the queue
macro pins at 2.266 to 2.322 ns and the capture registers at 2.238 to
2.831 ns. The latest 20 capture registers, all in the channel between
``u_queue0_low`` and ``u_queue0_high``, hung below ``tree_633``, a buffer in
the other queue channel that drove both channels' groups, so its wire ran
round the SRAM strips; the other capture registers read 2.24 to 2.43 ns.
With the queue macros off the queue region's register tree, the bisection
of its 293 sinks had left one group on both sides of a strip, and the
tree builder splits at a gap only a group that it divides further. Stopped
at global route. Fixes (commit dc91ba2): where the build sets
``tree_split_groups``, a group that spans a gap wider than
``tree_split_gap`` is split there while the fanout limit allows; the
branch's target on the global routes is 2.2 ns, since the 115 MHz grade's
queue macro pins came out 0.11 to 0.14 ns below their global route figures
once routed.

grade-t4 (commit dc91ba2)
-------------------------

The tree and balance stages, run by hand on grade-t3's placed database
(whose inputs the fix does not touch) in a scratch folder: the queue
region's top buffers each hold one channel, and five pads took the branch
from 1.692 ns to 2.181 ns on the global routes. The clock report on the
global routes: core insertion 2.654 ns, skew 0.529 ns (2.125 to 2.654 ns),
queue macro pins 2.125 to 2.252 ns, capture registers 2.250 to 2.376 ns;
root-to-gate 0.928 ns for the queue gate. The same flow then ran from
synthesis in the grade's folder and was stopped at global route, to start
the grade's sign-off run from an empty folder at one commit instead.
