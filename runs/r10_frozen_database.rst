==============================================================================
r10 Frozen database from an empty build folder
==============================================================================

r10 is the frozen database. It was built in a fresh clone of the
repository whose build folder started empty, with 8 threads, by ``make``
alone. The stages through the final database ran in one invocation of
``make signoff`` at commit e685b4e, in 85 minutes (route 67 minutes with a
second build running beside it). That invocation was stopped after the
final stage to take the later closure scripts, and the closure stage then
ran in two more invocations, r10a, which failed, and r10 at commit
055c540. Every stage before the closure ran once, so the database is what
``make closure`` builds from an empty folder at commit 055c540 (and at
every later commit, whose flow scripts have that content), but no single
``make signoff`` ran through from the empty folder to the verdict. The
sign-off runs were started by hand on that build.

Clock tree
==============================================================================

Insertion of ``core_clk`` at SS, reported at each stage of r10:

.. code-block:: text

   4_1_cts   core_clk insertion at SS: 8310 sinks, 337.9 to 356.7 ps, mean 348.1 ps, 3034 over 350 ps
   5_1_grt   core_clk insertion at SS: 8310 sinks, 347.2 to 389.0 ps, mean 360.4 ps, 8225 over 350 ps
   closure   core_clk insertion at SS: 8310 sinks, 317.5 to 351.5 ps, mean 332.5 ps, 16 over 350 ps
   closure   [INFO FLW-0821] Clock trim: 2 cells swapped to a faster flavour.
   closure   [INFO FLW-0823] Clock trim: 2 cells swapped to a slower flavour.
   closure   core_clk insertion at SS: 8310 sinks, 317.5 to 345.2 ps, mean 333.1 ps, 0 over 350 ps

``ts_clk`` read 55.4 ps after the tree, 57.1 ps on global routes and 54.6
to 54.7 ps extracted. The clock-tree stage put the extracted mean inside the
window (332.5 ps against the 330 ps floor) and left 16 of 8,310 sinks up to
1.5 ps over the 350 ps cap. The closure's trim swapped four cells.

Closure attempts
==============================================================================

- r10a (commit 8bbe87c): the setup repair stopped on a net whose global
  route it could not follow::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'watch\/_4158_/Y' and net 'net6712' at grid (93195, 121125): found route to 1 pins, expected 2

  A new buffer makes the resizer build the net from its incremental global
  route. Fix (commit 055c540): setup is repaired by sizing and pin swaps
  alone (``-sequence "sizeup,swap"``).
- r10 (commit 055c540), the frozen database: setup met by sizing 20 cells (-16.1 ps to +10.8
  ps) and hold by 29 buffers. The route freed the 538 changed nets and
  5,093 nets on cells within 0.5 um of a changed one, stopped once on
  DRT-1231 and routed on its second attempt, but then stalled::

     [ERROR DRT-1231] Pin ingress_stage\/g_carry\[5\].carry\[100\]$_DFF_P_/D does not have access point
     [INFO DRT-0199]   Number of violations = 1250.     (pass 4)
     [INFO DRT-0199]   Number of violations = 1209.     (passes 5 to 64)
     Metal Spacing      275 (M1)   463 (M2)   68 (M3)
     Short               45 (M2)    36 (M3)
     [INFO FLW-0828] Routed edit: routed in 2 attempts, 5 untouched nets routed again.

  From the fifth pass the router no longer worked on the violations, all
  of them against wires that it had kept. The stage wrote its database
  anyway. Sign-off reads no violation there (below), so this database is
  the frozen one, and the router's count is listed as open in the README.
  The ECO stage, started after it, stopped on a missing 6_final.sdc, which
  the closure variant does not write; it now copies 6_1_fill.sdc.
- r10c (commit 78ecd48): the same closure with every signal wire taken
  out after the repair and the block routed again on its guides, as the
  ECO of r08 did. It was stopped in its third pass (2,049 violations after
  the second) at landing, before it wrote a database, and the closure
  scripts went back to those of commit 055c540, which built r10.

Neither attempt of the development build (r09b, r09c) reached the end of
its route either.

Sign-off
==============================================================================

``signoff run signoff/davos_ssd.toml --record`` (19 minutes at 4 cores,
beside other runs) and then ``--release`` on the r10 database, commit
78ecd48, whose checks and configuration equal this landing's:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 705 s
   PASS  drc          3 of 3 items passed, 1096 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 43643 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS davos_ssd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks (``tests/signoff_checks.sh closure``) passed 12 of
12, with ``clock_insertion: PASS 8314 sinks at most 350 ps, core_clk mean
333.5 ps``. The table compares r10 with r08.

===========================  ====================  ====================
Figure                       r08                   r10
===========================  ====================  ====================
Setup, func SS               +3.9 ps               +16.7 ps
Hold, func FF                +5.5 ps               +7.5 ps
Shift setup, hold            +4.91 ns, +14.7 ps    +1.66 ns, +7.5 ps
core_clk insertion, SS       309.2 to 347.2 ps     mean 333.5 ps,
                             (mean 333.0)          none over 350 ps
Clock slew, TT               41.4 ps               40.2 ps
Port skew, SS                17.9 ps               10.9 ps
Signal slew, SS              305 ps                308.2 ps
Static drop VDD, VSS         1.57%, 1.53%          1.33%, 1.53%
Power, workload              120.0 mW              120.0 mW
SLVT share                   0.06%                 0.04%
Area (final report)          11,589 um2            11,593 um2
Router violations            0                     1,209 (sign-off: 0)
===========================  ====================  ====================

The shift-mode setup of r08 (4.91 ns) was a flop-to-flop figure; r10's
worst shift setup item is the ``desc_ready`` output (1.66 ns), which the
summary below lists with the rest.

Timing read
==============================================================================

``checks/worst_paths.py build/signoff/davos_ssd`` reads sign-off's own
tables. No endpoint misses, in any mode or corner.

.. code-block:: text

   mode   corner  setup WNS        TNS  failing   hold WNS        TNS  failing
   func   SS           16.7        0.0        0       19.8        0.0        0
   func   FF          252.1        0.0        0        7.5        0.0        0
   shift  SS         1662.4        0.0        0       19.8        0.0        0
   shift  FF         1776.8        0.0        0        7.5        0.0        0

The ten worst setup endpoints at SS in func (slack in ps, unit of the end):

.. code-block:: text

   16.7  watch  ring/threshold[1]              -> watch/tag_high_memory.g_64x64.macro
   21.7  watch  ring/threshold[1]              -> watch/tag_high_memory.g_64x64.macro
   21.7  watch  ring/threshold[1]              -> watch/tag_high_memory.g_64x64.macro
   22.1  watch  ring/threshold[1]              -> watch/tag_high_memory.g_64x64.macro
   22.4  watch  ingress_stage/update_source[82] -> watch/tag_low_memory.g_64x64.macro
   23.0  watch  ring/threshold[1]              -> watch/tag_high_memory.g_64x64.macro
   23.2  watch  ingress_stage/update_source[82] -> watch/tag_low_memory.g_64x64.macro
   23.5  watch  ring/threshold[1]              -> watch/tag_high_memory.g_64x64.macro
   23.5  watch  ingress_stage/update_source[82] -> watch/tag_low_memory.g_64x64.macro
   24.2  watch  ring/threshold[1]              -> watch/state_memory.g_64x64.macro

Every one ends at the write data of a watch-table macro, whose setup time
carries the 10% derate of a typical-only view, and starts at the promotion
compare (the threshold from the ring, the source from the ingress stage).
No endpoint is under 10 ps.

The ten worst hold endpoints at FF in func:

.. code-block:: text

   7.5  watch             ring/watch_tag[119]          -> watch/older_tag[85]
   7.7  source_hash_unit  ring/read_data[54]           -> g_unit[3].source_hash_unit/active_seed[3]
   7.8  ingress_stage     ingress_stage/g_carry[2].carry[81] -> ingress_stage/g_carry[1].carry[85]
   8.8  ingress_stage     watch/slot_pipe[2][1]        -> ingress_stage/read_source[50]
   8.9  reports           watch/offer_word0[61]        -> reports/g_entry[1].word0[61]
   9.0  watch             ring/watch_state[30]         -> watch/command_state[13]
   9.0  pair_hash_unit    g_unit[1].filter/update_bit[3] -> g_unit[0].pair_hash_unit/active_seed[36]
   9.2  ingress_stage     watch/slot_pipe[1][4]        -> ingress_stage/g_carry[4].carry[143]
   9.2  pair_hash_unit    g_unit[2].filter/take_stored -> g_unit[3].pair_hash_unit/active_seed[1]
   9.2  sketch            ingress_stage/g_carry[2].carry[80] -> g_unit[1].sketch/newer_word[33]

These pairs are not functional neighbours: they are scan hops, whose hold
check stands in func because ``scan_en`` is free in the flow's constraints.
The flow repairs hold to 10 ps on its own parasitics, and 50 endpoints read
under 10 ps on sign-off's extraction at FF, the thinnest 7.5 ps. The worst
in shift is the same hop (7.5 ps hold), and the worst shift setup is the
``desc_ready`` output at 1.66 ns.

Signal slew
==============================================================================

The worst signal slew at SS is 308.2 ps at ``place4302/A`` (limit 320 ps).
Its net, ``net2985``, is driven by ``ingress_stage/_2242_``, an INVx1 at
(6.3, 34.6) um, and reaches five loads over 84 um of the west edge: the
XOR and XNOR gates of the pair hash units of rows 0 and 1 and the buffer
``place4302`` at y = 118 um, which carries the bit on to rows 2 and 3. The
cause is buffering: one inverted descriptor bit goes to all four hash rows
stacked along the edge from an x1 driver. The closure repairs slew on the
extraction with a 2% margin, which leaves 308 ps alone; the flow's 10%
would have sized or buffered it. Changing the margin changes the closure
and rebuilds the frozen database, so it is listed open in the README.
