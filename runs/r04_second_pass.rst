==============================================================================
r04 Second pass with the scan enable buffered
==============================================================================

The flow ran again from synthesis with ``scan_en`` free in the implementation
constraints and the constraints read again after the scan swap (the swap
recreates every flop, and exceptions naming the old pins had widened into
clock-wide ones). Commit 41616ca.

Placement met timing at SS: worst slack +17.8 ps, TNS 0. The clock tree
stage with its repair reports:

.. code-block:: text

   final |  1 |  33 |  7 |  0 |  6 |  +0.0% |  0.946 |  -753.4 |  0.0 |  0 |
   [INFO RSZ-0032] Inserted 11506 hold buffers.

The 11,506 hold buffers (7.7% of the area) sit mostly on scan inputs, where
consecutive chain flops hang on clock branches that arrive up to 100 ps
apart. The project's check on the tree, with placement parasitics at SS:

.. code-block:: text

   core_clk_insertion_min_ps                301.9   reports/g_entry[1].source[41]
   core_clk_insertion_max_ps                399.8   g_unit[0].sketch/captured_word[45]
   core_clk_skew_ps                         97.8
   core_clk_insertion_mean_ps               356.8   at least 330
   sinks_over_cap                           5437

The spread grew from 69.6 ps in r03 to 97.8 ps, and the mean from 332.9 ps
to 356.8 ps. The tree has not yet been read branch by branch to find why,
so no cause is claimed here. The insertion window stays open (signoff/pending,
clock_insertion). Routing of this database is under way as this record is
written; its figures go into the run table when it ends.
