==============================================================================
r20 New layout of the mended RTL
==============================================================================

r20 builds the frozen and kit-update ECO databases of release 1.3 from an
empty build folder, with ``make closure eco`` at 8 threads in a fresh clone
of commit 6d3b6fc, whose tree is that of commit 15f7228. The RTL carries the
unreported bit of release 1.2's ECO 2 and the bound of a table write, and the
shift mode leaves ``scan_en`` free. No stage input changed after that commit:
``make -n final`` at commit 7988668 on r20's build had nothing to do. Each
database was then signed off by ``signoff run --record`` with the
configuration of commit cb26c59 (the frozen one at 7 threads beside the
ECO stage, the kit-update ECO at 14 after it), and checked by
``tests/signoff_checks.sh``. ``make signoff-before`` ran at 6 threads beside
the ECO's second route.

.. code-block:: text

   SIGNOFF PASS davos_ssd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   closure: 12 passed, 0 failed
   SIGNOFF PASS davos_ssd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco: 14 passed, 0 failed

.. image:: layout_r20_frozen.png
   :width: 200
   :alt: Frozen database of r20, cells coloured by unit

.. image:: layout_r20_eco.png
   :width: 200
   :alt: Kit-update ECO database of r20, cells coloured by unit

The pictures show the frozen and kit-update ECO databases, written by
``flow/picture.tcl`` and ``flow/picture.py`` as ``make picture-final`` runs
them.

Stage times (seconds):

.. code-block:: text

   === netlist: 82 s
   === synth: 16 s
   === floorplan: 88 s
   === global_place: 198 s
   === place: 181 s
   === cts: 432 s
   === route: 3775 s
   === final: 202 s
   === closure: 100 s
   === closure route: 4 attempts, 9195 s
   === closure: 216 s                     (report and GDS)
   === eco: 18 s                          (replace.tcl)
   === eco: 104 s                         (eco.tcl)
   === eco_first route: 1 attempts, 2764 s
   === eco: 216 s                         (report)
   === eco: 103 s                         (final.tcl)
   === eco route: 1 attempts, 2443 s
   === eco: 231 s                         (report and GDS)

``make closure eco`` took 20,367 s (5 h 39 min), rc 0, with a peak of
21.1 GB in one route.

Closure route
==============================================================================

The closure trimmed the clock (one cell to a faster flavour, four to a
slower one), buffered two slew violations and inserted 218 hold buffers,
then took out the wires of 221 touched cells' nets and 3,906 neighbour nets.
Its route stopped on DRT-1231 three times, each time at a pin that the
router's pin access at the start of the session had found open:

.. code-block:: text

   #stdCellPinNoAp        = 0
   attempt 1: 7690, 1084 markers, then
   [ERROR DRT-1231] Pin ring\/seed_pair_shadow\[105\]$_SDFF_PP0_/SE does not have access point
   attempt 2: 7732, 1082, then
   [ERROR DRT-1231] Pin ingress_stage\/read_source\[108\]$_DFF_P_/D does not have access point
   attempt 3: 7746, 1079, then
   [ERROR DRT-1231] Pin g_unit\[3\].source_hash_unit\/active_seed\[24\]$_SDFF_PP1_/SI does not have access point
   attempt 4: 7768, 1082, 973, 6, 0
   [INFO FLW-0828] Route: no router violation left.

Each stop came in the second optimization pass, about 25 minutes into the
session, and took out three or four more nets around the named cell. The
fourth session ended with no marker. Release 1.2's closure stopped once
(r16, r18), so the retry loop, which allows seven sessions, now cost 2.6
hours where it cost 1.4. The cause is inside the router: every pin has an
access point when the session starts, and one is lost during a later pass.
The loop finds one such pin per session, so a layout that meets more of
them can run out of sessions.

Sign-off
==============================================================================

The first sign-off of the frozen database failed one check, crossings, and
the second failed it again on a wider set:

.. code-block:: text

   fail unlisted/shift: 2 crossings with no [[crossing]] entry: core_rst_n
     (asynchronous) to core_reset_sync.first_stage (core_clk), ts_rst_n
     (asynchronous) to ts_reset_sync.first_stage (ts_clk).
   fail reset/core_rst_n: in mode shift, core_rst_n reaches
     epoch.count_gate.gate_cell.ENA, which is no flip-flop, ... and 2186 more

With ``scan_en`` held at 1 the shift mode saw only the scan paths, and the
reset pins reached nothing. With ``scan_en`` free, scan mode's direct resets
reach every flop and clock gate there. The first mend, the reset crossing
extended to the shift mode (b2d54bb), gave the second failure. The reset
crossing now holds in the functional mode, and in the shift mode the reset
pins are listed as inputs that the tester drives with the shift clocks and
that the mode times (cb26c59). The third run passed with the same database.

The paths from ``scan_en`` in the shift mode, read from sign-off's timing
table of that mode (``timing/shift/CORNER/sta.tsv``, rows whose start point
is ``scan_en``), are listed below. They end at 8,375 pins, the SE pin of
each of the 8,289 scan flops and the test enable of each clock gate.

==========  ===================  =================
Database    Worst setup at SS    Worst hold at FF
==========  ===================  =================
Frozen      +3.281 ns            +17.4 ps
ECO         +3.253 ns            +16.7 ps
==========  ===================  =================

The setup path ends at ``ring/output_data[58]`` and the hold path at
``g_unit[1].sketch/word_valid[87]`` in the frozen database.

Figures
==============================================================================

The frozen database against release 1.2's (r18), in sign-off's figures, is
listed below.

================================  ====================  ====================
Figure                            Release 1.2, r18      Release 1.3, r20
================================  ====================  ====================
Setup func SS (ps)                +11.6                 +10.4
Hold func FF (ps)                 +7.3                  +8.5
Setup shift SS (ns)               +1.64                 +1.61
Signal slew at SS (ps)            285.6                 278.4
core_clk insertion at SS (ps)     317.5 to 346.3        317.8 to 345.8
Power, workload (mW, estimate)    120.2                 120.2
Static drop VDD, VSS              1.37%, 1.53%          1.36%, 1.53%
Cells                             42,791                42,796
Area, final report (um2)          11,622                11,576
================================  ====================  ====================

Kit-update ECO
==============================================================================

The frozen database on the updated kit (``make signoff-before``) misses
setup by 2.3 ps at SS on one endpoint,
``ingress_stage/update_source[87]`` to the enable of a ring counter's clock
gate, and clocks 7 registers later than 350 ps (350.2 ps at most), as
release 1.2's did (r16b: -6.4 ps, 9 registers). The kit-update ECO replaced
no cell, since the frozen database holds no banned one. Its first pass
swapped 12 clock-tree cells to a faster flavour, sized up 4 cells, added 2
slew buffers and 77 hold buffers, and routed the touched nets and 1,681
neighbour nets in one session with no marker left. Its second pass, on its
own extraction, added 6 hold buffers. Sign-off's frozen check finds no
change of logic, ports, pins, pin order or outline.

================================  ====================  ====================
Figure                            Frozen, updated kit   Kit-update ECO
================================  ====================  ====================
Setup func SS (ps)                -2.3                  +12.2
Hold func FF (ps)                 +7.8                  +9.3
core_clk insertion max (ps)       350.2                 345.9
Signal slew at SS (ps)            294.9                 281.7
Area, final report (um2)          11,576                11,583
================================  ====================  ====================

Neither database was built again in a second clone, and ``signoff run
--release`` was not run on them.
