Release 1.2 measured
====================

measure-6 measures the layouts of signoff-make-5, the clean ``make signoff`` of release 1.2's
build commit, as measure-4 measured release 1.1: unit cell power with ``checks/power_figures.py``
on the whole sign-off runs, placed cells with ``make check-cells``, and the clock arrivals of every
slice against its partner top registers with ``make clock-arrivals``, in flat timing with both
levels' sign-off parasitics. The ECO's arrivals use the ECO's runs and the updated kit's Liberty.

Power and cells
---------------

.. code-block:: text

   power figures frozen: cell_power_mw                7.269     7.407    65.562
   power figures eco: cell_power_mw                   7.323     7.461    66.042

============================  ===============  ===============  ===============
Figure                        Release 1.1 ECO  Release 1.2      Release 1.2 ECO
============================  ===============  ===============  ===============
slice cell power              7.163 mW         7.269 mW         7.323 mW        
top cell power                7.428 mW         7.407 mW         7.461 mW        
unit cell power               64.730 mW        65.562 mW        66.042 mW       
placed cells, slice           43,975           43,237           44,001
placed cells, top             48,337           46,386           47,551
placed cells, unit            400,137          392,282          399,559
============================  ===============  ===============  ===============

The ECO's unit cell power is 66.042 mW, 0.02 mW over the target of 2% above release 1.1's
64.730 mW. The slice's cell power rose by 2.1% against release 1.1's frozen slice (7.119 mW). Its clock
power rose from 2.674 to 2.810 mW and its switching power from 2.204 to 2.280 mW, with 4.3% more
wire (341,494 to 356,079 um) and 6.5% more wire capacitance (53.9 to 57.5 pF at SS) on a core
3.8% smaller. The denser placement (61.8% against 59.7% at placement) did not shorten the wires,
and the cause was not traced further.

Clock arrivals
--------------

The frozen design misses the target. Its top balances each tap's branch against the slices on
the flow's own extraction, which reads every slice within 1.8 ps of its partners after power
recovery. Flat timing on sign-off's parasitics reads the column nets into the slices' clock pins
later than the flow does (u_slice_4's pin at 266.8 ps against the flow's 250.4 ps at SS), and the
partner top registers by less (500.5 against 493.1 ps), so six slices land over 5 ps at SS and
four at FF:

.. code-block:: text

   clock arrivals SS: FAIL, 6 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +6.2 ps, u_slice_1 +5.9 ps, u_slice_4 +7.9 ps, u_slice_5 +7.8 ps, u_slice_6 +6.7 ps, u_slice_7 +6.6 ps
   clock arrivals FF: FAIL, 4 of 8 slices differ from their top registers by more than 5 ps: u_slice_4 +7.6 ps, u_slice_5 +7.6 ps, u_slice_6 +6.2 ps, u_slice_7 +6.0 ps

The ECO's clock trim (eco-clock-1) times the first round's layout flat on sign-off's parasitics
and re-trims the buffers ahead of each tap. On release 1.2's ECO it read the slices at +2.2 to
+7.5 ps at SS and +2.3 to +4.6 ps at FF before, changed four trim buffers and predicted -2.9 to
+2.3 ps and +0.3 to +2.6 ps after. The clean run's ECO measures:

.. code-block:: text

   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference +3.4 ps
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +3.7 ps

Run by hand on the frozen layout, with the frozen kit and the frozen runs' parasitics, the same
trim changes four cells and predicts -3.7 to +0.9 ps at SS and -3.5 to +3.1 ps at FF
(``build/trim-frozen``). The frozen flow's round does not apply it in release 1.2, so the frozen
design's miss stays open.

Not measured here: hold buffers by class and hold before repair, which release 1.2 did not change
in the flow.
