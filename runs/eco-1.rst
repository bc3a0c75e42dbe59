ECO onto the late kit update
============================

The late kit update bans the weakest buffer and inverter drives and every four-input AOI and
OAI gate, and raises wire capacitance by 8% on M1 to M4 and by 5% on M5 to M7
(specification, section Late kit update). ``make kit-eco`` writes the updated Liberty and
extraction views to ``build/kit_eco``, and ``make eco`` then runs the ECO on the routed slice
and, with the ECO slice's views, on the routed top. This record covers the ECO layouts
(eco-layout-1, about four minutes for both levels from the frozen databases of commit f6c2860)
and the sign-off runs of both ECO configurations.

Each ECO script times the frozen database first with the frozen Liberty under the new
capacitance. That is the "before" column below. It then resizes every banned buffer to a
permitted drive, splits every banned four-input gate into two permitted gates of the same
function (``eco/replacements.txt``, chosen by the slack at the gate's inputs), legalizes the
changed cells in place, reroutes only the nets whose pins changed or moved, repairs setup and
hold at SS and FF under the new capacitance, fills and writes the views.

Banned instances
----------------

The frozen routed netlists hold these banned instances (``make check-banned-frozen-fails``
fails on them, as it must). After the ECO ``make check-banned-eco`` finds none at either
level.

.. list-table::
   :header-rows: 1

   * - Cell
     - Slice before
     - Top before
     - After
   * - BUFx2_ASAP7_75t_R
     - 2,251
     - 7,441
     - 0
   * - BUFx2_ASAP7_75t_L
     - 89
     - 605
     - 0
   * - OAI22x1_ASAP7_75t_R
     - 543
     - 1,294
     - 0
   * - OAI22x1_ASAP7_75t_L
     - 50
     - 17
     - 0
   * - AOI22x1_ASAP7_75t_R
     - 86
     - 18
     - 0
   * - AOI22x1_ASAP7_75t_L
     - 56
     - 3
     - 0
   * - AOI211x1_ASAP7_75t_R
     - 4
     - 428
     - 0
   * - AOI211x1_ASAP7_75t_L
     - 10
     - 2
     - 0
   * - Total
     - 3,089
     - 9,808
     - 0

The frozen netlists hold only the x1 and x2 drives of the banned families, because synthesis and
the layout flow already bar every cell whose name has ``xp`` (``HB1xp67``, ``INVxp33`` and the
weaker AOI and OAI drives).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - banned buffers resized
     - 2,340
     - 8,046
   * - four-input gates split
     - 749
     - 1,762
   * - hold buffers added
     - 610
     - 360
   * - setup buffers added
     - 0
     - 1
   * - cells added
     - 1,359
     - 2,123
   * - cells removed
     - 0
     - 0
   * - cells resized (sign-off's count)
     - 3,114
     - 9,812
   * - changed cells moved by legalization
     - 2,156 of 3,838
     - 6,699 of 11,570
   * - nets rerouted (sign-off's count)
     - 8,329
     - 18,427
   * - placed cells after
     - 51,102
     - 53,412

A split keeps the banned instance's name on its first gate, so sign-off counts it as resized and
the second gate as added. The unit's placed total after the ECO is 8 x 51,102 + 53,412 = 462,228,
inside the corrected plan's allowance of 469,560 (``make eco-check-cells``).

Timing
------

The ECO scripts time with the router's extraction (worst slack over both modes). Sign-off times
the written views on its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - setup WNS at SS
     - +16.5 ps
     - +10.9 ps
     - +44.1 ps
     - +14.5 ps
   * - setup TNS at SS
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - hold WNS at SS
     - +26.9 ps
     - +28.6 ps
     - +27.8 ps
     - +25.5 ps
   * - setup WNS at FF
     - +285.4 ps
     - +285.9 ps
     - +288.9 ps
     - +272.3 ps
   * - hold WNS at FF
     - +5.8 ps
     - +8.1 ps
     - +9.8 ps
     - +10.0 ps
   * - hold TNS at FF
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - slew and capacitance misses
     - 0
     - 0
     - 0
     - 0
   * - router markers after fill
     -
     - 0
     -
     - 0

Right after the replacements the slice missed setup at SS by 13.5 ps (TNS -42.9 ps, at a lane's
exponent register), since a split gate adds a stage. One round of sizing (26 cells) mended it.
The top met setup at every step.

Sign-off runs
-------------

slice-eco-signoff-1 ran ``signoff/rtu_slice_eco.toml`` first (22 minutes) and failed size,
equiv, gatesim and record. ``files.synth`` named the frozen synthesized netlist, whose banned
cells the updated Liberty no longer holds, and ``runs/signoff.csv`` had no row for the ECO yet:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 45 s
           fail mapped: 8 cell types with no Liberty and no [[macro]] entry: AOI211x1_ASAP7_75t_L, ...
   ERROR equiv        0 of 1 items passed, 48 s
   ERROR gatesim      12 of 13 items passed, 1035 s
           error synth/build: the synth netlist's _45397_ is a OAI22x1_ASAP7_75t_R, which is in no library, ...
   SIGNOFF FAIL rtu_slice_eco (not signed off): 26 passed; failed: gatesim, size, equiv, record; ...

``files.synth`` now names that netlist with its banned cells rewritten by the ECO's own rules
(``eco/synth_remap.py``), and ``make eco-synth`` proves both rewritten
netlists equal to the RTL. slice-eco-signoff-2 then gave SIGNOFF PASS with ``--record``.
top-eco-signoff-1 was stopped after four minutes, before its verdict, with size, structure, design
and equiv passed. top-eco-signoff-2 (``--record``, 37 minutes with twelve cores, commit 62eeb31) gave
SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS rtu_eco: 31 passed; not applicable: antenna, faults, record

The frozen table kept ports, pins, pin order and outline with no change at both levels, and
``make check-macros-eco`` found every macro's name, master, location and orientation unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-6
     - slice-eco-signoff-2
     - top-signoff-5
     - top-eco-signoff-2
   * - placed cells
     - 49,743
     - 51,102
     - 51,289
     - 53,412
   * - cell area
     - 8,075.2 um2
     - 8,209.4 um2
     - 7,114.0 um2
     - 7,373.7 um2
   * - wire capacitance at SS
     - 45.74 pF
     - 49.41 pF
     - 119.61 pF
     - 128.85 pF
   * - setup slack, SS
     - +19.8 ps
     - +18.2 ps
     - +56.3 ps
     - +23.7 ps
   * - hold slack, FF
     - +5.4 ps
     - +8.0 ps
     - +9.7 ps
     - +9.9 ps
   * - slew and capacitance misses
     - 0
     - 0
     - 0
     - 0
   * - static IR drop
     - 0.62%
     - 0.62%
     - 1.98%
     - 1.97%
   * - power at TT, workload
     - 61.42 mW
     - 61.48 mW
     - 502.4 mW
     - 503.0 mW

The top ECO's worst setup path runs from the input port ``ray_in_valid`` to
``u_ray_port.spare_data[197]``, whose port budget counts from the routed tree. Sign-off reads the
top ECO 9 ps better in setup than the ECO script's own timing, which uses the router's extraction.
Power and IR drop rest on the typical-only SRAM views and are estimates.

Own checks
----------

eco-checks-1 ran the project's own checks on the ECO layouts and the two ECO sign-off runs, with
the updated kit (``make signoff`` with the ECO steps alone). Every one passed:

.. code-block:: text

   banned: PASS, no banned instance in 2 files
   flat timing func SS: PASS, setup 16.2 ps, hold 25.5 ps
   flat timing func FF: PASS, setup 255.6 ps, hold 8.0 ps
   node latency: largest 12 cycles (at most 14)
   scan shift: PASS, 32 chains
   scan shift top: PASS, 282 chains

The macro comparison, four-state reset, SLVT share, floorplan and cell total passed as well.
Flat timing of the ECO unit gives setup +16.2 ps at SS and hold +8.0 ps at FF, against +27.3 ps
and +5.4 ps for the frozen unit (frozen-checks-1).
