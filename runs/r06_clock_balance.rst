==============================================================================
r06 Clock tree balance study at the clock-tree stage
==============================================================================

The clock tree of r04 and r05 missed the insertion window, so its structure
was read on a copy of the r04 placed database (3_place.odb, commit 41616ca),
with the ORFS clock-tree step and 4 threads.

Cause, as read from the tree: the tree builder puts the 86 clock gates and
the 24 register-file clock pins on a separate macro tree and pads each branch
up to the slowest with whole BUFx24 delay buffers of 25 to 35 ps, balancing
each gated subtree on its average arrival. The slowest branch is the
descriptor gate, one ICGx1 driving 288 ingress flops along the whole west
edge, 120 ps below the gate. One sink (``key_source[29]``) hung on a leaf
120 um away.

Fix, now in the flow (flow/clock_balance.tcl, called from the post-CTS hook
before the repair): the register-file clock pins are taken off the tree and
each gets its own BUFx24 at the depth of the register leaves; sinks more than
60 um from their leaf move to a nearer leaf behind the same gate; the tree
builder's delay buffers are removed; gates of the latest sinks are lifted
one level; and pads are inserted from the root down, each measured, to a
ceiling of 345 ps.

The figures on the same placement, placement parasitics at SS, are listed
below.

=======================  ===================  ==================
Figure                   Tree of r04          Balanced tree
=======================  ===================  ==================
core_clk insertion       301.9 to 399.8 ps    327.0 to 345.0 ps
core_clk mean            356.8 ps             338.9 ps
Skew                     97.8 ps              18.0 ps
Sinks over 350 ps        5,437                0
Setup WNS after repair   -2.6 ps              +3.4 ps
Hold WNS after repair    +7.9 ps              +7.0 ps
Hold buffers             11,506               9,474
=======================  ===================  ==================

Open: with global-route parasitics the balanced tree reads 335.5 to 368.0
ps, mean 350.4 ps, so routing adds about 12 to 23 ps and the ceiling must
leave room for it, or the pads be trimmed on routed parasitics. The balance
has not yet been routed; the r05 figures in the README come from the tree
before it.
