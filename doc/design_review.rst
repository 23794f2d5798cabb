=================================
ldpc_decoder design review
=================================

The plan was reviewed before design work by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock, reset and power plans, and the
hazards of the design itself. Rows DR-1 to DR-10 are faults in the plan as first written, rows R2-1 to
R2-4 faults in the plan after those fixes, rows RP-1 to RP-5 faults in the plan for the registered stream
ports of release 1.1, rows SC-1 to SC-5 faults in the plan for the sign-off closure of release 1.2, and
rows CT-1 to CT-5 faults in the plan for the clock tree and hold recovery of release 1.4, rows SP-1 to
SP-5 faults in the plan for the spare cells and the third tree attempt of release 1.5, and rows SE-1 to SE-5
faults in the plan for revision A1, the metal-only change of release 1.6.
Each fix is part of *ldpc_decoder specification* and *ldpc_decoder interface*. The bench runs are named as in the test plan of the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A packet sets the limit to 3, the input goes idle and rst_n is held low for 20 cycles. The closed clock
       gate of the configuration table keeps the limit at 3 where the reset should give 8, and the closed
       gate of the packer leaves m_axis_tvalid at its power-up value.
     - high
     - Every clock gate is enabled while the internal reset is active, and rst_n lasts at least three
       cycles.
     - resets run (limit 8 and m_axis_tvalid low after a reset in each phase): passes on the RTL. The
       four-state reset simulation of the synthesized netlist passes.
   * - DR-2
     - A packet ends early at beat 3, or has a zero coefficient in beat 5, after entries 0 to 31 were already
       written, so the next frame decodes with a mixed matrix. A packet inside a frame changes the matrix of
       that frame.
     - medium
     - Packets go to a staging copy, which is copied to the active table in one cycle only after a complete
       valid packet and only between frames.
     - errors run (each bad packet followed by a frame that must decode with the previous table, TUSER high
       inside a frame): passes on the RTL.
   * - DR-3
     - rst_n falls 200 ps after an edge during load with both handshakes high. At the next edge the sender
       counts beat 58 as delivered while the converter is reset and drops it.
     - medium
     - s_axis_tready and m_axis_tvalid are gated with the internal reset, which is registered and, since
       R2-2, synchronized in both directions, so a beat transfers only at an edge where the logic behind the
       port is running.
     - resets run (rst_n falling between edges with TVALID high in load and unload, a beat in the first
       cycle after each reset): passes on the RTL.
   * - DR-4
     - The kit's model of fakeram_256x128 writes the OR of the new and the old word and returns X while
       ce_in is low, so layer 1 reads A OR B instead of B and no run can be bit-exact.
     - medium
     - The project has its own models of the three macros with a plain write.
     - every bench run on the RTL against the model over several iterations: passes. Gate-level runs are
       not run yet.
   * - DR-5
     - At ENTRIES 6 with the basis 0x07 (r1), 0x01 (r2), 0x04 (r3), 0x08 (r5), combinations 4 to 7 tie at
       reliability 3. A cut by combination index keeps 0x04 and 0x03 where the tie rule keeps 0x02 and 0x03,
       and at ENTRIES 10 the cut falls inside a group of eight.
     - medium
     - Combinations are ordered by their highest basis entry and then by final symbol, and the cut group
       keeps its lowest final symbols.
     - message generator bench at ENTRIES 6, 8 and 10 with equal reliabilities across basis entries:
       551 directed cases at each value pass.
   * - DR-6
     - Frame N passes with the row-1 flag set, and frame N+1 satisfies row 0 with two errors that cancel in
       one check. After layer 0 the stop rule uses the flag of frame N and passes a wrong payload, and the
       check state still holds the messages of frame N.
     - medium
     - Flags and syndromes clear at each frame start, the old message is empty in both layers of iteration
       1, and the earliest stop is after iteration 1.
     - convergence run (a row-0-only frame after a passing frame), packets run (frames under two tables),
       gate-level runs from random memory contents. The two runs pass on the RTL; the gate-level runs
       are not run yet.
   * - DR-7
     - Layer 15 changes one decision and makes the word a codeword. A stop rule of no changed decision
       reports fail at eight iterations, and every stop comes one layer late.
     - low
     - All 64 syndromes are kept current by updating the check of the other row with the coefficient times
       the change of hard decision, and decoding stops with pass when all are zero.
     - convergence run (a frame that converges in layer 15 must pass), iteration count of every frame
       against the model in every run: passes on the RTL.
   * - DR-8
     - Banks 0 and 1 hold six payload columns each, so the unload needs 192 reads and not 176, and the stop
       decision lands after the first reads of the next layer.
     - low
     - The budget counts 192 unload reads, and reads issued before the stop decision are dropped. It is
       7,327 cycles at D = 49 and would be 7,391 at D = 53.
     - workload run, figure codeword_cycles at eight iterations: 7,327 cycles at D = 49.
   * - DR-9
     - With the check-state macro flush south under the banks, 6.8 um remain between them, where the centre
       logic needs 1,100 um2.
     - medium
     - The check-state macro stands in the north row between the bank pairs, and every region has
       coordinates.
     - floorplan check and placement density of the placed run: passes (run place_e6). Global routing is
       not run yet.
   * - DR-10
     - Every SRAM input needs 58 ps of hold at FF against 34 ps from a local flop, about five buffers each
       and 4,500 cells that the area budget left out. Sizing ENTRIES on placed cells would cut function to
       pay for them.
     - medium
     - Hold buffers are budgeted and placed in the bank channels, ENTRIES is set on logic cells, the SRAM
       clock pins are driven from the register tree, and the outline includes taps and buffers.
     - cell count at first synthesis and after placement (runs record of sizing). Hold at FF after the
       clock tree is not run yet.
   * - R2-1
     - With 2 um halos, the 12 um channel between banks 0 and 1 and the 8 um channel beside the check-state
       macro leave rows of 8 um and 4 um. Rows narrower than 14 um get no well taps, so the bank registers
       and hold buffers placed there sit in untapped rows.
     - high
     - Every channel that holds cells is kept wider than 14 um after the halos (20 um between macros, 16 um
       of rows), or it is blocked.
     - floorplan check (a tap in every occupied row piece): no occupied row without a tap in run
       place_e6.
   * - R2-2
     - rst_n falls 100 ps before an edge with s_axis_tvalid high. The asynchronously asserted reset drops
       s_axis_tready and moves the clock-gate enables inside the cycle, so whether the beat transfers depends
       on a race in the sender, and a gate can clip a clock pulse.
     - medium
     - The assertion of the reset passes through the two synchronizer flops as the release does, and that
       registered reset gates the ports and the clock-gate enables.
     - resets run (rst_n falling between edges with both handshakes high): passes on the RTL. The
       four-state reset simulation of the synthesized netlist passes.
   * - R2-3
     - A valid packet waits in the staging copy while a frame decodes. A second packet overwrites part of
       the staging copy and is rejected, and the commit at the end of the frame applies a mix of both.
     - medium
     - s_axis_tready is low from the last beat of a frame until the second edge after its status beat is
       accepted, so packets arrive only between frames, and each valid packet is copied in the cycle after
       its last beat.
     - packets run (a packet offered right behind the last beat of a frame), flow_control run (s_axis_tready
       low until the second edge after the status beat), and a rejected packet right behind a valid one:
       passes on the RTL.
   * - R2-4
     - The sign of the input LLRs was not defined. A generator that sends ln(P(1)/P(0)) inverts every hard
       bit and every frame fails, while the bench and the model still agree with each other.
     - high
     - LLR = ln(P(0)/P(1)), so a positive LLR favours bit 0, and the nibble layout of each lane is
       fixed.
     - convergence run (a codeword at full confidence must pass after iteration 1), every run against the
       model: passes on the RTL.
   * - RP-1
     - The input is never idle. A slice whose ready looks only at its own free entries takes the first beats
       of the next frame right behind a data frame's TLAST and holds them through decode and unload, so
       s_axis_tready no longer falls after TLAST and the codeword figure, counted from the first accepted
       beat, doubles.
     - high
     - The input slice judges each item by its first beat's TUSER, clears its ready register at the edge
       that accepts a data frame's TLAST, and sets it again only after accept_enable from decode_control has
       fallen for the decode and risen after the status beat.
     - workload run (``bench_codeword_cycles`` 7,327); flow_control runs, which keep s_axis_tvalid high while
       the input is closed and fail on a beat accepted between TLAST and two edges after the status beat:
       pass on the RTL.
   * - RP-2
     - m_axis_tready is low at the status beat. If the packer's hand-over to the slice ended the frame, the
       input would reopen while the status beat waits at the pins; taking unload-done from the port into the
       control would bring back the failing path of release 1.0.
     - high
     - A register of the output slice records the edge at which the port accepts the status beat and tells
       decode_control that the unload is done. The slice is not gated.
     - flow_control runs (each status beat held 1 to 20 cycles, one status beat and no input accepted before
       it completes): pass on the RTL. A copy of the RTL that took unload-done at the status beat's arrival
       failed them.
   * - RP-3
     - Both handshakes were ANDed with the synchronizer's second stage at the south edge, which then drives
       paths to the west and east pins as a port register outside the slices.
     - medium
     - Each slice holds its own copy of the second stage, loaded from the first stage and bypassed in test
       mode, and its outputs are ANDed only with it. Synthesis keeps the copies apart. Replaced in release
       1.2 by the fix of SC-1, which loads the copies from the second stage.
     - resets runs (reset in each phase with both handshakes high, once with the status beat held) and the
       mixed run in test mode: pass on the RTL. Sign-off's port-register item in the release 1.1 run: 0 of 241
       port registers over, 20.5 ps at SS. The same run's crossings check fails on this fix, because the first
       stage now feeds three flops where the rule allows one (``runs/release_1_1.rst``).
   * - RP-4
     - In mode func the scan ports keep the stream budgets, and the scan flops' SI pin has a setup arc, so the
       first and last flops of the chains are port registers on the check units' gated branches.
     - medium
     - The stitching puts an AND gate with scan_en between each scan port and its chain end, so case analysis
       in mode func removes those paths. They stay timed in mode shift.
     - CI chain check (which also fails on a gate held open); in the release 1.1 run, sign-off's port-register
       item in mode func (241 port registers, 0 over) and the shift simulation of the final
       netlist with its broken-chain run pass. Sign-off's port-buffer item fails on the eight ``scan_out``
       ports, which the gates now drive without a buffer.
   * - RP-5
     - Only the slices' valid bits are reset, so the output slice's TLAST register is unknown until the
       first beat and m_axis_tlast is X after reset.
     - low
     - The TLAST slot bits are reset and cleared with their slot, and m_axis_tlast is ANDed with the slice's
       reset copy, so it is low whenever m_axis_tvalid is low.
     - bench check that m_axis_tlast is low whenever m_axis_tvalid is low (it found m_axis_tlast high in the
       first cycle of a reset while the status beat was held, before the AND was added); the four-state
       reset simulation of the synthesized netlist passes.
   * - SC-1
     - RP-3 loads both slice reset copies from the synchronizer's first stage, so the first stage feeds
       three flops where a synchronizer's first stage may feed only its second. Sign-off's crossings item
       fails on reset/rst_n in the release 1.1 run.
     - high
     - The internal reset register and both slice copies are a third register level, each loaded from the
       second stage, so all three change at one edge. Assertion and release take one cycle more, as
       *ldpc_decoder interface* (section Reset) states.
     - resets runs, in each phase with both handshakes high and rst_n changing between edges and 0.9 of a
       period after one, with the exact latency at both ports and a beat offered in the first cycle after
       each reset, and the mixed run with the same resets in test mode: pass on the RTL (15 of 15 bench
       items). A copy of the RTL with the release 1.1 depth fails every run. Sign-off crossings in the
       release 1.2 and 1.3 runs: pass (5 of 5 items).
   * - SC-2
     - With both synchronizer flops on their early branch and the next flop of the chain on an ordinary
       leaf, the scan link out of the second stage repeats the release 1.1 hold miss on the next flop's SI.
     - medium
     - Both synchronizer flops stand at the rst_n pin on the synchronizer's own branch, and the pair is
       stitched at the end of its chain, so the second stage feeds only the gated scan_out and the link into
       the first stage runs from a later clock into an earlier one.
     - hold at FF on the global route's estimate in the trial build: +38.6 ps into the first stage's SI,
       +16.8 ps into the second stage's SI, +24.0 ps into its D. Sign-off slack in the release 1.2 and 1.3 runs, without
       a hold swap on that path: 36 of 36 items, hold +6.3 ps at FF. The shift simulation of the final
       netlist passes.
   * - SC-3
     - A tree that stops above 50 ps at TT on its estimate can sign off at 65 to 70 ps, because routing added
       16 to 21 ps at TT to the worst clock pin in earlier runs.
     - medium
     - The tree stage stops above 38 ps at TT on its estimate, and the ECO stage reads clock slew at TT on
       the extracted wires and repairs what is over before fill.
     - Release 1.2 and 1.3 runs (the same figures): the tree stage's worst register clock pin 29.9 ps at TT on its estimate, the ECO
       stage's 51.3 ps on the extracted wires, and sign-off clocks 51.3 ps at TT in both modes, 0 of 10,329
       pins over 60 ps.
   * - SC-4
     - Exporting the second stage to both slices makes synthesis name it after the parent's net, so the
       stitching stops on the missing synchronizer flops and the tree stage cannot find the pair.
     - low
     - Synthesis keeps the names of both synchronizer flops, the internal reset register, the slice copies
       and the packer's own registers, with count checks on the netlist.
     - synthesis count checks (stop on a missing name); the CI scan check; the stitching of the release run.
   * - SC-5
     - Taken literally, "the only load of rst_n" contradicts the test-mode bypass, which needs rst_n at three
       multiplexers, so either the bypass loses rst_n or the pin loses its buffer and fails port_buffers.
     - low
     - With test_mode low, rst_n's input buffer drives the first stage and the three bypass multiplexers
       (through one inverter that synthesis shares) and nothing else.
     - sign-off electrical in the release 1.3 run: 13 of 13 items pass, port_buffers among them (in release 1.2 the item failed on one slew pin). The four-state reset simulation of the
       synthesized netlist and its run without a reset; the bench's test-mode resets.
   * - CT-1
     - Chains ordered only by falling arrival join neighbouring leaves of different branches, whose arrival
       ranges overlap at SS. The 5% derate on the unshared clock path costs about 15 ps at FF against about
       17 ps of hold on a local link, so with a 15 ps repair margin nearly every change of leaf takes one or
       two buffers, and the rest stay exposed to the routing drift of a link between branches.
     - high
     - The release 1.3 scan-link hold buffers are classed by the relation of their flops first. The chains
       are stitched depth first through the built tree, before hold repair, and cross branches only a few
       times, each from a later clock at FF or through a listed lockup latch. At most one buffer per change
       of leaf. The 15 ps repair margin is reconsidered from the drift measured between global routing and
       extraction.
     - The tree report's link classes and scan-link hold buffers against the changes of leaf, at the tree
       stage, global routing and the final database; release 1.3: 3,544 buffers on 5,598 changes of leaf,
       1,829 of them on the 1,731 links between branches (``runs/clock_tree_1_4.rst``). Release 1.4 run
       (``runs/release_1_4.rst``): 183 scan-link hold buffers on 1,267 changes of leaf, 6 links between
       branches; the margin stays at 15 ps against a measured drift of 7 to 10 ps; sign-off hold at FF met in
       both modes (+4.3 ps in shift, +6.4 ps in func).
   * - CT-2
     - Balancing the tree and capping insertion at 400 ps moves the check-state and bank registers 60 to 100
       ps earlier against their macros. Every SRAM input asks 50 ps of hold, so the SRAM-input hold buffers
       could grow from 371 towards several thousand, and a feed chosen by counting levels changes level once
       the upper buffers move.
     - high
     - Each SRAM clock pin aims at 20 to 40 ps before the mean of its own registers at SS and FF, and its feed
       is picked by measured arrival after balancing. SRAM-input hold buffers are a figure of their own.
     - The tree report's SRAM offsets at SS and FF and SRAM-input hold buffers; sign-off slack on the SRAM
       paths (estimates). Release 1.4 run: 332 SRAM-input hold buffers (371 in release 1.3); 4 of 9 macros
       within 20 to 40 ps early at both corners, the others 18.7 to 77.3 ps early (open, with its limits in
       ``runs/release_1_4.rst``); sign-off slack met.
   * - CT-3
     - With the synchronizer pair balanced to the mean and stitched at a chain end, the flop before it is the
       chain's earliest, so the link into the first stage runs into a later clock: the hold miss of release
       1.1. Placed mid-chain, the second stage can feed a far flop, and crossings fails.
     - medium
     - The pair keeps its release 1.2 place, first stage immediately before the second and the second last in
       its chain. The link into the first stage comes from the latest flop at FF, or through a lockup latch.
       The pair aims at about 10 ps before the register mean.
     - The restitching's report of the link's clock margin at FF; the scan check of the pair's place and its
       bad copy; sign-off crossings, hold at FF on both stages' scan inputs and sign-off clocks, port
       registers, from a clean run. Release 1.4 run: scan check and bad copy pass; crossings, hold and port
       registers pass in sign-off. The link into the first stage comes from a clock 24.2 ps later at FF on the
       tree stage's estimate, under the 25 ps aimed at, with no lockup latch; sign-off hold on it is met.
   * - CT-4
     - CI stops at global placement, where no tree exists, and both shift simulations read the chain files
       written before the tree stage, so a second stage stitched ahead of the first is caught only by
       crossings after a run of nearly two hours.
     - medium
     - The tree stage writes its own chain report and netlist, which the shift simulations and the scan check
       read. The scan check checks the pair's place, with a bad copy that must fail. CI checks the trial
       stitching as a stand-in and says so.
     - ``make scan-check`` and ``scan-check-bad-input`` on the tree stage's database (three pair faults among
       the nine named); ``scan-sim-cut`` and ``scan-sim-final`` on the tree stage's chains; CI's
       ``scan-ci-bad-input`` on the trial stitching.
   * - CT-5
     - The slice root inputs read 127.6 and 108.2 ps at TT in release 1.3, against 80 ps for every clock-net
       pin, because the slice step weighs wire at only 0.1 ps per um and favours far early taps. A repeater
       added after the aim would delay all 241 port registers by a stage after their offset was set.
     - medium
     - Slice taps within three reaches of 60 um, repeaters every reach built before the aim is measured,
       delay buffers at the root to set the aim, one side branch a tap net; port-register offsets read again
       at global routing.
     - The tree report's clock-net transitions at the tree stage, global routing and the final database;
       sign-off clocks, port registers, at SS, TT and FF from a clean run. Release 1.4 run: port registers
       27.0, 22.1 and 21.0 ps from the mean at SS, TT and FF (limit 44.45 ps); the slice branches' inputs are
       within 80 ps, and the only clock-net inputs over 80 ps are two on unit A's top net (115.3 ps).
   * - SP-1
     - Spare flops are LVT scan flops without dont_touch, with D tied and only scan links, so about 600 ps of
       slack: leakage recovery would turn every one RVT in its first batch, and the ECO stage's hold and slew
       rounds could swap them too. SDFHx1 clock-to-QN at SS rises from 53.1 to 70.9 ps, and a metal-only
       change cannot swap it back.
     - high
     - Leakage recovery skips every cell named ``spare_*`` or marked dont_touch, and so do the ECO stage's
       faster and slower master choices, which all its swap rounds use. The spare report fails on any spare
       whose cell differs from the spare table.
     - ``make spare-report-final`` on the final database, and ``spare-report-bad-input``, whose copy has one
       spare flop swapped to RVT (and the east region's spares removed) and must fail on both, by name.
       Release 1.5 run: the report passes on the final
       database (no spare differs from the table after 19,058 recovery swaps and 76 speed swaps), and the faulty
       copy is rejected on both faults.
   * - SP-2
     - A metal-only change can add no cell and swap none, so hold can be repaired only from spares; release 1.4
       needed about 1,300 hold buffers on functional paths, and a used spare flop sits on a leaf near it,
       usually not its driver's.
     - medium
     - Each cluster holds two delay cells of the hold repair's own kind (HB4xp67, RVT), counted apart from its
       ten gates; the specification says that hold in a metal-only change is repaired from the spare delay
       cells and buffers.
     - The spare report's count of delay cells by region (at least 4 in each) and within 20 um of every cell
       (at least 1). Release 1.5 run: 194 delay cells, at least 10 in each region, and at least 2
       within 20 um of every placed cell.
   * - SP-3
     - Aiming the SRAM feeds with the release 1.4 drift mends only banks 0 and 1: bank 3 had no tap inside the
       window, unit A's FIFOs missed at FF only, and the drift changes once the upper levels are cut again and
       the clock routes held.
     - medium
     - Each feed is picked among taps alone or behind one to three delay buffers at the macro's buffer, by
       measured arrival, aiming at 30 ps early at SS and FF; the offsets are read again at global routing and
       on the extraction of the run.
     - The tree report's SRAM offsets on the tree-stage, global-route and final databases at SS and FF, and
       sign-off slack on the SRAM paths (estimates). Release 1.5 run: 3 of 9 macros within 20 to 40 ps early at
       both corners, at global routing and after extraction (unit A's FIFOs, unit B's high FIFO); extraction moved
       the offsets 0.4 to 4.2 ps later at SS; sign-off setup and hold on the SRAM paths met. Open for six macros,
       with the causes in the release record.
   * - SP-4
     - A grid at the coverage pitch from the core corner puts its columns on the banks, so neither bank channel
       gets a cluster, and a bank register at (59, 145) is 41 um from the nearest.
     - low
     - A column of clusters on each channel's centre line, at most 15 um apart, and one at its south mouth;
       the grid elsewhere, and a cluster on every row point that the grid leaves more than 14 um from all.
     - The spare report's coverage figure and its counts for each channel. Release 1.5 run: the three channels hold 70, 50 and 70 gates and 7,
       5 and 7 flops, and every placed cell has at least 10 gates within 20 um.
   * - SP-5
     - The leakage bar of 154.1 uW plus the spares leaves no room, while recovery leaves the tree's cells alone,
       the third attempt may add SLVT clock buffers (40.8 nW each at TT), and recovery's result moves by about
       3 uW between two databases of one design.
     - low
     - The leakage report gives the spares and the clock tree's cells on lines of their own; the bar adds the
       clock buffers that the third attempt adds, and the release record states recovery's spread beside it.
     - ``make leakage-report`` on the release build; the release record's leakage table. Release 1.5 run: cell leakage 157.6 uW after
       recovery against a bar of 160.1 uW (154.1, plus 1.1 for the spares and 4.9 for the added clock cells), with
       the spread of about 3 uW stated beside it.
   * - SE-1
     - The flags, written beside the staging and active limit, sit behind the configuration table's clock gate in
       the A1 netlist, while the spare flops that take them hang on the ungated branch, which the frozen clock
       tree keeps. The final netlist then loads the active flag whenever commit is high, and from enable 0,
       reset 0, commit 1 its next state differs from the RTL's, so ``equiv`` and ``rtl`` fail on both flags.
     - high
     - The A1 RTL puts both flags on the ungated clock with the gate's enable (``input_clock_enable``) in their
       enables, so that the patch's hold terms match the RTL register for register.
     - Sign-off ``equiv`` and ``rtl`` of ``ldpc_decoder_a1``, and the A1 bench on the final netlist (``gatesim``).
       The bench cannot see the enable term, because commit and the limit write come only while the gate is
       open; the register comparison holds it.
   * - SE-2
     - A tapped net, such as beat data bit 91 from the west slice to the staging limit or the buffered commit
       net, is routed anew on M1 to M5 with its wires destroyed, so any A0 segment it had on M6 or M7
       disappears and the target of unchanged M6 and M7 fails.
     - high
     - Each cut point is tapped on an equal A0 net whose A0 wiring lies on M1 to M5 alone, the nearest to its
       loads among the nets proved equal; the assignment names any changed net with A0 wiring on M6 or above,
       and the routing stage fails rather than reroute such a net.
     - ``make mask-report`` (A1 against A0 by layer) and sign-off ``frozen`` (nets rerouted).
   * - SE-3
     - Cones cut only at registers: cutting the limit term changes the next state of four registers whose
       cones reach 48 beat data bits and the beat index. Copied whole, the patch needs tens of gates where each
       cluster holds one NAND2 and one NOR2, and some fifty long nets change.
     - medium
     - The patch is found on the A0 netlist itself: for each differing next state, the pin or net whose new
       function, built from A0 nets of equal signature or from A1 logic cut at such nets, mends it, taking the
       pin that mends most with the fewest gates and levels. The limit term is cut by tying one gate input.
     - The patch stage's list of edits and gates (``make a1-patch``), the assignment's list of spares used, and
       sign-off ``equiv`` of A1.
   * - SE-4
     - The GDS writer stamps the date into the file header, so a rebuild of the release commit never has the
       recorded GDS digest, and the ECO chain stops at its first check.
     - medium
     - The DEF is compared by digest at the release run's thread count, the GDS by the merged shapes of every
       layer.
     - ``make a0-start-check`` on the rebuilt A0, and ``make a0-start-check-bad-input`` on a copy with one
       Active shape moved, which must fail.
   * - SE-5
     - The model writes its cases to the locked case folder, where A1's packet error case differs from the
       locked copy, so ``lock`` fails; and A0's design file already uses the bench's twelve runs, so a new case
       as a thirteenth run is refused.
     - medium
     - A1's cases go to ``tests/cases_a1``, read with ``+cases=`` in the same twelve runs; the new rows are frames
       inside existing cases.
     - Sign-off ``lock``, ``design`` and ``bench`` of A1 in CI (``make a1-bench``).
