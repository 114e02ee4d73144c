===========================================================
Run R1.1.2: clean-clone run of commit 3577157 through sign-off
===========================================================

1 Run
=====

The run took a clean clone of commit 3577157 (the flow of runs K21 and D1,
runs/clock_rc.rst, with the ECO stage of commits 2492c97 and eec8ee1) and
started::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=14

at 16:57 UTC on 2026-12-24, in a build folder that held a copy of run K21's
stage databases. A stage is skipped when the sums of its inputs, settings
and command equal those of its last run, so synthesis ran again (its
netlist carries the checkout's path), floorplan and region ran again and
gave the same databases, macro and pin placement, supply grid and
placement were skipped, and every stage from the tree stage on ran, since
the tree stage's script had changed. It was meant as a candidate for a
release after 1.1; section 6 says where it stands.

.. list-table:: Table 1. Stages that ran
   :header-rows: 1

   * - Stage
     - Time (s)
   * - 1_synth
     - 71
   * - 2_1_floorplan, 2_5_region
     - 10
   * - 4_1_cts
     - 278
   * - 4_2_balance
     - 544
   * - 5_1_grt (fresh route)
     - 165
   * - 5_2_fill
     - 60
   * - 5_3_drt
     - 1,586
   * - 5_4_eco
     - 4,557
   * - 6_final and GDS
     - 171
   * - signoff run
     - 3,112 (drc 3,052)

2 Tree and global route
=======================

The tree stage's reports equal K21's (cts_clock.txt, cts_timing.txt and
cts_cells.txt compared with diff), and so does the balance stage's
balance.txt; the databases differ in bytes only. The global-route stage
routed the block afresh with 0 overflow (7,147,180 um). Setup at the slow
corner was -0.385 ns (TNS -4.289 ns), hold +0.063 / +0.030 ns.
make check-clock-tree on this database with the fitted clock RC
(clock_rc/r112_grt_clock_*.txt) read 0.307 ns slow and 0.175 ns fast (port
registers 0.139 / 0.094 ns), insertion delay 1.690 ns.

3 Detailed route
================

Detailed route ended with 0 markers after 12 passes in 1,586 s (release
1.1: 1,728 s; R1.1.1: 30 passes, 9,708 s). Markers after passes 0 to 11:
28,311, 7,908, 7,380, 381, 223, 96, 21, 9, 9, 1, 1, 0.

4 ECO stage
===========

The ECO stage ran four rounds, three of them with edits, in 4,557 s
(release_1.1.2/eco_figures.txt and eco_steps.txt). Round 1's extraction
read setup -0.530 ns at the slow corner (TNS -3.678 ns), hold -0.023 /
-0.043 ns, 12 slew, 3 capacitance and 2 fanout misses, 72 ports without a
buffer and 59 antenna nets, and a clock spread of 0.354 ns slow and 0.207 ns
fast. Its sizing on the extraction made 42 buffers stronger and 49 weaker
and left the spread at 0.358 / 0.210 ns before the round's route; round 2's
made 29 stronger and 18 weaker, at 0.360 / 0.210 ns. One detour buffer was
placed in round 1 (on net30988, driven by place30989). Rounds 3 and 4 read
setup +0.218 ns, hold +0.036 / +0.020 ns and no electrical miss, and the
router ended every round with 0 markers.

u_peak_list_b's clock pin went back and forth. In round 1 its offset read
0.204 ns, below the low end of 0.22 ns that the flow keeps inside the
window, so the pin was moved one level up; in round 2 it read 0.457 ns and
was moved one level down again. Round 3 only repairs, and the offset ended
at 0.199 ns. A move by one level shifts the offset by about 0.25 ns here,
more than the window of 0.18 ns between the flow's bounds, so the rule can
swing; it needs to move a pin back only when the offset lies outside the
window itself, or to keep a pin that it has moved.

5 Sign-off
==========

The sign-off run gave::

    SIGNOFF PASS pts: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

and wrote its 14 figures to runs/signoff.csv (release_1.1.2/
signoff_record_run.txt has the group lines). Against release 1.1
(runs/release_1.1.rst):

.. list-table:: Table 2. Sign-off figures, R1.1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - R1.1.2
   * - setup, func, slow / typical / fast (ns)
     - +0.069 / +2.278 / +3.006
     - +0.218 / +2.316 / +2.822
   * - hold, func, slow / typical / fast (ns)
     - +0.095 / +0.060 / +0.024
     - +0.036 / +0.029 / +0.020
   * - hold, shift, slow / typical / fast (ns)
     - +0.223 / +0.125 / +0.061
     - +0.198 / +0.122 / +0.056
   * - power_mw, workload, typical (estimate, typical-only model)
     - 85.0
     - 84.42
   * - clock_power_mw (same)
     - 21.9
     - 21.49
   * - clock pin slew, typical (ps)
     - 137.1
     - 147.6 (limit 150)
   * - cell area (um2)
     - 1,422,444
     - 1,420,692
   * - static IR drop (estimate, ideal sources)
     - 0.16%
     - 0.27% (3.26 mV)
   * - router markers, deck markers
     - 0, 0
     - 0, 0

The project's clock-tree check on sign-off's extraction
(release_1.1.2/clock_tree_*.txt) failed on three bounds:

.. list-table:: Table 3. Clock tree on sign-off's extraction
   :header-rows: 1

   * - Figure
     - Release 1.1
     - R1.1.2
   * - spread, all registers, slow / fast (ns)
     - 0.393 / 0.171
     - 0.360 / 0.210
   * - spread, port registers, slow / fast (ns)
     - 0.172 / 0.106
     - 0.131 / 0.128
   * - insertion delay, slow (ns)
     - 1.643
     - 1.641
   * - macro offsets, slow (ns)
     - 0.294 to 0.410
     - 0.199 to 0.353
   * - sg13g2_buf_16 / buf_8 / buf_4 / buf_2
     - 77 / 442 / 743 / 427
     - 74 / 454 / 542 / 613
   * - delay cells on macro inputs
     - 571
     - 614
   * - routed clock wire (mm)
     - 243.9
     - 239.9

The latest registers, at 1.813 ns slow, are the eight of one CFAR leaf
(u_cfar/clocktree_26935358, sg13g2_buf_8); above it the CFAR's gate buffer
drives a net of 1,853 um, and the sg13g2_buf_16 at its far end takes
0.41 ns. The earliest register (1.454 ns) is the one load of an
sg13g2_buf_2 leaf in u_assoc/u_min_tree, and the next leaves follow within
0.03 ns. Two probes on the ECO stage's first extraction, in place and not
committed, gained nothing: making stronger every leaf whose registers all
lie late and weaker every one whose registers all lie early moved the slow
spread from 0.354 to 0.355 ns, and allowing sg13g2_buf_1 leaves (264 taken)
made it 0.369 ns, since the weaker leaves unload their parents.

The project's own checks then ran in make signoff on the routed netlist and
sign-off's extraction. The floorplan check, the four-state reset simulation
on the RTL and on the routed netlist, the scan shift through all eight
chains (363 s), the claim-loop report, the current-density check and the
peak-list check passed, and each failed on its bad input. The claim loop has
+0.218 ns slack at the slow corner (constant table; up +0.485, down
+0.403 ns) and at least +4.654 ns at the fast corner, with no exception on
the loop. The hand-off views were written and their check passed (abstract,
supply, Liberty and netlist; GDS with nothing on TopMetal2), and it failed on
its bad inputs. make signoff exited with 2 because the clock-tree check
failed on its bounds (Table 3); that check also failed on its bad input.

6 Where it stands
=================

R1.1.2 is the first run of the flow after release 1.1 with SIGNOFF PASS,
but it is not a release: the clock-tree check misses the skew budget at
both corners and one macro offset by 0.001 ns, the fast-corner spread is
worse than release 1.1's, and no --release run or tag was made. Release 1.1
(tag v1.1) stays the signed-off release. The run's record (runs/signoff.csv)
is committed, so that a --release run of this flow compares against it.
Next for the tree: bound the CFAR's top net as the lower levels are bounded,
and keep the ECO stage from moving a macro's clock pin back.
