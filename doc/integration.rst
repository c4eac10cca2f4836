==============================================================================
DAVOS-SSD Integration Notes
==============================================================================

1 Placement in the pipeline
==============================================================================

One ``davos_ssd`` block sits in each of the eight ingress pipelines, between
the parser on its west edge and the traffic manager across a channel on its
east edge. The configuration ring enters and leaves on the north edge, and
the clocks, resets and test pins are on the south edge. The interface
specification gives the behaviour at every port. This note gives what the
chip needs around the block.

2 Pins
==============================================================================

The pin order of the block is the committed file
``constraints/pin_order.csv``, and the floorplan places every pin from it.
Each row gives the edge, the position in the order, the pin, its layer and
its place in um from the lower left corner of the die. The table below
summarizes it.

======  ======  =================================================================
Edge    Pins    Ports
======  ======  =================================================================
west    290     ``desc_valid``, ``desc_src``, ``desc_dst``, ``desc_dport``,
                ``desc_tag``, ``desc_ready``
east    25      ``verdict_valid``, ``verdict_data``, south of the watch macros
north   132     ``ring_in_*``, ``ring_out_*``, over the ring node
south   22      ``core_clk`` at the middle, ``core_rst_n``, ``ts_clk``,
                ``ts_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
                ``scan_out``
======  ======  =================================================================

The delays outside the block that its constraints assume are listed below,
at SS and counted from the mean arrival of ``core_clk`` at the block's
registers. The neighbours must stay within them, and the block uses the rest
of the 943 ps cycle less 28 ps of uncertainty. Every minimum is 0, so hold
at the ports needs nothing from the neighbours.

==============  =========  ====================  =========================
Ports           Direction  Outside delay, max    Driver or load assumed
==============  =========  ====================  =========================
``desc_*``      in         380 ps                BUFx4_ASAP7_75t_L
``desc_ready``  out        40% of the period     4 fF
``verdict_*``   out        470 ps                10 fF
``ring_in_*``   in         425 ps                BUFx4_ASAP7_75t_L
``ring_out_*``  out        425 ps                4 fF
other ports     in, out    40% of their period   BUFx4_ASAP7_75t_L, 4 fF
==============  =========  ====================  =========================

3 Clocks and resets
==============================================================================

The port budgets of the interface specification count from the mean arrival
of ``core_clk`` at the registers of the block. The top-level tree is balanced
to 350 ps at every ingress block, and the block's own tree is held to a mean
insertion delay of at least 330 ps with no clock pin later than 350 ps at SS,
so that the budgets hold at the chip within 20 ps. ``ts_clk`` has no port
paths, and its tree has only the 350 ps cap.

The top balances to the block from the Liberty model of each corner, whose
``core_clk`` pin carries the earliest and latest arrival at the block's
registers, or from the SPEF and netlist in a flat run. The figures of
every database are in the README. Each input is timed against the mean arrival,
each output from it, so a top tree that arrives later than 350 ps at the
block's clock pin eats the budget of every port path one for one.

Both resets are asynchronous at the pins and are synchronized inside the
block. ``core_rst_n`` must be held low for at least 4 core cycles and
``ts_rst_n`` for at least 4 ``ts_clk`` cycles. Either domain may be reset
alone.

4 Configuration ring
==============================================================================

The block is addressed by hop count and never inserts a flit, so the ring
master sees a fixed latency of two cycles per block. The master sends blank
report packets to collect promotion reports and reads the watch table
through the indirect registers, retrying any access whose response carries
the retry bit. After a core reset the block rejoins the ring at the next
packet boundary.

5 Test
==============================================================================

Scan is full on eight chains, from ``scan_in[i]`` to ``scan_out[i]``, each
non-inverting end to end, with one lockup latch where a chain passes from
``ts_clk`` to ``core_clk``. Shift mode holds ``scan_en`` and ``scan_mode``
high with both clocks at 10 ns. ``scan_mode`` also lets the reset pins bypass
their synchronizers. The flow writes the chain order to ``davos_ssd.scan`` in
its results folder.

6 Power
==============================================================================

The supplies ``VDD`` and ``VSS`` are brought out as M9 straps 1.6 um wide at
a pitch of 19.2 um, one pair of them at the east macro column, and M8 and M9
carry no signal. Below them the grid has M8 at 10.8 um, M7 at 5.4 um, M5 and
M6 at 5.4 um and the row rails on M1 and M2. It is sized for about 7.5 mW
for each register file, 90 mW for the twelve. The static drop of 3% per
rail is the block's own share, measured with the M9 straps as the sources,
and the chip grid above them must stay within its own share, because the
drops add. The measured drop of each database is in the README.

The power of each database under the workload run is listed in the README
with its run. The twelve register files draw about three quarters of it.
That share rests on the typical-only Liberty of the register files and on
the specification's 1.8 mW for each, so it is an estimate, and so is each
total.

7 Views
==============================================================================

``make views`` builds the hand-off views of two databases. The frozen
database is the one that signs off on the installed kit. The kit-update ECO
database is the same block after the kit-update ECO, and it signs off on the
updated kit. The views are written to ``build/views/frozen`` and
``build/views/eco``, and ``make views-frozen`` and ``make views-eco`` build
one database's views alone. They are built from the databases and are not kept
in the repository. ``views.txt`` in each folder lists the files and their
sizes, the database, the kit, and the Liberty and parasitics read at each
corner.

Each database has the same set of views, listed below.

====================  ===============================  ================================================
View                  File                             Built by
====================  ===============================  ================================================
Layout                ``davos_ssd.gds``                the final GDS of the flow, copied
Abstract              ``davos_ssd.lef``                ``write_abstract_lef`` on the database
Timing models         ``davos_ssd_SS.lib``,            ``write_timing_model``, one session for each
                      ``davos_ssd_TT.lib``,            corner
                      ``davos_ssd_FF.lib``
Netlist               ``davos_ssd.v``                  the final netlist of the flow, copied
Parasitics            ``davos_ssd_SS.spef``,           the extraction of each corner, copied
                      ``davos_ssd_TT.spef``,
                      ``davos_ssd_FF.spef``
Constraints           ``constraints/func.sdc``,        the committed constraints of each mode, copied
                      ``constraints/shift.sdc``
Written constraints   ``davos_ssd_func.sdc``,          ``write_sdc`` after each mode is read on the
                      ``davos_ssd_shift.sdc``          database at SS
Pin order             ``pin_order.csv``                the committed pin order, copied
====================  ===============================  ================================================

7.1 Corners
------------------------------------------------------------------------------

The Liberty views are written at the three corners of the kit shown below.
Each reads the LVT, RVT and SLVT libraries of its corner as the flow lists
them. On the updated kit these are the updated libraries, which hold none of
the banned cells. The register files have typical Liberty only, which is read
at every corner, so every figure of a path through a register file is an
estimate.

======  =======  ===========  ==================================================
Corner  Supply   Temperature  Used for
======  =======  ===========  ==================================================
SS      0.63 V   100 C        setup, insertion delay
TT      0.70 V   25 C         typical timing
FF      0.77 V   0 C          hold
======  =======  ===========  ==================================================

7.2 Abstract
------------------------------------------------------------------------------

The abstract is a ``CLASS BLOCK`` macro of the die size, 114.372 um by
169.560 um. It holds every signal pin on its layer and at its place in the
pin order, and ``VDD`` and ``VSS`` as pins on their M9 straps. Every layer
that the block uses, M1 to M9 with the threshold implants, is obstructed over
the whole die, so the chip routes no wire across the block.

7.3 Timing models
------------------------------------------------------------------------------

Each model is written in an openroad session that loads the Liberty of its
own corner alone. With several corners loaded, ``write_timing_model`` gives
every model the slow corner's clock-to-output, and the fast model would then
hide hold misses at the top. Each
session reads the database, the parasitics of its corner and the functional
constraints with ``scan_en`` and ``scan_mode`` held at 0 and the clocks
propagated. A session stops when its Liberty lacks a cell of the database or
when its parasitics leave a loaded net unannotated.

The models are read with every input ideal at its pin. The functional
constraints drive each input, ``core_clk`` and ``ts_clk`` included, with a
BUFx4, and ``write_timing_model`` counts the delay of that driving cell into
the arcs. The driver of ``core_clk`` enters every arc of the model. On the
routed block it moved each clock-to-output by 5.3 ps at SS and 2.6 ps at FF,
and the check of an input by up to 10 ps. The chip times its own drivers
into the pin capacitance that the model gives.

The checks of each input against ``core_clk`` or ``ts_clk`` are single
values, setup always and hold where the constraints keep it. ``scan_en`` and
``scan_mode`` have no arcs, because they are held at 0. Each output has a clock-to-output table indexed by its load.
``core_clk`` and ``ts_clk`` carry the earliest and latest arrival at their
registers (``min_clock_tree_path`` and ``max_clock_tree_path``), which the
chip's tree uses to balance the block against its neighbours. The port
delays, loads and derates of the constraints are not part of a model. The
chip applies its own derates, and a path through a register file must carry
the 10% of its typical-only Liberty there too.

7.4 Parasitics
------------------------------------------------------------------------------

Each corner takes the sign-off extraction of that corner. ASAP7 has one set
of extraction rules, so the three corners share their resistance and
capacitance. On the updated kit the rules carry the raised capacitance of
M1 to M7. Where sign-off has not extracted a corner, the final extraction of
the flow is taken instead, and ``views.txt`` says so.

7.5 Constraints
------------------------------------------------------------------------------

The committed constraints of the functional and shift modes are handed over
as they are. They measure the port budgets from the mean clock arrival at the
registers through the sign-off tool's port-budget procedures, so they must be
read where those are installed. The written constraints are the same modes
as read on the database at SS, with each port delay tied to the register
nearest the mean arrival. They need nothing else and are in ps and fF.

7.6 Pin order
------------------------------------------------------------------------------

The pin order file gives each pin where it meets the die edge, at its lower
x on the north and south edges and at its lower y on the west and east
edges. West and east pins are on M4, 0.192 um deep and 0.024 um wide. North
and south pins are on M5, 0.024 um wide and 0.192 um deep. The floorplan
places every pin from the file, and stops when the order that it derives
from the plan differs from it. The sign-off checks of both databases and
the view build hold each database to the file: every pin is present, on the
named edge and layer, within 1 nm of its place, and no pin is extra.

8 Frozen and kit-update ECO databases
==============================================================================

The block is handed over as two signed-off databases. The frozen database
signs off on the installed kit, and its views are the ones to integrate while
the chip uses that kit. The kit-update ECO database absorbs the late kit
update (the specification, section 14) and signs off on the updated kit. Its
views replace the frozen ones when the chip moves to the update.

The kit-update ECO keeps the logic, ports, pins, pin order and outline of
the frozen database, and sign-off's frozen check holds it to that, so the
abstract, the port list and the pin order file are the same for both. The
following differ:

- Netlist. The ECO replaces any banned cell, adds hold and slew buffers,
  sizes cells on setup paths and swaps clock-tree cells to a faster flavour.
  Sign-off's frozen check counts the cells added, removed, resized and
  moved.
- Wires. The ECO routes only the nets on the cells that it changed and
  their neighbours'. Every other wire is the frozen database's. The
  extraction carries the raised capacitance of M1 to M7.
- Clock. ``core_clk`` insertion moves by a few picoseconds on the updated
  extraction, within the cap. The top balances to the timing models of the
  database that it integrates.

The README lists the figures of both databases with their run, and those of
the frozen database on the updated kit before the ECO.

9 Watch table for chip software
==============================================================================

Chip software that keeps a copy of every block's watch table from the
promotion reports follows the interface specification, section 6.4. That
section gives the unreported bit of the watch state word (bit 49 of
``WATCH_STATE``), when software reads a table back, how it merges records
and read-back entries into its copy, and what it does after a core reset of
the block, after a seed load, and after a core reset of a block downstream
on the ring, the cases in which a record is lost or names a slot that the
table no longer holds.
