=====================================================
Run P5: last-gasp repair from a clean clone (4cd2d90)
=====================================================

Run P5 repeats the settings that gave -1.21 ns in the working tree after run P3,
now from clean clones of commit 4cd2d90: repair_timing with its last-gasp moves,
no hold margin before the clock tree, and the claim-loop region at a density of
0.65. Two clones built with 6 and with 2 threads gave identical figures, so the
result does not depend on the thread count.

Table 1 compares it with run P3 (slow corner, placement parasitics, ideal
clocks).

.. list-table:: Table 1. Runs P3 and P5
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Claim-table endpoints (ns)
     - Hold slow / fast (ns)
     - Utilisation
   * - P3
     - -1.397
     - -1,537
     - 
     - -0.703 / -0.292
     - 54.04 %
   * - P5
     - -1.213
     - -742
     - -0.915
     - -0.703 / -0.292
     - 54.05 %

repair_timing ended at iteration 2400 still on one endpoint:

::

   final |  51 |  873 |  136 |  0 |  89 |  +0.2% |  -1.268 |  -95.7 |  -625.6 |  1808 | u_assoc/g_lane\[2\].u_lane/const_amplitude\[8\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst endpoints by unit after detailed placement were the CFAR refinement
(-1.213 ns, measure_product_low to refined_snr, 5.3 ns of arithmetic and a
2.5 ns fan-out tree), the lanes' constant read (-1.191 ns, a one-hot select
driving a 24:1 read of the constant register file across the region edge), the
peak FIFO's write selection (-0.988 ns) and the down claim table (-0.915 ns,
select fan-out 1.3 ns, read and 16-bit ripple compare 2.5 ns, write-enable tree
2 ns). Repair settings cannot close these. Each needs a change of structure in
the RTL, which follows in the next runs. Hold is for the repair after the clock
tree. Global routing was not run.
