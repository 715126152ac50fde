r09 and r10: the frozen design to a routed layout
=================================================

The RTL was frozen at commit bb82df4 and the outline at 252.72 x 168.48 um
(commit 24d0fac). Both runs start from one synthesis, floorplan, scan stage,
placement and scan stitching of that design, made by the Makefile targets in
``build/flow`` on 4 threads.

Placement and scan
------------------

.. code-block:: text

   FLOORPLAN synthesized cells 5449.2 um2, cells at freeze 6435.3 um2, macros 14044.8 um2,
       die 252.720 x 168.480 um (ratio 1.5000), core 248.400 x 164.160 um, utilization 50.22%
   CELLS 46095 placed cells (taps and macros excluded), 6755.8 um2, SLVT 1859 (4.0%)
   UTILIZATION 51.4% of the core (cells, taps and macros)
   SETUP SS 95.8 ps worst, 0.0 ps total
   HOLD FF -20.5 ps worst, -1249.1 ps total
   SCAN SHIFT PASS: 8 chains, 7399 flops, 127745 checks

The floorplan check passed 10 of 10 items, ``signoff --early`` on the placed
database passed its five checks, and ``signoff --only crossings`` on the
stitched netlist passed 6 of 6 items with the crossing entries of commit
9f4a9fb. Hold at placement is repaired after the tree.

Clock tree
----------

r09 built the tree with the stage of commit 9c5f991, which had reached
262 to 318 ps on the netlist of r05. On the frozen netlist it gave:

.. code-block:: text

   FAIL core_clk 7285 pins, insertion 310.1 to 509.7 ps, spread 199.5 ps, clock transition
       147.4 ps at most (clkbuf_0_u_queue.g_entry\[2\].ring_clk/A), 60 of 8730 clock loads over the limit
   HOLD BUFFERS 6690

The stage's own balancing rounds had read 256 to 369 ps. A database saved
after balancing and loaded in a fresh session read 304 to 511 ps, so the timer
inside the stage kept stale arrivals after the stage's database edits, and ten
balancing buffers were stacked on a branch that it believed early. The
clock gates of the new verdict queue ring were also moved about 20 um from
their subtrees by the last legalization, which gave the 147 ps transition.

r10 changed the stage: the timing graph is rebuilt and the constraints read
again before each measurement, the repairs run in a second session from a saved
tree (``repair_design`` crashed with ORD-2018 after the rebuild), the 164 clock
gates in front of local trees are ICGx4 instead of ICGx1, late gates move to an
earlier trunk net, and detailed placement runs in every balancing round.

=====================================  ======================  ======================
Figure at SS, placement parasitics     r09                     r10
=====================================  ======================  ======================
core_clk insertion                     310.1 to 509.7 ps       277.4 to 336.0 ps
core_clk spread                        199.5 ps                58.6 ps
reg_clk insertion, spread              108.7 to 112.3, 3.6 ps  108.7 to 112.3, 3.6 ps
clock transition, worst                147.4 ps                71.7 ps
clock loads over 50 ps                 60                      56
hold buffers                           6,690                   4,261
instances, macros and taps included    60,381                  57,937
setup SS after the tree                +4.6 ps                 +38.4 ps
hold SS / FF after the tree            +14.7 / +5.0 ps         +17.4 / +5.7 ps
setup SS after global route            -20.4 ps                +31.1 ps
hold SS / FF after global route        +4.9 / -7.3 ps          +5.8 / -6.8 ps
global-route overflow                  0                       0
=====================================  ======================  ======================

r10 meets insertion and spread but not the clock transition limit. Its worst
loads are two queue gates that legalization moved 47 um from their region
buffer, leaf nets of the queue ring subtrees, and the first buffers of three
macro chains. The macro clock pins hang on buffers beside the clock-gate trunk,
not on leaf buffers of the register tree, because the nearest register-tree
leaf is 143 um from some stage-1 macros, which then arrived at 349 to 399 ps.
The worst hold paths after global route (-6.8 ps at FF) run between the
length registers of neighbouring issue slots.

A first detailed route of r09 on 8 threads, capped at nine passes, was stopped
in its third pass (30,945 markers after pass 0, 12,501 after pass 1), in favour
of routing r10.

Detailed route and sign-off of r10
----------------------------------

r10 was routed on 12 threads with the router capped at seven passes
(``ROUTE_END_ITERATION=6``), because an uncapped route of this design was not
converging in the time left: the r05 trial needed 30 to 38 minutes a pass on
6 threads and still had about 11,500 markers after its fourth.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30672.     (pass 0)
   [INFO DRT-0199]   Number of violations = 11810.     (pass 1)
   [INFO DRT-0199]   Number of violations = 11655.     (pass 2)
   [INFO DRT-0199]   Number of violations = 7041.      (pass 3)
   [INFO DRT-0199]   Number of violations = 5884.      (pass 4)
   [INFO DRT-0199]   Number of violations = 5363.      (pass 5)
   [INFO DRT-0199]   Number of violations = 4813.      (pass 6)
   ROUTE DRC 4813 violations, antenna 0 nets, 0 unrouted nets

The stages ran by their make targets in one build folder, each from the
database of the one before. The whole ``make signoff`` from a clean checkout,
in one command, was not run in this session. The finish stage placed fillers
(no decap) and wrote the final database, DEF,
netlists and GDS (635,598 instances with fill, 682,795 via instances in the
GDS). ``signoff run signoff/narew_acl.toml -j 10 --record`` then ran every
check on it in both modes at the SS, TT and FF corners, in 30 minutes. Its
verdict was SIGNOFF FAIL:

=============  ==========================================================
Check          Result
=============  ==========================================================
passed         lock, size, design, bench, coverage, mutants, goals,
               exceptions, constrained, sdc, and, with pending rows that
               no longer applied, gatesim, equiv, rtl, structure,
               crossings, placement, macros, grid, antenna (no rules in
               the kit), corners, parasitics, clocks
routing        4 of 33 items pass; end-of-line keep-out on M2 to M4 (840,
               502, 579), cut spacing on V3 and V4 (175, 97) and shorts
drc            8 rules beyond a stock block's, in 89 of 442 windows
               (M4.S.2 136, M4.AUX.3 34, V4.S 33)
lvs            75 shorts, VDD to VSS among them
slack          setup +11.8 ps; hold at FF -4.5 ps on 10 endpoints
               (-16.6 ps), scan paths between queue ring flops
electrical     142 data pins over 90 ps at SS (worst 112.8 ps)
power, ir      the workload ran its table loading at a 2.53 ns register
               clock, faster than signed off; passed when run again with
               the loading at 10.07 ns: 100.4 mW (86.1 mW in the macros'
               models), static drop 1.77% (12.4 mV)
record         first recording of ``runs/signoff.csv``
=============  ==========================================================

The routing and DRC markers sit in the band at y 70 to 76 um across the
stage-2 compare and crossbar logic. The layout picture shows why: placement
packed the logic into a dense band below the north row and left wide empty
areas on the west and east sides, so pin access on M2 to M4 is crowded there.
The next run should spread the cells (a lower placement density and cell
padding in detailed placement), which the router needs more than further
passes.

Own checks on the final database
--------------------------------

=========================  ===================================================
Check                      Result on the final database of r10
=========================  ===================================================
clock insertion, spread    PASS: core_clk 192.1 to 260.1 ps, spread 67.9 ps,
(extracted)                transition at most 32.6 ps; reg_clk 90.3 to
                           92.5 ps, spread 2.2 ps
SLVT share                 PASS: 1,903 of 51,873 cells, 3.67%
outline and utilization    PASS: ratio 1.5000, 50.22% at the floorplan, die
                           42,578.2656 um2
M7 reservation on wires    PASS: 0 offenders among 1,112 wires, 2,246 vias,
                           184 power wires and 7,176 power vias on M7
scan shift, final netlist  PASS: 8 chains, 7,399 flops, 127,745 checks
four-state reset run       PASS
timing report, SS aged     FAIL: setup +103.7 ps, hold -24.4 ps (-338.4 ps)
timing report, FF fresh    FAIL: setup +292.7 ps, hold -29.9 ps (-1,277 ps)
clock layer share          FAIL: 87.8% of 7,447.5 um of trunk wire on M6 and
                           M7 (3,483.3 and 3,056.0 um), 908 um on M2 to M5
=========================  ===================================================

The timing report's worst hold paths end at the counter macros' write enable
and data pins, with the macros' 50 ps hold time, and its worst setup path is
``vrd_ready`` into the issue credits. Sign-off reads hold met at SS, -4.5 ps
at FF on scan paths, and setup +11.8 ps. The two differ by about 25 ps at the
macro pins, and the cause was not found in this run, so sign-off's figures
stand and the report stays listed as a miss. Its clock layer share had never
run on routed wires: the wire decoder returns its opcodes as numbers, and the
script compared them with names and never left its loop. That is fixed.

The scan shift simulation first failed to compile on the final netlist,
because the clock tree stage sizes clock gates to ICGx4 and ICGx5 and the
simulation's gate model had only ICGx1. The model now covers the drives up
to x5.

``make views`` then wrote the hand-off views of r10's final database, one
corner a session: the abstract LEF with the exact M7 shapes (2.8 MB), the
netlist, Liberty, SPEF and SDC for SS and FF. The two SPEF files are equal,
since the kit has one extraction rule file.

The placement estimate had given 277 to 336 ps for core_clk with the clock
wire taken as M5. The extracted tree is about 80 ps faster, since the trunks
run on M6 and M7.
