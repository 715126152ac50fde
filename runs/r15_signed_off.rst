r15: clock leaves mended, clean run
===================================

r15 is ``make signoff NUM_CORES=14 RECORD=1`` in a fresh clone of commit
d2305ed with an empty build folder, started at 00:15 and ended at 02:51
(155 minutes), with no stop and nothing pulled in. It built every stage,
the GDS and the views, ran the sign-off command in both modes at SS, TT and
FF, and then the own checks. The verdict was SIGNOFF PASS, and every own check passed on the same
database, so r15 is the first run in which the block meets its
specification. It took 17 minutes longer than r14; trial x16 (below) and its
own checks ran beside it during its first hour.

Change since r14
----------------

Only the ECO stage's first round differs from r14's code (commits 41c7984 and
d2305ed). The comments and the two new values in ``flow/settings.tcl`` change
no figure that the earlier stages read, and every database up to the detailed
route is the same file as r14's: ``groute.odb`` and ``route.odb`` have the
same MD5 sums in both runs (``fc94b37b...`` and ``4a7da6c5...``).

The first round mends the two clock misses of r14 on the routed wires:

- The far registers of a leaf net with a clock pin over 48 ps at SS, more than
  30 um from the leaf buffer, move to a clone of the leaf buffer, placed at
  their centre and fed from that buffer's input, so that they keep their
  number of stages (41c7984).
- Registers behind a relay buffer of the tree stage go back onto the relay's
  input, the leaf net, and the relay is removed when nothing else hangs on it.
  The leaf buffer then moves half way from its driver towards its registers'
  centre, where that brings its farthest register closer (d2305ed). Moved
  cells are legalized like new ones.

Trial r14x had fed a clone from the net above for the relayed registers. It
met the spread but read 58.6 ps at the clone's input, 37 um from that net's
driver, of which 14.4 um had been routed on M4. In r15 the moved leaf buffer sits at (80.5, 31.5)
after legalization, its input wire is 18 um long with 15 um of it on M6, and
its leaf net reaches its six registers over 30 um of M2 to M4 (wire lengths
read from r15's ``final.odb``). The tree stage's other nine relays drive only
buffers and stay.

The edits of r15's first round, from ``eco.log``:

.. code-block:: text

   ECO ROUND 0: 2 leaf buffers cloned for far registers, 4 registers taken from relays, 1 relays removed, 1 leaf buffers moved

The two clones serve ``u_stage2.g_pmask[3].g_profile.g_word[2].value[10]``
(r14's pin at 56.6 ps, ``clkbuf_eco_1``) and seven ``op_addr`` registers of
the ``op_clk`` tree (``clkbuf_eco_0``).
The relay was ``clkbuf_relay_1`` with ``u_stage2.compare_def[3:0]`` behind it,
and the moved buffer is that leaf's BUFx24,
``clkbuf_3_4__f_u_stage2.g_key_stable.key_clk``, from (72.1, 32.1) towards the
registers at x = 88 to 103 um.

Before the clean run, the same ECO stage was run on a copy of r14's
``route.odb`` with 14 threads, outside any clone (trial x16). Its result has
the same MD5 sum as r15's ``eco.odb``, and the own timing report and clock
check on it passed. Those figures are not used below: every figure here
comes from r15's own build.

Stages
------

.. code-block:: text

   cts.log     CLOCK TRANSITION 3 clock buffers made stronger, 3 nets split, 2 relayed, 0 left over the target
   cts.log     HOLD BUFFERS 1571
   cts.log     CLOCK core_clk 7285 pins, insertion 282.4 to 358.5 ps, spread 76.1 ps
   cts.log     SETUP SS -2.2 ps worst, -2.2 ps total
   groute.log  SETUP SS -34.4 ps worst, -47.3 ps total
   groute.log  HOLD FF -5.3 ps worst, -33.4 ps total
   route.log   ROUTE DRC 0 violations, antenna 0 nets, 0 unrouted nets
   eco.log     ECO ROUND 0: 2 leaf buffers cloned for far registers, 4 registers taken from relays, 1 relays removed, 1 leaf buffers moved
   eco.log     ECO ROUND 0: 85 slew, setup SS -9.2 ps, hold SS 0.4 ps, hold FF -9.1 ps, 318 changes
   eco.log     ECO ROUND 1: 0 slew, setup SS 3.2 ps, hold SS 16.9 ps, hold FF 4.5 ps, 0 changes

Up to the detailed route the stages are r14's (run record r14). The ECO's
round 0 made the clock edits above, inserted 136 slew buffers in 119 nets and
125 hold buffers, split 14 nets at 35 late loads, legalized 317 new, resized
or moved cells (largest move 19.0 um) and routed all 53,455 signal nets again
from the guides in 45 minutes on 14 threads (17,595 markers after the first
pass, 0 after the eighth). Round 1 read the result on its own extraction and
found no miss. The figures of round 0's opening line are r14's, since the
round reads them before its edits.

Hold buffers by class, from ``scripts/hold_buffer_classes.tcl`` on r15's
``cts.odb`` and ``final.odb`` (the tree's buffers are numbered up to
``hold33125``, as in r14):

====================  =====  =========  ==========  =====  =====
Stage                 SRAM   Scan (SI)  Functional  Mixed  Total
====================  =====  =========  ==========  =====  =====
tree (r14, r15)       71     515        930         55     1,571
ECO (r14)             23     38         4           64     129
ECO (r15)             23     35         3           64     125
====================  =====  =========  ==========  =====  =====

Sign-off
--------

``signoff run signoff/narew_acl.toml -j 14 --record`` gave SIGNOFF PASS: 27
checks passed, and lock, frozen, antenna, rebuilt, levels, faults and record
had nothing to judge in the clone, which has no locked limits beside it.
``signoff run --only lock`` from the project checkout then passed 2 of 2
items. ``signoff run signoff/narew_acl.toml --release -j 14`` on
the same build, with its own output folder, gave ``SIGNOFF PASS narew_acl: 28
passed``, the record check among them (19 of 19 items: every figure of
``runs/signoff.csv`` of this run measured again within its tolerance).

================================  ============================================
Figure                            r15 sign-off
================================  ============================================
setup, func SS aged               +3.2 ps, ``g_key_held.held_key[8]`` into the
                                  ``u_s1_way[1]`` address (estimate, SRAM view)
hold, func FF fresh               +4.5 ps, ``u_counter.port_wdata[22]`` into
                                  ``u_cnt_bank[2]`` ``wd_in[22]`` (estimate,
                                  SRAM view)
hold, func SS aged                +16.9 ps
setup and hold, shift             +591.1 ps at SS and +4.5 ps at FF
data slew, worst                  88.2 ps at SS (limit 90)
clock slew at TT                  43.7 ps (limit 60), 50.9 ps in r14
port skew, core_clk               24.2 ps at SS (limit 50)
power at TT, workload             101.2 mW, 86.2 mW of it in the macros
                                  (estimate)
static IR drop                    1.77% VDD, 1.45% VSS (estimate)
instances, cell area              51,832 placed, 7,575.1 um2
mutants, coverage                 29 of 30 and 20 of 20; 100% lines and
                                  branches
================================  ============================================

Own checks
----------

``make own-checks`` ran at the end of the same ``make signoff``, as committed
in d2305ed, and every check passed (``own checks: passed``).

=========================  ===================================================
Check                      Result
=========================  ===================================================
timing report              PASS, 21 of 21: setup +3.2 ps at SS, hold +4.5 ps
                           at FF, data transition 88.2 ps at most, clock
                           transition 45.5 ps at most at SS (44.1 ps at FF),
                           at ``op_len[10]`` CLK
clock layer share          PASS: 90.9% of 8,923.3 um on M6 and M7, 533 trunk
                           nets
clock insertion, spread    PASS: core_clk 259.3 to 325.4 ps, spread 66.1 ps
                           (limit 80), insertion within 350 ps; reg_clk 103.8
                           to 112.9 ps
SLVT share                 PASS: 2,562 of 51,832 cells, 4.94%
outline and utilization    PASS: ratio 1.5000, 50.22%, 42,578.2656 um2
M7 reservation on wires    PASS: 0 offenders among 904 wires and 1,833 vias
four-state reset run       PASS
scan shift, final netlist  PASS: 8 chains, 7,399 flops, 127,745 checks
hand-off views             PASS: every check of ``scripts/check_views.tcl``
=========================  ===================================================

Timing report excerpt
---------------------

``scripts/timing_report.sh`` on r15's ``final.odb`` inside ``make signoff``,
with its own OpenRCX extraction at each corner (the shift sessions give the
same hold and transition lines as func, and shift setup +591.1 ps at SS):

.. code-block:: text

   TIMING func SS aged, extracted by OpenRCX, 2 drivers bare on nets without wire, clocks propagated, constraints/narew_acl_func.sdc
   PASS func SS setup: worst +3.2 ps (core_clk), 0 failing endpoints, total 0.0 ps
   PASS func SS hold: worst +16.9 ps (core_clk), 0 failing endpoints, total 0.0 ps
   PASS func SS data transition: worst 88.2 ps at eco_split0_833269/A, 0 pins over 90 ps
   PASS func SS clock transition: worst 45.5 ps at op_len[10]$_SDFF_PP0_/CLK, 0 pins over 50 ps
   PASS func SS clock layers: 90.9% of 8923.3 um on M6 and M7 (at least 90%), 533 trunk nets, M2 151.3 um, M3 301.2 um, M4 212.4 um, M5 151.4 um, M6 4562.4 um, M7 3544.7 um
   PASS func FF hold: worst +4.5 ps (core_clk), 0 failing endpoints, total 0.0 ps
   PASS func FF clock transition: worst 44.1 ps at op_len[10]$_SDFF_PP0_/CLK, 0 pins over 50 ps
   PASS shift FF hold: worst +4.5 ps (core_clk), 0 failing endpoints, total 0.0 ps
   timing report: 21 checks, 0 failed, reports in build/report
   PASS core_clk 7285 pins, insertion 259.3 to 325.4 ps, spread 66.1 ps, clock transition 45.5 ps at most (op_len\[10\]$_SDFF_PP0_/CLK), 0 of 8747 clock loads over the limit
   PASS reg_clk 136 pins, insertion 103.8 to 112.9 ps, spread 9.2 ps, clock transition 33.5 ps at most (clkbuf_root_reg_clk/A), 0 of 155 clock loads over the limit

Before and after
----------------

==========================================  ===============  ===============
Figure                                      r14              r15
==========================================  ===============  ===============
one uninterrupted ``make signoff``          yes              yes
sign-off verdict                            PASS             PASS
own checks                                  2 failed         all passed
setup SS, sign-off                          +0.6 ps          +3.2 ps
hold FF, sign-off                           +4.6 ps          +4.5 ps
hold SS, sign-off                           +16.5 ps         +16.9 ps
data pins over 90 ps at SS                  0, worst 88.2    0, worst 88.2
clock pins over 50 ps at SS (own)           1, 56.6 ps       0, worst 45.5
core_clk spread at SS, extracted (own)      87.7 ps          66.1 ps
core_clk insertion at SS, extracted (own)   346.8 ps         325.4 ps
clock layer share (own)                     90.8%            90.9%
hold buffers, tree and ECO                  1,571 and 129    1,571 and 125
instances without taps, fill, macros        51,835           51,832
standard-cell area                          7,575.2 um2      7,575.1 um2
static IR drop, VDD                         1.77%            1.77%
==========================================  ===============  ===============

Margins
-------

Setup, FF hold and the clock layer share are above their limits by 3.2 ps,
4.5 ps and 0.9 points. Both timing margins end on SRAM pins, whose typical-only
views carry the constraints' 10% derate, so they are estimates. The ECO's setup repair
was the same in both runs: three cells swapped to a faster threshold voltage,
+3.2 ps on round 0's own estimate. r14 lost 2.6 ps of that in the full
reroute and r15 lost none, so the gain lies in the reroute, not in a fix of
the path. The hold margin is the ECO's 5 ps target less what the full reroute
took back. The clock layer share rests on the trunk nets' M6 and M7 rule;
816 um of the 8,923 um of trunk wire lie on M2 to M5.

Not done
--------

- The tree stage still puts a relay buffer on a leaf net (``clkbuf_relay_1``),
  which the ECO stage then takes away on the routed wires. Moving the leaf
  buffer at the tree stage itself, before the balancing, would mend it at its
  source; it was not tried, since it changes every stage after the tree.
- The margins were not raised beyond what the ECO's rounds leave: a round that
  restores its 3 ps setup and 5 ps hold targets after the full reroute would
  need another full reroute.
- The ECO's clock edits are judged only on this design's two cases; no test
  drives ``recentre_leaf_buffer`` or ``clone_leaf_buffer`` on other layouts.

