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

The picture shows the placed block of run P8: spectrum buffers in two columns
against the west and east edges (pins south), peak-list macros at the south
edge (pins north), the CFAR spine between the columns, and the placement region
of the claim tables, min tree and lanes (the frame in the middle of the
association band). Vertical lines are the TopMetal1 supply stripes.

## Status

The block is **not signed off**. The RTL is frozen at commit 65aff37, and the
outline of the frozen RTL is in doc/plan.rst (Table 13). The frozen RTL has
been taken to a routed GDS and through a whole sign-off run (run R2), which
gave SIGNOFF FAIL on eight checks (rtl, routing, antenna, drc, lvs, slack,
clocks and electrical). Every miss of that run stands in `signoff/pending`
with its figure. The table compares the specification's targets with the measured
figures. The bench figures come from `make ci` on commit 3ce72dd, the
placement figures from run P8 (runs/place_p6.rst, commit 3ce72dd), and the
routed and sign-off figures from run R2 (runs/route_r2.rst, commit 37cacba,
whose RTL and flow are those of this commit).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per pixel | 768 at most | 768 | bench, test=workload |
| Latency, last beat to last word | 720 cycles at most | 522 | bench, test=workload |
| Placed WNS within 5% of the period | -0.375 ns or better | +0.011 ns | run P8 |
| Claim loop in one cycle, slow / fast | slack of 0 or more | -0.087 / +4.607 ns routed with sign-off's extraction (not met; +0.334 / +4.440 ns with the flow's nominal one) | run R2, make check-claim-loop |
| Setup at 7.5 ns, slow corner | slack of 0 or more | -0.974 ns on 93 endpoints (not met) | run R2, signoff |
| Hold, all corners | slack of 0 or more | -0.049 ns slow, -0.017 ns typical, -0.030 ns fast (not met) | run R2, signoff |
| Cells (logic, without buffers and ties) | about 33,000 (estimate) | 68,251 at D = 24 | run P8 |
| Starting utilisation | 52% | 52.00% | run P8 |
| Aspect, long side north | 1.4 | 1.399 (core 2348.64 x 1678.32 um) | run P8 |
| Scan chains | 8, equal length | 8 of 1,400 flip-flops | run P8 |
| Line and branch coverage | 90% | 100% and 100% (one reasoned exclusion) | run R2, signoff (also passed in `make ci` on af17e20) |
| Mutants caught (default draw) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff --only mutants on a12bfb5 (26 of 30, 17 of 20 in run R2) |
| Routing DRC, LVS, antennas | clean | 1,977 router and 400 deck markers, 2 LVS shorts, 78 antenna nets (not met) | run R2, signoff |
| Static IR drop | 3% per rail | 0.24% (2.9 mV) | run R2, signoff |

Closed: the specification and interface documents with both design reviews,
the reference model and its cases, the RTL of every unit at full size (frozen),
the testbench with twelve passing runs at full coverage, the constraints of
modes func and shift, the flow from synthesis to GDS with its own stages
(floorplan, macros, pins, power grid, region, timing-driven placement, scan,
clock tree, global and detailed route, fill, final views), and the project's
own checks: the four-state reset simulation on RTL and netlist, the scan shift
through all eight chains, the claim-loop report with its proof of no exception
and no added state, the DC current-density check, and the peak-list check,
which compares every entry written into the peak-list macros (SNR included)
with the model in every bench run. Each of these checks is also shown failing
on a bad input.

Open:

- Detailed routing does not converge. About 99% of its markers lie over the
  macros, where global route counts tracks between the macros' Metal4 supply
  stripes that the router cannot use (runs/route_r1.rst, runs/route_r2.rst).
  The shorts it leaves fail routing, LVS (2 shorts) and DRC.
- Setup misses at the slow corner after routing, and a few hold endpoints miss
  at every corner. Slew, capacitance and clock-buffer fanout limits are broken
  at a few dozen pins, and 72 ports have no buffer. The ECO stage that would
  repair them on the routed database is not written.
- The clock tree has 0.52 ns of skew at sign-off, and seven clock buffers at
  the top of gated subtrees drive 32 loads against the fanout limit of 8.
- The rtl check could not match 1,565 RTL registers to the synthesised names
  and leaves m_axis_tuser[0] and 2,010 register next states unproved, while
  the final netlist equals the synthesised one and passes the bench. The cause
  has not been found.
- 78 nets break the antenna rule, since no antenna round follows detailed
  routing.
- The synthesised logic is about twice the 33,000-cell estimate at every legal
  depth (runs/synth_first.rst). D is 24, the nearest legal value.
- Three mutants of the default draw survive (doc/design_review.rst,
  section 4). One is in the lane select and no input can reach it, and two
  change only the pins of an idle macro, which sign-off's own analysis does
  not finish on this design. Six survivors of a second draw (seed 2) have not
  been analysed and have no directed test yet.
- SNR reaches no output word, so the bench and the mutation check cannot see
  it. The peak-list check sees it at the buffers' write ports on the RTL only.
  The synthesised netlist keeps those ports, but with the kit's Verilog cells
  it never leaves reset in Verilator, and the routed netlist is flat.
- The four-state reset simulation on RTL passes a lane gate enable without its
  reset term, because Icarus resolves unknowns in RTL conditions. The netlist
  run catches that fault and is the one that covers R5.
- The implementation constraints give scan_en a five-cycle setup path. Its
  condition is asserted in the scan shift bench (scan_en changes at least five
  cycles before the next edge); the sign-off modes hold scan_en by case
  analysis.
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
| `make ci` | the test command: model self-checks and case freshness, `signoff run signoff/pts.toml --only lock,design,bench,coverage,mutants`, synthesis through placement, the floorplan and scan check (also shown failing on two bad inputs), `signoff run --early` on the placed database, the RTL reset simulation and the claim-loop proof on the placed database, and the peak-list check on the RTL |
| `make synth`, `make floorplan`, `make place` | synthesis and the flow's own stages, each saving its database in build/pts/ and redone only when the content of its inputs changes |
| `make cts`, `make route`, `make final`, `make gds`, `make views` | the stages after placement, the GDS and the hand-off views |
| `make signoff` | everything to GDS, then `signoff run signoff/pts.toml` (every group, mode and corner) and the project's own checks; it takes about two hours |
| `make check-floorplan`, `make project-checks` | the floorplan and scan targets, and the project's own checks, each with its bad input |

`NUM_CORES` (default 8) pins the thread count of every tool run.
