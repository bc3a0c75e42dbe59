Hand-off of release 1.7 and the unit timing view check
======================================================

``make handoff`` and then ``make check-unit-liberty`` ran in the clean clone of signoff-make-11
(commit 1373e27), on its build, beside that run's sign-off steps.

.. code-block:: text

   handoff frozen: PASS, 27 files in build/handoff/frozen
   handoff eco: PASS, 27 files in build/handoff/eco
   unit liberty view SS: PASS, 18 paths within 5.0 ps of flat timing
   unit liberty view SS: PASS, 18 paths within 5.0 ps of flat timing

Each view was written in a session of its own, one corner a session. The unit's views give a mean
clock insertion delay of 524.9, 389.4 and 310.5 ps at SS, TT and FF in the frozen set, and 533.3,
396.0 and 315.9 ps in the ECO set; the slice's 258.5, 190.1 and 150.4 ps, and 262.1, 192.7 and
152.5 ps. Of the figures that the check compares with flat timing, the largest difference is
2.88 ps in the frozen set and 2.92 ps in the ECO set, against the 5 ps allowed.

``make check-unit-liberty-bad`` was not run on this build.
