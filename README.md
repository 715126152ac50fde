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

*Final database of run r21 (commit 0009055, release 1.3): the eight rule
SRAMs along the north edge in facing pairs, the four counter banks in the
south row, cells coloured by unit (blue stage 1, green stage 2, orange
crossbar and metadata ring, red counters, purple register port, cyan issue and
verdict queue), the 73 spare-cell groups in black, and buffers and other
logic in grey. Made by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py`, as `make picture`
does.*

**Status: signed off, release 1.3.** Runs r20 and r21 (run records r20 and
r21) were each one uninterrupted `make signoff` from a clean clone of commit
0009055. Each sign-off gave SIGNOFF PASS on all 27 checks that apply, and every
project script passed on that run's database, the spare check and the
timing-model check among them, so `signoff/pending` has no open row.
`signoff lock` from this checkout passes. The figures below, the picture,
`runs/signoff.csv` and the integration notes are those of r21, whose database
and views go to the top. RTL freeze is declared at commit bb82df4,
and the outline is frozen at commit 24d0fac. A later RTL change needs a reason
from a report, a review or a failing test; the core-reset change of 1.3 came
from a fault in the header handshake at reset. Figures that rest on the
typical-only SRAM views or the assumed macro power are marked as estimates.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 500 Mpps | 500 Mpps | bench run workload, sign-off of r21 |
| Latency, acceptance to verdict | at most 14 cycles | 12 cycles | bench run workload, sign-off of r21 |
| Setup at SS, aged, core_clk 1.0 GHz | slack at least 0; the flow aims at +3.0 ps | +18.3 ps, into a clock-gate enable | sign-off, r21 |
| Hold, aged at SS and fresh at FF | slack at least 0; the flow aims at +4.5 ps at FF | +16.0 ps at SS; +4.8 ps at FF, from the port `reg_wdata[18]` | sign-off, r21 |
| Maximum transition | 90 ps data, 50 ps clock | data: none over, worst 83.6 ps at SS; clock: none over, worst 49.0 ps at SS | sign-off, and `scripts/timing_report.sh`, r21 |
| Clock skew and insertion at SS | 80 ps and 350 ps | core_clk 266.1 to 335.4 ps: spread 69.3 ps, extracted | `scripts/clock_tree_check.sh`, r21 |
| Clock-tree wire on M6 and M7 | at least 90% | 91.5% of 10,271.3 um, 638 trunk nets (every clock net whose loads are buffers, inverters or clock gates) | `scripts/timing_report.sh`, r21 |
| SLVT share of cells | at most 28% | 5.07% (2,677 of 52,756, spares included) | `scripts/check_slvt.tcl`, r21 |
| Outline | 1.5:1 from 50% utilization, locked die area | 252.72 x 168.48 um, 42,578.3 um2, 50.22%, frozen | sign-off goals and outline check, r21 |
| Placed instances | about 50,000 | 52,756, of them 1,387 spares; taps, fill and macros excluded | `scripts/check_slvt.tcl`, r21 |
| Spare cells | at least 1.5% of cell area; every logic cell within 25 um of a free spare flip-flop | 2.37% (183.1 um2 in 73 groups); 21.1 um | `make spare-check`, r21 |
| Timing models against the block | within 5 ps on every port bit | worst 2.0 ps at SS, 0.9 ps at FF, 850 checks a corner | model check of `make views`, r21 |
| Static IR drop per rail | at most 2% | 1.36% VDD, 1.46% VSS, at 101.6 mW (estimate, assumed macro power) | sign-off, r21 |
| Every third M7 track free | no shape near a reserved track | 0 shapes on the routed layout; 1,317 tracks reserved | M7 check and view check, r21 |
| Routing, DRC and LVS | no marker, no class beyond a stock block's | 0 router markers; DRC, LVS and routing checks pass | sign-off, r21 |
| Global-route overflow | none | 0 | r21 |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | sign-off, r21 |
| Coverage of lines and branches | 90% | 100% and 100%, one exclusion | sign-off, r21 |

The run records in `runs/` give the figures with their report lines.
`signoff/pending` lists every target that is not met yet with its figure and
cause.

## Release

Release 1.3 is commit 0009055, tag `v1.3`, and is signed off. Its release
runs are r20 and r21, each a clean clone with `make signoff NUM_CORES=14
RECORD=1` without a stop, which built the views with their model check and
ran the own checks on its database, with SIGNOFF PASS and every own check
passing. The views, the GDS and the integration notes' figures of 1.3 are
r21's. `signoff run --release` on r21's build gave SIGNOFF PASS (28 checks,
the record check among them). The commits after
0009055 on main change documents, run records and `runs/signoff.csv` only.
No ECO script or metal patch was written for 1.3: the change was laid out in
a new run from the RTL.

Changed from 1.2 (commit 5dc259b, tag `v1.2`, release run r18, signed off;
its tag is kept):

- Core reset: one more flip-flop after the two-flop synchronizer gives the
  reset, and the synchronizer's output clears `hdr_ready` and `vrd_valid`
  one edge ahead of it, so no header is accepted at an edge at which the core
  reset is active. Headers can be accepted at the first three core_clk edges
  after `core_rst_n` falls, and are lost like those in flight; `hdr_ready`
  can first be high at the 263rd edge after the rise (the 262nd in 1.2).
  The register port starts an access only outside reset in both domains and
  needed no change (*Narew-ACL interface*, section Resets).
- Testbench: the reset window and the release edge are checked exactly at
  every core reset, the run `reset_window` lets `core_rst_n` fall at six
  points of the cycle on both issue parities, and an assertion in the issue
  stage fails any run that accepts a header during the core reset.
- Clock layer share: the timing report measures every clock net whose loads
  are buffers, inverters or clock gates, by the definition that the tree
  stage gives its trunk rule to (`is_clock_trunk` in `flow/common.tcl`); in
  1.2 it left out the nets that feed the clock gates. The tree stage keeps
  the cells on trunk nets out of the rows of the M6 strap pairs, runs its
  late-gate search again after the macros hang on the tree, and balances in
  up to 16 rounds.
- Documents: the interface note and the specification were corrected where
  they were false of the block (the verdict multiplexer, the floorplan and
  pin plan) and completed where a reader had to guess.
- Margins against 1.2 (r18 to r21): setup at SS +4.7 to +18.3 ps, hold at FF
  +6.6 to +4.8 ps, core_clk spread 65.2 to 69.3 ps, worst clock transition
  at SS 45.1 to 49.0 ps, VDD drop 1.91% to 1.36%. The clock layer share of
  r18 was 90.9% over 532 nets on the definition of 1.2 and was not measured
  on the full set; r21 reads 91.5% over all 638.

Open in 1.3:

- Thin margins: hold +4.8 ps at FF (from the input `reg_wdata[18]`, 0.3 ps
  over the flow's aim) and the worst clock transition 49.0 ps at SS against
  50 ps. The worst data transition, 83.6 ps against 90 ps in r21, was
  89.8 ps in r20.
- The bench sees the 1.2 reset fault only through the release edge: at the
  ports, 1.2 and 1.3 take headers at the same edges after the fall. The
  assertion in the issue stage is what shows the fault, and it runs in RTL
  simulation only, not on the netlists.
- Two mutants survive: a rule command acknowledged a few core cycles early,
  and the counter slot flags kept through a core reset, which initialization
  overwrites. Neither shows at the ports within the interface note's limits.
- The final database keeps the `dont_touch` marks that the tree and ECO
  stages set on the spares and their tie nets; a metal-only change lifts them
  on what it uses.
- The model check compares the timing models with the block at the test
  top's driver and load only, not at the tables' points on either side.
- What a spare flip-flop costs the tree is a placement estimate
  (`scripts/spare_clock_cost.tcl`), not an extracted figure.
- The detailed route is not repeatable from run to run on the same inputs:
  r20 and r21, both clean builds of commit 0009055 at 14 threads, placed
  and built the tree alike but routed differently, and differ by 8.3 ps of
  setup at SS and 0.1 ps of hold at FF. A top takes the views and the
  integration notes' figures of one run.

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
