Narew-ACL specification
=======================

Narew-ACL is the egress ACL lookup of a 16-port automotive Ethernet switch.
Each packet header passes two hashed, masked lookups in sequence. Stage 1
matches the IPv4 5-tuple and returns a 12-bit label. The label's class picks
ten metadata bytes, and stage 2 matches those bytes with the label and returns
a 24-bit action. A stage-2 hit also adds the packet and its bytes to the
counters of the rule that hit. The block is one flat level, ``narew_acl``, on
ASAP7 at 1.0 GHz, closed at the slow corner with aging for a 15-year
automotive mission profile.

RTL status: frozen at commit bb82df4 (section RTL freeze). Layout status: see the
README's targets table, which names the run of every figure.

Ports, register map, commands, the ordering of requests and the outcome of
each reset are fixed in the interface note (*Narew-ACL interface*). This
document gives the design behind them, its floorplan and clocking, and the
derivation of its sizes and margins. Faults found in the plan and their fixes
are listed in *Narew-ACL design review* under the names DR-1 to DR-13 and
R2-1 to R2-3.

Rate and capacity
-----------------

The switch has four 25G and twelve 10G ports, 220 Gb/s in all. A minimum frame
occupies 84 bytes of line time (64 bytes of frame, 8 of preamble and 12 of
inter-frame gap), which is 672 bits, so the ports deliver at most
220 Gb/s / 672 b = 327 Mpps. This one block holds the egress rules of all
ports.

We accept one header every two core_clk cycles, which gives 500 Mpps at
1.0 GHz, about 1.5 times the product's rate. The two-cycle rhythm comes from
the single-ported macros. Each macro is read once per header and has the
other edge of the pair free for table commands and initialization, so table
maintenance costs no lookup slot. One header per cycle would leave no such
edge. Throughput does not depend on ``PROFILES``.

Each stage holds 1,024 rules in four ways of 256 entries. The hit counters
hold one word for each stage-2 rule.

Keys and hashing
----------------

The metadata layout is given in the interface note (section Metadata layout).
The stage-1 key is the 5-tuple in bytes 0 to 12, 104 bits. The stage-2 key is
the label followed by the ten bytes that the label's class selects, 92 bits.
Both keys are formed in the same pass, with no recirculation.

Each way is read at a separate address, the CRC-8 of the key under that way's
hash mask, and each way has a different polynomial (interface note, section
Lookup). This answers two faults of a single address for all ways (DR-1, DR-2):

- With one address for all four ways, a stage is 256 buckets of four
  entries. Random keys load a bucket like a Poisson variable of mean 4, and a
  bucket of four then keeps 3.22 rules on average. Only about 824 of 1,024
  rules can be placed, and the first overflow comes far earlier. With an
  address per way, each rule has four candidate entries, and software moves
  rules between ways (cuckoo insertion) to make room. Placement with four
  choices of one entry each is expected to fill to about 97%, some 1,000 of
  1,024 rules, before it fails. The reference model carries the same placement routine,
  and its placement test reports the fill that we reach.
- The polynomials must differ. A CRC is linear in its input, so for a fixed
  key length a different initial value only XORs one constant into every
  address. Two ways with the same polynomial and mask would group the keys in
  the same way, and rules that collide in one would collide in the other.
- Each polynomial is primitive and has an odd number of terms. A polynomial
  with an even number of terms has x + 1 as a factor, so the parity of every
  address it gives equals the parity of the hashed key bits. Three of the
  first choices (0x07, 0x2F and 0x9B) had that factor, which tied the parity
  of their addresses together under equal masks. With 0x1D, 0x2B, 0x4D and
  0x87 the model's workload placement with eight profiles went from 982 to
  1,000 of 1,024 rules in stage 1 and from 998 to 999 in stage 2 (model
  placement test, commits f6567bc and 9a67e99).
- A rule can be found only in a way whose hash ignores the bits that the
  rule masks out, so ``HMASK[w]`` must lie within the rule's profile mask.
  With one hash mask per stage, a single wildcard rule shrinks the mask to the
  bits that all rules keep, and the rules of one label or protocol then share
  a bucket. With a mask per way, software keeps wide masks on some ways and
  gives a narrow mask to the way that takes the wildcard-heavy rules.

Software places the rules, and the block does not check placement.

Compare, priority and defaults
------------------------------

The hit condition is stated in the interface note (section Lookup). We
compare each way's rule with the key under every profile mask and then pick,
for each way, the result of the rule's profile index. The profile select
comes after the wide AND-reduce and stays off the path from the macro into the
compare. This is also why ``PROFILES`` sets the size. One profile costs
4 x (104 + 92) = 784 masked bit compares over both stages, plus 196 mask
flip-flops. A profile index at or above ``PROFILES`` never hits.

Among the hits of the four ways the highest priority (6 bits) wins, and equal
priorities go to the lower way. On a miss, stage 1 returns the default label
of the header's egress port and stage 2 the default action of the label's
class, from 16 registers each. A stage-1 miss still runs stage 2, with the
default label as its label. One parameterized match module serves both
stages.

Rule and counter words
----------------------

Both stages store a 128-bit rule word whose fields fill it completely,
104 + 4 + 6 + 12 + 1 + 1 bits in stage 1 and 92 + 4 + 6 + 24 + 1 + 1 bits in
stage 2. The parity bit makes the XOR of the word zero. Field positions are
in the interface note (section Rule word).

The counter word holds a 25-bit packet count and a 32-bit byte count, both
saturating, which is 57 data bits. An extended Hamming code over 57 data bits
needs six check bits (2^6 - 1 = 63 positions) and one overall parity bit,
which gives the 64-bit word laid out in the interface note (section Counter
word).

The count widths set how often software must read a busy counter. A rule that
takes all headers at the product's 327 Mpps fills its packet count after
2^25 / 327 Mpps = 103 ms, and its byte count at 220 Gb/s after
2^32 B / 27.5 GB/s = 156 ms. Software therefore reads and clears busy
counters at intervals well below 100 ms. A sweep of all 1,024 counters takes a
command and two reads each, well under a millisecond of register traffic.

Pipeline
--------

A header is accepted only at an issue edge. Issue edges alternate with free
edges from the end of the core reset, and the pipeline does not stall. The
edges of a header are numbered from its acceptance at E0.

=====  ==================================================================
Edge   Work
=====  ==================================================================
E0     header accepted, stage-1 key registered
E1     four stage-1 addresses hashed from the held key, stage-1 ways read
E2     read words registered beside the macros
E3     masked compare of four ways under all profiles, select by each
       rule's profile, parity check
E4     priority resolve, label or default label registered
E5     class lookup, ten byte selects registered
E6     crossbar, 92-bit stage-2 key registered
E7     four stage-2 addresses hashed and registered
E8     stage-2 ways read
E9     read words registered
E10    compare, hit way and address registered
E11    resolve, action or default written into the verdict queue
E12    verdict accepted when ``vrd_ready`` is high
=====  ==================================================================

Every E0 falls on an issue edge, which we count as even, so stage-1 macros
are read only on odd edges (E1) and stage-2 macros only on even edges (E8).
Each macro has the other edge free. Rule commands from the register port use
these free edges.

Latency is counted from the edge at which a header is accepted to the edge
at which its verdict is accepted, with ``vrd_ready`` high. It is 12 cycles
against the specification's limit of 14, which the egress scheduler reserves.
The two spare cycles are the reserve for timing fixes, and both are unused.

The metadata waits for the crossbar in a small ring, written at E0 and read at
E6, instead of a shift pipeline of 256-bit registers. Frame length and tag
travel with the header to the counter input and the verdict queue.

The verdict queue has 8 entries, and ``hdr_ready`` is high only when a free
entry is left for each header in flight and one more. ``hdr_ready`` is
registered, so it is decided one edge ahead. At that edge the headers
accepted in the previous 12 cycles are still in flight, at most six, and the
next header needs a seventh entry. At a latency of 14, seven are in flight and
the next needs the eighth. Eight entries therefore keep the full rate with
``vrd_ready`` high across the whole reserve, and beyond that they absorb
backpressure.

The queue is a ring of 8 entries, written at the push pointer only, and the
verdict port reads the head entry through the read multiplexer. ``vrd_ready``
arrives late, so it only selects between next-state values that are computed
without it: the read pointer, the count, ``vrd_valid`` and the issue credits.
The verdict data is therefore defined only while ``vrd_valid`` is high. The
first layout (r05) used a shifting queue whose entry clock gates took their
enables from ``vrd_ready``, and it missed setup by 36 ps on that input. A
port register loaded from the ring (r07) still left ``vrd_ready`` 32 ps short,
because synthesis folded the late select into the register's enable logic.

Counters
--------

A stage-2 hit registers its bank (the hit way), address and frame length for
the counter pipeline at E11. It reads its bank at the next odd edge, which we
call R (E13 of the header), and writes the word back at R+5 (E18).

=====  ===================================================================
Edge   Work
=====  ===================================================================
R      bank read at the hit's address
R+1    read word registered
R+2    SEC-DED decode, corrected counts registered
R+3    bypass: address match, select, both increments, result registered
R+4    SEC-DED encode, write word registered
R+5    write
=====  ===================================================================

Banks are read on odd edges and written on even edges, and reads and writes
of different operations do not meet on one edge.

Operations reach the counter pipeline at least two cycles apart. An operation
that reads at R follows two others that read at R-2 and R-4 and write at R+3
and R+1, after its read, while the one before them wrote at R-1. The
bypass stage therefore compares the operation's bank and address with the
results of the two previous operations, takes the newest match or else the
corrected read, and adds one packet and the frame length with saturation.
This loop of address match, select and both increments is one cycle by
architecture and cannot be pipelined. It is one of the critical paths, and
its logic is placed in the counter channels beside the banks.

Counter operations
~~~~~~~~~~~~~~~~~~

A counter read, read and clear, or raw write from the register port needs a
pipeline slot. Any odd edge of a bank may carry a hit's read and any even
edge a write-back, so no spare edge exists. A counter operation takes the next
issue cycle in which ``hdr_valid`` is low. If none comes within 16 issue
cycles, the issue stage holds ``hdr_ready`` low for one issue cycle to make one
(DR-9). The operation then travels down the pipeline in that slot and enters
the counter pipeline where a hit of a header accepted in that slot would. The
bypass thus orders it with the hits around it, as the interface note requires
(section Ordering).

The cost is small. A register access takes about eight reg_clk cycles, or 40
issue cycles, so even back-to-back counter commands at full offered load take
at most one issue cycle in 40, leaving 487 Mpps. At the product's rate about a
third of the issue cycles are idle, and a command seldom waits. Latency counts
from acceptance, so a skipped issue cycle delays the next acceptance but not
the latency of any header.

A read and a read and clear copy the whole 57-bit result of the bypass stage
into a holding register, from which ``CNT_PKT`` and ``CNT_BYTE`` are read. The
counts then include all hits ahead of the slot. A read writes the corrected
word back, and a read and clear writes a zero word in the same slot, so no hit
is lost or counted twice (DR-10).

A raw counter write travels in a slot like the others (R2-3). At R+1 its raw
word replaces the word read from the bank. The raw word is decoded at R+2 like
any read, so an injected error is logged when it is written. The bypass stage
takes the decoded counts as the operation's result and ignores earlier
matches, and R+5 writes the raw word unchanged. A hit that follows within the
counter pipeline takes the decoded counts and writes a correct word. A later
hit reads the raw word from the bank and decodes it again.

Errors and error injection
--------------------------

Each rule word read by a lookup has its parity checked, whether it is valid
or not, because a flipped valid bit is itself an error. A word with bad parity
never hits. The error is logged with its stage, way and address, and the
lowest way is logged when several ways fail in one lookup. Logging, status
and interrupt enables follow the interface note (section Register map).

A counter word is decoded at R+2 of each counter operation. A single-bit
error is corrected, the corrected counts are used, and the word is written
back correct at R+5. A double-bit error restarts the counts from zero. Both
are logged with bank and address and can raise the interrupt.

Software injects errors with raw writes, which supply the parity or check bits
as given. A rule raw write uses the stage's free edge like any rule write, and
a later lookup of that entry shows the parity error. A counter raw write takes
the slot described above. These are the test paths of both safety mechanisms
in the testbench and in the product.

Initialization
--------------

After ``core_rst_n`` is released, the init sequencer writes all 256 addresses
of all twelve macros in parallel, one address a cycle, in 256 cycles. No
lookup runs then, so it uses both edges of each cycle. Each entry gets the all-zero word,
which is an invalid rule with correct parity and a counter with zero counts
and correct check bits. The testbench's macro model can start from seeded
arbitrary content (``+ram_seed``), so that the powerup run sees any entry that
initialization misses. ``hdr_ready`` stays low, register accesses wait, and
``STATUS`` bit 0 rises when the sequencer is done.

No macro entry is read before it is written, and no address or write
enable is unknown while chip enable is high. No RTL assertion checks either
rule. The macro model sets the whole array to X on an unknown address or
write enable with chip enable high, so such an access to a rule macro shows
as an unknown verdict in the four-state reset simulation, which also requires
every control output known after reset. That run does not read the counter
banks, and a read before a write is caught only by the powerup testbench run
with random macro content.

The kit's simulation model of the macros ORs each write into the old word
(DR-8). The project has a model of both macros with the kit's module and
pin names. It writes the word as given, returns the old word on a write cycle
as the kit's model does, drives an unknown output after a cycle with chip
enable low, and sets the whole array to X on an unknown address or write
enable.
It is named as the macros' model in the sign-off configuration and is used by
all simulations of the project.

Register port and clock domains
-------------------------------

The block has two clocks, each from its port. There is no divided or
generated clock.

============  ==============  ============  ==========================================
Clock         Func            Shift         Logic
============  ==============  ============  ==========================================
core_clk      1.0 GHz         100 MHz       pipeline, tables, counters, configuration,
                                            command engine
reg_clk       100 MHz, async  100 MHz       register port capture, payload,
                                            acknowledge, read data, interrupt output
============  ==============  ============  ==========================================

The register port is the four-phase handshake of the interface note. On the
reg_clk side, ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are
first captured in reg_clk flip-flops at the north edge, where the 4.0 ns
budget ends (DR-3). A new request is taken when the captured request is high,
no request is outstanding and the returned done level is low. The bridge then
loads the payload flip-flops (``pay_we``, ``pay_addr``, ``pay_wdata``) and
raises ``req_level``. The payload flip-flops have no reset and load only for a
new request (R2-1). When the synchronized done rises, the bridge loads
``reg_rdata`` from the core's read-data hold register and raises ``reg_ack``.
It drops ``req_level`` when the host drops ``reg_req``, and drops ``reg_ack``
once done has fallen again.

On the core side, ``req_level`` passes through a two-flop synchronizer that
has no reset (R2-2). The core starts an access when the synchronized request
is high, no access is taken for it yet, initialization is done, the command
engine is idle and ``done_level`` is low. At that edge it copies the payload
into core flip-flops, and it works only from this copy. A configuration
access uses a registered internal bus, and each unit holds the registers
that it uses. A write takes effect in one cycle, and a read returns the OR of the
units' registered read data two cycles after the address. Rule commands go to
the stage's table port and use its free edges. Counter commands go to the
issue stage as described above. The core raises ``done_level`` when the access
is complete, so a ``CMD`` write is acknowledged only after its command has
finished, with ``rdata_hold`` loaded for a read.

``done_level`` and ``rdata_hold`` are cleared only while the synchronized
request is low (DR-4). If the request falls while a command is still running,
the core records it, finishes the command and raises no done for it (DR-5).
The access counts as taken from its start until the synchronized request
falls.

The interrupt is the OR of the enabled status bits, registered in a core_clk
flip-flop (``irq_level``, DR-6). It passes a two-flop reg_clk synchronizer and
then a reg_clk flip-flop with reset that drives ``reg_irq``. The synchronizer
has no reset, and ``reg_irq`` must be low during a reg_clk reset.

Crossing margins
~~~~~~~~~~~~~~~~

The signals that cross between the domains (``req_level``, ``pay_*``,
``done_level``, ``rdata_hold``, ``irq_level``) and both reset inputs are
bounded by a maximum delay of 1.0 ns, with no hold check. The payload and
``req_level`` leave their flip-flops at the same reg_clk edge. The core copies
the payload at the edge after its second synchronizer stage shows the request,
which is the third core_clk edge after that reg_clk edge at the earliest (one
edge into each stage, then the copy). That is at least 2 ns later and leaves
at least 1 ns over the bound. ``rdata_hold`` is stable while done is high and
is sampled at least one reg_clk cycle, 10 ns, after done rises.

Resets
------

Each reset is asynchronous at its port and passes a two-flop reset
synchronizer in its domain, which gives a synchronous active-high reset. The
core reset has one more flip-flop after its synchronizer. The synchronizer's
output, which the reset takes one edge later, also clears ``hdr_ready`` and
``vrd_valid``, so neither is high at an edge at which the core reset is
active. Every flip-flop resets synchronously, because the kit's scan
flip-flops have no asynchronous reset. The exceptions are the synchronizer
stages, the core reset's flip-flop after them and the payload flip-flops of
the reg_clk side, which have no reset. The synchronized
reset is ORed into every clock-gate enable, so gated groups see the reset edge
(DR-7). Each reset is held for at least 4 cycles of its clock with the clock
running. At power-up both resets are asserted together, with both clocks
running, so that all synchronizers hold a defined level before
initialization ends.

No port accepts a transfer while the logic behind it is in reset. The
outcomes seen at the ports are those of the interface note (section Resets).
The mechanisms behind them follow.

Core reset alone
~~~~~~~~~~~~~~~~

- The issue stage, pipeline, verdict queue, counter pipeline, configuration
  registers, ``IRQ_STAT``, ``IRQ_EN``, logs and command engine are reset.
  ``hdr_ready`` and ``vrd_valid`` go low, and verdicts in flight are lost.
- After release the init sequencer rewrites all tables and counters.
  ``hdr_ready`` stays low until it is done.
- The request synchronizer is not reset by ``core_rst_n`` (R2-2), so the core
  sees the true request level throughout. A read whose done has risen keeps
  ``done_level`` and ``rdata_hold`` until the request falls, so it finishes
  with its data.
- An access that the core had started but not completed is dropped by the
  reset. Its request is still high and done is low, so after initialization
  the core takes it again from a fresh copy of the payload, which the reg_clk
  side still holds, and acknowledges it then.
- No new access starts before initialization ends.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- The reg_clk flip-flops other than the payload and the synchronizer stages
  are reset. ``reg_ack``, ``reg_rdata`` and ``reg_irq`` go low, and
  ``req_level`` falls. Requests are ignored while the reset lasts.
- The payload flip-flops keep their values, and the core works from its own
  copy, so an access that the core has started completes as requested
  (R2-1).
- The core sees the request fall. A command still running completes without a
  done (DR-5), and a done already high falls.
- After the reset, a new access is taken only when the returned done level is
  low, so it is acknowledged with its own result, even when it starts in the
  first cycle after the reset ends. If the core is still busy with the earlier
  command, the new access waits for it.
- Core traffic, tables, configuration and status are not affected.

Clocks and clock gating
-----------------------

core_clk feeds one tree. Clock gates (``acl_clock_gate``, the kit's ICG with
its test enable on ``scan_en``) enable the pipeline stage groups, the macro
capture registers and each group of configuration registers. The macros'
clock pins hang on leaf buffers of the register tree rather than on a tree of
their own, and so stay balanced with the flip-flops that talk to them.

Flip-flops and clock buffers are LVT, the first threshold named to the flow,
because insertion delay with RVT clock buffers is expected to exceed the
limit. Skew is at most 80 ps and insertion delay at most 350 ps at SS, over
every flip-flop and macro clock pin of the domain. Clock nets have a maximum
transition of 50 ps at SS. Trunk nets above the leaf buffers route on M6 and
M7, with at least 90% of their wire length there. A trunk net is a clock net
whose every load is a buffer, an inverter or a clock gate, so the nets that
feed the clock gates and the clock port nets count. The layer rules for the
trunks are given under Floorplan. Cells with a pin on a trunk net are placed
clear of the rows of the M6 power strap pairs, where a trunk with its double
spacing finds no M6 track. reg_clk has a small tree under the same rules.

The port budgets count from the mean clock arrival at the registers. The
insertion delay therefore costs the ports nothing, but the spread of the
port registers around the mean does, and they are kept close to it.

Test
----

The block has full scan on 8 chains and two modes.

======  ========  ========  =========  ================================
Mode    core_clk  reg_clk   scan_en    Port budgets
======  ========  ========  =========  ================================
func    1.0 GHz   100 MHz   held at 0  as in Timing budgets
shift   100 MHz   100 MHz   held at 1  4.0 ns in and out on every port
======  ========  ========  =========  ================================

- Chains 0 to 6 hold the core_clk flip-flops, in balanced lengths, and chain 7
  the reg_clk flip-flops, so no chain changes clock and no lockup latch is
  needed.
- The stages of the data and reset synchronizers stay out of the chains, and
  no chain ends on one.
- ASAP7 scan flip-flops give only QN, so each chain inverts its data as its
  length gives (interface note, section Test). Plain flip-flops are mapped
  to cells that have a scan twin and are then swapped for scan flip-flops.
- Clock gates pass the clock while ``scan_en`` is 1, so gated groups shift.
- Scan ports sit on the west edge on M4. Chains are stitched by location to
  keep shift paths short, and shift hold is repaired against the 10 ps hold
  uncertainty.
- Once the clock tree is built, each chain is stitched again leaf by leaf, with
  the same members, ports and length, so that a link joins two flip-flops on
  different leaf clock nets only where one leaf's group ends. Links across
  leaves need hold buffers wherever the two leaves' arrivals differ. The tree
  stage writes the final order to ``scan_chains_cts.txt``.

Power grid
----------

- M8 and M9 carry power over the whole block, and the switch top connects on
  M9.
- M5 and M6 straps bring it down. M5 straps cross the macros and reach their
  VDD and VSS pins on M4. M1 and M2 rails feed the cells.
- M7 carries one-track VDD and VSS straps on free tracks only, because a
  wider strap cannot keep its distance from both neighbouring reserved tracks
  (see Floorplan). Via stacks from M6 to M8 land on M7 only between
  reserved tracks and outside the clock trunks' track groups (DR-13).
- Macro power is budgeted at 5 mW for each 256x128 and 3 mW for each 256x64
  macro, 8 x 5 + 4 x 3 = 52 mW, about 74 mA at the nominal 0.7 V before any
  logic. The logic's power comes from the workload's activity and will be
  measured at sign-off.
- The static drop is at most 2% on each rail (VDD and VSS) at the workload's
  power, with the grid fed at the block's M9 pins. This is the block's own
  share. The drop of the top above the M9 pins adds to it and belongs to the
  top's budget.
- Strap pitch and width are set in the flow settings (power grid).

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, sized for 50% starting
utilization of cells and macros together. It was fixed at RTL freeze from the
cells after synthesis, scan and the clock tree. The first estimate was:

- cells 7,500 um2,
- macros 8 x 16.72 x 84 + 4 x 16.72 x 42 = 11,236 + 2,809 = 14,045 um2,
- core area (7,500 + 14,045) / 0.5 = 43,090 um2,
- width sqrt(1.5 x 43,090) = 254.2 um and height 169.5 um, so about
  254 x 170 um.

At RTL freeze (commit bb82df4) the synthesized logic with its scan-enable
buffers took 3,325.3 um2 and the 7,399 scan flops 2,696.9 um2 (scan stage of
r09), and the clock tree of r05 took 413.1 um2. The tree of the frozen RTL
did not exist yet, and its flop count differs from r05's by under 1%. With
the 14,044.8 um2 of macros, the core needs 40,960 um2 at 50%. Whole rows of
2.16 um and the 1.5:1 ratio give a core of 248.40 x 164.16 um inside a
2.16 um margin, a die of 252.72 x 168.48 um (42,578.3 um2) and a starting
utilization of 50.22%. The floorplan settings hold this outline, and
``scripts/outline_from_run.tcl`` recomputes it from a clock tree stage.

Two 84 um macros stacked would need 168 um of the 170 um height, leaving no
room for halos or logic. The 256x128 macros therefore form one row along the
north edge, and the 42 um counter banks a short row along the south edge
(DR-12). The macros have all their pins on one side on M4, the west side in
R0 and the east side when mirrored. Within a stage, way 0 (mirrored) and way 1
(R0) face one 15 um channel between them, and ways 2 and 3 face a second. The
backs of neighbouring macros abut, with no gap, and so do stage-1 way 3 and
stage-2 way 0. Bank ``w`` sits under stage-2 way ``w``, whose hits it counts,
so the banks form the same two facing pairs. Positions are die coordinates of
the corners, and the core spans x 2.16 to 250.56 and y 2.16 to 166.32.

==============  ==================  =====================================
Region          x (um)              Contents
==============  ==================  =====================================
north row       2.16 to 195.92      ``u_s1_way[0..3]`` (x 2.16 to 99.04),
                                    then ``u_s2_way[0..3]`` (x 99.04 to
                                    195.92), y 82.32 to 166.32
north-east      195.92 to 250.56    register block, y 82.32 to 166.32
south row       99.04 to 195.92     ``u_cnt_bank[0..3]`` as two facing
                                    pairs, y 2.16 to 44.16
channels        15 um each          capture registers and compare logic of
                                    each pair, counter pipeline beside
                                    the banks
core band       2.16 to 250.56      hash, resolve, crossbar, issue,
                                    verdict queue, below the north row
==============  ==================  =====================================

The north row is 8 x 16.72 + 4 x 15 = 193.8 um wide, which leaves 54.6 um at
the north-east corner for the register block. The counter row is
4 x 16.72 + 2 x 15 = 96.9 um wide and takes exactly the stage-2 ways' x range,
which leaves the south edge west of x 99.04 free for the header and verdict
pins, and 54.6 um east of the banks. The band below the north row is 38.2 um
high above the counter row and 80.2 um elsewhere. The macros leave 26,732 um2
of the 40,777 um2 core for cells. Halo and channel widths are fixed in
the floorplan script before the outline is frozen, and the first placement
checks the fill of the channels.

Pins
~~~~

The table gives the pin plan as the floorplan script places it. The placed
positions of a run are in *Narew-ACL integration notes*, section Outline and
pins.

======  ===============================================  ====  =====  ====================
Edge    Ports                                            Pins  Layer  Place (x or y, um)
======  ===============================================  ====  =====  ====================
south   ``hdr_*``                                        280   M5     x 4.1 to 83.6, under
                                                                      the stage-1 ways
south   ``vrd_*``                                        46    M5     x 83.9 to 97.0, after
                                                                      the header pins,
                                                                      west of the counter
                                                                      row
south   ``core_clk``, ``core_rst_n``                     2     M5     x 125.9 and 126.9, the
                                                                      centre, between banks
                                                                      0 and 1
north   ``reg_*`` (with ``reg_clk``, ``reg_rst_n``,      86    M5     x 197.9 to 248.6, over
        ``reg_irq``)                                                  the register block
west    ``scan_en``, ``scan_in``, ``scan_out``           17    M4     y 4.1 to 78.3, below
                                                                      the north row
======  ===============================================  ====  =====  ====================

The header and verdict pins share the stretch from 2 um inside the core's
west edge to 2 um short of the stage-2 ways at one even step, which gives one
pin per 0.285 um, about every sixth M5 track.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only. Every third M7
track across the outline stays empty for the top's feedthroughs, counted from
the first M7 track at the west edge. M7 runs north to south at a 64 nm pitch,
so about 3,970 tracks cross the 254 um width and about 1,320 are reserved. No
signal, clock or power shape lies within 48 nm of a reserved track's centre
line (half the 32 nm M7 width plus the 32 nm M7 spacing). A default-width wire
on a neighbouring track, 64 nm away, has its edge at 48 nm and just clears
it, and nothing wider does. Usable M7 is two thirds of its tracks.

The clock trunks follow from this (DR-13). On M6 they take a double-spacing
rule. On M7 they run at default width on free tracks, because every usable
track is one pitch from a reserved one and a wider rule cannot fit there. No
power via lands on the trunks' M7 track groups. The trunks compete with the
crossbar and the macro buses for M6 and M7, so congestion is judged at global
route before any detailed route.

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) with aging and checked for hold aged
at SS and fresh at FF (0.77 V, 0 C). The late derate at SS is 1.05 x 1.04 =
1.092 on cells (5% OCV and 4% aging) and 1.10 x 1.04 = 1.144 on the macros,
which have only a typical view and carry 10% in place of 5%.

=================  =============  ==============  =============
Corner             Cells          Macros          Nets
                   late / early   late / early    late / early
=================  =============  ==============  =============
SS, aged           1.092 / 0.95   1.144 / 0.90    1.05 / 0.95
FF, fresh          1.05 / 0.95    1.10 / 0.90     1.05 / 0.95
=================  =============  ==============  =============

Setup and hold are checked in both modes at both corners.

================================  ==============================================
Item                              Limit
================================  ==============================================
core_clk period                   1.0 ns in func, 10 ns in shift
reg_clk period                    10 ns
uncertainty                       30 ps setup, 10 ps hold, every clock and mode
maximum transition                90 ps on data nets, 50 ps on clock nets, at SS
clock skew                        80 ps
clock insertion delay             350 ps
clock trunks on M6 and M7         at least 90% of their wire length
SLVT cells                        at most 28% of the cells
crossings and reset inputs        maximum delay 1.0 ns, no hold check
================================  ==============================================

Port budgets are counted from the mean clock arrival at the registers. Each
port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF, and the
minimum delays are 0.

=============  ======  ========  ========
Ports          Mode    Input     Output
=============  ======  ========  ========
``hdr_*``      func    400 ps    500 ps
``vrd_*``      func    500 ps    500 ps
``reg_*``      func    4.0 ns    4.0 ns
``scan_*``     func    500 ps    500 ps
every port     shift   4.0 ns    4.0 ns
=============  ======  ========  ========

From the kit's Liberty tables at SS, a flip-flop's clock-to-output is about
67 ps and a loaded two-input gate about 30 to 40 ps, before the 1.092 derate.
After 30 ps of uncertainty and the flip-flop, a stage has about 890 ps. We
plan each stage for about 15 gate levels, some 550 ps derated, which leaves
about 300 ps for wire and skew. The budgets at the edges of the pipeline are:

- E0 has 1000 - 400 - 30 = 570 ps from the header pins to the key
  register. The masked CRC-8, an AND and an XOR tree of about six levels and
  some 300 ps derated, runs from that register to the macro address pins
  before E1, behind the address multiplexer. The first plan hashed at E0,
  from the pins to address registers. It met setup by only 3.4 ps at the
  first placement (r03) and missed it by 61.7 ps at the next (r06), so the
  hash moved behind the key register. That keeps the latency at 12 cycles,
  where a hash cycle of its own would have taken one of the spare cycles.
- The outputs have 1000 - 500 - 30 = 470 ps for clock-to-output and the wire
  to the pin, so the output flip-flops sit by the south pins.
- ``vrd_ready`` has 470 ps into the queue's read logic, which is kept shallow.
- The macro clock-to-output is 218 ps typical, 249 ps derated, into capture
  registers beside the pins (E2, E9). The output slews about 0.44 ps per fF,
  so the 90 ps limit allows about 190 fF on each macro output, far more than a
  short wire and one flip-flop.
- The risky stages are E3 (128-bit words into the compare under all profiles,
  with the profile masks fanning out to all four ways), E6 (the crossbar) and
  the counter bypass.

Repair splits every net longer than 50 um, measured along the pins' Steiner
tree. The bound comes from the kit's Liberty at SS and the platform's RC for M2,
the most resistive routing layer (46 ohm and 0.185 fF per um):

- A ``BUFx4_ASAP7_75t_R`` driving 50 um of M2 and one 0.6 fF load sees about
  9.8 fF, for an output transition of about 45 ps.
- The wire adds about 2.2 x 2.3 kohm x (4.6 + 0.6) fF = 26 ps at the far end,
  so the load sees about 71 ps.
- The remaining 19 ps cover coupling, which the extraction adds, and the
  router's detours. Transitions carry no derate, so aging does not change them.

The repair command's own bound, from the average layer and its strongest
buffer, was 151 um. In r12, 14 of the 45 pins over 90 ps at SS sat on single
loads of repair buffers 37 to 89 um from their drivers, routed on M2 and M3
over up to four times that length.

The macro inputs need 50 ps of hold at each corner. At FF the short paths
from the address and data registers need up to five delay buffers on each of
the 1,400 macro input pins (8 x 138 + 4 x 74, clock excluded).

The flow maps with LVT first, for the flip-flops and clock buffers, and uses
RVT and SLVT for the paths that need them. The SLVT share is counted at
sign-off.

Size
----

The block is planned at about 50,000 placed instances, taps, fill and decap
excluded, and 12 macros. ``PROFILES`` started at 8 within the accepted range
of 4 to 12 and sets the size most (see Compare, priority and defaults). We set
it by projection rather than by the first placement alone, because the first
placement leaves out instances that come later (DR-11).

- The cells are counted at the first synthesis at ``PROFILES`` = 8.
- Syntheses at 4 and 12 give the cost of one profile, c = (N12 - N4) / 8.
- The count after the first placement is projected to the final layout by
  adding c for each profile above 8 (scaled by the growth from synthesis to
  placement) and the allowances below.
- ``PROFILES`` is set to bring the projected final count nearest 50,000. The
  first full run checks the projection before RTL freeze. Nothing is added or
  removed to reach the size.

==========================  =========  ==========================================
Allowance                   Instances  Basis
==========================  =========  ==========================================
macro-input hold buffers    7,000      1,400 pins, up to five buffers each
shift-mode hold buffers     2,000      estimate
clock-tree buffers          500        estimate
total                       9,500      19% of the target
==========================  =========  ==========================================

======================================  ==============================================
Figure                                  Value (run record)
======================================  ==============================================
cells at synthesis, PROFILES 4, 8, 12   40,070, 44,734 and 50,550 (r01)
cost of one profile                     1,310 cells at synthesis (r01)
placed cells, PROFILES 8                53,725 (r02)
projected final instances, PROFILES 8   63,225 (r01)
placed cells, PROFILES 4                45,998 (r03)
projected final instances, PROFILES 4   55,498 (r01)
chosen PROFILES                         4, the accepted setting nearest 50,000
======================================  ==============================================

Even at 4 the projection lies about 5,500 above the target, because the slew
repair at placement adds about a fifth to the synthesized count. The first
full run checks the allowances, and ``PROFILES`` is corrected once if the
routed count is off.

The full run r10 on the frozen RTL checked the projection. After the clock
tree and hold repair it has 57,937 instances with macros and taps, which is
51,873 without the 12 macros and 6,052 taps, against the projected 55,498.
Placement gave 46,095 cells, the tree and its gate trunk about 1,500 and hold
repair 4,261 buffers, fewer than the 9,000 allowed. The projection was
7% high, and ``PROFILES`` stays at 4, the accepted setting nearest 50,000 (3
would leave the accepted range). The clean-checkout run r12, with placement
spread at a lower density, ended with 53,424 instances, still below the
projection.

RTL freeze
----------

The RTL is frozen at commit bb82df4. Its last changes before the freeze came
from placement reports (runs r06 to r08, the verdict queue and the stage-1
hash) and from mutant survivors (testbench only). A later RTL change needs a
reason from a report, a review or a failing test, and is made as an ECO patch
on the frozen design.

ECO readiness
-------------

The base layers carry spare cells, so that a functional fix found after the
base masks are frozen can be made in the metal layers alone. The spares come
in groups of two rows, placed by the spare stage (``flow/spares.tcl``)
after global placement and before legalization. Every spare is named with the prefix
``spare_``, is fixed in place, has its inputs on its row's TIELO and leaves
its outputs open.

=========  =====  ==========================================================
Cell       Count  Use in a fix
=========  =====  ==========================================================
SDFHx1     2      new register bits, with a scan input so that they can join
                  a chain
ICGx1      1      clock gate for a new register with an enable
NAND2x1    2      decode and enable terms
NOR2x1     2      decode and enable terms
INVx2      2      polarity
AOI21x1    1      set and clear terms of a control bit
OAI21x1    1      set and clear terms of a control bit
AOI22x1    1      two-way select, inverted
OAI22x1    1      two-way select of active-low terms
AO22x1     1      two-way select (the library has no plain multiplexer among
                  the cells the flow uses)
XOR2x2     1      parity, counter and compare bits
BUFx4      1      a new long net or a port-side load
TIELOx1    2      ties the row's inputs, released one input at a time
TIEHIx1    1      a constant 1 for the fix
=========  =====  ==========================================================

- A group holds 19 cells in 2.5 um2 and two rows of 5.1 and 6.0 um.
- Every cell is LVT, the flavour of the flip-flops and of most logic, so
  spares do not add to the SLVT share. Drives are the smallest that the flow
  itself uses (the flow bars the xp cells), with an x2 inverter and XOR and an
  x4 buffer for the loads of a longer new net.
- The flip-flops are scan flip-flops with SE and SI tied low. A register that
  a fix adds can then be stitched into a chain in metal, at the cost of a new
  chain order and a new scan-shift simulation. A plain flip-flop would leave
  the new register out of the scan.
- The flip-flops' CLK pins are tied low and stay outside the clock tree. A
  fix connects a spare flip-flop to the nearest leaf clock net. The leaf
  gains one pin of 0.46 fF and a short wire, against the 5 to 12 flip-flops
  (10th to 90th percentile in r15) that a leaf already drives. The leaf's
  other registers then arrive slightly later, which the fix's own timing run
  on the extracted layout must show. ``scripts/spare_clock_cost.tcl`` puts
  each group's first spare flip-flop on its nearest leaf in turn: on the
  final database of r21 the leaf's registers arrived 0.6 ps later at the
  median and 5.5 ps at most (placement estimate at SS, *Narew-ACL
  integration notes*, section Spare cells).
- Spares are kept by their placement status (FIRM, FIXED in the DEF), and
  carry no ``dont_touch`` while the tree is built, because ``dont_touch`` on
  a flip-flop stops the tree builder. From the tree's timing repair on, the
  tree and ECO stages mark the spares and their tie nets ``dont_touch`` for
  the repair commands, and the final database keeps those marks: a
  metal-only change lifts them on the cells and nets it uses. Every stage
  from the spare stage on ends with a check that no spare moved, changed
  cell or status, or lost a tie (``check_spares`` in ``flow/common.tcl``).

Groups stand on a lattice over the core whose lines lie at most 22 um apart,
with points at most 44 um apart along a line and offset by half a step from
one line to the next. A point that falls on a macro is dropped unless rows lie
within 6 um of it. A denser lattice of 32 um serves two regions, the east
side (register core, counters and the stage defaults) and the band of mask
profiles south of the rule SRAMs, because a control fix most often touches
register decoding, counter updates and the stage configuration. Groups are
then added where a row site is still more than 22 um from a spare flip-flop,
mostly in the SRAM pin channels and at the die's corners. Every logic cell is
therefore within 25 um (Manhattan) of a group with a free flip-flop, which
``make spare-check`` measures on the final layout.

The figures of the release run r21 (spare stage log, and ``make spare-check``
on the final database):

==================================  ==========================================
Figure                              Value (r21)
==================================  ==========================================
groups                              73 (53 on the lattice, 20 for coverage)
spare cells                         1,387 (146 flip-flops, 73 clock gates)
spare area                          183.1 um2, 2.37% of 7,728.2 um2 of
                                    standard cells (at least 1.5%)
farthest logic cell from a group    21.1 um (at most 25 um)
with a free flip-flop
farthest row site from a spare      21.2 um at the spare stage, on the
flip-flop                           globally placed layout (lattice aim 22 um)
==================================  ==========================================

Verification
------------

This specification and a reference model come before the RTL. The reference
model computes verdicts and counts from the same tables, orders counter
operations by slot as described under Counters, and carries the rule placement
routine. Its placement test places 1,024 random rules in each stage and
reports the fill. The tables and expected results that the testbench loads
are generated by the model, kept with the project's test inputs, and name
their generator.

The self-checking top-level testbench is written from this specification and
the interface note. Each run ends with a pass or fail line.

=============  ===============================================  ================================
Run            Stimulus                                         Checks
=============  ===============================================  ================================
workload       sustained headers at full rate on tables         verdicts against the model,
               placed by the model, then counter polling at     throughput (``FIGURE mpps``,
               the product's rate                               at least 500), latency
                                                                (``FIGURE latency_cycles``, 12),
                                                                activity for power
backpressure   ``vrd_ready`` low for random stretches, queue    no verdict lost or reordered,
               full, ``hdr_valid`` gaps                         ``hdr_ready`` credit rule
regtraffic     rule writes, deletes and rewrites, and           ordering outcomes of the
               configuration writes under traffic               interface note
core_reset     ``core_rst_n`` at each phase of a register read  reset outcomes, finished reads
               and in mid-traffic with changed configuration,   keep their data, access and
               a header and an access in the first cycle after  header wait for initialization
               the reset ends
reset_window   ``core_rst_n`` falls at six points of the        headers taken at edges 1 to 3
               cycle, with edge 1 on an issue and on a free     only, ``hdr_ready`` and
               cycle, ``hdr_valid`` and ``vrd_ready`` held      ``vrd_valid`` low from edge 4,
               high                                             ``hdr_ready`` first high at
                                                                edge 263 after the rise
reg_reset      ``reg_rst_n`` during a table command and a       started access completes as
               counter read, then an access in the first cycle  requested, next access gets its
               after the reset ends                             own result
errors         rule and counter raw writes, parity, single and  logs, interrupt, correction,
               double errors, a status bit cleared while        restart from zero, injected
               another sets, raw writes near hits               errors logged once
bypass         hits on one counter two, four and six cycles     counts and read-and-clear sums
               apart, with reads, read and clear and raw        against the model
               writes among them
mixed          exact and wildcard rules in both stages, wide    every placed rule found, misses
               and narrow hash masks, one rule pair for each    give the defaults, each class
               label class                                      selects its own ten bytes
regmap         every register and some unlisted addresses,      reset values, access types,
               each read twice, reads with arbitrary write      reads of 0, no read changes a
               data on the bus                                  register
powerup        macros start with seeded arbitrary words;        no hit, no parity or ECC event,
               lookups with cleared profile masks read every    zero counts, defaults
               table entry, counters read at every address
=============  ===============================================  ================================

The throughput figure is taken over a window of sustained valid headers with
no counter command pending, because a forced skip is allowed to take one
issue cycle (see Counter operations). The latency figure is taken in both
phases.

Every run also checks the reset window and the release edge of the interface
note (section Resets) at each core reset, and an assertion in the issue stage
fails any run in which a header is accepted while the core reset is active.

Besides the testbench:

- A short four-state simulation in Icarus, with the project's macro model,
  applies both resets and initialization and checks that no control output
  (``hdr_ready``, ``vrd_valid``, ``reg_ack``, ``reg_irq``) is unknown after
  reset and that no macro sees an unknown address or write enable with chip
  enable high.
- A scan shift simulation on the scan netlist shifts a pattern through each
  chain at 100 MHz and checks its length and inversion.
- Sign-off checks the testbench on the RTL and both netlists, coverage (90% of
  lines and branches, from RTL freeze) and mutants (from the first landing
  whose testbench passes), equivalence, crossings, timing in both modes at
  both corners, layout, power grid and static drop.

On the RTL of commit dd406cb and later (verdict queue ring), the first draw of
mutants left three survivors. Two got better tests: random power-up content of
the macros (run powerup) catches an init sequencer that skips addresses, and
reads with arbitrary write data on the bus (runs regmap and mixed) catch a
select register that a read overwrites. The mutants check then caught 29 of
the 30 drawn mutants and 20 of the 20 in control logic, and coverage reached
100% of lines and branches with one exclusion (the unused state code of the
register core), in the sign-off of r13. One mutant survives: it raises the acknowledge of a rule
command one or two core cycles early. No port outcome that the interface note
states can see this, because the acknowledge crosses a two-flop ``reg_clk``
synchronizer, and the next access and every header accepted after the
acknowledge still come after the table write. This rests on reading the RTL,
not on a proof, and it stays listed here as a weakness of the testbench, which
does not bound the acknowledge time. Random power-up content is used in the
powerup run only, with one seed.

Estimates
---------

The kit's SRAM macros have only a typical timing view, used at all corners
with the 10% derate. The figures that rest on it are estimates:

- the macro clock-to-output, setup and hold (218, 50 and 50 ps typical) and
  the slack of the paths into and out of the macros (E1, E2, E8, E9 and the
  counter banks) at SS and FF,
- the hold-buffer allowance at the macro inputs (7,000) and the projected
  final instance count that includes it,
- skew and insertion delay, which include the macro clock pins,
- macro power, which stands at the 5 and 3 mW budgets, and the static drop
  computed with it.

The stage budgets under Timing budgets are read from the kit's Liberty tables
and are estimates until the routed design measures the paths. Every measured figure in this
document names the run or commit that made it.
