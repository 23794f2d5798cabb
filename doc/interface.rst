======================
ldpc_decoder interface
======================

``ldpc_decoder`` has one clock, one asynchronous reset, a 96-bit AXI4-Stream input that carries data frames
and configuration packets, a 64-bit AXI4-Stream output that carries the decoded payload and a status word,
and the scan ports.

The block has no software-visible registers. Its configuration (the base matrix and the iteration limit)
arrives in packets on the input stream and cannot be read back. The limit in force for a frame is reported
in the status word of that frame.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Bits
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.125 GHz in functional operation and 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous reset, active low, at least three ``clk`` cycles long
   * - ``s_axis_tdata``
     - in
     - 96
     - west
     - input beat
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - high on every beat of a configuration packet, low on every beat of a data frame
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - high on the last beat of a frame or packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - the block accepts an input beat
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - output beat
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - high on the status beat, which ends each output frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - the receiver accepts an output beat
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and test enable of the clock gates, low in functional operation
   * - ``test_mode``
     - in
     - 1
     - south
     - bypasses the reset synchronizer, low in functional operation
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs, unused in the RTL and connected when the chains are stitched
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs, driven 0 in the RTL

A beat transfers at a rising edge of ``clk`` at which TVALID and TREADY are both high. The block keeps
m_axis_tdata and m_axis_tlast stable, and m_axis_tvalid high, until its beat is accepted. Each stream passes a
register slice at its edge of the block. Every stream input goes only into registers of its slice, and every
stream output comes from a register of its slice. The handshake outputs pass an AND gate with the slice's copy
of the internal reset, so with ``test_mode`` low no output depends on an input in the same cycle. m_axis_tlast
is low whenever m_axis_tvalid is low. The port timing is given in *ldpc_decoder specification*, section Timing
plan.


Input stream
============

The first beat of an input item decides its kind. TUSER low starts a data frame, and TUSER high starts a
configuration packet. Each item ends at its TLAST.

Data frames
-----------

A data frame is 192 beats with TUSER low on all and TLAST on beat 191 alone. A beat carries four symbols in
four lanes, and each symbol carries six LLRs of 4 bits.

.. list-table:: Data beat
   :header-rows: 1
   :widths: 35 65

   * - Bits of s_axis_tdata
     - Content
   * - [24L+23 : 24L], L = 0 to 3
     - lane L, one symbol
   * - [24L+4b+3 : 24L+4b], b = 0 to 5
     - LLR of bit b of the symbol in lane L, 4-bit two's complement (-8 to 7)

Each LLR is ln(P(bit = 0) / P(bit = 1)) in the scale of the LLR generator, so a positive value favours 0 and
a negative value favours 1.

Beat 32g + j of a frame (g = 0 to 5, j = 0 to 31) carries symbol (4g + L, j) in lane L. Symbol (k, j) is
symbol j of block column k, so the first 32 beats carry columns 0 to 3, the next 32 columns 4 to 7, and the
last 32 columns 20 to 23.

Configuration packets
---------------------

A configuration packet is six beats with TUSER high on all and TLAST on beat 5 alone. It holds the 48 entries
of the base matrix. Entry n = 24r + k belongs to row r and block column k, and beat c carries entries 8c to
8c + 7.

.. list-table:: Packet beat c
   :header-rows: 1
   :widths: 30 55 15

   * - Bits of s_axis_tdata
     - Content
     - Revision
   * - [11m+4 : 11m], m = 0 to 7
     - shift of entry 8c + m (0 to 31)
     - A0, A1
   * - [11m+10 : 11m+5], m = 0 to 7
     - coefficient of entry 8c + m (1 to 63)
     - A0, A1
   * - [91:88] of beat 0
     - iteration limit (1 to 15)
     - A0
   * - [91:88] of beat 0
     - iteration limit (1 to 15), or 0 for the default limit 8
     - A1
   * - all other bits
     - ignored
     - A0, A1

A valid packet applies from the next frame. A packet is rejected when it is short (TLAST before beat 5),
long (no TLAST on beat 5), has TUSER low on a later beat, or has any of the 48 coefficients equal to 0.
Revision A0 also rejects a packet whose limit is 0. A long packet, or one with TUSER low on a later beat,
extends to the next TLAST, and every beat up to it is part of the rejected packet. A rejected packet changes
nothing and is reported in bit 7 of the next status word.

Frame errors
------------

A data frame is not decoded when it is short (TLAST before beat 191), long (no TLAST on beat 191), or has
TUSER high on a later beat. A long frame extends to the next TLAST, and the block accepts and discards every
beat up to it. Such a frame still gives one output frame at its TLAST, with 66 zero payload beats and a
status word that has bit 5 (length) or bit 6 (TUSER) or both set, iterations 0 and pass 0. With m_axis_tready
high, its status beat is accepted 202 cycles after its TLAST.

A data frame sent before any packet decodes with the reset configuration given in *ldpc_decoder
specification*, section Code and field.


Output stream
=============

Each data frame, decoded or not, gives one output frame of 66 payload beats followed by one status beat.
m_axis_tlast is high on the status beat alone.

Payload
-------

The payload is the 704 hard decisions of columns 0 to 21 at the end of decoding, 4,224 bits. They are
numbered in stream order. Symbol number n is symbol (4g + L, j) with n = 128g + 4j + L for g = 0 to 4 and
L = 0 to 3, and n = 640 + 2j + L for g = 5 and L = 0 to 1. Symbol n occupies payload bits [6n+5 : 6n], and
payload beat b (0 to 65) carries payload bits [64b+63 : 64b] in m_axis_tdata[63:0]. A symbol can straddle
two beats. Symbol 10, for instance, has bits 3:0 in bits 63:60 of beat 0 and bits 5:4 in bits 1:0 of beat 1.

Status word
-----------

.. list-table:: Status beat, m_axis_tdata
   :header-rows: 1
   :widths: 15 70 15

   * - Bits
     - Content
     - Revision
   * - [3:0]
     - iterations used, 1 to 15, or 0 when the frame was not decoded
     - A0, A1
   * - [4]
     - pass: the frame was decoded and all 64 check syndromes of the decoded word are zero
     - A0, A1
   * - [5]
     - frame length error
     - A0, A1
   * - [6]
     - TUSER changed inside the frame
     - A0, A1
   * - [7]
     - a configuration packet was rejected since the previous status beat
     - A0, A1
   * - [11:8]
     - iteration limit in force for this frame
     - A0, A1
   * - [12]
     - the limit in force for this frame came from a packet with limit field 0
     - A1
   * - [63:12]
     - 0
     - A0
   * - [63:13]
     - 0
     - A1

A frame that reaches the limit without becoming a codeword reports the limit in bits 3:0 and pass 0.


Flow control
============

s_axis_tready is high in idle and while a frame or packet is received, so the block can take one beat in
every cycle. It stays high after the last beat of a packet, so a frame or another packet can follow at once.
It falls after the edge that accepts the TLAST beat of a data frame, error frames included, and rises again
after the second edge that follows the edge accepting the status beat of that frame. The first beat of the
next frame can therefore be accepted at the third edge after the status beat. s_axis_tready is also low while
the internal reset is active. A packet is therefore never accepted while a frame decodes or unloads.

.. list-table:: Port latencies
   :header-rows: 1
   :widths: 60 40

   * - From
     - To
   * - edge that accepts a data frame's TLAST beat
     - s_axis_tready low after that edge
   * - edge that accepts the status beat
     - s_axis_tready high after the second edge that follows
   * - edge that accepts an output beat held at five edges or more
     - next beat of the frame valid after that edge
   * - internal reset rising at an edge
     - s_axis_tready and m_axis_tvalid low after that edge
   * - internal reset falling at an edge
     - s_axis_tready high after that edge

m_axis_tvalid rises once an output beat is ready. The unload reads 24 payload bits per cycle, so
m_axis_tvalid can be low between the beats of an output frame. While m_axis_tready is low, the block holds
its beat and stalls the unload. A held output delays the status beat and with it the acceptance of the
next frame.

The cycle budget of the specification holds with s_axis_tvalid high whenever the block is ready and
m_axis_tready high throughout.


Reset
=====

``rst_n`` may fall at any time, between edges included. The block passes it through two synchronizer flops
and a third register level, the internal reset and the reset copies of the two stream slices, which all
change at the same edge. The internal reset therefore rises at the third rising edge after the fall, counting
the first edge that captures the low level; that is the third edge after a fall between edges, and the
fourth when the fall comes too close to an edge to be captured by it. Until then the block runs normally, and
a transfer at those edges completes as usual. From that edge on, s_axis_tready and m_axis_tvalid are both
low, and they stay low while the internal reset is active.

The release is synchronized in the same way. The internal reset falls at the third rising edge after
``rst_n`` rises, or the fourth when the rise comes too close to an edge to be captured by it. s_axis_tready
is high right after that edge, so a beat offered in the first cycle after the reset is accepted at the next
edge, and m_axis_tvalid stays low until the block has an output beat.

.. list-table:: Reset latencies at both stream ports, with ``test_mode`` low
   :header-rows: 1

   * - event
     - edge at which s_axis_tready and m_axis_tvalid change
   * - ``rst_n`` falls between edges
     - both fall at the third rising edge after the fall
   * - ``rst_n`` rises between edges
     - s_axis_tready rises at the third rising edge after the rise
   * - ``rst_n`` changes at an edge without meeting its setup time
     - one edge later than above

The reset has these effects at the ports:

* A frame or packet whose beats were being received is lost. The sender must send it again from its first
  beat.
* A frame that was decoding gives no output.
* An output frame in progress ends without its remaining beats and without TLAST. The receiver must drop the
  beats of that frame when it sees the reset.
* The reset configuration and the limit 8 apply to the next frame, and bit 7 of the next status word is 0
  unless a packet is rejected after the reset. At revision A1, bit 12 of the next status word is 0 unless a
  packet with limit field 0 is accepted after the reset.

With ``test_mode`` high the synchronizer is bypassed: the internal reset and both slice copies follow ``rst_n``
directly, so both ports close as soon as ``rst_n`` is low and s_axis_tready is high right after it rises.


Revision A1
===========

Revision A1 of the block has the same ports and the same timing at every port as revision A0. It changes
one rule of the input stream and one bit of the status word, for controllers that write 0 in the limit field
of a packet to mean the default limit.

At revision A1 a packet with limit field 0 is valid when nothing else rejects it. The frames that follow it
decode with its table and the limit 8, and their status words have bit 12 set. The next valid packet with a
limit of 1 to 15 clears bit 12 again, and so does a reset. A rejected packet changes neither the limit nor
bit 12, whatever its limit field holds. An error frame reports bit 12 for the limit in force, as it reports
the limit.

Every other beat, bit and cycle is the same as at revision A0. The packet and status tables above give the
fields of both revisions.


Concurrent requests
===================

These are the places where two requests can meet on one resource, with the outcome in each case.

Posterior banks
---------------

Each bank takes at most one request per cycle, and no phase asks for more.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Phase
     - Requests in one cycle
   * - Load
     - the converter writes all four banks at one address
   * - Decode
     - at layer cycle t, reads by unit A to bank t mod 4 and unit B to bank (t + 2) mod 4, writes by unit A
       to bank (t - D) mod 4 and unit B to bank (t - D + 2) mod 4
   * - Drain
     - the writes alone
   * - Unload
     - the packer reads all four banks at one address

D (49) is odd, so the decode reads go to banks of the parity of t and the writes to banks of the other
parity, and the four requests never share a bank. The bank multiplexer has no arbitration, and a second
request to a bank in one cycle is a design fault that a bench assertion must flag. Reads and writes pass
through the same request register, so a read issued after a write to the same address returns the new data.
The next layer starts reading in the cycle after the last write of the current layer is issued. The phases
do not overlap. Decoding starts after the last write of the load, and the unload starts after the stop
decision, once the dropped reads of the next layer have been issued.

Edge FIFOs
----------

Each unit writes one entry and reads one entry of its edge FIFO per cycle, on the two ports of the macro
pair. At most D entries are in flight, fewer than the 64 entries of the FIFO, so a read never meets a write
to the same entry.

Check-state memory
------------------

The check-state macro has one port. Each unit reads the stored state of a check once and writes its new state
once, at fixed offsets within the 24 cycles of the check, which gives four accesses per 24 cycles. Both units
start their checks in the same cycle, and unit B makes its requests one cycle after the matching requests of
unit A. The read and write offsets are chosen so that no request of one unit falls in the cycle of another
request, across the boundary between layers as well. The memory takes the OR of the two request ports, and
an assertion in its wrapper flags two requests in one cycle. The read of a check's state comes before the
write of its new state to the same address.

Syndromes
---------

In a layer of row r, each unit rebuilds the syndromes of its own checks of row r, and both units update the
checks of the other row that hold the symbols they write. Both units can update the same check of the other
row in one cycle. Both updates then apply, and the syndrome is XORed with both terms. A rebuild and an update
never meet on one check, since they act on different rows in a layer.

Configuration table
-------------------

Both check units read the active table during decoding, and nothing writes it then. A valid packet is copied
from the staging copy to the active table in the cycle after its last beat. Packets arrive only between
frames, so the copy never meets a frame in decode. A frame whose first beat is accepted in that same cycle
decodes with the new table and reports the new limit. A packet that follows a packet at once writes its first
beat into the staging copy at the edge that copies the first packet, and the copy takes the first packet
whole. The table in force for a frame is that of the last valid packet accepted before its first beat, or the
reset configuration when there is none.

A rejected packet sets the sticky flag, and the acceptance of a status beat clears it. No packet can be
accepted between the TLAST of a frame and its status beat, so the two never meet, and a rejection is reported
in the status word of the next frame.
