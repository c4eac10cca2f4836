==============================================================================
r17 ECO 2 on r16's kit-update ECO database
==============================================================================

r17 is ECO 2, the unreported bit of the watch state word, made by ``make
eco2`` on a copy of r16's kit-update ECO database in the same build, at
commit fd64c69 for its synthesis, cone copy, repairs and routes (r17a) and at
35d8d0f for its last step, the threshold swaps. ``make -n signoff`` at commit
fd64c69 on r16's build listed only the stages eco2_synth, eco2 and
eco2_first, so no stage of the frozen or kit-update ECO database was
redone. ``make eco2`` took 4,591 s and the last step 325 s.
The ECO 2 database signs off on the updated kit with every locked limit
unchanged:

.. code-block:: text

   SIGNOFF PASS davos_ssd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   eco2: 14 passed, 0 failed

Cone copy and routes
==============================================================================

The flow's own synthesis of the patched RTL differs from the release 1.1
netlist at two endpoints, the next state of ``watch/newer_state[49]`` and
the state macro's ``wdata_in[49]``. Their new cone is four cells, fed from
seven nets of the database, and it replaces one NOR2 and three hold buffers
that die:

.. code-block:: text

   Changed endpoints: 2
     watch\/newer_state\[49\]$_DFF_P_/D <- eco2_net_1
     watch\/state_memory.g_64x64.macro/wdata_in[49] <- eco2_net_1
   Cone copied: 4 cells
     eco2_2     INVx1_ASAP7_75t_L     from watch\/_3979_
     eco2_4     OAI21x1_ASAP7_75t_L   from reports\/_1673_
     eco2_3     OR3x1_ASAP7_75t_L     from watch\/_3981_
     eco2_1     OA21x2_ASAP7_75t_L    from watch\/_3982_
   [INFO FLW-0841] ECO 2: 4 cells added, 4 removed, 2 nets lost a load.
   [INFO FLW-0844] ECO 2: repair margins 10.0 ps setup, 8.8 ps hold.
   [INFO FLW-0826] ECO 2: 6 wires taken out, 120 of 135 neighbour nets.
   === eco2_first route: 1 attempts, 1905 s        (540, 257, ..., 0 markers)
   (repair.tcl, on the first route's own extraction)
   worst slack max -14.63
   [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0826] ECO 2 repair: 0 wires taken out, 70 of 75 neighbour nets.
   === eco2 route: 1 attempts, 1882 s              (586, 282, 262, 0 markers)

The first route took setup at SS from +10.5 to -14.6 ps on ten endpoints,
and the second repair brought it back to +10.2 ps on that extraction. Its
route then rerouted nets again, 36 clock nets among them: the router's own
repair of the markers that a new session finds rips up clock wires near
them, although the release keeps every clock net's wires. Insertion was
measured again on the final database (321.3, 336.0, 346.1 ps against
321.3, 335.9, 346.1 ps at the start).

r17a: one endpoint misses setup
==============================================================================

``signoff run signoff/davos_ssd_eco2.toml --record`` on that database:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 123 s
           fail setup/func/SS: -0.003003 ns (at least 0), minimum_stage/minimum[0]$_DFF_P_/QN
           to reports/g_entry[0].entry_gate.gate_cell/ENA; 1 of 17598 endpoints miss
   SIGNOFF FAIL davos_ssd_eco2 (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, record

The path runs from the minimum stage through the watch table's promote
logic (``watch/_3082_`` OR5, ``watch/_3085_``, which the second repair had
sized up) to the enable of a report entry's clock gate, whose clock the
second route had made 3 ps earlier. Every other check passed, the
equivalence with the patched RTL and the four [[fault]] cases among them.

The fix is a last step on the routed database, ``eco/eco2/final/swap.tcl``
(commit 35d8d0f): it swaps the data cells of the worst path below a 5 ps
margin to the SLVT flavour of the same cell, pass by pass. The R, L and SL
flavours of an ASAP7 cell share every pin and metal shape and differ only in
the threshold implant (checked on the updated kit's LEFs for the cells
swapped), so no wire moves and no route is needed. The step fails if setup
or hold is negative after it. It was seen to fail on r17a's routed
database with every SLVT cell added to the cell-use plan's excluded list
(``DONT_USE_CELLS`` with ``*_ASAP7_75t_SL``), in a scratch build folder:

.. code-block:: text

   [INFO FLW-0851] ECO 2 swap: 0 cells swapped, setup -3.0 ps, hold 9.1 ps
   Error: swap.tcl, 103 eco2 swap: setup -3.0 ps, hold 9.1 ps left

That input is a routed database of the build (tens of megabytes), so it is
not kept in tests/cases.

.. code-block:: text

   [INFO FLW-0850] ECO 2 swap: minimum_stage\/_700_ MAJx2_ASAP7_75t_L -> MAJx2_ASAP7_75t_SL
   [INFO FLW-0850] ECO 2 swap: minimum_stage\/_699_ MAJx2_ASAP7_75t_L -> MAJx2_ASAP7_75t_SL
   [INFO FLW-0850] ECO 2 swap: minimum_stage\/_686_ OA221x2_ASAP7_75t_L -> OA221x2_ASAP7_75t_SL
   [INFO FLW-0851] ECO 2 swap: 3 cells swapped, setup 13.9 ps, hold 9.1 ps
   === eco2_swap: 45 s, report and GDS 179 s, record 100 s

Logic depth through promote
==============================================================================

``cone.py depth`` counts cells on the netlist before and after:

.. code-block:: text

                                                  kit-update ECO   ECO 2
   cells up to promote                                  18            18
   cells through promote to the state write data        21            21
   cells through promote to state write data bit 49     21            21
   cells through promote to newer_state                 21            21
   cells through promote to any endpoint                23            23

The promote select gained no gate (design review U4). The changed paths at
the final extraction: ``watch/newer_state[49]`` setup +208.9 ps at SS and
hold +48.4 ps at FF, ``wdata_in[49]`` of the state macro setup +91.0 ps and
hold +26.9 ps.

Sign-off of the ECO 2 database
==============================================================================

``signoff run signoff/davos_ssd_eco2.toml -j 8 --record`` (706 s) proves
the ECO 2 netlist equal to the patched RTL (92 of 92 outputs, 8,289 of
8,289 registers' next states, 1,744 of 1,744 macro inputs), runs the
patched bench on it (11 of 11 runs, the run unreported among them), and
catches the four [[fault]] cases of ECO 2 with the run unreported. Its
[frozen] table reads ports, pins, pin order, outline and clock tree
unchanged against the kit-update ECO database.

.. code-block:: text

     mode   corner  setup WNS  hold WNS   (ps, no endpoint fails)
     func   SS           13.9      18.4
     func   TT          171.2      13.5
     func   FF          244.9       9.1
     shift  SS         1624.7      18.4
     shift  TT         1722.0      13.5
     shift  FF         1775.7       9.1

   core_clk_insertion_min_ps   321.3   core_clk_insertion_max_ps   346.1
   core_clk_insertion_mean_ps  336.0   slvt_share_pct              0.09
   banned_instances            0
   slew/func/SS   0 pins over; worst watch/_3367_/B1 0.279 ns (at most 0.32)
   port_skew/func/SS/core_clk 0.010877 ns; clock slew/func/TT 30.558 ps
   power total 120.4 mW (macros 91.6 mW); ir drop VDD 1.3597 %, VSS 1.4679 %

The worst signal slew on a net that ECO 2 rerouted is 235.7 ps
(``watch/_4442_/B1``), within the flow's 288 ps margin, and the database's
worst is 279.0 ps at ``watch/_3367_/B1``, as in the kit-update ECO
database (278.8 ps).

Before and after
==============================================================================

The kit-update ECO database against the ECO 2 database, both on the updated
kit (sign-off, own checks and ECO 2's record), is listed below.

================================  ====================  ====================
Figure                            Kit-update ECO, r16   ECO 2, r17
================================  ====================  ====================
Setup func SS, TT, FF (ps)        +10.5, +173.1,        +13.9, +171.2,
                                  +244.7                +244.9
Hold func SS, TT, FF (ps)         +18.4, +13.5, +8.8    +18.4, +13.5, +9.1
Setup shift SS, TT, FF (ns)       +1.625, +1.722,       +1.625, +1.722,
                                  +1.776                +1.776
Hold shift SS, TT, FF (ps)        +18.4, +13.5, +8.8    +18.4, +13.5, +9.1
Failing endpoints, TNS            0, 0 ps               0, 0 ps
core_clk insertion at SS (ps)     321.3, 335.9, 346.1   321.3, 336.0, 346.1
Clock slew at TT (ps)             30.6                  30.6
Port skew at SS (ps)              10.9                  10.9
Signal slew at SS (ps)            278.8                 279.0
SLVT share                        0.08%                 0.09%
Banned instances                  0                     0
Cells added, removed, resized     n/a                   8, 4, 8
Cells moved, nets rerouted        n/a                   1, 250
Power, workload (mW, estimate)    120.4                 120.4
Static drop VDD, VSS              1.36%, 1.47%          1.36%, 1.47%
DRC, LVS                          PASS, PASS            PASS, PASS
Logic depth through promote       21 to bit 49, 23      21 to bit 49, 23
================================  ====================  ====================

Record, release and views
==============================================================================

``signoff run --release`` on r16's and r17's build, against the record
that the runs above renewed (runs/signoff.csv, committed with commit
02617e4):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS davos_ssd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS davos_ssd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS davos_ssd_eco2: 31 passed; not applicable: antenna, rebuilt, levels

``make views picture-final`` built the views of the three databases (65,
66 and 63 s, pin order PASS for each) and wrote runs/layout_r17_eco2.png.
ECO 2's abstract is byte for byte the kit-update ECO's. CI (``.ci/run`` in
a clean clone of commit ab2d512, empty HOME): 10 passed, 0 failed in 754 s.

Not run in r17: one ``make signoff`` of the three databases from an empty
build folder, and ``make signoff-before`` on r16's build. Both ran later,
as runs r18 and r16b.

