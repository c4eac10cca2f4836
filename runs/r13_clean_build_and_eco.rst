==============================================================================
r13 Frozen database and ECO from an empty build folder
==============================================================================

r13 is the frozen database and the ECO database of release 1.0. Both were
built in a fresh clone of the repository whose build folder started empty,
with 8 threads, by one invocation, ``make signoff SIGNOFF_ARGS="--record -j
8"`` at commit cafbb3d: every stage from synthesis through the closure (the
frozen database), the updated kit and the ECO. The stages have the same
content at every later commit, so their content stamps hold there, and at
the release commit ``make -n signoff`` lists only the two sign-offs.

While the invocation ran, commit fa2e13f (pulled into the clone during the
run) pointed the ECO configuration at a new last step (``eco/final.tcl``),
which r12 had needed. The invocation's sign-off of the frozen
database passed (``SIGNOFF PASS davos_ssd: 28 passed``, record mode), and
its sign-off of the ECO failed for want of that step's database (``eco: 3
passed, 11 failed``). The ECO's route passed sign-off on its own (below), so
commit 2ad1c86 made the route the ECO database again and the last step
optional (``make eco-final``), and the ECO was signed off by hand on the
same build. The invocation took 12,964 s (3 h 36 min), its ECO sign-off
included. Later, at commit 2755bc8, ``make signoff SIGNOFF_ARGS=-j 8`` on
the same build found every stage built and ran the two sign-offs and the
own checks in 1,364 s:

.. code-block:: text

   SIGNOFF PASS davos_ssd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   closure: 12 passed, 0 failed
   SIGNOFF PASS davos_ssd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco: 14 passed, 0 failed
   make signoff rc=0 elapsed 1364 s

Stage times (seconds):

.. code-block:: text

   === netlist: 99 s
   === synth: 15 s
   === floorplan: 77 s
   === global_place: 224 s
   === place: 169 s
   === cts: 424 s
   === route: 3814 s
   === final: 188 s
   === closure: 3261 s
   === closure: 179 s
   === eco: 2 s          (replace)
   === eco: 3266 s       (eco.tcl)
   === eco: 189 s        (report and GDS)

The route, the closure and the ECO ran with other jobs of up to 8 threads
beside them, part of the time.

Frozen database
==============================================================================

Closure
------------------------------------------------------------------------------

.. code-block:: text

   core_clk insertion at SS: 8310 sinks, 313.1 to 345.4 ps, mean 326.8 ps, 0 over 350 ps
   [INFO FLW-0821] Clock trim: 0 cells swapped to a faster flavour.
   [INFO FLW-0823] Clock trim: 14 cells swapped to a slower flavour.
   core_clk insertion at SS: 8310 sinks, 314.6 to 345.9 ps, mean 333.2 ps, 0 over 350 ps
   worst slack max 16.44
   worst slack min 1.09
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 361 hold buffers.
   [INFO FLW-0826] Closure: 360 wires taken out, 6244 of 6972 neighbour nets.
       Completing 100% with 0 violations.
   [INFO FLW-0828] Routed edit: routed in 1 attempts, 0 untouched nets routed again.

The closure now applies the cell-use plan (commit a3f213c): its 361 hold
buffers are full drives, and the netlist holds no HB delay cell (r10 had
248 ``HB4xp67_ASAP7_75t_R``). The slew repair at the flow's 10% margin
buffered four nets. The incremental route ended with 0 router violations
in one attempt (r10: 1,209 left), in 50 minutes.

Insertion of ``core_clk`` at SS:

.. code-block:: text

   4_1_cts   core_clk insertion at SS: 8310 sinks, 337.7 to 356.3 ps, mean 347.5 ps, 2592 over 350 ps
   5_1_grt   core_clk insertion at SS: 8310 sinks, 344.8 to 376.2 ps, mean 357.8 ps, 7904 over 350 ps
   closure   core_clk insertion at SS: 8310 sinks, 313.1 to 345.4 ps, mean 326.8 ps, 0 over 350 ps
   closure   core_clk insertion at SS: 8310 sinks, 314.6 to 345.9 ps, mean 333.2 ps, 0 over 350 ps

``ts_clk`` read 55.9 ps after the tree, 56.8 ps on global routes and 55.0 ps
extracted.

Sign-off
------------------------------------------------------------------------------

``signoff run signoff/davos_ssd.toml --release`` on the frozen database (commit
fa2e13f):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS davos_ssd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed, 12 of 12 (``tests/signoff_checks.sh closure``).
Timing read from sign-off's tables (``checks/worst_paths.py``):

.. code-block:: text

     mode   corner  setup WNS        TNS  failing   hold WNS        TNS  failing
     func   SS           23.1        0.0        0       20.4        0.0        0
     func   TT          166.5        0.0        0       14.3        0.0        0
     func   FF          248.3        0.0        0        9.1        0.0        0
     shift  SS         1611.4        0.0        0       20.4        0.0        0
     shift  TT         1710.9        0.0        0       14.3        0.0        0
     shift  FF         1764.0        0.0        0        9.1        0.0        0

Eight of the ten worst setup paths at SS run from ``ring/threshold[0]``
through the minimum stage to the watch table's tag memory (23.1 to 27.6
ps), one from ``desc_valid`` to a clock gate of a source hash unit (24.2
ps) and one from ``ingress_stage/update_source[82]`` to
``watch/forward_stored`` (25.9 ps). The ten
worst hold paths at FF are register to register, 9.1 to 9.5 ps, in the
pair hash units, the ingress stage's carry pipeline, the watch table and
the ring; 36 endpoints are under 10 ps, the flow's hold margin. Shift mode
is bound by ``core_rst_n`` to ``desc_ready`` (1.61 ns) and by the same
hold paths. The worst signal slew at SS is 265.4 ps at ``reports/_1522_/A``
(r10: 308.2 ps on net2985, which the 10% slew margin now buffers).

Frozen database on the updated kit (before the ECO)
==============================================================================

``signoff run signoff/davos_ssd_eco.toml -D database=closure --out
build/signoff/before`` and ``tests/signoff_checks.sh before``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 259 s
   PASS  clocks       13 of 13 items passed, 676 s
   OPEN  frozen       0 of 1 items passed, 8 s
   SIGNOFF FAIL davos_ssd_eco (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
   crossings, routing, power, ir, electrical, constrained; open: frozen, record
   clock_insertion: FAIL 12 sinks over 350.0 ps
   before: 13 passed, 1 failed

Each failed check of sign-off failed only on its pending row from r11
(``nothing fails under the pending row ...: remove the row``): with no
banned cell in the frozen database, routing, electrical, constraints,
simulation, equivalence, power and drop all pass on the updated kit.
``frozen`` compares the database with itself, and ``record`` has no row
yet. What the update breaks is the insertion window: the raised
capacitance moves ``core_clk`` to 318.9 to 350.9 ps (mean 337.5 ps), 12
sinks over the 350 ps cap. Setup falls from +23.1 to +8.0 ps at SS; hold
stays at +9.1 ps at FF.

ECO
==============================================================================

.. code-block:: text

   [INFO FLW-0831] ECO: 0 banned cells replaced.
   core_clk insertion at SS: 8310 sinks, 318.9 to 350.9 ps, mean 337.5 ps, 12 over 350 ps
   [INFO FLW-0821] Clock trim: 15 cells swapped to a faster flavour.
   core_clk insertion at SS: 8310 sinks, 319.1 to 346.0 ps, mean 333.8 ps, 0 over 350 ps
   worst slack max 15.00
   worst slack min 6.81
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 101 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 91 hold buffers.
   [INFO FLW-0824] Routed edit: 100 cells new, moved or resized, 200 nets on them.
   [INFO FLW-0826] ECO: 200 nets changed, 58068 signal wires taken out.
       Completing 100% with 0 violations.
   [INFO FLW-0828] Routed edit: routed in 1 attempts, 0 untouched nets routed again.

The frozen database holds no banned cell, so the ECO replaced none. Its
clock trim brought the 12 late registers back under the cap with 15 faster
flavours. The hold repair (10 ps margin) added 100 buffers, all named
``hold*`` in the netlist, and the whole block was routed again on its guides
in 49 minutes, with 0 router violations.

``signoff run signoff/davos_ssd_eco.toml -D database=eco --record`` (commit
9fece67, whose configuration otherwise named the last step), then ``signoff
run signoff/davos_ssd_eco.toml --release`` at commit 2ad1c86:

.. code-block:: text

   SIGNOFF PASS davos_ssd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 173 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS davos_ssd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check reads 0 changes of logic, ports, pins, pin order and
outline. The own checks passed, 14 of 14 (``tests/signoff_checks.sh eco``),
banned cells and the kit check included. Timing from sign-off's tables:

.. code-block:: text

     mode   corner  setup WNS        TNS  failing   hold WNS        TNS  failing
     func   SS            8.3        0.0        0       16.3        0.0        0
     func   TT          159.1        0.0        0       11.5        0.0        0
     func   FF          241.9        0.0        0        6.3        0.0        0
     shift  SS         1596.7        0.0        0       16.3        0.0        0
     shift  TT         1698.6        0.0        0       11.5        0.0        0
     shift  FF         1753.3        0.0        0        6.3        0.0        0

The worst setup paths at SS start at ``ingress_stage/update_source[82]``
and end at clock gates of the ring's counters (8.3 and 12.9 ps), the
watch table's stored flags and its memories (15.6 to 19.3 ps); one runs
from ``desc_valid`` to a clock gate of a source hash unit (12.1 ps). The
updated capacitance takes 15 ps from the frozen database's worst path, and
the ECO's route gave none of it back. The worst hold path at FF is
``ring/watch_tag[18]`` to ``ingress_stage/read_source[76]`` (6.3 ps), then
register-file write addresses of a filter bank (7.5, 8.3 ps); 47 endpoints
are under 10 ps. The hold repair met its 10 ps margin on the frozen wires
(it read +6.8 ps before); on the new wires sign-off reads +6.3 ps.

The frozen database was signed off again with ``--release`` at commit
2ad1c86, after the record of the invocation had renewed runs/signoff.csv
(the ``--release`` run above, at commit fa2e13f, had compared with r10's
record):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS davos_ssd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
==============================================================================

==============================  ====================  ====================  ====================
Figure (sign-off, own checks)   Frozen, installed     Frozen, updated kit   ECO, updated kit
==============================  ====================  ====================  ====================
Banned instances                (none banned)         0                     0
Setup func SS, TT, FF (ps)      +23.1, +166.5,        +8.0, +157.2,         +8.3, +159.1,
                                +248.3                +239.3                +241.9
Hold func SS, TT, FF (ps)       +20.4, +14.3, +9.1    +20.6, +14.7, +9.1    +16.3, +11.5, +6.3
Setup shift SS, TT, FF (ns)     +1.611, +1.711,       +1.599, +1.702,       +1.597, +1.699,
                                +1.764                +1.757                +1.753
Hold shift SS, TT, FF (ps)      +20.4, +14.3, +9.1    +20.6, +14.7, +9.1    +16.3, +11.5, +6.3
Failing endpoints, TNS          0, 0 ps               0, 0 ps               0, 0 ps
core_clk insertion at SS (ps)   315.0, 333.6, 346.5   318.9, 337.5, 350.9   318.4, 333.5, 347.6
(minimum, mean, maximum)        0 over 350            12 over 350 (fails)   0 over 350
Clock slew at TT (ps)           24.9                  25.9                  27.4
Port skew at SS (ps)            11.8                  12.7                  11.8
Signal slew at SS (ps)          265.4                 279.2                 282.2
SLVT share                      0.11%                 0.11%                 0.12%
Cells added, removed, resized   n/a                   n/a                   100, 0, 15
Cells moved, nets rerouted      n/a                   n/a                   0, 29,539
Power, workload (mW)            120.0                 120.2                 120.2
Static drop VDD, VSS            1.33%, 1.53%          1.31%, 1.47%          1.31%, 1.47%
DRC, LVS                        PASS, PASS            PASS, PASS            PASS, PASS
==============================  ====================  ====================  ====================

r13b: the optional last step on r13's ECO, stopped
==============================================================================

``make eco`` at commit fa2e13f ran ``eco/final.tcl`` on the ECO's route
while its sign-off was not yet known. It read +8.29 ps setup and +6.31 ps
hold, resized one cell to a faster flavour, added 45 hold buffers to reach
its 10 ps margin and routed 90 changed and 1,021 neighbour nets. The
router's first attempt stopped after about half an hour on DRT-1231 (``Pin
g_unit[1].source_hash_unit/partial[32]$_DFF_P_/SI does not have access
point``), and the second was stopped by hand once the ECO's route had
passed sign-off, so as not to delay the release. The step is not part of
release 1.0.

Views
==============================================================================

``make views-frozen`` and ``make views-eco`` built the views of both
databases (75 s and 59 s). The timing models give ``core_clk``'s tree
at SS, TT and FF as 275.4 to 326.9, 209.4 to 248.0 and 170.1 to 204.9 ps
(frozen) and 279.3 to 327.4, 212.5 to 249.1 and 171.8 to 205.7 ps (ECO).
