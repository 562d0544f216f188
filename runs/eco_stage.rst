.. ===========================================================================
.. eco_stage.rst : incremental ECO stage on the routed database
.. ===========================================================================

==============================================================
Run record: incremental ECO stage on the routed database
==============================================================

1 Run
=====

Run eco-trial runs ``flow/eco.tcl`` on a copy of the routed database of run
signoff-1 (``build/eco-trial``, ``RLW_THREADS=4``). The settings lines that
the stage reads and that ``flow/settings.tcl`` does not hold yet were given
by a wrapper script, with the values below. The trial was limited to two
rounds for time.

================= ============== ==========================================
Setting           Value          Use
================= ============== ==========================================
eco_slew_margin   10             repair_design slew margin (%)
eco_cap_margin    10             repair_design capacitance margin (%)
eco_buffer_cell   sg13g2_buf_8   buffer for misses that repair_design leaves
eco_max_rounds    2              rounds at most (3 proposed for the flow)
eco_min_gain      0.005          gain (ns) below which the rounds stop
eco_route_passes  6              detailed_route -droute_end_iter
eco_route_retries 3              routes repeated with more nets removed
================= ============== ==========================================

Each round removes the fill, repairs slew, load and fanout, buffers what
repair_design leaves, repairs setup and hold, legalizes only new and
resized cells (every other cell LOCKED and set back to PLACED), routes
globally in incremental mode and then routes in detail only the nets whose
pins changed. Timing is read from the stage's own extraction at both
corners, scaled 1.12 and 0.88 as sign-off scales it.

2 Cause and fix
===============

Before this change the stage extracted in the session that then routed.
``extract_parasitics`` rewrites every wire in the database as
one ordered path from its driver. Dumped with ``odb::dumpDecoder4Net``,
the tie net of ``u_row_queue.u_queue1_low.u_macro/B_BIST_BM[11]`` holds
three two-point paths as the router wrote it, and one path of four points
after extraction, whose last corner on Metal2 is followed by the pin stub.
The router reads that corner and the stub as one segment:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(218.64, 1057.14)
        end=(217.92, 1057.56), layer Metal2 on net net1332
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1535.52, 0.42)
        end=(1537.92, 8.4), layer Metal2 on net hrdata[31]

Every one of the 43 nets named in the first stop has an off-grid SRAM pin
or a port pin, and a wrong-way jog on the pin layer. After those nets were
routed again, the next route named 44 other nets. A scan of the extracted
wires found 1,878 nets with a corner just before a pin stub. With all of
them routed again the router stopped no more, but read the other kept
wires so badly that its first pass ended with 375,224 markers (Short
131,175 on Metal3, Min Area 111,869 on Metal2), the same failure as the
355,621 markers that led to the full strip. The same database routed in a
session that had not extracted gave 658 markers after the first pass and
11 after the third.

The database is therefore written at the end of each round and extracted
by a separate ``openroad`` session, whose corner SPEFs the stage reads
back. The session that routes never holds extracted wires. Two further
changes were needed:

- The router assigns tracks to every net that has guides, over the wires
  that it keeps, so the kept nets lose their guides for the route and get
  them back after it. The trial's first route read 4,029 guides, against
  339,056 in the routing stage.
- ``repair_design`` leaves misses on nets whose routed wire runs far from
  its Steiner estimate, for example ``net15227`` from ``place15228``
  (sg13g2_buf_4) at (376, 1087) um to ``A_ADDR[2]`` of both queue 0 SRAMs
  at y = 598 and 518 um, with 0.345 pF of wire through Metal5 over the
  queue 1 strip. The stage then puts an sg13g2_buf_8 next to the slow load
  pins, or next to an overloaded driver (capture flops at 0.33 to 0.40 pF,
  SRAM B_DOUT pins at 0.07 to 0.09 pF), as judged on the extracted load.

Repaired nets take placement estimates while every other net keeps its
extracted parasitics. ``estimate_parasitics -placement`` runs after the
fill is removed and the incremental global route has started, since
``repair_design`` stopped with EST-0104 when the estimate came before
them, and the SPEF is read again after it.

3 Rounds
========

The figures of each round after routing and extraction are given below,
from ``reports/eco_summary.txt``. Setup and its total are at the slow
corner, hold is the worse of the two corners, and the electrical counts
are pins over their limit.

Round 1 changed 213 cells and resized 18, none moved, and routed 467 nets
again while 48,164 kept their wires. Its repairs were 31 buffers from
repair_design, 41 from the stage's own buffering (22 overloaded drivers,
20 nets with slow load pins), 6 buffers and 16 resized cells for setup and
135 hold buffers.

======== ========== ========== ========== ===== ===== ====== ====== =======
Round    Setup (ns) TNS (ns)   Hold (ns)  Slew  Load  Fanout Nets   Minutes
======== ========== ========== ========== ===== ===== ====== ====== =======
before   -0.980     -37.273    -0.043     45    34    3      0      1.1
1        +0.014     0.000      -0.254     2     1     2      467    93.5
======== ========== ========== ========== ===== ===== ====== ====== =======

The stage took 94.6 minutes at 4 threads and ended with an error after
round 1, as it must, because the router left markers. Most of the time
went to four detailed routes and two antenna reroutes, each of which runs
pin access again for about 7 minutes.

The slack left on pins after round 1:

::

    u_pixel_fifo.u_fifo_high.u_macro/A_DIN[31]    0.595    0.641   -0.046 (VIOLATED)
    u_row_queue.u_queue0_high.u_macro/A_ADDR[8]    0.595    0.631   -0.036 (VIOLATED)
    u_row_queue.u_queue0_low.u_macro/B_DOUT[23]    0.064    0.068   -0.004 (VIOLATED)
    trunk_ungated_4/X                                  8       10      -2 (VIOLATED)

Hold got worse after routing. The worst path ends at
``u_row_queue.u_queue1_low.u_macro/A_DIN[22]`` at the slow corner, where
the SRAM clock arrives at 2.812 ns against 2.414 ns at the launching flop
``u_stream_in.write_data[22]``, with an SRAM hold time of 1.013 ns.

The sign-off figures of run signoff-1 (setup -0.577 ns, TNS -5.982 ns,
hold +0.023 ns) belong to the database of the old ECO stage. Read in a
fresh session with that database's SPEF scaled as ``flow/corners.tcl``
scales it, the same three figures came out to the picosecond, so the
stage's own lines are sign-off's figures for the database that they
describe. Sign-off itself was not run on the round-1 database.

4 Router result
===============

Each route stops after 6 passes. The first route of round 1 went from
3,154 markers to 83, and three more routes, each with the nets named in
the markers routed again from their guides (77 nets, six of them clock
nets such as ``trunk_ungated_4_net`` and ``tree_224_net``), each ended at
83 again. The markers left are the ones below.

=============== ======== ===== ==============================
Type            Layer    Count Nets
=============== ======== ===== ==============================
Short           Metal2   68    two nets, 0.2 x 0.29 um boxes
Metal Spacing   Metal2   4     two nets
Metal Spacing   Metal4   3     one trunk net
Metal Spacing   Metal5   8     one trunk net
=============== ======== ===== ==============================

::

    violation type: Short
        srcs: net:net17530 net:tree_224_net
        bbox = (1184.5400, 190.5350) - (1184.7400, 190.8250) on Layer Metal2

The Metal2 shorts lie along wires away from the pins of both nets, and the
spacing markers on the trunk nets are against their double-spacing rule.
Their cause was not found. The same database routed in a session without
repair, with 100 nets taken out, also ended its third pass with 11
single-net spacing markers on the trunk nets.

The count of markers is checked by ``router_violations`` in
``flow/route_setup.tcl``. It was seen to fail on a report holding one
marker and on a missing report::

    printf 'violation type: Short\n\tsrcs: net:a net:b\n' > /tmp/eco_bad_drc.rpt
    # in openroad: source flow/settings.tcl; source flow/route_setup.tcl
    #              router_violations /tmp/eco_bad_drc.rpt   -> 1
    #              router_violations /tmp/missing.rpt       -> error

5 Not checked
=============

- Round 2 and the convergence test did not run, since the stage stopped
  on the markers of round 1.
- Whether the rerouted clock nets moved the SRAM clock that sets the
  hold miss of -0.254 ns was not traced.
- The cause of the 83 markers, and of the 11 trunk spacing markers, was
  not found.
- SPEF files from one earlier probe session gave setup -1.143 ns on the
  same routed database, against -0.980 ns from the stage and from a fresh
  session on the stage's files. Those files were not kept, so the
  difference was not explained.
- Sign-off was not run on any database of this stage.

6 Second trial: only the touched nets routed again
===================================================

Runs eco-keep, eco-stash, eco-ndr and eco-keep-r2 ran
``flow/eco_incremental.tcl`` (as committed with this section) at four
threads, each on its own copy of the routed database of run signoff-5
(``5_route.odb``, commit dacfdd3). The repair in it is the ECO stage's,
step for step, so that only the routing differs from the stage of the flow:
the database is extracted by a session of its own, cells that the repair did
not add or resize stay LOCKED during legalization, and only the nets of new
or resized cells and the nets whose pins changed lose their wires. The
routed wiring of every net was compared between the databases with
``scripts/eco_wires.py`` on their DEF files.

The repair was the same in all three first rounds: 123 cells added (5
buffers from design repair, 86 hold buffers, the rest from the second design
repair and the detour search), none resized or moved, and 246 nets routed
again while 48,343 kept their wires.

============ ======= ========== ========= ======== ======= ========= ========= =========
Run          Guides  Trunk rule Nets      Markers  Route   Stage     Setup     Hold
                                again              (min)   (min)     (ns)      (ns)
============ ======= ========== ========= ======== ======= ========= ========= =========
signoff-5    all     on         every net 0        .       25 (8 th) +0.554    +0.023
eco-keep     all     on         246       0        11.0    25.9      +0.630    -0.051
eco-stash    touched on         246       76       .       .         .         .
eco-ndr      all     off        246       0        12.4    29.9      +0.630    +0.041
============ ======= ========== ========= ======== ======= ========= ========= =========

Setup and hold are the stage's own figures after extraction in a session of
its own (slow corner and the worse of both corners); signoff-5's row is its
ECO stage, which sign-off matched. Before the repair the database read
+0.630 ns and -0.046 ns.

- eco-keep: the router reported no marker, but it changed the wiring of
  207 nets that kept their wires, among them all 30 trunk nets, which carry
  the double width and spacing rule, and 5 tree nets. ``trunk_ungated_1_net``
  lost its Metal4 wire from y 957.6 to 1,063.0 um, so the trunk is open
  there, and ``trunk_ungated_4_net`` lost 168 um of Metal5. Extraction then
  gives the trunk less load: the launch clock of the mesh SRAM's write data
  registers arrives 0.10 ns earlier at the fast corner (0.805 to 0.704 ns),
  and hold at ``u_mesh_store.u_sram.u_macro/A_DIN[12]`` reads -0.051 ns.
- eco-stash (the method of the first trial): the first pass left 584
  markers, the seventh 76, the eighth 76 again, and the run was stopped by
  hand. This is the first trial's result again (83 markers).
- eco-ndr: the double-spacing rule was taken off the 30 trunk nets for the
  route and put back after it. No trunk segment moved, but the router wrote
  every trunk segment back at the default width (TAPER), so the trunk loses
  its double width. That changes the clock design, so the variant was not
  taken into the flow, although its figures are the best of the three.
- eco-keep-r2, a second round on eco-keep's database to repair the hold
  miss, stopped in design repair with RSZ-0074 (the global route of net
  ``_20219_`` reached 1 of its 2 pins).

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_42065_/X'
        and net '_20219_' at grid (1011600, 846000): found route to 1 pins, expected 2

Three methods have now missed the incremental ECO: guides taken off the
kept nets (router markers), guides kept (gaps in the trunk with no marker),
and guides kept with the trunk rule off (single-width trunk). What limits
them is the router's handling of the trunk nets, whose double-width wires it
reads back from the database and routes again in part. Until the fourth
method (section 7), the flow's ECO stage took out every signal wire and
routed again on the kept guides; with that stage, run signoff-5 passed
sign-off, LVS included.

Not checked: whether the eco-ndr database, or eco-keep's after a second
round, would pass sign-off (neither was run through it).

7 Fourth method: the trunk routed again with the touched nets
=============================================================

The gaps found in run eco-keep were on trunk nets, which the router had
read back with their double-width rule and then routed again in part; the
other nets whose wiring it changed were not searched for gaps there. The ECO
stage of ``flow/eco.tcl`` therefore takes the wires off the touched nets
and off the 30 trunk nets, keeps every net's guides and every other wire,
and routes once. The trunk is then routed from its guides under its rule,
as in the routing stage. The rest is the method of section 6: extraction
in a session of its own, the stage's repair step for step, unchanged cells
LOCKED during legalization.

Run signoff-6 ran this stage at eight threads on run signoff-5's routed
database (runs/signoff_6.rst) and passed sign-off, LVS and the routing
group's open-net check included. Its summary, ``reports/eco_summary.txt``:

::

    before   setup    0.630  tns     0.000  hold   -0.046
    after    setup    0.630  tns     0.000  hold    0.041
    cells 123 new, 0 resized, 0 moved; nets routed again 276 (30 trunk), kept 48313
    router markers 0; detailed route 7.3 minutes, stage 17.5 minutes

=================== ============ ============ ===========
Figure              signoff-5    signoff-6    eco-keep
=================== ============ ============ ===========
nets routed again   every net    276          246
router markers      0            0            0
detailed route      .            7.3 min      11.0 min
stage               25 min       17.5 min     25.9 min
threads             8            8            4
setup (ns)          +0.554       +0.630       +0.630
hold (ns)           +0.023       +0.041       -0.051
=================== ============ ============ ===========

Compared on the DEF files with ``scripts/eco_wires.py``, 199 nets that kept
their wires were changed by the router, which rips up neighbours where it
repairs (5 of them tree nets). Each trunk net came back within 6.4 um of
its routed length (``trunk_ungated_1_net`` 186.30 to 188.22 um), with its
long Metal3 to Metal5 runs at the rule's width as before.

The stage routes once. A second round, which section 6 tried on eco-keep's
database, stopped in design repair with RSZ-0074, so the stage has no
rounds; it needed none here, since one round met every limit.
