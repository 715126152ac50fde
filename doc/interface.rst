Narew-ACL interface
===================

Narew-ACL takes one packet header every two core_clk cycles, looks it up in two
rule tables and returns a verdict with an action, the stage-1 label and the
header's tag. Software programs the tables and the configuration through a
32-bit register port on its own clock. This note gives everything that is seen
at the ports and in the registers. Internal pipeline timing is in the
specification.

Ports
-----

Every output except ``vrd_action``, ``vrd_label`` and ``vrd_tag`` comes
straight from a flip-flop. Those three pass a two-way multiplexer after the
verdict queue's flip-flops, so they can change more than once after an edge,
and their clock-to-output includes the multiplexer.

========================  ===  =====  ========  ==============================================
Port                      Dir  Width  Clock     Description
========================  ===  =====  ========  ==============================================
``core_clk``              in   1                1.0 GHz in func, 100 MHz in shift
``core_rst_n``            in   1      async     core reset, active low, synchronized inside
``hdr_valid``             in   1      core_clk  header present
``hdr_ready``             out  1      core_clk  header accepted on this edge if valid
``hdr_meta``              in   256    core_clk  32-byte metadata vector
``hdr_len``               in   14     core_clk  frame length in bytes
``hdr_tag``               in   8      core_clk  returned with the verdict
``vrd_valid``             out  1      core_clk  verdict present
``vrd_ready``             in   1      core_clk  verdict taken on this edge if valid
``vrd_action``            out  24     core_clk  stage-2 action, or the class default
``vrd_label``             out  12     core_clk  stage-1 label, or the port default
``vrd_tag``               out  8      core_clk  tag of the header
``reg_clk``               in   1                at most 100 MHz, no phase or frequency
                                                relation to core_clk
``reg_rst_n``             in   1      async     register-port reset, active low
``reg_req``               in   1      reg_clk   four-phase request
``reg_we``                in   1      reg_clk   1 for a write
``reg_addr``              in   16     reg_clk   byte address, bits 1:0 ignored
``reg_wdata``             in   32     reg_clk   write data
``reg_ack``               out  1      reg_clk   four-phase acknowledge
``reg_rdata``             out  32     reg_clk   read data, valid while reg_ack is high
``reg_irq``               out  1      reg_clk   level interrupt
``scan_en``               in   1                0 in func, 1 in shift
``scan_in``               in   8                chain inputs
``scan_out``              out  8                chain outputs, 0 until chains are stitched
========================  ===  =====  ========  ==============================================

Header and verdict
------------------

A header is accepted at a rising edge of core_clk where ``hdr_valid`` and
``hdr_ready`` are both high. ``hdr_ready`` is high only on issue cycles, which
alternate with free cycles from the end of the core reset, so at most one
header is accepted every two cycles (500 Mpps at 1.0 GHz). ``hdr_ready`` is
also low while the core is in reset or initializing its tables, when the
verdict queue has no free entry for one more header in flight, and for one
issue cycle when a counter operation has waited for 16 issue cycles. A source
may hold ``hdr_valid`` high with a header for as long as it likes, and may
change or drop the header while it is not accepted.

Every accepted header produces exactly one verdict, in acceptance order. A
verdict is taken at an edge where ``vrd_valid`` and ``vrd_ready`` are both
high. The verdict queue holds 8 entries, and ``vrd_ready`` may be low for any
length of time without loss. ``vrd_action``, ``vrd_label`` and ``vrd_tag`` are
defined only while ``vrd_valid`` is high, and they hold their values until the
verdict is taken.

Latency is counted from the edge at which the header is accepted to the edge
at which its verdict is taken. With the queue empty and ``vrd_ready`` high it is
exactly 12 cycles. The specification's limit is 14. While more verdicts are
queued, ``vrd_valid`` stays high and the next verdict is presented at the edge
at which one is taken.

Metadata layout
~~~~~~~~~~~~~~~

Bytes are numbered from the least significant end of ``hdr_meta``, so byte
``n`` is ``hdr_meta[8n+7:8n]``. Multi-byte fields take the higher byte number as
the more significant byte.

=========  =============================================
Bytes      Field
=========  =============================================
0 to 3     source IPv4 address
4 to 7     destination IPv4 address
8 to 9     source L4 port
10 to 11   destination L4 port
12         IP protocol
13 to 14   VLAN tag (PCP, DEI, VID)
15         DSCP and ECN
16         egress port in bits 3:0
17         TCP flags
18 to 31   carried, selectable by the crossbar
=========  =============================================

Lookup
~~~~~~

The stage-1 key ``K1`` is ``hdr_meta[103:0]`` (bytes 0 to 12). For each way
``w``, the stage-1 address is ``CRC_w(K1 & HMASK1[w])``, and the stage-2
address is ``CRC_w(K2 & HMASK2[w])``. ``CRC_w`` is a CRC-8 over the key taken as
one bit string from its most significant bit down to bit 0, with initial value
0, no reflection and no final XOR. The polynomials are:

====  ==========  =======================
Way   Polynomial  Terms
====  ==========  =======================
0     0x1D        x^8 + x^4 + x^3 + x^2 + 1
1     0x2B        x^8 + x^5 + x^3 + x + 1
2     0x4D        x^8 + x^6 + x^3 + x^2 + 1
3     0x87        x^8 + x^7 + x^2 + x + 1
====  ==========  =======================

A rule word from way ``w`` hits when all of these hold:

- its valid bit is 1,
- its parity is good (the XOR of all 128 bits is 0),
- its profile index ``p`` is below ``PROFILES``,
- ``((K ^ rule.key) & PMASK[p]) == 0`` for the stage's key ``K`` and profile
  masks ``PMASK``.

Among the hits of the four ways the largest priority value wins, and equal
priorities go to the lower way. Stage 1 returns the winner's label, or on a
miss ``DEFLABEL[egress port]``, where the egress port is ``hdr_meta[131:128]``.

The label's class is ``label[11:8]``. The class selects ten metadata bytes by
``SEL[class][0..9]``, each a byte number from 0 to 31. The stage-2 key is
``K2 = {label, byte[SEL[9]], ..., byte[SEL[1]], byte[SEL[0]]}``, 92 bits with
the label in bits 91:80 and slot ``j`` in bits ``8j+7:8j``.

Stage 2 returns the winner's action, or on a miss ``DEFACTION[class]``. A
stage-2 hit on way ``w`` at address ``a`` adds one packet and ``hdr_len`` bytes
to counter ``a`` of bank ``w``. A stage-2 miss counts nothing. The verdict
carries the stage-2 action, the stage-1 label (hit or default) and the tag.

The block does not interpret the action. The egress pipeline reads it as:
bit 23 drop, bit 22 mirror, bit 21 DSCP remark, bits 20:15 new DSCP, bits 14:0
policer index.

Software places each rule so that the lookup finds it: a rule may be written to
way ``w`` only where ``HMASK[w]`` lies within its profile's mask, and then only at
the address ``CRC_w(rule.key & HMASK[w])``. The block does not check placement.

Rule word
~~~~~~~~~

Both stages use one 128-bit word. The parity bit makes the XOR of the whole
word 0.

=========  ===========  ===========
Field      Stage 1      Stage 2
=========  ===========  ===========
key        103:0        91:0
profile    107:104      95:92
priority   113:108      101:96
result     125:114      125:102
           (label)      (action)
valid      126          126
parity     127          127
=========  ===========  ===========

Counter word
~~~~~~~~~~~~

Each 64-bit counter word holds 57 data bits: the packet count in data bits
24:0 and the byte count in data bits 56:25. Both counts saturate at their
largest value. The word is a SEC-DED code: bit ``i`` of the stored word is
position ``i`` of an extended Hamming code. Positions 1, 2, 4, 8, 16 and 32 are
check bits, each making the XOR of all positions whose index has that bit set
equal to 0. The other positions from 3 to 63 hold data bits 0 to 56 in
ascending order. Position 0 makes the XOR of the whole word 0.

On every read the word is decoded. A nonzero syndrome with bad overall parity
is a single-bit error: the bit is corrected, the event is logged, and the
corrected counts are used. A nonzero syndrome with good overall parity is a
double-bit error: the counts restart from zero, and the event is logged. An
error in position 0 alone is corrected like any other single-bit error. Every
counter access writes its word back with correct check bits, except a raw
write.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high.
The host then drops ``reg_req``, and may raise it again for the next access
once ``reg_ack`` has fallen. A write to ``CMD`` is acknowledged only when its
command has completed, so a read that follows it sees the result. Outside
resets and initialization, ``reg_ack`` rises at most 12 reg_clk cycles after
``reg_req`` rises, with reg_clk at up to 100 MHz. The longest access is a
counter command under full header traffic, which waits 16 issue cycles for its
slot.

Addresses that are not listed read 0 and ignore writes, and are acknowledged
normally. Fields not listed in a register read 0 and ignore writes. ``CMD``
reads 0, and a read of it starts nothing.

Register map
~~~~~~~~~~~~

==============  =============  ======  ======================================================
Address         Name           Access  Contents
==============  =============  ======  ======================================================
0x0000          ``ID``         RO      31:16 0x4143, 15:8 version 1, 7:0 ``PROFILES``
0x0004          ``STATUS``     RO      0 initialization done
0x0008          ``IRQ_STAT``   W1C     0 stage-1 parity, 1 stage-2 parity,
                                       2 counter corrected, 3 counter double error
0x000C          ``IRQ_EN``     RW      enables for the four ``IRQ_STAT`` bits
0x0010          ``S1_LOG``     RO      first stage-1 parity error: 7:0 address, 9:8 way
0x0014          ``S2_LOG``     RO      first stage-2 parity error: 7:0 address, 9:8 way
0x0018          ``CNT_LOG``    RO      first counter error: 7:0 address, 9:8 bank,
                                       16 double error
0x0020 + 4i     ``DATA[i]``    RW      command data, i = 0 to 3, word bits 32i+31:32i
0x0030          ``CMD``        WO      starts a command (table below)
0x0040 + 4i     ``RDATA[i]``   RO      rule word of the last rule read, i = 0 to 3
0x0050          ``CNT_PKT``    RO      24:0 packet count of the last counter read
0x0054          ``CNT_BYTE``   RO      31:0 byte count of the last counter read
0x0100 + 16w    ``HMASK1``     RW      stage-1 hash mask of way w, 4 words
                                       (+0 bits 31:0 ... +12 bits 103:96)
0x0140 + 16w    ``HMASK2``     RW      stage-2 hash mask of way w, 4 words (bits 91:0)
0x0200 + 16p    ``PMASK1``     RW      stage-1 profile mask p, 4 words, p < ``PROFILES``
0x0300 + 16p    ``PMASK2``     RW      stage-2 profile mask p, 4 words, p < ``PROFILES``
0x0400 + 4n     ``DEFLABEL``   RW      11:0 stage-1 default label of egress port n
0x0440 + 4c     ``DEFACTION``  RW      23:0 stage-2 default action of class c
0x0500 + 8c     ``SEL_LO``     RW      class c: 4:0 ``SEL[c][0]`` ... 29:25 ``SEL[c][5]``
0x0504 + 8c     ``SEL_HI``     RW      class c: 4:0 ``SEL[c][6]`` ... 19:15 ``SEL[c][9]``
==============  =============  ======  ======================================================

Reset values: ``HMASK1``, ``HMASK2``, ``PMASK1`` and ``PMASK2`` all ones in their
key width; everything else 0. Mask words above the key width read 0. A log
register is loaded only while its ``IRQ_STAT`` bit is clear, so it keeps the
first error after the bit was cleared; with errors in several ways on one
lookup, the lowest way is logged. ``CNT_LOG`` is loaded only while ``IRQ_STAT``
bits 2 and 3 are both clear. ``reg_irq`` is high while ``IRQ_STAT & IRQ_EN`` is
nonzero. It takes its new value at most 2 reg_clk cycles after the edge at
which ``reg_ack`` rises for a write to ``IRQ_STAT`` or ``IRQ_EN``, and at most 5
reg_clk cycles after the core_clk edge at which an error sets its ``IRQ_STAT``
bit.

Commands
~~~~~~~~

``CMD`` bits 7:0 give the address, 9:8 the way or bank, 10 the stage (0 for
stage 1, 1 for stage 2; ignored by counter commands) and 14:12 the operation.

====  ======================  ============================================================
Op    Name                    Effect
====  ======================  ============================================================
0     rule write              writes ``DATA`` bits 126:0 with a parity bit computed by the
                              block
1     rule raw write          writes ``DATA`` bits 127:0 as given
2     rule read               copies the stored 128-bit word to ``RDATA``, without a
                              parity check; nothing is logged
3     counter read            copies the counts to ``CNT_PKT`` and ``CNT_BYTE``
4     counter read and clear  copies the counts and sets them to zero, atomically
5     counter raw write       writes ``DATA`` bits 63:0 as given
6, 7  none                    acknowledged, no effect
====  ======================  ============================================================

Rule commands use the cycles in which the macros are not read by lookups, and
never delay a header. Counter commands take a pipeline slot in an issue cycle
with no header. If no such cycle comes within 16 issue cycles, ``hdr_ready`` is
held low for one issue cycle to make one.

A counter read decodes the word like a lookup does, so it corrects and logs a
single-bit error and restarts a double-bit error from zero, and writes the
corrected word back. A raw counter write is decoded too, so an injected error
is logged when it is written; the raw word is stored unchanged, and a hit that
follows within the counter pipeline uses the decoded counts.

Ordering
--------

These are the outcomes where two requests meet on one entry or resource.

==============================================  =============================================
Case                                            Outcome
==============================================  =============================================
Rule write, and a lookup of the same entry      A header accepted after the ``CMD`` write is
                                                acknowledged sees the new word. A header in
                                                flight during the command sees the old or
                                                the new word, never a mix.
Rule read, and lookups                          No effect on lookups.
Counter command, and a hit on the same counter  The command is ordered by its slot: it
                                                includes every hit of a header accepted before
                                                the slot and none of a later one. Hits two,
                                                four or six cycles apart are all counted.
Read and clear, and hits                        No hit is lost or counted twice: the sum of
                                                the returned counts and the final count is
                                                the number of hits.
Counter raw write, and a hit                    Ordered by slot, as a counter command.
Configuration write under traffic               Each 32-bit register takes effect at one
                                                cycle. A header in flight may see the old or
                                                new value of each word, so a wide mask written
                                                under traffic can be seen half written.
Two register accesses                           Never overlap: the handshake serializes them.
==============================================  =============================================

Resets
------

Each reset is asynchronous at its port and synchronized inside its domain. It
must be held for at least 4 cycles of its clock with that clock running.

``core_rst_n`` alone:

- The pipeline and the verdict queue are emptied. Verdicts of headers in
  flight are lost, and ``vrd_valid`` falls.
- ``hdr_ready`` and ``vrd_valid`` are low from the fourth core_clk edge after
  ``core_rst_n`` falls. A header can still be accepted at the first three
  edges (at most two of them, since issue cycles alternate), and it is lost
  like the headers in flight.
- Configuration registers, ``IRQ_STAT``, ``IRQ_EN``, the logs, and ``DATA``,
  ``RDATA``, ``CNT_PKT`` and ``CNT_BYTE`` (to 0) return to their reset values,
  including writes acknowledged before the reset.
- After the reset ends, the init sequencer writes every rule word with an
  invalid, parity-correct zero word and every counter with zero counts and
  correct check bits, which takes 256 cycles. ``hdr_ready`` stays low until it
  is done and ``STATUS`` bit 0 is then 1. ``STATUS`` bit 0 is 1 from the
  261st core_clk edge after ``core_rst_n`` rises, and ``hdr_ready`` can first
  be high at the 263rd.
- A register access is not started while the core is in reset or
  initializing. It waits, and is performed and acknowledged after
  initialization. An access that the core had already acknowledged internally
  is finished with its read data unchanged.

``reg_rst_n`` alone:

- ``reg_ack``, ``reg_rdata`` and ``reg_irq`` go low, and requests are ignored
  while the reset lasts.
- An access is either performed exactly as requested or not at all. An access
  that the core had already started completes in the core, but its result is
  not returned. The next access after the reset is acknowledged with its own
  result, even when it starts in the first cycle after the reset ends.
- Core traffic, tables, configuration and status are not affected.

Test
----

In func, ``scan_en`` is held at 0. In shift, both clocks run at 100 MHz with
``scan_en`` at 1: chains 0 to 6 hold the core_clk flip-flops and chain 7 the
reg_clk flip-flops, synchronizer stages excluded. ASAP7 scan flip-flops give
only an inverted output, so a chain inverts its data an odd or even number of
times, as its length gives. After shift, both resets are applied before func
operation.
