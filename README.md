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

The picture shows the placed block of run P3: spectrum buffers in two columns
against the west and east edges (pins south), peak-list macros at the south
edge (pins north), the CFAR spine between the columns, and the placement region
of the claim tables, min tree and lanes (the frame in the middle of the
association band). Vertical lines are the TopMetal1 supply stripes.

## Status

The block is **not signed off**. It is placed, with scan, but not yet routed.
The table compares the specification's targets with the measured figures. The
bench figures come from `signoff run signoff/pts.toml --only design,bench` on
commit 1bdf3b6 as run by `make ci`, the placement figures from run P3
(runs/place_p3.rst) on the same commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per pixel | 768 at most | 768 | bench, test=workload |
| Latency, last beat to last word | 720 cycles at most | 521 | bench, test=workload |
| Placed WNS within 5% of the period | -0.375 ns or better | -1.397 ns (not met) | run P3 |
| Cells (logic, without buffers and ties) | about 33,000 (estimate) | 66,248 at D = 24 | run P3 (63,954 in run S2) |
| Starting utilisation | 52% | 52.00% | run P3 |
| Aspect, long side north | 1.4 | 1.399 (core 2327.52 x 1663.20 um) | run P3 |
| Scan chains | 8, equal length | 8 of 1,373 or 1,374 flip-flops | run P3 |
| Mutants caught (default draw) | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | `make ci` on 1bdf3b6 |
| Hold, both corners | no violation | -0.703 ns slow, -0.292 ns fast (no hold repair yet) | run P3 |
| Clock tree, routing, IR drop, DRC, LVS | clean, 3% drop | not run | |

Closed: the specification and interface documents, the reference model and
its cases, the RTL of every unit at full size, the testbench with twelve
passing runs, the constraints of modes func and shift, and the flow through
placement with its floorplan, macro, pin, power-grid, region, scan and repair
stages.

Open:

- The synthesised logic is about twice the 33,000-cell estimate at every legal
  depth (runs/synth_first.rst). D is 24, the nearest legal value.
- Placed timing misses the stage goal: WNS -1.397 ns against -0.375 ns, on
  the claim loop of the down table (runs/place_p3.rst). The claim loop
  carries no exception.
- Clock tree, routing, GDS and a whole sign-off run have not been done.
- SNR is stored in every peak entry but reaches no output word, so neither the
  bench nor the mutation check can observe it.
- The implementation constraints give scan_en a five-cycle setup path, with a
  written reason; the sign-off modes hold scan_en by case analysis instead.
  No bench assertion or proof covers that exception yet.
- A second mutant draw (`--seed 2`) caught 24 of 30 before the last RTL
  changes, below the bar; the default draw passes.
- m_axis_tready drives the output port registers' load enable without a pin
  register, as a stream handshake needs; its budget is in doc/interface.rst.

No whole sign-off run has been made yet, so `signoff/pending` does not
exist. The four-state reset simulation, the gate-level runs, coverage and the
scan shift simulation of the covering tests of the design review are not
written yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top module `pts` |
| tb/ | self-checking testbench `pts_tb` |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases (by `model/gen_cases.py`) and bad inputs of the floorplan check |
| flow/ | ORFS synthesis settings, constraints by mode, the Tcl stages and the pin order |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan (specification, floorplan, clocking), interface specification, design review |
| runs/ | table of runs, records of the runs that decided something, pictures |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (slang front
end), Verilator, Python 3, KLayout's Python module, the IHP SG13G2 kit in
`$PDK_ROOT`, and the installed `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff run signoff/pts.toml` counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks and case freshness, `signoff run signoff/pts.toml --only lock,design,bench,coverage,mutants`, synthesis through placement, the floorplan and scan check (also shown failing on two bad inputs), and `signoff run --early` on the placed database |
| `make synth` | ORFS synthesis into build/pts/1_synth.v with the cell counts |
| `make floorplan`, `make place` | the flow's own stages, each saving its database in build/pts/ and redone only when the content of its inputs changes |
| `make check-floorplan` | the floorplan and scan targets on the placed database |

`NUM_CORES` (default 8) pins the thread count of every tool run.
