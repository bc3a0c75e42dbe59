Hold repair and repair margins
=============================

The gated slice netlist (clock-gating-1) with the scan reorder (slice-scan-order-1)
still took 1,696 hold buffers at the tree step. The hold slack just before that
repair, on a copy of the flow's own session, showed only 78 endpoints under the
5 ps margin at FF, but the repair reported 512:

.. code-block:: text

   pre2 fast: 78 endpoints under 5 ps
   pre2 fast: 265 endpoints under 10 ps
   pre2 fast: 664 endpoints under 15 ps
   [INFO RSZ-0046] Found 512 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1696 hold buffers.

Setup repair was not the cause. With the setup repair limited to a few cells,
or without its last steps, the count stayed at 1,696 to 1,866. The hold repair
by default also pads ends that already meet the margin narrowly, which in
effect raised the margin to 10 to 15 ps. The flow now repairs hold to its
margin and no further (``repair_hold_to_margin`` in the router's steps, and
the same option for the repair on extracted wires).

The margins themselves are set from measured figures. Each is the
specification's floor (15 ps setup at SS, 5 ps hold at FF) plus what the
flow's extraction reads better than sign-off's on the same routed layout, and
for the frozen design's setup also what the ECO lost at that level in release
1.0, so that the ECO still closes:

==============  ============================  ==============================  ==========
Setting         Flow less sign-off            ECO loss, release 1.0           Margin
==============  ============================  ==============================  ==========
slice setup     -7.7 ps (slice-signoff-7)     19.8 to 18.2 ps, 1.6 ps         16.6 ps
slice hold      +0.7 ps (slice-signoff-7)                                     5.7 ps
top setup       -15.4 ps (top-route-3)        56.3 to 23.7 ps, 32.6 ps        47.6 ps
top hold        +0.6 ps (top-route-3)                                         5.6 ps
ECO setup       -7.3 ps slice, -9.2 ps top                                    15 ps
ECO hold        +0.1 ps at both levels                                        5.1 ps
==============  ============================  ==============================  ==========

The ECO figures and the ECO loss come from measure-1. The frozen slice's come
from slice-signoff-7, a whole sign-off of the gated slice with the hold repair
to a 5 ps margin, where the flow read +21.3 ps and +5.3 ps and sign-off read
+29.0 ps and +4.6 ps. Its hold of +4.6 ps missed the 5 ps floor, which the
0.7 ps now added covers. The top's come from top-route-3 and top-timing-1
(+35.9 and +10.0 ps in the flow, +51.3 and +9.4 ps at sign-off). The power
recovery keeps each level's setup margin.

slice-signoff-7 otherwise passed every check but the record, whose figures
had moved with the gating (power 57.4 against 61.4 mW, synthesized cells
39,714 against 43,932).

===================================  ===============  =================  ===========
Slice, gated netlist                 Default padding  To the margin, 5   Margins set
===================================  ===============  =================  ===========
hold buffers at the tree step        1,696            1,238              1,253
hold buffers, routed                 2,186            1,403              1,429
placed cells, routed                 44,735           43,952             44,027
worst setup, flow's extraction       +21.7 ps         +21.3 ps           +16.6 ps
worst hold, flow's extraction        +7.7 ps          +5.3 ps            +5.9 ps
===================================  ===============  =================  ===========

The last column is the slice with the margins above and the power recovery
(recover-1), which spends setup slack down to the 16.6 ps margin.
