==============================================================================
r10 Frozen database from an empty build folder
==============================================================================

r10 is the frozen database. It was built in a fresh clone of the
repository whose build folder started empty, with 8 threads, by ``make``
alone. The stages through the final database ran in one invocation of
``make signoff`` at commit e685b4e, in 85 minutes (route 67 minutes with a
second build running beside it). That invocation was stopped after the
final stage to take the later closure scripts, and the closure stage then
needed three more invocations (r10a, r10b, r10), because the first two
failed. Every stage before the closure ran once, so the database is what
``make closure`` builds from an empty folder at commit 78ecd48, but no
single ``make signoff`` ran through from the empty folder to the verdict.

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
- r10b (commit 055c540): setup met by sizing 20 cells (-16.1 ps to +10.8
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
  anyway, and the ECO stage then stopped on a missing 6_final.sdc, which
  the closure variant does not write. Fix (commit 78ecd48): after the
  repair every signal wire is taken out and the block is routed again on
  its guides, as the ECO of r08 did; the ECO copies 6_1_fill.sdc.
- r10 (commit 78ecd48): see below.

Neither attempt of the development build (r09b, r09c) reached the end of
its route either. Three well-founded attempts at an incremental route thus
failed on this router, and the full route on the kept guides is the one
the record supports.
