Whole sign-off of both levels by make signoff
=============================================

``make signoff`` ran once from commit fdffc96, on the databases that the machine had rebuilt
from committed files, with the bench's bound on the t-max wait. It took 55 minutes with the
sign-off command on every core: 16.5 minutes for the slice, 33 minutes for the top, and about
two minutes for the project's checks.

.. code-block:: text

   SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, faults
   flat timing: PASS
   cells: FAIL, 454788 placed cells exceed the planned ceilings' sum of 446000
   failed steps: check-cells

Every figure that the record check compares equals the one that slice-signoff-5 and
top-signoff-4 wrote. The top's mutants now catch 18 of 20 in control logic, against 17 before
the bench change. The placed-cell total is the one failing step, so the design is not signed
off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, SS
     - +28.1 ps
     - +81.7 ps
   * - hold slack, FF
     - +5.4 ps
     - +4.7 ps
   * - static IR drop
     - 0.62%
     - 1.90%
   * - lines and branches covered
     - 99.7%, 99.7%
     - 99.5%, 99.2%
   * - mutants caught, all and control
     - 27 of 30, 14 of 20
     - 27 of 30, 18 of 20
   * - flat timing, setup at SS and hold at FF
     - +27.6 ps, +4.7 ps
     -
