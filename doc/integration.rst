.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==========================================
Run-Length Warp Engine: Integration Notes
==========================================

1 Block
=======

``rlw_engine`` is one flat hard block on IHP SG13G2 with seven SRAM macros,
a die of 2,039.04 x 1,364.58 um and 247 pins. Figures come from the base
of run signoff-18 (release 1.6), which passed sign-off in both modes at
every corner (runs/antenna_gds.rst, section 7).

2 Pins
======

The signal pins are listed below by edge and layer, with pin centres from
the die origin at the lower left. Metal2 pins are 0.20 x 0.72 um and Metal3
pins 0.72 x 0.20 um.

====== ====== ========================================================= ====== ===== ================
Edge   Layer  Ports                                                     Dir    Bits  Position (um)
====== ====== ========================================================= ====== ===== ================
north  Metal2 core_clk, core_rst_n, scan_en, test_mode                  in     4     x 1019.0-1021.0
north  Metal2 scan_in[7:0]                                              in     8     x 1162.1-1168.8
north  Metal2 scan_out[7:0]                                             out    8     x 870.2-877.0
west   Metal3 s_axis_tdata[63:0], s_axis_tvalid, s_axis_tlast           in     66    y 570.8-1085.7
west   Metal3 s_axis_tready                                             out    1     y 1084.0
east   Metal3 pix_clk, pix_rst_n, pix_ready                             in     3     y 653.9-686.7
east   Metal3 pix_data[63:0], pix_valid, pix_row_start                  out    66    y 654.8-711.1
south  Metal2 hclk, hresetn, hsel, haddr, htrans, hwrite, hsize,        in     54    x 1534.6-1618.1
              hwdata, hready
south  Metal2 hrdata[31:0], hreadyout, hresp, irq                       out    35    x 1535.5-1613.3
====== ====== ========================================================= ====== ===== ================

The supply pins VDD and VSS are on TopMetal1 (section 6). TopMetal2 is left
entirely to the chip.

3 Clocks and port budgets
=========================

The three clocks are unrelated and must stay so at the chip, so that the
block's synchronized crossings remain the only paths between them. Each
clock has its own tree, and ``core_clk`` runs through a trunk to four
regional clock gates. Port delays count from the mean clock arrival at the
block's port registers, which the chip's clock tree must allow for. Both
latencies are given below for each corner. The insertion delay covers every
sink, SRAM clock pins included, and was measured by ``make check-clocks``
and ``make clock-corners`` with one corner loaded per session; the port
register means are sign-off's (its clocks group). All are late arrivals
with the 5% derate.

=========== ================================ ============== ============== ==============
Clock       Latency                          Slow (ns)      Typical (ns)   Fast (ns)
=========== ================================ ============== ============== ==============
core_clk    insertion, 4,911 sinks           2.021-2.461    1.260-1.574    0.841-1.079
core_clk    port register mean               2.156          1.369          0.925
pix_clk     insertion, 263 sinks             1.227-1.348    0.766-0.836    0.502-0.550
pix_clk     port register mean               1.241          0.772          0.502
hclk        insertion, 249 sinks             0.779-0.856    0.490-0.540    0.329-0.364
hclk        port register mean               0.783          0.493          0.330
=========== ================================ ============== ============== ==============

The block was closed to the port budgets below in functional mode. Every
minimum input and output delay is 0 ns, each input is driven by
``sg13g2_buf_4`` and each output sees 20 fF. In shift mode every clock is
40 ns and every port's budget is 12 ns.

========= =========== ============ ====================================================
Clock     Input (ns)  Output (ns)  Ports
========= =========== ============ ====================================================
core_clk  3.9         3.9          s_axis_tdata, s_axis_tvalid, s_axis_tlast,
                                   s_axis_tready
core_clk  2.609       2.609        scan_in[5:0], scan_out[5:0], scan_en, test_mode
pix_clk   4.5         5.0          pix_ready, pix_data, pix_valid, pix_row_start
pix_clk   3.0         3.0          scan_in[6], scan_out[6]
hclk      11.0        11.0         hsel, haddr, htrans, hwrite, hsize, hwdata, hready,
                                   hrdata, hreadyout, hresp, irq
hclk      6.0         6.0          scan_in[7], scan_out[7]
========= =========== ============ ====================================================

4 Resets
========

Each clock domain has its own active-low reset (``core_rst_n``,
``pix_rst_n``, ``hresetn``). A reset is asserted asynchronously and released
inside the block through a two-flop synchronizer in its own domain, so the
chip needs no synchronizer of its own. Each reset must be held low for at
least 60 ns in functional mode, with the clocks running, since the underrun
count, the FIFO room flag and the mesh write path follow a reset at clock
edges (Interface document, section 9.2). The resets may be asserted alone or
together, in any order and at any time. Inside the block the path from each
reset port is constrained to 8.6 ns. In scan test (``test_mode`` high) the
reset ports drive the flops' resets directly and must be held high during
shift.

5 Scan
======

Every flop is a scan flop. Each chain shifts on its own clock pin at up to
25 MHz, with ``scan_en`` and ``test_mode`` both high, and no chain crosses a
clock. The chains of run signoff-18 are listed below. Chain order is in
``build/rlw_engine/reports/scan_chains.txt``.

======= ======================== ========== =======
Chain   Ports                    Clock      Flops
======= ======================== ========== =======
0 to 5  scan_in[i], scan_out[i]  core_clk   817, 816, 817, 817, 816, 817
6       scan_in[6], scan_out[6]  pix_clk    261
7       scan_in[7], scan_out[7]  hclk       249
======= ======================== ========== =======

6 Power
=======

The supply pins are 27 VDD and 27 VSS straps on TopMetal1, 2.2 um wide and
1,350.31 um long, alternating 37.8 um apart from a first VSS centre at
x 21.3 um. The chip must connect every strap. Inside, the Metal1 rails tie
straight up to them, and Metal5 straps over each SRAM join its Metal4
supply pins, VDDARRAY included.

The static IR-drop limit is 3% per rail for the block, measured from its
own TopMetal1 pins with ideal supplies. The chip's grid drop to those pins
adds to it and must fit in the chip's own share. The worst rail of run
signoff-18 drops 0.140% (VSS, 1.68 mV), and VDD 0.083% on the typical workload activity.

The block carries filler cells in every free row site but no metal fill,
and its DRC does not judge density, so density must be checked by the chip
after its own fill.

7 SRAM models
=============

The block contains the kit's SRAMs: four RM_IHPSG13_2P_512x32_c2_bm_bist,
one RM_IHPSG13_1P_512x32_c2_bm_bist and two RM_IHPSG13_2P_256x32_c2_bm_bist.
Their models and the figures that rest on them are listed below.

=================== =================================== ============================================
Model               Used for                            Standing of the figures
=================== =================================== ============================================
Liberty timing      setup and hold at every corner      the kit's slow, typical and fast views
Liberty power       power (23.20 mW)                    estimate, typical corner only
Liberty power       static IR drop (section 6)          estimate, rests on the power above
LEF                 placement, routing, abstract view   abstract of the macro
GDS                 layout view                         not checked inside by DRC or LVS
=================== =================================== ============================================

The kit's fast SRAM Liberty is characterized at -55 C, while the standard
cells' fast corner is at -40 C.

8 Views
=======

``make views`` writes the hand-off views into ``build/rlw_engine/views``
from the final database. The views are listed below.

================ ============================================= ==============================================
View             File                                          Note
================ ============================================= ==============================================
layout           rlw_engine.gds                                standard cells and SRAMs from the kit's GDS
abstract         rlw_engine.lef                                obstructions kept clear around the pins
netlist          rlw_engine.v, rlw_engine_pg.v                 without and with supply pins
parasitics       rlw_engine_slow.spef, _typ.spef, _fast.spef   capacitance 1.12, 1.0 and 0.88 of nominal
constraints      rlw_engine.func.sdc, rlw_engine.shift.sdc     one file for each mode
timing models    rlw_engine_MODE_CORNER.lib                    func and shift at slow, typical and fast
================ ============================================= ==============================================

Each Liberty view is written in a session with only its corner loaded,
because with several corners the fast view takes the slow corner's
clock-to-output and hides hold misses at the chip.

The block's own nets meet the kit's antenna rule in its GDS, counted with
the SRAMs' metal and gates (``make check-antenna-gds``, 0 markers in run
signoff-18). The abstract gives each output pin its diffusion area and
each input pin its gate area, ``htrans[0]`` aside, which the block does
not read, so that the chip's router can judge the nets that it joins to
the pins.

9 Closure and open risks
========================

Setup, hold, the electrical limits and the clock targets are met in run
signoff-18. The figures of the first sign-off run and of run signoff-18
are listed below against their limits.

=============================================== =================== ===================
Figure                                          signoff-1           signoff-18
=============================================== =================== ===================
setup slack, func, slow corner (at least 0)     -0.577 ns           +0.324 ns
hold slack, fast corner (at least 0)            +0.023 ns           +0.028 ns
``core_clk`` insertion delay (at most 2.7 ns)   2.905 ns            2.461 ns
``core_clk`` skew (at most 0.6 ns)              .                   0.440 ns
slew violations, slow corner                    40 pins             0 pins
load violations, slow corner                    39 pins             0 pins
queue capture flop load (at most 300 fF)        372 fF              within the limit
=============================================== =================== ===================

Hold is the thinnest margin: 28 ps at the fast corner, at the pixel FIFO SRAMs' read address inputs (``B_ADDR[4]``) from the read pointer, with 30 ps at the mesh SRAM's inputs from the held access fields. Those paths lie
inside the block, but a chip that adds on-chip variation beyond the
block's 5% derate should time them flat. Density and the insides of the
SRAMs are left to the chip's checks (sections 6 and 7).

10 Revision 2
=============

Revision 2 is made as an ECO on revision 1's database (both are in release
1.6, as they were in releases 1.1 to 1.5), and the chip sees the same
block at its pins: the ports, their shapes and
order, the outline, the supply grid and the clock trunk are kept, and the
[frozen] check of the revision 2 sign-off compares them with revision 1.
Two registers behave differently, as listed below.

=================== ==================================== ====================================
Register            Revision 1 (release 1.1)             Revision 2 (release 1.2)
=================== ==================================== ====================================
ID bits 7:0         0x01                                 0x02
UNDERRUN_COUNT      wraps at 65,536                      reads 65,535 once the count wraps,
                                                         until the next pixel reset
=================== ==================================== ====================================

Every underrun still sets ``IRQ_STATUS.UNDERRUN``, so software that clears
it after the count reads 65,535 still sees later underruns. The change adds
one hclk register to scan chain 7, which is 250 flops long in revision 2,
and the hand-off views are written again from the revision 2 database by
``make eco-views`` into ``build/rlw_engine_eco/views``, with
``make eco-check-views`` comparing them with flat timing. A chip that
reads the timing views of revision 1 should take those of revision 2,
since the read data registers' input cones and the hclk paths through them
were routed again.


11 Speed grade 125
==================

The 125 MHz grade (release 1.6) is revision 2 built again with
``core_clk`` at 125 MHz (8.0 ns), by ``make signoff-125`` into
``build/rlw_engine_125``; its figures are those of run signoff-18. The chip
sees the same block at its pins: the pins, their order, sides, layers and
shapes, and the die are equal to revision 2's (``make check-pins-125``
compares the two DEFs), and so are the supply straps, the macros and their
places, the four regional gates and the eight scan chains (chain 7 holds
250 flops). ``pix_clk``, ``hclk`` and scan shift keep their periods. What
differs for the chip is listed below.

============================== ================================== ==================================
Item                           115 MHz grade (revision 2)         125 MHz grade
============================== ================================== ==================================
core_clk period                8.695 ns                           8.0 ns
core_clk setup uncertainty     0.261 ns                           0.24 ns
stream port budgets            3.9 ns in and out                  3.9 ns in and out (unchanged)
core_clk test port budgets     2.609 ns (30%)                     2.4 ns (30%)
crossing and reset bounds      8.6 ns                             7.9 ns
order error count bound        5.5 ns                             3.5 ns
core_clk insertion, slow       2.018-2.467 ns                     1.988-2.496 ns
core_clk insertion, typical    1.265-1.579 ns                     1.246-1.583 ns
core_clk insertion, fast       0.844-1.082 ns                     0.829-1.067 ns
port register mean (s, t, f)   2.159, 1.371, 0.927 ns             2.173, 1.380, 0.931 ns
regional gate enable setup     6.275, 6.053, 5.987, 6.279 ns      5.588, 5.213, 5.482, 5.816 ns
hand-off views                 ``build/rlw_engine_eco/views``     ``build/rlw_engine_125/rounds/``
                                                                  ``views``
============================== ================================== ==================================

The queue macros' clock pins are clocked earlier than the flops in this
grade (2.042 to 2.104 ns at the slow corner, against 2.153 to 2.268 ns for
the registers that capture their read data), which the insertion and skew
figures include. The insertion figures at the typical and fast corners are
from ``make clock-corners`` on each build's database (run signoff-18), with one corner
loaded per session; the port register means are sign-off's. The views of this grade are written by ``make views-125``
and checked against flat timing by ``make check-views-125``, one Liberty
view for each mode and corner, each in a session of its own; on run
signoff-18's database the six Liberty views agree with flat timing within
0.002 ns and the LEF has all 247 pins. A chip that
takes this grade must time ``core_clk`` at 8.0 ns and read this grade's
views; the pins are those of the 115 MHz grade.
