r16: first run with spare cells, stopped at the views
=====================================================

r16 is ``make signoff NUM_CORES=14 RECORD=1`` in a fresh clone of commit
202ce09 with an empty build folder, started at 14:14. It built every stage to
``final.odb`` (15:32) and stopped in the views of SS, so it has no sign-off
verdict and no own checks. Its build folder was lost with the machine before
the sign-off command, started on it by hand, had ended. The figures below are
the stage logs' lines as read during the run; no file of r16 is left to read
again.

Change since r15
----------------

- A global placement stage and a spare stage now come before placement
  (ad8fbd3, 202ce09). The spare stage places 73 two-row groups of 19 cells,
  with the prefix ``spare_``, fixed, their inputs on their row's TIELO and
  their outputs open, and every later stage checks that none moved, changed
  cell or lost a tie.
- Scan stitching, scan reordering and the checks that handle every flip-flop
  leave the spares out by their prefix and print how many (0ee6166).
- The tree stage no longer relays a leaf net, and the ECO stage ends a round
  on its own margins (4.0 ps setup at SS, 5.0 ps hold) or when a round stops
  gaining (2dce871).
- The views stage writes derated early and late timing models and checks them
  on a test top (1e0f1af).

Stages
------

.. code-block:: text

   spares.log  73 groups (53 on the lattice, 20 for coverage), 1,387 cells, 183.1 um2
   place.log   SETUP SS -6.7 ps, HOLD FF -14.0 ps (r15: the same)
   scan_stitch 146 spare flip-flops left out, as in scan_reorder
   cts.log     HOLD BUFFERS 1081 (r15: 1571)
   cts.log     CLOCK core_clk insertion 282.4 to 360.8 ps, spread 78.5 ps; reg_clk 110.0 to 119.7 ps
   cts.log     SETUP SS -3.2 ps, HOLD SS 13.0 ps, HOLD FF 3.2 ps
   groute.log  SETUP SS -36.5 ps, HOLD FF -2.4 ps
   route.log   ROUTE DRC 0 violations
   eco.log     ECO ROUND 0: 2 leaf buffers cloned, 0 relays, 459 changes; opened at 97 slew, setup SS -14.2 ps, hold SS 1.7 ps, hold FF -4.4 ps
   eco.log     ECO ROUND 1: 55 changes; 15 slew, setup SS 9.2 ps, hold SS 20.6 ps, hold FF 5.2 ps
   eco.log     ECO ROUND 2: 0 slew, setup SS 9.4 ps, hold SS 20.7 ps, hold FF 6.5 ps, clean

The tree stage put no relay on a leaf net, and the ECO stage took none away.
The tree's hold buffers fell from 1,571 to 1,081; r16 alone does not show
whether the spares, the tree stage's change or the new placement made that.

The stop
--------

The views of SS stopped at the view check:

.. code-block:: text

   FAIL netlist 52830 instances for the database's 52903

The 73 spare TIEHI cells drive nothing, their output had no net, and
``write_verilog`` leaves out an instance none of whose pins is on a net. The
netlist of the views therefore lacked them, while the abstract and the
database held them. Every other line of the SS view check passed. Commit
b60e27a gives each spare TIEHI a net of its own without a load
(``spare_gNN_hi<row>``), and the stage check and ``make spare-check`` accept
an open output only on such a net.

Spare check on the final database
---------------------------------

``make spare-check SPARE_ODB=...`` on r16's ``final.odb`` passed every line:
1,387 spares in 73 groups, 183.1 um2, 2.37% of the 7,740.2 um2 of standard
cells, all fixed, tied and open, and the farthest logic cell 20.8 um from a
group with a free flip-flop (``spare_g51``).
