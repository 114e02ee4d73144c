============================================
Run P3: placement of commit 1bdf3b6 (D = 24)
============================================

1 Run
=====

P3 is the flow of ``make ci`` from a clean clone of commit 1bdf3b6 with
``NUM_CORES = 8``: synthesis, floorplan, macros, pins, power grid, region,
global placement, scan stitching, repair_design, repair_timing and detailed
placement. The stages took 56, 8, 2, 1, 3, 2, 80, 1, 145, 116 and 62 seconds.
The report excerpts are in ``p3/`` and the picture is ``placed.png``. The
floorplan and scan check and ``signoff run --early`` both passed on this
database (lock, sdc, constrained and exceptions, SIGNOFF PARTIAL). The same
flow from a clean clone of commit 2cc8bba, whose flow files equal 1bdf3b6's,
gave the same timing to the picosecond, so the pinned thread count makes the
run repeat.

2 Results
=========

Table 1 gives the main figures of ``p3/``.

.. list-table:: Table 1. P3 figures
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells after synthesis, without buffers and ties
     - 66,248 (10,989 flip-flops)
   * - Core and die
     - 2327.52 x 1663.20 um, die 2347.68 x 1685.88 um
   * - Starting utilisation, aspect
     - 52.00%, 1.399
   * - Placed cell area, utilisation
     - 1,346,631 um2, 54.04%
   * - Scan chains
     - 8 chains of 1,373 or 1,374 flip-flops
   * - Slow setup WNS, TNS
     - -1.397 ns, -1,537 ns
   * - Fast setup WNS
     - +2.637 ns
   * - Hold WNS, slow and fast
     - -0.703 ns, -0.292 ns

The synthesised count is 2,294 cells above run S2 because the RTL timing
changes of commit 96bb094 added registers and copies of control flip-flops.
The outline grew with it, from 2313.12 x 1651.86 um to the figures above.

3 Claim loop
============

The worst path of the block is the claim loop of the down table, from the
min tree's one-hot select register through the held-score read, the 16-bit
compare and the write-enable fan-out:

::

   Startpoint: u_assoc/best_down_select[10]$_DFF_P_
   Endpoint: u_assoc/u_claim_down/entry_partner_b[2][20]$_DFFE_PP_
   slow   claim-table endpoints: worst slack   -1.397 ns
   fast   claim-table endpoints: worst slack    3.784 ns

The loop carries no exception and no added state. Its slack at the slow
corner is 1.4 ns short of the period, and the goal at this stage (placed WNS
no worse than -0.375 ns, 5% of the period) is not met.

4 Diagnosis and next fix
========================

The claim tables sit in an exclusive region of density 0.45, which spreads
each table's 24 entries of 29 bits over a wide area, so the select and the
write enable travel far. The region's density is the first thing to raise,
once the legaliser's room for repair buffers (DPL-0017 at 0.55 in run P2) is
kept by a larger region instead of a lower density. Timing-driven global
placement is off, and repair_timing stops with RSZ-0062 on these paths.
Hold misses are on the macro inputs and are left to the repair after the
clock tree. Global routing, congestion and the layout's DRC were not run.
