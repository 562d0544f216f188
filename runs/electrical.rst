.. ===========================================================================
.. electrical.rst : slew and load closure, item 3 of the closure issue
.. ===========================================================================

=====================================================
Run record: slew and load closure (electrical class)
=====================================================

1 The tool's lines
==================

Sign-off of run signoff-2 (``--record``), electrical group, slow corner,
func mode:

::

    fail slew/func/slow_1p08V_125C: 35 pins over; worst
      u_rasterizer.fifo_write_data[50]$_DFF_PN0_/D 3.411 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 27 pins over; worst
      u_row_queue.capture_high[38]$_DFF_PN0_/Q 420.8 fF (at most 300)

The other misses of that run were capture flop outputs of queues 0 and 1
(302.8 to 358.8 fF), queue SRAM read data outputs ``B_DOUT`` and the mesh
SRAM's ``A_DOUT`` (65.6 to 75.9 fF, at most 64), hold and repair buffers
``buf_1`` (307 to 339 fF), and SRAM data inputs ``A_DIN`` (0.598 to
0.838 ns, at most 0.595).

2 Cause
=======

Read on run signoff-2's routed database with sign-off's slow SPEF
(``report_net`` and ``report_wire_length -detailed_route``):

======================================= ======== ========= ========= ==========
Net                                     Pin box  Routed    Metal5    Extracted
======================================= ======== ========= ========= ==========
u_row_queue.capture_high[38]            551 um   1,786 um  1,063 um  421 fF
u_row_queue.capture_low[39]             662 um   1,531 um    847 um  359 fF
u_rasterizer.word_out[50]               317 um   1,131 um    887 um  266 fF
u_row_queue.sram_low[21] (``B_DOUT``)   258 um     259 um    244 um   76 fF
======================================= ======== ========= ========= ==========

Two causes, both read from these nets:

- **Detours round the SRAMs.** Metal5 runs across, and Metal4 above the
  macros is obstructed on about half its width, so a net whose pins lie on
  both sides of an SRAM (a capture flop in queue 1's channel and a
  ping-pong select cell placed deep in queue 0's channel, or a rasterizer
  cell above the east SRAM strip and its FIFO register below it) leaves
  the channel and comes back. Its route is three to seven times its pin
  box. On the final DEF, 54 of 47,158 nets had a route longer than twice
  their pin box plus 150 um, and every capture and rasterizer miss was
  among them. ``repair_design`` finds such a miss on the global-route
  parasitics but plans its buffers on a Steiner tree of the pins, which
  sees the pin box only, so it left them.
- **Metal5 capacitance in the estimates.** The flow's layer values were
  the open flow's platform values, with Metal5 at 0.0857 fF/um. A least
  squares fit of each net's extracted capacitance (coupling included) on
  its routed length per layer, over 11,988 nets longer than 50 um
  (``scripts/fit_layer_rc.py`` on the DEF and sign-off's slow SPEF), gives
  at the nominal corner:

  ======== ================ ============ ================
  Layer    Platform (fF/um) Fit (fF/um)  Routed length
  ======== ================ ============ ================
  Metal2   0.169            0.149        389,868 um
  Metal3   0.183            0.167        768,084 um
  Metal4   0.166            0.146        431,327 um
  Metal5   0.086            0.182        535,157 um
  ======== ================ ============ ================

  The extracted capacitance is 1.004 times the fit at the median and 1.188
  at the 90th percentile (1.196 over 200 um). Long nets over the SRAMs,
  which run on Metal5, therefore read far under their limits on the
  global routes.

3 Fix (commit e1371d1)
======================

- Layer capacitances in ``flow/settings.tcl`` from the fit. Resistances
  and the per-um signal and clock values stay.
- Slew and load margins of 20% and 25% on the global routes
  (``route_slew_margin``, ``route_cap_margin``), which cover the 90th
  percentile of the fit's spread; 20% and 20% in the ECO stage.
- ``flow/electrical.tcl``: each net whose global route is longer than twice
  its pin box plus 150 um gets a buffer (``sg13g2_buf_4``) at the centre
  of the guides that lie farthest outside its pin box, which is the far end
  of the detour; loads within 100 um of the driver stay on it, and a net
  driven by an SRAM gets its buffer at the SRAM pin. The global route stage
  runs it after hold repair and then repairs design, setup and hold again;
  the ECO stage runs it after its hold repair. Clock nets, nets with a port
  and nets of held cells are left.

On run signoff-2's global routes the search finds 62 nets, every capture
and rasterizer miss and the ``buf_1`` hold buffers among them.

4 Before and after
==================

Smoke trial (``flow/global_route.tcl`` and ``flow/route.tcl`` of commit
e1371d1 on an older tree database of the morning of 2026-12-23, whose RTL
precedes the lane search split, four threads): 29 detour buffers, 0 slew,
load and fanout misses on the global routes; after detailed routing, on
the flow's own slow extraction, 2 slew misses (mesh SRAM ``A_ADDR[0]``
0.603 ns and ``A_ADDR[4]`` 0.600 ns, at most 0.595) and no load miss.

Run signoff-3 is ``make signoff`` with ``THREADS=8`` and ``RLW_THREADS=8``
at commit e1371d1 from an empty build folder. Its global route stage put
25 detour buffers in; the figures are the flow's own (slow corner, flow
extraction from the routed stage on) and sign-off's:

============================ ============ ============ ============
Database                     Slew misses  Load misses  Fanout
============================ ============ ============ ============
signoff-2, sign-off, slow    35           27           pass
signoff-3, global route      0            0            0
signoff-3, routed            0            0            3
signoff-3, final (flow)      2            0            0
signoff-3, sign-off          2 per corner 0            pass
============================ ============ ============ ============

The routed row is the flow's slow extraction of ``5_route.odb`` ahead of
the ECO stage; its three fanout misses are repair buffers whose nets gained
antenna diodes, which the ECO stage's design repair mended. Sign-off of run
signoff-3 ended SIGNOFF OPEN, 27 groups passed, with electrical open on two
pins in both modes at every corner:

::

    u_row_queue.u_queue0_high.u_macro/A_DIN[21]  slow 1.654 ns (at most 0.595)
    u_row_queue.u_queue1_high.u_macro/A_DIN[21]  typ 0.968 ns (0.476), fast 0.555 ns (0.380)

Both hang on one net of 981 um on Metal2 and Metal3, driven by
``wire19441`` (sg13g2_buf_1), which the ECO stage's ``repair_design`` put
in: on the routed database every old net carries its extraction, and a net
that repair makes had no parasitics at all (EST-0027, wire load models),
so the smallest buffer looked enough. From commit 9bbe40e the ECO stage
estimates every net from placement after the fill is removed and the
incremental global route has started, reads the extraction again over it,
so that only new nets keep the estimate, and repairs design again after
hold repair.

Run signoff-4 is ``make signoff`` at eight threads from an empty build
folder at commit 9bbe40e. Final flow figures: setup +0.554 ns, hold
+0.023 ns, 0 slew, 0 load, 0 fanout. Sign-off with ``--record``: SIGNOFF
PASS, electrical 19 of 19 items passed in both modes at every corner.

5 Attempts that failed
======================

=========================== ==================================================== ==============
Attempt                     Change                                               Result
=========================== ==================================================== ==============
signoff-1 ECO               setup and hold repair only                           40 slew, 39 load
signoff-2 ECO               ``repair_design`` with 10% margins on extraction     35 slew, 27 load
incremental ECO trial       a buffer at each overloaded driver or slow load      2 slew, 1 load, 83 router markers, hold -0.254 ns
=========================== ==================================================== ==============

The third is in ``runs/eco_stage.rst``; its buffers sat at the driver or
the loads, at either end of the detour, and the router markers came from
rerouting on a routed database.
