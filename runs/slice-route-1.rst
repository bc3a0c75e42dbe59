First routed slice
==================

The slice was taken from the current RTL through scan stitching, the clock
tree, global and detailed routing and fill, with repair at the slow and the
fast corner after the tree, on global routes and on extracted wires. Global
routing ended with no overflow and 27% of the tracks in use. Its tightest
spot, 92% full, is again the pin face of the west ray banks, where the lane
reads them. Detailed routing then left 7 markers that no setting of the router
can clear:

.. code-block:: text

   Violations left: 6 Metal Spacing on M4, 1 Width Table on M5.
     1 at ( 16.70 42.29 ) - ( 16.72 42.34 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 70.02 140.53 ) - ( 70.07 140.67 ): more nets than tracks

Both come from the floorplan. The SRAMs of a column abut, and ``rd_out[0]`` of
every fakeram is an M4 pin 0.048 um above the macro's lower edge, so in each
upper bank it stands 0.048 um from the M4 obstruction of the bank below. The M4
spacing table asks 0.072 um next to wide metal, and each column has three such
abutments. The ``clk`` pin is 0.048 um wide on M5, a width that M5's width
table does not allow. Sign-off's routing check fails on the six spacing
markers:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 279 s
           fail rules/Metal_Spacing/M4: 6 in .../routing/violations.txt: _11017_ and inst:u_list_store.g_bank[0].u_sram.u_ram at 16.708 42.312 um, ...

A scratch copy of the flow, with two M4 pitches (0.096 um) between the banks
of a column and a 0.024 um ``clk`` pin, routed with no marker and passed
sign-off's routing and slack checks. The change to ``flow/slice/floorplan.tcl``
has been asked for and is not in this run.

==========================  =================  =================
Figure                      This run           Floorplan fixed
==========================  =================  =================
router markers              7                  0
sign-off routing            FAIL (6 markers)   PASS
setup slack, flow           +37.7 ps           +19.5 ps
hold slack, flow            +7.6 ps            +5.8 ps
setup slack, sign-off       +46.4 ps           +28.1 ps
hold slack, sign-off        +7.0 ps (FF)       +5.4 ps (FF)
cell area with macros       12,383 um2         12,422 um2
cells                       50,165             50,067
==========================  =================  =================

The two runs differ by some tens of ps of setup slack with the same netlist,
which is placement noise. Flow figures are on extracted wires with both corners
loaded. The worst path of this run is the lane's significand product, from
``g_lane[0].u_box_lane`` operand registers through a chain of MAJ and FA cells
into ``lower_product_significand_2``.

Clock
-----

The tree has 433 buffers and an insertion delay, as the mean clock arrival at
the registers, of:

=====================================  ========  ========  ========
Clock driven                           SS        TT        FF
=====================================  ========  ========  ========
by the SDC's BUFx4 (sign-off)          244.1 ps  173.1 ps  133.6 ps
with an ideal edge at the pin (views)  217.2 ps  157.5 ps  123.9 ps
=====================================  ========  ========  ========

The second row is what the slice's Liberty views carry, and what the top's tree
must balance against. Sign-off measured 20 ps of clock skew, 8.5 ps of skew at
the port registers and a largest clock slew of 33 ps. Every SRAM clock pin lies
within 13 ps of the register mean at both corners.

The first views of the routed slice were written from an extraction that the
timer never got (``extract_parasitics`` without ``-for_timing``), so their
wires had no load and their insertion delay read 153 ps at SS. The views now
take the extraction for timing.

Sign-off
--------

The run took the checks ``slack``, ``electrical``, ``clocks``, ``placement``
and ``routing`` (``--only``) on ``final.def``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 23 s
   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        36 of 36 items passed, 147 s
   FAIL  routing      5 of 6 items passed, 279 s
   PASS  clocks       10 of 10 items passed, 668 s
   figures: die_area_um2=19712 core_area_um2=19636 cell_area_um2=8068.2 wire_length_um=3.0167e+05 period_ns=1.25 setup_slack_ns=0.046379 hold_slack_ns=0.006967
   SIGNOFF FAIL rtu_slice (not signed off): 4 passed; failed: routing; ...

Not run: DRC and LVS on the GDS, IR drop, equivalence of the routed netlist and
the rest of sign-off. Slack on paths through the SRAMs rests on their typical
views and is an estimate.

Hold margin
-----------

Repair keeps 5 ps of hold slack in hand. This run holds about 3,200 hold
buffers (2,383 after the tree and 801 on global routes), most of them between
input pins and their first registers. With 10 ps the fixed floorplan needed
4,223 hold buffers in all, against 2,979 with 5 ps, and ended at 51,311 cells
(12,522 um2) against the specification's ceiling of 52,000. The margin stays at
5 ps, although flat timing across the two levels may read a few ps of hold
worse than the slice alone.
