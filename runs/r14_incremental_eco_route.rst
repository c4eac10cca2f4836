==============================================================================
r14 The ECO routes only what it touched (trial on r13)
==============================================================================

Until commit 2a53682 the kit-update ECO took out every signal wire of the
frozen database and routed the whole block again on its guides, although
on r13 it had changed 100 cells. r14 tries the route of the touched nets
and their neighbours', as the closure does, on a copy of r13's build
folder at 7 threads. The closure stage was built again there with the
shared repair and reroute procedures of commit 2a53682; its log gives
r13's figures (14 clock cells to a slower flavour, worst slack
+16.44 and +1.09 ps, 361 hold buffers, 360 wires and 6,244 of 6,972
neighbour nets taken out, routed in one attempt), and its sign-off passed
(``SIGNOFF PASS davos_ssd: 29 passed``, own checks 12 of 12).

r14a: extraction in the ECO's own session (stopped)
==============================================================================

At commit 2a53682 eco.tcl extracted the frozen wires with the updated
rules in the session that then repaired and routed. The detailed route
that kept the untouched wires met violations by the hundred thousand in
its first pass and was stopped after 12 minutes:

.. code-block:: text

   [INFO FLW-0826] ECO: 0 wires taken out, 1829 of 2029 neighbour nets.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 572471 violations.
       Completing 70% with 923356 violations.

The route of the whole block had hidden the cause, since it takes out
every wire first. A session that reads r13's ECO start database and counts
the signal wires' encoding before and after ``extract_parasitics`` shows
it: extraction rewrites the wires that it reads.

.. code-block:: text

   before: wired 58169 length 5558473
   [INFO RCX-0045] Extract 58170 nets, 504950 rsegs, 504950 caps, 689060 ccs
   after: wired 58169 length 2542344

Commit 48e0384 moves the extraction to replace.tcl, after that step has
written the database, so the wires that eco.tcl keeps are the frozen
database's; eco.tcl reads the SPEF.

r14: extraction in replace.tcl (commit 48e0384)
==============================================================================

.. code-block:: text

   === eco: 26 s           (replace.tcl, extraction included)
   core_clk insertion at SS: 8310 sinks, 318.9 to 350.9 ps, mean 337.5 ps, 12 over 350 ps
   [INFO FLW-0821] Clock trim: 15 cells swapped to a faster flavour.
   core_clk insertion at SS: 8310 sinks, 319.1 to 346.0 ps, mean 333.8 ps, 0 over 350 ps
   worst slack max 15.00
   worst slack min 6.81
   [INFO RSZ-0032] Inserted 91 hold buffers.
   [INFO FLW-0824] Routed edit: 100 cells new, moved or resized, 200 nets on them.
   [INFO FLW-0826] ECO: 0 wires taken out, 1829 of 2029 neighbour nets.
       Completing 100% with 3665 violations.     (first pass)
       Completing 100% with 0 violations.        (fifth pass)
   [INFO DRT-0267] cpu time = 04:18:49, elapsed time = 00:39:29, memory = 18940.81 (MB), peak = 21069.02 (MB)
   [INFO FLW-0828] Routed edit: routed in 1 attempts, 0 untouched nets routed again.
   === eco: 2655 s         (eco.tcl)
   SIGNOFF PASS davos_ssd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco: 14 passed, 0 failed

The timing before the repair equals r13's (the same extraction). None of
the 200 nets on the changed cells had a wire when the route began (0 taken
out), so the wires taken out were those of 1,829 neighbour nets. Sign-off's figures of the ECO
database, r13 (whole block routed again) against r14, both on the same
frozen database and the updated kit:

=============================  ==============  ==============
Figure (sign-off, own checks)  r13 ECO         r14 ECO
=============================  ==============  ==============
Nets rerouted (frozen check)   29,539          1,928
Cells added, resized, moved    100, 15, 0      100, 15, 0
Setup func SS, TT, FF (ps)     +8.3, +159.1,   +11.6, +159.4,
                               +241.9          +241.9
Hold func SS, TT, FF (ps)      +16.3, +11.5,   +15.2, +10.5,
                               +6.3            +8.6
core_clk insertion at SS (ps)  318.4 to 347.6  319.0 to 346.0
                               mean 333.5      mean 333.7
Clock slew at TT (ps)          27.4            25.8
Port skew func SS (ps)         11.8            11.6
Signal slew at SS (ps)         282.2           279.4
Router violations, DRC, LVS    0, PASS, PASS   0, PASS, PASS
Power, workload (mW)           120.2           120.2
=============================  ==============  ==============

The incremental route keeps 3.3 ps more setup at SS and 2.3 ps more hold
at FF than the whole-block route, and changes 1,928 nets of the frozen
database instead of 29,539.

r14b: the optional last step on r14's ECO
==============================================================================

``make eco-final`` (commit 2a53682's eco/final.tcl, with the repair and
reroute procedures that the closure and the ECO share) on r14's ECO
database, at 7 threads, then ``signoff run signoff/davos_ssd_eco.toml -D
database=eco_final`` and ``tests/signoff_checks.sh eco_final``:

.. code-block:: text

   core_clk insertion at SS: 8310 sinks, 319.0 to 346.0 ps, mean 333.7 ps, 0 over 350 ps
   worst slack max 12.11
   worst slack min 8.57
   [INFO RSZ-0032] Inserted 15 hold buffers.
   [INFO FLW-0824] Routed edit: 15 cells new, moved or resized, 30 nets on them.
   [INFO FLW-0826] ECO final: 0 wires taken out, 306 of 336 neighbour nets.
       Completing 100% with 0 violations.
   [INFO FLW-0828] Routed edit: routed in 1 attempts, 0 untouched nets routed again.
   === eco_final: 2224 s
   SIGNOFF PASS davos_ssd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco_final: 14 passed, 0 failed

This is the first run of the last step to finish (r12b was killed for want
of memory, r13b stopped in its route). It added 15 hold buffers to reach
the 10 ps margin on the ECO's own extraction; sign-off then reads setup
+11.2 ps at SS and hold +7.9 ps at FF (r14's ECO: +11.6 and +8.6 ps), 115
cells added and 2,046 nets rerouted against the frozen database. The step
is not needed where the ECO's route passes, as here, and gains nothing.
