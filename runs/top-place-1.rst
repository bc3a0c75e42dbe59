Fences at the spine's ends
==========================

The plan puts ``ray_convert``, ``ray_dispatch``, ``node_arbiter`` and
``node_convert`` at the spine's west end, and ``leaf_merge`` and
``tmax_route`` at its east end. The first placements held them there with
fences whose members were found by instance name. All four runs below were
timing-driven at the slow corner, with ideal clocks, followed by
``repair_design``, ``repair_timing`` and a global route on M2 to M7.

In run 1 the fences held the modules' registers, less the per-column merges,
in a strip sized for 30% fill (74 um at the west end). The global route
overflowed across the whole west end and spilled over slices 0 and 1, where
M2 to M6 have no capacity:

.. code-block:: text

   place: fence west_end 1.1 to 74.2 x 146.3 to 194.4 um, 3617 cells, 1054.7 um2
   M2             1355163        499365           36.85%            75 /  0 / 163749
   M4             1248451        530663           42.51%            15 /  0 / 101167
   M6              831755        404796           48.67%            13 /  0 /  99192
   Tightest area (80.9, 142.5) (83.2, 144.8) um: 697% of what detailed routing can fill

``build/top/history/top-place-1-congestion.png`` marks the overflowing
gcells of this run.

The placer keeps every cell that is not a member out of a region. The
unnamed logic between the fenced registers, the port buffers and the buffers
that timing-driven placement adds were all pushed outside the fence, so that
about 3,300 nets crossed the spine 40 um east of the west edge, against 1,830
tracks on M4 and M6. Run 3, with fences over the whole spine of each outer
column, moved the crowd to the fence edge (6,619 nets across x = 150 um).
Run 4 grew each group by connectivity, adding 14,419 unnamed cells and the
port buffers to the west end, which removed most of the overflow, but the
timing-driven placer's own buffers and the first broadcast stage stayed
outside, and the west end missed by 694 ps at placement.

Run 2 has no fence at either end. The converters and the arbiter still land
in the west column, drawn there by the west-edge pins and by the slices' pin
order, which puts loads and requests on the west part of each slice's edge:

=================  =========  ==================  ========
Module             Registers  x, 10% to 90% (um)  Median
=================  =========  ==================  ========
``ray_port``       547        20.7 to 60.8        28.1
``ray_convert``    1267       30.9 to 88.5        59.9
``ray_dispatch``   684        48.0 to 166.4       56.4
``node_arbiter``   859        2.7 to 116.9        58.6
``node_convert``   260        9.4 to 53.0         17.3
``tmax_route``     226        579.6 to 596.6      591.6
``leaf_merge``     136        445.9 to 456.1      451.3
=================  =========  ==================  ========

The figures are of the final run, whose west column ends at x = 150.1 um and
east column begins at 450.2 um. The per-column merges of ``node_arbiter``,
``leaf_merge`` and ``tmax_route`` are left out. ``leaf_merge``'s port merge
sits at the east column's inner edge, the middle of its four column buses;
its output register drives the east pins 140 um away within the 500 ps
budget.

The fix is to fence only the register port's front end, which sits alone at
the south end of the central channel, and to grow its group by connectivity
so that its logic and port buffers go with it. The flow prints the table
above at each placement.

========  ===============================  ========  ========  ===========
Run       Fences                           Placed    Routed    Overflow
                                           WNS       WNS
========  ===============================  ========  ========  ===========
1         registers, 74 um west strip      +104 ps   -347 ps   382,413
2         none at the ends                 +87 ps    +85 ps    0
3         registers, outer columns         +82 ps    -466 ps   448,592
4         grown groups, outer columns      -694 ps   -323 ps   17
========  ===============================  ========  ========  ===========

Runs 1 to 3 used an earlier abstract of the slice, 140.13 um square, and run 4
the current one, 140.13 by 140.67 um. The worst slack of the global route is
from parasitics estimated on the routes, with ideal clocks.
