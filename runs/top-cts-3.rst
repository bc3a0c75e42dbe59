Top clock trees: clock gates on the column taps
===============================================

The top's clock gates now hang on the tap of the column nearest to them, beside
the free registers, and no longer on a tap of their own at the middle of the
west half of the H. The tree builder builds the trees behind the 79 gates
first, then the trees below the four column taps, which count the delay behind
each gate. The registers behind the gates are then clocked with the free
registers and the slices at SS and FF, and the routed top needs 5,195 hold
buffers instead of 10,141.

Cause
-----

The present RTL gates many more banks than release 1.0, for which the gate tap
was laid out (top-cts-2). The top now has 79 clock gates with 4,435 registers
behind them. Before this change the tree builder built every net in one pass,
the gate tap's tree ahead of the trees behind the gates, so it could not count
them. The gates' clock pins were reached within 26 ps of each other, but from a
gate's clock pin to its registers took 65 to 171 ps at SS. Banks of about 32
registers were the shortest, and the 259 to 484 registers behind the gates of
``node_broadcast`` and of the node response the longest. Trim buffers only add
delay, so a gated branch that is late cannot be trimmed. The build of commit
80ac636 gave at the tree step:

.. code-block:: text

   clock: cts after balancing, slow/fast slices 514.6/309.5 ps, registers_0 515.0/309.4 ps, ... gates 529.2/326.6 ps
   clock: slow gates     4435 sinks, mean  529.2 ps, earliest  463.4 ps, latest  580.0 ps, largest slew  37.6 ps
   clock: fast gates     4435 sinks, mean  326.6 ps, earliest  280.7 ps, latest  363.3 ps, largest slew  25.2 ps

Fix
---

* Every clock gate goes to the tap of the column nearest to it, as the
  registers do (12, 32, 30 and 5 gates on columns 0 to 3). The gate tap is
  gone, and so is the ``gates`` branch of the balance step.
* The tree builder runs twice. The first run builds the trees behind the gates.
  The second builds the trees on the column taps and on ``reg_clk``. It keeps
  the first run's trees and counts their delay, so it drives the gates with
  deep trees from higher up than the registers. It reports the gates reached up
  to 183 ps before the last register of a column (CTS-0927).
* Each column's branch, gated registers included, is then balanced against the
  slices by its trim buffers, as before. The tree reports give the registers
  behind the gates of each branch on a line of their own.

The tree step and the routed top now give:

.. code-block:: text

   clock: cts after balancing, slow/fast slices 513.1/308.6 ps, registers_0 511.4/309.2 ps, registers_1 517.5/304.3 ps, registers_2 515.1/306.5 ps, registers_3 521.7/297.8 ps
   clock: slow registers_1 1980 sinks behind gates, mean  517.9 ps, earliest  503.4 ps, latest  529.4 ps
   clock: fast registers_1 1980 sinks behind gates, mean  304.3 ps, earliest  293.3 ps, latest  316.6 ps
   cts: worst slack 37.6 ps, total negative slack 0.0 ps, worst hold slack 3.6 ps
   clock: cts 700 clock buffers, 3941 hold buffers
   route: worst slack 37.3 ps, total negative slack 0.0 ps, worst hold slack 5.5 ps

Results
-------

Before is the build of commit 80ac636, and after is this run (top-cts-3 at the
tree step and top-route-4 routed). Both come from the same placement. Routed
figures are on extracted wires (route.log). Hold buffers by class were counted
with ``checks/hold_buffers.tcl`` on the routed database. The registers behind
the gates are given by their mean, earliest and latest clock arrival. An offset
is that mean less the mean of the slices' registers.

==============================================  =================  =================
Figure                                          Before             After
==============================================  =================  =================
gated registers at SS, tree step                463.4-580.0 ps     502.8-529.4 ps
gated registers at FF, tree step                280.7-363.3 ps     293.3-316.6 ps
gated offset at SS / FF, tree step              +14.6 / +17.1 ps   +3.5 / -3.1 ps
gated registers at SS, routed                   428.9-532.5 ps     472.1-496.5 ps
gated registers at FF, routed                   256.2-330.2 ps     274.8-295.2 ps
gated offset at SS / FF, routed                 +2.2 / +8.6 ps     +1.5 / -3.7 ps
insertion delay at SS / FF, routed              485.2 / 292.1 ps   487.3 / 285.1 ps
clock buffers after the tree step               635                700
hold buffers after the tree's repair            8,683              3,941
worst setup / hold after the tree's repair      +18.0 / +3.8 ps    +37.6 / +3.6 ps
worst setup / hold, repaired global route       +44.2 / +10.6 ps   +34.7 / +1.6 ps
worst setup / hold, routed                      +51.8 / +8.9 ps    +37.3 / +5.5 ps
top cell area with taps, routed                 7,436 um2          6,936 um2
global route overflow, router markers           0, 0               0, 0
==============================================  =================  =================

======================================  ========  ========
Hold buffers, routed                    Before    After
======================================  ========  ========
unit input ports                        6,688     4,131
slice pins to the top                   1,031     77
other paths inside the top              2,163     702
scan shift links                        216       284
other classes                           43        1
total                                   10,141    5,195
======================================  ========  ========

After the tree's repair the 3,941 hold buffers are 3,825 on unit input ports,
51 on scan links and 65 on other paths. The classes before the tree's repair
were not counted on the old build.

Attempts
--------

A skew limit of 15 ps on the second run of the tree builder, in place of 30 ps,
left the trees' skew as it was (14.6, 26.6 and 21.4 ps on columns 0 to 2). It
gave 3,677 hold buffers at the tree step, but setup fell to +32.0 ps and hold to
+0.6 ps, so it was dropped. ``repair_clock_tree`` with a 15 ps limit after the
second run changed no clock cell and was dropped too.

What is open
------------

* Within a column the registers now spread over more than before, because the
  gates and the free registers share one tree. At the tree step the tree
  builder gives the column trees a skew of 14.6, 26.5 and 22.8 ps on columns 0
  to 2, and all the top's registers lie between 502.8 and 529.4 ps at SS,
  where each branch lay within 3 to 6 ps before.
* Column 3, with 586 registers, is left +8.6 ps at SS and -10.9 ps at FF from
  the slices at the tree step, the widest split between the corners. On the
  global route it is balanced to +5.6 and -5.0 ps.
* The worst setup path now runs between ``ray_convert``'s division stages,
  +37.3 ps routed, where a port path to ``ray_port`` gave +51.8 ps before. The
  worst hold endpoints are the ``reg_clk`` input ports of the register front
  end at +5.5 ps. ``reg_clk``'s tree, now built in the second run, has a mean
  insertion delay of 151 ps at SS against 134 ps before, which was not looked
  into.
* Hold buffers on scan links rose from 216 to 284, routed. Which links they
  stand on was not looked into.
* Sign-off timing, flat timing across the levels, the GDS and the ECO were not
  run on this layout. The README and the integration notes still give earlier
  figures.
