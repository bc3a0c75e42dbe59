Slice placement on the current RTL
==================================

The slice was placed with the scan flops and the clock gates in, at the slow
corner, with 5% derates, 38 ps of setup uncertainty and ideal clocks. Global
placement was timing and routability driven, followed by port buffers,
``repair_design``, detailed placement, ``repair_timing`` and detailed
placement again. ``scan_en`` is left free during placement, so that repair
buffers it like any input.

.. code-block:: text

   scan: 11017 flops swapped, 32 chains of at most 350
   Design area 12180 um^2 62% utilization.
   place: 46628 cells, worst slack 78.1 ps, total negative slack 0.0 ps

The worst paths run in the lane's first stage, from the ray record register
``g_lane[0].u_box_lane.record`` to the subtract stage's exponent registers:

========================  ================================  =====  ========
Start                     End                               Cells  Slack
========================  ================================  =====  ========
``record[34]``            ``lower_exponent_1[1][2][3]``     33     78.1 ps
``record[37]``            ``lower_exponent_1[0][2][2]``     32     79.3 ps
``record[11]``            ``lower_exponent_1[0][0][6]``     37     79.4 ps
========================  ================================  =====  ========

Both ends lie in ``g_lane[0].u_box_lane``. The cells are AO, OA, XNOR,
majority and two-input gates of about 30 ps each, the next-up of the origin
followed by the FP16 subtract in one cycle. The first path, after its SDFHx4:

.. code-block:: text

   AND4x2 AND4x1 INVx1 AO221x1 OA211x2 AOI21x1 AND2x2 INVx2 AO21x1 OA21x2 AND2x2
   AO21x2 XOR2x1 NAND2x1 NOR2x1 AO22x1 OA21x2 MAJx2 MAJx2 AO21x1 AOI21x1 XNOR2x2
   AO22x2 NOR2x1 OAI21x1 AND2x2 AO21x1 XNOR2x1 AOI21x1 NOR2x1 AND2x4 INVx2 AO221x1 In an earlier run on older RTL, the worst path
started at the ``leaf_ready`` input, which the leaf queue reads unregistered,
and ran through five full adders of the queue's occupancy count into
``u_filter.occupancy[4]`` with 46.9 ps to spare. Neither is a placement
problem.

Two floorplan faults were mended on the way, without a change in the
utilization:

- At the platform's strap offsets one M5 strap pair straddled the east edge
  of the west SRAM column, and pdngen dropped 166 vias to the SRAMs' M4 supply
  bars (PDN-0110). The M5 and M6 straps now stand on routing tracks, clear of
  that edge, and no via is dropped.
- With the die equal to the core, the rails on the outer row edges stuck out
  of the die (GRT-0041 on 164 places), and so did the abstract's obstructions,
  by 23 nm. The die now has one row of margin below and above the core
  (140.13 x 140.67 um), and the SRAM columns start on the first M4 track inside
  the core, 18 nm above its edge.

======================  ==========  ==========  ==========
Run                     4           5           6
======================  ==========  ==========  ==========
worst slack             49.0 ps     45.3 ps     78.1 ps
dropped SRAM vias       166         0           0
wires outside the die   164         164         0
======================  ==========  ==========  ==========

The slack moves by some tens of ps between these runs with no change in the
logic, so read it as placement noise around a met clock.

A global route of the placed slice ends with no overflow and 24% of the
tracks in use. Its tightest spot, 90% full, lies at the pin face of the west
ray banks (17.1 to 19.4 um, 103.7 to 106.0 um), where the lane reads them.

=======================  ============  ===========
Figure                   Target        Placed
=======================  ============  ===========
worst setup slack        -62 ps        +78.1 ps
total negative slack     none given    0 ps
utilization              56% at synth  62%
SLVT share               25%           0%
global route overflow    0             0
=======================  ============  ===========

Not checked at this stage: hold, clock tree, detailed routing, DRC, IR drop.
The scan inputs are tied to ground until the chains are stitched after global
placement. The early sign-off run used a working copy of the slice
configuration with a port budget entry and a design file that the repository
does not have yet.
