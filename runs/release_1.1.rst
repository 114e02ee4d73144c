===================================================
Release 1.1: the clock tree rebuilt for power
===================================================

1 Run
=====

The release run took a clean clone of commit 895fafe into an empty build
folder and ran the whole flow and ``make signoff`` on it::

    make NUM_CORES=8 route
    make NUM_CORES=14 signoff SIGNOFF_ARGS=--record

The thread counts are those of release 1.0. The RTL (65aff37), the outline,
the macro and pin placement, the constraints and the testbench with its
cases are those of release 1.0. The flow differs from release 1.0 in the
tree stage only: the clock tree of doc/plan.rst, section 5.3, built by
flow/scripts/clock_tree.tcl as in run K5 (runs/tree_k.rst). Every figure of
the tree stage and of global route equals run K5's.

The run started at 03:09 and the sign-off run ended at 05:48 (UTC,
2026-12-24). Table 1 gives the stages.

.. list-table:: Table 1. Stages of the release run
   :header-rows: 1

   * - Stage
     - Time (s)
     - Threads
   * - 1_synth
     - 73
     - 8
   * - 3_1_global_place
     - 231
     - 8
   * - 3_2 to 3_place (scan, repair, detailed placement)
     - 111
     - 8
   * - 4_1_cts
     - 282
     - 8
   * - 5_1_grt
     - 322
     - 8
   * - 5_2_fill
     - 59
     - 8
   * - 5_3_drt
     - 1,728
     - 8
   * - 5_4_eco (four rounds, three of edits)
     - 3,462
     - 14
   * - 6_final and GDS
     - 188
     - 14
   * - signoff run
     - about 2,900
     - 14

Detailed route was run with 8 threads in this run (14 in release 1.0) and
took 1,728 s. The ECO stage needed a third round of edits for three slew
misses that its second round left.

2 Verdict
=========

``make signoff SIGNOFF_ARGS=--record`` gave::

    SIGNOFF PASS pts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check passed on all five goals, clock_power_mw (21.9 against 40)
and power_mw (85.0 against 105) among them. runs/release_1.1/signoff_record_run.txt
holds the run's lines. The record was committed as 46bf9c2, the clone was
brought to that commit, and ``signoff run signoff/pts.toml --release`` on
the same build gave SIGNOFF PASS with 30 checks passed (section 6).

make signoff then ran the project's checks and the views. The floorplan
check, the reset simulation on RTL and on the routed netlist, the scan shift
on the routed netlist and the claim-loop report passed, and each failed on
its bad input. The clock-tree check failed on its bounds (section 4). In
commit 895fafe it was a prerequisite of the target that holds the other
checks, so its failure stopped make before the current-density and
peak-list checks. Both were run alone on the same build right after and
passed (worst current density 0.579 of the limit, on VSS Metal1), and each
failed on its bad input. OWN_CHECKS now names every check, so that each
runs whatever failed before it (46bf9c2). The views were written and read
back: the timing models agree with the block within 0.003 ns at both
corners, and the check failed on a model with one arc 0.05 ns late. make
signoff exited with status 2, for the clock-tree check.

3 Before and after
==================

Table 2 compares the release 1.0 run with this run. Sign-off's figures come
from its report; the clock figures come from make check-clock-tree on
sign-off's extraction (runs/release_1.1/clock_tree_slow.txt and
clock_tree_fast.txt; the release 1.0 figures from the same report on the
release 1.0 database). Power is an estimate from typical-corner models on
the locked workload.

.. list-table:: Table 2. Release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - clock_power_mw (sign-off, typical)
     - 71.0
     - 21.9
   * - power_mw (sign-off, typical)
     - 134.8
     - 85.0
   * - Sequential, combinational, macro power (mW)
     - 55.5, 6.3, 1.9
     - 54.8, 6.3, 1.9
   * - Insertion delay, slow / typical / fast (ns)
     - 2.685 / 1.716 / 1.187
     - 1.643 / 1.032 / 0.684
   * - Register spread, slow / fast (ns)
     - 0.505 / 0.212
     - 0.393 / 0.171
   * - Port register spread, slow / fast (ns)
     - 0.178 / 0.087
     - 0.172 / 0.106
   * - Macro clock offset, slow (ns, early is positive)
     - -0.168 to +0.038
     - +0.294 to +0.410
   * - Macro clock offset, fast (ns)
     - -0.081 to +0.019
     - +0.120 to +0.159
   * - Setup slack func, slow / typical / fast (ns)
     - +0.052 / +2.238 / +2.743
     - +0.069 / +2.278 / +3.006
   * - Hold slack func, slow / typical / fast (ns)
     - +0.068 / +0.053 / +0.001
     - +0.095 / +0.060 / +0.024
   * - Hold slack shift, slow / typical / fast (ns)
     - +0.068 / +0.053 / +0.018
     - +0.223 / +0.125 / +0.061
   * - Claim loop setup, down table, slow / fast (ns)
     - +0.415 / +4.737
     - +0.332 / +4.748
   * - Clock tree cells
     - 2,973 sg13g2_buf_16, 33 sg13g2_buf_8
     - 77 sg13g2_buf_16, 442 sg13g2_buf_8, 743 sg13g2_buf_4,
       427 sg13g2_buf_2
   * - Dummy loads
     - 950 (127 sg13g2_buf_16, 148 sg13g2_buf_8, 675 inverters)
     - none
   * - Routed clock wire (mm)
     - 308.1
     - 243.9
   * - Delay cells and buffers ahead of the macro inputs
     - 1,151 and 19
     - 571 and 20
   * - Largest load on a macro DOUT net, slow (fF)
     - 31.8
     - 17.1
   * - Clock pin slew, typical (ps, limit 150)
     - 84.8
     - 137.1
   * - Cell area (um2), utilisation
     - 1,556,997, 58.6%
     - 1,422,444, 55.1%
   * - Placed cells
     - 97,204
     - 94,156
   * - Wire length (um)
     - 5,720,846
     - 5,570,683
   * - Static IR drop
     - 0.26%
     - 0.16%

The tree's own power fell by 49 mW: its cells' inputs, about 49 pF of
sg13g2_buf_16 pins in release 1.0, are about 8 pF now, and the internal power
of a small buffer is a fraction of an sg13g2_buf_16's. Sequential power
stays, since it is the registers' own clock pins. The clock slew rose from
84.8 to 137.1 ps at the typical corner, within its limit of 150 ps, because
the leaves are sg13g2_buf_2 and sg13g2_buf_4 in place of sg13g2_buf_16.

The early macro clock halved the hold repair on the macro inputs, from 1,151
to 571 delay cells. The resizing that balances the tree made 71 inner
buffers sg13g2_buf_16, which the plan keeps for the trunk (section 4).

4 Clock tree
============

The clock-tree check (make check-clock-tree) failed on two bounds and
passed the others. Table 3 gives its lines.

.. list-table:: Table 3. Clock-tree check on sign-off's extraction
   :header-rows: 1

   * - Bound
     - Figure
     - Result
   * - Spread of all registers, slow, at most 0.30 ns
     - 0.393 ns (latest u_cfar/measure_center[1][2], earliest in the
       ungated registers)
     - FAIL
   * - Spread of all registers, fast, at most 0.15 ns
     - 0.171 ns (latest u_spectrum_a_down/read_data[43])
     - FAIL
   * - Spread of port registers, slow / fast
     - 0.172 / 0.106 ns
     - PASS
   * - Insertion delay, slow, at most 2.0 ns
     - 1.643 ns
     - PASS
   * - Macro offsets, slow, 0.20 to 0.40 ns
     - 0.294 to 0.398 ns for seven macros, 0.410 ns for u_peak_list_b
     - FAIL on u_peak_list_b
   * - Dummy loads
     - 0
     - PASS

The misses stand in signoff/pending with these figures. Their cause is in
runs/tree_k.rst: the tree is balanced by resizing on placement estimates,
which know no detour of a clock net round a macro, and most clock wire runs
on Metal2 and Metal3. The CFAR registers are the late end at the slow
corner and the spectrum buffers of the west column at the fast corner. The
trials K8 (clock nets on Metal4 and Metal5) and K9 (resizing on the global
routes) address those causes and are not in this release. The 71 inner
sg13g2_buf_16 come from the same resizing (CTS_INNER_SIZES). Run K10, after
this release, limited it to sg13g2_buf_8 and spread by 0.644 ns at the
slow corner at global route, against 0.377 ns with them.

5 Worst paths
=============

The worst setup path at the slow corner (+0.069 ns) runs from
u_cfar/beat_line[0][17] to u_cfar/lead_entering[70] through about 30 logic
levels, launched 0.26 ns after it is captured (1.807 against 1.551 ns of
clock, CRPR 0.10 ns). The worst hold path at the fast corner (+0.024 ns)
runs from u_peak_list_b/request_address[3] to A_ADDR[3] of its macro, with
no delay cell. runs/release_1.1/ holds the worst setup and hold paths of
func mode at the slow and fast corners (worst_setup_slow.txt and the like),
the ECO stage's figures (eco_figures.txt) and the claim-loop report
(claim_loop.txt).

6 Release run
=============

With the record committed (46bf9c2), the clone was brought to that commit
and the release bars were run on the same build::

    signoff run signoff/pts.toml --release --out build/signoff/release -j 14

It gave::

    SIGNOFF PASS pts: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check passing on 16 of 16 figures and the goals check on 5
of 5. Its drc left out the kit's extra rules, as the command does for a
release of over 10,000 cells, and checked no density; the run of section 2
ran the extra rules with no marker. runs/release_1.1/signoff_release_run.txt
holds its lines. The tag v1.1 is on the commit that gives this verdict in
the README.

7 Not checked
=============

The capture registers of the macro reads were not moved beside their DOUT
pins. Read from the release database, their mean distance from the pin is
51 um, and 86 of the 1,029 capture endpoints lie beyond 100 um (worst
617 um, u_spectrum_b_down/read_data[38]), as in release 1.0.

The drc check did not check metal density. The macros are black boxes to
LVS and drc. Power rests on typical-corner models only. The flow's own
count after the ECO stage keeps 2 fanout misses whose loads include antenna
diodes; sign-off's electrical check passes them. check-floorplan, which
make signoff starts, found the synthesis stage's sums changed and ran
synthesis again; its netlist came out equal, so no later stage ran, and the
cause was not looked into.
