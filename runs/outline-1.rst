Release 1.2 outline at placement and global route
=================================================

Release 1.2 shrinks the slice to the specification's 56% and derives the top from it
(specification, section Floorplan). Each outline was judged at placement and at the placement's
global route before any detailed routing. The top's global route keeps 75% of each layer's
tracks (``make top``, which fails on any overflowing gcell), and the routing step keeps 80%.

Slice
-----

The slice's core is 509 rows by 2,545 sites, 137.43 um square. The floorplan check counts the
synthesized cells and SRAMs at 56.0% of it and the placed design at 61.8% (release 1.1: 53.8% and
59.7%), and passes every rule. The lane's 1,514 registers are placed between the macro columns
as before, with a median y of 88.0 um (release 1.1: 90.2 um), and 124 of them in the 32 rows above
the columns' halo. The slice then went through to GDS with no change to its flow.

==============================  ===============  ===============
Figure                          Release 1.1      Release 1.2
==============================  ===============  ===============
placed WNS at SS                +77.1 ps         +61.9 ps
routed WNS, flow                +29.8 ps         +30.2 ps
hold at FF, flow                +7.3 ps          +7.4 ps
router violations               0                0
cells                           43,233           43,237
sign-off setup, SS              +20.1 ps         +20.3 ps
sign-off hold, FF               +5.1 ps          +5.3 ps
cell power, workload            57.39 mW         57.54 mW
IR drop                         0.62%            0.62%
==============================  ===============  ===============

The whole sign-off of the new slice (slice-signoff-9) passed every check but ``record``, whose
area and wire length figures were those of release 1.1. They were recorded anew with
``--only placement,routing --record``.

Top
---

The unit's pins are placed on each floorplan by ``flow/top/pins.tcl`` and locked by
``make unit-pins``. The table gives the placement's global route of each try. Overflow is in
gcells and tracks at 75% of the tracks, and the busiest cut counts the nets across the spine on
any layer, as ``make top`` prints it.

===  =========  =====================  ====================  ========  ============  =========
Try  Spine      West ports             Placement             Overflow  Busiest cut   WNS
===  =========  =====================  ====================  ========  ============  =========
1    46.17 um   in interface order     density 0.55          14 / 16   1,107 nets    +66.3 ps
2    46.17 um   in interface order     density 0.45, rows    16 / 17   1,119 nets    +63.5 ps
                                       2.16 um off the
                                       slice pin edges
3    48.06 um   in interface order     density 0.55          7 / 7     1,132 nets    +34.5 ps
4    50.22 um   in interface order     density 0.55          12 / 13   1,126 nets    +74.6 ps
5    46.17 um   interfaces spread      density 0.55          2 / 2     1,079 nets    +70.1 ps
6    48.06 um   interfaces spread      density 0.55          2 / 2     1,136 nets    +46.0 ps
7    50.22 um   interfaces spread      density 0.55          0 / 0     1,069 nets    +59.7 ps
===  =========  =====================  ====================  ========  ============  =========

The first try overflowed in the spine's north half, at x 104 to 288 um and y 179 to 186 um, one
or two tracks over in each gcell. The gcells stand in the columns of the M5 straps, where the
via stacks down to the rails take about 89 of the M4 tracks (measure-5). Try 2 spread the west
end's modules and kept rows away from the north slices' pin edges, and changed nothing, and try 3
halved the count with a wider spine. The nets in the overflowing gcells of try 4 named the cause:
eight of them were ``node_rsp_data`` ports. In interface order the node response's 514 ports
fill the north 62% of the west band, so its whole bus runs east along the spine's north half,
where the broadcast to the north slices also runs.

The fix spreads each interface of an edge over the whole band in its own order, as the pin
placer of release 1.0 had done by the netlist. At 46.17 and 48.06 um two gcells stayed a track
over at one strap column, and try 6 went on to the routing step, whose global route after the
clock tree (80% of the tracks, with the clock's non-default rule) still had one gcell edge on
M2 a track over, so detailed routing was not started:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   route: 1 overflowing gcells after the clock tree

Try 7 keeps release 1.1's 50.22 um spine and has no overflow. Its tightest gcell, at (117.4,
189.2) um beside slice 1's pin edge, is 98% full. Its routing step, after the clock tree, again
had one M2 gcell edge a track over, at (212.0, 183.0) um. Padding the cells in and around it and
legalizing them twice only moved the edge to (269.0, 182.4) um, so the cells there were not its
cause. The global router does not see the cells' pin access on M2, which the spine's cells and the
slices' pin edges share, and small changes to the session moved such single edges about. The
routing step now keeps 70% of M2 for the global router and 80% of the other layers, and try 7's
layout then routed globally with no overflow after the clock tree and after repair, and in
detail with no violation:

.. code-block:: text

   route: 0 overflowing gcells after the clock tree
   route: 0 overflowing gcells after repair
   route: repaired global route, worst slack 42.2 ps, total negative slack 0.0 ps, worst hold slack 4.0 ps
   route: routed, worst slack 48.6 ps, total negative slack 0.0 ps, worst hold slack 16.7 ps

The die is 589.536 x 332.640 um, 196,103 um2,
4.4% under release 1.1's, of which the slice gives 3.4 points and the margin rows the rest.

Not judged here: sign-off of the top, which the release's later records cover. The tries ran on one build folder in turn, and the pictures of tries 1 to 6 were not kept.
