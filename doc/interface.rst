==============================================================================
DAVOS-SSD Interface Specification
==============================================================================

1 Design
==============================================================================

DAVOS-SSD sits in each ingress pipeline of the switch, between the parser and
the traffic manager. The parser presents one header descriptor per core clock
cycle at the west edge, and the block returns a 24-bit verdict for every
descriptor to the traffic manager at the east edge. Configuration, read-back
and promotion reports travel as packets on the 64-bit configuration ring of
the chip, which enters and leaves at the north edge. Clocks, resets and test
pins are on the south edge.

This document defines what is seen at the ports and registers. The function
behind them, from the hash units to the promotion records, is defined in the
specification, sections 4 to 6, and the clocks and modes in its section 3.
D is the sketch depth given in the specification, section 1. It appears here
in the ``ID`` register and the seed addresses.

2 Cycle conventions
==============================================================================

Edges are rising edges of ``core_clk``. Cycle n is the interval that follows
edge n. An input that is presented in cycle n is sampled at edge n+1. A
register that loads at edge n shows its new value in cycle n. The edge that
accepts a descriptor is called edge a of that descriptor. The latency of a
verdict is the number of edges from the edge that accepts its descriptor to
the edge that presents the verdict, which is 9 (10 at D = 5). Every timing rule of this
document uses this numbering.

3 Ports
==============================================================================

The ports are listed below. Every budget counts from the mean clock arrival at
the registers of the block, and every minimum delay is 0. Inputs are driven by
``BUFx4_ASAP7_75t_L``. Outputs other than the verdict carry 4 fF. The clock
insertion window that keeps these budgets true at the chip is given in the
specification, section 13, and the modes that the test pins select in its
section 3.3.

=================================  =====  =====  ========  ==========================
Port                               Dir    Edge   Clock     Budget (func)
=================================  =====  =====  ========  ==========================
``desc_valid``                     in     west   core_clk  input 380 ps
``desc_src[127:0]``                in     west   core_clk  input 380 ps
``desc_dst[127:0]``                in     west   core_clk  input 380 ps
``desc_dport[15:0]``               in     west   core_clk  input 380 ps
``desc_tag[15:0]``                 in     west   core_clk  input 380 ps
``desc_ready``                     out    west   core_clk  output 40% of the period
``verdict_valid``                  out    east   core_clk  output 470 ps, 10 fF
``verdict_data[23:0]``             out    east   core_clk  output 470 ps, 10 fF
``ring_in_valid``                  in     north  core_clk  input 425 ps
``ring_in_last``                   in     north  core_clk  input 425 ps
``ring_in_data[63:0]``             in     north  core_clk  input 425 ps
``ring_out_valid``                 out    north  core_clk  output 425 ps
``ring_out_last``                  out    north  core_clk  output 425 ps
``ring_out_data[63:0]``            out    north  core_clk  output 425 ps
``core_clk``                       in     south            clock pin at the middle
``core_rst_n``                     in     south            asynchronous
``ts_clk``                         in     south
``ts_rst_n``                       in     south            asynchronous
``scan_en``, ``scan_mode``         in     south            40% of the 10 ns period
``scan_in[7:0]``                   in     south            40% of the 10 ns period
``scan_out[7:0]``                  out    south            40% of the 10 ns period
=================================  =====  =====  ========  ==========================

4 Descriptor and verdict
==============================================================================

4.1 Descriptor
------------------------------------------------------------------------------

A descriptor is accepted at a core clock edge at which ``desc_valid`` and
``desc_ready`` are both high. The parser holds the descriptor while
``desc_ready`` is low. ``desc_ready`` is low in every cycle in which the core
domain is in reset (section 7.1), and in the single cycle that a pending
watch-table command takes (section 8.6). It is high in every other cycle. The
source and destination are IPv6 addresses, with IPv4 addresses in their mapped
form.

4.2 Verdict
------------------------------------------------------------------------------

Every accepted descriptor gets exactly one verdict, in order of acceptance,
nine edges (ten at D = 5) after the edge that accepted it, except across a
core reset (section 7.1). ``verdict_valid`` is high for one
cycle per verdict. While ``verdict_valid`` is low, ``verdict_data`` is zero.
The verdict word is defined below.

=========  =========  ===========================================================
Bits       Field      Meaning
=========  =========  ===========================================================
15:0       tag        ``desc_tag`` of the descriptor
21:16      index      watch-table slot of the source (bits 15:10 of source hash 0)
22         watched    the source matches a valid watch entry at its slot
23         new        the pair was new in the current epoch
=========  =========  ===========================================================

The index is given for every source, watched or not. Source hash 0 is defined
in the specification, section 5, and the watched and new flags in its
sections 4.3 and 4.7.

5 Configuration ring
==============================================================================

5.1 Flits and packets
------------------------------------------------------------------------------

The ring carries 64-bit flits with a valid and a last-flit flag. It has no
backpressure. While ``ring_out_valid`` is low, ``ring_out_last`` and
``ring_out_data`` are zero.

A packet is a header flit and its payload flits, contiguous, the last one
flagged by ``ring_in_last``. Each block forwards every flit with a fixed
latency of two cycles: a flit presented in cycle n leaves in cycle n+2,
changed only as section 5 says. A block never inserts a flit.

The header fields are listed below.

======  ==========  ===============================================================
Bits    Field       Meaning
======  ==========  ===============================================================
63:60   type        1 register read, 2 register write, 3 report; others forwarded
59:56   hop         hop count
55      done        set by the block that served the packet
54      retry       set with done when the block could not complete the access
53:16   reserved    forwarded unchanged
15:0    address     register address (read and write)
======  ==========  ===============================================================

The packets are listed below.

=========  =====  ==============================================================
Packet     Flits  Payload
=========  =====  ==============================================================
read       2      one blank data flit, which the addressed block fills
write      2      the data flit, returned unchanged as the acknowledgment
report     4      three blank words, which the first block with a record fills
=========  =====  ==============================================================

5.2 Addressing
------------------------------------------------------------------------------

A block acts on a read or write header with done clear and a hop count of
zero. It sets done, sets retry where section 8.7 says, and serves the packet
in place. A read or write header with done clear and a nonzero hop count
leaves with the count decremented. A header with done set, and a header of a
type other than read, write and report, leaves unchanged. The header of a read
or write that is cut after it leaves as if the packet were whole.

For a read, the second flit is replaced by the register value. For a write,
the data flit is applied only if it is the second flit and carries the last
flag. A read or write header with done clear and a hop count of zero that
carries the last flag is marked done, with retry clear, and nothing else
happens. A register address that is not in section 6.1 reads as zero and
ignores writes.

5.3 Reports
------------------------------------------------------------------------------

A blank report header (done clear) that arrives in cycle h without the last
flag is filled if the head holds a record in cycle h+1 (``REPORT_WAITING``
set): the header leaves with done set and its hop count unchanged, and the
next three flits are replaced by record words 0, 1 and 2 (the specification,
section 6.1). A blank report header that is not filled leaves with its hop
count decremented, modulo 16, so that the ring master can tell which block
filled a packet. The record leaves the head at edge h+5, at which the fourth
flit of the packet leaves the block. If the packet ends, by a last flag or by valid falling, before
its fourth flit, the record stays in the head for the next blank packet. A
cut report is filled as far as it goes. The second flit of a read is filled,
and the fourth flit of a report takes record word 2, whether or not it carries
the last flag. Later flits of any packet leave unchanged.

5.4 Framing, cut packets and reset
------------------------------------------------------------------------------

The flit that follows a flit with the last flag, or a cycle with
``ring_in_valid`` low, is a header. A packet whose valid falls before its last
flit is cut. Its flits are forwarded as they come, but it is not acted on: a
write is not applied and a record is not taken from the head, unless the cut
falls after the fourth flit of a report, whose record left with that flit
(section 5.3).

The node forwards nothing while the core domain is in reset, and
``ring_out_valid`` is low from the first reset edge, edge n+3 of section 7.1. After the reset it forwards and decodes nothing
until it samples a flit with the last flag or a cycle with valid low. The next
flit is then a header. A busy ring that carries packets back to back therefore
rejoins the block at the next packet boundary. Only flits sampled at ordinary
edges count, from edge m+3 on (section 7.1), so the cycles up to m+1 are not
seen. A packet whose header arrives in cycle m+2 or later while the node has
not yet found a boundary is lost whole, as is a packet in flight at the end of
the reset.

6 Registers
==============================================================================

6.1 Map
------------------------------------------------------------------------------

Registers are 64 bits wide. Unused bits read as zero. The map is listed below.

=========  ==================  ====  ==================================================
Address    Name                Acc   Contents (reset value)
=========  ==================  ====  ==================================================
0x0000     ID                  RO    0x0000_0000_55D0_0100 plus D
0x0001     CONTROL             RW    0 PROMOTE_EN (1), 1 REPORT_EN (1),
                                     2 NEW_EPOCH (write 1 to change the epoch, reads 0)
0x0002     THRESHOLD           RW    15:0 (64)
0x0003     EPOCH_LENGTH        RW    31:0 ticks (15,625,000, 100 ms)
0x0004     EPOCH               RO    31:0 epoch count (0)
0x0005     STATUS              RO    0 SEED_PENDING, 1 WATCH_BUSY, 2 REPORT_WAITING (0)
0x0010+u   SEED_PAIR u         RW    shadow seed of pair unit u, u < D
0x0018+u   SEED_SOURCE u       RW    shadow seed of source unit u, u < D
0x0020     DESC_COUNT          RO    31:0 descriptors accepted
0x0021     NEW_PAIR_COUNT      RO    31:0 new pairs
0x0022     PROMOTE_COUNT       RO    31:0 promotions
0x0023     REFUSED_COUNT       RO    31:0 refused promotions
0x0024     DROP_COUNT          RO    31:0 dropped records
0x0030     WATCH_ADDR          RW    5:0 slot (0)
0x0031     WATCH_CMD           RW    write 1 read command, 2 write command;
                                     reads WATCH_BUSY in bit 0 (0)
0x0032     WATCH_TAG_HI        RW    source bits 127:64 (0)
0x0033     WATCH_TAG_LO        RW    source bits 63:0 (0)
0x0034     WATCH_STATE         RW    62:0 state word, 63 valid (0)
=========  ==================  ====  ==================================================

Counters wrap and start at zero after a core reset. ``DESC_COUNT`` advances at
the accepting edge, and the other four at edge a+8 of their descriptor. A seed
register reads its shadow. ``REPORT_WAITING`` is set while the head holds a
record. The reset values of the seeds are given in the specification,
section 5, and the fields of the state word in its section 4.7.

6.2 Watch-table read
------------------------------------------------------------------------------

Writing 1 to ``WATCH_CMD`` latches ``WATCH_ADDR`` and starts a table read,
which sets ``WATCH_BUSY`` until the data registers hold the entry (section
8.6). ``WATCH_STATE`` bit 63 then holds the valid flop of the slot.

6.3 Watch-table write
------------------------------------------------------------------------------

Writing 2 to ``WATCH_CMD`` latches ``WATCH_ADDR``, both tag registers and
``WATCH_STATE``, and starts a table write of the tag, of state bits 62:0 and of
the valid flop from bit 63. ``WATCH_BUSY`` is set until the write lands
(section 8.6). A write of any other value does nothing. Section 8.7 gives the
outcome of a command, or of a read of the data registers, while
``WATCH_BUSY`` is set.

6.4 Unreported entries
------------------------------------------------------------------------------

Bit 49 of ``WATCH_STATE`` is the unreported bit of the entry. A promotion
writes it set when it stages no record, and clear when it does (the
specification, section 4.7). A table read returns the bit with the rest of
the state word, and a table write stores it as written.

Software that keeps a copy of the table from the records reads the table back
when either of the following is seen:

- ``DROP_COUNT`` has advanced since it was last read,
- ``CONTROL.REPORT_EN`` is set again after a period with it clear.

The valid entries of the read-back with bit 49 set are promotions that sent
no record, and software takes them from the read-back. The bit stays set
until the slot is written again, so an entry already taken shows it again at
the next read-back. A read-back of the table is 64 read commands, and under
full load each costs at most one descriptor slot (section 8.6).

Records staged before a read-back can arrive after it, and a record staged
after the read of a slot can arrive before software reads the data registers,
so software applies a record or a valid read-back entry to a slot of its copy
only if its epoch, and then its replaced bit, is not older than those of the
entry that the copy holds. A read-back entry whose valid bit is clear leaves
the copy as it is: the block empties a slot only at a seed load (below), at a
core reset and at a ring write with the valid bit clear, which is software's
own. The epoch count restarts at a core reset, so after a core reset of a
block software drops the records of that block until a packet sent after the
reset has come back round the ring, and then starts the copy empty.

Two losses are not marked by the bit:

- A seed load flushes the table, but a promotion whose write the flush drops
  still sends its record (the specification, section 4.6). After the load
  software discards the records that arrive with an epoch older than the one
  that the load starts, empties the slots of its copy whose epoch is older
  than that one, and reads the table back.
- A report packet that this block has filled can be cut by a core reset of a
  block downstream on the ring (section 5.4). The record is lost without a
  count, and the bit stays clear. Software reads every watch table on the
  ring back after any core reset on the ring and compares it with its copy.

7 Resets
==============================================================================

7.1 Core reset
------------------------------------------------------------------------------

Let ``core_rst_n`` be low in cycle n. The reset synchronizer (the
specification, section 3.2) samples it at edges n+1 and n+2, so the core
domain is in reset in cycle n+2, and every core register takes its reset value
at edge n+3. After ``core_rst_n`` rises in cycle m, the core domain is in reset
until cycle m+1 and leaves it in cycle m+2, and edge m+3 is the first ordinary
edge. A descriptor can be accepted at edge m+3. ``core_rst_n`` must stay low
for at least 4 core cycles.

A core reset alone does the following:

- clears the valid flops of the filter banks, sketch rows and watch table,
- empties the pipeline, the report staging queue, the FIFO and its head,
- sets every register of section 6.1 to its reset value, the seeds included,
- clears the epoch timer, the epoch count and the pending epoch flag,
- stops the ring node from forwarding until it finds a packet boundary
  (section 5.4),
- holds ``desc_ready`` low.

Descriptors accepted before the reset whose verdict would be presented at edge
n+3 or later get no verdict. ``verdict_valid`` and ``ring_out_valid`` are low
from edge n+3. In cycle n+2 they still show what edge n+2 presented.

The timestamp toggle keeps running, and the release of a core reset gives no
tick.

7.2 Timestamp reset
------------------------------------------------------------------------------

The ts reset works alike in the ts domain. The third ``ts_clk`` edge that
follows ``ts_rst_n`` falling clears the tick toggle (the specification, section
3.1), and the toggle stays clear until the third edge after ``ts_rst_n`` rises,
which inverts it again. If the toggle was set, clearing it gives one last tick,
at an ordinary ``ts_clk`` edge. A ts reset alone therefore stops the ticks, so
the epoch does not advance, and the core goes on classifying descriptors. Its
release gives no extra tick. ``ts_rst_n`` must stay low for at least 4
``ts_clk`` cycles.

8 Ordering and shared resources
==============================================================================

The places where requests can meet on one address or resource are listed in
this section with their outcomes.

8.1 Back-to-back descriptors
------------------------------------------------------------------------------

Descriptors act on the tables in order of acceptance, and each sees every
update of the descriptors before it, with no gap needed. Two descriptors of
one pair give one new pair. Two descriptors of one source, or of sources that
share a sketch counter or a watch slot, see each other's increments and
promotions. Sources that share a sketch word in a row but not a counter each
work on the word as the other left it, because the forwarding of the
specification, section 4.2, works on whole words. Neither increment is lost.

8.2 Promotion and ring write to one slot
------------------------------------------------------------------------------

A ring write waits for an edge with no promotion. Descriptors whose edge a+8
comes at or before that edge do not see it. Later ones do.

8.3 Full queue
------------------------------------------------------------------------------

A record that finds the staging queue or the FIFO full is dropped whole and
counted. Records already held are kept in order. The specification, section
6.2, gives the sizes and the cycle at which the test is made.
The promotion whose record is dropped writes its unreported bit set (section
6.4).

8.4 Epoch change and seed load in mid-stream
------------------------------------------------------------------------------

These follow the specification, sections 4.5 and 4.6. Writes of the old epoch
that would land at or after the marked read are dropped, so the old epoch
loses up to two updates per table at each change.

8.5 Register write and read
------------------------------------------------------------------------------

A ring write to a register takes effect at edge w+2, where w is the cycle in
which its data flit arrives. A ring read returns the register as it stands in
cycle h+1, where h is the cycle in which its header arrives. A read packet
right behind a write packet therefore returns the written value.

8.6 Watch-table read under traffic
------------------------------------------------------------------------------

A table read command takes effect at edge c. It is served at the first edge
e > c at which no descriptor samples the watch read address, that is, at which
no descriptor was accepted at edge e-6. The entry, after forwarding from the
writes at edges e and e+1, loads the data registers at edge e+2, and
``STATUS.WATCH_BUSY`` clears there.

A table write command takes effect at edge c and writes the entry at the first
edge e > c at which no promotion is decided. ``WATCH_BUSY`` clears at e, also
when a seed-load flush drops the write (the specification, section 4.6).

If a read has not been served by edge c+16, or a write has not landed by edge
c+15, ``desc_ready`` is low in cycle c+16 only, so that no descriptor is
accepted at edge c+17. A read is then served at edge c+23 at the latest, and
a write lands at edge c+25 at the latest, at which no promotion can be
decided (c+24 and c+26 at D = 5). A write that lands at edge c+16 still takes the slot. Each table
command under full load therefore costs at most one descriptor slot, and the
sustained rate of one descriptor per cycle holds while no table command is
pending.

8.7 Command while busy
------------------------------------------------------------------------------

Let h be the cycle in which the header of a ring access arrives. A write to
``WATCH_CMD`` whose header finds ``WATCH_BUSY`` set in cycle h+1 is refused: the
acknowledgment returns with retry set, and the command is ignored. A read of
``WATCH_TAG_HI``, ``WATCH_TAG_LO`` or ``WATCH_STATE`` whose header finds
``WATCH_BUSY`` set returns the current register value with retry set, so the
ring master never takes stale data for the entry it asked for. It reads again
once retry is clear. A command that is not refused takes effect at edge
c = w+2, where w is the cycle of its data flit. A ring write to
``WATCH_TAG_HI``, ``WATCH_TAG_LO`` or ``WATCH_STATE`` at the edge at which a
table read loads them is lost.

8.8 Configuration writes in mid-stream
------------------------------------------------------------------------------

A write to ``THRESHOLD``, ``CONTROL``, ``EPOCH_LENGTH`` or a seed register
meets the descriptors in flight. The specification gives the edge at which
each applies: section 4.7 for ``THRESHOLD``, ``PROMOTE_EN`` and
``REPORT_EN``, section 4.5 for ``EPOCH_LENGTH`` and ``NEW_EPOCH``, and section
4.6 for the seeds.

8.9 Reset of one domain in mid-traffic
------------------------------------------------------------------------------

A reset of either domain alone, in the middle of traffic, and an access in
the first cycle after it follow section 7. For the core domain, section 7.1
gives the cycles in which the reset acts, what it clears and the first edge
that accepts a descriptor, and section 5.4 gives the first packet that the
ring node decodes. For the timestamp domain, section 7.2 gives the last tick
before the reset and the first tick after it.
