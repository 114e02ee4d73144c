==================================================================
Run R1.1.1: clean-clone run of commit 4c6be6a, stopped in sign-off
==================================================================

1 Run
=====

The run took a clean clone of commit 4c6be6a (the flow of run K19,
runs/tree_k11.rst) into an empty build folder and started::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=14

at 09:22 UTC on 2026-12-24. It was meant as release 1.1.1: the tree of K19
balanced on global routes, the capture chains beside their DOUT pins and
the macro clock pins moved into their window. It reached the GDS, and its
sign-off run was stopped part-way when the working session ended (section
4), so it gives no verdict, and release 1.1 (tag v1.1) stays the signed-off
release.

.. list-table:: Table 1. Stages of the run
   :header-rows: 1

   * - Stage
     - Time (s)
   * - 1_synth
     - 78
   * - 2_1 to 2_5 (floorplan to region)
     - 18
   * - 3_1_global_place
     - 435
   * - 3_2 to 3_place
     - 125
   * - 4_1_cts
     - 330
   * - 4_2_balance
     - 510
   * - 5_1_grt
     - 53
   * - 5_2_fill
     - 57
   * - 5_3_drt
     - 9,708
   * - 5_4_eco
     - 5,594
   * - 6_final and GDS
     - 142
   * - signoff run
     - stopped after about 650 s

2 Through global route
======================

Every report of the tree, balance and global-route stages equals run K19's
(cts_clock.txt, cts_timing.txt, balance_clock_after.txt and grt_timing.txt
compared with diff): the clean clone reproduces the trial. At global route
the register arrivals spread by 0.287 ns slow and 0.136 ns fast, every macro
offset lies between 0.296 and 0.394 ns, the insertion delay is 1.753 ns,
setup is -0.379 ns at the slow corner (the ECO stage's work, as in release
1.1 at -0.508 ns) and hold +0.148 / +0.034 ns.

3 Detailed route
================

Table 2 gives the router's marker count after each pass against the release
1.1 run.

.. list-table:: Table 2. Detailed-route markers by pass
   :header-rows: 1

   * - Pass
     - Release 1.1
     - This run
   * - 0
     - 28,831
     - 38,670
   * - 1
     - 8,219
     - 12,403
   * - 2
     - 7,330
     - 10,830
   * - 3
     - 303
     - 2,696
   * - 4
     - 15
     - 2,063
   * - 5
     - 3
     - 1,788
   * - 6
     - 3
     - 1,697
   * - 7
     - 0
     - 1,681
   * - 8
     -
     - 1,283
   * - 9
     -
     - 958
   * - 10 to 19
     -
     - 300, 289, 222, 209, 202, 163, 154, 376, 49, 27
   * - 20 to 29
     -
     - 24, 24, 19, 19, 19, 19, 19, 10, 10, 0

Detailed route ended with 0 markers after 30 passes, in 9,708 s against
1,728 s in release 1.1. The passes from 6 on took 5 to 11 minutes each. The markers of pass 5
(drt_drc.rpt-5.rpt, 1,788: 1,484 shorts and 302 spacing) lie at the mouths
of the channels between the spectrum macros and the spine (x 750 to 850 um
and 1,500 to 1,600 um, y 950 to 1,250 um), on Metal2 (670), Metal3 (441),
Metal4 (352) and Metal5 (315). Their nets are the spectrum read data from the
capture registers, the CFAR's buffered nets, the channel-mouth repeaters and
the spectrum write data. The cell density at the mouths is that of release
1.1 (0.86 against 0.88 in the 56 x 97 um box east of u_spectrum_a_const), and
the global routes there carry 8% more nets and 15% more Metal2 than in
release 1.1 (703 against 651 nets, 11.2 against 9.8 mm). Two changes of
commit 4c6be6a can give that: the capture registers now stand in the
channels, so all their read-data nets leave through the mouths, and the
routes are kept from the balance stage, whose 22 incremental routes each
route the changed nets round the others' wires, where release 1.1 routed the
block once. This run does not tell the two apart.

4 Sign-off, stopped
===================

The ECO stage (5,594 s) and the GDS followed, and sign-off started on the
routed block. When the run was stopped it had printed 27 groups: 25 passed
(slack 30 of 30, clocks, power, ir, routing, antenna, lvs among them),
lock, rebuilt and frozen had nothing to judge in the clone, and electrical
failed on 2 of its 19 items. The failing items were not read, and drc,
goals and record had not ended, nor had the project's own checks or the
clock-tree check on sign-off's extraction. The build is kept outside the
repository and is not committed.

5 Next
======

The electrical misses have to be read and mended first. The next run of
this flow also needs either room at the channel mouths (the read-data nets
merged before the mouth, or a soft blockage there) or a global route after
the balancing that routes the signal nets afresh and keeps the clock nets'
routes, so that detailed route ends in release 1.1's time.
