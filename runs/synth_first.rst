=======================================
Run S1 and S2: first syntheses, depth D
=======================================

1 Purpose
=========

The peak-list depth D is set once from the first synthesis, to the legal value
(24 to 40) whose logic-cell count comes nearest the specification's estimate of
33,000 cells. Cells are counted without buffers and tie cells, with flip-flops
included, by ``flow/scripts/count_cells.tcl``.

2 Runs
======

Both runs synthesised the RTL of commit 759ec44 with the flow's settings
(ORFS Yosys with the slang front end, ``SYNTH_HIERARCHICAL = 1``,
``ABC_AREA = 1``, mapped against slow_1p08V_125C). The table gives the counts of
``build/pts/reports/synth_cells.txt``.

.. list-table:: Table 1. Synthesis counts
   :header-rows: 1

   * - Run
     - D
     - Logic cells
     - Flip-flops
     - Buffers
     - Tied pins
     - Cell area without buffers (um2)
   * - S1
     - 32
     - 73,919
     - 12,359
     - 8,047
     - 14,054
     - 1,150,645
   * - S2
     - 24
     - 63,954
     - 10,735
     - 6,374
     - 12,432
     - 995,578

The eight macros add 745,444 um2 in both runs.

3 Diagnosis
===========

The count at D = 32 is 2.2 times the estimate, and it falls by about 1,250
cells for each unit of D, against about 600 in the size model. The largest
units at D = 32 were the association control with its two register files and
the parallel window and gate compares (23,086 cells with buffers), the CFAR
(13,027), the peak FIFO (9,306), each claim table (about 5,900) and each lane
(2,610). By the slope, about 34,000 cells do not depend on D at all, so no
legal D reaches 33,000.

4 Decision
==========

D = 24 is the legal value nearest 33,000 and is now the default of
``rtl/pts.sv`` and ``flow/config.mk``. The bench cases were regenerated at
D = 24. The size stays an open item: the synthesised count is within the
specification's ceiling of 66,000 cells, but the area sets a larger outline
than the plan's 2,050 by 1,465 um, and area reductions in the association
control and the CFAR are the next RTL work.
