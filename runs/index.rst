Narew-ACL runs
==============

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with the aged late derates, placement parasitics and ideal
clocks, and hold at FF with fresh derates, until a clock tree exists. After
the tree it uses propagated clocks and global-route parasitics, and the
figures of r10, r12 to r15, r17, r18, r20 and r21 come from the sign-off run on extracted
parasitics. DRC for those runs is the router's marker count. Cells
exclude taps, fill and macros. Area is standard-cell area. A dash marks a
figure that the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - PROFILES
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_size_projection`
     - 9a67e99
     - 4, 8, 12
     - synthesis
     - 40,070 / 44,734 / 50,550
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5,185 / 5,849 / 6,610
   * - :doc:`r02_place_profiles8`
     - 1222da5
     - 8
     - placement
     - 52,860
     - -28.3
     - -313.7
     - -13.5
     - \-
     - \-
     - 7,663
   * - :doc:`r02_place_profiles8`
     - 9a67e99
     - 8
     - placement
     - 53,725
     - -24.0
     - -162.6
     - -14.0
     - \-
     - \-
     - 7,749
   * - :doc:`r03_place_profiles4`
     - bc707f6
     - 4
     - global route
     - 45,998
     - +3.4
     - 0
     - -20.4
     - 0
     - \-
     - 6,729
   * - :doc:`r05_first_tree`
     - bc707f6
     - 4
     - global route (clock tree)
     - 52,489
     - -36.1
     - -3,383
     - +1.1
     - 0
     - \-
     - \-
   * - :doc:`r06_queue_ring`
     - dd406cb
     - 4
     - placement
     - 46,243
     - -61.7
     - -642.3
     - -16.1
     - \-
     - \-
     - 6,755
   * - :doc:`r06_queue_ring` (r07)
     - dd406cb and the hash of 8b0b27d
     - 4
     - placement
     - 45,842
     - -32.0
     - -908.0
     - -21.0
     - \-
     - \-
     - 6,729
   * - :doc:`r06_queue_ring` (r08)
     - 8b0b27d
     - 4
     - placement
     - 45,587
     - -30.4
     - -155.4
     - -20.3
     - \-
     - \-
     - 6,683
   * - :doc:`r09_frozen_layout` (r09)
     - 9c5f991
     - 4
     - global route (clock tree)
     - 54,317
     - -20.4
     - -208.5
     - -7.3
     - 0
     - \-
     - \-
   * - :doc:`r09_frozen_layout` (r10)
     - e3a0b12
     - 4
     - GDS and sign-off
     - 51,873
     - +11.8
     - 0
     - -4.5
     - 0
     - 4,813
     - 7,468
   * - :doc:`r11_spread_placement` (r11)
     - 9b78400
     - 4
     - scan stitching (stopped at the padding check)
     - 47,414
     - +48.5
     - 0
     - -14.0
     - \-
     - \-
     - 6,919
   * - :doc:`r11_spread_placement` (r12)
     - 3130880, ECO and finish of 37a8af0
     - 4
     - GDS and sign-off, from a clean checkout
     - 53,424
     - +11.7
     - 0
     - +4.5
     - 0
     - 0
     - 7,652
   * - :doc:`r13_closure` (r13)
     - 7aa9bdc, ECO and after of d749fcf
     - 4
     - GDS, views and sign-off, resumed once in the ECO stage
     - 51,410
     - +3.7
     - 0
     - +2.3
     - 0
     - 0
     - 7,546
   * - :doc:`r14_release` (r14)
     - c0f367e
     - 4
     - GDS, views and sign-off in one uninterrupted run (release 1.0)
     - 51,835
     - +0.6
     - 0
     - +4.6
     - 0
     - 0
     - 7,575
   * - :doc:`r14x_clock_leaves` (r14x)
     - c0f367e with a clock trial on r14's ECO result
     - 4
     - sign-off and own checks, not a clean run
     - 51,837
     - +0.5
     - 0
     - +0.4
     - 0
     - 0
     - 7,576
   * - :doc:`r15_signed_off` (r15)
     - d2305ed
     - 4
     - GDS, views and sign-off in one uninterrupted run, every own check
       passing (release 1.1)
     - 51,832
     - +3.2
     - 0
     - +4.5
     - 0
     - 0
     - 7,575
   * - :doc:`r16_spares_first` (r16)
     - 202ce09
     - 4
     - final database with 73 spare groups; stopped in the views (73 spare
       TIEHI cells missing from the netlist)
     - \-
     - +9.4 (ECO's own)
     - 0
     - +6.5 (ECO's own)
     - 0
     - 0
     - 7,740
   * - :doc:`r17_own_checks_on_spares` (r17)
     - b60e27a
     - 4
     - GDS, views and SIGNOFF PASS in one run; the timing report and clock
       check failed on the spares' open outputs
     - 52,887
     - +9.3
     - 0
     - +6.5
     - 0
     - 0
     - 7,739
   * - :doc:`r18_release_1_2` (r18)
     - 5dc259b
     - 4
     - GDS, views and sign-off in one uninterrupted run with spare cells,
       every own check passing (release 1.2)
     - 52,886
     - +4.7
     - 0
     - +6.6
     - 0
     - 0
     - 7,740
   * - :doc:`r19_reset_flop_trunk_share` (r19)
     - 868d16b
     - 4
     - detailed route; stopped in the ECO stage, clock layer share 89.6% over
       every trunk net and tree spread 135.8 ps
     - 52,124
     - +8.2
     - 0
     - -7.0
     - 0
     - 0
     - 7,666
   * - :doc:`r20_release_1_3` (r20)
     - 0009055
     - 4
     - GDS, views and sign-off in one uninterrupted run, every own check
       passing (release 1.3)
     - 52,738
     - +10.0
     - 0
     - +4.7
     - 0
     - 0
     - 7,726
   * - :doc:`r21_release_1_3_rebuild` (r21)
     - 0009055
     - 4
     - GDS, views and sign-off in one uninterrupted run, every own check
       passing; release 1.3 built again for the hand-off views and the
       integration notes
     - 52,756
     - +18.3
     - 0
     - +4.8
     - 0
     - 0
     - 7,728

The record :doc:`r04_own_checks` shows each of the project's own checks
failing once on a bad input.

CI was run once on a clean clone of commit 23bb65c with an empty
HOME, as `.ci/run` runs it: all seven steps passed in 29 minutes (function
checks 185 s, model tests 4 s, reset run 2 s, flow through placement 1,123 s,
flow checks 258 s, ``signoff --early`` 97 s, floorplan check 47 s). That is
over the aim of 20 minutes, mostly for synthesis and timing-driven placement.

A second run on commit fd14470, with coverage added to the function checks,
passed all seven steps in 23 minutes (function checks 201 s, flow 843 s).

A third run, on a clean clone of commit dd46d5a (frozen RTL and outline,
powerup bench run added), passed all seven steps in 27 minutes (function
checks 207 s, flow 1,031 s, flow checks 279 s, ``signoff --early`` 97 s).

A fourth run, on a clean clone of commit 3130880 (spread placement) with
``NUM_CORES=4`` while r12 ran beside it, passed all seven steps in 30 minutes
(function checks 357 s, flow 1,031 s, flow checks 222 s, ``signoff --early``
125 s). A fifth run, on a clean clone of commit c7a7dd6 after r12 was
recorded, passed all seven steps in 25 minutes (function checks 201 s, flow
914 s, flow checks 235 s, ``signoff --early`` 95 s).

A sixth run, on a clean clone of commit 860e789 (function checks beside the
flow, ``NUM_CORES=8`` split four and four, while r13 routed beside it),
passed all seven steps in 1,280 s (function checks 322 s beside the flow,
flow 1,126 s, flow checks 154 s, ``signoff --early`` 149 s, floorplan check
62 s). The same script on a clone of 0e0272b with ten threads in all took
1,242 s, against 1,488 s for the steps in sequence.

A seventh run, on a clean clone of commit f194649 (after r14 was recorded)
with an empty HOME and ``.ci/run``'s 15 threads, passed all seven steps in
756 s (function checks 186 s beside the flow, flow 660 s, flow checks 96 s,
``signoff --early`` 77 s, floorplan check 34 s), within the aim of 20
minutes.
An eighth run, on a clean clone of commit d4a5af9, passed all seven steps in
801 s (flow 706 s).
A ninth run, on a clean clone of commit f7358e5 (after r15 was recorded),
passed all seven steps in 872 s (function checks 194 s beside the flow, flow
779 s, flow checks 93 s, ``signoff --early`` 66 s, floorplan check 32 s).
A tenth run, on a clean clone of commit 6b5dc6b (spare cells in the flow,
after r18), with an empty HOME and ``.ci/run``'s 15 threads on an otherwise
idle machine, passed all seven steps in 447 s (function checks 112 s beside
the flow, flow 391 s, flow checks 54 s, ``signoff --early`` 34 s, floorplan
check 15 s).
An eleventh run, on a clean clone of commit 7053811 (release documents of
1.2), passed all seven steps in 488 s (function checks 128 s, flow 429 s,
flow checks 59 s, ``signoff --early`` 38 s, floorplan check 16 s).
A twelfth run, on a clean clone of commit 2e7fe31 (the mended
``make spare-check`` target), passed all seven steps in 516 s.
