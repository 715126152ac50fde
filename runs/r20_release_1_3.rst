r20: release 1.3, core reset flop and the full clock layer share, signed off
===========================================================================

r20 is ``make signoff NUM_CORES=14 RECORD=1`` in a fresh clone of commit
0009055 with an empty build folder, started at 08:14 and ended at 10:17
(123 minutes), with no stop. It built every stage, the GDS and the views
with their model check, ran the sign-off command in both modes at SS, TT and
FF, and then the own checks. The verdict was SIGNOFF PASS and every own
check passed (``own checks: passed``), so r20 is the release run of 1.3.

Change since r18
----------------

- RTL (6787e11, 600a1c5): the core reset's flop after its synchronizer,
  whose input clears ``hdr_ready`` and ``vrd_valid``, and an assertion in
  the issue stage. Synthesis with and without the assertion gave the same
  netlist.
- Clock trunk nets (868d16b): one definition for the tree stage, the
  global-route figures and the timing report's layer share.
- Tree stage (1361a3a, 0009055): cells on trunk nets legalized clear of the
  M6 strap pairs, the late-gate search run again after the macros, up to 16
  balance rounds (run record r19 gives the causes).

Stages
------

.. code-block:: text

   spares.log  SPARES 73 groups (53 on the lattice, 20 for coverage), 1387 cells, 183.1 um2, 2.62% of 6978.2 um2 of cells, every row site within 21.2 um of a spare flip-flop
   cts.log     LATE GATES 16 found, 10 moved to an earlier trunk net
   cts.log     BALANCE round 12: 290.4 to 364.3 ps, 0 buffers added
   cts.log     HOLD BUFFERS 1049
   cts.log     TRUNK CELLS 1542, 444 under the M6 strap pairs moved clear, 0 left
   cts.log     TRUNKS 638 clock nets above the leaf buffers on rule clock_trunk
   cts.log     CLOCK core_clk 7286 pins, insertion 287.1 to 359.4 ps, spread 72.3 ps
   groute.log  SETUP SS 1.2 ps worst; HOLD SS 3.4 ps; HOLD FF -6.9 ps worst
   route.log   ROUTE DRC 0 violations, antenna 0 nets, 0 unrouted nets
   eco.log     ECO ROUND 0: 79 slew, setup SS 12.5 ps, hold SS -0.3 ps, hold FF -13.3 ps, 429 changes
   eco.log     ECO ROUND 1: 0 slew, setup SS 10.0 ps, hold SS 15.9 ps, hold FF 5.6 ps, 0 changes
   eco.log     ECO eco_round1.odb is the stage's result

The layer section of the timing report, run by hand on ``route.odb`` before
the ECO, read 91.5% of 10,276.4 um on M6 and M7 (M4 162.0 um, against
291.7 um on r19's routed database).

Sign-off
--------

``signoff run signoff/narew_acl.toml -j 14 --record`` inside ``make
signoff`` gave ``SIGNOFF PASS narew_acl: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``. ``signoff lock`` from the
project checkout gave LOCK PASS.

================================  ============================================
Figure                            r20 sign-off
================================  ============================================
setup, func SS aged               +10.0 ps, ``u_reg_core.cfg_addr[4]`` to the
                                  enable of a stage-1 hash-mask clock gate
hold, func FF fresh               +4.7 ps, ``reg_wdata[18]`` to
                                  ``u_bridge.port_wdata_q[18]``
hold, func SS aged                +15.9 ps
setup, shift SS                   +644.9 ps (``core_rst_n`` bound)
data slew, worst                  89.8 ps at SS (limit 90)
port skew, core_clk               32.8 ps at SS (limit 50)
power at TT, workload             101.6 mW (estimate)
static IR drop                    1.36% VDD, 1.46% VSS (estimate)
instances, cell area              52,738 placed, 7,726.1 um2
mutants                           29 of 30 (3 set aside), 19 of 20 in control
                                  (1 set aside)
coverage                          100% of 728 lines and 280 branches
================================  ============================================

The survivors are 26 (``cmd_table`` stuck at 0 in the finish term of the
register core, a rule command acknowledged a few core cycles early) and 98
(the core reset lost on the counter slot flags, whose leftover slot becomes
an operation during initialization, which then rewrites the bank). Neither
shows at the ports within the limits that the interface note gives, and no
test was added for them.

Own checks
----------

=========================  ===================================================
Check                      Result
=========================  ===================================================
timing report              PASS: setup +10.0 ps at SS, hold +4.7 ps at FF,
                           data transition 89.8 ps at most, clock transition
                           48.9 ps at SS (43.1 ps at FF)
clock layer share          PASS: 91.3% of 10,283.3 um on M6 and M7, 638 trunk
                           nets (M2 164.7, M3 397.6, M4 167.5, M5 161.0 um)
clock insertion, spread    PASS: core_clk 266.2 to 335.6 ps, spread 69.4 ps;
                           reg_clk 111.7 to 119.9 ps
SLVT share                 PASS: 2,675 of 52,738 cells, 5.07%
outline and utilization    PASS: ratio 1.5000, 50.22%, 42,578.2656 um2
spare cells                PASS: 73 complete groups, 1,387 FIRM, tied and
                           open; 2.37% of 7,726.1 um2; farthest logic cell
                           21.1 um from a free spare flip-flop
M7 reservation on wires    PASS: 0 offenders
four-state reset run       PASS
scan shift, final netlist  PASS: 8 chains, 7,400 flops, 127,760 checks
model check (views)        PASS: 850 checks on 428 port bits at each corner,
                           worst 1.98 ps at SS (``scan_out[1]`` hold) and
                           0.87 ps at FF (``scan_out[7]`` hold)
=========================  ===================================================

The layer share seen failing
----------------------------

A copy of r20's ``route.odb`` in which every trunk net with a clock gate
among its pins (208 nets) had its wire replaced by an M2 wire across its
pins, made by an OpenROAD script outside the repository, was given to the
report's session at func SS (with the SPEF of the unchanged database):

.. code-block:: text

   FAIL func SS clock layers: 78.5% of 10115.0 um on M6 and M7 (at least 90%), 638 trunk nets, M2 1656.3 um, ...
   1.2's report on the same copy:
   PASS func SS clock layers: 90.1% of 8818.0 um on M6 and M7 (at least 90%), 594 trunk nets, M2 359.3 um, ...

r19's own routed database also failed the report (89.6%, run record r19).

Not run
-------

``signoff run --release`` was not run on this build. The integration notes'
generated tables (pins, clock arrivals, port budgets, model check, scan
chains, macro pins, bounded paths) and their power and spare figures were not
regenerated from r20 and keep the figures of r18, each marked with its run;
only the clock layer share and the reset rows there are of r20.
