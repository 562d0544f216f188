.. ===========================================================================
.. signoff_8.rst : the release 1.1 flow from an empty build folder
.. ===========================================================================

===========================
Run record: run signoff-8
===========================

1 Run
=====

Run signoff-8 is ``make signoff`` with ``THREADS=8`` and ``RLW_THREADS=8``
in a clean checkout of commit ed97717 (release 1.1) with an empty build
folder, the locked limits compared. It is the first run that made the
present flow, with the incremental ECO stage, from nothing: runs signoff-6
and signoff-7 had started from run signoff-5's routed database. The run took
150 minutes from synthesis to the end of the sign-off, on a machine that
also ran the revision 2 work beside it.

2 Result
========

The sign-off with ``--record`` ended as follows, and every own check
passed (the failures printed by the ``-bad`` targets are their planted
cases):

.. code-block:: text

   FLOORPLAN CHECK PASS: 0 failed
   SCAN SHIFT PASS: 8 chains, longest 816 flops
   CLOCK REPORT PASS
   TRUNK REPORT PASS
   SIGNOFF PASS rlw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run signoff-6's: setup +0.630 ns (func, slow), hold
+0.041 ns (fast), cell area 746,816 um2, wire 2,635,406 um, 23.612 mW,
core_clk insertion 2.553 ns, IR drop 0.170% on VSS. ``runs/signoff.csv``
came out unchanged, so the README's figures of release 1.1 stand for a
build from an empty folder.
