r03: placement at PROFILES 4
============================

The RTL of commit 0c593bb (``PROFILES`` 4) ran through the flow of commit
bc707f6: ORFS synthesis, then the project's floorplan, power grid, scan-flop
swap and placement stages on 8 threads, in 24 minutes.

=======================================  ===================================
Figure                                   Value
=======================================  ===================================
synthesized cells                        40,070 and 12 macros
die                                      246.24 x 164.16 um (1.5:1)
starting utilization                     50.47%
scan flops / synchronizer flops          7,336 / 10
placed cells                             45,998 (6,729 um2)
placed utilization                       54.2%
SLVT share of placed cells               4.1%
setup at SS, aged                        WNS +3.4 ps, TNS 0
hold at FF, fresh                        WNS -20.4 ps, TNS -1,167 ps
global-route overflow                    0 on M2 to M7
=======================================  ===================================

The three worst setup paths all start at the header pins or ``vrd_ready``::

    hdr_meta[5] -> u_stage1.hash_addr[9]           3.4 slack (MET)
    hdr_meta[8] -> u_stage1.hash_addr[27]          6.1 slack (MET)
    vrd_ready -> u_queue.g_entry[7].value[29]      9.2 slack (MET)

The stage-1 hash path arrives at 938.3 ps against 941.6 ps, after 400 ps of
input budget, a port buffer and nine cell levels (mask NAND, seven XOR levels
and the reset AND). The worst path between registers has 96 ps of slack
(``u_reg_core.cfg_addr`` into a configuration read mux), and the macro paths
have about 275 ps (into ``u_s2_way[3]``) and 303 ps (out of ``u_cnt_bank[0]``).

Hold fails only into the macro inputs, whose 50 ps hold requirement the short
paths from the counter's write-data register don't meet::

    u_counter.port_wdata[63] -> u_cnt_bank[3]/wd_in    -20.4 slack (VIOLATED)

Hold repair belongs to the stage after the clock tree, so it was not run here.

Global routing of the placed design (``make congestion``, not part of CI)::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      967310     224730   23.23%      0
    M3      1223907    245112   20.03%      0
    M4      939787     107277   11.42%      0
    M5      1131461    21710     1.92%      0
    M6      972754     113980   11.72%      0
    M7      684086     163       0.02%      0

The floorplan check (``make floorplan-check``) passed all ten of its items on
this database, and the flow check passed in both modes.

Not run or not met:

- No clock tree, routing or GDS, so there is no skew, insertion delay, clock
  layer share, IR drop or DRC figure yet.
- The scan chains are not stitched. Their scan-in pins are open, and the flow
  check excuses exactly those unconstrained endpoints.
- The hash path has only 3.4 ps of setup margin with ideal clocks, and the
  clock tree and routing will take some of it. Its reserve is the spare
  latency cycle.
- The counter pipeline was placed east of the counter banks, not in their
  channels as planned, and the crossbar took the channels. Nothing fails for it
  yet, and it is to be revisited with the clock tree.
