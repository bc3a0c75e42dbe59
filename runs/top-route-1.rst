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
   route: global route, worst slack 29.4 ps, worst hold slack -27.9 ps
   route: 0 overflowing gcells after repair
   route: repaired global route, worst slack 57.4 ps, total negative slack 0.0 ps, worst hold slack 6.6 ps
   route: 0 router markers after fill
   route: 412 M7 wires over the slices, 0 of them horizontal
   route: 0 signal ports without a buffer of their own
   route: worst slack 69.3 ps, total negative slack 0.0 ps, worst hold slack 7.7 ps

Detailed routing took 6.5 s on six threads. The tightest gcell of the global
route, 96% full, lies at the pin edge of slice 5 (x 405 um).

=====  ==========  =====  ==========
Layer  Wire        Layer  Wire
=====  ==========  =====  ==========
M2     155,921 um  M5     100,974 um
M3     93,500 um   M6     126,888 um
M4     195,623 um  M7     98,904 um
=====  ==========  =====  ==========

Overflow at the first route
---------------------------

The first routed run stopped short of a clean global route: two gcell edges on
M2 took one track more than the adjusted capacity, in ``ray_convert``'s division
stages at (77, 189) um, where the hold buffers of the clock tree step had
crowded the rows. Lowering M2's adjustment from 0.25 to 0.2 or 0.15 moved the
overflow without removing it. An annealing pass of the placement after the
tree's repair (``improve_placement``) removed it, and the route has had none
since.

Port buffers
------------

The first sign-off run on the routed top failed ``electrical`` on one port:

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
   gds: rtu holds 212 cell and via masters, 17 of them vias

A check after the merge found the 188 cells that the top and the slice's GDS
share identical in both, the ``rtu_slice`` cell equal to the slice's own top
cell, and the eight placements equal to the DEF's, the north row mirrored
(MX). The fill takes 929,683 cells of one and two sites, and the GDS is
209 MB.

Sign-off
--------

``signoff run signoff/rtu.toml --only slack,electrical,clocks,placement,routing,grid``
on ``final.def`` and ``final.gds``:

.. code-block:: text

   (sign-off lines)

================================  ================  ================
Figure                            Flow              Sign-off
================================  ================  ================
worst setup slack, func, SS       +69.3 ps          (sign-off)
worst hold slack                  +7.7 ps           (sign-off)
router markers                    0                 (sign-off)
top cells (no fill)               54,996            (sign-off)
================================  ================  ================

Figures before and after routing
--------------------------------

==========================  ============  ============
Figure                      Clock tree    Routed
==========================  ============  ============
worst setup slack           +32.6 ps      +69.3 ps
worst hold slack            +6.4 ps       +7.7 ps
overflow                    (not routed)  0
router markers                            0
top cells                   48,496        54,996
top cell area with taps     7,073 um2     7,642 um2
hold buffers                4,822         7,323
clock buffers               469           476
==========================  ============  ============

Repair on the global routes added 3,997 buffers on 3,914 nets, most of them
into or over the slices, where the router's repair sharpens edges against
crosstalk that no limit asks for. Flow figures are on extracted wires with both
corners loaded.

Not run
-------

DRC and LVS of the merged GDS, IR drop, power, flat timing across the top and
the slices, equivalence of the routed top, the scan shift simulation of the top
and the rest of sign-off. The picture ``build/top/final.png`` shows the cells
of the spine and the central channel at 0.25 um a pixel, too coarse for the
wires.
