r14x: clock leaf trial on r14
=============================

r14 missed two clock limits that only the project's own checks measure: one
register clock pin at 56.6 ps at SS against 50 ps, and a core_clk spread of
87.7 ps against 80 ps (run record r14). This trial applied the fix for both to
r14's ECO result, outside the flow, and ran the rest of ``make signoff`` on
it. It is not a clean run and not a release. The fix now stands in the ECO
stage's first round (commit 41c7984), which no clean run has taken yet.

The fix
-------

Both misses sit at the leaves of the tree and show only on the routed wires.
The far registers of a leaf net with a clock pin over 48 ps at SS, more than
30 um from the leaf buffer, and the registers behind a relay buffer, move to a
clone of the leaf buffer above them. The clone is placed at their centre and
fed from that buffer's input, so they keep their number of stages. On r14 this
gave three clones:

.. code-block:: text

   A clkbuf_eco_0 BUFx16f_ASAP7_75t_L from clknet_0_u_stage2.g_pmask\[3\].g_profile.g_word\[2\].u_gate.gated_clk for 1 loads
   A clkbuf_eco_1 BUFx16f_ASAP7_75t_L from clknet_0_op_clk for 7 loads of clknet_1_1__leaf_op_clk
   B clkbuf_eco_2 BUFx24_ASAP7_75t_L from clknet_2_2_0_u_stage2.g_key_stable.key_clk for 4 loads of clknet_relay_1 (latest 346.8 ps)

The relay buffer left without loads was removed. The clones were legalized
with every other cell locked, and the nine changed nets were routed again
incrementally, with the rest of r14's wires kept: 0 markers after 13 minutes
on 14 threads.

A first attempt made the clones before the incremental global route was
opened, so the net of ``clkbuf_eco_1`` got no guide and stayed unrouted. The
own timing report took it as an ideal net and passed. The views stage stopped
on it, and both own scripts now fail on such a net (commit 75e4758). Its
figures are not used here. The ECO stage of 41c7984 makes the clones inside
the incremental global route.

Results
-------

``make signoff NUM_CORES=14`` in a copy of r14's clone, with the trial
database as the ECO stage's result, ran finish, views, GDS, sign-off and the
own checks of c0f367e. The own timing report and clock check were then run
again from commit 75e4758, whose timing report has the functional-mode fix.

==============================  ===================  ===================
Figure                          r14                  r14x
==============================  ===================  ===================
sign-off verdict                SIGNOFF PASS         SIGNOFF PASS (28)
setup, func SS aged             +0.6 ps              +0.5 ps
hold, func FF fresh             +4.6 ps              +0.4 ps
hold, func SS aged              +16.5 ps             +14.7 ps
core_clk at SS, extracted       259.1 to 346.8 ps    259.1 to 329.3 ps
core_clk spread (limit 80 ps)   87.7 ps              70.2 ps
clock pins over 50 ps at SS     1, 56.6 ps           1, 58.6 ps
clock pins over 50 ps at FF     0, 48.6 ps           1, 53.4 ps
clock layer share               90.8%                90.5%
static IR drop, VDD             1.77%                1.77%
==============================  ===================  ===================

The spread is met and the far register's pin is mended, but the relay's
clone now misses the transition limit at its own input,
``clkbuf_eco_2/A``: the leaf buffer's driver above, a BUFx12f, drives the
clone 73 um away on the trunk rule and a BUFx24 input besides its two near
loads. Hold at FF fell to +0.4 ps, because the trial changed the clock after
the ECO's hold repair. In the flow the clones come first in the round, so the
round's hold repair sees them.

A second version made each clone a BUFx12f and sized the buffer feeding it
one step up (the relay's feed to a BUFx16f), on the same r14 ECO result and
with the same incremental route. It read 60.7 ps at ``clkbuf_eco_2/A`` at SS
(57.3 ps at FF), a spread of 69.2 ps and -2.3 ps of hold at FF on two
endpoints, so it was not taken. The 73 um of trunk wire to the clone sets the
transition, not the driver's size.

So the trial met one of the two limits. A clone fed from far above a leaf
needs its own feed stage, which adds back the delay that the relay added, so
the next attempt should balance the branch instead, by the same stage on its
siblings or by a leaf closer to the registers. The ECO stage of main carries
the first version, which no clean run has taken yet.
