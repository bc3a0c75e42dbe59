Power recovery after routing
============================

Release 1.0 ends routing with slack to spare on most paths. Synthesis maps
into RVT and LVT for speed, and repair upsizes drivers, so many cells on paths
with slack are LVT or larger than their paths need. Nothing gave that slack
back for power. The slice held 8,601 LVT cells,
most of them on paths with 20 to 300 ps of setup slack.

Method
------

Routing now ends by writing ``routed.odb``, and a new stage
(``flow/slice/recover.tcl``, ``flow/top/recover.tcl``, with the shared steps in
``flow/power_recovery.tcl``) reads it, recovers power, routes what changed,
fills and writes ``final.odb``, ``final.def`` and ``final.v`` as the route step
did. The route step's final reports (extraction, clock arrivals, slack lines)
moved with the fill into the new stage, whose lines begin with ``recover:``.

Each cell tries the masters of its sizing list with less leakage, least
leakage first: the RVT twin, or a smaller drive in either flavour. A master
must be no wider, so that the cell stays where it is. The sizing list leaves
out every dont-use cell, and the stage adds every cell of
``eco/banned_cells.txt`` in every flavour to that list, so no banned cell can
come in. Registers, clock gates, clock tree cells, dont-touch cells and taps
keep their masters. Cells go in order of their setup slack, most first. A
change stays only if setup slack at the cell's outputs and at the drivers of
its inputs stays at or above ``recovery_slack`` plus ``recovery_margin`` (15 ps
plus 0 ps, in both levels' settings), and hold slack there stays at or above
the hold margin plus 2 ps, or where it was if lower. A changed cell that
drives a pin over its capacitance limit, or over 304 ps of slew (95% of the
kit's 320 ps), gets its old master back.

Flavour swaps keep the cell's layout and need no new wires. Resized cells are
made again inside an incremental session of the global router, which routes
only the nets whose pins change in it, and detailed routing then lays those
nets. After fill, each round extracts afresh and gives a faster flavour of the
present size (its old flavour after a swap, LVT after a resize) where a
changed cell's own paths fell under the floor or a limit broke. The stage
stops with an error if a changed path is under the floor, a changed cell
breaks a limit, or hold is under the flow's hold margin on the final wires.

Flavours
--------

The higher flavour of LVT is RVT, which the stage uses. The SRAM flavour
(``asap7sc7p5t_*_SRAM``) is covered by sign-off, which loads the Liberty of
every flavour that the netlist uses and reads every flavour's LEF and GDS, and
by the late kit update, which writes the SRAM flavour's Liberty with the
banned cells taken out (``build/kit_eco/kit_update.log``). The project's own
steps do not cover it: the GDS merge (``flow/slice/gds.py``,
``flow/top/gds.py``) merges R, L and SL cell layouts only, flat timing and the
input delay and unit Liberty checks read RVT, LVT and SLVT only, the scan
shift simulation has R and L cell models, and the ECO, the views and
equivalence read the flavours of ``CELL_VT``. An SRAM-flavour cell would stop
the GDS merge, so the stage does not use it.

Results
-------

The figures come from the stage run on release 1.0's routed databases, as
``routed.odb`` with the fillers of release 1.0's ``final.odb`` removed. The
new route step, run from release 1.0's ``cts.odb`` of each level and followed
by the stage, gave the same ``final.def`` and ``final.v``, byte for byte (with
the stage as it stood before the 304 ps slew limit below). The
power figures at TT come from ``make power-typical-slice`` and
``make power-typical-top`` (``checks/power_typical.tcl``) on ``routed.odb`` and
``final.odb``, with the timer's default activity: every input toggles in a
tenth of the core cycles, carried through the logic. The top's figures are
its own cells, since the slice views carry no power. Setup is at SS and hold
at FF, both on the flow's extraction with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Cell leakage at TT
     - 14.93 uW
     - 11.58 uW
     - 10.70 uW
     - 7.70 uW
   * - Total power at TT, default activity
     - 101.81 mW
     - 101.03 mW
     - 61.20 mW
     - 60.43 mW
   * - Cell leakage at SS
     - 168.35 uW
     - 136.71 uW
     - 127.78 uW
     - 98.16 uW
   * - Cells
     - 49,743
     - 49,743
     - 51,289
     - 51,289
   * - Cell area
     - 8,075.2 um2
     - 7,988.3 um2
     - 7,114.0 um2
     - 6,993.6 um2
   * - Worst setup slack
     - +21.2 ps
     - +15.0 ps
     - +50.3 ps
     - +15.0 ps
   * - Worst hold slack
     - +5.8 ps
     - +5.8 ps
     - +8.9 ps
     - +7.0 ps
   * - Cells swapped LVT to RVT
     -
     - 3,923
     -
     - 2,606
   * - Cells resized
     -
     - 3,235
     -
     - 4,972
   * - Nets routed again
     -
     - 5,370
     -
     - 9,110
   * - Wire length
     - 304,949 um
     - 304,756 um
     - 761,892 um
     - 762,006 um
   * - Router markers after fill
     - 0
     - 0
     - 0
     - 0

Of the resized cells, 472 in the slice and 761 in the top also moved from LVT
to RVT. The counts compare the masters of each instance in release 1.0's
``final.v`` and the new one. Every banned instance of release 1.0 is still
there with the same master, and none was added. The clock tree is untouched:
the slice's insertion delay stays at 251.4 ps (SS) and 141.3 ps (FF), as in
release 1.0, and every SRAM clock pin stays within 10 ps of the register mean.

The stage's own lines from the slice run:

.. code-block:: text

   recover: before, worst slack 21.2 ps, worst hold slack 5.8 ps, floor 15.0 ps
   recover: 13677 cells held, 10787 cells with leaner masters and setup slack over 15 ps
   recover: 7467 cells changed in 11895 tries
   recover: round 1, 274 changed cells put back where a slew or capacitance limit broke
   recover: 3944 cells moved to a higher threshold flavour, 3235 cells resized
   recover: round 1, 42 cells given a faster flavour, changed paths at 15.01 ps at worst
   recover: 0 router markers after fill
   recover: worst slack 15.0 ps, total negative slack 0.0 ps, worst hold slack 5.8 ps
   recover: changed paths at 15.01 ps at worst, floor 15.0 ps, 0 changed cells over a limit

The stage takes about 1.5 minutes on the slice and 1 minute on the top with
three threads.

Sign-off
--------

Sign-off's slack and electrical checks on the recovered slice
(``--only slack,electrical -j 3 --out build/so-slack``) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 223 s
   PASS  slack        36 of 36 items passed, 224 s
   figures: period_ns=1.25 setup_slack_ns=0.01194 hold_slack_ns=0.005397

Sign-off reads setup 3.1 ps worse than the flow's 15.0 ps, where release 1.0
read 19.8 ps against 21.2 ps (1.4 ps). For sign-off to see the 15 ps floor,
``recovery_margin`` needs at least 3.1 ps. Hold at sign-off is 5.4 ps, as in
release 1.0.

Sign-off's power check runs the testbench's workload on the final netlist.
On release 1.0's slice it read 61.43 mW at TT (signoff-make-2). On the
recovered slice as it stood before the 304 ps slew limit (``--only power -j 3
--out build/so-power``) it read 61.40 mW (``power_mw=61.402``). The same check
on the final layout (with the 304 ps limit) ended without a verdict: its
process was gone during the workload's build, with no message in its log, and
it was not run again. Leakage is a small share of the slice's power under the workload
(1.04 mW, almost all of it in the SRAMs, whose own power is 50.27 mW), so the
recovery moves the workload's power by some hundredths of a mW. It gains more
at SS, where cell leakage is about 11 times that at TT, and in cell area.
Power, as sign-off notes, rests on the SRAMs' Liberty and is an estimate.

What failed on the way
----------------------

``repair_timing -recover_power`` first changed banned ``OAI22x1`` cells from
LVT to RVT, and once the banned cells were barred it took every step back and
changed nothing, so the stage sizes cell by cell itself. An incremental
session around all changes routed 13,820 nets of the slice again, since it
counts a flavour swap as a pin change, so only the resizes are made inside it.
Hold buffers sized down from BUFx4 to BUFx3 passed at 6.06 ps and read 4.98 ps
after their nets were routed again, which led to the 2 ps hold guard. A check
made before fill read the top's changed paths 0.2 ps better than the final
extraction, so the check now follows fill. Timing alone let drivers of large
nets with much slack go to their smallest drive, and their loads then read
689 ps of slew against 320 ps, which led to the limit check. With the limit at 320 ps, sign-off's electrical check failed ten pins
of the slice at 324.8 ps, at the loads of an inverter resized from INVx3 to
INVx1 that the flow read just under 320 ps. The stage now holds changed
cells' loads to 304 ps.

Not measured
------------

The flow was not rebuilt from its floorplan, and ``make`` did not run the
stages, which the new settings would send back to the floorplan: the scripts
ran with the make rules' command lines. The GDS merge of both levels and the
slice's abstract and SS view were written from the recovered layouts of the
stage before the 304 ps slew limit, as a check that they still run (the
abstract is identical to release 1.0's), but they are not the build's.
Sign-off beyond the checks above, flat timing, equivalence, scan shift, the
cell tables, the ECO on the recovered layouts and the top's power under the
workload were not run. ``recovery_margin`` stays at 0 ps. The 3.1 ps that
sign-off read on the slice is one layout's figure, and the top's was not
measured.
