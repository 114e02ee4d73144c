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

5 The rest of sign-off, on the kept build
=========================================

The build folder was kept, so the groups and checks that the stop
had cut off were run on it afterwards from the same clone, with the routed
block unchanged: ``signoff run signoff/pts.toml --only
lock,rebuilt,frozen,drc,goals`` and the eight own checks of ``make signoff``
one by one, on sign-off's extraction of the stopped run.

- electrical, the two failed items (read from the stopped run's output): the
  slow slew limit of 2.507 ns was exceeded in modes func and shift on one net,
  u_spectrum_b_down/_007_, 2.61 ns at u_spectrum_b_down/access_address[7]
  (D) and 2.609 ns at its driver, u_spectrum_b_down/_194_ (sg13g2_o21ai_1).
  The driver stands 325 um from its one load (span of the pins), yet the
  routed wire carries 0.173 pF, about three times what its Steiner tree
  gives. The ECO stage's repair_design prices nets by their Steiner trees and
  found the violation in rounds 3 and 4 without changing the net
  (RSZ-0034, no buffer, no resize), so the ECO stage's own report
  (eco_drv.txt) ends with it. Commit 2492c97 makes the ECO stage buffer such
  a net beside its driver.
- drc: PASS, 3 of 3 items, 2,846 s.
- goals: not judged; with --only, the goals group has no figures of the
  other groups to compare, so it reports an error for each of its five goals.
  The power group of the stopped run had passed; the sum of its
  power/instances.tsv is 85.25 mW at the typical corner, of which 22.15 mW
  in the tree's buffers (release 1.1: power_mw 85.0, clock_power_mw 21.9).
  This is a sum of the instance table, not sign-off's goal figure.
- lock: PASS (3 of 3); rebuilt and frozen: N/A.
- own checks: floorplan, four-state reset on RTL and on the routed netlist,
  scan shift, claim loop, current density and peak lists passed and failed
  on their bad inputs. The clock-tree check failed on its bounds: register
  arrivals spread by 0.532 ns slow and 0.241 ns fast (port registers 0.358 /
  0.179 ns) against 0.30 / 0.15 ns, insertion delay 1.629 ns, every macro
  offset within the window (0.296 to 0.392 ns), no dummy load, 86
  sg13g2_buf_16. It also failed on its bad input, as it must.

6 Why the spread grew after global route
========================================

At global route this tree spread by 0.287 ns slow; on sign-off's extraction
of the routed block by 0.532 ns. The arrivals at the 1,696 clock buffers and
gates were compared between the two (a diagnostic script, not committed):
every one is earlier on the extraction, by 0.002 to 0.280 ns. The
estimate prices Metal2 at 2.54 and Metal3 at 1.54 ohm/um (the platform's
set_layer_rc values, a correlation on other designs), where a fit of this
run's extraction of its 1,555 routed clock nets against their routed lengths
by layer gives 0.44 ohm/um on Metal2 to Metal5 and 20 ohm for each via. On
the long trunk and level-1 nets (up to 1,662 um) the estimate put the wire
delay at 1.6 to 2 times the extracted one (0.156 against 0.097 ns on the
longest), and it put the capacitance of the mostly Metal2 leaf nets at 1.33
times the extracted one (36.3 against 27.2 pF in all). The errors differ by
branch: the clock gates of the three u_spectrum_b buffers arrive 0.17 ns earlier
on the extraction, those of the association lanes 0.13 ns, the CFAR's gate
0.04 ns, and the earliest register (u_output, m_axis_tdata[33]) 0.26 ns,
while the latest (in the CFAR) moved by 0.01 ns. The balance stage had
balanced the branches on figures that the routed block does not have.

With the fitted values laid over the platform's (flow/clock_rc.tcl from
flow/scripts/fit_clock_rc.py, commit b6b28df), the same global routes give
0.464 ns slow and 0.222 ns fast, against 0.532 and 0.241 ns on the
extraction; the arrivals at the clock buffers then differ from the
extraction's by -0.071 to +0.047 ns (standard deviation 0.021 ns). The fit
was made on this same run's nets, so this compares the model with the data
it was fitted to; run K21 uses it to balance a tree afresh.

Sizing the tree on the extraction itself, in place on the routed block,
takes the slow spread from 0.532 to 0.439 ns in one pass and no further in
three more: the largest differences lie between subtrees below the trunk,
whose buffers drive both early and late registers (a diagnostic script on
the ECO stage's last extraction).

7 Next
======

Commit 2492c97 buffers a detoured net such as the one of the electrical
miss in the ECO stage. Commit b6b28df balances the tree on the fitted clock
RC, commit eec8ee1 sizes it again on the extraction in the ECO stage, and
commit 3577157 routes the block afresh in the global-route stage, since the
balance stage's routes, not the capture registers at the channel mouths,
made detailed route slow (runs K21, D1 and E1 in runs/clock_rc.rst).
