==============================================================================
DAVOS-SSD Design Review
==============================================================================

1 Findings
==============================================================================

The architecture was worked through before design work began, with concrete
cases from ordinary operation, from limits and mode changes, and from the
budgets. Each finding was shown with its failing case, and its fix now stands
in the specification or the interface specification. Findings S1 to S3 came
from a second reading of the same architecture. The findings are listed
below with the bench run or flow run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Pair P is seen in an epoch of parity 0, and the port then stays idle
       over two epoch changes. The next descriptor of P carries parity 0
       again, nothing is cleared, and P tests as old with the old counts still
       in the sketch.
     - serious
     - An epoch change sets a pending flag, and the next accepted descriptor
       carries a first-of-epoch mark on which every table clears
       (specification, section 4.5).
     - Bench run epoch, with an idle gap over two epoch changes and then the
       same pair and source.
   * - R2
     - The first descriptor of an epoch writes word W, and the next two
       sample the valid flop of W before that write lands. They see W as not
       valid, so one pair counts as new three times and the sketch loses an
       increment.
     - serious
     - A forwarded word counts as valid, and the valid flop decides only when
       nothing is forwarded (specification, section 4.2).
     - Bench run epoch, with a burst of one pair and one source across an
       epoch change.
   * - R3
     - The marked descriptor reads W at the edge at which an older
       descriptor writes W. If that write is kept, the marked descriptor uses
       a macro read made during a write, and a scrambled word stays valid for
       the whole epoch.
     - serious
     - The clear acts before the marked read and has priority over the older
       writes at that edge and the next, which are dropped (specification,
       section 4.5).
     - Bench run epoch, with the macro model scrambling every read at the
       edge of a write to the same address.
   * - R4
     - Source S is watched at slot 5 under one seed set. A new seed set loads
       at the next epoch, S now hashes to slot 37, loses its watched flag and
       is promoted again while slot 5 still holds it.
     - serious
     - Seeds load only with a marked descriptor, and a load flushes the watch
       table by the same mark and priority (specification, section 4.6).
     - Bench run seeds, which promotes S, writes the seeds and crosses an
       epoch, then finds an empty table and one report for S.
   * - R5
     - A block starts a four-flit report in a two-cycle gap, and a packet from
       upstream arrives behind it. With a fixed forwarding latency of two
       cycles, one of the two packets is overwritten.
     - serious
     - No block inserts a flit. Reads fill a blank data flit in place,
       records fill blank report packets that the ring master sends round,
       and the watch table is reached through indirect registers (interface
       specification, section 5).
     - Bench runs ring and reports, with back-to-back packets for this block
       and for others and with fills and reads in one stream.
   * - R6
     - A core reset asserts in the middle of a packet. The successor of the
       cut packet is decoded out of frame downstream, and after the reset the
       block takes a payload flit for a header.
     - serious
     - The flits of a packet are contiguous, a cut packet is not acted on,
       and after a reset the node decodes nothing before a packet boundary
       (interface specification, section 5.4).
     - Bench run core_reset, with the reset asserted and released in
       mid-packet and a register write in the first cycle after the release.
   * - R7
     - Region A held the ingress, every hash unit and the filter logic, 69% of
       the cells in 28% of the width, for a local density of 80% to 87%.
     - serious
     - The source hash units move to region B beside the sketch rows, and
       each region is sized from its own cell area at about 55% density
       (specification, section 12).
     - First placement, with the density per region from the floorplan
       script.
   * - R8
     - At D = 5 a stack of five 128x64 macros is 168 um tall, more than the
       core height of about 165 um.
     - serious
     - A stack taller than the core splits into two columns at least 14 um
       apart, and at D = 5 the minimum takes one more stage, for a latency of
       10 (specification, section 4.1). At the chosen D = 4 a stack is
       134.4 um tall and fits.
     - Floorplan script check and first placement.
   * - R9
     - Sources A and B share a watch slot and are both over the threshold.
       Each evicts the other on every new pair, so nearly every cycle promotes
       and the records of a third source are dropped.
     - minor
     - An occupied slot is replaced at most once per epoch, and a refused
       promotion is counted in ``REFUSED_COUNT`` without a record
       (specification, section 4.7).
     - Bench run reports, with two sources in one slot and a third elsewhere
       whose record arrives.
   * - R10
     - Under full load a ring read of the watch table takes a descriptor slot
       after 16 cycles, so the accepted rate falls to 16 of 17 while reads
       are pending.
     - minor
     - Accepted as a stated cost. Each read under full load takes one slot,
       ring writes use the write port in cycles without a promotion, and the
       sustained rate is specified while no read is pending (interface
       specification, section 8.6).
     - Bench run workload measures one descriptor per cycle, and bench run
       ring counts the slots that reads take.
   * - R11
     - Macro columns were set at 8% of the core width, narrower than the
       8.36 um macro for any width under 104.5 um.
     - minor
     - Column widths are given in microns, as the macro width plus a
       pin-access keep-out (specification, section 12).
     - Floorplan script check of macro positions and widths.
   * - R12
     - The power run adds the 1.8 mW of each SRAM to the internal power of
       its Liberty, about 5.7 mW, so a grid sized for 21.6 mW of SRAM power
       would carry about 90 mW.
     - minor
     - The grid is sized for about 7.5 mW a macro, and the specification says
       how the power run counts the SRAMs (specification, section 13).
     - First power and IR run.
   * - S1
     - With only a cap, the block signs off on a 250 ps clock tree. At the
       chip the parser's data then arrives 100 ps later than the input budget
       assumed, and a verdict launched at 250 ps can change 60 ps later,
       before the traffic manager captures at 350 ps, so hold fails.
     - serious
     - The insertion delay has a window with a lower limit as well as the cap
       (specification, section 13), checked by a project script on the
       frozen and ECO databases.
     - Clock tree check on the frozen and ECO databases.
   * - S2
     - After a core reset the node resumed only after an idle cycle, so a
       busy ring that carries packets back to back with no gap stayed cut at
       this block for ever.
     - serious
     - The node resumes after a cycle with valid low or a flit with the last
       flag, and a busy ring rejoins at the next packet boundary (interface
       specification, section 5.4).
     - Bench run core_reset, with back-to-back packets across the release.
   * - S3
     - An indirect watch-table read had no completion rule, so under load a
       read of the data registers could return the data of another entry.
     - serious
     - Each command latches its address and data, ``WATCH_BUSY`` is set until
       the access completes, and a refused command or a data read while busy
       returns retry (interface specification, sections 6.2, 6.3, 8.6 and
       8.7).
     - Bench run ring.

2 Checked and found to hold
==============================================================================

Back-to-back descriptors of one pair, of one source, and of sources that share
a sketch word or a watch slot are served by the two-entry forwarding, and the
descriptor right behind a promotion sees it. The largest loop budget, the
sketch loop, leaves about 340 ps of the core period. The 290 pins of the west
edge need under 30 um of it. The verdict latency of 9 cycles, 10 at D = 5, is
within the bound of 12. A watch-table read under full load is served within
23 edges of its command, the 21 records that the report path holds fill at
most 63 of the 64 FIFO words, and a register read right behind a write to the
same register returns the written value. No figure yet shows whether the
insertion delay window and the SLVT share can be met, and both are left to
the first clock tree and the first placement.

3 Unreported bit
==============================================================================

3.1 Findings
------------------------------------------------------------------------------

The unreported bit changed the function after the first two releases, so it
was worked through in the same way, against the requirements and the
architecture only. Its first form deferred a promotion whose record could
not be staged. The findings below led to the change as it now stands, the
unreported bit of the specification, section 4.7, with promotions decided as
before.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - Sources A, B and C each stand at 63 new pairs and send their 64th at
       edges a, a+1 and a+2, with reports drained. A and B promote and fill
       the two-record staging queue, and C is deferred at a+10. C sends no
       further new pair in the epoch, the sketch clears at the next mark,
       and C goes unwatched for an epoch or more. At line rate about two of
       every three promotions in a burst of distinct sources were deferred.
     - serious
     - Deferral is dropped and promotions are decided as in release 1.1. A
       promotion that stages no record writes bit 49 of its state word
       (unreported) set, so a read-back finds every entry whose record was
       never staged (specification, section 4.7).
     - Bench run unreported (``tests/cases/unreported.*``). Three
       sources of distinct slots promote at consecutive edges with reports
       drained, and the read-back expects all three watched, the third
       with unreported set and ``DROP_COUNT`` at 1. The run repeats this with ``REPORT_EN``
       clear, writes ``REPORT_EN`` between two promotions, writes bit 49
       from the ring set and clear, promotes a second source into a marked
       slot, and resets the core in mid-traffic with a descriptor in the
       first cycle after. The bench runs in CI and in every sign-off, on
       the RTL and the netlists, and the four [[fault]] cases of the
       state word in the block's sign-off configuration must each fail
       the run unreported.
   * - U2
     - A seed write is pending. The 64th new pair of source S, accepted in
       the cycle before the marked descriptor, promotes into slot X at edge
       a_m+7. The flush drops the write, but the record (slot X, epoch E) is
       still staged, so the copy that software keeps shows S in slot X while
       the table is empty.
     - minor
     - Not changed (specification, section 4.6). Software discards the
       records that arrive after the load with an epoch older than the one
       that the load starts, and reads the table back after the load
       (interface specification, section 6.4).
     - Bench run seeds. Its promotions at the two edges that a flush drops
       still count and report, and the read-back finds their slots empty.
       The rule for software is stated in the interface specification,
       section 6.4, and the specification, section 4.7, names the loss.
   * - U3
     - A block fills a report packet, and a core reset of the next block
       downstream cuts it on the ring. The promotion stands in the table, no
       record arrives, and no counter of the block moves.
     - minor
     - Not changed. Software reads every watch table on the ring back
       after a core reset of any block on the ring (interface
       specification, section 6.4).
     - No bench run, because the packet is lost on the ring beyond this
       block. The rule for software is stated in the interface
       specification, section 6.4, and the specification, section 4.7,
       names the loss.
   * - U4
     - In the first form, a gate after promote
       (``promote & ~(REPORT_EN & blocked)``) lengthens the worst setup path
       of the kit-update ECO database (+8.6 ps at SS, through hit, eligible
       and promote into the watch forwarding) by one AND2, 20 to 35 ps at
       SS.
     - minor
     - The new term enters the data input of the state mux from flops only,
       and the promote select gains no gate (specification, section 4.7).
     - Run r17, whose ECO script counted the logic depth through promote
       on the netlists before and after the change: 21 cells through
       promote to bit 49 of the state write data and 23 to any endpoint,
       before and after, and the changed paths kept +91.0 ps of setup at
       SS or more. Sign-off times every path of each database.

3.2 Checked and found to hold
------------------------------------------------------------------------------

The cycle of the promotion decision agrees with that of the staging test.
Back-to-back descriptors of one source or one slot, a ring write at an edge
with no promotion, writes of ``REPORT_EN``, ``PROMOTE_EN`` and ``THRESHOLD``
in mid-traffic, and a core reset in mid-traffic with the first decision after
it all give the outcome that the specification states. The run unreported
covers the writes of ``REPORT_EN`` and the core reset, and the runs hazards
and ring cover the back-to-back and ring-write cases. No
flop is added or removed, because the state macro and the forwarding
registers already carry bits 62:49.

4 Table-write bound and scan enable timing
==============================================================================

4.1 Findings
------------------------------------------------------------------------------

A table write could wait without bound under legal traffic, and no sign-off
mode timed ``scan_en`` against its budget. The changed plan (the ready gap of
the interface specification, section 8.6, for writes too, and ``scan_en``
free in the shift mode) was worked through against the requirements and the
plan only, with cases run on the reference model. The two faults and the
findings of that reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - ``THRESHOLD`` 1, ``EPOCH_LENGTH`` 1, ``CONTROL`` 1, and a descriptor
       in every cycle, each a new pair whose source falls in slot i mod 64,
       so a promotion is decided at every edge. A ``WATCH_CMD`` write about
       300 cycles later is acknowledged, and ``WATCH_BUSY`` then stays set
       for as long as the traffic lasts. Every later command is refused.
     - minor
     - A write that has not landed by edge c+15 takes the ready gap of
       cycle c+16 as a read does, so it lands by edge c+25 (interface
       specification, section 8.6). The write term is its pending flop
       alone, which keeps promote off the ready flop.
     - Bench run table_write. It holds a promotion at every edge around
       two writes and a read and expects the gap at c+16, the writes at
       c+25 and the read at c+23. On the RTL before the bound it fails at
       c+16 (``desc_ready`` expected 0, seen 1). Sign-off plants that
       fault (``table_write_unbounded``) and the run must fail.
   * - W2
     - The shift mode held ``scan_en`` at 1 by case analysis, and the
       functional mode at 0, so no mode timed it from the port to the SE pin
       of any scan flop or the test enable of any clock gate against its
       40% input budget.
     - minor
     - The shift mode leaves ``scan_en`` free, so its paths are timed at
       10 ns at every corner. The functional paths are then timed at the
       shift period too, and no new crossing of the clocks appears.
     - Run r20, sign-off's shift mode on both databases.
   * - W3
     - The interface specification, section 4.1, gave the ready gap for a
       pending read only, against section 8.6.
     - minor
     - Section 4.1 names a pending table command.
     - Bench run table_write.
   * - W4
     - The write bound at D = 5 stood in the specification, section 4.1,
       only. The reference model ignores the depth and gives a latency of
       9 at D = 5 where the specification gives 10.
     - minor
     - The interface specification, section 8.6, gives c+24 and c+26 at
       D = 5. The model is not changed, because the block is built at D = 4.
     - None at D = 5. The D = 5 edges were worked by hand from the
       specification, section 4.1.
   * - W5
     - A write pending under full load while a seed load takes effect, with
       the marked descriptor accepted at c+18: the dropped promotion at c+24
       holds off the write, which lands at c+25 and is dropped too. The
       outcome is the one the documents state, but the model flagged the
       case as a hazard, so no case file held it.
     - minor
     - The model no longer flags the case, and no rule changes.
     - Bench run table_write, second part. Two writes pending under full
       load meet a seed load whose marked descriptor is accepted at c+18
       and at c+19. Each write lands at c+25 and is dropped, ``WATCH_BUSY``
       clears there, and a table read finds the slot empty.
   * - W6
     - After a seed load a read-back finds slot 23 invalid with epoch 0,
       where the copy holds an entry of epoch 1. By the merge rule the
       read-back is older, so the copy keeps a source that the table no
       longer holds.
     - minor
     - After a seed load software empties the slots of its copy whose
       epoch is older than the one that the load starts. The epoch test
       applies to records and valid read-back entries, and a read-back
       entry whose valid bit is clear leaves the copy as it is (interface
       specification, section 6.4).
     - None, because the bench does not model software's copy. The rule
       is stated in the interface specification, section 6.4.
   * - W7
     - The record of X (slot 23, epoch 1) leaves just before a core reset
       of the block, whose epoch count restarts at 0. A copy emptied at the
       reset takes X's record, and then treats the records and read-back of
       a later promotion into slot 23 as older until the epoch passes 1.
     - minor
     - After a core reset software drops the block's records until a
       packet sent after the reset has come back round the ring, and then
       starts the copy empty (interface specification, section 6.4).
     - None, as for W6.
   * - W8
     - "The records of the epoch in which the seeds load" had two readings,
       the epoch before the marked descriptor and the epoch that it starts.
       The second loses valid records that arrive after an early read-back.
     - note
     - Software discards the records that arrive after the load with an
       epoch older than the one that the load starts.
     - None, as for W6.

4.2 Checked and found to hold
------------------------------------------------------------------------------

At D = 4 every table command under full promotion load lands by its stated
edge and costs one descriptor slot. A seed-load flush from c+3 to c+23, a core
reset from c+10 to c+19, an epoch change at the gap and back-to-back commands
all give the outcome that the documents state: a later command cannot take
effect before c+27, so at most one slot is lost per command. For ``scan_en``
in the shift mode about 5.9 ns of the 10 ns period is left for its buffer tree
after the 4 ns input delay, and hold from a zero minimum delay after the mean
clock arrival is met by any buffer tree. In the functional mode sign-off holds
``scan_en`` at 0, and the flow times its hold alone.
