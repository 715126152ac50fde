r04: the project's own checks on bad inputs
===========================================

Each check that the project writes was run once on a deliberately bad input,
to see it fail. The bad inputs were copies under ``build/``, never committed.

===========================  ===========================================  ==============================================
Check                        Bad input                                    Result
===========================  ===========================================  ==============================================
four-state reset run         ``acl_issue.sv`` with the reset of the       ``hdr_ready=x`` from the first checked cycle,
(``make reset-sim``)         issue phase flop replaced by a hold          ``RESET4 FAIL: watchdog``, exit 1
floorplan check              settings copy with one unparsable line       stops on ``cannot read`` with the line number
floorplan check              settings copy with a 12 um channel and M8    ``FAIL settings match the targets``
                             as top signal layer
floorplan check              placed database with way 1 mirrored and      4 of 10 items fail: macro rows, halos, pin
                             overlapping, rows in a halo, ``reg_irq`` on  sides, M7 reservation
                             the south edge, a supply shape on a
                             reserved M7 track
floorplan check              missing database                             fails on the missing input
flow check                   SDC copy naming ``vrd_result`` and a false   ``FAIL func: 'get_ports vrd_result' matches
                             path that covers nothing                     nothing``, ``covers no path``
flow check                   first placed database of r02                 failed on about 22,900 unconnected supply
                                                                          pins, a fault of the flow since fixed
model tests                  a corrupted verdict line; the tie rule       2 and 3 tests fail
                             turned to favour the higher way
testbench ID check           bench built with PROFILES 8 against the      ``BENCH FAIL ... PROFILES is 4 in the design
                             RTL's 4                                      but 8 in the testbench``
===========================  ===========================================  ==============================================

The reset run was repeated with the committed RTL afterwards and printed
``RESET4 PASS``. The floorplan and flow checks pass on the database of r03.

Checks of the layout after placement
------------------------------------

The checks written for the later stages were run the same way, on copies under
``build/`` of the r05 and r09 databases. Each also fails on a missing
database.

===========================  ===========================================  ==============================================
Check                        Bad input                                    Result
===========================  ===========================================  ==============================================
clock insertion and spread   stitched database before the tree            ``FAIL core_clk ... spread 3130.4 ps``, exit 1
(``clock_tree_check.sh``)
clock insertion and spread   r05 tree run with limits tightened to 50 ps  ``FAIL core_clk ... spread 55.8 ps``, exit 1
                             and 300 ps by environment
SLVT share                   placed database with 62% of the cells        ``FAIL SLVT 28711 of 45998 standard cells,
(``check_slvt.tcl``)         swapped to SLVT                              62.42% against at most 28%``, exit 1
SLVT share                   a cell with no threshold suffix              ``FAIL 1 standard cells have no ASAP7
                                                                          threshold suffix``
outline and utilization      starting utilization property of 0.55, a     ``FAIL starting utilization 55.00%``,
(``check_outline.tcl``)      die stretched to 1.6:1, an expected die      ``FAIL die aspect ratio 1.6000``,
                             area of 40,000 um2, an area of ``forty``     ``FAIL die area ... expected 40000``,
                                                                          ``FAIL DIE_AREA_UM2 'forty' is not an area``
M7 reservation on wires      global-routed database with one M7 wire      ``OFFENDER wire m7_probe on reserved track
(``check_m7_routed.tcl``)    added on reserved track 3000                 3000``, ``FAIL 1 M7 shapes on reserved
                                                                          tracks``, exit 1
M7 reservation on wires      the reserved phase shifted by one            the VSS straps listed as offenders, exit 1
hand-off views               a copy of the views script without           ``FAIL .../narew_acl_FF.sdc was not written or
(``flow/views.tcl``)         ``write_sdc``; a database with a 1 um M7     is empty``; ``FAIL M7 rectangle ... lies
                             obstruction                                  within 0.048 um of the reserved track``
scan shift simulation        stitched r05 netlist with flops 10 and 20    12 mismatches, ``SCAN SHIFT FAIL`` (r05)
                             of chain 0 swapped
===========================  ===========================================  ==============================================

The M7 check also fails on a database that has no signal wire on M7, so it
cannot pass on a layout that was never routed.

The hand-over timing report
---------------------------

``scripts/timing_report.sh`` was run the same way, after its shift session was
changed to hold ``scan_en`` on the scan flip-flops' SE pins (commit of this
section), on r13's final database and its own SS and FF extractions.

===========================  ===========================================  ==============================================
Check                        Bad input                                    Result
===========================  ===========================================  ==============================================
timing report                missing database                             ``FAIL missing database``, exit 1
(``timing_report.sh``)
timing report                sign-off configuration copy without the      ``FAIL mode shift missing from ...``, exit 1
                             shift mode
timing report, one session   shift constraints copy that holds the scan   ``FAIL shift FF``, the constraints set a case
(``timing_report.tcl``)      enable as ``set_case_analysis 1 scan_en``    analysis on ``scan_en`` in a form the report
                                                                          does not copy, exit 1
===========================  ===========================================  ==============================================

Both scripts also took a driver without parasitics on a net without wire as a
port that drives nothing, until a trial database with a clock net of seven
loads left unrouted passed the timing report as an ideal net. They now fail
on a net with loads and no wire. On that database the timing report printed
``FAIL func SS: 1 drivers of routed nets or of nets with loads and no wire
without parasitics, such as clkbuf_eco_1/Y`` and the clock check ``FAIL 1
drivers of routed nets or of nets with loads and no wire``, both with exit 1.
On r14's final database both ran through, with the same figures as before.

On the unchanged shift constraints the same session printed ``PASS shift FF
hold: worst +2.3 ps``, the figure that sign-off gave for r13, where the earlier
session, with ``scan_en`` left free, had read -3.2 ps.
