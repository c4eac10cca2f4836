==============================================================================
r12 The ECO on the r10 frozen database
==============================================================================

r12 ran the kit-update ECO on the r10 frozen database (the clone that built
r10, its build folder kept), on the updated kit of ``make kit``, with 8
threads. Its scripts were those of this record's commits, copied into that
clone; the frozen database itself was not rebuilt. r12 decided three changes
of the ECO, one for each attempt below.

r12a: the swap stops the timer (commit a3f213c)
==============================================================================

The ECO replaced each banned cell with ``swapMaster`` in the session that had
read the updated Liberty. The first of the 248 ``HB4xp67_ASAP7_75t_R`` hold
buffers stopped the tool:

.. code-block:: text

   Signal 11 received
    2# sta::equivCellsArcs(sta::LibertyCell const*, sta::LibertyCell const*)
    3# sta::dbStaCbk::inDbInstSwapMasterBefore(odb::dbInst*, odb::dbMaster*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)

The updated kit has no Liberty for a banned cell, and the timer compares the
timing arcs of the old and the new cell before each swap. A session that
reads only the database swapped four of the ``HB4xp67`` cells to
``BUFx2_ASAP7_75t_R`` without error. Fix:
``eco/replace.tcl`` makes every swap in a session without Liberty and lists
the replaced cells; ``eco/eco.tcl`` then times that database and counts the
listed cells as new, so that legalization may move them and their nets are
routed again (commit cafbb3d).

r12: replace, repair and route the block (commit cafbb3d)
==============================================================================

.. code-block:: text

   [INFO FLW-0830] ECO: 248 x fractional_RVT HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R
   core_clk insertion at SS: 8310 sinks, 321.2 to 349.3 ps, mean 337.1 ps, 0 over 350 ps
   [INFO FLW-0821] Clock trim: 14 cells swapped to a faster flavour.
   core_clk insertion at SS: 8310 sinks, 321.2 to 345.7 ps, mean 335.3 ps, 0 over 350 ps
   worst slack max 9.13
   worst slack min 7.42
   [INFO RSZ-0038] Inserted 9 buffers in 5 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 49 hold buffers.
   [INFO FLW-0826] ECO: 605 nets changed, 58250 signal wires taken out.
   [INFO FLW-0828] Routed edit: routed in 1 attempts, 0 untouched nets routed again.

The route of the whole block on its guides took 52 minutes and ended with 0
router violations. Sign-off of that database (``signoff run
signoff/davos_ssd_eco.toml`` with the database of this step):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 126 s
           fail setup/func/SS: -0.022746 ns (at least 0), ring/threshold[1]$_SDFF_PP0_/QN to
           watch/state_memory.g_64x64.macro/wdata_in[6]; 14 of 17598 endpoints miss, by 0.1626 ns in all
   OPEN  frozen       4 of 5 items passed, 177 s
           fail logic: 3360 changes: epoch.epoch_count[10] (its logic differs from epoch._610_.Y on), ...

Every other check passed, and each pending row of the ECO configuration
(routing, electrical, constrained, gatesim, equiv, rtl, structure,
crossings, power, ir) was reported as passing. The own checks passed, 14 of
14 (``tests/signoff_checks.sh eco``): no banned cell, insertion 321.0 to
347.6 ps with mean 334.4 ps, SLVT 0.07%, scan chains and shift.

Diagnosis:

- Setup. The ten worst paths all run from ``ring/threshold[1]`` through the
  minimum stage to the write data of the watch table's state memory, the
  paths that bound r10 (+16.7 ps). On the frozen wires with the updated
  capacitance they read +5.3 ps (r11); the ECO's repair saw +9.1 ps before
  its route, and the new wires of the whole block took 32 ps from them. The
  flow's timer reads -22.75 ps on this database, the same as sign-off, so
  the loss is the route's, not a difference of timers. Fix: a last step,
  ``eco/final.tcl`` (``make eco``), repairs on the ECO's own extracted
  wires by flavour swaps, sizing, pin swaps and hold buffers, and routes
  only what it touched (commit fa2e13f).
- Frozen logic. The frozen database holds the 248 ``HB4xp67`` cells, which
  have no Liberty on the updated kit, so the check cannot tell the function
  of the start's cells, and every register behind one of them reads as
  changed. Equivalence with the synthesized netlist and the RTL comparison
  both pass on the ECO database. A frozen database whose closure applies
  the cell-use plan holds no banned cell (commit a3f213c; run r13).

=============================  =====================  =====================
Figure (sign-off)              r11 (frozen, new kit)  r12 (ECO route)
=============================  =====================  =====================
Banned instances               248                    0
Setup, func SS, TT, FF (ps)    +5.3, +172.7, +242.4   -22.7, +172.0, +240.9
Hold, func FF, SS, TT (ps)     +5.6, +20.2, +12.2     +7.3, +22.0, +14.3
Shift setup SS, hold FF        +1.65 ns, +5.6 ps      +1.645 ns, +7.3 ps
core_clk insertion, SS (ps)    mean 337.1             321.0 to 347.6, mean 334.4
Clock slew, TT (ps)            42.7                   43.0
Port skew, SS (ps)             11.1                   11.7
Signal slew, SS (ps)           323.6 (fails)          275.7
SLVT share                     0.04%                  0.07%
Cells added, removed, resized  n/a                    58, 0, 263
Nets rerouted                  n/a                    29,278
Power                          not run                120.3 mW
Static drop VDD, VSS           not run                1.31%, 1.48%
DRC, LVS                       PASS, PASS             PASS, PASS
=============================  =====================  =====================

r12b: the last step on r12 (commit fa2e13f), stopped
==============================================================================

.. code-block:: text

   core_clk insertion at SS: 8310 sinks, 321.0 to 347.6 ps, mean 334.4 ps, 0 over 350 ps
   [INFO FLW-0821] Clock trim: 2 cells swapped to a faster flavour.
   worst slack max -22.75
   tns max -162.63
   [INFO RSZ-0051] Resized 9 instances: 2 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0043] Swapped pins on 9 instances.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [INFO FLW-0833] ECO final: 0 wires taken out, 455 of 500 neighbour nets.
   [ERROR DRT-1231] Pin ingress_stage\/g_carry\[5\].carry\[100\]$_DFF_P_/D does not have access point
   [WARNING FLW-0827] Routed edit: attempt 1 stopped on DRT-1231; 5 more wires taken out: ...
   [ERROR DRT-1231] Pin ingress_stage\/g_carry\[5\].carry\[126\]$_DFF_P_/D does not have access point
   [WARNING FLW-0827] Routed edit: attempt 2 stopped on DRT-1231; 4 more wires taken out: ...

The 45 changed nets had already lost their wires in the repair (the first
count is 0). Each attempt of the router stopped in its third pass, about 15
minutes in, on a flop input of the ingress stage's carry pipeline, and the
retry freed that cell's nets as designed. The third attempt was killed by
the kernel for want of memory (``Out of memory: Killed process 8222
(openroad.bin)``, 19.7 GB resident), with the route of r13's ECO and two
sign-off runs beside it. No ECO database of r10 was finished.
