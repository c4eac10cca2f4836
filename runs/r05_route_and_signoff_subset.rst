==============================================================================
r05 Route, GDS and a first sign-off subset
==============================================================================

The clock-tree database of r04 was routed and finished to GDS with
``make final`` at commit 1e12c69 (flow unchanged since 41616ca), 8 threads.
Detailed routing took 64 minutes and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   === route: 3849 s
   === final: 208 s
   Design area 11830 um^2 65% utilization.

The sign-off command then ran on the final database with every layout,
timing and logic check that needs no long proof or deck
(``--only lock,placement,macros,grid,routing,antenna,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,structure,crossings``,
out folder build/signoff/r04). Eleven checks passed, antenna was N/A (the
kit has no antenna rules), and four failed:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.010857 ns, ingress_stage/update_source[82] to
                 watch/state_memory macro wdata_in[39]; 21 of 17598 endpoints miss
                 hold/func/FF: -0.004275 ns, scan_in[7] to ingress_stage/.../SI
                 hold/shift/SS: -0.26227 ns, epoch/tick_sync.d to tick_sync.first_stage
   FAIL  clocks  slew/func/TT: 79.624 ps (at most 60), ingress_stage/key_source[107]/CLK
   FAIL  electrical  slew/func/SS: place4277/A 0.3248 ns (at most 0.32)
   FAIL  crossings   reset: ts_reset_sync.first_stage feeds scan_lockup_3_0 and
                     ts_reset_sync.q

Causes, as read from the reports:

- Setup misses by 11 ps on 21 endpoints of the ring-write path into the watch
  state macro, where hold buffers sit on the same data path.
- The shift-mode hold miss is the tick crossing: in shift both clocks are
  timed together, and the ts_clk tree (55 ps) is 280 ps earlier than the
  core_clk tree. The shift constraints need the same bound on this crossing
  as the functional ones, or the ts_clk tree needs the core insertion.
- The crossing failure comes from scan stitching, which put the first stage
  of the ts reset synchronizer in the middle of a chain, so that stage feeds
  the lockup latch as well as the second stage. Synchronizer first stages
  must stay out of the chains.
- The clock slew and the one electrical slew are single pins left by the
  repair.

The project's own checks on the final database:

.. code-block:: text

   core_aspect                 1.5015            pass
   pin_sides, macros, keepouts, routing_layers   pass
   slvt_share_pct              0.59              pass (at most 28)
   scan_chains                 8 chains, longest 1,037 flops   pass
   scan_shift                  8 chains, 8289 flops, 1101 cycles   pass
   core_clk_insertion          283.0 to 388.9 ps, mean 336.2 ps, 1851 sinks over 350   FAIL

Not run here: design, bench, coverage and mutants (passed at 86309b4 on the
same RTL), equivalence, RTL comparison, the frozen and record checks; power,
static IR drop, DRC, LVS and gate simulation were started on the same
database afterwards and are not recorded in this file.
