==============================================================
Run R1.2: the mended RTL in the frozen outline, not signed off
==============================================================

1 Run
=====

Run R1.2 builds the RTL of commit 4c24234, which mends the ingest hang and
the port reset (PTS design review, section 7), in the outline fixed at RTL
freeze (die 2,368.80 x 1,701.00 um, core 2,348.64 x 1,678.32 um). A clean
clone of 4c24234 was built into an empty build folder with::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=12

The balance stage stopped (section 2). The clone was brought to 5c6407a,
which mends that stop, and the same command went on from the tree stage,
since synthesis to placement had equal input sums. Before the ECO stage the
clone was brought to 22a1f1e, which changes only the testbench runs, cases
and documents. The run started at 09:12 (UTC, 2026-12-25). Table 1 gives the
stages.

.. list-table:: Table 1. Stages of run R1.2, 12 threads
   :header-rows: 1

   * - Stage
     - Time (s)
   * - 1_synth
     - 75
   * - 2_1 to 2_5 (floorplan to region)
     - 21
   * - 3_1_global_place
     - 285
   * - 3_2 to 3_place
     - 124
   * - 4_1_cts
     - 402
   * - 4_2_balance
     - 581
   * - 5_1_grt
     - 200
   * - 5_2_fill
     - 86
   * - 5_3_drt
     - 4,349
   * - 5_4_eco
     - stopped after about 5,900 (round 1, in its first antenna route)

The floorplan report (release_1.2/floorplan.txt) gives the frozen core at
51.84% starting utilisation of this netlist, and the floorplan check passed
on the placed database.

2 Balance stage stop
====================

The first attempt stopped in the balance stage's macro offsets::

    Error: clock_balance.tcl, 129 TypeError in method 'sta_to_db_inst', argument 1 of type 'Instance *'

The fan-in of each macro's inputs reaches the port scan_en, for which
get_cells -of_objects returned three cells. The macro offset and the clock
report skip top-level ports among those startpoints from 5c6407a. Earlier
runs read the same fan-in without this stop; why this run's returned the
port as a startpoint was not read.

3 Placement, tree and global route
==================================

Placement closed setup at the slow corner with ideal clocks (+0.074 ns).
The balance stage gave the register arrivals in Table 2 on global routes
with the fitted clock RC (release_1.2/balance_clock_after.txt), and moved
no macro clock pin. Global route ended with no overflow
(release_1.2/grt_congestion.txt).

.. list-table:: Table 2. Tree and global route
   :header-rows: 1

   * - Figure
     - R1.2
     - K22 (flow of be0a03b, release 1.1 RTL and outline)
   * - register spread slow / fast, balance stage (ns)
     - 0.332 / 0.248
     - 0.271 / 0.145
   * - macro offsets, slow (ns)
     - 0.293 to 0.399
     - 0.289 to 0.313
   * - setup WNS slow, hold WNS slow / fast, global-route stage (ns)
     - -0.635, -0.093 / -0.275
     - -0.510, +0.150 / +0.031

The fast-corner spread lies in the ungated registers (0.614 to 0.863 ns).
Its cause was not read in this run.

4 Detailed route
================

Detailed route ended with 0 markers after 12 passes in 4,349 s (R1.1.3: 14
passes, 2,524 s with 11 threads). Markers after passes 0 to 11: 31,678,
9,351, 8,575, 1,944, 1,279, 888, 746, 699, 603, 313, 16, 0. Passes 3 to 8
took 4 to 11 minutes each at 1.2 to 2 cores of CPU time, a few workers on
one region. 756 of the 888 markers after pass 5 lay at the mouths of the
channels below the down-chirp macros, where they open onto the spine
(release_1.2/drt_markers_by_area.txt).

The rows at the west mouth are filled to 89%, against 56 to 72% elsewhere
in the spine (release_1.2/mouth_utilisation.txt). The global placement
stage moves every cell that merges the read data of a column's spectrum
buffers to the spine's edge at the mean height of the buffers' cells that
it joins. For a merge of the up, down and constant buffers that height is
the down channel's mouth, so the column's merge cells are stacked there and
detailed placement packs them round it.

5 ECO stage
===========

The ECO stage's first extraction read the figures of Table 3
(release_1.2/eco_figures_round1.txt)::

    round 1, extracted, before the edits
      slow   setup WNS   -1.437 ns  TNS   -17.469 ns  hold WNS    0.043 ns  TNS    0.000 ns
      fast   setup WNS    2.638 ns  TNS     0.000 ns  hold WNS   -0.041 ns  TNS   -0.479 ns

The worst setup paths run from u_cfar/read_address to u_cfar/read_enable
through a chain of sg13g2_nand2_1 and sg13g2_inv_1 gates at slews of 0.5
to 1.0 ns, fed by a placement buffer driving 0.25 pF, and the capture
register is clocked 0.2 ns before the launch. The round's setup repair
took them to -0.108 ns on its own estimate. The timed clock sizing took
965 s and moved the register spread from 0.507 / 0.389 ns to 0.479 /
0.377 ns before rerouting, and two macro clock pins moved one level down
(u_peak_list_b and u_spectrum_a_const, 0.463 and 0.469 ns to a predicted
0.234 and 0.239 ns).

.. list-table:: Table 3. ECO stage, round 1, R1.2 against R1.1.3
   :header-rows: 1

   * - Figure
     - R1.2
     - R1.1.3
   * - setup WNS slow, first extraction (ns)
     - -1.437
     - -0.701
   * - register spread slow / fast, first extraction (ns)
     - 0.507 / 0.389
     - 0.267 / 0.157
   * - nets routed again in round 1
     - 906
     - 
   * - round 1 detailed route
     - 77 markers at its limit of 10 passes, 3,583 s
     - 704 s

The ECO detailed route ended at its pass limit with 77 markers, and its
first antenna route had 471 markers after three passes
(release_1.2/eco_log_excerpt.txt). 96% of the route's markers after pass 5
lay at the same two mouths. The run was stopped there at 12:56, since
neither the ECO stage nor sign-off could end in the time left, and the
stages up to detailed route stay in its build folder. The step from global
route (0.332 / 0.248 ns with the fitted RC) to the first extraction (0.507
/ 0.389 ns) was not read.

6 Trial M1: merge cells spread along the column edge
====================================================

Trial M1 is 5c6407a with the column merge cells spread evenly along their
column's edge, over the height of the spectrum macros and in the order of
their mean heights (flow/scripts/global_place.tcl; on main from this
record's commit). It started from R1.2's floorplan stages and ran through
detailed route with 8 threads, then on into the ECO stage with 14. Global
placement is the same but for those 268 cells, and the rows at the west
mouth are filled to 70% after detailed placement against R1.2's 87% (east
mouth 48% against 58%). Table 4 compares the two runs.

.. list-table:: Table 4. R1.2 and trial M1
   :header-rows: 1

   * - Figure
     - R1.2
     - M1
   * - setup WNS slow, placement (ns)
     - +0.074
     - +0.054
   * - register spread slow / fast, balance stage (ns)
     - 0.332 / 0.248
     - 0.297 / 0.202
   * - mean clock arrival slow, balance stage (ns)
     - 1.733
     - 1.622
   * - macro offsets, slow, balance stage (ns)
     - 0.293 to 0.399
     - 0.291 to 0.394
   * - setup WNS slow, hold WNS slow / fast, global-route stage (ns)
     - -0.635, -0.093 / -0.275
     - -0.534, +0.071 / +0.030
   * - global-route overflow
     - 0
     - 0
   * - detailed route
     - 12 passes, 4,349 s with 12 threads
     - 15 passes, 2,420 s with 8 threads
   * - markers after passes 3 and 5
     - 1,944 and 888
     - 477 and 188

M1's markers after passes 0 to 14: 29,307, 8,175, 7,429, 477, 293, 188, 129,
105, 96, 96, 96, 7, 6, 6, 0. 88 of the 96 that stood through passes 8 to 10
lay at the west down-channel mouth, now on the column's read data
(spectrum_read_data) crossing the mouth buffers' and the CFAR's nets
(release_1.2/m1_balance_clock_after.txt, m1_stage_timing.txt).
release_1.2/m1_detail_route.png shows M1's detailed-route database
(flow/scripts/routed_image.py on a DEF written from it). It shows dense
Metal4 along both column edges of the spine over the height of the
spectrum macros, where the merge cells now stand; which nets it carries
was not read.

M1's ECO stage (release_1.2/m1_eco_figures.txt) read -0.197 ns setup at the
slow corner and -0.017 ns hold at the fast corner on its first extraction
(R1.2: -1.437 and -0.041 ns), 62 slew, 10 capacitance and 4 fanout misses,
75 unbuffered ports and 71 antenna nets. Its timed clock sizing took 311 s
and moved the spread from 0.402 / 0.259 ns to 0.387 / 0.255 ns. Round 1
routed 536 nets again in 872 s and ended with 11 markers at its limit of 10
passes, and each of its two antenna routes ended with 11 as well. Round 2's
extraction read::

    round 2, extracted, before the edits
      slow   setup WNS   -0.090 ns  TNS    -0.475 ns  hold WNS    0.105 ns  TNS    0.000 ns
      fast   setup WNS    2.425 ns  TNS     0.000 ns  hold WNS   -0.010 ns  TNS   -0.010 ns

with no slew, capacitance, fanout, port or antenna miss, a register spread
of 0.382 / 0.251 ns and macro offsets of 0.293 to 0.394 ns. M1 was stopped
in round 2's detailed route at 14:36 (99 markers after its sixth pass, the
passes taking about 7 minutes each), so it has no final stage or
sign-off. 87 of the 104 markers after that route's fifth pass lay at the
west down-channel mouth (x 750 to 850 um, y 1150 to 1250 um), so the mouth
is still the block's routing hot spot with the merge cells spread. After
placement 89 sg13g2_buf_4 stand in that box, the size of the channel mouth
buffers; how many of them are mouth buffers was not read. The 11 markers
that stayed through round 1 were not read.

7 Not run
=========

Sign-off, the project's checks on the routed block and the hand-off views
were not run on R1.2, so the RTL of 4c24234 in the frozen outline has no
sign-off figure.
