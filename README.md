# tacna-ldpc

A soft-decision decoder for the non-binary LDPC code of an enterprise SSD controller: GF(64) (x^6 + x + 1),
768 symbols, a 2 x 24 base matrix of 32 x 32 circulants and a 528-byte payload, decoded with layered relaxed
min-max check processing in two check units. It takes 4-bit bit LLRs on a 96-bit AXI4-Stream input and
returns the corrected payload and a status word on a 64-bit output stream. The block is hardened flat as
`ldpc_decoder` on ASAP7 for 1.125 GHz at the SS corner, with nine SRAM macros.

![placed layout](runs/place_small.png)

The picture shows the placed design of run `place_d49`: the four posterior banks and the check-state memory
along the north edge, the four edge FIFOs of the two check units on the south edge, the input stream on the
west edge and the output stream on the east edge.

## Targets and results

Figures come from commit 82d60c1. Every SRAM timing figure rests on the macros' typical-only views with a
10% derate and is an estimate.

| target | required | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with 5% OCV | 889 ps | WNS +2.7 ps after placement (ideal clocks); +5.1 ps after the tree; -25.1 ps after global routing | place_d49, cts_grt run 5 | open: not met after global routing, no detailed route |
| hold at FF, 8 ps uncertainty | no violation | +4.9 ps after the tree, +11.0 ps after global routing (estimates) | cts_grt run 5 | open: no routed figure |
| codeword at eight iterations, load and unload included | at most 7,500 cycles | 7,327 cycles (`bench_codeword_cycles`) | bench, workload | met on RTL |
| cycles per iteration without drains | 768 | 768 (two layers of 384 edge cycles) | by schedule | met |
| ENTRIES set from the first synthesis, logic cells nearest 50,000 | 6 to 10 | 6: 49,500 logic cells at the first synthesis, 48,772 now | sizing.rst, place_d49 | closed |
| utilization | 56% | 55.98% (cells after scan swap and macros over the core) | place_d49 | met at placement |
| outline | 1.5:1 | 210.49 x 140.40 um core, 1.499 | place_d49 | met at placement; fixed at RTL freeze |
| pins by edge | inputs west, outputs east, clock, reset and scan south | as required | floorplan check | met |
| signal routing M2 to M7, power on M8 and M9 | | set in the flow; straps on M8 and M9 | floorplan check | routing not run |
| full scan, eight chains | | 10,329 scan flops in chains of 1,291 or 1,292, shift simulation passes | scan.rst | met on the placed design; not yet in CI |
| clock skew and insertion delay | | 69.6 ps skew at SS (54.6 at FF), insertion 340 to 409 ps at SS, SRAM clocks 2 to 35 ps early | cts_grt run 5 | measured on estimates |
| clock gates on each unit | | 5 ICG cells (converter, two check units, packer, configuration table) | place_d49 | met |
| static IR drop | 2% per rail | not run | | open |
| Vt mix at sign-off | SLVT at most 35%, RVT at least 30% | LVT 83.7%, RVT 16.3%, SLVT 0.0% after placement | place_d49 | open: leakage recovery not built |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage (97.4% of lines, 98.4% of branches) and mutants (90% of all, 95% of control mutants caught) pass; `--early` passes | CI | open: not signed off |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the Python reference model and its tests, the full
RTL at ENTRIES 6, the bench (twelve runs, bit-exact against the model), the message-cut bench at ENTRIES
6, 8 and 10 and the check-unit bench, the mutant check, the constraints of both modes, and the flow through detailed placement with
its checks.

Open: the clock tree and global routing stages run (runs/cts_grt.rst) but setup at SS misses by 25 ps after
global routing, and detailed routing, GDS, leakage recovery, the power and IR analysis and a complete
sign-off run are not built. Scan stitching and the shift simulation run on the placed design
(runs/scan.rst) but are not in CI. Four mutants survive the benches; `runs/mutants.rst` lists them with
their cause. The design is not signed off.

## Using the repository

`make ci` is the test command, and `.ci/run` calls it. It runs the model's tests, the bench under
`signoff`, line and branch coverage, the mutant check, the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, macro placement, supply connections, the
floorplan and scan check), `signoff run --early` on the placed database, and a four-state Icarus
simulation of the synthesized netlist in which no control output may be unknown after reset. It took 21
minutes on this machine at commit 82d60c1, before coverage and the reset simulation (about two minutes
together) joined it.

| target | what it does |
|---|---|
| `make model-test` | tests of the reference model |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make coverage` | `signoff run --only coverage` |
| `make mutants` | `signoff run --only mutants` |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place` | the flow, one database a stage under `build/flow` |
| `make flow-image` | the placed layout picture |
| `make scan`, `make scan-sim` | scan stitching after placement, and the shift simulation with its broken-chain run |
| `make cts`, `make global-route` | the clock tree with setup and hold repair, and global routing |
| `make early` | `signoff run --early` on the globally placed database |
| `make reset-sim` | the four-state reset simulation of the synthesized netlist (Icarus) |

`THREADS` sets the thread count of every OpenROAD session (4 by default), and `build/` may be a link to a
cache folder.

## Tools

| tool | use |
|---|---|
| `signoff` 1.6 | the project's sign-off: only SIGNOFF PASS is signed off |
| Yosys 0.69 with read_slang | synthesis |
| OpenROAD 26Q2 with OpenSTA | floorplan, power grid, placement, timing |
| Verilator 5.046 | the bench, through `signoff` |
| Icarus Verilog 13 | the four-state reset simulation |
| Python 3.11 with pytest | the reference model, case generation, flow reports |
| the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` | cell and macro views, read in place |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `ldpc_pkg` |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the top-level bench and the message-cut bench |
| `model/` | the reference model, the channel and encoder, the case generators and their tests |
| `tests/cases/` | generated bench inputs and expected outputs |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the Yosys and OpenROAD scripts and `flow.mk` |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
