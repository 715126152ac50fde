# Narew-ACL

Narew-ACL is the two-stage egress ACL lookup of a 16-port automotive Ethernet
switch. Every header passes a hashed, masked lookup of its 5-tuple, which gives
a 12-bit label, and then a second lookup of the label with ten metadata bytes
that the label's class selects, which gives a 24-bit action. Stage-2 hits
update SEC-DED protected packet and byte counters. The block takes one header
every two cycles at 1.0 GHz (500 Mpps) with a latency of 12 cycles, and is
programmed through a 32-bit register port on its own 100 MHz clock. It is one
flat ASAP7 level, `narew_acl`, with 12 SRAM macros, closed at SS (0.63 V,
100 C) with 5% OCV and a 4% aging derate.

![Placed narew_acl](doc/images/narew_acl_place.png)

*Final database of run r15 (commit d2305ed, release 1.1): the eight rule
SRAMs along the north edge in facing pairs, the four counter banks in the
south row, cells coloured by unit (blue stage 1, green stage 2, orange
crossbar and metadata ring, red counters, purple register port, cyan issue and
verdict queue) and buffers and other logic in grey. Made by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py`, as `make picture`
does.*

**Status: signed off.** Run r15 (run record r15) was one uninterrupted
`make signoff` from a clean clone of commit d2305ed. Its sign-off gave SIGNOFF
PASS on all 27 checks that apply, `signoff run --only lock` from this
checkout passes, and every project script passed on the same database, so
`signoff/pending` has no open row. RTL freeze is declared at commit bb82df4,
and the outline is frozen at commit 24d0fac. A later RTL change needs a reason
from a report, a review or a failing test. Figures that rest on the
typical-only SRAM views or the assumed macro power are marked as estimates.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 500 Mpps | 500 Mpps | bench run workload, sign-off of r15 |
| Latency, acceptance to verdict | at most 14 cycles | 12 cycles | bench run workload, sign-off of r15 |
| Setup at SS, aged, core_clk 1.0 GHz | slack at least 0 | +3.2 ps, into an SRAM address (estimate) | sign-off, r15 |
| Hold, aged at SS and fresh at FF | slack at least 0 | +16.9 ps at SS; +4.5 ps at FF, into an SRAM data pin (estimate) | sign-off, r15 |
| Maximum transition | 90 ps data, 50 ps clock | data: none over, worst 88.2 ps at SS; clock: none over, worst 45.5 ps at SS | sign-off, and `scripts/timing_report.sh`, r15 |
| Clock skew and insertion at SS | 80 ps and 350 ps | core_clk 259.3 to 325.4 ps: spread 66.1 ps, extracted | `scripts/clock_tree_check.sh`, r15 |
| Clock-tree wire on M6 and M7 | at least 90% | 90.9% of 8,923.3 um, 533 trunk nets | `scripts/timing_report.sh`, r15 |
| SLVT share of cells | at most 28% | 4.94% (2,562 of 51,832) | `scripts/check_slvt.tcl`, r15 |
| Outline | 1.5:1 from 50% utilization, locked die area | 252.72 x 168.48 um, 42,578.3 um2, 50.22%, frozen | sign-off goals and outline check, r15 |
| Placed instances | about 50,000 | 51,832, taps, fill and macros excluded | sign-off, r15 |
| Static IR drop per rail | at most 2% | 1.77% VDD, 1.45% VSS, at 101.2 mW (estimate, assumed macro power) | sign-off, r15 |
| Every third M7 track free | no shape near a reserved track | 0 shapes on the routed layout; views check: 1,317 tracks free | M7 check and view check, r15 |
| Routing, DRC and LVS | no marker, no class beyond a stock block's | 0 router markers; DRC, LVS and routing checks pass | sign-off, r15 |
| Global-route overflow | none | 0 | r15 |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | sign-off, r15 |
| Coverage of lines and branches | 90% | 100% and 100%, one exclusion | sign-off, r15 |

The run records in `runs/` give the figures with their report lines.
`signoff/pending` lists every target that is not met yet with its figure and
cause.

## Release

Release 1.1 is commit d2305ed, tag `v1.1`, and is signed off. Its release run
is r15: a clean clone, `make signoff NUM_CORES=14 RECORD=1` without a stop,
which built the views and ran the own checks on its database. The sign-off
verdict was SIGNOFF PASS, `signoff run --release` on the same build gave
SIGNOFF PASS on 28 checks, the record check among them, and every own check passed. The documents that describe the
release came after it on main and change no file that the flow reads.

Changed from 1.0 (commit c0f367e, tag `v1.0`, release run r14, not signed
off):

- The ECO stage's first round mends the clock leaves on the routed wires:
  far registers of a leaf move to a clone of the leaf buffer, and registers
  behind a relay buffer go back onto their leaf, whose buffer moves towards
  them. The core_clk spread went from 87.7 to 66.1 ps and the worst clock pin
  at SS from 56.6 to 45.5 ps.
- The timing report accepts the functional constraints' `scan_en` case
  analysis in its shift-mode copy (commit f021eb0) and fails on a net with
  loads and no wire (commit 75e4758).
- `make integration-figures` writes the tables of the integration notes.

Open in 1.1:

- Thin margins: setup +3.2 ps at SS (into an SRAM address, resting on the
  typical-only view), hold +4.5 ps at FF, clock layer share 90.9%.
- The tree stage still puts a relay buffer on one leaf net, which the ECO
  stage removes; the fix at the tree stage itself is not built.
- The timing models omit the derates. The integration notes give the margin
  the top must add.

## Tools

The project needs, as installed on the build machine:

- `signoff`, the sign-off command, configured in `signoff/narew_acl.toml`. Only
  its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
  `read_slang`, and OpenROAD.
- Verilator and Icarus Verilog.
- KLayout (`klayout`) for the GDS, with the platform's layer map.
- Python 3 with pytest, and a Python with the `klayout` module
  (`$PYTHON_EXE`) for the layout picture.

## Building and testing

`make ci` is the test command. It runs these steps, with logs under `build/ci/`:

1. `signoff run signoff/narew_acl.toml --only lock,design,bench,coverage,mutants`
2. `python3 -m pytest -q model` (reference model and generated test cases)
3. `make reset-sim` (four-state Icarus run: no control output unknown after reset)
4. `make flow-ci` (synthesis, floorplan, power grid, scan flops, placement)
5. `make flow-checks` (unconstrained endpoints, unmatched constraints, macro
   legality and supply connections, in both modes)
6. `signoff run signoff/narew_acl.toml --early build/flow/place.odb`
7. `make floorplan-check` (utilization, outline, macro rows and orientation,
   halos, pin sides, routing layers, the M7 reservation, scan flops)

Steps 1 to 3 run beside step 4, and steps 5 to 7 run side by side once the
placed database exists. `NUM_CORES` is then the total thread count: the flow
keeps 8 threads where the total allows and the function checks take the rest
(`.ci/run` gives 15). It ends with a line `ci: N passed, N failed`.

The stages of the flow are targets of their own (`synth`, `floorplan`, `pdn`,
`scan`, `place`, then `stitch`, `cts`, `groute`, `route`, `eco`, `finish` and
`gds`), each saving a database in `build/flow/` and rerun only when the content
of its inputs changes. The `eco` stage repairs slew, setup and hold on the
extracted routed design in rounds, each with its extraction in a session of
its own, and routes every signal wire again from the guides (or only the
changed nets, with `eco_reroute changed` in `flow/settings.tcl`). `make views`
writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC, see
*Narew-ACL integration notes*), and `make integration-figures RUN=NAME` the
tables of those notes from the final database. `make own-checks` runs the
project's checks of the final layout: aged timing at SS and fresh timing at FF
in both modes, with transitions and the clock layer share
(`scripts/timing_report.sh`, the deliverable report, also `make timing-report`), clock insertion and spread, SLVT share, outline and utilization, the
M7 reservation on the routed wires, the four-state reset run and the scan
shift simulation of the final netlist. `make signoff` builds everything up to
the views, runs `signoff run signoff/narew_acl.toml` in both modes at both
corners and then the own checks; `RECORD=1` writes its figures to
`runs/signoff.csv`. It takes hours and runs outside CI. `NUM_CORES` pins the
thread count (8 by default). `build/` may be a link
to a larger disk.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `narew_acl`, one module per file |
| `tb/` | self-checking testbench and the project's SRAM models |
| `model/` | Python reference model, rule placement and case generator |
| `tests/cases/` | test inputs generated by `model/gen_cases.py` |
| `tests/sim/` | the four-state reset run and the scan shift simulation |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | CI driver, timing report, flow, floorplan, clock, SLVT, outline and M7 checks, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface note, design review, integration notes, pictures |
| `runs/` | table of runs and their records |

The specification (*Narew-ACL specification*) derives the pipeline, floorplan,
clocking and budgets, and the interface note (*Narew-ACL interface*) gives the
ports, registers and the outcome wherever requests meet. The integration notes
(*Narew-ACL integration notes*) give what the switch top needs.
