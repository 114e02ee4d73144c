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

<img src="runs/routed.png" alt="Routed PTS block, release 1.2 run" width="640">

The picture shows the routed block of the release 1.2 run R1.2.2
(`make routed-picture`): spectrum buffers in two columns against the west
and east edges (pins south), peak-list macros at the south edge (pins
north), the logic in the spine between the columns and below them, and the
stream pins above the spine. Metal2 is orange, Metal3 green, Metal4 violet,
Metal5 blue and TopMetal1 red. Over the macros only the macro straps
(Metal5), the supply stripes and the few nets that cross a column upright
(TopMetal1) run.

## Status

**Signed off: release 1.2 (tag v1.2).** Run R1.2.2 built the RTL of
4c24234 in the outline fixed at RTL freeze with the flow of a9a65a4, and
`make signoff SIGNOFF_ARGS=--record` gave `SIGNOFF PASS pts: 29 passed`.
With its record committed (e50f0af), `signoff run signoff/pts.toml
--release` on the same build gave `SIGNOFF PASS pts: 30 passed`. The
project's clock-tree check fails on the skew budget (see Open). The run
and the one before it (R1.2.1, which missed one hold endpoint by 0.010 ns)
are recorded in runs/release_1.2.rst. R1.2.2 did not build its stages to
detailed route from an empty folder: it took them, by equal input sums,
from trial M1 and run R1.2 (runs/release_1.2_attempt.rst), so the thread
counts of those stages are those in the record.

Release 1.2 mends two defects of the frozen RTL and fixes the outline
(doc/design_review.rst, section 7):

- Ingest wrote the segment flags of both halves on every segment
  completion, so a segment that completed in the cycle in which the other
  half was released stopped the block for good. It now writes only the half
  being written. Bench run test=half_release fails on the RTL before the
  mend and passes after it.
- m_axis_tvalid stayed high for two edges of reset. The stream port
  registers now take core_rst_n itself into their reset, so s_axis_tready,
  m_axis_tvalid, m_axis_tuser and m_axis_tlast are low from the first edge
  that samples it low (doc/interface.rst, section 8). The testbench checks
  m_axis_tvalid from the second reset edge, and bench run test=reset seed
  74 holds a word on offer at two of its resets.
- The floorplan takes the outline fixed at RTL freeze as numbers (die
  2,368.80 x 1,701.00 um, core 2,348.64 x 1,678.32 um, flow/config.mk), and
  make check-floorplan fails on any other die or core.

The flow changed for this release in three places: global placement
spreads the cells that merge a column's read data along the column edge
(9b63940), the ECO stage's routes have 20 passes so that they reach the
router's stubborn-tiles passes (604ba37), and a hold stage after the ECO
stage puts a delay cell in front of each endpoint that the ECO repair
leaves under its margin on the extraction (e8dd63c, a9a65a4). No ECO
script or patch of an older layout exists outside the flow, so none has to
be run at an older commit.

Release 1.1 (tag v1.1, commit 4f8c246) is the RTL of 65aff37, before both
mends, in the outline of release 1.0 (runs/release_1.1.rst); release 1.0
stays buildable from its tag v1.0 (commit 3dafce0, runs/release_1.0.rst).
runs/README.rst lists every run.

The figures below come from run R1.2.2, the release 1.2 run (a9a65a4, record
e50f0af).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per pixel | 768 at most | 768 | bench, R1.2.2 |
| Latency, last beat to last word | 720 cycles at most | 522 | same |
| Setup at 7.5 ns, modes func and shift | slack of 0 or more at every corner | +0.200 ns slow, +1.718 ns typical, +2.412 ns fast (func) | sign-off, R1.2.2 |
| Hold, modes func and shift | slack of 0 or more at every corner | +0.104 / +0.065 / +0.038 ns (func), +0.247 / +0.142 / +0.044 ns (shift), slow / typical / fast | same |
| Claim loop in one cycle, slow / fast | slack of 0 or more | +0.200 ns slow, +4.731 ns fast (down table; up +0.284 / +4.750, const +0.372 / +4.773), with sign-off's extraction; no exception on the loop | make check-claim-loop, R1.2.2 |
| Clock power, workload, typical corner | 40 mW at most | 21.7 mW, estimate from a typical-only model | sign-off, R1.2.2 |
| Power, workload, typical corner | 105 mW at most | 84.9 mW, estimate from a typical-only model | same |
| Clock skew budget (doc/plan.rst, section 5.4) | 0.30 ns slow, 0.15 ns fast | 0.374 ns slow, 0.246 ns fast (not met; release 1.1: 0.393 and 0.171); port registers 0.177 and 0.140 ns | make check-clock-tree, R1.2.2 |
| Clock insertion delay, slow | 2.0 ns at most | 1.596 ns | same |
| Macro clock offset, slow | 0.2 to 0.4 ns early | 0.295 to 0.389 ns | same |
| Dummy loads in the clock tree | none | none | same |
| Clock pin slew, typical corner | 150 ps at most | 134.8 ps (sign-off's clock slew figure) | sign-off, R1.2.2 |
| Fanout, slew, capacitance, port buffers | no miss | none | same |
| Routing DRC, kit deck, LVS, antennas | clean | 0 router markers, 0 deck markers (the kit's extra rules included in the record run), LVS clean, no antenna net | same |
| Static IR drop | 3% per rail | 0.18% (2.2 mV), estimate with ideal sources at assumed TopMetal2 straps | same |
| Die area | 4,029,328 to 4,029,329 um2, the outline fixed at RTL freeze | 4,029,328.8 um2 (2,368.80 x 1,701.00 um) | same |
| Cell area, utilisation | reported | 1,423,535 um2, 55.0% | same |
| Scan chains | 8, equal length | 8 of 1,398 or 1,399 flip-flops, shifted on the routed netlist | make check-scan-shift, R1.2.2 |
| Line and branch coverage | 90% | 100% and 100% (one reasoned exclusion) | sign-off, R1.2.2 |
| Mutants caught (default draw) | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | same |
| Cells (logic, without buffers and ties) | about 33,000 (estimate) | 68,107 at D = 24 | same |

Closed: the specification and interface documents with their reviews, the
reference model and its cases, the RTL of every unit (frozen, with the two
mends of 4c24234), the testbench with twelve runs at full coverage, among
them the runs that fail on the RTL before each mend, the outline fixed at
RTL freeze with its floorplan check, the peak-list check, the constraints of
modes func and shift, synthesis that keeps the RTL's register names and
bits, the floorplan with the stream pins above the spine and Metal4 and
Metal5 blocked over the macros, the capture registers beside their
macros' DOUT pins, the clock tree of sized buffers by level
with no dummy load and the macros clocked early, a detailed route to zero
markers, the ECO stage on the routed database with sign-off's parasitics
and the hold stage after it, the claim-loop report and the clock-tree
report from sign-off's extraction (all of these in release 1.2), hand-off
views whose timing models agree with the block within 0.003 ns,
the integration datasheet (doc/integration.rst), and the project's own
checks, each shown failing on a bad input.

Open:

- The clock skew budget of doc/plan.rst (section 5.4) is not met: 0.374 ns
  slow and 0.246 ns fast in release 1.2 (budget 0.30 and 0.15 ns; release
  1.1: 0.393 and 0.171 ns). The balancing of the tree on the fitted clock
  RC and again on the ECO stage's extractions has had three attempts after
  release 1.1 (runs R1.1.1, R1.1.2 and R1.1.3; signoff/pending), and the
  clock-tree work waits for the power release. The macro clock offsets
  (0.295 to 0.389 ns) are in their window in release 1.2.
- The resizing that balances the tree makes inner buffers sg13g2_buf_16
  (71 in release 1.1; release 1.2 holds 57 in all, trunk included, and the
  count below the trunk was not read), where the plan keeps that size for
  the trunk. Three trials without them missed the budget at global route
  (K10, K20 and K25; runs/tree_k22.rst).
- The channel mouth buffers of a column stand in one block at their
  channel's mouth, since each is placed at the mean height of its loads.
  At the west down-channel mouth 83 of them, 16 of the up channel's and
  123 CFAR cells share 80 x 90 um. Most markers of the ECO stage's routes
  lay there, and its second route took 70 minutes, two passes of 26 and 27
  minutes on one thread among them, before its stubborn-tiles passes
  cleared them (runs/release_1.2.rst, section 2).
- The hold stage's final check (a miss, marker or antenna net after its
  second extraction) has not been seen failing on a bad input; its setup
  reserve check has.
- The bench allows twelve runs, so test=half_release holds the up, down and
  abort forms of the ingest hang in one run of three sections. On the RTL
  before the mend the committed run stops in its first section; the other
  two were each shown stopping the block in runs of their own, which are
  not committed. Its timings are swept by three cycles either side of the
  release cycle at D = 24, so a larger change of the pipeline's timing moves
  the window without the run failing. To make room, the full-rate reset run
  with random m_axis_tready at a reset spread of 24 (seed 1) was dropped;
  reset at that spread stays in the seed-2 run with input gaps.
- The locked testbench does not count words still owed when a reset comes,
  so a hang that a reset ends passes. Each section of test=half_release
  therefore ends with three whole pixels, whose input stalls a hung block
  before the reset, so the watchdog catches it.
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
- The flow's own count after the ECO stage keeps fanout misses (9 loads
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
  core_rst_n likewise reaches the stream port registers directly, within
  its input budget of 3.75 ns.
- The drc check leaves out the kit's extra rules for a design of over 10,000
  cells in the release run (the record run of R1.2.2 ran them, with no marker), and metal density is not checked (runs/release_1.2.rst).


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
| `make ci` | the test command: model self-checks and case freshness, `signoff run signoff/pts.toml --only lock,design,bench,coverage,mutants`, synthesis through placement, the floorplan and scan check (also shown failing on four bad inputs), `signoff run --early` on the placed database, the RTL reset simulation and the claim-loop proof on the placed database, and the peak-list check on the RTL |
| `make synth`, `make floorplan`, `make place` | synthesis and the flow's own stages, each saving its database in build/pts/ and redone only when the content of its inputs changes |
| `make cts`, `make route`, `make final`, `make gds`, `make views` | the stages after placement (from 4c6be6a the tree stage is followed by the balance stage, build/pts/4_2_balance.odb), the GDS and the hand-off views |
| `make signoff` | everything to GDS through the ECO stage and the hold stage (build/pts/5_5_hold.odb), then `signoff run signoff/pts.toml` (every group, mode and corner), the project's own checks and the hand-off views; it takes three hours or more |
| `make check-floorplan`, `make project-checks` | the floorplan and scan targets, and the project's own checks (reset simulation, scan shift, claim loop, current density, peak lists, clock tree), each with its bad input |

`NUM_CORES` (default 8) pins the thread count of every tool run.
