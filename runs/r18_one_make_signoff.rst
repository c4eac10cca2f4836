==============================================================================
r18 The three databases of release 1.2 from one make signoff
==============================================================================

r18 is the frozen, kit-update ECO and ECO 2 databases of commit 74a2b84,
built in a fresh clone of the repository whose build folder started empty,
with 8 threads, by one invocation of ``make signoff SIGNOFF_ARGS="-j 7
--record"``. Nothing was changed in the clone while it ran. Commit 74a2b84
differs from release 1.2 (tag ``v1.2``) in the ``signoff`` target of the
Makefile only, as far as the build goes: each database's sign-off and own
checks start as soon as that database is written and run beside the next
stage, while the stages still run one after another. It took 21,457 s (5 h 58 min) and
ended with the three verdicts and the three sets of own checks passing:

.. code-block:: text

   SIGNOFF PASS davos_ssd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   closure: 12 passed, 0 failed
   SIGNOFF PASS davos_ssd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco: 14 passed, 0 failed
   SIGNOFF PASS davos_ssd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   eco2: 14 passed, 0 failed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 5:57:37
   Maximum resident set size (kbytes): 20917896

Record mode writes runs/signoff.csv and leaves the record check out. The
file came out the same as the committed one, row for row, for the three
configurations, so every figure that sign-off records equals those of runs
r16 and r17.

The same databases as release 1.2's
==============================================================================

r18's stages repeat r16's and r17's. ``tests/compare_builds.py`` on r16's
build (whose ECO 2 is r17) against r18's:

.. code-block:: text

   1_synth ... 5_2_route, 5_3_fillcell, 6_1_fill, 6_report: same
   1_2_yosys.v netlist same
   1_synth.v netlist same
   compare_builds: PASS 16 stages and the netlists the same

The script compares the stages up to the flow's final database. Past it,
the written databases of the closure, the kit-update ECO and ECO 2 were
compared file by file (``cmp`` on the database and netlist, KLayout's
``strmcmp`` on the GDS, which differs only in its time stamps):

.. code-block:: text

   closure/6_final.odb, 6_final.v, 6_final.def, davos_ssd.scan   same (cmp)
   closure/6_final.gds                                          same (strmcmp)
   eco/6_final.odb, 6_final.v                                   same (cmp)
   eco/6_final.gds                                              same (strmcmp)
   eco2_synth/1_synth.v                                         same (cmp)
   eco2/6_final.odb, 6_final.v                                  same (cmp)
   eco2/6_final.gds                                             same (strmcmp)

``strmcmp`` reports the difference between the frozen and kit-update ECO
GDS of one build (``ERROR: Instances differ in cell davos_ssd``, exit 1), so
it is seen to fail where layouts differ.

The closure's route repeated r16's pass for pass: attempt 1 stopped on
DRT-1231 with the same six nets taken out, and attempt 2, in a new session,
went 7,668, 1,001, 886, 14, 2, 2 and then 0 markers (FLW-0828, no router
violation left).

Stage times (seconds):

.. code-block:: text

   === netlist: 83 s
   === synth: 15 s
   === floorplan: 93 s
   === global_place: 239 s
   === place: 166 s
   === cts: 424 s
   === route: 3475 s
   === final: 202 s
   === closure: 112 s
   === closure route: 2 attempts, 5013 s
   === closure: 223 s                     (report and GDS)
   === eco: 21 s                          (replace.tcl)
   === eco: 144 s                         (eco.tcl)
   === eco_first route: 1 attempts, 2899 s
   === eco: 228 s                         (report)
   === eco: 103 s                         (final.tcl)
   === eco route: 1 attempts, 2190 s
   === eco: 214 s                         (report and GDS)
   === eco2_synth: 103 s
   === eco2: 145 s                        (eco2.tcl)
   === eco2_first route: 1 attempts, 1981 s
   === eco2: 175 s                        (report)
   === eco2: 81 s                         (repair.tcl)
   === eco2 route: 1 attempts, 1785 s
   === eco2: 180 s                        (report and GDS)
   === eco2: 84 s                         (record)
   === eco2_swap: 49 s                    (swap.tcl)
   === eco2_swap: 183 s                   (report and GDS)
   === eco2_swap: 79 s                    (record)

The sign-offs of the frozen and kit-update ECO databases ran beside the
kit-update ECO and ECO 2 stages, at 7 threads beside the flow's 8.

The verdicts' figures, read from each report.json, are those of records r16
and r17: setup at SS +11.6, +10.5 and +13.9 ps, hold at FF +7.3, +8.8 and
+9.1 ps, worst signal slew at SS 285.6 ps (``place4258/A``), 278.8 and
279.0 ps (``watch/_3367_/B1``), ``core_clk`` insertion at SS 317.5 to
346.3, 321.3 to 346.1 and 321.3 to 346.1 ps, SLVT share 0.05, 0.08 and
0.09%, power 120.2, 120.4 and 120.4 mW, for the frozen, kit-update ECO and
ECO 2 databases. ECO 2's last step swapped the same three cells
(``ECO 2 swap: 3 cells swapped, setup 13.9 ps, hold 9.1 ps``).

Release runs
==============================================================================

``signoff run CONFIG --release --out build/release/NAME`` on r18's build,
at commit 74a2b84:

.. code-block:: text

   SIGNOFF PASS davos_ssd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS davos_ssd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS davos_ssd_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Each has ``PASS  record  18 of 18 items passed``.

CI (``.ci/run`` in a clean clone of commit 74a2b84 with an empty HOME and
no other environment than PATH, beside r18's route): 10 passed, 0 failed
in 850 s.
