.. ===========================================================================
.. cts_insertion.rst : core_clk insertion delay and leaf gate clones
.. ===========================================================================

=======================================================
Run record: core_clk insertion delay, leaf gate clones
=======================================================

1 Cause
=======

Run signoff-1 routed ``core_clk`` with 2.905 ns of insertion delay against
the 2.7 ns limit, 0.593 ns of skew and root-to-gate latencies of 0.860 to
0.901 ns. Its clock tree database was timed again at the slow corner with
capacitance scaled by 1.12, as the stages now do, and the latest flop of the
largest leaf gate (674 flops of offset table segments, below the lane gate)
reads as follows.

::

    _80717_/CLK                                   sg13g2_slgcp_1    1.620
    leaf_root_40/A                                sg13g2_buf_16     2.081
    tree_58/A                                     sg13g2_buf_16     2.483
    tree_65/A                                     sg13g2_buf_8      2.749
    u_offset_table.segment_offset[251]/CLK        sg13g2_sdfrbpq_1  2.912

The gate cell took 0.46 ns to drive its two ``sg13g2_buf_16`` roots, and the
fanout limit of 8 put two more levels below them. Every earlier point was
then padded towards the 2.65 ns leaf latency, 48 points in the first round
at the tree stage and 36 in the first round on the global routes, where the
latest point rose from 2.807 to 2.950 ns.

2 Trials
========

Each trial started from the placed database of signoff-1 and was judged at
the clock tree stage on placement estimates and at the global-route stage
with ``scripts/clock_report.tcl`` on a fresh global route
(``RLW_CLOCK_SPEF=global_routing``).

===== ===================================================== ================================================= ====
Trial Change                                                Result                                            Kept
===== ===================================================== ================================================= ====
t1    clones of at most 64 flops                            52 clones, 53 leaf gates in the lane region, feed no
                                                            tree three levels deep, latest 3.218 ns (tree
                                                            stage)
t2    clones of at most 128 flops with two leaf roots,      11 clones, 61 leaf gates, one feed level, 2.606   yes
      feed loads reserved on each region root               ns and 0.561 ns on global routes, raster gate
                                                            0.813 ns
t3    gate tuning floor 0.90 ns, leaf latency 2.2 ns,       2.631 ns and 0.428 ns after global-route repair,  yes
      route latency 2.4 ns                                  latest a skid flop behind two route pads
t4    route latency 2.3 ns                                  2.541 ns and 0.452 ns after global-route repair   yes
===== ===================================================== ================================================= ====

In t1 the lane region needed seven feed loads, and the tree builder gave
its gates a single top buffer for the whole region, 0.61 ns from its input
to its farthest load. A split at a wide gap could also leave a group over
capacity and cost a level.

3 Fix
=====

- A leaf gate of more than 128 flops is cloned at the clock tree stage. The
  clones take the same cell, clock, enable and test inputs, are named after
  the gate with ``_clone_N``, and are placed at the centroid of their own
  cluster of flops. A gate of 65 to 128 flops drives two leaf roots, so no
  leaf tree is more than one level below its root.
- A region root keeps as many top loads for the leaf gate feeds as one feed
  level needs, up to six, and gives the rest to the register tree.
- The tree builder takes more groups, within its limit, when a split at a
  gap leaves a group over capacity.
- The trunk accepts a regional gate from 0.90 ns on placement estimates
  (target 0.95 ns). At 0.85 ns the raster gate got no pad and read 0.813 ns
  on the global routes.
- Padding aims at 2.2 ns at the tree stage and at 2.3 ns on the global
  routes, in place of 2.65 and 2.7 ns.
- Design repair after the tree runs with the case analysis of ``scan_en``
  and ``test_mode`` lifted, so that the test inputs of the clones are
  buffered.

The insertion budget by level is given in the specification (section 4.4).
The latest leaf path of t3, after balancing on the global routes, compares
with it as below.

======================================= ============ ==============
Level                                   Budget (ns)  Measured (ns)
======================================= ============ ==============
trunk to the lane gate                  1.00         0.929
regional gate                           0.22         0.221
region root to a far feed buffer        0.38         0.377
feed buffer to the leaf gate            0.28         0.276
leaf gate                               0.25         0.246
leaf root                               0.25         0.229
leaf tree to the flop                   0.20         0.190
total                                   2.58         2.468
======================================= ============ ==============

4 Figures
=========

All figures are at the slow corner. Those of signoff-1 at the tree and
global-route stages were measured again on its own databases with the
capacitance scale of 1.12. Its stage summaries and routed figures were
taken with nominal RC.

================================== ============ ============ ============ ============ ============
Figure                             signoff-1    trial t3     signoff-1    trial t4     signoff-1
                                   clock tree   clock tree   global route global route routed
================================== ============ ============ ============ ============ ============
core_clk insertion (ns)            2.895        2.912        2.966        2.541        2.905
core_clk skew (ns)                 0.439        0.850        0.509        0.452        0.593
root-to-gate (ns)                  0.925-0.999  0.924-0.999  0.922-0.995  0.919-0.995  0.860-0.901
gated core_clk flops               92.5 %       92.5 %       92.5 %       92.5 %       92.5 %
setup WNS (ns)                     +0.032       +0.057       -0.125       -0.000       .
hold WNS (ns)                      -0.034       -0.076       +0.020       +0.032       .
hold buffers inserted              1,092        2,050        1            116          .
clock gates (leaf and regional)    54           65           54           65           .
tree, root and trunk buffers       955          925          955          925          .
pad buffers                        236          83           288          138          .
instances                          46,453       47,265       48,144       47,812       .
================================== ============ ============ ============ ============ ============

The clock report on the t4 global-route database reads::

    PASS  core_clk insertion delay  2.541 ns  (at most 2.7, 4997 flops, 11 SRAM pins)
    PASS  core_clk skew             0.452 ns  (at most 0.6, 2.089 to 2.541)
    PASS  core_clk gated flops      92.5 %  (at least 90, 4624 of 4997)
    PASS  raster   root-to-gate     0.924 ns  (1.0 +- 0.2)

Its latest flop sits below a leaf gate whose feed group kept more than
eight gates after the gap split and so got a second feed level (2.541 ns,
against 2.468 ns for one level in t3).

5 Not checked
=============

- Detailed routing, extraction and sign-off were not run. Routed figures
  come from the next full run of the flow.
- On placement estimates the tree stage misses insertion (2.912 ns) and
  skew (0.850 ns). The estimates use 2.49 ohm/um for clock wires, while the
  upper tree levels route on Metal4 and Metal5 (0.63 to 0.68 ohm/um), so the
  1.2 mm branch to the far offset table clones reads 0.46 ns there and
  about 0.1 ns on the global routes. Hold repair at the tree stage follows
  that skew and inserted 2,050 buffers. The share of this that comes from
  the capacitance scale rather than the clones was not separated.
- The CTS database of t3 was built with the same flow as the t4 one, so
  trial t4 reran only the balance and global-route stages.
- The fast corner was not timed at the tree stage. The global-route stage
  repairs hold at both corners.

6 Trials on the new RTL
=======================

The same flow was then run from the placed database of the lane search
split (``build/cts-e``, ``build/cts-m4``, ``build/cts-g``; four threads each,
through the global route stage), and judged with the clock report on a
fresh global route.

- cts-e, the flow above: insertion 2.805 ns and skew 0.755 ns, both over.
  The latest flops were the skid buffer's, below a leaf gate of 65 sinks
  centred between the two queue channels, whose wires ran round the strips
  (path ``trunk_ungated_0..4``, two pads, the leaf gate, its root, a tree
  buffer). Tree-stage hold repair added 3,082 buffers.
- cts-m4, clock wires estimated with Metal4's values: 781 hold buffers at
  the tree stage, global-route setup +0.002 ns, but the same skid buffer
  gate at 2.831 ns.
- cts-g, Metal4 clock estimates and a copy of a leaf gate on each side of a
  gap wider than ``tree_split_gap`` that holds at least eight sinks on
  either side (17 clones in all): 876 hold buffers at the tree stage.

========================== ========= ========= =========
Global-route figures       cts-e     cts-m4    cts-g
========================== ========= ========= =========
core_clk insertion (ns)    2.805     2.831     2.600
core_clk skew (ns)         0.755     0.774     0.462
setup, stage summary (ns)  -0.929    +0.002    -0.004
hold, stage summary (ns)   +0.034    -0.007    -0.000
========================== ========= ========= =========

The cts-e setup figure of -0.929 ns came from the incrementally updated
routes at the end of the stage; a fresh global route of the same database
read +0.005 ns, which was not looked into further. Root-to-gate in cts-g is
0.906 to 1.001 ns, pix_clk 1.251 / 0.106 ns and hclk 0.867 / 0.113 ns
(insertion / skew).
