=======================================================================
Release 1.2: the mended RTL in the frozen outline (runs R1.2.1, R1.2.2)
=======================================================================

1 Runs
======

Release 1.2 is the RTL of 4c24234, which mends the ingest hang and the port
reset (PTS design review, section 7), in the outline fixed at RTL freeze
(die 2,368.80 x 1,701.00 um, core 2,348.64 x 1,678.32 um). Two runs made
it, both with ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` on a
clone of main:

* R1.2.1, a clone of 604ba37 (ECO routes with 20 passes). Its build folder
  began with trial M1's stage files (runs/release_1.2_attempt.rst, section
  6). Every stage from synthesis to detailed route had equal input sums in
  this clone, so the flow kept them: the flow of 9b63940 and 604ba37 is the
  same up to detailed route. Those stages ran in M1 with 8 threads, the
  macro placement, pin placement and grid stages in R1.2 with 12. The ECO
  stage ran here with 14.
* R1.2.2, the release run, a clone of a9a65a4 (hold stage after the ECO
  stage). Its build folder began with R1.2.1's stage files; synthesis
  ran again, since the synthesis sums name the
  clone's path, and so did the floorplan and region stages; they gave equal
  files, so every stage to the ECO stage was kept. The hold stage, the final stage, the GDS, sign-off, the project's
  checks and the views ran here.

Neither run built the stages to detailed route again from an empty folder,
so this record does not show that they repeat exactly at other thread
counts. A rebuild from the release commit with the thread counts above
repeats them by the flow's design; that was not run. Table 1 gives the
stages (M1's times for the stages it made).

.. list-table:: Table 1. Stages of release 1.2
   :header-rows: 1

   * - Stage
     - Time (s)
     - Threads
     - Run
   * - 1_synth
     - 105
     - 8
     - M1
   * - 3_1_global_place
     - 322
     - 8
     - M1
   * - 3_2 to 3_place
     - 143
     - 8
     - M1
   * - 4_1_cts, 4_2_balance
     - 439, 637
     - 8
     - M1
   * - 5_1_grt, 5_2_fill
     - 82, 78
     - 8
     - M1
   * - 5_3_drt (15 passes, 0 markers)
     - 2,420
     - 8
     - M1
   * - 5_4_eco (four rounds, three of edits)
     - 8,483
     - 14
     - R1.2.1
   * - 5_5_hold
     - 517
     - 14
     - R1.2.2
   * - 6_final and GDS
     - 156
     - 14
     - R1.2.2
   * - signoff run
     - about 2,900
     - 14
     - R1.2.2

2 ECO stage (R1.2.1)
====================

Every ECO route of M1 had stopped at the cap of 10 passes, three in a row
with the same 11 markers through their last passes. In M1's main route the
router reached its stubborn-tiles passes at iterations 11 and 14, and they
took the last 96 markers to 7 and then to 0; with few markers left it
reaches them earlier. From 604ba37 the ECO
routes have 20 passes. In R1.2.1 every ECO route ended at 0 markers:

* round 1: 5,420 markers after the first pass, 11 through iterations 9 and
  10, 0 after the stubborn-tiles pass at iteration 11 (1,043 s); two
  antenna routes, each ending at 0;
* round 2: 5,137 markers after the first pass, 96 through two guide-tiles
  passes of 26 and 27 minutes on one thread, 11 after the stubborn pass at
  iteration 8 and 0 after the one at iteration 11 (4,212 s;
  release_1.2.1/eco_round2_route_passes.txt); three antenna routes;
* round 3: 221 s, no antenna route.

The 11 markers that stood through the late passes of M1's round 1 (R1.2.1
had 11 at the same passes) were shorts and spacing misses between the west
column's read data (spectrum_read_data) and the nets of u_spectrum_a_down's channel mouth
buffers at about (798, 1222) um, where the down channel opens onto the
spine. That box (x 780 to 860 um, y 1150 to 1240 um) holds 83 of
u_spectrum_a_down's mouth buffers, 16 of u_spectrum_a_up's and 123 CFAR
cells, at 57% cell area on M1's detailed-route database. The markers after
round 2's fifth pass lay at that mouth (x 750 to 850 um, y 1150 to 1250 um)
and at the east constant-channel mouth (x 1550 to 1600 um, y 950 to 1000
um); which tiles held the two long passes was not read. The mouth buffers
of one channel are placed at the mean height of their loads, which is
about the same for all of them, so they stand in one block at the mouth;
they were left as they are in this release.

The extractions of the four rounds (release_1.2.1/eco_figures.txt)::

    round 1  slow setup -0.197  fast hold -0.017 ns  62 slew, 10 cap, 4 fanout, 75 ports, 71 antenna nets
    round 2  slow setup -0.090  fast hold -0.010 ns  no slew, cap, fanout, port or antenna miss
    round 3  slow setup +0.200  fast hold -0.010 ns  2 slew, 1 cap
    round 4  slow setup +0.200  fast hold -0.010 ns  no slew, cap, fanout, port or antenna miss

The timed clock sizing moved the register spread from 0.402 / 0.259 ns to
0.387 / 0.255 ns in round 1 and left 0.382 / 0.251 ns in round 2, before
rerouting.

3 Sign-off of R1.2.1
====================

make signoff ran sign-off on R1.2.1's database (release_1.2.1/
signoff_run_stopped.txt). Every group that ended passed except slack::

    FAIL  slack        29 of 30 items passed, 151 s
            fail hold/func/fast_1p32V_m40C: -0.010395 ns (at least 0), u_spectrum_b_const/access_data[34]$_DFF_P_/Q
            to u_spectrum_b_const/u_sram/u_sram/A_DIN[34]; 1 of 22951 endpoints miss, by 0.01039 ns in all

The clone had no lock beside it, so its lock group read not applicable.
The run was stopped in its drc group once R1.2.2 was under way, and the
project's checks did not run on it.

The ECO stage's hold repair had found that endpoint at -0.010 ns on rounds
2 and 3 and ended at +0.029 ns with no cell changed: the repair times each
net that it evaluates on its own Steiner estimate, and on this endpoint
that estimate is slower than the extracted route. The path runs from the
register through a placement buffer (sg13g2_buf_1) into the macro's data
pin, whose hold time is 0.388 ns at the fast corner, with the macro
clocked 0.082 ns before the register.

4 Hold stage and the release run (R1.2.2)
=========================================

From e8dd63c and a9a65a4 the flow has a stage after the ECO stage
(flow/scripts/eco_hold.tcl, build/pts/5_5_hold.odb). It times the ECO
stage's database on its own extraction, puts one ECO_HOLD_CELL
(sg13g2_dlygate4sd1_1) in front of every endpoint under ECO_HOLD_MARGIN
(0.02 ns) at either corner, provided the endpoint has ECO_HOLD_SETUP_RESERVE
(1.0 ns) of setup slack at the slow corner, routes the changed nets,
extracts again and stops on any setup or hold miss, router marker or
antenna net. Its first try stopped at its placement check (DPL-0033),
because insert_buffer names the new cell inside the load's module and the
stage had locked it with the old cells; a9a65a4 tells new cells from old
ones by the names before the insertion. In R1.2.2
(release_1.2.2/hold_stage.txt)::

    endpoints under the hold margin of 0.02 ns: 1
      u_spectrum_b_const/u_sram/u_sram/A_DIN[34]   hold -0.010 ns (fast)  setup 6.832 ns (slow)
    delay cells added: 1 sg13g2_dlygate4sd1_1
    after the delay cells, extracted
      slow   setup WNS    0.200 ns  hold WNS    0.104 ns
      fast   setup WNS    2.411 ns  hold WNS    0.038 ns
      router markers 0, antenna nets 0

The stage's reserve check was run once on a bad setting
(ECO_HOLD_SETUP_RESERVE=10 on R1.2.1's build) and stopped with "endpoint
u_spectrum_b_const/u_sram/u_sram/A_DIN[34] has 6.831901 ns of setup slack,
under the reserve of 10 ns for a delay cell". Its final check (a miss,
marker or antenna net after the second extraction) has not been seen
failing on a bad input.

``make signoff SIGNOFF_ARGS=--record`` on R1.2.2 gave
(release_1.2.2/signoff_record_run.txt)::

    SIGNOFF PASS pts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record was committed as e50f0af and the clone brought to it for
``signoff run signoff/pts.toml --release`` on the same build (section 6).
release_1.2.2/signoff_figures.txt holds sign-off's figures. Table 2
compares them with release 1.1.

.. list-table:: Table 2. Release 1.1 against release 1.2 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Die (um)
     - 2,368.32 x 1,697.22
     - 2,368.80 x 1,701.00 (fixed at RTL freeze)
   * - Setup slack func, slow / typical / fast (ns)
     - +0.069 / +2.278 / +3.006
     - +0.200 / +1.718 / +2.412
   * - Hold slack func, slow / typical / fast (ns)
     - +0.095 / +0.060 / +0.024
     - +0.104 / +0.065 / +0.038
   * - Hold slack shift, slow / typical / fast (ns)
     - +0.223 / +0.125 / +0.061
     - +0.247 / +0.142 / +0.044
   * - clock_power_mw, power_mw (typical, estimate)
     - 21.9, 85.0
     - 21.7, 84.9
   * - Clock latency, slow (ns)
     - 1.643
     - 1.596
   * - Clock pin slew, typical (ps, limit 150)
     - 137.1
     - 134.8
   * - Cell area (um2), utilisation
     - 1,422,444, 55.1%
     - 1,423,535, 55.0%
   * - Placed cells; wire length (um)
     - 94,156; 5,570,683
     - 94,203; 5,584,011
   * - Synthesised cells
     - 75,151
     - 75,125
   * - Static IR drop (estimate, ideal sources)
     - 0.16%
     - 0.18% (2.2 mV)
   * - Router markers, deck markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Bench cycles per pixel, latency (cycles)
     - 768, 522
     - 768, 522
   * - Coverage lines / branches; mutants all / control
     - 100 / 100%; 28 of 30, 19 of 20
     - 100 / 100%; 93.3%, 95.0% (28 of 30, 19 of 20)

The drc group ran the kit's extra rules in this run and found no marker;
metal density was not checked ("density was not checked").

5 Project's checks and views
============================

make signoff then ran the project's checks on R1.2.2 and wrote the views
(the excerpts in release_1.2.2/). Each check was also run on its bad input
and failed there:

* check-floorplan passed, the frozen die and core included, and failed on
  its four bad inputs (a swapped pin order, stream pins above the macro
  columns, settings with another outline, a database one site wider);
* check-reset-x on RTL and on the routed netlist passed, and failed on a
  port reset held low and on a lane gate enable without its reset term;
* check-scan-shift shifted the eight chains (1,398 or 1,399 flip-flops) on
  the routed netlist with no wrong bit, and failed on a chain report one
  flip-flop off and on scan_en raised 20 ns before the first edge;
* check-claim-loop: the loop closes in one cycle, worst +0.200 ns slow on
  the down table (up +0.284, const +0.372) and +4.731 ns fast, with
  sign-off's extraction (release_1.2.2/claim_loop.txt); it failed on a
  multicycle path on the entries and on a truncated SPEF;
* check-current-density passed (worst 0.553 of the limit, VDD Metal1), and
  failed on a rail segment at 1.14 times its limit;
* check-peak-lists passed on every bench run, and failed on lists with one
  SNR one count high;
* check-clock-tree failed on the spread of all registers, 0.374 ns slow
  (latest u_config/write_value[14]) and 0.246 ns fast (latest
  u_cfar/read_address[4]), against 0.30 and 0.15 ns. It passed the port
  registers (0.177 and 0.140 ns), the insertion delay (1.596 ns), the eight
  macro offsets (0.295 to 0.389 ns, window 0.20 to 0.40 ns) and dummy loads
  (none), and failed on its earliest leaf buffer made 0.5 ns later than the
  latest register. The tree holds 57
  sg13g2_buf_16, 462 sg13g2_buf_8, 685 sg13g2_buf_4 and 480 sg13g2_buf_2
  with 241.3 mm of clock wire, and 594 delay cells and 48 buffers stand
  ahead of the macro inputs (release_1.2.2/clock_tree_slow.txt).

The views were written one corner a session and read back; the timing
models agree with the block within 0.003 ns slow and 0.002 ns fast
(scan_out[0] setup), and the check failed on a model with one arc 0.05 ns
late. make signoff exited with status 2, for the clock-tree check. The
spread stays a pending item of sign-off; the macro offset item is closed.

6 Release run
=============

``signoff run signoff/pts.toml --release -j 8 --out build/signoff/release``
on the same build at e50f0af gave
(release_1.2.2/signoff_release_run.txt)::

    SIGNOFF PASS pts: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record group passing on the 16 committed figures. Its drc group
left out the kit's extra rules ("this is a release of over 10,000 cells");
the record run above ran them and found no marker. Neither run checked
metal density. The release is tagged v1.2 on the commit that lands this
record.

7 Not run
=========

* A rebuild of the stages to detailed route from an empty folder at the
  release commit (section 1).
* A bad input for the hold stage's final check (section 4).
* The number of sg13g2_buf_16 below the trunk, and the cause of the fast
  spread, were not read in this run.
