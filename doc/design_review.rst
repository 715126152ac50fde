Narew-ACL design review
=======================

This table holds every fault found by working concrete cases through the plan,
with its severity, the fix taken in the specification and the testbench run or
check that covers it. Rows DR-1 to DR-13 come from the first reading of the
plan against the requirements, and rows R2-1 to R2-3 from a second reading of
the reset and error-injection parts. A fault is serious where the block would
give a wrong verdict, count or register result, or could not meet a target,
and moderate where it fails only in a corner case or costs size or margin.

The last column names the runs that covered each row, from the run table and
records in ``runs/``. CI is the check set of every landing (bench, coverage
and mutants on the RTL, the model tests, the four-state reset run, and the
flow through placement with its flow and floorplan checks), run nine times on
clean clones as the run table gives and passed each time. r10, r12, r13, r14
and r15 are the full runs to GDS, whose sign-off ran every bench run on the RTL
and on the synthesized and final netlists, with the project's own checks on
the final layout. Every row is covered by at least one run, so no row is open.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 26 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Runs
   * - DR-1
     - All four ways were read at one bucket address. Of 1,024 random
       5-tuples, 256 buckets of four hold only about 824, and the first
       overflow comes far earlier.
     - serious
     - A CRC-8 polynomial and address for each way, and cuckoo placement by
       software, which fills to about 97%.
     - model placement test, bench run workload on tables that it places
     - CI, r10, r12, r13, r14, r15
   * - DR-2
     - One hash mask per stage. A single wildcard rule narrows the mask to the
       bits that all rules keep, and the rules of one label or protocol then
       fall in one bucket, where only four fit.
     - serious
     - A hash mask for each way, narrow only on the way that takes the
       wildcard-heavy rules.
     - bench run mixed
     - CI, r10, r12, r13, r14, r15
   * - DR-3
     - The register inputs went straight to core_clk flip-flops, so the 4.0 ns
       input budget ended in the other clock domain. It could not be met
       (about -3.1 ns) and may not be excepted.
     - serious
     - The inputs are captured in reg_clk flip-flops at the north edge, and
       the registered request is synchronized.
     - sign-off checks sdc, constrained, crossings and setup at the
       register inputs (+5,839 ps at SS in r12); the bench changes the bus
       as soon as ``reg_req`` falls
     - CI (bench), r09 (crossings only), r10, r12, r13, r14, r15
   * - DR-4
     - A core reset during the acknowledge cleared done and the read data
       while the reg_clk side was still capturing them. A read was
       acknowledged with zero or changing data.
     - serious
     - Done and the read-data hold register are cleared only while the
       synchronized request is low, and no access starts before
       initialization ends.
     - bench run core_reset
     - CI, r10, r12, r13, r14, r15
   * - DR-5
     - A reg_clk reset of under about 2.5 cycles during a counter command let
       the core acknowledge the next request with the earlier command's
       result, and the new command was never done.
     - moderate
     - The core records a request that fell during a command and raises no
       done for it. Each reset lasts at least 4 cycles of its clock.
     - bench run reg_reset, with resets of 4 and 5 cycles; a shorter reset
       is excluded by the interface note and not simulated
     - CI, r10, r12, r13, r14, r15
   * - DR-6
     - The interrupt synchronizer sampled a combinational OR of status bits,
       which can glitch low when one bit clears as another sets.
     - moderate
     - The OR is registered in a core_clk flip-flop ahead of the
       synchronizer.
     - sign-off check crossings, bench run errors
     - CI (bench), r09 (crossings only), r10, r12, r13, r14, r15
   * - DR-7
     - With synchronous resets, gated groups saw no clock edge during reset.
       Configuration survived a core reset, and the power-up hash masks were
       unknown, which made the first read address unknown and corrupted a whole
       macro.
     - moderate
     - The synchronized reset is ORed into every clock-gate enable.
     - four-state reset simulation (shown failing on a bad input in r04),
       bench run core_reset
     - CI, r10, r12, r13, r14, r15
   * - DR-8
     - The kit's SRAM model ORs each write into the old word. In simulation
       the init sequencer left unknown tables, and a rule could not be
       deleted.
     - moderate
     - The project's macro model writes the word as given and is named as the
       model for every simulation.
     - four-state reset simulation, bench runs regtraffic and regmap
     - CI, r10, r12, r13, r14, r15
   * - DR-9
     - A forced issue skip for every counter operation delayed later headers
       by two cycles each, and at full rate the time from offer to verdict
       passed 14 cycles.
     - moderate
     - A counter operation takes an idle issue cycle and forces a skip only
       after 16 issue cycles. Latency counts from acceptance.
     - bench run workload (latency figure with counter polling, 12 cycles
       and 500 Mpps in r12)
     - CI, r10, r12, r13, r14, r15
   * - DR-10
     - Packet and byte counts were read by two operations about 100 ns apart,
       with a separate clear. A busy rule lost hits and returned counts that
       did not belong together.
     - moderate
     - One operation copies all 57 bits to a holding register and can clear
       the word in the same slot.
     - bench run bypass
     - CI, r10, r12, r13, r14, r15
   * - DR-11
     - ``PROFILES`` was to be set from the first placement, which leaves out
       about 9,500 instances added later (hold buffers at the macro inputs and
       in shift, clock tree), 19% of the target.
     - moderate
     - The placed count is projected with those allowances, the cost of a
       profile is measured at 4 and 12, and the first full run checks the
       projection before RTL freeze.
     - syntheses at 4, 8 and 12 and placements at 8 and 4, which set
       PROFILES to 4; checked after the tree and hold repair (52,489 in
       r05, 51,873 in r10, against 55,498 projected), PROFILES stays 4;
       53,424 on the final layout of r12, 51,410 in r13, 51,835 in r14 and 51,832 in r15
     - r01, r02, r03, r05, r10, r12, r13, r14, r15
   * - DR-12
     - The north row with the counter banks as a 2 x 2 block beside it fit the
       width only with 2 um halos, not with the default 10 um.
     - moderate
     - The counter banks form a south row of two facing pairs. Halos and
       channels are fixed before RTL freeze.
     - floorplan check (``make floorplan-check``, shown failing on a bad
       input in r04), sign-off checks macros and placement on the frozen
       outline
     - CI, r03, r09 (floorplan check), r10, r12, r13, r14, r15
   * - DR-13
     - A non-default rule on the M7 clock trunks cannot sit between reserved
       tracks, since every usable track is one pitch from a reserved one, and
       power vias on neighbouring tracks break its spacing.
     - moderate
     - Double spacing on M6 only, default width on free M7 tracks, and no
       power via on the trunks' track groups.
     - M7 check on the routed layouts (no shape near a reserved track,
       shown failing on a bad input in r04) and the floorplan check's M7
       item on the placed design. The trunk rule is on the 537 nets above
       the leaf buffers in r12, 527 in r13 and 533 in r14 and r15. The clock layer
       share is 90.5% in r12, 91.2% in r13, 90.8% in r14 and 90.9% in r15, with little
       margin, and was missed at 87.8% in r10
     - CI (placed design), r10, r12, r13, r14, r15
   * - R2-1
     - A reg_clk reset while the core was performing a table command cleared
       the payload flip-flops. The core read the address from them and
       finished the access at another address.
     - serious
     - The payload flip-flops have no reset and load only for a new request.
       The core works from its copy, taken when it sees the synchronized
       request rise.
     - bench run reg_reset
     - CI, r10, r12, r13, r14, r15
   * - R2-2
     - A core reset cleared the request synchronizer. The core saw the request
       low, cleared done and the read data under the fix of DR-4, and a read
       that had finished returned zeros.
     - serious
     - The request synchronizer is not reset by ``core_rst_n``.
     - bench run core_reset
     - CI, r10, r12, r13, r14, r15
   * - R2-3
     - A raw counter write had no defined slot. Landing beside a hit of the
       same counter, its injected error could be replaced by the bypass and
       write-back of that hit with a valid count, and never be seen.
     - moderate
     - Raw counter writes travel down the pipeline as counter operations. The
       raw word replaces the read word at R+1, is decoded and logged at R+2,
       and is written unchanged at R+5.
     - bench runs errors and bypass
     - CI, r10, r12, r13, r14, r15
