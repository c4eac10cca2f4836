==============================================================================
r09 Rebuild with the grid and the clock window owned by their stages
==============================================================================

The database of r08 came from a post-route ECO that built the power grid
again, trimmed the clock tree and routed every signal wire a second time.
r09 is the first flow in which each stage builds what it owns: the
floorplan builds M7 at 5.4 um and places the pins from the committed pin
order, the clock-tree stage balances to a ceiling meant to land the
extracted tree in the insertion window, and the post-route closure stage
routes only the nets that it touches. It ran from an empty build folder
(the cache of earlier runs was gone) with 8 threads, on the content of
commit 4866021 up to the route and of fd70791 and 8534f8f for the closure.
It was the development build; the frozen database comes from the clean
build of r10.

Clock tree
==============================================================================

r07 read the extracted tree 7 ps earlier than its placement estimates at
the latest sink and 20 ps earlier in the mean. The ceiling of the balance
was raised from 345 to 356 ps (lift limit 346 ps) so that the extraction
lands at about 349 ps latest and 330 ps mean. Insertion was reported at
each stage:

.. code-block:: text

   4_1_cts   core_clk insertion at SS: 8310 sinks, 337.6 to 356.0 ps, mean 348.9 ps, 3881 over 350 ps
   5_1_grt   core_clk insertion at SS: 8310 sinks, 346.6 to 372.9 ps, mean 360.3 ps, 8152 over 350 ps
   closure   core_clk insertion at SS: 8310 sinks, 308.0 to 337.5 ps, mean 324.8 ps, 0 over 350 ps
   closure   [INFO FLW-0823] Clock trim: 12 cells swapped to a slower flavour.
   closure   core_clk insertion at SS: 8310 sinks, 318.2 to 345.6 ps, mean 333.2 ps, 0 over 350 ps

``ts_clk`` read 55.7 to 55.8 ps after the tree, 56.6 to 56.8 ps on global
routes and 54.8 to 55.0 ps extracted. Global routing reads the tree 11 ps
later than the placement estimates and the extraction 24 ps earlier in
the mean, so the window is set on the extraction, not on the global route.
This build landed 5 ps under the mean floor, and 12 flavour swaps in the
closure stage brought it in.

Route
==============================================================================

Global route had no overflow (24.2% of the resources used) and setup +6.7
ps, hold +5.5 ps on its parasitics. Detailed route took 49 minutes and
ended with 0 violations.

Closure
==============================================================================

Two closure attempts ran on this build (r09b, r09c). Both trimmed the tree
as above, met setup by resizing one clock-gate enable path (-33.1 ps after
the trim, +14.3 ps after) and hold with new buffers, and routed only the
nets on new, moved or resized cells.

- r09b (commit fd70791): the route stopped in its third pass on a pin of a
  cell that the closure had not touched, and the retry found no cell to
  free, because the cell name lost its escaped separator::

     [ERROR DRT-1231] Pin g_unit\[3\].pair_hash_unit\/_5509_/A does not have access point
     Error: closure.tcl, 54 routed edit: no cell named in the DRT-1231 lines of attempt 1

  Fix (commit 8534f8f): the cell is the word up to the last slash, as the
  database names it.
- r09c (commit 8534f8f): the retry freed the three nets of that cell and
  routed again::

     [WARNING FLW-0827] Routed edit: attempt 1 stopped on DRT-1231; 3 more wires taken out
     [INFO DRT-0199]   Number of violations = 2143.

  The second attempt was stopped in its second pass, when the script that
  restarted the clean build of r10 stopped every process running a
  closure script, this one included. Whether the retry alone would have
  routed clean is therefore not known. Each attempt costs a full pass of the router over the block (about 25
  minutes with a second build running), so the nets of every cell within
  0.5 um of a changed cell are now freed with the changed nets from the
  start (commit 055c540), with the retry kept as the fallback.

The figures of the frozen database are those of r10.
