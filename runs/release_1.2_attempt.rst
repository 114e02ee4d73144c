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
     - ECO_STATE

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

ECO_SECTION

6 Trial M1: merge cells spread along the column edge
====================================================

TRIAL_SECTION

7 Not run
=========

Sign-off, the project's checks on the routed block and the hand-off views
were not run on R1.2, so the RTL of 4c24234 in the frozen outline has no
sign-off figure.
