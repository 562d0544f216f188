.. ===========================================================================
.. design_review.rst : review findings on the plan and their tests
.. ===========================================================================

=======================================
Run-Length Warp Engine: Design Review
=======================================

1 Findings
==========

The plan was reviewed against the requirements by reading only, with each
fault shown by a failing case. A second reading of the plan added cases S1
to S4. The table gives each case, its severity, the fix and the test or run
that covers it. Runs are the testbench's ``+test=`` names.

==== ======================================================== ======== ============================================================ ==============================
Case Failing case                                             Severity Fix                                                          Covered by
==== ======================================================== ======== ============================================================ ==============================
R1   A parity row key inverts at an odd-to-even row boundary, high     Rows never meet in one merge: a row-end mark flushes the     rows, workload
     so the next row's first keys retire into the last row             window, words carry a two-bit row number
R2   A blank row never reaches the rasterizer and the last    high     A row-end mark travels through every stage, the window       rows
     row of a panel never completes                                    retires on it, the rasterizer fills to word 511
R3   Regional gates close with work pending: a freed table,   high     Wakes predict the next cycle, wake flags and credit counts   fifo, workload, every run
     returned credits and in-flight words are lost                     are ungated, events leave regions as toggles or counts, the  (closed-region assertions)
                                                                       buffer write side is in the lane region
R4   The window makes the queue-to-buffer path 11 cycles      high     Window budgeted at two cycles, search and select in one      every run (latency assertion)
                                                                       stage
R5   A toggle handshake reset at one end makes phantom mesh   high     Carried resets, both ends held, last-seen loaded from the    reset_ahb, reset_core
     writes and repeated panel starts                                  synchronizer as the reset ends, ERROR in core reset
R6   A pixel reset alone shifts every later row start         high     The write side drops words until the next row starts, the    reset_pix
                                                                       read count restarts with the pointers
R7   A registered pix_ready halves the pixel rate, a          high     pix_ready drives the output buffer's load enable, hsel,      fifo, ahb, throughput
     registered htrans breaks zero-wait IDLE                           htrans and hready set hreadyout
R8   A registered scan_en follows the chain in shift and      medium   scan_en and test_mode are constants buffered to their pins   scan shift simulation,
     makes false crossings                                                                                                          crossings in both modes
R9   Underrun events sent as a toggle are lost at hclk        medium   Gray-coded underrun count sampled by hclk                    underrun
R10  A halfword mesh write overwrites the neighbouring node   medium   Mesh bit masks follow hsize and haddr[1:0]                   ahb
R11  The scan area allowance is half the kit's figure         low      Flops priced at 63.5 um2, outline from the scan netlist      utilization check at freeze
S1   Runs clamped to x = 0 raise false order errors, and the  high     The order check compares and clamps x only and keeps each    warp
     clamp turns starts into ends, so the count stays wrong            edge's kind
S2   A register write right after START can reach the         high     The START write is held until the core has captured the      ahb
     settings being captured                                           settings, ERROR in core reset
S3   A warp that moves a run's end before its start has no    medium   Such a run is empty and both edges are dropped at the        warp
     defined result                                                    presort
S4   A zero-wait register read right after a write returns    medium   Register accesses take one wait state, IDLE stays zero wait  ahb
     the old value
==== ======================================================== ======== ============================================================ ==============================

2 Lane search split and per-queue SRAM registers
================================================

The slack report of run signoff-1 showed the lanes' first stage missing
setup by 0.577 ns at the slow corner: the capture register at the queue
SRAM pins drove a 372 fF wire to the lanes, and the same stage held the 16
column compares and the one-hot select of offset and slope. The change
keeps the search in the first stage and moves the select into the second,
copies the active table one cycle later, and gives each queue its own
write and read address registers. A lane feed register was not taken, because it
adds a cycle to the 10-cycle stage budget that the requirements fix.

The changed sections of this specification were reviewed against the
requirements by reading only, before the RTL was written. The table gives
each case worked, its severity, the fix and the test that covers it. Cases
T1, T3, T4, T6, T9, T10, T11 and T12 showed no fault.

==== ======================================================== ======== ============================================================ ==============================
Case Failing case                                             Severity Fix                                                          Covered by
==== ======================================================== ======== ============================================================ ==============================
T2   In a credit stall the in-order edges of the last word    low      Section 2.1 says the budget holds while the buffer has room  fifo, throughput (latency
     read wait in the window, past the 10 cycles                                                                                     assertion)
T5   Read as a mesh-region register, the delayed table copy   high     The active table is on the lane clock, which every captured  every run (table copy and
     has no enabling wake in mid-panel                                 word wakes. The gating table now places it in the lane       lane clock assertions)
                                                                       region
T7   A blank row then a one-beat row could take the table     high     Readiness is a count of finished tables against rows read,   rows, workload (table-of-row
     of the row before, if readiness cleared at the copy               stated in section 2.5, not a flag that the copy clears        assertion)
T8   The refill rule of section 2.5 read literally lets the   high     The next table is written only after its copy, as section    workload, rows (next-table
     interpolator overwrite the next table, or starves rows            2.5 now states                                               write assertion)
T13  16 compares cannot name 32 segments at 33 columns        medium   Section 2.5 gave the planned 33 columns; the design has 17,  warp, workload (one-hit
                                                                       whose 16 compares name every segment                         assertion)
==== ======================================================== ======== ============================================================ ==============================

3 Revision 2 underrun count
===========================

Revision 2 makes UNDERRUN_COUNT read 65,535 once 65,535 or more underruns
have been counted, where revision 1 wrapped at 65,536, and sets the revision
field of the ID register to 0x02. It is made as an ECO on the signed-off
database of release 1.1. The pixel domain is unchanged,
and one flag on ``hclk`` records that the sampled count has wrapped, as the
specification derives in section 4.3. The changed sections of the
specification and of the Interface document, and the ECO method, were
reviewed against the requirements by reading only. The table gives each
case, its severity, the fix and the test or run that covers it.

==== ======================================================== ======== ============================================================ ==============================
Case Failing case                                             Severity Fix                                                          Covered by
==== ======================================================== ======== ============================================================ ==============================
E1   A hold of the count in the pixel domain would sit in the high     The pixel domain stays as it is. The ECO script compares     equiv and gatesim of every
     enable of the leaf clock gate over its 16 flops, so an            clock gate enables as well as register inputs, and found 16  bench run on the ECO netlist,
     ECO that copies only data cones would change nothing              changed read data register inputs, one new register and no   run signoff-9
                                                                       changed gate enable. Every existing gate keeps its scan
                                                                       enable and clock wiring
E2   A kept placement fails on every removed gate and on any  medium   The 173 removed cells, the new register and its new hclk     frozen (placement,
     resized cell that moves                                           leaf buffer are listed by name as exceptions in the          clock_tree) and the goal
                                                                       [frozen] table, generated from the ECO patch stage's own     cells_moved = 0, run
                                                                       lists and checked against them. Cells of release 1.1 keep    signoff-9
                                                                       their size and place in every repair round
E3   Routing only the touched nets left a trunk wire open     medium   The touched nets are routed with the 30 trunk nets, as in    routing, lvs and the goal
     with no router marker (run record, incremental ECO                the base ECO stage. The nets_rerouted bound comes from that  nets_rerouted, run
     stage on the routed database, section 6)                          stage's figures, 322 nets whose wiring changed for 276       signoff-9
                                                                       routed again
E4   A count held at 65,535 in the pixel domain would         high     The pixel count keeps wrapping, and the hclk flag saturates  underrun_wrap (clears
     silence every later underrun                                      only the value read                                          UNDERRUN after the count
                                                                                                                                    reads 65,535, then checks
                                                                                                                                    that an underrun sets it)
==== ======================================================== ======== ============================================================ ==============================

4 Speed grade 125
=================

The 125 MHz grade builds revision 2 again with ``core_clk`` at 8.0 ns
(architecture, section 12). Four faults were found in the plan of the
grade, by reading only, each shown by a failing case against the budgets
at 8.0 ns. The table gives each case, its severity, the fix and the test or
run that covers it. Run signoff-10 made both released builds from an empty
folder at commit dc91ba2; run signoff-11 made the grade from an empty
folder at commit 6b7aece, and run signoff-12 ran its repair rounds and
sign-off in that folder at commit bf1d36f; runs sdc-recheck-base and sdc-recheck-eco ran the
sdc, timing and crossings groups of both released configurations on run
signoff-9's databases after the configuration change (runs/grade_125.rst).

==== ======================================================== ======== ============================================================ ==============================
Case Failing case                                             Severity Fix                                                          Covered by
==== ======================================================== ======== ============================================================ ==============================
G1   The synthesis target and the SDC's period are fixed in   medium   The period, the crossing bound, the synthesis target and     the grade's synthesis log
     the flow, and the balance step puts the queue macro               the queue macro branch's targets are settings of each build  (``abc -D 8000``), early-125
     clock pins at the flops' latency: the grade would be              (``flow/settings.tcl``, defaults unchanged; the grade's      and the sdc group at 8.0 ns,
     mapped for 8.695 ns and its read paths would miss by              ``grade125/settings.tcl``). With them off, both released     the clock report of run
     about 0.04 ns                                                     builds come out equal to run signoff-9's                     signoff-12, run signoff-10
G2   An RTL timing fix in ``eco/`` would be applied to        medium   No RTL patch: the grade closed in the implementation. A      revision 2's source stamp
     revision 2's ECO and break its goals (450 cells, 1,500            grade patch would live in ``grade125/patches`` and apply     equal to run signoff-9's;
     nets) and release 1.2                                             after ``eco/*.patch`` to the grade's copy only               bench-125 (17 of 17 items) and
                                                                                                                                    the bench group of run
                                                                                                                                    signoff-12; run signoff-10's
                                                                                                                                    ECO figures
G3   The shared configuration held both mode tables with the  low      The mode tables move into each configuration, with the       sdc-recheck-base and
     8.695 ns SDCs, so the grade's sdc check would compare             period and the crossing bound as each mode's ``vars``,       sdc-recheck-eco (figures equal
     8.695 ns with the locked 8.0 ns                                   which the constraints read                                   to run signoff-9's); the
                                                                                                                                    grade's sdc group (24 of 24)
G4   A later capture clock gains the read path what it costs  low      Only the eight queue macro clock pins move, on a branch of   the clock report and the read
     the lane search stage that the capture registers launch           their own from the queue gate, padded on the global routes;  and lane paths in run
                                                                       the capture registers stay on the register tree; tree        signoff-12's timing reports
                                                                       groups that span a strip are split
==== ======================================================== ======== ============================================================ ==============================

5 Reset crossings
=================

A reset clears its flops at once, on paths of different delay, so every
flop or SRAM pin that takes the output of a flop that a reset clears must
be cleared by it too, or take that output through one flop, or hold the
value near its capturing edge (Specification, section 4.2). Six faults
were found against that rule, each shown by the cycle in which the reset
must arrive. The cases are shared by all three builds. The netlist check
(``make check-resets``, revision 2's and the grade's netlists by
``check-resets-eco`` and ``check-resets-125``) fails on the design of
commit 70c36b2 with each of the first four cases among its 148 crossing
groups, and on the design of commit bce5427 with the sixth (``hrdata``
from the underrun synchronizer, and in revision 2 from ``underrun_seen``
and ``underrun_wrapped``), and passes on the mended design, every
remaining crossing waived with its reason (runs/reset_crossings.rst).

==== ======================================================== ======== ============================================================ ==============================
Case Failing case                                             Severity Fix                                                          Covered by
==== ======================================================== ======== ============================================================ ==============================
X1   A pixel reset in the cycle in which the room flag falls  high     The room flag clears with the core reset alone, so it        check-resets (rasterizer from
     clears the flag between edges, and the rasterizer's               changes only at an edge, and the rasterizer reads only it    fifo_room before, one flop
     registers take it on paths of different length: credit                                                                         after), bench reset_pix
     and read state disagree, rows are lost or the engine
     hangs
X2   An hresetn just before the edge that takes a START       high     The settings are copied at the accept and the panel starts   check-resets (busy, rows_left
     clears start_pending and the settings at once: busy               from one commit flop a cycle later, only if the start is     and the copy before; the
     without a panel (hang), a panel with BUSY 0, or settings          still pending; rows_left loads from the copy                 commit flop after), bench
     partly at their reset values                                                                                                   reset_ahb
X3   A core reset or hresetn between the mesh gate's edge and high     The SRAM's write pins come from flops without a reset, a     check-resets (the SRAM pins
     the SRAM's clock pin changes address, data and enable             write is armed and issued a cycle later only if still        before; read pins only,
     inside the macro's window: a write at another node                pending, and the mesh gate's enable has no reset             waived, after), bench
                                                                                                                                    reset_core and reset_ahb
X4   A core reset before an hclk edge in the wait states      medium   core_ok and ack_taken each sample one crossing, and an       check-resets (phase, hresp,
     clears h_core_rst_n and the acknowledge link: OKAY for a          acknowledge is answered after core_ok is sampled again       hreadyout before; one flop
     discarded write, or a one-cycle ERROR                                                                                          each after), bench reset_core
X5   The crossing bound lets the order error count move four  low      The count's crossing has its own bound, 3 core periods less  check-count-bound, -125, and
     steps between two hclk samples, so four error cycles can          20 ns less 0.5 ns: 5.5 ns, and 3.5 ns at 125 MHz             -bad (8.6 ns gives four steps)
     go unseen
X6   A pixel reset just before the edge that loads an         medium   The count and its hclk copies have no asynchronous reset.    check-resets (hrdata from the
     UNDERRUN_COUNT read clears the count's synchronizer and           The count clears at a pix_clk edge, and pixel_running, one   synchronizer before; one flop
     last-seen copy at once: the read data takes a partly              flop on the carried reset, holds the reading at 0 and masks  and one Gray step after)
     cleared Gray sample, any value, or 65,535 in revision 2           the change at hclk
==== ======================================================== ======== ============================================================ ==============================

No timing simulation sweeps a reset across a capturing edge. Three of the
waived crossings rest on a value that a reset can mix but that is then
never used.
