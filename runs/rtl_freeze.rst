.. ===========================================================================
.. rtl_freeze.rst : RTL freeze with area and outline
.. ===========================================================================

=======================
Run record: RTL freeze
=======================

1 Freeze
========

The RTL in ``rtl/`` is frozen at the content of commit 73b85f8 (17 mesh
columns, 16 transition slots, leaf clock gates for groups of 16 flops or
more). No RTL file has changed since then. The scan, clock tree, routing and
sign-off work after that commit asked for no RTL change: the misses that
they found were met in the floorplan, the clock tree stage and the flow.

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the commit that makes it gives that reason.

2 Area and outline
==================

The figures below were read from the scan netlist, after ``scan_replace``
in the floorplan stage and before placement, of run signoff-1
(``build/rlw_engine/2_2_pdn.odb``, flow of commit bf2b6bf, made by
``make signoff``). Tap cells and fill are not counted.

======================================== ==================
Figure                                   Value
======================================== ==================
standard cells                           38,727
standard-cell area, scan netlist         653,587 um2
scan flops (sg13g2_sdfrbpq_1)            5,497
macro area, seven SRAMs                  874,854 um2
core outline, width x height             2,023.68 x 1,349.46 um
core aspect, width / height              1.50
starting utilization                     56.0 %
die outline, width x height              2,039.04 x 1,364.58 um
======================================== ==================

The floorplan stage sizes the core from the synthesized area with every
flop priced as its scan twin (653,565 um2) plus the macro area, at 56%
utilization and a width of 1.5 times the height, and rounds the sides to
the rows and tracks. The die adds the core margins of 7.68 um in x and
7.56 um in y on each side.

3 Not done
==========

The cell count is 25% over the plan's 31,000 and under the specification's
bar of 62,000 (runs/sizing.rst). Equivalence of the frozen RTL with the
final netlist is judged by the sign-off run, not here.
