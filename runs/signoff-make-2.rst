Whole sign-off of the frozen design and its ECO by make signoff
===============================================================

``make signoff`` ran once on a clean checkout of commit f46af27, with ``build/`` linked to an empty
cache folder. It rebuilt both levels from synthesis to GDS, ran sign-off on the slice and the
top, the project's own checks, the late kit update and the ECO of both levels, sign-off on both
ECO configurations, the same checks on the ECO, and the failing cases. It took 2 hours and 3
minutes, with 12 cores for each sign-off run:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - both levels to GDS
     - 5.2 min
   * - sign-off of the slice and the top
     - 23.0 and 37.1 min
   * - own checks on the frozen design
     - 1.5 min
   * - kit update, ECO of both levels and the netlist proofs
     - 4.0 min
   * - sign-off of the slice ECO and the top ECO
     - 15.6 and 34.9 min
   * - own checks on the ECO and the failing cases
     - 2.1 min

.. code-block:: text

   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rtu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_eco: 32 passed; not applicable: antenna, faults
   flat timing func SS: PASS, setup 27.3 ps, hold 25.9 ps
   flat timing func FF: PASS, setup 285.3 ps, hold 5.4 ps
   cells: PASS, 449233 placed cells within the corrected plan of 451500 with its 4% allowance (469560)
   flat timing func SS: PASS, setup 16.2 ps, hold 25.5 ps
   flat timing func FF: PASS, setup 255.6 ps, hold 8.0 ps
   cells: PASS, 462228 placed cells within the corrected plan of 451500 with its 4% allowance (469560)
   banned: PASS, no banned instance in 2 files
   macros: PASS, 8 macros alike in name, master, status, location and orientation
   failed steps: none

The second group of checks ran on the ECO. Every failing case failed as it must, the copy
of a DEF with one SRAM moved east by a site among them. The rebuilt frozen
layouts gave the figures of slice-signoff-6 and top-signoff-5, and the record check passed at all
four configurations, the ECO's against the rows of slice-eco-signoff-2 and top-eco-signoff-2.
The slice's control mutants now read 15 of 20 (75%), with the second r2_pressure pass in the
bench, against 14 of 20 in slice-signoff-6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Slice ECO
     - Top ECO
   * - placed cells
     - 49,743
     - 51,289
     - 51,102
     - 53,412
   * - cell area
     - 8,075.2 um2
     - 7,114.0 um2
     - 8,209.4 um2
     - 7,373.7 um2
   * - setup slack, SS
     - +19.8 ps
     - +56.3 ps
     - +18.2 ps
     - +23.7 ps
   * - hold slack, FF
     - +5.4 ps
     - +9.7 ps
     - +8.0 ps
     - +9.9 ps
   * - static IR drop
     - 0.62%
     - 1.98%
     - 0.62%
     - 1.97%
   * - power at TT, workload
     - 61.42 mW
     - 502.4 mW
     - 61.48 mW
     - 503.0 mW
   * - wire capacitance, SS
     - 45.74 pF
     - 119.61 pF
     - 49.41 pF
     - 128.85 pF
   * - lines and branches covered
     - 99.7%, 99.7%
     - 99.5%, 99.2%
     - 99.7%, 99.7%
     - 99.5%, 99.2%
   * - mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 15 of 20
     - 27 of 30, 18 of 20
   * - flat timing of the unit, setup at SS and hold at FF
     -
     - +27.3 ps, +5.4 ps
     -
     - +16.2 ps, +8.0 ps

Power, IR drop and paths through the SRAMs rest on typical-only SRAM views and are estimates.
The hold margin at FF stays thin in the frozen slice and in flat timing of the frozen unit
(+5.4 ps).
