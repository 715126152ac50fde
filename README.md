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

*Final database of run r18 (commit 5dc259b, release 1.2): the eight rule
SRAMs along the north edge in facing pairs, the four counter banks in the
south row, cells coloured by unit (blue stage 1, green stage 2, orange
crossbar and metadata ring, red counters, purple register port, cyan issue and
verdict queue), the 73 spare-cell groups in black, and buffers and other
logic in grey. Made by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py`, as `make picture`
does.*

**Status: signed off, release 1.2.** Run r18 (run record r18) was one
uninterrupted `make signoff` from a clean clone of commit 5dc259b. Its
sign-off gave SIGNOFF PASS on all 27 checks that apply, `signoff run --only
lock` from this checkout passes, and every project script passed on the same
database, the spare check and the timing-model check among them, so
`signoff/pending` has no open row. RTL freeze is declared at commit bb82df4,
and the outline is frozen at commit 24d0fac. A later RTL change needs a reason
from a report, a review or a failing test. Figures that rest on the
typical-only SRAM views or the assumed macro power are marked as estimates.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 500 Mpps | 500 Mpps | bench run workload, sign-off of r18 |
| Latency, acceptance to verdict | at most 14 cycles | 12 cycles | bench run workload, sign-off of r18 |
| Setup at SS, aged, core_clk 1.0 GHz | slack at least 0; the flow aims at +3.0 ps | +4.7 ps, between registers | sign-off, r18 |
| Hold, aged at SS and fresh at FF | slack at least 0; the flow aims at +4.5 ps at FF | +20.4 ps at SS; +6.6 ps at FF, into an SRAM address (estimate) | sign-off, r18 |
| Maximum transition | 90 ps data, 50 ps clock | data: none over, worst 86.0 ps at SS; clock: none over, worst 45.1 ps at SS | sign-off, and `scripts/timing_report.sh`, r18 |
| Clock skew and insertion at SS | 80 ps and 350 ps | core_clk 259.9 to 325.1 ps: spread 65.2 ps, extracted | `scripts/clock_tree_check.sh`, r18 |
| Clock-tree wire on M6 and M7 | at least 90% | 90.9% of 8,973.4 um, 532 trunk nets | `scripts/timing_report.sh`, r18 |
| SLVT share of cells | at most 28% | 4.79% (2,535 of 52,886, spares included; 4.92% without them) | `scripts/check_slvt.tcl`, r18 |
| Outline | 1.5:1 from 50% utilization, locked die area | 252.72 x 168.48 um, 42,578.3 um2, 50.22%, frozen | sign-off goals and outline check, r18 |
| Placed instances | about 50,000 | 52,886, of them 1,387 spares; taps, fill and macros excluded | sign-off, r18 |
| Spare cells | at least 1.5% of cell area; every logic cell within 25 um of a free spare flip-flop | 2.37% (183.1 um2 in 73 groups); 20.8 um | `make spare-check`, r18 |
| Timing models against the block | within 5 ps on every port bit | worst 2.0 ps at SS, 0.9 ps at FF, 850 checks a corner | model check of `make views`, r18 |
| Static IR drop per rail | at most 2% | 1.91% VDD, 1.45% VSS, at 101.2 mW (estimate, assumed macro power) | sign-off, r18 |
| Every third M7 track free | no shape near a reserved track | 0 shapes on the routed layout; views check: 1,317 tracks free | M7 check and view check, r18 |
| Routing, DRC and LVS | no marker, no class beyond a stock block's | 0 router markers; DRC, LVS and routing checks pass | sign-off, r18 |
| Global-route overflow | none | 0 | r18 |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | sign-off, r18 |
| Coverage of lines and branches | 90% | 100% and 100%, one exclusion | sign-off, r18 |

The run records in `runs/` give the figures with their report lines.
`signoff/pending` lists every target that is not met yet with its figure and
cause.

## Release

Release 1.2 is commit 5dc259b, tag `v1.2`, and is signed off. Its release run
is r18: a clean clone, `make signoff NUM_CORES=14 RECORD=1` without a stop,
which built the views with their model check and ran the own checks on its
database. The sign-off verdict was SIGNOFF PASS, `signoff run --release` on
the same build gave SIGNOFF PASS on 28 checks, the record check among them, and every own check passed. The commits
after 5dc259b on main change documents, run records and
scripts that the flow and its checks do not run (`scripts/spare_clock_cost.tcl`,
`scripts/integration_figures.tcl` and `scripts/layout_picture.py`), and the
`make spare-check` target, which now prints the check's lines when it fails
(`make signoff` runs the spare check in its own-check recipe).

Changed from 1.1 (commit d2305ed, tag `v1.1`, release run r15, signed off;
its tag is kept, and 1.1 was not rebuilt for this release):

- Spare cells: a stage after global placement puts 73 groups of 19 cells
  (1,387 cells, 183.1 um2, 2.37% of the cell area) on a lattice through the
  core, fixed, tied and open. Scan stitching, the flow and floorplan checks,
  the clock check, the SLVT check and the timing report tell them apart by
  their prefix, and `make spare-check` joins the own checks
  (*Narew-ACL specification*, section ECO readiness; *Narew-ACL integration
  notes*, section Spare cells).
- Timing models that carry the block's derates: a late and an early library
  a corner, checked in `make views` on a test top against the netlist with
  its SPEF within 5 ps on every port bit. The integration notes no longer ask
  the top to add 50 ps at SS and 20 ps at FF.
- The tree stage no longer relays a leaf net, and the ECO stage ends on its
  own margins (4.0 ps setup at SS, 5.0 ps hold) or when a round stops gaining.
- Margins against 1.1 (r15 to r18): setup at SS +3.2 to +4.7 ps, hold at FF
  +4.5 to +6.6 ps, clock layer share 90.9% to 90.9%, core_clk spread 66.1 to
  65.2 ps, worst clock transition at SS 45.5 to 45.1 ps, VDD drop 1.77% to
  1.91%. The floors that the flow aims at after its last reroute are +3.0 ps
  setup at SS and +4.5 ps hold at FF; the ECO's clean test uses 4.0 and
  5.0 ps to stay above them, and no check fails a run between a floor and 0.

Open in 1.2:

- Thin margins: setup +4.7 ps at SS (1.7 ps over the flow's floor), hold
  +6.6 ps at FF into an SRAM address (an estimate on the typical-only view),
  clock layer share 90.9% against 90%, and the VDD drop 1.91% against 2% (an
  estimate on assumed macro power).
- The final database keeps the `dont_touch` marks that the tree and ECO
  stages set on the spares and their tie nets; a metal-only change lifts them
  on what it uses.
- The model check compares the timing models with the block at the test
  top's driver and load only, not at the tables' points on either side.
- What a spare flip-flop costs the tree is a placement estimate
  (`scripts/spare_clock_cost.tcl`), not an extracted figure.
- The detailed route is not repeatable: r17, on the same machine with the
  same flow and 14 threads, ended at setup +9.3 ps and hold +6.5 ps at FF
  against r18's +4.7 and +6.6 ps, from identical placement databases.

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
spare cells (`make spare-check`), the M7 reservation on the routed wires,
the four-state reset run and the scan shift simulation of the final netlist.
`make views` ends each corner with the view check and the model check
(`scripts/check_models.sh`), which times the test top of `tests/cases/` with
the models and with the netlist and SPEF. `make signoff` builds everything up to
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
| `tests/cases/` | test inputs generated by `model/gen_cases.py`, and the test top of the model check with its generator |
| `tests/sim/` | the four-state reset run and the scan shift simulation |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | CI driver, timing report, flow, floorplan, clock, SLVT, outline, spare, model and M7 checks, spare clock cost, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface note, design review, integration notes, pictures |
| `runs/` | table of runs and their records |

The specification (*Narew-ACL specification*) derives the pipeline, floorplan,
clocking and budgets, and the interface note (*Narew-ACL interface*) gives the
ports, registers and the outcome wherever requests meet. The integration notes
(*Narew-ACL integration notes*) give what the switch top needs.
