Outline figures of release 1.1
==============================

measure-5 reads the figures that size a new outline from the final layouts of release 1.1
(commit 6756b39), frozen and ECO. For the slice these are its synthesized and placed areas, its
north-edge pins and a global route. For the top they are the nets and usable tracks across the
spine, the cells in each region and the unit's pins. ``make outline-figures`` runs
``checks/outline_figures.tcl`` once per level on any build, and the release's build folders
were only read (``RELEASE`` below):

.. code-block:: text

   make outline-figures OUTLINE_SLICE=RELEASE/slice OUTLINE_TOP=RELEASE/top \
     OUTLINE_SYNTH=RELEASE/synth OUTLINE_FIGURES=build/measure-5/frozen
   make outline-figures OUTLINE_SLICE=RELEASE/eco/slice OUTLINE_TOP=RELEASE/eco/top \
     OUTLINE_SYNTH=RELEASE/eco/synth OUTLINE_FIGURES=build/measure-5/eco

The global route is run anew on each ``final.odb``, on the route stage's own layers and
adjustment: M2-M6 with the clock on M4-M6 and 0.25 at the slice, and M2-M7 with the clock on
M4-M7 and 0.2 at the top. The detailed wires are dropped in the session first, because the
router leaves every net that already has wires unrouted (a first try on the top routed 0
nets). Per-gcell figures come from the gcell grid that the router leaves in the database
(``dbGCellGrid`` ``getCapacity`` and ``getUsage``) and from its guides. The capacity of a gcell
edge is the layer's whole track count, and its use takes in the tracks that the adjustment,
the macros, the slices and the power grid remove. The usable tracks of an edge are therefore
its capacity less its use plus its own wires, counted from the guides. A net under the clock
tree's non-default rule counts ceil((width + 2 spacing) / pitch) tracks, which is 3 on M4-M7.
On every layer of all four runs the guides give exactly the router's demand, and the usable
tracks summed over the die give exactly its resource. The script fails when either differs by
more than 0.5%.

.. code-block:: text

   outline top: layer      guides     demand     usable   resource full edges
   outline top: M4         356881     356881    1263929    1263929        587
   outline top: M6         251325     251325     939668     939668        216
   outline top: PASS, figures read in 17.1 s

Slice
-----

The core is 19,636.4 um2. Areas are summed from the masters' LEF outlines. The placed
standard cells leave out taps and fill, and the taps are listed apart.

=================================  ===================  ===================
Figure                             Frozen               ECO
=================================  ===================  ===================
synthesized standard cells         39,714, 6,318.2 um2  40,442, 6,360.7 um2
macros (8)                         4,253.6 um2          4,253.6 um2
synthesized total, share of core   10,571.8 um2, 53.8%  10,614.3 um2, 54.1%
placed standard cells              43,233, 7,529.5 um2  43,975, 7,594.3 um2
taps                               2,104, 61.4 um2      2,104, 61.4 um2
fill                               7,177.3 um2          7,112.5 um2
placed cells, taps and macros      60.3%                60.6%
=================================  ===================  ===================

The synthesized share repeats the floorplan check's 53.8%. Placement, scan, the clock tree and
the repairs grow the standard-cell area by 19.2% over synthesis. The ECO's synthesized netlist
is the frozen one with the banned cells replaced.

=====  =========  =======  ======  ========  ==========  =========
Layer  Resource   Demand   Use     Overflow  Full edges  Use (ECO)
=====  =========  =======  ======  ========  ==========  =========
M2     332,351    51,070   15.37%  0         234         15.49%
M3     535,316    196,471  36.70%  0         277         36.82%
M4     402,781    135,601  33.67%  0         342         33.65%
M5     483,630    144,066  29.79%  0         292         29.83%
M6     305,000    70,399   23.08%  0         64          23.29%
all    2,059,078  597,607  29.02%  0                     29.11%
=====  =========  =======  ======  ========  ==========  =========

A full edge has every usable track taken. 599 of the 47,318 gcells that hold wires are at 90%
or more in one direction (562 after the ECO). The tightest gcells are these:

=============================  ==========  ========  =====
Gcell (um)                     Horizontal  Vertical  Share
=============================  ==========  ========  =====
(69.0, 139.7) (69.5, 140.7)    37 of 37    none      100%
(69.5, 139.7) (70.1, 140.7)    37 of 37    none      100%
(92.3, 117.4) (92.9, 118.0)    15 of 24    21 of 21  100%
(92.3, 118.0) (92.9, 118.6)    14 of 24    21 of 21  100%
(90.1, 65.0) (90.6, 65.5)      11 of 20    21 of 21  100%
=============================  ==========  ========  =====

The first two lie in the top gcell row, 1.0 um high, under the north-edge pins. In the others,
at x 90 to 93 um, every vertical track is taken. After the ECO the same places lead, with
(59.3, 139.7) in the pin row added.

The slice has 679 signal pins, all on the north edge. 339 stand on M3 from 1.989 to 137.925 um,
0.396 um apart as a rule and at the closest. 340 stand on M5 from 2.220 to 138.108 um, 0.384 um apart
as a rule and 0.144 um at the closest.

Top
---

The die is 600.336 by 341.820 um. The spine runs from 145.80 to 196.02 um, and 88 gcell rows
lie in it. At each cut the table counts the nets that cross the spine on M4, on M6, on either
of them and on any horizontal layer (M2 as well). The tracks are wire tracks of the usable
tracks over those rows, M4 and M6 together.

==================  ====  ====  ======  ====  ===========  =====  ======  =====
Cut x (um)          M4    M6    Either  Any   Tracks       Share  ECO     ECO
                                                                  either  share
==================  ====  ====  ======  ====  ===========  =====  ======  =====
25.0                393   317   710     825   742/1,362    54%    714     55%
50.0                370   285   654     761   687/1,362    50%    657     51%
75.0                440   343   782     984   825/1,362    61%    787     61%
100.0               435   341   770     986   815/1,362    60%    775     60%
125.0               396   298   692     914   753/1,362    55%    690     55%
150.0               379   277   655     956   685/1,366    50%    662     51%
150.1 channel 1     379   277   655     956   685/1,366    50%    662     51%
175.0               349   261   610     938   628/1,273    49%    614     50%
200.0               368   260   628     942   637/1,362    47%    629     47%
225.0               317   226   543     813   551/1,362    40%    546     41%
250.0               295   214   509     714   522/1,273    41%    518     42%
275.0               406   305   710     952   739/1,362    54%    720     55%
300.0               450   338   786     1031  845/1,361    62%    799     63%
300.2 channel 2     428   340   768     1016  827/1,361    61%    776     61%
325.0               379   303   680     894   716/1,362    53%    673     52%
350.0               322   243   565     785   589/1,362    43%    569     44%
375.0               305   213   518     745   532/1,362    39%    516     39%
400.0               288   202   490     727   494/1,362    36%    483     36%
425.0               301   213   514     747   530/1,362    39%    515     39%
450.0               305   208   513     721   515/1,366    38%    516     38%
450.2 channel 3     299   209   508     725   510/1,272    40%    508     40%
475.0               247   169   416     626   424/1,362    31%    418     31%
500.0               217   141   358     501   367/1,362    27%    360     27%
525.0               160   101   261     357   263/1,362    19%    264     20%
550.0               110   74    184     242   186/1,362    14%    192     14%
575.0               102   67    169     215   180/1,362    13%    172     13%
600.0               55    38    93      131   93/1,389     7%     89      6%
busiest, 294.7      477   376   851     1110  907/1,362    67%    858     67%
least spare, 293.6  446   369   815     1090  871/1,273    68%    825     69%
==================  ====  ====  ======  ====  ===========  =====  ======  =====

The busiest cut lies 5.5 um west of the central channel line, with 851 nets on M4 or M6 (858
after the ECO, at 295.3 um) against the plan's 760. Away from the die edge a cut has 1,361 to
1,366 usable tracks, about 779 on M4 and 583 on M6, where the pitch alone gives 1,830. The via
stacks from the M5 straps down to the rails stand every 5.4 um and take 89 more M4 tracks in
their gcell column, so a cut there has 1,272 or 1,273. The cut with the fewest spare tracks
(293.6 um) is one of them. The router also takes M2 across the spine, and 248 nets cross the
central channel line on M2 alone.

=================  =======  ===========  =====  ========  ========  =======  =======
Region             Cells    Area (um2)   Taps   Tap area  Row area  Density  ECO
                                                                             cells
=================  =======  ===========  =====  ========  ========  =======  =======
spine              46,095   6,594.8      2,442  71.2      28,764.2  23.2%    47,165
central channel    646      90.1         2,084  60.8      2,172.5   6.9%     640
north margin       505      52.0         180    5.2       1,784.9   3.2%     508
south margin       24       4.3          179    5.2       1,784.9   0.5%     24
=================  =======  ===========  =====  ========  ========  =======  =======

A cell belongs to the region of its centre. The channel's figures leave out its part of the
spine. The other channels and the ends beside the outer columns have no rows and hold no cells.
The top's 47,270 standard cells cover 6,741.3 um2 (48,337 and 6,886.3 um2 after the ECO), and
its 4,885 taps 142.4 um2. After the ECO the spine holds 6,735.1 um2, the channel 91.1 um2, the
north margin 55.8 um2 and the south margin 4.4 um2.

The unit's 1,602 signal pins are the same in both layouts:

=====  =====  =====  ===================  ==========  =========  =======
Edge   Layer  Pins   Span (um)            Length      Min pitch  Typical
=====  =====  =====  ===================  ==========  =========  =======
west   M4     466    145.836 - 195.948    50.112      0.096      0.096
west   M6     356    145.808 - 195.984    50.176      0.128      0.128
east   M4     76     161.004 - 187.884    26.880      0.096      0.096
east   M6     56     145.808 - 187.792    41.984      0.128      0.128
south  M5     48     295.308 - 303.468    8.160       0.096      0.096
south  M7     33     297.232 - 303.376    6.144       0.128      0.128
north  M5     329    3.756 - 591.804      588.048     0.096      0.192
north  M7     238    107.920 - 570.768    462.848     0.128      0.256
=====  =====  =====  ===================  ==========  =========  =======

The west edge holds 822 pins in 50.2 um, and the east edge 132 in 42.1 um.

=====  ==========  =========  ======  ==========
Layer  Resource    Demand     Use     Use (ECO)
=====  ==========  =========  ======  ==========
M2     1,392,945   222,012    15.94%  16.01%
M3     1,672,256   230,326    13.77%  13.99%
M4     1,263,929   356,881    28.24%  28.37%
M5     1,189,727   145,245    12.21%  12.24%
M6     939,668     251,325    26.75%  26.79%
M7     3,154,295   170,202    5.40%   5.41%
all    9,612,820   1,375,991  14.31%  14.39%
=====  ==========  =========  ======  ==========

The top's route has no overflow. 1,293 of the 147,392 gcells that hold wires are at 90% or
more in one direction (1,808 after the ECO). The tightest lie in the spine, each with every
horizontal track taken: (296.4, 185.8) with 24 of 24 beside the central channel, (341.4, 182.4)
with 21 of 21 and (95.8, 190.9) with 22 of 22.

Checks and times
----------------

Two other runs read the frozen layouts for comparison. On ``grouted.odb``, the route stage's own
database before detailed routing, the slice's demand is 597,637 tracks and the busiest spine
cut 852 nets. With ``OUTLINE_ADJUSTMENT=0.25``, the placement-stage spine check's value, the
top's M4 and M6 resources are 1,247,364 and 820,234 tracks, the same as in top-place-2. A cut
then has 1,280 to 1,289 usable tracks, or 1,107 to 1,128 in a via stack's column. The busiest
cut takes 71% of its tracks, and the one with the fewest spare 76%.

The script was seen to fail on two bad inputs. The slice's floorplan database, given with
``OUTLINE_STAGE=floorplan``, stops it at once, and a missing top folder stops it at the top:

.. code-block:: text

   outline slice: FAIL, 39714 of 41826 instances of RELEASE/slice/floorplan.odb are not placed
   outline top: FAIL, cannot read RELEASE/missing/final.odb

Each make call exited with 2. The script also stops on a database of the other level, on a
router table that it cannot read, when the router leaves no guides, and on either mismatch
above.

Each level runs in one session of four threads. On the shared machine, with a load of 8 to 9,
the slice took 4 to 8 s and the top 11 to 20 s over the runs of this record (7.7 and 17.1 s
frozen, 4.1 and 19.5 s after the ECO in the runs quoted here), and a make call for both levels
18 to 29 s. Counting the guides and reading the gcells take most of the time.

Not measured: track use after detailed routing, which the global route only foretells, the
global route that the route stage itself ran before its repairs, and M7 over the slices, which
the spine figures leave out.
