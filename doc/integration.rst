=========================
PTS integration datasheet
=========================

1 Design
========

PTS is the triple-segment point solver of the FMCW lidar processor, delivered
to the chip as one hardened block in IHP SG13G2. It takes the spectra of each
pixel on a 64-bit AXI4-Stream input from the range-FFT block to the north and
returns points on a 64-bit AXI4-Stream output. The ports and their behaviour are
specified in the PTS interface specification, and the floorplan and clocking in
the PTS plan. This sheet gives what the chip needs to place, supply, time and
verify the block.

Table 1 summarises the block. The outline is fixed from the RTL freeze on.

.. list-table:: Table 1. Block summary
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die
     - 2,368.80 x 1,701.00 um (4,029,328.8 um2), long side north
   * - Core
     - 2,348.64 x 1,678.32 um
   * - Clock
     - core_clk, 7.5 ns in functional mode, 40 ns in scan shift
   * - Reset
     - core_rst_n, synchronous, active low
   * - Supplies
     - VDD and VSS, vertical TopMetal1 stripes
   * - Layers used
     - Metal1 to TopMetal1
   * - Macros inside
     - eight RM_IHPSG13_1P_256x64_c2_bm_bist
   * - Sign-off state
     - SIGNOFF PASS for release 1.2 (run R1.2.2), the mended RTL in the frozen outline; the project's clock-tree check fails on the skew budget (section 10)

2 Pins
======

The signal pins are 0.2 um wide and 1 um deep, on Metal2 at the north and
south edges. The stream pins are on the north edge, the clock, reset and scan
pins in the middle of the south edge. The tables below are written by
flow/scripts/write_pin_table.tcl (make integration-pins RUN=name) from the
final routed database and name the run that they were written from. They are
regenerated with every final run, so no position should be copied from an
older copy of this sheet. The tables give the pins of release 1.2 in the
frozen outline, written from the final database of its run R1.2.2. In the
die of releases 1.0 and 1.1, 0.48 um narrower, the north pins stand up to
0.48 um further west. Both stream spans
stand above the spine between the macro columns, with s_axis west of m_axis
and each bus bit-ascending from west to east, over about 600 um of the north
edge.

.. include:: integration_pins.rst

2.1 Pin-order file
------------------

The order of the pins is kept in flow/pins.order and delivered as
pts.pins.order. Each span names an edge and the part of it that its pins share,
as fractions of the edge, and lists its pins in order from west to east. The
pin placement stage reads it and spreads the pins of a span evenly on the
tracks of the pin layer.

The order was written from the interface specification, which follows the port
order of the range-FFT block. It must be accepted by the owner of that block,
and that acceptance is open. Until it is given, the order can still change,
and with it the pin tables above.

3 Port timing
=============

Table 5 gives the budgets that the block's constraints leave to the chip, by
mode. An input delay is the time that the chip may use before the pin, and an
output delay the time that it needs after the pin. Every budget counts from
the clock as it arrives at the block's registers, not from the core_clk pin.
The constraints name the register whose clock arrival is nearest the mean
arrival at every corner (set_input_delay -reference_pin), so at the chip level
a budget counts from the core_clk edge at the pin plus the mean insertion
delay of section 4.

.. list-table:: Table 5. Port budgets
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Mode
     - Period
     - Maximum
     - Minimum
   * - s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid, m_axis_tready
       (inputs)
     - func, shift
     - 7.5 ns, 40 ns
     - 3.0 ns
     - 0.0 ns
   * - s_axis_tready, m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid
       (outputs)
     - func, shift
     - 7.5 ns, 40 ns
     - 3.0 ns
     - 0.0 ns
   * - core_rst_n, scan_in (inputs)
     - func, shift
     - 7.5 ns, 40 ns
     - 3.75 ns
     - 0.0 ns
   * - scan_out (outputs)
     - func, shift
     - 7.5 ns, 40 ns
     - 3.75 ns
     - 0.0 ns
   * - scan_en
     - func, shift
     - held at 0 in func and 1 in shift
     -
     -

Both modes have a setup uncertainty of 225 ps and a hold uncertainty of 50 ps
with 5% derates on cell and net delays. The constraints drive core_clk from an
sg13g2_buf_8 and every other input from an sg13g2_buf_4, and load every output
with 10 fF. The chip replaces these with its own drivers and loads.

Every stream port other than m_axis_tready is registered beside its pin.
m_axis_tready drives the load enable of the output port registers directly, as
the interface specification explains, so its path inside the block is the
longest of the inputs.

4 Clock
=======

core_clk is the only clock. Table 6 gives the insertion delay from the core_clk
pin to the block's 11,189 flip-flops and their spread, midway between early and
late arrival. The figures come from make views on the database of the release
1.2 run (R1.2.2) with sign-off's extraction (maximum RC at the slow corner, minimum RC
at the fast corner), one corner a session.

.. list-table:: Table 6. Clock insertion delay at the registers (release 1.2 run)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Minimum
     - Mean
     - Maximum
     - Spread
   * - slow_1p08V_125C
     - 1.294 ns
     - 1.493 ns
     - 1.668 ns
     - 0.373 ns
   * - fast_1p32V_m40C
     - 0.550 ns
     - 0.650 ns
     - 0.796 ns
     - 0.246 ns

The views leave out the constraints' sg13g2_buf_8 on core_clk, because the
chip gives the pin its own driver. The clock-tree report of the same run
(make check-clock-tree) reads the constraints with that driver, so its
arrivals are 0.103 ns later at the slow corner and 0.027 ns later at the fast
corner with the same spread within 0.001 ns. Its means of 1.596 and 0.677 ns
are those of sign-off's report. The 160 port registers spread by 0.177 ns at
the slow corner and 0.140 ns at the fast corner in that report.

The chip's tree must deliver core_clk to the block pin early by the mean
insertion delay relative to the chip's registers that talk to the block, or
count that delay into its own budgets. The Liberty views include the
insertion delay in their arcs.

5 Reset
=======

core_rst_n is sampled on the rising edge of core_clk and must stay low for at
least 16 consecutive rising edges. It resets the stream port registers directly,
so that s_axis_tready and m_axis_tvalid are low from the first edge that samples
it low, and reaches the rest of the block through two port stages. The chip must
therefore drive core_rst_n synchronously to core_clk within the budget of
Table 5, from its own reset synchroniser where the chip reset is asynchronous.
The behaviour during and after reset is specified in section 8 of the interface
specification.

6 Scan
======

Every flip-flop of the block is a scan flip-flop, in eight chains from
scan_in[i] to scan_out[i]. Table 7 gives the chains of the release 1.2 run,
which have the lengths of releases 1.0 and 1.1.

.. list-table:: Table 7. Scan chains (release 1.2 run)
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Length
     - Ports
   * - 0 to 7
     - 1,398 or 1,399 flip-flops (11,189 in all)
     - scan_in[i], scan_out[i], scan_en

Shift runs at 25 MHz (40 ns) on core_clk. scan_en must change at least five
core_clk cycles before the next active edge, because the implementation gives
its tree five cycles and the sign-off modes hold it constant. In shift mode
scan_en opens every clock gate and holds the macros' MEN pins low. scan_out is
low in functional operation.

7 Supply
========

VDD and VSS are the block's vertical TopMetal1 stripes, 2.2 um wide, each net
every 75.6 um over the whole height of the block (Table 4). The block draws
nothing on TopMetal2.

The block assumes that the chip feeds these stripes from horizontal TopMetal2
straps 200 um apart, with a via stack at every crossing of a strap with a
stripe of its net. That pattern is an assumption of the block and must be
confirmed by the chip. Sign-off's static IR analysis of the release 1.2 run
took exactly those crossings as ideal sources and measured 0.18% (2.2 mV) of
drop inside the block.

The specification allows 3% of static drop on each rail. The block's share of
that limit is the drop inside the block, and the chip's own drop from the pads
to the crossings adds to it, so the chip must keep the sum within 3%.

8 Layers
========

Table 8 gives the use of each layer. The abstract blocks Metal1 to TopMetal1
over the whole outline, the pins included, and leaves TopMetal2 free.

.. list-table:: Table 8. Layers
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Use in the block
   * - Metal1
     - cell rails and cell wiring
   * - Metal2 to Metal5
     - signal routing, signal pins on Metal2, macro supply straps on Metal5
   * - TopMetal1
     - signal routing and the VDD and VSS stripes (supply pins)
   * - TopMetal2
     - not used, free for the chip

9 Views
=======

make views writes the hand-off views into build/pts/views/ from the final
routed database, after a sign-off run of that database has extracted it.
Table 9 lists them. Nothing of this folder is committed.

.. list-table:: Table 9. Views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - pts.gds
     - layout, streamed by make gds
   * - pts.lef
     - abstract: outline, signal pins, VDD and VSS stripes, obstructions
   * - pts_slow.lib, pts_fast.lib
     - timing models at slow_1p08V_125C with maximum RC and
       fast_1p32V_m40C with minimum RC, written one corner a session,
       without the constraints' driving cells and port loads and without
       derates
   * - pts.v, pts.pg.v
     - netlist without and with supply pins
   * - pts_slow.spef, pts_fast.spef
     - sign-off's extraction of each corner (its divider is "|")
   * - pts_func.sdc, pts_shift.sdc
     - constraints of each mode as the tool holds them
   * - pts.pins.order
     - pin-order file
   * - pts_slow.clock.txt, pts_fast.clock.txt
     - insertion delay of section 4

make views reads every view back before it ends (make check-views): the
abstract, the timing models and the netlists in OpenROAD, each netlist with
the SPEF of each corner, and the GDS in KLayout. It stops with an error when a
view cannot be read or lacks a port, a pin, a supply pin or an obstruction,
and a truncated abstract (tests/cases/bad_views_truncated.lef) is shown to
fail on every run. OpenROAD drops the cells' supply connections when it reads
pts.pg.v, so that view is checked for its parsing, linking and supply ports
only.

Each timing model is placed in a wrapper and timed with pts_func.sdc, whose
budgets are moved to the core_clk pin by the mean insertion delay of section
4. Its setup and hold slack on ten port paths is compared with the block's
own timing of the same paths with sign-off's extraction, both without
derates. Every setup, hold and clock-to-output arc of a model carries the
clock arrival of its own register, so the two can differ only in the delay of
the port nets, which the model holds as one capacitance and the block as its
extracted RC tree. The check fails when any compared slack differs by more
than 0.010 ns, and a model whose setup arc on s_axis_tdata[0] is 0.05 ns late
(made from the slow view by tests/cases/bad_views_model_shift.awk) is shown to
fail on every run. Table 10 gives the largest difference at each corner for
the views handed off with releases 1.0, 1.1 and 1.2, each from make views on
the database and extraction of its own release run.

.. list-table:: Table 10. Largest difference between model and block
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Views of release 1.0
     - Views of release 1.1
     - Views of release 1.2
     - Path (release 1.2)
   * - slow_1p08V_125C
     - 0.023 ns
     - 0.003 ns
     - 0.003 ns
     - scan_out[0], setup
   * - fast_1p32V_m40C
     - 0.022 ns
     - 0.003 ns
     - 0.002 ns
     - scan_out[0], setup

The views of release 1.0 differed for two reasons, both in the way the views
were written. The block's port timing was taken with the constraints read
before the extraction, so its budgets counted from a register 22 ps before the
mean arrival at both corners. The models' clock-to-output arcs counted the
constraints' 10 fF output load twice, because the delay calculator keeps the
load with which it reduced a net's parasitics. The views of release 1.1 were
written with the extraction read first and without the constraints' port
loads, and so were those of release 1.2. The clock-to-output arcs of the release 1.0 models are 23 to 46 ps
later than the block at the slow corner and 10 to 21 ps later at the fast
corner (at the smallest load of their tables), which makes chip-level hold
checks on the outputs optimistic by as much. Their setup, hold and clock-tree
arcs were not affected.

10 Open items
=============

The sign-off run of release 1.2 (R1.2.2) gave SIGNOFF PASS at level pts,
with a worst setup slack of +0.200 ns at the slow corner and a worst hold
slack of +0.038 ns at the fast corner. The project's clock-tree check of the
same run failed on the first item below, which stands as a pending item of
sign-off. The other items lie outside the checks of that run.

* The clock skew budget of the plan (section 5.4) is not met. Register
  arrivals spread by 0.374 ns at the slow corner and 0.246 ns at the fast
  corner, against 0.30 and 0.15 ns. Setup and hold are met at every corner
  with this spread, and the chip sees only the insertion delay of section 4.
  The eight macros are clocked 0.295 to 0.389 ns ahead of their registers
  at the slow corner, within the plan's window of 0.20 to 0.40 ns (section
  5.3).
* The owner of the range-FFT block has not accepted the pin order.
* The timing models handed off with release 1.0 have clock-to-output arcs up
  to 46 ps late, which makes chip-level hold checks on the outputs optimistic
  (section 9). The models of releases 1.1 and 1.2 agree with their blocks
  within 0.003 ns and replace them.
* The models carry no derates. At the chip level the 5% derates act on the
  models' delay arcs but not on their setup and hold arcs, which the block's
  own timing derates.
* The supply figures assume chip TopMetal2 straps 200 um apart over the
  block's TopMetal1 stripes (section 7); the chip has to confirm them.
* The abstract's obstructions cover the signal and supply pins. OpenROAD's
  router reaches pins inside their own block's obstruction; another router may
  need the obstructions cut back around the pins.
