r02: first placements at PROFILES 8
===================================

The first two placements ran the flow through global placement at
``PROFILES`` 8, with the floorplan, grid, scan-flop swap and placement scripts
in the draft that became commit bc707f6. The first used the RTL of commit
1222da5, the second that of 9a67e99 (new hash polynomials).

========================  ============  ============
Figure                    1222da5       9a67e99
========================  ============  ============
placed cells              52,860        53,725
cell area (um2)           7,663         7,749
repair buffers            8,747         9,436
setup WNS at SS (ps)      -28.3         -24.0
setup TNS at SS (ps)      -313.7        -162.6
hold WNS at FF (ps)       -13.5         -14.0
========================  ============  ============

Every failing endpoint was a stage-1 hash register fed from the header pins::

    Startpoint: hdr_meta[102] (input port clocked by core_clk)
    Endpoint: u_stage1.hash_addr[31]$_SDFF_PN0_
                                 -29.7   slack (VIOLATED)

The path has the 400 ps input budget, a port buffer, the mask AND, a tree of
six or seven XOR levels and the reset AND in front of the flop, mostly in RVT.
The worst was within the 50 ps bar for this stage of the work, so no RTL change
was made for it. The reserve in the specification (the hash in a cycle of its
own, latency 13) stays unspent.

The repair added about 9,000 buffers for 3,800 slew violations, mostly on the
wide fanouts of the profile masks into the four ways and the metadata ring
pointer. These fed the size projection of r01.
