==============================================================================
Runs
==============================================================================

Each run that decided something is listed below, with the stage it reached
and its figures at SS (setup) and FF (hold). Slack and area come from the
flow's own reports at the stage reached, not from the sign-off command.
Each run has a record of its own in this folder.

=====  ========  =================  ========  =========  =========  ========  =====  ===========
Run    Commit    Stage reached      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)
=====  ========  =================  ========  =========  =========  ========  =====  ===========
r01    9300c0c   synthesis          n/a       n/a        n/a        n/a       n/a    9,557
r02    9300c0c   placement          -1.23     -1.23      n/a        n/a       n/a    10,329
r03    9300c0c   detailed route     +1.42     0          +9.61      0         0      11,677
r04    41616ca   clock tree         +0.95     0          +10.0      n/a       n/a    n/a
r05    1e12c69   final, GDS         -10.86    -85.78     -4.3       0         0      11,830
r05w   971210f   whole sign-off     -10.86    -85.78     -4.3       n/a       0      11,830
r07    c3799db   final, GDS         +14.7     0          +2.9       0         0      11,550
r08a   806ac33   ECO trial on r05   +12.8     n/a        +10.0      n/a       n/a    n/a
r08b   806ac33   ECO on r07, route  n/a       n/a        n/a        n/a       n/a    n/a
r08c   e3c574e   ECO, grid          n/a       n/a        n/a        n/a       n/a    n/a
r08    6129b65   ECO, GDS           +3.9      0          +5.5       0         0      11,589
r09    4866021   final, GDS         +6.65     0          +5.47      0         0      11,587
r09b   fd70791   closure, route     +14.3     0          +10.0      n/a       n/a    n/a
r09c   8534f8f   closure, route     +14.3     0          +10.0      n/a       n/a    n/a
r10a   8bbe87c   closure, repair    -16.14    -85.85     +0.69      n/a       n/a    n/a
r10    055c540   closure, GDS       +16.7     0          +7.5       n/a       1,209  11,593
r10c   78ecd48   closure, route     n/a       n/a        n/a        n/a       n/a    n/a
r11    78ecd48   frozen, new kit    +5.3      0          +5.6       n/a       0      11,593
r12a   a3f213c   ECO on r10, swap   n/a       n/a        n/a        n/a       n/a    n/a
r12    cafbb3d   ECO on r10, route  -22.7     -162.6     +7.3       n/a       0      11,590
r12b   fa2e13f   ECO last step      n/a       n/a        n/a        n/a       n/a    n/a
r13    cafbb3d   frozen, GDS        +23.1     0          +9.1       n/a       0      11,577
r13    cafbb3d   frozen, new kit    +8.0      0          +9.1       n/a       0      11,577
r13    cafbb3d   ECO, GDS           +8.3      0          +6.3       n/a       0      11,585
r13b   fa2e13f   ECO last step      n/a       n/a        n/a        n/a       n/a    n/a
r14a   2a53682   ECO on r13, route  n/a       n/a        n/a        n/a       n/a    n/a
r14    48e0384   ECO on r13, GDS    +11.6     0          +8.6       n/a       0      11,585
r14b   2a53682   ECO last step      +11.2     0          +7.9       n/a       0      n/a
r15a   2c0fc6d   synthesis          n/a       n/a        n/a        n/a       n/a    n/a
r15b   2a53682   placement          n/a       n/a        n/a        n/a       n/a    n/a
r15c   6184efe   final, GDS         +8.6      0          -0.5       n/a       n/a    11,609
r15    48e0384   frozen, GDS        +11.7     0          +7.2       n/a       0      11,622
r15    48e0384   frozen, new kit    -6.4      n/a        +7.9       n/a       0      11,622
r15    48e0384   ECO, GDS           +8.6      0          +9.6       n/a       0      11,628
r16    4f9a6cc   frozen, GDS        +11.6     0          +7.3       n/a       0      11,622
r16    4f9a6cc   ECO, GDS           +10.5     0          +8.8       n/a       0      11,628
r16b   35d8d0f   frozen, new kit    -6.4      -52.5      +8.1       n/a       0      11,622
r17a   fd64c69   ECO 2, GDS         -3.0      -3.0       +9.1       n/a       0      11,628
r17    35d8d0f   ECO 2, GDS         +13.9     0          +9.1       n/a       0      11,628
r18    74a2b84   frozen, GDS        +11.6     0          +7.3       n/a       0      11,622
r18    74a2b84   ECO, GDS           +10.5     0          +8.8       n/a       0      11,628
r18    74a2b84   ECO 2, GDS         +13.9     0          +9.1       n/a       0      11,628
r19    f3918b3   mutant draws       n/a       n/a        n/a        n/a       n/a    n/a
r20    15f7228   frozen, GDS        +10.4     0          +8.5       n/a       0      11,576
r20    15f7228   frozen, new kit    -2.3      -2.3       +7.8       n/a       0      11,576
r20    15f7228   ECO, GDS           +12.2     0          +9.3       n/a       0      11,583
=====  ========  =================  ========  =========  =========  ========  =====  ===========

r01 area is cells and macros of the synthesized netlist. r 03 slack, hold and
area are from global routing; its detailed route reached zero violations but
was stopped before its database was written. r05 slack and hold are the
sign-off command's (SS setup, FF hold in func), its DRC column is the
router's count; the sign-off DRC deck had not run. r07 and r08 slack and
hold are the sign-off command's, and their DRC column is the router's
count, with the sign-off DRC deck passing as well. Their areas are the
flow's final reports, before and after the ECO. r05w is the whole sign-off
run of the r05 database (its DRC column is the sign-off deck). r08a to r08c
are ECO attempts that failed or were stopped, described in the r08 record;
r08a slack and hold are the ECO repair's own, on r05's extraction.
r09 is the development build of the stage-owned flow; its slack and hold
are the flow's at global route, and its area the final report's. r09b,
r09c, r10a and r10c are closure attempts that failed or were stopped
(records r09 and r10); their slack and hold are the closure repair's own
on the extraction. r10 is the frozen database; its slack and hold are the
sign-off command's, its DRC column the router's own count (sign-off's
routing rules and DRC deck pass), and its area the closure's final report.
r11 is the frozen database timed on the updated kit, with sign-off's slack
(paths through the 248 banned cells, which have no Liberty there, are not
timed) and its routing-rule count.
r12a to r12b are the ECO on the r10 frozen database (record r12): r12a
stopped in its first swap, r12 is sign-off's reading of its routed
database, and r12b, its last step, was killed for want of memory. r13 is
release 1.0 (record r13): the frozen database, the same database timed on
the updated kit, and the ECO database, each with sign-off's slack and
routing-rule count, and the final report's area; r13b, the optional last
step on r13's ECO, was stopped in its route. r14a and r14 are the ECO that
routes only what it touched, on a copy of r13's build (record r14): r14a
was stopped in its route, r14 is sign-off's reading of its database, with
the final report's area, and r14b is sign-off's reading of the optional
last step run on it. r15 is one make signoff from an empty build folder
(record r15), with sign-off's slack and routing-rule count and the final
reports' areas; r15a and r15b were stopped early, and r15c's slack, hold
and area are the flow's final report, before the closure.
r16 is the frozen and kit-update ECO databases built again from an empty
build folder with the route of release 1.2 (record r16), and r17 is ECO 2
on r16's kit-update ECO database in the same build (record r17); both have
sign-off's slack and routing-rule count and the final reports' areas. r17a is
sign-off's reading of ECO 2's database before its last step (record r17).
r16b is r16's frozen database timed on the updated kit by the commands of
``make signoff-before`` (record r16), with sign-off's slack and
routing-rule count.
r18 is the three databases of release 1.2 from one make signoff in an empty
build folder (record r18), with sign-off's slack and routing-rule count and
the final reports' areas; its databases and netlists are byte for byte
r16's and r17's.
r19 is the sign-off command's mutant check at seeds 1 to 10 and the bench
cases that it asked for (record r19).
r20 is the new layout of the mended RTL from an empty build folder (record
r20), with sign-off's slack and routing-rule count and the final report's
area.
