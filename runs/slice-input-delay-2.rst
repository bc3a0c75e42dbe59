Slice minimum input delays after the top's rebalance
===================================================

The slice's constraints assume how early the top's registers can deliver an
input, counted from the slice's mean register clock. Release 1.0 assumed 10 ps
for every input, from flat timing at FF in which the earliest input came
11.6 ps after that clock. Most of the slice's hold buffers stood between its
input pins and their first registers, because every input had to hold 10 ps
after the mean clock against registers clocked up to 40 ps later.

Once the top's registers were balanced against the slices at both corners
(top-cts-2, top-cts-3), ``make derive-slice-input-delay`` was run again on
flat timing of the routed unit, with the parasitics of sign-off's own
extraction of both levels (commit ac2c924 with the margins of 49138b3). It
gives the earliest arrival by port group:

.. code-block:: text

   slice input delay func FF: group scan_in          earliest    13.7 ps at u_slice_1/scan_in[22]
   slice input delay func FF: group tmax_slot        earliest    48.9 ps at u_slice_5/tmax_slot[4]
   slice input delay func FF: group tmax_tag         earliest    49.6 ps at u_slice_5/tmax_tag[9]
   slice input delay func FF: group rst              earliest    51.9 ps at u_slice_0/rst
   slice input delay func FF: group bcast_node       earliest    52.5 ps at u_slice_1/bcast_node[169]
   ...
   slice input delay func FF: group cfg_root_node    earliest   100.0 ps at u_slice_2/cfg_root_node[4]
   slice input delay func FF: earliest input 13.7 ps after the reference, at u_slice_1/scan_in[22]

The shift mode gives the same figures. Only the scan inputs, which the top
passes straight from its own chains, come early. The slice now assumes 45 ps
for every functional input and 12 ps for the scan inputs and the scan enable,
each a few picoseconds under its measurement. The sign-off configurations of
the slice and of its ECO state the same budgets (3.6% and 0.96% of the
period), and the flat timing check holds the boundary between the levels.

===================================  =================  =================
Slice, routed                        10 ps for all      45 ps and 12 ps
===================================  =================  =================
hold buffers at the tree step        1,253              441
hold buffers, routed                 1,429              599
placed cells                         44,027             43,216
worst setup, flow's extraction       +16.6 ps           +16.6 ps
worst hold, flow's extraction        +5.9 ps            +5.8 ps
===================================  =================  =================

The top was then rebuilt on the new slice views. Its own hold buffers went
from 5,373 to 4,341, and none of them stands at the slice pins.

Hold buffers by the class of their endpoint after this change (``checks/hold_buffers.tcl``):

====================================  =====  =====
Class                                 Slice  Top
====================================  =====  =====
top to slice pins                     332    0
slice pins to the top                 0      0
unit input ports                      0      4,132
SRAM inputs                           244    0
scan shift links                      21     74
other paths inside the level          2      135
====================================  =====  =====
