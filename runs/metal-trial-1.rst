Metal-only trial on the release 1.2 ECO layouts
===============================================

A late functional fix must be possible without a new base-layer mask set. This run shows the method on
the routed ECO layouts of release 1.2 (the build of d0c9ca5, as signoff-make-5 judged it), one at each
level. Release 1.2 has no spare cells, so the change made here is one that needs none: the two inputs of a
commutative two-input gate are swapped, which keeps the function and moves only wires. The same script
takes spare names for the changes that release 1.3's spares are meant for, and those were tried on a
scratch copy (see below). The trial ships nothing.

Method
------

``make metal-trial-slice`` and ``make metal-trial-top`` run ``eco/metal_trial.tcl`` on a copy of the ECO's
``final.odb`` (``build/metal_trial/LEVEL/start.odb``), with the late kit update's Liberty, extraction rules
and layer RC, as the ECO itself uses. The script runs these steps.

1. It times the start on the ECO's own extracted wires at SS and FF.
2. It chooses the change's target near the spares that it uses, or near the core's centre where it uses none,
   nearest first and then by name, so that the choice repeats exactly. A swapped gate needs at least
   60 ps of setup slack and 15 ps of hold slack at both inputs. A rebuffered net or a gated pin needs the
   60 ps of setup slack only, because the added cells delay it and so help hold. Every net that changes
   must be a plain signal between standard cells (no port, macro, tie cell or clock pin, and not a clock
   net).
3. It reconnects the pins inside ``global_route -start_incremental``, destroys the wires of every net whose
   pins changed, and routes those nets by ``global_route -end_incremental`` and ``detailed_route``.
4. It stops if any cell, filler included, has changed its master, place or orientation, or has come or gone.
5. It writes ``final.odb``, ``final.def`` and ``final.v``, then extracts and times the result. The GDS is
   streamed by the flow's own scripts, and the top's with the ECO slice's GDS and abstract unchanged.

``METAL_TRIAL_CHANGES`` lists the changes in order. ``swap`` is the one used here. ``rebuffer`` takes the
two spare inverters named in ``METAL_TRIAL_INVERTERS`` and puts them between the chosen net's driver and all
its loads (one to four). ``gate`` takes the spare AND2 or OR2 named in ``METAL_TRIAL_GATE``, puts it ahead of
one load pin, and ties its other input to the output of the nearest spare tie cell (``spare_tie_*``) of its
non-controlling value (high for AND2, low for OR2). The starting build can be changed with
``METAL_TRIAL_SLICE_START`` and ``METAL_TRIAL_TOP_START``. For example::

    make metal-trial-slice METAL_TRIAL_CHANGES="rebuffer gate" \
      METAL_TRIAL_INVERTERS="spare_inv_core_003 spare_inv_core_004" METAL_TRIAL_GATE=spare_and2_core_010

The trial is judged by ``signoff/rtu_slice_trial.toml`` and ``signoff/rtu_trial.toml``. They are the ECO's
configurations with the same limits, but their ``[frozen]`` table starts from the ECO's ``final.def`` and
keeps ``base_layers``, ``pins`` and ``outline``. The trial folder, the start folder and, at the top, the
slice's folder are ``[vars]`` (``-D trial=``, ``-D start=``, ``-D slice=``), so that the same files can
judge a trial of release 1.3's build. ``make metal-trial-signoff-slice`` and ``make
metal-trial-signoff-top`` run the groups below, the top's under the lock that keeps top-level runs one at
a time.

Changes made
------------

=====  ==========================  ==================  ========================  ========================
Level  Gate                        Master              Nets on A and B           Setup and hold at A, B
=====  ==========================  ==================  ========================  ========================
Slice  ``_50687__eco_side``        OR2x2_ASAP7_75t_R   ``net2547``, ``_07030_``  202.7, 964.9 ps and
                                                                                 192.2, 53.9 ps
Top    ``_55091_``                 AND2x2_ASAP7_75t_R  ``net6816``, ``_29855_``  691.6, 887.8 ps and
                                                                                 164.6, 49.3 ps
=====  ==========================  ==================  ========================  ========================

At both levels the router laid exactly the two touched nets again, with no marker, and every cell
stayed in place (270,354 instances in the slice and 896,608 in the top, fill and taps included)::

    trial: 2 nets touched, 2 of them unrouted
    trial: 0 router markers
    trial: 270354 cells, every one with its master, place and orientation

Sign-off
--------

Each level was judged with ``--only frozen,equiv,timing,routing,drc,lvs``, each run with four cores on a
busy machine. The slice's run took 15.5 minutes and the top's 70 minutes (79 with the wait for the
lock), most of it the top's DRC deck. Both ended in SIGNOFF PARTIAL with every selected check passing::

    SIGNOFF PARTIAL rtu_slice_trial (not signed off): 13 passed; not run: lock, design, bench, ...
    SIGNOFF PARTIAL rtu_trial (not signed off): 13 passed; not run: lock, design, bench, ...

=================================  ======================  ======================
Check                              Slice trial             Top trial
=================================  ======================  ======================
frozen (base_layers, pins,         PASS, 0 cells added,    PASS, the same figures
outline)                           removed, resized or
                                   moved, 2 nets rerouted
equiv                              PASS                    PASS
corners, parasitics, slack,        PASS                    PASS
clocks, electrical, sdc,
constrained, exceptions
routing                            PASS, 0 violations      PASS, 0 violations
drc                                PASS, 0 violations      PASS, 0 violations
lvs                                PASS                    PASS
=================================  ======================  ======================

The trial leaves sign-off's slack where the ECO had it:

=====================  ===================  ===================  ===================  ===================
Figure                 Slice ECO            Slice trial          Top ECO              Top trial
                       (signoff-make-5)                          (signoff-make-5)
=====================  ===================  ===================  ===================  ===================
Setup at SS            +22.4 ps             +22.4 ps             +32.5 ps             +32.5 ps
Hold at FF             +5.4 ps              +5.4 ps              +9.1 ps              +9.1 ps
=====================  ===================  ===================  ===================  ===================

Note that sign-off's DRC deck runs on windows that it draws (40 of the slice's 196 and 402 of the top's
2,006), so it need not have covered the changed nets. The router's own check and sign-off's routing check
cover the whole die, and both found no violation.

The frozen table is seen to fail where the base layers differ: the slice trial judged against the frozen
slice (``-D start=build/slice --only frozen``), which the ECO replaced and refilled, fails with
``fail base_layers: 23207 changes``.

Spare changes on a scratch copy
-------------------------------

The ``rebuffer`` and ``gate`` changes need spares, which no release 1.2 layout holds. They were tried on a
scratch copy of the ECO slice in which a scratch script, not committed, had put five cells into filler
gaps near the core's centre and routed them, with the names that the spare plan uses (``spare_inv_core_000`` and ``spare_inv_core_001``,
INVx2; ``spare_and2_core_000``, AND2x2; ``spare_tie_lo_core_000`` and ``spare_tie_hi_core_001``, every
spare input on the low tie). The script then ran all three changes on that copy::

    trial: swapped A (net2547) and B (_07030_) of _50687__eco_side (OR2x2_ASAP7_75t_R), ...
    trial: rebuffered _07262_ (2 loads, setup slack 928.0 ps) through spare_inv_core_000 and spare_inv_core_001
    trial: spare_and2_core_000 put into net1959 ahead of _51174_/A1 (setup slack 163.8 ps), B tied to TIEHI
    trial: 9 nets touched, 5 of them unrouted
    trial: 0 router markers

Sign-off's frozen check against the scratch copy (base layers, pins and outline) and its equivalence
check both passed on the result. That copy is no base-layer match with the ECO, since its five cells
displaced fill, and its timing, routing and deck checks were not run.

Time taken
----------

=================================================  ==========  ==========
Step (wall time)                                    Slice       Top
=================================================  ==========  ==========
Reading and timing the start                        4.6 s       4.4 s
Reconnecting                                        0.7 s       0.9 s
Incremental global route                            0.4 s       0.7 s
Detailed route                                      1.5 s       2.9 s
Checking the cells                                  0.2 s       0.6 s
Writing database, DEF and netlist                   0.6 s       0.9 s
Extraction and timing                               2.4 s       4.1 s
Whole layout step                                   10.6 s      14.5 s
GDS                                                 41.9 s      86.4 s
Sign-off, the groups above                          15.5 min    70 min
=================================================  ==========  ==========

What held and what did not
--------------------------

Every cell and filler stayed in place, the router changed no wire but those of the touched nets, and the
trial passed every check that was run at both levels. What was not run: the bench, gate-level simulation,
power, IR drop, placement, grid and structure checks on the trial layouts, and any check of the spare
changes beyond frozen and equivalence, because no layout holds spares yet. The swap changes no function,
so equivalence cannot show that a real functional patch is the one intended. For such a patch, the
netlist synthesized from the changed RTL must become ``files.synth`` of the trial configuration.

The layout steps ran with four threads for the slice and two for the top. The script was changed twice
after these runs (a pin that timing cannot find by name is passed by, and the router's antenna option was
dropped, since the kit has no antenna rules). Run again, it wrote the same DEF and netlist at both levels.
