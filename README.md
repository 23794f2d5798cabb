# tacna-ldpc

A soft-decision decoder for the non-binary LDPC code of an enterprise SSD controller: GF(64) (x^6 + x + 1),
768 symbols, a 2 x 24 base matrix of 32 x 32 circulants and a 528-byte payload, decoded with layered relaxed
min-max check processing in two check units. It takes 4-bit bit LLRs on a 96-bit AXI4-Stream input and
returns the corrected payload and a status word on a 64-bit output stream. The block is hardened flat as
`ldpc_decoder` on ASAP7 for 1.125 GHz at the SS corner, with nine SRAM macros.

![routed layout](runs/final_small.png)

The picture shows the routed design of the clean-checkout pass (`runs/clean_pass.rst`, larger in
`runs/final.png`): the four posterior banks and the check-state memory along the north edge, the four edge
FIFOs of the two check units on the south edge, the input stream on the west edge and the output stream on
the east edge.

## Targets and results

Figures come from `make signoff` in a clean checkout of commit f528b05 (`runs/clean_pass.rst`) and from the
sign-off runs on that build (`runs/signoff.rst`). The flow's inputs are the same in this commit, apart from
the picture script. The RTL is that of commit 82d60c1. Every SRAM timing, power and IR figure rests on the
macros' typical-only views and is an estimate.

| target | required | measured | source | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with 5% OCV | 889 ps | setup met in both modes at SS, TT and FF (`slack`, 36 of 36 items), worst +15.2 ps at SS | sign-off run | met |
| hold at SS and FF, 8 ps uncertainty | no violation | met in both modes at every corner (`slack`), worst +5.4 ps at FF | sign-off run | met |
| codeword at eight iterations, load and unload included | at most 7,500 cycles | 7,327 cycles (`bench_codeword_cycles`) | bench, workload | met |
| cycles per iteration without drains | 768 | 768 (two layers of 384 edge cycles) | by schedule | met |
| utilization | 56% | 56.13% (cells, taps, tree, hold and repair buffers and macros, 17,808 um2, over a 31,728 um2 core) | `make targets` | met |
| outline | 1.5:1 | die 223.56 x 149.04 um (1.5000), core 219.24 x 144.72 um | `make targets` | met, fixed at RTL freeze |
| pins by edge | inputs west, outputs east, clock, reset and scan south | 100 west, 67 east, 20 south, none elsewhere | `make targets` | met |
| signal routing M2 to M7, power on M8 and M9 | | routed with no violation; DRC and LVS pass | sign-off `routing`, `drc`, `lvs` | met |
| full scan, eight chains | | 10,323 scan flops in chains of 1,290 or 1,291; the shift simulation of the final netlist passes every chain | `make scan-sim-final` | met |
| clock skew and insertion delay | | skew 75.6 ps at SS (57.8 at FF), insertion 321 to 397 ps at SS; port-register skew 34.3 ps against 44.45 ps | `flow/clock_report.tcl`, sign-off `clocks` | met |
| static IR drop | 2% per rail | 3.34% on VDD, 3.12% on VSS (10.9% and 13.1% in the first pass) | sign-off `ir` | open |
| Vt mix at sign-off | SLVT at most 35%, RVT at least 30% | LVT 61.4%, RVT 38.1%, SLVT 0.5% after leakage recovery (RVT 8.2% before) | `make targets` | met |
| leakage at TT by Vt class | reported before and after recovery | cells 104.3 uW before, 76.1 uW after; macros 1,160 uW (estimate) | `make leakage-report` | reported |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, rtl, ir and electrical are open in `signoff/pending` | `make signoff`, `runs/signoff.rst` | open: not signed off |

## What is closed and what is open

Closed: the specification and review table (`doc/`), the Python reference model and its tests, the full
RTL at ENTRIES 6, the bench (twelve runs, bit-exact against the model) with the message-cut and check-unit
benches, coverage and mutants in CI, the constraints of both modes, and a flow that runs from synthesis to
GDS and the hand-off views: floorplan at the frozen outline, power grid, placement, scan stitching, clock
tree, global and detailed routing, an ECO stage with leakage recovery, fill and GDS. `make signoff` ran from
a clean checkout of commit f528b05 in one piece, in 2 h 58 min at eight threads, to GDS, the views, the own
checks and a verdict. Timing, port skew, placement, routing, DRC, LVS, the gate-level simulations and the
own checks pass.

Open, each listed in `signoff/pending` with its figure: static IR drop (3.34% and 3.12% against 2%, local
drops at a row end beside the macro row and along the south edge), 20 to 28 pins over the Liberty slew
limit of 320 ps (mostly the scan enable at the check units' clock gates), and 46 register next states in
the comparison with the RTL, which all come through three registers that synthesis merged with equal ones.
The design is not signed off. The design is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit 82d60c1, whose files are unchanged in this commit. Later RTL changes need a
reason from a report, a review or a failing test. The outline is fixed with it: 56% of the measured area
at 1.5:1, die 223.56 x 149.04 um with a 2.16 um margin (core 219.24 x 144.72 um). The routed design of the
clean-checkout pass measures 17,808 um2 of cells, taps, tree, hold and repair buffers and macros (8,110 um2
of macros), which gives 56.13% on that core (`runs/clean_pass.rst`).

## Using the repository

`make ci` is the test command, and `.ci/run` calls it. It runs the model's tests, the bench under
`signoff`, line and branch coverage, the mutant check, the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, macro placement, supply connections, the
floorplan and scan check), `signoff run --early` on the placed database, and a four-state Icarus
simulation of the synthesized netlist in which no control output may be unknown after reset. At commit
f528b05 it passed in 20 minutes in a fresh clone with an empty HOME, at four threads and beside a
detailed route (CI itself runs it at ten).

| target | what it does |
|---|---|
| `make model-test` | tests of the reference model |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench`, `make coverage`, `make mutants` | `signoff run --only` those checks |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place` | the flow, one database a stage under `build/flow` |
| `make scan`, `make scan-sim`, `make scan-sim-final` | scan stitching, and the shift simulation with its broken-chain run |
| `make cts`, `make global-route` | the clock tree with setup and hold repair, and global routing |
| `make build/flow/5_2_route.odb`, `5_3_eco.odb`, `6_final.odb` | detailed routing, the ECO stage, fill and the final database |
| `make views` | GDS, abstract LEF, timing models at SS and FF, constraints, netlist and SPEF |
| `make signoff` | the flow to GDS, then the sign-off command beside the own checks |
| `make targets`, `make leakage-report`, `make clock-report-final` | the own measurements of the targets |
| `make power-sources` | the IR analysis's feed points from the bump plan |
| `make early` | `signoff run --early` on the globally placed database |
| `make reset-sim` | the four-state reset simulation of the synthesized netlist (Icarus) |

`THREADS` sets the thread count of every OpenROAD session (4 by default; the full passes used 8), and
`build/` may be a link to a cache folder. Each stage reruns when the content of its inputs changes.

## Tools

| tool | use |
|---|---|
| `signoff` 1.6 | the project's sign-off: only SIGNOFF PASS is signed off |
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
| `tests/` | generated bench inputs (`cases/`), unit benches, the scan, reset and flow checks |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the Yosys and OpenROAD scripts and their make files |
| `scripts/` | the floorplan and target judges |
| `signoff/` | the sign-off configuration, the locked limits, the power sources and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
