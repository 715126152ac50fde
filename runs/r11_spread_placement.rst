r11 and r12: spread placement and the first clean-checkout run
==============================================================

r10's detailed route stopped at 4,813 markers after seven capped passes, in a
band where placement at a density of 0.60 had packed the logic below the north
macro row. Its first pass met 30,672 markers, most of them end-of-line
keep-out and shorts on M2, while global routing had seen 24% use of M2 and no
overflow. The cells fill about 30% of the free core after the tree, so the
logic had room to spread. The changes of commit 9b78400:

- placement density 0.42 instead of 0.60;
- one site of padding on each side of every cell in every detailed placement,
  global placement already had it;
- global routing keeps back part of the M2 to M4 capacity (0.5, 0.4 and 0.3)
  for pin access, as the platform's own flow does with 0.5 on every layer;
- a new ECO stage (``flow/eco.tcl``) between route and finish, which repairs
  slew, setup and hold on the extracted routed design.

Trials of the placement (r11)
-----------------------------

Two placements were made from the frozen netlist, at densities 0.42 and 0.50,
each with the padding. At 0.50 the stage stopped in its last check, because
the incremental legalization after the second repair left two cells inside
their neighbours' padding. The placement stage and the stitch stage now
legalize fully after their repairs (commits 9b78400 and 951dbda).

At 0.42 the cells reached the east side and the channels between the macros,
which r10 had left empty. The first clean-checkout run (r11, commit 9b78400)
made the same placement and stopped in the stitch stage at the padding check
(19 cells), which commit 951dbda fixed.

.. code-block:: text

   CELLS 47414 placed cells (taps and macros excluded), 6919.3 um2, SLVT 1886 (4.0%)
   UTILIZATION 51.8% of the core (cells, taps and macros)
   SETUP SS 48.5 ps worst, 0.0 ps total
   HOLD FF -14.0 ps worst, -173.0 ps total

A look-ahead of that placement through the tree stage reached only +4.9 ps of
setup (r10: +38.4 ps), and r10 had lost 27 ps from the tree stage's estimate
to the extracted design. The tree stage now repairs setup to a 25 ps margin,
and the ECO stage repairs setup too (commit 167b15e).

With 0.2 kept back on M5 to M7 as well, global routing of the look-ahead's
tree left 19 overflowing edges after 18 extra iterations, 13 of them on M6.
Kept back on M2 to M4 only, it routed with no overflow in 4 minutes (commit
3130880).

Global route and the cost of the kept-back capacity
---------------------------------------------------

=====================================  ==============  ==============
Figure at SS, global-route parasitics  r12 database,   same database,
                                       M2 to M4 kept   nothing kept
                                       back (flow)     back (probe)
=====================================  ==============  ==============
setup, worst                           -84.0 ps        +4.4 ps
setup, total                           -284.3 ps       0
overflow                               0               0
global-route wire length               638,856 um      \-
=====================================  ==============  ==============

The worst paths run from ``u_reg_core.cfg_addr`` to the configuration read
registers and clock-gate enables of both stages. Their guides make long
detours: one net from (144.6, 46.7) to (218.6, 46.7) um went down a channel
between the counter macros to the die's south edge and back. The detailed
router did not follow those detours (541,170 um routed against 638,856 um of
guides), and the routed design read -16.7 ps, so the global-route figure was
pessimistic here. The probe was a global route of r12's tree database with
no adjustment, made outside the flow.

r12: ``make signoff`` from a clean checkout
-------------------------------------------

r12 ran ``make signoff NUM_CORES=14 RECORD=1`` in a clean clone of commit
3130880, with an empty build folder. Synthesis, floorplan, power grid, scan
flops, placement, stitching, tree, global and detailed route ran from that
commit. Its first ECO stage stopped, and later the finish stage (both below).
The ECO script was corrected twice (commits 01af337 and f418eca) and the
finish script once (commit 37a8af0). Each fix was pulled into the same clone
and ``make signoff`` was started again there, and the content stamps reran
only the changed stage and what follows it. The figures below therefore come
from the scripts of commit 37a8af0, with every stage up to the detailed route
unchanged since commit 3130880.

.. code-block:: text

   CLOCK core_clk 7285 pins, insertion 283.9 to 358.5 ps, spread 74.6 ps     (placement estimate)
   HOLD BUFFERS 4081
   SETUP SS 32.7 ps worst, 0.0 ps total                                        (tree stage)
   HOLD FF 4.9 ps worst, 0.0 ps total
   [INFO DRT-0199]   Number of violations = 13511.     (pass 0)
   [INFO DRT-0199]   Number of violations = 1531.      (pass 1)
   [INFO DRT-0199]   Number of violations = 782.       (pass 2)
   [INFO DRT-0199]   Number of violations = 12.        (pass 3)
   [INFO DRT-0199]   Number of violations = 0.         (pass 4)
   ROUTE DRC 0 violations, antenna 0 nets, 0 unrouted nets

The detailed route converged in five passes and 38 minutes on 14 threads,
with M5 carrying 44,024 um (r10: 15,973 um after its first pass).

ECO stage
---------

.. code-block:: text

   ECO BEFORE: SETUP SS -16.7 ps worst, -16.7 ps total; HOLD FF -15.6 ps worst, -477.0 ps total; 254 slew violations
   [INFO RSZ-0038] Inserted 144 buffers in 158 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 220 hold buffers.
   ECO 409 new or resized cells, 0 removed, 1680 nets changed, 54246 nets to route again

The hold figure here uses the aged constraints at both corners, so it reads
worse than sign-off's fresh FF. The first version of the stage removed the
wires of changed nets only and kept the rest. Its detailed route then stopped
in the first pass with connectivity breaks on 1,967 nets, most of them
untouched. The stage now removes every signal wire after the incremental
global route and routes again from the guides.

After the ECO stage's own route the repairs left 45 slew misses, because the
full reroute lengthened some nets after the repair had measured them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14095.     (pass 0)
   [INFO DRT-0199]   Number of violations = 1554.      (pass 1)
   [INFO DRT-0199]   Number of violations = 0.         (last pass)
   ECO DRC 0 violations
   ECO AFTER: SETUP SS 11.7 ps worst, 0.0 ps total; HOLD FF 1.2 ps worst, 0.0 ps total; 45 slew violations

The ECO stage extracts the routed design in its own session before repairing
it. The finish stage notes that extraction drops the router's patches, which
may be what broke the kept wires. That was not tested. A repair from a SPEF
written in a separate session, with only the changed nets routed again and
the repair repeated until no slew miss is left, is the next change.

The finish stage then stopped at its placement check. It ran with one site of
padding on every cell, while the ECO stage had legalized its new cells beside
locked ones with padding on the new cells only. Padding serves placement and
routing only, so the finish stage now checks without it (commit 37a8af0).

Sign-off of r12
---------------

``signoff run signoff/narew_acl.toml -j 14 --record`` ran every check in both
modes at SS, TT and FF in 19 minutes. The verdict was SIGNOFF FAIL, with one
real miss:

=============  ==========================================================
Check          Result
=============  ==========================================================
passed         size, structure, design, bench, crossings, coverage,
               equiv, mutants, placement, grid, gatesim, parasitics,
               corners, macros, power, rtl, exceptions, constrained,
               clocks, sdc, ir, goals
routing, drc,  every item passed. Each check failed only on its pending
lvs, slack     row from r10, which no longer applied and is removed
electrical     open: 45 data pins over 90 ps at SS (worst 180.5 ps at
               ``_55146_/A2``), 7 at TT and FF
timing         setup +11.7 ps at SS, hold +4.5 ps at FF
power, ir      101.0 mW (86.2 mW in the macros' models), static drop
               1.46% (10.2 mV)
not run        lock (the clone has no lock folder beside it, so nothing
               was compared; CI compares it), antenna (no rules in the
               kit), frozen, rebuilt, levels, faults
=============  ==========================================================

DRC ran on 89 of the die's 442 windows, and 34,021 markers fall in 13 rules
that stock blocks break too, which are not judged. LVS traced the GDS's metal
and vias to the cells' pins, since the kit has no LVS deck.

Own checks on r12's final database
----------------------------------

=========================  ===================================================
Check                      Result
=========================  ===================================================
timing report, SS aged     PASS: setup +11.7 ps, hold +20.4 ps
timing report, FF fresh    PASS: setup +253.9 ps, hold +4.5 ps
clock layer share          PASS: 90.5% of 8,576.2 um of trunk wire on M6 and
                           M7 (4,368.7 and 3,396.8 um), 537 trunk nets
clock insertion, spread    PASS: core_clk 200.9 to 267.3 ps, spread 66.4 ps,
(extracted)                transition at most 32.6 ps; reg_clk 79.9 to
                           83.2 ps, spread 3.3 ps
SLVT share                 PASS: 2,056 of 53,424 cells, 3.85%
outline and utilization    PASS: ratio 1.5000, 50.22%, 42,578.2656 um2
M7 reservation on wires    PASS: 0 offenders among 926 wires and 1,875 vias
four-state reset run       PASS
scan shift, final netlist  PASS: 8 chains, 7,399 flops, 127,745 checks
=========================  ===================================================

The timing report now reads the same slack as sign-off, since it writes and
reads back its SPEF (commit bcfa206). The clock layer share rose from 87.8%
in r10 to 90.5%, with 811 um of trunk wire on M2 to M5. The trunk had not
been changed, so the gain comes from the routing of r12, and the margin over
the limit is small.

Before and after
----------------

=====================================  ==============  ==============
Figure                                 r10             r12
=====================================  ==============  ==============
placement density                      0.60            0.42
cells after placement                  46,095          47,414
setup SS after the tree (estimate)     +38.4 ps        +32.7 ps
hold buffers in the tree stage         4,261           4,081
router markers after pass 0            30,672          13,511
router markers at the end              4,813 (capped)  0 (5 passes)
setup SS, sign-off                     +11.8 ps        +11.7 ps
hold FF, sign-off                      -4.5 ps         +4.5 ps
data pins over 90 ps at SS             142             45
instances without taps, fill, macros   51,873          53,424
standard-cell area                     7,468 um2       7,652 um2
clock layer share                      87.8%           90.5%
=====================================  ==============  ==============

Second repair round, a trial outside the flow
---------------------------------------------

After r12 a second slew repair was tried outside the flow on r12's ECO database. The
extraction ran in a session of its own, and a second session read that SPEF,
ran ``repair_design`` (26 buffers in 36 nets, 5 cells resized), removed the
wires of the 211 changed nets only, and routed them again. The router met no
connectivity break this time (855, 72, 46, then 0 markers in about 30
minutes), which points at the extraction in the same session as the cause of
r12's first ECO failure. A fresh extraction then read 17 slew misses, with
setup at SS +3.1 ps. The four worst pins were unchanged. Each of them is the
only load of a repair buffer, at 34 to 89 um over M2 and M3 (``place19588``,
a BUFx24, drives 26.3 fF of wire to ``_55146_/A2`` at 180.5 ps).
``repair_design`` did not split those nets, so the next ECO needs a wire
length limit or higher routing layers for them. None of this trial is in the
flow, and r12's figures above do not include it.
