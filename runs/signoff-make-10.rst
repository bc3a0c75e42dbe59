Clean sign-off of release 1.6
=============================

signoff-make-9 built synthesis, both levels and the ECO onto the late kit update in a clean clone
with an empty build folder, and ran ``make signoff`` there. signoff-make-10 ran ``make signoff``
again in the same clone after the fix below.

signoff-make-9
--------------

Commit c3ff4ae. Synthesis, the slice, the top and the ECO were built first, then ``make
signoff`` gave SIGNOFF PASS for the slice (29 passed) and the top (31 passed), and its own checks
of the frozen design passed but one:

.. code-block:: text

   clock arrivals SS: FAIL, 8 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +6.2 ps, u_slice_1 +6.1 ps, u_slice_2 +5.3 ps, u_slice_3 +6.1 ps, u_slice_4 -5.6 ps, u_slice_5 -5.5 ps, u_slice_6 -6.4 ps, u_slice_7 -6.5 ps
   clock arrivals FF: FAIL, 4 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +5.7 ps, u_slice_1 +5.7 ps, u_slice_2 +5.7 ps, u_slice_3 +6.4 ps

The slice ECO's sign-off then failed on one item:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 150 s
           fail slew/func/SS: 1 pins over; worst _41316_/Y 0.3202 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _41316_/Y 0.3202 ns (at most 0.32)

The slice ECO's round had met 320 ps on the flow's own extraction. The run was stopped during the
top ECO's sign-off. Commit a31fda0 makes the slice ECO repair slew to 304 ps, as the frozen
slice's power recovery does, and the clock arrival miss was probed on this build (frozen-trim-2).
The slice's and the top's figures of this run equal those of signoff-make-10 below, and so do the
figures that the chain table of the integration notes and the cell tables take from its layouts.

signoff-make-10
---------------

Commit a31fda0, which differs from c3ff4ae in the slice ECO's slew limit and in the tool notes.
It ran in signoff-make-9's clone and build folder, moved on to a31fda0. The slice ECO and with it
the top ECO were built again first (``make eco-synth eco-slice``, then ``make eco``, 40 minutes);
the synthesis, the slice and the top stayed as signoff-make-9 built them, since none of their
inputs had changed. ``make signoff`` took 108 minutes (6,500 s).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Configuration
     - Verdict
     - Note
   * - ``rtu_slice``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``rtu``
     - SIGNOFF PASS
     - 31 passed; not applicable: frozen, antenna, faults
   * - ``rtu_slice_eco``
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``rtu_eco``
     - SIGNOFF PASS
     - 32 passed; not applicable: antenna, faults

The ``record`` check of each configuration passed against ``runs/signoff.csv``. Its figures for
the slice, the top and both ECOs were written with ``--only ... --record`` runs on an earlier
build of commits 0165510 and 7563067, whose slice and top give the same figures as this build and
whose ECO, before the slice ECO's slew limit, gives figures within the check's 2%; the top's ``power_mw`` there was set to the unit's sum (the top's own 7.4165 mW and
eight slices at 57.5597 mW), because a top run with ``--only`` has no slice run to take the
slices' power from.

.. code-block:: text

   sign-off rtu_slice: PASS
   sign-off rtu: PASS
   sign-off rtu_slice_eco: PASS
   sign-off rtu_eco: PASS
   listed misses: none
   failed steps: clock-arrivals-signoff eco-clock-arrivals-signoff check-register-cut

Timing and layout
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slice
     - Top
     - Flat
   * - Setup at SS, func
     - +21.2 ps
     - +54.2 ps
     - +22.0 ps
   * - Hold, func
     - +11.8 ps (SS), +7.0 ps (FF)
     - +28.7 ps (SS), +9.0 ps (FF)
     - +23.2 ps (SS), +7.0 ps (FF)
   * - Setup at SS, shift
     - +4,396 ps
     -
     - +932.0 ps
   * - Static IR drop, worst rail
     - 0.62% (at most 0.8%)
     - 1.51% (at most 2.2%)
     -
   * - Placed cells
     - 43,591, with 1,040 spare and tie cells
     - 51,386, with 2,501
     - 400,114 for the unit
   * - DRC, routing
     - 0, no open or short
     - 0, no open or short
     -

The ECO onto the late kit update, on the same build:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slice ECO
     - Top ECO
     - Flat
   * - Setup at SS, func
     - +17.7 ps
     - +40.1 ps
     - +22.0 ps
   * - Hold, func
     - +10.9 ps (SS), +8.4 ps (FF)
     - +29.5 ps (SS), +10.4 ps (FF)
     - +23.7 ps (SS), +8.4 ps (FF)
   * - Static IR drop, worst rail
     - 0.62%
     - 1.52%
     -
   * - Placed cells
     - 44,358
     - 52,527
     - 407,391 for the unit
   * - Banned cells
     - 0 (2,104 in the frozen slice)
     - 0 (8,930 in the frozen top)
     -

Unit cell power at TT on the workload is 65.701 mW (7.286 mW of cells a slice, 7.417 mW the top's
own), 467.89 mW with the SRAMs, and 66.187 mW and 468.38 mW in the ECO. SLVT cells: 0. The node
latency is 12 cycles in every gate-level and RTL run, and the scan shift simulations pass through
every chain of both levels, 282 in the unit.

Clock arrivals
~~~~~~~~~~~~~~

Both clock arrival steps failed:

.. code-block:: text

   clock arrivals SS: FAIL, 8 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +6.2 ps, u_slice_1 +6.1 ps, u_slice_2 +5.3 ps, u_slice_3 +6.1 ps, u_slice_4 -5.6 ps, u_slice_5 -5.5 ps, u_slice_6 -6.4 ps, u_slice_7 -6.5 ps
   clock arrivals FF: FAIL, 4 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +5.7 ps, u_slice_1 +5.7 ps, u_slice_2 +5.7 ps, u_slice_3 +6.4 ps
   clock arrivals SS: FAIL, 6 of 8 slices differ from their top registers by more than 5 ps: u_slice_2 +5.1 ps, u_slice_3 +5.1 ps, u_slice_4 -6.5 ps, u_slice_5 -6.5 ps, u_slice_6 -5.2 ps, u_slice_7 -5.3 ps
   clock arrivals FF: FAIL, 4 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +5.3 ps, u_slice_1 +5.4 ps, u_slice_2 +7.0 ps, u_slice_3 +7.0 ps

The first two lines are the frozen design's, the last two the ECO's. frozen-trim-2 gives the
cause and the trims that were probed.

Register cut sweep
~~~~~~~~~~~~~~~~~~

``check-register-cut`` failed in 0 s: it runs the sweep on the bench that the top's sign-off
built, and the sweep wrote its logs to ``build/bench``, which nothing had made in the clean build.

.. code-block:: text

   /bin/bash: line 3: build/bench/register_cut_10.log: No such file or directory
   register cut: 3 of 3 periods failed

Commit 727fdf5 makes the folder. ``make check-register-cut`` then ran at that commit on the same
build and bench, and passed in 2 minutes:

.. code-block:: text

   read cut sweep at 10.0 ns: 114 steps, 26 reads made again, 6 acknowledged late from before the reset, closest sample of a read made again 15.625 ns after the earliest edge
   read cut sweep at 40.0 ns: 450 steps, 122 reads made again, 102 acknowledged late from before the reset, closest sample of a read made again 155.625 ns after the earliest edge
   read cut sweep at 13.1 ns: 148 steps, 36 reads made again, 15 acknowledged late from before the reset, closest sample of a read made again 34.325 ns after the earliest edge
   register cut: 0 of 3 periods failed

Function
~~~~~~~~

Bench, coverage and mutants passed at both levels. The workload gives 6,794 box tests per 1,000
cycles; ``span_spacing`` and ``span_counts`` give every judged span c + 1 cycles
(``bench_span_internal_extra`` and ``bench_span_leaf_extra`` 1).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Mutants, all and control
     - Lines and branches
   * - slice
     - 26 of 30, 17 of 20
     - 99.73% and 99.72%
   * - top
     - 26 of 30, 20 of 20
     - 99.49% and 99.24%

Slice survivors: 2, 6, 25 and 31, and control 95, 96 and 110. Top survivors: 0, 5, 15 and 23. The
ECO configurations give the same figures.

Own checks
~~~~~~~~~~

Every other own check of ``make signoff`` passed on the frozen design and on the ECO, and every
failing case failed as it must. ``make handoff`` and ``make check-unit-liberty`` ran on the same
build beside the sign-off steps (handoff-3).

Not run
~~~~~~~

``make check-unit-liberty-bad`` and the metal-only trial targets were not run on this build. No
second clean ``make signoff`` ran after commit 727fdf5.
