# PTS triple-segment point solver

PTS turns the spectra of an FMCW lidar pixel into points. Each pixel brings an
up-chirp, a down-chirp and a constant-frequency spectrum of 1,024 bins on a
64-bit AXI4-Stream input. The block finds the CFAR peaks of each segment, pairs
up and down peaks inside a velocity window, scores each pair against the gated
constant peaks in four lanes, lets the best triplets claim their peaks in three
single-cycle claim tables, and returns one 64-bit point for every triplet that
holds all three claims. It is one flat block in IHP SG13G2, clocked by
core_clk at 133 MHz (7.5 ns), with eight RM_IHPSG13_1P_256x64_c2_bm_bist
macros (six spectrum buffers and two peak lists).

![Placed PTS block](runs/placed.png)

The picture shows the placed block of run P8 with the floorplan of the RTL
freeze: spectrum buffers in two columns against the west and east edges (pins
south), peak-list macros at the south edge (pins north), the CFAR spine
between the columns, and the placement region of the claim tables, min tree
and lanes. Vertical lines are the TopMetal1 supply stripes. No routed picture
of the current floorplan exists yet (see below).

## Status

The block is **not signed off**, and release 1.0 has not been made. The RTL
is frozen at commit 65aff37 (outline in doc/plan.rst, Table 13; die area
locked at 4,029,329 um2 at most). The last whole sign-off run is run R2 (flow
of commit 37cacba), which gave SIGNOFF FAIL on rtl, routing, antenna, drc,
lvs, slack, clocks and electrical; `signoff/pending` still holds that run's
figures. Since then the floorplan, synthesis, clock tree, parasitics and an
ECO stage have changed (runs T1 to T8, runs/floorplan_t1.rst), and no new
whole run has been made, so the pending rows are not confirmed against the
current flow.

The table compares the specification's targets with the measured figures,
each with the run and commit that gave it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per pixel | 768 at most | 768 | bench, test=workload, `make ci` on the commit of this README |
| Latency, last beat to last word | 720 cycles at most | 522 | same |
| Placed WNS within 5% of the period | -0.375 ns or better | +0.102 ns (T8, 3c903d2); +0.011 ns with the freeze floorplan (P8, 3ce72dd) | runs/floorplan_t1.rst |
| Claim loop in one cycle, slow / fast | slack of 0 or more | +0.584 / +4.517 ns placed (T4, f5e48e0); -0.087 / +4.607 ns routed with sign-off's extraction (R2, not met) | make check-claim-loop |
| Setup at 7.5 ns, slow corner | slack of 0 or more | -0.974 ns routed (R2, not met); +0.045 ns after the ECO stage on a copy of R2's database (sign-off's timing groups only) | runs/route_r2.rst, doc below |
| Hold, all corners | slack of 0 or more | -0.049 / -0.017 / -0.030 ns (R2, not met); -0.035 / -0.014 / -0.004 ns after the ECO stage on R2's copy | same |
| Cells (logic, without buffers and ties) | about 33,000 (estimate) | 68,156 at D = 24 (commit 047eb1e on) | synthesis report |
| Starting utilisation, aspect | 52%, 1.4 | 52.00%, 1.399 | check-floorplan |
| Die area | 4,029,329 um2 at most | 4,019,575 um2 (2368.32 x 1697.22 um, commit 047eb1e on) | floorplan report |
| Scan chains | 8, equal length | 8, lengths within one flip-flop | check-floorplan |
| Line and branch coverage | 90% | 100% and 100% (one reasoned exclusion) | `make ci` |
| Mutants caught (default draw) | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `make ci` on a12bfb5 |
| RTL equal to netlist (rtl check) | proved | 7 of 7 items on the synthesised netlist of 047eb1e, 103 of 36,025 points on random runs only; R2 failed | signoff --only rtl |
| Routing DRC, LVS, antennas | clean | 1,977 router and 400 deck markers, 2 LVS shorts, 78 antenna nets (R2, not met) | runs/route_r2.rst |
| Static IR drop | 3% per rail | 0.24% (2.9 mV, R2) | runs/route_r2.rst |

Closed: the specification and interface documents with their reviews, the
reference model and its cases, the RTL of every unit (frozen), the testbench
with twelve runs at full coverage and directed claim contests for every
entry and bit, the peak-list check of every entry written into the
peak-list macros (SNR included), the constraints of modes func and shift,
synthesis that keeps the RTL's register names and bits (the rtl check passes
on the synthesised netlist), the flow from synthesis to GDS with per-corner
RC that equals sign-off's extraction, a clock tree within the fanout limit
with balanced gated subtrees, an ECO stage on the routed database (port
buffers, slew, capacitance, setup, hold and antenna repair, incremental
route), the claim-loop report from sign-off's extraction, hand-off views
with read-back checks (`make views`), the integration datasheet
(doc/integration.rst), and the project's own checks, each shown failing on a
bad input.

Open:

- Detailed routing over the macros. The stream pins now stand above the
  spine, and Metal4 to TopMetal1 are blocked over the macros. With Metal4
  alone blocked, global route converged but the router still left about
  2,600 markers over the lowest macros (run T4), where buses shared by one
  column's buffers crossed on TopMetal1 and Metal5. With all three layers
  blocked, global route overflowed on Metal2 over the macros (runs T5 to T7)
  because some nets join a column's channels straight across the macros.
  Row cuts in the channels, merge cells at the spine's edge and repeaters at
  the channel mouths answer those nets. They are in the flow, but their
  placement (run T8 and after) has not been taken to global route, and no
  detailed route of this floorplan has finished.
- The whole flow of the current commit has not been run through detailed
  route, the ECO stage and sign-off, so setup, hold, slew, capacitance,
  antenna, DRC and LVS stand at R2's figures in `signoff/pending`. On a copy
  of R2's database the ECO stage left hold, slew and capacitance misses at
  macro pins, because the resizer times those nets with its own estimates.
- The clock skew budget of doc/plan.rst (0.30 ns at slow) is not met: the
  arrival spread was 0.76 ns after the tree on R2's placement, and two clock
  pins were over 150 ps of slew at the typical corner.
- The claim loop missed by 0.087 ns at the slow corner with sign-off's
  extraction on R2's routed database.
- The Liberty models of `make views` differ from the block's own port timing
  by up to 2.2 ns (slow) in the comparison that `make check-views` prints;
  the cause has not been found, so the models must not be used for chip
  timing yet.
- The pin order has to be accepted by the owner of the range-FFT block to the
  north. That acceptance cannot be given in this repository and has not been
  given.
- The power sources assume chip TopMetal2 straps 200 um apart, which the chip
  has to confirm.
- The synthesised logic is about twice the 33,000-cell estimate
  (runs/synth_first.rst). D is 24, the nearest legal value.
- Three mutants of the default draw survive, which no legal input can reach
  (doc/design_review.rst, section 5), and six survivors of the draw with seed
  2 have no directed test yet.
- The peak-list check runs on the RTL only. SNR reaches no output word, so
  the bench and the mutation check cannot see it.
- The four-state reset simulation on RTL passes a lane gate enable without its
  reset term, because Icarus resolves unknowns in RTL conditions. The netlist
  run catches that fault and is the one that covers R5.
- The implementation constraints give scan_en a five-cycle setup path. Its
  condition is asserted in the scan shift bench; the sign-off modes hold
  scan_en by case analysis.
- m_axis_tready drives the output port registers' load enable without a pin
  register, as a stream handshake needs; its budget is in doc/interface.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top module `pts` |
| tb/ | self-checking testbench `pts_tb` |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases and expected peak lists (by `model/gen_cases.py`), and the bad inputs of the project's checks |
| flow/ | ORFS synthesis settings, constraints by mode, the Tcl stages and the pin order |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan (specification, floorplan, clocking), interface specification, design review |
| runs/ | table of runs, records of the runs that decided something, pictures |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (slang front
end), Verilator, Icarus Verilog 12 (the Debian package iverilog) for the RTL
reset simulation and Icarus Verilog 13 for the netlist runs, Python 3,
KLayout's Python module, the IHP SG13G2 kit in `$PDK_ROOT`, and the installed
`signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff run signoff/pts.toml` counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks and case freshness, `signoff run signoff/pts.toml --only lock,design,bench,coverage,mutants`, synthesis through placement, the floorplan and scan check (also shown failing on three bad inputs), `signoff run --early` on the placed database, the RTL reset simulation and the claim-loop proof on the placed database, and the peak-list check on the RTL |
| `make synth`, `make floorplan`, `make place` | synthesis and the flow's own stages, each saving its database in build/pts/ and redone only when the content of its inputs changes |
| `make cts`, `make route`, `make final`, `make gds`, `make views` | the stages after placement, the GDS and the hand-off views |
| `make signoff` | everything to GDS through the ECO stage, then `signoff run signoff/pts.toml` (every group, mode and corner), the project's own checks and the hand-off views; it takes two to three hours |
| `make check-floorplan`, `make project-checks` | the floorplan and scan targets, and the project's own checks, each with its bad input |

`NUM_CORES` (default 8) pins the thread count of every tool run.
