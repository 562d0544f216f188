.. ===========================================================================
.. rc_correlation.rst : flow timing against sign-off on one database
.. ===========================================================================

=========================================
Run record: flow against sign-off timing
=========================================

1 Cause
=======

Run signoff-1 read -0.219 ns of setup after the ECO stage and -0.577 ns at
sign-off on the same routed database. Three differences were found by
reading sign-off's parasitics and paths against the flow's. The second
turned out not to change the SPEF.

- Sign-off extracts the slow corner with the capacitance unit of the
  nominal SPEF scaled to 1.12 (maximum RC) and the fast corner with 0.88
  (minimum RC). The flow read the nominal SPEF at both corners.
- ``set_layer_rc`` writes its estimate values into the technology layers:
  Metal2 held 0.507 ohm a square in the routed database against 0.103 in the
  technology LEF. Putting the LEF's values back before extraction gave a
  SPEF identical to the one extracted without it, so the extraction rules
  carry their own resistance.
- Sign-off times the cells with the open flow's copies of the kit's
  Liberty (revision 0.1.3), the flow with the kit's own (revision 0.1.4),
  which gave the same path about 1.5% more delay.

2 Fix
=====

``flow/corners.tcl`` reads every stage at its corners. Estimates use the
correlated layer values with the capacitance scaled per corner, extraction
runs after the technology's LEF values are put back, and each corner's
SPEF is the nominal one with its ``*C_UNIT`` scaled as sign-off scales it.
The cell Liberty is the one that sign-off reads. The finish stage writes
slow, typical and fast SPEFs and reports setup, hold and the electrical
violation counts at the slow and fast corners.

3 Figures
=========

The finish stage was run again on the ECO database of run signoff-1
(``build/fin-test``, ``build/fin-test3``; two threads) and compared with the
sign-off run of run signoff-1 on the same database. The slow-corner SPEF
written by the flow after the fix is identical to sign-off's below its
header (compared with diff).

=============================== ========== ========== ========== ========== ==========
Timing of the same database      setup (ns) hold (ns)  slew pins  load pins  fanout
=============================== ========== ========== ========== ========== ==========
flow, nominal RC (signoff-1)     -0.219     +0.083     not read   not read   not read
flow, sign-off RC, kit Liberty   -0.730     -0.010     40         40         3
flow, sign-off RC and Liberty    -0.577     +0.023     40         39         3
sign-off (signoff-1)             -0.577     +0.023     40         39         4
=============================== ========== ========== ========== ========== ==========

Setup and hold now agree to the picosecond. The fanout count differs by one
pin: sign-off's report lists four fanout violations in func at the slow
corner and the flow three, which was not looked into further. Hold here is
the worst over both corners and both modes; sign-off's worst hold is at the
fast corner in func.

4 Layer capacitances
====================

The correlation above holds for the final extraction. Before extraction,
the global-route estimates use per-layer values, which were the open
flow's platform values. ``scripts/fit_layer_rc.py`` fitted each layer's
capacitance to run signoff-2's routed DEF and sign-off's slow SPEF (least
squares over 11,988 nets longer than 50 um, coupling included): Metal5
came out at 0.182 fF/um nominal against the platform's 0.086, and Metal2
to Metal4 5 to 12% under the platform's values. The fitted values are in
``flow/settings.tcl`` from commit e1371d1 (runs/electrical.rst, section 2).

On run signoff-3 (commit e1371d1) the flow's final figures equal
sign-off's again: setup +0.599 ns and hold +0.037 ns in the finish stage's
summary, +0.5993 and +0.0372 ns in sign-off's figures, and the same two
slew pins at the slow corner.
