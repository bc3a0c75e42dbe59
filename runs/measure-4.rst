Measurements of release 1.1 (commit 6756b39)
============================================

measure-4 repeats the measurements of measure-3 on the layouts of release 1.1: the top with the
recovery margin of 50.4 ps (top-record-5) and its ECO with the second round that may buffer
(top-eco-record-7), with the unchanged slice and slice ECO. It read the whole runs in
``build/signoff`` of the clean build of 233b0f4, brought forward (``runs/signoff-make-4.rst``):
``checks/power_figures.py`` on the whole runs, ``make hold-buffers clock-arrivals
MEASURE=build/measure13 MEASURE_RUNS=build/signoff SLACK_RUNS=build/signoff``, and the ECO's
clock arrivals with ``MEASURE=build/measure13e``, the ECO's runs and the updated kit's Liberty.
Flow against sign-off slack and hold before repair were not measured again.

.. code-block:: text

   power figures frozen: cell_power_mw                7.119     7.353    64.303
   power figures frozen: PASS, unit cell power 64.303 mW
   power figures eco: cell_power_mw                7.163     7.428    64.730
   power figures eco: PASS, unit cell power 64.730 mW
   hold buffers slice: 624 hold buffers in build/slice/final.odb
   hold buffers top: 4965 hold buffers in build/top/final.odb
   hold buffers slice: 628 hold buffers in build/eco/slice/final.odb
   hold buffers top: 4988 hold buffers in build/eco/top/final.odb
   clock arrivals SS: top insertion delay 509.1 ps, mean over 8306 registers
   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference +4.5 ps
   clock arrivals FF: top insertion delay 309.3 ps, mean over 8306 registers
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +4.4 ps
   (ECO)
   clock arrivals SS: top insertion delay 514.4 ps, mean over 8306 registers
   clock arrivals SS: FAIL, 6 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +6.9 ps, u_slice_1 +6.9 ps, u_slice_2 +6.3 ps, u_slice_3 +6.1 ps, u_slice_4 +5.6 ps, u_slice_5 +5.3 ps
   clock arrivals FF: top insertion delay 311.8 ps, mean over 8306 registers
   clock arrivals FF: FAIL, 4 of 8 slices differ from their top registers by more than 5 ps: u_slice_0 +6.2 ps, u_slice_1 +6.1 ps, u_slice_2 +5.9 ps, u_slice_3 +5.7 ps

The unit's cell power is 64.30 mW frozen and 64.73 mW after the ECO, against 100.23 and
100.83 mW in release 1.0 (-35.8% each). The unit holds 8 x 624 + 4,965 = 9,957 hold buffers
frozen and 8 x 628 + 4,988 = 10,012 after the ECO, against 28,837 and 34,077 (-65.5% and
-70.6%). The frozen clock tree is unchanged from measure-3, since recovery changes no clock cell.
After the ECO the slices stand up to 6.9 ps (SS) and 6.2 ps (FF) after their top registers,
against the 5 ps target.
