==============================================================================
r16 Closure route that ends with no router marker, both databases rebuilt
==============================================================================

r16 is the frozen database and the kit-update ECO database rebuilt from the
release 1.1 RTL with the route change of commit d14412f, in a fresh clone of
commit 4f9a6cc whose build folder started empty, with 8 threads, by ``make
closure eco``. Nothing was changed in the clone while it ran. ECO 2 (run
r17) then continued in the same build. It took 15,810 s (4 h 24 min). Each
configuration was then signed off in the same clone by ``signoff run
--record`` with its own checks (the kit-update ECO's at commit fd64c69,
whose changes from 4f9a6cc touch no stage of either database):

.. code-block:: text

   SIGNOFF PASS davos_ssd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   closure: 12 passed, 0 failed
   SIGNOFF PASS davos_ssd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco: 14 passed, 0 failed

Record mode writes runs/signoff.csv and leaves the record check out; the
release runs compare against it (record r17).

Cause of the markers of r15
==============================================================================

r16 ran the closure exactly as r15 up to the router's stop. The closure's
first route read the same 520,039 guides, ended its first optimization pass
with 1,004 markers and stopped on DRT-1231 in its second, at the same pins:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7662.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1004.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_unit\[2\].sketch\/hash_delayed\[1\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin ingress_stage\/g_carry\[5\].carry\[15\]$_DFF_P_/D does not have access point

In r15 the retry called the router a second time in the same OpenROAD
session. That call reported "Completing 10% with 1004 violations" before
its first worker had ended, so it started from the first call's marker
list, and it stayed at exactly 1,004 for about sixty passes: markers of the
first call's wires, which the retry had taken out, could never be cleared
by a repair of the new wires. The report of the route wrote that list,
while the database held no such shapes. ``drt::check_drc`` on r15's closure
database counted 792 markers, none of them a short and none within 0.2 um
on the same layer of any of the 1,004, and the same check on r13's clean
closure counts 733, so that standalone check counts a population of its own
and is no measure of a route. Sign-off's routing check reads 0 on both.

In r16 the retry is a new session on the written database. It starts at
zero, passes through about as many markers as the first session (pin access
is computed anew for every cell), and clears them:

.. code-block:: text

       Completing 10% with 0 violations.
   [INFO DRT-0199]   Number of violations = 7668.
   [INFO DRT-0199]   Number of violations = 1001.
   [INFO DRT-0199]   Number of violations = 886.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0828] Route: no router violation left.

``6_closure_drc.rpt`` is empty. The retry took the wires off 8 signal nets
of the two blocked cells and off no clock net (no FLW-0829 warning), so the
trimmed tree kept its wires. In r15 the retry took the wires off every net
of those cells, the clock nets ``clknet_leaf_44_core_clk_regs`` and
``clknet_4_5__leaf_ingress_stage/g_carry[5].carry_clk`` among them.

The closure's "0 wires taken out" (FLW-0826) counts the nets of the 175
cells that the repair added or resized that still held a detailed wire when
the release ran. None did, so the count is 0 and the 349 nets are routed
with the 3,155 neighbour nets. Why the repair had left them without wires
was not looked into.

Stage times (seconds):

.. code-block:: text

   === netlist: 90 s
   === synth: 18 s
   === floorplan: 90 s
   === global_place: 221 s
   === place: 193 s
   === cts: 464 s
   === route: 4177 s
   === final: 251 s
   === closure: 141 s
   === closure route: 2 attempts, 4944 s
   === closure: 200 s             (report and GDS)
   === eco: 25 s                  (replace.tcl)
   === eco: 120 s                 (eco.tcl)
   === eco_first route: 1 attempts, 2485 s
   === eco: 171 s                 (report)
   === eco: 79 s                  (final.tcl)
   === eco route: 1 attempts, 1939 s
   === eco: 197 s                 (report and GDS)

The route stage ran 914 s longer than r15's and the closure 766 s longer,
with other work on the machine; their logs match r15's pass for pass up to
the closure's stop. The kit-update ECO's two routes took 4,424 s against
r15's single in-session route of about 1,900 s: each new session computes
pin access anew for every cell and then clears several hundred markers on
untouched nets (first route 4,311, 639, 538, 0; second route 887, 323, 300,
7, 0).

Frozen database
==============================================================================

The frozen database's sign-off figures are those of r15 within 0.1 ps of
setup and hold, and its clock is the same to the picosecond:

.. code-block:: text

     mode   corner  setup WNS  hold WNS   (ps, no endpoint fails)
     func   SS           11.6      17.6
     func   TT          180.7      12.6
     func   FF          252.6       7.3
     shift  SS         1637.8      17.6
     shift  TT         1731.0      12.6
     shift  FF         1782.8       7.3

   core_clk_insertion_min_ps   317.5   core_clk_insertion_max_ps   346.3
   core_clk_insertion_mean_ps  334.2   slvt_share_pct              0.05
   slew/func/SS   0 pins over; worst place4258/A 0.2856 ns (at most 0.32)
   port_skew/func/SS/core_clk 0.0136 ns; clock slew/func/TT 28.77 ps
   power total 120.2 mW (macros 91.6 mW); ir drop VDD 1.369 %, VSS 1.5254 %

Kit-update ECO database
==============================================================================

.. code-block:: text

   core_clk insertion at SS: 8310 sinks, 321.3 to 350.4 ps, mean 338.1 ps, 9 over 350 ps
   [INFO FLW-0821] Clock trim: 22 cells swapped to a faster flavour.
   worst slack max -11.56
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 81 hold buffers.
   [INFO FLW-0826] ECO: 87 wires taken out, 1657 of 1827 neighbour nets.
   [INFO FLW-0828] Route: no router violation left.
   (final.tcl, on the first route's own extraction)
   [INFO FLW-0821] Clock trim: 1 cells swapped to a faster flavour.
   worst slack max 6.38
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-0826] ECO final: 0 wires taken out, 114 of 122 neighbour nets.
   [INFO FLW-0828] Route: no router violation left.

Sign-off reads setup +10.5 ps at SS and hold +8.8 ps at FF, and the worst
signal slew at SS is now 278.8 ps at ``watch/_3367_/B1`` (r15: 312.3 ps at
the same pin), within the flow's 288 ps margin.

.. code-block:: text

     mode   corner  setup WNS  hold WNS   (ps, no endpoint fails)
     func   SS           10.5      18.4
     func   TT          173.1      13.5
     func   FF          244.7       8.8
     shift  SS         1624.7      18.4
     shift  TT         1722.0      13.5
     shift  FF         1775.7       8.8

   core_clk_insertion_min_ps   321.3   core_clk_insertion_max_ps   346.1
   core_clk_insertion_mean_ps  335.9   slvt_share_pct              0.08
   banned_instances            0       frozen: logic, ports, pins, pin_order, outline 0 changes
   port_skew/func/SS/core_clk 0.010859 ns; clock slew/func/TT 30.558 ps
   power total 120.4 mW (macros 91.6 mW); ir drop VDD 1.3597 %, VSS 1.4679 %

Before and after
==============================================================================

The release 1.1 and release 1.2 builds of the two databases, in sign-off's
figures and the own checks', are listed below.

==============================  ===============  ===============  ===============  ===============
Figure                          Frozen, r15      Frozen, r16      Kit-update ECO,  Kit-update ECO,
                                                                  r15              r16
==============================  ===============  ===============  ===============  ===============
Setup func SS (ps)              +11.7            +11.6            +8.6             +10.5
Hold func FF (ps)               +7.2             +7.3             +9.6             +8.8
core_clk insertion (ps)         317.5 to 346.3   317.5 to 346.3   320.9 to 346.1   321.3 to 346.1
Signal slew at SS (ps)          285.6            285.6            312.3            278.8
Port skew at SS (ps)            13.6             13.6             11.0             10.9
Power (mW)                      120.2            120.2            120.4            120.4
Router markers, closure route   1,004            0                n/a              n/a
==============================  ===============  ===============  ===============  ===============

Frozen database on the updated kit (before the ECO)
==============================================================================

The two commands of ``make signoff-before`` ran later on r16's build (run
r16b, sign-off command 1.6d, ``-j 4`` added):
``signoff run signoff/davos_ssd_eco.toml -D database=closure --out
build/signoff/before -j 4`` and ``SIGNOFF_OUT=build/signoff/before bash
tests/signoff_checks.sh before``. They fail, as they must on a database
that the ECO has not yet repaired:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 253 s
           fail setup/func/SS: -0.006432 ns (at least 0), ingress_stage/update_source[104]$_DFF_P_/QN to watch/forward_newer$_DFF_P_/D; 24 of 17598 endpoints miss, by 0.05254 ns in all
   SIGNOFF FAIL davos_ssd_eco (not signed off): 28 passed; failed: frozen, slack; not applicable: antenna, rebuilt, levels, faults
   clock_insertion: FAIL 9 sinks over 350.0 ps
   before: 13 passed, 1 failed

The updated kit takes setup at SS from +11.6 to -6.4 ps (24 endpoints,
52.5 ps in all) and ``core_clk``'s insertion at SS to a maximum of 350.4 ps
and a mean of 338.1 ps, with 9 sinks over the 350 ps cap; hold at FF is
+8.1 ps, the worst signal slew at SS 299.8 ps at ``place4258/A``, port skew
13.1 ps, clock slew 30.5 ps, power 120.4 mW and static drop 1.36% and
1.47%. All but hold are r15's figures on the updated kit to the digit
shown (record r15); hold at FF reads +8.1 ps against r15's +7.9 ps, as the
closure route of r16 went on where r15's stopped. ``frozen`` fails with an
error because the configuration compares the database with itself.
