=========================================================
Run R1: clock tree, routing, GDS and the first sign-off
=========================================================

1 Run
=====

R1 is the first run of the block past placement. The flow of commit 26b81f2
(with the stream fix of the following commit) ran from synthesis to GDS with
``NUM_CORES = 6``. The placement stages are those of commit 4cd2d90 and gave
slow setup WNS -1.213 ns and TNS -742.3 ns with ideal clocks. Table 1 gives
the time and peak memory of each stage after placement, as the stage logs
print them.

.. list-table:: Table 1. Stages of R1
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - 4_1_cts
     - 206
     - 1.1
   * - 5_1_grt
     - 312
     - 2.3
   * - 5_2_fill
     - 90
     - 1.5
   * - 5_3_drt, 64 passes allowed (stopped in pass 10)
     - 3695
     - 5.9
   * - 5_3_drt, passes 0 to 8
     - 2878
     - 5.8
   * - 6_final
     - 130
     - 1.7
   * - GDS (KLayout)
     - 9
     -

The hand-off views in ``build/pts/views`` (GDS, LEF abstract, slow and fast
Liberty, netlist, SPEF, SDC and pin order) came from the same commands as
``make views``, run by hand while sign-off was still reading the database.

2 Clock tree
============

The tree was built with leaf clusters of 8 sinks, the kit's fanout limit. The
first try placed a root buffer every 100 um, which gave a tree 16 to 17
sg13g2_buf_16 deep on the 7,176 ungated registers. The buffer distance was
then compared on the tree alone (placement parasitics, before repair), as
table 2 shows. The stage keeps 300 um.

.. list-table:: Table 2. Root buffer distance, slow corner, before repair
   :header-rows: 1

   * - Distance (um)
     - Mean insertion delay (ns)
     - Skew (ns)
     - Setup WNS (ns)
   * - 100
     - 3.202
     - 0.962
     - -3.199
   * - 200
     - 2.520
     - 0.855
     - -2.739
   * - 300
     - 2.354
     - 0.832
     - -2.501

The tree builder treats the thirteen sg13g2_slgcp_1 gates as macro sinks and
hangs them on a shallow tree of their own, so their clock pins see the edge
about 1.3 ns before the ungated registers. The worst path after the tree was
therefore the CFAR gate's enable, a clock-gating check:

::

   Startpoint: u_reset/rst_cfar$_DFF_P_
   Endpoint: u_cfar/u_clock_gate/u_gate
             (rising clock gating-check end-point clocked by core_clk)
      2.47 ^ u_reset/rst_cfar$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      8.58 ^ u_cfar/u_clock_gate/u_gate/CLK (sg13g2_slgcp_1)
     -2.50   slack (VIOLATED)

Setup and hold were then repaired at both corners (hold margin 0.03 ns).
Table 3 gives the tree and the slack of ``reports/cts_clock.txt`` and
``reports/cts_timing.txt``. Skew is the spread of register clock arrivals
that report_clock_latency gives.

.. list-table:: Table 3. Clock tree of R1
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean insertion delay (ns)
     - 2.354
     - 1.256
   * - Latency range (ns)
     - 2.012 to 2.844
     - 1.018 to 1.706
   * - Skew (ns)
     - 0.832
     - 0.688
   * - Setup WNS / TNS before repair (ns)
     - -2.501 / -1,297.0
     - +2.626 / 0
   * - Hold WNS / TNS before repair (ns)
     - -0.906 / -332.9
     - -0.407 / -175.1
   * - Setup WNS / TNS after repair (ns)
     - -0.162 / -1.4
     - +2.627 / 0
   * - Hold WNS after repair (ns)
     - +0.022
     - +0.014

Repair inserted 1,690 hold buffers and 86 setup buffers and upsized 597
cells. The tree holds 2,537 sg13g2_buf_16. Three gated subtrees of the
spectrum buffers (u_spectrum_a_up, u_spectrum_a_down, u_spectrum_b_up) came
out with their first buffer driving 32 cluster buffers, against the fanout
limit of 8 (``reports/cts_drv.txt``). The tree builder's own options did not
avoid it, and the fix (splitting such loads into groups of 8 after the tree)
was not made in R1.

3 Global route
==============

The first global route used adjustments of 0.65 on Metal2, 0.50 on Metal3 and
0.15 above. It ran over 50 extra passes without converging and was stopped
after 29 minutes. A copy with 0.50, 0.35 and 0.15 ended with GRT-0116 and an
overflow of 46, all horizontal (Metal3 12, Metal4 4, Metal5 27, TopMetal1 3).
The overflowed gcells formed two columns, at x = 770 to 785 um and x = 1,569
to 1,584 um, from y = 1,101 to 1,245 um:

::

   violation type: Horizontal congestion
       comment: capacity:25 usage:27 overflow:2
       bbox = (777.6000, 1202.4000) - (784.8000, 1209.6000) on Layer -

These are the mouths of the channel between the constant and down spectrum
buffers of each column, where the channel opens onto the CFAR spine. Every
wire between the channel and the spine crosses there horizontally, and half
of the column lies over the macros, where only Metal5 and TopMetal1 are free.
The horizontal layers were therefore given back their tracks: 0.15 on Metal3
and nothing above, with Metal2 kept at 0.65. Table 4 compares the runs.

.. list-table:: Table 4. Global route before and after
   :header-rows: 1

   * - Adjustment Metal2 / Metal3 / above
     - Overflow
     - Extra passes
   * - 0.65 / 0.50 / 0.15
     - not converged, stopped
     - over 50
   * - 0.50 / 0.35 / 0.15
     - 46 (GRT-0116)
     - 50
   * - 0.65 / 0.25 / 0.05
     - not converged, stopped
     - over 42
   * - 0.65 / 0.15 / 0
     - 0
     - none

With no overflow, usage was 49.7% on Metal2, 43.3% on Metal3, 18.9% on
Metal4, 11.6% on Metal5 and 8.0% on TopMetal1. Before routing, 1,112
sg13g2_antennanp were placed beside the macro inputs that logic drives and
beside every cell that a macro output drives. After routing, hold was
repaired again (33 buffers), and repair_antennas took 357 violations to none
with 509 jumpers and 443 diodes. Timing with global-route parasitics was
slow setup WNS -0.648 ns (TNS -347.1 ns) and hold +0.051 ns slow and
+0.030 ns fast. No congestion picture was made: save_image and
dump_heatmap fail without a display (GUI-0078, GUI-0072).

4 Detailed route
================

Fill (146,315 sg13g2_fill cells, no decap) was placed before detailed
routing. With the router's default of 64 passes, the markers fell as table 5
shows, but slowly, and pass 9 alone took 10 minutes.

.. list-table:: Table 5. Router markers by pass, first detailed route
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Markers
     - 33,170
     - 12,615
     - 14,631
     - 6,013
     - 5,490
     - 5,130
     - 4,957
     - 4,800
     - 4,478
     - 4,269

Of the 5,130 markers reported after pass 5, 5,107 lie over the macros: shorts
and spacing on Metal4 against the macros' own VDD! and VSS! stripes (3,390),
on Metal5 against the macro grid (1,147), on Via4 (270) and on TopMetal1
(267). The macro LEF leaves gaps in its Metal4 obstructions, global route
counts them as tracks, and the router cannot use them. The run was stopped
and repeated with DRT_END_ITERATION = 8, which runs passes 0 to 8 and gave
the same markers pass by pass. It ended with 4,478 markers, every net routed,
and 78 nets (84 pins) over the antenna ratio, since no antenna round followed
it. Table 6 gives the routed design from ``reports/final_*.txt``, timed with
one nominal extraction (the platform's rcx_patterns.rules) for both corners.

.. list-table:: Table 6. Routed design, nominal extraction
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS / TNS (ns)
     - -1.155 / -296.4
     - +2.381 / 0
   * - Hold WNS / TNS (ns)
     - -0.106 / -0.43
     - -0.076 / -0.52
   * - Claim-table endpoints, worst setup slack (ns)
     - -0.613
     - +4.112
   * - Mean insertion delay (ns)
     - 2.076
     - 0.968
   * - Latency range, skew (ns)
     - 1.654 to 2.334, 0.680
     - 0.794 to 1.124, 0.329

The cells cover 1,524,029 um2 without fill (14,268 buffers, 12,675 tie
cells), which with the macros is 58.6% of the core. The worst claim-loop
path runs from u_assoc/best_down_select[13] to
u_assoc/u_claim_down/entry_score[0][86]. Routed wire length is 6.08 m, 43% of
it on Metal3.

5 Sign-off
==========

The whole run was ``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record``, which
built 6_final.gds and ran ``signoff run signoff/pts.toml -j 6 --out
build/signoff/pts --record`` on it, every group in modes func and shift at
the slow, typical and fast corners. ``runs/signoff.csv`` held that run's
figures until run R2 replaced them. No project check was listed in
OWN_CHECKS. Table 7 gives the checks that failed. The rows of
``signoff/pending`` now carry run R2's figures.

.. list-table:: Table 7. Failed checks of R1
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup func slow -1.896 ns on 2,588 endpoints (TNS -1,150 ns), hold
       -0.107 ns slow, -0.073 ns typical, -0.079 ns fast on up to 28
       endpoints
   * - electrical, limits
     - 63 slew and 66 capacitance misses at the slow corner, 3 clock buffers
       with a fanout of 32
   * - routing
     - 4,295 markers and 695 shorts, nearly all over the spectrum macros
   * - antenna
     - 78 nets, worst ratio 448.6 against 200
   * - lvs
     - 5 shorts, one of them VDD with VSS at u_accept/_1046__9
   * - rtl
     - 3,006 of 9,931 registers not proved (2,455 unmatched by name)
   * - drc
     - 898 markers in nine rules (M5.b 271, TM1.b 249, M4.b 165, V4.b 120),
       at the router's markers
   * - electrical, port buffers
     - 72 ports meet logic with no buffer between

The tool's lines for the worst items:

::

   FAIL  slack        23 of 30 items passed, 270 s
           fail setup/func/slow_1p08V_125C: -1.8963 ns (at least 0),
           u_assoc/lane_in_select[2][23]$_DFF_P_/Q to
           u_assoc/g_lane[2].u_lane/const_amplitude[8]$_DFF_P_/D;
           2588 of 22551 endpoints miss, by 1150 ns in all
   FAIL  antenna      0 of 1 items passed, 101 s
   FAIL  lvs          9 of 10 items passed, 801 s
           fail shorts: 5 shorts: VDD [u_accept/_1046__9/VDD (1866.72, 1653.75)]
           with VSS [u_accept/_1046__9/VSS (1866.72, 1653.75)] ...

Clocks, sdc, constrained, exceptions, grid, ir, power, placement, macros,
equiv, gatesim, structure, crossings, bench, coverage and mutants passed.
The slow-corner setup slack at sign-off (maximum RC) is 0.74 ns worse than
the flow's own figure with nominal extraction.

The run took 57 minutes, and drc with the kit's extra rules alone took 56.
Its last line was:

::

   SIGNOFF FAIL pts (not signed off): 22 passed; failed: rtl, routing,
   antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt,
   levels, faults, record

The list of open items was written after the run from its report, so the
verdict counts none of them. Whether the rows cover every miss, which would
make the verdict SIGNOFF OPEN, was not checked by a second whole run. Table 8
gives the passing figures of the run.

.. list-table:: Table 8. Figures of the sign-off run
   :header-rows: 1

   * - Figure
     - Value
   * - Clock insertion delay, func slow (ns)
     - 2.128
   * - Clock skew, port skew (ns)
     - 0.485, 0.318
   * - Clock slew at typical (ps)
     - 113
   * - Utilisation
     - 58.6%
   * - Power, func workload (mW)
     - 129.1
   * - Static IR drop
     - 0.18% (2.1 mV)
   * - Setup slack func, typical and fast (ns)
     - +1.819, +2.538

6 Not done
==========

- The clock-fanout split after the tree, and a tree whose gates sit at the
  depth that balances their subtrees against the ungated registers.
- A route that converges. The next step is a global-route adjustment over the
  macros on Metal4 and Metal5, judged at global route, so that the router
  needs no tracks there.
- The ECO stage for the last setup and hold misses, repair_design after
  global route (slew and capacitance), and buffers at the ports.
- The congestion picture.
