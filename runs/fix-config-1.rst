ECO design configuration and hand-off on a stand-in
===================================================

fix-config-1 tries the ECO design's sign-off configuration (``signoff/rtu_eco_fix.toml``) and its
hand-off set (``make handoff-fix``, ``make check-unit-liberty-fix``) before the patched top exists.
The stand-in layout is metal-trial-2's top, a metal-only change on release 1.3's ECO top with two
spare inverters and a spare AND2 taken into use, copied from the integration build of 3840e98. Its
ECO top and slice ECO equal release 1.3's by the base identity record (base-identity-1). The
design file of the ECO design and its patched RTL were taken from their work in progress, so the
RTL and the layout differ by the new register bit, and the checks that compare them were left out.

Sign-off
--------

.. code-block:: text

   signoff run signoff/rtu_eco_fix.toml -j 4 -D fix_top=build/metal_trial/top \
     -D fix_synth=build/eco/synth/rtu.v --only design,equiv,frozen,levels,macros,rebuilt,timing \
     --out build/signoff/rtu_eco_fix_standin

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  slack        42 of 42 items passed, 264 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL rtu_eco_fix (not signed off): 14 passed; not run: lock, bench, coverage, mutants,
   gatesim, size, rtl, structure, crossings, placement, grid, routing, antenna, power, ir, drc, lvs,
   goals, faults, record

The frozen check kept ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` against
the ECO top's DEF with 0 changes each (0 cells added, removed, resized or moved, 9 nets rerouted).
``levels`` took the slice ECO's verdict from its sign-off run of release 1.3, whose design file
names ``rtl/`` while the ECO design's names the patched copy. Setup at SS was +44.6 ps and hold at
FF +11.9 ps, those of the top ECO in signoff-make-6. The trial's sign-off of release 1.3 had run
routing, DRC and LVS on the same layout, so they were not repeated.

Hand-off
--------

``make handoff-fix HANDOFF_TOP_fix=build/metal_trial/top`` first stopped twice, as it must: the
trial's folder has no GDS record (``gds.sha does not exist``), and a record naming the ECO top's
DEF did not match (``final.gds was not streamed from build/metal_trial/top/final.def``). With a
record written by hand for the trial's DEF and GDS, it wrote the set in 49 s (25 files, then 27
once each level's DEF was added). Against release 1.3's ECO set (handoff-4), the unit's LEF, the
constraints and every slice view (GDS, netlist, LEF, Liberty and SPEF at each corner) were equal
byte for byte, and the unit's GDS, netlist, Liberty and SPEF differed. The slice's DEF is the
slice ECO's, which release 1.3's sets did not hold.

``make check-unit-liberty-fix`` passed with every arc within 1.52 ps of flat timing, as the ECO
set did, and ``make check-unit-liberty-bad UNIT_CHECK_HANDOFF=fix`` failed the scaled hold arc of
``ray_in_valid`` by -195.09 ps, as it must:

.. code-block:: text

   unit liberty view SS: late csr_ack             view  9252.16 ps, flat  9252.77 ps, difference  -0.61 ps (at most 5.0) ok, flat endpoint csr_ack
   unit liberty view SS: PASS, 18 paths within 5.0 ps of flat timing

Not run: the whole configuration, which needs the patched top, its netlist and the patched bench.
The record check will need the ECO design's figures in ``runs/signoff.csv`` from its first whole
run (``--record``).
