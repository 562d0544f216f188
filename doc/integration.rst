.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==========================================
Run-Length Warp Engine: Integration Notes
==========================================

1 Views
=======

The block is delivered as the views below, all built by ``make`` from the
repository.

=================== =========================================== =====================
View                File                                        Made by
=================== =========================================== =====================
layout              build/rlw_engine/6_final.gds                flow/finish.tcl
abstract            build/rlw_engine/6_final.lef                flow/finish.tcl
netlist             build/rlw_engine/6_final.v                  flow/finish.tcl
parasitics          build/rlw_engine/6_final.spef               flow/finish.tcl
constraints         constraints/rlw_engine.func.sdc, .shift.sdc  hand-written
timing models       one Liberty view for each corner            a session per corner
=================== =========================================== =====================

Each timing view must be written in a session with one corner loaded,
because with several corners the fast view takes the slow corner's
clock-to-output and hides hold misses at the chip level.

2 Clocks and resets
===================

The three clocks are unrelated and must stay so at the chip level, so that
the block's bounded crossings remain the only paths between them. core_clk
enters at the north edge midpoint, pix_clk at the east edge beside the pixel
port, and hclk at the south edge among the AHB pins. The block's own tree
latency is part of its port timing, since port budgets count from the mean
clock arrival at the port registers.

The mean clock arrival at the port registers of the routed block is given
below for each corner, from the sign-off run of run signoff-1 (both modes
alike). The chip's clock tree must allow for it.

=========== ============ ============ ============
Clock       Slow (ns)    Typical (ns) Fast (ns)
=========== ============ ============ ============
core_clk    2.537        1.608        1.088
pix_clk     1.235        0.768        0.499
hclk        0.836        0.525        0.351
=========== ============ ============ ============

Each reset must be held low for at least 60 ns. The resets may come in any
order. In scan test the reset ports drive the flops directly.

3 Power
=======

The supply pins are TopMetal1 straps, VDD and VSS. TopMetal2 is left to the
chip. The block's static IR-drop limit is 3% of the supply on each rail,
measured from its own pins, so the chip grid's drop to those pins comes on
top and must be budgeted by the chip.

4 Scan
======

Eight chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 5 on core_clk,
chain 6 on pix_clk and chain 7 on hclk. ``scan_en`` and ``test_mode`` must be
static in each mode. The chain order is in the scan report of the placement
stage.

5 Status
========

The status of each target and the list of open items are in the README and
in signoff/pending. A view built from a database that is not signed off is
for floorplanning only.
