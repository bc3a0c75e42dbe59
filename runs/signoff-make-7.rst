Make signoff of release 1.4
===========================

signoff-make-7 is a clean ``make signoff`` of commit 0c5f844, release 1.4's build commit, in a new
clone with an empty build folder. It took 167 minutes. It rebuilt the four base layouts, held them
to release 1.3's record, applied the ECO design's patches, synthesized the patched RTL, ran the
metal-only fix on the rebuilt ECO top and judged all five configurations.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rtu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF FAIL rtu_eco_fix (not signed off): 31 passed; failed: record; not applicable: antenna, faults
   listed misses: none
   failed steps: signoff-eco-fix

Every other step passed: the builds (slice 253 s, top 795 s, ECO 947 s, ECO design 103 s), the
base identity check (8 of 8 layouts equal to release 1.3's), the project's checks on the frozen
design, the ECO and the ECO design, and every failing case, among them
``check-base-identity-bad`` and ``check-spares-unlisted-eco-fix``.

The ECO design failed ``record`` alone:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 467.09, recorded as 7.5666 (within 0.151)

The record came from a whole run of the ECO design in the integration build, whose sign-off
folder held no run of the slice ECO. That run's ``levels`` check failed for the same reason, and
its power counted the top's own cells alone, without the eight slices. The rest of its figures were
within the check's bounds here. ``--only power --record`` on this run's build renewed the power
figure to 467.086 mW, and the ECO design's configuration then ran whole again on the same build
(out folder ``build/signoff/rtu_eco_fix-2``):

.. code-block:: text

   SIGNOFF PASS rtu_eco_fix: 32 passed; not applicable: antenna, faults

So the ECO design's SIGNOFF PASS comes from a second whole run on signoff-make-7's build, not from
the clean run itself, which failed only on the record that this commit corrects.

Figures
-------

===============================  ==========  ==========  ==========  ==========  ==========
Figure                           Slice       Top         Slice ECO   Top ECO     ECO design
===============================  ==========  ==========  ==========  ==========  ==========
setup at SS                      +21.9 ps    +52.7 ps    +25.0 ps    +44.6 ps    +40.5 ps
hold at FF                       +5.7 ps     +12.8 ps    +5.1 ps     +11.9 ps    +11.9 ps
flat setup (func, SS)                        +22.6 ps                +25.0 ps    +25.0 ps
flat hold (func, FF)                         +5.7 ps                 +7.4 ps     +7.4 ps
IR drop                          0.62%       1.51%       0.62%       1.51%       1.51%
power at TT, workload            57.39 mW    466.6 mW    57.44 mW    467.1 mW    467.1 mW
DRC                              0           0           0           0           0
mutants, all draw                26 of 30    26 of 30    26 of 30    26 of 30    26 of 30
mutants, control draw            16 of 20    20 of 20    16 of 20    20 of 20    20 of 20
===============================  ==========  ==========  ==========  ==========  ==========

The slice ECO's hold of +5.1 ps is its worst over all corners (at SS); its FF hold is +7.4 ps. The
four base columns equal signoff-make-6's, as the base identity check shows they must. The ECO
design's frozen check found 0 cells added, removed, resized or moved and 33 nets rerouted, with
base layers, ports, pins, pin order and outline kept. Its equivalence check proved the fixed
layout's netlist equal to the patched RTL's synthesized netlist, and its rtl check the netlist
equal to the patched RTL. Its bench and gate-level runs passed on the patched bench, 24 of 24
gate-level items. Coverage of the patched RTL is 99.5% of lines and 99.2% of branches.

The project's checks on the ECO design:

.. code-block:: text

   flat timing func SS: PASS, setup 25.0 ps, hold 25.3 ps
   flat timing func FF: PASS, setup 329.6 ps, hold 7.4 ps
   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference -3.5 ps
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +3.7 ps
   power figures eco-fix: PASS, unit cell power 64.916 mW
   cells: PASS, 401149 placed cells within the corrected plan of 451500 with its 4% allowance (469560)
   scan chain gain: PASS, 1 flops gained, every chain at most 350 flops
   scan shift top: PASS, 282 chains

Hand-off
--------

``make handoff-frozen``, ``make handoff-eco`` and ``make handoff-fix`` on this build wrote the three
sets, 27 files each, in 68, 56 and 99 seconds, and ``make check-unit-liberty`` passed on each.
Every arc agrees with flat timing within 1.5 ps on the frozen set and 1.52 ps on the ECO and ECO
design sets:

.. code-block:: text

   handoff fix: PASS, 27 files in build/handoff/fix
   unit liberty view SS: late csr_ack             view  9252.16 ps, flat  9252.77 ps, difference  -0.61 ps (at most 5.0) ok, flat endpoint csr_ack
   unit liberty view SS: early csr_ack            view   353.44 ps, flat   353.30 ps, difference  +0.13 ps (at most 5.0) ok, flat endpoint csr_ack
   unit liberty view SS: PASS, 18 paths within 5.0 ps of flat timing

Local CI on a clean clone of 6a548b3 with an empty HOME passed 19 steps in 23 min 12 s, beside this
run. A first CI run of c0ab881 failed its new ECO design step, because the kit update that the ECO
design's corners read had not been built; 6a548b3 builds it in that step. Local CI on a clean clone
of efb624a, which renames the equivalence check's RTL folder variable, passed 19 steps in 15 min 4 s.
