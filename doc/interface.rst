.. ===========================================================================
.. interface.rst : ports, registers and behaviour seen at the block edge
.. ===========================================================================

==========================================
Run-Length Warp Engine: Interface
==========================================

1 Overview
==========

The run-length warp engine ``rlw_engine`` receives rows of runs on an
AXI4-Stream port, moves each run edge by a distortion mesh, and delivers
each row as 512 words of 64 pixels on the pixel port. The mesh and the panel
settings are written over an AHB-Lite slave. This document specifies what is
seen at the ports and registers, fully enough to verify the block from it.

The engine is configured at elaboration by ``MESH_COLUMNS`` in ``rlw_pkg``
(written C below). The delivered value is given in the specification.

This document describes revision 2 of the engine, whose ID register reads
0x02 in bits 7:0. Section 7.3 gives the differences from revision 1.

2 Ports
=======

The block has the ports below. Every output is driven by a flop.

============================ ===== ===== ======== ==========================================
Port                         Dir   Width Clock    Function
============================ ===== ===== ======== ==========================================
core_clk                     in    1     .        engine and stream clock, 115 MHz
core_rst_n                   in    1     async    core domain reset, active low
pix_clk                      in    1     .        pixel port clock, 100 MHz
pix_rst_n                    in    1     async    pixel domain reset, active low
hclk                         in    1     .        AHB-Lite clock, 50 MHz
hresetn                      in    1     async    AHB domain reset, active low
s_axis_tdata                 in    64    core_clk two runs per beat
s_axis_tvalid                in    1     core_clk beat valid
s_axis_tlast                 in    1     core_clk last beat of a row
s_axis_tready                out   1     core_clk beat accepted when high with tvalid
pix_data                     out   64    pix_clk  64 pixels, bit i is pixel 64w+i
pix_valid                    out   1     pix_clk  word valid
pix_row_start                out   1     pix_clk  word 0 of a row
pix_ready                    in    1     pix_clk  word taken when high with pix_valid
hsel                         in    1     hclk     slave select
haddr                        in    12    hclk     byte address
htrans                       in    2     hclk     transfer type
hwrite                       in    1     hclk     write
hsize                        in    3     hclk     transfer size
hwdata                       in    32    hclk     write data
hready                       in    1     hclk     previous transfer complete
hrdata                       out   32    hclk     read data
hreadyout                    out   1     hclk     transfer complete
hresp                        out   1     hclk     1 for ERROR
irq                          out   1     hclk     interrupt, active high
test_mode                    in    1     static   1 in scan test
scan_en                      in    1     static   1 during scan shift
scan_in                      in    8     scan     chain inputs
scan_out                     out   8     scan     chain outputs
============================ ===== ===== ======== ==========================================

3 Stream input
==============

3.1 Beat format
---------------

A beat carries two runs. A run covers the pixels from its start up to but
not including its end.

=========== ===================
Bits        Field
=========== ===================
15:0        run 0 start
31:16       run 0 end
47:32       run 1 start
63:48       run 1 end
=========== ===================

Positions are unsigned 16-bit values. A run whose end is not greater than its
start is empty and exposes nothing, so a row with an odd number of runs pads
its last beat with an empty run, and a blank row is one beat of two empty
runs.

3.2 Rows
--------

A row is the sequence of beats up to and including the beat with
``s_axis_tlast`` high. A row holds at most 512 beats (1,024 runs). Beat 512
of a row is taken as the row's last beat whether or not ``s_axis_tlast`` is
high, and the beats that follow it, up to and including the next beat with
``s_axis_tlast`` high, are accepted and discarded, at one a cycle, also
while both row queues are full.

The result is defined for any order of runs by section 5. Runs that arrive
in ascending order and do not overlap, as the pattern fetch unit sends them,
give the exposure that the mesh describes.

3.3 Handshake
-------------

A beat is accepted in a ``core_clk`` cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is low while the core
domain is in reset (section 9), and while both row queues hold rows that
have not been fully read into the warp pipeline and the two-entry skid
buffer in front of them is full, so up to two beats of a third row are
accepted before ``s_axis_tready`` falls. Each row queue holds one
row. A queue that is being read accepts the next row once its last word has
been read, so rows can follow back to back at one beat per cycle.

4 Panels and the mesh
=====================

4.1 Panel
---------

A panel is a sequence of ``PANEL_ROWS`` rows warped with one mesh and one
set of settings. Writing 1 to ``CONTROL.START`` starts a panel. The core
captures ``PANEL_ROWS``, ``ROW_PITCH``, ``ROW_RECIP``, ``COL_PITCH``,
``COL_RECIP`` and ``MESH_ROWS`` when it takes the start, so a register write
during a panel takes effect at the next panel. The start write is held in
wait states until the core has captured the settings, so a register write
that follows it can never reach the captured settings.

Rows are warped only within a panel. Rows that arrive before a panel starts,
or after its last row, wait in the row queues (and then on
``s_axis_tready``) until the next panel. ``STATUS.BUSY`` is high from the
start until the last word of the panel's last row has been written into the
pixel FIFO, and ``IRQ_STATUS.PANEL_DONE`` is set when it falls. A STATUS
read after the START write has completed reads BUSY 1 until the panel ends.
A start while the engine is busy is acknowledged and ignored. A panel with
``PANEL_ROWS`` of 0 ends at once and sets PANEL_DONE.

When ``STATUS.BUSY`` reads 0, at most 259 words of the panel are still to
be taken at the pixel port. Every such word sits in one of the places
below. The read in flight and the three output registers together hold at
most three words, because a FIFO read is issued only when its word will
find a register even if ``pix_ready`` stays low. The two-flop ``hclk``
synchronizer of BUSY and the register read add delay but no words, since
words can only leave the port while BUSY is on its way to ``hrdata``.

=========================================== =========
Place after the FIFO write                  Words
=========================================== =========
pixel FIFO                                  256
FIFO read in flight, capture, spare, port   3
total                                       259
=========================================== =========

4.2 Mesh store
--------------

The mesh holds up to 1,024 nodes. Node (r, c), mesh row r and column c, is
the signed 16-bit x offset, in 1/8 pixel, at node index n = r * C + c. Node
n is at byte address 0x800 + 2n: the even node of a word in bits 15:0, the
odd node in bits 31:16. Node indices are taken modulo 1,024.

4.3 Warp arithmetic
-------------------

Every division below is a floor division on integers of unbounded width (an
arithmetic shift right for powers of two), and the engine computes each
value exactly.

For row y of the panel (0 for its first row):

- k = y mod P_r and r = floor(y / P_r), where P_r is ``ROW_PITCH`` (0 acts as
  65,536).
- r0 = min(r, R - 1) and r1 = min(r + 1, R - 1), where R is ``MESH_ROWS``.
- w = (k * ``ROW_RECIP``) mod 65,536.
- For each column c from 0 to C - 1, the blended offset is
  B[c] = N(r0, c) + floor((N(r1, c) - N(r0, c)) * w / 65,536).
- For each segment c from 0 to C - 2, the slope is
  S[c] = floor((B[c+1] - B[c]) * ``COL_RECIP`` / 128).
- The column position is X[c] = c * ``COL_PITCH``.

An edge at position x of row y is moved as follows.

- Its segment s is the largest c from 0 to C - 2 with X[c] <= x.
- Its offset is O = B[s] + floor(S[s] * (x - X[s]) / 512), in 1/8 pixel.
- Its new position is x' = min(max(x + floor((O + 4) / 8), 0), 32,768).

The software writes ``ROW_RECIP`` as round(65,536 / ``ROW_PITCH``) and
``COL_RECIP`` as round(65,536 / ``COL_PITCH``), so that B follows the mesh
between mesh rows and O follows it between columns. Other values are legal
and give the warp that the formulas give. A mesh with R rows covers
(R - 1) * P_r panel rows, and the last mesh row is used for the rows beyond.

5 Edge order and coverage
=========================

A run is kept when its end is greater than its start both before and after
the warp. Otherwise both of its edges are dropped. Each kept run gives a
start edge at x' of its start and an end edge at x' of its end.

The engine restores edge order with a window of four edges, as below, for
each row in turn. Keys are (x, kind) with a start below an end at equal x.
Edges with equal keys are interchangeable, so their order is free.

1. The window W is empty at the start of a row.
2. For each beat of the row, in order, its kept edges are merged with W into
   one sorted list L. All but the four highest entries of L are retired in
   ascending order, and W becomes the four highest (or all of L if it has
   four entries or fewer).
3. After the row's last beat, W is retired in ascending order.

The retired edges of a row form its edge sequence. An edge whose x is below
that of the edge retired before it in the same row, after that edge's own
raise, is an order error: its x is raised to that x and its kind is kept.
Each x of the sequence is therefore the running maximum of the retired x. An order error sets
``IRQ_STATUS.ORDER_ERROR``. A legal row, whose warp moves no edge past
another by more than the window holds, has no order error.

The coverage count starts at 0 for each row and goes up by one at each
start and down by one at each end of the edge sequence. A start that takes
the count from 0 to 1 and an end that takes it from 1 to 0 are
transitions. Because the start of every run precedes its end in the edge
sequence, the count is never negative. Pixel p of the row (0 to 32,767) is
exposed when the number of transitions at positions up to and including p
is odd. Overlapping and abutting runs are therefore united. A transition
at 32,768 exposes nothing.

6 Pixel port
============

Every row is delivered as exactly 512 words, a blank row included. Bit i of
word w of a row is pixel 64w + i. ``pix_row_start`` is high with word 0 of
each row and low with every other word.

A word is transferred in each ``pix_clk`` cycle in which ``pix_valid`` and
``pix_ready`` are both high. While ``pix_valid`` is high and ``pix_ready``
is low, ``pix_data`` and ``pix_row_start`` hold. ``pix_valid`` is high in
every cycle in which a word is available, so a modulator that holds
``pix_ready`` high takes one word per cycle. Words come in row order, and
rows in arrival order.

An underrun is a ``pix_clk`` cycle in which ``pix_ready`` is high and
``pix_valid`` is low, after word 0 of a row has been transferred and before
its word 511 has been. A core reset ends the row at the port, so no underrun
is counted until the next word 0 is transferred. Underruns are counted in
``UNDERRUN_COUNT``, and every underrun sets ``IRQ_STATUS.UNDERRUN``
(section 7.2), except one within 2 ``pix_clk`` plus 2 ``hclk`` cycles
before a pixel reset, which may be lost with the count.

The engine warps a full row of 2,048 edges with at most four edges in each
64-pixel word in 512 ``core_clk`` cycles, and rows follow back to back. A
word takes one cycle, or, if more, at most one cycle for each group of
edges retired together (section 5) that holds one of its transitions.
Word 0 of a row can take one cycle more when a transition in word 511 of
the row before belongs to a group other than the one retired at the end of
that row. The pixel FIFO holds 256 words, and when it is full the engine
waits without loss.

7 AHB-Lite slave
================

7.1 Transfers
-------------

The slave decodes a 4 KB window: registers below 0x800 and the mesh store
from 0x800. A transfer is taken in an address phase with ``hsel``,
``htrans[1]`` and ``hready`` high. The data phases are as follows.

============================================ ========================================= ============
Access                                       Data phase                                Response
============================================ ========================================= ============
IDLE or BUSY, or not selected                no wait state                             OKAY
register read or write                       one wait state                            OKAY
CONTROL write with START set                 wait states until the core takes it       OKAY
mesh read or write                           wait states until the core completes it   OKAY
CONTROL write or mesh access, core in reset  ERROR in two cycles                       ERROR
============================================ ========================================= ============

An ERROR response drives ``hresp`` high with ``hreadyout`` low for one
cycle, then with ``hreadyout`` high. Because the START bit arrives only with
the write data, every CONTROL write whose address phase falls while the core
is in reset, as the AHB slave sees it, gets ERROR, with START set or not.
A CONTROL write without START whose address phase precedes the core reset
gets OKAY. A core reset that begins after the address phase of a START or
mesh access ends its wait states with the same ERROR. A mesh write ended
this way may or may not have been made, and no other node changes.

A register read returns the value after every earlier write, including a
write in the data phase just before it. Register writes take all 32 bits of
``hwdata`` whatever ``hsize`` says. A mesh write changes only the byte
lanes that ``hsize`` and ``haddr[1:0]`` select, so a halfword write changes
one node. A mesh read returns the whole word. ``hsize`` above a word is
taken as a word.

The core serves the row interpolator ahead of the AHB slave, so a mesh
access during a panel can wait up to about 150 ``core_clk`` cycles. Which
tables of a running panel see a mesh write is not specified, so the mesh is
changed between panels.

While the AHB slave is in reset, ``hreadyout`` is low and ``hresp`` is
OKAY, so a transfer that starts in the first cycles after ``hresetn`` rises
is held in its address phase until the slave can take it.

7.2 Registers
-------------

The registers are 32 bits wide and are decoded from ``haddr[11:2]``, so
``haddr[1:0]`` is ignored. Unlisted offsets below 0x800 read as 0 and
ignore writes. Fields not listed read as 0, and CONTROL reads as 0.

====== ================= ====== ============= ==============================================
Offset Register          Access Reset         Fields
====== ================= ====== ============= ==============================================
0x000  ID                RO     see fields    31:16 0x5257, 15:8 C, 7:0 0x02
0x004  CONTROL           WO     .             0 START: 1 starts a panel
0x008  STATUS            RO     0             0 BUSY, 1 CORE_RESET (core domain in reset)
0x00C  IRQ_STATUS        RW1C   0             0 PANEL_DONE, 1 UNDERRUN, 2 ORDER_ERROR
0x010  IRQ_ENABLE        RW     0             2:0, one bit for each IRQ_STATUS bit
0x014  UNDERRUN_COUNT    RO     0             15:0 underruns since pixel reset, 65,535 at most
0x020  PANEL_ROWS        RW     0             15:0 rows of a panel
0x024  ROW_PITCH         RW     1             15:0 panel rows per mesh row, P_r
0x028  ROW_RECIP         RW     0             15:0 65,536 / P_r
0x02C  COL_PITCH         RW     1,024         10:0 pixels per mesh column
0x030  COL_RECIP         RW     64            15:0 65,536 / COL_PITCH
0x034  MESH_ROWS         RW     1             5:0 mesh rows, R (0 acts as 1)
====== ================= ====== ============= ==============================================

``irq`` is high while any bit of ``IRQ_STATUS`` is set with its bit in
``IRQ_ENABLE``. An IRQ_STATUS bit that is set in the cycle in which it is
written with 1 stays set.

STATUS.BUSY and IRQ_STATUS.PANEL_DONE follow the write of a panel's last
word into the pixel FIFO, IRQ_STATUS.ORDER_ERROR the write of the last word
of the row in error, and UNDERRUN_COUNT and IRQ_STATUS.UNDERRUN the
underrun, each within 2 cycles of the clock of that event plus 7 ``hclk``
cycles.

UNDERRUN_COUNT gives the number of underruns since the pixel reset as
``hclk`` samples it. Once 65,535 or more underruns have been counted, the
register reads 65,535 until the next pixel reset. Each change of the
sampled count sets IRQ_STATUS.UNDERRUN, also after the register reads
65,535, so an underrun that follows a clear of the bit sets it again.

7.3 Revisions
-------------

The two revisions of the engine differ only in the register fields below.
Their ports, warp and other registers are the same.

======== ======= =========== ===============================================
Revision Release ID bits 7:0 UNDERRUN_COUNT
======== ======= =========== ===============================================
1        1.1     0x01        wraps from 65,535 to 0
2        1.2     0x02        reads 65,535 once 65,535 or more are counted
======== ======= =========== ===============================================

In both revisions every change of the count sets IRQ_STATUS.UNDERRUN,
``pix_rst_n`` clears the count, and ``hresetn`` keeps it.

8 Order at shared resources
===========================

The cases in which requests can meet on one address or resource are listed
below with their outcome.

=================================== ============================================================
Case                                Outcome
=================================== ============================================================
AHB and interpolator on mesh store  interpolator first, the AHB access waits
mesh write during a panel           taken, which later tables see it is free
register write during a panel       taken, used from the next panel start
START while BUSY                    acknowledged and ignored
row queues                          rows in arrival order, one queue filled while the other is read
pixel FIFO full                     the engine waits, no word is lost
pixel FIFO empty                    ``pix_valid`` low, an underrun if within a row
equal sort keys                     order free, the result is the same
IRQ_STATUS set and cleared together set wins
=================================== ============================================================

9 Resets
========

9.1 Resets alone
----------------

Each domain has its own reset, asserted asynchronously and released two
cycles of its own clock after the port rises. Each reset is also carried
into the domains that the domain talks to, and released there two cycles of
that clock after the port rises. A domain counts as in reset while its own
reset or a carried copy that its logic depends on is active.

============= ================================================================================
Reset         Effect
============= ================================================================================
core_rst_n    The row queues, tables, warp pipeline and panel are cleared and BUSY falls
              (PANEL_DONE is set). ``s_axis_tready`` is low. A row partly received is lost,
              and the first beat after the reset starts a new row. The pixel FIFO is emptied
              on both sides and the pixel side's word count restarts, so the next word
              delivered is word 0 of a row. Registers and the mesh contents are kept. START and
              mesh accesses get ERROR while the core is in reset, as seen by the AHB slave. A
              transfer taken at an ``hclk`` edge finds the core in reset, as the AHB slave sees
              it, from the second edge after ``core_rst_n`` falls to the third edge after it
              rises.
pix_rst_n     The pixel output buffer and the underrun count are cleared and ``pix_valid``
              is low. UNDERRUN_COUNT reads 0 again, also after it has read 65,535. A read of
              UNDERRUN_COUNT taken at an ``hclk`` edge returns 0 from the second edge after
              ``pix_rst_n`` falls to the second edge after it rises, and the count held before
              the reset or 0 at the first edge after it falls. The pixel FIFO is emptied on
              both sides. The words of every row whose word 0 the engine
              writes before the reset ends in the core domain, two ``core_clk`` cycles after
              ``pix_rst_n`` rises, are dropped, and the port goes on with word 0 of the next
              row. Dropped rows count as rows of their panel, and BUSY falls and PANEL_DONE
              is set when the panel's last row has been dropped. No UNDERRUN is set by the
              count's reset.
hresetn       The registers, the AHB slave and ``irq`` are cleared. UNDERRUN_COUNT, a reading
              of 65,535 included, and STATUS.BUSY are kept, because the underrun count's
              synchronizer has no reset and BUSY's is cleared only by the core reset. A running panel goes on with its
              captured settings. A START in its wait states may or may not start a panel,
              which then uses the settings written before the reset. A mesh write in
              progress may or may not be made. No reset makes a phantom request or
              acknowledge.
============= ================================================================================

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` and ``pix_valid`` are low, ``hreadyout`` is low in the AHB
slave's own reset, and START and mesh accesses are answered with ERROR while
the core is in reset.

9.2 Minimum length
------------------

Each reset must be held low for at least 60 ns in functional mode, which is
three cycles of ``hclk``, the slowest clock. Assertion clears the state of
the domains that a reset reaches at once, and the three cycles leave the
synchronizers of the carried copies two sampling edges of margin. Four
parts follow at the next edge of their clock instead: the mesh store's
write path, which makes or drops a write in progress so that the mesh is
kept, the pixel FIFO's room flag and the underrun count after a pixel
reset, and the AHB slave's view of the core reset and of the pixel reset
(section 9.1). The underrun count clears at the second ``pix_clk`` edge
after ``pix_rst_n`` falls. These parts need their clocks to run while the
reset is held. The resets may be asserted together,
in any order and at any time.

10 Test mode
============

In scan test ``test_mode`` is 1, the reset ports drive the flops' resets
directly, and ``scan_en`` opens every clock gate and selects the scan path.
The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0
to 5 on ``core_clk``, chain 6 on ``pix_clk`` and chain 7 on ``hclk``. Shift
runs at up to 25 MHz on every clock. In functional mode ``test_mode`` and
``scan_en`` are 0 and ``scan_out`` is not used.
