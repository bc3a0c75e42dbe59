Metal-only trial with spare cells
=================================

metal-trial-2 takes spare cells into use on the ECO layouts of release 1.3, at both levels, by the
method of metal-trial-1 (``eco/metal_trial.tcl``). The layouts are those of the integration build of
3840e98 (integration-1), which signoff-make-6 rebuilt byte for byte. The trial ships nothing.

Changes
-------

Each level got two function-preserving changes, in one metal-only step on a copy of the routed ECO
database:

- A net rebuffered through two spare inverters, from its driver through both to all its loads.
- A spare two-input gate put ahead of one load pin, its other input tied to a spare tie cell of the
  gate's non-controlling value. The slice's spare tie cells are all low (it has no ``dffr``), so the
  slice takes an OR2 and the top an AND2.

.. code-block:: text

   make metal-trial-slice METAL_TRIAL_CHANGES="rebuffer gate" \
     METAL_TRIAL_INVERTERS="spare_inv_core_032 spare_inv_core_033" METAL_TRIAL_GATE=spare_or2_core_010
   make metal-trial-top METAL_TRIAL_CHANGES="rebuffer gate" \
     METAL_TRIAL_INVERTERS="spare_inv_spine_058 spare_inv_spine_081" METAL_TRIAL_GATE=spare_and2_spine_018

The spares were chosen as the nearest pair of spare inverters to the core's centre, with the
nearest spare gate. The script then chose the nets near them:

.. code-block:: text

   trial: rebuffered _08619_ (2 loads, setup slack 1025.2 ps) through spare_inv_core_032 and spare_inv_core_033
   trial: spare_or2_core_010 put into _09223_ ahead of _54048_/A (setup slack 980.7 ps), B tied to TIELO
   trial: rebuffered _34076_ (2 loads, setup slack 651.7 ps) through spare_inv_spine_058 and spare_inv_spine_081
   trial: spare_and2_spine_018 put into net6819 ahead of _55089_/A (setup slack 449.8 ps), B tied to TIEHI

At each level 9 nets were touched, 6 of them new or left without wires, and the router laid them with
no marker. Every cell kept its master, place and orientation (269,166 in the slice and 889,946 in the
top, fill included).

The first try stopped: the script disconnected the input of a spare inverter, which the flow keeps
``dont_touch``. The script now releases a spare that it takes into use, and lifts a tie net's
``dont_touch`` only while a pin joins or leaves it. The second slice try stopped because the slice
has no high spare tie, and took the OR2 in place of the AND2.

Sign-off
--------

``signoff/rtu_slice_trial.toml`` and ``signoff/rtu_trial.toml`` judged each result with ``--only
frozen,equiv,timing,routing,drc,lvs``, ``frozen`` keeping ``base_layers``, ``pins`` and ``outline``
against the ECO's ``final.def``. Both ended in SIGNOFF PARTIAL with all 13 selected checks passing:

.. code-block:: text

   SIGNOFF PARTIAL rtu_slice_trial (not signed off): 13 passed; not run: lock, design, bench, ...
   SIGNOFF PARTIAL rtu_trial (not signed off): 13 passed; not run: lock, design, bench, ...

=====================  =======================  =======================
Figure                 Slice trial              Top trial
=====================  =======================  =======================
frozen                 PASS; 0 cells added,     PASS; 0 cells added,
                       removed, resized or      removed, resized or
                       moved; 2 nets rerouted   moved; 9 nets rerouted
equiv, lvs             PASS                     PASS
routing, drc           PASS, 0 violations       PASS, 0 violations
setup at SS            +25.0 ps                 +44.6 ps
hold at FF             +7.4 ps                  +11.9 ps
=====================  =======================  =======================

The slice's worst hold, +5.1 ps, lies at SS, as on the slice ECO itself. The trial's timing is that
of the ECO it starts from, because each change sits on a path with hundreds of picoseconds to spare.

Time
----

=========================================  ===========  ===========
Step                                       Slice        Top
=========================================  ===========  ===========
metal-only step (read, change, route,      9 s          13 s
check, write, time)
GDS                                        37 s         86 s
sign-off of the selected groups            16.2 min     41.7 min
                                           (4 cores)    (8 cores)
=========================================  ===========  ===========

The sign-off runs shared the machine with signoff-make-6. Most of the top's time is the DRC deck.

Not run: the bench, gate-level simulation, power, IR drop, placement and grid checks on the trial
layouts. Equivalence shows the function kept, which is what a function-preserving trial needs. A
real fix must give the configurations the netlist synthesized from the changed RTL. The script's own
base-layer guard was not shown failing on a bad input; sign-off's frozen check was (metal-trial-1).
