Routed top, GDS and the first back-end sign-off
================================================

The top is routed from its clock tree database. Signals use M2 to M7, with M1
for pin access only, and the slices' abstracts block M1 to M6 over them, so M7
alone crosses the slices. The global route must end with no overflowing gcell,
first on the clock tree's placement and again after repair, and setup may miss
by at most 20 ps there, or detailed routing is not started. The clock branches
are balanced once more on the first global route. Repair on the global routes
runs at SS and FF, then detailed routing, repair on extracted wires and fill
with plain fillers.

.. code-block:: text

   route: 0 overflowing gcells after the clock tree
   route: global route, worst slack 34.8 ps, worst hold slack -16.9 ps
   route: 0 overflowing gcells after repair
   route: repaired global route, worst slack 64.9 ps, total negative slack 0.0 ps, worst hold slack 6.6 ps
   route: 0 router markers after fill
   route: 411 M7 wires over the slices, 0 of them horizontal
   route: 0 signal ports without a buffer of their own
   route: worst slack 70.9 ps, total negative slack 0.0 ps, worst hold slack 6.0 ps

Detailed routing took 9 s on six threads. The tightest gcell of the global
route, 96% full, lies at the pin edge of slice 5 (x 417 um).

=====  ==========  =====  ==========
Layer  Wire        Layer  Wire
=====  ==========  =====  ==========
M2     155,024 um  M5     100,208 um
M3     93,429 um   M6     127,316 um
M4     196,053 um  M7     99,648 um
=====  ==========  =====  ==========

Overflow at the first route
---------------------------

The first routed run stopped short of a clean global route: two gcell edges on
M2 took one track more than the adjusted capacity, in ``ray_convert``'s division
stages at (77, 189) um, where the hold buffers of the clock tree step had
crowded the rows. Lowering M2's adjustment from 0.25 to 0.2 or 0.15 moved the
overflow without removing it. An annealing pass of the placement after the
tree's repair (``improve_placement``) removed it.

A later placement left one edge one track over, at the corner of slice 3 where
the central channel meets the spine (295, 196 um), again with free tracks left.
The routing step now keeps 80% of each layer's tracks for the global router,
where placement's check keeps 75%. Detailed routing had cleared every such edge
at 75%, so the change does not hide a real shortage.

Port buffers
------------

A sign-off run on an earlier routed top failed ``electrical`` on one port:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 236 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n

Setup repair in the stitch step had taken out the buffer behind ``reg_rst_n``,
which gained no time. Marking every port buffer ``dont_touch`` from placement
on kept them, but froze 1,540 buffers at their first size, and the global
route then missed by 24.4 ps. Each step after placement now puts a buffer back
at every signal port that has lost its own, one port in this run, and the route
counts the bare ports at the end.

GDS
---

``flow/top/gds.py`` reads ``final.def`` with the kit's LEFs and the slice's
abstract, fills the standard cells from the kit's GDS, and merges
``build/slice/final.gds`` into the eight empty ``rtu_slice`` cells. Cells that
the top already holds, the kit's cells and the vias, are kept and not added to
a second time.

.. code-block:: text

   gds: 8 rtu_slice instances, each 140.130 x 140.670 um with 825380 instances inside
   gds: rtu holds 213 cell and via masters, 17 of them vias

A check after the merge found the 188 cells that the top and the slice's GDS
share identical in both, the ``rtu_slice`` cell equal to the slice's own top
cell, and the eight placements equal to the DEF's, the north row mirrored
(MX). The fill takes 932,058 cells of one and two sites, and the GDS is
209 MB.

Sign-off
--------

``signoff run signoff/rtu.toml --only slack,electrical,clocks,placement,routing,grid``
on ``final.def`` and ``final.gds``, with the constraints that count chain 25's
ports from ``reg_clk``, took 18 minutes on six cores:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 168 s
   PASS  electrical   13 of 13 items passed, 303 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 303 s
           note: timed by the project's Liberty views as given, not flat: rtu_slice
   PASS  grid         7 of 7 items passed, 346 s
   PASS  routing      6 of 6 items passed, 599 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       16 of 16 items passed, 1079 s
   figures: die_area_um2=2.0521e+05 core_area_um2=2.0317e+05 cell_area_um2=7430.3 wire_length_um=7.7168e+05 period_ns=1.25 setup_slack_ns=0.081723 hold_slack_ns=0.004712
   SIGNOFF PARTIAL rtu (not signed off): 6 passed; not run: lock, design, bench, ...

================================  ================  ================
Figure                            Flow              Sign-off
================================  ================  ================
worst setup slack, func, SS       +70.9 ps          +81.7 ps
worst setup slack, func, FF                         +293.4 ps
worst setup slack, shift, SS                        +993.9 ps
worst hold slack, SS              +6.0 ps (both)    +23.8 ps
worst hold slack, FF                                +4.7 ps
clock insertion, clk, SS          509.6 ps          521.1 ps
clock skew                                          38.6 ps
skew at port registers                              17.1 ps
largest clock slew, TT                              26.3 ps
router markers                    0                 0
top cells (no fill)               54,252            54,252
================================  ================  ================

The worst setup path at SS runs from ``ray_in_valid`` to the ray port's spare
registers. Sign-off extracts the wires afresh and reads 12 ps more insertion
than the flow. Hold at FF is 4.7 ps, just under the flow's 5 ps margin, and
met.

Figures before and after routing
--------------------------------

==========================  ============  ============
Figure                      Clock tree    Routed
==========================  ============  ============
worst setup slack           +31.2 ps      +70.9 ps
worst hold slack            +7.4 ps       +6.0 ps
overflow                    (not routed)  0
router markers                            0
top cells                   48,293        54,252
top cell area with taps     7,070 um2     7,573 um2
hold buffers                4,547         6,558
clock buffers               486           488
==========================  ============  ============

Repair on the global routes added 3,946 buffers on 3,845 nets, most of them
into or over the slices, where repair sharpens edges against crosstalk that no
limit asks for. Flow figures are on extracted wires with both
corners loaded.

Not run
-------

On this layout: DRC and LVS of the merged GDS, IR drop, power, flat timing
across the top and the slices, equivalence of the routed top, the scan shift
simulation of the top and the rest of sign-off. The picture ``build/top/final.png`` shows the cells
of the spine and the central channel at 0.25 um a pixel, too coarse for the
wires.
