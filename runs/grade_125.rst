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

3 Both releases made again (runs sdc-recheck and signoff-10)
=============================================================

After the configuration change (commit 2f8153d), the sdc, timing and
crossings groups of both released configurations ran on run signoff-9's
databases (``signoff run ... --only sdc,timing,crossings``): run
sdc-recheck-base gave setup +0.62966 ns, hold +0.041157 ns, 28,120 timed
endpoints, 27 exceptions over 910 endpoints and a longest bound of 8.6 ns,
and run sdc-recheck-eco +0.62966 ns, +0.05138 ns, 28,138, 27 over 936 and
8.6 ns, each equal to run signoff-9's recorded figures; every group passed
(9 of 9 each). The synthesized netlist of the base at commit 2f8153d was
also equal to run signoff-9's, byte for byte.

Run signoff-10 then made both released builds from an empty build folder
at commit dc91ba2, at eight threads, as run signoff-9 did: ``make finish``,
then ``make signoff`` beside ``make signoff-eco``. The base stages took 95
minutes (23:16 to 00:52) and the base sign-off ended at 02:03, **SIGNOFF
PASS rlw_engine: 29 passed**, every own check passing, with
``runs/signoff.csv``'s base rows equal to run signoff-9's. Revision 2's ECO
ran its two repair rounds as before (37 cells in round 1, then clean),
and its sign-off ended at 03:05, **SIGNOFF PASS rlw_engine_eco: 30
passed**, with the ``[frozen]`` table check and its failing case, the
floorplan check, the scan shift through every chain, the clock and trunk
reports with their failing cases and the four-state check all passing, and
``runs/signoff.csv``'s revision 2 rows equal to run signoff-9's (cells moved
0, added 343, removed 173, nets rerouted 860, setup +0.62966 ns, hold
+0.05138 ns). The machine carried the grade's run beside it, so its times
are no benchmark.

``scripts/compare_builds.py`` (``$PYTHON_EXE``) compared the two runs'
folders: base and revision 2 each have the same synthesized and final
netlists (with and without supplies), DEF, GDS (KLayout's layout
comparison) and SPEFs of all three corners but for their date line;
revision 2's cone list (``eco_patch.json``) is equal too. Both releases are
therefore the databases of runs signoff-6 and signoff-9, made at one
commit, which closes the open item of run signoff-9's two commits.
Revision 2's source stamp (``build/rlw_engine_eco/stamps/source.sha256``)
lists the same contents as in run signoff-9 (case G2).

4 The grade from an empty folder (run signoff-11)
=================================================

Run signoff-11 is ``make signoff-125`` at commit 6b7aece from an empty build
folder (``build`` a link to an empty folder), six threads for the stages
and four jobs for the sign-off, beside run signoff-10 at eight threads, so
its times are no benchmark. Its stages, and those of grade-t4, have the
same inputs as at commit dc91ba2.

============== ======= ====================================================================
Stage          Ended   Figures
============== ======= ====================================================================
synthesis      23:31   46,307 cells, 1,540,815 um2, ``abc -D 8000``
placement      23:36   setup +0.247 ns (ideal clocks), 57.4%
clock tree     23:42   queue macro branch unpadded; flops padded towards 2.2 ns
balance        23:45   branch padded five times to 2.181 ns on the global routes
global route   01:10   setup -0.350 ns before repair, +0.004 ns after; hold +0.050 ns;
                       no overflow; 0 slew, load and fanout violations
detailed route 02:01   0 violations after the 4th pass; one antenna round
ECO            02:16   setup +0.065 ns before, +0.064 ns after; hold -0.033 ns before,
                       +0.033 ns after; 104 cells new, 1 resized, 240 nets routed again
finish         02:19   final database, DEF, GDS, netlists and SPEFs
============== ======= ====================================================================

Every own check passed on its database: floorplan and scan targets, scan
shift through the eight chains (816 flops the longest), the clock report
and the trunk report at 8.0 ns with their failing cases, the four-state
reset check and the pin comparison with revision 2's DEF (247 pins and the
die equal; the copy with ``core_clk`` moved by 4.8 um fails). The clock
report at the slow corner: core insertion 2.458 ns and skew 0.464 ns (1.994
to 2.458 ns, SRAM pins included), queue macro pins 2.019 to 2.082 ns
against the 2.05 ns target, capture registers 2.107 to 2.247 ns, pix_clk
1.417 and 0.169 ns, hclk 0.855 and 0.112 ns, gated flops 92.4%;
root-to-gate 0.853, 0.920, 0.880 and 0.888 ns, enable setup 5.590, 5.230,
5.586 and 5.267 ns against budgets of 6.139, 6.113, 6.155 and 6.084 ns,
enable hold at the fast corner 0.632, 0.734, 0.630 and 0.706 ns.

The sign-off with ``--record`` failed one group: electrical, 15 of 19
items, while slack passed 36 of 36:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_row_queue.u_queue0_high.u_macro/A_DIN[23] 0.619 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pixel_fifo.u_fifo_low.u_macro/B_DOUT[15] 68.49 fF (at most 64),
         u_pixel_fifo.u_fifo_low.u_macro/B_DOUT[16] 65.29 fF (at most 64)

and the same two items in the shift mode. The flow's ECO stage runs one
round (an open item of the 115 MHz grade, which met every limit in one),
and the grade's round left these three pins, which its own extraction
after the route showed too. Fix (commit 02db936): the grade takes revision
2's repair stage, ``eco/repair.tcl``, which extracts the routed database in
a session of its own, stops when setup, hold, slew, load and fanout are all
clean, and otherwise repairs and routes again only the touched nets and the
trunk, for up to three rounds. It runs on a copy of the ECO stage's
database in ``build/rlw_engine_125/rounds``, where the flow's finish stage
writes the final files; its first round counted the same three pins (slew
1, load 2). Revision 2's own files and stages are unchanged by this.

5 Repair rounds (run signoff-12)
================================

Run signoff-12 is ``make signoff-125`` in run signoff-11's build folder,
whose stages through the flow's ECO stage were up to date by content, so
that only the new rounds, the finish stage, the own checks and the sign-off
run again.

At commit 02db936 (run rounds-a) the grade took revision 2's repair stage. Its first
round counted the three misses (slew 1, load 2) and stopped in its second
design repair, after six hold buffers for a 0.05 ns margin:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_44962_/Y' and net '_21921_' at grid (1832400, 406800): found route to 1 pins, expected 2

the error that stopped the 115 MHz grade's trial of a second ECO round.
At commit 8b4cf20 (run rounds-b) the rounds ran design repair only: it reported 8 slew
and 14 load violations with the 20% margins and 22 nets repaired, but
changed no cell, and the three pins stayed. Both were stopped. At commit
bf1d36f each round adds, after design repair, a buffer (``sg13g2_buf_4``)
beside each pin that the extraction still shows over its limit: an output
pin drives only the buffer, which takes its loads, and an input pin is fed
from it. Its first round placed three:

::

    pin buffer: pin_buffer_1 at u_pixel_fifo.u_fifo_low.u_macro/B_DOUT[15], 1 loads
    pin buffer: pin_buffer_2 at u_pixel_fifo.u_fifo_low.u_macro/B_DOUT[16], 1 loads
    pin buffer: pin_buffer_3 at u_row_queue.u_queue0_high.u_macro/A_DIN[23], 1 loads

The second round's extraction was clean (setup +0.064 ns, hold +0.033 ns,
slew, load and fanout 0), after 3 cells added, 0 resized, 0 moved, 36
nets routed again (30 of them the trunk) and 0 router markers, in 11.8
minutes. The finish stage wrote the final files in
``build/rlw_engine_125/rounds``.

Run signoff-12's make ran only the floorplan check and the pin comparison
of the own checks: ``GRADE_FINAL_CHECKS`` was an immediate assignment in
``grade125/grade.mk``, read before the Makefile sets ``OWN_CHECKS``, so
its list was empty (fixed in commit f18903c). The other own checks then
ran by hand on run signoff-12's final database with the same make
variables as the recipe, each passing: scan shift through the eight chains
(816 flops the longest), the clock report with its failing cases, the
trunk report with its failing cases and the four-state reset check. The
clock report: core insertion 2.457 ns and skew 0.461 ns (1.996 to
2.457 ns), queue macro pins 2.019 to 2.083 ns, capture registers 2.108 to
2.248 ns, pix_clk 1.417 and 0.169 ns, hclk 0.855 and 0.112 ns, gated flops
92.4%; root-to-gate 0.854, 0.921, 0.880 and 0.890 ns; enable setup 5.592,
5.231, 5.585 and 5.270 ns (budgets 6.141, 6.114, 6.155 and 6.087 ns);
enable hold at the fast corner 0.631, 0.734, 0.629 and 0.704 ns. The pin
comparison with revision 2's DEF passed (247 pins and the die equal) and
its moved-pin copy failed.

``signoff run signoff/rlw_engine_125.toml --record`` on the final
database ended **SIGNOFF PASS rlw_engine_125: 29 passed** (frozen, rebuilt,
levels, faults and record not applicable), at 04:50: setup +0.063763 ns
(func, slow), hold +0.032568 ns (fast), shift setup +6.082 ns, electrical
19 of 19, 47,870 placed cells, 742,576 um2 of cells (59.2%), 2,618,496 um
of wire, 24.11 mW at typical on the workload run, IR drop 0.159% (1.91 mV),
bench 17 of 17 items with 512 cycles a row and no underrun at 8.0 ns.
``runs/signoff.csv`` holds its figures under ``rlw_engine_125``.

6 Read and lane paths before and after the early queue clocks
=============================================================

``make paths-125`` (``scripts/path_report.tcl``) reports the worst setup
path through the queue macros' read data and the worst through the capture
registers' outputs, at the slow corner with maximum RC, each with its
launch clock's late arrival and its capture clock's early arrival less the
period. Before: revision 2's database of run signoff-9, timed at 8.0 ns and
0.24 ns uncertainty; after: the grade's final database of run signoff-12.

====== ========== ========== ========== ========== ==============================================
Path   Build      Slack (ns) Launch     Capture    Start and end
====== ========== ========== ========== ========== ==============================================
read   revision 2 -0.044     2.260      1.989      u_queue0_high.u_macro to capture_high[17]
read   grade      +0.064     2.083      1.958      u_queue0_high.u_macro to capture_high[19]
lane   revision 2 -0.020     2.157      1.858      capture_queue to u_edge_lane0.hit_e1[10]
lane   grade      +0.317     2.114      2.009      capture_queue to u_edge_lane0.hit_e1[14]
====== ========== ========== ========== ========== ==============================================

The queue macro clock came 0.177 ns earlier and the capture clock 0.031 ns
earlier, so the read path gained 0.108 ns net of the derate on the split
branch; the lane search path gained 0.337 ns from synthesis and repair at
8.0 ns. Of the planned 0.25 ns, the branch gave 0.18 ns: its target on the
global routes (2.2 ns) was set from the 115 MHz grade's correlation, and
the pins came out at 2.019 to 2.083 ns against 2.05 ns.

7 Release run
=============

``signoff run signoff/rlw_engine_125.toml --release`` on run signoff-12's
database, at commit 0b041f0 in the same build folder, eight jobs, from
04:51 to 05:20: **SIGNOFF PASS rlw_engine_125: 30 passed** (record 18 of
18; frozen, rebuilt, levels and faults not applicable), with the same
setup (+0.063763 ns) and hold (+0.032568 ns).
