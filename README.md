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

*Routed database of run r13 (commit 7aa9bdc), before its ECO stage: the
eight rule SRAMs along the north edge in facing pairs, the four counter banks
in the south row, cells coloured by unit (blue stage 1, green stage 2, orange
crossbar and metadata ring, red counters, purple register port, cyan issue and
verdict queue) and buffers and other logic in grey. Made by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py`, as `make picture`
does for the final database.*

**Status: not signed off.** RTL freeze is declared at commit bb82df4, and the
outline is frozen at commit 24d0fac. A later RTL change needs a reason from a
report, a review or a failing test. The figures below come from run r13
(`runs/r13_closure.rst`), a `make signoff` from a clean checkout whose stages
up to the detailed route ran from commit 7aa9bdc and whose ECO stage stopped
once, was fixed (commit d749fcf) and was resumed, so it was not one
uninterrupted run. Its sign-off passed every check that applies except
electrical, which failed only on the pending row left from r12, since no data
pin exceeds its limit any more. Run again on its own with that row removed,
electrical passed, so every applicable check passed on r13's database, though
no single sign-off run printed SIGNOFF PASS. The project's own checks pass except the 50 ps limit on
clock nets at SS, which the sign-off command does not check: 3 clock pins
exceed it by up to 4.6 ps. The hand-off views were built and checked from the
same database.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 500 Mpps | 500 Mpps | bench run workload, commit bb82df4 |
| Latency, acceptance to verdict | at most 14 cycles | 12 cycles | bench run workload, commit bb82df4 |
| Setup at SS, aged, core_clk 1.0 GHz | slack at least 0 | +3.7 ps | sign-off, r13 |
| Hold, aged at SS and fresh at FF | slack at least 0 | +12.8 ps at SS, +2.3 ps at FF | sign-off, r13 |
| Maximum transition | 90 ps data, 50 ps clock | data: none over, worst 86.6 ps at SS; clock: 3 pins over at SS, worst 54.6 ps (missed) | sign-off, and `scripts/timing_report.sh`, r13 |
| Clock skew and insertion at SS | 80 ps and 350 ps | 64.0 ps and 264.5 to 328.5 ps (core_clk), extracted | `scripts/clock_tree_check.sh`, r13 |
| Clock-tree wire on M6 and M7 | at least 90% | 91.2% of 9,419.1 um, 527 trunk nets | `scripts/timing_report.sh`, r13 |
| SLVT share of cells | at most 28% | 4.99% (2,563 of 51,410) | r13 |
| Outline | 1.5:1 from 50% utilization, locked die area | 252.72 x 168.48 um, 42,578.3 um2, 50.22%, frozen | sign-off goals and outline check, r13 |
| Placed instances | about 50,000 | 51,410, taps, fill and macros excluded | r13 |
| Static IR drop per rail | at most 2% | 1.30% (9.1 mV) at 101.3 mW, estimate (assumed macro power) | sign-off, r13 |
| Every third M7 track free | no shape near a reserved track | 0 shapes on the routed layout; views check: 1,317 tracks free | M7 check and view check, r13 |
| Routing, DRC and LVS | no marker, no class beyond a stock block's | 0 router markers; DRC, LVS and routing checks pass | sign-off, r13 |
| Global-route overflow | none | 0 | r13 |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | sign-off, r13 |
| Coverage of lines and branches | 90% | 100% and 100%, one exclusion | sign-off, r13 |

The run records in `runs/` give the figures with their report lines, and
`signoff/pending` lists every target that is not met yet with its reason.

## Release

Release 1.0 is not cut, and no commit carries a `v1.0` tag. The release needs
one uninterrupted `make signoff` of a single commit from a clean checkout,
followed by `make views` and `make own-checks` on its database. r13 came close
but was resumed once in its ECO stage, and one own check fails.

Open items:

- Clock transitions over 50 ps at SS: 3 pins in r13, worst 54.6 ps. The
  sign-off command does not check them, so `scripts/timing_report.sh` stands
  in.
- Thin margins in r13: +3.7 ps of setup at SS and +2.3 ps of hold at FF. The
  clock layer share is 91.2%.
- The timing models omit the derates. `doc/integration.rst` gives the margin
  the top must add.
- The own report's shift-mode timing leaves `scan_en` free, and so reads hold
  on functional input paths that shift mode never uses (-3.2 ps in r13, while
  sign-off reads +2.3 ps).
- `doc/integration.rst` still carries r12's figures.

After d749fcf, from which r13's ECO stage ran, main also carries a change to
the tree stage: relay buffers for long clock nets and a root buffer at the
`reg_clk` port (commit c7afe72). So far it has run only through the tree
stage.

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
its own, and routes again only the changed nets and those of the cells beside
them. `make views` writes the hand-off views (GDS, LEF, Liberty,
netlist, SPEF and SDC, see `doc/integration.rst`). `make own-checks` runs the
project's checks of the final layout: aged timing at SS and fresh timing at FF
in both modes, with transitions and the clock layer share
(`scripts/timing_report.sh`, the deliverable report, also `make timing-report`), clock insertion and spread, SLVT share, outline and utilization, the
M7 reservation on the routed wires, the four-state reset run and the scan
shift simulation of the final netlist. `make signoff` builds everything up to
the views, runs `signoff run signoff/narew_acl.toml` in both modes at both
corners and then the own checks; `RECORD=1` writes its figures to
`runs/signoff.csv`. It takes hours and runs outside CI. `NUM_CORES` pins the
thread count (8 by default), so a run repeats exactly. `build/` may be a link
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

The specification (`doc/spec.rst`) derives the pipeline, floorplan, clocking
and budgets, and the interface note (`doc/interface.rst`) gives the ports,
registers and the outcome wherever requests meet.
