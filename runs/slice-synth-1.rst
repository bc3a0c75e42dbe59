Slice outline from the first synthesis
======================================

The first synthesis of the full slice RTL sets the outline. Synthesis mapped
into RVT and LVT at the slow corner, with every register kept. It gave 44,955
cells, 10,644 of them registers, and 10,867 um2 of area, with the clock met by
23 ps in its own estimate of the layout. The eight SRAMs take 4,128 um2 of
that by their Liberty area, so the cells take 6,739 um2. The SRAM outlines
from their LEF take 4,254 um2 (four 16.72 x 21.6 um ray banks and four
16.72 x 42.0 um list banks). At the specification's 56% utilization the core
needs (6,739 + 4,254) / 0.56 = 19,630 um2, a square of 140.1 um. The
floorplan uses 519 rows of 0.27 um and 2,595 sites of 0.054 um, so the core is
140.13 um each way and the utilization is 55.98%. The die equals the core.

The macro columns are 127.2 um tall and stand flush with the south, west and
east edges, which leaves a 12.9 um strip of rows above them along the pin
edge. The plan's 130 um square rested on 5,200 um2 of cells and is too small
for the cells that the RTL now has.

=========================  ============  ===============
Figure                     Plan          First synthesis
=========================  ============  ===============
cells                      26,000        44,955
cell area                  5,200 um2     6,739 um2
registers                  about 9,500   10,644
slice outline              130 um        140.13 um
=========================  ============  ===============

Later syntheses of the growing RTL gave 43,530 to 43,749 cells, within 3% of
this one, so the outline stands.

The top, synthesized with ``rtu_slice`` as a black box, has 35,173 cells and
8,435 registers (5,045 um2), against a plan of 15,000 cells. Eight slices and
the top come to about 384,000 cells at ``LANES`` = 1, against the 223,000 that
the requirements aim at, so ``LANES`` stays at 1 and the gap has to come from
the RTL.
