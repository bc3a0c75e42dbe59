Whole sign-off of release 1.1 by make signoff
=============================================

``make signoff`` ran once on a clean clone of commit 233b0f4, with ``build/`` linked to an empty
cache folder. It rebuilt both levels from synthesis to GDS, ran sign-off on the slice and the
top, the project's own checks, the late kit update and the ECO of both levels, sign-off on both
ECO configurations, the same checks on the ECO, and the failing cases. It took 1 hour and 43 minutes, with
12 cores for each sign-off run, while local CI ran beside it for its first 25 minutes.

.. code-block:: text

   build-slice: passed in 173 s
   build-top: passed in 333 s
   signoff-slice: passed in 893 s
   signoff-top: FAILED in 1753 s
   check-flat-timing: passed in 46 s
   check-floorplan-final: FAILED in 16 s
   check-unit-pins: passed in 0 s
   build-eco: passed in 221 s
   signoff-slice-eco: passed in 836 s
   signoff-top-eco: FAILED in 1755 s
   eco-check-flat-timing: passed in 60 s
   eco-check-floorplan-final: FAILED in 18 s
   failed steps: signoff-top check-floorplan-final signoff-top-eco eco-check-floorplan-final

The rebuilt layouts gave exactly the figures of the record runs on the working build
(slice-record-1, top-record-3, slice-eco-record-1, top-eco-record-4): 43,233 placed cells and
+20.1 ps / +5.1 ps in the slice, 47,636 and +23.2 ps / +13.3 ps in the top.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rtu (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
   SIGNOFF PASS rtu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL rtu_eco (not signed off): 30 passed; failed: record; open: electrical; not applicable: antenna, faults

The top failed its record check on one figure:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 466.67, recorded as 7.5503 (within 0.151)

A whole run of the top counts every slice copy with its own run's power (the levels check), so
its ``power_mw`` is the unit's, 466.67 mW. The record run top-record-3 had run without the
levels check and recorded the top's own cells alone, 7.55 mW. The figure was then renewed by a
run of the power and levels checks with ``--record`` on this build (top-power-record-1, 466.67
mW), and committed. Every other check of the top passed. The whole top was not signed off
again after that.

The top ECO failed its record on the same figure (467.11 mW recorded as 7.64 mW), renewed the
same way (top-eco-power-record-1), and its electrical check stayed open on the one slew miss in
``signoff/pending``:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 411 s
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 467.11, recorded as 7.6358 (within 0.153)

Its setup slack is +0.1 ps, which passes sign-off but misses the project's 15 ps floor.

Own checks
----------

``check-floorplan-final`` failed at both levels of checks, frozen and ECO, on the slice's
outline utilization, which is listed in ``signoff/pending``, and on the top's pin sides, which
this record first left out:

.. code-block:: text

   check_floorplan: FAIL utilization: synthesized cells and macros 53.8% of the core (target 56 +- 2), placed 60.3%
   check_floorplan: FAIL pin sides: 1602 signal pins, 238 misplaced, first scan_en on no edge, not north

Correction, written later: the second line was read from the same log after the release. The
pin lock of release 1.1 gave 238 M7 pins on the north edge a box 1 nm outside the die, and 683
pins in all a box 1 nm off release 1.0's, which ``check-unit-pins`` passed at its tolerance of
1 nm. The fix and the stricter check came with commit 16ff050.

Every other own check passed, and every failing case failed as it must:

.. code-block:: text

   flat timing func SS: PASS, setup 23.0 ps, hold 23.9 ps
   flat timing func FF: PASS, setup 300.0 ps, hold 5.1 ps
   cells: PASS, 393500 placed cells within the corrected plan of 451500 with its 4% allowance (469560)
   unit pins: PASS, every pin on its layer within 1 nm of its place
   scan shift top: PASS, 282 chains
   flat timing func SS: PASS, setup 9.6 ps, hold 24.2 ps            (ECO)
   flat timing func FF: PASS, setup 281.5 ps, hold 5.5 ps           (ECO)
   cells: PASS, 400479 placed cells within the corrected plan of 451500 with its 4% allowance (469560)
   banned: PASS, no banned instance in 2 files
   macros: PASS, 8 macros alike in name, master, status, location and orientation
   unit pins bad: the moved pin fails, as it must
   cells bad: the doubled slice fails, as it must
   commands bad: the router's command is caught, as it must be

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Slice ECO
     - Top ECO
   * - placed cells
     - 43,233
     - 47,636
     - 43,975
     - 48,679
   * - cell area
     - 7,529.5 um2
     - 6,746.7 um2
     - 7,594.3 um2
     - 6,903.1 um2
   * - setup slack, SS
     - +20.1 ps
     - +23.2 ps
     - +16.1 ps
     - +0.1 ps
   * - hold slack, FF
     - +5.1 ps
     - +13.3 ps
     - +5.5 ps
     - +12.7 ps
   * - static IR drop
     - 0.62%
     - 1.54%
     - 0.62%
     - 1.55%
   * - power at TT, workload (top: the unit)
     - 57.39 mW
     - 466.67 mW
     - 57.43 mW
     - 467.11 mW
   * - wire capacitance, SS
     - 53.94 pF
     - 120.37 pF
     - 57.58 pF
     - 128.96 pF
   * - lines and branches covered
     - 99.7%, 99.7%
     - 99.5%, 99.2%
     - 99.7%, 99.7%
     - 99.5%, 99.2%
   * - mutants caught, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - flat timing of the unit, setup at SS and hold at FF
     - 
     - +23.0 ps, +5.1 ps
     - 
     - +9.6 ps, +5.5 ps

Power, IR drop and paths through the SRAMs rest on typical-only SRAM views and are estimates.

Reruns after the renewed figure
-------------------------------

With the power figures renewed, the whole sign-off of the top and of the top ECO ran again on
the same build of the clean clone, at 8 and 6 cores side by side:

.. code-block:: text

   SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, faults                       (top-signoff-7)
   SIGNOFF OPEN rtu_eco (not signed off): 31 passed; open: electrical; not applicable: antenna, faults   (top-eco-signoff-5)

These reruns are not a clean ``make signoff``. The top ECO stays open on the slew item listed in
``signoff/pending``.
