.. ===========================================================================
.. trunk_report.rst : first trunk report on sign-off parasitics
.. ===========================================================================

====================================================
Run record: trunk report on the trial final database
====================================================

1 Run
=====

``scripts/trunk_report.tcl`` was run once on the trial database, which is
run signoff-1 re-finished with sign-off RC (nominal extraction with the
capacitance scaled 1.12 at the slow corner and 0.88 at the fast corner).
The slow corner was timed in one openroad session and the fast corner in a
second session started by the first, each with only its own Liberty and
SPEF loaded. Both sessions ran on two threads and took 67 s together.

::

    PASS  queue    root-to-gate     0.872 ns  (1.0 +- 0.2)
    INFO  queue    enable launch    2.590 ns  (1.718 after the gate, launching flops 1)
    PASS  queue    enable setup     5.238 ns  (budget 6.243, path 1.005)
    INFO  queue    flops behind     274  (SRAM clock pins 8)
    PASS  mesh     root-to-gate     0.918 ns  (1.0 +- 0.2)
    INFO  mesh     enable launch    2.485 ns  (1.567 after the gate, launching flops 1)
    PASS  mesh     enable setup     5.537 ns  (budget 6.420, path 0.884)
    INFO  mesh     flops behind     1237  (SRAM clock pins 1)
    PASS  lane     root-to-gate     0.876 ns  (1.0 +- 0.2)
    INFO  lane     enable launch    2.750 ns  (1.874 after the gate, launching flops 1)
    PASS  lane     enable setup     5.547 ns  (budget 6.162, path 0.616)
    INFO  lane     flops behind     2876  (SRAM clock pins 0)
    PASS  raster   root-to-gate     0.885 ns  (1.0 +- 0.2)
    INFO  raster   enable launch    2.651 ns  (1.766 after the gate, launching flops 1)
    PASS  raster   enable setup     5.346 ns  (budget 6.228, path 0.882)
    INFO  raster   flops behind     237  (SRAM clock pins 2)
    PASS  core_clk gated flops      92.5 %  (at least 90, 4624 of 4997)
    PASS  queue    enable hold      0.921 ns  (fast corner, at least 0)
    PASS  mesh     enable hold      0.840 ns  (fast corner, at least 0)
    PASS  lane     enable hold      0.873 ns  (fast corner, at least 0)
    PASS  raster   enable hold      0.904 ns  (fast corner, at least 0)
    TRUNK REPORT PASS

2 Findings
==========

Every budget is above the 5.930 ns that the specification derives from the
clock targets, because every gate is clocked later than 0.8 ns. The lane
enable flop is clocked at 2.750 ns, later than the 2.7 ns insertion limit,
which agrees with the open insertion delay of ``core_clk``. The enable
paths take 0.62 to 1.01 ns. Each enable flop drives its gate and one or two
other loads, 72 to 153 fF in all, so its output slew reaches 0.96 ns and
the gate's library setup is 0.32 to 0.39 ns.

3 Failing case
==============

The report was run twice with a missing SPEF, once for each corner
(``RLW_TRUNK_SPEF_SLOW`` and ``RLW_TRUNK_SPEF_FAST`` set to a file that does
not exist). Each run ended with a non-zero status and these lines, as the
``check-trunk-bad`` recipe requires.

::

    FAIL  input build/trunk-trial/cases/missing.spef is missing
    TRUNK REPORT FAIL

A copy of the database with ``u_gate_mesh`` renamed was also run once by
hand, outside make, and failed with a non-zero status.

::

    FAIL  input regional gate u_clock_control.u_gate_mesh.u_cell is missing
    TRUNK REPORT FAIL

4 Not checked
=============

No input with an enable that has no timed path was run, so that stop has
not been seen to fail. The fast session's figures were not compared with
sign-off's own hold report.

5 Final database
================

The report on the routed database of run signoff-2, run by ``make
signoff`` as one of its own checks, with its failing cases passing:

::

    PASS  queue    root-to-gate     0.856 ns  (1.0 +- 0.2)
    INFO  queue    enable launch    2.249 ns  (1.392 after the gate, launching flops 1)
    PASS  queue    enable setup     6.158 ns  (budget 6.695, path 0.537)
    INFO  queue    flops behind     293  (SRAM clock pins 8)
    PASS  mesh     root-to-gate     0.917 ns  (1.0 +- 0.2)
    INFO  mesh     enable launch    2.224 ns  (1.307 after the gate, launching flops 1)
    PASS  mesh     enable setup     5.833 ns  (budget 6.697, path 0.863)
    INFO  mesh     flops behind     1237  (SRAM clock pins 1)
    PASS  lane     root-to-gate     0.865 ns  (1.0 +- 0.2)
    INFO  lane     enable launch    2.258 ns  (1.392 after the gate, launching flops 1)
    PASS  lane     enable setup     5.818 ns  (budget 6.634, path 0.816)
    INFO  lane     flops behind     2756  (SRAM clock pins 0)
    PASS  raster   root-to-gate     0.890 ns  (1.0 +- 0.2)
    INFO  raster   enable launch    2.259 ns  (1.369 after the gate, launching flops 1)
    PASS  raster   enable setup     5.838 ns  (budget 6.653, path 0.815)
    INFO  raster   flops behind     237  (SRAM clock pins 2)
    PASS  core_clk gated flops      92.4 %  (at least 90, 4523 of 4896)
    PASS  queue    enable hold      0.674 ns  (fast corner, at least 0)
    PASS  mesh     enable hold      0.771 ns  (fast corner, at least 0)
    PASS  lane     enable hold      0.757 ns  (fast corner, at least 0)
    PASS  raster   enable hold      0.753 ns  (fast corner, at least 0)
    TRUNK REPORT PASS
