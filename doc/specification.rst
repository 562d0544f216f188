.. ===========================================================================
.. specification.rst : design plan of the run-length warp engine
.. ===========================================================================

=============================================
Run-Length Warp Engine: Design Specification
=============================================

1 Design
========

The run-length warp engine sits in each exposure head's controller chip of a
laser direct imager, between the pattern fetch unit and the modulator
driver. It takes rows of runs over AXI4-Stream, moves every run edge by a
distortion mesh interpolated in x and y, restores edge order, unites
overlapping runs and writes 64-pixel words into a dual-clock FIFO that the
modulator driver reads on its own clock. The mesh and the panel settings
are loaded over AHB-Lite between panels. The behaviour at the ports and
registers is given in the Run-Length Warp Engine Interface document, which
this specification does not repeat.

The block is one level, ``rlw_engine``, implemented flat on IHP SG13G2 with
seven SRAM macros and about 31,000 standard-cell instances. The core clock
is 115 MHz (8.695 ns).

1.1 Units
---------

The level is made of the units below. Each is one SystemVerilog module.

==================== ====================================================== ===============
Module               Function                                               Clock region
==================== ====================================================== ===============
rlw_stream_in        AXI4-Stream slave, two-entry skid buffer, row writer   queue (skid ungated)
rlw_row_queue        two ping-pong row queues, read sequencer, credits      queue
rlw_mesh_store       mesh SRAM, arbitration, core side of the AHB handshake mesh
rlw_row_interp       row blend and segment slopes, table writes             mesh
rlw_offset_table     double-buffered row-offset table, column positions     mesh
rlw_edge_lane (x4)   segment search, offset interpolation, edge move        lane
rlw_sort_window      presort, four-edge window, order check                 lane
rlw_coverage_merge   coverage count, transition compaction                  lane
rlw_rasterizer       transition buffer, 64-pixel word builder               lane (write), raster
rlw_pixel_fifo       dual-clock FIFO, pixel port, underrun count            raster, pix_clk
rlw_ahb_regs         AHB-Lite slave, registers, interrupt                   hclk
rlw_clock_control    four regional clock gates and their enable flops       ungated
rlw_reset_sync       reset synchronizers and carried resets                 ungated
==================== ====================================================== ===============

SRAMs, clock gates and synchronizers are used only through the wrappers
``rlw_sram_2p512x32``, ``rlw_sram_1p512x32``, ``rlw_sram_2p256x32``,
``rlw_clock_gate`` and ``rlw_sync``.

1.2 Sizing parameter
--------------------

``MESH_COLUMNS`` in ``rlw_pkg`` sets the mesh columns (17 to 49 accepted).
Each column adds a comparator and an entry select in each of the four lanes
and 84 table flops (two buffers of a 16-bit offset and a 26-bit slope). The
value is set after the first synthesis to the one in range whose cell count
comes nearest 31,000. Every value in range gives more, so the delivered value
is 17, at 37,100 cells (run record on sizing). Throughput does not depend on
it.

2 Data flow
===========

2.1 Pipeline
------------

A stream beat is written into the row queue being filled. The read
sequencer reads a complete row from the other queue, one word per cycle,
once the row's table is ready and the transition buffer has room for every
word in flight. The pipeline behind the queue has no stall. Only the word
builder stops, when the pixel FIFO is full.

The budget from a word's capture register at the SRAM read pins to its
transitions in the transition buffer is 10 cycles, set by the row-start
budget with the head timing generator. It holds while the transition buffer
has room. When it has none, the pixel FIFO is full and the in-order edges
of the last word read wait in the window for the next word.

=========================================== ======== =======
Stage                                       Unit     Cycles
=========================================== ======== =======
segment search                              lane     1
entry select, distance, slope multiply      lane     2
offset add, round, clamp                    lane     1
four-edge presort                           sort     1
window merge, keep and retire               sort     2
coverage count and transition compaction    merge    2
transition buffer write                     merge    1
=========================================== ======== =======

The capture register stands at the SRAM pins, 500 to 700 um from the
lanes, so the search stage holds only that wire, the queue select and the
16 column compares, and registers the one-hot segment hit beside the edge.
The next stage selects the segment's offset and slope from the active table
and forms the edge's distance from its column while the multiply starts.
The active table is therefore copied as the first word of a row leaves the
capture register, so that the last word of the row before still selects
from its own table.

An edge that arrives in order is kept in the window for one cycle and
retired in the next, when the next word of its row enters or its row ends.
An edge waits longer only when the next word of its row has not been read,
which happens when the transition buffer has no room.

2.2 Sort window
---------------

The window is a loop of one cycle. Its four kept edges and the four
presorted new edges are two sorted groups of four, so the loop is one merge
of three compare-exchange levels, after which the four lowest entries are
retired and the four highest kept. Empty slots sort lowest, so that the
window always holds the highest valid edges. The order check and clamp
follow the loop in the next stage.

A row-end mark closes the row in the window: the cycle after the row's last
word, the kept edges are retired with the mark. If the next row's first
word arrives in that cycle, its presorted edges become the kept set. Rows
therefore never meet in one merge, which is what the row order bit of the
architecture's sort key guarantees.

2.3 Credits
-----------

The transition buffer holds ``TRANSITION_SLOTS`` slots of up to four
transitions and a row-end mark. The read sequencer reserves one slot for
each word and one more for each row's last word. The window, the merge (for
empty groups) and the word builder return every reservation exactly once,
as free-running counts that the sequencer compares on the ungated clock.
The loop from a read to a returned slot needs 13 slots to keep one word a
cycle moving, so 16 slots let rows follow back to back with three to
spare. The throughput run gives 512 cycles per row with 16 slots.

2.4 Throughput
--------------

The merge passes the transitions of each group of edges that the window
retires together to the word builder as one slot. The word builder
completes a word when it meets a transition beyond it, and in the same
cycle takes in that slot's transitions for the next word. A full row of
2,048 edges with at most four edges in each 64-pixel word has one group in
each word and takes 512 cycles, or 4.45 us at 115 MHz, against the 5.12 us
in which the modulator reads 512 words at 100 MHz, a margin of 13%. The
queues hand over in one cycle and the word builder starts the next row in
the cycle after word 511, so full rows follow with no idle cycle. The cost
of denser words is given in the Interface document, section 6.

2.5 Row interpolation
---------------------

For each panel row, the row interpolator reads the two bracketing mesh rows
column by column (two reads for each column), blends them with the weight
w, and derives each segment's slope with the column reciprocal. At 17
columns a table takes 34 reads and under 60 cycles, against the 512 cycles
of a row, so the next table is always ready in time. The next table is
written only after it has been copied into the active table, which happens
as the first word of its row leaves the capture register, and a row's first
word is read only after its table is complete. Tables and rows are counted
in the same order, so no row can take another row's table.

3 Memories
==========

The seven macros are the kit's SG13G2 SRAMs. The two-port macros read in one
cycle with a clock-to-output of 6.6 ns (512x32) and 5.3 ns (256x32) at the
slow corner, so every read data pin is captured by a flop at the pin.

====================== ================================= ===== =================== =================
Use                    Macro                             Count Ports               Size (um)
====================== ================================= ===== =================== =================
row queues 0 and 1     RM_IHPSG13_2P_512x32_c2_bm_bist   4     A write, B read     685.49 x 219.77
mesh store             RM_IHPSG13_1P_512x32_c2_bm_bist   1     read and write      416.64 x 191.34
pixel FIFO             RM_IHPSG13_2P_256x32_c2_bm_bist   2     A core, B pix_clk   702.83 x 136.97
====================== ================================= ===== =================== =================

Each queue has its own write address and read address registers, loaded
only when that queue is written or read, and placed in that queue's
channel. One register for both queues drove four macros in two channels
and broke the macros' 0.595 ns input slew limit at the slow corner. The
write data register stays shared, because a second copy of its 64 flops
did not fit in the channels beside the capture registers, and its wires
are buffered.

The wrappers tie the BIST inputs low and ``A_DLY`` and ``B_DLY`` high. The
queue and FIFO bit masks are tied high. The mesh store's bit masks follow the
AHB byte lanes. The macro area is 874,960 um2.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The three clocks are unrelated. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps.

========== ====================== ============ ============== ===============================
Clock      Source                 Func (ns)    Shift (ns)     Entry
========== ====================== ============ ============== ===============================
core_clk   chip PLL               8.695        40             north edge, midpoint
pix_clk    head timing generator  10.0         40             east edge, at the FIFO channel
hclk       chip fabric            20.0         40             south edge, among the AHB pins
========== ====================== ============ ============== ===============================

There are two modes. In ``func`` the clocks run at their mission rates and
``scan_en`` and ``test_mode`` are 0. In ``shift`` every clock runs at
25 MHz, ``scan_en`` and ``test_mode`` are 1 and the resets are held
inactive.

4.2 Resets
----------

Each domain's reset is asserted asynchronously and released through a
two-flop synchronizer in its domain, and is carried into the domains it
talks to by a synchronizer of the same kind. The carried copies are listed
below.

================= ========================= ==============================================
Copy              Source and destination    Holds
================= ========================= ==============================================
core_pix_rst_n    pix_rst_n in core_clk     FIFO write side, drop of the current row
pix_core_rst_n    core_rst_n in pix_clk     FIFO read side and word count
h_core_rst_n      core_rst_n in hclk        hclk end of the handshakes, ERROR responses
core_h_rst_n      hresetn in core_clk       core end of the handshakes
h_pix_rst_n       pix_rst_n in hclk         ``pixel_running``, the hclk view of the pixel reset
================= ========================= ==============================================

In ``test_mode`` every synchronized reset is bypassed by its reset port.
Each reset's minimum length is 60 ns, as the Interface document states.

A reset clears its flops at once, on paths of different delay, so a flop
that it does not clear must not take their outputs while it is clocked.
Where a flop or SRAM pin takes such an output, one of the schemes below
applies, and the reset crossing check of the synthesized netlist holds
each case to a written reason. Every reset reaches its flops within the
crossing bound, which is below one ``core_clk`` period, so a flop cleared
at once is cleared before the next edge that samples it.

=========================== ========================== ===========================================
Scheme                      Where                      Why it is safe
=========================== ========================== ===========================================
one flop takes it           room flag, ``core_ok``,    only one bit can differ, and every
                            ``ack_taken``, BUSY and    decision reads that flop
                            status steps, mesh gate
                            enable, write issue flops,
                            ``count_running``,
                            ``pixel_running``
one step                    underrun count             a step of the Gray count changes one bit
no reset, cleared at an     underrun count and its     the count clears at a ``pix_clk`` edge,
edge                        synchronizer, last-seen    and ``pixel_running`` holds the reading at
                            copy and wrap flag         0 and masks the change at ``hclk``
copy, then commit           panel settings copy and    the panel or write starts from one flop
                            ``panel_commit``, mesh     a cycle later, only if the request is
                            access fields and          still pending, which a reset near the
                            ``write_go``               copy has cleared by then
no reset, held              mesh SRAM write pins,      the pins change only after a
                            access fields, mesh read   ``core_clk`` edge, and are held while
                            word                       they are used
contents discarded          row queue and pixel FIFO   the reset empties the memory, so every
                            SRAMs, queue and raster    word is written again before it is read
                            gates
read only                   mesh SRAM address and      with the write pin low a changing pin
                            enable outside a write     gives only a read
=========================== ========================== ===========================================

Two cases rest on a weaker reason. The mesh read word and the panel
settings copy can be loaded with a mix, and are then never used.

4.3 Crossings
-------------

Every crossing has a ``set_max_delay -ignore_clock_latency`` of at most
8.6 ns and a hold false path. The order error count has its own bound,
below.

============= ========= ======================================== ===================
From          To        Signal                                   Scheme
============= ========= ======================================== ===================
core_clk      pix_clk   FIFO write pointer, Gray                 synchronizer
pix_clk       core_clk  FIFO read pointer, Gray                  synchronizer
pix_clk       hclk      underrun count, Gray                     synchronizer
hclk          core_clk  request toggle                           synchronizer
hclk          core_clk  request kind, address, data, mask        qualified by the toggle
core_clk      hclk      acknowledge toggle, busy, order error    synchronizer
core_clk      hclk      mesh read data                           qualified by the acknowledge
each domain   others    carried reset                            reset synchronizer
reset ports   domain    reset                                    reset synchronizer
============= ========= ======================================== ===================

The underrun count is a 16-bit Gray count in the pixel domain. It steps by
one in each ``pix_clk`` cycle with an underrun and wraps at 65,536, so every
underrun changes the value that ``hclk`` samples. On ``hclk`` the two-flop
synchronizer's output and the sample taken one cycle before it
(``underrun_seen``) are decoded to binary, and a difference between them
sets ``IRQ_STATUS.UNDERRUN``. Revision 2 adds the flop ``underrun_wrapped``,
which is set when the new sample is below the one before it. While the flag
is set, and in the cycle in which the lower sample is seen, UNDERRUN_COUNT
reads 65,535 (Interface document, section 7.2). The pixel domain is the
same as in revision 1.

The count, its synchronizer, ``underrun_seen`` and ``underrun_wrapped``
have no asynchronous reset, so a pixel reset never reaches the read data
through flops that it clears on paths of different delay. The flop
``count_running`` samples the pixel reset at ``pix_clk``, and the count
clears at the next edge, all bits together. On ``hclk`` the flop
``pixel_running`` samples ``h_pix_rst_n``. While it is low, UNDERRUN_COUNT
reads 0, no change of the count sets ``IRQ_STATUS.UNDERRUN`` and the wrap
flag is cleared. The count clears at the second ``pix_clk`` edge after
``pix_rst_n`` falls, or the third if the fall meets the first, and
``h_pix_rst_n`` follows ``pix_rst_n`` within the 8.6 ns crossing bound and
one flop's clear delay, so ``pixel_running`` is low by the edge at which a
sample of the clearing count leaves the synchronizer. It rises one edge
after ``h_pix_rst_n`` is released, when the synchronizer has held 0 for
more than one cycle, since the reset is held for 60 ns. A read that meets a
pixel reset therefore returns the count held before the reset or 0.

A lower sample means a wrap only if the count can move fewer than 65,536
steps between two samples and never appears to move back. Each step changes
one bit, and the bits reach the synchronizer within the 8.6 ns maximum
delay, which is less than one ``pix_clk`` period. At most one bit is
therefore changing at an ``hclk`` edge, and each sample is a count that the
pixel domain held at some time in the 8.6 ns before that edge. Two
successive samples then differ by the steps made in a window of one
``hclk`` period plus 8.6 ns, as derived in the table below.

============================================================ ==========
Term                                                         Value
============================================================ ==========
``hclk`` period, T_h                                         20.0 ns
maximum delay of the crossing, D                             8.6 ns
window between the counts of two samples, T_h + D            28.6 ns
``pix_clk`` period, T_p                                      10.0 ns
steps in the window at most, ceil((T_h + D) / T_p)           3
============================================================ ==========

Because D is less than T_p, the bound is at most ceil(T_h / T_p) + 1 =
ceil(20 / 10) + 1 = 3 steps. Because T_h is longer than D, a sample never
shows an earlier count than the sample before it. A move of at most 3 steps
gives a lower sample only when the count has wrapped from 65,535 to 0
between the two samples, and every such wrap gives one, since 3 is far
below 65,536. The argument holds while T_h + D is at most 65,535 T_p,
that is for an ``hclk`` period of up to about 65,534 ``pix_clk`` periods,
and the clocks at their specified periods meet it by a wide margin.

The order error count is a two-bit Gray count in the core domain. It steps
once in each ``core_clk`` cycle with an order error, so four steps bring it
back to the value that ``hclk`` saw last, and it must make at most three
between two samples. By the argument above, two samples are apart by the
steps made in T_h + D, so D must be at most 3 T_c - T_h. The constraints
set D to 3 T_c - T_h less 0.5 ns, rounded down to 0.1 ns.

========================================= ========== ==========
Term                                      115 MHz    125 MHz
========================================= ========== ==========
``core_clk`` period, T_c                  8.695 ns   8.0 ns
3 T_c - T_h                               6.085 ns   4.0 ns
maximum delay of the count's crossing, D  5.5 ns     3.5 ns
steps in the window at most               3          3
========================================= ========== ==========

4.4 Insertion budget
--------------------

The ``core_clk`` insertion delay is shared out between the levels of its
clock network as below, at the slow corner with the maximum RC that
sign-off extracts. The levels add up to 2.58 ns, which leaves 0.12 ns of the
2.7 ns limit for the difference between the global routes, on which the
trees are last balanced, and the extracted wiring.

=============================================== =============================== ================ ============
Level                                           Cells                           Loads            Budget (ns)
=============================================== =============================== ================ ============
trunk, ``core_clk`` pin to a regional gate      sg13g2_buf_8, sg13g2_buf_2 pads one gate         1.00
regional gate                                   sg13g2_slgcp_1                  one region root  0.22
region root, with its wires across the region   sg13g2_buf_16                   8                0.38
leaf gate feed, one level                       sg13g2_buf_8 or sg13g2_buf_16   8 leaf gates     0.28
leaf gate                                       sg13g2_slgcp_1                  1 or 2 roots     0.25
leaf root                                       sg13g2_buf_8                    8                0.25
leaf tree, one level                            sg13g2_buf_8                    8 flops          0.20
total                                                                                            2.58
=============================================== =============================== ================ ============

The trunk's share is that of the latest regional gate, which is tuned
inside the root-to-gate target of 1.0 ns plus or minus 0.2 ns. A leaf gate
of more than 128 flops is cloned at the clock tree stage into gates of the
same cell, enable and test input, each placed at the centre of its own
cluster of flops, and a gate of 65 to 128 flops drives two leaf roots. The
feed takes at most six of a region root's eight loads, so a region holds up
to 48 leaf gates on one feed level. Clones stay below their regional gate,
and the gated share is unchanged.

The register trees below each region root and the ungated tap, which also
carry the SRAM clock pins, are shallower than the leaf path. They are padded
with ``sg13g2_buf_2`` up to 2.2 ns on placement estimates and up to 2.3 ns on
the global routes, and no sink may arrive after the latest leaf path. The
second figure lies 0.28 ns below the budget because a padded subtree is
timed by the mean arrival of its flops, and its latest flop arrives up to
0.13 ns after that mean.

5 Clock gating and trunk
========================

``core_clk`` runs as a planned trunk from its north pin to four regional
gates, each an ``rlw_clock_gate`` (``sg13g2_slgcp_1``) placed at the centre
of its region's sinks.

============== ========================================================== =====================================
Gate           Region                                                     Enabled while
============== ========================================================== =====================================
u_gate_queue   stream writer, read sequencer, four queue SRAM clocks      a beat waits, a row can be read, a read is in flight
u_gate_mesh    mesh SRAM, row interpolator, next offset table             a panel start, a free buffer, a table in work, a mesh request
u_gate_lane    lanes, active offset table, sort window, coverage merge,   a read in the last two cycles, a valid word, a held mark
               buffer write side
u_gate_raster  buffer read side, word builder, FIFO write side and SRAMs  buffer not empty or a row open, and FIFO room
============== ========================================================== =====================================

Each enable is a flop in ``rlw_clock_control`` loaded from wake signals that
are themselves flops, so the enable path is a flop and a wire. A wake signal
high in a cycle means that its region has work, or must capture a valid
input, in the next cycle. The flags behind the wakes that other regions
raise (skid occupancy, credit counts, table ready flags, request
synchronizers, the synchronized FIFO read pointer) are held on the ungated
clock. Events that leave a gated region are sent as toggles or counts, never
as one-cycle pulses, because a stopped region holds its flops.

The enable is checked for setup at the gate's clock pin, which the trunk
reaches about 1.0 ns after the root. The enable flop is a leaf of the
ungated tree and launches 1.5 to 1.9 ns later, so the enable path loses the
difference of the two latencies from the period. The budget below takes the
worst difference that the clock targets allow, a flop at the 2.7 ns
insertion limit against a gate at 0.8 ns. The check also takes the gate's
clock at its early arrival, which the 5% derates place 0.08 ns before its
late arrival at 0.8 ns. The gate's setup is the largest entry of the
``GATE`` setup tables of ``sg13g2_slgcp_1`` in the kit's slow-corner
Liberty for a ``GATE`` slew up to 1.26 ns, over every clock slew. The
enable path budget at the slow corner is derived in the table below.

============================================================ ==========
Term                                                         Time (ns)
============================================================ ==========
``core_clk`` period                                          8.695
launch-to-gate latency difference (2.7 less 0.8)             -1.900
early derate on the gate's clock (0.8 x (1 - 0.95 / 1.05))   -0.076
``sg13g2_slgcp_1`` setup, slow corner                        -0.528
setup uncertainty                                            -0.261
enable path budget (clock-to-output and wire)                5.930
============================================================ ==========

The reconvergence credit for the shared trunk root is about 0.02 ns and
is left out. The trunk report (``scripts/trunk_report.tcl``) gives each
gate's setup slack at the slow corner with the budget and the enable path
delay of its worst path, and its hold slack at the fast corner. A budget
below 5.930 ns means that a latency or the ``GATE`` slew is outside what the
table assumes.

Below the regional gates, synthesis adds a leaf clock gate for every group
of 16 or more flops that share a load enable (table entries, captured
settings, transition slots), since an enable mux on each of several thousand
flops costs more cells than the function. Their test inputs are joined to
``scan_en`` at the floorplan.

The ungated flops are the skid buffer, the enable flops, the wake-up flags,
the credit and request logic, their synchronizers and the reset
synchronizers, about 5% of the ``core_clk`` flops. They hang from the trunk
through buffers balanced to the leaf latency, because skew is measured over
every sink of the domain. The trunk is routed on Metal4 and Metal5 with a
double-width, double-spacing rule, and its branches are padded so that all
four gates are reached at 1.0 ns, which leaves at most 1.7 ns of insertion
below each gate. ``pix_clk`` and ``hclk`` get ordinary trees.

The trees are balanced twice, on placement estimates at the clock tree stage
and again on the global routes, because no vertical layer crosses an SRAM
strip and the estimates draw such wires straight across it. Slew, load,
setup and hold are repaired on the global routes for the same reason.

6 Ports and budgets
===================

Every output comes from a flop and every input is registered at the block
edge, with three exceptions. ``pix_ready`` drives the load enable of the
two-word output buffer directly. ``hsel``, ``htrans`` and ``hready`` set
``hreadyout`` for the next data phase. ``scan_en`` and ``test_mode`` are
constants in each mode. Delays count from the mean clock arrival at the port
registers. The input driver is ``sg13g2_buf_4`` and the output load 20 fF.

============ ====== ========== ================== ===================
Interface    Side   Clock      Input delay (ns)   Output delay (ns)
============ ====== ========== ================== ===================
stream       west   core_clk   3.9                3.9
pixel        east   pix_clk    4.5                5.0
AHB-Lite     south  hclk       11.0               11.0
test         north  each       30% of period      30% of period
============ ====== ========== ================== ===================

7 Floorplan
===========

7.1 Outline
-----------

The core is a rectangle 1.5 times as wide as it is high, sized for 56%
starting utilization of standard cells and macros. With A the synthesized
standard-cell area of the scan netlist and 874,960 um2 of macros, the core
height is sqrt((A + 874,960) / (0.56 x 1.5)). The planning estimate of
660,000 um2 gives a core of about 2,030 x 1,350 um. The scan netlist at 17
columns has 653,565 um2 of cells with its flops priced as scan flops, which
gives a core of 2,023.68 x 1,349.46 um at 56.0%. The outline is fixed at RTL
freeze from the scan netlist's area.

7.2 Macros and channels
-----------------------

Data flows from west to east at mid-height. The four queue strips stand
flush with the west edge. Each queue's two strips face each other across a
channel of about 80 um, the upper one in R0 with its pins down and the lower
one in MX with its pins up, so that the write logic and the read capture
flops of one queue share one channel, which the stream pins enter from the
west. Strips back to back are 20 um apart under a hard placement blockage.
The two FIFO strips face a channel at the east edge, whose east end holds
the pixel output registers next to the pixel pins. The mesh SRAM stands at
the south edge in MX with its pins up towards the row interpolator. The
offset table sits between the four lanes, since each of its entries fans
out to all four. Each macro has a 20 um halo, and the channel mouths get
soft blockages.

7.3 Layers and grid
-------------------

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so only
Metal5 crosses them. The grid is Metal1 rails, Metal5 straps crossing the
SRAMs' Metal4 supply pins, and TopMetal1 straps that are the block's supply
pins. TopMetal2 belongs to the chip. Static IR drop is at most 3% of the
supply on each rail. Because the chip grid's drop adds to the block's, the
chip integration must leave the block its 3% share.

8 Scan
======

Every flop is a scan flop. There are eight chains, six on ``core_clk``, one
on ``pix_clk`` and one on ``hclk``, so no chain crosses a clock and none
needs a lockup latch. Chains are stitched by placement, and none ends on a
synchronizer's first stage. Scan adds about 30% of flop area (63.5 um2
against 49.0 um2 for the smallest reset flop) and about 0.2 ns to each
slow-corner path.

9 Verification
==============

The reference model (``tb/rlw_model.sv``) computes every pixel word from
the rows, the mesh and the settings, as the Interface document defines.
The self-checking testbench compares the pixel port with it in every run.
The runs cover a sustained workload at the mission clocks, which prints
``FIGURE underruns N`` and gives the activity for power, and a throughput
run with ``pix_clk`` at 6 ns, which prints ``FIGURE row_cycles N``. Row
starts are seen only at ``pix_clk`` edges, so the testbench rounds the span
of eight or more rows to whole core cycles before it divides by the number of
rows and rounds up. The targets are 0 underruns and at most 512 cycles per
row. Assertions in the
RTL check the pipeline latency and that no valid word reaches a region whose
gate is closed.
