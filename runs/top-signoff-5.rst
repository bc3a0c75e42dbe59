Top without the router's crosstalk buffering
============================================

The router's repair buffered nets into and over the hardened slices for sharper edges against
switching neighbours, which no limit of the specification asks for. In top-route-1 that repair
found 4,557 such nets on the global routes and added 3,946 buffers, and it had added 710 at
placement and 532 at stitching. Every repairing stage now turns it off
(``leave_crosstalk_uncured`` in the tools folder), and the rebuild also takes the slice views of
slice-signoff-6, whose inputs assume 10 ps of minimum delay.

.. code-block:: text

   route: repaired global route, worst slack 32.7 ps, total negative slack 0.0 ps, worst hold slack 6.0 ps
   route: worst slack 50.3 ps, total negative slack 0.0 ps, worst hold slack 8.9 ps
   route: 4105 M7 wire segments, 411 of them over the slices, 0 of those horizontal

top-signoff-5 ran the whole sign-off on the rebuild from commit f6c2860 (56 minutes with six
cores, beside another sign-off run). Every check passed but record, which compares the main
figures with ``runs/signoff.csv`` and failed on the two figures that the change was meant to
move:

.. code-block:: text

   FAIL  record       15 of 17 items passed
           fail cell_area_um2: 7114, recorded as 7430.3 (within 149)
           fail setup_slack_ns: 0.056343, recorded as 0.081723 (within 0.025)
   SIGNOFF FAIL rtu (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

top-record-1 (``--only size,placement,slack --record``, 9 minutes) then renewed those figures in
``runs/signoff.csv``. The project's own checks passed on this run and slice-signoff-6
(frozen-checks-1): flat timing of the unit gave setup +27.3 ps at SS and hold +5.4 ps at FF in
both modes, and the cell total 449,233.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-4
     - top-signoff-5
   * - placed cells
     - 54,252
     - 51,289
   * - crosstalk buffers on the global routes
     - 3,946
     - 0
   * - hold buffers
     - 6,558
     - 7,509
   * - cell area
     - 7,430.3 um2
     - 7,114.0 um2
   * - setup slack, SS
     - +81.7 ps
     - +56.3 ps
   * - hold slack, FF
     - +4.7 ps
     - +9.7 ps
   * - power at TT, workload
     - 502.6 mW
     - 502.4 mW
   * - static IR drop, VDD
     - 1.90%
     - 1.98%
   * - flat timing, setup at SS and hold at FF
     - +27.6 ps, +4.7 ps
     - +27.3 ps, +5.4 ps

The top's hold buffers rose by 951, because the slices' views now ask for more hold at their
inputs, which the slice no longer pads itself. Many of the top's hold chains end at registers fed
by the unit's own input ports, whose minimum delay of 0 ps is the unit's contract with the chip,
and on scan shift paths. At FF the slices' registers are clocked 14 to 15 ps after the top's,
because the top's branches are balanced at SS. Balancing them at FF was not tried. Sign-off's
worst setup path at SS now runs in func mode from the input port ``ray_in_data[176]``, with its
port budget, to ``u_ray_port.spare_data[176]``, and meets by 56.3 ps. In shift mode the worst runs
in the register port, from ``u_csr_frontend.held_addr[5]`` to ``u_csr_registers.access_addr[5]``,
with 946.7 ps to spare.
