=========================================================
Runs P6 to P8: restructured RTL and timing-driven placement
=========================================================

Runs P6 to P8 place the RTL of commits d92946d and 65aff37, which answer the
four causes found in run P5:

- Each claim entry compares the claim score with its own stored score, so the
  shared 24:1 read and the enable tree over all entries leave the loop.
- The lanes' constant word is registered beside the constant register file.
- The peak FIFO takes its write enables from one-hot slot registers.
- The CFAR threshold and the candidate selection get their own stages.

Synthesis gives 68,251 logic cells (11,200 flip-flops), 2,003 more than run
P5. The bench figures are unchanged at 768 cycles per pixel and 522 cycles of
latency.

1 Placement settings
====================

Run P6 used the placement of run P5. Its worst paths were no longer logic depth
but weak drivers on long nets that cross the claim-loop region's edge, for
example a one-hot lane select driving a 24:1 read:

::

     4    0.20    1.04    0.80    1.16 v u_assoc/fanout19259/X (sg13g2_buf_1)
     8    0.22    1.15    1.38    2.54 v u_assoc/fanout19258/X (sg13g2_buf_1)
     1    0.10    1.94    1.96    6.38 v u_assoc/_23527_/Y (sg13g2_nand4_1)
                                 -0.48   slack (VIOLATED)

Two answers were tried on the same netlist. Run P7 widened the region to the
whole association, so that the selects and the constant gate sit with the
lanes. Run P8 kept the region and made global placement timing-driven. Table 1
gives the results (slow corner, placement parasitics, ideal clocks).

.. list-table:: Table 1. Runs P5 to P8
   :header-rows: 1

   * - Run
     - RTL
     - Placement
     - WNS (ns)
     - TNS (ns)
     - Claim-table endpoints (ns)
     - Global placement and repair (s)
   * - P5
     - 4cd2d90
     - region of claim tables, min tree and lanes
     - -1.213
     - -742
     - -0.915
     - 77 + 288
   * - P6
     - 65aff37
     - as P5
     - -0.519
     - -6.2
     - -0.10
     - 75 + 272
   * - P7
     - 65aff37
     - region of the whole association
     - -0.563
     - -5.3
     - 
     - 
   * - P8
     - 65aff37
     - as P5, timing-driven global placement
     - +0.011
     - 0
     - +0.305
     - 303 + 67

Run P8's settings are those of commit 3ce72dd. The worst slack of every unit
after run P8 lies between +0.011 ns (association, constant gate) and +3.7 ns
(configuration). The claim loop's worst path now runs from the min tree's
score register through its fan-out to the entry comparators (1.27 ns clock to
Q into 0.25 pF, then 1.6 ns of buffers), with +0.305 ns at the slow corner and
+4.362 ns at the fast corner. Hold (-0.694 ns slow, -0.288 ns fast, on the
macro inputs) is left to the repair after the clock tree. Global routing was
not run on this netlist.
