Clean sign-off of release 1.7
=============================

Commit 1373e27 was cloned afresh into an empty folder, and its ``build`` link was pointed at the
build folder of signoff-make-10. In that folder, at commit fb45823, ``make build/top/final.gds``
had run the new clock trim and the top's round (frozen-trim-3), and ``make eco`` had built the top
ECO again from the trimmed top. Synthesis, the slice, the slice ECO and the top up to power
recovery are signoff-make-10's, since none of their inputs changed. ``make signoff`` then took
110 minutes (6,615 s over 42 steps). It built no database again. ``build-eco`` wrote the two ECO
GDS files and pictures again from the same DEF files, because their inputs were newer in the clone.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rtu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_eco: 32 passed; not applicable: antenna, faults
   listed misses: none
   failed steps: none

The ``record`` check of each configuration passed against ``runs/signoff.csv``, which was not
renewed. Its slack figures allow 2% of the period (25 ps), and the top's setup moved from +54.2
to +55.3 ps and its hold at FF from +9.0 to +4.7 ps.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Slice
     - Top
     - Top ECO
     - Flat, frozen and ECO
   * - Setup at SS, func
     - +21.2 ps
     - +55.3 ps
     - +40.8 ps
     - +22.0 and +22.0 ps
   * - Hold at FF, func
     - +7.0 ps
     - +4.7 ps
     - +10.7 ps
     - +4.8 and +8.4 ps
   * - Static IR drop, worst rail
     - 0.62%
     - 1.51%
     - 1.52%
     -
   * - Placed cells
     - 43,591 (44,358 in the ECO)
     - 51,386
     - 52,521
     - 400,114 and 407,385 for the unit

The slice ECO reads +17.7 ps of setup and +10.9 and +8.4 ps of hold at SS and FF. Unit cell power
at TT on the workload is 65.691 mW (467.88 mW with the SRAMs) and 66.178 mW (468.37 mW) in the
ECO. Router violations and DRC markers are 0 at every configuration.

The frozen top's worst hold path runs from ``scan_in[1]`` to ``u_ray_port.spare_data[248]`` on
column 0. Its capture clock comes through ``clk_register_tap_0`` (BUFx4_L after the trim) at
353.1 ps, and the input's budget counts from a register on column 1 at 306.1 ps.

Clock arrivals
--------------

.. code-block:: text

   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference -3.3 ps
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +2.9 ps
   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference -3.5 ps
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +2.7 ps

The first two lines are the frozen design's, the last two the ECO's.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Design
     - SS, slices 0 to 7
     - FF, slices 0 to 7
   * - frozen, release 1.6
     - +6.2 +6.1 +5.3 +6.1 -5.6 -5.5 -6.4 -6.5
     - +5.7 +5.7 +5.7 +6.4, the rest within 5
   * - frozen, release 1.7
     - -1.7 -1.9 +0.4 +0.4 -2.8 -2.8 -3.2 -3.3
     - +2.0 +1.8 +2.9 +2.9 +0.4 +0.4 +0.4 +0.3
   * - ECO, release 1.7
     - -1.7 -1.7 -0.9 -0.9 -1.8 -1.9 -3.4 -3.5
     - +2.2 +2.2 +2.5 +2.5 +2.7 +2.6 +1.0 +0.9

The ECO's trim started from the trimmed top at 3.9 ps and ended at 2.7 ps in its own reading, in
939 s over four rounds.

Function and own checks
-----------------------

Bench, coverage and mutants passed at both levels: mutants 26 of 30 at both, control mutants 17 of
20 in the slice and 20 of 20 in the top, lines and branches 99.73% and 99.72% in the slice and
99.49% and 99.24% in the top. Slice survivors are 2, 6, 25 and 31 and control 95, 96 and 110, top
survivors 0, 5, 15 and 23. They were not analysed. The register cut sweep passed:

.. code-block:: text

   read cut sweep at 10.0 ns: 114 steps, 26 reads made again, 6 acknowledged late from before the reset, closest sample of a read made again 15.625 ns after the earliest edge
   read cut sweep at 40.0 ns: 450 steps, 122 reads made again, 102 acknowledged late from before the reset, closest sample of a read made again 155.625 ns after the earliest edge
   read cut sweep at 13.1 ns: 148 steps, 36 reads made again, 15 acknowledged late from before the reset, closest sample of a read made again 34.325 ns after the earliest edge
   register cut: 0 of 3 periods failed

Every other own check passed on the frozen design and on the ECO, and every failing case failed as
it must. ``make handoff`` and ``make check-unit-liberty`` ran on the same build beside the sign-off
steps (handoff-4).

Not run
-------

``make check-unit-liberty-bad``, ``make clock-arrivals-bad`` and the metal-only trial targets were
not run on this build.
