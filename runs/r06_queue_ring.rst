r06 to r08: verdict queue and stage-1 hash before RTL freeze
============================================================

Run r05 missed setup by 36.1 ps after global route on ``vrd_ready``, which
drove the enables of the shifting verdict queue's entry clock gates through
the pop logic. Commit dd406cb replaced the queue by a ring of 8 entries that
is written at the push pointer only, with a port register that holds a copy of
the head. ``vrd_ready`` now only selects between next-state values computed
without it, and the issue credits take the same late select. Bench, coverage
(100% of lines and branches with the one listed exclusion) and mutants passed
on that commit.

The RTL was synthesized and placed again from a clean build folder
(``make place NUM_CORES=4``). The queue paths left the report, but the
stage-1 hash, which had met setup by only 3.4 ps in r03, now missed:

.. code-block:: text

   FLOORPLAN cells 5439.9 um2, macros 14044.8 um2, die 246.240 x 164.160 um
   CELLS 46243 placed cells (taps and macros excluded), 6755.4 um2, SLVT 1289 (2.8%)
   SETUP SS -61.7 ps worst, -642.3 ps total
   HOLD FF -16.1 ps worst, -323.1 ps total

   Startpoint: hdr_meta[98] (input port clocked by core_clk)
   Endpoint: u_stage1.hash_addr[25]$_SDFF_PN0_
                         400.0  400.0 ^ input external delay
        1    0.9   15.7   65.9  605.8 v _63616_/Y (XNOR2x2_ASAP7_75t_R)
        ...  seven XOR levels ...
                               -61.7   slack (VIOLATED)

All ten worst paths start at ``hdr_meta`` pins and end at stage-1 hash
address registers. The path is the 570 ps input budget spent on input
buffers, the hash mask AND and seven XOR levels of the CRC-8.

Fix
---

The stage-1 key is now registered as the header is accepted (it already was,
for the compare), and the hash of that held key drives the macro address
pins through the address multiplexer before E1, with no address register of
its own. The hash then has a whole cycle instead of 570 ps, and latency stays
at 12 cycles, where the planned fallback (a hash cycle of its own) would have
used one of the two spare cycles. Stage 2 keeps its registered hash, whose
key comes from a register. The bench passed on the change.

r07 and r08
-----------

r07 placed the hash change with the ring's port register. The hash paths left
the report, and ``vrd_ready`` came back 32.0 ps short, into the port register
``u_queue.head``. Synthesis had folded the late select into the register's
reset and enable logic, six levels after ``vrd_ready``::

   Startpoint: vrd_ready (input port clocked by core_clk)
   Endpoint: u_queue.head[4]$_SDFFE_PN0P_
        4    4.6   28.7   23.3  672.7 v _59062_/Y (NAND2x2_ASAP7_75t_R)
        3    4.3   32.5   56.1  728.7 v _59066_/Y (OR2x2_ASAP7_75t_R)
       17   15.8   38.1   49.6  778.4 v place19927/Y (BUFx5_ASAP7_75t_L)
                               -32.0   slack (VIOLATED)

r08 drove the port from the ring's head through the read multiplexer. The
input paths met, and the output paths missed by 30.4 ps, from the read
pointer through its 352 loads and the 8:1 multiplexer to ``vrd_action``.

Commit bb82df4 puts a two-slot stage between the ring and the port. The ring
fills the slots alternately, a slot emptied at one edge is refilled at the next
at the earliest, and the port shows the head slot through a 2:1 multiplexer.
Every load enable and clock gate of the data then depends on registers and
the push only, and ``vrd_ready`` selects the head select, the two slot flags,
``vrd_valid`` and the credits. Latency stays at 12 cycles. Bench, coverage
and mutants passed on it, and it is placed in r09 on the frozen outline.

=========================  ==============  ==============  ==============  ==============
Figure                     r03 (old RTL)   r06             r07             r08
=========================  ==============  ==============  ==============  ==============
queue port                 shifting        ring, register  ring, register  ring, mux
stage-1 hash               at E0           at E0           held key        held key
placed cells               45,998          46,243          45,842          45,587
setup SS, placed (ps)      +3.4            -61.7           -32.0           -30.4
worst endpoint             hash register   hash register   ``head``        ``vrd_action``
hold FF, placed (ps)       -20.4           -16.1           -21.0           -20.3
=========================  ==============  ==============  ==============  ==============

Hold at placement is repaired after the clock tree and is not judged here.

