Top floorplan from the placed slice's abstract
===============================================

The top is sized from the slice abstract that the slice flow writes, 140.13 by
140.67 um. Two rows of four slices stand along a horizontal spine, with column
j holding slice 2j in the south row and slice 2j+1 in the north row, as the
column merges of node requests and leaf work expect. The north row is mirrored
(MX), so every slice's pin edge faces the spine.

The sizes follow from the abstract and four settings: a 5 um margin at each die
edge, channels of at most 10 um, a 50 um spine and a 1.08 um halo around each
slice. The slices stand on a 0.144 um grid in x, the common pitch of M3 and M5,
so that their pins land on the top's tracks, and on the 0.27 um row grid in y.

=============================  ==============================================
Size                           Value
=============================  ==============================================
column pitch                   150.048 um (140.13 + 10, down to the 0.144 grid)
channel                        9.918 um
spine                          50.22 um (y 145.80 to 196.02)
die                            600.336 x 341.820 um, 1.76 to 1
slice origins, x               5.040, 155.088, 305.136, 455.184 um
slice origins, y               5.130 (south, R0), 196.020 um (north, MX)
=============================  ==============================================

.. code-block:: text

   floorplan: die 600.336 x 341.820 um, slice 140.130 x 140.670 um
   floorplan: channel 9.918 um, spine 50.220 um (y 145.800 to 196.020)
   floorplan: spine M2 1395 tracks (pitch 0.036 um)
   floorplan: spine M4 1046 tracks (pitch 0.048 um)
   floorplan: spine M6 784 tracks (pitch 0.064 um)

The plan's 560 by 320 um rested on a 130 um slice. The slice grew to 140 um at
its first synthesis, so the die grew by 40 um in x and 22 um in y, and the
spine keeps its 50 um with 1,830 tracks on M4 and M6.

Rows stand only in the spine, in the central channel and in the north and
south margins. The other channels and the margins beside the slices hold no
cells. Taps go every 25 um along each row, with a tap at each row end.

Pins
----

======  ====================================  =======  ==========
Edge    Ports                                 Pins     Layers
======  ====================================  =======  ==========
west    ``ray_in_*``, ``node_req_*``,         822      M4 472,
        ``node_rsp_*``, within the spine               M6 350
east    ``leaf_*``, ``tmax_*``, within the    132      M4 88, M6 44
        spine
south   ``csr_*``, ``reg_clk``,               81       M5 45, M7 36
        ``reg_rst_n``, within the central
        channel
north   ``clk``, ``rst_n`` at the central     567      M5 311,
        channel, ``scan_*`` along the edge             M7 256
======  ====================================  =======  ==========

The west edge takes 822 pins in 50 um of spine, 45% of its M4 and M6 tracks.

Power grid
----------

The top's cells have M1 and M2 rails, M5 straps (0.12 um, 10.8 um pitch) and M6
straps (0.288 um, 21.6 um pitch). The slices cut these off, so they stay in the
spine, the channels and the margins. M7 straps (0.544 um, 5.4 um pitch) run
over the whole die and land on the slices' M6 supply pins. An M8 and M9 mesh
(1.6 um, 10 um pitch) carries the supply from the bumps. The M7 offset is
chosen by the script so that no strap straddles a slice edge. With the
platform's offset, 52 vias to the slices' M6 pins were dropped at the west
edges of slices 0 and 1 (PDN-0110); with the chosen offset none are dropped.

.. code-block:: text

   pdn: M7 straps at offset 2.106 um, 0.160 um clear of every slice edge
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   pdn: 128 bumps in 8 columns at x 13.40 136.81 163.45 286.86 313.50 436.91 463.54 586.95, 384 VDD and 288 VSS feed points

Bumps stand over every macro column, the two columns of each channel's pair
and the outer column at each die edge. Along a column, bumps are 20 um apart
and alternate between the rails, and the two columns of a pair are staggered,
so that each rail has a bump every 40 um along every column. Each bump feeds
the M9 straps under its 16 um pad at three points 6 um apart. The power grid
step writes these points to ``build/top/bumps.toml`` as ``[power]`` sources.

Not checked here: IR drop, via spacing at V6 and V8 in the kit's DRC deck, and
the grid under a routed design.
