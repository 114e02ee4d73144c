=========================================
Release 1.0: make signoff from a clean clone
=========================================

1 Run
=====

The release run took a clean clone of commit 1509962 into an empty build
folder and ran the whole flow and ``make signoff`` on it::

    make NUM_CORES=8 build/pts/5_1_grt.odb
    make NUM_CORES=14 signoff SIGNOFF_ARGS=--record

The thread counts are those of run T11 (8 up to global route, 14 from
detailed route on). ``--record`` wrote runs/signoff.csv, which until then held
run R2's figures, so the run's own record check had nothing to compare
(N/A). The file was committed as e230b4f, and the clone was brought to that
commit for the ``--release`` run of section 5. The commits after 1509962
change only records and documents: runs/, README.md and doc/; no file that
the flow, the bench or sign-off reads, apart from runs/signoff.csv.

The run started at 19:29 and ``make signoff`` ended with exit 0 at 21:50
(UTC, 2026-12-23): 55 minutes to GDS and 70 minutes for the sign-off run, the
project's checks and the views. Table 1 gives the stages.

.. list-table:: Table 1. Stages of the release run
   :header-rows: 1

   * - Stage
     - Time (s)
     - Threads
   * - 1_synth
     - 89
     - 8
   * - 3_1_global_place
     - 240
     - 8
   * - 3_2 to 3_place (scan, repair, detailed placement)
     - 116
     - 8
   * - 4_1_cts
     - 169
     - 8
   * - 5_1_grt
     - 381
     - 8
   * - 5_2_fill
     - 81
     - 14
   * - 5_3_drt
     - 1,074
     - 14
   * - 5_4_eco
     - 1,395
     - 14
   * - 6_final and GDS
     - 143
     - 14
   * - signoff run (drc alone 3,064 s)
     - about 3,700
     - 14

Every figure of the flow's reports (slack after the tree, after global
route and after each ECO round, router markers, antenna nets) and every
figure of sign-off equals run T11's, so the flow repeats exactly at these
thread counts.

2 Sign-off verdict
==================

``signoff run signoff/pts.toml -j 14 --record`` gave::

    SIGNOFF PASS pts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not applicable, with the tool's reasons: frozen (the configuration freezes
nothing), rebuilt (no committed view is listed), levels (no macro is a
hardened block), faults (none listed), record (14 figures written, not
compared). The check lines with their notes are in
runs/release_1.0/signoff_record_run.txt. The notes say what the checks left
out: the rtl and equiv checks compare with scan_en at 0 and do not compare
scan_out; 103 of 36,025 rtl compare points rest on 20,000 random cycles,
not on a proof; the kit's extraction rules are nominal, and sign-off takes
1.12 and 0.88 times their capacitance for maximum and minimum RC; power is
from a run without cell delays (no glitch power); IR drop is static with
ideal sources at the 248 assumed strap crossings; LVS treats the SRAM
macros as black boxes.

Table 2 gives the main figures.

.. list-table:: Table 2. Sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.052 / +2.238 / +2.743 ns
   * - Hold slack, func, slow / typical / fast
     - +0.068 / +0.053 / +0.001 ns
   * - Setup slack, shift, slow / typical / fast
     - +32.552 / +34.738 / +35.243 ns
   * - Hold slack, shift, slow / typical / fast
     - +0.068 / +0.053 / +0.018 ns
   * - Timed endpoints, exceptions
     - 45,460; 1 (excepting no endpoint)
   * - Die, core
     - 4,019,560 um2 (2368.32 x 1697.22 um); 3,932,088 um2
   * - Cell area, utilisation
     - 1,556,997 um2; 58.6%
   * - Wire, vias
     - 5,720,846 um; 646,745
   * - Router markers, deck markers
     - 0; 0
   * - Power, typical corner, workload (estimate)
     - 134.8 mW, of which clock 71.0 mW
   * - Static drop (estimate, ideal sources)
     - 0.26% (3.115 mV)
   * - Clock skew, clock slew, port skew
     - 0.505 ns; 84.8 ps; 0.135 ns
   * - Clock insertion delay, slow / typical / fast
     - 2.685 / 1.716 / 1.187 ns
   * - Cells: synthesised, logic, registers
     - 75,151; 68,156; 11,189
   * - Bench: cycles per pixel, latency
     - 768; 522 cycles
   * - Coverage, lines and branches; mutants, all and control
     - 100% and 100%; 93.3% and 95%

3 Project checks
================

In the same ``make signoff``, each of the project's checks passed on the
routed block and failed on its bad input for the reason it names:

- check-floorplan: every floorplan, pin, blockage, scan and supply target
  (chains of 1,398 or 1,399 flip-flops, 11,189 of 11,189 on a chain, no
  shape on TopMetal2); failed on a swapped pin order, on stream pins above
  the macro columns and on a wrong aspect.
- check-reset-x on RTL (Icarus Verilog 12, four runs) and on the routed
  netlist (Icarus Verilog 13, the same four runs); the RTL run failed on a
  port reset held low, the netlist run on a lane gate enable without its
  reset term.
- check-scan-shift on the routed netlist: 1,463 shifts through all eight
  chains, 65 or 66 bits checked on each and none wrong (371 s); failed on a
  chain report one flip-flop off.
- check-claim-loop with sign-off's extraction (section 4); failed on a
  multicycle path on the entries and on a truncated SPEF.
- check-current-density on sign-off's rail currents: worst ratio 0.489
  (VSS, Metal1); failed on a rail segment at 1.14 times its limit.
- check-peak-lists: every run's peak-list writes equal the model's; failed
  on lists with one SNR one count high.

4 Claim loop
============

runs/release_1.0/claim_loop.txt is the summary of the claim-loop report
(build/pts/reports/claim_loop.txt) with sign-off's extraction. The loop
closes in one cycle at both corners and the proof holds (no exception names
the loop, no register lies between entries). Table 3 gives the worst setup
and hold slack of each claim table.

.. list-table:: Table 3. Claim loop slack (ns), sign-off parasitics
   :header-rows: 1

   * - Table
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - up
     - +0.585
     - +4.770
     - +0.653
     - +0.240
   * - down
     - +0.415
     - +4.737
     - +0.516
     - +0.141
   * - const
     - +0.628
     - +4.792
     - +0.660
     - +0.241

5 Views
=======

``make views`` built the GDS, the LEF abstract, the Liberty models of the
slow and fast corners (each in an OpenROAD session of its own), the netlist
with and without supply pins, the SPEF of both corners, the SDC of modes
func and shift and the pin-order file, and every read-back check passed. The
Liberty models differ from the block's own nominal port slack by up to
0.023 ns (slow) and 0.022 ns (fast), which the check reports as MODEL
DIFFERS against its 0.010 ns target; this is listed as open in the README.
runs/release_1.0/clock_insertion.txt gives the insertion delay at the
registers.

6 The --release run
===================

With runs/signoff.csv of commit e230b4f in the clone, the release bars
were run on the same build (``signoff run signoff/pts.toml --release -j 14
--out build/signoff/release``, 21:51 to 22:04 UTC)::

    SIGNOFF PASS pts: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check now compared the run's 16 main figures with the file and
all agreed. The check lines are in runs/release_1.0/signoff_release_run.txt.
In this run the drc check left out the kit's extra rules ("this is a release
of over 10,000 cells") and took 777 s; the ``--record`` run of section 2 ran
them (3,064 s) with no marker. Neither run checked metal density, which the
tool reports as not checked; the chip's fill and density check must cover
the block.

The commit tagged v1.0 holds this record. From 1509962 to it, only
runs/signoff.csv, runs/, README.md and doc/ changed.
