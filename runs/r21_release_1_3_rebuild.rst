r21: release 1.3 built again, for the hand-off views and the integration notes
==============================================================================

r21 is ``make signoff NUM_CORES=14 RECORD=1`` in a fresh clone of commit
0009055 (release 1.3, tag ``v1.3``, the commit of r20) with an empty build
folder, started at 19:29 and ended at 22:40 (191 minutes), with no stop. r20's
build folder was not kept, and the integration notes and the views handed to
the top need one final database, so the release was built again from the same
commit. The verdict was SIGNOFF PASS and every own check passed (``own
checks: passed``), so r21 is a release run of 1.3 as r20 is. Its database is
the one that the integration notes, the README's figures, the picture and
``runs/signoff.csv`` describe.

Repeat of r20
-------------

r21 ran the same commit at the same thread count as r20, on a newly set-up
machine of the same kind; the tool versions of r20's machine were not
recorded, so they were not compared. Every stage line up to global route
that r20's record gives is the same in r21 (spare stage, the second
late-gate search, 12 balance rounds, 1,049 hold buffers, 1,542 trunk cells,
638 trunk nets, tree insertion 287.1 to 359.4 ps, global-route setup +1.2 ps
and hold at FF -6.9 ps). The detailed route differed: the first ECO
round read 73 slew misses where r20 read 79, and r21 took three ECO rounds
where r20 took two.

.. code-block:: text

   route.log   ROUTE DRC 0 violations, antenna 0 nets, 0 unrouted nets
   eco.log     ECO ROUND 0: 73 slew, setup SS 12.9 ps, hold SS 0.7 ps, hold FF -13.1 ps, 416 changes
   eco.log     ECO ROUND 1: 13 slew, setup SS 6.8 ps, hold SS 16.4 ps, hold FF 5.2 ps, 40 changes
   eco.log     ECO ROUND 2: 0 slew, setup SS 18.3 ps, hold SS 16.0 ps, hold FF 6.4 ps, 0 changes
   eco.log     ECO eco_round2.odb is the stage's result

Sign-off
--------

``signoff run signoff/narew_acl.toml -j 14 --record`` inside ``make
signoff`` gave ``SIGNOFF PASS narew_acl: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``. Lock is not applicable in
a clone outside the project checkout; ``signoff lock`` from the project
checkout gave LOCK PASS.

================================  ==================  ==================
Figure                            r20 sign-off        r21 sign-off
================================  ==================  ==================
setup, func SS aged               +10.0 ps            +18.3 ps
hold, func FF fresh               +4.7 ps             +4.8 ps, port
                                                      ``reg_wdata[18]``
hold, func SS aged                +15.9 ps            +16.0 ps
data transition at SS, worst      89.8 ps             83.6 ps
clock transition at SS, worst     48.9 ps             49.0 ps, input of
                                                      ``clkbuf_4_13_0_reg_clk``
port skew, core_clk at SS         32.8 ps             32.8 ps
power at TT, workload             101.6 mW            101.6 mW (estimate)
static IR drop                    1.36% VDD,          1.36% VDD,
                                  1.46% VSS           1.46% VSS (estimate)
cell area                         7,726.1 um2         7,728.2 um2
mutants                           29 of 30, 19 of 20  29 of 30, 19 of 20
coverage, lines and branches      100%, 100%          100%, 100%
================================  ==================  ==================

Own checks
----------

=========================  ===================================================
Check                      Result
=========================  ===================================================
timing report              PASS: setup +18.3 ps at SS, hold +4.8 ps at FF,
                           data transition 83.6 ps at most, clock transition
                           49.0 ps at SS (42.9 ps at FF)
clock layer share          PASS: 91.5% of 10,271.3 um on M6 and M7, 638 trunk
                           nets (M2 172.5, M3 399.0, M4 156.1, M5 149.0 um)
clock insertion, spread    PASS: core_clk 266.1 to 335.4 ps, spread 69.3 ps;
                           reg_clk 111.7 to 119.9 ps
SLVT share                 PASS: 2,677 of 52,756 cells, 5.07%
outline and utilization    PASS: ratio 1.5000, 50.22%, 42,578.2656 um2
spare cells                PASS: 73 complete groups, 1,387 FIRM, tied and
                           open; 2.37% of 7,728.2 um2; farthest logic cell
                           21.1 um from a free spare flip-flop
M7 reservation on wires    PASS: 0 offenders among 1,114 wires, 2,249 vias,
                           184 power wires and 7,176 power vias
four-state reset run       PASS
scan shift, final netlist  PASS: 8 chains, 7,400 flops, 127,760 checks
model check (views)        PASS: 850 checks on 428 port bits at each corner,
                           worst 1.98 ps at SS (``scan_out[1]`` hold) and
                           0.87 ps at FF (``scan_out[7]`` hold)
=========================  ===================================================

Integration figures
-------------------

On r21's build folder, after ``make signoff``:

- ``scripts/integration_figures.sh r21 build build/report/integration
  build/report`` (``NUM_CORES=8``) wrote its six fragments. They were put in
  the integration notes as written.
- ``scripts/pin_table.tcl`` gave the same pin and strap tables as r18's.
- ``scripts/spare_clock_cost.tcl`` (73 groups): distance to the leaf's
  nearest register 1.5 um median and 34.7 um largest, added arrival at the
  leaf's registers 0.6 ps median and 5.5 ps largest, and the latest core_clk
  register arrival at most 0.6 ps later with one spare connected.
- ``make picture`` drew ``doc/images/narew_acl_place.png``.

Release bars
------------

``signoff run signoff/narew_acl.toml --release -j 6 --out
build/signoff_release`` on r21's build folder, with the clone's
``runs/signoff.csv`` as ``--record`` had written it, ran for about 27 minutes
beside the integration figures and gave ``SIGNOFF PASS narew_acl: 28 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults``. The release
bars add the record check, which compared ``runs/signoff.csv`` with the run's
figures (19 of 19 items). The release bars were not run on r20.
