====================================================================
Runs K21, D1 and E1: the clock tree on fitted RC, and a fresh route
====================================================================

1 Starting point
================

Run R1.1.1 (runs/release_1.1.1_attempt.rst) balanced its tree on global
routes to 0.287 ns slow and 0.136 ns fast, but sign-off's extraction of the
routed block spread the same registers by 0.532 and 0.241 ns, and its
detailed route needed 30 passes and 9,708 s. Section 6 of that record finds
the first cause in the platform's per-layer RC, which prices this block's
clock wire on Metal2 and Metal3 far above the extraction. The three runs
below ran on this machine between commits 2492c97 and 3577157, each from a
copy of R1.1.1's build folder, so that the stages before the changed one
were not run again.

2 Run K21: the balance stage on fitted RC (commit b6b28df)
==========================================================

Commit b6b28df adds flow/clock_rc.tcl, written by flow/scripts/fit_clock_rc.py
(make fit-clock-rc) from R1.1.1's routed clock nets: 1,555 nets, their
detailed-route lengths by layer against their capacitance and resistance in
the ECO stage's last nominal extraction, fitted by least squares. The fit
gives 0.44 ohm/um on Metal2 to Metal5 (the platform: 2.54, 1.54, 0.63 and
0.68 ohm/um), 20 ohm per via (the platform: 2 ohm) and 0.12 to 0.19 fF/um;
the relative RMS error per net is 0.136 on capacitance and 0.002 on
resistance. The balance stage lays these values over the platform's and
scales them to each corner as set_corner_rc scales the platform's.

The fitted model was checked against the data it was fitted to: on R1.1.1's
global routes it gives 0.464 ns slow and 0.222 ns fast
(clock_rc/r111_grt_fitted_rc_clock_*.txt), against 0.532 and 0.241 ns on
sign-off's extraction (clock_rc/r111_signoff_clock_*.txt) and 0.287 and
0.136 ns with the platform's values. The arrivals at the 1,696 clock
buffers and gates then lie within -0.071 to +0.047 ns of the extraction's
(standard deviation 0.021 ns), against -0.280 to -0.002 ns before.

K21 ran the tree stage (same tree, 274 s) and the balance stage (731 s, 4
threads) again with the fitted values, then global route and fill. Its
resizing took three rounds as before (clock_rc/k21_balance.txt) and moved
the clock pins of u_peak_list_b (offset 0.481 ns) and u_spectrum_b_const
(0.491 ns) one level down. make check-clock-tree on its global-route
database with the fitted RC (CLOCK_TREE_RC_FILE=flow/clock_rc.tcl,
clock_rc/k21_grt_clock_*.txt) reads:

.. list-table:: Table 1. Tree at global route, fitted RC
   :header-rows: 1

   * - Figure
     - R1.1.1 (platform RC in the balance stage)
     - K21
   * - spread, all registers, slow / fast (ns)
     - 0.464 / 0.222
     - 0.304 / 0.172
   * - spread, port registers, slow / fast (ns)
     - 0.341 / 0.157
     - 0.127 / 0.064
   * - insertion delay, slow (ns)
     - 1.663
     - 1.699
   * - macro offsets, slow (ns)
     - 0.293 to 0.390
     - 0.204 to 0.390
   * - sg13g2_buf_16 / buf_8 / buf_4 / buf_2
     - 86 / 574 / 496 / 527
     - 69 / 443 / 575 / 596

The spread is 0.004 ns over the slow budget and 0.022 ns over the fast one on
the fitted model, and R1.1.1 shows the model reading 0.07 ns low at the slow
corner, so K21 alone does not meet the budget at sign-off. u_peak_list_b's
offset of 0.204 ns lies 0.004 ns inside the window. The setup figure at
global route (grt_timing.txt) is -0.379 ns slow, TNS -15.2 ns, hold +0.063
/ +0.007 ns, for the ECO stage as before.

3 Run D1: detailed route on a fresh global route
================================================

D1 took K21's filled database, removed every net's global route, routed the
block globally afresh with the stage's layer adjustments (0 overflow after
24 extra iterations, 7,152,724 um) and ran detailed route to its fifth pass
with 5 threads (a diagnostic script, not committed; nothing was saved).

.. list-table:: Table 2. Detailed-route markers by pass
   :header-rows: 1

   * - Pass
     - Release 1.1
     - R1.1.1 (saved routes)
     - D1 (fresh route)
   * - 0
     - 28,831
     - 38,670
     - 29,339
   * - 1
     - 8,219
     - 12,403
     - 8,539
   * - 2
     - 7,330
     - 10,830
     - 7,455
   * - 3
     - 303
     - 2,696
     - 429
   * - 4
     - 15
     - 2,063
     - 275
   * - 5
     - 3
     - 1,788
     - 40

Passes 0 to 5 took 33 minutes at 5 threads. On the same placement and tree,
the routes that the balance stage had routed again incrementally 22 times
are what slowed detailed route, not the capture registers at the channel
mouths. A fresh route of K21's database with the fitted RC gives 0.296 ns
slow (make check-clock-tree with a case that routes afresh first, not
committed), against 0.304 ns on the saved routes: here the fresh route did
not move a clock net as it had in runs K12 and K14. Commit 3577157 makes the
global-route stage route the block afresh.

4 Run E1: the ECO stage with clock sizing on the extraction (stopped)
=====================================================================

E1 ran the ECO stage of commit eec8ee1 (the detour buffers of commit 2492c97,
and the tree sized on each round's extraction but the last) on R1.1.1's
routed database with 10 threads, the stage started by its command since the
tree stage's script had changed. Round 1's extraction read 0.533 / 0.240 ns;
its sizing (99 buffers stronger, 227 weaker) took the estimate on the
extraction to 0.436 / 0.233 ns before the round's route. Round 1's detailed
route then took 2,255 s on R1.1.1's congested routes. E1 was stopped after
that route, when D1 had shown the cause of the slow routes, to free the
threads for the run of commit 3577157; it gives no extracted figure after
its edits and no sign-off.

5 What follows
==============

Run R1.1.2 is a clean clone of commit 3577157 (fitted RC in the balance
stage, fresh global route, detour buffers and clock sizing in the ECO stage),
built with make signoff SIGNOFF_ARGS=--record from a copy of K21's build
folder, so that the stages before the tree stage were skipped on equal
input sums.
