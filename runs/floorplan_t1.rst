=====================================================
Runs T1 to T11: stream pins above the spine
=====================================================

1 Cause
=======

Runs R1 and R2 left about 2,000 router markers, 99% of them inside the
macros' outlines. Both stream spans stood above the macro columns (2% to 48%
and 52% to 98% of the north edge), so the nets from the pin registers ran
over the macros. Over a macro, Metal4 holds the macro's 2.81 um supply
stripes with obstructions between them, and global route counted the tracks
in the 0.26 um slivers that are left. Commit c33a5fd moves both spans above
the spine (37% to 49% and 51% to 63%), blocks Metal4 over each macro and its
halo, fences the output unit's merge, settle and skid logic in the spine, and
moves each macro pin's single partner cell beside its pin.

2 Trials
========

The trials were made in working trees with 4 threads (6 for detailed route),
and T4 on the flow of commit f5e48e0. Table 1 gives what each decided.

.. list-table:: Table 1. Floorplan trials
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - Floorplan
     - Outcome
   * - T1
     - output logic fenced alone
     - Timing-driven global placement stopped with
       ``[CRITICAL RSZ-2008] buffering pin u_status/status_valid$_SDFF_PP0_/Q:
       wire step options empty``, with and without the Metal4 blockage, and
       with status_valid set dont_touch.
   * - T2
     - no output fence
     - Placed +0.142 ns slow. After the tree, a clock gate's enable
       (u_peak_list_b/u_clock_gate) missed by 1.907 ns, and setup repair left
       a chain of about 60 single-strength buffers on a side branch, so the
       tree stage ended at -1.251 ns. Global route: no overflow after two
       extra iterations, 6,877,108 um.
   * - T3
     - output logic fenced with u_status and u_accept (commit c33a5fd)
     - Placement passed. Tree stage -0.061 ns slow after repair, the worst
       path a peak-list clock gate's enable. Global route: no overflow,
       then -0.355 ns slow on the claim loop of the down table, whose score
       fan-out was built of single-strength buffers (2.7 ns).
   * - T4
     - T3 with the RTL's register names kept, the clock tree of commit
       a3c1d29 and setup repair after the tree with a 0.4 ns margin
       (commit f5e48e0), per-corner RC of sign-off's extraction
     - Placed +0.486 ns slow (11,333 flip-flops). Tree stage +0.319 ns slow
       setup, hold -0.002 ns slow and -0.007 ns fast. Global route: no
       overflow, -0.454 ns slow with the per-corner RC (CFAR trail sums).
       Detailed route was stopped after pass 6 (below).
   * - T5
     - T4 with Metal5 and TopMetal1 blocked over the macros as well
       (commit 6323551)
     - Placed +0.395 ns slow. The tree stage ended at -0.392 ns, on a chain
       of 21 single-strength rebuffer cells that setup repair had left on a
       side branch of u_assoc's issue logic. Removing chains of four or more
       and repairing again without buffering gave +0.390 ns on the same
       placement (commit 4e21de4). Global route did not converge: overflow
       after 50 extra iterations, 6,041 gcell overflows at a quick look, on
       Metal2 over the macros and at the channels' mouths.
   * - T6
     - T5 with the channel rows cut (commit d5b505a) and synthesis without
       keep on every register (047eb1e)
     - A placement blockage over the channels made global placement diverge
       (GPL-0305), because it counted every blockage into each region's
       fixed area; the rows are cut instead. Tree stage +0.148 ns slow.
       Global route did not converge (4,987 overflows at a quick look, 42
       extra iterations when stopped): the CFAR's OR merge of one column's
       read data stood beside the macros (u_cfar/_16880_ at x 93.6 um).
   * - T7
     - T6 with such merge cells at the spine's edge (commit 4c66e80)
     - 271 cells moved. Tree stage +0.059 ns slow. Global route still did not
       converge (3,087 overflows at a quick look), on the spectrum write
       data and other nets that reach two buffers of one column.
   * - T8
     - T7 with a repeater at each channel mouth for such nets (commit
       3c903d2)
     - 477 repeaters. Placed +0.102 ns slow. The floorplan check failed on
       two macro pin partners 67 um from their pins, at the macros' last
       pins beside the spine, where the merge cells and repeaters stood.
       They now stand 20 um further into the spine, and the check passes on
       that placement (worst partner 43.6 um, placed +0.102 ns slow), which
       was not taken to global route in this session.
   * - F1
     - T8 with Metal4 alone blocked, for comparison, without the 20 um
       inset
     - Global route: no overflow, -0.454 ns slow setup, hold +0.093 ns slow
       and +0.031 ns fast after repair, TopMetal1 at 4.77% of its resource.
       Not taken further.
   * - T8 (route)
     - T8 (commit eb8a73d) taken to global route
     - No overflow after 30 extra iterations. Hold at the fast corner was
       -1.215 ns on 535 endpoints before repair, and hold repair was
       stopped after about 50 minutes still at -0.675 ns. Cause in section
       5.
   * - T9
     - T8 with the tree's cells moved to their loads' side of a macro, and
       a cell with loads on both sides moved to the spine
     - Tree stage only: 2 clock gates and 415 tree buffers moved; the
       registers' clock arrivals spread by 1.084 ns at the slow corner
       (u_spectrum_b_down 1.084 ns, u_spectrum_a_down 0.923 ns), against
       0.512 ns before, because the branches sent to the spine reached back
       across the whole column. Not taken further.
   * - T10
     - T9 without the moves to the spine
     - Tree stage +0.057 ns slow, hold +0.074 ns, spread 0.512 ns. Global
       route: no overflow, hold -0.965 ns fast on 171 endpoints before
       repair (TNS -17.3 ns), and -1.873 ns slow setup and -0.142 ns slow
       hold after the stage's hold repair (861 s).
   * - T11
     - T10 with Metal4 and Metal5 blocked over the macros and TopMetal1
       open
     - Global route: no overflow, hold -0.107 ns fast on 102 endpoints
       before repair, and -0.521 ns slow setup (TNS -5.6 ns), hold +0.157
       ns slow and +0.030 ns fast after repair (383 s). Taken to detailed
       route (record of run T11).

The global route of T3 used 50.0% of Metal2, 38.7% of Metal3 and 14.5% of
Metal4 after the layer adjustments, with no overflow on any layer.

3 Detailed route of T4
======================

The router's marker counts after passes 0 to 6 were 30,860, 9,828, 9,600,
2,961, 2,711, 2,645 and 2,586, the same slow decline as in R2, so the run was
stopped. Of the 2,645 markers reported after pass 5, 2,505 lay inside the
outlines of the spectrum macros and 2,157 of those over the two
constant-segment macros, mostly shorts and spacing on TopMetal1 (1,136),
Metal5 (677) and Metal4 (613).

.. code-block:: text

   violation type: Short
       srcs: obstruction:  net:spectrum_write_data\[5\]
       bbox = (65.6600, 1079.2550) - (65.8600, 1102.6000) on Layer Metal4

The global route of T4 had no guide on Metal4 over a macro, but 599 on
TopMetal1 and 11 on Metal5. They belong to buses shared by the buffers of one
column (the spectrum write data, for example) whose Steiner trees joined the
channels across the macros. Their via stacks from the channels up to
TopMetal1 and the wires between the macro straps are where the markers lie.
Commit 6323551 therefore blocks Metal5 and TopMetal1 over the macros as well,
so that such a net joins its channels through the spine (run T5).

4 Clock branches round the macros (T8 to T11)
=============================================

With Metal4, Metal5 and TopMetal1 all blocked over the macros, the global
route of T8 converged, but fast-corner hold fell to -1.215 ns. The worst
paths were scan hops into the spectrum buffers' capture registers, whose
clock came late: in the gated subtree of u_spectrum_b_const the net from
clkbuf_1_1_0 to clkbuf_1_1_1 had 0.271 pF and 0.278 ns of wire, and the net
from clkbuf_3_7_1 to clkbuf_5_29_0 0.361 pF and 0.445 ns, at the fast corner.
The tree builder had put the second buffer of each branch pair in the channel
above the macro (y 1183 um), while all its registers stand along the macro's
pin edge below it (y 970 to 996 um); with no layer left to cross the macro,
global route took each such net round the 784 um macro. In the subtrees of
the two down-segment buffers a few capture registers stand above the macro
(u_spectrum_b_down/read_data[56] at y 1404 um, for example), so those trees
have loads on both sides.

The tree stage now moves a clock gate, and then each tree buffer in passes
up the tree, to the row just outside a macro on the side of most of its loads
(commit of this record, cts.tcl). That left branches whose loads lie on both
sides (T10: -0.965 ns hold before repair, -1.873 ns setup after), and sending
those to the spine spread the arrivals (T9). TopMetal1 is therefore left open
over the macros (T11), so that such a branch crosses upright, while Metal4
and Metal5 stay blocked so that the column buses keep to the spine.

5 Not checked
=============

No trial other than T11 was taken through sign-off. T1 and T2 were stopped
at the stage given in Table 1, T4 during detailed route, T5 to T7 and T8
during global route, T9 after the tree stage, and T10 and F1 after global
route. The quick looks at congestion are global
routes with congestion allowed and three iterations, on the tree stage's
database of each run.
