r13: closure run
================

r12 passed every sign-off check but electrical, with thin margins. This record
gives the causes read on r12's databases, the fixes, and the clean run r13
that tests them: ``make signoff NUM_CORES=12 RECORD=1`` in a fresh clone with
an empty build folder, which also builds the views and runs the own checks.

Causes read on r12
------------------

The analysis loaded r12's databases read-only, with the SS libraries, the
slow role of the functional constraints and r12's extracted SPEF. It
reproduced sign-off's 45 slew pins, its worst setup slacks and the clock layer
share exactly.

Slew. The 45 pins sit on 21 nets. No net was lengthened by the ECO's reroute:
every net routed in both r12's ``route.odb`` and its final database kept its
length within 2.3 um.

=======================================================  ====  ====
Class                                                    Nets  Pins
=======================================================  ====  ====
single load of a repair buffer far away                  12    14
lengthened by the ECO's reroute                          0     0
ECO BUFx2 wire buffer, fanout 2 to 5, 47 to 56 um apart  5     22
multi-load placement buffer on a long route              3     6
scan-enable net, BUFx10 and 24 SE loads                  1     3
=======================================================  ====  ====

The worst pin, ``_55146_/A2`` (180.5 ps), is the only load of ``place19588``
(BUFx24), 89 um away and routed over 196.7 um. ``place19333`` (BUFx3) drives
one load 37 um away over 155 um of M2 and M3. Ten of the twelve single-load
nets carried such detours from r12's detailed route, 1.0 to 4.2 times their
pins' span, and the ECO's ``repair_design`` does not see a detour, since it
buffers by the pins' tree. Seven nets were made by that same repair, whose
BUFx2 wire buffers ended up driving 62 to 75 um after legalization and the
reroute. Placement's repair had run without a wire-length bound, so the
command's own 151 um applied.

Hold. Both stages name their hold buffers ``hold*``. Each buffer was followed
through the buffers after it to the pins it reaches.

====================  =====  =========  ==========  =====  =====
Stage                 SRAM   Scan (SI)  Functional  Mixed  Total
====================  =====  =========  ==========  =====  =====
tree (r12)            169    3,069      675         168    4,081
ECO (r12)             6      168        13          33     220
tree (r13)            156    497        461         78     1,192
====================  =====  =========  ==========  =====  =====

The r13 row comes from the same tracing on r13's ``cts.odb`` with its
``scan_chains_cts.txt``: of the 1,165 links across leaves left after the
reorder, 345 carry hold buffers, and no link within a leaf does.

Of the 7,391 chain links, 5,540 joined flip-flops on two different leaf clock
nets, because the chains were stitched by location before the tree. Every SI
pin with a hold buffer but seven (first flops of their chains) sat on such a
link, and none of the 1,851 links within one leaf needed a buffer. Both
stages also repaired hold with the aged derate at FF, which sign-off does not
check (it checks FF fresh).

Setup. Twelve of the 20 worst endpoints start at ``u_reg_core.cfg_addr`` and
end at the configuration read registers of both stages, and one at a
profile-mask clock-gate enable (the worst, +11.7 ps). Start and end lie 16 to
95 um apart, so distance is not the cause. The paths pass 8 to 14 repair
buffers of the address fanout, and the launch clock at ``u_reg_core``
(282.5 ps) is 58 ps later than the capture at the read registers and 122 ps
later than at the clock gate.

Clock layer share. 810.7 um of r12's 8,576.2 um of trunk wire lay below M6:
557.2 um of via landing within 1 um of some 1,800 trunk pins (about 0.31 um a
pin), 182.8 um of longer jogs from a pin, and 70.7 um of trunk wire that the
router moved off M6 and M7. The share is set by the pin count, not by the
router leaving the trunk layers.

Clock transition. The extended timing report found 11 clock pins over 50 ps
at SS on r12's extracted wires (worst 65.5 ps at ``clkbuf_gate_tap_8/A``), on
three nets whose driver was already a BUFx24. Sign-off lists none: with
propagated clocks OpenSTA applies the data-path limit to the clock network,
so the 50 ps requirement is checked only by the project's own scripts. The
project's clock check of r12 had read no SPEF back and so reported 32.6 ps.

Fixes
-----

- Placement, scan stitching, the tree and the ECO repair with a wire-length
  bound of 50 um, derived in the specification from a BUFx4 at SS on M2
  (commit 7434001).
- Global routing keeps back M2 0.3 and M3 0.2 instead of M2 0.5, M3 0.4 and
  M4 0.3. On r12's tree database, setup at global route read +5.2 ps against
  -84.0 ps, both without overflow.
- The ECO stage runs in rounds: extraction in a session of its own, whose
  SPEF the repair session reads; ``repair_design`` with the bound and without
  BUFx2; a BUFx4 at the centre of the late loads of every net still over 81 ps
  (90 ps less 10%); setup repair; hold repair fresh at both corners with a
  5 ps margin, and aged again only where SS then misses; legalization of new
  and resized cells only; then only the changed nets are routed again. Rounds
  go on until no miss is left, a round gains nothing, or three rounds have
  run.
- After the tree, each scan chain is stitched again leaf by leaf with the
  same members, ports and length (``flow/scan_reorder.tcl``). On r12's tree
  this cut the cross-leaf links from 5,540 to 1,164 and the FF hold
  violations before repair from 2,337 to 1,181. The chain order goes to
  ``scan_chains_cts.txt``, which the scan shift check now reads. The chain
  links grow from 19.6 mm to 25.7 mm in all.
- The tree stage repairs hold fresh at both corners and aged only where SS
  misses (commit e40c767).
- A clock net still over its slew target behind a BUFx24 is split by a second
  BUFx24 beside the first that takes the far half of the loads (commit
  7aa9bdc). On r12's tree estimate this took the pins over 45 ps from 53 to 11.
- The clock check and the timing report read extracted wires back from a
  SPEF.
- Per-net layer assignment of long repair nets was not done: the installed
  global router takes layer ranges for signal and clock nets only.

The runs
--------

A first clean clone of commit 4e575a7 was stopped in its scan
stitching, 18 minutes in, to take the clock-net split and the own reports'
SPEF read-back (commit 7aa9bdc). No stage had failed.

r13 then ran ``make signoff NUM_CORES=12 RECORD=1`` in a fresh clone of
7aa9bdc with an empty build folder. It stopped in the ECO stage, ten minutes
into the first round's route: the router, over 1,556 changed nets with the
other wires kept, ended 30% into its first pass with

.. code-block:: text

   [ERROR DRT-1231] Pin u_stage2.g_hmask\[1\].g_word\[1\].value\[19\]$_DFF_P_/SE does not have access point

on a flip-flop that the round had not touched. New and moved cells had taken
the access points of the pins beside them. Commit d749fcf routes again the
nets of every cell within one row of a touched cell as well, and falls back to
a full reroute of the round in a new session if the router still stops. It
changes ``flow/eco.tcl`` only. The fix was pulled into the same clone and
``make signoff`` started again there; the content stamps left every
stage up to the detailed route as it was and reran the ECO stage and what
follows. So r13 is not one uninterrupted run: its stages up to the detailed
route ran from 7aa9bdc, the rest from d749fcf, whose earlier stages have the
same content.

Stages of r13 up to the detailed route
--------------------------------------

.. code-block:: text

   place.log   CELLS 48321 placed cells (taps and macros excluded), 7014.7 um2, SLVT 2373 (4.9%)
   place.log   SETUP SS -6.7 ps worst, -11.9 ps total
   cts.log     SCAN REORDER total: cross-leaf links 5540 -> 1165, link length 19637 -> 25711 um
   cts.log     HOLD BUFFERS 1192
   cts.log     CLOCK core_clk 7285 pins, insertion 281.7 to 360.1 ps, spread 78.4 ps
   cts.log     SETUP SS 5.6 ps worst, 0.0 ps total
   groute.log  SETUP SS -21.3 ps worst, -37.1 ps total
   groute.log  HOLD FF -1.0 ps worst, -1.0 ps total
   route.log   ROUTE DRC 0 violations, antenna 0 nets, 0 unrouted nets

Placement's setup at its estimate fell from +48.5 ps (r12) to -6.7 ps: the
wire-length bound adds buffers on every net over 50 um, whose delay the
estimate, with the average layer's RC, counts in full. The tree stage's repair
brought it back to +5.6 ps, short of its 25 ps margin. With the lighter
adjustment, setup lost 27 ps from the tree to global route, against 117 ps in
r12, and global routing had no overflow.

The tree stage inserted 1,192 hold buffers, against 4,081 in r12, after the
chains were stitched again by leaf and hold was repaired fresh at FF.

The detailed route met 17,096 markers after its first pass (r12: 13,511) and
converged to 0 in 84 minutes on 12 threads: 17,096, 3,869, 2,977, 316, 119,
55, 38, 35, 30, 28, 13, 9, 0.

The tree stage's own estimate left four clock nets over its 45 ps target:

.. code-block:: text

   CLOCK TRANSITION 0 clock buffers made stronger, 0 nets split, 4 left over the target: clknet_split_15 60.2 ps,
   clknet_split_8 57.3 ps, clknet_4_8_0_core_clk_regs 66.2 ps, clknet_0_reg_clk 48.4 ps

Three of them are a BUFx24 and two clones of it, stacked at one spot, each
driving one leaf buffer 80 to 117 um away: the split had halved the same far
group of loads again and again, and a clone beside its driver cannot shorten
the wire. The reg_clk port net, which the sizing does not reach, read 58.9 ps
at the root buffer's input.

Own timing report on r13's routed database, before the ECO
----------------------------------------------------------

``scripts/timing_report.sh`` on r13's ``route.odb`` (4 threads, its own
extraction), excerpt:

.. code-block:: text

   FAIL func SS setup: worst -8.1 ps (core_clk), 1 failing endpoints, total -8.1 ps
   PASS func SS hold: worst +8.6 ps (core_clk), 0 failing endpoints, total 0.0 ps
   FAIL func SS data transition: worst 106.6 ps at place24860/A, 88 pins over 90 ps
   FAIL func SS clock transition: worst 54.6 ps at u_stage2.g_pmask[3].g_profile.g_word[2].value[10]$_DFF_P_/CLK, 3 pins over 50 ps
   PASS func SS clock layers: 91.5% of 9416.9 um on M6 and M7 (at least 90%), 527 trunk nets, M2 152.3 um, M3 285.2 um, M4 214.4 um, M5 151.1 um, M6 4959.2 um, M7 3654.7 um
   FAIL func FF hold: worst -8.3 ps (core_clk), 42 failing endpoints, total -118.3 ps
   PASS func FF clock transition: worst 46.7 ps at u_stage2.g_pmask[3].g_profile.g_word[2].value[10]$_DFF_P_/CLK, 0 pins over 50 ps
   PASS shift SS endpoints: 0 unconstrained, 7563 behind scan_en left out
   FAIL shift FF hold: worst -8.3 ps (core_clk), 75 failing endpoints, total -192.2 ps
   timing report: 21 checks, 9 failed, reports in /var/cache/narew_acl/me/r13_route_report

The ECO stage exists to repair the setup, hold and data-transition misses of
this database. The clock transitions are the tree's, which the ECO does not
change: three pins at SS over 50 ps by up to 4.6 ps, against eleven by up to
15.5 ps in r12.

ECO stage of r13
----------------

Round 0 read 88 data pins over 90 ps at SS on the extracted wires (r12: 254).

.. code-block:: text

   [INFO RSZ-0034] Found 133 slew violations.
   [INFO RSZ-0037] Found 6 long wires.
   [INFO RSZ-0038] Inserted 127 buffers in 114 nets.
   ECO SPLITS 8 nets, 22 late loads
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0046] Found 123 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 104 hold buffers.
   ECO ROUND 0: 3188 nets on neighbouring cells routed again
   ECO ROUND 0: 290 new or resized cells, 0 removed, 4744 nets to route again

The repair inserted 104 hold buffers, against 220 in r12's ECO. The route of
the 4,744 nets passed its first two passes (12,409, then 1,456 markers) and
stopped in the third, again with DRT-1231, on the D pin of
``u_xbar.g_class[15].low_value[12]``, an untouched flip-flop that was not
beside a touched cell. The stage then repaired round 0 again in a new session,
with the same result, and routed every signal wire again from the guides
(53,033 nets). That route converged in 61 minutes on 12 threads: 17,175,
3,864, 2,821, 228, 93, 35, 24, 21, 21, 21 and 0 markers. Round 1 extracted the
result in its own session and found nothing left to repair:

.. code-block:: text

   ECO ROUND 0: 88 slew, setup SS -8.1 ps, hold SS 8.6 ps, hold FF -8.3 ps, 290 changes
   ECO ROUND 1: 0 slew, setup SS 3.7 ps, hold SS 12.8 ps, hold FF 2.9 ps, 0 changes
   ECO eco_round1.odb is the stage's result

Hold at FF is read fresh and at SS aged, as sign-off reads them. The slew
count is the timer's, which leaves clock pins out (see the clock transition
above). So the incremental route of the changed nets did not hold on this
design: both attempts stopped on pins that no change had touched, and the
full reroute carried the round.

Sign-off of r13
---------------

``signoff run signoff/narew_acl.toml -j 12 --record`` ran in both modes at
SS, TT and FF in 21 minutes. The verdict was SIGNOFF FAIL, 26 checks passed
and one failed:

=============  ==========================================================
Check          Result
=============  ==========================================================
passed         size, structure, design, bench, crossings, coverage,
               equiv, placement, grid, lvs, parasitics, macros, slack,
               corners, gatesim, power, mutants, exceptions, constrained,
               clocks, sdc, routing, ir, rtl, drc, goals
electrical     13 of 14 items passed. The one failure was the pending row
               left from r12: ``nothing fails under the pending row
               narew_acl:electrical: remove the row``
timing         setup +3.7 ps at SS, hold +12.8 ps at SS and +2.3 ps at FF,
               the same in shift mode at FF
power, ir      101.3 mW (macros' power assumed, so an estimate), static
               drop 1.30% (9.1 mV) on VDD
not run        lock (no lock folder beside the clone), antenna (no rules in
               the kit), frozen, rebuilt, levels, faults; record wrote 17
               figures to ``runs/signoff.csv``
=============  ==========================================================

The goals check passed the locked die area. The row was then removed from
the clone's ``signoff/pending`` (the same file as on main after this run) and
electrical was run again on its own, with its own ``--out``:
``PASS electrical 13 of 13 items passed`` (``SIGNOFF PARTIAL``, since only
that check ran). So every check that applies passed on r13's database, but in
two runs of the command, and no single run printed SIGNOFF PASS.

Own checks on r13's final database
----------------------------------

The own checks ran beside the sign-off run from the same clone and commit,
with their own output folders.

=========================  ===================================================
Check                      Result
=========================  ===================================================
timing report, func SS     PASS: setup +3.7 ps, hold +12.8 ps, data transition
                           86.6 ps at most
timing report, func FF     PASS: setup +249.6 ps, hold +2.3 ps
timing report, clocks      FAIL: 3 clock pins over 50 ps at SS, worst 54.6 ps
                           at a ``u_stage2.g_pmask[3]`` register's CLK; 46.8 ps
                           at most at FF
timing report, shift FF    FAIL: hold -3.2 ps on 30 endpoints, from header
                           inputs to D pins of the metadata ring. The report
                           times shift mode with ``scan_en`` free, a superset
                           that includes the functional D paths; sign-off,
                           with ``scan_en`` held at 1, reads +2.3 ps
clock layer share          PASS: 91.2% of 9,419.1 um on M6 and M7, 527 trunk
                           nets
clock insertion, spread    core_clk 264.5 to 328.5 ps, spread 64.0 ps; reg_clk
                           100.9 to 111.8 ps, spread 10.8 ps; FAIL on clock
                           transition, one load of each clock over 50 ps
                           (54.6 ps, and 51.4 ps at ``clkbuf_0_reg_clk/A``)
SLVT share                 PASS: 2,563 of 51,410 cells, 4.99%
outline and utilization    PASS: ratio 1.5000, 50.22%, 42,578.2656 um2
M7 reservation on wires    PASS: 0 offenders
four-state reset run       PASS
scan shift, final netlist  PASS: 8 chains, 7,399 flops, 127,745 checks, with
                           ``scan_chains_cts.txt``
hand-off views             PASS: every check of ``scripts/check_views.tcl``,
                           1,317 of 1,317 reserved M7 tracks free
=========================  ===================================================

The clock transition miss is the tree's: the nets are the ones the tree stage
left over its target (see above). Commit c7afe72 addresses them, after this
run. The shift-mode hold figure of the own report is pessimistic by design,
and the superset should give way to a shift session in which the clock gates
pass the clock, for example with the gates' SE pins free and ``scan_en``
held at 1 on the flip-flops only.

Before and after
----------------

==========================================  ===============  ===============
Figure                                      r12              r13
==========================================  ===============  ===============
cells after placement                       47,414           48,321
setup SS after placement (estimate)         +48.5 ps         -6.7 ps
scan links across clock leaves              5,540            1,165
hold buffers in the tree stage              4,081            1,192
setup SS after the tree (estimate)          +32.7 ps         +5.6 ps
setup SS at global route                    -84.0 ps         -21.3 ps
router markers after pass 0                 13,511           17,096
router passes to 0 markers                  5 (38 min, 14    13 (84 min, 12
                                            threads)         threads)
setup SS, routed, before the ECO            -16.7 ps         -8.1 ps
hold FF fresh, routed, before the ECO       not measured     -8.3 ps
data pins over 90 ps at SS, before the ECO  254              88
worst data transition, before the ECO       not measured     106.6 ps
clock pins over 50 ps at SS                 11 (final)       3 (final)
clock layer share                           90.5% (final)    91.2% (final)
hold buffers in the ECO's first round       220              104
ECO repair rounds                           1, full reroute  1, full reroute
setup SS, after the ECO (stage's figure)    +11.7 ps         +3.7 ps
hold FF fresh, after the ECO                +4.5 ps          +2.9 ps
data pins over 90 ps at SS, after the ECO   45               0
setup SS, sign-off                          +11.7 ps         +3.7 ps
hold FF, sign-off                           +4.5 ps          +2.3 ps
instances without taps, fill, macros        53,424           51,410
standard-cell area                          7,652 um2        7,546 um2
power, sign-off                             101.0 mW         101.3 mW
static IR drop                              1.46%            1.30%
==========================================  ===============  ===============

The margins came out thinner than r12's. The ECO's first round repaired setup
to a 3 ps and hold to a 5 ps margin on estimates for the changed nets, the
full reroute then took back part of both, and round 1 found no miss, so it
repaired nothing. A round that also restores the margins, not only removes
misses, is the next change to the stage.

With the lighter adjustment the detailed route took 84 minutes on 12 threads,
against r12's 38 on 14, while setup lost far less between the tree and the
routed design.

Checks from the project checkout
--------------------------------

``signoff run signoff/narew_acl.toml --only lock,design`` from the project
checkout, with the locked limits beside it and the outline now among them as
a goal on die area, gave ``PASS lock 2 of 2 items passed`` and
``PASS design 14 of 14 items passed``. CI on a clean clone of commit 860e789
passed all seven steps (run table).

Not done in this round
----------------------

- The trunk nets are not held to M6 and M7 in the detailed route. The router
  takes one layer range for all nets, and 557 of the 811 um below M6 in r12
  were via landings at trunk pins, which no layer range removes. Only 71 um
  was trunk wire moved off M6 and M7. Fewer trunk pins would raise the share.
- No RTL change was made for the ``cfg_addr`` paths. The routed paths of r12
  are short (16 to 95 um) and lose most of their time to the late launch clock
  of ``u_reg_core`` and to the buffers of the address fanout, so a register
  stage would not remove the cause. The clock arrival of the launching
  registers is the next thing to change.
- The relay buffers for long clock nets (commit c7afe72) came after r13's
  tree. They have run only through the tree stage.
