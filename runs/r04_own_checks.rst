r04: the project's own checks on bad inputs
===========================================

Each check that the project writes was run once on a deliberately bad input,
to see it fail. The bad inputs were copies under ``build/``, never committed.

===========================  ===========================================  ==============================================
Check                        Bad input                                    Result
===========================  ===========================================  ==============================================
four-state reset run         ``acl_issue.sv`` with the reset of the issue  ``hdr_ready=x`` from the first checked cycle,
(``make reset-sim``)         phase flop replaced by a hold                 ``RESET4 FAIL: watchdog``, exit 1
floorplan check              settings copy with one unparsable line        stops on ``cannot read`` with the line number
floorplan check              settings copy with a 12 um channel and M8    ``FAIL settings match the targets``
                             as top signal layer
floorplan check              placed database with way 1 mirrored and      4 of 10 items fail: macro rows, halos, pin
                             overlapping, rows in a halo, ``reg_irq`` on  sides, M7 reservation
                             the south edge, a supply shape on a reserved
                             M7 track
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
