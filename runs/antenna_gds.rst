.. ===========================================================================
.. antenna_gds.rst : antenna ratios in the GDS, SRAMs included
.. ===========================================================================

======================================================================
Run record: antenna ratios in the GDS (runs signoff-17 and signoff-18)
======================================================================

1 Fault
=======

The final GDS of the base broke the kit's antenna ratio on a net into an
SRAM, while ``check_antennas`` and sign-off's antenna group passed. The
measure counts the metal and gates inside the SRAMs, and a driver or diode
only from the metal that joins it to the gate: on
``u_pixel_fifo.u_fifo_low.u_macro/B_ADDR[5]`` (net ``net18452``) the ratio
was 243 on Metal3 against the technology LEF's 200. The kit's own KLayout
antenna deck passes such nets, since it counts a diode or driver anywhere on
the net as protection at every layer.

``make check-antenna-gds`` (section 3) on the base laid out again from commit
9831387 in an empty build folder (run signoff-17-old, eight threads; its
stages up to the clock balance are also run signoff-17's) failed:

.. code-block:: text

   FAIL  Ant.b_Metal3             4 markers
   FAIL  Ant.b_Metal4             4 markers
   FAIL  Ant.b_Metal5             4 markers
   FAIL  Ant.b_TopMetal1          4 markers
   FAIL  Ant.b_TopMetal2          4 markers
   FAIL  antenna gds           31 rules, 20 markers, 12.2 min at 4 threads

The markers are two gate pairs inside ``u_fifo_low``: one under its pin
``B_ADDR[5]`` (net ``net18452``) and one under its ``DIN[10]`` pins.

2 Mend
======

Three changes to the flow, each found on the way (section 4):

- **Diffusion beside each SRAM pin** (``flow/macro_diodes.tcl``). Each SRAM
  input, and each gate input that an SRAM output drives, needs its driver
  or an antenna diode within 50 um: a standard cell's output joins a
  diffusion of 0.30 um2 or more on Metal1, an SRAM output one of 0.988 um2
  on Metal2 (its LEF), each above the kit's 0.16 um2 for a diode, and a
  net that short cannot reach the ratio with the SRAM's own metal (up to
  82 of the 200, its LEF's ANTENNAMAXAREACAR). A pin that nothing serves
  gets a diode on the free site nearest to it, so that no other cell
  moves; an SRAM input driven by a tie cell of its own has the tie moved
  there instead. The global route stage does this before its first route
  and again once its last repair is legal; every later stage that changes
  the netlist does it for new pins once its changed cells are legal.
- **Routed antenna repair with the margin** (``flow/route_setup.tcl``,
  ``flow/antenna_margin.py``). ``repair_antennas`` checks the global
  routes, and on a routed database read from file it found nothing, even
  at a margin of 60%. Each round after detailed routing now reads every
  gate pin's ratios from ``check_antennas -verbose``; a pin whose ratio on
  some layer reaches 80% of its limit gets a diode on the nearest free
  site, and the router joins it.
- The flow's repair rounds count fanout without antenna diodes, as sign-off
  and revision 2's rounds do, since the new diodes sit on clock leaf nets
  and SRAM output nets.

3 Checks
========

``make check-antenna-gds`` writes a stricter copy of the kit's KLayout
antenna deck at run time, by three substitutions that drop the deck's
whole-net diode flag and count a layer's metal only where no diffusion of
more than 0.16 um2 is joined up to that layer, and runs it on the final GDS
with the SRAMs' own layout. Any marker fails it, as do a deck that no
longer takes the substitutions, a KLayout error, a missing report and a
report that does not parse. ``make check-antenna-gds-bad`` passes only if
the check fails on a missing GDS and on a small GDS of one gate on a 300 um
Metal1 strip (7 markers, Ant.b from Metal1 up).

``make check-macro-diodes`` wants the driver or a diode within 50 um of each
pin of section 2 in the final database, and lists the pins whose diode or
own tie cell stands further off in crowded rows. From commit 316bcaf it
also counts, against the antenna fault report's target of a diode beside
each such pin, the pins without a diode of their own within 50 um, those
with no diode on their net, and those whose nearest driver or diode lies
beyond 50 um, with the farthest; these figures inform and do not change
its verdict. ``make
check-macro-diodes-bad`` passes only if it fails on a missing database and
on a copy with the diodes of one SRAM input removed whose driver is beyond
50 um.

Both checks run among the own checks of every build (``make signoff``,
``make signoff-eco``, ``make signoff-125``); CI runs
``check-antenna-gds-bad``.

4 Tries
=======

Run signoff-17 made the base and the grade from one build folder whose
stages up to the clock balance are those of run signoff-17-old (same
inputs by content). Each try below ran the global route stage again:

========= ========= =========================================================================
Try       Commit    Outcome
========= ========= =========================================================================
1         6840efe   a diode at every SRAM input and load: 2,196 diodes; global route ended
                    with 3,739 overflow in the FIFO channel (the same database without them
                    routed)
2         0923059   driver within 50 um serves an SRAM input: 703 diodes; 8 overflow in
                    two tiles of the FIFO channel
3         29d3422   SRAM outputs serve their loads, tie cells move: 518 diodes, 98 ties
                    moved, no overflow; the stage stopped in the detour buffers (a net
                    whose guides an earlier buffer took, mended in 24f21df)
4         24f21df   routed to the end: diode check 11 pins without a diode (new drivers
                    moved off by legalization), GDS check 24 markers on one reset net
                    (``net12406``) that check_antennas read at 198.7 against 200
5         2be744e   global route as in section 5; the route stage stopped twice, on a
                    report line marked (VIOLATED) and on diodes that the router left
                    unjoined (mended in ccbaf17 and 20288b8), and ran again from the
                    global route database
========= ========= =========================================================================

The FIFO channel, 80 um between the two FIFO SRAMs with 40 um of rows,
holds the 624 pins of both SRAMs' facing edges; its placed cells filled 77%
of it (429 buffers, 484 tie cells, 188 flops) before any diode.

5 Results
=========

Base (run signoff-17; clock balance and global route stages at commit
2be744e, the later stages at commit 20288b8, eight threads):

- Global route: 518 diodes and 98 tie cells moved before the first route,
  88 diodes and 68 ties once the repairs were legal; no overflow; setup
  +0.003 ns, hold +0.045 ns.
- Routed antenna repair: 37 gate pins within the margin after detailed
  routing, 2 after the first round, none after the second; 0 router
  markers. Later stages added 31 diodes beside new SRAM pins and loads and
  5 within the margin.
- ECO stage +0.331 ns and +0.030 ns; repair rounds: three, +0.324 ns and
  +0.028 ns, slew, load and fanout clean; clock pad stage: nothing to pad
  (core_clk skew 0.440 ns).
- Final database: 48,125 cells and macros without fill (signoff-16:
  47,344), of them 637 diodes beside SRAM pins and 44 from the routed
  repair.
- ``make check-antenna-gds``: **ANTENNA GDS PASS**, 31 rules, 0 markers,
  13.6 min at three threads.
- ``make check-macro-diodes``: pass; 2,244 pins, none without its driver or
  a diode within 50 um; 218 SRAM inputs whose own tie cell and 77 pins
  whose diode stand further off (at most 185 um), in the FIFO channel and
  at the queue SRAMs' corners.
- Every other own check passed: floorplan, scan shift (8 chains, longest
  817 flops), clock and trunk reports with their bad cases, four-state,
  reset crossings (123 groups), count bound.
- ``signoff run signoff/rlw_engine.toml --record``: **SIGNOFF PASS
  rlw_engine: 29 passed** (not applicable: frozen, rebuilt, levels,
  faults, record); setup +0.324 ns (func, slow), hold +0.028 ns (fast),
  equal to the repair rounds' figures; antenna group 0 nets; worst load
  62.57 fF against 64; IR drop 0.140%; power 23.20 mW.

The 125 MHz grade (run signoff-17, six threads; clock balance and global
route at commit 2be744e, route to finish at commit 20288b8):

- Global route: 525 diodes and 74 ties moved before the first route, 106
  diodes and 12 ties after the repairs; setup -0.084 ns at 8.0 ns, hold
  +0.050 ns. Routed antenna repair: 29 pins, then 1, then none; the ECO
  stage 5, then none; its repair rounds (three) +0.071 ns and +0.040 ns.
- ``make check-antenna-gds``: **ANTENNA GDS PASS**, 31 rules, 0 markers,
  12.3 min; ``make check-macro-diodes``: pass, 248 pins further off than
  50 um (at most 160 um); every other own check and the pin comparison
  with revision 2 passed.
- ``signoff run signoff/rlw_engine_125.toml --record``: **SIGNOFF PASS
  rlw_engine_125: 29 passed**; setup +0.071 ns (the mesh SRAM read path),
  hold +0.040 ns, equal to the repair rounds' figures.

The finish stages of the base and the grade ran before commit 257bba0,
which places fill in the finish stage: their databases got their fill from
the stages after the routed antenna rounds (route_again and the ECO stage
place it before routing), and sign-off's DRC passed on both. Revision 2's
first finish did not (section 6).

The own checks ran as make targets with ``-o`` naming the base's databases
from the clock balance to the final one, since the stamps of the clock
balance and global route stages list ``flow/route_setup.tcl`` and
``flow/antenna_margin.py``, which changed after those stages ran: the
changes are the routed antenna repair, which neither stage runs, and the
route set-up's sourcing of ``flow/macro_diodes.tcl``, which the global
route stage sourced itself. A ``make`` in this build folder would lay those
stages out again.

6 Revision 2
============

Revision 2 was laid out on run signoff-17's base (``make eco`` at commit
20288b8, six threads): the patch stage added 316 cone cells and the flag
and removed 166 cells, the route stage routed 523 nets again with 0
markers, and two repair rounds ended at +0.332 ns and +0.048 ns. Its own
checks all passed, with **ANTENNA GDS PASS** (0 markers, 11.6 min). Its
first sign-off run failed on DRC (3,177 NW.b and 159 pSD.b markers): the
database had no fill, since the last routed antenna round of the repair
stage took the fill out and the fill placer put none back in that session
(it placed 0 cells where a fresh session placed 87,832). Commit 257bba0
places fill in the finish stage, which ran again on the same repaired
database (87,832 fill cells).
Its own checks passed again on the new final database, with **ANTENNA GDS
PASS** (0 markers), and ``signoff run signoff/rlw_engine_eco.toml
--record`` ended **SIGNOFF PASS rlw_engine_eco: 30 passed**: setup +0.332
ns, hold +0.048 ns, frozen 7 of 7, goals 9 of 9 (cells added 351, removed
166, moved 0, nets routed again 822), DRC 3 of 3.

7 One commit, one empty build folder (run signoff-18)
======================================================

Run signoff-18 laid the three builds out from one empty build folder at
commit 023edd7: the base (``make finish``, eight threads) beside the
grade (``make grade-125``, six threads), then revision 2 on the base
(``make eco``, six threads), then ``make signoff``, ``make signoff-eco``
and ``make signoff-125`` (own checks and ``signoff run --record``, three
sign-off jobs each) and the views of each build. The commits after it
change no file that a stage stamp names, only the diode check's report
(commit 316bcaf) and documents, so every stamp matches the final commit;
``make`` with the targets above runs no stage (section 8).

Each build's outputs equal those of run signoff-17 (section 5 and 6),
whose stages had run at several commits: ``scripts/compare_builds.py``
found the synthesized and final netlists and the final DEF equal byte for
byte, the GDS equal by KLayout's layout comparison, and the SPEFs of the
three corners equal but for their date line, in all three builds (the
grade's synthesized netlist, placed DEF and ECO stage database in its
build folder, the rest in its rounds folder). Every figure of each build's
sign-off report equals run signoff-17's but the RTL simulation time.

The stage figures below are at the slow corner, hold at the fast corner.

===================================== ================= ================= =================
Stage                                 Base              Revision 2        Grade
===================================== ================= ================= =================
global route setup, hold              +0.003, +0.045    .                 -0.084, +0.050
SRAM pin diodes at global route       518, then 88      .                 525, then 106
SRAM tie cells moved at global route  98, then 68       .                 74, then 19
ECO stage setup, hold                 +0.331, +0.030    .                 +0.071, +0.042
patch: cells added, nets routed       .                 317, 523          .
repair rounds                         three, 34 cells   two, 36 cells     three, 4 cells
                                      +0.324, +0.028    +0.332, +0.048    +0.071, +0.040
sign-off setup, hold                  +0.324, +0.028    +0.332, +0.048    +0.071, +0.040
sign-off command                      PASS, 29 groups   PASS, 30 groups   PASS, 29 groups
GDS antenna check                     0 markers,        0 markers,        0 markers,
                                      16.3 min          13.6 min          13.8 min
own checks                            all pass          all pass          all pass
hand-off views                        VIEWS PASS        VIEWS PASS        VIEWS PASS
===================================== ================= ================= =================

The diode check's figures against the antenna fault report's target
(section 3) are:

=========================================== ============= ============= =============
Pins of section 2 (2,244 in each build)     Base          Revision 2    Grade
=========================================== ============= ============= =============
without a diode within 50 um                1,774         1,774         1,760
of them with no diode on the net            1,669         1,669         1,700
nearest driver or diode beyond 50 um        295           295           248
farthest of those                           165.9 um      165.9 um      160.1 um
=========================================== ============= ============= =============

Every pin has its driver, a tie cell of its own or a diode on its net,
which is the check's pass rule, and no GDS shows an antenna marker. The
target of a diode beside each pin stays a miss.

8 Stamps and release (run release-18)
=====================================

Every stage stamp of the three builds matches its inputs at the final
commit: ``sha256sum -c`` passes on each stamp file of the base, revision 2
and the grade (and its rounds folder), the make files have not changed
since commit 023edd7, and ``make finish``, ``make eco`` and ``make
grade-125`` run again in the build folder after the runs ran no stage.

Run release-18 ran ``signoff run --release`` on the three final databases
at commit 316bcaf, each with its own output folder: **SIGNOFF PASS
rlw_engine: 30 passed**, **SIGNOFF PASS rlw_engine_eco: 31 passed** and
**SIGNOFF PASS rlw_engine_125: 30 passed**, each with record 18 of 18
(not applicable: rebuilt, levels and faults, and frozen for the base and
the grade). Release 1.6 is commit 65f623d (message "Release 1.6"),
which carries this record.
