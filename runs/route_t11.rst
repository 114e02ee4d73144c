===========================================================
Run T11: the frozen RTL to GDS and the whole sign-off runs
===========================================================

1 Run
=====

T11 takes the frozen RTL (commit 65aff37) through the flow of commit 2d91ab4
from synthesis to GDS, and then runs ``make signoff`` and two more whole
sign-off runs on the same database (section 6). The floorplan is that of
runs T8 to T10 (stream pins above the spine, merge cells and channel-mouth
repeaters at the spine) with Metal4 and Metal5 blocked over the macros and
TopMetal1 open, and the tree stage puts the clock gates and tree buffers on
their registers' side of a macro (runs T8 to T11 in the record of the
floorplan trials).

The run was made in a working tree of commit 2d91ab4 whose files differed
from the commit only in comments of flow/scripts/pdn.tcl (the comment on
the blocked layers was brought up to date in the commit after the power-grid
stage had run), and with the model check and the picture target of commit
5c696eb. It is not a run from a clean checkout. Thread counts: 8 up to global
route, 14 for detailed route, the ECO stage and the final stage. Table 1
gives the stages' time and peak memory.

.. list-table:: Table 1. Stages of T11
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - 1_synth
     - 76
     -
   * - 3_1_global_place
     - 268
     -
   * - 3_place (repair and detailed placement)
     - 127
     -
   * - 4_1_cts
     - 188
     - 1.4
   * - 5_1_grt
     - 383
     - 2.3
   * - 5_3_drt, passes 0 to 7
     - 1,133
     - 7.3
   * - 5_4_eco
     - 1,417
     - 10.9
   * - 6_final
     - 168
     -
   * - GDS (KLayout)
     - 11
     -

2 Placement, tree and global route
==================================

Table 2 gives the flow's slack at each point, with the per-corner RC that
equals sign-off's extraction (from ``reports/place_timing.txt``,
``cts_timing.txt``, ``grt_timing.txt`` and ``eco_figures.txt``). Placement
times with ideal clocks, so its hold figures mean nothing.

.. list-table:: Table 2. Slack by stage (ns)
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS
     - Slow hold WNS
     - Fast setup WNS
     - Fast hold WNS
   * - Placement (ideal clocks)
     - +0.012 / 0
     -
     - +2.823
     -
   * - Tree, before repair
     - -0.875 / -49.9
     - -0.943
     - +2.917
     - -0.405
   * - Tree, after repair
     - +0.279 / 0
     - +0.121
     - +2.820
     - +0.021
   * - Global route, after hold and antenna repair
     - -0.521 / -5.6
     - +0.157
     - +2.798
     - +0.030
   * - Detailed route, extracted (ECO round 1)
     - -0.592 / -3.8
     - +0.042
     - +2.745
     - -0.018
   * - After the ECO stage, extracted
     - +0.052 / 0
     - +0.068
     - +2.742
     - +0.001

The tree stage moved 2 clock gates and 320 tree buffers to their loads' side
of a macro. The registers' clock arrivals at the slow corner after the tree
ran from 2.751 to 3.183 ns (spread 0.432 ns, mean 2.947 ns). Global route
had no overflow, with 51.1% of Metal2, 41.8% of Metal3, 17.3% of Metal4,
11.4% of Metal5 and 3.4% of TopMetal1 used.

3 Detailed route
================

The router's marker counts after passes 0 to 7 were 29,752, 8,245, 7,454,
169, 37, 3, 3 and 0. Every net was routed, with 5,713,220 um of wire (Metal2
20%, Metal3 45%, Metal4 18%, Metal5 14%, TopMetal1 1%). After routing, 71 nets
were over the antenna ratio.

4 ECO stage
===========

The ECO stage reads the routed database, extracts it with sign-off's rules,
and repairs in rounds until nothing is left to repair. Round 1 repaired
antennas (120 diodes), buffered 72 ports, repaired design rules (41 buffers
in 35 nets), setup (8 endpoints) and hold (41 buffers on 50 endpoints),
routed incrementally, and ran two antenna rounds (33 and 3 diodes). Round 2
found nothing to repair: no slew or capacitance miss, no unbuffered port, no
antenna net and no router marker. The flow's own count still has 2 fanout
misses (9 loads against 8), which sign-off's electrical check passes: in the
release run's database (the same figures) their loads include antenna
diodes added by the antenna rounds after the design repair, which the flow's
count takes as loads.

The flow's slack after the ECO stage agrees with sign-off's within 1 ps
(Table 3): the per-corner RC and the extraction rules are sign-off's.

.. list-table:: Table 3. Flow and sign-off after the ECO stage, mode func (ns)
   :header-rows: 1

   * - Corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - slow_1p08V_125C
     - +0.052
     - +0.0522
     - +0.068
     - +0.0678
   * - typ_1p20V_25C
     -
     - +2.2378
     -
     - +0.0527
   * - fast_1p32V_m40C
     - +2.742
     - +2.7431
     - +0.001
     - +0.0015

In mode shift, sign-off gives setup +32.552, +34.738 and +35.243 ns and
hold +0.068, +0.053 and +0.018 ns at the slow, typical and fast corners.

The worst setup path at the slow corner is a macro read, u_spectrum_b_down's
SRAM to u_spectrum_b_down/read_data[16]. The worst hold path at the fast
corner is u_peak_list_b/request_write to the peak-list macro. Excerpts of the
worst setup and hold paths at the slow and fast corners, from sign-off's
reports, are in runs/t11/.

5 Picture
=========

runs/routed.png is the routed block (``make routed-picture``): cell outlines
in grey, Metal2 orange, Metal3 green, Metal4 violet, Metal5 blue and
TopMetal1 red. The macro columns carry only the macro straps on Metal5 and
the core stripes and crossing wires on TopMetal1; the vertical TopMetal1
wires over the middle and lower spectrum macros are the nets that cross a
macro upright.

6 Sign-off runs
===============

The first whole run (``make signoff`` at 14 threads, output in
build/signoff/pts) passed every check but two:

- pending: the rows of signoff/pending were run R2's, and nothing failed
  under them any more, so the list was emptied;
- record: runs/signoff.csv held run R2's figures (power 134.84 against
  128.55 mW, and the setup slack), so it did not match.

Its figures: DRC 0 deck markers (3,621 s), LVS clean, routing 0 markers,
antenna 0 nets, electrical clean, rtl every real item, die 4,019,560 um2,
utilisation 58.6%, cell area 1,556,997 um2, wire 5,720,846 um, power
134.8 mW (clock 71.0 mW, typical corner, an estimate), static drop 0.26%
(3.115 mV), clock skew 0.505 ns, clock slew 84.8 ps, port skew 0.135 ns,
insertion delay 2.685 ns (slow), mutants 93.3% and 95%, line and branch
coverage 100%, 68,156 logic cells and 11,189 registers. The verdict line was
SIGNOFF FAIL, on the two checks above.

The project's own checks in the same ``make signoff``: check-floorplan
passed and failed on its three bad inputs; the reset simulation passed on
RTL and netlist; the scan shift passed on the routed netlist (eight chains
of 1,398 or 1,399 flip-flops), but its bad input failed for another reason
(its chain lengths were those of an older netlist), so the bad input was
regenerated for this netlist. The hand-off views were built and every
read-back check passed, with the Liberty model within 0.023 ns (slow) and
0.022 ns (fast) of the block's own port timing.

A second whole run with ``--record`` and a ``--release`` run were started
on the same database, and the project's checks were started again; the
machine was replaced before they ended, so none of them has a result, and
the database of T11 was lost with it. The release run of
runs/release_1.0.rst rebuilds the block from a clean checkout instead.
