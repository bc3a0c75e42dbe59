Top clock trees: trunk, H and the slices' own tree
===================================================

``clk`` is built by hand along the planned route, and the tree builder works
only below the taps. The root buffer stands 2 um inside the ``clk`` pin at the
middle of the north edge, and two repeaters take the trunk down the central
channel to the middle of the spine, where it splits. From the split an H runs
along the spine: one buffer at the middle of each half (x 150.1 and 450.2 um),
then one at each column's clock pins (x 75.1, 225.1, 375.2 and 525.2 um), which
drives the two slices that face each other across the spine. Every slice pin is
the same distance from the split. Two taps at the split carry the top's own
registers: one for the 7,045 registers on the free clock, one for the four
clock gates, behind which sit 1,261 registers. ``reg_clk`` has its own root at
its pin on the south edge. The tree builder then builds on the three tap nets
and on the four nets behind the clock gates.

==========================  ======  =========================================
Part                        Cells   Placed by
==========================  ======  =========================================
roots, channel, H, taps     12      the script (BUFx16f)
delay ahead of the taps     5       the balance steps (BUFx2)
trees below the taps        471     the tree builder
==========================  ======  =========================================

Balance against the slices
--------------------------

Every slice port is registered on both sides, so the slices' registers and the
top's must be clocked together. A slice register is clocked at the arrival at
its ``clk`` pin plus the slice's own tree, which its timing view gives as the
``min_clock_tree_path`` and ``max_clock_tree_path`` tables of the ``clk`` pin.
The script reads the mean of the two at the pin's slew (247 ps at SS and 141 ps
at FF on routed wires). It compares the mean arrivals of the three branches at
the slow corner until they lie within 12 ps. Each round it tries a delay buffer
at the split ahead of the branches more than 12 ps behind the latest, and ahead
of those more than 6 ps behind, and keeps the better try if it narrows the
spread. A BUFx2 at the split delays a branch by about 23 ps at SS, so a single
rule overshot one branch or left another behind. This is done on placement
estimates after the tree is built and again after the first global route,
because only the router knows the trunks' layers. In an earlier run the global
route's estimate of the offset matched extraction within 1 ps, where the
placement estimate was 7 ps off.

.. code-block:: text

   clock: before balancing, slices 532.2 ps, registers 469.0 ps, gates 491.1 ps
   clock: delay kept ahead of registers and gates, slices 530.2 ps, registers 498.5 ps, gates 522.4 ps
   clock: delay ahead of registers and gates would leave slices 530.1 ps, registers 521.1 ps, gates 545.6 ps
   clock: delay kept ahead of registers, slices 530.1 ps, registers 521.5 ps, gates 522.7 ps
   clock: 3 delay buffers added
   ...
   clock: before balancing, slices 505.1 ps, registers 488.3 ps, gates 493.9 ps   (global route)
   clock: delay ahead of registers would leave slices 505.1 ps, registers 511.0 ps, gates 494.0 ps
   clock: delay kept ahead of registers and gates, slices 505.2 ps, registers 510.8 ps, gates 517.3 ps
   clock: 2 delay buffers added

Arrivals on extracted wires of the routed top, against the mean arrival at the
top's own registers (509.6 ps at SS, 283.8 ps at FF):

=========  ==========  ==========  ==========  ==========
Slice      SS pin      SS offset   FF pin      FF offset
=========  ==========  ==========  ==========  ==========
u_slice_0  253.0 ps    -9.2 ps     153.0 ps    +10.5 ps
u_slice_1  253.0 ps    -9.3 ps     152.9 ps    +10.4 ps
u_slice_2  250.6 ps    -12.1 ps    150.9 ps    +8.2 ps
u_slice_3  250.6 ps    -12.1 ps    150.9 ps    +8.2 ps
u_slice_4  251.5 ps    -11.2 ps    151.8 ps    +9.2 ps
u_slice_5  251.4 ps    -11.2 ps    151.8 ps    +9.1 ps
u_slice_6  251.2 ps    -11.5 ps    151.6 ps    +8.9 ps
u_slice_7  251.2 ps    -11.5 ps    151.6 ps    +8.9 ps
=========  ==========  ==========  ==========  ==========

The offset is the slice's registers (pin plus own tree) less the top's mean.
The slices stand about 11 ps earlier than the top at SS and 9 ps later at FF,
because the trunk to their pins is mostly wire and their own tree, like the
top's, is mostly cells.

===============================  =============  =============
Routed, mean (earliest, latest)  SS             FF
===============================  =============  =============
top registers on the free clock  508.9 (501.2,  283.0 (275.5,
                                 513.7) ps      287.2) ps
top registers behind the gates   513.2 (498.3,  288.6 (276.0,
                                 524.4) ps      297.4) ps
``reg_clk`` registers            206.9 (183.0,  113.3 (99.6,
                                 222.5) ps      121.9) ps
largest slew at a register       38.8 ps        21.9 ps
===============================  =============  =============

Clock gates and the register front end
--------------------------------------

The first explicit tree hung the clock gates on the register tap. The tree
builder built the nets behind the gates as trees of their own, 175 to 188 ps
deep, and did not balance them against the rest, so the 1,261 gated registers
came about 180 ps late:

.. code-block:: text

   [WARNING CTS-0928] By the timer the registers of clk lie 285.5 ps apart, over all ways and edges, derates included.
   [INFO RSZ-0032] Inserted 9844 hold buffers.

With the gates on a tap of their own, balanced like the slices, the two sets of
registers are clocked within 6 ps of each other on average. The gates themselves are
clocked about 200 ps before the registers that launch their enables, which
those paths can afford (worst setup slack at sign-off +61 ps, on an input path).

The register front end is fenced into the south end of the central channel,
and the tree builder left the 27 ``reg_clk`` buffers outside the fence, at the
south margin and under the spine, up to 140 um from their registers. In one run
the largest slew at a ``reg_clk`` register was 115.4 ps at SS. The script now takes
the tree into the fence's group and puts each buffer in the middle of its
loads, the leaves first, before legalizing:

==========================  ==============  ==============
``reg_clk`` at SS           Outside fence   Inside fence
==========================  ==============  ==============
mean insertion              227.1 ps        201.6 ps
skew reported by the tree   61.9 ps         (38 ps earliest to latest)
largest slew at a register  115.4 ps        35.6 ps
==========================  ==============  ==============

Against the tree builder alone
------------------------------

Run from the ``clk`` pin with a 30 ps skew bound on an earlier stitched design
of the same netlist, the tree builder balanced the slices by their timing views
too, with 316 buffers in up to 13 levels. The hand-built trunk reaches about the
same insertion.
What it adds is the planned route down the central channel and along the spine,
and a balance that is measured, adjusted and printed at both corners.

======================================  ===============  ===============
At the clock tree step                  Tree builder     Hand trunk
======================================  ===============  ===============
top registers, mean at SS               535.6 ps         521.7 ps
slice registers less the top's, SS      -15 ps           +8 ps
slice registers less the top's, FF      +1 ps            +21 ps
the same, routed after the rebalance    (not routed)     -11, +9 ps
clock buffers                           324              488 (routed)
======================================  ===============  ===============

On placement estimates the tree builder's own balance looked better, and only
the rebalance on the global route brought the hand trunk to the same spread
between the corners.

Repair and hold
---------------

The constraints are read again with ``::clock_tree_built`` set, so the port
budgets count from the built tree, and setup and hold are repaired at SS and
FF with a 5 ps hold margin. Of the 4,547 hold buffers that repair leaves, most
stand between input ports (``node_rsp_data``, ``ray_in_*``, ``tmax_*``) and
their first registers,
because every input has a minimum delay of 0 from the mean clock arrival and 5%
of on-chip variation on about 500 ps of insertion asks for 50 to 80 ps at SS.

==========================  ============  ============
Figure                      Stitched      Clock tree
==========================  ============  ============
worst setup slack           +67.7 ps      +31.2 ps
worst hold slack            (ideal)       +7.4 ps
top cells                   43,260        48,293
top cell area with taps     6,566 um2     7,070 um2
==========================  ============  ============

Slack after the tree is on placement estimates with both corners loaded.
