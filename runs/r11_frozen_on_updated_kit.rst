==============================================================================
r11 Frozen database on the updated kit, before the ECO
==============================================================================

The late kit update bans the fractional drives and the SLVT sequential
cells and raises wire capacitance on M1 to M7 (the specification, section
14). ``make kit`` built it under build/kit, and ``checks/kit_update.py``
passed on it (198 cells banned, capacitance times 1.10 on M1 to M3 and
1.06 on M4 to M7, the rest unchanged) and failed on a kit with M5 left
unscaled. The frozen database (r10) was then signed off with the ECO's
configuration on the updated kit, unchanged (``signoff run
signoff/davos_ssd_eco.toml -D database=closure``, commit 78ecd48), and
the project's own checks ran on it (``tests/signoff_checks.sh before``).

The sign-off command's own lines:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 559 s
           fail slew/func/SS: 1 pins over; worst place4302/A 0.3236 ns (at most 0.32)
   FAIL  routing      6 of 7 items passed, 682 s
           fail platform: 1 layers, vias or cells of the database are not platform.lef's ...: HB4xp67_ASAP7_75t_R
   FAIL  constrained  16 of 19 items passed, 1142 s
           fail views: 1 cells or macros on signal nets have no Liberty view: HB4xp67_ASAP7_75t_R
           fail endpoints/func: 293 endpoints are unconstrained: epoch/epoch_count[24]$_SDFF_PP0_/SI, ...
   PASS  slack        36 of 36 items passed, 561 s
   PASS  clocks       13 of 13 items passed, 1141 s
   SIGNOFF FAIL davos_ssd_eco (not signed off): 18 passed; failed: gatesim, equiv, rtl,
   structure, crossings, frozen, routing, power, ir, electrical, constrained, record

Gate simulation, equivalence, the RTL comparison, structure, crossings,
power and the drop could not run, each on the same cause (``the final
netlist's hold15468 is a HB4xp67_ASAP7_75t_R, which is in no library``).
``frozen`` fails because its start is the database itself, and ``record``
because the ECO configuration has no recorded row yet. The figures, against
the frozen database on the installed kit:

===========================  ======================  ======================
Figure                       Installed kit (r10)     Updated kit (r11)
===========================  ======================  ======================
Banned instances             not banned              248 HB4xp67_ASAP7_75t_R
                                                     (hold buffers)
Setup, func SS               +16.7 ps, 0 failing     +5.3 ps, 0 failing
Setup, func TT, FF           +182.7, +252.1 ps       +172.7, +242.4 ps
Hold, func FF                +7.5 ps, 0 failing      +5.6 ps, 0 failing
Hold, func SS, TT            +19.8, +13.2 ps         +20.2, +12.2 ps
Shift setup SS, hold FF      +1.66 ns, +7.5 ps       +1.65 ns, +5.6 ps
core_clk insertion, SS       mean 333.5 ps,          mean 337.1 ps,
                             none over 350 ps        none over 350 ps
Signal slew, SS              308.2 ps                323.6 ps (fails 320)
Capacitance                  no violation            no violation
Static drop                  1.33%, 1.53%            not run (banned cell)
Unconstrained endpoints      0                       293 (through the banned
                                                     cells)
===========================  ======================  ======================

Slack on the updated kit leaves out every path through the 248 banned
hold buffers, which have no Liberty there, so its hold figures are not a
bound on the ECO. The 248 cells are hold buffers of the closure stage,
whose hold repair did not apply the flow's don't-use list.

The ECO (``make eco``, eco/eco.tcl) replaces each banned instance by its
narrowest legal twin. The update leaves no drive of the HB delay cells, so
each ``HB4xp67_ASAP7_75t_R`` becomes a ``BUFx2_ASAP7_75t_R`` and the hold
repair adds back the delay that is lost. It then extracts with the updated
rules, trims the clock and repairs on the updated views. A trial of it on
the r09 development database ran to its route (0 banned cells there;
updated extraction 311.9 to 341.6 ps, mean 328.6, trimmed by 9 swaps to
mean 333.3 ps; setup -57.8 ps repaired to +19.3 ps by 14 resizes; hold
by new buffers). It has not run on the frozen database.
