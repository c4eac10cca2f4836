==============================================================================
r01 Trial synthesis and the choice of sketch depth
==============================================================================

The first full synthesis counted the cells at the planned depth and at the
next one, to choose ``SKETCH_DEPTH`` nearest the planned 48,000 cells. Both
runs used the flow's synthesis script (LVT mapping for 943 ps, scan-ready
flops, clock gates kept) on the same RTL, commit 9300c0c, with the depth
changed in a scratch copy of the top for D = 5.

The cell counts from the synthesis statistics are listed below.

=====  ======  ========  ==========================  =======================
D      Cells   Macros    Cell and macro area (um2)    Distance from 48,000
=====  ======  ========  ==========================  =======================
4      45,070  12        9,557                        2,930 under
5      53,814  14        11,324                       5,814 over
=====  ======  ========  ==========================  =======================

The largest units at D = 4 are listed below (area in um2, cells and macros).

==================  =========  ==========
Unit                Instances  Area each
==================  =========  ==========
watch_table         1          1,219
ring_node           1          668
sketch_row          4          541
filter_bank         4          479
ingress             1          471
report_fifo         1          471
pair hash_unit      4          431 to 441
source hash_unit    4          179 to 241
==================  =========  ==========

D = 4 comes nearer the plan and keeps the twelve macros of the
requirements, so the specification fixes D at 4. The floorplan keeps its
single stack of four banks per column. The sign-off size check read 45,058
cells in the synthesized netlist (``signoff run --only size``), within the
limit.

Not checked here: the D = 5 netlist was not placed, and its timing was not
read.
