===================
PTS design review
===================

1 Findings
==========

The PTS architecture plan was reviewed before design work against the
requirements alone, by working concrete cases through it and recomputing its
budgets. Every finding was fixed in the plan, and the details of each are in PTS
plan: design review findings, under the finding's number. Table 1 gives each
finding with its failing case, its severity, the fix and the test or run that
covers it. The bench runs are those listed in design.json, named by test and
seed.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 6 32 9 28 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At D = 32 and full rate, a down peak near bin 20 of pixel p+1 is written
       into the single down register file while pixel p is still scoring and
       accepting. Pixel p's later pairs and points then use the wrong down
       entry, for any D of about 26 or more.
     - Critical
     - The down list is copied from the macro only after the previous pixel's
       acceptance has ended (PTS architecture plan, section 3). No area is
       added.
     - Bench run test=workload, with back-to-back full-rate pixels, full up
       lists and near-range down peaks in the next pixel, every point compared
       with the model.
   * - R2
     - At D = 40, a constant segment with 40 peaks on alternate bins of its
       last 80 bins holds the peak-list port from cycle 261 to 300. A loader
       that reads the list afterwards sends the trailer at cycle 720 or 721.
     - Major
     - The constant register file is written with the writer's data in the same
       cycle as the macro, and the CFAR starts a constant segment only after
       the previous pixel's register files are released. The latency budget
       ends at 679 cycles at D = 40 (PTS architecture plan, section 5).
     - Bench run test=workload, whose pixels include this burst at D = 24,
       and the goal bench_latency_cycles of at most 720 (522 measured at commit 65aff37).
   * - R3
     - At D = 40, a down segment ending with 40 peaks in its last 20 beats
       followed by a constant segment starting with 40 peaks in its first 20
       beats gives about 80 detections in 45 cycles. A peak FIFO of D/2 entries
       overflows, and the CFAR cannot stall.
     - Major
     - The peak FIFO holds D entries of 46 bits, counted in the size model (PTS
       architecture plan, sections 3 and 10).
     - Bench runs test=workload, which contains this pattern, and test=stalls
       on the workload case, with trailers and points compared with the model.
   * - R4
     - With CG = 8 and f_const = 100, a residual of 8.5 sixteenths above the
       prediction passes a truncated halved-Doppler gate and the same residual
       below it fails. A model that gates exactly disagrees with the RTL.
     - Minor
     - The gate is abs(f_down - f_up - 2 f_const) <= 2 CG, exact in sixteenths
       of a bin (PTS architecture plan, section 4).
     - Bench run test=gate_ties, with residuals of exactly 2 CG and 2 CG + 1
       on both sides, and test=random seeds 1 and 2 with random gates, compared
       with the model.
   * - R5
     - After a power-up reset of minimum length, the clock gates of the CFAR and
       the lanes stay closed, so their valid bits keep their power-up values and
       m_axis_tvalid is unknown. In mid-traffic, a peak in flight at reset is
       written into the next pixel's up list.
     - Major
     - Each unit's reset copy is ORed into every clock-gate enable of the unit.
       The minimum reset length covers the port stages, the unit copy, the gate
       latch and the deepest cleared pipeline (PTS architecture plan,
       section 6).
     - Bench runs test=reset seeds 2 and 74, with reset asserted while peaks
       and pairs are in flight, the four-state reset simulation and gate-level
       simulation from random starts.
   * - R6
     - The block is reset alone 100 beats into a down segment and then sees a
       156-beat tail. Framing by beat count leaves every later segment out of
       place, and indexing by TUSER leaves stale segments that the CFAR pairs
       with the next up segment. An early TLAST alone has the same effect.
     - Major
     - Pixels are framed by TUSER and TLAST and always begin with an up segment.
       A segment out of order, an early or missing TLAST or a reserved type
       inside a pixel aborts it, releases its half, emits a flagged trailer and
       drops beats to the next TLAST (PTS architecture plan, section 4).
     - Bench runs test=errors seeds 1 and 2 (early and missing TLAST, segments
       out of order, reserved types) and test=reset seeds 2 and 74 (reset in
       each segment), each followed by good pixels that must come out exactly.
   * - R7
     - With m_axis_tready low for about 900 cycles during acceptance of pixel p,
       ingest takes p+2 and p+3 into freed spectrum buffers. The first beat of
       p+3 overwrites the configuration snapshot that p+1 still needs.
     - Major
     - A half is released as a whole when the association has finished its
       pixel, and a pixel's first beat is accepted only once its half is free.
       This never waits at full rate (PTS architecture plan, section 4).
     - Bench runs test=backpressure seeds 1 and 2, with long output stalls and
       configuration packets between pixels, test=random seeds 1 and 2 and
       test=stalls on the workload case, every point compared with the model
       under that pixel's configuration. Bench run test=half_release releases
       a half in the cycle in which the other half completes a segment, at full
       rate.
   * - R8
     - Metal1 and Metal5 are both horizontal in the kit, so Metal5 straps every
       75.6 um reach only the rails beneath them, and nine VDD rails in ten have
       no path to TopMetal1. The macros' VDD pins cover only the 38.8 um beside
       the pin edge and four central stripes.
     - Major
     - The rails are tied to vertical TopMetal1 stripes by via stacks. A macro
       grid of Metal5 straps crosses the macros' Metal4 stripes, with a VDD
       strap inside each macro's pin-side band (PTS architecture plan,
       section 9).
     - CI's unconnected-supply check at placement, and signoff grid and ir in
       the first full run.
   * - R9
     - Each unit of D holds about 190 flip-flops and 600 cells, so D = 32 gives
       about 36,000 cells, not 33,000. About 10,000 RESET_B pins and 1,650 macro
       pins are tied, and the cells may reach 0.95 mm2, 57% of the planned core
       instead of 52%.
     - Minor
     - D is set from the first synthesis to come nearest 33,000 cells counted
       without buffers and ties. The outline is derived from the area at that D,
       scan flip-flops and tie cells included (PTS architecture plan, sections 8
       and 10). The count came out 2.2 times the estimate at D = 32, D was set
       to 24, and the size remains open.
     - The first synthesis record, runs/synth_first.rst, and CI's floorplan
       check (aspect 1.4, starting utilisation 52%).

2 Cases from the second reading
===============================

A second reading of the plan against the requirements gave three cases, each
worked through the plan by hand. Table 2 gives them with the bench runs that
now show them. All three pass on the design as it stands, so the design was
not changed.

.. list-table:: Table 2. Cases of the second reading
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Case
     - Outcome
     - Why the design holds
     - Covered by
   * - S1
     - Full rate, D = 24. The up segment ends with 24 peaks on the even bins
       976 to 1022 and the down segment starts with 24 on the odd bins 1 to 47.
       48 peaks arrive in 24 cycles against one write a cycle, and a FIFO of D
       entries holds them only if the first peak goes straight to the write
       register.
     - Already handled
     - The open list's peak bypasses an empty FIFO, so the FIFO peaks at
       exactly 24 of 24 entries. The writer asserts that no kept peak finds it
       full.
     - Bench run test=gate_ties: six pixels with this boundary and six with
       the mirror case at the down to constant boundary, every word against
       the model, with no overflow flag.
   * - S2
     - An abort releases half A while the CFAR still reads its up buffer, and
       the next pixel in half A overwrites it, so the aborted pixel's peaks
       reach the next pixel's list.
     - Already handled
     - An aborted half is released only after the association has sent its
       error trailer, which follows the CFAR and the writer (section 3.8 of the
       plan). Under back-pressure the trailer waits in the output registers,
       the association stalls behind it, and no further half is released, so
       the trailers in flight are bounded and none is lost.
     - Bench runs test=errors (seeds 1 and 2): consecutive aborts followed by
       a good pixel in the same half, with m_axis_tready high and with output
       holds of 9,000 cycles.
   * - S3
     - A configuration packet (or status request) between two segments of a
       pixel could hold s_axis_tready low until the pixel ends, which never
       happens.
     - Already handled
     - The packet aborts the pixel and is not applied. The following down and
       constant segments are dropped and counted (interface specification,
       sections 4.3 and 4.4), so the stream never stalls.
     - Bench runs test=errors: both packets between segments, status counts
       and the next pixel at the reset configuration compared with the model.

3 Changes after the review
==========================

The claim table's compare was changed after run P5 from one comparator behind
a shared read to one comparator for each entry (PTS plan, section 3.6). The
change was reviewed against the requirements and the plan in the same way, by
working cases through it: equal scores, the same entry in consecutive cycles,
clear or reset with a claim, empty and multi-hot selects, and the read port in
the cycle of a write. An exhaustive simulation of the compare over all pairs of
16-bit scores gave no mismatch. Table 3 gives the faults that it found.

.. list-table:: Table 3. Review of the per-entry compare
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The function's return statement is not read by Yosys's own Verilog
       front end, so synthesis would stop with it.
     - Minor
     - None needed. The flow reads the RTL with the slang front end
       (SYNTH_HDL_FRONTEND), as does sign-off.
     - CI synthesis in every landing.
   * - C2
     - The plan's budget of 0.8 ns for the log-depth compare does not survive
       synthesis, which maps a chain of eight to ten cells (about 1.6 ns with
       the enable).
     - Minor
     - The budget now gives the measured path of run P8 (PTS plan, section
       7.3). The loop still closes with 0.305 ns at placement.
     - The claim-loop report at placement (CI) and in every full run.
   * - C3
     - The cost was given at D = 24 only. At D = 40 the per-entry compares add
       about 1,180 cells to each table.
     - Minor
     - The plan gives both figures. D stays 24.
     - The cell count of each synthesis (runs/).

4 Floorplan findings after routing
==================================

The first routed runs (R1 and R2) left about 2,000 router markers, 99% of them
inside the macros' outlines. Reading the macro LEF and the routed layout gave
the cause: both stream spans stood above the macro columns, so nets from the
pin registers ran over the macros, where the Metal4 tracks that global route
counted lie in slivers of 0.26 um between the macro's supply stripes and
obstructions. The floorplan change that answers it was reviewed against the
plan before it was made. Table 4 gives the two findings of that review with
the run that covers each.

.. list-table:: Table 4. Floorplan findings
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With the stream pins moved above the spine, global route can still
       send a net over a macro on Metal4, where about 175 track centres per
       column fall in slivers that the router cannot use.
     - Major
     - Metal4 is blocked over each macro and its halo after the power grid is
       built (PTS plan, section 9). Run T4 then showed the buses shared by one
       column's buffers crossing the lower macros on Metal5 and TopMetal1,
       with 2,645 router markers there, so those layers are blocked too.
       Global route then overflowed on Metal2 over the macros (run T5 and
       T6), because placement had put CFAR logic in the channels and the
       read-data merge of one column beside its macros. The channels keep
       rows only below each pin edge, and the merge cells stand at the
       spine's edge. With TopMetal1 blocked as well, clock branches to
       registers on a macro's far side went round the macros (run T8 to
       T10), so TopMetal1 is left open for nets that cross a macro upright.
     - Run T11: global route without overflow, detailed route to zero
       markers in eight passes, and sign-off's routing, DRC and LVS checks
       clean. The floorplan check's blockage items (Metal4 and Metal5).
   * - F2
     - Placing the whole output unit at the pins would stretch R2's worst
       path, status_valid to the association's fetch pointer, which runs
       through the output's ready term in one cycle.
     - Major
     - Only the output port registers stand at the pins. The merge, settle and
       skid logic is held in a placement region in the spine above the claim
       loop, together with the status and acceptance units.
     - Runs T3 and T4: timing-driven placement completes, and the worst
       paths after the tree are not on status_valid. Run T11: setup met at
       every corner at sign-off; the worst slow-corner path is a macro
       read, not status_valid.

5 Mutant survivors
==================

The mutation check of sign-off draws 30 mutants over all modules and 20 more in
control logic. At commit 9371b73 the bench caught 26 of 30 and 17 of 20, and
seven mutants survived. Each claim-table survivor sits in the compare of one
entry, because every entry has its own compare tree. The gate_ties case now
claims every entry of every table twice. The later score is lower in exactly
one bit, for each of the 16 bits, or higher in one bit and lower in bit 0, for
each bit above 0, or higher in bit 0 alone, or equal. The second kind shows an
equal term stuck at 1, which a difference in one bit alone cannot. The same
draw then gives 28 of 30 and 19 of 20. Table 5 gives each survivor, what it
changes, and the run that now catches it or the reason why no input can. The
figures and the catching runs are those of ``signoff run signoff/pts.toml
--only lock,design,bench,coverage,mutants`` on commit a12bfb5.

.. list-table:: Table 5. Mutant survivors
   :header-rows: 1
   :widths: 8 34 10 48

   * - Mutant
     - Change
     - Outcome
     - Test, or reason for none
   * - 1
     - pts_claim_table.sv line 50, entry 10 of claim_down: bit 8 of the
       equal vector is inverted. A claim whose score equals the stored one in
       bits 15 to 8 and is lower in bits 7 to 0 does not take the entry.
     - Caught
     - Bench run test=gate_ties. Entry 10 of claim_down is claimed a second
       time with a score lower in one of bits 0 to 7 alone.
   * - 29
     - pts_claim_table.sv line 49, entry 3 of claim_up: one partial less term
       is stuck at 1, so an equal score takes the entry.
     - Caught
     - Bench run test=gate_ties. Entry 3 of claim_up is claimed a second time
       with an equal score, which must not take it.
   * - 104
     - pts_claim_table.sv line 49, entry 10 of claim_const: the equal term of
       one block of bits is inverted where it passes on the less term of the
       block below. A score equal in that block and lower below it does not
       take the entry.
     - Caught
     - Bench run test=gate_ties. Entry 10 of claim_const is claimed a second
       time with a score lower in one low bit alone.
   * - 109
     - pts_claim_table.sv line 49, entry 11 of claim_down: bit 7 of the
       initial less vector is stuck at 1. Any score equal to the stored one in
       bits 15 to 8 takes the entry.
     - Caught
     - Bench run test=gate_ties, by the equal scores and by the scores higher
       in one of bits 0 to 7 at entry 11 of claim_down.
   * - 2
     - pts_assoc.sv line 719, the lane select's count of gate candidates:
       a[0] & b[0] is stuck at 0 where entries 6 and 7 are joined with 8 and
       9. The count is one low when exactly one entry of each pair passes the
       gate.
     - Survives
     - No input can show it. The constant list rises strictly and the gate is
       one interval, so the candidates are always consecutive entries. The
       only such run with one entry in each pair is 7 and 8, and then no entry
       above 9 is a candidate, so no lane select changes. The mutant is in the
       lane select, not in the window's lower-bound scan.
   * - 11
     - pts_spectrum_buffer.sv line 87, u_spectrum_b_up: capture_valid is set
       instead of cleared during reset.
     - Survives
     - No output can show it. capture_valid only opens the buffer's clock
       gate, which reset opens anyway. It holds the gate open for one cycle
       after reset, in which the access and capture flags and read_data load
       the zeros that they already hold, and only the macro's address and data
       pins move while A_MEN is low. The mutant passes every bench run,
       including the resets in mid-traffic of test=reset.
   * - 100
     - pts_peak_list_buffer.sv line 74, u_peak_list_b: read_valid is stuck at
       1.
     - Survives
     - No output can show it. The association uses read_valid only together
       with its own read tags (tag_valid[2] and offer_valid), which are set
       exactly three cycles after a granted read, when read_valid is high
       anyway, as pts_assoc asserts. In the buffer it holds the clock gate
       open, and the registers behind it load the values that they hold, apart
       from the macro's pins while A_MEN is low. A pixel with an empty up list
       issues no read at all.

Sign-off replaces a mutant that changes only a macro's pins while it is idle,
but its analysis does not finish on this design, so mutants 11 and 100 stay
survivors. The bar allows both.

A second draw (``--only mutants --seed 2``) gives 27 of 30 and 17 of 20, both on
commit a12bfb5 and on commit e230b4f, which has the same RTL. Its claim-table
mutant (106, an equal term stuck at 1 in the compare of one claim_down entry)
survived the contests that differ in one bit alone and is caught by
test=gate_ties since the later score may also be lower in bit 0. Table 6 gives
the six survivors of that draw with the same columns as Table 5. Mutant 105 is
caught by the status bursts at the start of the backpressure case, and the draw
then gives 27 of 30 and 18 of 20. No legal input can show the other five.
Sign-off's proof decided none of them within its limits, so they stay
survivors.

.. list-table:: Table 6. Survivors of the draw with seed 2
   :header-rows: 1
   :widths: 8 34 10 48

   * - Mutant
     - Change
     - Outcome
     - Test, or reason for none
   * - 4
     - pts_lane.sv line 144, lane 0: bit 3 of a ^ b is stuck at 1 in the last
       carry-save stage, the one that gives partial_sum.
     - Survives
     - No input can show it. Only the rows of weight bits 0 to 3 reach bits 0
       to 3 of the sum. In the last stage they arrive on the first input
       alone, apart from bit 3 of the second, and the third input is zero
       below bit 4. partial_carry is therefore zero in bits 0 to 3, and the
       stuck bit can only set bit 3 of the sum where it is clear, with no
       carry into bit 4. The shift by four drops that bit, so no score
       changes.
   * - 15
     - pts_clock_gate.sv line 12, u_peak_list_b: the gate enable is stuck at
       1.
     - Survives
     - No output can show it. The enable is low only in a cycle with no
       access requested or in flight and read_valid low. request_enable,
       request_write and read_data then hold zero and load zero again, and
       only the macro's address and data pins move while A_MEN is low. The
       macro holds A_DOUT while A_MEN is low.
   * - 24
     - pts_assoc.sv line 127: list_done is inverted in the load of half 0's
       up-list entry (segment_count, segment_overflow and segment_done of
       half 0, segment 0).
     - Survives
     - No input can show it. The entry loads in every cycle in which list_done
       is low and the writer's event fields name that list, and not in the
       cycle in which list_done is high. The fields hold until the next event,
       so the entry takes the same count and overflow one cycle late. The
       association reads them only after the pixel's down list is done, at
       least 256 cycles later. Only an abort of the same pixel can follow the
       up list in the next cycle, and its fields carry the same count and
       overflow, which the flagged trailer does not show. Values loaded again
       after the half is released are replaced by the next pixel's up list
       before they are read. The up list's done flag is read only by an
       assertion in pts_assoc, which the mutation check leaves out.
   * - 90
     - pts_spectrum_buffer.sv line 87, u_spectrum_a_up: capture_pending is set
       instead of cleared during reset.
     - Survives
     - No output can show it. During reset and in the two cycles after it,
       read_data carries the macro's last output word instead of zero. The
       buffer's clock gate stays open in those two cycles, in which the access
       flags load the zeros that they hold and only the macro's pins move
       while A_MEN is low. The CFAR takes that word into its beat line while
       reset runs its datapath clock, which then stops until the next segment
       is read. There the words stand ahead of the segment's first beat, where
       the CFAR ignores what the line holds, as it does with the previous
       segment's beats when segments follow each other. Leaving beats count as
       zero until the fourth beat, a window that runs off the segment takes
       twice the other side, and the local-maximum test masks the cell before
       the first.
   * - 98
     - pts_cfar.sv line 533: the enable of measure_valid[1] <=
       candidate_valid[1] is stuck at 1, so during reset measure_valid[1]
       loads candidate_valid[1] instead of 0.
     - Survives
     - No legal input can show it. candidate_valid[1] is cleared at the first
       reset edge, so measure_valid[1] is clear from the second. refined_pass
       and peak_valid, which could pass it on, are held clear by the same
       reset, and the CFAR's clock gate is open throughout. Reset lasts at
       least 16 edges (PTS interface specification, section 8).
   * - 105
     - pts_ingest.sv line 138: pop is stuck at 0 where skid entry 1 takes the
       beat from the pin registers. When the head leaves with two beats held
       and a third arriving, entry 1 keeps its beat, so the beat behind the
       head is repeated and the new one is lost.
     - Caught
     - Bench runs test=backpressure seeds 1 and 2. The case used to fill the
       status queue only behind a pixel in flight, where a waiting request
       stays at the head until the buffer is full and s_axis_tready low.
       Before its first pixel it now sends eight bursts of three to six
       status requests to the idle block, each ending in a configuration
       write. Every status word is then due at once, so a request waits at the
       head for about one cycle while beats keep arriving. Both runs fail on
       the mutant, seed 1 with an extra status word and seed 2 with one
       missing, ahead of the first point.

6 Clock tree and power change, release 1.1
==========================================

Release 1.1 rebuilds the clock tree of the frozen RTL for power, with sized
buffers by level, no dummy loads, a buffer behind each clock gate and the
macros clocked early (PTS architecture plan, section 11, and PTS plan, sections
5.3, 7.1 and 7.2). The change was reviewed against the requirements and the
architecture plan, with the kit's Liberty figures for the clock pins, the
buffers, the clock gate and the SRAM macro. The tree trials are runs K1, K2 and
on, and the release run is Release 1.1. Table 7 gives the two findings of that
review with the runs that cover each.

.. list-table:: Table 7. Clock tree and power findings
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Case
     - Severity
     - Fix or finding
     - Covered by
   * - C1
     - The architecture plan set each macro's clock 0.3 ns ahead of its capture
       registers. The hold checks on the macro's address, data and control pins
       are against the registers that drive them, which the skew budget lets
       lie 0.30 ns either way of the capture registers. If they sit 0.30 ns
       early, the macro clock meets them at the same time, and the hold repair
       stays as in release 1.0, where 1,151 delay cells stood on the 600 macro
       input pins.
     - Minor
     - The offset is taken against the earlier of the mean arrival of the
       macro's capture registers and that of the registers that drive its
       inputs, and is reported as a figure at the slow and fast corners
       (PTS architecture plan, section 11, and PTS plan, section 5.3).
     - Runs K1 to K8 and Release 1.1: the clock report gives the macro
       offset against both groups at the slow and fast corners at global
       route and at sign-off (0.294 to 0.410 ns slow and 0.120 to 0.159 ns
       fast at sign-off, u_peak_list_b 0.010 ns over the window), and 571
       delay cells stand on the macro inputs, against 1,151 in release 1.0.
       Run K19 (flow of commit 4c6be6a, runs/tree_k11.rst) moves a macro
       clock pin one tree level outside 0.22 to 0.40 ns: 0.296 to
       0.394 ns slow at global route, 564 delay cells, not signed off.
       Run R1.1.2 (commit 3577157, runs/release_1.1.2_attempt.rst), on
       sign-off's extraction: 0.199 to 0.353 ns slow, u_peak_list_b 0.001 ns
       under the window after the ECO stage moved its clock pin up and back
       down; 614 delay cells; not a release. From commit be0a03b a move is
       predicted and made through a buffer of the macro's own where one
       level would overshoot (runs/tree_k22.rst): run K22 read 0.289 to
       0.313 ns slow at global route, and run R1.1.3 0.290 to 0.298 ns on
       its first extraction after detailed route, stopped before sign-off
       (runs/release_1.1.3_attempt.rst). Release 1.2 (run R1.2.2,
       runs/release_1.2.rst), on sign-off's extraction: 0.295 to 0.389 ns
       slow, every macro in the window, 594 delay cells on the macro inputs.
   * - C2
     - The architecture plan's account of the release 1.0 worst path (DOUT
       driving 107 fF through a nand2_1) read as 107 fF on A_DOUT[16], 1.67
       times its 64 fF limit, which would fail the electrical check and put the
       1.0 sign-off in doubt.
     - Not a fault
     - The release run's timing report gives 7.7 fF on A_DOUT[16]. The
       107.5 fF is on the output of the nand2_1 that DOUT drives. Sign-off's
       electrical check passed on every net, and the 1.0 verdict stands. The
       architecture plan's wording was corrected, and the PTS plan gives both
       loads (section 7.1).
     - Release 1.1: the largest load on any macro DOUT net is a figure of
       the clock report, 17.1 fF at the slow corner on A_DOUT[62] of
       u_spectrum_a_down (release 1.0: 31.8 fF, also on
       u_spectrum_a_down).

7 Defects found after release 1.1
=================================

Two defects of the frozen RTL were found after release 1.1, and the outline
was found to move with each netlist. Table 8 gives them with their fixes and
the runs that cover each. Both defects are mended at their cause in the RTL,
and the bench runs named fail on the RTL before the mend.
Release 1.2 (run R1.2.2, runs/release_1.2.rst) carries the two mends and
the fixed outline and is signed off.

.. list-table:: Table 8. Defects and findings after release 1.1
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - No.
     - Case
     - Severity
     - Fix or finding
     - Covered by
   * - D1
     - A segment of one half completes in the cycle in which the association
       releases the other half. Ingest wrote the segment flags of both halves
       on every segment completion, after the release clear, so the released
       half kept its flags. The CFAR enters a half only once all its flags are
       clear, and the block stopped for good. It needs no input gap: at full
       rate a trailer 513 cycles after the pixel's last beat (D = 24) is
       enough.
     - Serious
     - Ingest writes the segment flags only of the half being written. The
       other registers that a per-half update writes beside a clear were read
       in ingest (busy and aborted flags), the association (segment records
       and constant list ownership) and the CFAR (release interlock), and
       each is updated for its own half only. The other units were searched
       for the pattern and show none.
     - Bench run test=half_release (full rate, m_axis_tready high), which
       sweeps seven timings around the release cycle for the up form, the
       down form and the abort form. Before the mend it stops in its first
       section (watchdog). Each section run alone stops the block before the
       mend; the committed run shows only the first.
   * - D2
     - m_axis_tvalid stayed high after the first and second edges that sample
       core_rst_n low, against the AXI4-Stream rule that TVALID is low during
       reset (AMBA 4 AXI4-Stream Protocol Specification, section Reset).
     - Minor
     - The stream port registers take core_rst_n itself into their reset,
       so s_axis_tready, m_axis_tvalid, m_axis_tuser and m_axis_tlast are low
       from the first edge that samples it low (PTS interface specification,
       section 8).
     - Bench run test=reset seed 74 with output stalls, which holds a word on
       m_axis at two of its resets, and test=half_release. The testbench
       checks m_axis_tvalid from the second reset edge.
   * - D3
     - The floorplan stage worked the core out from each netlist's cell area,
       so a resynthesis moved the outline, the pins and the supply stripes
       without a check failing.
     - Minor
     - The outline fixed at RTL freeze is set as numbers (die 2,368.80 x
       1,701.00 um, core 2,348.64 x 1,678.32 um), and the floorplan check
       fails on any other die or core.
     - make check-floorplan, shown failing on settings with the outline of
       release 1.1 and on a database whose die is one site wider.

8 Found sound
=============

The review also recomputed these points of the plan and found them sound: the
CFAR rate of 768 reads per 768 beats, ping-pong reuse at full rate, the list
addresses, the field widths, at most two peaks in a beat, the tie rule, the
north pin pitch and channel capacity, the macro clock to DOUT and DIN hold, the
stream port budgets and the claim loop. Changes to the architecture are reviewed
in the same way and added to Table 1.
