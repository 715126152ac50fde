r01: size projection and the choice of PROFILES
===============================================

We synthesized the RTL of commit 9a67e99 with the project's ORFS settings at
``PROFILES`` 4, 8 and 12 (``VERILOG_TOP_PARAMS``), to measure the cost of one
mask profile as the specification's Size section asks.

===========  ============  =================  ==========================
PROFILES     Cells         Cell area (um2)    Source
===========  ============  =================  ==========================
4            40,070        5,185              synth_stat.txt
8            44,734        5,849              synth_stat.txt
12           50,550        6,610              synth_stat.txt
===========  ============  =================  ==========================

Cells exclude the 12 macros. One profile costs (50,550 - 40,070) / 8 = 1,310
cells at synthesis. The compare array grows with every profile on all four
ways of both stages, and so do the profile registers.

The placement of the same RTL at 8 (run r02) gave 53,725 placed cells, 1.20
times the synthesized count, mostly buffers from the slew repair. Adding the
allowances of the specification for the later instances (7,000 macro-input
hold buffers, 2,000 shift-mode hold buffers and 500 clock-tree buffers):

===========  ===============  ===================  ====================
PROFILES     Placed           Projected final      Basis
===========  ===============  ===================  ====================
8            53,725           63,225               measured, r02
4            about 47,430     about 56,930         8 minus 4 x 1,310 x 1.20
4            45,998           55,498               measured, r03
===========  ===============  ===================  ====================

Even the smallest accepted setting projects above 50,000, so ``PROFILES`` is
4, the setting nearest the target within 4 to 12. The default in
``rtl/narew_acl.sv`` was changed in commit 0c593bb, and the bench and the
model's workload case follow it.

Open: the allowances are the specification's estimates. The first full run
(clock tree, hold repair in both modes, routing) checks them, and the choice is
corrected once if the routed count is off.
