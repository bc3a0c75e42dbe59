Measurements of release 1.0's routed layouts
============================================

measure-1 measured the routed layouts of release 1.0 (commit f46af27), frozen and ECO, as
``make signoff`` had built them in signoff-make-2. It covers cell power at TT on the workload,
hold buffers by the class of path that they serve, clock insertion and the clock offset between
each slice and the top registers that it exchanges data with, and the difference between the
flow's extraction and sign-off's. The databases were only read. Sign-off ran from the release
checkout with output folders of its own, and the measurement scripts of this commit read the
release's build folders through make variables.

The targets in ``flow/measure.mk`` take any build. The layouts default to this checkout's
``build/`` and are renamed by ``MEASURE_SLICE``, ``MEASURE_TOP``, ``MEASURE_ECO_SLICE``,
``MEASURE_ECO_TOP`` and ``MEASURE_KIT_ECO``. The sign-off runs lie in ``MEASURE_RUNS``, a folder
per configuration, and ``SLACK_RUNS`` can name other runs for the slack and the flat timing.

=========================  =============================================================
Target                     Measures
=========================  =============================================================
``measure-signoff``        sign-off's power and slack checks of the four configurations
``measure-power``          cell power by level and for the unit, with the clock split
``hold-buffers``           hold buffers by path class after the clock tree, routing and ECO
``hold-before-repair``     hold slack by class just ahead of the clock tree step's repair
``flow-slack``             flow's slack on its own extraction against sign-off's
``clock-arrivals``         slice register clock against the partner top registers, SS and FF
``clock-arrivals-bad``     the same at FF with a 0.1 ps limit, which must fail
=========================  =============================================================

Cell power
----------

Sign-off's power check ran on each configuration at TT with the activity of its own workload
bench (19,685 ns at the slice, 20,895 ns at the top). The top times and powers each slice by its
Liberty view, which holds no power, so its ``macro_power_mw`` is 0 and its figure leaves the
slices out. The unit is therefore eight slices plus the top, with nothing counted twice. A
level's cell power is ``power_mw`` less ``macro_power_mw``. The SRAM figure is their Liberty
power plus the 3 mW and 5 mW per macro that the configuration states, and it is an estimate.

The clock group of sign-off's report holds the tree and the clock gates. The gates are summed
from the run's per-instance table (``ICG`` cells), and the tree buffers are the clock group less
the gates, so the tree's switching power also carries the wires and register clock pins that it
drives. The registers' clock pins are the internal power of every register with its clock at
the workload's activity and every other pin held at its simulated level
(``checks/register_clock_power.tcl``, same activity, TT views and sign-off's TT SPEF). That part
lies inside the sequential figure.

.. code-block:: text

   PASS  power        3 of 3 items passed, 838 s
   figures: power_mw=61.423
   PASS  power        4 of 4 items passed, 497 s
   figures: power_mw=11.017 period_ns=1.25 setup_slack_ns=0.056343 hold_slack_ns=0.009706
   register clock power: 10952 registers, workload 6.854 mW: internal 6.792 mW, switching 0.058 mW, leakage 0.004 mW
   register clock power: PASS, register clock pins 6.440 mW of 6.854 mW in the registers

==========================  =========  =========  ==========  =========  =========  ==========
Figure, mW at TT            Slice      Top        Unit        Slice ECO  Top ECO    Unit ECO
==========================  =========  =========  ==========  =========  =========  ==========
``power_mw``                61.423     11.017     502.397     61.485     11.123     503.002
``macro_power_mw``          50.271     0          402.170     50.271     0          402.171
cell power                  11.151     11.017     100.227     11.213     11.123     100.831
clock (``clock_power_mw``)  3.630      3.310      32.352      3.667      3.357      32.696
of it tree buffers          3.523      3.309      31.489      3.560      3.355      31.832
of it clock gates           0.108      0.001      0.863       0.108      0.001      0.864
sequential                  6.854      6.915      61.747      6.853      6.915      61.739
of it register clock pins   6.440      6.721      58.241      6.440      6.721      58.241
combinational               0.667      0.792      6.128       0.693      0.851      6.396
leakage, all                1.049      0.013      8.401       1.049      0.014      8.406
leakage, standard cells     0.017      0.013      0.152       0.018      0.014      0.157
==========================  =========  =========  ==========  =========  =========  ==========

The unit is eight times the slice plus the top. The slice has 256 clock gates and the top four.
The leakage of all instances includes the SRAMs' 1.031 mW in each slice.

Nine tenths of the unit's cell power is clock: the tree, the gates and the registers' clock
pins. The ECO adds 0.6 mW (0.6%) to the unit's cell power, mostly in the tree and the
combinational cells that it resized and split.

Hold buffers by class
---------------------

The repair names every hold buffer ``hold<number>``. Each one is given the class of the paths
through it, from the start points of its fan-in to the end points of its fan-out, taking the
first class that applies in this order: paths between the levels, the unit's input and output
ports, SRAM inputs, scan shift links (the scan input of a scan flop) and other paths inside one
level. At the slice level, paths from its input ports come from the top's registers and count as
top to slice pins. At the top, a path that starts at the unit's ``scan_in`` ports counts as a
unit input port.

``hold-before-repair`` copies each stitched database to ``build/measure/hold/copy``, runs this
checkout's clock tree script (the same as the release's) with the build folder pointed there,
and stops it before its first ``repair_timing`` and again before ``repair_timing -hold``. The
setup repair already adds 22 hold buffers at the slice and 113 at the top. Both counts of
endpoints below the 5 ps hold margin (778 and 1,510) equal those that the repair itself reports.

.. code-block:: text

   hold before repair slice: worst hold slack -47.3 ps, 0 hold buffers, before repair
   hold before repair slice: worst hold slack -46.8 ps, 22 hold buffers, before the hold repair
   hold before repair top: worst hold slack -85.0 ps, 0 hold buffers, before repair
   hold before repair top: worst hold slack -85.0 ps, 113 hold buffers, before the hold repair

Hold buffers in each database, and the endpoints below the 5 ps margin with their worst slack
just before ``repair_timing -hold`` (negative ones in parentheses):

==============================  =======  ======  ======  ===================  ============
Slice, by class                 Clock    Routed  ECO     Endpoints below      Worst slack
                                tree                     margin (negative)    before repair
==============================  =======  ======  ======  ===================  ============
top to slice pins (inputs)      1,237    1,413   1,502   486 (460)            -46.8 ps
slice pins to the top           0        0       0       0                    none
SRAM inputs                     237      338     352     4 (0)                +2.9 ps
scan shift links                470      913     1,417   288 (83)             -6.6 ps
other paths inside the slice    1        2       5       0                    none
total                           1,945    2,666   3,276   778 (543)            -46.8 ps
==============================  =======  ======  ======  ===================  ============

==============================  =======  ======  ======  ===================  ============
Top, by class                   Clock    Routed  ECO     Endpoints below      Worst slack
                                tree                     margin (negative)    before repair
==============================  =======  ======  ======  ===================  ============
top to slice pins               0        0       0       0                    none
slice pins to the top           0        6       7       0                    none
unit input ports                5,210    5,599   5,940   1,104 (1,103)        -85.0 ps
unit output ports               0        0       1       0                    none
scan shift links                834      1,399   1,411   353 (270)            -39.7 ps
other paths inside the top      174      505     510     53 (26)              -7.3 ps
total                           6,218    7,509   7,869   1,510 (1,399)        -85.0 ps
==============================  =======  ======  ======  ===================  ============

Before any repair the counts were 788 and 1,583, with the same worst slacks within 0.5 ps.

Before the hold repair the slice's only negative classes are its input ports (worst -46.8 ps)
and scan links (-6.6 ps), and the top's its input ports (-85.0 ps), scan links (-39.7 ps) and
a few paths inside the top (-7.3 ps). No path across a slice pin fails hold at the top. At the
slice the repair adds far more buffers at the SRAM inputs (237) than there were SRAM endpoints
below the margin (4, worst +2.9 ps), and this was not explained. The route step adds 721 hold
buffers at the slice and 1,291 at the top, and the ECO another 610 and 360. Their slack before
the route step's and the ECO's repairs was not reproduced.

Clock insertion and slice offsets
---------------------------------

``clock-arrivals`` reads the routed unit flat, the top with every slice copy, with sign-off's
netlists and SPEF (the frozen slack runs), in functional mode, one corner a session. For each
slice copy it takes the mean ``clk`` arrival over its registers (10,960, the eight SRAM clock
pins included) and over the top registers that launch into its input pins (506) or capture from
its output pins (417). An arrival is the middle of the early and late arrival, as the flow takes
it. The target fails when a difference exceeds ``ARRIVAL_LIMIT`` (5 ps by default) or anything
can't be read.

.. code-block:: text

   clock arrivals SS: top insertion delay 510.4 ps, mean over 8306 registers
   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference +4.2 ps
   clock arrivals FF: top insertion delay 286.0 ps, mean over 8306 registers
   clock arrivals FF: FAIL, 8 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +16.2 ps,
   u_slice_1 +16.0 ps, u_slice_2 +17.2 ps, u_slice_3 +17.0 ps, u_slice_4 +14.9 ps, u_slice_5 +14.9 ps,
   u_slice_6 +13.1 ps, u_slice_7 +13.1 ps

=========  ========  ========  =========  ========  ========  ========  =========  ========
Slice      SS pin    SS slice  SS top     SS diff   FF pin    FF slice  FF top     FF diff
=========  ========  ========  =========  ========  ========  ========  =========  ========
u_slice_0     263.8     510.6      506.4      +4.2     161.8     301.5      285.2     +16.2
u_slice_1     263.7     510.4      506.4      +4.0     161.7     301.3      285.2     +16.0
u_slice_2     262.7     509.7      506.1      +3.6     160.7     300.4      283.2     +17.2
u_slice_3     262.6     509.6      506.2      +3.4     160.6     300.3      283.2     +17.0
u_slice_4     264.3     510.8      510.8      -0.0     162.9     302.3      287.4     +14.9
u_slice_5     264.3     510.7      510.8      -0.1     162.9     302.3      287.4     +14.9
u_slice_6     262.1     508.8      509.8      -1.0     160.6     300.2      287.1     +13.1
u_slice_7     262.1     508.8      509.8      -1.0     160.6     300.2      287.1     +13.1
=========  ========  ========  =========  ========  ========  ========  =========  ========

All figures are in ps. The pin is the arrival at the slice's ``clk`` pin, the slice column is the
mean over its registers, the top column the mean over its partner top registers, and the
difference is the slice less the top. The insertion delay of each level:

==========================================  =========  =========
Insertion delay, mean over the registers    SS         FF
==========================================  =========  =========
top registers on ``clk``, flat (8,306)      510.4 ps   286.0 ps
slice's own tree in the unit, flat          246.5 to   139.4 to
                                            247.0 ps   139.8 ps
slice alone, route step                     251.4 ps   141.3 ps
slice alone, ECO                            254.7 ps   143.0 ps
top registers on ``clk``, route step        504.4 ps   279.8 ps
==========================================  =========  =========

As expected, the target fails at 5 ps: at FF every slice is clocked 13 to 17 ps after its partner
top registers, while at SS all lie within 4.2 ps. This repeats the route step's own figures
(-2.5 to -3.0 ps at SS, +14.9 to +15.1 ps at FF against the mean of all top registers), because
the trunk to the slice pins is mostly wire and the trees on both sides are mostly cells.
``clock-arrivals-bad`` passed, because the 0.1 ps limit failed on all eight slices at FF. A run
with the top's SPEF given as the slice's failed on reading it (``STA-1644``) at both corners.

The ECO's flat timing, read from the ECO slack runs with the updated kit's views
(``ARRIVAL_TOP_RUN``, ``ARRIVAL_SLICE_RUN``, ``KIT_LIBERTY`` and ``CHECKS`` set on make's
command line), fails at both corners:

.. code-block:: text

   clock arrivals SS: top insertion delay 511.5 ps, mean over 8306 registers
   clock arrivals SS: FAIL, 8 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +13.9 ps,
   u_slice_1 +13.6 ps, u_slice_2 +13.2 ps, u_slice_3 +13.0 ps, u_slice_4 +10.0 ps, u_slice_5 +9.9 ps,
   u_slice_6 +10.6 ps, u_slice_7 +10.6 ps
   clock arrivals FF: top insertion delay 288.5 ps, mean over 8306 registers
   clock arrivals FF: FAIL, 8 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +21.2 ps,
   u_slice_1 +21.0 ps, u_slice_2 +22.1 ps, u_slice_3 +22.0 ps, u_slice_4 +19.5 ps, u_slice_5 +19.5 ps,
   u_slice_6 +19.2 ps, u_slice_7 +19.2 ps

The ECO clocks every slice 6 to 8 ps later at its pin (271 ps at SS against 263 ps) and 2 to
3 ps later in its own tree, while the partner top registers move by 1 to 3 ps. That fits the
added wire capacitance, which slows the trunk to the slice pins, mostly wire, more than the
trees, mostly cells.

Flow against sign-off extraction
--------------------------------

``flow-slack`` times each routed database as the route step and the ECO do after routing: both
corners, functional constraints with ``scan_en`` free, propagated clocks and the kit's extraction
rules (the updated kit's for the ECO). Its figures equal those in the route and ECO logs.
Sign-off's figures are its functional mode from the slack check, with its own extraction.

==========  ======  ===========  ===========  ===========  ==========  ==========  ===========
Level       Kit     Setup SS,    Setup SS,    Flow less    Hold FF,    Hold FF,    Flow less
                    flow         sign-off     sign-off     flow        sign-off    sign-off
==========  ======  ===========  ===========  ===========  ==========  ==========  ===========
slice       frozen  +21.2 ps     +19.8 ps     +1.4 ps      +5.8 ps     +5.4 ps     +0.4 ps
top         frozen  +50.3 ps     +56.3 ps     -6.0 ps      +8.9 ps     +9.7 ps     -0.8 ps
slice       ECO     +10.9 ps     +18.2 ps     -7.3 ps      +8.1 ps     +8.0 ps     +0.1 ps
top         ECO     +14.5 ps     +23.7 ps     -9.2 ps      +10.0 ps    +9.9 ps     +0.1 ps
==========  ======  ===========  ===========  ===========  ==========  ==========  ===========

Hold agrees within 1 ps everywhere. Setup agrees within 1.4 ps only on the frozen slice. On
the frozen top and on both ECO levels the flow reads 6 to 9 ps less setup slack than sign-off, so
the flow's extraction is the pessimistic one there, most of all with the updated kit's rules.
In sign-off's shift mode the hold slack equals the functional one at every level, and setup is
hundreds of ps larger.

Commands
--------

.. code-block:: text

   cd <release checkout>
   signoff run signoff/rtu_slice.toml --only power -j 4 --out <cache>/so/rtu_slice
   signoff run signoff/rtu_slice.toml --only slack -j 4 --out <cache>/so/rtu_slice_slack
   signoff run signoff/rtu.toml --only power,slack -j 4 --out <cache>/so/rtu
   signoff run signoff/rtu_slice_eco.toml --only power,slack -j 4 --out <cache>/so/rtu_slice_eco
   signoff run signoff/rtu_eco.toml --only power,slack -j 4 --out <cache>/so/rtu_eco

   cd <this checkout>
   R=<release checkout>/build
   LAYOUTS="MEASURE_SLICE=$R/slice MEASURE_TOP=$R/top MEASURE_ECO_SLICE=$R/eco/slice \
     MEASURE_ECO_TOP=$R/eco/top MEASURE_KIT_ECO=$R/kit_eco"
   make hold-buffers hold-before-repair $LAYOUTS
   make measure-power flow-slack $LAYOUTS MEASURE_RUNS=<cache>/so SLACK_RUNS=<cache>/slackruns
   make clock-arrivals SLACK_RUNS=<cache>/slackruns
   make clock-arrivals-bad SLACK_RUNS=<cache>/slackruns
   make clock-arrivals ARRIVAL_TOP_RUN=<cache>/so/rtu_eco ARRIVAL_SLICE_RUN=<cache>/so/rtu_slice_eco \
     KIT_LIBERTY=$R/kit_eco/lib/NLDM CHECKS=build/checks/eco ARRIVALS=build/measure/arrivals_eco

``<cache>/slackruns`` holds links to the runs with slack, the slice's slack run among them, because
the slice's power run had left slack out. Every tool ran on at most five cores.

Not measured
------------

- The slack before the route step's and the ECO's hold repairs, which add the buffers beyond the
  clock tree step's.
- Why the slice's hold repair adds 237 buffers at SRAM inputs with only 4 SRAM endpoints below
  its margin.
- Glitch power, which the zero-delay workload leaves out, and SRAM power beyond the typical
  Liberty views and the stated figures.
- The shift mode, in the clock arrivals and in the flow's slack, which times scan paths only
  with ``scan_en`` free in the functional constraints.
