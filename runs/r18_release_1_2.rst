r18: release 1.2, spare cells, signed off
=========================================

r18 is ``make signoff NUM_CORES=14 RECORD=1`` in a fresh clone of commit
5dc259b with an empty build folder, started at 18:22 and ended at 20:08
(106 minutes), with no stop and nothing pulled in. It built every stage with
the spare cells, the GDS and the views with their model check, ran the
sign-off command in both modes at SS, TT and FF, and then the own checks. The
verdict was SIGNOFF PASS and every own check passed (``own checks:
passed``), so r18 is the release run of 1.2. Jobs of one to four threads
(the v1.1 views and model check below, the spare clock cost, hold buffer
classes) ran beside its last half hour.

Change since r17
----------------

Only the timing report and the clock check differ from r17's code (commit
5dc259b): a driver without a net passes when it is a spare's open output and
is counted on the TIMING and CLOCK CHECK lines. The flow's stages are the
same files. The placement and spare databases of r17 and r18 have the same
MD5 sums, and the tree and global-route stages print the same figures, but
the detailed route differs, so that the ECO opened and ended elsewhere (r17:
one leaf clone, setup +9.3 ps; r18: three, +4.7 ps).

Stages
------

.. code-block:: text

   spares.log  SPARES 73 groups (53 on the lattice, 20 for coverage), 1387 cells, 183.1 um2, 2.61% of 7005.9 um2 of cells, every row site within 21.2 um of a spare flip-flop
   scan_stitch SCAN STITCH 146 spare flip-flops left out of the chains
   cts.log     SCAN REORDER 146 spare flip-flops left out of the chains
   cts.log     HOLD BUFFERS 1081
   cts.log     CLOCK core_clk 7285 pins, insertion 282.4 to 360.8 ps, spread 78.5 ps
   cts.log     SETUP SS -3.2 ps worst; HOLD SS 13.0 ps; HOLD FF 3.2 ps
   groute.log  SETUP SS -36.5 ps worst; HOLD FF -2.4 ps worst
   route.log   ROUTE DRC 0 violations, antenna 0 nets, 0 unrouted nets
   eco.log     ECO ROUND 0: 3 leaf buffers cloned for far registers, 0 registers taken from relays, 0 relays removed, 0 leaf buffers moved
   eco.log     ECO ROUND 0: 111 slew, setup SS -16.0 ps, hold SS 1.6 ps, hold FF -4.6 ps, 457 changes
   eco.log     ECO ROUND 1: 2 slew, setup SS 5.3 ps, hold SS 20.4 ps, hold FF 5.7 ps, 56 changes
   eco.log     ECO ROUND 2: 0 slew, setup SS 4.7 ps, hold SS 20.4 ps, hold FF 6.6 ps, 0 changes
   eco.log     ECO eco_round2.odb is the stage's result

A round's line gives the figures it read before its edits. Round 2 read
no miss within the stage's own margins (4.0 ps setup at SS, 5.0 ps hold) and
ended the stage. Each of rounds 0 and 1 routed every signal net again from
the guides. The tree stage relayed no leaf net, and the ECO stage took no
register from a relay.

Hold buffers by class, from ``scripts/hold_buffer_classes.tcl`` on r18's
``cts.odb`` (``hold31546`` to ``hold32626``) and ``final.odb`` with
``HOLD_TREE_LAST=32626``:

====================  =====  =========  ==========  =====  =====
Stage                 SRAM   Scan (SI)  Functional  Mixed  Total
====================  =====  =========  ==========  =====  =====
tree (r15)            71     515        930         55     1,571
tree (r18)            74     496        450         61     1,081
ECO (r15)             23     35         3           64     125
ECO (r18)             14     138        55          64     271
====================  =====  =========  ==========  =====  =====

Sign-off
--------

``signoff run signoff/narew_acl.toml -j 14 --record`` inside ``make
signoff`` gave ``SIGNOFF PASS narew_acl: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``. ``signoff lock`` from the
project checkout gave LOCK PASS. ``signoff run
signoff/narew_acl.toml --release -j 14`` on the same build, with its own
output folder, gave ``SIGNOFF PASS narew_acl: 28 passed``, the record check
among them (19 of 19 items: every figure of ``runs/signoff.csv`` of this run
measured again within its tolerance).

================================  ============================================
Figure                            r18 sign-off
================================  ============================================
setup, func SS aged               +4.7 ps, ``u_reg_core.cfg_addr[4]`` to
                                  ``u_stage1.cfg_rdata[0]``
hold, func FF fresh               +6.6 ps, ``u_counter.port_addr[4]`` into
                                  ``u_cnt_bank[3]`` ``addr_in[4]`` (estimate,
                                  SRAM view)
hold, func SS aged                +20.4 ps
setup and hold, shift             +598.7 ps at SS and +6.6 ps at FF
data slew, worst                  86.0 ps at SS (limit 90)
clock slew at TT                  41.5 ps (limit 60)
port skew, core_clk               24.4 ps at SS (limit 50)
power at TT, workload             101.2 mW, 86.2 mW of it in the macros
                                  (estimate)
static IR drop                    1.91% VDD, 1.45% VSS (estimate)
instances, cell area              52,886 placed, 7,740.1 um2
mutants, coverage                 29 of 30 and 20 of 20; 100% lines and
                                  branches
================================  ============================================

What sign-off reports on the spares: equivalence, the clock checks and the
register count count 7,409 registers, as in r15, so the 146 spare
flip-flops, whose clocks are tied and outputs open, are not among them;
``constrained`` finds 0 register clock pins without a clock and 0
unconstrained endpoints in both modes; ``structure`` finds no unlisted
constant output, undriven net or unread input; ``lvs`` finds 0 opens among
53,343 nets, 0 shorts and no cell that differs between the GDS and the
database; ``placement`` counts the spares among the 52,886 placed cells.
Power has no spare figure of its own; the spares are in the netlist it
reads.

Own checks
----------

=========================  ===================================================
Check                      Result
=========================  ===================================================
timing report              PASS, 21 of 21: setup +4.7 ps at SS, hold +6.6 ps
                           at FF, data transition 86.0 ps at most, clock
                           transition 45.1 ps at most at SS (41.5 ps at FF);
                           75 drivers bare on nets without wire and 1,168 open
                           spare outputs without a net
clock layer share          PASS: 90.9% of 8,973.4 um on M6 and M7, 532 trunk
                           nets
clock insertion, spread    PASS: core_clk 259.9 to 325.1 ps, spread 65.2 ps
                           (limit 80); reg_clk 103.7 to 112.8 ps; 146 spare
                           clock pins left out
SLVT share                 PASS: 2,535 of 52,886 cells, 4.79% (4.92% of the
                           51,499 cells that are not spares)
outline and utilization    PASS: ratio 1.5000, 50.22%, 42,578.2656 um2
spare cells                PASS: 73 complete groups, 1,387 FIRM, tied and
                           open; 183.1 um2, 2.37% of 7,740.1 um2; farthest
                           logic cell 20.8 um from a free spare flip-flop
M7 reservation on wires    PASS: 0 offenders among 917 wires and 1,859 vias
four-state reset run       PASS
scan shift, final netlist  PASS: 8 chains, 7,399 flops, 127,745 checks
hand-off views             PASS: every check of ``scripts/check_views.tcl``
                           at both corners
model check                PASS: 850 checks on 428 port bits within 5.0 ps at
                           both corners; worst ``scan_out[1]`` hold at SS,
                           +1.97 ps, and ``scan_out[0]`` hold at FF, +0.88 ps
=========================  ===================================================

The models seen failing
-----------------------

The views stage of tag ``v1.1`` was run in a worktree of that tag on a copy
of r18's ``final.odb``, one corner a session (``VIEW_CORNER=SS`` then
``FF``, ``openroad -threads 1 flow/views.tcl``), and its libraries were
checked with this release's script against r18's views::

   scripts/check_models.sh SS build/flow/views <v1.1 narew_acl_SS.lib> none <out>

.. code-block:: text

   model check SS: failed, 850 checks on 428 ports within 5.0 ps, 850 failures
   model check FF: failed, 850 checks on 428 ports within 5.0 ps, 724 failures

The worst differences were +236.6 ps (SS) and +149.7 ps (FF) on
``core_rst_n`` setup and +190.0 ps at SS on ``vrd_tag[1]`` hold.

The spare check seen failing
----------------------------

``make spare-check SPARE_ODB=...`` was run on three copies of r18's
``final.odb``, each with one fault made by an OpenROAD script, in a clone of
main after r18:

.. code-block:: text

   spare_g10_03_nand2x1 set PLACED and moved 0.054 um:
     FAIL 1386 of 1387 spares FIRM, not spare_g10_03_nand2x1 PLACED
     FAIL spare names, cells, places and status differ from the spare_signature property
   its input A moved from the row's TIELO net to spare_g10_hi1:
     FAIL 1 spare pins off their tie cells or driving a net, such as spare_g10_19_tiehix1/H drives spare_g10_hi1, which has other pins
   the cell removed:
     FAIL spare groups: 72 complete, 1 incomplete (spare_g10), 0 spares outside the naming
     FAIL 1386 spares, spare_count property 1387
     FAIL spare names, cells, places and status differ from the spare_signature property

Each run ended with ``spare check: N failed``. The Makefile target itself then
stopped before printing those lines, because its shell ends at the first
failing command; a later commit on main mends the target (the own checks of
``make signoff`` call the script in a recipe of their own and printed it in
r17 and r18). With the mended target, the faulty copies print their FAIL lines
and the target fails, and r18's own database passes.

Spare flip-flop on the clock tree
---------------------------------

``scripts/spare_clock_cost.tcl`` on r18's ``final.odb`` (placement estimate
at SS, late derates):

.. code-block:: text

   SPARE CLOCK COST distance to the leaf's nearest register: median 1.6 um, largest 36.6 um; leaf registers: median 9, largest 15
   SPARE CLOCK COST added arrival at the leaf's own registers: median 0.53 ps, largest 5.91 ps
   SPARE CLOCK COST new register less the leaf's latest register: median -0.0 ps, from -2.6 to +3.7 ps
   SPARE CLOCK COST core_clk register arrivals 282.4 to 360.8 ps before; with one spare connected, the earliest moved by +0.00 ps at most and the latest by +2.90 ps

Before and after
----------------

==========================================  ===============  ===============
Figure                                      r15 (1.1)        r18 (1.2)
==========================================  ===============  ===============
one uninterrupted ``make signoff``          yes              yes
sign-off verdict                            PASS             PASS
own checks                                  all passed       all passed
instances without taps, fill, macros        51,832           52,886 (1,387
                                                             spares)
standard-cell area                          7,575.1 um2      7,740.1 um2
                                                             (183.1 spares)
starting utilization (outline check)        50.22%           50.22%
cells and macros over the core area         53.02%           53.42%
setup SS, sign-off                          +3.2 ps          +4.7 ps
hold FF, sign-off                           +4.5 ps          +6.6 ps
hold SS, sign-off                           +16.9 ps         +20.4 ps
data transition at SS, worst                88.2 ps          86.0 ps
clock transition at SS, worst (own)         45.5 ps          45.1 ps
core_clk insertion at SS, extracted (own)   259.3 to 325.4   259.9 to 325.1
core_clk spread at SS, extracted (own)      66.1 ps          65.2 ps
clock layer share (own)                     90.9%            90.9%
hold buffers, tree and ECO                  1,571 and 125    1,081 and 271
static IR drop, VDD                         1.77%            1.91%
power at TT                                 101.2 mW         101.2 mW
run time, 14 threads                        155 min          106 min
==========================================  ===============  ===============

Cells and macros over the core area is (standard-cell area + 14,044.8 um2 of
macros) / 40,777.3 um2, from the areas above. r15 ran beside trial x16 for
its first hour, so the run times do not compare alone.

What the spares did
-------------------

No run isolates the spares: r16, r17 and r18 all carry them together with
the global placement stage and the tree stage's change (commits ad8fbd3 to
b60e27a), and none was made without them. So the change in the tree's hold
buffers (1,571 to 1,081) and in the ECO's (125 to 271) is not attributed to
the spares. What the runs do show is the spares' own share: 1,387 cells,
183.1 um2 and 0 of them SLVT, while the other cells' area fell from 7,575.1
to 7,557.0 um2. The VDD drop rose from 1.77% to 1.91% at the same point, a
clock-gate region buffer near (189.6, 46.2) um, by a cause not traced.

Margins
-------

Setup +4.7 ps at SS and hold +6.6 ps at FF stand above the floors of +3.0 and
+4.5 ps after the last reroute. Both came from the ECO: global route opened
at -36.5 ps setup, as in r15 (-34.4 ps), so the aim of reaching the route
with margin from placement and the tree was not met, and the ECO's first
round still opened 16.0 ps short. r17, with the same stages up to the
detailed route, ended at +9.3 ps: the reroutes spread the result by 4.6 ps on
one machine.

Not done
--------

- The route is not reached with margin; the ECO's two full reroutes give the
  margin, and their spread between r17 and r18 is 4.6 ps of setup.
- The final database keeps the ``dont_touch`` marks that the tree and ECO
  stages set on the spares and their tie nets.
- The spare clock cost is a placement estimate, not an extracted figure.
- The model check compares the models with the block at one operating point
  a port (the test top's BUFx4 and load), not at the tables' points on either
  side of it.
