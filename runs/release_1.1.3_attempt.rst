=====================================================================
Run R1.1.3: the flow of be0a03b and 69521dc, stopped in the ECO stage
=====================================================================

1 Run
=====

R1.1.3 builds the flow of commit be0a03b (the CFAR subtree raised one trunk
level, macro clock moves by prediction; runs/tree_k22.rst) from a clean
clone with ``make signoff SIGNOFF_ARGS=--record``. As for R1.1.2, the build
folder held a copy of the stages up to placement of the previous run; a stage
is skipped only where the sums of its inputs are equal, and synthesis to
placement were reported up to date. The first attempt used 11 threads and was
stopped in its ECO stage (section 3); the clone was then fast-forwarded to
commit 69521dc, which changes only the ECO stage, and ``make signoff`` was
run again with 14 threads on the same build, so that the stages up to
detailed route were kept.

2 Tree, global route and detailed route
=======================================

The tree stage (283 s) raised the CFAR gate as in K22, and the balance
stage (540 s) gave the same tree: on the global-route database with the
fitted clock RC the registers spread by 0.271 ns slow and 0.145 ns fast,
insertion 1.539 ns, macro offsets 0.289 to 0.302 ns, the figures of K22.
Global route took 176 s with no overflow. Detailed route ended with 0
markers after 14 passes in 2,524 s with 11 threads (R1.1.2: 12 passes,
1,586 s with 14 threads). Markers after passes 0 to 13: 29,294, 7,947,
7,815, 898, 329, 310, 197, 100, 85, 85, 8, 7, 7, 0.

On the detailed-route database with the ECO stage's first extraction
(release_1.1.3/drt_round1_clock_*.txt) the registers spread by 0.267 ns slow
and 0.157 ns fast (R1.1.2 at the same point: 0.354 and 0.207 ns), port
registers 0.234 and 0.129 ns. The step from global route to extraction
that R1.1.2 showed (+0.050 / +0.035 ns) is gone at the slow corner and
+0.012 ns at the fast corner. The earliest registers at the fast corner are
six CFAR registers of its south tail (0.550 to 0.557 ns), behind one- and
two-register sg13g2_buf_2 leaves; the latest are u_spectrum_a_up's (0.707
ns).

3 First attempt: diodes read as registers
=========================================

In the first attempt the ECO stage's first round read a spread of 0.889 ns
slow and 0.423 ns fast before its clock sizing, and the sizing made 618
leaves, 77 level-1 and 9 level-2 buffers stronger
(release_1.1.3/eco_figures_stopped_run.txt). The clock report on the same
database and extraction gave 0.267 / 0.157 ns. A probe on the same state
(release_1.1.3/eco_diode_probe_*.txt) repeated the round's steps: the
spread read 0.267 / 0.157 ns after the antenna repair and after the port
buffers, and 0.889 / 0.423 ns once the tree's registers were collected
again, 11,191 of them for 11,189. The antenna repair had put two diodes on
clock nets (the round's antenna report lists clock nets among its 65, the
CFAR gate buffer's 1,864 um net with them), and the collection took every
load that is not a buffer, gate or macro for a register. The run was stopped, commit 69521dc leaves antenna cells out of
the collection in the ECO stage, and the probe then read 11,189 registers
and 0.267 / 0.157 ns.

The probes first ran in the run's own build folder, and their copy of the
ECO stage's start deleted its report files eco_figures.txt and
eco_steps.txt while the stage ran; the stage log (build/pts/logs/5_4_eco.log)
keeps the step times, and round 1's figures are in section 4. Later probes
ran on copies.

4 ECO stage
===========

Round 1 read setup -0.701 ns slow (TNS -4.744 ns), hold -0.018 / -0.041 ns,
26 slew, 5 capacitance and 2 fanout misses, 72 ports without a buffer and 65
antenna nets. Its sizing on the extraction moved the spread from 0.267 /
0.157 to 0.266 / 0.157 ns (6 level-1 buffers and 13 leaves stronger, 11
leaves weaker), and all eight macro offsets lay in the window (0.290 to
0.298 ns) and stayed. Five detour buffers were placed. Detailed route took
704 s and the antenna rounds 1,022 s and more.

5 Sizing by measured steps (probe on this database)
===================================================

The sizing rule takes a stronger buffer for an earlier one. On this
database, with its first extraction, each size of the leaf and of the
one-load level-1 buffer above three of the six earliest CFAR registers was
timed (release_1.1.3/early_leaf_sizes_probe.txt): at these loads the larger
cell is the later one. The one-register leaf u_cfar/clocktree_15335242
behind the one-load u_cfar/clocktree_40135490 came at 0.527 ns fast with
both as sg13g2_buf_1, 0.550 ns as sg13g2_buf_2 behind sg13g2_buf_4 (as
built) and 0.560 ns with both sg13g2_buf_4. The balancing had made these
leaves weaker, towards sg13g2_buf_2, to make them later, and so made them
earlier.

A sizing that times each step and keeps it only where the buffer's
registers move the wanted way, trying the other step otherwise, was run on
a copy of this database and extraction (release_1.1.3/
measured_sizing_probe.txt). One pass took the spread from 0.267 / 0.157 ns
to 0.247 / 0.147 ns, inside the budget at both corners, before the nets of
the resized buffers are routed again; a second pass changed nothing. The
rule of commit 69521dc, on the same state, gave 0.266 / 0.157 ns. The
measured sizing is not in this run's flow.

Run K26 then timed every step of the tree and balance stages as well, on
R1.1.2's placement as K22 (tree stage with 2 threads, balance and global
route with 14; release_1.1.3/k26_*.txt). At global route with the fitted
clock RC its registers spread by 0.345 ns slow and 0.170 ns fast, against
0.271 and 0.145 ns untimed (K22), with 145 sg13g2_buf_16 below the trunk,
setup -0.469 ns slow and macro offsets from 0.290 to 0.335 ns. The timed
steps were shown to work on an extraction only; why they do worse under the
global-route estimates, where the stage estimates the parasitics again only
once a level, was not established. The flow therefore times the steps on an
extraction only, that is in the ECO stage, and keeps the untimed steps in
the tree and balance stages (commit 737a6db).

Run K27 ran the ECO stage of commit 737a6db with 6 threads on a copy of
R1.1.3's detailed-route database. Its first round's timed sizing read 0.267
/ 0.157 ns before and 0.247 / 0.147 ns after (6 level-1 buffers and 13
leaves made earlier, 21 leaves later), as the probe did, and all eight macro
offsets stayed in the window. Its detailed route took 2,132 s; it was
stopped in its first antenna round, after 95 minutes, before the second
extraction that would give the spread once the resized nets are routed
again. That figure is not known.

6 State at the stop
===================

The second attempt was stopped in its ECO stage, in the third antenna round
of round 1, after 76 minutes: its first antenna round took 1,022 s and its
second 2,374 s for 34 and 5 nets (the stage log,
release_1.1.3/eco_steps_log.txt), while probes ran on the same cores.
In the first antenna round the router's fifth pass (4th guides-tiles
iteration) took 7 min 57 s of elapsed time at 8 min 5 s of CPU time, one
worker alone on one TopMetal1 short, of the 13 min 55 s that the route took
in all (stage log); the cause of the second round's 2,374 s was not read.
It had no chance to reach sign-off in the session, and the machine's cores
went to run K26. R1.1.3 has no sign-off figure, no record and no routed
picture.
