# tacna-ldpc

A soft-decision decoder for the non-binary LDPC code of an enterprise SSD controller: GF(64) (x^6 + x + 1),
768 symbols, a 2 x 24 base matrix of 32 x 32 circulants and a 528-byte payload, decoded with layered relaxed
min-max check processing in two check units. It takes 4-bit bit LLRs on a 96-bit AXI4-Stream input and
returns the corrected payload and a status word on a 64-bit output stream. The block is hardened flat as
`ldpc_decoder` on ASAP7 for 1.125 GHz at the SS corner, with nine SRAM macros.

![routed layout](runs/final_small.png)

The picture shows the routed design of the release 1.5 run (`runs/release_1_5.rst`, larger in
`runs/final.png`): the four posterior banks and the check-state memory along the north edge, the four edge FIFOs
of the two check units on the south edge, the input stream on the west edge and the output stream on the east
edge, each entering through the register slice at its edge.

## Releases

A clone of this repository carries no tags, so each release is named here by its release commit, from which its
release run was made in a clean clone with an empty build folder, and by the commit that records it.

| release | release commit | record commit | verdicts of the release run (`make signoff`; `--release`) | signed off |
|---|---|---|---|---|
| 1.0 | 3b73562 | 957a15f (README note 25bd120) | SIGNOFF OPEN, 26 pass; SIGNOFF FAIL, 27 pass (port skew) | no |
| 1.1 | cad9e8e | 9e6d242 | SIGNOFF FAIL, 24 pass; SIGNOFF FAIL, 25 pass | no |
| 1.2 | 6984240 | 22f11e7 | SIGNOFF FAIL, 27 pass; SIGNOFF FAIL, 28 pass (one slew pin) | no |
| 1.3 | 22f11e7 | 9e89574 | SIGNOFF PASS, 28 pass; SIGNOFF PASS, 29 pass | yes |
| 1.4 | b923fb8 | fc51afe | SIGNOFF PASS, 28 pass; SIGNOFF PASS, 29 pass | yes |
| 1.5 | 270e522 | 509e58e (DRC draws completed in the next commit) | SIGNOFF PASS, 28 pass; SIGNOFF PASS, 29 pass | yes |
| 1.6 (A0 and revision A1) | 03bf4b2 | 9f1e234 | A0: SIGNOFF PASS, 28 pass; SIGNOFF PASS, 29 pass. A1: SIGNOFF FAIL, 26 pass (routing, drc, lvs); SIGNOFF FAIL, 27 pass | A0 yes; A1 no |

A first clean run of release 1.5, of commit 084c2a6, failed sign-off on two faults of the new spare stage and is
recorded in `runs/release_1_5.rst`; it is not a release run.

## Targets and results

Figures come from the release 1.5 run: `make signoff` in a clean clone of commit 270e522 with an empty build
folder, and `signoff run --release` on that build (`runs/release_1_5.rst`, record in `runs/signoff.csv`). Every
SRAM timing, power and IR figure rests on the macros' typical-only views and is an estimate. The clock tree's
own targets, set for release 1.4, are in the second table, and the spare cells' in the third. The release 1.6
run of commit 03bf4b2 rebuilt A0 with the recorded final DEF digest and the same sign-off figures. Revision A1's
targets are in the last table.

| target | required | measured | source | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with 5% OCV | 889 ps | setup met in both modes at SS, TT and FF, worst +10.0 ps at SS | sign-off `slack` | met |
| hold at SS and FF, 8 ps uncertainty | no violation | worst +8.3 ps at FF, in modes func and shift | sign-off `slack` | met |
| codeword at eight iterations, load and unload included | at most 7,500 cycles | 7,327 cycles (`bench_codeword_cycles`) | bench, workload | met |
| cycles per iteration without drains | 768 | 768 (two layers of 384 edge cycles) | by schedule | met |
| utilization | 56% | 55.62% (cells, taps, tree, hold and repair buffers, spares and macros, 17,647 um2, over a 31,728 um2 core); spares 141.4 um2 of it | `make targets` | met |
| outline | 1.5:1, die 33,300 to 33,340 um2 | die 223.56 x 149.04 um (1.5000, 33,319 um2), core 219.24 x 144.72 um | `make targets`, sign-off `goals` | met, fixed at RTL freeze |
| pins by edge | inputs west, outputs east, clock, reset and scan south | 100 west, 67 east, 20 south, none elsewhere | `make targets` | met |
| signal routing M2 to M7, power on M8 and M9 | | routed with no violation; DRC and LVS pass | sign-off `routing`, `drc`, `lvs` | met |
| full scan, eight chains | | 10,426 scan flops, of which 97 spare flops, in eight chains of 1,303 and 1,304; the shift simulation of the final netlist passes every chain | `make scan-sim-final` | met |
| port-register skew | 5% of the period, 44.45 ps, at every corner | 26.5 ps at SS, 23.7 ps at TT, 23.9 ps at FF, 0 of 241 port registers over | sign-off `clocks` | met |
| clock skew, insertion delay and slew | clock slew at most 60 ps at TT | skew 130.9 ps in sign-off (140.0 ps at SS in the tree report); mean register arrival 355.1 ps at SS; clock slew 49.6 ps at TT (a spare flop), 0 pins over | `make tree-report-final`, sign-off `clocks` | met |
| reset synchronizer | first stage feeds one flop | feeds the second stage only | sign-off `crossings` | met |
| static IR drop | 2% per rail | 1.15% on VDD, 1.26% on VSS | sign-off `ir` | met |
| slew and capacitance | 320 ps (Liberty) | no pin over at any corner in either mode | sign-off `electrical` | met |
| port buffers | a buffer at every port | every port, the eight `scan_out` buffers included | sign-off `electrical` | met |
| Vt mix at sign-off | SLVT at most 35%, RVT at least 30% | LVT 62.0%, RVT 35.1%, SLVT 2.8% after leakage recovery (RVT 5.2% before); the clock tree is SLVT | `make targets` | met |
| leakage at TT by Vt class | reported before and after recovery; after, at most 154.1 uW plus the spares and the clock buffers that the third attempt adds | cells 181.8 uW before (LVT 89.3, RVT 0.4, SLVT 92.1), 157.6 uW after (LVT 60.3, RVT 3.4, SLVT 93.9), of which spares 1.1 uW and clock tree 89.5 uW (release 1.4: 84.6); bar 154.1 + 1.1 + 4.9 = 160.1 uW; recovery's spread between databases about 3 uW; macros 1,160 uW (estimate) | `make leakage-report` | met |
| power on the sign-off workload | at most 116.15 mW plus the spares' share | 116.79 mW at TT (estimate): clock network 12.80, registers 14.25, combinational cells 10.12, macros 79.62; the spare cells' own share 0.14 mW, so the bar is 116.29 mW | sign-off `power`, `make power-groups` | missed by 0.50 mW (clock network 0.69 mW above release 1.4) |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all built; the views check passes, largest model difference -0.72 ps at SS | `make views`, `make views-check` | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; at the release bars SIGNOFF PASS, with 29 checks passing (the record among them, 16 of 16 figures). Notes printed: `rtl` and `equiv` compare only with scan_en = 0 and test_mode = 0 and leave the eight `scan_out` outputs out; `rtl`: "not a full proof: 1 of 33832 compare points rest on 20000 random cycles (state_read_address_a_4)"; `drc` ran on 69 of the die's 345 windows; with nine other seeds, all passing, 214 windows (62%) were read | `make signoff`, `signoff run --release` | met: signed off |

Clock tree targets of release 1.4, from the tree report on the final database of each release run
(`make tree-report-final`). Release 1.4 made two attempts at them (the rebuilt tree and its trials,
`runs/clock_tree_1_4.rst`; the release 1.3 tree was not aimed at them), and release 1.5 the third
(`runs/clock_tree_1_5.rst`). Missed targets stand with their best figure and what limits it in
`runs/release_1_5.rst`.

| figure | release 1.4 | release 1.5 | target | state in 1.5 |
|---|---|---|---|---|
| transition at any clock-net input pin, TT | 115.3 ps (unit A's top net) | 134.7 ps (the free branch's top net, 94 um wide); unit A's top net 102.1 ps | at most 80 ps | missed; best 115.3 in 1.4 |
| buffer driving leaf buffers or clock pins to the centre of its loads | 63.7 um (the packer's far-group repeater) | 27.5 um | at most 30 um | met |
| skew over all registers, SS | 86.3 ps (sign-off 81.4) | 140.0 ps (sign-off 130.9) | at most 80 ps | missed; best 86.3 in 1.4 |
| skew within each branch, SS | free 63.3, unit A 53.9, seven others at most 47.5 ps | converter 105.0, unit A 87.2, free 67.4, six others at most 47.2 ps | at most 50 ps | missed in three branches |
| latest insertion delay, SS | 424.6 ps | 446.2 ps | at most 400 ps | missed; best 424.6 in 1.4 |
| SRAM clock pin against its own registers, SS and FF | 4 of 9 macros in the window at both corners | 3 of 9 (unit A's two FIFOs and unit B's high FIFO); banks 1 and 2 7.7 and 12.7 ps early at SS, bank 0 40.6 ps, and bank 3, the check state and unit B's low FIFO 45.3 to 57.7 ps early at SS | 20 to 40 ps early | met for 3 of 9 |
| setup at SS after routing, before the ECO stage | -15.5 ps | -15.5 ps (+10.0 after the ECO stage) | at least -15 ps | missed by 0.5 ps |
| hold buffers in all | 1,830 | 1,542 | at most 2,000 | met |
| hold buffers on scan links; on SRAM inputs | 183 (1,267 changes of leaf); 332 | 192 (1,300 changes of leaf); 388 | one per change of leaf; at most 371 | met; missed (388) |

Spare cells (`make spare-report-final` on the final database of the release run; *ldpc_decoder specification*,
section Spare cells):

| figure | target | measured | state |
|---|---|---|---|
| spares within 20 um of every placed cell that is not a spare, tap or filler | 8 gates, 1 delay cell, 1 flop | fewest 10 gates, 2 delay cells, 1 flop, over all 62,277 such cells | met |
| spares in each region | 40 gates, 4 delay cells, 4 flops | fewest: check-state channel 50, 10, 5; east 90, 18, 9 | met |
| spares whose cell differs from the spare table | none | none | met |
| spare area and leakage | stated | 97 clusters: 970 gates, 194 delay cells, 97 flops, 97 ties; 141.4 um2 (0.45% of the core); 1.1 uW at TT | stated |

Revision A1 targets, from the release 1.6 run of commit 03bf4b2 unless a row names the build of commit
e6d28b6 (`runs/release_1_6.rst`).

| target | required | measured | source | state |
|---|---|---|---|---|
| base layers, pins, pin order, outline, ports, clock tree, V7 to M9 | unchanged; cells added, removed, resized, moved 0 | all 0; frozen passes | sign-off `frozen` | met |
| masks changed | only M1 to M5 and V1 to V4 | M1, M2, V1, V2, M3, V3, M4, V4, M5 changed; V5, M6, V6, M7 and above unchanged | `make mask-report` | met |
| nets rerouted | the changed nets and the fewest others, stated | 73 routed by the ECO (29 patch nets, 44 A0 nets that gained or lost a pin), none with A0 wiring on M6 or above; sign-off counts 77 nets rerouted | `7_1_patch.json`, sign-off `frozen` | met |
| spares used | stated by kind and name, the rest tied, coverage after use | 33 (8 BUFx4, 6 INVx1, 5 NOR2, 4 NAND2, 4 OAI21, 3 AOI21, 1 AO22, 2 flops); every other spare tied; every cell keeps 10 gates, 2 delay cells and a flop within 20 um | `make a1-spare-report` | met |
| setup and hold, both modes, SS, TT and FF | the sign-off bars | setup +10.0 ps at SS, hold +8.2 ps at FF (A0: +10.0, +8.3) | sign-off `slack` | met |
| routing and DRC | no violation | routing: Corner_Spacing/M2 13, Corner_Spacing/M3 25, Lef58EolKeepOut/M4 3, Lef58SpacingEndOfLine/M4 1; drc: M2.S.6 3, M3.S.6 14, M4.S.2 2; each between an ECO-routed and a held net (build of e6d28b6) | sign-off `routing`, `drc` | missed; these seven items in `signoff/pending`, a row each |
| A1 at the release bars | SIGNOFF PASS | SIGNOFF FAIL, 27 pass (record 16 of 16); routing, drc and lvs fail | `signoff run signoff/ldpc_decoder_a1.toml --release` | missed |

## Release 1.6

Release 1.6 adds revision A1, a change of function in metal alone on the release 1.5 layout (revision A0):
a configuration packet with limit field 0 is accepted with limit 8, and bit 12 of the status word reports
such a limit (`runs/release_1_6.rst`, picture `runs/a1_final.png` with the used spares ringed). A0 keeps its
RTL, tests, constraints and flow; A1's RTL is a patch in `eco/`, signed off as the level `ldpc_decoder_a1` from
the A0 final database by the ECO chain of `flow/a1_eco.mk`. The release commit is 03bf4b2, from which the
release run was made in a clean clone with an empty build folder and an empty `signoff/pending`.

- A0 signs off as in release 1.5: SIGNOFF PASS, 28 checks passing; at the release bars SIGNOFF PASS, 29 checks passing. Its rebuilt final DEF has
  the recorded digest and its GDS the recorded shapes on all 43 layers.
- A1 is not signed off. In the release run it gave SIGNOFF FAIL, with 26 checks passing (27 at the release bars, the record among them) (frozen, equiv, rtl,
  bench, gatesim, slack among them: setup +10.0 ps, hold +8.2 ps, cells added, removed, resized and moved 0)
  and routing, drc and lvs failing: the scratch copy in which the ECO routes held only the nets near the
  changed ones, so a detour crossed held nets unseen (5 shorts), and the router does not hold new wires to
  corner-spacing and end-of-line rules against special wiring (42 violations). Commit c151d49 mends the
  first; the second stands in `signoff/pending`, a row for each routing item and DRC rule that it breaks. The patch cuts the limit term by tying one gate input and
  uses 33 spares (23 gates, 8 buffers, 2 flops); the masks change on M1 to M5 and V1 to V4 alone, and 73 nets
  are routed anew. Its own checks pass: the A0 start check, the mask report, the refused patches, the spare
  report after use, the chains, the reset and the views.

![revision A1 with the used spares](runs/a1_final_small.png)

## Release 1.5

Release 1.5 places spare cells for later metal-only changes and makes the third attempt at the release 1.4 tree
targets, on the release 1.4 RTL, testbench, constraints, outline and locked limits (`runs/release_1_5.rst`,
trials in `runs/clock_tree_1_5.rst`). The release commit is 270e522, from which the release run was made in a
clean clone beside the working checkout with an empty build folder and an empty `signoff/pending`. The verdicts,
as they came out: SIGNOFF PASS, with 28 checks passing; then, at the release bars, SIGNOFF PASS, with 29 checks passing (the record among them, 16 of 16 figures).
**The design is signed off.** Against release 1.4 the flow

- places 97 spare clusters after global placement (`flow/spares.tcl`, `flow/spare_table.tsv`): ten gates, two
  delay cells of the hold repair's kind, one scan flop and a tie each, in a column down each macro channel and
  its mouth and on a grid elsewhere; gates, delay cells and ties are dont_touch, the flops are in the chains on
  the ungated clock, and leakage recovery and every ECO swap round leave spares alone;
- checks them with a spare report (`make spare-report-placed`, `spare-report-final`, and bad copies that must
  fail), which CI's floorplan check runs on the placed database;
- cuts the tree's levels above the leaves by span as well as by count, ends long clock nets' repeater chains at
  their loads, and aims SRAM feeds behind delay buffers at the macro's buffer (`flow/tree_balance.tcl`);
- holds the tree's cells and unresized registers in place through the global-route repair, so that 3 of 1,710
  clock nets are routed anew (782 with the tree's cells alone held), and reports each clock net's length before
  and after the repair (`5_1_grt_clock_lengths.tsv`).

The third attempt met the buffer-distance target (27.5 um) and cut hold buffers to 1,542, but read worse than
release 1.4 in transition, skew and latest insertion: the cut by span leaves the free branch's top net 94 um
wide and zigzags the converter branch, and the SRAM feeds met the window for 3 of 9 macros. Sign-off passes with
setup +10.0 ps and hold +8.3 ps. The spares' supply and name faults of the first clean run (commit 084c2a6) are
fixed in 270e522 and checked by the spare report.

## Release 1.4

Release 1.4 rebuilds the clock tree and the scan stitching on the frozen RTL, testbench, constraints, outline
and locked limits (`runs/release_1_4.rst`, trials and working runs in `runs/clock_tree_1_4.rst`). The release
commit is b923fb8, from which the release run was made in a clean clone beside the working checkout with an
empty build folder and an empty `signoff/pending`; commit fc51afe records it.
The verdicts, as they came out: SIGNOFF PASS, with 28 checks passing; then, at the release bars, SIGNOFF PASS,
with 29 checks passing, the record among them. **The design is signed off.** Against release 1.3 the tree
stage

- removes the tree builder's delay chains and rebuilds the levels above the leaves below each clock gate and
  below the ungated register root by place, six loads a buffer, cut so that a group straddles as few macros as
  possible, with every buffer at the centre of its loads and repeaters on long nets (`flow/tree_balance.tcl`);
- moves the tree's buffers and clock gates to SLVT; with the balancing below, the register mean at SS fell
  from 399.6 ps (working run 3, LVT tree) to 343.4 ps, and the reset input's 500 ps bound, counted from that
  mean, is met (run 3 missed it by 6.6 ps);
- balances by measured arrival the stages above the leaves, and any leaf two delay buffers short;
- hangs each SRAM clock pin and each slice branch on a tree net picked by measured arrival, the SRAM buffer at
  the macro pin;
- stitches the chains again after the tree, depth first through it, with a buffer on each link longer than
  50 um and the scan pins on tracks (`flow/scan_restitch.tcl`, `flow/scan_ports.tcl`); the shift simulations
  and the scan check read the tree stage's chains, and CI's trial stitching stands in for them;
- runs its repairs in a session of its own (`flow/cts_repair.tcl`).

Hold buffers fell from 4,881 to 1,830 and those on scan links from 3,544 to 183; setup at SS after routing,
before the ECO stage, rose from -40.3 to -15.5 ps; skew fell from 135.8 to 81.4 ps in sign-off. The SLVT
tree raised the cells' leakage at TT from 85.6 to 154.1 uW, and power on the workload is 0.13 mW lower. The
DRC item ran with four other seeds on the release build and passed each time; the five draws covered about
170 of the die's 345 windows (`runs/release_1_4.rst`).

## Release 1.3

Release 1.3 signs the design off from one clean run (`runs/release_1_3.rst`). The only change since the release
1.2 run is in the ECO stage's slew round (commit 6c7d907): where an SLVT driver is still over the slew limit,
the drivers of its inputs are swapped to SLVT too. The release 1.2 run had failed on one pin that the round
left 2.6 ps over; in this run the round's second pass swapped those two input drivers and left no pin over. The
RTL, constraints, outline and locked limits are those of release 1.2, and every other stage repeated the
release 1.2 run's figures.

The release commit is 22f11e7, from which the release run was made in a clean clone beside the working
checkout: `make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record` with an empty build folder and an
empty `signoff/pending` (1 h 20 min to GDS, 1 h 47 min in all), then `signoff run signoff/ldpc_decoder.toml
--release` on that build. The verdicts, as they came out: SIGNOFF PASS, with 28 checks passing; then, at the
release bars, SIGNOFF PASS, with 29 checks passing (the record among them, 16 of 16 figures). **The design is
signed off.** The sign-off `rtl` item is not a full proof for one compare point, `state_read_address_a_4`,
which rests on 20,000 random cycles, and neither `rtl` nor `equiv` compares the scan outputs or the test modes;
the own shift simulation of the final netlist covers the shifting of the chains. The commits after 22f11e7 change only `runs/`,
the README and the documents. Commit 9e89574 records this release.

The release record also gives the clock tree by branch at SS and TT, the worst clock transitions, the buffers
farthest from their sinks, the hold buffers by endpoint, and where the skew rose from release 1.1, read from the
release build by `runs/clock_tree_figures.tcl` and not acted on in this release.

## Release 1.2

Release 1.2 removes the four misses of release 1.1 at their causes (`runs/release_1_2.rst`). The internal reset
register and both slice reset copies are a third register level loaded from the synchronizer's second stage,
so the first stage feeds the second and nothing else; reset assertion and release take one cycle more, as the
interface states, and the codeword figure stays 7,327 cycles. Both synchronizer flops stand at the `rst_n` pin
on one branch and are stitched at the end of chain 7. The tree stage hangs far register groups of a gated clock
on a leaf of their own (the packer leaf stood 75 um from its registers) and stops above 38 ps of clock slew at
TT on its estimate; the ECO stage reads clock slew at TT on the extracted wires. Each `scan_out` pin has a
buffer after its gate. Synthesis keeps the names of the synchronizer, reset and packer registers.

The release commit is 6984240, from which the release run was made in a clean clone beside the working
checkout: `make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record` with an empty build folder (1 h 37
min), then `signoff run signoff/ldpc_decoder.toml --release` on that build. The verdicts, as they came out:
SIGNOFF FAIL, with 27 checks passing (crossings, slack and clocks among them) and electrical failing on one pin,
322.6 ps of slew against 320 ps at SS at `u_check_state.ram_write_data_130_reg/D`; then, at the release bars,
SIGNOFF FAIL, with 28 checks passing (the record among them, 16 of 16 figures) and the same item failing.
**The design is not signed off.**

The slew miss comes from an SLVT OAI22x1, the largest of its kind, driving 63 um of wire from a slow input.
Commit 6c7d907 makes the ECO stage swap the drivers of such a gate's inputs to SLVT. `make signoff` in a clean
clone of 6c7d907, on a copy of the release build and rerun from extraction, left no pin over the limit; it ended
SIGNOFF FAIL on the pending row of that miss, under which nothing failed, and on its outdated copy of the
record, both updated since. That run is not a clean one, so a clean run of the current commit is the next step
to sign-off. `signoff/pending` is empty. Commit 22f11e7 records this release.

## Release 1.1

Release 1.1 registers the stream ports at the edges of the block, which closes the port-register skew that
release 1.0 missed. Each stream passes a register slice at its edge, every port path starts or ends at a slice
register, and `m_axis_tready` no longer reaches the control unit (*ldpc_decoder specification*, section Stream
slices, and `runs/registered_ports.rst`). The flow gathers each slice at its edge, clocks it from a branch of
its own that the tree stage hangs 18 ps before the register mean, gates the scan ports with `scan_en`, and
reads the constraints again on each stage's parasitics. The input reopens two cycles later after a status beat;
the codeword figure stays 7,327 cycles.

The release commit is cad9e8e, from which the release run was made in a clean clone beside the working
checkout (`runs/release_1_1.rst`): `make signoff THREADS=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record` with an empty
build folder (1 h 51 min), then `signoff run signoff/ldpc_decoder.toml --release` on that build. The verdicts,
as they came out: SIGNOFF FAIL, with 24 checks passing and crossings, slack, clocks and electrical failing; then,
at the release bars, SIGNOFF FAIL, with 25 checks passing (the record among them, 16 of 16 figures within their tolerance) and the same four checks failing on the same items. **The design is not signed off.** The port-register skew passes at every
corner (20.5 ps at SS against 44.45 ps).

After the release, the ECO stage gained a hold repair by flavour swaps (commit 5a056d8) and the views check was
changed for the scan ports (commit 9f1141a). `make signoff` in a clean clone of commit d7cadba, on a copy of the release build, reran the flow from the ECO stage: SIGNOFF OPEN, with 26 checks passing, slack among them (hold +8.8 ps at FF), and crossings, clocks and electrical open under the rows of `signoff/pending`. That run is not a clean one, since its stages up to detailed routing are those of the release run. Commit 9e6d242 records
this release. The release run's design files are those of commit cad9e8e; the commits after it change the ECO
stage, the views check, the pending list and the records.

Open, each in `signoff/pending` with its figure and cause: the reset synchronizer's first stage feeds three
flops, because the plan loads both slices' reset copies from it (an RTL change); the clock slew of one packer
leaf at TT, 76.8 ps against 60 ps; and the missing buffers at the eight `scan_out` ports.

## Release 1.0

Release 1.0 is recorded by commit 957a15f, with a README note in commit 25bd120. Its design files are those of
commit 3b73562, from which the release run was made (`runs/release.rst`): `make signoff THREADS=8
SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder (1 h 37 min on this
machine), then `signoff run signoff/ldpc_decoder.toml --release` on that build. The verdicts, as they came
out: SIGNOFF OPEN, with 26 checks passing and clocks open on the port skew; then, at the release bars, SIGNOFF
FAIL, with 27 checks passing and clocks failing on the port skew, 73.7 ps against 44.45 ps at SS on 9 of 284
port registers (`runs/port_skew.rst`). That design is not signed off.

## What is closed and what is open

Closed: the specification and review table (`doc/`), the Python reference model and its tests, the full RTL
at ENTRIES 6 with the stream slices and the three-level reset synchronizer, the bench (twelve runs, bit-exact
against the model, with exact reset latencies at both ports), coverage and mutants in CI, the constraints of both
modes with every exception listed in the specification, and a flow from synthesis to GDS and the hand-off views.

Signed off: `ldpc_decoder` (A0). The release 1.6 run of commit 03bf4b2 passes every sign-off check of A0, in the
run (SIGNOFF PASS, 28 pass) and at the release bars (SIGNOFF PASS, 29 pass), with the same figures as release 1.5; the
own checks pass, the spare report among them. Releases 1.3 to 1.5 stay buildable from their release commits.

Revision A1 (`ldpc_decoder_a1`) is not signed off. Its function, bench (twelve runs, 12 pass), coverage,
mutants, equivalence with its RTL, frozen layout (cells added, removed, resized and moved 0), masks (M1 to M5 and
V1 to V4 alone), slack, lvs and spare report pass on the working build of commit c151d49. Sign-off's routing
and drc items fail on spacing between ECO-routed and held nets, measured on the build of commit e6d28b6: routing
on rules/Corner_Spacing/M2 (13), rules/Corner_Spacing/M3 (25), rules/Lef58EolKeepOut/M4 (3) and
rules/Lef58SpacingEndOfLine/M4 (1), drc on rule/M2.S.6 (3), rule/M3.S.6 (14) and rule/M4.S.2 (2). These seven
items stand in `signoff/pending`, a row each; any other item of routing or drc, a short among them, fails. The release run of 03bf4b2 gave SIGNOFF FAIL for A1, 26 passing and routing, drc and lvs failing (`runs/release_1_6.rst`).

Open for A0: nothing in `signoff/pending`. Missed targets of A0, unchanged since release 1.5, with their best
figures and limits in `runs/release_1_5.rst`: clock-net transition (134.7 ps on the free branch's top net;
best 115.3 ps in release 1.4, target 80), skew 140.0 ps at SS (best 86.3, target 80) with the converter, unit A
and the free branch over 50 ps, latest insertion 446.2 ps (best 424.6, target 400), six of nine SRAM macros
outside 20 to 40 ps early at one corner, setup before the ECO stage 0.5 ps short of -15 ps, 388 hold buffers on
SRAM inputs (at most 371), and power on the workload 0.50 mW over release 1.4's figure plus the spares' share.
Over the release run's draw and nine other seeds, each passing, the drc item read 214 of the die's 345 windows (62%), not the whole die. Seen and left alone: the
SLVT tree's leakage (89.5 uW of the cells' 157.6 uW at TT); the `rtl` item rests one compare point on random
cycles, and four mutants survive the locked bench (`runs/mutants.rst`); `duplicates` finds the placed and final
spare-report recipes of `flow/flow.mk` alike in shape, left as they are in the release commit. The design is
flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at commit 0d24561 and changed once since, at commit fce040b, for the registered stream ports
of release 1.1. The reason is the record of the port-register skew (`runs/port_skew.rst`): the stream
handshakes ran into the control unit's load and unload logic, 120 to 180 um from the pins, and four attempts
on the tree and the placement could not meet both the skew and the setup of those paths. The change adds a
register slice at each stream edge and gives each slice its own copy of the synchronizer's second stage
(`runs/registered_ports.rst`); the functions of the units are unchanged, and the bench's codeword figure
stays 7,327 cycles. It changed a second time, at commit 52c6243 for release 1.2, because the crossings check of
the release 1.1 run failed on the synchronizer's first stage, which fed both slice copies as well as the second
stage (`runs/release_1_1.rst`): the internal reset register and both copies became a third register level
loaded from the second stage, which adds one cycle to the reset's assertion and release. The first freeze (commit 82d60c1) differed from 0d24561 only where the comparison with
the RTL showed state held twice (`runs/rtl_registers.rst`). Later RTL changes need a reason from a report, a
review or a failing test. The outline is fixed with the freeze: 56% of the measured area at 1.5:1, die
223.56 x 149.04 um with a 2.16 um margin (core 219.24 x 144.72 um).

## Using the repository

`make ci` is the test command, and `.ci/run` calls it. After the model's tests, it runs two lanes side by
side: the bench, line and branch coverage and the mutant check under `signoff`, one after another, and the
flow through global placement, with a four-state Icarus simulation of the synthesized netlist in which no
control output may be unknown after reset. Once the design is placed, `signoff run --early` and the flow's
checks run together: unconstrained endpoints in both modes, constraints that match nothing, macro placement,
supply connections, the floorplan targets, the spare report by region with a copy that lacks one region's spares, and the scan check (every flop a scan flop on scan_en, eight
complete chains from a trial stitching, lengths within one flop, the synchronizer pair at the end of its chain),
each with a bad input that must fail. The trial stitching stands in for the chains that the tree stage
stitches, which CI does not build. After the mutants, CI runs revision A1's lock, design and bench
(`make a1-bench`) and `signoff run --early` on A1's synthesized netlist (`make a1-early`).
CI ran it on the landing of commit 25bd120 and passed in 563 s at CI's ten threads. `.ci/run` in a fresh clone
of commit 7f3a99d, with an empty HOME, passed in 8 minutes 52 seconds on this machine with no other run going.
`make ci THREADS=4 SIGNOFF_CORES=3` in a fresh clone of commit 6984240, with an empty HOME, passed in 8 min 24 s
beside a detailed route. CI passed on the landing of commit 22f11e7 in 597 s. `.ci/run` in a fresh clone of commit 9e89574, with an empty HOME, passed in 10 min 11 s on a newly set up machine with no other run going. `.ci/run` in a fresh clone of commit ede423e, with an empty HOME, passed in 10 min 56 s beside a working run's sign-off. `.ci/run` in a fresh clone of commit b923fb8, the release commit, with an empty HOME, passed in 8 min 28 s beside two DRC runs. `.ci/run` in a fresh clone of commit 270e522, the release 1.5 commit, with an empty HOME, passed in 6 min 51 s beside the release run's tree stage. `.ci/run` in a fresh clone of commit 03bf4b2, the release 1.6 commit, with an empty HOME, passed in 8 min 13 s beside the release run's synthesis and floorplan. `.ci/run` in a fresh clone of commit be8bdf6, with an empty HOME, passed in 10 min 18 s on a newly set up machine with no other run going.

| target | what it does |
|---|---|
| `make model-test` | tests of the reference model |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench`, `make coverage`, `make mutants` | `signoff run --only` those checks |
| `make synth`, `floorplan`, `pdn`, `global-place`, `spares`, `place` | the flow, one database a stage under `build/flow` (`spares` places the spare cells after global placement) |
| `make spare-report-placed`, `spare-report-final` and their `-bad-input` twins | the spare report on the placed and final databases, and its faulty copies |
| `make scan` | the trial stitching by placement, which carries the design through the tree stage |
| `make cts`, `make global-route` | the clock tree with the chains stitched through it (`4_cts_tree.odb`), setup and hold repair (`4_cts.odb`), and global routing |
| `make scan-check`, `make scan-check-bad-input` | the scan check on the tree stage's chains, and its faulty copy |
| `make scan-sim`, `make scan-sim-final` | the shift simulation of the tree stage's and the final netlist, with a broken-chain run |
| `make tree-report-cts`, `tree-report-grt`, `tree-report-final`, `tree-report-bad-input` | the clock tree report against the release 1.4 targets, and its broken inputs |
| `make build/flow/5_2_route.odb`, `5_3_eco.odb`, `6_final.odb` | detailed routing, the ECO stage, fill and the final database |
| `make views` | GDS, abstract LEF, timing models at SS and FF, constraints of both modes, netlist and SPEF |
| `make views-check`, `make views-check-bad-input` | the check of the views against the block's own timing, and its three broken copies |
| `make pin-table` | regenerates the pin table of the integration notes from the abstract |
| `make signoff` | the flow to GDS, then the sign-off command beside the own checks, for A0 and then for revision A1 |
| `make a1-source`, `a1-bench`, `a1-coverage`, `a1-mutants`, `a1-cases` | revision A1's RTL (the patch `eco/a1_rtl.patch` applied to a copy in `build/a1/src`), its bench, coverage and mutants under `signoff`, and its cases from the model |
| `make a0-start-check`, `a0-start-check-bad-input` | the rebuilt A0 layout against its record `eco/a0_start.tsv` (DEF digest, GDS shapes by layer), and a copy with one shape moved |
| `make a1-synth`, `a1-patch`, `a1-layout`, `a1-final` | the A1 ECO chain under `build/a1`: synthesis, functional patch and its mapping onto spare kinds, assignment and routing of the changed nets, final database and GDS |
| `make a1-patch-bad-input` | the assignment on a patch with a kind that no cluster holds and with a reach of 1 um, which must refuse |
| `make mask-report`, `mask-report-bad-input` | A1 against A0 by GDS layer, changes allowed on M1 to M5 and V1 to V4 alone, and a copy with one M6 shape moved |
| `make a1-spare-report`, `a1-views`, `a1-views-check`, `a1-image` | the spare report after use, the A1 hand-off views and their check, and the picture with the used spares |
| `make targets`, `make leakage-report`, `make clock-report-final` | the own measurements of the targets |
| `make power-groups`, `make power-groups-bad-input` | power at TT on the workload by group, from sign-off's per-instance table after `make signoff`, and its broken copy |
| `make power-sources` | the IR analysis's feed points from the bump plan (`BUMP_SHIFT` moves both arrays) |
| `scripts/ir_tiles.py` | the worst IR drop of each tile from a sign-off voltage file |
| `make early` | `signoff run --early` on the globally placed database with its spares |
| `make reset-sim` | the four-state reset simulation of the synthesized netlist (Icarus) |

`THREADS` sets the thread count of every OpenROAD session (4 by default; the full passes used 8), and
`build/` may be a link to a cache folder. Each stage reruns when the content of its inputs changes.

## Tools

| tool | use |
|---|---|
| `signoff` 1.6d | the project's sign-off: only SIGNOFF PASS is signed off |
| Yosys 0.69 with read_slang | synthesis |
| OpenROAD 26Q2 with OpenSTA | floorplan, power grid, placement, clock tree, routing, extraction, timing |
| KLayout 0.30 (Python module) | GDS stream-out |
| Verilator 5.046 | the bench, through `signoff` |
| Icarus Verilog 13 | the scan shift and four-state reset simulations |
| Python 3.11 with pytest | the reference model, case generation, flow reports |
| the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` | cell and macro views, read in place |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `ldpc_pkg` |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the top-level bench and the message-cut bench |
| `model/` | the reference model, the channel and encoder, the case generators and their tests |
| `tests/` | generated bench inputs (`cases/`, and `cases_a1/` for revision A1), unit benches, the scan, reset and flow checks |
| `eco/` | revision A1's RTL patch and the record of the A0 layout that its ECO starts from |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the Yosys and OpenROAD scripts and their make files |
| `scripts/` | the floorplan, target and view checks, the pin table, the IR tile map, the GDS layer digests and the A1 ECO stages (`eco_*.py`) |
| `signoff/` | the sign-off configurations of `ldpc_decoder` and `ldpc_decoder_a1`, the locked limits, the power sources and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
