r19: core reset flop, and the clock layer share over every trunk net
===================================================================

r19 is ``make signoff NUM_CORES=14 RECORD=1`` in a fresh clone of commit
868d16b with an empty build folder, started at 06:01. It carried two changes
since r18: the core reset's third flop, whose input clears ``hdr_ready`` and
``vrd_valid`` one edge ahead of the reset (6787e11), and one definition of
the clock trunk nets for the tree stage and the clock layer share (868d16b).
It was stopped by hand at 07:22 in the ECO stage's first round, because the
routed database already missed the clock layer share on the new definition
and its tree was far out of balance. It is not a release run.

Stages
------

.. code-block:: text

   cts.log     GATE TRUNK 164 clock gates on 28 taps in 8 regions, 27 on the region buffers
   cts.log     HOLD BUFFERS 856
   cts.log     TRUNKS 625 clock nets above the leaf buffers on rule clock_trunk
   cts.log     CLOCK core_clk 7286 pins, insertion 274.6 to 410.3 ps, spread 135.8 ps
   groute.log  SETUP SS 8.2 ps worst; HOLD SS 2.0 ps worst; HOLD FF -7.0 ps worst
   route.log   ROUTE DRC 0 violations, antenna 0 nets, 0 unrouted nets

Clock layer share
-----------------

The timing report's layer section was run by hand on ``route.odb`` (before
the ECO), with the report of 868d16b and with that of r18 (38343c6):

.. code-block:: text

   868d16b  FAIL func SS clock layers: 89.6% of 9930.6 um on M6 and M7 (at least 90%), 625 trunk nets, M2 157.6 um, M3 390.1 um, M4 291.7 um, M5 193.7 um, M6 4677.8 um, M7 4219.8 um
   38343c6  FAIL func SS clock layers: 89.8% of 8708.6 um on M6 and M7 (at least 90%), 585 trunk nets, M2 136.0 um, M3 319.1 um, M4 253.9 um, M5 175.3 um, M6 4137.7 um, M7 3686.6 um

The 40 nets that only the new definition counts are the gate-tap,
gate-region and gate-feed nets of the gate trunk. The gate-tap nets fare
worst: 115.0 of their 387.3 um lie below M6 (70.3% on M6 and M7), since
their 141 clock-gate pins stand a few microns apart. Both readings are below
90%, so this tree would also have missed on r18's definition.

Of the 1,033 um below M6, 703 um are pieces of 1 um or less at the 2,150
trunk pins (0.33 um a pin), and 330 um are longer runs: M2 15.0, M3 121.0,
M4 158.2 and M5 35.6 um. Of the 173 um of longer horizontal runs on M2 and
M4, 154 um lie within 0.6 um of an M6 VDD and VSS strap pair. The global
router's guides for those trunks ran on M6 along the pair (for example
``clknet_4_7__leaf_core_clk_regs`` at y 56.43 to 57.00 um, under the pair at
56.53 to 57.20 um), where the trunks' double spacing finds no track, and the
detailed router moved them to M4. 442 of the 1,527 cells with a pin on a
trunk net sat under a pair, so their pins could not go straight up to M6.

Two remedies were tried on r19's tree database, at global route only:

==========================================  ==================  ===================
Change                                      Setup SS at global  Trunk M6 guide runs
                                            route (ps)          along the pairs (um)
==========================================  ==================  ===================
none (r19)                                  +8.0                1,521
M6 closed along each pair, 0.57 um clear    -34.4               638
M6 closed along each pair, 1.14 um clear    -223.9              not counted
trunk cells legalized clear of the pairs    +4.6                564
==========================================  ==================  ===================

Closing M6 to the global router made the trunks detour and unbalanced the
tree, so commit 1361a3a takes the last row: after the tree's detailed
placement, the cells with a pin on a trunk net are legalized two M6 pitches
clear of the pairs with every other cell held. On r19's tree that moved them
1.7 um on average and 3.8 um at most.

Tree balance
------------

r18's tree stage ended at 78.5 ps of spread. r19's ended at 135.8 ps, with
the stage-1 capture registers of way 3 at 413 ps:

.. code-block:: text

   BALANCE 275.0 ps at u_queue.vrd_valid$_SDFF_PP0_ on clknet_leaf_121_core_clk_regs
   BALANCE 412.7 ps at u_stage1.g_capture\[3\].value\[12\]$_SDFF_PP0_ on clknet_4_5__leaf_u_stage1.g_capture\[3\].capture_clk

Their gate stood at (78.9, 108.3) um and reached the trunk through region
buffer 6 at (30.5, 106.7) um, behind two relays that the macros' load on
that region's feed had brought. The late-gate search runs before the macros
are hung on the tree, so it did not see the gate, and the balance rounds
raised the other branches towards it. Commit 0009055 runs the search again
after the macros (16 late gates found, 10 moved) and lets the balance run up
to 16 rounds, since the early leaves beside the root still rose by 17.5 ps
in the tenth. The tree stage alone, run by hand on r19's stitched database
with that commit's script, then ended at:

.. code-block:: text

   BALANCE round 12: 290.4 to 364.3 ps, 0 buffers added
   HOLD BUFFERS 1049
   TRUNK CELLS 1542, 444 under the M6 strap pairs moved clear, 0 left
   CLOCK core_clk 7286 pins, insertion 287.1 to 359.4 ps, spread 72.3 ps
   SETUP SS 16.1 ps worst, 0.0 ps total
   HOLD FF 3.0 ps worst, 0.0 ps total

Not run
-------

r19 ran no ECO to its end, no sign-off and no own check. The clock layer
figures above are from the routed database before the ECO stage, which
routes every signal wire again and may move trunk wire too.
