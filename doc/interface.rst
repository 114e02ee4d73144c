===========================
PTS interface specification
===========================

1 Design
========

PTS is the triple-segment point solver of the FMCW lidar processor. It receives
the spectra of each pixel on a 64-bit AXI4-Stream input, finds the peaks of the
pixel's three segments (up-chirp, down-chirp and constant frequency), joins them
into triplets and returns one 64-bit point for each accepted triplet, followed by
a pixel trailer, on a 64-bit AXI4-Stream output. Configuration packets and status
requests travel on the same input stream, and status words return on the output
stream.

The block has one clock (core_clk, 133 MHz) and one synchronous reset
(core_rst_n). Each segment keeps at most D peaks, where D is the peak-list depth.
D is 24 in this release and is reported in every status word. The processing
rules behind the words described here are given in the PTS specification.

Positions and windows are counted in sixteenths of a bin (format u10.4) unless a
field says otherwise.

2 Ports
=======

Table 1 lists the signal ports. Every stream input other than m_axis_tready is
registered at its pin, and every stream output is driven directly by a flip-flop.
m_axis_tready drives the load enable of the output port registers directly,
because a registered copy would send a word twice or break the handshake. Behind
the output skid register the block sees only flip-flop outputs.

.. list-table:: Table 1. Ports
   :header-rows: 1
   :widths: 18 8 8 8 58

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     - S
     - Clock, rising edge. 7.5 ns in functional mode, 40 ns in scan shift.
   * - core_rst_n
     - in
     - 1
     - S
     - Synchronous reset, active low (section 8).
   * - s_axis_tdata
     - in
     - 64
     - N
     - Input data. Four u16 bins in a spectrum beat, or one register write.
   * - s_axis_tuser
     - in
     - 4
     - N
     - Segment in bits 1:0 and packet type in bits 3:2 (section 4).
   * - s_axis_tlast
     - in
     - 1
     - N
     - Last beat of a packet.
   * - s_axis_tvalid
     - in
     - 1
     - N
     - Input beat valid.
   * - s_axis_tready
     - out
     - 1
     - N
     - Input beat accepted when high together with s_axis_tvalid.
   * - m_axis_tdata
     - out
     - 64
     - N
     - Point, pixel trailer or status word (section 6).
   * - m_axis_tuser
     - out
     - 4
     - N
     - Word type.
   * - m_axis_tlast
     - out
     - 1
     - N
     - High on a pixel trailer and on a status word.
   * - m_axis_tvalid
     - out
     - 1
     - N
     - Output word valid.
   * - m_axis_tready
     - in
     - 1
     - N
     - Output word taken when high together with m_axis_tvalid. Not
       registered at the pin.
   * - scan_en
     - in
     - 1
     - S
     - Scan shift enable. Low in functional operation.
   * - scan_in
     - in
     - 8
     - S
     - Scan chain inputs, bit i feeds chain i.
   * - scan_out
     - out
     - 8
     - S
     - Scan chain outputs, bit i ends chain i. Low in functional operation.

The supplies (VDD, VSS) enter on vertical TopMetal1 stripes. Nothing is drawn on
TopMetal2.

2.1 Pin order
-------------

The stream pins are on the north edge in two spans, counted from the west end
of the edge. The input stream takes 0.37 to 0.49 of the edge and the output
stream 0.51 to 0.63, and the pins of each stream are spread evenly over its own
span. Their order is the order of the neighbouring range-FFT block, and each bus
is bit-ascending from west to east. Table 2 gives the order, position 0 being
the westernmost pin.

.. list-table:: Table 2. North edge, west to east
   :header-rows: 1
   :widths: 20 80

   * - Position
     - Pin
   * - 0 to 63
     - s_axis_tdata[0] to s_axis_tdata[63]
   * - 64 to 67
     - s_axis_tuser[0] to s_axis_tuser[3]
   * - 68
     - s_axis_tlast
   * - 69
     - s_axis_tvalid
   * - 70
     - s_axis_tready
   * - 71 to 134
     - m_axis_tdata[0] to m_axis_tdata[63]
   * - 135 to 138
     - m_axis_tuser[0] to m_axis_tuser[3]
   * - 139
     - m_axis_tlast
   * - 140
     - m_axis_tvalid
   * - 141
     - m_axis_tready

The 19 south-edge pins sit together in the middle of that edge in the order
core_clk, core_rst_n, scan_en, scan_in[0] to scan_in[7], scan_out[0] to
scan_out[7], from west to east.

3 Stream protocol and port timing
=================================

Both streams follow AXI4-Stream. A beat or word is transferred on a rising edge
of core_clk at which its TVALID and TREADY are both high. Once m_axis_tvalid is
high, the block holds the word and m_axis_tvalid until the word is transferred,
except under reset (section 8). TKEEP, TSTRB, TID and TDEST are not used. The
block accepts input with any pattern of gaps on s_axis_tvalid and tolerates any
pattern of m_axis_tready.

Table 3 gives the delays that the surrounding logic may use outside the block,
measured from the rising edge of core_clk. They apply in both modes.

.. list-table:: Table 3. External delay budgets
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Input delay
     - Output delay
   * - s_axis_* and m_axis_*
     - 3.0 ns
     - 3.0 ns
   * - core_rst_n, scan_en, scan_in, scan_out
     - 3.75 ns
     - 3.75 ns

The input delay of 3.0 ns on m_axis_tready leaves about 4 ns inside the block for
the wire from the pin and the one gate that forms the load enable of the output
port registers.

4 Input packets
===============

4.1 Beats and packet types
--------------------------

A packet is a run of beats that ends with the beat on which s_axis_tlast is high.
The packet type and the segment are taken from s_axis_tuser on the packet's first
beat. s_axis_tuser is ignored on later beats. Table 4 lists the fields of
s_axis_tuser.

.. list-table:: Table 4. Input user field
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Values
   * - 1:0
     - segment
     - 0 up-chirp, 1 down-chirp, 2 constant frequency, 3 not used
   * - 3:2
     - type
     - 0 spectrum segment, 1 configuration, 2 status request, 3 reserved

Table 5 describes the four packet types.

.. list-table:: Table 5. Packet types
   :header-rows: 1
   :widths: 20 20 60

   * - Type
     - Length
     - Content
   * - Spectrum segment
     - 256 beats
     - Beat k (k = 0 to 255) holds bins 4k to 4k+3 of the segment. Bin 4k+i is
       an unsigned 16-bit magnitude in s_axis_tdata[16i+15:16i].
   * - Configuration
     - 1 or more beats
     - Each beat writes one register. The address is in s_axis_tdata[63:56]
       and the value in s_axis_tdata[15:0]. Other bits are ignored.
   * - Status request
     - 1 or more beats
     - The packet is one request, answered by one status word. Data is
       ignored.
   * - Reserved
     - 1 or more beats
     - Dropped and counted.

4.2 Pixels
----------

A pixel consists of three spectrum segments in the order up, down and constant
frequency. Each segment has exactly 256 beats, with s_axis_tlast low on beats 1
to 255 and high on beat 256. The pixels are numbered from 0 after reset. Every
started pixel takes a number, including one that is later aborted, and the
trailer reports the number modulo 2\ :sup:`16`.

The block holds two pixels at a time. A pixel therefore starts only once the
pixel two places earlier has finished its association. With m_axis_tready high
this never causes a wait at the full input rate.

s_axis_tready comes from a flip-flop, so it falls up to three beats after the
block must hold input back. Those beats are accepted into the input registers
and wait there, in order, until they can be handled. Wherever this
specification says that a beat waits with s_axis_tready low, the wait can thus
begin in the input registers, and s_axis_tready falls at the latest after the
third such beat, the waiting beat included.

4.3 Packets between pixels
--------------------------

Between pixels, a packet is handled by its type and segment as Table 6 gives.

.. list-table:: Table 6. Packets between pixels
   :header-rows: 1
   :widths: 35 65

   * - Packet
     - Action
   * - Spectrum segment, segment 0
     - Starts a pixel. The first beat waits (in the input registers, then
       with s_axis_tready low) until the pixel can be held.
   * - Configuration
     - Every beat writes the addressed register, in beat order. A write to an
       undefined address is ignored.
   * - Status request
     - The request is queued at its first beat and counts as one request
       however many beats it has. The queue holds four requests. While it is
       full, the first beat of a further request waits, s_axis_tready falls,
       and input resumes when a place frees.
   * - Spectrum segment, segment 1, 2 or 3
     - The packet is dropped. The dropped-packet count increases by one at its
       first beat.
   * - Reserved
     - The packet is dropped and counted in the same way.

4.4 Errors inside a pixel
-------------------------

Inside a pixel, the next packet must be a spectrum segment of the expected
segment, and its TLAST must fall on beat 256. The pixel is aborted by any of
these:

* a packet whose first beat is not a spectrum segment of the expected segment
  (another segment, a configuration packet, a status request or a reserved
  packet),
* s_axis_tlast high on beats 1 to 255 of a segment (early TLAST),
* s_axis_tlast low on beat 256 of a segment (missing TLAST).

An aborted pixel produces no points. Its place in the output order is taken by a
trailer with the error bit set. Beats are dropped up to and including the next
beat with s_axis_tlast high, which may be the offending beat itself, and the
block then returns to the rules of section 4.3. The offending packet has no other
effect. A configuration write in it is not done, a status request in it is not
answered, and neither it nor any beat dropped up to the next TLAST is counted as
a dropped packet.

An up segment of one beat (s_axis_tlast high on its first beat) between pixels
starts a pixel, takes a pixel number and is aborted at once by its early TLAST.

5 Configuration registers
=========================

Table 7 lists the registers. They are write-only. An 8-bit register takes bits
7:0 of the value. A pixel is processed entirely with the values in force when its
first beat is accepted, so a write takes effect from the next pixel.

.. list-table:: Table 7. Configuration registers
   :header-rows: 1
   :widths: 8 16 8 22 12 34

   * - Addr
     - Name
     - Width
     - Format
     - Reset
     - Function
   * - 0x00
     - CFAR_SCALE
     - 8
     - u4.4
     - 0x30 (3.0)
     - CFAR threshold scale
   * - 0x01
     - VW_LO
     - 16
     - s16, sixteenths of a bin
     - 0x0000
     - Lowest f_down - f_up of a pair
   * - 0x02
     - VW_HI
     - 16
     - s16, sixteenths of a bin
     - 0x1000
     - Highest f_down - f_up of a pair
   * - 0x03
     - CG
     - 16
     - u16, sixteenths of a bin
     - 0x0040
     - Constant gate half-width
   * - 0x04
     - W_R
     - 8
     - u8
     - 0x10
     - Score weight of the frequency residual
   * - 0x05
     - W_A
     - 8
     - u8
     - 0x01
     - Score weight of the amplitude spread

6 Output words
==============

6.1 Word types
--------------

Table 8 lists the three word types. m_axis_tuser carries the type, and its value
3 is never sent.

.. list-table:: Table 8. Output word types
   :header-rows: 1
   :widths: 20 20 60

   * - m_axis_tuser
     - m_axis_tlast
     - Word
   * - 0
     - 0
     - Point, one for each accepted triplet
   * - 1
     - 1
     - Pixel trailer, one for each pixel
   * - 2
     - 1
     - Status word, one for each status request

6.2 Point
---------

The fields of a point are listed in Table 9. f_up, f_down and f_const are the
positions of the triplet's three peaks, and A_up and A_down are the amplitudes of
its up and down peaks.

.. list-table:: Table 9. Point word
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value
   * - 15:0
     - score
     - Score of the triplet
   * - 31:16
     - amplitude
     - floor((A_up + A_down) / 2)
   * - 45:32
     - Doppler
     - f_const, u10.4 bins
   * - 60:46
     - range
     - f_up + f_down, read as u10.5 bins, which is (f_up + f_down) / 2
   * - 63:61
     - 0
     -

6.3 Pixel trailer
-----------------

Table 10 gives the trailer. The counts are those of the peaks kept in the lists,
at most D each. For an aborted pixel every field other than the pixel number and
the error bit is 0.

.. list-table:: Table 10. Pixel trailer
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value
   * - 15:0
     - pixel
     - Pixel number, modulo 2\ :sup:`16`
   * - 23:16
     - points
     - Points sent for the pixel
   * - 31:24
     - n_up
     - Peaks in the up list
   * - 39:32
     - n_down
     - Peaks in the down list
   * - 47:40
     - n_const
     - Peaks in the constant list
   * - 48
     - error
     - Pixel aborted
   * - 49
     - up overflow
     - The up segment had more than D peaks
   * - 50
     - down overflow
     - The down segment had more than D peaks
   * - 51
     - constant overflow
     - The constant segment had more than D peaks
   * - 63:52
     - 0
     -

6.4 Status word
---------------

Table 11 gives the status word. Its counts start at 0 after reset and wrap at the
width of the field.

.. list-table:: Table 11. Status word
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value
   * - 15:0
     - trailers
     - Pixel trailers sent before this word
   * - 31:16
     - errors
     - Trailers with the error bit sent before this word
   * - 47:32
     - dropped
     - Packets dropped (section 4.3) whose first beat was accepted before the
       first beat of the request
   * - 55:48
     - overflows
     - Trailers with any overflow bit sent before this word
   * - 63:56
     - depth
     - D, which reads 24 in this release

6.5 Order
---------

The words of the pixels leave in the order of the pixels' first beats. The words
of a pixel are its points in ascending order of the up peak, then its trailer. A
status request accepted between pixels p-1 and p is answered after the trailer of
pixel p-1 and before any word of pixel p, so a status word never falls among the
words of a pixel. Status requests are answered in the order received. The number
of idle cycles between words is not specified.

7 Performance
=============

With m_axis_tready held high, the block accepts one beat in every cycle, which is
one pixel every 768 cycles, for as long as pixels arrive.

The trailer of a complete pixel is transferred at most 720 cycles after the
pixel's last beat is accepted, for every D from 24 to 40. The block meets this
limit whenever m_axis_tready has been high since the first beat of the pixel two
places earlier was accepted.

While m_axis_tready is low, no word is lost, repeated or reordered. The block
goes on accepting input until it holds two pixels, and then holds the first beat
of the next pixel. Every pixel is processed with its own configuration however
long the stall lasts.

8 Reset
=======

core_rst_n is sampled on the rising edge of core_clk. It must stay low for at
least 16 consecutive rising edges. The block has one clock and one reset, so every
reset covers the whole block.

Reset clears every pixel in flight, the status queue, the counters, the pixel
number and the configuration registers (to the values of Table 7). None of the
remaining words of the pixels in flight is sent.

The stream port registers take core_rst_n itself into their reset, so
s_axis_tready, m_axis_tvalid, m_axis_tuser and m_axis_tlast are low from the
first rising edge at which core_rst_n is sampled low, as the AMBA 4 AXI4-Stream
Protocol Specification requires of TVALID (section Reset). The rest of the block
sees the reset from the third such edge, through two port stages and a copy for
each unit. The ports thus close before the logic behind them enters reset and
open only after it has left reset, so no beat or word is taken by logic in
reset. A beat accepted at or before the first edge is lost with the pixel it
belongs to. A word on m_axis that has not been transferred by that edge is
withdrawn. m_axis_tuser and m_axis_tlast read 0 from then until the first word
after reset, and m_axis_tdata has no meaning while m_axis_tvalid is low.

After core_rst_n returns high, s_axis_tready rises no later than the eighth rising
edge after the first edge at which core_rst_n is sampled high. A beat presented
from the first cycle after reset waits for s_axis_tready and is then accepted
normally. If the source continues a packet that reset cut short, its remaining
beats form a new packet whose type and segment come from its first beat after
reset, handled by section 4.3. The tail of an up segment thus starts a pixel that
is aborted at its early TLAST. The tail of a down or constant segment is dropped
and counted. The tail of a configuration packet is applied as a configuration
packet, one write for each remaining beat, and the tail of a status request is
answered as one request.

9 Requests that meet on one resource
====================================

Table 12 gives the outcome wherever two requests can meet on one resource, and
says where the order is free.

.. list-table:: Table 12. Outcomes where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two triplets of equal score claim the same peak
     - The triplet with the lower index keeps the claim. Triplets are ordered
       by up peak, then down peak, then constant peak. Between lanes scoring
       one pair, equal scores go to the lower constant peak.
   * - Peak writer and down-list loader on one peak-list port in the same cycle
     - The write is done and the read waits for a cycle that the writer leaves
       free. Results do not change, and the latency limit of section 7 holds.
   * - Configuration write while pixels are in flight
     - Pixels whose first beat was accepted before the write keep their values.
       The write applies from the next pixel. Two writes to one register in a
       packet leave the later value.
   * - Configuration packet inside a pixel
     - The pixel is aborted and no write of the packet is done (section 4.4).
   * - Status request while pixels are in flight
     - The status word follows the trailer of every pixel whose first beat came
       before the request, and its counts include exactly those trailers.
   * - Status request inside a pixel
     - The pixel is aborted and the request is not answered.
   * - Status word and pixel words ready for m_axis together
     - The order of section 6.5 decides. The idle cycles between words are
       free.
   * - First beat of a pixel while two pixels are held
     - The beat waits in the input registers, and s_axis_tready falls within
       three beats (section 4.2). The cycle in which the pixel starts is free,
       within the limits of section 7.
   * - Further status request with four queued
     - The first beat waits in the input registers, and s_axis_tready falls
       within three beats (section 4.2). The cycle in which a place frees is
       free. No request is lost.
   * - Reset during an input transfer
     - s_axis_tready is low from the first edge that samples core_rst_n low.
       The pixel in flight is lost, and the rest of the packet is read as a new
       packet after reset (section 8).
   * - Reset during an output transfer
     - m_axis_tvalid is low from the first edge that samples core_rst_n low, so
       a word not transferred by that edge is withdrawn. No further word of the
       pixels in flight is sent.
