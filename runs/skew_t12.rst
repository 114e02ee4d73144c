=====================================================
Run T12: leaf delays against the clock skew budget
=====================================================

1 Cause
=======

The skew budget of the plan (section 5.4, Table 11) is 0.30 ns at the slow
corner and 0.15 ns at the fast corner. The release run measured 0.505 ns and
0.212 ns at sign-off, and 0.432 ns and 0.330 ns at the tree stage. The tree
stage balances the mean arrival of the ungated registers and of each clock
gate's subtree to within 0.045 ns, so what is left is the spread inside the
ungated registers (0.415 ns) and inside the CFAR's subtree (0.393 ns).

runs/t12/clock_leaves.tcl (``make -s -f runs/t12/run.mk leaves``) lists the
mean clock arrival of the registers behind every leaf buffer. On the tree
stage database of the release run it gives Table 1. Every leaf is an
sg13g2_buf_16.

.. list-table:: Table 1. Leaf arrivals after the tree, release run, slow corner (ns)
   :header-rows: 1

   * - Leaves
     - Minimum
     - 5%
     - Median
     - 95%
     - Maximum
   * - 1,845
     - 2.725
     - 2.825
     - 2.925
     - 3.001
     - 3.164

Both tails matter. 285 leaves arrive before 2.85 ns. Most of them are full
clusters (5 to 8 registers); 27 are branch buffers of the upper tree levels
that drive one or two registers directly, a level short. 31 leaves arrive
at 3.05 ns or later, and 21 of those are CFAR leaves in the south of the
spine (x 542 to 1,546 um, y 272 to 491 um).

2 Trial
=======

T12 added one pass after the group balancing: each leaf whose registers
arrive more than half a step before the 95% quantile of the leaf means
(3.025 ns) gets one sg13g2_buf_2 ahead of its input, repeated for up to eight
passes. runs/t12/leaf_balance.patch is the change, on commit 0d30cf3. The
run started from the release run's placement, with 8 threads.

.. list-table:: Table 2. Tree stage, release run against T12
   :header-rows: 1

   * - Figure
     - Release run
     - T12
   * - Buffers added at the leaves
     - 0
     - 1,859 (1,531, 321 and 7 in three passes)
   * - Leaf means, slow (ns)
     - 2.725 to 3.164
     - 2.960 to 3.351
   * - Register spread, slow / fast (ns)
     - 0.432 / 0.330
     - 0.368 / 0.330
   * - Mean insertion delay, slow (ns)
     - 2.947
     - 3.079
   * - Setup WNS slow after repair (ns)
     - +0.279
     - +0.177
   * - Hold WNS slow / fast after repair (ns)
     - +0.121 / +0.021
     - +0.058 / +0.026

The step was set at 0.06 ns, but an sg13g2_buf_2 that drives the input of an
sg13g2_buf_16 delays its leaf by 0.12 to 0.20 ns. Leaves overshot the
target, the late tail moved out by 0.19 ns, and the fast-corner spread did
not change. T12 was stopped at the tree stage and not routed, and the change
is not in the flow.

3 Next
======

Table 3 groups the release run's leaves by their number of tree cells from
the clock port (depth). In the CFAR's subtree the depth sets the arrival:
one level more or less moves a leaf by about 0.14 ns, and the late tail is
the 18 leaves one level deeper than the rest. The 1,086 other leaves at
depth 20 spread by 0.29 ns at one depth, so their spread comes from the wires and
loads of the branches, not from the number of levels. "Other" is every leaf
outside the CFAR's subtree, mostly the ungated registers.

.. list-table:: Table 3. Leaf arrivals by depth, release run, slow corner (ns)
   :header-rows: 1

   * - Subtree
     - Depth
     - Leaves
     - Mean
     - Minimum
     - Maximum
   * - CFAR
     - 15
     - 9
     - 2.784
     - 2.768
     - 2.809
   * - CFAR
     - 16
     - 314
     - 2.916
     - 2.869
     - 3.053
   * - CFAR
     - 17
     - 18
     - 3.137
     - 3.077
     - 3.164
   * - Other
     - 18
     - 128
     - 2.941
     - 2.884
     - 3.015
   * - Other
     - 19
     - 121
     - 2.925
     - 2.725
     - 3.009
   * - Other
     - 20
     - 1,086
     - 2.915
     - 2.805
     - 3.096
   * - Other
     - 23
     - 128
     - 2.931
     - 2.920
     - 2.957


A leaf delay must be sized to the leaf's input, or the early leaves must be
moved down a level, and the late CFAR leaves must be driven harder at their
parents rather than the rest delayed to them. The bulk of the leaves (5% to
95%) spans 0.176 ns at the tree stage, and the spread grew by about 0.07 ns
from the tree to sign-off in run T11, so the budget is within reach only
when both tails are removed. The budget stays open.
