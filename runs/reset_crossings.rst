.. ===========================================================================
.. reset_crossings.rst : reset crossings mended in every build
.. ===========================================================================

=====================================
Run record: reset crossings, mended
=====================================

1 Faults
========

Each reset port may be asserted alone and at any time, and its assertion
clears its flops at once, on paths of different delay. Four places let a
flop that a reset (or its carried copy) clears feed, through logic, flops or
an SRAM that the reset does not clear while they are clocked, so that they
took a mix of old and new values with nothing to clear it afterwards:

==== ============================================= ======================================================
Case Crossing                                      Outcome before the mend
==== ============================================= ======================================================
1    ``fifo_room`` (core and pixel resets) into    after a pixel reset with the FIFO full, credit and
     the rasterizer (core reset only)              read state disagree: rows lost or the engine hung
2    ``start_pending`` (core and carried hresetn)  busy without a panel (hang), or a panel with BUSY 0,
     and the settings registers (hresetn) into     or settings partly at their reset values
     busy, rows_left, panel_toggle and the copy
3    access flops (core reset, carried hresetn)    a mesh write at another node, or a partial value
     into the mesh SRAM's pins
4    ``h_core_rst_n`` and the acknowledge          OKAY for a write that the reset discarded, or a
     synchronizer (core reset) into the slave's    one-cycle ERROR
     phase, hresp and hreadyout (hresetn)
5    order error count crossing bound of 8.6 ns    four steps between two hclk samples allowed, so a
     (7.9 ns at 125 MHz)                           burst of four error cycles could go unseen
==== ============================================= ======================================================

All three builds share this RTL and these constraints.

2 Mends
=======

The RTL changes are in commit 99b2172, with the pointer top bits of commit
7eb64c9 (section 4). Every scheme leaves at most one flop taking a value
that a reset changes between edges, or holds the pins that a memory samples.

* Room flag: cleared by the core reset alone, so the pixel reset changes it
  only at an edge. The rasterizer reads it through this one flop.
* Panel start: the settings are copied at the accept, and the panel starts
  a cycle later from one flop (``panel_commit``), only if the start is still
  pending. ``rows_left`` loads from the copy.
* Mesh SRAM: the access fields, ``write_armed`` and ``write_go`` have no
  reset. A write is armed one cycle and issued the next, only if still
  pending, and while ``write_go`` is high the SRAM's write, enable,
  address, data and mask come from these flops alone. The interpolator
  gives its next read (``mesh_read_next``) so that a write issues in a
  cycle without one. The mesh gate's enable has no reset, so the gate never
  clips an edge that it has passed.
* AHB slave: ``core_ok`` and ``ack_taken`` each sample one crossing, and a
  taken acknowledge is answered only in ``PHASE_DONE``, after ``core_ok`` is
  sampled again. BUSY and each status change reach IRQ_STATUS through one
  flop (``busy_level``, ``status_step``), after a step flop in the source's
  reset group. ``ack_data`` has no reset.
* Order error count: its crossing has its own bound, 3 core periods less
  20 ns less 0.5 ns, rounded down to 0.1 ns: 5.5 ns at 115 MHz and 3.5 ns at
  125 MHz (Specification, section 4.3).

A link acknowledge now takes two more hclk cycles, the status interrupts
two more and BUSY one more (Interface, sections 7.2 and 9.2).

3 Checks
========

``scripts/check_resets.py`` reads a build's synthesized netlist with the
cell and SRAM Liberty files, sets ``test_mode`` and ``scan_en`` to 0 and
traces, for every flop data pin, SRAM input and clock gate enable, the
flops that feed it and the reset ports that clear them. A sink that a
reset does not clear, while one of its sources is cleared by it, is a
crossing. A clock gate counts as cleared by the resets that clear every
flop and SRAM it clocks. Each crossing needs a waiver with a written reason
in ``constraints/reset_crossings.txt``; a waiver that matches nothing is an
error. The check also asserts each reset port alone in a three-valued
simulation of the netlist and fails unless it clears exactly the traced
flops.

============================================ ========== ======================= ====================
Netlist                                      Groups     Not waived              Result
============================================ ========== ======================= ====================
before the mend, no waivers                  148        148                     RESETS FAIL
before the mend, today's waivers             148        52, and 18 stale        RESETS FAIL
                                                        waivers
after the mend, base (``make check-resets``) 123        0                       RESETS PASS
after the mend, revision 2                   125        0                       RESETS PASS
after the mend, no waivers (-bad target)     123        123                     RESETS FAIL
============================================ ========== ======================= ====================

Lines of the report on the netlist before the mend, one for each case:

.. code-block:: text

   FAIL  u_rasterizer.accum            <-  u_pixel_fifo.fifo_room           pix_rst_n           64 sinks  1 sources
   FAIL  u_mesh_store.rows_left        <-  u_mesh_store.start_pending       hresetn             16 sinks  1 sources
   FAIL  u_mesh_store.u_sram.u_macro/A_WEN  <-  u_mesh_store.access_write   core_rst_n           1 sinks  1 sources
   FAIL  u_ahb_regs.phase              <-  u_reset_sync.u_h_core.stage2     core_rst_n           4 sinks  1 sources

The waivers fall into the schemes of the Specification, section 4.2. Most
are one flop that takes the crossing, or memories whose contents the reset
discards. Three reasons are weaker than "only one bit can differ" or "the
value cannot change near the edge": a copy that a reset can mix but that is
then never used (the panel settings copy, the mesh access fields and the
mesh read word), and an UNDERRUN_COUNT read that meets a pixel reset, which
can return a mix of the old count and 0.

``scripts/check_count_bound.tcl`` reads the constraints with a build's
netlist and takes, for each bit of the order error count, the bound that
the timer applies to its path to hclk:

================================ ========== ========= =======
Constraints                      Bound      Steps     Result
================================ ========== ========= =======
115 MHz                          5.5 ns     3         pass
125 MHz                          3.5 ns     3         pass
115 MHz, without the count bound 8.6 ns     4         fail
================================ ========== ========= =======

4 Tests
=======

The bench (16 of 16 items), coverage and mutants (``make test``: bench,
coverage and mutants pass) ran on the mended RTL. The three surviving
mutants are those of before; the row-done toggle's proof needed the new
mesh store registers in its miter's state (without them the flops with no
reset start free and the miter failed at step 0), and ``make
prove-mutants`` proves all three, with ``make prove-mutants-bad`` giving a
counterexample for each damaged mutant. Revision 2's bench, coverage and
mutants (``make eco-test``) passed. The four-state check passes on the
mended netlist and fails with the reset held off.

No test here sweeps a reset across a capturing edge in a timing
simulation. The netlist check and its reasons stand for that.

5 Layout
========

Run signoff-13 (commit 728016a, one build folder started empty, base at
eight threads, grade at six) finished the base in 51 minutes and stopped
when revision 2's cone step found four register inputs gone: synthesis had
merged the equal top flops of the FIFO write pointer (``write_gray[8]`` and
``write_pointer[8]``) into one name in the base and the other in revision
2. Commit 7eb64c9 takes the Gray top bit from the pointer's own flop, on
both pointers, so no pair of equal flops is left to merge.

Run signoff-14 (the same folder emptied, commit 7eb64c9) passed the cone
step. The base's first pass met setup and hold (+0.540 and +0.042 ns) but
left one load miss after the flow's single ECO round
(``u_row_queue.capture_low[46]/Q``, 0.30108 pF against 0.30 pF, a
0.2955 pF wire to its lane gate). Repair rounds became a stage of every
build (commit 57bffcf, the grade's script moved to
``flow/repair_rounds.tcl``). Their first try found the pin but not its
instance, whose database name escapes the brackets (fixed in commit
d0eeb44), and then added one buffer and ended clean. The sign-off of that
database passed (SIGNOFF PASS rlw_engine, 29 groups), but the own clock
report failed:

.. code-block:: text

   FAIL  core_clk insertion delay  2.732 ns  (at most 2.7, 4900 flops, 11 SRAM pins)
   FAIL  core_clk skew             0.867 ns  (at most 0.6, 1.865 to 2.732)
   INFO  core_clk capture registers  2.192 to 2.732 ns  (128 pins)

Eight queue capture registers beside the south queue pair hung on leaves
that ``tree_633`` drives over about 530 um of wire from the north pair,
across the blockage between the pairs (0.64 ns from ``tree_633`` to those
leaves against 0.31 ns to its north leaf). The grade splits tree groups
that span such a gap and met its clock targets in the same run, so commit
6d346df makes the split the default of every build, and the base was made
again from its first stage in the same folder. The capture registers then
arrived at 2.236 to 2.315 ns and insertion was 2.527 ns, but skew stayed
over its limit by 0.048 ns, because two lane flops on a leaf of their own
arrive at 1.879 ns:

.. code-block:: text

   PASS  core_clk insertion delay  2.527 ns  (at most 2.7, 4900 flops, 11 SRAM pins)
   FAIL  core_clk skew             0.648 ns  (at most 0.6, 1.879 to 2.527)

The figures of the three builds are below, at the slow corner.

===================================== ================= ================= ================= =================
Stage                                 Base, first pass  Base, split       Revision 2        Grade
===================================== ================= ================= ================= =================
placement setup                       +0.304            +0.304            .                 +0.227
global route setup, hold              +0.041, +0.003    +0.006, +0.003    .                 +0.001, +0.050
ECO stage setup, hold                 +0.540, +0.042    +0.587, +0.038    +0.587, +0.038    +0.061, +0.020
repair rounds                         one buffer        none needed       28 cells, round 2 none needed
sign-off setup, hold                  +0.509, +0.042    +0.587, +0.038    +0.587, +0.044    +0.061, +0.020
core_clk insertion, skew              2.732, 0.867      2.527, 0.648      2.523, 0.647      2.449, 0.429
sign-off command                      PASS, 29 groups   PASS, 29 groups   PASS, 30 groups   PASS, 29 groups
own checks                            clock report      clock report      clock report      all pass
                                      fails             fails (skew)      fails (skew)
===================================== ================= ================= ================= =================

The skew miss is mended by a stage on the routed database (commit
4002abb, ``flow/skew_pads.tcl``), which pads every clock net whose sinks
arrive earlier than the latest sink less the limit plus 0.03 ns. A trial
on a copy of the base's rounds database, with the flow's finish and the
clock report after it, gave:

.. code-block:: text

   before   core_clk 1.879 to 2.527 ns, skew 0.648 ns, 4911 sinks
   pads     2 on tree_795_net for 2 sinks, 0.078 ns lacking
   cells 2 new; nets routed again 33 (30 trunk); markers 0; route 8.1 min
   PASS  core_clk skew             0.519 ns  (at most 0.6, 2.009 to 2.527)
   CLOCK REPORT PASS

with setup +0.587 ns, hold +0.038 ns and no electrical miss, as before.
Run signoff-15 (commit 4002abb, in run signoff-14's folder, seven threads)
ran the stage on the base, whose earlier stages were up to date by
content, then revision 2's ECO stages on that base and both sign-offs:

================================== ================= =================
Figure, slow corner                Base              Revision 2
================================== ================= =================
setup, hold                        +0.587, +0.038    +0.587, +0.043
core_clk insertion, skew           2.527, 0.519      2.523, 0.521
core_clk sinks                     2.009 to 2.527    2.001 to 2.523
sign-off command                   PASS, 29 groups   PASS, 30 groups
own checks                         all pass          all pass
hand-off views                     VIEWS PASS        VIEWS PASS
================================== ================= =================

6 Not run
=========

Run release-14 ran ``signoff run --release`` on the three final databases
at commit eab12f2: SIGNOFF PASS rlw_engine (30 groups), rlw_engine_eco (31)
and rlw_engine_125 (30), each with record 18 of 18. The hand-off views of
the three builds were written and checked on their final databases
(``VIEWS PASS``, six Liberty views within 0.002 ns, LEF pins 247 of 247).
No timing simulation sweeps a reset across a capturing edge.
