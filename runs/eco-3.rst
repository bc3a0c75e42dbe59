Top ECO, second round on sign-off's parasitics
==============================================

Release 1.1's top ECO (``runs/eco-2.rst``) passed sign-off's setup check with +0.1 ps at SS and
missed the project's floor of +15 ps. It also failed one slew: 333.4 ps at
``u_node_broadcast.g_copy[0].second_record[103]$_DFF_P_/SI`` against 320 ps. The ECO's own
extraction had read +32.5 ps of setup and that pin's slew under its 272 ps target
(signoff-make-3, top-eco-signoff-5). A larger setup margin had been the first attempt (31.1 ps
in eco-2). This record covers the second attempt: finding the cause, and a second ECO round
at the top.

Diagnosis (eco-diag-1)
----------------------

The ECO's routed top (``build/eco/top/final.odb`` of the clean build of 233b0f4) was timed at
SS alone, in the flow's session, three ways:

=========================================================  ==========  ================
Reading                                                    Setup WNS   ``in_ready[0]``
=========================================================  ==========  ================
Flow's extraction (``extract_parasitics -for_timing``)     +32.5 ps    +46.7 ps
Flow's extraction, cut layers given sign-off's via         +32.5 ps    +46.7 ps
resistances (17.2 ohm on V1 to V3, down to 6.3 on V9)
Sign-off's ``parasitics/SS.spef`` read by ``read_spef``    -0.3 ps     -0.3 ps
Sign-off's own slack check (top-eco-signoff-5)             +0.1 ps     +0.1 ps
=========================================================  ==========  ================

The worst path runs from ``u_slice_0/leaf_valid`` through ten top cells to
``u_leaf_merge.g_column[0].u_merge.in_ready[0]``. Against sign-off's parasitics, the flow's
extraction makes the launch clock 21.8 ps earlier (280.3 against 302.0 ps), the data path
45.0 ps shorter (1,357.9 against 1,402.9 ps) and the capture clock 18.2 ps earlier. On that
path the nets' capacitance is 12% to 15% lower in the flow's extraction: 9.38 against 10.70 fF
at ``_36056_/Y``, 14.37 against 16.53 fF at ``rebuffer13643/Y``. The design as a whole has 7%
more capacitance in the flow's file (138.4 against 129.0 pF over the 51,297 common nets), and
1.2% less resistance. The two extractors therefore differ net by net, not by a common
factor, and the via resistance is not the cause. Neither a margin nor a scale on the flow's
extraction can follow such a difference.

Fix
---

``eco/top_round.tcl`` runs after the first round (``eco/top.tcl``, unchanged). ``make`` first
runs sign-off's parasitics check alone on the first round's layout
(``signoff run signoff/rtu_eco.toml -D eco_top=build/eco/top/round1 --only parasitics``,
about four minutes). The round then reads those SPEF files, one for each corner. It repairs
slew to 304 ps (the 320 ps limit less 5%) and setup at SS to the floor of 15 ps by sizing
alone, so that every net but the repair's own keeps sign-off's wires. It repairs hold at FF to
the floor of 5 ps, legalizes the changed cells, routes their nets again and fills. Its margins
are the floors, with nothing added, because sign-off's parasitics in the flow read 0.4 ps
worse than sign-off.

Trial (eco-round-1)
-------------------

The round was tried on the clean build's ECO layout, with the parasitics of top-eco-signoff-5.
Sign-off's parasitics, slack and electrical checks were then run on its result
(``--only parasitics,slack,electrical``, 16 minutes):

=================================  =====================  =====================
Figure                             Top ECO, 233b0f4       After the second round
=================================  =====================  =====================
Round's reading, setup at SS       -0.3 ps                +18.6 ps (before routing)
Round's reading, hold at FF        +12.7 ps               +15.6 ps
Round's slew misses at 304 ps      2                      0
Cells changed                                             59: 1 resized for slew with 2
                                                          buffers, 1 for setup, 51 resized
                                                          and 4 hold buffers by hold repair
Sign-off setup at SS               +0.1 ps                +43.9 ps
Sign-off hold at FF                +12.7 ps               +15.6 ps
Sign-off worst slew                333.4 ps (fails)       301.9 ps at ``output1472/A``
=================================  =====================  =====================

The electrical check failed only because the pending row of the slew was then still listed
with nothing under it. The row was removed.

The hold repair resized 51 cells, although the round's hold reading was +12.7 ps, over
the 5 ps margin. The repair printed that the clock tree had skew on purpose and repaired hold
again after the setup repair.

The round in the build (eco-3)
------------------------------

``make eco-top`` at commit ed0b974, in the clean build of 233b0f4 with the frozen layouts
unchanged, took 5 min 54 s. The first round gave the same figures as eco-2. The round's
figures matched the trial's: -0.3 ps before, +18.6 ps after the repair, 59 cells changed, no
router marker and no banned instance left. The flow's own extraction of the result reads
+32.6 ps of setup and +16.7 ps of hold. Sign-off's whole run of this layout is top-eco-record-5
(below).
