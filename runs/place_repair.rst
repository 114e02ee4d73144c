==============================================
Runs P1 and P2: repair and region at placement
==============================================

1 P1: repair that did not converge
==================================

The first placement of the D = 24 netlist ran repair_design and repair_timing
in one stage. After repair_design the slow-corner WNS was -7.1 ns on 18,381
endpoints, and repair_timing had not left iteration 0 after four minutes, so
the run was stopped. The worst paths were fan-out trees of sg13g2_buf_1 built
by repair_design, about 0.7 to 1.2 ns a stage, on the peak FIFO's write
selects and on scan_en (12,380 loads):

::

      8    0.216    1.247    5.518 ^ u_writer/fanout13734/X (sg13g2_buf_1)
      3    0.101    1.146    6.664 v u_writer/_08655_/Y (sg13g2_inv_1)
   ...                            -6.686   slack (VIOLATED)

Repair was split into two stages (3_3_repair_design and 3_4_repair_timing),
each saving its database. repair_timing then upsized those buffers and
converged in six minutes to -0.62 ns before detailed placement.

2 P1 to P2: placed design worse than the repaired one
=====================================================

After detailed placement WNS fell from -0.62 to -2.02 ns. Two causes were
found in the paths and the legaliser's report:

- scan_en reached every scan flip-flop through a buf_1 tree, 8.78 ns after the
  edge against 6.76 ns required (input delay 3.75 ns). Shift runs at 40 ns, so
  the implementation constraints give scan_en a five-cycle setup path, with its
  hold on the launch edge. The sign-off modes hold scan_en by case analysis and
  do not carry this exception.
- The claim-loop region was inclusive, so global placement left other cells
  inside it and the legaliser pushed them out, 307 of them by more than 50 um.
  The region is now exclusive, cells still inside before legalisation join its
  group, and its density is 0.45, since 0.60 and 0.55 left no room for the
  3,400 cells that repair adds (DPL-0017).

The table compares the two runs (slow corner, placement parasitics, ideal
clocks).

.. list-table:: Table 1. Placement before and after
   :header-rows: 1

   * - Run
     - Region
     - WNS (ns)
     - TNS (ns)
     - Largest displacement
   * - P1
     - inclusive, 0.50
     - -2.023
     - -2574
     - 328 um
   * - P2
     - exclusive, buffers joined
     - -0.963
     - -505
     - 306 um

Both runs used the RTL of the working tree between commits 759ec44 and
96bb094, so the cell counts differ slightly from run S2. Hold (-0.70 ns at the
slow corner, on the macro inputs) is left to the repair after the clock tree.
Global routing was not run.
