.. ===========================================================================
.. eco_rev2.rst : revision 2 as a functional ECO on release 1.1
.. ===========================================================================

=====================================
Run record: revision 2 functional ECO
=====================================

1 Change and method
===================

Revision 2 makes UNDERRUN_COUNT read 65,535 once the hclk side has seen the
count wrap, and sets the ID revision to 0x02 (Interface document, section
7.3). It was made after freeze as an ECO on the release 1.1 database
(``build/rlw_engine/6_final.odb``). The frozen RTL, bench and flow scripts
are unchanged, so that ``make signoff`` still rebuilds the base. The RTL
change is ``eco/rtl.patch`` and the bench and model change
``eco/bench.patch``; make copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/rlw_engine_eco/source`` and applies both. ``make eco`` then runs
these stages, each with its own log and database and a content stamp:

================= ==================================================== =============================
Stage             Work                                                 Output
================= ==================================================== =============================
synthesis         the base's ``flow/synth.tcl`` on the patched copy    ``1_synth.v``
cones             register, gate and port inputs whose logic differs   ``eco_patch.json``
patch             cones copied in, new register, dead cells removed    ``eco_1_patch.odb``
route             touched nets and the 30 trunk nets routed again      ``eco_2_route.odb``
repair            rounds on sign-off's parasitics until none is left   ``5_2_eco.odb``
finish            the base's ``flow/finish.tcl``                       ``6_final.*``
================= ==================================================== =============================

Sections 2 to 5 give the figures of the development run (eco-dev) on run
signoff-7's release 1.1 database, which is run signoff-8's too. Section 8
gives run signoff-9, which made both revisions from an empty build folder.

2 Cones found
=============

Synthesis restructures logic far from the change, so the cone comparison
works by function. Of 13,032 inputs (register and gate inputs other than
clocks, and output ports), 11,687 have the same structure in both netlists
once sizes and buffers are ignored. The other 1,343 go to a miter with one
output for each input: ABC's ``fraig`` reduces most outputs to constant 0,
and SAT on each remaining output's cone settles the rest. Random vectors
cross-check the proof. Leaf clock gates are matched by the registers that
they clock, since their instance numbers change with each synthesis.

.. code-block:: text

   inputs compared                             13032
   equal in structure                          11687
   equal by proof (ABC fraig and sat)           1327
   changed                                        16
   new                                             2
   cone cells to copy                            304
   new registers                                   1

The 16 changed inputs are the D pins of ``u_ahb_regs.hrdata[15:0]``, and the
new ones are the D and reset pins of ``u_ahb_regs.underrun_wrapped``. No
clock gate enable changed (case E1 of the design review). The first version
ran ``equiv_simple`` on all 1,343 points and had proved 76 after 26 minutes,
and a single miter output of all points gave no way to tell which input
changed. The random vectors alone found none of the 16, since a read of
address 0x000 or 0x014 is rare at random, so they serve only as a cross-check.

3 Patch
=======

The cone cells are copied with new names (``eco2_N``) and the synthesis
buffers are left out, so the repair rounds buffer the routed nets on their
own parasitics. A register output is joined at its Q net, an input port
behind its port buffer. The 16 read data registers move to the new cones.
Cells whose outputs then reach no load are removed, repeatedly; cells that
drove nothing before the patch stay. The flag register becomes a scan flop
in the hclk chain (chain 7, after ``u_ahb_regs.underrun_seen[2]``, now 241
flops), and ``reports/scan_order.txt`` is written again for the scan check.
Every ungated hclk leaf already drives the eight sinks that Liberty's fanout
limit allows, so the register gets a new leaf buffer of the same cell beside
the nearest leaf (``tree_854``), on that leaf's parent net, which had seven
loads. Legalization moves only new cells.

.. code-block:: text

   cone cells added                          304
   registers added                             1
   inputs moved to new cones                  16
   cells removed, driving nothing            173
   nets touched                              502
   cells changed (new resized moved)     306 0 0

The removed cells, the flag register and the new leaf are listed by name
under ``[frozen] except`` in ``signoff/rlw_engine_eco.frozen.toml``, which
``eco/frozen_table.py`` writes from the patch stage's lists. ``make
signoff-eco`` checks the committed table against the lists, and the check
fails on a table with one name left out.

4 Route and repair
==================

The touched nets and the 30 trunk nets lose their wires and are routed again
from their guides, with the antenna rounds, as the base ECO stage does (case
E3). The repair rounds extract the routed database in a session of their
own, stop when setup, hold, slew, load and fanout are all met, and otherwise
run the base ECO stage's repair and route the nets that it touched.

.. code-block:: text

   nets routed again 532 (30 trunk); router markers 0; detailed route 19.4 minutes
   round 1  setup 0.630  tns 0.000  hold 0.041  slew, cap, fanout 0 0 12
   round 1: cells 34 new, 0 resized, 0 moved; nets routed again 85 (30 trunk); markers 0; route 7.8 min
   round 2  setup 0.630  tns 0.000  hold 0.052  slew, cap, fanout 0 0 0
   stage 11.9 minutes

The twelve fanout misses were on nets that the synthesis buffers had split:
copied cone cells driving up to 16 loads, and ``request_address`` flops that
gained the new cones' loads. Round 1 buffered them with 34 cells and
resized and moved none.

5 Timing before and after
=========================

Timing is that of the repair rounds' extraction, slow and fast corners,
functional mode.

=============================== ============ ============
Figure                          release 1.1  revision 2
=============================== ============ ============
setup slack                     +0.630 ns    +0.630 ns
hold slack                      +0.041 ns    +0.052 ns
slew, load, fanout misses       0, 0, 0      0, 0, 0
=============================== ============ ============

6 What failed on the way
========================

Each failure below stopped a development run, and the fix followed in the
next.

================================================ ==================================================
Failure                                          Fix
================================================ ==================================================
proof of all 1,343 points by ``equiv_simple``    structure first, then ABC with one miter output
too slow (76 in 26 minutes)                      for each input
first miter collapsed to a constant: equal       wires of the two cut netlists named apart, so
wire names matched across both netlists          only ports are paired
no ungated hclk leaf with room (all at eight)    a sibling leaf on the parent net
scan order names lost their escapes              lines split on spaces, not read as Tcl lists
flag register's Q moved to the scan net, its     the scan net joins the existing Q net; nets whose
cone input left undriven; the fanout count       pins changed are checked for one driver and a
crashed (CheckFanouts::check)                    load; limits are counted from their reports
size hold on fill cells stopped                  fill cells left out of the hold
``remove_fillers`` (ODB-0362)
size hold on base cells stopped the fanout       no size hold; the round line and the [frozen]
repair (RSZ-3006, held load pin)                 check report resized and moved cells
================================================ ==================================================

7 Bench on the base RTL
=======================

The new run ``underrun_wrap`` and the changed checks were run with only the
bench patch applied, on the base RTL. Every run fails on the ID read, and
the new run also on the count:

.. code-block:: text

   BENCH FAIL   335.300 ns  read register 0x000 size 2: read 52571101, expected 52570002 (mask ffff00ff)
   BENCH FAIL 666655.300 ns UNDERRUN_COUNT reads 65535 65535 0 0 0 0 0 0 0 0 0 0 as the count goes from 65535 to 65535
   BENCH FAIL 666855.300 ns UNDERRUN_COUNT 0, expected 65535 after 65536 underruns
   BENCH FAIL 697235.300 ns UNDERRUN_COUNT 3000, expected 65535 after 68536 underruns
   BENCH FAIL 710595.300 ns UNDERRUN_COUNT 3021, expected 65535 after 68557 underruns

On the patched copy the bench passed 17 of 17 items, coverage 100% of lines
and branches, and mutants 28 of 30 and 19 of 20. The one mutant drawn in the
new logic (``underrun_last[13]`` inverted) was caught; two hand-made mutants
of the new logic (the wrap left out of the read select, the flag without
reset) were also caught by the new run.

8 Run signoff-9
===============

Run signoff-9 made both revisions in one build folder started empty, at
eight threads: ``make finish`` and ``make signoff`` with the base stages at
commit 87f4e49 (162 minutes, SIGNOFF PASS, 29 groups), then ``make
signoff-eco`` with the ECO stages at commit 02afa39. The commits between
change only ``eco/``, documents and run records, so the base stages are
those of commit 02afa39 as well. The ECO stages came out as in the
development run but for three repair buffers:

.. code-block:: text

   cone cells added 304; registers added 1; cells removed 173; nets touched 502
   nets routed again 532 (30 trunk); router markers 0; detailed route 22.5 minutes
   round 1  setup 0.630  tns 0.000  hold 0.041  slew, cap, fanout 0 0 13
   round 1: cells 37 new, 0 resized, 0 moved; nets routed again 89 (30 trunk); markers 0; route 16.8 min
   round 2  setup 0.630  tns 0.000  hold 0.051  slew, cap, fanout 0 0 0
   FROZEN TABLE PASS: signoff/rlw_engine_eco.frozen.toml matches the patch stage's lists
   FLOORPLAN CHECK PASS: 0 failed
   SCAN SHIFT PASS: 8 chains, longest 816 flops
   CLOCK REPORT PASS
   TRUNK REPORT PASS
   FOUR STATE PASS
   PASS  frozen       7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS rlw_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures against their goals, set before the first sign-off:

=================== ========== ==========
Figure              Goal       signoff-9
=================== ========== ==========
cells_moved         0          0
cells_added         450 max    343
cells_removed       200 max    173
cells_resized       .          0
nets_rerouted       1,500 max  860
=================== ========== ==========

Timing before and after, from sign-off:

=============================== ============ ============
Figure                          signoff-8    signoff-9
=============================== ============ ============
setup slack, func, slow         +0.630 ns    +0.630 ns
hold slack, fast                +0.041 ns    +0.051 ns
setup slack, shift, slow        +6.636 ns    +6.571 ns
cell area                       746,816 um2  748,578 um2
wire length                     2,635,406 um 2,648,826 um
power, typical, workload        23.61 mW     23.62 mW
=============================== ============ ============

The first sign-off of revision 2 (run eco-dev) failed electrical on
``port_buffers``: the cone of the flag's reset logic read ``core_rst_n``
on the port net, because the patch joined ports behind a buffer only when
it was the port buffer cell, and ``core_rst_n`` drives a ``buf_8`` that
the repair put there. Commit 02afa39 joins behind any single buffer and
stops where a port has none. The views of revision 2 were written by the
base's scripts on the revision 2 database and checked against flat timing
(``VIEWS PASS``, worst 0.002 ns).
