r14: release run
================

r14 is the release candidate of 1.0: ``make signoff NUM_CORES=14 RECORD=1`` in
a fresh clone of commit c0f367e with an empty build folder, started at 18:24
and ended at 20:42 (138 minutes), with no stop and nothing pulled in. It built
every stage, the GDS and the views, ran the sign-off command in both modes at
SS, TT and FF, and then the own checks. The verdict was SIGNOFF PASS. The own
checks failed, on two clock limits of the specification that the sign-off
command does not check, and on a fault of the timing report's own script that
commit f021eb0 fixes.

Changes since r13
-----------------

- The tree stage puts relay buffers on clock nets whose far loads a stronger
  driver cannot reach, and a root buffer at the ``reg_clk`` port (commit
  c7afe72, first run here through the whole flow).
- The ECO stage routes every signal wire again from the guides by default
  (commit 1dd336d). Both of r13's attempts to route only the changed nets had
  stopped on DRT-1231.
- The timing report holds ``scan_en`` at 1 on the scan flip-flops' SE pins in
  shift mode, where it had left the enable free (commit c0f367e).

Stages
------

Placement and scan stitching are the same as r13's (48,321 cells, setup
-6.7 ps at its estimate). The rest, from the stage logs:

.. code-block:: text

   cts.log     CLOCK TRANSITION 3 clock buffers made stronger, 3 nets split, 2 relayed, 0 left over the target
   cts.log     HOLD BUFFERS 1571
   cts.log     CLOCK core_clk 7285 pins, insertion 282.4 to 358.5 ps, spread 76.1 ps
   cts.log     SETUP SS -2.2 ps worst, -2.2 ps total
   groute.log  SETUP SS -34.4 ps worst, -47.3 ps total
   groute.log  HOLD FF -5.3 ps worst, -33.4 ps total
   route.log   ROUTE DRC 0 violations, antenna 0 nets, 0 unrouted nets
   eco.log     ECO ROUND 0: 85 slew, setup SS -9.2 ps, hold SS 0.4 ps, hold FF -9.1 ps, 318 changes
   eco.log     ECO ROUND 1: 0 slew, setup SS 0.6 ps, hold SS 16.5 ps, hold FF 4.6 ps, 0 changes

The tree stage relayed ten nets in all and left no clock net over its 45 ps
target on its estimate. Global routing had no overflow, with the worst setup
paths from ``u_stage1.g_key_held`` into the stage-1 SRAM addresses, as in r13.
The detailed route converged in 34 minutes on 14 threads (17,142, 3,825,
3,085, 261, 57 and 0 markers). The ECO's round 0 inserted 136 slew buffers in
119 nets and 129 hold buffers, split 14 nets at 35 late loads, and routed all
53,458 signal nets again in 37 minutes (17,186 markers after the first pass,
0 after the ninth). Round 1 read the result on its own extraction and found no
miss.

Hold buffers by class, from ``scripts/hold_buffer_classes.tcl`` on r14's
``cts.odb`` and ``final.odb`` (the tree's buffers are numbered up to
``hold33125``):

====================  =====  =========  ==========  =====  =====
Stage                 SRAM   Scan (SI)  Functional  Mixed  Total
====================  =====  =========  ==========  =====  =====
tree (r13)            156    497        461         78     1,192
ECO (r13)             8      46         11          39     104
tree (r14)            71     515        930         55     1,571
ECO (r14)             23     38         4           64     129
====================  =====  =========  ==========  =====  =====

The functional class doubled, almost all on paths from the header inputs into
the metadata ring and ``u_stage1.g_key_held``. Their minimum input delay is 0
from the mean clock arrival, and in r14 those capture registers arrive later
against that mean than in r13 (the latest ring flop 14.0 ps after the
reference against 6.3 ps). This was read in sessions at the tree stage's
estimate, not traced to one tree change. Of the 1,165 chain links across leaf
clock nets, 358 carry hold buffers after the ECO, and none of the 6,226 links
within one leaf does.

Sign-off
--------

``signoff run signoff/narew_acl.toml -j 14 --record`` gave SIGNOFF PASS: 27
checks passed, and lock, frozen, antenna, rebuilt, levels, faults and record
had nothing to judge in the clone, which has no locked limits beside it.
``signoff run --only lock`` from the project checkout then passed 2 of 2
items. ``signoff run signoff/narew_acl.toml --release -j 7`` on the same
build, with its own output folder, gave ``SIGNOFF PASS narew_acl: 28 passed``,
the record check among them (19 of 19 items: every figure of
``runs/signoff.csv`` of this run measured again within its tolerance).

================================  ============================================
Figure                            r14 sign-off
================================  ============================================
setup, func SS aged               +0.6 ps, ``g_key_held.held_key[8]`` into the
                                  ``u_s1_way[1]`` address (estimate, SRAM view)
hold, func FF fresh               +4.6 ps, ``compare_result[3][4]`` to the SI of
                                  ``compare_result[1][4]``
hold, func SS aged                +16.5 ps
setup and hold, shift             +591.4 ps at SS and +4.6 ps at FF
data slew, worst                  88.2 ps at SS (limit 90)
clock slew at TT                  50.9 ps (limit 60)
port skew, core_clk               24.1 ps at SS (limit 50)
power at TT, workload             101.2 mW, 86.2 mW of it in the macros
                                  (estimate)
static IR drop                    1.77% VDD, 1.45% VSS (estimate)
instances, cell area              51,835 placed, 7,575.2 um2
mutants, coverage                 29 of 30 and 20 of 20; 100% lines and
                                  branches
================================  ============================================

Own checks
----------

``make own-checks`` ran at the end of the same ``make signoff``. The timing
report stopped in both functional sessions: its new shift-mode copy of the
constraints refused the functional file's ``set_case_analysis 0`` on
``scan_en``, a form it had not been run on. Commit f021eb0 accepts that form,
and the report was run again from it on r14's final database. Every other own
check ran as committed in c0f367e.

=========================  ===================================================
Check                      Result
=========================  ===================================================
timing report (f021eb0)    FAIL, 2 of 21: clock transition at SS, 56.6 ps at
                           ``u_stage2.g_pmask[3].g_profile.g_word[2].value[10]``
                           CLK in both modes (48.6 ps at FF). Everything else
                           passes: setup +0.6 ps at SS, hold +4.6 ps at FF,
                           data transition 88.2 ps at most
clock layer share          PASS: 90.8% of 8,827.9 um on M6 and M7, 533 trunk
                           nets
clock insertion, spread    FAIL: core_clk 259.1 to 346.8 ps, spread 87.7 ps
                           (limit 80), insertion within 350 ps; reg_clk 103.8
                           to 112.9 ps
SLVT share                 PASS: 2,562 of 51,835 cells, 4.94%
outline and utilization    PASS: ratio 1.5000, 50.22%, 42,578.2656 um2
M7 reservation on wires    PASS: 0 offenders among 907 wires and 1,839 vias
four-state reset run       PASS
scan shift, final netlist  PASS: 8 chains, 7,399 flops, 127,745 checks
hand-off views             PASS: every check of ``scripts/check_views.tcl``,
                           1,317 of 1,317 reserved M7 tracks free
=========================  ===================================================

Timing report excerpt
---------------------

``scripts/timing_report.sh`` of commit f021eb0 on r14's ``final.odb``, with
``NUM_CORES=8`` and its own OpenRCX extraction at each corner (the shift
sessions give the same setup, hold and transition lines as func, except shift
setup +591.4 ps at SS):

.. code-block:: text

   TIMING func SS aged, extracted by OpenRCX, 2 drivers bare on nets without wire, clocks propagated, constraints/narew_acl_func.sdc
   GROUP func SS setup core_clk: worst +0.6 ps, 0 failing endpoints, from u_stage1.g_key_held.held_key[8]$_SDFF_PN0_/QN to u_s1_way[1].u_ram.u_macro/addr_in[3]
   GROUP func SS setup path delay: worst +591.4 ps, 0 failing endpoints, from core_rst_n to u_core_reset.u_sync.meta_q$_DFF_P_/D
   GROUP func SS hold core_clk: worst +16.5 ps, 0 failing endpoints, from u_queue.ring[335]$_DFF_P_/QN to u_queue.ring[119]$_DFF_P_/SI
   PASS func SS data transition: worst 88.2 ps at place24780/A, 0 pins over 90 ps
   FAIL func SS clock transition: worst 56.6 ps at u_stage2.g_pmask[3].g_profile.g_word[2].value[10]$_DFF_P_/CLK, 1 pins over 50 ps
   PASS func SS clock layers: 90.8% of 8827.9 um on M6 and M7 (at least 90%), 533 trunk nets, M2 151.0 um, M3 305.2 um, M4 202.1 um, M5 150.2 um, M6 4512.7 um, M7 3506.7 um
   GROUP func FF hold core_clk: worst +4.6 ps, 0 failing endpoints, from u_stage2.compare_result[3][4]$_SDFF_PN0_/QN to u_stage2.compare_result[1][4]$_SDFF_PN0_/SI
   GROUP func FF hold reg_clk: worst +5.1 ps, 0 failing endpoints, from reg_addr[7] to u_bridge.port_addr_q[7]$_SDFF_PN0_/D
   PASS func FF clock transition: worst 48.6 ps at u_stage2.g_pmask[3].g_profile.g_word[2].value[10]$_DFF_P_/CLK, 0 pins over 50 ps
   TIMING shift FF fresh, ..., scan_en held at 1 on 7399 scan flip-flops and left free on 164 clock gates, constraints/narew_acl_shift.sdc
   PASS shift FF hold: worst +4.6 ps (core_clk), 0 failing endpoints, total 0.0 ps
   timing report: 21 checks, 2 failed, reports in /var/cache/narew_acl/r14_ownfix

Causes of the two clock misses
------------------------------

Spread. The four latest registers, ``u_stage2.compare_def[3:0]`` at 345.6 to
346.8 ps, hang on ``clkbuf_relay_1`` behind a leaf buffer of the
``g_key_stable`` gate. The relay adds a stage of 42.6 ps on top of a branch
that was already among the latest, and the next register arrives at 325.2 ps.
Without these four the spread is 66.1 ps. So the relays of c7afe72 trade one
limit for another: they add a buffer stage to the far loads instead of
feeding them from the level above.

Clock transition. The one pin over 50 ps is a flip-flop placed 48 um east of
the other fifteen loads of its leaf net, which its BUFx16f drives over
20.9 fF of wire. On the tree stage's estimate the net was under its 45 ps
target, so no relay was put there. It is the same pin as r13's worst
(54.6 ps).

A fix for both would feed far loads from a clone of their leaf buffer placed
near them on the level above, so that they keep the same number of stages,
and would take every load farther than the relay distance, not only those of
nets over the target on the estimate. A first version of it was run through
the tree stage's balancing on a copy of r14's stitched database, outside the
flow. Eight leaf nets took clones in the first pass, and the balancing ended
at 285.2 to 398.7 ps against r14's 283.4 to 361.5 ps on the same estimate,
because the clones' long input wires slowed whole branches. It was not taken,
and the fix is still to be found.

Before and after
----------------

==========================================  ===============  ===============
Figure                                      r13              r14
==========================================  ===============  ===============
one uninterrupted ``make signoff``          no (resumed)     yes
sign-off verdict                            FAIL (stale      PASS
                                            pending row)
hold buffers in the tree stage              1,192            1,571
setup SS at global route                    -21.3 ps         -34.4 ps
router passes to 0 markers                  13 (84 min, 12   6 (34 min, 14
                                            threads)         threads)
ECO route                                   changed nets,    full reroute,
                                            stopped; full    37 min
                                            reroute, 61 min
setup SS, sign-off                          +3.7 ps          +0.6 ps
hold FF, sign-off                           +2.3 ps          +4.6 ps
data pins over 90 ps at SS                  0                0
clock pins over 50 ps at SS                 3, worst 54.6    1, 56.6 ps
                                            ps
core_clk spread at SS, extracted            64.0 ps          87.7 ps
core_clk insertion at SS, extracted         328.5 ps         346.8 ps
clock layer share                           91.2%            90.8%
instances without taps, fill, macros        51,410           51,835
standard-cell area                          7,546 um2        7,575 um2
static IR drop, VDD                         1.30%            1.77%
==========================================  ===============  ===============

Setup, FF hold and the clock layer share are each above their limits, by
0.6 ps, 4.6 ps and 0.8 points. The setup margin rests on the SRAM's
typical-only view with its 10% derate. The ECO stage stops when no miss is
left, so it does not restore the 3 ps setup and 5 ps hold margins that its
repair aims at once the full reroute has taken part of them back.

Not done
--------

- The two clock misses above stay open, with the fix that is not built.
- The margins were not raised: a round that restores them would need another
  full reroute.
- The timing report was not run as committed in c0f367e to the end, since it
  stopped in its functional sessions; its figures come from f021eb0.
