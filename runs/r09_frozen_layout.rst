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
