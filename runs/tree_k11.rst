=========================================================
Runs K11 to K19: the clock tree balanced on global routes
=========================================================

1 Starting point
================

Release 1.1 (runs/release_1.1.rst) left four items of the tree open: the
register arrivals spread by 0.393 ns slow and 0.171 ns fast on sign-off's
extraction against 0.30 and 0.15 ns, u_peak_list_b was clocked 0.410 ns
early against the window of 0.20 to 0.40 ns, 71 sg13g2_buf_16 stood below
the trunk, and the capture registers were not beside their DOUT pins (mean
51 um, worst 617 um). Its tree was balanced by sizing on placement
estimates only, which read 0.442 ns slow where global route read 0.377 ns.

The trials K11 to K19 ran in working trees between commits 9be4049 and
4c6be6a, from the release run's placement (K11, K13 to K15) or from the
placement with the capture chains moved (K12, K16 to K19), with 3 to 12
threads. The figures are those of the balance stage's reports
(balance_clock_before.txt and balance_clock_after.txt, global-route
estimate, arrivals midway between early and late) and of make
check-clock-tree on the global-route stage's database with the global-route
estimate. Commit 4c6be6a holds the flow of K19.

2 Capture registers
===================

Global placement already moved a DOUT pin's only partner cell and a register
directly behind it to the rows across from the pin. On 81 of the 512 bits
the AND with capture_pending came out of synthesis as an sg13g2_nand2_1 and
an sg13g2_inv_1, so the register stood two cells behind the pin and was not
moved: 616.5 um from u_spectrum_b_down's A_DOUT[38] in the release run. The
placement now follows the chain while each cell has one load (K12). After
detailed placement every capture register stood within 39.0 um of its pin
(mean 34.6 um, 0 beyond 100 um, measured from the pin to the register's
origin on 3_place.odb), and slow-corner setup after the tree's repair was
unchanged (+0.012 ns at placement in both).

3 Balance stage
===============

A new stage (flow/scripts/clock_balance.tcl) follows the tree stage: it
routes the block globally and runs the tree's resizing again on the routes'
parasitics, then moves the clock pin of a macro whose offset lies outside
its window by one tree level (plan section 5.3).

- K11 swapped masters in the database, as K9 had. The swapped cells' nets
  lost their parasitics and their registers seemed up to 0.3 ns early, so
  the resizing went the wrong way (0.390 to 0.672 ns slow). Each level's
  resizing is now routed again incrementally and the parasitics estimated
  again before the next level is timed: 0.390 / 0.199 ns before, 0.405 /
  0.199 ns after, with the mean as target.
- K12 added the capture chains: 0.488 / 0.215 before, 0.427 / 0.206 ns
  after. The global-route stage then routed the block again, and one trunk
  net to the east spectrum column took 2,639 um of route in place of
  1,906 um. Its registers came 0.35 ns later, and check-clock-tree read
  0.529 / 0.327 ns.
- K14 took the middle of the arrival range as target in place of the mean,
  since the latest registers (the CFAR's south tail under sg13g2_buf_16)
  cannot be made earlier: 0.390 / 0.199 before, 0.324 / 0.199 ns after. The
  new route of the global-route stage again made the east column late:
  0.437 / 0.262 ns there, and u_spectrum_b_up's offset 0.194 ns.
- K16 put the macro diodes and pin access ahead of the balance stage's route
  and ran three rounds. K17 also kept that stage's routes: the global-route
  stage no longer routes the block again, and its hold repair restores the
  saved routes in its incremental route (GRT-0304 warnings for the nets of
  moved cells, which it routes again). The global-route figures then equal
  the balance stage's: 0.703 / 0.383 before, 0.441 / 0.185 ns after. The
  global-route stage took 74 s in place of about 300.

4 Clusters of the gated subtrees
================================

In K17 the latest registers were the CFAR's peak FIFO entries in the south:
behind a level-1 net of 984 um and a level-2 net of 1,619 um (half
perimeters), both on sg13g2_buf_16. Bisection groups eight loads by count,
so a group that takes in the sparse tail spans the spine.

- K13 bounded the clusters of levels 1 and 2 to 400 and 800 um everywhere,
  with the mean as target and the old route: 0.592 / 0.230 before, 0.413 /
  0.230 ns after.
- K15 bounded the trunk's clusters to 800 um as well. The trunk's top level
  never came to one root, since a root over the whole core is wider than
  any bound, and the tree stage did not end. It was stopped; the trunk keeps
  no bound.
- K18 is K17 with the bounds of K13: the CFAR's tail ended at 1.858 ns, but
  short ungated branches stayed at 1.444 ns slow and 0.588 ns fast, and the
  spread came to 0.414 / 0.257 ns.
- K19 bounds the gated subtrees only (CTS_LEVEL_SPANS 200 400 800,
  CTS_UNGATED_SPANS 200): 0.664 / 0.346 before, 0.287 / 0.136 ns after.

5 Global route
==============

.. list-table:: Table 1. Global route, make check-clock-tree on the global-route estimate
   :header-rows: 1

   * - Figure
     - K5 (release 1.1)
     - K12
     - K14
     - K17
     - K19
   * - Spread slow / fast (ns)
     - 0.377 / 0.176
     - 0.529 / 0.327
     - 0.437 / 0.262
     - 0.441 / 0.185
     - 0.287 / 0.136
   * - Port registers slow / fast (ns)
     - 0.171 / 0.097
     - 0.320 / 0.195
     - 0.263 / 0.142
     - 0.141 / 0.103
     - 0.182 / 0.075
   * - Insertion delay slow (ns)
     - 1.815
     - 1.771
     - 1.844
     - 1.795
     - 1.753
   * - Macro offsets slow (ns)
     - 0.301 to 0.421
     - 0.218 to 0.374
     - 0.194 to 0.354
     - 0.216 to 0.371
     - 0.296 to 0.394
   * - Setup WNS slow (ns)
     - -0.508
     - -0.395
     - -0.404
     - -0.418
     - -0.379
   * - Hold WNS slow / fast (ns)
     - +0.147 / +0.030
     - +0.092 / +0.030
     - +0.057 / +0.030
     - +0.087 / +0.040
     - +0.148 / +0.034
   * - Tree buffers buf_2 / buf_4 / buf_8 / buf_16
     - not read
     - not read
     - 749 / 569 / 311 / 60
     - 909 / 489 / 222 / 52
     - 527 / 496 / 574 / 86

K18's global-route setup was -0.403 ns and its hold +0.073 / +0.015 ns.

The balance stage routes without -verbose, so its log holds no congestion
table. Every route of these trials ended without error, and the router stops
with an error (GRT-0118) when overflow is left and -allow_congestion is not
given, so the overflow of Table 1 of runs/README.rst is 0 from that, not
from a table.

K20 is K19 with the inner sizes limited to sg13g2_buf_4 and sg13g2_buf_8
(CTS_INNER_SIZES), so that sg13g2_buf_16 stays on the trunk (6 of them). At
global route the spread was 0.492 / 0.194 ns, the CFAR's datapath registers
came last at both corners (u_cfar/measure_product_high[0][7] at 2.166 ns
slow), u_peak_list_a's offset was 0.182 ns, and setup -0.427 ns, hold
+0.062 / +0.022 ns. With K10 this is the second trial without the stronger
size below the trunk, and both miss the skew budget by far more than the
trees with it.

6 Decision
==========

K19 meets the skew budget at global route at both corners, with every macro
offset inside its window, and its flow is commit 4c6be6a. Its margins are
small: 0.013 ns slow and 0.014 ns fast, against a step of +0.016 ns slow from
global route to sign-off's extraction in release 1.1. The clean-clone run of
4c6be6a (run R1.1.1, runs/release_1.1.1_attempt.rst) reproduced K19 through
global route; its detailed route reached 0 markers in 30 passes, far more
slowly than release 1.1's, and its sign-off run was stopped part-way with
electrical failing on 2 items, so none of these figures is signed off. The tree holds more sg13g2_buf_16
below the trunk than release 1.1 (86 in all at global route, 6 of them on
the trunk as built), because the balancing makes the upper levels of the
late subtrees strong; K10 showed that without them the CFAR's tail is late,
so that item stays open.

runs/tree_k11/ holds the balance stage's reports of K19 (k19_balance*.txt),
the clock reports of K19 and K20 on the global-route estimate
(k19_grt_clock_slow.txt, k19_grt_clock_fast.txt, k20_grt_clock_slow.txt),
the placed picture of run R1.1.1 (r111_place.png) and an excerpt of its
router markers after pass 5 (r111_drt_pass5_excerpt.txt).
