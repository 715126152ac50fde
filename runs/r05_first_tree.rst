r05: scan stitching, first clock tree and global route
======================================================

The stages after placement ran on a copy of the placed database of r03
(commit bc707f6 for the RTL and the stages up to placement) with the scripts
``flow/scan_stitch.tcl``, ``flow/cts.tcl`` and ``flow/groute.tcl``, on 5
threads, in ``build/flow2/``. They are not part of CI yet.

Scan stitching put the 7,336 scan flops into eight chains by location: chains
0 to 6 hold 1,029 or 1,030 core_clk flops each and chain 7 the 130 reg_clk
flops. The synchronizer flops stay plain and out of the chains. The shift
simulation of the stitched netlist (``make scan-sim``) shifted random data
through all eight chains for 2,076 edges::

    SCAN SHIFT PASS: 8 chains, 7336 flops, 126656 checks

The same run on the netlist after the tree passed, and a netlist with flops 10
and 20 of chain 0 swapped failed with 12 mismatches.

The tree uses LVT buffers, keeps the macro clock pins off the builder's own
tree and hangs them on leaf buffers of the register tree afterwards, gives the
514 nets above the leaf buffers double spacing on M6 and the M6 to M7 layer
range, and reads the constraints again with propagated clocks before setup and
hold repair. Three runs tried the leaf choice for the macros and the hold
margin:

======  =============================  =========  ============  ==============  ==================
Run     Macro leaf choice              Insertion  Spread (ps)   Hold buffers    Setup SS after GRT
                                       (ps)                                     (ps, WNS / TNS)
======  =============================  =========  ============  ==============  ==================
1       nearest leaf, +50 ps margin    257-469    212           6,262           -60.6 / -8,162
2       by predicted arrival           285-428    143           5,585           -35.9 / -3,358
3       as 2, no extra margin          285-428    143           4,445           -36.1 / -3,383
======  =============================  =========  ============  ==============  ==================

Figures of run 3:

=======================================  ===================================
Figure                                   Value
=======================================  ===================================
core_clk insertion at SS                 285.4 to 428.4 ps (limit 350)
core_clk spread over flops and macros    143.0 ps (limit 80)
reg_clk insertion and spread             102.7 to 106.9 ps, 4.2 ps
setup at SS after the tree and repair    +0.2 ps, TNS 0
hold after repair                        +17.1 ps at SS, +4.9 ps at FF
cells, taps and macros excluded          52,489 (1,222 clock buffers)
hold buffers                             4,445
global-route overflow                    0 on M1 to M7
setup at SS after global route           -36.1 ps, TNS -3,383 ps
hold after global route                  +16.2 ps at SS, +1.1 ps at FF
=======================================  ===================================

The worst setup paths after global route run from ``vrd_ready`` into the
enables of the verdict queue's clock gates::

    Startpoint: vrd_ready (input port clocked by core_clk)
    Endpoint: u_queue.g_entry[2].u_gate.u_icg
                          338.1  338.1   clock network delay (propagated)
                          219.8 1219.8   clock network delay (propagated)
                                 -36.1   slack (VIOLATED)

The input budget counts from the mean arrival (338 ps), while the gate's clock
pin sees the clock about 120 ps earlier, so the 500 ps budget leaves the
enable logic almost nothing. The tree balances gated and free branches
coarsely, and the same early gates set most of the 143 ps spread. The fixes for
the next run are to drive the queue entries by load enables instead of clock
gates on a ``vrd_ready`` path, and a balancing pass after the tree.

Size check for DR-11: 52,489 cells after the tree and hold repair against the
55,498 projected in r01, with 4,445 hold buffers against the 9,000 allowed.
``PROFILES`` is already at the lowest accepted setting, so it stays at 4.

Not run: detailed routing, GDS, the flow and floorplan checks on these
databases, shift-mode timing on its own, and the clock layer share on routed
wires. On global-route guides 65.8% of the trunk length lies on M6 and M7, but
guides count via stacks on the lower layers, so this is not the 90% figure.
