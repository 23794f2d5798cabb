Runs
====

One row for each run of the flow that decided something. Setup slack is at the SS corner in mode ``func``,
with 5% derates, 27 ps uncertainty and ideal clocks, from ``report_worst_slack`` and ``report_tns`` of the
stage. Hold is not judged before the clock tree, and routing figures (overflow, DRC) do not exist before
global routing. Area is the design area that OpenROAD reports after the stage, standard cells and macros,
with the utilization that it gives (taps, ties and buffers included). From the clock tree on, clocks are
propagated, and the full pass gives its slack after the ECO on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - place_e8
     - ENTRIES 8, D 45, before the check-state fix
     - detailed placement
     - -129.5
     - -34,645
     - not run
     - not run
     - not run
     - 19,555 (61%)
     - place_e8.rst
   * - place_e6
     - ENTRIES 6, D 45, commit 1add558
     - detailed placement
     - -4.0
     - -16.9
     - not run
     - not run
     - not run
     - 17,361 (60%)
     - place_e6.rst
   * - place_d49
     - ENTRIES 6, D 49, commit 82d60c1
     - detailed placement
     - +2.7
     - 0
     - not run
     - not run
     - not run
     - 17,416 (59%)
     - place_d49.rst
   * - cts_grt run 5
     - ENTRIES 6, D 49, commit 82d60c1, no scan stitching
     - global route (repaired)
     - -25.1
     - -151.9
     - +11.0 ps at FF
     - 0
     - not run
     - 17,999 (61%) after the tree
     - cts_grt.rst
   * - full_pass
     - ENTRIES 6, D 49, RTL of 82d60c1, scripts of 9b623dc, outline fixed at 223.56 x 149.04 um
     - GDS and sign-off
     - +4.1 (sign-off: met at every corner)
     - 0
     - +6.8 ps at FF (sign-off: met at every corner)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,787 (56.06%) without fill
     - full_pass.rst, signoff_first.rst
   * - clean_pass
     - RTL of 82d60c1, scripts of f528b05, from a clean checkout with ``make signoff``
     - GDS and sign-off
     - +15.2 (sign-off: met at every corner)
     - 0
     - +5.4 ps at FF (sign-off: met at every corner)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,808 (56.13%) without fill
     - clean_pass.rst, signoff_clean.rst
   * - place_d50
     - RTL of 82d60c1, scripts of 8721300 with a placement density of 0.50 in place of 0.60
     - detailed placement
     - +7.1 (+16.8 at 0.60)
     - 0
     - not run
     - not run
     - not run
     - 17,455 (55%)
     - ir_drop.rst
   * - closing attempt 1
     - RTL of 0d24561, scripts of 8a2c42e (input buffers at their pins, HB4xp67 on rst_n)
     - clock tree, stopped
     - -48.1 after the tree (rst_n into the synchronizer)
     - -48.1
     - +13.3 ps at FF
     - not run
     - not run
     - not recorded
     - reset_shift.rst
   * - closing attempt 2
     - RTL of 0d24561, scripts of 7486676 (input buffers at their pins, 30% slew margin at global routing)
     - global route (repaired), stopped
     - -59.4 (-45.5 before the repair)
     - -253.2
     - -33.9 ps at FF
     - 0
     - not run
     - not recorded
     - slew.rst
   * - closing_pass
     - RTL of 0d24561, scripts of b234ce6, from a clean clone with ``make signoff``
     - GDS and sign-off
     - +6.7 (sign-off: met at every corner)
     - 0
     - +7.0 ps at FF (sign-off: met at every corner)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,856 (56.28%) without fill
     - closing_pass.rst, signoff.rst, ir_drop.rst, slew.rst
   * - closing_pass2 attempt 1
     - RTL of 0d24561, scripts of 9d2da10 (before the clk port buffer), from a clean clone
     - detailed route, stopped
     - -9.0 after the repair at global routing
     - 0
     - +14.8 ps at FF after the hold round
     - 0
     - not run
     - not recorded
     - closing_pass2.rst (the clk port's 211 ps slew found here)
   * - closing_pass2
     - RTL of 0d24561, scripts of 472d02c (ECO and pending list of 042012e), from a clean clone with ``make signoff``
     - GDS and sign-off
     - +6.5 (sign-off: met at every corner)
     - 0
     - +6.9 ps at FF (sign-off: met at every corner)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,984 (56.68%) without fill
     - closing_pass2.rst; SIGNOFF OPEN, 26 pass, port skew 73.7 ps open
   * - port skew attempt 2
     - RTL of 0d24561, scripts of 6ee7417 with a copy of each clock gate at its far registers (not committed),
       four threads
     - clock tree (repaired), stopped
     - +15.6 at the tree stage; port registers up to 44.5 ps after the mean (estimate)
     - 0
     - +11.1 ps at FF at the tree stage
     - not run
     - not run
     - not recorded
     - port_skew.rst
   * - port skew attempt 3
     - RTL of 0d24561, scripts of c85a14d (far port leaves fed one level higher), from a clean clone with
       ``make signoff``, stopped in detailed routing and resumed from its global-route database
     - GDS and sign-off: SIGNOFF FAIL (port skew 39.2 ps passes; setup, hold, slew and one spacing rule fail)
     - -91.1 after the repair at global routing; -32.6 in sign-off
     - -166.4 in sign-off (11 endpoints)
     - -3.7 ps at FF in sign-off (2 endpoints)
     - 0
     - 1 (M3 corner spacing) in sign-off
     - 56.35% in sign-off
     - port_skew.rst
   * - port skew attempt 4
     - RTL of 0d24561, scripts of c85a14d's tree step with wires split at 70 um at placement, stages run one
       by one in a work tree (not a clean run)
     - GDS and sign-off (without the pending row): port skew 59.7 ps and 29 slew pins fail
     - -19.1 after the repair at global routing; +4.8 after the ECO (flow); met in sign-off
     - 0
     - +5.3 ps at FF after the ECO (flow); met in sign-off
     - 0
     - 0 after detailed routing; sign-off routing passes
     - 18,014 (57%) after detailed routing
     - port_skew.rst
   * - release
     - RTL of 0d24561, scripts of 3b73562 (the flow of 042012e), from a clean clone with ``make signoff``, then
       ``signoff run --release`` on the same build
     - GDS and sign-off
     - +6.5 (sign-off: met at every corner)
     - 0
     - +6.9 ps at FF (sign-off: met at every corner)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,984 (56.68%) without fill
     - release.rst; SIGNOFF OPEN, 26 pass, then SIGNOFF FAIL at the release, 27 pass, port skew 73.7 ps failing
   * - registered ports, first runs
     - stream slices (fce040b and its working state), flow stages of fce040b and cad9e8e in the working
       checkout
     - global routing
     - -229.8 at placement with the merged reset copies; +7.2 at placement once the slices were fixed before
       the second global placement; +2.2 after the repair at global routing
     - 0 at global routing
     - +15.0 ps at FF after the hold round at global routing
     - 0
     - not run
     - not read
     - registered_ports.rst; two global routes stopped on DPL-0036 before the cells over the macros were moved
   * - release 1.1
     - stream slices, scripts of cad9e8e, from a clean clone with ``make signoff``, then ``signoff run
       --release`` on the same build
     - GDS and sign-off
     - +6.3 (sign-off: met at every corner)
     - 0
     - -7.8 ps at FF on one endpoint (sign-off)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,840 (56.23%) without fill
     - release_1_1.rst; SIGNOFF FAIL, 24 pass, then SIGNOFF FAIL at the release, 25 pass; port skew 20.5 ps passes
   * - ECO after release 1.1
     - stream slices, scripts of d7cadba (hold repair by flavour swaps in the ECO stage), rerun from the ECO stage
       on a copy of the release 1.1 build
     - GDS and sign-off
     - +6.7 (sign-off: met at every corner)
     - 0
     - +8.8 ps at FF (sign-off: met at every corner)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,840 (56.23%) without fill
     - release_1_1.rst; SIGNOFF OPEN, 26 pass, crossings, clocks and electrical open under ``signoff/pending``
   * - trial_b (release 1.2 trial)
     - third reset level (commit 52c6243), scripts of ab27dd8 with the tree stage of release 1.1
     - global routing
     - -47.8 after repair (packer issue-index registers to the bank addresses, their clock 170 ps of slew at SS)
     - -245.8
     - +15.0 ps at FF after the hold round; synchronizer links +38.6, +16.8 and +24.0 ps at FF
     - 0
     - not run
     - not read
     - release_1_2.rst; the packer leaf's wire stands out at every corner, so the tree was changed
   * - trial_c (release 1.2 trial)
     - as trial_b, with the tree stage of b493709 (far register groups, clock slew stop)
     - global routing
     - -34.6 after repair (unit A's old-message selection, its leaf fed 60 um away by its H-tree buffer; a
       fresh global route of the same database read -3.6)
     - -381.1
     - +2.5 ps at FF after the hold round
     - 0
     - not run
     - 17,800 (56%) after the tree
     - release_1_2.rst; clock slew at TT 34.1 ps on the tree's estimate, packer group on a leaf of its own
   * - release 1.2
     - third reset level, scripts of 6984240, clean clone, empty build
     - GDS and sign-off
     - -40.3 routed, +8.3 after the ECO (sign-off: met at every corner)
     - 0
     - +6.3 ps at FF (sign-off: met at every corner)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,899 (56.41%) without fill
     - release_1_2.rst; SIGNOFF FAIL, 27 pass, electrical (one pin at 322.6 ps); --release SIGNOFF FAIL, 28 pass
   * - ECO after release 1.2
     - as release 1.2, scripts of 6c7d907 (input drivers of an SLVT gate over the slew limit), rerun from
       extraction on a copy of the release build
     - GDS and sign-off
     - +8.3 (sign-off: met)
     - 0
     - +6.3 ps at FF
     - 0
     - 0; sign-off drc passes
     - 17,899 (56.41%) without fill
     - release_1_2.rst; slew met; SIGNOFF FAIL, 27 pass, on a stale pending row and the old record copy
   * - release 1.3
     - as release 1.2, scripts of 22f11e7 (slew round also sharpens the inputs of an SLVT driver left over),
       clean clone, empty build
     - GDS and sign-off
     - -40.3 routed, +8.3 after the ECO (sign-off: met at every corner)
     - 0
     - +6.3 ps at FF (sign-off: met at every corner)
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,899 (56.41%) without fill
     - release_1_3.rst; SIGNOFF PASS, 28 pass; --release SIGNOFF PASS, 29 pass; clock tree figures by branch
   * - working run 1 (release 1.4 work)
     - as release 1.3; tree stage rebuilt, chains restitched through the tree (uncommitted state before 867fdf0)
     - GDS and sign-off
     - -44.7 routed, +0.7 after the ECO; sign-off -19.8 (rst_n)
     - -580 routed
     - +5.3 ps at FF routed
     - 0
     - 0 after detailed routing
     - not read
     - clock_tree_1_4.rst; sign-off fails (gated SRAM clock, undriven dummy loads, port skew)
   * - working run 2 (release 1.4 work)
     - as release 1.3; scripts of 867fdf0, repairs in their own session
     - GDS and sign-off
     - +3.1 routed, +3.3 after the ECO; sign-off -10.0 (rst_n)
     - 0 routed
     - +2.7 ps at FF routed
     - not read
     - not read
     - not read
     - clock_tree_1_4.rst; SIGNOFF FAIL (gated SRAM clocks, undriven dummy loads, rst_n path)
   * - working run 3 (release 1.4 work)
     - as release 1.3; scripts of ede423e, empty build
     - GDS and sign-off
     - -6.5 routed, +1.4 after the ECO; sign-off -6.6 (rst_n)
     - -12.2 routed
     - +8.2 ps at FF routed
     - 0
     - 0 after detailed routing
     - 17,537 (55.27%) without fill
     - clock_tree_1_4.rst; SIGNOFF FAIL (slack from rst_n, one SI slew 322.3 ps, record)
   * - trials 5 to 7 (release 1.4 work)
     - as release 1.3; SLVT tree, macro-aware cuts, leaf balancing, SRAM buffer at the pin, on run 3's placement
     - global routing (trial 5: detailed routing)
     - -85.0, -22.8 and -30.2 after the global route's repair
     - not read
     - met after the global route's repair
     - not read
     - not run (trial 5: 0)
     - not read
     - clock_tree_1_4.rst; trial 6 chosen (skew 77.9 ps at SS at global routing)
   * - release 1.4
     - as release 1.3, scripts of b923fb8 (rebuilt tree, SLVT, restitched chains), clean clone, empty build
     - GDS and sign-off
     - -15.5 routed, +3.1 after the ECO (sign-off: met at every corner)
     - -18.8 routed, 0 after the ECO
     - +2.2 ps at FF routed, +4.3 ps in sign-off
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,516 (55.21%) without fill
     - release_1_4.rst; SIGNOFF PASS, 28 pass; --release SIGNOFF PASS, 29 pass
   * - trials 1 to 4 (release 1.5 work)
     - as release 1.4; spare cells; trials of the third tree attempt and of holding the tree at global routing
     - global routing
     - -19.5, -11.3, -21.3 and -1.3 after the global route's repair
     - -321.9, -76.2, -32.9 and -1.3
     - met after the global route's repair
     - 0
     - not run
     - not read
     - clock_tree_1_5.rst; trial 3 chosen (latest register 469.5 ps and skew 130.4 ps at global routing)
   * - first release run of release 1.5
     - as release 1.4, scripts of 084c2a6 (spares, third tree attempt), clean clone, empty build
     - GDS and sign-off
     - -15.5 routed, +10.0 after the ECO (sign-off slack: met)
     - -41.2 routed, 0 after the ECO
     - +7.5 ps at FF routed, +8.3 ps in sign-off
     - 0
     - 0 after detailed routing; sign-off drc passes
     - not read
     - release_1_5.rst; SIGNOFF FAIL, 19 pass (a spare tie cell and its net of one name; spare supplies open)
   * - release 1.5
     - as release 1.4, scripts of 270e522 (spares with separate tie net names and connected supplies), clean clone, empty build
     - GDS and sign-off
     - -15.5 routed, +10.0 after the ECO (sign-off: met at every corner)
     - -41.2 routed, 0 after the ECO
     - +7.5 ps at FF routed, +8.3 ps in sign-off
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,647 (55.62%) without fill
     - release_1_5.rst; SIGNOFF PASS, 28 pass; --release SIGNOFF PASS, 29 pass
   * - release 1.6, A0
     - as release 1.5, commit 03bf4b2, clean clone, empty build
     - GDS and sign-off
     - -15.5 routed, +10.0 after the ECO (sign-off: met at every corner)
     - -41.2 routed, 0 after the ECO
     - +7.5 ps at FF routed, +8.3 ps in sign-off
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 17,647 (55.62%) without fill
     - release_1_6.rst; SIGNOFF PASS, 28 pass; --release SIGNOFF PASS, 29 pass; final DEF digest as recorded
   * - release 1.6, revision A1
     - ECO chain of 03bf4b2 on the A0 final database, same run
     - GDS and sign-off
     - +10.0 in sign-off (met at every corner)
     - 0
     - +8.2 ps in sign-off
     - 0 (scratch route of the changed nets)
     - routing 50 and drc 19 violations in sign-off, lvs 3 shorts
     - unchanged from A0 (33 spares used)
     - release_1_6.rst; SIGNOFF FAIL, 26 pass (routing, drc, lvs)
   * - A1 working build, commit c151d49
     - ECO chain with every held net as special wiring, working build
     - GDS and sign-off items named
     - +10.0 (slack passes)
     - 0
     - passes
     - 0 (scratch route)
     - routing 42 and drc 19 violations in sign-off; lvs passes
     - unchanged from A0
     - release_1_6.rst; not a clean run
   * - A1 rebuild, commit e6d28b6
     - A0 flow and ECO chain of c151d49, working checkout, empty build
     - GDS; sign-off routing and drc
     - not measured
     - not measured
     - not measured
     - 0 (scratch route)
     - routing 42 and drc 19 violations, the seven items of ``signoff/pending``, open
     - unchanged from A0
     - release_1_6.rst; not a clean run
