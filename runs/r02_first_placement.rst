==============================================================================
r02 First placement at 943 ps
==============================================================================

The first placed database came from the designed floorplan (macro columns,
region sizing, pins by edge, power grid), scan flops swapped in after the
floorplan and chains stitched after global placement. RTL at commit 9300c0c,
flow scripts as they stood before their first commit. Timing is at SS with
both corners loaded, 5% derates, 10% on the macros and 28 ps of uncertainty,
from placement parasitics.

The tool's summary of the detailed placement reads:

.. code-block:: text

   Design area 10329 um^2 57% utilization.
   tns max -1.23
   wns max -1.23

The worst path runs from the ``THRESHOLD`` register through the comparison
of the counter minimum, the promotion decision and the address select of the
watch-table write port:

.. code-block:: text

   ring/threshold[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)        67.09
   minimum_stage/_675_ ... _700_ (compare chain, MAJx2)        496.07
   watch/_3143_/Y (OR5x1_ASAP7_75t_L)                          650.23
   watch/state_memory.g_64x64.macro/waddr_in[3]                861.23
   library setup time (macro)                                  -55.00
   slack (VIOLATED)                                             -1.23

The placed slack is within the 47 ps (5% of the period) allowed at this
stage, so no RTL change followed. The path is the longest of the promotion
loop; the repair after global routing closed it (run r03).
