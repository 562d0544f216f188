.. ===========================================================================
.. underrun_read.rst : UNDERRUN_COUNT read at a pixel reset
.. ===========================================================================

==============================================
Run record: UNDERRUN_COUNT read at pixel reset
==============================================

1 Fault
=======

The AHB read data register ``hrdata``, cleared by ``h_rst_n`` alone, loaded
UNDERRUN_COUNT from the decode of the underrun synchronizer, and in revision
2 also from ``underrun_seen`` and ``underrun_wrapped``, all of which
``h_pix_rst_n`` cleared at once on paths of different delay. A read whose
data phase met a pixel reset took a partly cleared Gray sample, which
decodes to any value (an old count of 2, Gray 11, with bit 0 cleared first
reads 3), and in revision 2 the wrap compare could find the new sample below
the last one and return 65,535. The reset crossing waiver of that path
claimed a mix of the old count and 0. All three builds share the RTL.

2 Mend
======

Commit 68df7c9 takes every asynchronous reset off the count's path to the
read data:

================================= ====================================== ======================================
Register                          Before                                 After
================================= ====================================== ======================================
``underrun_gray`` (pix_clk)       cleared by the pixel reset at once     no reset, cleared at the ``pix_clk``
                                                                         edge after ``count_running`` falls
``count_running`` (pix_clk)       .                                      new, samples the pixel reset
synchronizer, ``underrun_seen``   cleared by ``h_pix_rst_n`` at once     no reset
``underrun_wrapped`` (rev. 2)     cleared by ``h_pix_rst_n`` at once     no reset, cleared while
                                                                         ``pixel_running`` is low
``pixel_running`` (hclk)          .                                      new, samples ``h_pix_rst_n``
``underrun_step``                 cleared by ``h_pix_rst_n``             cleared by ``h_rst_n``
================================= ====================================== ======================================

While ``pixel_running`` is low, UNDERRUN_COUNT reads 0, no change of the
sampled count sets ``IRQ_STATUS.UNDERRUN`` and the wrap flag is cleared.
The count clears at the second ``pix_clk`` edge after ``pix_rst_n`` falls,
and ``pixel_running`` is low by the edge at which a sample of the clearing
count leaves the synchronizer (Specification, section 4.3). A read that
meets a pixel reset returns the count held before it or 0. The count now
needs ``pix_clk`` to run while ``pix_rst_n`` is held (Interface document,
section 9.2).

3 Check
=======

``make check-resets`` with this commit's waivers, in which the ``hrdata``
waiver is gone and the new waivers are one flop on a reset
(``count_running``, ``pixel_running``) and one Gray step (the count's
enable), gave:

======================================== ========================== ======================================
Netlist                                  Waivers                    Result
======================================== ========================== ======================================
commit bce5427, revision 1               bce5427's, less ``hrdata`` RESETS FAIL: 1 of 123 groups
commit bce5427, revision 1               68df7c9's                  RESETS FAIL: 4 of 123, 3 waiver errors
commit bce5427, revision 2               68df7c9's                  RESETS FAIL: 6 of 125, 3 waiver errors
commit 68df7c9, revisions 1 and 2, grade 68df7c9's                  RESETS PASS: 123 groups each
======================================== ========================== ======================================

The failing groups on the design before the mend include:

.. code-block:: text

   FAIL   u_ahb_regs.hrdata  <-  u_ahb_regs.u_underrun_sync.stage2  pix_rst_n  16 sinks  16 sources
   FAIL   u_ahb_regs.hrdata  <-  u_ahb_regs.underrun_seen           pix_rst_n  16 sinks  16 sources
   FAIL   u_ahb_regs.hrdata  <-  u_ahb_regs.underrun_wrapped        pix_rst_n  16 sinks  1 sources

The bench (16 of 16, revision 2 17 of 17), coverage (99.7% lines, 99.7%
branches) and mutants (28 of 30, 19 of 20, the same three survivors,
proved equivalent again by ``make prove-mutants``, 3 of 3, with
``prove-mutants-bad`` 3 of 3 counterexamples) pass on the mended RTL. No
mutant of that draw falls in the new logic.

The testbench is locked, so no bench run checks the read window. A check
of it was written and run outside the repository, on the sign-off
command's Verilator build of run reset_pix: reads taken from the first
and second ``hclk`` edge after the fall of a 150 ns pixel reset through
the eighth edge after its rise all returned 0, and a copy of the RTL whose
reading ignores ``pixel_running`` returned the old count (387) at the
second edge after the fall. No mutant and no bench run shows that hold.

4 Layout
========

Run signoff-16 made the three builds in one build folder started empty:
the base at eight threads and the grade at six, both from commit 68df7c9,
then revision 2 on the base at seven threads. Revision 2's patch stage
stopped at first:

.. code-block:: text

   ECO FAIL: the leaf tree_854 and its parent net tree_853_net are both full

Commit 352855d tries the hclk leaves from the nearest out, and the flag
went to ``tree_855_net``, 22.7 um away, which had room. The repair stage
then stopped in its second round with RSZ-0074, after a first round that
left two fanout violators: the clock nets ``pix_clk_root/X`` and
``tree_872/X``, which the timer counts at 10 and 9 loads with their
antenna diodes and sign-off counts at 6 and 8. Commit 624e125 counts a
violator in revision 2's rounds only if its net breaks the limit without
diodes (12 of the timer's 14 on the patched database before repair, 0 of 2
on the base), and the stage ended clean at round 2. The base's and the
grade's rounds (``flow/repair_rounds.tcl``) count diodes as the timer does,
so they ran to their limit of three rounds, changing nothing on the base
and adding one buffer on the grade in round 1. The clock pad stage found
no early sink (core_clk skew 0.427 ns).

The figures of the three builds are below, at the slow corner (hold at the
fast corner from the ECO stage on).

===================================== ================= ================= =================
Stage                                 Base              Revision 2        Grade
===================================== ================= ================= =================
placement setup (ideal clocks)        -0.093            .                 -0.064
clock tree setup, hold                +0.035, -0.078    .                 +0.107, -0.101
global route setup, hold              +0.013, +0.050    .                 +0.006, +0.043
ECO stage setup, hold                 +0.368, +0.049    +0.369, +0.036    +0.156, +0.040
repair rounds                         none changed      37 cells, round 1 1 cell, round 1
sign-off setup, hold                  +0.377, +0.049    +0.377, +0.050    +0.156, +0.034
core_clk insertion, skew              2.458, 0.427      2.458, 0.434      2.526, 0.509
sign-off command                      PASS, 29 groups   PASS, 30 groups   PASS, 29 groups
own checks                            all pass          all pass          all pass
hand-off views                        VIEWS PASS        VIEWS PASS        VIEWS PASS
===================================== ================= ================= =================

Revision 2 changed 16 register inputs and added the flag; 1,362 more were
equal by proof. It added 354 cells (316 cone cells, the flag and 37 by the
repair), removed 166, moved none and routed 824 nets again, with the
[frozen] table made again from the patch stage's lists (commit 3221c0d).

5 Release
=========

Run release-16 ran ``signoff run --release`` on the three final databases
at commit 45f5e74, each with its own output folder: SIGNOFF PASS
rlw_engine (30 groups), rlw_engine_eco (31) and rlw_engine_125 (30), each
with record 18 of 18.

6 Not run
=========

No timing simulation sweeps a pixel reset across an ``hclk`` edge. The
netlist check and the written reasons stand for it, with the bench probe
of section 3. No check covers the need for ``pix_clk`` to run while the
pixel reset is held.
