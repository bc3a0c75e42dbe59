Hand-off of release 1.6 and the unit timing view check
======================================================

``make handoff`` and then ``make check-unit-liberty`` ran in the clean build of signoff-make-10
(commit a31fda0), beside that run's sign-off steps, on the frozen layouts and the ECO that the run
signed off. The two took 149 s together, with four threads a session.

.. code-block:: text

   handoff frozen: PASS, 27 files in build/handoff/frozen
   handoff eco: PASS, 27 files in build/handoff/eco
   unit liberty view SS: PASS, 18 paths within 5.0 ps of flat timing
   unit liberty view SS: PASS, 18 paths within 5.0 ps of flat timing

Each view was written in a session of its own, one corner a session. The unit's views give a mean
clock insertion delay of 519.9, 385.9 and 308.2 ps at SS, TT and FF in the frozen set, and 529.0,
392.2 and 312.6 ps in the ECO set; the slice's 258.5, 190.1 and 150.4 ps, and 262.1, 192.7 and
152.5 ps. Of the figures that the check compares with flat timing, the largest difference is
2.71 ps in the frozen set and 2.96 ps in the ECO set, against the 5 ps allowed.

``make check-unit-liberty-bad`` was not run on this build.
