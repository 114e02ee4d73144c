=============================================================
Runs K22 and K23: a raised CFAR subtree and macro clock moves
=============================================================

1 Starting point
================

Run R1.1.2 (runs/release_1.1.2_attempt.rst) spread its registers' clock
arrivals by 0.360 ns slow and 0.210 ns fast on sign-off's extraction, against
the budget of 0.30 and 0.15 ns. Its latest registers were the CFAR's. The
CFAR's registers lie over most of the spine's height, so the net after its
gate buffer spans 1,852 um and the CFAR's mean arrival lay after the ungated
registers' mean at every stage of that run:

.. list-table:: Table 1. CFAR mean arrival less the ungated mean, slow corner, run R1.1.2
   :header-rows: 1

   * - Stage and parasitics
     - Ungated mean (ns)
     - CFAR mean (ns)
     - CFAR later by (ns)
   * - tree stage, placement estimate (cts_clock.txt)
     - 1.912
     - 2.098
     - 0.186
   * - balance stage, global routes, fitted clock RC (balance_clock_after.txt)
     - 1.673
     - 1.788
     - 0.115
   * - sign-off's extraction (release_1.1.2/clock_tree_slow.txt)
     - 1.610
     - 1.751
     - 0.141

Resizing could not take this back: most of the CFAR's inner buffers were
already sg13g2_buf_16. The subtree joins the trunk at the depth of its
levels, which counts buffers and not wire. In the same run u_peak_list_b's
clock pin was moved one level up and back down by the ECO stage and ended
0.001 ns under its window, because one level moves an offset by about
0.25 ns, more than the window.

2 Changes (commit be0a03b)
==========================

- The tree stage, once the tree is built and timed, raises a gated subtree
  one trunk level (its gate takes its clock from the net ahead of its
  driver) where its registers' mean arrival lies later than the ungated
  registers' mean by more than half that step (clock_tree.tcl,
  raise_late_subtrees; report cts_raise.txt).
- A macro whose offset leaves the window moves by the step predicted nearest
  the window from the arrivals as timed. Where one tree level would
  overshoot, it gets a buffer of its own (sg13g2_buf_4) just outside its halo
  beside the clock pin, fed from the net one level up (late macro) or from
  its own net (early macro). A macro with such a buffer moves by resizing it
  one step and, with no size left, by moving the buffer's input one level up
  (clock_tree.tcl, set_macro_offsets).

3 Run K22
=========

K22 ran the tree, balance and global-route stages of commit be0a03b with 8
threads on a copy of R1.1.2's build folder, whose placement is that of the
flow since 4c6be6a (the stages were started directly, one after the other,
so the placement was not run again). Times: tree stage 5 min, balance stage
11 min, global route 3 min.

The tree stage raised the CFAR gate only (tree_k22/cts_raise.txt): its
registers were 0.339 ns late with a step of 0.303 ns, and the gate now takes
its clock from the output of the first repeater after the root. The other
twelve gates lay between 0.052 ns early and 0.192 ns late, each with a step
of 0.34 to 0.46 ns, and stayed.

The balance stage's three rounds made 1 + 7 + 93 + 588 buffers stronger in
round 1 (levels 3 to 0), 8 + 13 + 112 in round 2 and 1 + 1 + 29 in round 3,
and 13, 29 and 60 weaker (tree_k22/balance.txt). All eight macro offsets lay
in the window (0.289 to 0.303 ns) and none was moved.

make check-clock-tree on the global-route database with the fitted clock RC
(CLOCK_TREE_RC_FILE=flow/clock_rc.tcl; tree_k22/grt_fitted_rc_clock_*.txt):

.. list-table:: Table 2. Tree at global route, fitted clock RC
   :header-rows: 1

   * - Figure
     - K21 (R1.1.2's tree)
     - K22
   * - spread, all registers, slow / fast (ns)
     - 0.304 / 0.172
     - 0.271 / 0.145
   * - spread, port registers, slow / fast (ns)
     - 0.127 / 0.064
     - 0.245 / 0.120
   * - insertion delay, slow (ns)
     - 1.699
     - 1.539
   * - macro offsets, slow (ns)
     - 0.204 to 0.390 (two macros moved one level down from 0.481 and
       0.491 ns)
     - 0.289 to 0.313 (none moved)
   * - earliest / latest register, slow
     - ungated / CFAR
     - CFAR (a one-register leaf of its south tail) / u_peak_list_a
   * - tree buffers buf_16 / buf_8 / buf_4 / buf_2
     - 69 / 443 / 575 / 596
     - 154 / 896 / 387 / 246
   * - setup WNS slow, hold WNS slow / fast (ns), global-route stage
     - -0.379, +0.063 / +0.007
     - -0.510, +0.150 / +0.031
   * - global-route overflow
     - 0
     - 0

With the platform's clock RC (as the global-route stage times the block) the
same database reads 0.435 and 0.268 ns; those figures are not comparable with
the balance stage's, which uses the fitted RC.

Read from the reports:

- The CFAR is no longer the latest group: its mean lies 0.027 ns before the
  ungated mean at the slow corner. Its earliest registers are now single
  registers of its south tail, each behind a one-load sg13g2_buf_4 and a
  one-load sg13g2_buf_2 leaf, which are the smallest sizes open to them and
  cannot be slowed further.
- The latest registers are now u_peak_list_a's (1.655 to 1.672 ns slow),
  behind buffers at their largest sizes; every spectrum, peak-list and lane
  subtree lies 0.04 to 0.13 ns after the ungated mean.
- The first balance round made 588 leaves stronger, because the raised CFAR
  came early and pulled the middle of the range, the balance target, down.
  The tree holds 154 sg13g2_buf_16 below the trunk (R1.1.2: 74) and twice the
  sg13g2_buf_8, so its clock power will be higher than R1.1.2's; the spread
  bought with it is 0.033 ns slow and 0.027 ns fast.
- Setup at global route is 0.13 ns worse than K21's, on the CFAR's long path
  (beat_line to lead_entering), which the ECO stage has closed from -0.53 ns
  before.

4 Probe of the macro rule on K22
================================

The window was narrowed on K22's global-route database to make the rule act
(/tmp script, not committed; tree_k22/macro_probe.txt has its output). With
0.32 to 0.36 ns, each macro (0.289 to 0.303 ns) was predicted at 0.481 to
0.499 ns one level up and got a buffer of its own fed from there; routed
again, they read 0.299 to 0.316 ns. With 0.10 to 0.15 ns, each buffer was
made sg13g2_buf_2, and the offsets rose to 0.320 to 0.338 ns: at the load of
one clock pin the smaller cell is the faster, so the resizing step goes the
wrong way. The rule's first move is sound; its resizing step is a weakness of
commit be0a03b and is listed as such (README, open items). The probe also
found that insert_buffer stops with a floating-point exception on a macro's
clock pin, so the buffer is made in the database.

5 Run K23 (stopped)
===================

K23 tried, on the tree stage, a buffer of its own ahead of a gate whose
registers are late by less than half a step, and the resizing of a macro's
own buffer by timing each size. The first trial misread the arrivals right
after the buffer was made in the database (u_peak_list_a's registers read
0.546 ns early, and the gates timed after it about 0.3 ns early), so the
buffer was removed again and the tree came out as K22's: nets edited in the
database lose their estimated parasitics, so the trunk net that fed the trial
buffer read about 0.3 ns fast. A second trial re-estimated the parasitics
after each edit. The buffer ahead of u_peak_list_a then took its registers'
mean from 0.192 to 0.187 ns late only: the buffer stands at the gate, far
from the driver of the trunk net above, and the wire it adds to that net
slowed the net's other loads, so that three spectrum gates on it read 0.24 to
0.29 ns late and were raised in turn (tree stage's cts_raise.txt of the
trial, not kept). Both trials were stopped in their balance stage; the change
is not on main.

6 Run K25: no sg13g2_buf_16 below the trunk
===========================================

The plan keeps sg13g2_buf_16 for the trunk, and the balancing made 74 of
them below it in R1.1.2 and 154 in K22. Two earlier trials without them
failed on the spread at global route: K10 (0.644 ns slow, platform RC in the
balance stage) and K20 (0.492 / 0.194 ns). K25 is the third: commit be0a03b
with CTS_INNER_SIZES of sg13g2_buf_4 and sg13g2_buf_8 only, given on make's
command line, run as K22 with 4 threads (tree stage 5 min, balance 11 min,
global route 3 min). The tree holds 6 sg13g2_buf_16 (the trunk), 913
sg13g2_buf_8, 397 sg13g2_buf_4 and 367 sg13g2_buf_2. With the fitted clock
RC at global route (tree_k22/k25_grt_fitted_rc_clock_*.txt) its registers
spread by 0.299 ns slow and 0.157 ns fast (port registers 0.182 and 0.107 ns),
insertion 1.666 ns, macro offsets 0.359 to 0.396 ns, setup -0.421 ns slow,
hold +0.202 / +0.030 ns. Both extremes at the slow corner are the CFAR's own
(peak_entry[74] at 1.504 ns, measure_product_high[0][7] at 1.802 ns), so the
CFAR alone spans the budget; at the fast corner the latest register is
u_spectrum_a_down's. K25 is 0.028 and 0.012 ns behind K22 and leaves the
budget no margin for the step to the extraction, which added 0.056 and
0.038 ns between K21 and R1.1.2; it was not carried further.

7 Next
======

Run R1.1.3 builds commit be0a03b from a clean clone through sign-off
(runs/release_1.1.3_attempt.rst).
