==============================================================================
r03 First clock tree and route, stopped before the database was written
==============================================================================

The placed database of r02 went through the clock tree, global and detailed
routing. RTL at commit 9300c0c, flow scripts as they stood before their
first commit, 8 threads.

The clock tree missed the specification's insertion window. The project's
check on the tree, with placement parasitics at SS, read:

.. code-block:: text

   core_clk_insertion_min_ps                306.6   g_unit[2].sketch/counter[2]
   core_clk_insertion_max_ps                376.2   ingress_stage/key_source[29]
   core_clk_skew_ps                         69.6
   core_clk_insertion_mean_ps               332.9   at least 330
   sinks_over_cap                           682
   ts_clk_insertion_max_ps                  56.1

Global routing had no overflow (24% of the M2 to M7 resources used) and
setup and hold were met after the repair at that stage:

.. code-block:: text

   Total          2458903        582128           23.67%    0 /  0 /  0
   worst slack max 1.42
   hold slack (watch/command_tag[27] to ingress_stage/read_source[88])  9.61

Detailed routing reached zero violations after five iterations and 65
minutes (``[INFO DRT-0199] Number of violations = 0``). The log also showed
that the scan enable was left unbuffered:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 8376 terminals.

The cause was the functional constraints, which held ``scan_en`` at 0 by
case analysis in the flow too, so the resizer never saw its load. The route
was stopped before its database was written, and the flow now leaves
``scan_en`` free in the implementation constraints (sign-off still holds it
at 0), so that the net gets a buffer tree and the scan paths get hold repair.
The flow was run again from synthesis (r04).

Not checked: the routed wires of this run were never written, so no
antenna, parasitic or sign-off figure exists for it.
