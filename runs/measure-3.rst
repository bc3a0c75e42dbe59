Measurements of release 1.1 after the pin fix and the ECO's second round
=======================================================================

measure-3 repeats measure-2 with the same targets of ``flow/measure.mk`` on the layouts that
commit 2f6a4ec builds: the slice as before, the top rebuilt with the exact pin boxes of release
1.0 (top-pins-1), and the ECO with its second round (eco-3). It ran in the clean build of
233b0f4, brought to 2f6a4ec, with ``MEASURE=build/measure12``:

- ``MEASURE_RUNS``: runs of the power and slack checks alone of the top and the top ECO
  (``--only power,slack``), and the slice's and slice ECO's whole runs of signoff-make-3, whose
  layouts are unchanged;
- ``SLACK_RUNS``: the whole record runs top-record-4 and top-eco-record-5, with the same slice
  runs;
- the ECO's clock arrivals with ``MEASURE=build/measure12e``, the ECO's runs and the updated
  kit's Liberty.

``checks/power_figures.py`` needed one change: sign-off now finds the slice's own run and
counts each slice copy with that run's power as the top's macro power, and the script takes
the copies out again. It still stops on any other macro power at the top.

Cell power at TT
----------------

==========================  =========  =========  ==========  =========  =========  ==========
Figure, mW at TT            Slice      Top        Unit        Slice ECO  Top ECO    Unit ECO
==========================  =========  =========  ==========  =========  =========  ==========
``power_mw``, own           57.390     7.351      466.472     57.434     7.426      466.900
cell power                  7.119      7.351      64.301      7.163      7.426      64.728
clock (``clock_power_mw``)  2.674      2.555      23.949      2.699      2.592      24.184
sequential                  3.765      4.035      34.155      3.765      4.033      34.154
combinational               0.679      0.761      6.196       0.699      0.801      6.391
leakage, standard cells     0.013      0.014      0.120       0.014      0.015      0.125
==========================  =========  =========  ==========  =========  =========  ==========

Against release 1.0 (measure-1) the unit's cell power falls from 100.227 to 64.301 mW frozen
(-35.8%) and from 100.831 to 64.728 mW after the ECO (-35.8%).

Hold buffers
------------

==============================  ======  ======  ======  ======
Class, hold buffers             Slice   Top     Slice   Top
                                                ECO     ECO
==============================  ======  ======  ======  ======
top to slice pins               334     0       335     0
unit input ports                0       4,441   0       4,441
unit output ports               0       0       0       1
SRAM inputs                     255     0       257     0
scan shift links                32      183     33      186
other paths inside the level    3       341     3       342
all                             624     4,965   628     4,970
==============================  ======  ======  ======  ======

The unit holds 8 x 624 + 4,965 = 9,957 hold buffers frozen and 8 x 628 + 4,970 = 9,994 after
the ECO, against 28,837 and 34,077 in release 1.0 (-65.5% and -70.7%).

Clock arrivals
--------------

.. code-block:: text

   clock arrivals SS: top insertion delay 509.1 ps, mean over 8306 registers
   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference +4.5 ps
   clock arrivals FF: top insertion delay 309.3 ps, mean over 8306 registers
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +4.5 ps
   (ECO)
   clock arrivals SS: top insertion delay 516.9 ps, mean over 8306 registers
   clock arrivals SS: FAIL, 6 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +6.0 ps, u_slice_1 +5.9 ps, u_slice_2 +5.7 ps, u_slice_3 +5.6 ps, u_slice_4 +7.0 ps, u_slice_5 +6.8 ps
   clock arrivals FF: top insertion delay 313.5 ps, mean over 8306 registers
   clock arrivals FF: FAIL, 6 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +5.4 ps, u_slice_1 +5.4 ps, u_slice_2 +5.4 ps, u_slice_3 +5.3 ps, u_slice_4 +5.6 ps, u_slice_5 +5.4 ps

The rebuilt frozen top keeps every slice within 4.5 ps at both corners (3.5 ps in measure-2).
After the ECO six slices lie 5.3 to 7.0 ps after their top registers (measure-2: two, by 5.1
and 5.2 ps at FF). The ECO leaves the clock trees as they are. Under the update's heavier wires,
at SS, ``u_slice_0``'s clock pin arrives 5.5 ps later than before the ECO (296.1 against
290.6 ps), its own tree takes 3.7 ps more (225.9 against 222.2 ps), and its partner top
registers move by 7.8 ps (516.1 against 508.3 ps); the difference grows from +4.5 to +6.0 ps.
The cause was not traced further in this run.

Flow against sign-off
---------------------

.. code-block:: text

   slack difference: level  kit     setup SS: flow  sign-off  flow-sign-off   hold FF: flow  sign-off  flow-sign-off
   slack difference: slice  frozen            16.5      20.1           -3.6            7.3       5.1           +2.2
   slack difference: top    frozen            47.6       3.0          +44.6           13.1      10.1           +3.0
   slack difference: slice  ECO               16.9      16.1           +0.8            7.6       5.5           +2.1
   slack difference: top    ECO               32.5      18.7          +13.8           16.7       6.8           +9.9

The rebuilt frozen top comes out of power recovery at the flow's floor of 47.6 ps, and sign-off
reads +3.0 ps on a path from ``u_ray_dispatch.u_spine.out_data[124]`` across the die to
``u_slice_7/load_record[124]``, through a string of INVx1 inverters that drive 13 to 18 fF at up
to 289 ps of slew. On that path the flow's extraction reads 44.6 ps better than sign-off's,
against 24 to 32 ps on the earlier top (measure-2). The frozen margin of 47.6 ps therefore no
longer keeps the frozen top at its floor of 15 ps. The top ECO's first round ends at the same
reading (32.5 ps), and its second round, on sign-off's parasitics, keeps it at +18.7 ps.
