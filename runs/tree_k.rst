=============================================
Runs K1 to K10: the clock tree of release 1.1
=============================================

1 Starting point
================

Release 1.0 built its clock tree with the tree builder's binary H-tree: a
sg13g2_buf_16 at every branch longer than 100 um, 950 dummy loads for
balance, and chains of sg13g2_buf_8 ahead of the clock gates to bring the
gated subtrees to the ungated registers' mean. The clock network took
71.0 mW of the 134.8 mW of the workload, the insertion delay was 2.685 ns
at the slow corner, and the register arrivals spread by 0.505 ns slow and
0.212 ns fast at sign-off (make check-clock-tree on the release build).

The new tree is the one of doc/plan.rst, section 5.3, built by
flow/scripts/clock_tree.tcl: leaves of at most 8 registers on sg13g2_buf_4,
inner levels of at most 8 buffers on sg13g2_buf_8, one sg13g2_buf_8 after
each gate, the macro clock pin on that buffer's net, and a sg13g2_buf_16
trunk. Every trial started from the placed database of the release run
(3_place.odb, unchanged), with 6 threads at the tree stage and 6 at global
route. The tree-stage figures are from cts_clock.txt (placement estimates,
arrivals midway between early and late), the global-route figures from
make check-clock-tree on the global-route estimate.

2 Trials
========

Table 1 gives the tree stage of each trial.

.. list-table:: Table 1. Tree stage, register arrivals (ns)
   :header-rows: 1

   * - Run
     - Change
     - Buffers (buf_4 / buf_8 / buf_16 as built)
     - Mean, slow
     - Spread slow / fast
     - Worst group
   * - K1
     - Depth only: gate and gate buffer count as two levels, ungated three
       levels, trunk repeaters every 400 um, cells at the centroid
     - 1,406 / 218 / 8
     - 2.225
     - 0.838 / 0.471
     - CFAR 0.797, ungated 0.558; lanes 0.3 to 0.5 early
   * - K2
     - Gate and its buffer as one level; buffers resized level by level
       against the slow corner; repeaters every 800 um
     - 1,406 / 218 / 6
     - 1.925
     - 0.449 / 0.338
     - CFAR 0.449 (south tail); ungated 0.195 slow but 0.253 fast
   * - K3
     - Ungated four levels, gate two levels, leaves at most 200 um wide
     - 1,458 / 225 / 6
     - 2.115
     - 0.711 / 0.483
     - lanes 0.32 ns early, ungated late
   * - K4
     - K2's depths, 200 um leaves, resizing against both corners' budgets
     - 1,458 / 225 / 6
     - 1.942
     - 0.562 / 0.347
     - CFAR south tail 2.309
   * - K5
     - Tree cells in the middle of their loads' extent, gate beside its
       buffer
     - 1,458 / 225 / 6
     - 1.908
     - 0.442 / 0.325
     - CFAR 0.342, ungated 0.266 slow, 0.292 fast
   * - K6
     - Span limits of 400 and 800 um on the two inner levels
     - 1,458 / 243 / 6
     - 1.879
     - 0.567 / 0.398
     - ungated 0.495: small clusters run early
   * - K7
     - K5 with the level loop that stops at 8 loads
     - 1,458 / 225 / 6
     - 1.908
     - 0.442 / 0.325
     - equal to K5
   * - K8
     - K5 with clock nets on Metal4 and Metal5, in the estimates and in
       global route
     - 1,458 / 225 / 6
     - 1.510
     - 0.351 / 0.165
     - CFAR 0.226, ungated 0.187 slow, 0.098 fast

K1 showed the cause of the spread by level. Table 2 lists the input
arrivals of each level at the slow corner: the leaves' inputs already spread
by 0.75 ns, and each level's stage delay varies with the span of its net
(0.18 to 0.44 ns on a leaf, up to 0.37 ns on a level-2 buffer whose net
spans 1,676 um).

.. list-table:: Table 2. K1, input arrivals and stage delays by level, slow corner (ns)
   :header-rows: 1

   * - Level
     - Cells
     - Input arrival
     - Stage delay min / mean / max
     - Net span mean / max (um)
   * - Leaf (buf_4)
     - 1,406
     - 1.703 to 2.451
     - 0.183 / 0.209 / 0.438
     - 77 / 748
   * - 1 (buf_8)
     - 186
     - 1.525 to 2.187
     - 0.173 / 0.219 / 0.359
     - 233 / 1,075
   * - 2 (buf_8)
     - 31
     - 1.248 to 1.791
     - 0.184 / 0.277 / 0.374
     - 658 / 1,676
   * - 3 and 4 (trunk buf_16)
     - 4
     - 0.777 to 1.279
     - 0.237 / 0.28 / 0.337
     - 1,816 / 2,381

Equal depth is not equal delay, so K2 resizes buffers from the top level
down: a buffer whose registers arrive late on average becomes one size
stronger, an early one one size weaker where its net is at most 300 um. That
took the slow spread from 0.838 to 0.449 ns. The fast corner gained less,
because the resizing trades wire delay, which changes little between
corners, for cell delay, which is about 2.4 times smaller at the fast
corner. K4 weighs both corners in parts of their budgets.

The CFAR's late registers are its peak FIFO entries in the south of the
spine (x 1,120 to 1,540 um, y 272 to 858 um), up to 960 um from the gate,
which stood at the centroid of its 1,970 registers near the top of the
spine. K5 puts every tree cell in the middle of its loads' extent, which
keeps the longest branch short, and moves each gate beside its buffer; the
CFAR's tail fell from 2.309 to 2.202 ns. K3 and K6 changed the structure
and were worse, and are not in the flow.

The placement estimate prices every clock wire at the platform's clock
value, 2.49 ohm/um, and global route of K1 put the clock nets on Metal2
(221 mm) and Metal3 (176 mm), with 36 mm on Metal4 and 7 mm on Metal5.
Metal4 and Metal5 have 0.63 and 0.68 ohm/um and Metal5 half the capacitance
of Metal2. K8 routes the clock nets on Metal4 and Metal5 only and gives the
estimates the same layers.

3 Global route
==============

Table 3 compares the trials that were taken to global route, with the
global-route estimate.

.. list-table:: Table 3. Global route
   :header-rows: 1

   * - Figure
     - Release 1.0
     - K1
     - K5
     - K8
   * - Overflow
     - 0
     - 0
     - 0
     - 0
   * - Setup WNS slow (ns)
     - -0.521
     - -0.420
     - -0.508
     - -0.427
   * - Hold WNS slow / fast (ns)
     - +0.157 / +0.030
     - +0.105 / +0.033
     - +0.147 / +0.030
     - +0.134 / +0.035
   * - Spread slow / fast (ns)
     - 0.637 / not read
     - 0.712 / 0.329
     - 0.377 / 0.176
     - 0.362 / 0.220
   * - Port registers slow / fast (ns)
     - not read
     - 0.562 / 0.252
     - 0.171 / 0.097
     - 0.200 / 0.142
   * - Insertion delay slow (ns)
     - not read
     - 2.137
     - 1.815
     - 1.563
   * - Macro offsets slow (ns)
     - -0.17 to +0.04 (sign-off)
     - 0.391 to 0.424
     - 0.301 to 0.421
     - 0.287 to 0.366

On K8's routes the spectrum buffers of the west column arrive 0.11 to
0.17 ns after the mean at the slow corner, because Metal4 and Metal5 are
blocked over the macros and their clock nets go round the column. The
placement estimate does not see that detour.

K9 ran the same resizing once more on the global routes of K8, at the start
of the global-route stage. It resized 651 leaves, 46 level-1 and 3 level-2
buffers, and the hold repair that follows stopped each time with EST-0104
(inconsistent parasitics state): with the resizing inside the incremental
route of the hold repair, in an incremental route of its own, and before a
second full global route, with the resizer's replace_cell and with a plain
swap of the master in the database. K9 gave no database.

4 Decision
==========

The release flow is that of K5 (commit 895fafe): the tree of section 5.3 of
the plan with the resizing at the tree stage, clock nets on every routing
layer. K8 is better at the slow corner at global route (0.362 against
0.377 ns, insertion 1.563 against 1.815 ns, every macro offset inside its
window) and worse at the fast corner (0.220 against 0.176 ns), and its
detailed route had not been run when the release run started. Run after
it with 6 threads at low priority, K8's detailed route came to 0 markers in
8 passes (28,581, 7,974, 7,327, 238, 26, 18, 18, 0), as the release run did
(28,831 to 0 in 8 passes), with 78 antenna nets left for the ECO stage's
repair (75 in the release run). Neither trial meets the skew budget. The
release run of K5's flow (runs/release_1.1.rst) measured 0.393 ns slow and
0.171 ns fast on sign-off's extraction, against 0.377 and 0.176 ns at K5's
global route.

K10, run after the release from commit 4f8c246, kept the resizing of
inner buffers to sg13g2_buf_4 and sg13g2_buf_8 (CTS_INNER_SIZES), so that
sg13g2_buf_16 stays on the trunk as the plan asks. At global route it had
6 sg13g2_buf_16 in place of 77, and its slow spread was 0.644 ns against
K5's 0.377 ns (fast 0.229 against 0.176 ns, insertion 1.824 ns, setup
-0.426 ns, hold +0.052 / +0.034 ns), with three macro offsets over 0.40 ns.
The late end is again the CFAR's south tail (u_cfar/peak_entry[20]), which
K5 pulls in with sg13g2_buf_16 on its upper levels. The rule of no
sg13g2_buf_16 below the trunk and the skew budget cannot both be had with
this tree, so the release keeps the stronger sizes.

The next step on the skew budget is the resizing on the routes (K9) in a
stage of its own, between global route and its hold repair, so that the
hold repair opens the resized database in a new session, together with K8's
clock layers. runs/k9/tree_trials.patch holds K8 and K9 against commit
895fafe.
