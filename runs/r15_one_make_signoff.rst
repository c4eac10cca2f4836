==============================================================================
r15 Both databases from one make signoff in an empty build folder
==============================================================================

r15 is the frozen database and the ECO database of commit 48e0384, built
in a fresh clone of the repository whose build folder started empty, with
8 threads, by one invocation of ``make signoff SIGNOFF_ARGS=-j 8``. Nothing
was changed in the clone while it ran. It took 12,319 s (3 h 25 min) and
ended with both verdicts and both sets of own checks passing:

.. code-block:: text

   SIGNOFF PASS davos_ssd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   closure: 12 passed, 0 failed
   SIGNOFF PASS davos_ssd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco: 14 passed, 0 failed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:25:18
   Maximum resident set size (kbytes): 22309024

The record check of both compared with r13's runs/signoff.csv, 2% of each
figure (of the period for slack), and passed.

Stage times (seconds):

.. code-block:: text

   === netlist: 76 s
   === synth: 13 s
   === floorplan: 71 s
   === global_place: 178 s
   === place: 161 s
   === cts: 423 s
   === route: 3263 s
   === final: 173 s
   === closure: 4178 s
   === closure: 200 s     (report and GDS)
   === eco: 21 s          (replace.tcl, extraction included)
   === eco: 2141 s        (eco.tcl)
   === eco: 163 s         (report and GDS)

Earlier starts, stopped
==============================================================================

- r15a, commit 2c0fc6d: stopped in synthesis, to take in the ECO that
  routes only what it touched (commit 2a53682).
- r15b, commit 2a53682: stopped in placement once its netlist was found to
  differ from r13's, built from the same files in another clone. Two
  syntheses in one folder gave the same netlist and two in folders of other
  names did not: the source-location attributes carry the folder, and the
  passes after mapping left the cells in an order that differed between
  folders, which the final enumeration turned into other names. Commit
  6184efe drops the attributes and sorts the design before the enumeration;
  ``tests/netlist_repeat.sh`` (in CI since faa81b0) fails at 2a53682
  (61,266 lines differ) and passes at 6184efe.
- r15c, commit 6184efe: ran through the final stage and was stopped in the
  closure when r14a showed its ECO would not route. Its build serves below.

The flow repeats across clones
==============================================================================

r15c and r15 ran the same stages in two clones. ``tests/compare_builds.py``
compares every metric of each stage (run times, memory and threads left
out) and the netlists byte for byte:

.. code-block:: text

   1_synth ... 5_1_grt, 5_2_route, 5_3_fillcell, 6_1_fill, 6_report: same
   1_2_yosys.v netlist same
   1_synth.v netlist same
   compare_builds: PASS 16 stages and the netlists the same

The same script on r13's build against r15c's fails (``compare_builds:
FAIL 9 stages or netlists differ or are missing (16 stages compared)``,
after the fix below), since r13's netlist came from
the folder-dependent synthesis. The two clones' folder names have the same
length; the netlist test uses folders of different lengths. The script
first passed over a stage or netlist that only one build had; it now lists
such stages and fails on a missing netlist (seen to fail on a build folder
that holds only the synthesis metrics).

Frozen database
==============================================================================

.. code-block:: text

   4_1_cts   core_clk insertion at SS: 8310 sinks, 336.2 to 356.0 ps, mean 348.1 ps, 3302 over 350 ps
   closure   core_clk insertion at SS: 8310 sinks, 317.9 to 355.5 ps, mean 335.8 ps, 54 over 350 ps
   [INFO FLW-0821] Clock trim: 19 cells swapped to a faster flavour.
   closure   core_clk insertion at SS: 8310 sinks, 317.9 to 346.0 ps, mean 334.1 ps, 0 over 350 ps
   worst slack max 5.59
   worst slack min 2.95
   [INFO RSZ-0032] Inserted 15 hold buffers.
   [INFO FLW-0824] Routed edit: 175 cells new, moved or resized, 349 nets on them.
   [INFO FLW-0826] Closure: 0 wires taken out, 3155 of 3505 neighbour nets.
   [WARNING FLW-0827] Routed edit: attempt 1 stopped on DRT-1231; 8 more wires taken out: ...
       Completing 100% with 1004 violations.
   [INFO FLW-0828] Routed edit: routed in 2 attempts, 10 untouched nets routed again.

The closure's route left 1,004 router violations after its last pass (r13:
0); sign-off's routing rules, DRC deck and LVS pass on the database, and
its router-violation figure reads 0. Timing from sign-off's tables:

.. code-block:: text

     mode   corner  setup WNS        TNS  failing   hold WNS        TNS  failing
     func   SS           11.7        0.0        0       17.5        0.0        0
     func   TT          179.7        0.0        0       12.6        0.0        0
     func   FF          252.6        0.0        0        7.2        0.0        0
     shift  SS         1637.8        0.0        0       17.5        0.0        0
     shift  TT         1731.0        0.0        0       12.6        0.0        0
     shift  FF         1782.8        0.0        0        7.2        0.0        0

The worst setup path at SS runs from ``ingress_stage/update_source[104]``
to ``watch/forward_newer`` (11.7 ps).

Frozen database on the updated kit (before the ECO)
==============================================================================

``signoff run signoff/davos_ssd_eco.toml -D database=closure --out
build/signoff/before`` and ``tests/signoff_checks.sh before``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 424 s
   SIGNOFF FAIL davos_ssd_eco (not signed off): 28 passed; failed: frozen, slack; not applicable: antenna, rebuilt, levels, faults
   clock_insertion: FAIL 9 sinks over 350.0 ps
   before: 13 passed, 1 failed

The update takes setup at SS from +11.7 to -6.4 ps and moves ``core_clk``
to 321.3 to 350.4 ps (mean 338.1 ps), 9 sinks over the cap. ``frozen``
fails with an error because it compares the database with itself
(``frozen.start is the final layout itself``).

ECO
==============================================================================

.. code-block:: text

   core_clk insertion at SS: 8310 sinks, 321.3 to 350.4 ps, mean 338.1 ps, 9 over 350 ps
   [INFO FLW-0821] Clock trim: 22 cells swapped to a faster flavour.
   core_clk insertion at SS: 8310 sinks, 321.3 to 346.0 ps, mean 335.9 ps, 0 over 350 ps
   worst slack max -11.49
   worst slack min 3.54
   tns max -78.98
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 81 hold buffers.
   [INFO FLW-0824] Routed edit: 86 cells new, moved or resized, 170 nets on them.
   [INFO FLW-0826] ECO: 87 wires taken out, 1657 of 1827 neighbour nets.
       Completing 100% with 0 violations.
   [INFO FLW-0828] Routed edit: routed in 1 attempts, 0 untouched nets routed again.

The setup repair took the 90 failing endpoints (-11.5 ps) to +10.3 ps by
three size-ups; sign-off reads +8.6 ps at SS on the ECO's wires. Timing
from sign-off's tables:

.. code-block:: text

     mode   corner  setup WNS        TNS  failing   hold WNS        TNS  failing
     func   SS            8.6        0.0        0       18.1        0.0        0
     func   TT          171.7        0.0        0       13.3        0.0        0
     func   FF          244.7        0.0        0        9.6        0.0        0
     shift  SS         1624.6        0.0        0       18.1        0.0        0
     shift  TT         1721.9        0.0        0       13.3        0.0        0
     shift  FF         1775.6        0.0        0        9.6        0.0        0

The worst signal slew at SS is 312.3 ps at ``watch/_3367_/B1``, 7.7 ps
under the 320 ps limit (frozen: 285.6 ps).

Before and after
==============================================================================

==============================  ====================  ====================  ====================
Figure (sign-off, own checks)   Frozen, installed     Frozen, updated kit   ECO, updated kit
==============================  ====================  ====================  ====================
Banned instances                (none banned)         0                     0
Setup func SS, TT, FF (ps)      +11.7, +179.7,        -6.4, +169.9,         +8.6, +171.7,
                                +252.6                +244.3                +244.7
Hold func SS, TT, FF (ps)       +17.5, +12.6, +7.2    +17.7, +13.0, +7.9    +18.1, +13.3, +9.6
Setup shift SS, TT, FF (ns)     +1.638, +1.731,       +1.625, +1.722,       +1.625, +1.722,
                                +1.783                +1.776                +1.776
core_clk insertion at SS (ps)   317.5, 334.2, 346.3   321.3, 338.1, 350.4   320.9, 335.7, 346.1
(minimum, mean, maximum)        0 over 350            9 over 350 (fails)    0 over 350
Clock slew at TT (ps)           28.8                  30.5                  30.5
Port skew func SS (ps)          13.6                  13.1                  11.0
Signal slew at SS (ps)          285.6                 299.8                 312.3
SLVT share                      0.05%                 0.05%                 0.08%
Cells added, removed, resized   n/a                   n/a                   83, 0, 25
Cells moved, nets rerouted      n/a                   n/a                   2, 1,789
Power, workload (mW)            120.2                 120.4                 120.4
Static drop VDD, VSS            1.37%, 1.53%          1.36%, 1.47%          1.36%, 1.47%
DRC, LVS                        PASS, PASS            PASS, PASS            PASS, PASS
==============================  ====================  ====================  ====================

Areas from the final reports: frozen 11,621.6 um2, ECO 11,627.7 um2 (r13:
11,577.3 and 11,584.6).

Record and views
==============================================================================

On r15's build, at commit 48e0384: ``signoff run signoff/davos_ssd.toml
--record`` gave ``SIGNOFF PASS davos_ssd: 28 passed`` and ``signoff run
signoff/davos_ssd_eco.toml --record`` gave ``SIGNOFF PASS davos_ssd_eco: 29
passed`` (record mode leaves the record check out), renewing
runs/signoff.csv with r15's figures. ``make views`` built the views of
both databases (frozen 54 s, ECO 50 s, pin order PASS for both).
``make picture-final`` wrote runs/layout_r15_frozen.png.

Then ``signoff run signoff/davos_ssd.toml --release`` and ``signoff run
signoff/davos_ssd_eco.toml --release`` on the same build, against the
renewed record:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS davos_ssd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS davos_ssd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` in a clean clone of commit 41c3fd9, empty HOME): 7 passed,
0 failed in 670 s.
