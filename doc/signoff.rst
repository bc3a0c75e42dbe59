Sign-off
========

Botein-RTU is signed off at two levels. The slice (``rtu_slice``) is hardened once and placed
eight times in the top as ``u_slice_0`` to ``u_slice_7``, and the top (``rtu``) holds the slices
as blocks. The installed ``signoff`` command is the project's sign-off. It reads
``signoff/rtu_slice.toml`` and ``signoff/rtu.toml``, which include the locked limits of each
level. The late kit update is taken by ECO with its own configurations,
``signoff/rtu_slice_eco.toml`` and ``signoff/rtu_eco.toml``. The design is signed off when one
``make signoff`` run gives SIGNOFF PASS for all four configurations and every check of the
project's own passes.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - Configuration
     - Design
     - Layout
     - Reference netlist
   * - ``signoff/rtu_slice.toml``
     - frozen slice
     - ``build/slice``
     - ``build/synth/rtu_slice.v``
   * - ``signoff/rtu.toml``
     - frozen top
     - ``build/top``
     - ``build/synth/rtu.v``
   * - ``signoff/rtu_slice_eco.toml``
     - slice ECO
     - ``build/eco/slice``
     - ``build/eco/synth/rtu_slice.v``
   * - ``signoff/rtu_eco.toml``
     - top ECO
     - ``build/eco/top``
     - ``build/eco/synth/rtu.v``

What the command checks
-----------------------

At each level the command runs the testbench on the RTL and on the synthesized and final
netlists, and judges coverage, mutants, equivalence, clock-domain crossings, setup and hold in
both modes at the slow and fast corners with extracted parasitics, port budgets, slew,
capacitance and fanout, placement, routing, the power grid, static IR drop, DRC and LVS. The
project does not repeat, wrap or test any of these checks.

The command leaves four things to the project. It times the top with the slice's Liberty view,
so no path across a slice boundary is timed with the wires on both sides. It does not trace
scan chains. It runs no four-state simulation. It does not measure several targets of the
specification.

The project's checks
--------------------

A check whose failing rules each have a row ``TARGET:RULE`` in ``signoff/pending`` counts as a
listed miss in CI and in ``make signoff``: the step still prints FAILED, and the run ends with a
line that names it. ``tests/listed_miss.py`` decides this from the check's own rule lines, and
fails the step on a failing rule without a row, on a row under which nothing fails, and on
output that it cannot read. ``tests/listed_miss_bad.sh`` shows those three failures in CI, on a
copy of the placed slice with one SRAM turned, and shows the same fault counted as a listed miss
under its row. ``check-floorplan-slice``, ``check-floorplan-final`` and its ECO run
``eco-check-floorplan-final`` are run this way. The pending list is empty.

Each check prints its progress and ends with a PASS or FAIL line, and exits non-zero on a
failure or on an input that it cannot read. The scripts are in ``checks/``, and their outputs
go to ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Make target
     - Script
     - Rule
   * - ``check-flat-timing``
     - ``checks/flat_timing.tcl``
     - Setup and hold slack is not negative in func and shift mode, at SS and at FF, with the
       top's routed netlist and every slice copy's netlist and parasitics linked into one
       design. At most 1% of the drivers may lack parasitics. The spare cells' open outputs are
       counted apart, because they have no net.
   * - ``check-reset-outputs``
     - ``checks/reset_outputs_tb.sv``
     - No control output of the top or of a slice is X or Z from the end of a reset of the
       minimum length on, in a four-state simulation of the RTL, of the synthesized netlists
       and of the latest layout netlists.
   * - ``check-slvt``
     - ``checks/vt_share.py``
     - The SLVT share of each level's cells is within the specification's limit.
   * - ``check-floorplan-final``
     - ``flow/check_floorplan.py``
     - The routed slice and the top keep to the floorplan rules (slice utilization and aspect,
       channel width, keep-outs, pin sides, macro orientation, chains and layers).
   * - ``check-unit-pins``
     - ``checks/unit_pins.py``
     - Every signal pin of the routed top has, on its layer, exactly the box that
       ``flow/top/unit_pins.tcl`` gives it. ``check-unit-pins-bad`` moves one pin by 2 um in a copy
       of the DEF and must fail.
   * - ``check-node-latency``
     - ``checks/node_latency.py``
     - No run of the testbench in either sign-off run reports a node latency above 14 core
       cycles.
   * - ``check-cells``
     - ``checks/cell_total.py``
     - Eight times the slice's placed logic cells plus the top's own stay within the
       specification's corrected plan of 451,500 with 4% for the ECO (469,560).
   * - ``check-spares-levels``
     - ``checks/spare_cells.py``
     - The spare cells of both routed levels match the specification's plan (section Spare cells):
       count per kind and region, distance to the nearest spare of each kind, inputs tied by spare
       tie cells alone, outputs open, none in a chain. In the ECO's run every spare must also be the
       frozen layout's, with the same cell, place and orientation. ``make check-spares`` runs both
       designs.
   * - ``scan-shift-slice``, ``scan-shift-top``
     - ``tests/scan_shift/scan_shift_tb.sv``, ``checks/scan_shift_top_tb.sv``
     - Every chain of the routed slice, and every chain of the top, shifts a flush pattern and
       random bits through without losing, adding or turning a bit.
   * - ``check-banned``
     - ``checks/banned_cells.py``
     - No instance of a cell that the late kit update bans is left in the netlists given. It runs
       on the ECO netlists as ``check-banned-eco``.
   * - ``check-macros``
     - ``checks/macros_unchanged.py``
     - Every macro of the ECO DEF has the name, master, status, location and orientation that it
       has in the frozen DEF, at both levels. It runs as ``check-macros-eco``.
   * - ``check-commands``
     - ``checks/flow_commands.py``
     - Every command that the scripts outside the tools folder call is one of OpenROAD's own.

Flat timing
~~~~~~~~~~~

The flat timing check reads the netlists and parasitics that sign-off exports at each level,
``build/signoff/NAME/layout/final.v`` and ``build/signoff/NAME/parasitics/CORNER.spef``. The
slice's parasitics are read once for each copy, under that copy's instance path. Each mode and
corner is timed in a session of its own, with the top's constraints of that mode. The sequential
views are run-time copies of the kit's in which the clock gates pass the clock whatever their
enables hold, as at sign-off. The SRAMs get the 10% derate of the slice's constraints, because
the top's constraints do not name them.

Note that the port budgets count from the mean clock arrival over every register of the flat
design, the slices' included. Port paths can therefore differ slightly from the top's own
sign-off, which judges them against the top's registers alone. For this reason the top's power
recovery leaves the 15,742 cells on port paths as routing left them. Before it did, a port path
that it had slowed met its budget in the top's sign-off but read -8.3 ps here (at
``ray_in_ready``).

Each session writes ``build/checks/flat/MODE_CORNER.log`` and a path report
``MODE_CORNER.rpt``, which lists the ten worst setup and hold paths through slice pins and the
worst path of each kind in full. The check fails when the top has no parasitics, or when more
than 1% of the drivers have none, because a netlist that does not match its parasitics leaves
thousands unannotated.

Four-state reset
~~~~~~~~~~~~~~~~

The testbench holds every input at a known idle value and asserts both resets from power-up for
16 cycles of their clocks, which is the specification's minimum. The core reset is released
first. From each release on, the control outputs of that domain are sampled in the middle of
every cycle. After the register reset the testbench sets ``CONTROL.enable`` by a register
access and runs 200 more core cycles, so the ready outputs are also seen out of their reset
value.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Control outputs
   * - top, ``clk``
     - ``ray_in_ready``, ``node_req_valid``, ``node_rsp_ready``, ``leaf_valid``, ``tmax_ready``
   * - top, ``reg_clk``
     - ``csr_ack``
   * - each slice
     - ``load_ready``, ``node_req_valid``, ``node_ready``, ``leaf_valid``, ``tmax_ready`` and
       every ``stat_`` pulse

The layout run takes the top's routed netlist, or its stitched one before routing, with the
routed slice. ``make check-reset-outputs-bad`` shows that the check catches a missing reset. It
copies the RTL, removes the reset of ``out_valid`` in ``stream_merge``, and passes only if the
check then fails on ``leaf_valid``.

Top scan shift
~~~~~~~~~~~~~~

The top's testbench shifts all chains of the top at once: its own 26, and the 8 x 32 chains of
the slices, which pass straight through the top's scan ports. It reads the slice's chain record
``build/slice/scan_chains.tsv`` and the top's ``build/top/scan_chains.tsv``, which the top's
stitching writes. A scan port without a row in that record is a spare and is not checked.
Without the record the check fails and says that the top is not stitched yet. The netlist is the
top's routed one, or its stitched one before routing. ``make scan-shift-top-cut`` opens one link
of a chain in a copy of that netlist and passes only if the shift then fails.

The ECO configurations
----------------------

The ECO's configurations include the same locked limits as the frozen design's and differ from
them in these keys:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Key
     - Value
   * - ``[[corner]]``
     - SS, TT and FF with the updated kit's Liberty and extraction rules in ``build/kit_eco``
   * - ``files.synth``
     - ``build/eco/synth/NAME.v``, the frozen synthesized netlist with its banned cells rewritten
       by the ECO's replacements, because the updated Liberty cannot map them. ``make
       eco-synth`` proves it equal to the RTL.
   * - ``files.def``, ``files.gds``
     - the ECO layouts in ``build/eco/slice`` and ``build/eco/top``
   * - ``[frozen]``
     - start at the frozen layout's ``final.def``, keep ``ports``, ``pins``, ``pin_order`` and
       ``outline``
   * - ``[[macro]] rtu_slice``
     - in ``signoff/rtu_eco.toml``, the slice ECO's abstract, GDS and timing views

The ``[frozen]`` table holds the ECO to the frozen layout's boundary in sign-off's own terms. The
ECO replaces cells, legalizes them and routes their nets again by design, so the cells and the
base layers are not kept.

Running sign-off
----------------

``make signoff`` runs these steps in order, every one whatever failed before it, and fails if
any step failed:

#. ``build-slice`` and ``build-top`` build both levels to GDS. Each level runs synthesis,
   floorplan, power grid, scan flop swap, placement, scan stitching, the clock tree, routing,
   power recovery and the GDS merge, and the slice then writes its abstract and timing views for
   the top. The clock tree step reorders each scan chain by clock arrival once the tree is
   built, and writes the final flop order (``scan_order.tsv``).
   Power recovery reads the routed database, moves cells with setup slack to spare to leaner
   masters, routes what changed and writes the final layout. It keeps every clock tree cell, and
   in the top every cell on a path to or from the unit's ports. In the top, recovery writes its
   layout to ``build/top/recovered``, and sign-off's parasitics check extracts it
   (``--only parasitics``). A round then repairs setup to the floor plus a small margin on those
   parasitics, keeps hold, routes what changed and writes the final layout
   (``flow/top/round.tcl``).
#. ``signoff-slice`` and ``signoff-top`` run ``signoff run`` on each level with 12 cores and keep
   its output in ``build/checks/signoff_NAME.log``.
#. The frozen design's checks from the table above: ``check-flat-timing``,
   ``check-reset-outputs``, ``check-slvt``, ``check-floorplan-final``, ``check-node-latency``,
   ``check-cells``, ``check-unit-pins``, ``check-spares-levels``, ``scan-shift-slice`` and
   ``scan-shift-top``.
#. ``build-eco`` applies the late kit update and runs the ECO of both levels (``make eco``).
#. ``signoff-slice-eco`` and ``signoff-top-eco`` run ``signoff/rtu_slice_eco.toml`` and
   ``signoff/rtu_eco.toml``.
#. ``check-banned-eco`` and ``check-macros-eco``, then the frozen design's checks again, on the
   ECO layouts and the ECO sign-off runs with the updated kit's Liberty (targets ``eco-check-*``
   and ``eco-scan-shift-*``, outputs in ``build/checks/eco/``).
#. The register cut sweep (``check-register-cut``), on the testbench that the top's sign-off
   built. It cuts a register read with a core reset of the minimum length in every ``clk`` cycle
   of the read at three ``reg_clk`` periods.
#. The failing cases, each of which must fail on its bad input: ``check-commands-bad``,
   ``check-cells-bad``, ``check-unit-pins-bad``, ``check-banned-frozen-fails``, ``kit-eco-bad``,
   ``check-macros-bad`` and ``check-spares-bad``, after ``check-commands`` itself.

At the end it prints the verdict of each of the four configurations from
``build/signoff/NAME/report.json`` and the steps that failed. A whole sign-off of a level takes 15 minutes or more, so start it in the
background. To run the checks alone on what the last sign-off left, use ``make signoff-checks``,
and to run one check, use its target. The flat timing check takes about a minute.

You can point the flat timing check at other files with these variables:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``
     - ``build/signoff/rtu/layout/final.v``
   * - ``FLAT_TOP_PARASITICS``
     - ``build/signoff/rtu/parasitics``
   * - ``FLAT_SLICE_NETLIST``
     - ``build/signoff/rtu_slice/layout/final.v``
   * - ``FLAT_SLICE_PARASITICS``
     - ``build/signoff/rtu_slice/parasitics``

Checks after a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing, the clock arrivals, register clock power, the cell count, the spare check and the
floorplan check's count of chained flops set the spare cells apart by name. After a metal-only
fix, give them the fix's record in ``SPARE_RECORD``, a table with one row for every pin that the
fix changed. They then count the spares named in it as design cells, and the spare check holds
each of those spares to the connections that the record lists.

Last run
--------

The last ``make signoff`` is signoff-make-11 at commit 1373e27, in a clean clone whose build
folder held the layouts that commit fb45823 builds. The slice, the top, the slice ECO and the top
ECO gave SIGNOFF PASS, and all 42 steps passed, every own check and every failing case included,
with no listed miss. The steps took 110 minutes.

The targets that the command does not measure, and their misses, are in the README.
