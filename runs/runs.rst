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
     - clean_pass.rst, signoff.rst
