=====================================
PTS triple-segment point solver: plan
=====================================

1 Design
========

PTS turns the spectra of an FMCW lidar pixel into points. Each pixel brings three
spectra of 1,024 bins (up-chirp, down-chirp and constant frequency). The block
finds the CFAR peaks of each segment, pairs every up peak with down peaks inside a
velocity window, scores each pair against the gated constant peaks, lets the best
triplets claim their three peaks and sends a point for every triplet that holds
all three claims. Ports, packet formats, registers and output words are specified
in the PTS interface specification and are not repeated here.

PTS is one flat block (top module pts) in IHP SG13G2 with eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, clocked by core_clk at 133 MHz
(7.5 ns). It contains no hardened sub-block, so flat timing across a hierarchy
does not apply, and the limit of 3% static IR drop on each rail is the block's
own.

The size is set by the peak-list depth D, the number of peaks that each segment
keeps. D is legal from 24 to 40 and is 24 in this design, set from the first
synthesis (section 8).

2 Units and data flow
=====================

Table 1 lists the units. Every module has its own file, and the SRAMs and clock
gates are used only through the two wrappers.

.. list-table:: Table 1. Units
   :header-rows: 1
   :widths: 24 28 48

   * - Unit
     - Module
     - Function
   * - Reset
     - pts_reset
     - Two port stages and one reset copy for each unit
   * - Ingest
     - pts_ingest
     - Framing, configuration and status requests, spectrum writes
   * - Configuration
     - pts_config
     - Live registers and one snapshot for each half
   * - Spectrum buffer (6)
     - pts_spectrum_buffer
     - Macro, clock gate, input registers and DOUT capture register
   * - CFAR
     - pts_cfar
     - Window sums, threshold, local maximum, interpolation and SNR
   * - Peak writer
     - pts_peak_writer
     - Peak FIFO, list counts and writes into a peak-list macro
   * - Peak-list buffer (2)
     - pts_peak_list_buffer
     - Macro, clock gate, input registers and DOUT capture register
   * - Association control
     - pts_assoc
     - Down and constant register files, list loader, searches and schedule
   * - Lane (4)
     - pts_lane
     - Score of one triplet
   * - Min tree
     - pts_min_tree
     - Best of the four lanes
   * - Claim table (3)
     - pts_claim_table
     - Read, compare and write of one entry in a single cycle
   * - Acceptance
     - pts_accept
     - Three-claim test, point and trailer words
   * - Output
     - pts_output
     - Merge of points, trailers and status words, skid buffer, port
       registers
   * - Status
     - pts_status
     - Queue of four requests, counters and status words
   * - Wrappers
     - pts_sram_256x64, pts_clock_gate
     - Kit macro, sg13g2_slgcp_1

The macros form two ping-pong pairs. Half h holds three spectrum buffers (one for
each segment) and one peak-list macro, and pixel p uses half h = p mod 2. A pixel
flows through the units as follows.

1. Ingest writes segment s of the pixel into spectrum buffer (h, s), one beat a
   cycle, beat k (from 0) at address k.
2. When a buffer is full, the CFAR reads it four bins a cycle for 256 cycles. It
   runs one segment behind ingest and starts the next full segment without an
   idle cycle. A spectrum buffer is never written and read in the same cycle.
3. Peaks leave the CFAR in ascending position, up to two a cycle, and pass
   through the peak FIFO to the peak writer. The writer stores one entry a cycle
   in peak-list macro h, the up list from word 0, the down list from word 64 and
   the constant list from word 128.
4. The association holds the down and constant lists of its pixel in register
   files and reads the up peaks from the macro. The constant register file is
   written with the writer's data in the same cycle as the macro. The down list
   is copied from the macro once the previous pixel's acceptance has ended, in
   cycles that the writer leaves free, because the previous pixel reads the down
   register file until then. The CFAR starts a constant segment only after the
   association has released the register files of the previous pixel.
5. Scoring spends eight cycles on each up peak. In each cycle one pair is scored
   against up to four constant peaks in the four lanes, the min tree keeps the
   best triplet, and that triplet claims one entry in each of the three claim
   tables.
6. When scoring has drained, acceptance reads the claim tables one up peak a
   cycle, emits the accepted points and then the trailer.
7. Half h, with its spectrum buffers, peak-list macro and configuration
   snapshot, is released when the output unit has taken the trailer. Ingest
   accepts the first beat of pixel p+2 only after that release.

The writer owns the write ports of both peak-list macros and the association owns
their read ports. A write has priority over a read in the same cycle.

3 Processing rules
==================

All positions below are in sixteenths of a bin. f and A denote the position and
the amplitude of a peak.

3.1 Framing and configuration
-----------------------------

Ingest frames pixels by TUSER and TLAST and never by beat count alone, following
sections 4.2 to 4.4 of the interface specification. The configuration unit keeps
the live registers and one snapshot for each half, taken at the pixel's first
beat. The CFAR and the association read only the snapshot of their pixel's half.
Because a half is released as a whole, a snapshot is never overwritten while its
pixel is in flight, however long the output stalls.

3.2 CFAR
--------

The CFAR works on the bins x[0] to x[1023] of one segment. Each cell i has two
guard cells on each side and 16 reference cells beyond them. Table 2 defines the
quantities of cell i.

.. list-table:: Table 2. CFAR quantities
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Definition
   * - L
     - x[i-18] + ... + x[i-3], which exists when i >= 18
   * - R
     - x[i+3] + ... + x[i+18], which exists when i <= 1005
   * - S
     - L + R when both exist, 2R when only R exists, 2L when only L exists
       (21 bits)
   * - Threshold test
     - 512 x[i] > CFAR_SCALE S, with CFAR_SCALE taken as its raw 8-bit value
   * - Local maximum
     - x[i] > x[i-1] and x[i] >= x[i+1]

The threshold test is 32 x[i] > scale S with the u4.4 scale, so x[i] is compared
with the scale times the mean of the 32 reference cells. Cell i is a peak when it
passes both tests and 1 <= i <= 1022. Cells 0 and 1023 are never peaks.

The position is refined by three-point interpolation. With p = x[i-1],
c = x[i] and n = x[i+1], let a = abs(n - p), b = 2c - p - n and
q = floor(8a / b). The offset is +q when n >= p and -q otherwise, and the
position is f = 16i + offset. For a peak b is always positive, q is at most 8
(at most 7 when n < p), so f runs from 9 to 16,360 and fits 14 bits (u10.4).

The amplitude is A = c. The SNR is max(0, c - floor(S / 32)), the excess of the
peak over the noise mean, as u16. It is computed and stored in every peak entry,
because the entry format of Table 3 includes it, but the association does not use
it and no output word carries it. The SNR therefore cannot be observed at the
ports, and the project's peak-list check compares it at the write ports of the
peak-list buffers instead.

A peak is higher than its left neighbour and not lower than its right one, so two
peaks are at least two bins apart. A four-bin beat therefore holds at most two
peaks, and the positions in a list rise strictly.

3.3 Peak lists
--------------

A peak entry has 46 bits, laid out as Table 3 shows. In the peak-list macro,
word bits 45:0 hold the entry and bits 63:46 are zero.

.. list-table:: Table 3. Peak entry
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Format
   * - 13:0
     - position
     - u10.4 bins
   * - 29:14
     - amplitude
     - u16
   * - 45:30
     - SNR
     - u16

Each list keeps the first D peaks of its segment in ascending position. A further
peak is dropped and sets the segment's overflow flag. n_up, n_down and n_const
are the numbers of peaks kept.

The peak FIFO holds D entries. A down segment can end with D peaks in its last
D/2 beats and the constant segment can begin with D more in its first D/2 beats,
which builds a backlog of about D entries against one write a cycle. The CFAR
cannot stall to absorb it, because it has exactly 768 cycles of work for every
768 beats.

3.4 Pairs and the constant gate
-------------------------------

Each up peak u = 0 to n_up - 1 is taken in order. Let d0 be the lowest d below
n_down with f_down[d] - f_up[u] >= VW_LO, compared as signed values. The
candidates of u are d = d0 + k for k = 0 to 7, with d below n_down and
f_down[d] - f_up[u] <= VW_HI. The lists are sorted, so the candidates form one
run, and only its first eight are scored.

For each pair (u, d) in ascending d, the constant candidates are the peaks c
below n_const with abs(f_down[d] - f_up[u] - 2 f_const[c]) <= 2 CG, evaluated
exactly as signed integers of 18 bits. The first four candidates in ascending c
go to lanes 0 to 3, and any further candidates are not scored. The gate is
applied to twice the Doppler position so that no halved prediction is rounded.

3.5 Score and min tree
----------------------

A lane scores the triplet (u, d, c) as follows.

* r = abs(f_down - f_up - 2 f_const), at most 49,071.
* m = max(A_up, A_down, A_const) - min(A_up, A_down, A_const).
* s = min(65535, (W_R r + W_A m) >> 4). The sum has at most 25 bits before the
  shift.

The min tree passes the lowest s among the valid lanes, and the lower lane when
scores are equal. A pair with no valid lane gives no triplet.

3.6 Claims
----------

There is one claim table for each segment, with D entries of 29 bits laid out as
Table 4 shows. The tables are cleared at the start of every pixel.

.. list-table:: Table 4. Claim entry
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Content
   * - 28
     - valid
     - Entry holds a claim
   * - 27:12
     - score
     - Score of the claiming triplet
   * - 11:6
     - index a
     - d in claim_up, u in claim_down and claim_const
   * - 5:0
     - index b
     - c in claim_up and claim_down, d in claim_const

claim_up[u] thus holds (d, c), claim_down[d] holds (u, c) and claim_const[c]
holds (u, d). Triplets reach the tables one a cycle in strictly increasing
(u, d, c) order. For each triplet, each table on its own writes the entry if the
entry is invalid or its stored score is greater than s. An equal stored score
always belongs to an earlier triplet, so the strict compare gives ties to the
lower index.

The read, the compare and the write of an entry happen in one cycle, because
triplets of consecutive cycles often claim the same up peak and may claim the
same down or constant peak. Each entry compares s with its own stored score in
parallel with the other entries, and the one-hot select of the claimed peak
picks which entry may write. The selected entry's score is therefore never
multiplexed into a shared comparator. The path has no bypass, retiming, timing
exception or added state.

3.7 Acceptance and output
-------------------------

Acceptance takes u = 0 to n_up - 1 in order. If claim_up[u] is valid and holds
(d, c), the triplet (u, d, c) is accepted when claim_down[d] is valid and holds
(u, c) and claim_const[c] is valid and holds (u, d). A triplet that has lost any
of its three claims is a ghost and gives no point, so every peak appears in at
most one point. Each accepted triplet gives one point word, and the pixel's
trailer follows the last point. The word formats and the order of points,
trailers and status words are given in section 6 of the interface specification.

3.8 Error handling
------------------

A pixel that breaks the framing rules is aborted (interface specification,
section 4.4). Ingest marks the half aborted and stops writing it. The CFAR
processes the segments of the pixel that were completed and ends the pixel at the
first segment that was not. The writer passes the abort on after its last write
of the pixel, and the association then emits an error trailer in the pixel's
place and releases the half.

The CFAR enters a half for its next pixel only after it has seen that half's
segment-full and abort flags clear. The flags of an aborted pixel stay set until
the half is released, and without this interlock they could be taken for the
next pixel in that half.

No SRAM word is read before the current pixel has written it. The macros
therefore need no clearing, and an aborted or short segment never exposes an
earlier pixel's data. A list overflow is not an error. Its peaks are dropped and
the trailer flags it.

4 Reset
=======

core_rst_n is synchronous and active low. pts_reset registers it in two port
stages and then in one copy flip-flop for each unit (ingest, configuration,
buffers, CFAR, writer, association, output, status), active high, so a unit sees
the reset three cycles after the pin. The stream port registers (s_axis_tready,
m_axis_tvalid, m_axis_tuser, m_axis_tlast and the output skid flags) take
core_rst_n itself into their reset, ORed with both port stages, because
AXI4-Stream requires TVALID to be low during reset. They are low from the first
rising edge at which core_rst_n is sampled low. Their port reset ends one cycle
ahead of the unit copies, which reset them as well, so no transfer is made while
a unit is in reset. Each unit ORs its reset copy into every clock-gate enable
that it owns, because a synchronous reset cannot clear flip-flops behind a
closed gate.

The minimum reset length of 16 cycles is the sum of the two port stages, the unit
copy, one cycle for a clock gate to open, and the 12 stages of the scoring
pipeline, the deepest pipeline that reset clears. Reset discards every peak,
pair and word in flight, empties the peak FIFO and the status queue, returns both
halves to free and the configuration to its reset values, and clears the
counters and the pixel number. SRAM contents are kept, and section 3.8 makes that
safe. After reset every control output (s_axis_tready, m_axis_tvalid,
m_axis_tlast and m_axis_tuser) is known, which the four-state reset simulation
checks.

The reset acts through the data input of each flip-flop, which scan_en
bypasses, so it does not disturb a scan shift. The behaviour seen at the ports is
specified in section 8 of the interface specification.

5 Clocks and test
=================

5.1 Modes
---------

core_clk is the only clock, and there is no clock-domain crossing. Table 5 gives
the two modes.

.. list-table:: Table 5. Modes
   :header-rows: 1
   :widths: 15 25 15 45

   * - Mode
     - core_clk
     - scan_en
     - Use
   * - func
     - 7.5 ns (133 MHz)
     - low
     - Normal operation
   * - shift
     - 40 ns (25 MHz)
     - high
     - Scan shift through the eight chains

Timing is closed at the slow corner (slow_1p08V_125C) with 5% derates, a setup
uncertainty of 225 ps and a hold uncertainty of 50 ps. Hold is also checked at
the fast corner.

5.2 Clock gates
---------------

Table 6 lists the clock gates. Each is a pts_clock_gate around sg13g2_slgcp_1,
with its test enable driven by scan_en.

.. list-table:: Table 6. Clock gates
   :header-rows: 1
   :widths: 30 10 60

   * - Gated logic
     - Gates
     - Enable
   * - Spectrum buffer, macro and capture register
     - 6
     - Access, pending capture or reset
   * - Peak-list buffer, macro and capture register
     - 2
     - Access, pending capture or reset
   * - CFAR datapath
     - 1
     - CFAR busy or reset
   * - Lane
     - 4
     - Lane active or reset

5.3 Clock tree
--------------

The clock tree is built after placement, level by level from the registers up.
It drives 11,189 register clock pins (11,121 sg13g2_sdfrbpq_1 and 68
sg13g2_sdfrbpq_2 in release 1.0), the 8 macro A_CLK pins and the CLK pins of the
13 clock gates. A register's CLK pin is 2.94 fF at the typical corner and
2.75 fF at the slow corner, A_CLK is 3.8 fF and a gate's CLK 5.0 fF (typical).
Every net of the tree drives at most 8 loads, the kit's fanout limit, which the
constraints and the Liberty default apply to clock nets as well, and every clock
pin sees a slew of at most 150 ps at the typical corner. The tree has no dummy
load and no delay chain. Table 7 gives the clock domains, the clusters that
bisection alone makes of them and the depth at which each joins the trunk.

.. list-table:: Table 7. Clock domains and clusters
   :header-rows: 1
   :widths: 28 12 9 11 11 11 18

   * - Domain
     - Registers
     - Macros
     - Leaves
     - Depth 2
     - Depth 3
     - Joins the trunk
   * - Ungated
     - 7,319
     - 0
     - 915
     - 115
     - 15
     - 15 buffers at depth 3
   * - CFAR datapath
     - 1,970
     - 0
     - 247
     - 31
     - 4
     - Gate at depth 4
   * - Lane, each of 4
     - 196
     - 0
     - 25
     - 4
     -
     - Gate at depth 3
   * - Spectrum buffer, each of 6
     - 140
     - 1
     - 18
     - 3
     -
     - Gate at depth 3
   * - Peak-list buffer, each of 2
     - 138
     - 1
     - 18
     - 3
     -
     - Gate at depth 3
   * - Total
     - 11,189
     - 8
     - 1,406
     - 186
     - 19
     -

A leaf is a cluster of at most 8 registers of one domain, driven by an
sg13g2_buf_4. The clusters come from recursive bisection of the registers'
locations. Each cut runs across the longer side of the set, and each half holds
a whole number of clusters, so a domain of n registers gives at least n/8
leaves, rounded up. A cluster whose half perimeter exceeds 200 um is cut again,
so that scattered registers do not share a leaf. Without that cut, bisection of
the release 1.0 placement left 51 of the 1,406 leaves with more than 200 um of
wire and 5 with more than 400 um (up to 860 um). With it, the tree trials built
1,458 leaves.

The estimates of this section take 0.2 fF/um of wire at the typical corner,
scaled by 1.12 at the slow corner and 0.88 at the fast corner as sign-off scales
its extraction, and add the Elmore delay of the wire to the farthest load at
2.49 ohm/um (the platform's clock wire). The clock nets of release 1.0 came to
0.164 fF/um at the typical corner (50.6 pF over 308 mm in the final DEF and the
typical SPEF of the release run), so 0.2 fF/um is on the high side. Table 8
gives the leaf stage from Liberty for the median leaf of the release 1.0
placement (100 um of wire from the driver to its 8 clock pins) and a long one,
with an input slew of 0.06 ns (typical) and 0.10 ns (slow).

.. list-table:: Table 8. Leaf stage (estimate)
   :header-rows: 1
   :widths: 18 12 16 18 18 18

   * - Driver
     - Wire (um)
     - Load, typical (fF)
     - Slew, typical (ns)
     - Slew, slow (ns)
     - Delay, slow (ns)
   * - sg13g2_buf_4
     - 100
     - 44
     - 0.061
     - 0.095
     - 0.198
   * - sg13g2_buf_4
     - 200
     - 64
     - 0.079
     - 0.127
     - 0.225
   * - sg13g2_buf_2
     - 100
     - 44
     - 0.098
     - 0.154
     - 0.231
   * - sg13g2_buf_2
     - 200
     - 64
     - 0.138
     - 0.223
     - 0.277

sg13g2_buf_2 meets the slew limit on leaves of up to about 200 um of wire and is
0.03 to 0.05 ns slower than sg13g2_buf_4 at the slow corner. It is the step that
balancing takes on an early leaf.

Above the leaves, clusters of at most 8 buffers of one domain are formed in the
same way, without a span limit. The two inner levels (depths 2 and 3) use
sg13g2_buf_8, and a level above them would use sg13g2_buf_16. The ungated
registers get three levels. A gated subtree gets as many levels as leave at
most 8 buffers at its top, which is two for a lane, a spectrum buffer or a
peak-list buffer and three for the CFAR datapath. A buffer stands only at a
cluster, never at a bare branch point. Every buffer but the trunk's repeaters
is placed in the middle of its loads' extent (the middle of their bounding box)
and not at their centroid, which keeps the longest branch of each net short. A
tree cell that a macro separates from most of its loads, or that stands in a
macro's halo, is then moved to the row just outside the macro on its loads'
side.

Each sg13g2_slgcp_1 is moved to the centroid of its sinks before the tree is
built. Once its subtree is built, one sg13g2_buf_8 is put after the gate to
drive the top level of the subtree, and the gate is moved beside that buffer.
In a spectrum or peak-list buffer the macro's A_CLK hangs on the output net of
the gate buffer, two levels above the registers. The gate alone gave 0.387 ns
of slew into 61 fF at the slow corner in release 1.0, on its worst setup path,
so it drives nothing but its buffer.

The subtrees join the trunk by depth, the number of levels between a subtree's
root and its registers, in which a gate and its buffer count as one level. The
ungated top buffers have depth 3, a lane, spectrum or peak-list gate has depth 3
(two levels and the gate) and the CFAR gate depth 4. The trunk groups the 27
roots of depth 3 into sg13g2_buf_16 clusters of at most 8 at depth 4, adds the
CFAR gate to the loads of that depth, and so on up to one root. From the root,
sg13g2_buf_16 repeaters at most 800 um apart run straight to the core_clk pin
on the south edge. Table 9 gives the cells by depth.

.. list-table:: Table 9. Cells of the tree by depth
   :header-rows: 1
   :widths: 12 48 40

   * - Depth
     - Cells
     - Loads of each
   * - 1
     - sg13g2_buf_4, leaf
     - Up to 8 registers of one domain, within 200 um of half perimeter
   * - 2
     - sg13g2_buf_8
     - Up to 8 leaves, within 400 um of half perimeter in a gated subtree
   * - 3
     - sg13g2_buf_8, 15 ungated and 4 or more in the CFAR datapath
     - Up to 8 depth-2 buffers, within 800 um of half perimeter in a gated
       subtree
   * - 3
     - sg13g2_slgcp_1 and its sg13g2_buf_8, 12 gates of the lanes, spectrum
       buffers and peak-list buffers
     - The depth-2 buffers of its subtree, and the macro's A_CLK
   * - 4
     - sg13g2_buf_16, 4 trunk buffers
     - Up to 8 of the 27 roots of depth 3
   * - 4
     - sg13g2_slgcp_1 and its sg13g2_buf_8, CFAR datapath
     - The depth-3 buffers of its subtree
   * - 5
     - sg13g2_buf_16, root
     - The 4 trunk buffers and the CFAR gate
   * - Repeaters
     - sg13g2_buf_16, one in the trials
     - The next repeater or the root

Depth counts buffers, not wire. The CFAR's registers spread over most of the
spine's height, so the net after its gate spans about 1,850 um, and their mean
arrival lay 0.11 to 0.19 ns after the ungated registers' at the tree stage, at
global route and on sign-off's extraction of run R1.1.2, beyond what resizing
took back. Once the tree is built and timed, a gate whose registers' mean
arrival lies later than the ungated registers' mean by more than half the step
to the trunk net one level up takes its clock from that net (the tree stage's
cts_raise.txt). In run K22 this raised the CFAR gate, 0.34 ns late with a step
of 0.30 ns on the tree stage's estimate, to the output of the first repeater
after the root (runs/tree_k22.rst).

From the core_clk pin an ungated register's clock passes six cells and a gated
register's seven, since a gate and its buffer are two cells at one depth. In
the tree trials (runs K1 to K9, runs/tree_k.rst) the tree came to 7 levels from
the port and held 1,458 sg13g2_buf_4, 225 sg13g2_buf_8 and 6 sg13g2_buf_16 as
built.

Clustered by count alone, the CFAR's depth-2 and depth-3 nets spanned up to
984 and 1,619 um, because a group that takes in the sparse south tail of its
registers reaches across the spine, and that tail arrived last at both
corners. In a gated subtree a depth-2 cluster is therefore cut again above
400 um and a depth-3 cluster above 800 um. The ungated registers keep only
the leaf bound: with the same bounds their short branches came early and no
resizing could slow them enough (runs K18 and K19, runs/tree_k11.rst). Built
so in run K19, the tree held 1,443 sg13g2_buf_4, 234 sg13g2_buf_8 and 6
sg13g2_buf_16.

Equal depth does not give equal delay, because the wire spans of the nets differ
from cluster to cluster. After the tree is built, the constraints are read again
with the clock propagated, and the subtrees are balanced by sizing, level by
level from the top. The lateness of a buffer is the mean offset of its registers
from the mean arrival of all registers, taken at the slow and fast corners, each
in parts of its corner's skew budget (0.30 and 0.15 ns, Table 11), and averaged
over the two. A buffer later than 0.17 of the budget (0.05 ns at the slow
corner) is made one size stronger, and one earlier than that one size weaker,
but only where its net spans at most 300 um. On the ECO stage's extractions
(below) the step is timed instead: the expected step is tried first and
stays only where the buffer's registers' mean moves the wanted way, the
other step is tried the same way otherwise, and the size is put back where
neither helps. A stronger cell is not the earlier at a light load: behind a
one-load level-1 buffer, a one-register CFAR leaf came 0.010 ns later at the
fast corner as sg13g2_buf_4 than as sg13g2_buf_2 on the routed database of
run R1.1.3, so the untimed rule had made the earliest registers earlier
still. Timed on that extraction, one pass took the spread from 0.267 / 0.157
ns to 0.247 / 0.147 ns before rerouting; timed under the global-route
estimates (run K26) the balance stage did worse than untimed
(runs/release_1.1.3_attempt.rst, section 5). A leaf may be sg13g2_buf_2,
sg13g2_buf_4 or sg13g2_buf_8, and any other buffer sg13g2_buf_4, sg13g2_buf_8
or sg13g2_buf_16. A change higher up moves many registers and is made first, so
the leaves take up only what is left. The arrivals come from placement
parasitics with the platform's clock wire RC at each corner, midway between
early and late. The tree stage reports the arrivals of each group
(build/pts/reports/cts_clock.txt) and the buffers resized at each level
(build/pts/reports/cts_balance.txt).

The placement estimates price every clock wire at the platform's clock RC and
know no detour of a clock net round a macro. The balance stage that follows
the tree stage therefore routes the block globally and resizes the tree once
more on the routes' parasitics, level by level in three rounds. There the
target at each corner is the middle of the range of arrivals, not their mean:
the latest registers, the CFAR's south tail, already sit below sg13g2_buf_16
and cannot be made earlier, so the other registers are brought later, towards
them. Each level's resizing is routed again incrementally before the next
level is timed. The global-route stage then routes the whole block afresh for
its hold repair: restoring the balance stage's incrementally rerouted routes
left detailed route with 1,788 markers after pass 5 where a fresh route left 40
(run D1, runs/clock_rc.rst). The stage reports the arrivals before and after the
resizing (balance_clock_before.txt and balance_clock_after.txt) and the
buffers resized at each level (balance.txt).

The balance stage estimates the clock nets with per-layer wire RC fitted to
sign-off's extraction of a routed run of this block (flow/clock_rc.tcl,
written by flow/scripts/fit_clock_rc.py with make fit-clock-rc), laid over
the platform's values and scaled to each corner as they are. The platform's
values are a correlation on other designs and price Metal2 at 5.8 and Metal3
at 3.5 times the resistance that the extraction gives this block's clock
nets; balanced on them, run R1.1.1 spread by 0.287 ns slow at global route
and by 0.532 ns on sign-off's extraction (runs/release_1.1.1_attempt.rst,
section 6). The fit is redone from a routed run whenever the tree's wiring
changes much.

The ECO stage on the routed block sizes the tree once more on each round's
extraction but the last, by the same rule and target, and moves a macro's
clock pin that has left its window; the last round only repairs, so that its
hold repair sees the tree that its extraction timed. A spread over the
budget counts as open there, as a violation does. The antenna diodes that the
routed stages put on clock nets are left out of the registers there: taken
for registers, two of them made run R1.1.3's first round read 0.889 ns where
the registers spread by 0.267 ns.

The ECO stage's hold repair times the nets that it evaluates on its own
estimate, so a stage after it (flow/scripts/eco_hold.tcl) times the result
on a new extraction and puts a delay cell in front of each endpoint still
under the hold margin, then routes and extracts again. In release 1.2 it
mended one macro data pin (runs/release_1.2.rst, section 4).

The 5% derate costs 0.1 ns of slack for each ns of tree that a launch clock and
its capture clock do not share. Registers under one depth-2 buffer pay about
0.02 ns for the leaf stage that they do not share (Table 8, estimate). The
insertion delay target of 2.0 ns at the slow corner bounds the cost of any pair
at 0.2 ns.

Each macro's A_CLK is taken from the output net of its gate buffer, so the macro
is clocked earlier than its registers by a depth-2 stage and a leaf stage. With
300 um of wire on a depth-2 net and 100 um on a leaf, the medians on the release
1.0 placement, that is about 0.41 ns at the slow corner, 0.25 ns at the typical
corner and 0.16 ns at the fast corner (estimate), just above the window of the
target, 0.3 ns early at the slow corner (0.2 to 0.4 ns). The offset is measured
against the earlier of two mean arrivals, that of the macro's capture registers
and that of the registers that drive its inputs. Both groups are leaves of the
same subtree, so their means differ only by the spread of the leaves.
Balancing resizes buffers for their registers alone and can move the offset.
After the balancing on the routes, a macro whose offset at the slow corner
lies outside 0.22 to 0.40 ns (the window's low end 0.02 ns inside its bound)
moves by the step that the arrivals as timed predict nearest the window. A
macro clocked too late takes its A_CLK from the net one level up, ahead of its
driver; one clocked too early, from the nearest buffer one level further down
that has a free load. One level moves the offset by about 0.19 to 0.25 ns at
the slow corner, more than the window, and in run R1.1.2 the rule moved
u_peak_list_b up and back down and left it at 0.199 ns. Where a level would
overshoot, the macro gets a buffer of its own (sg13g2_buf_4) just outside its
halo beside the clock pin, fed from the net one level up (late macro) or from
its own net (early macro), whose delay takes back part of the step. On run
K22's global routes, a probe with the window narrowed to 0.32 to 0.36 ns gave
each of the eight macros, at 0.29 to 0.30 ns, such a buffer fed one level up,
where one level alone was predicted at 0.48 to 0.50 ns; routed again, they
read 0.30 to 0.32 ns. A macro that has a buffer of its own moves by resizing
it one step (sg13g2_buf_2, sg13g2_buf_4, sg13g2_buf_8), weaker when it is
clocked too early, and, with no size left, by moving the buffer's input one
level up. In the same probe the step from sg13g2_buf_4 to sg13g2_buf_2 moved
the offsets the wrong way, by +0.02 ns: at the light load of one clock pin
the smaller cell is the faster, so this step is not to be relied on.
The offset adds to the DOUT budget of section 7.1 and is taken off the hold
repair of section 7.2. The clock report (build/pts/reports/clock_tree.txt)
gives it against both groups at the slow and fast corners.

Table 10 estimates the power of the clock network at the typical corner with
every gate open, from the pin capacitances and internal energies in Liberty, the
261 mm of wire that bisection of the release 1.0 placement gives at 0.2 fF/um,
and 1.2 V at 133 MHz, where each pF switched once a cycle takes 0.192 mW. The
cells of release 1.1 are those of the trials as built. Balancing changes their
sizes, and the record of the release run gives the final counts. Release 1.0
is estimated in the same way, with its routed clock wire and the cells of
sign-off's power report of the release run. Sign-off's clock figure holds the
tree's cells and the switching of the clock nets. The registers' own clock
power counts as sequential power and does not change.

.. list-table:: Table 10. Clock network power at the typical corner (estimate)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0
     - Release 1.1
   * - Tree cells
     - 3,093 sg13g2_buf_16, 179 sg13g2_buf_8 and 675 inverters, with 950
       dummy loads among them
     - 1,458 sg13g2_buf_4, 225 sg13g2_buf_8 and 6 sg13g2_buf_16, before
       balancing
   * - Register clock pins
     - 32.9 pF
     - 32.9 pF
   * - Inputs of the tree cells
     - 58.2 pF
     - 7.4 pF
   * - Clock wire
     - 50.6 pF (308 mm, routed)
     - 52.2 pF (261 mm)
   * - Switching
     - 27.2 mW
     - 17.8 mW
   * - Internal power of the tree cells
     - 61.1 mW
     - 9.5 mW
   * - Clock network
     - 88.4 mW
     - 27.3 mW

For release 1.0 the estimate is 24% above sign-off's 71.0 mW on the workload
(about 48.6 mW internal and 22.1 mW switching in the tree's cells), largely
because the gated subtrees run for part of the workload only. The 27.3 mW of
release 1.1 is therefore an upper estimate against the target of 40 mW. The
saving lies in the inputs and the internal power of the tree cells. The wire
stays near that of release 1.0, since the leaves carry 158 of its 261 mm. With
the 63.8 mW outside the clock network in release 1.0 (134.8 less 71.0 mW), the
block would come to about 91 mW against the target of 105 mW.

The records of the tree trials (runs/tree_k.rst) and of the release run
(runs/release_1.1.rst) give the measured figures: the insertion delay, the
spread of the arrivals at both corners, the macro offsets, the cells after
balancing, and sign-off's clock_power_mw and power_mw on the locked workload.

5.4 Clock skew budget
---------------------

Both uncertainties stay in full once the clock is propagated, so the skew of
the tree is paid from path slack and not from the uncertainty. Setup is bound
by the claim loop, which may not be retimed and had 0.305 ns of slack with
ideal clocks at placement (section 7.3), so register clock arrivals must lie
within 0.30 ns of each other at the slow corner. The tree's delays at the fast
corner are about half of those at the slow corner, which gives 0.15 ns there.
Every picosecond of that beyond the 50 ps of hold uncertainty on a short path
between neighbouring flip-flops costs hold repair. The port registers are held
to half of the sign-off bound for a block with macros (500 ps from the mean
arrival). Table 11 gives the budget, measured as the spread of the arrivals at
the register clock pins, midway between early and late.

.. list-table:: Table 11. Clock skew budget
   :header-rows: 1
   :widths: 40 20 20 20

   * - Registers
     - Slow corner
     - Fast corner
     - Measured as
   * - All registers, and the port registers
     - 0.30 ns
     - 0.15 ns
     - max - min, and max - min within 0.25 ns of the mean

The record of each release run gives the measured spread.

5.5 Scan
--------

Every flip-flop is a scan flip-flop. The kit has no flip-flop without a reset pin,
and the reset is synchronous, so RESET_B is tied high on all of them. The flops
form eight chains of equal length, about 1,340 flip-flops each at D = 24
(10,735 in the first synthesis), from scan_in[i] to scan_out[i]. The chains are
stitched after global placement, and scan_out is tied low in the RTL until then.
In shift mode scan_en opens every clock gate and holds the MEN pin of every macro
low. On each macro the BIST inputs are tied inactive and A_BM is tied to all
ones. A_DLY is tied high, as the kit's datasheet recommends.

6 Cycle budgets
===============

6.1 Throughput
--------------

Table 12 compares the work of each unit for one pixel with the 768 cycles that a
pixel takes to arrive.

.. list-table:: Table 12. Work per pixel in cycles
   :header-rows: 1
   :widths: 22 34 11 11 22

   * - Unit
     - Work
     - D = 24
     - D = 40
     - Available
   * - Ingest
     - 768 beats
     - 768
     - 768
     - 768
   * - CFAR
     - 3 segments of 256 reads
     - 768
     - 768
     - 768
   * - Peak-list macro
     - 3D writes, D copy reads, D up reads
     - 120
     - 200
     - 1,536 (every second pixel)
   * - Association
     - about 9D + 30
     - 246
     - 390
     - 768
   * - Output
     - D + 1 words
     - 25
     - 41
     - 768

The CFAR has no spare cycle, so it must start each full segment directly after
the previous one. The association has at least 378 spare cycles per pixel across
the legal range of D, because it spends eight cycles on each up peak. The
workload run of the testbench (commit c035c01) measured 768 cycles per pixel at
D = 24.

6.2 Latency
-----------

Table 13 gives the latency budget of pixel p, counted from the edge that accepts
its last beat (cycle 0). The worst case for the writer is a constant segment that
ends with D peaks in its last D/2 beats, detected two a cycle and written one a
cycle. These peaks lie on alternate bins, where the mean of the reference cells is
about half the peak height, and they pass the CFAR only with CFAR_SCALE below 2.0
(the workload case uses 1.5). The budget allows the CFAR at most 22 cycles from
reading a beat to handing its peaks to the writer, the scoring pipeline 12 cycles
and the acceptance 4 cycles beyond its D table reads.

.. list-table:: Table 13. Latency from the last input beat
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step ends
     - Formula
     - D = 24
     - D = 40
   * - Constant buffer written
     - 2
     - 2
     - 2
   * - CFAR has read the constant buffer
     - 258
     - 258
     - 258
   * - Last constant peak written
     - 280 + D/2
     - 292
     - 300
   * - Constant register file complete
     - 281 + D/2
     - 293
     - 301
   * - Scoring
     - 293 + 8.5D
     - 497
     - 633
   * - Acceptance
     - 297 + 9.5D
     - 525
     - 677
   * - Trailer transferred
     - 299 + 9.5D
     - 527
     - 679
   * - Margin to 720
     - 421 - 9.5D
     - 193
     - 41

The workload run measured a worst latency of 522 cycles at D = 24 (commit
65aff37), against 527 in the budget. The other inputs of the association are
ready well before cycle 297. The down list of pixel p is complete at about cycle
45 and copied into the register file by cycle 130 at D = 40, since the copy
shares the port with at most D constant writes. The previous pixel released its
register files near cycle -89, long before the CFAR starts the constant segment
at cycle 3, and the up peaks are read from a macro that no writer uses at that
time.

Under back-pressure on m_axis, acceptance stalls first, then the association,
then the CFAR at the next constant segment, and finally ingest at the first beat
of the next pixel. No word is lost.

7 Timing budgets
================

7.1 Macro reads
---------------

A macro's DOUT is valid 5.15 to 5.46 ns after its clock at the slow corner
(1.85 to 1.98 ns at the fast corner). Table 14 shows what is left for the path
to the capture flip-flop, first with the macro clocked with its capture
registers and then with the early macro clock of section 5.3.

.. list-table:: Table 14. DOUT budget at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 7.500
   * - Setup uncertainty
     - -0.225
   * - Clock to DOUT with 5% derate (5.46 x 1.05)
     - -5.733
   * - Setup of the capture flip-flop (sg13g2_sdfrbpq_1)
     - -0.32
   * - Left for the capture gate, the wires and clock skew
     - 1.22
   * - Macro clock ahead of its registers (target of section 5.3)
     - +0.30
   * - Left with the early macro clock
     - 1.52

The capture register loads DOUT while capture_pending is set and zero otherwise,
so that read_data is zero outside its valid cycle. Each DOUT bit therefore
passes one AND with capture_pending before its flip-flop (an sg13g2_nand2_1 and
an sg13g2_inv_1 in release 1.0). The AND and the flip-flop stand beside the DOUT
pin, whose limit is 64 fF: after global placement each cell of the chain from
the pin to its register, followed while each cell has one load, is moved to
the rows straight across from the pin, one row further out for each cell.
The capture register is behind the same clock gate as its macro. In release
1.0 the worst setup path at the slow corner was such a read (+0.052 ns). A_DOUT[16] carried 7.7 fF, the nand2_1 that it drives
carried 107.5 fF, nearly all of it wire, to a capture flip-flop that did not
stand beside the pin, and the macro's clock came 0.27 ns after the capture
register's. With the offset estimated in section 5.3 (about 0.41 ns at the slow
corner, of which the derate takes 0.02 ns) about 1.6 ns are left. DOUT changes
no earlier than 1.85 ns after the macro clock at the fast corner, so the early
clock leaves the hold of the capture registers with a wide margin. With the
input register, the macro access and the capture register, read data is valid
three cycles after the read request.

7.2 Macro inputs
----------------

The setup requirement of a macro input is negative at the slow corner, so the
input registers beside the macro have nearly the whole cycle, less the offset
of the early macro clock. The hold requirement is the larger constraint. At the
slow corner it is up to 0.85 ns on address and control pins and 1.05 ns on DIN,
against about 0.27 ns clock to Q of the driving flip-flop, which leaves about
0.6 and 0.8 ns to hold repair, and more once the 5% derate and the 0.05 ns hold
uncertainty are added. One sg13g2_dlygate4sd3_1 gives 0.54 to 0.66 ns at the
slow corner, so release 1.0, whose macro clocks came after their registers,
needed two on nearly every pin. Its hold repair placed 1,151 of them on the 600
macro input pins (address, DIN, A_MEN, A_WEN and A_REN), counted in the final
DEF of the release run.

The early macro clock of section 5.3 comes ahead of the registers that drive
the macro's inputs, and the offset is taken off the hold requirement. At the
target of 0.3 ns about 0.35 ns is left on each address and control pin and
0.55 ns on each DIN pin, uncertainty included, which one delay cell covers on
most pins, about 600 cells over the eight macros, placed beside the macro pins.
At the fast corner the requirements are only 0.34 and 0.41 ns and the offset
about 0.16 ns, so the slow corner still sets the repair. The record of each
release gives the count of delay cells on the macro inputs.

7.3 Claim loop
--------------

The claim loop runs from the select and score registers and each table entry
through that entry's own compare and write enable back into the entry. Table 15
gives the worst claim-loop path of run P8 at the slow corner, with placement
parasitics and ideal clocks.

.. list-table:: Table 15. Claim loop in run P8
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - ns
   * - Clock to Q of the min tree's score register (0.25 pF load)
     - 1.27
   * - Score fan-out to the 3 D entry comparators
     - 2.82
   * - 16-bit compare with the select and valid bits
     - 1.62
   * - Enable fan-out to the 29 flip-flops of the entry
     - 0.64
   * - Data multiplexer at the entry
     - 0.28
   * - Total
     - 6.63

Against 6.94 ns required after uncertainty and setup, this leaves 0.305 ns at
the slow corner and 4.36 ns at the fast corner. The compare is written as a
log-depth tree, but synthesis maps it to a chain of eight to ten cells, so the
compare takes about three times a tree's 0.5 ns. The first design read the
selected entry through a shared 24:1 multiplexer into one comparator. That put
the select fan-out, the read and the enable fan-out to all 24 entries in series,
and it missed by 0.92 ns at placement (run P5). The compare for each entry costs
about 690 cells in each table at D = 24 and about 1,180 at D = 40. At D = 40 the
score fan-out also grows by about one buffer level (0.3 ns, estimate). The
worst path and slack at both corners are reported with each full run by the
claim-loop report (make check-claim-loop).

7.4 Stream ports
----------------

With 3.0 ns used outside the block, an input leaves 7.5 - 0.225 - 3.0 - 0.32,
about 3.95 ns, for the input buffer, the wire to its pin register and the skew of
that register. An output leaves 7.5 - 0.225 - 3.0 - 0.5, about 3.8 ns, after the
clock to Q of its port register. The reset and scan pins, with 3.75 ns outside,
leave about 3.2 ns. Every stream port other than m_axis_tready is registered
beside its pin, so these margins cover the wire and the clock skew at the port
registers with room to spare.

m_axis_tready is not registered at its pin. It drives the load enable of the
output port registers directly, because a registered copy arrives a cycle late
and would either send a word twice or break the handshake. Its budget of 3.0 ns
outside leaves about 4 ns for the wire from the pin and the one enable gate with
its fan-out. Only the port registers and the skid register's flags see it, and
everything behind the skid register sees only flip-flop outputs.

8 Size
======

The cell count is read without buffers and tie cells, which is how the estimate
of 33,000 cells is meant. Before synthesis, each unit of D was expected to add
about 190 flip-flops (87 claim bits, 60 register-file bits and one 46-bit FIFO
entry) and about 600 cells with their multiplexers and comparators, which put
33,000 cells near D = 27. D was then set from the first synthesis, whose counts
Table 16 gives.

.. list-table:: Table 16. First synthesis by depth
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - D
     - Logic cells
     - Flip-flops
     - Tied pins
     - Cell area without buffers (um2)
   * - 32
     - 73,919
     - 12,359
     - 14,054
     - 1,150,645
   * - 24
     - 63,954
     - 10,735
     - 12,432
     - 995,578

The synthesised logic is about twice the estimate of 33,000 cells, 2.2 times at
D = 32 and 1.9 times at D = 24. It falls by about 1,250 cells for each unit of D,
twice the expected slope, and about 34,000 cells do not depend on D at all. No
legal D reaches 33,000, and D = 24 is the nearest. The largest units at D = 32
are the association control with its two register files and the parallel window
and gate compares (23,086 cells with buffers), the CFAR (13,027), the peak FIFO
(9,306), each claim table (about 5,900) and each lane (2,610). The size remains
an open item, and area reductions in the association control and the CFAR are
the next RTL work.

The kit has no flip-flop without a reset pin, so the RESET_B pin of every
flip-flop is tied high, and the macros add about 1,650 tied pins (A_BM, the BIST
inputs and A_DLY, 206 on each macro). Each tied pin gets its own tie cell before
placement. Tie cells are counted apart from the 33,000 but take area.

The outline comes from the cell area of the frozen RTL (commit 65aff37, 68,251
logic cells) at D = 24 before placement, with the scan flip-flops and tie cells
that the flow adds, at 52% starting utilisation and an aspect ratio of 1.4 to 1.
Table 17 gives it, from the floorplan report of run P8 (commit 3ce72dd). The
macro size comes from the kit's datasheet, 784.48 by 118.78 um each.

.. list-table:: Table 17. Area and outline of the frozen RTL at D = 24
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Eight macros
     - 745,444 um2
   * - Cells with scan flip-flops and tie cells
     - 1,304,354 um2
   * - Core
     - 2,348.64 x 1,678.32 um (aspect 1.399), 3,941,769 um2
   * - Die
     - 2,368.80 x 1,701.00 um, 4,029,329 um2
   * - Starting utilisation
     - 52.00%

The core is rounded to whole rows and sites, 4,893 sites of 0.48 um by 444 rows
of 3.78 um. The die adds a margin of 21 sites (10.08 um) on the west and east
and three rows (11.34 um) on the south and north. The outline is fixed from
the RTL freeze on. The floorplan stage takes
die and core as numbers from the flow settings (DIE_AREA and CORE_AREA) and
works nothing out from the netlist, and the floorplan check fails on any other
die or core.

9 Floorplan
===========

The core is a rectangle of 2,348.64 by 1,678.32 um (section 8) with its long side
north. The drawing shows the arrangement, north at the top.

::

                       s_axis 0 to 70 | m_axis 71 to 141
   +-----------------------------------------------------------------------+
   | north band                 pin registers, ingest                      |
   |+---------------------+                         +---------------------+|
   || spectrum A up    R0 |                         | spectrum B up    R0 ||
   |+---------------------+                         +---------------------+|
   |  channel                         CFAR                        channel  |
   |+---------------------+          spine          +---------------------+|
   || spectrum A down  R0 |                         | spectrum B down  R0 ||
   |+---------------------+                         +---------------------+|
   |  channel                                                     channel  |
   |+---------------------+                         +---------------------+|
   || spectrum A const R0 |                         | spectrum B const R0 ||
   |+---------------------+      output control     +---------------------+|
   |  channel                                                     channel  |
   | association band: down and constant register files, lanes,            |
   | min tree and claim tables in the middle, acceptance, status           |
   |+---------------------+                         +---------------------+|
   || peak list A      MX |    clock, reset, scan   | peak list B      MX ||
   |+---------------------+                         +---------------------+|
   +-----------------------------------------------------------------------+
                               south pins

The spectrum buffers stand in two columns against the west and east core edges,
half A west and half B east, in R0 with their pins on the south side. Each has a
channel of at least 80 um below it for its input registers, capture register and
drivers. The CFAR sits in the spine between the columns, which is
2,348.64 - 2 x 784.48, about 780 um wide. The two peak-list macros sit at the
south edge under the columns, flipped (MX) so that their pins face the
association band. The clock, reset and scan pins are placed between them.

The 142 stream pins stand above the spine, s_axis west of m_axis and each bus
bit-ascending from west to east, over 37% to 49% and 51% to 63% of the north
edge (about 600 um, a pitch of about 4 um). The pin registers and the ingest
sit at the head of the spine, so every write bus runs down the spine and along
a channel to its macro's pin edge, and no signal has to cross a macro. Over a
macro, Metal4 holds the macro's 2.81 um supply stripes with obstructions
between them, and the slivers between are narrower than a wire. Metal4 and
Metal5 are blocked over each macro and its halo, so that a bus shared by the
buffers of one column runs through the spine from channel to channel and
never runs along a macro. TopMetal1 stays open over the macros for the few
nets that must cross one upright, above all the clock tree's branches to
registers on a macro's far side: with it blocked as well, global route took
them round the 784 um macros and the fast-corner hold fell to -0.97 ns (runs
T10 and T11). The clock gates and tree buffers are put on their registers'
side of a macro after the tree is built. The macro straps on Metal5 and the
core stripes on TopMetal1 pass over the macros as before. For the same reason a channel
between two stacked macros keeps rows only in a 30 um band below the upper
macro's pin edge, which holds that buffer's own cells, and a cell that joins
two buffers of one column (the CFAR's OR merge of their read data) is placed
at the spine's edge beside the column. These cells are spread evenly along
the edge over the height of the column's spectrum macros, in the order of the
mean heights of the buffers' cells that each joins, because stacked at that
mean height they fill the down channel's mouth.

Only the output port registers stand at the pins. The merge, settle and skid
logic of the output unit answers the status unit and the association in the
same cycle (status_valid to the association's fetch pointer runs through the
output's ready term), so it is held in a placement region in the spine just
above the claim loop, together with the status and acceptance units. Each macro pin with a single partner cell has that cell
in the first rows outside the halo, straight across from the pin: the register
or driver ahead of each input and the capture logic behind each A_DOUT, whose
limit is 64 fF.

The three macro rows with their channels take 3 x (118.78 + 80), about 596 um of
height, and the peak-list row 119 um, which leaves about 937 um for the north band
and the association band. An 80 um channel offers about 190 tracks on each of the
horizontal layers Metal3 and Metal5 (0.42 um pitch), about 330 once the Metal5
straps are taken out, against about 145 nets of one buffer (64 DIN, 64 DOUT,
8 address, control and clock).

The claim tables, the min tree and the lanes are held in one placement region in
the middle of the association band. The three claim tables hold 2,088 flip-flops
at D = 24, about 0.13 mm2 of flip-flops alone. Each table is a loop of its own,
so each is kept compact, with the min tree beside all three. Macro, pin and
region placement are Tcl scripts that find their objects by query.

10 Power grid
=============

In the kit, Metal1 and Metal5 both run horizontally, so the Metal1 follow-pin
rails are tied by via stacks to vertical TopMetal1 stripes. The macros' supplies
are vertical Metal4 stripes. VDD! covers only the 38.8 um next to the pin edge,
apart from four central stripes, and VDDARRAY! the rest. Each macro is therefore
crossed by horizontal Metal5 straps tied up to TopMetal1, with at least one VDD
strap inside its pin-side band. VDDARRAY! joins VDD. The TopMetal1 stripes are the
block's supply pins, and nothing is drawn on TopMetal2, which belongs to the chip.
Static IR drop is at most 3% on each rail, measured from those pins, and current
density follows the technology LEF.
