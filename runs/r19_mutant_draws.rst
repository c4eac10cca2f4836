==============================================================================
r19 Mutant draws at ten other seeds, and the bench cases that they asked for
==============================================================================

r19 is the sign-off command's mutant check on the release 1.1 RTL at seeds 1
to 10 (``signoff run signoff/davos_ssd.toml --only mutants -j 4 --seed N``),
played with the bench of release 1.2 and again with the bench cases added
after it (commits 1b33db4 to f3918b3). The draw at each seed is the same
before and after: the design and the draw were not changed.

Draws
==============================================================================

The mutants caught at each seed, out of 30 over all modules and 20 in
control logic, are listed below. Each run passed its bars before and after.

=====  ====================  ====================
Seed   All, before, after    Control, before, after
=====  ====================  ====================
1      29, 29                19, 19
2      29, 29                20, 20
3      29, 29                20, 20
4      29, 30                19, 20
5      27, 27                20, 20
6      26, 28                17, 20
7      27, 27                20, 20
8      27, 28                19, 19
9      26, 27                18, 19
10     27, 29                18, 19
=====  ====================  ====================

Survivors that the ports or the ring can show
==============================================================================

Of the 35 survivors of the ten draws, 15 can change what the ports or the
ring show. They are listed below with the bench run that now catches them.

=====  ===  ===========================================  =====================
Seed   No.  Mutant                                       Caught by
=====  ===  ===========================================  =====================
4      18   pair seed 3, active bit 15 held at 0         seeds
4      108  the older watch entry taken beside a match   ring
            of the newer
5      5    epoch tick count bit 14 held at 0 in its     not caught
            increment
6      14   source seed 3 bit 18 forced to 1 at a load   seeds
6      17   bank 3 forwarded word bit 46 held at 1       seeds
6      93   bank 0 read clear held at 0                  seeds
6      97   bank 1 write enable held at 1                core_reset
6      102  newer valid held at 1 in the older entry's   ring
            hit
8      27   command hit write enable held at 1           ring
9      14   sketch row 2 valid flops kept through reset  core_reset
9      102  the ring node's output last flag loses its   core_reset
            reset
10     2    command data clock gate test input held at   ring
            1
10     6    bank 3 older forwarded word bit 6 held at 0  not caught
10     21   sketch row 1 read clear held at 0            seeds
10     99   command tag compare held at 0                ring
=====  ===  ===========================================  =====================

Two stay uncaught, as listed misses:

- Seed 5, mutant 5 needs an epoch of more than 16,384 ticks (about 110,600
  cycles). A case that catches it at cycle 113,446 was written but not
  committed: it takes the bench past its cap of 80,000 cycles, which is a
  context line of ECO 2's model patch, and it adds about 110,000 cycles to
  every gate simulation.
- Seed 10, mutant 6 is one bit of one bank's older forwarded word. A case
  for every bit of both forwarding entries would take about 3,500 cycles
  and the bench has 1,726 left under its cap.

Survivors that the ports and the ring cannot show
==============================================================================

The other 20 change nothing that the ports or the ring show, for the
reasons listed below, read from the RTL and the specification.

- A constant flip of a hash bit (seed 1 No. 21, seed 3 No. 4, seed 7 No. 2
  and 21, seed 8 No. 6, seed 9 No. 3, 16 and 21), or of a sketch lane bit
  (seed 2 No. 30, seed 5 No. 17, seed 6 No. 5). Every access to that bank
  or row takes the same flip, and its valid flops clear at reset and at
  each epoch, so positions are only reordered. No filter or sketch content
  is readable on the ring.
- A write of the same word (seed 1 No. 91): the extra write happens only
  when the bit is already set.
- A count used only when the pair is not new (seed 5 No. 22, seed 8 No.
  17): the minimum is used only for a new pair.
- The reset value of the tick toggle inverted (seed 6 No. 3): the toggle
  inverts at every edge from the first ``ts_clk`` reset on, so the ticks are
  the same.
- An extra read or capture (seed 8 No. 111, seed 9 No. 100): the value
  used is still captured at the same edge.
- A write strobe without its stage valid (seed 7 No. 16): the register
  select already needs a framed, valid header, and the upstream block drives
  last low while valid is low (the interface specification, section 5).
- The head loader step without its reset (seed 10 No. 92): the stale step
  runs out within 3 of the at least 4 reset edges.

Bench
==============================================================================

The new stimulus is in the case generator, with expectations from the
model; the seeds, ring and core_reset cases were generated again and come
to 78,274 bench cycles (76,149 before). No bench run was added, since a new
run would change context lines of ECO 2's model patch. ``signoff run
signoff/davos_ssd.toml --only bench,coverage -j 4`` passes (bench 14 of
14, coverage 100% of lines and branches), and ``signoff run
signoff/davos_ssd_eco2.toml --only bench,mutants -j 4`` passes on ECO 2's
patched copy (bench 15 of 15, mutants 30 of 30 and 20 of 20), whose patches
all apply unchanged and whose cases the patched model generates again byte
for byte.

The function checks that play the bench were then run with the new cases on
r16's frozen and kit-update ECO databases and r17's ECO 2 database, whose
stages are those of release 1.2 (run r19b, commit f3918b3, ``-j 4``):

.. code-block:: text

   davos_ssd       bench 14 of 14, coverage 3 of 3, gatesim 20 of 20, mutants 2 of 2
   davos_ssd_eco   gatesim 20 of 20
   davos_ssd_eco2  bench 15 of 15, coverage 3 of 3, gatesim 22 of 22, mutants 2 of 2, faults 4 of 4

CI (``.ci/run`` in a clean clone of commit 8d59842 with these cases merged,
empty HOME, beside r18's route): 10 passed, 0 failed in 822 s. The commits
since differ from it in README.rst and runs/ only.
