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

<img src="runs/routed.png" alt="Routed PTS block, release run" width="640">

The picture shows the routed block of the release run (`make routed-picture`;
run T11 gave the same picture, byte for byte):
spectrum buffers in two columns against the west and east edges (pins south),
peak-list macros at the south edge (pins north), the logic in the spine
between the columns and below them, and the stream pins above the spine.
Metal2 is orange, Metal3 green, Metal4 violet, Metal5 blue and TopMetal1 red.
Over the macros only the macro straps (Metal5), the supply stripes and the
few nets that cross a column upright (TopMetal1) run.

## Status

**Signed off, release 1.0 (tag v1.0).** `make signoff` from a clean clone of
commit 1509962 rebuilt the block from an empty build folder and gave
`SIGNOFF PASS pts: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record` (that run wrote runs/signoff.csv, so its record check had nothing to
compare), and every project check in the same run passed and failed on its
bad input. With that record committed (e230b4f), `signoff run
signoff/pts.toml --release` on the same build gave `SIGNOFF PASS pts: 30
passed; not applicable: frozen, rebuilt, levels, faults`. The drc check of
the release run left out the kit's extra rules for a design of over 10,000
cells (the first run ran them with no marker), and neither run checked metal
density. The targets under Open lie outside the sign-off command's checks.

The RTL is frozen at commit 65aff37. The figures below come from the
release run: a clean clone of commit 1509962, built from an empty build
folder by `make signoff` (runs/release_1.0.rst). They equal those of run
T11, the closure run of the same flow in a working tree
(runs/route_t11.rst). After the tag v1.0 the bench's backpressure case gained
status bursts (a better test for a mutant); the RTL, the constraints and the
flow are those of v1.0.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per pixel | 768 at most | 768 | bench, release run |
| Latency, last beat to last word | 720 cycles at most | 522 | same |
| Setup at 7.5 ns, modes func and shift | slack of 0 or more at every corner | +0.052 ns slow, +2.238 ns typical, +2.743 ns fast (func) | sign-off, release run |
| Hold, modes func and shift | slack of 0 or more at every corner | +0.068 / +0.053 / +0.001 ns (func), +0.068 / +0.053 / +0.018 ns (shift), slow / typical / fast | sign-off, release run |
| Claim loop in one cycle, slow / fast | slack of 0 or more | +0.415 ns slow, +4.737 ns fast (down table; up +0.585 / +4.770, const +0.628 / +4.792), with sign-off's extraction; no exception on the loop | make check-claim-loop, release run |
| Flow against sign-off | within a few ps | setup +0.052 against +0.0522 ns, hold +0.001 against +0.0015 ns | release run (runs/release_1.0/eco_figures.txt), run T11 (runs/route_t11.rst, Table 3) |
| Clock pin slew, typical corner | 150 ps at most | 84.8 ps (sign-off's clock slew figure) | sign-off, release run |
| Fanout, slew, capacitance, port buffers | no miss | none | sign-off, release run |
| Clock skew budget (doc/plan.rst, section 5.4) | 0.30 ns slow, 0.15 ns fast | 0.505 ns slow, 0.212 ns fast (not met) | make views, release run |
| Routing DRC, kit deck, LVS, antennas | clean | 0 router markers, 0 deck markers, LVS clean, no antenna net | sign-off, release run |
| Static IR drop | 3% per rail | 0.26% (3.1 mV), estimate with ideal sources at assumed TopMetal2 straps | sign-off, release run |
| RTL equal to netlist (rtl check) | proved | 7 of 7 items, 103 of 36,025 compare points on random cycles only | sign-off, release run |
| Die area | 4,029,329 um2 at most | 4,019,560 um2 (2368.32 x 1697.22 um) | sign-off, release run |
| Starting utilisation, aspect | 52%, 1.4 | 52.00%, 1.402; 58.6% after routing | check-floorplan, sign-off |
| Scan chains | 8, equal length | 8 of 1,398 or 1,399 flip-flops, shifted on the routed netlist | make check-scan-shift, release run |
| Line and branch coverage | 90% | 100% and 100% (one reasoned exclusion) | sign-off, release run |
| Mutants caught (default draw) | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | sign-off, release run |
| Cells (logic, without buffers and ties) | about 33,000 (estimate) | 68,156 at D = 24 | sign-off, release run |
| Power, typical corner, workload | reported | 134.8 mW (estimate from a typical-only model, clock 71.0 mW) | sign-off, release run |

Closed: the specification and interface documents with their reviews, the
reference model and its cases, the RTL of every unit (frozen), the testbench
with twelve runs at full coverage and directed claim contests for every
entry and bit, the peak-list check of every entry written into the
peak-list macros (SNR included), the constraints of modes func and shift,
synthesis that keeps the RTL's register names and bits, the floorplan with
the stream pins above the spine and Metal4 and Metal5 blocked over the
macros, a clock tree within the fanout and slew limits with balanced gated
subtrees and its cells on their registers' side of each macro, a detailed
route to zero markers, the ECO stage on the routed database with sign-off's
parasitics, the claim-loop report from sign-off's extraction, hand-off views
with read-back checks (`make views`), the integration datasheet
(doc/integration.rst), and the project's own checks, each shown failing on a
bad input.

Open:

- The clock skew budget of doc/plan.rst (section 5.4) is not met: the
  register arrivals spread by 0.505 ns at the slow corner and 0.212 ns at
  the fast corner (budget 0.30 and 0.15 ns). The ungated registers' own
  subtree spreads by 0.415 ns and the CFAR's by 0.468 ns after the tree; the
  tree balances the groups' means, not the registers within a group. Setup
  and hold are met at every corner with this spread. A trial with a delay
  buffer ahead of every early leaf (run T12, runs/skew_t12.rst) brought the
  tree stage's slow spread from 0.432 to 0.368 ns only, and was not taken.
- The Liberty models of `make views` agree with the block's own port timing
  within 0.023 ns nominal (slow) and 0.022 ns (fast), not within the 0.010 ns
  that make check-views asks: the model has one insertion delay for all
  registers, while each port path has its own register's clock arrival. The
  models carry no derates.
- The pin order has to be accepted by the owner of the range-FFT block to the
  north. That acceptance cannot be given in this repository and has not been
  given.
- The power sources assume chip TopMetal2 straps 200 um apart, which the chip
  has to confirm.
- The flow's own count after the ECO stage keeps 2 fanout misses (9 loads
  against 8) that sign-off's electrical check passes. Both nets were read in
  the release run's database: their loads include antenna diodes that the
  ECO stage's antenna rounds added after the design repair (7 logic pins and
  2 diodes on the scan-enable branch to the clock gates, 5 buffers and 4
  diodes on its parent), and the flow's count takes the diodes as loads.
- The synthesised logic is about twice the 33,000-cell estimate
  (runs/synth_first.rst). D is 24, the nearest legal value.
- Three mutants of the default draw and five of the draw with seed 2
  survive, and no legal input can show any of them (PTS design review,
  section 5). The sixth survivor of the seed-2 draw is caught by the status
  bursts of the backpressure case.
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
