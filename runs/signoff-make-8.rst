Clean sign-off of release 1.5
=============================

signoff-make-8 builds both levels and the ECO onto the late kit update from the mended RTL, in a
clean clone with its own build folder, and runs ``make signoff`` on them. The layouts were built
first, at commit e83e8e9, with ``make build-slice build-top build-eco``. The clone was then moved
on to commit 52677bd, which changes only the testbench, its cases, the design file's run list,
the span goal check and the recorded bench figures, and ``make signoff`` ran there. Its build
steps passed in 0 to 30 s, because the stages follow the content of their inputs and none had
changed.

Verdicts
--------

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
     - SIGNOFF FAIL
     - 30 passed; failed: record alone
   * - ``rtu_slice_eco``
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``rtu_eco``
     - SIGNOFF PASS
     - 32 passed; not applicable: antenna, faults

The top failed ``record`` on one figure:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 336, recorded as 328 (within 0.02)

The register file's serving flag and its return add eight endpoints to the register crossing's
max-delay exceptions, 2.4% more than the recorded 328, and the record had been renewed for the
bench figures only. The figure was renewed with ``--only exceptions --record`` on the same build
for the top and the top ECO while the run went on, so the top ECO's whole run, which came later,
read it and passed. The top's configuration then ran whole again on the same build (``--out
build/signoff/rtu-2``): SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, faults.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Slice
     - Top
     - Flat
   * - Setup at SS, func
     - +24.1 ps
     - +47.2 ps
     - +23.4 ps
   * - Hold, func
     - +4.6 ps (SS), +7.0 ps (FF)
     - +35.0 ps (SS), +12.8 ps (FF)
     - +24.4 ps (SS), +7.1 ps (FF)
   * - Setup at SS, shift
     - +4,403 ps
     - +927.9 ps
     - +927.8 ps
   * - Static IR drop, VDD and VSS
     - 0.56% and 0.62% (at most 0.8%)
     - 1.51% and 1.50% (at most 2.2%)
     -
   * - Placed cells
     - 43,173, with 1,040 spare and tie cells
     - 47,777, with 2,501
     - 393,161 for the unit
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
     - +26.6 ps
     - +45.2 ps
     - +23.9 ps
   * - Hold, func
     - +3.2 ps (SS), +6.1 ps (FF)
     - +20.8 ps (SS), +12.2 ps (FF)
     - +12.2 ps (SS), +6.9 ps (FF)
   * - Static IR drop, VDD and VSS
     - 0.56% and 0.62%
     - 1.51% and 1.50%
     -
   * - Placed cells
     - 44,025
     - 48,925
     - 401,125 for the unit
   * - Banned cells
     - 0 (2,065 in the frozen slice)
     - 0 (6,205 in the frozen top)
     -

The slice's worst hold is +4.6 ps at SS, from ``tmax_value[11]`` to ``u_tmax_update.value[11]``,
an input path whose budget the top meets. Sign-off's floor is 0 after the 10 ps uncertainty.

The slice ECO's worst hold is +3.2 ps at SS, from ``bcast_node[84]`` to the slice input register.
Clock arrivals put every slice within 5 ps of its partner top registers: -3.5 ps at SS and +4.2 ps
at FF, and -4.5 and +4.8 ps in the ECO. Unit cell power at TT on the workload is 64.595 mW (57.405
mW a slice, 7.543 mW the top's own cells), 466.78 mW with the SRAMs, and 65.088 mW in the ECO. SLVT cells: 0. The node latency is 12 cycles in every
gate-level and RTL run, and the scan shift simulations pass through every chain of both levels.

Function
--------

Bench, coverage and mutants passed at both levels. The workload gives 6,662 box tests per 1,000
cycles and the span spacing case 257 cycles for internal children and 263 for leaf children.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Mutants, all and control
     - Lines and branches
   * - slice
     - 26 of 30, 16 of 20
     - 99.72% and 99.71%
   * - top
     - 27 of 30, 20 of 20
     - 99.48% and 99.22%

The ECO configurations give the same figures.

The slice's design file did not list ``span_spacing`` in this run. With it added after the run
(``+test=r1_sequence,span_spacing``), a run of the slice's function checks on the same RTL caught
17 of 20 control mutants, mutant 105 (``refs_pending`` set on the wrong branch) among them.

Own checks
----------

Every own check of ``make signoff`` passed on the frozen design and on the ECO, with the failing
cases failing as they must. ``check-span-goal`` failed on ``leaf_children`` alone and counted as
the listed miss ``check-span-goal:leaf_children``:

.. code-block:: text

   span_goal: PASS internal_children: all 6 spans of 256 rays take 257 cycles
   span_goal: FAIL leaf_children: 7 of 7 spans of 256 rays hold the lane longer than 257 cycles, at most 263 (...)
   listed misses: check-span-goal
   failed steps: signoff-top

The run ended with ``make`` exit 2 on ``signoff-top``. On the same build, ``make handoff`` wrote
both sets (27 files each), and ``make check-unit-liberty`` passed both: the unit's SS view lies
within 3.07 ps of flat timing in the frozen set and within 3.23 ps in the ECO set. The register
cut sweep, which joined ``make signoff`` after this run's commit, ran on this run's bench from the
later checkout (``make bench-register-cut REGISTER_CUT_BENCH=...``) and passed at 10, 40 and 13.1
ns (114, 450 and 148 steps).

Not run
-------

The register cut sweep was not a step of this run (see above). The slice's design file listed
``span_spacing`` only after this run, so its function checks here ran without that case. No second
clean ``make signoff`` ran after the record was renewed.
