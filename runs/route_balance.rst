.. ===========================================================================
.. route_balance.rst : skew after routing and repair on global routes
.. ===========================================================================

============================================================
Run record: clock skew after routing, repair on global routes
============================================================

1 Cause
=======

Run route-scan left core_clk with 1.927 ns of skew by the clock report,
setup at -1.421 ns, hold at -0.493 ns, port registers 0.648 ns from the
mean and a clock-pin slew of 520 ps. Every sink of core_clk was traced on
its routed database with its extracted parasitics (slow corner), with the
path of clock cells above it.

The earliest "sinks" (0.954 ns) were eight antenna diodes on the ungated
trunk branch, which the clock report counted as sinks. Without them the
arrivals spread from 1.954 to 2.881 ns (0.927 ns). The 25 latest flops
were all skid buffer entries (2.55 to 2.88 ns).

::

    tree_615 (sg13g2_buf_16)  5 loads  0.437 pF  slew at load 0.675 ns
    tree_615_net  pins span 137.8 x 551.9 um, routed Metal4 711 um, Metal5 1,509 um
    _67065_ (sg13g2_nor2_1) -> _80757_/GATE  0.300 pF  slew 3.781 ns  (setup -0.900 in OpenROAD)

The stream pins enter both queue channels, so each skid entry has half its
flops in each channel. The queue strips block Metal1 to Metal4 and Metal5
runs across them, so a net that joins the two channels runs round the
strips' east end: 2.2 mm of wire for a 0.55 mm span. Placement estimates
draw it straight, so neither the tree builder nor placement repair saw it,
and the route stage repaired nothing. The same detour set the skid's clock
(late by 0.35 ns), its enable slew, the hold misses on s_axis_tdata and the
port skew.

2 Trials
========

Each trial was judged at the clock tree stage or at global routing.

=================================================== =========================================== ============
Trial                                               Result                                      Kept
=================================================== =========================================== ============
stream pins in the lower channel only (r5)          global route failed, 1,868 overflow within  no
                                                    (0, 295) - (691, 814) um, the channel
move every single-load cell of an SRAM pin to the   2,044 cells moved, 804 hold buffers at the  no
pin, drivers and ties too (r2)                      tree stage, global route not converged
                                                    after 100 iterations
move only the capture flops of SRAM outputs (r4)    224 flops moved, global route over 100      no
                                                    iterations, stopped
split a tree's sinks at a gap of 60 um (r2)         3 levels under one 256-sink leaf gate       150 um
one root per 64 sinks under a leaf gate (r6)        a gate driving 8 roots, latest 3.30 ns      no
two roots where they save a level (r6, r7)          latest 2.74 ns, CTS estimate                yes
=================================================== =========================================== ============

3 Fix
=====

- The global-route stage repairs slew, load, setup and hold on the global
  routes, which know the detours, with the trees held, and routes the
  changes incrementally (flow/global_route.tcl).
- Before it, a stage of its own routes globally and pads the early points
  of each tree again, judged on the global routes (flow/clock_balance.tcl).
  Its pads are odb edits, after which repair_design stops with EST-0104
  in the same session.
- A tree's sinks are split at any gap wider than 150 um, so that no tree
  buffer drives across an SRAM strip.
- A leaf gate whose tree would need one level less under two roots drives
  two roots (65 to 128 and 513 to 1,024 sinks).
- Antennas are checked after detailed routing, and repaired with the fill
  taken out, for up to three rounds.
- The clock report skips antenna diodes.

4 Figures
=========

Trial run r7 (inputs of commit 1ace431, placement of run
place-c17-scan-pins), at the slow corner:

============================ ================= ===================
Figure                       Clock tree stage  Global-route stage
============================ ================= ===================
setup WNS (ns)               +0.032            -0.125
hold WNS (ns)                -0.034            +0.007
hold buffers inserted        1,092             38
core_clk insertion (ns)      2.829             .
core_clk skew (ns)           0.417             .
global route overflow        .                 0
antenna violations           .                 0
============================ ================= ===================

The clock tree figures are those of the clock report on placement
estimates. The routed figures follow in the runs table.
