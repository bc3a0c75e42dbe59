Sign-off
========

Botein-RTU is signed off at two levels. The slice (``rtu_slice``) is hardened once and placed
eight times in the top as ``u_slice_0`` to ``u_slice_7``, and the top (``rtu``) holds the slices
as blocks. The installed ``signoff`` command is the project's sign-off. It reads
``signoff/rtu_slice.toml`` and ``signoff/rtu.toml``, which include the locked limits of each
level. The late kit update is taken by ECO with its own configurations,
``signoff/rtu_slice_eco.toml`` and ``signoff/rtu_eco.toml``. Release 1.4 adds the ECO design,
the ECO top with the metal-only patch for ``ERROR_STATUS[2]``, which has a configuration of its
own. The design is signed off when one ``make signoff`` run gives SIGNOFF PASS for all five
configurations and every check of the project's own passes.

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
   * - ``signoff/rtu_eco_fix.toml``
     - ECO design
     - ``build/eco_fix/top``, with the slice ECO
     - ``build/eco_fix/synth/rtu.v``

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
under its row. Only ``check-floorplan-slice`` and ``check-floorplan-final`` are run this way. In
release 1.2 the pending list is empty.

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
       ``flow/top/unit_pins.tcl`` gives it, which are release 1.0's boxes. ``check-unit-pins-bad``
       moves one pin by 2 um in a copy of the DEF and must fail.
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

The ECO design and its base
---------------------------

The four base configurations, their RTL in ``rtl/`` and the flow that builds them are release
1.3's, so their verdicts are rerun at release 1.4 on layouts equal to release 1.3's. The ECO
design is judged against those base layouts. Its configuration includes the same locked limits
and kit update as ``signoff/rtu_eco.toml`` and differs from it in these keys:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Key
     - Value
   * - ``design``
     - ``designs/rtu_eco_fix.json``, which names the patched RTL and testbench in
       ``build/eco_fix/rtl`` and ``build/eco_fix/tb``
   * - ``files.synth``
     - ``build/eco_fix/synth/rtu.v``, the patched RTL synthesized and remapped to the updated
       kit as the ECO's reference is, and proved equal to the patched RTL
   * - ``files.def``, ``files.gds``
     - ``build/eco_fix/top/final.def`` and ``final.gds``
   * - ``[frozen]``
     - start ``build/eco/top/final.def``; keeps ``base_layers``, ``ports``, ``pins``,
       ``pin_order`` and ``outline``
   * - ``[[macro]] rtu_slice``
     - the slice ECO in ``build/eco/slice``, which the patch leaves unchanged

The ``[frozen]`` table makes the patch metal-only in sign-off's own terms: every cell and
filler of the ECO top must stand in the same place with the same master, and the ports, pin
shapes, pin order and outline must not change. You can judge another layout with ``-D
fix_top=FOLDER`` and ``-D fix_synth=NETLIST``.

``make check-base-identity`` holds the eight base layouts (the final DEF and GDS of the slice,
the top, the slice ECO and the top ECO) to the sha256 sums of release 1.3's clean sign-off
build, signoff-make-6 of commit e6e5fe0, recorded in ``flow/base_layouts.tsv``. A layout that
differs or is missing fails the check. The GDS merge writes no dates (every BGNLIB and BGNSTR
date is zero), and two writes of the same slice a minute apart were equal byte for byte. The
check still compares each GDS with the dates of its BGNLIB and BGNSTR records set to zero, so
that a date alone is reported but does not fail it. ``make check-base-identity-bad`` must fail
on a copy with one changed GDS byte and on a missing DEF, and must pass a copy whose dates alone
are set. The sums and the runs that showed this are in base-identity-1.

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
#. The checks in the table above, on the frozen design.
#. ``build-eco`` applies the late kit update and runs the ECO of both levels (``make eco``).
#. ``check-base-identity`` compares the base layouts with release 1.3's.
#. ``signoff-slice-eco`` and ``signoff-top-eco`` run ``signoff/rtu_slice_eco.toml`` and
   ``signoff/rtu_eco.toml``.
#. ``check-banned-eco`` and ``check-macros-eco``, then the checks in the table above again, on the
   ECO layouts and the ECO sign-off runs with the updated kit's Liberty (targets ``eco-check-*``
   and ``eco-scan-shift-*``, outputs in ``build/checks/eco/``).
#. ``build-eco-fix`` writes the ECO design's reference netlist and its patched top
   (``make eco-fix-synth eco-fix``), and ``signoff-eco-fix`` runs ``signoff/rtu_eco_fix.toml``
   into ``build/signoff/rtu_eco_fix``, under the lock that keeps top-level runs one at a time.
   When you run the whole ``make signoff`` under that lock, the step goes ahead under it instead
   of waiting for it (``flow/top_lock.sh``).
#. The failing cases, each of which must fail on its bad input: ``check-base-identity-bad``,
   ``check-commands-bad``, ``check-cells-bad``, ``check-banned-frozen-fails``, ``kit-eco-bad``,
   ``check-macros-bad`` and ``check-spares-bad``, after ``check-commands`` itself.

At the end it prints the verdict of each of the five configurations from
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

Checks of the ECO design
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO design is the routed ECO top with the metal-only patch applied (``build/eco_fix/top``),
beside the unchanged ECO slice. The patch's record ``eco/fix_top.tsv`` has one row for every pin
that the patch changed, and the spares that it took into use are the instances named ``spare_*``
in it. ``make signoff`` runs the checks below on the ECO design after its own sign-off run, with
the updated kit's Liberty, the sign-off runs ``build/signoff/rtu_eco_fix`` and
``build/signoff/rtu_slice_eco``, and outputs in ``build/checks/eco_fix/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Make target
     - Rule
   * - ``check-flat-timing-eco-fix``
     - As ``check-flat-timing``.
   * - ``check-slvt-eco-fix``, ``check-floorplan-final-eco-fix``, ``check-node-latency-eco-fix``,
       ``check-cells-eco-fix``
     - As the checks of the same names. The floorplan and cell checks count the spares in use as
       design cells.
   * - ``clock-arrivals-eco-fix``
     - Every slice copy's clock arrival is within 5 ps of its partner top registers at SS and FF
       (``checks/clock_arrivals.tcl``).
   * - ``check-unit-pins-eco-fix``
     - As ``check-unit-pins``.
   * - ``check-spares-levels-eco-fix``
     - As ``check-spares-levels``, with the record. Each spare in use must be connected as the
       record lists, and each pin of the record must have stood on its ``net_before`` in the ECO
       top. Every other spare must still be tied and open, and every spare of the ECO top must
       still be in its place. The largest distances with the spares in use left out are printed
       beside the plan's, and are not enforced.
   * - ``check-spares-unlisted-eco-fix``
     - Leaves the record's first spare out of a copy of the record, and passes only if the spare
       check then fails on that spare.
   * - ``scan-shift-top-eco-fix``
     - As ``scan-shift-top``, with the patched top's chain record.
   * - ``scan-chain-gain-eco-fix``
     - The patched top's chains gain exactly the spare flops that the record joins by their scan
       input, keep every other flop in its order and hold at most 350 flops
       (``checks/scan_chain_gain.py``). It prints the chain and the two neighbours of each new
       link, which the top's scan shift then runs through.
   * - ``check-power-eco-fix``
     - The unit's cell power from the power steps of both sign-off runs
       (``checks/power_figures.py``), and the top's register clock power.

Flat timing, the clock arrivals, the unit view check, register clock power, the cell count and the
floorplan check's count of chained flops set the spare cells apart by name. Given the record (``SPARE_RECORD``), they count the spares in use as design
cells. The unit view check counts them in the same way on the third hand-off set,
``build/handoff/fix`` (``make check-unit-liberty UNIT_CHECK_HANDOFF=fix``). To run these checks on another patched layout, set ``FIX_CHECK_TOP``,
``FIX_CHECK_RUN`` and ``FIX_RECORD``.

Last run
--------

The last ``make signoff`` is signoff-make-5, from a clean checkout of commit d0c9ca5, release
1.2's build commit. It gave SIGNOFF PASS for all four configurations in 117 minutes, and every step passed.
The project's own checks ran on those runs. The layouts
are byte for byte those on which release 1.2 was developed (``runs/signoff-make-5.rst``).
Release 1.1's verdicts came from whole runs on one build (``runs/signoff-make-4.rst``), and
release 1.0's last whole run was signoff-make-2.

The pending list is empty in release 1.2. The targets that the command does not measure, and
their misses, are in the README.
