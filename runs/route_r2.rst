==========================================================
Run R2: the frozen RTL to GDS and the whole sign-off run
==========================================================

1 Run
=====

R2 takes the frozen RTL (commit 65aff37) through the flow of commit 37cacba,
from synthesis to GDS, with ``NUM_CORES = 6``, and then runs ``make signoff``.
The placement is that of run P8 (slow setup WNS +0.011 ns with ideal clocks).
The stages after placement are those of run R1, whose record describes them.
Table 1 gives their time and peak memory.

.. list-table:: Table 1. Stages of R2
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - 4_1_cts
     - 91
     - 1.1
   * - 5_1_grt
     - 269
     - 2.3
   * - 5_2_fill
     - 71
     - 1.5
   * - 5_3_drt, passes 0 to 8
     - 2,375
     - 5.5
   * - 6_final
     - 120
     - 1.7
   * - GDS (KLayout)
     - 15
     -

2 Clock tree and global route
=============================

Table 2 gives the slack after the tree and its repair, from
``reports/cts_timing.txt``, and after global route, from
``reports/grt_timing.txt``. Repair after the tree added 1,289 hold buffers,
and 75 more after global route. The tree had a mean insertion delay of
2.316 ns at the slow corner, with register arrivals from 2.006 to 2.969 ns.

.. list-table:: Table 2. Slack after the tree and after global route
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS (ns)
     - Slow hold WNS (ns)
     - Fast setup WNS (ns)
     - Fast hold WNS (ns)
   * - Tree, before repair
     - -0.344 / -0.7
     - -0.862
     - +2.678
     - -0.400
   * - Tree, after repair
     - +0.018 / 0
     - -0.002
     - +2.694
     - -0.020
   * - Global route, after hold and antenna repair
     - -0.499 / -7.8
     - +0.054
     - +2.747
     - +0.030

Global route ended with no overflow at the adjustments of run R1 (0.65 on
Metal2, 0.15 on Metal3, none above), with usage of 50.5% on Metal2, 41.1% on
Metal3, 13.9% on Metal4, 10.3% on Metal5 and 6.1% on TopMetal1. Antenna repair
inserted 270 jumpers and 37 diodes beside the 1,112 diodes at the macros.

A try with Metal4 blocked over every macro, so that the router would not need
the gaps between the macros' supply stripes, and 0.10 above Metal3, did not
converge: global route was still removing overflow in its 33rd extra pass
when it was stopped. That approach needs wider channels or a different
crossing of the macro columns, and was left for the next floorplan.

3 Detailed route
================

The router's markers fell by pass as table 3 shows. The restructured netlist
and the timing-driven placement routed with less than half of run R1's
markers, but the route still did not converge in nine passes.

.. list-table:: Table 3. Router markers by pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - R1
     - 33,170
     - 12,615
     - 14,631
     - 6,013
     - 5,490
     - 5,130
     - 4,957
     - 4,800
     - 4,478
   * - R2
     - 31,287
     - 9,586
     - 10,116
     - 3,111
     - 2,657
     - 2,516
     - 2,351
     - 2,242
     - 2,035

Of the 2,035 markers left, 2,017 lie inside a macro's outline, on Metal4
(1,225), Metal5 (556), TopMetal1 (161), Via4 (78) and TopVia1 (11). The cause
is the one found in run R1: global route counts tracks between the macros'
Metal4 supply stripes that the router cannot use. 78 nets remained over the
antenna ratio, since no antenna round follows the router.

Table 4 gives the routed design from ``reports/final_*.txt``, timed with one
nominal extraction for both corners.

.. list-table:: Table 4. Routed design, nominal extraction
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS / TNS (ns)
     - -0.496 / -5.3
     - +2.724 / 0
   * - Hold WNS / TNS (ns)
     - -0.074 / -0.31
     - -0.024 / -0.13
   * - Claim-table endpoints, worst setup slack (ns)
     - +0.334
     - +4.440
   * - Mean clock arrival (ns)
     - 2.067
     - 0.973
   * - Register latency range, skew (ns)
     - 1.653 to 2.386, 0.732
     -

The claim loop closes after routing at both corners. Its worst path runs from
the min tree's score register u_assoc/u_min_tree/best_score[7] into the down
table.

4 Sign-off
==========

The whole run was ``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` with the
routed netlist and its extraction given to the project's checks, which ran
``signoff run signoff/pts.toml -j 6 --out build/signoff/pts --record``, every
group in modes func and shift at the slow, typical and fast corners, and then
make check-floorplan and make project-checks. ``runs/signoff.csv`` is the
record that this run wrote. The sign-off part took about 56 minutes. Its last
line was:

::

   SIGNOFF FAIL pts (not signed off): 21 passed; failed: rtl, routing,
   antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

No ``signoff/pending`` existed in the run's checkout, so the verdict counts no
open item. The rows were written afterwards from the run's report, one for
each failed item, and Table 5 gives their figures. Whether they cover every
miss, which would make the verdict SIGNOFF OPEN, was not checked by a second
whole run.

.. list-table:: Table 5. Failed checks of R2
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup func slow -0.974 ns on 93 endpoints (TNS -25.1 ns), worst
       u_status/status_valid to u_assoc/fetch_pointer[5]; hold -0.049 ns
       slow, -0.017 ns typical, -0.030 ns fast on up to 30 endpoints
   * - clocks
     - clock slew 205.9 ps against 150 ps at the typical corner on 3 pins
   * - electrical
     - 67 slew and 26 capacitance misses at the slow corner, 7 clock buffers
       with a fanout of 32, 72 ports without a buffer
   * - routing
     - 1,977 markers and 334 shorts, 99% inside the macros' outlines
   * - antenna
     - 78 nets, worst ratio 311.6 against 200
   * - drc
     - 400 markers in eight rules (M5.b 109, TM1.b 107, M4.b 93)
   * - lvs
     - 2 shorts, one of them VDD with VSS at u_accept/_1022__9
   * - rtl
     - m_axis_tuser[0] and 2,010 registers not proved, with 1,565 RTL
       registers unmatched by name

The tool's lines for the worst items:

::

   FAIL  slack        25 of 30 items passed, 252 s
           fail setup/func/slow_1p08V_125C: -0.97384 ns (at least 0),
           u_status/status_valid$_SDFF_PP0_/Q to
           u_assoc/fetch_pointer[5]$_SDFFE_PP0P_/D; 93 of 22973 endpoints
           miss, by 25.07 ns in all
   FAIL  lvs          9 of 10 items passed, 900 s
           fail shorts: 2 shorts: VDD [u_accept/_1022__9/VDD (2002.08, 1661.31)]
           with VSS ...
   FAIL  rtl          4 of 6 items passed, 1842 s
           fail outputs: 1 of 71 outputs differ from the RTL: m_axis_tuser[0]

Lock, design, size, bench, structure, placement, equiv, coverage, grid,
crossings, macros, parasitics, corners, exceptions, constrained, sdc, power,
gatesim, ir, mutants and goals passed. The bench passes on the synthesised and
the final netlists (gatesim), and the final netlist equals the synthesised one
(equiv), so the rtl miss lies between the RTL and the synthesised register
names and has not been explained yet. Table 6 gives the passing figures of
the run, from its report.

.. list-table:: Table 6. Figures of the sign-off run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack func, typical and fast (ns)
     - +2.275, +2.732
   * - Setup slack shift, slow (ns)
     - +31.526
   * - Clock arrival func, slow / typical / fast (ns)
     - 2.121 / 1.365 / 0.946
   * - Clock skew, port skew (ns)
     - 0.521, 0.292
   * - Utilisation
     - 57.7%
   * - Power, func workload (mW)
     - 128.5
   * - Static IR drop
     - 0.24% (2.9 mV)
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants, all and control
     - 86.7%, 85.0%

Table 7 gives the project's own checks, which make signoff ran after the
sign-off command on the routed netlist (6_final.v) and the flow's extraction
(6_final.spef). Each also ran on its bad input and failed there as it must.

.. list-table:: Table 7. Project checks of R2
   :header-rows: 1

   * - Check
     - Result on the routed block
     - Bad input
   * - check-floorplan
     - all targets met
     - swapped pin order and wrong aspect fail
   * - check-reset-x (RTL) and check-reset-x-netlist
     - four runs pass on each, control outputs known from the third reset
       edge, s_axis_tready within eight edges, words after reset exact
     - port reset held low fails (RTL), lane gate without its reset term
       fails (netlist)
   * - check-scan-shift
     - 8 chains of 1,400 flip-flops shift exactly, 11,200 flip-flops on
       chains (391 s)
     - a chain report off by one and scan_en changed 20 ns before an edge
       fail
   * - check-claim-loop
     - worst +0.334 ns slow and +4.440 ns fast, entry to entry +2.519 ns and
       +5.331 ns, worst hold +0.648 and +0.241 ns; proof holds
     - a multicycle path on the entries fails
   * - check-current-density
     - worst 0.364 of the limit (VDD Metal1 rail), every via layer at or
       below 0.043
     - a rail at 1.14 times its limit fails

The current-density figures rest on the supply currents that this run's ir
check wrote. The Metal4 supply inside the macros is not in the DEF and is
judged at the layer's minimum width, which is pessimistic.


5 Not done
==========

- A route that converges, which needs a new crossing of the macro columns:
  wider channels at the spine, or routing over the macros kept off Metal4.
- The ECO stage for the last setup, hold, slew and capacitance misses, buffers
  at the ports, and an antenna round after detailed routing.
- The split of the clock loads over the fanout limit after the tree, and a
  tree that balances the gated subtrees against the ungated registers.
- The register matching of the rtl check.

