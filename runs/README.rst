=============
PTS run table
=============

1 Runs
======

The placement runs (S, P) give timing at the slow corner (slow_1p08V_125C)
with placement parasitics and ideal clocks, 5% derate and 0.225 ns setup
uncertainty, with scan flip-flops and clock gates in the netlist. Runs S1 to
P4 used 8 threads, P5 to P8 2 to 8, and P5 and P8 gave the same figures at
every thread count tried. The routed runs (R) give the slack of the whole
sign-off run, extracted, at the worst corner of func mode, with 6 threads.
Hold is given at the slow and the fast corner. DRC is the router's marker
count and the kit's deck count. The floorplan trials (T) give the slack after
global route with the flow's estimate (nominal RC for T2 and T3, sign-off's
per-corner RC from T4 on), with 4 to 6 threads. The clock-tree trials (K)
of release 1.1 start from the release run's placement and give the same
figures at the tree stage or at global route, with 6 threads; K11 to K20 use
3 to 12 threads and, from K12 on, the placement with the capture chains
moved (runs/tree_k11.rst). K21, D1 and E1 use 4, 5 and 10 threads
(runs/clock_rc.rst), K22 8, K23 and K25 4 (runs/tree_k22.rst), K26 2 and 14 and K27 6 (runs/release_1.1.3_attempt.rst); R1.1.3 used 11 and then 14, R1.2 12 and M1 8 (runs/release_1.2_attempt.rst); R1.2.1 and R1.2.2 used 14 from the ECO stage on, on M1's stages (runs/release_1.2.rst). Table 1 lists the runs.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Cell area (um2), utilisation
     - Record
   * - S1
     - 759ec44, D = 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,150,645 without buffers
     - synth_first.rst
   * - S2
     - 759ec44, D = 24
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 995,578 without buffers
     - synth_first.rst
   * - P1
     - working tree after 759ec44
     - placement
     - -2.023
     - -2,574
     - -0.703 / -0.292
     - not run
     - not run
     - 1,324,726, 54.18%
     - place_repair.rst
   * - P2
     - working tree after 759ec44
     - placement
     - -0.963
     - -505
     - -0.698 / -0.290
     - not run
     - not run
     - about 1,325,000
     - place_repair.rst
   * - P3
     - 1bdf3b6
     - placement
     - -1.397
     - -1,537
     - -0.703 / -0.292
     - not run
     - not run
     - 1,346,631, 54.04%
     - place_p3.rst
   * - P4
     - ea3acef
     - failed in repair_design
     - 
     - 
     - 
     - not run
     - not run
     - 
     - place_p4.rst
   * - P5
     - 4cd2d90
     - placement
     - -1.213
     - -742
     - -0.703 / -0.292
     - not run
     - not run
     - 1,347,078, 54.05%
     - place_p5.rst
   * - P6
     - 65aff37
     - placement
     - -0.519
     - -6.2
     - -0.698 / -0.290
     - not run
     - not run
     - 
     - place_p6.rst
   * - P7
     - 65aff37, whole association region
     - placement
     - -0.563
     - -5.3
     - -0.701 / -0.291
     - not run
     - not run
     - 
     - place_p6.rst
   * - P8
     - 3ce72dd
     - placement
     - +0.011
     - 0
     - -0.694 / -0.288
     - not run
     - not run
     - 53.75%
     - place_p6.rst
   * - R1
     - c075cc7 flow, RTL of 4cd2d90
     - GDS, whole sign-off
     - -1.896
     - -1,150
     - -0.107 / -0.079
     - 0
     - 4,478 router, 898 deck
     - 1,524,029, 58.6%
     - route_r1.rst
   * - R2
     - 37cacba (frozen RTL 65aff37)
     - GDS, whole sign-off
     - -0.974
     - -25.1
     - -0.049 / -0.030
     - 0
     - 2,035 router, 400 deck
     - 1,530,379, 57.7%
     - route_r2.rst
   * - T1
     - c33a5fd floorplan, output logic fenced alone
     - stopped in global placement (RSZ-2008)
     - 
     - 
     - 
     - not run
     - not run
     - 
     - floorplan_t1.rst
   * - T2
     - c33a5fd floorplan, no output fence
     - global route
     - -1.933
     - -10.8
     - +0.055 / +0.037
     - 0
     - not run
     - 
     - floorplan_t1.rst
   * - T3
     - c33a5fd
     - global route
     - -0.355
     - -5.9
     - +0.040 / +0.022
     - 0
     - not run
     - 
     - floorplan_t1.rst
   * - T4
     - f5e48e0
     - detailed route, stopped after pass 6
     - -0.454
     - -8.6
     - +0.112 / +0.019
     - 0
     - 2,586 router
     - 
     - floorplan_t1.rst
   * - T5
     - 6323551
     - global route, stopped (overflow)
     - 
     - 
     - 
     - 6,041 gcells
     - not run
     - 
     - floorplan_t1.rst
   * - T6
     - d5b505a
     - global route, stopped (overflow)
     - 
     - 
     - 
     - 4,987 gcells
     - not run
     - 
     - floorplan_t1.rst
   * - T7
     - 4c66e80
     - global route, stopped (overflow)
     - 
     - 
     - 
     - 3,087 gcells
     - not run
     - 
     - floorplan_t1.rst
   * - T8
     - 3c903d2
     - placement
     - +0.102
     - 0
     - -0.706 / -0.293
     - not run
     - not run
     - 
     - floorplan_t1.rst
   * - T8 (route)
     - eb8a73d
     - global route, stopped in hold repair
     - 
     - 
     - fast -1.215 before repair
     - 0
     - not run
     - 
     - floorplan_t1.rst
   * - T9
     - eb8a73d, tree buffers to the spine
     - tree stage
     - 
     - 
     - 
     - not run
     - not run
     - 
     - floorplan_t1.rst
   * - T10
     - eb8a73d, tree buffers to their loads' side
     - global route
     - -1.873
     - -14.6
     - -0.142 / +0.009
     - 0
     - not run
     - 
     - floorplan_t1.rst
   * - T11
     - T10 with TopMetal1 open over the macros
     - global route
     - -0.521
     - -5.6
     - +0.157 / +0.030
     - 0
     - 
     - 
     - floorplan_t1.rst
   * - T11 (route)
     - 2d91ab4 in a working tree (section 1 of route_t11.rst)
     - GDS and whole sign-off run
     - +0.052
     - 0
     - +0.068 / +0.001
     - 0
     - 0 markers, 0 deck markers
     - 1,556,997, 58.6%
     - route_t11.rst
   * - Release 1.0
     - 1509962, clean clone
     - GDS, whole sign-off run, project checks, views
     - +0.052
     - 0
     - +0.068 / +0.001
     - 0
     - 0 markers, 0 deck markers
     - 1,556,997, 58.6%
     - release_1.0.rst
   * - T12
     - 0d30cf3 with runs/t12/leaf_balance.patch
     - tree stage
     - +0.177 after repair
     - 0
     - +0.058 / +0.026
     - not run
     - not run
     - 
     - skew_t12.rst
   * - K1
     - 829a400's builder, depth only, in a working tree
     - global route
     - -0.420 (+0.186 after the tree's repair)
     - -3.6
     - +0.105 / +0.033
     - 0
     - not run
     - 
     - tree_k.rst
   * - K2 to K4, K6, K7
     - working tree between 829a400 and 895fafe
     - tree stage
     - +0.243 (K2), after repair
     - 0
     - +0.092 / +0.028 (K2)
     - not run
     - not run
     - 
     - tree_k.rst
   * - K5
     - 895fafe's tree, in a working tree
     - global route
     - -0.508 (+0.324 after the tree's repair)
     - -5.8
     - +0.147 / +0.030
     - 0
     - not run
     - 
     - tree_k.rst
   * - Release 1.1
     - 895fafe, clean clone
     - GDS, whole sign-off run, project checks, views
     - +0.069
     - 0
     - +0.095 / +0.024
     - 0
     - 0 markers, 0 deck markers
     - 1,422,444, 55.1%
     - release_1.1.rst
   * - K8
     - 895fafe with the clock layers of runs/k9/tree_trials.patch
     - global route, detailed route
     - -0.427 (+0.339 after the tree's repair)
     - -4.6
     - +0.134 / +0.035
     - 0
     - 0 markers after 8 passes, 78 antenna nets
     - 
     - tree_k.rst
   * - K9
     - K8 with the resizing on the global routes (runs/k9/tree_trials.patch)
     - stopped in global route (EST-0104)
     - 
     - 
     - 
     - 
     - 
     - 
     - tree_k.rst
   * - K11
     - working tree after 9be4049: balance stage on global routes, mean target
     - balance stage (global-route stage stopped)
     - 
     - 
     - 
     - 0
     - not run
     - 
     - tree_k11.rst
   * - K12
     - K11 with the capture chains beside their DOUT pins
     - global route
     - -0.395
     - -8.4
     - +0.092 / +0.030
     - 0
     - not run
     - 
     - tree_k11.rst
   * - K13
     - K11 with clusters within 400 and 800 um at levels 1 and 2
     - balance stage
     - 
     - 
     - 
     - 
     - not run
     - 
     - tree_k11.rst
   * - K14
     - K11 with the middle of the arrival range as target
     - global route
     - -0.404
     - -4.7
     - +0.057 / +0.030
     - 0
     - not run
     - 
     - tree_k11.rst
   * - K15
     - K13 with the trunk's clusters within 800 um
     - stopped in the tree stage (top level never merged)
     - 
     - 
     - 
     - 
     - 
     - 
     - tree_k11.rst
   * - K16
     - K12 with diodes and pin access in the balance stage, three rounds
     - balance stage (global-route stage stopped)
     - 
     - 
     - 
     - 0
     - not run
     - 
     - tree_k11.rst
   * - K17
     - K16 with the balance stage's routes kept for the global-route stage
     - global route
     - -0.418
     - -3.9
     - +0.087 / +0.040
     - 0
     - not run
     - 
     - tree_k11.rst
   * - K18
     - K17 with clusters within 400 and 800 um at levels 1 and 2 everywhere
     - global route
     - -0.403
     - -3.9
     - +0.073 / +0.015
     - 0
     - not run
     - 
     - tree_k11.rst
   * - K19
     - K18 with the bounds in the gated subtrees only (flow of 4c6be6a)
     - global route
     - -0.379
     - -3.6
     - +0.148 / +0.034
     - 0
     - not run
     - 
     - tree_k11.rst
   * - K20
     - 4c6be6a with CTS_INNER_SIZES of sg13g2_buf_4 and sg13g2_buf_8
     - global route
     - -0.427
     - -5.2
     - +0.062 / +0.022
     - 0
     - not run
     - 
     - tree_k11.rst
   * - R1.1.1
     - 4c6be6a, clean clone
     - GDS; sign-off stopped part-way, the rest run on the kept build:
       electrical failed 2 of 19 items (one net over the slow slew limit),
       slack passed 30 of 30, clock-tree check 0.532 / 0.241 ns
     - -0.379 at global route
     - -3.6 at global route
     - +0.148 / +0.034 at global route
     - 0
     - 0 markers after 30 passes (9,708 s); deck passed
     - 
     - release_1.1.1_attempt.rst
   * - R1.1.2
     - 3577157, clean clone (K21's stages before the tree carried over)
     - sign-off: SIGNOFF PASS, 29 passed; clock-tree check failed (0.360 /
       0.210 ns, one macro offset 0.199 ns)
     - +0.218
     - 0
     - +0.036 / +0.020
     - 0
     - 0 markers after 12 passes (1,586 s); deck passed
     - 
     - release_1.1.2_attempt.rst
   * - K21
     - 2492c97 with b6b28df (fitted clock RC in the balance stage)
     - global route (clock report with fitted RC: 0.304 / 0.172 ns)
     - -0.379
     - -15.2
     - +0.063 / +0.007
     - 0
     - not run
     - 
     - clock_rc.rst
   * - D1
     - K21's filled database, routed globally afresh
     - detailed route, pass 5 (diagnostic)
     - 
     - 
     - 
     - 0
     - 40 markers after pass 5 (1,788 in R1.1.1)
     - 
     - clock_rc.rst
   * - E1
     - eec8ee1, ECO stage on R1.1.1's routed database
     - ECO round 1, stopped
     - -0.253 before the edits
     - -1.6 before the edits
     - -0.022 / -0.043 before the edits
     - 
     - not run
     - 
     - clock_rc.rst
   * - R1.1.3
     - be0a03b, then 69521dc for the ECO stage, clean clone (R1.1.2's stages
       before the tree carried over)
     - ECO stage, round 1, stopped (first attempt stopped as well: antenna
       diodes read as registers)
     - -0.701 at the ECO stage's first extraction
     - -4.7
     - -0.018 / -0.041 at the same point
     - 0
     - 0 markers after 14 passes (2,524 s); deck not run
     - 
     - release_1.1.3_attempt.rst
   * - R1.2.2
     - a9a65a4 (hold stage after the ECO stage), on R1.2.1's stages; release
       1.2, record e50f0af
     - sign-off: SIGNOFF PASS (record run 29 passed, release run 30);
       clock-tree check fails on the spread (0.374 / 0.246 ns)
     - +0.200
     - 0
     - +0.104 / +0.038
     - 0
     - 0 markers; deck 0 (extra rules in the record run)
     - 1,423,535, 55.0%
     - release_1.2.rst
   * - R1.2.1
     - 604ba37 (ECO routes with 20 passes), on M1's stages to detailed route
     - sign-off, stopped in its drc group: slack failed on one fast hold
       endpoint (-0.010 ns, u_spectrum_b_const A_DIN[34]), every other group
       that ended passed
     - +0.200
     - 0
     - +0.104 / -0.010
     - 0
     - 0 markers after every ECO route; deck not finished
     - 
     - release_1.2.rst
   * - R1.2
     - 4c24234 (mended RTL, frozen outline), from the tree stage 5c6407a,
       clean clone
     - ECO stage, round 1, stopped in its first antenna route (ECO route 77
       markers at its pass limit)
     - -1.437 at the ECO stage's first extraction (-0.635 at global route)
     - -17.5
     - +0.043 / -0.041 at the same point
     - 0
     - 0 markers after 12 passes (4,349 s); deck not run
     - 1,421,891 after the tree, 51.8% starting
     - release_1.2_attempt.rst
   * - M1
     - flow of 5c6407a with the column merge cells spread along the column
       edge (on main from the record's commit), R1.2's floorplan
     - ECO stage, round 2, stopped in its detailed route at 99 markers
       (round 1: 11
       markers at the ECO route's pass limit; round 2 extraction -0.090 ns
       setup, -0.010 ns fast hold, spread 0.382 / 0.251 ns)
     - -0.534 at global route
     - -14.5
     - +0.071 / +0.030 at global route
     - 0
     - 0 markers after 15 passes (2,420 s); deck not run
     - 
     - release_1.2_attempt.rst
   * - K26
     - 737a6db's timed sizing steps in the tree and balance stages as well
     - global route (clock report with fitted RC: 0.345 / 0.170 ns)
     - -0.469
     - -7.9
     - +0.149 / +0.031
     - 0
     - not run
     - 
     - release_1.1.3_attempt.rst
   * - K27
     - 737a6db, ECO stage on a copy of R1.1.3's routed database
     - ECO round 1, stopped in its first antenna route (timed sizing: 0.267
       / 0.157 to 0.247 / 0.147 ns before rerouting)
     - -0.701 before the edits
     - -4.7 before the edits
     - -0.018 / -0.041 before the edits
     - 
     - not run
     - 
     - release_1.1.3_attempt.rst
   * - K22
     - be0a03b (CFAR subtree raised one trunk level; macro clock moves by
       prediction)
     - global route (clock report with fitted RC: 0.271 / 0.145 ns)
     - -0.510
     - -7.5
     - +0.150 / +0.031
     - 0
     - not run
     - 
     - tree_k22.rst
   * - K23
     - be0a03b with a buffer of its own ahead of a late gate (not on main)
     - balance stage, stopped (the trial misread arrivals on edited nets)
     - 
     - 
     - 
     - 
     - not run
     - 
     - tree_k22.rst
   * - K25
     - be0a03b with CTS_INNER_SIZES of sg13g2_buf_4 and sg13g2_buf_8
     - global route (clock report with fitted RC: 0.299 / 0.157 ns)
     - -0.421
     - -7.3
     - +0.202 / +0.030
     - 0
     - not run
     - 
     - tree_k22.rst
   * - K10
     - 4f8c246 with CTS_INNER_SIZES of sg13g2_buf_4 and sg13g2_buf_8
     - global route
     - -0.426 (+0.236 after the tree's repair)
     - -5.1
     - +0.052 / +0.034
     - 0
     - not run
     - 
     - tree_k.rst
