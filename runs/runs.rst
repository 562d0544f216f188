.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

==========
Flow runs
==========

Each run of the flow that decided something is listed below, with the
commit of its inputs. Timing is at the slow corner (1.08 V, 125 C) with the
SDC's uncertainty and 5% derates. Before the clock tree, clocks are ideal
and hold figures mean nothing. Area is standard-cell area without fill.
Overflow is that of global routing, and a dash marks a stage not reached.
A commit marked with + had trial edits on top, which the record describes.
From run r8 on, hold is the worse of the slow and the fast corner. From run
fin-test3 on, every stage times the slow corner with the maximum RC and the
fast corner with the minimum RC that sign-off extracts, and the cell views
that sign-off reads. Run pl-base is the RTL of run signoff-1 placed with
that flow, run pre stopped at the clock tree stage of the first attempt
(DPL-0036) and was run again after the fix of commit 86c71fc.
Run elec-smoke ran the global route stage of commit e1371d1 on a tree
database of an earlier RTL (before the lane search split), to try the
detour buffers ahead of run signoff-3.
Runs eco-keep, eco-stash, eco-ndr and eco-keep-r2 are trials of the
incremental ECO on run signoff-5's routed database; eco-stash was stopped
by hand at 76 router markers and eco-keep-r2 stopped with RSZ-0074.
Runs signoff-6 and signoff-7 started from run signoff-5's build folder,
with every stage before the ECO up to date by content.
Runs grade-t1 to grade-t4 are trials of the 125 MHz grade, timed at
8.0 ns with 0.24 ns uncertainty; each was stopped at global route (grade-t4
ran its tree and balance stages by hand in a scratch folder). Runs
sdc-recheck-base and sdc-recheck-eco ran only the sdc, timing and crossings
groups on run signoff-9's databases after the configuration change.
Runs rounds-a and rounds-b were stopped trials of the grade's repair
rounds in run signoff-11's build folder; run ci-1 is ``.ci/run`` in a fresh
checkout beside runs signoff-10 and signoff-11, and run ci-2 the same with
no other run on the machine. Run signoff-13 stopped at revision 2's cone
step; run signoff-14 made the base twice (a first pass, then from its
first stage with split tree groups), revision 2 on the second base and the
125 MHz grade (its rows at 7eb64c9 and d0eeb44, with 8.0 ns timing); run
signoff-15 added the clock pad stage to run signoff-14's base and made
revision 2 again on it. Run signoff-16 made all three builds from one empty
build folder; revision 2's patch and repair stages stopped once each and
ran again at commits 352855d and 624e125. Run ci-4 is ``.ci/run`` in a
fresh checkout at commit a6895d6, alone on the machine.
Run signoff-17-old laid the base out again at commit 9831387 in an empty
build folder; run signoff-17 made the base and the grade from its stages
up to the clock balance, equal by content, and ran the global route stage
five times before its layout (runs/antenna_gds.rst, section 4); its rows
name the commit of each stage.
Run signoff-18 made all three builds from one empty build folder at commit
023edd7, with outputs equal to run signoff-17's, and run release-18 ran
``signoff run --release`` on them (runs/antenna_gds.rst, sections 7 and 8). Run ci-6 is
``.ci/run`` in a fresh clone at commit 316bcaf, beside the grade's
sign-off and release runs; it passed in 834 s.

===================== ========= ============ ========== ========== ========= ========== ===== ============ =========================
Run                   Commit    Stage        WNS (ns)   TNS (ns)   Hold (ns) Overflow   DRC   Area (um2)   Record
===================== ========= ============ ========== ========== ========= ========== ===== ============ =========================
synth-c33-plain       a379945   synthesis    .          .          .         .          .     869,139      sizing
synth-c17-leaf-s16    73b85f8   synthesis    .          .          .         .          .     561,957      sizing
place-c33             a379945   placement    -0.708     -5.655     .         .          .     .            place_repair
place-c17             73b85f8   placement    -1.011     -25.972    .         .          .     611,418      place_repair
place-c17-repair      73b85f8   placement    +0.051     0.000      .         .          .     611,498      place_repair
place-c17-scan        d57c3d3   placement    -0.437     -2.706     .         .          .     695,450      place_repair
place-c17-scan-m03    d57c3d3   placement    -0.146     -0.219     .         .          .     695,753      place_repair
place-c17-scan-d066   d57c3d3   placement    -0.766     -4.732     .         .          .     .            place_repair
route-c17             d57c3d3   routed       -3.870     -269.3     -0.738    0          0     .            first_route, signoff_first_pass
place-c17-scan-pins   77c7add   placement    +0.288     0.000      .         .          .     695,316      place_repair
cts-5                 374f259   clock tree   +0.002     0.000      -0.046    .          .     .            cts_trees
route-scan            a44eeaf   routed       -1.421     -35.44     -0.493    0          .     .            route_scan
r2                    5a5cc63+  clock tree   +0.025     0.000      -0.071    .          .     .            route_balance
r5                    5a5cc63+  placement    -0.174     -0.298     .         1,868      .     .            route_balance
r4                    5a5cc63+  clock tree   +0.141     0.000      -0.129    .          .     .            route_balance
r7                    1ace431   global route -0.125     -0.125     +0.007    0          .     .            route_balance
r8                    11ee084   global route -0.125     -0.125     +0.020    0          .     .            route_balance
signoff-1             bf2b6bf   routed       -0.600     -9.442     -0.044    0          0     .            signoff_full
signoff-1             bf2b6bf   sign-off     -0.577     -5.982     +0.023    0          0     755,093      signoff_full
fin-test3             f37762a   finish       -0.577     -5.982     +0.023    .          .     .            rc_correlation
pl-base               6439d7f+  placement    -0.051     -0.164     .         .          .     706,614      design_review (section 2)
pl-new                f37762a   placement    +0.299     0.000      .         .          .     694,541      design_review (section 2)
pre                   86c71fc   global route +0.012     0.000      -0.029    0          .     .            cts_insertion
cts-e                 a9350d9+  global route -0.929     -8.040     +0.034    0          .     .            cts_insertion
cts-m4                a9350d9+  global route +0.002     0.000      -0.007    0          .     .            cts_insertion
cts-g                 a9350d9   global route -0.004     -0.004     -0.000    0          .     .            cts_insertion
signoff-2             84da721   routed       +0.042     0.000      -0.058    0          0     .            signoff_2
signoff-2             84da721   ECO          +0.398     0.000      +0.027    0          0     .            signoff_2
signoff-2             84da721   sign-off     +0.398     0.000      +0.027    0          0     734,800      signoff_2
elec-smoke            e1371d1+  global route -0.076     -0.076     +0.050    0          .     .            electrical
signoff-3             e1371d1   global route +0.006     0.000      +0.050    0          .     .            electrical
signoff-3             e1371d1   routed       +0.630     0.000      -0.046    0          0     .            electrical
signoff-3             e1371d1   ECO          +0.599     0.000      +0.037    0          0     .            electrical
signoff-3             e1371d1   sign-off     +0.599     0.000      +0.037    0          0     746,940      electrical
signoff-4             9bbe40e   ECO          +0.554     0.000      +0.023    0          0     .            electrical
signoff-4             9bbe40e   sign-off     +0.554     0.000      +0.023    0          0     746,827      electrical
signoff-5             dacfdd3   routed       +0.630     0.000      -0.046    0          0     .            signoff_5
signoff-5             dacfdd3   ECO          +0.554     0.000      +0.023    0          0     .            signoff_5
signoff-5             dacfdd3   sign-off     +0.554     0.000      +0.023    0          0     746,827      signoff_5
eco-keep              dacfdd3+  ECO          +0.630     0.000      -0.051    .          0     .            eco_stage (section 6)
eco-stash             dacfdd3+  ECO          -          -          -         .          76    .            eco_stage (section 6)
eco-ndr               dacfdd3+  ECO          +0.630     0.000      +0.041    .          0     .            eco_stage (section 6)
eco-keep-r2           dacfdd3+  ECO          -          -          -         .          -     .            eco_stage (section 6)
signoff-6             981ccaf   ECO          +0.630     0.000      +0.041    0          0     .            signoff_6
signoff-6             981ccaf   sign-off     +0.630     0.000      +0.041    0          0     746,816      signoff_6
signoff-7             8709dbe   sign-off     +0.630     0.000      +0.041    0          0     746,816      signoff_6 (section 7)
signoff-8             ed97717   sign-off     +0.630     0.000      +0.041    0          0     746,816      signoff_8
eco-dev               cb51591   ECO rev. 2   +0.630     0.000      +0.052    0          0     .            eco_rev2
signoff-9             87f4e49   sign-off     +0.630     0.000      +0.041    0          0     746,816      eco_rev2 (section 8)
signoff-9             02afa39   ECO rev. 2   +0.630     0.000      +0.051    0          0     748,578      eco_rev2 (section 8)
ci-1                  b4264a4   placement    .          .          .         .          .     .            README (test command)
ci-2                  0b041f0   placement    .          .          .         .          .     .            README (test command)
sdc-recheck-base      2f8153d   sign-off     +0.630     .          +0.041    .          .     .            grade_125 (section 3)
sdc-recheck-eco       2f8153d   sign-off     +0.630     .          +0.051    .          .     .            grade_125 (section 3)
grade-t1              1d80601   placement    +0.247     0.000      .         .          .     692,145      grade_125 (section 2)
grade-t1              1d80601   clock tree   +0.137     0.000      -0.061    .          .     .            grade_125 (section 2)
grade-t2              0d3e798   clock tree   +0.137     0.000      -0.061    .          .     .            grade_125 (section 2)
grade-t3              6a701f2   balance      .          .          .         .          .     .            grade_125 (section 2)
grade-t4              dc91ba2   balance      .          .          .         .          .     .            grade_125 (section 2)
signoff-10            dc91ba2   sign-off     +0.630     0.000      +0.041    0          0     746,816      grade_125 (section 3)
signoff-10            dc91ba2   ECO rev. 2   +0.630     0.000      +0.051    0          0     748,578      grade_125 (section 3)
signoff-11            6b7aece   global route +0.004     0.000      +0.050    0          .     .            grade_125 (section 4)
signoff-11            6b7aece   ECO          +0.064     0.000      +0.033    0          0     .            grade_125 (section 4)
signoff-11            6b7aece   sign-off     +0.064     0.000      +0.033    0          0     742,532      grade_125 (section 4)
rounds-a              02db936   rounds       -          -          -         .          -     .            grade_125 (section 5)
rounds-b              8b4cf20   rounds       -          -          -         .          -     .            grade_125 (section 5)
signoff-12            bf1d36f   rounds       +0.064     0.000      +0.033    0          0     .            grade_125 (section 5)
signoff-12            bf1d36f   sign-off     +0.064     0.000      +0.033    0          0     742,576      grade_125 (section 5)
release-125           0b041f0   release      +0.064     0.000      +0.033    0          0     742,576      grade_125 (section 7)
signoff-13            728016a   cone step    .          .          .         .          .     .            reset_crossings (section 5)
signoff-14            7eb64c9   ECO          +0.540     0.000      +0.042    0          0     .            reset_crossings (section 5)
signoff-14            d0eeb44   rounds       +0.509     0.000      +0.042    0          0     .            reset_crossings (section 5)
signoff-14            d0eeb44   sign-off     +0.509     0.000      +0.042    0          0     743,970      reset_crossings (section 5)
signoff-14            7eb64c9   global route +0.001     0.000      +0.050    0          .     .            reset_crossings (section 5)
signoff-14            d0eeb44   sign-off     +0.061     0.000      +0.020    0          0     746,939      reset_crossings (section 5)
signoff-14            6d346df   global route +0.006     0.000      +0.003    0          .     .            reset_crossings (section 5)
signoff-14            6d346df   sign-off     +0.587     0.000      +0.038    0          0     743,750      reset_crossings (section 5)
signoff-14            6d346df   ECO rev. 2   +0.587     0.000      +0.044    0          0     745,624      reset_crossings (section 5)
signoff-15            4002abb   clock pads   +0.587     0.000      +0.038    0          0     .            reset_crossings (section 5)
signoff-15            4002abb   sign-off     +0.587     0.000      +0.038    0          0     743,770      reset_crossings (section 5)
signoff-15            4002abb   ECO rev. 2   +0.587     0.000      +0.043    0          0     745,642      reset_crossings (section 5)
release-14            eab12f2   release      +0.587     0.000      +0.038    0          0     743,770      reset_crossings (section 6)
release-14            eab12f2   release      +0.587     0.000      +0.043    0          0     745,642      reset_crossings (section 6)
release-14            eab12f2   release      +0.061     0.000      +0.020    0          0     746,939      reset_crossings (section 6)
signoff-16            68df7c9   global route +0.013     0.000      +0.050    0          .     .            underrun_read (section 4)
signoff-16            68df7c9   ECO          +0.368     0.000      +0.049    0          0     .            underrun_read (section 4)
signoff-16            68df7c9   sign-off     +0.377     0.000      +0.049    0          0     740,157      underrun_read (section 4)
signoff-16            624e125   ECO rev. 2   +0.377     0.000      +0.050    0          0     741,886      underrun_read (section 4)
signoff-16            68df7c9   global route +0.006     0.000      +0.043    0          .     .            underrun_read (section 4)
signoff-16            68df7c9   sign-off     +0.156     0.000      +0.034    0          0     738,457      underrun_read (section 4)
release-16            45f5e74   release      +0.377     0.000      +0.049    0          0     740,157      underrun_read (section 5)
release-16            45f5e74   release      +0.377     0.000      +0.050    0          0     741,886      underrun_read (section 5)
release-16            45f5e74   release      +0.156     0.000      +0.034    0          0     738,457      underrun_read (section 5)
signoff-17-old        9831387   global route +0.013     0.000      +0.050    0          .     .            antenna_gds (section 1)
signoff-17            6840efe   global route .          .          .         3,739      .     .            antenna_gds (section 4)
signoff-17            0923059   global route .          .          .         8          .     .            antenna_gds (section 4)
signoff-17            24f21df   global route +0.003     0.000      +0.050    0          .     .            antenna_gds (section 4)
signoff-17            2be744e   global route +0.003     0.000      +0.045    0          .     .            antenna_gds (section 5)
signoff-17            20288b8   ECO          +0.331     0.000      +0.030    0          0     .            antenna_gds (section 5)
signoff-17            20288b8   rounds       +0.324     0.000      +0.028    0          0     .            antenna_gds (section 5)
signoff-17            20288b8   sign-off     +0.324     0.000      +0.028    0          0     745,002      antenna_gds (section 5)
signoff-17            2be744e   global route -0.084     -0.383     +0.050    0          .     .            antenna_gds (section 5)
signoff-17            20288b8   rounds       +0.071     0.000      +0.040    0          0     .            antenna_gds (section 5)
signoff-17            20288b8   sign-off     +0.071     0.000      +0.040    0          0     742,712      antenna_gds (section 5)
signoff-17            20288b8   ECO rev. 2   +0.332     0.000      +0.048    0          0     .            antenna_gds (section 6)
signoff-17            257bba0   sign-off     +0.332     0.000      +0.048    0          0     746,729      antenna_gds (section 6)
signoff-18            023edd7   global route +0.003     0.000      +0.045    0          .     .            antenna_gds (section 7)
signoff-18            023edd7   ECO          +0.331     0.000      +0.030    0          0     .            antenna_gds (section 7)
signoff-18            023edd7   rounds       +0.324     0.000      +0.028    0          0     .            antenna_gds (section 7)
signoff-18            023edd7   sign-off     +0.324     0.000      +0.028    0          0     745,002      antenna_gds (section 7)
signoff-18            023edd7   ECO rev. 2   +0.332     0.000      +0.048    0          0     .            antenna_gds (section 7)
signoff-18            023edd7   sign-off     +0.332     0.000      +0.048    0          0     746,729      antenna_gds (section 7)
signoff-18            023edd7   global route -0.084     -0.383     +0.050    0          .     .            antenna_gds (section 7)
signoff-18            023edd7   rounds       +0.071     0.000      +0.040    0          0     .            antenna_gds (section 7)
signoff-18            023edd7   sign-off     +0.071     0.000      +0.040    0          0     742,712      antenna_gds (section 7)
release-18            316bcaf   release      +0.324     0.000      +0.028    0          0     745,002      antenna_gds (section 8)
release-18            316bcaf   release      +0.332     0.000      +0.048    0          0     746,729      antenna_gds (section 8)
release-18            316bcaf   release      +0.071     0.000      +0.040    0          0     742,712      antenna_gds (section 8)
===================== ========= ============ ========== ========== ========= ========== ===== ============ =========================
