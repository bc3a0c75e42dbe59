Slice clock power on the release 1.2 core
=========================================

Release 1.2 raised the unit's cell power at TT on the workload from 64.30 to 65.56 mW, and after the
ECO from 64.73 to 66.04 mW, where the target is at most 66.02 mW (measure-6). Nearly all of it came
from the slice, whose cell power rose from 7.119 to 7.269 mW, and most of that was clock power (2.674
to 2.810 mW). This run traces the rise to the slice's clock tree and takes it back with a cap on the
tree's sink clusters. The slice's cell power falls to 6.985 mW, and to 7.034 mW after the ECO, whose
hold at FF stays 0.1 ps under its floor.

Release 1.1's layouts are gone, so its slice was built again from this branch's scripts on release
1.1's core (519 rows by 2,595 sites, ``build/power-trace/r11``), through the clock tree. Its placement
gives the same worst slack as release 1.1's (+77.1 ps), and release 1.2's clock tree step run again on
the seeded build gives release 1.2's tree exactly, so both flows are deterministic.

Method
------

Clock power is compared at the tree step first, on placement estimates at TT, with the activity of
sign-off's power run on release 1.2's slice (``build/power-trace/base_slice``) set on every pin, as
``checks/register_clock_power.tcl`` sets it. Each clock cell of the tree is put in one group by
what its output drives: branch buffers drive other clock cells, leaf buffers drive registers, and the
clock gates form their own group. On routed layouts the same activity and sign-off's TT parasitics give
power by net group, with each net's routed length. The scripts of this run stay in
``build/power-trace`` and are not part of the flow.

Cause
-----

Release 1.2's tree is larger than release 1.1's on the same scripts, with 75 more buffers, one more
level and 6% more wire:

.. code-block:: text

   release 1.1 core  [INFO CTS-0018]     Created 437 clock buffers.
   release 1.1 core  [INFO CTS-0901]  Latency 262.4 - 283.7 ps, skew 21.3 ps, largest slew at a register 46.0 ps, wire 18431 um
   release 1.2 core  [INFO CTS-0018]     Created 512 clock buffers.
   release 1.2 core  [INFO CTS-0901]  Latency 272.9 - 295.7 ps, skew 22.8 ps, largest slew at a register 45.1 ps, wire 19584 um

By group, the rise lies in the branch levels. The leaves cost the same in both trees, although
release 1.2 has 51 more of them with fewer registers each, because the registers' clock pins, which
carry most of their load, are the same. The branch buffers rose from 117 to 141, and the clock group
by 0.134 mW. That is the rise that measure-6 found after routing (0.136 mW).

======================  =================  =================  =================
Tree step, TT           Release 1.1 core   Release 1.2        Cap of 32
======================  =================  =================  =================
clock buffers           437                512                468
tree levels             5 to 6             5 to 7             4 to 6
tree wire               18,431 um          19,584 um          19,395 um
branch buffers          117, 1.217 mW      141, 1.354 mW      93, 1.094 mW
register leaves         320, 1.398 mW      371, 1.389 mW      375, 1.369 mW
registers a leaf        21.1               18.2               18.0
clock gates             327, 0.138 mW      327, 0.145 mW      327, 0.148 mW
clock group             2.754 mW           2.888 mW           2.611 mW
======================  =================  =================  =================

The registers are not spread wider on the smaller core: each lies 1.42 um from its eight nearest
neighbours on both cores, and the placements' bin densities differ by a few points. The signal wire
grew by 4.2% at the tree step (295.3 to 307.8 mm by half perimeter), nearly all of it on register outputs
(92.0 to 104.9 mm) and on nets over 50 um (1,144 nets and 84.6 mm to 1,361 and 98.3 mm), while the
logic's nets stayed at 120.0 mm. The registers' outputs switch rarely on the workload, and their
switching power is 0.069 mW in all, so the longer nets add little. The switching power that rose by
0.076 mW in measure-6 is mostly the clock's own.

The tree builder reports what bounds its leaves:

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 37.5 ps at the registers (the libraries' pace and -load_ratio; -max_slew sets another) and drive 64 pin(s) at most (the most that a leaf drives).

At that slew a leaf drives 16 to 21 registers (16 is the commonest fanout in both trees), far below
the cap of 64 that the builder plans its clusters with. Release 1.2's tree holds 79 buffers at its
fifth level that each drive 3 to 4 leaves or gates, a level of cluster drivers that splits the
planned clusters into leaves the slew allows.

Fix
---

``flow/slice/settings.tcl`` sets ``clock_sink_cluster`` to 32 (lines 137 to 140), and
``flow/slice/cts.tcl`` passes it to the tree builder as ``-sink_clustering_size`` (line 19). A
cluster then holds about two leaves. The tree has 468 buffers in four to six levels, 93 of them
branch buffers, and its clock group costs 0.277 mW less at the tree step. The mean register clock
arrival moves by -2.7 ps at SS and 0.0 ps at FF at the tree step, and by -3.7 and -0.4 ps after power
recovery.

Routed, the slice and its ECO were measured by sign-off with ``--only power,slack`` (runs
``build/power-trace/base_slice``, ``new_slice`` and ``new_eco_slice2``). Cell power is power less
macro power, as ``checks/power_figures.py`` takes it. The ECO's hold misses the floor, as the next
section tells.

=======================  ==============  ==============  ==============  ==============
Slice, TT, workload      Release 1.2     Cap of 32       Release 1.2     Cap of 32,
                                                         ECO             ECO
=======================  ==============  ==============  ==============  ==============
cell power               7.269 mW        6.985 mW        7.323 mW        7.034 mW
clock                    2.810 mW        2.531 mW                        2.557 mW
sequential               3.774 mW        3.768 mW                        3.772 mW
combinational            0.686 mW        0.686 mW                        0.705 mW
setup at SS              +20.3 ps        +25.2 ps        +22.4 ps        +24.4 ps
hold at FF               +5.3 ps         +5.7 ps         +5.4 ps         +4.9 ps
=======================  ==============  ==============  ==============  ==============

The release 1.2 figures of the ECO come from signoff-make-5 and measure-6. On the routed frozen slice the
branch buffers (fanout under six) fall from 87 nets and 0.676 mW to 55 nets and 0.392 mW, the leaves
stay at 1.99 mW, the clock's routed wire falls from 19,776 to 19,620 um and the signal wire from
355.0 to 349.5 mm.

The unit's figure is taken as measure-6 takes it, eight slices and the top. The top was not built
again with the new slice, so its release 1.2 figures stand in (7.407 mW frozen, 7.461 mW after the
ECO):

=================  ==============  ==============
Unit, TT           Frozen          ECO
=================  ==============  ==============
release 1.2        65.562 mW       66.042 mW
cap of 32          63.287 mW       63.733 mW
target                             66.02 mW
=================  ==============  ==============

ECO hold
--------

The ECO of the new slice misses the hold floor of 5 ps at FF by 0.1 ps, and this stays open. The
first ECO (``new_eco_slice``, hold margin 7.3 ps) passed sign-off's slack check with +24.4 ps of
setup and +4.2 ps of hold. The worst path is a scan input's shift link, whose input delay sign-off
takes from a reference register one corner at a time:

.. code-block:: text

   Startpoint: scan_in[26] (input port clocked by clk)
   Endpoint: u_tmax_update.tag[4]$_DFF_P_
                                        0.0042   slack (MET)

The flow read +7.4 ps there. By the rule that sets every repair margin, the floor plus what the flow
reads better than sign-off, the slice ECO's hold margin in ``eco/eco_steps.tcl`` (lines 75 to 78)
went to 8.2 ps. The second ECO (``new_eco_slice2``) read +8.3 ps in the flow and +4.9 ps at
sign-off, on another link:

.. code-block:: text

   Startpoint: scan_in[30] (input port clocked by clk)
   Endpoint: u_tmax_update.slot[4]$_DFF_P_
                                        0.0049   slack (MET)

The five worst hold paths at FF are all such links, into registers of ``u_tmax_update`` and others
that are clocked behind a clock gate and a leaf of their own. A third ECO at a margin of 8.6 ps
(``new_eco_slice3``) read +8.7 ps in the flow and the same +4.9 ps on the same path at sign-off, so a
larger margin does not reach it: the flow reads that link at least 3.8 ps better than sign-off, and
repairs it no further. The margin stays at 8.2 ps. The fix belongs to that link, in the scan input's
budget or its reference register, or in the clock of its gated registers, and was not tried. The
first two ECOs have the same power, within 0.001 mW.

Tries that failed
-----------------

All tries ran at the tree step on release 1.2's stitched database, unless the table says otherwise.
Hold buffers are those that the tree step inserts.

==================================  =======  =========  ======  ============  ======
Try                                 Buffers  Wire       Skew    Clock group   Hold
                                                                              buffers
==================================  =======  =========  ======  ============  ======
release 1.2 (skew 40 ps, cap 64)    512      19,584 um  22.8    2.888 mW      367
``-max_skew 65``                    512      19,584 um  22.8    same tree     372
``-sink_clustering_max_diameter``   524      19,993 um  29.0    not measured  496
30
cap of 20                           519      19,624 um  22.5    2.738 mW      551
cap of 24                           532      19,663 um  21.7    2.722 mW      405
cap of 32                           468      19,395 um  28.9    2.611 mW      412
release 1.1 core, cap of 64         437      18,431 um  21.3    2.754 mW      495
release 1.1 core, cap of 32         548      19,053 um  31.3    2.807 mW      544
seed 2, cap of 64                   486      20,146 um  21.9    2.754 mW
seed 2, cap of 32                   511      20,446 um  24.6    2.690 mW
seed 3, cap of 64                   457      19,486 um  20.0    2.927 mW
seed 3, cap of 32                   547      19,691 um  27.0    2.825 mW
==================================  =======  =========  ======  ============  ======

The tree builder's own hint (``A limit of about 65 ps leaves room``) was tried first. With a skew
limit of 65 ps it built the same tree and delayed it by 7.5 ps, so the skew limit does not set the
tree's size. A wider cluster span gave more buffers and more wire. Caps of 20 and 24 also saved
power, but less.

Seeds 2 and 3 are placements of release 1.2's core with ``global_placement -random_seed``, taken to
see whether the saving holds on other placements of the same core. It does, by 0.064 and 0.102 mW,
against 0.277 mW on the flow's placement. On release 1.1's core the cap costs 0.053 mW. The default
tree itself ranges from 2.754 to 2.927 mW over the three placements of release 1.2's core, so part
of release 1.2's rise was its placement's draw. The spare cells, which are placed ahead of the clock
tree, change the placement, so the slice's clock power must be measured again after they are added.

Checks and what was not checked
-------------------------------

Sign-off's layout, logic and clock groups passed on the frozen slice (``new_slice_layout``, with
``--only placement,macros,grid,routing,antenna,clocks,electrical,equiv,structure,record``): 43,227
placed cells, 62.6% placed, 350.6 mm of wire, no router violation, a clock skew of 35.0 ps and a
port skew of 16.9 ps, and the recorded figures within 2%. The build was made again from the committed
scripts, and its frozen ``final.def`` is the one measured here, byte for byte.

The whole sign-off of either slice was not run, so DRC, LVS, IR drop, the bench, gate-level
simulation and the ECO's other checks are not covered. The top was not built again with the new
slice views, so the top's own power, the unit's flat timing, clock arrivals and timing views are
release 1.2's or unmeasured. The slice's mean register clock arrival moved by -3.7 ps at SS and
-0.4 ps at FF in the frozen flow and by -3.0 and -0.2 ps in the ECO, which the top's tap balance
must take up.
