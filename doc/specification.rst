==============================================================================
DAVOS-SSD Specification
==============================================================================

1 Design
==============================================================================

DAVOS-SSD is the superspreader and scan detector in each of the eight ingress
pipelines of the switch. It sits between the parser and the traffic manager
and accepts one header descriptor per core clock cycle. For every descriptor
it tests whether the source, destination and destination-port pair is new in
the current epoch, counts new pairs per source in a count-min sketch, promotes
a source whose estimated count reaches a programmed threshold into a watch
table, and returns a 24-bit verdict. Configuration, read-back and promotion
reports travel on the 64-bit configuration ring of the chip.

The block is one flat level, ``davos_ssd``, in ASAP7. The parameter
``SKETCH_DEPTH`` (D) sets the number of hash rows of both the filter and the
sketch. It is 4, the value chosen at the first synthesis (section 13). The
RTL accepts 3 to 5.

The main figures are listed below.

======================  ==========================================================
Item                    Value
======================  ==========================================================
Core clock              943 ps (1.06 GHz) at SS, 0.63 V, 100 C; hold also at FF
Timestamp clock         6.4 ns (156.25 MHz), asynchronous to the core clock
Scan shift clock        10 ns, both clocks
Throughput              one descriptor per core cycle, 1.06 G pairs per second
Verdict latency         9 cycles (10 at D = 5), 12 at most
Filter                  D banks of 128 words x 64 bits
Sketch                  D rows of 128 words x four 16-bit counters
Watch table             64 entries in three 64 x 64 macros
Report FIFO             one 64 x 64 macro, 21 records
SRAM macros             2D + 4, twelve at D = 4
Standard cells          about 48,000 planned
======================  ==========================================================

The RTL was frozen at commit 39eeaae. A change to it after the freeze needs
a reason from a report, a review or a failing test, and the commit message
names that reason.

The interface specification, section 2, defines cycle numbering, and every
timing rule below uses it.

2 Interfaces
==============================================================================

The ports and their timing are defined in the interface specification,
section 3, the descriptor and verdict transfers in its section 4, and the
configuration ring in its section 5.

3 Clocks, resets and modes
==============================================================================

3.1 Clocks
------------------------------------------------------------------------------

The two clock domains are listed below.

===========  ===========  ============  ===========================================
Clock        func period  shift period  Registers
===========  ===========  ============  ===========================================
core_clk     943 ps       10 ns         every register and macro but those below
ts_clk       6.4 ns       10 ns         the tick toggle and the ts reset synchronizer
===========  ===========  ============  ===========================================

The timestamp domain holds one toggle flop that inverts at every rising edge
of ``ts_clk``. The toggle crosses to the core domain through a two-flop
synchronizer (``sync_2ff``) and an edge detector, which gives one tick per
timestamp cycle. The core clock is 6.8 times faster, so no tick is lost.
Nothing crosses from the core domain to the timestamp domain.

The tick is counted at the third core edge after the ``ts_clk`` edge that
inverted the toggle. The first core edge after the ``ts_clk`` edge samples the
toggle into the first synchronizer stage, the second moves it to the second
stage, and the third updates the epoch timer. In hardware the first stage can
take one more cycle to resolve. The bench never places the two edges at one
instant, so its count is exact.

3.2 Resets
------------------------------------------------------------------------------

Each reset pin is asynchronous to its clock and passes through a two-flop
synchronizer of its own domain. The synchronizer output drives synchronous
resets. In scan mode (``scan_mode`` high) the pin drives the resets directly,
to give the tester control of them. The edge detector of section 3.1 keeps
tracking the synchronized toggle through a core reset. The timing and the
effects of each reset alone are defined in the interface specification,
section 7.

The constraints of both modes remove the hold check from each reset pin,
and from the timestamp toggle, to the first stage of its synchronizer, and
bound the setup side by one period of the receiving clock. The check is
false for this reason. The first stage has one input from the pin and one
load, the second stage (the sign-off crossing check holds both). A hold
miss there can only make the first stage take the new level at the edge
before the one that the setup check assumes, which is the same outcome as
a pin that changed earlier. The pin is asynchronous, so no behaviour of the
block may depend on which of those edges takes it. The testbench changes
the pins between edges, so it runs only the count that the setup check
assumes.

3.3 Modes
------------------------------------------------------------------------------

The two modes are listed below.

=======  ==========  ===========  ==============================================
Mode     scan_en     scan_mode    Clocks
=======  ==========  ===========  ==============================================
func     0           0            core_clk 943 ps, ts_clk 6.4 ns, asynchronous
shift    1           1            both 10 ns, timed together
=======  ==========  ===========  ==============================================

Clock gates sit behind the wrapper ``clock_gate``, which instantiates the
ASAP7 integrated clock gate with its test enable on ``scan_en``. Scan is full,
on eight chains balanced within one flop and stitched by placement. A chain
that passes between ``ts_clk`` and ``core_clk`` registers does so through a
lockup latch. No chain ends on the first stage of a synchronizer.

4 Pipeline
==============================================================================

4.1 Stages
------------------------------------------------------------------------------

A descriptor accepted at edge a passes through the stages below. Every event
happens at the edge given.

======  ========================================================================
Edge    Event
======  ========================================================================
a       ingress registers capture the descriptor and its first-of-epoch mark
a+1     hash stage A registered (seed mix, S-box layer, first fold)
a+2     hash stage B gives the indices. Filter banks sample their read address,
        and the filter valid flops are sampled
a+3     filter read data captured
a+4     filter write of the test-and-set word. Per-bank test bit registered.
        Sketch rows sample their read address and valid flops
a+5     new-pair flag registered. Sketch read data captured
a+6     sketch write of the incremented word. Per-row counter registered. The
        watch table samples its read address and valid flops
a+7     minimum of the D counters registered. Watch read data captured. The
        epoch count advances if the descriptor is marked
a+8     promotion decided, watch table written, record staged, counters
        updated, verdict fields registered
a+9     verdict presented on ``verdict_valid`` and ``verdict_data``
======  ========================================================================

At D = 5 the minimum is registered at a+8. The watch-table read of a+6, and
every event from a+7 on, move one edge later, and so does every edge that
another section counts from them (a+8 becomes a+9, a_m+6 and a_m+7 become
a_m+7 and a_m+8, e-6 becomes e-7). The sketch write stays at a+6. The ready
gap of the interface specification, section 8.6, stays in cycle c+16, so a
table read is served by edge c+24 and a table write lands by edge c+26. The
latency is 10.

4.2 Read-modify-write and forwarding
------------------------------------------------------------------------------

The filter banks, the sketch rows and the watch table each sample a read
address at edge r, capture the read data at r+1 and write at r+2. For these
three units let r be a+2, a+4 and a+6.

Descriptor i+1 reads before the write of descriptor i lands, and descriptor
i+2 reads at the edge of that write. Each unit therefore keeps its two
youngest writes, the one made at edge r+1 and the one made at edge r, each
with its address and word. The word that a descriptor works on is chosen in
this order:

1. the write made at r+1, if its address matches,
2. else the write made at r, if its address matches,
3. else the read data captured at r+1, if the valid flop of the word was set
   when sampled at r,
4. else a word of zeros.

A forwarded filter or sketch word counts as valid. A forwarded watch entry
carries the valid state that was written with it, so a ring write that clears
an entry shows its tag and state with the valid bit clear while it is
forwarded, and zeros once it is not. The design never uses the
data of a macro read made at the edge of a write to the same address, and the
macro model returns a scrambled word in that case so that the bench sees any
such use. The path from the capture register through the forwarding and the
update to the write port closes in one cycle.

A write sets the valid flop of its word, except a watch-table write from the
ring with the valid bit clear, which clears it.

4.3 Filter
------------------------------------------------------------------------------

Filter bank b takes its index from pair hash b: bits 12:6 select the word and
bits 5:0 the bit. The test bit of the bank is the selected bit of the word of
section 4.2. If the test bit is clear, the bank writes the word with that bit
set at edge a+4. If it is set, the bank writes nothing. The pair is new if the
test bit is clear in at least one bank.

4.4 Sketch
------------------------------------------------------------------------------

Sketch row b takes its index from source hash b: bits 8:2 select the word and
bits 1:0 the counter in it (counter k in word bits 16k+15:16k). If the pair is
new, the row writes the word with the selected counter incremented at edge
a+6, and a counter at 65535 stays at 65535. If the pair is not new, the row
writes nothing. The counter value of the row is the selected counter after the
increment, or as read for a pair that is not new. The minimum is the smallest
of the D row values.

Note that a counter cannot saturate within one epoch at D = 4. Every new pair
sets at least one of the 4 x 8,192 filter bits, so an epoch holds at most
32,768 new pairs, and no promotion happens at a ``THRESHOLD`` above 32,768.
The saturation is kept so that the counter never wraps whatever the depth and
filter size.

4.5 Epochs
------------------------------------------------------------------------------

The epoch timer counts ticks. At a tick at which the count plus one is at
least ``EPOCH_LENGTH`` (so at every tick while ``EPOCH_LENGTH`` is 0 or 1),
the epoch changes and the count restarts at 0. Otherwise the count advances by
one. A tick is compared with ``EPOCH_LENGTH`` as it stands in the cycle before
the edge of the tick. Writing 1 to ``CONTROL.NEW_EPOCH`` also changes the
epoch, at the edge of the register write, and restarts the count. A tick at
that same edge is not counted, and the epoch changes once.

An epoch change sets a pending flag. The next descriptor accepted while the
flag is set carries a first-of-epoch mark, and its acceptance clears the flag.
A change at the accepting edge sets the flag again, because setting has
priority. Any number of changes during an idle gap therefore give one mark.

Let descriptor m be marked. Each filter bank clears all its valid flops at
edge a_m+2, at which m samples them, so that m sees every word as not valid.
The clear has priority over the writes of the two older descriptors, at edges
a_m+2 and a_m+3. Both writes are dropped: neither the macro nor the valid flop
is written, and neither enters the forwarding. The sketch rows do the same at
a_m+4 and drop the writes at a_m+4 and a_m+5. Every descriptor therefore sees
exactly the tables of its own epoch. The verdicts of the older descriptors
stand. An older descriptor that reads after a dropped write does not see it,
so two descriptors of one pair right before a mark can both be new.

The epoch count is the number of marked descriptors that have reached edge
a+7 since the core reset. It advances at edge a_m+7 and is read as ``EPOCH``.
The epoch of a descriptor is the count in the cycle after its edge a+7.

4.6 Seeds
------------------------------------------------------------------------------

The 2D hash seeds of 64 bits are written into shadow registers. A write to any
seed sets ``STATUS.SEED_PENDING``. When a marked descriptor is accepted while
the flag is set, every active seed loads its shadow at that edge, the flag
clears, and the descriptor carries a flush flag besides its mark. The load
takes each shadow as it stood in the cycle before that edge, so a seed written
at the edge of a load stays pending and loads at the next mark. Seeds therefore
change only at an epoch change, and no table is indexed by two seed sets.

The watch index comes from source hash 0, so a load flushes the watch table.
The table clears all its valid flops at edge a_m+6 and drops the watch writes
at a_m+6 and a_m+7, promotions and ring writes alike. The promotions so dropped
still count and still stage their records.

4.7 Promotion and watch table
------------------------------------------------------------------------------

The watch entry of a descriptor is the one of section 4.2 at its slot, bits
15:10 of source hash 0. An entry holds the source (tag), a state word and a
valid flop. The state word is defined below.

=========  ===========  =======================================================
Bits       Field        Meaning
=========  ===========  =======================================================
31:0       epoch        epoch in which the entry was last written by a promotion
47:32      count        minimum counter value at that promotion
48         replaced     the promotion replaced another valid source
49         unreported   the promotion staged no record                    
62:50      reserved     stored as written, zero from promotions
=========  ===========  =======================================================

In the cycle after edge a+7 the following are found:

- hit: the entry is valid and its tag equals the source,
- eligible: ``CONTROL.PROMOTE_EN`` is set, the pair is new, the minimum is at
  least ``THRESHOLD``, and there is no hit,
- allowed: the entry is not valid, or its replaced bit is clear, or its epoch
  differs from the epoch of the descriptor.

A descriptor that is eligible and allowed promotes its source at edge a+8. It
writes the source into the two tag macros, the state (its epoch, the minimum,
replaced set if the entry was valid) into the state macro, and sets the valid
flop. An occupied slot is therefore replaced at most once per epoch. A
descriptor that is eligible but not allowed is refused. It writes nothing,
stages no record and counts in ``REFUSED_COUNT``. The watched flag of the
verdict is hit or promoted. ``THRESHOLD`` and ``CONTROL`` are used as they
stand in the cycle after edge a+7.

A promotion writes the unreported bit set when it stages no record, and
clear otherwise. It stages no record when ``CONTROL.REPORT_EN`` is clear, or
when the staging queue holds two records or 21 records are held in the cycle
after edge a+7. That second case is the test of section 6.2, which drops the
record and counts it in ``DROP_COUNT``. A later promotion into the slot writes
the bit anew. A ring write stores bits 62:49 as written and a ring read
returns them. The term is decoded from flops (``REPORT_EN`` and the staged and
held record counts) into the data input of the state-word mux, so the late
path through hit, allowed and promote gains no gate.

A ring write to the table (the interface specification, section 6.3) uses the
write port at the first edge after its command at which no promotion is
decided, and enters the forwarding like a promotion. A promotion that a flush
drops still takes the port. The ready gap of the interface specification,
section 8.6, bounds the wait.

Two ways of losing a record are not marked by the unreported bit. A seed load
drops the promotion writes at a_m+6 and a_m+7, but those promotions still
stage their records (section 4.6). Such a record names a slot that the flush
has emptied. A record leaves the head when this block forwards the fourth
flit of the report packet that it filled, and a core reset of a block
downstream on the ring can cut that packet (the interface specification,
section 5.4). The record is then lost, no counter of this block moves, and
the unreported bit of the entry stays clear. The interface specification,
section 6.4, gives what software does in both cases.

5 Hash units
==============================================================================

There are 2D hash units: pair units 0 to D-1 over a 272-bit key and source
units 0 to D-1 over a 128-bit key. The pair key holds ``desc_dport`` in bits
15:0, ``desc_dst`` in bits 143:16 and ``desc_src`` in bits 271:144. The source
key is ``desc_src``. A pair unit gives m = 13 bits and a source unit m = 16.

For a key K of n bits and a seed S of 64 bits:

1. Seed mix: X[i] = K[i] xor S[i mod 64].
2. S-box layer: each nibble j of X (bits 4j+3:4j, bit 4j the least significant)
   is replaced by SBOX[value], where SBOX is
   ``C 5 6 B 9 0 A D 3 E F 8 4 7 1 2`` (hexadecimal, for values 0 to 15).
   The result is Y.
3. Fold: H[o] is the exclusive or, over every input bit i with bit o of
   column(i) set, of Y[i], for o from 0 to m-1.

The column of input bit i is a 32-bit computation, modulo 2^32:

.. code-block:: text

   z = i * 0x9E3779B1 + salt
   z = z xor (z >> 15)
   z = z * 0x2C1B3C6D
   z = z xor (z >> 12)
   column(i) = z

The salt of pair unit u is 0x85EBCA6B * (u + 1), and that of source unit u is
0x85EBCA6B * (u + 9), both modulo 2^32.

The reset value of the seed of pair unit u is 0x9E3779B97F4A7C15 rotated left
by 8u bits, and that of source unit u is 0xC2B2AE3D27D4EB4F rotated left by 8u
bits.

The hash is split over two stages. Stage A mixes, substitutes and folds each
32-bit group of Y (the last pair group holds 16 bits) into m partial bits.
Stage B adds the partial bits of the groups.

6 Reports
==============================================================================

6.1 Record
------------------------------------------------------------------------------

A promotion, while ``CONTROL.REPORT_EN`` is set, offers a record of three
64-bit words, listed below.

======  ===================================================================
Word    Contents
======  ===================================================================
0       slot in 63:58, zero in 57:49, replaced in 48, count in 47:32,
        epoch in 31:0 (the state written with the promotion)
1       source bits 127:64
2       source bits 63:0
======  ===================================================================

6.2 Staging queue, FIFO and head
------------------------------------------------------------------------------

Records pass through a staging queue of two records, the FIFO macro and a head
register. Let S be the number of records in the staging queue and H the number
of records held, counted from staging until the head loader has read their
last word. A record offered at edge p is staged if S < 2 and H < 21 in the
cycle before p. Otherwise it is dropped whole and counts in ``DROP_COUNT``.

At every edge at which the staging queue is not empty, one word of its oldest
record is written into the FIFO, words 0, 1 and 2 at successive edges, and the
record leaves the queue with its third word. The first word of a record staged
at edge p is written at p+1 at the earliest.

When the head is empty in a cycle and the FIFO holds a complete record, the
loader reads its words 0, 1 and 2 at the next three edges x, x+1 and x+2.
Each word is captured one edge after its read, and the head holds the record
from edge x+3. The 21 records held fill at most 63 of the 64 FIFO words, and a
word is never read at the edge at which it is written.

Without backlog a record offered at edge p is written at p+1 to p+3, read at
p+4 to p+6, and held in the head from p+7.

7 Timing conventions
==============================================================================

Cycle numbering is defined in the interface specification, section 2.

8 Ordering and shared resources
==============================================================================

The outcome wherever requests can meet on one address or resource is given in
the interface specification, section 8.

9 Configuration ring
==============================================================================

The ring packets, their framing and addressing, and the report fills are
defined in the interface specification, section 5.

10 Registers
==============================================================================

The register map, with its reset values and access rules, is defined in the
interface specification, section 6, and the busy and retry rules in its
section 8.7.

11 Units and memories
==============================================================================

11.1 Units
------------------------------------------------------------------------------

The RTL holds one module per file, as listed below.

===============  =========  ======================================================
Module           Instances  Function
===============  =========  ======================================================
davos_ssd        1          top level, reset synchronizers
ingress          1          descriptor registers, ``desc_ready``, marks, source carry
hash_unit        2D         seeded hash, pair or source
filter_bank      D          test-and-set with valid flops and forwarding
sketch_row       D          saturating counter update with valid flops and forwarding
promote          1          minimum of D counters, threshold test
watch_table      1          lookup, promotion, ring access, forwarding, valid flops
report_fifo      1          record staging, FIFO and head
ring_node        1          flit forwarding, packet decode, registers, fills
epoch_timer      1          tick synchronizer and edge detector, epoch timer
sram_1r1w        2D + 4     wrapper of the register-file macros
clock_gate                  wrapper of the integrated clock gate
sync_2ff                    two-flop synchronizer
===============  =========  ======================================================

11.2 Memories
------------------------------------------------------------------------------

The memories are the 1R1W register files of the kit, with both clocks on
``core_clk``. Each read is registered inside the macro and its data is
captured one edge later.

=============  ======================  =====  ================================
Memory         Macro                   Count  Word
=============  ======================  =====  ================================
Filter bank    ``fakeregfile_128x64``  D      64 filter bits
Sketch row     ``fakeregfile_128x64``  D      four 16-bit counters
Watch tag      ``fakeregfile_64x64``   2      source bits 127:64 and 63:0
Watch state    ``fakeregfile_64x64``   1      state word
Report FIFO    ``fakeregfile_64x64``   1      record words
=============  ======================  =====  ================================

The macros have typical-only Liberty (read 218 ps, setup and hold 50 ps), so
their arcs carry a 10% derate and every figure that rests on them is an
estimate. The model in the kit has other ports than the LEF, so the project
keeps its own model of each, which returns a scrambled word for a read at the
edge of a write to the same address.

12 Floorplan
==============================================================================

The core is a rectangle 1.5 times as tall as it is wide, sized for 53%
utilization (synthesized cells and macros over the core) at the floorplan.
Every macro is placed R0, with its pins on its west side facing the logic that
drives and captures them. The regions from west to east follow the data flow.

=============  ==============================================================
Region         Contents
=============  ==============================================================
A              ingress registers, pair hash units, filter read-modify-write
Filter column  D filter banks stacked
B              source hash units, new-pair merge, sketch read-modify-write,
               minimum
Sketch column  D sketch rows stacked
C              promotion, watch lookup and forwarding, FIFO staging, ring
               node, registers, verdict registers
East column    report FIFO at the north end, watch tag and state below it,
               flush with the east edge
=============  ==============================================================

Each logic region is sized from the cell area placed in it, at about 55%
local density and never under 14 um wide, because shorter rows get no tap.
Each macro column is the macro width of 8.36 um plus a keep-out for pin
access. A stack of D macros is D x 33.6 um tall and may reach a core edge.
Where it is taller than the core, as at D = 5, it splits into two columns at
least 14 um apart. Bank b of the filter and row b of the sketch share a height. The ring
node sits at the north end of region C under the ring pins, and the verdict
pins sit on the east edge south of the watch macros. Channels between macros
get soft blockages, and every macro keeps room for the hold buffers on its
inputs. Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1
and M2 rails, straps on M5 to M9, a macro grid that crosses the M4 supply pins
of the macros with M5, and supply pins on M9. The clock pin is at the middle
of the south edge.

The straps of the grid are listed below. Each entry is a pair of one VDD and
one VSS strap.

=====  ==========  ========  ========  =============================================
Layer  Direction   Width um  Pitch um  Notes
=====  ==========  ========  ========  =============================================
M1/M2  horizontal  0.018     0.54      row rails
M5     vertical    0.12      5.4       core; 2.16 um over each macro (macro grid)
M6     horizontal  0.288     5.4
M7     vertical    0.544     5.4       vias to M6 at a cut pitch of 0.078 um
M8     horizontal  1.6       10.8
M9     vertical    1.6       19.2      supply pins; vias to M8 at 0.114 um
=====  ==========  ========  ========  =============================================

The grid is fed over its M9 straps, which the chip's bumps join from above,
so the drop that counts is the one from M9 down to the cells and macros. The
register files draw the largest currents, about 10.7 mA each at 7.5 mW and
0.7 V, and the four in the east column add up to 43 mA in one 8.4 um wide
column. A 3% budget is 21 mV, so their path from M9 must stay under about
0.5 ohm for the column, which the via stacks of one M9 pair above it give,
while a lateral run on M8 of a few microns does not. The M9 pitch of 19.2 um
is therefore chosen to put one pair at the east column, VDD above it and VSS
along its west edge. At 21.6 um, the nearest pair stood 8 um to the west,
and the static drop at the watch tag macro was 4.70% on VDD and 4.09% on VSS
(run r05). With the M9 pair there and M7 at 10.8 um, the only VDD strap on
M7 near the column still stood west of the macros, their current ran
sideways on the 0.288 um M6 straps, and VDD dropped 3.25% (run r07). M7 at
5.4 um puts one VDD strap over the middle of the column.

13 Budgets
==============================================================================

The critical loops at SS are budgeted below, with 28 ps of uncertainty, 5%
derate and the 10% derate of the macros.

===========================  ======================================================  ========
Path                         Work                                                    Estimate
===========================  ======================================================  ========
macro read to capture        240 ps read, wire, setup                                310 ps
filter loop                  forward select, bit set, wire, 55 ps macro setup        420 ps
sketch loop                  forward select, counter select, saturating increment    600 ps
hash stage A                 fan-out of the descriptor, seed mix, S-box, fold        400 ps
minimum of D                 four rows across the die, two compare levels            500 ps
===========================  ======================================================  ========

At SS the mean insertion delay of ``core_clk`` at the flops and macro clock
pins is at least 330 ps, and no clock pin of either clock is reached later
than 350 ps. The ``ts_clk`` registers trade no data with other blocks, so
their tree has only the cap. The cap comes from the top-level tree, which is balanced
to 350 ps at every ingress block because the parser and traffic manager trade
data with this block flop to flop. The lower bound keeps the port budgets,
which count from the mean arrival, true at the chip: a tree of 250 ps would
leave the verdict 100 ps early against the traffic manager, and the parser's
data 100 ps late here. SLVT cells are at most 28% of the cells. Static IR drop
is within 3% per rail, with each SRAM at 1.8 mW added to the internal power
that its Liberty gives (about 5.7 mW with both clocks toggling every cycle),
so the grid is sized for about 7.5 mW a macro, 90 mW in all.

14 Kit update
==============================================================================

A late update of the ASAP7 kit is absorbed by ECO on the frozen database, with
every limit above unchanged. The update bans two classes of cells. The first
is every cell whose drive is fractional, that is, whose name before the suffix
``_ASAP7_75t_`` ends in ``xp33`` or ``xp67``, at each of the kit's threshold
flavours (R, L, SL and SRAM), 39 cells a flavour. Full drives whose names
contain p33 or p67 after a whole number, such as ``CKINVDCx5p33`` and
``ICGx2p67DC``, are kept. The second is every SLVT sequential cell, meaning
every cell with the suffix ``_ASAP7_75t_SL`` whose Liberty entry is a flop, a
latch or an integrated clock gate. These are the 33 cells of the SLVT
sequential library and its 9 multi-bit flops. In all 198 cells are banned,
and the ECO netlist instantiates none of them.

The update also raises wire capacitance, as listed below, in the layer RC that
the flow estimates with and in the extraction rules that sign-off reads.
Resistance, vias, M8 and M9 are unchanged.

=========  ===================
Layers     Capacitance factor
=========  ===================
M1 to M3   1.10
M4 to M7   1.06
M8, M9     1.00
=========  ===================

The ECO replaces each banned instance by a legal cell of the same function
(the LVT twin of an SLVT sequential cell, the narrowest full drive of a
fractional one, and a BUFx2 of the same flavour for a hold delay cell, of
which the update leaves no drive), brings ``core_clk`` back into the
insertion window of section 13 on the updated extraction, repairs setup,
hold, slew and capacitance at both corners, and routes only the nets on
new, moved, resized or replaced cells and the signal nets of the cells
beside them; every other wire of the frozen database stays. A second pass
then times the routed result on its own extraction, repairs slew, setup
(by flavour swaps, sizing and pin swaps) and hold on the new wires, and
routes in the same way what it touched. The ECO keeps the logic, ports,
pins, pin order and outline of the frozen database.
