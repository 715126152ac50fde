Narew-ACL integration notes
===========================

These notes are for the switch top that instantiates ``narew_acl``. The ports,
registers and the outcome of every race are in the interface note, and the
budgets and floorplan are derived in the specification. The block is not
signed off yet, so the figures below are those of the latest runs and may
still move.

Block outline and pins
----------------------

The block is one flat hard macro with 12 SRAMs inside. The outline is a
1.5:1 rectangle of 252.72 x 168.48 um (42,578.3 um2), frozen with the RTL at
commit bb82df4.

=================================  ==========  =====  ==========================================
Pins                               Edge        Layer  Position
=================================  ==========  =====  ==========================================
``hdr_*``                          south       M5     under the stage-1 ways, west half
``vrd_*``                          south       M5     between the header pins and the counter banks
``core_clk``, ``core_rst_n``       south       M5     centre
``reg_*``, ``reg_clk``, ``reg_irq`` north      M5     over the north-east corner
``scan_*``                         west        M4     lower west edge
=================================  ==========  =====  ==========================================

The header and verdict pins face the egress pipeline and the queue manager, so
the top should abut the block's south edge to them.

Routing and power
-----------------

- Signals of the block use M1 to M7. M8 and M9 carry the power grid, and the
  top connects its supply to the block's M9 straps.
- Every third M7 track across the outline, counted from the first M7 track at
  the west edge, is kept free of any shape for the top's feedthroughs. No shape
  of the block lies within 48 nm of such a track's centre line. The other M7
  tracks may carry the block's own wires.
- The static IR-drop limit of 2% is the block's own share, measured from its M9
  straps. The top's drop adds to it.
- Macro power is budgeted at 5 mW for each 256x128 and 3 mW for each 256x64
  SRAM.

Clocks, resets and modes
------------------------

- ``core_clk`` runs at 1.0 GHz in func and 100 MHz in shift. ``reg_clk`` runs
  at 100 MHz and is asynchronous to ``core_clk``. Every crossing inside the
  block is synchronized, and the top needs no timing relation between them.
- Both resets are asynchronous at the pins and synchronized inside. Each must
  be held for at least 4 cycles of its clock with that clock running. At power
  up both are asserted together.
- The port budgets are counted from the mean clock arrival at the block's
  registers: 400 ps in and 500 ps out on the header interface, 500 ps in and
  out on the verdict interface, 4.0 ns in and out on the register port. The
  top's drivers are modelled as ``BUFx4_ASAP7_75t_R`` with 4 fF loads.
- ``scan_en`` is held at 0 in func and at 1 in shift. Chains 0 to 6 shift on
  ``core_clk`` and chain 7 on ``reg_clk``. The chains invert, as ASAP7 scan
  flip-flops give only QN.

Bring-up
--------

After both resets, software waits for ``STATUS`` bit 0, then writes the hash
masks, the profile masks, the defaults and the class selects, and then the
rules. Rules are placed by software: ``model/placement.py`` holds the placement
routine with cuckoo moves that the tests use, and a rule may go only where the
interface note's Lookup section allows.

Hand-off views
--------------

``make views`` builds the views of the final database in ``build/flow/views/``
and ``build/flow/final.gds``:

=============================  ==============================================
File                           Contents
=============================  ==============================================
``final.gds``                  layout with the kit's cells merged, streamed
                               with the platform's layer map
``narew_acl.lef``              abstract, with the exact M7 shapes so that the
                               reserved tracks stay open
``narew_acl_SS.lib``,          timing models, one session a corner
``narew_acl_FF.lib``
``narew_acl.v``                netlist without physical cells
``narew_acl_SS.spef``,         parasitics extracted by OpenRCX
``narew_acl_FF.spef``
``narew_acl_SS.sdc``,          constraints as applied, without the port
``narew_acl_FF.sdc``           driving cell
=============================  ==============================================

The timing models carry no derate and no uncertainty. The top applies its own
5% OCV, the 4% aging derate at SS and its uncertainty to the block, as it does
to its own cells. The kit has one extraction rule file, so the two SPEF files
are equal and the corners differ only in Liberty. The models are written from
constraints without ``set_driving_cell``, because the model would otherwise
count the port driver into every arc.
