Release 1.3 measured
====================

measure-7 measures the layouts of signoff-make-6, the clean ``make signoff`` of release 1.3's
build commit, as measure-6 measured release 1.2: unit cell power with ``checks/power_figures.py``
on the whole sign-off runs, placed cells with ``make check-cells``, and the clock arrivals of every
slice against its partner top registers with ``make clock-arrivals``, in flat timing with both
levels' sign-off parasitics. The ECO's arrivals use the ECO's runs and the updated kit's Liberty.

Power and cells
---------------

.. code-block:: text

   power figures frozen: cell_power_mw                7.120     7.481    64.445
   power figures eco: cell_power_mw                   7.169     7.565    64.914

============================  ===============  ===============  ===============
Figure                        Release 1.2 ECO  Release 1.3      Release 1.3 ECO
============================  ===============  ===============  ===============
slice cell power              7.323 mW         7.120 mW         7.169 mW
top cell power                7.461 mW         7.481 mW         7.565 mW
unit cell power               66.042 mW        64.445 mW        64.914 mW
slice clock power             2.810 mW         2.666 mW         2.693 mW
placed cells, slice           44,001           43,341           44,077
placed cells, top             47,551           46,963           48,523
placed cells, unit            399,559          393,691          401,139
spare and spare tie cells     none             10,821           10,821
============================  ===============  ===============  ===============

The unit's cell power fell 1.6 mW, because the slice's clock tree lost the level of cluster drivers
that it had grown on the smaller core (power-trace-1). The top rose 0.07 mW with the hold buffers
that the register port's moved buffers brought (unit-view-1). The spares are tied and cost leakage
alone, about 0.4 uW for the unit by the kit's leakage tables, under the report's resolution, so their
share is given as that estimate and was not measured by a power run.

Clock arrivals
--------------

Both designs now hold every slice within 5 ps of its partner top registers:

.. code-block:: text

   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference -3.0 ps
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +3.0 ps

The ECO's arrivals, on the updated kit's Liberty:

.. code-block:: text

   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference -3.5 ps
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +3.7 ps

The first measurement stopped on the count of drivers without parasitics, which the spares' open
outputs took to 5,566 against the check's limit of 4,045. ``checks/clock_arrivals.tcl`` now counts
them apart, as flat timing and the unit view check do (179 other drivers without parasitics).

Not measured here: hold buffers by class, hold before repair and flow against sign-off slack.
