Top clock trees: taps at the columns, balanced at both corners
================================================================

``clk`` now runs from its root at the north pin down the central channel with
one repeater, along the spine in an H to a node at each column, and from each
column node to the clock pins of the column's two slices. The top's own
registers take their clock from the same column nodes, through a tap at the
column nearest to each register, and the four clock gates through a tap at the
middle of their half of the H. Below each tap, trim buffers set the branch's
delay, and the tree builder builds the tree of LVT buffers. The branches are
balanced against the slices at SS and FF, at the clock tree step and again on
the first global route.

Cause
-----

In release 1.0 the top's registers hung on two taps at the middle of the
spine, and only the slices' clock ran through the H. Arrivals on a global
route of that build's clock tree (commit f46af27) split the path to slice 0 and
to the free registers as follows:

=============================================  =========  =========  =====
Part                                           SS         FF         Ratio
=============================================  =========  =========  =====
root to the middle of the spine                134.3 ps   79.2 ps    1.70
H, middle of the spine to the slice's pin      123.4 ps   76.8 ps    1.61
slice's own tree, from its timing view         247.7 ps   141.6 ps   1.75
three BUFx2 ahead of the register tap          92.2 ps    44.1 ps    2.09
register tap and its tree                      279.2 ps   157.7 ps   1.77
=============================================  =========  =========  =====

The H is mostly wire, whose delay is the same at both corners, while the
trees and the BUFx2 delay buffers are mostly cells. Balanced at SS alone, the
slices' registers stood 2.5 to 3.7 ps before the top's at SS and 13.9 to 15.1
ps after them at FF in that build (top-cts-1 recorded -9 to -12 ps and +8 to
+10 ps on an earlier one).

Attempts
--------

Repeating the trunk and the H every 40 um (25 trunk buffers) made them mostly
cells, but each BUFx16f stage then took about 33 ps at SS for 40 um. The
slices' clock pins came 402 ps after the root at SS, against 281 ps, and the
top's insertion delay rose from 532 to 660 ps at the tree step. The swing
between the corners only fell from 20 to 16 ps, because the six trim buffers
that the registers then needed at the split drove almost no wire, and such a
buffer is 1.9 times slower at SS than at FF. The step was dropped.

Any delay that only one branch has must follow the corners as the other
branch does. With the taps at the column nodes, the trunk and the H are common
to the slices and the top, and what differs is the slice's own tree against
the tap, its trim buffers and its tree. A first run with the tree builder's RVT
buffers still left the slices 3.4 to 5.8 ps early at SS and 5.7 to 7.5 ps late
at FF, routed, because the tree below a tap was 1.97 times slower at SS than
at FF. Built of LVT buffers, the trees follow the corners as the slice's tree
does.

Fix
---

* The register taps sit at the column nodes, and each register goes to the
  column nearest to it (3,080, 1,471, 1,950 and 544 registers). The gate tap
  sits at the middle of the west half, one level higher, because the trees
  behind the gates are deeper.
* A trim buffer ahead of a tap adds about 20 ps. The balance step adds whole
  trim buffers to close the gap to the slices, then chooses the drive (BUFx3 to
  BUFx24) and flavour (RVT or LVT) of each trim buffer and of the tap, one cell
  at a time, to bring the branch nearest the slices at both corners. An LVT
  buffer is about 1.75 times slower at SS than at FF and an RVT one about 1.9
  times, so the mix sets the corners apart. One change moves a branch mostly
  by 1 to 3 ps. No BUFx2 is used.
* The trees below the taps, ``reg_clk``'s included, are built of LVT buffers.
* One repeater in the central channel, not two, saves 13 ps at SS on the way to
  the slices' clock pins, which set the top's insertion delay.

The balance at the tree step and on the global route:

.. code-block:: text

   clock: cts registers_0 with 4 trim buffers, +0.5 ps at SS and -1.9 ps at FF from the slices
   clock: cts gates with 3 trim buffers, +0.8 ps at SS and -0.2 ps at FF from the slices
   clock: cts slow insertion delay 522.1 ps, slices 0 to 7 from the top's registers +0.9 +0.8 +0.4 +0.4 -1.2 -1.2 -1.4 -1.6 ps
   clock: cts fast insertion delay 314.0 ps, slices 0 to 7 from the top's registers +1.8 +1.7 +1.4 +1.4 +0.4 +0.4 +0.2 +0.1 ps
   clock: cts 329 clock buffers, 4384 hold buffers
   clock: clk_delay_route registers_2 with 3 trim buffers, -6.9 ps at SS and -2.1 ps at FF from the slices
   clock: clk_delay_route registers_2 with 4 trim buffers, -0.9 ps at SS and +0.8 ps at FF from the slices
   clock: clk_delay_route slow insertion delay 492.1 ps, slices 0 to 7 from the top's registers +1.6 +1.6 +1.7 +1.6 -2.0 -1.9 -2.8 -2.9 ps
   clock: clk_delay_route fast insertion delay 292.8 ps, slices 0 to 7 from the top's registers +1.9 +1.8 +1.6 +1.6 -0.8 -0.7 -1.5 -1.5 ps

Results
-------

Routed figures are on extracted wires (route.log). Before is release 1.0's
build of commit f46af27, after is this run (top-cts-2 at the tree step and
top-route-3 routed), both from the same placement, which the rebuild
reproduced byte for byte. The run table gives the area with the taps' 142
um2. An offset is the slice's registers (clock pin plus own tree) less the
mean of the top's registers.

=========  ===========  ===========  ===========  ===========
Slice      SS before    SS after     FF before    FF after
=========  ===========  ===========  ===========  ===========
u_slice_0  -2.5 ps      +2.0 ps      +15.1 ps     +2.4 ps
u_slice_1  -2.6 ps      +1.9 ps      +15.1 ps     +2.4 ps
u_slice_2  -3.6 ps      +1.2 ps      +14.0 ps     +1.5 ps
u_slice_3  -3.7 ps      +1.1 ps      +13.9 ps     +1.5 ps
u_slice_4  -3.0 ps      -0.7 ps      +14.9 ps     +0.5 ps
u_slice_5  -3.0 ps      -0.7 ps      +14.8 ps     +0.5 ps
u_slice_6  -3.5 ps      -1.2 ps      +14.3 ps     -0.1 ps
u_slice_7  -3.5 ps      -1.1 ps      +14.3 ps     +0.0 ps
=========  ===========  ===========  ===========  ===========

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
insertion delay at SS, routed               504.4 ps         484.9 ps
insertion delay at FF, routed               279.8 ps         287.6 ps
slices' clock pins at SS, routed            253.2-254.4 ps   236.1-239.0 ps
clock buffers (trunk, taps, trim, trees)    324              329
of which delay or trim buffers              5 BUFx2          20
hold buffers after the tree's repair        6,218            4,384
worst setup / hold after the tree's repair  +24.7 / +5.2 ps  +44.8 / +7.3 ps
worst setup / hold, repaired global route   +32.7 / +6.0 ps  +22.7 / +9.6 ps
hold buffers, routed                        7,509            6,637
worst setup / hold, routed                  +50.3 / +8.9 ps  +35.9 / +10.0 ps
cells other than fill, routed               56,182           55,317
top cell area without taps, routed          7,114 um2        7,042 um2
global route overflow, router markers       0, 0             0, 0
==========================================  ===============  ===============

The insertion delay at FF rose by 8 ps because the top's registers now meet the
slices at FF as well. At SS it fell by 20 ps, 13 ps of them from the channel.
It cannot fall much further while the slices set it: their clock pins are
reached after 236 to 239 ps and their own tree adds 248 ps. The worst setup
path runs between ``ray_convert``'s division stages, as before.

Sign-off timing
---------------

top-timing-1 ran the sign-off command's timing groups on this layout
(``--only corners,parasitics,slack,clocks,electrical``, 16 minutes on four
cores, most of it in ``clocks``). All five passed. The last two lines below
are items of its report:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 242 s
   PASS  clocks       16 of 16 items passed, 980 s
   figures: period_ns=1.25 setup_slack_ns=0.051333 hold_slack_ns=0.009381
   port_skew/func/SS/clk: 0.016388 ns (at most 0.0625), u_node_arbiter.response_node[203]$_DFF_P_/CLK at 0.5095, mean 0.4931; 0 of 1409 port registers over
   slew/func/TT: 30.884 ps (at most 60), u_leaf_merge.g_column[1].u_merge.spare_data[6]$_DFFE_PP_/CLK; 0 of 8435 pins over

Setup at SS is +51.3 ps, on the division path named above, and hold at FF
+9.4 ps, against +56.3 ps and +9.7 ps for release 1.0 in top-signoff-5.

What is open
------------

* The hold repair on the global route inserts 2,253 buffers, against 1,100
  before, and its worst endpoint is a scan input. Registers in different
  columns now share their clock only up to the H, so a path between columns
  loses about 100 ps of common clock path. Which of the 6,637 hold buffers
  stand on such paths was not counted.
* The full sign-off, flat timing across the levels, the GDS and the ECO were
  not run on this layout. The README and the integration notes still give
  release 1.0's figures.
* A first start of top-timing-1 ended after 3 minutes with no verdict and no
  report, while other runs were using half of the machine's memory. The cause
  was not found, and the second start completed.
* The rebuild from the floorplan to the routed top took 3.6 minutes on four
  threads, most of it in the balance step's trials of drives.
