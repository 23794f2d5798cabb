==========================
ldpc_decoder specification
==========================

``ldpc_decoder`` corrects flash reads that fail hard-decision decoding in the SSD controller. It takes the
soft symbols of one codeword of a quasi-cyclic LDPC code over GF(64), decodes them with layered relaxed
min-max decoding, and returns the 528-byte payload followed by a status word. The block runs on one clock,
``clk``, at 1.125 GHz. It receives on a 96-bit AXI4-Stream port and sends on a 64-bit AXI4-Stream port, and it
is hardened flat as one level in the ASAP7 kit with nine SRAM macros. The controller carries four instances.

The ports, the stream formats and the flow control are specified in *ldpc_decoder interface*.


Code and field
==============

Symbols are elements of GF(64) built on the primitive polynomial x^6 + x + 1 (0x43), with the primitive
element alpha = 0x02. A symbol is 6 bits wide, and addition is bitwise XOR. In this document a x b is the
field product and h^-1 the field inverse.

A codeword has 768 symbols in 24 block columns of 32. Symbol (k, j) is symbol j (0 to 31) of block column k
(0 to 23). Columns 0 to 21 hold the 704 payload symbols (528 bytes), and columns 22 and 23 hold the parity.

The parity-check matrix is a 2 x 24 base matrix of 32 x 32 circulants. Entry (r, k) has a shift s[r][k] from
0 to 31 and a nonzero coefficient h[r][k]. Check i of row r contains symbol (k, (i + s[r][k]) mod 32) with
coefficient h[r][k], for each of the 24 columns. The code has 64 checks of degree 24, and each symbol belongs
to one check of each row. Symbol (k, j) belongs to check (j - s[r][k]) mod 32 of row r.

The block holds the reset configuration below until a valid configuration packet replaces it, so you can
decode without sending any packet. Its parity part is invertible, and the test-case encoder solves it for
every frame that it writes.

.. list-table:: Reset configuration
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - s[0][k]
     - k
   * - s[1][k]
     - 2k mod 32
   * - h[0][k]
     - alpha^k
   * - h[1][k]
     - alpha^((3k + 7) mod 63), so h[1][0] = 0x06
   * - Iteration limit
     - 8


Soft input
==========

Each symbol arrives as six bit LLRs, one for each bit b of the symbol, with LLR = ln(P(b = 0) / P(b = 1)).
A positive LLR favours 0. Each LLR is a 4-bit two's-complement nibble from -8 to 7, and the nibbles of a
symbol are packed with bit 0 in the lowest nibble of its 24-bit lane.

The converter turns the six LLRs into candidates. The hard bit is 1 where the LLR is negative, and the
magnitude of a bit is the absolute value of its LLR (0 to 8). The cost of a symbol a is the sum of the
magnitudes of the bits in which a differs from the hard decision, and its reliability is that cost saturated
at 31. The posterior that the converter writes holds the ENTRIES symbols of lowest (reliability, symbol).
Entry 0 is the hard decision with reliability 0, because an LLR of 0 gives a hard bit of 0 and flipping that
bit only raises the symbol.

The converter splits a symbol into bits 5:3 and bits 2:0 and sorts the eight masks of each half by cost and
value. Candidate (i, j) of the two sorted halves can be among the best ENTRIES only if
(i + 1)(j + 1) <= ENTRIES, so the final selection looks at those pairs alone.


Candidate lists
===============

A candidate is 11 bits, with the reliability in bits 10:6 and the symbol in bits 5:0. Reliability 0 is the
most likely, and every reliability saturates at 31.

ENTRIES is the number of candidates kept per posterior and per edge message. It was set to 6 after the
first synthesis, as the value within 6 to 10 whose logic cell count (buffers and ties aside) comes nearest
50,000: 49,500 cells at 6, 54,631 at 7, 60,667 at 8 and 76,446 at 10. Cells are counted without hold and
repair buffers because those follow the floorplan and not the function. No cycle count
depends on it. The RTL and the model must work at 6, 8 and 10.

A vector (a posterior P or an edge input Q) has ENTRIES candidates, entry n in bits [11n+10 : 11n]. Its
entries are sorted by (reliability, symbol) in ascending order, its symbols are distinct, and entry 0 has
reliability 0. The hard decision of a vector is the symbol of entry 0. A message R has at most ENTRIES valid
entries with distinct symbols, in the message order given under `Message generation`_.

Every sort breaks ties by the lower reliability first, then the lower edge index (the block column), then the
lower symbol.

A symbol missing from a vector or message takes its default reliability. The default is the reliability of
the last valid entry, and 0 for an empty message. Below, R(s) is the reliability of symbol s in R, or the
default of R when s is not in R.


Check processing
================

Decoding is layered. Layer l processes row l mod 2, so an iteration is two layers, and the first iteration of
a frame is layers 0 and 1. For each check i of the row r of the layer, each edge (column k, with
h = h[r][k]) goes through these steps:

1. P is the posterior of symbol (k, (i + s[r][k]) mod 32).
2. R_old is the message that the edge received at the previous visit of the check, regenerated from the
   stored check state. In both layers of the first iteration of a frame, R_old is empty.
3. Q = subtract(P, R_old). The hard decision of P (hd_old) travels with Q to the syndrome update.
4. The edge gives four deltas, one for each n from 1 to 4, with symbol h x (Q[n].symbol XOR Q[0].symbol),
   the reliability of Q[n] and the edge index k. It also gives its hard decision hard[k] = Q[0].symbol and
   the term h x Q[0].symbol of the syndrome S, which is the XOR of the 24 terms.
5. The sorted list keeps the 16 smallest deltas of the check by (reliability, edge, delta). Each edge inserts
   its four deltas in one cycle, and the list starts empty at each check.
6. The basis is taken greedily from the list in list order. An entry is taken when its delta is linearly
   independent over GF(2) of the deltas already taken, and the scan stops at six entries.
7. The check state (basis, S and the 24 hard decisions) is written to the check-state memory at address
   32r + i.
8. Each edge gets its new message R_new = generate(state, k, h), and its posterior becomes merge(Q, R_new).

Subtraction
-----------

subtract(P, R) computes v = P.reliability - R(P.symbol), signed, for each entry of P. With m the smallest v,
each entry gets the reliability min(v - m, 31). The result keeps the symbols of P and is sorted by
(reliability, symbol). An empty R gives Q = P.

Merge
-----

merge(Q, R) takes each entry of Q with the value Q.reliability + R(symbol), and each valid entry of R whose
symbol is not in Q with the value d + R.reliability, where d is the default of Q. The sums reach 62. With m
the smallest value, each candidate gets the reliability min(v - m, 31), and the ENTRIES smallest by
(reliability, symbol) form the new posterior in that order.

Short basis
-----------

The list holds at most 16 deltas, which need not span all six dimensions of GF(64) over GF(2), so the basis
can have fewer than six entries. The state then has fewer valid slots. An unused slot is all ones, and its
edge field of 31 marks it invalid, since no column has that index. Message generation uses valid slots only,
so a short basis gives shorter messages, down to the single entry of the empty combination.

Message generation
------------------

generate(state, k, h) forms the message to edge k:

* The message uses G basis entries, G = 3 for ENTRIES up to 8 and G = 4 for ENTRIES 9 and 10 (the smallest G
  with 2^G >= ENTRIES).
* The available entries are the valid slots whose edge is not k, in slot order, and the first G of them are
  used. The basis entries of the edge itself are thus excluded from its message, and the next entries of the
  basis take their places.
* Every subset of the available entries is a combination. Its delta eta is the XOR of the deltas of its
  members. Its group is one more than the position of its highest member among the available entries, and 0
  for the empty set. Its reliability is the reliability of its highest member, and 0 for the empty set.
* The symbol of a combination is hard[k] XOR h^-1 x (S XOR eta). The empty set gives the symbol that
  satisfies the check together with the hard decisions of the other 23 edges.
* The combinations are ordered by (group, symbol), and the first ENTRIES are kept. Only which entries are
  kept is defined: subtraction and merge look entries up by symbol, so the order of the kept entries is not
  visible, and the RTL lists the groups below the cut in combination order.

Groups follow the basis order, which is the list order, so the message order applies the tie rule to the
highest member of each combination. The members of one group share its reliability and are ordered by their
final symbol. Where the cut falls inside a group, that group keeps its members with the lowest final symbols.

.. list-table:: Message contents by ENTRIES
   :header-rows: 1
   :widths: 15 10 75

   * - ENTRIES
     - G
     - Kept combinations
   * - 6
     - 3
     - groups 0 to 2 (four combinations) and the two lowest symbols of the four in group 3
   * - 8
     - 3
     - all eight combinations of three entries
   * - 10
     - 4
     - groups 0 to 3 (eight combinations) and the two lowest symbols of the eight in group 4

With fewer available entries the message has fewer valid entries, and at least the empty combination.

As an example, take ENTRIES = 6 and an edge with h = 1, hard[k] = 0 and S = 0, so that each symbol equals
its eta. The basis is b0 = 0x07 (reliability 1), b1 = 0x01 (2), b2 = 0x04 (3) and b3 = 0x08 (5), none of
them from this edge. With G = 3, b3 is not used.

.. list-table:: Message at ENTRIES 6
   :header-rows: 1
   :widths: 15 35 15 15 20

   * - Position
     - Combination
     - Group
     - Reliability
     - Symbol
   * - 0
     - empty
     - 0
     - 0
     - 0x00
   * - 1
     - b0
     - 1
     - 1
     - 0x07
   * - 2
     - b1
     - 2
     - 2
     - 0x01
   * - 3
     - b0 + b1
     - 2
     - 2
     - 0x06
   * - 4
     - b0 + b1 + b2
     - 3
     - 3
     - 0x02
   * - 5
     - b0 + b2
     - 3
     - 3
     - 0x03

Group 3 has four members at reliability 3 with the symbols 0x04, 0x03, 0x05 and 0x02 in subset order. The
cut keeps 0x02 and 0x03, whereas a cut by subset index would keep 0x04 and 0x03. At ENTRIES = 8 the message
adds 0x04 and 0x05. At ENTRIES = 10, G = 4 and the message adds the two lowest of group 4 at reliability 5,
which are 0x08 and 0x09.


Relaxed min-max check processing
================================

The check processing follows the approach of *Décodage des codes LDPC par l'algorithme λMin* (Guilloud,
Boutillon and Danger). Section 2 of that paper observes that the extrinsic outputs of a binary parity check
depend mostly on its least reliable inputs. It keeps only the λ inputs of smallest magnitude, gives one
common value to every edge outside that set, and computes the value for an edge inside the set without that
edge. Section 3.1 builds the parity-check processor on this simplification. It finds the λ smallest
magnitudes by serial insertion as the edges arrive, and it saves a compressed check state (indices,
magnitudes and signs) from which the messages are regenerated, both to form the new messages and to remove
the old ones at the next iteration.

The decoder applies the same approach to GF(64) with the min-max rule, where the reliability of a combination
is the largest reliability of its members. The sorted list of 16 deltas is filled by serial insertion at one
edge per cycle and corresponds to the λ smallest magnitudes. The basis, the syndrome S and the hard decisions
form the compressed state, 246 bits per check in place of 24 messages. Excluding the basis entries of an edge
from its own message corresponds to the rule for an edge inside the kept set. The processing is relaxed
because a message covers combinations of at most G basis entries rather than all configurations of the other
23 edges.


Early stop and status
=====================

``syndrome_check`` keeps the 64 check syndromes of the current hard decisions. When a unit writes the
posterior of symbol (k, j) for check i of row r, with hd_new its new hard decision:

* The syndrome of check i of row r is rebuilt. It is set to h[r][k] x hd_new at the first write of the check
  and XORed with that term at each later write.
* The check of the other row r' that holds the symbol, check (j - s[r'][k]) mod 32, is updated by XORing in
  h[r'][k] x (hd_old XOR hd_new).

All syndromes are cleared at the start of every frame. The row-1 syndromes are not exact after layer 0,
because their updates start from zero and not from the loaded decisions. From the end of layer 1 on, all 64
syndromes are exact after every layer.

After the last write of layer l, for l >= 1, decoding stops with pass when all 64 syndromes are zero. It
otherwise stops with fail when l + 1 = 2 x limit. The iterations used are floor(l / 2) + 1, so the earliest
stop is after iteration 1, and a codeword reached in the last layer passes. The payload is the hard decisions
at the stop. The iteration limit is 1 to 15.

The stop decision is known two or three cycles after the last write of a layer. The first reads of the next
layer are issued regardless and are dropped when decoding stops, because a read changes nothing, so no layer
grows. The status word reports the iterations used, pass or fail, the two frame error flags, the flag of a
rejected packet and the limit in force. Its bit layout is given in *ldpc_decoder interface*, section Output
stream.


Units and pipeline
==================

.. list-table:: Units
   :header-rows: 1
   :widths: 20 60 20

   * - Module
     - Function
     - Estimate at ENTRIES 8
   * - ``stream_in_slice``
     - input stream slave at the west edge: beat registers, frame boundary, registered s_axis_tready
     - 150 cells
   * - ``llr_converter``
     - packet parser, four symbol lanes that form the candidates of each symbol
     - 8,000 cells
   * - ``config_table``
     - staging copy written by the parser, active copy of the 48 shifts and coefficients and of the limit
     - 2,600
   * - ``decode_control``
     - phases, layer, check and edge counters, bank schedule, drain, stop, iteration count
     - 1,500
   * - ``posterior_bank`` x4
     - wrapper of one 256x128 macro with registered request, write data and read data
     - 2,500 in total
   * - ``check_unit`` x2
     - regeneration, subtraction, deltas, sorted list of 16, basis, message generation, merge
     - 16,000 each
   * - ``edge_fifo`` x2
     - wrapper of two 64x64 macros that hold each edge's Q and hd_old in flight
     - 300 each
   * - ``check_state_memory``
     - wrapper of the 64x256 macro shared by both units in fixed slots
     - 600
   * - ``syndrome_check``
     - the 64 syndromes and the all-zero flag
     - 2,000
   * - ``output_packer``
     - packs the hard decisions into 64-bit beats, adds the status beat
     - 1,000
   * - ``stream_out_slice``
     - output stream master at the east edge: two beat slots, reservation count, unload-done register
     - 300
   * - ``clock_gate``, ``reset_sync``
     - wrappers of the ICG cell and of the reset synchronizer
     - small

The estimates add to about 51,000 logic cells. Scan, the clock tree, repair and the hold buffers of the SRAM
inputs come on top.

Each check unit takes one edge per cycle. The cycle in which decode_control presents an edge's read request
to posterior_bank is the issue cycle t. posterior_bank registers the request, the macro reads, and the read
data is registered again, so the posterior is on read_data in cycle t + 3. Between that and the write, the
unit selects the bank, regenerates R_old from the check state read at the start of the check, subtracts and
renormalizes to Q, writes Q and hd_old to its edge FIFO, and forms and sorts the four deltas, which enter the
sorted list in one cycle. When the last edge of a check has been inserted, the list passes to the basis
stage and the next check starts an empty list in the same cycle. Each edge then reads Q back from the FIFO
for generation and merge.

The write of the updated posterior is issued at t + D, where D is PIPELINE_DEPTH in ``ldpc_pkg`` and is 49.
Nothing stalls inside a layer. D must be odd so that the four bank accesses of a cycle are distinct (see
`Bank schedule`_). A check's first posterior read and its last posterior write span 24 + D cycles, and that
span is bounded at 78 cycles, so D is at most 54 and, being odd, at most 53. Each stage in D delays all 16
layer boundaries of a codeword.
D has a lower bound too, since the first edge of a check needs the basis, which is complete only after the
last edge, 23 cycles later, has been inserted. At most D edges of a unit are in flight, which the 64 entries
of the edge FIFO hold for any legal D.

The sorted-list insertion is the one loop in a unit. A list must be complete when the last edge of its check
arrives, so the insertion of four deltas into a list of 16 is fixed at one cycle per edge.


Stream slices
-------------

Every stream port meets a register of a slice at its own edge, so that no port path crosses the die into
the control, the banks or the check units. Each slice has a reset copy of its own (see `Reset`_).

``stream_in_slice`` holds the beat registers that the converter reads (data, TUSER, TLAST, valid, and the
first-beat and packet flags) and the item state that keeps the frame boundary. It judges each item by its
first beat's TUSER. At the edge that accepts a data frame's TLAST it clears its ready register, and it sets
the register again only once accept_enable from decode_control has fallen for the decode and risen after the
status beat. The converter takes a beat in every cycle, so the slice needs no skid entry. The beat registers
load in every cycle, and only the valid register marks an accepted beat.

``stream_out_slice`` holds the two beat slots that the packer fills, the first of which drives the port, and
the count of slots reserved by the packer's reads. The packer issues a read that completes a beat only while
the registered room flag is set, so the slots never overflow while m_axis_tready is low. A register records
the edge at which the port accepts the status beat and tells decode_control that the unload is done.
m_axis_tready reaches only these registers. The TLAST slot bits are reset and cleared with their slot, and
m_axis_tlast is ANDed with the slice's reset copy like m_axis_tvalid, so it is low whenever m_axis_tvalid is
low, in the first cycle of a reset too.

The slices add no cycle to the codeword figure. The input reopens two cycles later than without them: the
unload-done register, then accept_enable, then the ready register. Back-to-back frames therefore take two
more cycles each.


Schedule
========

Stream order
------------

Both streams carry symbols in bank order, so that the load and the unload touch all four banks in one cycle.
Input beat 32g + j (g = 0 to 5, j = 0 to 31) carries symbols (4g + L, j) in lanes L = 0 to 3, and the
converter writes lane L to bank L at address 32g + j. The output payload is read in the same order, with
only lanes 0 and 1 in group 5. A payload in natural order would need a 768-bit reorder buffer or 704
single-bank reads, which the cycle budget cannot afford.

Edge order
----------

In each layer, unit A processes checks 0 to 15 and unit B checks 16 to 31, one edge per cycle and back to
back. At cycle t of a layer (0 to 383), unit A issues check t div 24, column t mod 24, and unit B issues
check 16 + t div 24, column (t + 2) mod 24. Unit A thus visits columns 0 to 23 in each check and unit B
columns 2 to 23 and then 0 and 1.

Bank schedule
-------------

Bank b holds the block columns k with k mod 4 = b, at address (k div 4) x 32 + j. At cycle t, unit A reads
bank t mod 4 and unit B reads bank (t + 2) mod 4, two banks of the same parity as t. The writes issued in
cycle t belong to the edges issued at t - D and go to banks (t - D) mod 4 and (t - D + 2) mod 4. With D odd
these have the other parity, so the four requests of a cycle go to four different banks and no bank is ever
asked for two accesses. Read and write requests pass through the same request register of posterior_bank,
so the macros see the same pattern one cycle later. An even D would put a read and a write in one bank in
every cycle.

Layer boundary
--------------

The next layer issues its first edge 384 + D cycles after the first issue of the current layer, which is the
cycle after the last write issue. A symbol read early in layer l + 1 may be written late in layer l, so the
layer drains fully. Because both requests pass through the same register, the read sees the write.

Load and unload
---------------

The load takes 192 beats at one per cycle. Each beat writes all four banks at one address after the
converter pipeline. The unload reads addresses 0 to 191 of all four banks, of which the payload takes banks
0 and 1 alone at addresses 160 to 191 (columns 20 and 21). It packs 24 or 12 bits per cycle into 64-bit beats, and ends with the
status beat. It stalls while m_axis_tready is low.

Cycle budget
------------

.. list-table:: Cycles of one codeword at eight iterations
   :header-rows: 1
   :widths: 70 30

   * - Phase
     - Cycles
   * - Load: 192 beats, converter and write latency
     - 200
   * - Decode: 16 layers of 384 edge cycles and a drain of D = 49
     - 6,928
   * - Unload: 192 reads, status beat, latency
     - 199
   * - Total, within the budget of 7,500
     - 7,327

At 1.125 GHz this is about 0.65 Gb/s of payload per instance. Each stage added to D costs 16 cycles, so
D = 53 would give 7,391. The iteration rate without the drains is 768 cycles. The load of the next frame starts
only after the status beat of the current one has been accepted, so these phases do not overlap.

The bench measures this budget as the figure ``codeword_cycles``: the largest cycle count of a codeword that
ran eight iterations, from its first accepted input beat to its accepted status beat, counting the cycles of
both acceptances, with the input never idle and the output never held.


Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 22 28 28

   * - Instance
     - Macro
     - Used
     - Accesses in decode
   * - ``u_bank_0`` to ``u_bank_3`` (``u_ram``)
     - fakeram_256x128, single port
     - 192 words of ENTRIES x 11 bits
     - one read or one write per cycle
   * - ``u_check_a.u_fifo``, ``u_check_b.u_fifo`` (``u_ram_low``, ``u_ram_high``)
     - fakeregfile_64x64, one read and one write port, both on ``clk``
     - 64 entries of 128 bits as a pair
     - one write and one read per cycle
   * - ``u_check_state`` (``u_ram``)
     - fakeram7_64x256, single port
     - 64 words of 246 bits
     - four per 24 cycles

A posterior word holds one symbol's vector in bits [ENTRIES x 11 - 1 : 0], and the other bits are written 0.
An edge FIFO entry is a 128-bit pair, with the low macro holding bits 63:0. It holds Q in bits
[ENTRIES x 11 - 1 : 0] and hd_old in bits [ENTRIES x 11 + 5 : ENTRIES x 11]. The other bits are not used.

.. list-table:: Check-state word (address 32r + i)
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - [16n+15 : 16n], n = 0 to 5
     - basis slot n: edge in bits 15:11, reliability in bits 10:6, delta in bits 5:0, all ones when unused
   * - [101:96]
     - syndrome S of the incoming hard decisions
   * - [102+6k+5 : 102+6k], k = 0 to 23
     - hard[k]
   * - [255:246]
     - written 0

The project keeps its own simulation models of the three macros, with the pin names of their LEF views: a
plain write, the stored word on a read, one cycle of read latency, and read data that holds when the macro is
not enabled. The kit's model of fakeram_256x128 ORs each write into the old word, and the other two macros
ship no usable model.


Configuration packets
=====================

A configuration packet is six beats with TUSER high. It carries the 48 shifts and coefficients and the
iteration limit in the layout given in *ldpc_decoder interface*. The parser writes it into a staging copy of
the table. A valid packet is copied to the active table in the cycle after its last beat and applies from the
next frame. s_axis_tready is low from a frame's last beat until the second edge after its status beat is
accepted, so packets arrive only between frames and never change the table of a frame in flight. A rejected
packet changes nothing. It sets a sticky flag that the next status word reports and that clears when that
status beat is sent.


Errors
======

The first beat of an input item decides its kind. TUSER high starts a packet, and TUSER low starts a data
frame. A data frame has 192 beats with TLAST on the last one.

.. list-table:: Error cases
   :header-rows: 1
   :widths: 30 58 12

   * - Case
     - Outcome
     - Revision
   * - Short frame, TLAST before beat 191
     - Not decoded. At its TLAST it gives an output frame of 66 zero payload beats and a status word with the
       length flag, iterations 0 and fail.
     - A0, A1
   * - Long frame, no TLAST on beat 191
     - The block keeps accepting and discarding beats up to and including the next TLAST, then answers as
       for a short frame.
     - A0, A1
   * - Frame with TUSER high on a later beat
     - Answered as a short frame but with the TUSER flag. A frame with both faults sets both flags.
     - A0, A1
   * - Short packet, TLAST before beat 5
     - Rejected.
     - A0, A1
   * - Long packet, no TLAST on beat 5
     - The block discards beats up to and including the next TLAST. Rejected.
     - A0, A1
   * - Packet with TUSER low on a later beat
     - That beat and the rest up to TLAST belong to the packet. Rejected.
     - A0, A1
   * - Packet with any of the 48 coefficients 0
     - Rejected.
     - A0, A1
   * - Packet with limit 0
     - Rejected.
     - A0
   * - Packet with limit 0
     - Valid when nothing else rejects it. It applies the limit 8 and sets bit 12 of the status word.
     - A1
   * - Data frame before any packet
     - Not an error. It decodes with the reset configuration.
     - A0, A1

A shift cannot be out of range, since 5 bits hold 0 to 31. Bits of a packet that carry no field are ignored.
The status word of an error frame reports the limit in force and the sticky packet flag like any other.


Reset
=====

``rst_n`` is asynchronous and active low, and must stay low for at least three clock cycles. ``reset_sync``
passes both its assertion and its release through two flops, ``stage_first`` and ``stage_second``, and loads
the internal reset register ``internal_reset`` from the second stage, so the internal reset ``rst`` is active
high, registered, and changes only at a clock edge, two edges after the edge that captures ``rst_n``. The
first stage feeds the second stage and nothing else. With ``test_mode`` high the synchronizer is bypassed and
``rst`` follows ``rst_n`` inverted. Each flop that needs a reset takes ``rst`` as a synchronous reset. No flop
has an asynchronous reset, so every flop can be a scan flop.

Each stream slice holds its own copy of the internal reset, ``reset_copy``, loaded from the second stage like
``internal_reset`` and bypassed in test mode like ``rst``. The internal reset and the two copies form the
third register level of the synchronizer. The slice resets its registers with its copy, and s_axis_tready and
m_axis_tvalid are ANDed with its inverse. The copies change at the same edges as ``rst``, so the ports change
only at clock edges, no port accepts a transfer while the logic behind it is in reset, and no register
outside the slices drives a stream port. With ``test_mode`` low, the input buffer of ``rst_n`` drives the
first stage and the three bypass multiplexers and nothing else. Every clock gate is enabled while ``rst`` is
high, because a synchronous reset needs clock edges.

Until ``rst`` rises the block runs normally, and a transfer in those cycles completes as usual. A reset then
does the following:

* It aborts any frame or packet in flight, whether loading, decoding or unloading. Beats already accepted
  are lost, and the rest of an output frame in progress is never sent.
* It discards a staged packet and clears the sticky packet flag.
* It restores the reset configuration and the limit 8. At revision A1 it also clears the flag behind bit 12
  of the status word.
* It leaves the macro contents as they are. No later frame depends on them, because the load writes every
  posterior before it is read, an edge FIFO entry is written before it is read, and the first iteration
  ignores the check state.

The block has one clock domain, so a reset acts on the whole block. In the first cycle after ``rst`` falls,
s_axis_tready is high and a beat is accepted normally.


Clocks and test
===============

``clk`` is the only clock. Its period is 889 ps in mode ``func`` and 10 ns in mode ``shift``. Clock domain
crossing happens upstream of the block. The clock enters on the south edge, and the tree is built after
placement. The clock pins of the SRAM macros hang on the branches that clock their registers. Clock skew and
insertion delay are measured by the project's own scripts.

The converter, each check unit, the output packer and the configuration table have one clock gate each, five
in all. decode_control drives the enables from registers. The test enable of every gate is ``scan_en``, so
all gates are open during shift. The two stream slices are not gated, so that the branches at the west and
east edges have no gate delay to balance against the register mean. Their 240 flops are clocked in every
cycle. Every register on a port path must be clocked within 5% of the period (44.45 ps) of the register mean
at each corner. The tree stage therefore feeds each slice's leaves from nets whose arrival puts the slice
near the mean on the placement estimate, and the routed arrivals are read again after extraction.

Scan is full, in eight chains of nearly equal length, stitched after placement, with ``scan_in`` and
``scan_out`` on the south edge. The kit's scan flops have only an inverted output, so each stage of a chain
inverts the data shifted through it. In the RTL ``scan_in`` is unused and ``scan_out`` is driven 0. The
stitching puts an AND gate with ``scan_en`` between each scan port and its chain end. In mode ``func``,
where ``scan_en`` is held low, no path then joins a scan port to a register, so the chain ends are not port
registers there.


Floorplan
=========

The outline is a rectangle of 1.5:1 (width to height) at 56% utilization, counted as the cells, taps and
macros over the core area. It was fixed at RTL freeze from the measured area of the globally routed design:
the die is 223.56 x 149.04 um, and the core 219.24 x 144.72 um inside a 2.16 um margin, which keeps the rows
on the M4 track grid of the macros. The routed design of the first full pass fills 56.06% of that core. The
sizes in the tables below come from the estimate made before the first synthesis, and the regions scale with
the core.

.. list-table:: Area estimate
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - Size (um)
     - Area (um2)
   * - Standard cells, after scan, clock tree and repair, with hold buffers and taps
     -
     - 8,300
   * - fakeram_256x128 x4
     - 16.72 x 84
     - 5,618
   * - fakeregfile_64x64 x4
     - 8.36 x 28
     - 936
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556
   * - Core at 56%
     - 210 x 140
     - 29,300

Each macro has a halo of 2 um in which no standard cell is placed. The tap cells are placed every 25 um
along a row, and a row piece shorter than 14 um gets none. A channel that holds cells is therefore kept wider
than 14 um after the halos. The plan gives each such channel 16 um of rows, 20 um between macro edges. Two
macros that stand back to back are two halos (4 um) apart, so no row remains between them, and the gap is
blocked.

The four banks and the check-state macro stand in a row, flush with the north edge. Each macro keeps R0 or MY
so that its M4 pins face its logic. R0 keeps the pins on the west edge and MY turns them to the east. The row
needs 4 x 16.72 + 33.25 + 3 x 20 + 4 = 164 um, which leaves 46 um for the west and east strips. The two FIFO
pairs stand back to back and flush south, at one third and two thirds of the core width, with their pins
facing the logic of their unit on both sides. Coordinates below are for the estimate, with x from the west
edge and y from the south edge of the core.

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 14 14 50

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West strip
     - 0 to 25
     - 0 to 140
     - converter and packet parser, by the input pins
   * - Bank 0 (MY)
     - 25 to 42
     - 56 to 140
     - pins east
   * - Bank channel 0 and 1
     - 42 to 62
     - 56 to 140
     - bank registers, write selects and SRAM hold buffers of banks 0 and 1
   * - Bank 1 (R0)
     - 62 to 79
     - 56 to 140
     - pins west
   * - Check-state channel
     - 79 to 99
     - 56 to 140
     - check-state registers and hold buffers
   * - Check state (R0)
     - 99 to 132
     - 93 to 140
     - pins west, blocked 4 um gap on its east side
   * - Bank 2 (MY) and bank 3 (R0)
     - 136 to 189
     - 56 to 140
     - like banks 0 and 1, with their channel at 153 to 173
   * - East strip
     - 189 to 210
     - 0 to 140
     - output packer, by the output pins
   * - Centre
     - 79 to 136
     - 56 to 93
     - decode control, configuration table, syndrome check
   * - Check unit A
     - 25 to 105
     - 0 to 56
     - unit A, FIFO pair at x 60 to 80, y 0 to 28
   * - Check unit B
     - 105 to 189
     - 0 to 56
     - unit B, FIFO pair at x 129 to 150, y 0 to 28

The west strip keeps 23 um of rows beside the halo of bank 0 and the east strip 18 um beside bank 3. Between a
FIFO pair and the banks above it, 28 um remain, 24 um of them rows. From the south mouth of a bank channel to
the far check unit is about 100 um.

The input stream has 100 pins on the west edge, the output stream 67 on the east edge, and clock, reset and
scan 20 on the south edge. Pins lie on M4 on the west and east edges and on M5 on the south edge, at least
1 um apart and 4 um clear of the corners. The west edge, about 132 um long without the corners, gives each
pin 1.3 um, so a quarter of it is spare at the minimum spacing.

Signals are routed on M2 to M7, and M1 holds only the cells' pins and rails.


Spare cells
===========

The base layers carry spare cells, so that a later change of function of a few tens of gates can be made in
metal alone, leaving every cell, fill cell and implant where it stands. A spare is placed, powered and tied,
and drives nothing. Spares stand in clusters, each of the fourteen cells below (``flow/spare_table.tsv``, read
by the flow that places them and by the spare report that checks them). A cluster's cells are named
``spare_N_KIND``, N being the cluster's number.

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 14 12 34 40

   * - Kind
     - Role
     - Cell
     - Use
   * - inv_0, inv_1
     - gate
     - INVx1_ASAP7_75t_L
     - inversion; with ao22, a 2:1 multiplexer
   * - nand2, nor2
     - gate
     - NAND2xp5_ASAP7_75t_L, NOR2xp33_ASAP7_75t_L
     - any function, in a few levels
   * - aoi21, oai21
     - gate
     - AOI21xp5_ASAP7_75t_L, OAI21xp5_ASAP7_75t_L
     - and-or and or-and terms
   * - ao22
     - gate
     - AO22x1_ASAP7_75t_L
     - a 2:1 multiplexer with one inverter, or a hold term of a register with an enable
   * - xor2, xnor2
     - gate
     - XOR2xp5_ASAP7_75t_L, XNOR2xp5_ASAP7_75t_L
     - parity, comparison, GF(2) sums
   * - buf
     - gate
     - BUFx4_ASAP7_75t_L
     - a buffer of moderate drive for a longer wire
   * - delay_0, delay_1
     - delay
     - HB4xp67_ASAP7_75t_R
     - hold repair, the hold repair's own cell and flavour
   * - flop
     - flop
     - SDFHx1_ASAP7_75t_L
     - a register: the design's own scan flop, in a chain, on the ungated clock
   * - tie
     - tie
     - TIELOx1_ASAP7_75t_R
     - holds every gate and delay input and the flop's D low

Gates and the flop are LVT, the flavour of the design's logic and registers, which a path through them at
889 ps needs; the delay cells are RVT like the hold buffers. A metal-only change cannot change a cell's
threshold voltage, so spares keep these cells: leakage recovery and every swap round of the ECO stage leave
them alone, and the spare report fails on any spare whose cell differs from the table.

Every input of a gate or delay cell, and the flop's D, is tied to the cluster's tie cell; outputs are left
open. Gates, delay cells, ties and the tie nets are dont_touch. The flops are not, because the tree builder
must buffer them: each is a scan flop in one of the eight chains, its scan enable on ``scan_en``'s tree, and
its clock on a leaf of the ungated branch (the branch of the registers that no clock gate stops, called
``free`` in the tree report) near it. Scan therefore tests the spare flops, and their clock runs whenever
``clk`` does. The full-scan figure counts them apart from the design's own flops.

Spares are inserted after global placement and before detailed placement, the tree and the stitching, and are
legalized with the rest. Each of the three macro channels (banks 0 and 1, bank 1 and the check state, banks 2
and 3) gets a column of clusters on its centre line, at most 15 um apart, and one at its south mouth 6 um
below the shorter macro. A 22 um grid covers the other rows, a grid node off the rows moving to the nearest row
point within 11 um, and every row point more than 14 um from all clusters gets a cluster of its own. The number
of spares follows from this coverage, not from the utilization; utilization counts them.

.. list-table:: Spare figures, checked by the spare report (``make spare-report-final``)
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Requirement
   * - Spares within 20 um of the centre of every placed standard cell that is not a spare, tap or filler
     - at least 8 gates, 1 delay cell and 1 flop
   * - Spares in each region: west (west of bank 0), south west and south east (south of the banks' south
       edge less 10 um, split at the core's middle), centre (the rest between bank 0 and bank 3), east (east of
       bank 3), and each macro channel from 12 um below its shorter macro's south edge
     - at least 40 gates, 4 delay cells and 4 flops
   * - Spares whose cell differs from the table
     - none
   * - Spare area and leakage
     - stated on lines of their own beside utilization (``make targets``) and leakage (``make leakage-report``)

A metal-only change uses spares as follows. It picks the cluster nearest the logic that it changes; every cell
has one within 20 um. In the database it clears dont_touch on the spares that it uses and on their tie net,
moves their inputs from the tie net to the new nets and connects their outputs, and leaves all placement
unchanged. A spare flop takes D from the new logic and drives its loads from QN (the kit's scan flop has only
an inverted output, which the new logic absorbs); its clock, scan enable and chain stay as they are, so the
chain still shifts through it. A register with an enable is built from the flop and an ao22 with an inverter.
Only the changed nets are routed again: an incremental global route with the changed nets' wires destroyed,
then a detailed route. A metal-only change can add no cell and swap none, so hold is repaired only from spares:
on a path that misses hold, the change puts the delay cells (two in each cluster) and, for more delay, the
spare buffer in series, taken from clusters along the path. A spare flop hangs on the ungated branch, usually
on another leaf than its driver's, so a link into or out of it may need one delay cell.


Revision A1
===========

Revision A1 is the first change of function made in metal alone, on the base layers of revision A0, the
layout of release 1.5. It is a second sign-off level of the same block, ``ldpc_decoder_a1``, with the same
top module ``ldpc_decoder`` and the same ports, and its layout starts from the A0 final database. Revision A0
stays as it is and is still signed off as ``ldpc_decoder``. The A1 RTL is the A0 RTL with one patch applied,
and the reference model takes the revision as an option.

Controllers of the previous generation write 0 in the limit field of a configuration packet to mean the
default limit. Revision A0 rejects such a packet, so its whole table is dropped and the next frames decode
with the old one. Revision A1 accepts it with the limit 8 and reports this in bit 12 of the status word. The
rules at the ports are given in *ldpc_decoder interface*, sections Configuration packets, Status word and
Revision A1. Every other output bit is the same as at revision A0, cycle for cycle.

Change in the RTL
-----------------

The change is kept small in gates, so that the spare cells can carry it:

* ``llr_converter`` drops the limit term from the packet reject.
* ``config_table`` loads bit 3 of ``staging_limit`` with field[3] | (field == 0), so limit field 0 stages
  the limit 8.
* ``ldpc_decoder`` adds two flags, given in the table below.
* ``output_packer`` drives bit 12 of the status beat from ``active_zero_limit``.

.. list-table:: Registers added at revision A1, in ``ldpc_decoder``
   :header-rows: 1
   :widths: 22 10 28 15 25

   * - Register
     - Clock
     - Enable
     - Reset
     - Loads
   * - ``staging_zero_limit``
     - ``clk``
     - input_clock_enable & limit_write
     - none
     - limit field == 0
   * - ``active_zero_limit``
     - ``clk``
     - input_clock_enable & (rst | commit)
     - 0 while ``rst`` is high
     - ``staging_zero_limit`` on commit

Both flags stand beside ``staging_limit`` and ``active_limit``, which sit on ``config_clock``. The flags are
clocked by ``clk`` instead, because the spare flops hang on the ungated branch and the clock tree of A0 is
frozen. Their enables take input_clock_enable, the enable of ``u_config_clock_gate``, so that each flag loads
and resets at exactly the edges at which its neighbour in ``config_table`` does. This matters for two
reasons. ``commit`` comes from a register on the gated converter clock and can stay high while that gate is
closed, and the flag must not load again at those edges. The enable is also forced high while ``rst`` is
high, so ``active_zero_limit`` clears at every edge at which ``active_limit`` returns to 8. Like
``staging_limit``, ``staging_zero_limit`` has no reset, because a commit follows only a packet that has
written it.

Bit 12 is not captured with the other status fields at the start of the unload. The input is closed from a
frame's last beat until the second edge after its status beat is accepted, so the limit in force cannot change
between the frame's load and its status beat, and ``active_zero_limit`` gives the frame's value directly. Bit
12 carries payload on the other output beats, so the flag joins the beat select of that bit as one AND-OR
term.

No pipeline stage is added, no other register changes, and the cycle count of every frame is that of A0.
The layout change must build each flag from a spare flop with these enable terms, so that it matches the RTL
register for register.


Power grid
==========

The grid carries VDD and VSS from M9 down to the M1 and M2 rails of the rows. The static IR drop is limited to
2% of the supply on each rail.

.. list-table:: Straps
   :header-rows: 1
   :widths: 12 18 18 52

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.216
     - 5.4
     - vertical straps over the rows, and straps at 2.16 um over each macro, which cross its M4 supply pins
   * - M6
     - 0.544
     - 5.4
     - horizontal straps
   * - M7
     - 0.544
     - 5.4
     - vertical straps
   * - M8
     - 1.6
     - 5.4
     - horizontal straps
   * - M9
     - 1.6
     - 5.4
     - vertical top straps, where the bumps land

Each pitch holds one strap of each rail. On M6 to M9 the two rails alternate every 2.7 um, and on M5 they run
in pairs. The cuts between M6 and M7 are 78 nm apart and those between M8 and M9 114 nm, because the default
via arrays break the cut spacing of the layout rules.

Most of the drop is in the rails. Together, the M1 and M2 rails have about 28 ohm per um, so a rail piece
between two M5 straps drops with the square of its length, and a piece that a strap feeds from one side only
drops four times as much as one of the same length fed from both ends. The M5 straps therefore stand 5.4 um
apart. The macro grids have a halo of 1.6 um, 0.4 um less than the rows, so that the core straps run past
the last rail beside a macro and take a via on it. With equal halos the straps stopped on that rail without a
via, and the rail was fed only from its far end. M8 and M9 carry no signals and are as dense as their spacing
rule allows: straps of 1.6 um leave the 1.0 um that wide M8 and M9 shapes need beside each other.

The supply reaches the block through flip-chip bumps over it. Each rail has its own bump array at a 50 um
pitch, and the VSS array is offset from the VDD array by 25 um in both directions, so neighbouring bumps are
35 um apart. The two arrays are centred on the die, which gives 15 VDD and 12 VSS bumps. This is the pitch of the fine-pitch copper-pillar bumps of an advanced-node controller die. Each
bump lands on a 16 um pad, which joins the M9 straps of its rail below it. The IR analysis therefore feeds each
rail at points every 4 um along those strap pieces, and not along the whole length of every top strap, which
would hide the drop across the strap between bumps. The points are generated from the grid
(``make power-sources``) and listed with the sign-off configuration. A bump plan with fewer bumps over the
block needs a new analysis.

The 2% holds for this alignment of the two arrays with the outline, the first VDD bump at (11.78, 12.02) um
from the block's origin. The controller places four instances, which may fall elsewhere on the package's bump
grid. With both arrays moved by half a pitch (25 um) in x and y, which puts the VDD bumps where the VSS bumps
were, the closing pass's layout dropped 1.57% on VDD and 1.14% on VSS (an estimate, with the macros' typical
views), so the limit holds there too.

For IR analysis each fakeram_256x128 draws 6 mW, the fakeram7_64x256 5 mW and each fakeregfile_64x64 3 mW,
41 mW in all. The standard cells draw the power of the sign-off workload at the signed-off period.


Timing plan
===========

Setup must be met at SS, 0.63 V, 100 C, and hold at SS and FF. The clock uncertainty is 27 ps for setup and 8 ps
for hold. Every cell and net delay carries 5% OCV, early and late. The SRAM macros have typical-only Liberty
views, so their delays carry an extra 10% derate, and every SRAM timing figure is an estimate.

The stream ports are timed against the mean arrival of ``clk`` at the block's registers. Every stream input,
including m_axis_tready, arrives 355 ps after the edge, and every stream output, including s_axis_tready, is
due 400 ps before the next edge. Each input is driven by a BUFx2 and each output drives 5 fF. An input
therefore has 889 - 355 - 27 = 507 ps to its first register, and an output 889 - 400 - 27 = 462 ps from its
register's clock to the pin, before OCV. Each stream port meets a register of its slice at its edge, and
s_axis_tready and m_axis_tvalid pass only an AND gate with the slice's reset copy. In mode ``func``, ``rst_n``
is bounded by a maximum delay to the synchronizer rather than timed, because it is asynchronous there.

In mode ``shift`` the scan ports get 4 ns each at 100 MHz. ``test_mode`` is high, so ``rst_n`` reaches every
flop's synchronous reset through the synchronizer bypass, and it is timed as a synchronous input with the same
4 ns. Its hold is checked with a change no earlier than 1 ns after the edge, because the functional bound keeps
the synchronizer's first stage within about 60 ps of the pin at SS, which leaves no room for a hold delay. ``scan_en`` is timed as well, also with 4 ns, because it switches between the shift and
capture cycles and must settle at every scan flop and clock gate test enable within one shift cycle. The
streams keep their functional budgets in this mode.

The table lists every case analysis and timing exception of the two modes. There is no multicycle path.

.. list-table:: Case analysis and timing exceptions
   :header-rows: 1
   :widths: 10 30 15 45

   * - Mode
     - Constraint
     - Applies to
     - Reason
   * - func
     - set_case_analysis 0
     - scan_en, test_mode
     - Both are static in functional operation. Every scan flop takes D, every clock gate follows its
       enable, and the reset passes through the two-flop synchronizer.
   * - func
     - set_max_delay 500 ps, clock latency ignored
     - from rst_n
     - rst_n is asynchronous. The synchronizer's two flops resolve its arrival, so only the wire and buffer
       delay up to the first flop needs a bound.
   * - func
     - set_false_path -hold
     - from rst_n
     - An asynchronous input has no hold window to keep.
   * - shift
     - set_case_analysis 1
     - test_mode
     - test_mode is static during test. It bypasses the reset synchronizer, and the reset is then timed as
       an input.

The implementation flow repairs both modes in one session with the functional clock. It leaves scan_en and
test_mode free, with the input at the clock's mean arrival, and bounds the paths from rst_n through the
synchronizer bypass by the shift budget of 4 ns.

The macros need 218 ps from clock to read data in their typical views, 240 ps with the derate, and 50 ps of
setup and of hold on each input. Every SRAM output goes straight into a register beside the macro, and every
SRAM input comes from a register beside it. The read path thus keeps about 620 ps for the wire and the
register setup, and the bank multiplexer sits after the read register. The transfer from a bank register to
a check unit, about 100 um away, gets a whole cycle.

Hold is the harder check at the SRAM inputs. Each needs 58 ps with the uncertainty at FF, where a local flop gives about
34 ps, so an input takes about five hold buffers. At ENTRIES 8 there are 890 driven SRAM inputs and about
4,500 hold buffers, which are budgeted in the area estimate and placed in the bank channels and at their
south mouths. The SRAM clock pins are driven from the register clock tree, which keeps their skew to the
registers small and the hold buffers few.

The sorted-list insertion is the tightest loop and the main user of SLVT cells. Synthesis, placement and
repair use RVT, LVT and SLVT. After routing, a leakage recovery stage swaps cells with slack toward RVT until
SLVT is at most 35% and RVT at least 30% of the cells, and timing must still be met. A swap may not take a
slew past 300 ps, 20 ps under the Liberty limit. Leakage at TT is reported by Vt class before and after the
recovery.


Test plan
=========

The bench is self-checking and runs the decoder at top level against the case files in ``tests/cases``.
Each case file gives the input items, including reset markers, and the expected output beats, which the
reference model writes. Every output beat, status words included, must match bit for bit. The bench makes
at most 12 runs, under 40 s together.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 15 25 60

   * - Run
     - Cases
     - Covers
   * - workload
     - workload
     - Six frames of the reset code, three of which run all eight iterations, with the input never idle and
       the output never held. It prints ``FIGURE codeword_cycles N`` and gives the activity for power.
   * - packets
     - packets
     - Packets with limits 5 and 12, frames under two tables in turn, a frame whose first beat comes in the
       cycle after a packet ends, a packet offered right behind a frame's last beat, and a rejected packet
       after a valid one.
   * - errors
     - packet_errors, frame_errors
     - Short, long, zero-coefficient, zero-limit and TUSER-low packets, each followed by a frame that must
       decode with the previous table and report the rejection. Short, long and TUSER frames, each followed
       by a good frame.
   * - flow_control
     - flow_control
     - Three frames with idle cycles on s_axis_tvalid and random values on its lines while it is low, and
       m_axis_tready low in random runs of 1 to 8 cycles, each status beat held 1 to 20 cycles. s_axis_tvalid
       stays high while the input is closed. No beat is lost or repeated, no beat is accepted from a frame's
       TLAST until two edges after its status beat, and s_axis_tready is high from the third edge on.
   * - resets
     - reset_idle, reset_load, reset_decode, reset_unload, reset_held_status, and the same five with
       ``_before_edge``
     - A reset in each phase, with s_axis_tvalid and m_axis_tready high through each. After a limit-3 packet
       and a reset of 20 cycles in idle, the limit is 8 again. rst_n falls between edges during load and
       unload, and once while the status beat is held at the port. In the ``_before_edge`` cases rst_n falls
       and rises 0.9 of a period after an edge. The bench counts the edges from each change of rst_n to the
       change at both ports and requires the latencies of *ldpc_decoder interface* (section Reset): the
       ports close at the third edge after the fall and s_axis_tready rises at the third edge after the rise.
       A beat held at the output stays valid up to that edge. Except in reset_idle, whose first beat comes 12
       cycles later, each reset is followed by a beat offered in the first cycle after it ends, which must be
       accepted at the next edge.
   * - limits
     - limits
     - Limits 1 and 15. Saturated LLRs, which drive reliabilities to 31: a clean codeword and a frame with
       every LLR at +7 pass after iteration 1, and a frame with every LLR at -8 runs to the limit.
   * - convergence
     - last_layer, row0_only, saturated, variety, late_slot
     - A frame that first becomes a codeword in the last layer at limit 8 and must pass. A frame that
       satisfies every row-0 check but not row 1, right after a frame that passed. Frames whose late list
       slots enter unit A's basis.
   * - mixed
     - packets, errors, resets, limits
     - The cases of several runs in one stream with random flow, and the reset cases again with
       ``test_mode`` high, where the reset acts on the ports at once and s_axis_tready is high in the first
       cycle after rst_n rises, with the latency checks of the resets run at zero edges.

Revision A1 is tested by the same bench and the same twelve runs, reading its cases from ``tests/cases_a1``
through the plusarg ``+cases=tests/cases_a1``. The model writes them at revision A1
(``make a1-cases``). Every A0 case is written again there, and the cases below carry extra items that show
the A1 rules. The A0 cases stay as they are, and the generator writes them unchanged at revision A0.

.. list-table:: Items added at revision A1
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Added items and what the frames after them show
   * - packet_errors
     - The frame after the zero-limit packet is encoded under that packet's table and reports limit 8 and
       bit 12. Then a zero-coefficient and a short packet, both with limit field 0, leave the table, the limit
       and bit 12 as they are. A valid packet with limit 6 clears bit 12, and a zero-coefficient packet and a
       TUSER-low packet, both with limit field 0, change nothing while it is clear. The TUSER-low packet of
       A0 falls between the two and leaves bit 12 set, and the frame after it, encoded under the earlier
       table, runs to limit 8.
   * - frame_errors
     - A zero-limit packet with the reset table after the first good frame, so that the long and the TUSER
       error frames report bit 12 and limit 8.
   * - limits
     - A zero-limit packet after the limit-1 frame and another after the limit-15 frame, each followed by a
       frame that runs to limit 8 with bit 12 set. The limit-15 packet between them clears bit 12.
   * - reset_idle, reset_idle_before_edge
     - A zero-limit packet and a frame with bit 12 set before the reset. The frame after the reset has
       bit 12 clear.
   * - the other eight reset cases
     - A zero-limit packet before the frame that the reset cuts. The frame after the reset has bit 12 clear.

The message generator has a bench of its own at ENTRIES 6, 8 and 10. Its directed cases give basis entries of
equal reliability on different edges, basis entries of the edge itself, short bases, and the example of
`Message generation`_, and compare each message with the model.

The gate-level runs repeat the bench on the synthesized and final netlists, starting from random and all-ones
contents of every flop and memory. A four-state simulation checks that no control output is unknown after
reset, and a scan shift simulation passes data through every chain. The floorplan stage checks that each row
piece that can hold cells has a tap, and a check in CI holds the placed design to the floorplan and scan
targets.

The design review (*ldpc_decoder design review*) lists each fault found in the plan with its test. Its last
four cases are covered as follows.

.. list-table:: Tests of the review cases R2-1 to R2-4
   :header-rows: 1
   :widths: 15 85

   * - Case
     - Test
   * - R2-1
     - The floorplan check finds a tap in every occupied row piece, and the CI check confirms the blocked
       gaps and the channel widths.
   * - R2-2
     - The resets run drops rst_n between edges with both handshakes high, and the four-state simulation
       checks the ports and gate enables after reset.
   * - R2-3
     - The packets run offers a packet right behind a frame's last beat, and the frame must decode with the
       earlier table.
   * - R2-4
     - The limits run sends a codeword at full confidence, +7 for each 0 bit and -8 for each 1 bit, which
       must pass after iteration 1. Every run compares with the model, whose channel sends bit 0 as a
       positive LLR.
