# tacna-ldpc

A soft-decision decoder for the non-binary LDPC code of an enterprise SSD controller: GF(64) (x^6 + x + 1),
768 symbols, a 2 x 24 base matrix of 32 x 32 circulants and a 528-byte payload, decoded with layered relaxed
min-max check processing in two check units. It takes 4-bit bit LLRs on a 96-bit AXI4-Stream input and
returns the corrected payload and a status word on a 64-bit output stream. The block is hardened flat as
`ldpc_decoder` on ASAP7 for 1.125 GHz at the SS corner, with nine SRAM macros.

![routed layout](runs/final_small.png)

The picture shows the routed design of the release run (`runs/release.rst`, larger in `runs/final.png`):
the four posterior banks and the check-state memory along the north edge, the four edge FIFOs of the two
check units on the south edge, the input stream on the west edge and the output stream on the east edge.

## Targets and results

Figures come from the release run: `make signoff` in a clean clone of commit 3b73562 with an empty build
folder, and `signoff run --release` on that build (`runs/release.rst`, record in `runs/signoff.csv`). The
design files are the same in this commit, and the RTL is that of commit 0d24561. Every SRAM timing, power and
IR figure rests on the macros' typical-only views and is an estimate.

| target | required | measured | source | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with 5% OCV | 889 ps | setup met in both modes at SS, TT and FF (`slack`, 36 of 36 items), worst +6.5 ps at SS | sign-off run | met |
| hold at SS and FF, 8 ps uncertainty | no violation | met in both modes at every corner, worst +6.9 ps at FF | sign-off run | met |
| codeword at eight iterations, load and unload included | at most 7,500 cycles | 7,327 cycles (`bench_codeword_cycles`) | bench, workload | met |
| cycles per iteration without drains | 768 | 768 (two layers of 384 edge cycles) | by schedule | met |
| utilization | 56% | 56.68% (cells, taps, tree, hold and repair buffers and macros, 17,984 um2, over a 31,728 um2 core) | `make targets` | met |
| outline | 1.5:1, die 33,300 to 33,340 um2 | die 223.56 x 149.04 um (1.5000, 33,319 um2), core 219.24 x 144.72 um | `make targets`, sign-off `goals` | met, fixed at RTL freeze |
| pins by edge | inputs west, outputs east, clock, reset and scan south | 100 west, 67 east, 20 south, none elsewhere | `make targets` | met |
| signal routing M2 to M7, power on M8 and M9 | | routed with no violation; DRC and LVS pass | sign-off `routing`, `drc`, `lvs` | met |
| full scan, eight chains | | 10,323 scan flops in chains of 1,290 or 1,291; the shift simulation of the final netlist passes every chain | `make scan-sim-final` | met |
| clock skew and insertion delay | | skew 107.5 ps at SS (83.5 at FF) in the own report, 100.7 ps in sign-off; worst clock slew 49.9 ps against 60 ps at TT; port-register skew 73.7 ps against 44.45 ps | `flow/clock_report.tcl`, sign-off `clocks` | open: port skew (9 of 284 port registers) |
| static IR drop | 2% per rail | 1.15% on VDD, 1.21% on VSS; 1.57% and 0.99% with both bump arrays shifted by half a pitch (`--only ir`) | sign-off `ir` | met |
| slew | 320 ps (Liberty) | no pin over at any corner in either mode | sign-off `electrical` | met |
| Vt mix at sign-off | SLVT at most 35%, RVT at least 30% | LVT 63.0%, RVT 36.5%, SLVT 0.4% after leakage recovery (RVT 11.6% before) | `make targets` | met |
| leakage at TT by Vt class | reported before and after recovery | cells 102.9 uW before (LVT 97.5, RVT 0.8, SLVT 4.6), 79.3 uW after (LVT 69.6, RVT 3.7, SLVT 6.0); macros 1,160 uW (estimate) | `make leakage-report` | reported |
| power on the sign-off workload | | 115.6 mW at TT (estimate) | sign-off `power` | reported |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all built; the views check passes, largest model difference 2.9 ps (0.6%) at SS | `make views`, `make views-check` | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, clocks (port skew) is open in `signoff/pending`; at the release bars SIGNOFF FAIL: 27 pass, clocks fails | `make signoff`, `signoff run --release` | open: not signed off |

## Release 1.0

Release 1.0 is the commit that the annotated tag `v1.0` marks. Its design files are those of
commit 3b73562, from which the release run was made (`runs/release.rst`): `make signoff THREADS=8
SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder (1 h 37 min on this
machine), then `signoff run signoff/ldpc_decoder.toml --release` on that build. The verdicts, as they came
out: SIGNOFF OPEN, with 26 checks passing and clocks open on the port skew that `signoff/pending` lists; then,
at the release bars, which take no pending row, SIGNOFF FAIL, with 27 checks passing and clocks failing on
the same port skew. **The design is not signed off.** It builds again from its checkout with `make signoff`.

`make views` builds the hand-off views in the build folder: the routed GDS (the SRAM macros as empty cells
under the kit's names), the abstract LEF, Liberty timing models at SS and at FF, the final netlist with the
scan chains, SPEF at both corners and the SDC of both modes. `make views-check` passed on the release build.
*ldpc_decoder integration* (`doc/integration.rst`) gives the integrator the pin table, clock, budgets, reset,
scan, power, IR and keep-out rules with that build's figures.

Closed in the release run: timing in both modes at SS, TT and FF, slew and capacitance, clock slew, IR drop,
placement, routing, DRC, LVS, power, the RTL comparison, the bench, coverage, mutants (four survivors at the
release, listed in `runs/release.rst` and `runs/mutants.rst`), the gate-level simulations, equivalence,
crossings, the record and the own checks; the command's other checks passed, and six did not apply, with
the reasons that the run gives (`runs/release.rst`). Open: the port-register skew, 73.7 ps against 44.45 ps at SS
(63.9 ps at TT, 57.3 ps at FF), on 9 of 284 port registers, after four attempts (`runs/port_skew.rst`).

## What is closed and what is open

Closed: the specification and review table (`doc/`), the Python reference model and its tests, the full RTL
at ENTRIES 6, the bench (twelve runs, bit-exact against the model) with the message-cut and check-unit
benches and a model-generated late list slot case, coverage and mutants in CI, the constraints of both modes
with every exception listed in the specification, and a flow from synthesis to GDS and the hand-off views.
The closing passes fixed the static IR drop in the grid (`runs/ir_drop.rst`), the slew of the clock gates'
test enables, of unit B's select net and of the hold buffers left after routing (`runs/slew.rst`,
`runs/closing_pass2.rst`), the clock slew of far registers, the RTL comparison (`runs/rtl_registers.rst`) and
the leakage recovery's unexplained first-batch step (`runs/leakage_recovery.rst`). In the second closing
pass, timing in both modes, slew, clock slew, IR drop, placement, routing, DRC, LVS, power, the RTL
comparison, the gate-level simulations, equivalence, crossings and the own checks pass, and the release
run gave the same figures.

Open, listed in `signoff/pending` with its figure: the port-register skew, 73.7 ps against 44.45 ps at SS, on
the two leaves of the packer's gated branch that stand far west of its clock gate. Four attempts missed it
(`runs/port_skew.rst`). Feeding the far leaves one level higher met it (39.2 ps) but missed setup by 32.6 ps:
the late clock had covered the paths from `m_axis_tready`, which placement runs 137 um west to the control
logic and back. Splitting long wires at placement as well met setup, but the clock routes of the control
unit's handshake registers slowed and the skew failed there (59.7 ps), with one slew net over. Neither change
is in the flow, which is that of the second closing pass; the release run rebuilt it from a clean clone with
the same figures. The design is not signed off. The design is flat, so flat timing across a hierarchy does
not apply.

## RTL freeze

The RTL was frozen at commit 0d24561 and changed once since, at commit fce040b, for the registered stream ports
of release 1.1. The reason is the record of the port-register skew (`runs/port_skew.rst`): the stream
handshakes ran into the control unit's load and unload logic, 120 to 180 um from the pins, and four attempts
on the tree and the placement could not meet both the skew and the setup of those paths. The change adds a
register slice at each stream edge and gives each slice its own copy of the synchronizer's second stage
(`runs/registered_ports.rst`); the functions of the units are unchanged, and the bench's codeword figure
stays 7,327 cycles. The first freeze (commit 82d60c1) differed from 0d24561 only where the comparison with
the RTL showed state held twice (`runs/rtl_registers.rst`). Later RTL changes need a reason from a report, a
review or a failing test. The outline is fixed with the freeze: 56% of the measured area at 1.5:1, die
223.56 x 149.04 um with a 2.16 um margin (core 219.24 x 144.72 um).

## Using the repository

`make ci` is the test command, and `.ci/run` calls it. After the model's tests, it runs two lanes side by
side: the bench, line and branch coverage and the mutant check under `signoff`, one after another, and the
flow through global placement, with a four-state Icarus simulation of the synthesized netlist in which no
control output may be unknown after reset. Once the design is placed, `signoff run --early` and the flow's
checks run together: unconstrained endpoints in both modes, constraints that match nothing, macro placement,
supply connections, the floorplan targets, and the scan check (every flop a scan flop on scan_en, eight
complete chains from a trial stitching, lengths within one flop), each with a bad input that must fail.
CI ran it on the landing of commit 23226f7 and passed in 933 s (15.6 minutes) at CI's ten threads; before
the two lanes, CI took 20 to 27 minutes. `.ci/run` in a fresh clone of commit b27a866, with an empty HOME, passed
in 9 minutes 40 seconds on this machine while no other run was going.

| target | what it does |
|---|---|
| `make model-test` | tests of the reference model |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench`, `make coverage`, `make mutants` | `signoff run --only` those checks |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place` | the flow, one database a stage under `build/flow` |
| `make scan`, `make scan-sim`, `make scan-sim-final` | scan stitching, and the shift simulation with its broken-chain run |
| `make cts`, `make global-route` | the clock tree with setup and hold repair, and global routing |
| `make build/flow/5_2_route.odb`, `5_3_eco.odb`, `6_final.odb` | detailed routing, the ECO stage, fill and the final database |
| `make views` | GDS, abstract LEF, timing models at SS and FF, constraints of both modes, netlist and SPEF |
| `make views-check`, `make views-check-bad-input` | the check of the views against the block's own timing, and its broken copies |
| `make pin-table` | regenerates the pin table of the integration notes from the abstract |
| `make signoff` | the flow to GDS, then the sign-off command beside the own checks |
| `make targets`, `make leakage-report`, `make clock-report-final` | the own measurements of the targets |
| `make power-sources` | the IR analysis's feed points from the bump plan (`BUMP_SHIFT` moves both arrays) |
| `scripts/ir_tiles.py` | the worst IR drop of each tile from a sign-off voltage file |
| `make early` | `signoff run --early` on the globally placed database |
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
| `tests/` | generated bench inputs (`cases/`), unit benches, the scan, reset and flow checks |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the Yosys and OpenROAD scripts and their make files |
| `scripts/` | the floorplan, target and view checks, the pin table and the IR tile map |
| `signoff/` | the sign-off configuration, the locked limits, the power sources and the pending list |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
