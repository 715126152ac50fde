r06: verdict queue ring, and the stage-1 hash off the input path
================================================================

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
key comes from a register. The bench passed on the change. Its placement is
run r07.

=========================  ==============  ==============
Figure                     r03 (old RTL)   r06 (ring)
=========================  ==============  ==============
placed cells               45,998          46,243
setup SS, placed           +3.4 ps         -61.7 ps
worst path                 hash            hash
hold FF, placed            -20.4 ps        -16.1 ps
=========================  ==============  ==============
