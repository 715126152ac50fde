r17: SIGNOFF PASS with spare cells, two own scripts failed on them
==================================================================

r17 is ``make signoff NUM_CORES=14 RECORD=1`` in a fresh clone of commit
b60e27a with an empty build folder, started at 16:39 and ended at 18:18
(99 minutes). It built every stage, the GDS and the views with their model
check, gave SIGNOFF PASS, and then failed the own checks: the timing report
and the clock check stopped on the spare cells' open outputs. It is therefore
not a release run; r18 repeats it on the mended scripts.

Change since r16
----------------

Commit b60e27a gives each spare TIEHI an output net of its own, so that the
views' netlist keeps the 73 cells that r16's lacked. The views of both
corners now passed every line of the view check, including ``netlist 52899
instances for the database's 52899 without taps and fillers``.

Stages
------

Up to the detailed route the stage figures equal r16's (same place and
spare databases by MD5 sum, same tree and global-route lines):

.. code-block:: text

   cts.log     HOLD BUFFERS 1081
   cts.log     CLOCK core_clk 7285 pins, insertion 282.4 to 360.8 ps, spread 78.5 ps
   groute.log  SETUP SS -36.5 ps worst; HOLD FF -2.4 ps worst
   route.log   ROUTE DRC 0 violations, antenna 0 nets, 0 unrouted nets
   eco.log     ECO ROUND 0: 1 leaf buffers cloned for far registers, 0 registers taken from relays, 0 relays removed, 0 leaf buffers moved
   eco.log     ECO ROUND 0: 115 slew, setup SS -15.4 ps, hold SS 1.9 ps, hold FF -4.8 ps, 459 changes
   eco.log     ECO ROUND 1: 7 slew, setup SS 9.4 ps, hold SS 20.0 ps, hold FF 4.8 ps, 49 changes
   eco.log     ECO ROUND 2: 0 slew, setup SS 9.3 ps, hold SS 20.6 ps, hold FF 6.5 ps, 0 changes

Sign-off
--------

``SIGNOFF PASS narew_acl: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``: setup +9.3 ps at SS and hold +6.5 ps at
FF, both between registers, static drop 1.90% on VDD. What it reported on
the spares:

- equivalence, clocks and the register count (``size``) count 7,409
  registers, as in r15: the 146 spare flip-flops, with tied clocks and open
  outputs, are not among them, and 0 register clock pins lack a clock;
- ``constrained``: 0 unconstrained endpoints in both modes;
- ``structure``: no unlisted constant output, undriven net or unread input;
- ``lvs``: 0 opens among 53,344 nets, 0 shorts, and 0 cells that differ
  between the GDS and the database;
- ``placement``: 52,887 placed cells, the spares among them;
- ``power``: the spares' leakage is inside the 1.64 mW of leakage; their
  share was not reported apart.

Own checks
----------

.. code-block:: text

   FAIL func SS: 1168 drivers of routed nets or of nets with loads and no wire without parasitics, such as spare_g00_01_sdfhx1/QN, spare_g00_02_icgx1/GCLK, ...
   timing report: 21 checks, 21 failed, reports in build/report
   FAIL 1168 drivers of routed nets or of nets with loads and no wire, and 0 partly without parasitics, such as spare_g00_01_sdfhx1/QN, ...

The 1,168 pins are the open outputs of the 73 groups (16 a group), which have
no net. Both scripts took a driver without a net for a routed net without
parasitics. Commit 5dc259b passes a driver without a net only on a spare and
counts it on the TIMING and CLOCK CHECK lines; any other stays a failure. Run
on r17's final database from a clone of 5dc259b, the timing report passed 21
of 21 checks (setup +9.3 ps at SS, hold +6.5 ps at FF, data transition
84.2 ps, clock transition 48.1 ps, clock layer share 90.8%) and the clock
check passed both clocks (core_clk 259.9 to 325.2 ps, spread 65.4 ps).

The other own checks passed in r17 itself: SLVT (4.79% with spares, 4.92%
without), outline, the spare check (2.37%, 20.8 um), the M7 reservation, the
four-state reset run and the scan shift simulation (8 chains, 7,399 flops,
127,745 checks). ``make integration-figures`` then stopped on the same open
outputs and on the spares' tied clock pins, mended in a later commit.
