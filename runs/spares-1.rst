Spare cells at both levels
==========================

Release 1.3 places spare cells in the slice and the top, so that a late functional fix can be made in
metal only. spares-1 builds both levels with the new spare stage, from the build of release 1.2, and runs
sign-off's logic and timing groups with ``--only`` on the first routed layouts that hold spares.

Method
------

``flow/spare_plan.tsv`` gives each kind of spare, its master, its grid pitch, its count and the largest
distance that any standard cell of its region (a register of its clock for flops and clock gates) may lie
from the nearest spare of the kind. The stage between scan stitching and the clock tree
(``flow/slice/spares.tcl``, ``flow/top/spares.tcl``, with the shared steps in ``flow/spares.tcl``) puts
the spares on a staggered grid, moves sites off the SRAMs and slices, adds a site wherever a point of the
region is further than the distance less 2.5 um from every site, and stops if the counts differ from the
plan. Each spare has a tie cell of its own (``spare_tie_lo_...``, and ``spare_tie_hi_...`` for the set and
reset pins of DFFASRHQNx1). Outputs stay open. Combinational spares, every tie cell and every tie net are
dont-touch. Spare flops and clock gates are not, because the tree builder stops on a dont-touch register.
After legalization every spare and tie cell is fixed in place.

The flow's own sweeps skip the ``spare_`` prefix: the idle-buffer removal of the clock tree stage (in
``flow/scan_reorder.tcl``, which destroys buffers that drive nothing whatever their dont-touch flag), both
stitchers' flop collection and tie and buffer removal, the top's search for the sinks of its clock gates,
power recovery and the ECO's banned-cell search, which now stops on a banned spare.

Counts
------

=======  =======  =====================================  =====  ========  ==========
Level    Region   Kinds                                  Each   Spares    Distance
=======  =======  =====================================  =====  ========  ==========
slice    core     nand2, nor2, inv, buf                  82     328       15 um
slice    core     and2, or2, ao22, xor2, aoi21, oai21,   24     192       30 um
                  dff, icg (clk)
top      spine    nand2, nor2, inv, buf                  117    468       15 um
top      spine    and2, or2, ao22, xor2, aoi21, oai21,   37     333       30 um
                  dff, dffr, icg (clk)
top      channel  nand2, nor2, inv, buf                  9      36        15 um
top      channel  the nine 30 um kinds (clk)             5      45        30 um
top      margin   nand2, nor2, inv, buf                  61     244       15 um
top      front    dff, dffr, icg (reg_clk)               5      15        30 um
=======  =======  =====================================  =====  ========  ==========

The slice holds 520 spares and 520 tie cells, 1.2% of its 43,540 own cells. The top holds 1,141 spares
and 1,188 tie cells, 2.4% of its 47,492 own cells, over the 2% that was expected, because its rows are
sparsely filled and the distance rule sets the count by area. Measured on the routed layouts, the largest
distance from a standard cell to the nearest spare is 12.2 to 12.5 um (slice) and 10.9 to 14.1 um (top)
for the 15 um kinds, and 25.7 to 27.7 um (slice) and 20.6 to 25.5 um (top) for the 30 um kinds. The spares'
leakage at TT, from the kit's state-averaged figures, is 40.1 nW a slice and 90.0 nW in the top, 0.41 uW
for the unit.

Every spare kept its name, master, place and orientation from the spare stage to the routed layout at both
levels (1,040 and 2,329 spare and tie cells compared), and into the slice's ECO layout.

Figures
-------

The floorplan check's utilization stays as it was. Its new note gives the placed figure with and without
the spares:

.. code-block:: text

   check_floorplan: note spares: 1040 spare and spare tie cells, 82.8 um2; placed utilization 63.26% with them, 62.82% without
   check_floorplan: note spares: 2329 spare and spare tie cells, 192.6 um2; placed utilization 81.82% with them, 81.72% without

========================  ===============  ===============  ===============  ===============
Figure                    Slice 1.2        Slice spares-1   Top 1.2          Top spares-1
========================  ===============  ===============  ===============  ===============
setup at SS (sign-off)    +20.3 ps         +13.8 ps         +55.4 ps         not run
hold at FF (sign-off)     +5.3 ps          +5.4 ps          +11.6 ps         not run
setup at SS (flow)        +16.6 ps         +16.6 ps         +43.9 ps         +47.6 ps
hold (flow, fast)         +7.4 ps          +7.3 ps          +16.0 ps         +16.9 ps
own placed cells          43,237           43,540           46,386           47,492
spare and tie cells       0                1,040            0                2,329
placed utilization        61.8%            62.8% / 63.3%                     81.7% / 81.8%
router markers            0                0                0                0
========================  ===============  ===============  ===============  ===============

The release 1.2 figures are those of signoff-make-5 and its build. The placed utilization of the slice is
given without and with the spares, on the final layout (release 1.2: placed layout).

Sign-off
--------

slice-spares-timing2 and slice-spares-logic2 (``signoff run signoff/rtu_slice.toml --only timing`` and
``--only logic``) passed every check on the routed slice: parasitics, electrical, corners, slack,
exceptions, clocks, constrained, sdc, size, structure, equiv, crossings and rtl. Tied-clock spare flops did
not trip ``constrained``, and open spare outputs did not trip ``structure``.

The first run on a routed slice with spares failed two groups. Each tie net had the name of its tie cell,
so the netlist that the logic checks read declared a net and an instance with the same name, and every
logic check failed on it. The same clash left 495 tie nets without parasitics:

.. code-block:: text

   fail SS: 495 of 45997 loaded nets have no or partial parasitics (unrouted or open?): spare_tie_lo_and2_core_000, ...

The tie nets were renamed ``spare_tie_..._net``. The same build also showed that repair gives every pin of
a spare flop a tie cell of its own (120 extra tie cells named after the flops) unless the tie cell and its
net are dont-touch, so they now are.

The slice's setup at SS fell from +20.3 to +13.8 ps at sign-off, under the floor of 15 ps, while the flow
read +16.6 ps after recovery as in release 1.2. The worst path is the input port ``leaf_ready`` to
``u_filter.leaf_free[4]``, captured 45 ps before the mean register clock arrival:

.. code-block:: text

   Startpoint: leaf_ready (input port clocked by clk)
   Endpoint: u_filter.leaf_free[4]$_SDFF_PP1_
                                           0.0138   slack (MET)

This is open. The path does not pass a spare, and the spares moved the design's cells at legalization,
which changed the tree and the routing.

ECO
---

``make eco`` took both levels onto the late kit update with no banned instance left. Every spare and tie
cell has the same name, master, place and orientation in the frozen and the ECO layouts at both levels
(1,040 and 2,329 cells compared). On the slice's ECO layout, slice-eco-spares-logic and
slice-eco-spares-timing passed every check of the logic group, ``frozen`` included, and of the timing group.

========================  ===============  ===============  ===============  ===============
Figure                    Slice ECO 1.2    Slice ECO        Top ECO 1.2      Top ECO
========================  ===============  ===============  ===============  ===============
setup at SS (sign-off)    +22.4 ps         +15.6 ps         +32.5 ps         not run
hold at FF (sign-off)     +5.4 ps          +6.5 ps          +9.1 ps          not run
setup at SS (flow)                         +16.5 ps                          +31.7 ps
hold (flow, fast)                          +7.6 ps                           +13.7 ps
own placed cells          44,001           44,280           47,551           48,537
========================  ===============  ===============  ===============  ===============

The unit's own placed cells after the ECO are 8 x 44,280 + 48,537 = 402,777, with 10,649 spare and tie
cells beside them (``checks/cell_total.py``).

Not run
-------

top-spares-logic (``signoff run signoff/rtu.toml --only logic``) passed every check of the logic group on the
routed top with spares: size, structure, equiv, crossings and rtl. The reg_clk spares in the front end
connect to nothing, so they add no crossing. The top's timing group waited for the sign-off lock, which
other runs held, and had not given its result when this record was written. No whole sign-off run was made, and the project's spare check is not written yet:
the names and places were compared by a short script on the DEF files. The first round of the top ECO read
sign-off's parasitics through the flow's own target, outside the sign-off lock.
