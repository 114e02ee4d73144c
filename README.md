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

<img src="runs/routed.png" alt="Routed PTS block, release 1.1 run" width="640">

The picture shows the routed block of the release 1.1 run
(`make routed-picture`): spectrum buffers in two columns against the west
and east edges (pins south), peak-list macros at the south edge (pins
north), the logic in the spine between the columns and below them, and the
stream pins above the spine. Metal2 is orange, Metal3 green, Metal4 violet,
Metal5 blue and TopMetal1 red. Over the macros only the macro straps
(Metal5), the supply stripes and the few nets that cross a column upright
(TopMetal1) run.

## Status

**Signed off, release 1.1 (tag v1.1).** Release 1.1 rebuilds the clock tree
of release 1.0 for power (doc/plan.rst, section 5.3) with the RTL frozen at
commit 65aff37 and the outline, macros, pins, constraints and testbench of
release 1.0. `make signoff SIGNOFF_ARGS=--record` from a clean clone of
commit 895fafe rebuilt the block from an empty build folder and gave
`SIGNOFF PASS pts: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record` (that run wrote the runs/signoff.csv of tag v1.1). With that record
committed (46bf9c2), `signoff run signoff/pts.toml --release` on the same
build gave `SIGNOFF PASS pts: 30 passed; not applicable: frozen, rebuilt,
levels, faults`, with the record compared on 16 of 16 figures. The
project's own checks passed and failed on their bad inputs, except the
clock-tree check, which fails on the skew budget and on one macro offset
(signoff/pending); runs/release_1.1.rst has the record. Commits from
895fafe to 9be4049 change records, documents, the clock report, comments of
the settings and the order of the own checks in `make signoff`, and no
setting or script of a flow stage; commit 4c6be6a changes the flow, as the
next paragraph says.

**After release 1.1, not signed off.** From commit 4c6be6a the flow balances
the tree a second time on global routes in a stage of its own, bounds the
clusters of the gated subtrees, moves a macro's clock pin one tree level when
its offset leaves the window, and places the capture chains beside their
DOUT pins (doc/plan.rst, sections 5.3 and 7.1; runs K11 to K20 in
runs/tree_k11.rst). Its clean-clone run R1.1.1 met the skew budget at global
route (0.287 ns slow, 0.136 ns fast) but spread by 0.532 and 0.241 ns on
sign-off's extraction: the platform's per-layer RC prices this block's clock
wire on Metal2 and Metal3 at 3.5 to 5.8 times the extracted resistance, so
the tree was balanced on wrong figures. Its detailed route took 30 passes,
and its sign-off failed on one detoured net over the slow slew limit
(runs/release_1.1.1_attempt.rst). Commits 2492c97 to 3577157 buffer such a
net in the ECO stage, balance the tree on clock RC fitted to the extraction
(flow/clock_rc.tcl), size it again on the ECO stage's extractions, and route
the block afresh in the global-route stage, which brought detailed route
back to 12 passes (runs K21, D1 and E1 in runs/clock_rc.rst).
Run R1.1.2, a clean clone of 3577157 built with `make signoff
SIGNOFF_ARGS=--record` in a build folder holding a copy of run K21's
stages (a stage is skipped only on equal input sums), gave `SIGNOFF PASS pts: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record` (setup +0.218 ns slow, hold
+0.020 ns fast, power 84.42 mW and clock power 21.49 mW at the typical
corner, estimates from a typical-only model; its record is runs/signoff.csv),
but the project's clock-tree check failed: the registers spread by 0.360 ns
slow and 0.210 ns fast, and u_peak_list_b is clocked 0.199 ns early, 0.001
ns under its window (runs/release_1.1.2_attempt.rst). R1.1.2 is therefore
not a release; no --release run or tag was made.
Commit be0a03b raises a gated subtree one trunk level where its registers'
mean arrival lies more than half that step after the ungated registers'
(the CFAR), and moves a macro's clock pin by the step predicted nearest its
window, through a buffer of its own where one tree level would overshoot.
On R1.1.2's placement (run K22) the registers then spread by 0.271 ns slow
and 0.145 ns fast at global route with the fitted clock RC, against 0.304
and 0.172 ns, with all eight macro offsets from 0.289 to 0.313 ns; the tree
holds 154 sg13g2_buf_16 below the trunk (runs/tree_k22.rst). Run R1.1.3, a
clean clone of that flow, reached the ECO stage: on the detailed-route
database with the ECO stage's first extraction its registers spread by
0.267 ns slow and 0.157 ns fast (R1.1.2 at that point: 0.354 and 0.207 ns),
and its macro offsets lay from 0.290 to 0.298 ns. Its first attempt found
the ECO stage taking antenna diodes on clock nets for registers (0.889 ns
read for 0.267 ns; fixed in 69521dc), and its ECO stage's antenna rounds
took 17 and 40 minutes, so the run was stopped before sign-off
(runs/release_1.1.3_attempt.rst). R1.1.3 has no sign-off figure.
On R1.1.3's routed database a probe found that a stronger cell is not the
earlier at a light load, so the balancing had made the earliest CFAR
registers earlier still; commit 737a6db times each sizing step of the ECO stage and
keeps it only where it moves the registers the wanted way, which took the
same extraction to 0.247 ns slow and 0.147 ns fast, inside the budget,
before rerouting (runs/release_1.1.3_attempt.rst, section 5). No sign-off
run of that flow exists yet.
The signed-off state and the table below are release 1.1's.

The figures below come from the release 1.1 run: a clean clone of commit
895fafe built by `make signoff` (runs/release_1.1.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per pixel | 768 at most | 768 | bench, release 1.1 run |
| Latency, last beat to last word | 720 cycles at most | 522 | same |
| Setup at 7.5 ns, modes func and shift | slack of 0 or more at every corner | +0.069 ns slow, +2.278 ns typical, +3.006 ns fast (func) | sign-off, release 1.1 run |
| Hold, modes func and shift | slack of 0 or more at every corner | +0.095 / +0.060 / +0.024 ns (func), +0.223 / +0.125 / +0.061 ns (shift), slow / typical / fast | same |
| Claim loop in one cycle, slow / fast | slack of 0 or more | +0.332 ns slow, +4.748 ns fast (down table; up +0.533 / +4.782, const +0.630 / +4.842), with sign-off's extraction; no exception on the loop | make check-claim-loop, release 1.1 run |
| Clock power, workload, typical corner | 40 mW at most | 21.9 mW (release 1.0: 71.0 mW), estimate from a typical-only model | sign-off, release 1.1 run |
| Power, workload, typical corner | 105 mW at most | 85.0 mW (release 1.0: 134.8 mW), estimate from a typical-only model | same |
| Clock skew budget (doc/plan.rst, section 5.4) | 0.30 ns slow, 0.15 ns fast | 0.393 ns slow, 0.171 ns fast (not met; release 1.0: 0.505 and 0.212); port registers 0.172 and 0.106 ns | make check-clock-tree, release 1.1 run |
| Clock insertion delay, slow | 2.0 ns at most | 1.643 ns (release 1.0: 2.685 ns) | same |
| Macro clock offset, slow | 0.2 to 0.4 ns early | 0.294 to 0.410 ns (u_peak_list_b 0.410 ns, not met) | same |
| Dummy loads in the clock tree | none | none (release 1.0: 950) | same |
| Clock pin slew, typical corner | 150 ps at most | 137.1 ps (sign-off's clock slew figure) | sign-off, release 1.1 run |
| Fanout, slew, capacitance, port buffers | no miss | none | same |
| Routing DRC, kit deck, LVS, antennas | clean | 0 router markers, 0 deck markers, LVS clean, no antenna net | same |
| Static IR drop | 3% per rail | 0.16% (1.9 mV), estimate with ideal sources at assumed TopMetal2 straps | same |
| Die area | 4,029,329 um2 at most | 4,019,560 um2 (2368.32 x 1697.22 um) | same |
| Cell area, utilisation | reported | 1,422,444 um2 (release 1.0: 1,556,997), 55.1% | same |
| Scan chains | 8, equal length | 8 of 1,398 or 1,399 flip-flops, shifted on the routed netlist | make check-scan-shift, release 1.1 run |
| Line and branch coverage | 90% | 100% and 100% (one reasoned exclusion) | sign-off, release 1.1 run |
| Mutants caught (default draw) | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | same |
| Cells (logic, without buffers and ties) | about 33,000 (estimate) | 68,156 at D = 24 | same |

Closed: the specification and interface documents with their reviews, the
reference model and its cases, the RTL of every unit (frozen), the testbench
with twelve runs at full coverage, the peak-list check, the constraints of
modes func and shift, synthesis that keeps the RTL's register names and
bits, the floorplan with the stream pins above the spine and Metal4 and
Metal5 blocked over the macros, the clock tree of sized buffers by level
with no dummy load and the macros clocked early, a detailed route to zero
markers, the ECO stage on the routed database with sign-off's parasitics,
the claim-loop report and the clock-tree report from sign-off's extraction,
hand-off views whose timing models agree with the block within 0.003 ns,
the integration datasheet (doc/integration.rst), and the project's own
checks, each shown failing on a bad input.

Open:

- The clock skew budget of doc/plan.rst (section 5.4) is not met in a
  signed-off run: in release 1.1 the register arrivals spread by 0.393 ns at
  the slow corner and 0.171 ns at the fast corner (budget 0.30 and
  0.15 ns). In run R1.1.2, the flow of 3577157, they spread by 0.360 and
  0.210 ns on sign-off's extraction (port registers 0.131 and 0.128 ns).
  Sizing has reached its limit there: the latest registers are the CFAR's,
  below leaves that are already sg13g2_buf_8 and a gate-level net of
  1,853 um, the earliest lies below a one-register sg13g2_buf_2 leaf, and
  the ECO stage's sizing on the extraction moved the spread by less than
  0.01 ns (runs/release_1.1.2_attempt.rst). The flow of be0a03b raises the
  CFAR subtree instead, and run R1.1.3 read 0.267 and 0.157 ns on its first
  extraction after detailed route, with no sign-off run; the timed sizing of
  737a6db read 0.247 and 0.147 ns on the same extraction before
  rerouting. The budget stays open until a sign-off run meets it.
- Macro clock offset: u_peak_list_b was clocked 0.410 ns early at the slow
  corner in release 1.1, over the window of 0.2 to 0.4 ns. The flow moves
  such a macro's clock pin one tree level; in R1.1.2 the ECO stage moved it
  up and back down, and it ended at 0.199 ns, 0.001 ns under the window
  (the other seven lie from 0.236 to 0.353 ns). From be0a03b a move is
  predicted and made through a buffer of the macro's own where one level
  would overshoot; in R1.1.3 all eight lay from 0.290 to 0.298 ns before
  its stop, so no move was needed. A probe found that the rule's later
  step, resizing that buffer one size weaker, moves the offset the wrong way
  at the load of one clock pin (runs/tree_k22.rst, section 4).
- The resizing that balances the tree makes inner buffers sg13g2_buf_16
  (71 in release 1.1, 74 in R1.1.2), where the plan keeps that size for the
  trunk, and 154 in K22 and R1.1.3. Three trials without them missed the
  budget at global route: K10 (0.644 ns slow), K20 (0.492 / 0.194 ns) and
  K25, on the flow of be0a03b (0.299 / 0.157 ns with the fitted clock RC,
  the CFAR alone spanning the slow budget; runs/tree_k22.rst).
- The capture registers of release 1.1 are not placed beside their DOUT
  pins, as doc/plan.rst (section 7.1) asks (mean 51 um, worst 617 um on
  u_spectrum_b_down's read_data[38]). The flow from 4c6be6a follows the
  chain (all 512 within 39 um), in R1.1.1 and R1.1.2 alike; not in a
  release yet.
- Run R1.1.2 (flow of 3577157) has SIGNOFF PASS but is not a release: its
  clock-tree check fails as the items above say, and its fast-corner
  spread is worse than release 1.1's. Its ECO stage moved u_peak_list_b's
  clock pin one level up and back down, since one level moves the offset
  by about 0.25 ns, more than the window between the flow's bounds (fixed
  from be0a03b, as above).
- The Liberty views handed off with release 1.0 counted the output load
  twice in their clock-to-output arcs and took the input budgets from a
  reference register picked before the parasitics were read, so their hold
  at the chip's side of the outputs is up to 46 ps optimistic at the slow
  corner (doc/integration.rst, section 9). The views of release 1.1 are
  written correctly; a chip that used the 1.0 views should take the new
  ones.
- The pin order has to be accepted by the owner of the range-FFT block to the
  north. That acceptance cannot be given in this repository and has not been
  given.
- The power sources assume chip TopMetal2 straps 200 um apart, which the chip
  has to confirm.
- The flow's own count after the ECO stage keeps 2 fanout misses (9 loads
  against 8) that sign-off's electrical check passes: their loads include
  antenna diodes, which the flow counts as loads.
- The synthesised logic is about twice the 33,000-cell estimate
  (runs/synth_first.rst). D is 24, the nearest legal value. The 12,875 tie
  cells (one for each tied pin) are left for a later area job.
- Three mutants of the default draw and five of the draw with seed 2
  survive, and no legal input can show any of them (PTS design review,
  section 5).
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
- The drc check leaves out the kit's extra rules for a design of over 10,000
  cells in some runs, and metal density is not checked (runs/release_1.1.rst).

Release 1.0 stays buildable from its tag v1.0 (runs/release_1.0.rst).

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
| `make cts`, `make route`, `make final`, `make gds`, `make views` | the stages after placement (from 4c6be6a the tree stage is followed by the balance stage, build/pts/4_2_balance.odb), the GDS and the hand-off views |
| `make signoff` | everything to GDS through the ECO stage, then `signoff run signoff/pts.toml` (every group, mode and corner), the project's own checks and the hand-off views; it takes two to three hours |
| `make check-floorplan`, `make project-checks` | the floorplan and scan targets, and the project's own checks (reset simulation, scan shift, claim loop, current density, peak lists, clock tree), each with its bad input |

`NUM_CORES` (default 8) pins the thread count of every tool run.
