Measurements of release 1.1's routed layouts
============================================

measure-2 repeats measure-1 on the layouts of release 1.1, frozen and ECO, with the same
targets of ``flow/measure.mk`` and the same method. The sign-off runs that it reads are the
record runs slice-record-1, top-record-3, slice-eco-record-1 and top-eco-record-4
(``runs/record-runs-1.rst``), whose layouts the clean ``make signoff`` of release 1.1
(signoff-make-3) builds again. The measurement folders were named on make's command line
(``MEASURE=build/measure11``, ``MEASURE_RUNS`` and ``SLACK_RUNS`` holding the four runs).
``hold-before-repair`` needed two changes for the new flow: it now finds the hold repair by its
new name and copies the stitched order record that the tree step reads.

Cell power
----------

==========================  =========  =========  ==========  =========  =========  ==========
Figure, mW at TT            Slice      Top        Unit        Slice ECO  Top ECO    Unit ECO
==========================  =========  =========  ==========  =========  =========  ==========
``power_mw``                57.390     7.550      466.671     57.434     7.636      467.110
``macro_power_mw``          50.271     0          402.171     50.271     0          402.172
cell power                  7.119      7.550      64.500      7.163      7.636      64.938
clock (``clock_power_mw``)  2.674      2.753      24.147      2.699      2.792      24.385
of it tree buffers          2.536      2.722      23.006      2.560      2.762      23.242
of it clock gates           0.139      0.031      1.141       0.139      0.031      1.142
sequential                  3.765      4.027      34.148      3.765      4.026      34.146
of it register clock pins   3.297      3.823      30.199      3.297      3.822      30.198
combinational               0.679      0.771      6.206       0.699      0.817      6.407
leakage, standard cells     0.013      0.015      0.121       0.014      0.016      0.127
==========================  =========  =========  ==========  =========  =========  ==========

The unit's cell power falls from 100.227 to 64.500 mW frozen (-35.6%) and from 100.831 to
64.938 mW after the ECO (-35.6%). Nearly all of it is clock: the registers' clock pins fall
from 58.2 to 30.2 mW, because 68.4% of the slice's flops and 52.6% of the top's now stand behind
a clock gate (clock-gating-1), and the tree from 31.5 to 23.0 mW. Leakage fell by a fifth with
power recovery, but it is under 0.2 mW in all.

Hold buffers by class
---------------------

==============================  ======  ======  ======  =====================  ============
Slice, by class                 Clock   Routed  ECO     Endpoints below 7.2    Worst slack
                                tree                    ps (negative)          before repair
==============================  ======  ======  ======  =====================  ============
top to slice pins (inputs)      332     334     335     329 (138)              -37.3 ps
SRAM inputs                     139     255     257     54 (0)                 +0.6 ps
scan shift links                22      32      33      21 (3)                 -2.9 ps
other paths inside the slice    2       3       3       2 (0)                  +5.3 ps
total                           495     624     628     406 (141)              -37.3 ps
==============================  ======  ======  ======  =====================  ============

==============================  ======  ======  ======  =====================  ============
Top, by class                   Clock   Routed  ECO     Endpoints below 15.6   Worst slack
                                tree                    ps (negative)          before repair
==============================  ======  ======  ======  =====================  ============
slice pins to the top           32      33      33      0                      none
unit input ports                3,973   4,092   4,097   1,167 (1,032)          -78.0 ps
scan shift links                192     233     235     173 (12)               -11.9 ps
other paths inside the top      358     360     360     358 (26)               -9.5 ps
total                           4,555   4,718   4,725   1,698 (1,070)          -78.0 ps
==============================  ======  ======  ======  =====================  ============

The unit holds 8 x 624 + 4,718 = 9,710 hold buffers frozen and 8 x 628 + 4,725 = 9,749 after
the ECO, against 28,837 and 34,077 in release 1.0 (-66% and -71%). The scan links fell from
913 to 32 in the slice and from 1,399 to 233 in the top, the slice's input ports from 1,413 to
334. The top's input ports, whose budgets and reference are the unit's, fell only from 5,599 to
4,092, as far as the shorter insertion (500.1 against 510.4 ps at SS) allows. The margins differ
from measure-1 (7.2 ps in the slice and 15.6 ps in the top, against 5 ps), so the endpoint
counts are not directly comparable.

Clock insertion and slice offsets
---------------------------------

.. code-block:: text

   clock arrivals SS: top insertion delay 500.1 ps, mean over 8306 registers
   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference +3.4 ps
   clock arrivals FF: top insertion delay 299.9 ps, mean over 8306 registers
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +3.5 ps

=========  ========  ========  ========  ========
Slice      SS pin    SS diff   FF pin    FF diff
=========  ========  ========  ========  ========
u_slice_0  280.8     +3.3      181.1     +3.3
u_slice_1  280.9     +3.4      181.1     +3.4
u_slice_2  280.2     +2.2      180.8     +2.6
u_slice_3  280.1     +2.1      180.7     +2.5
u_slice_4  277.9     +0.8      178.7     +3.5
u_slice_5  277.8     +0.7      178.7     +3.5
u_slice_6  277.2     +0.4      177.8     +1.5
u_slice_7  277.2     +0.4      177.8     +1.6
=========  ========  ========  ========  ========

Every slice's registers lie within 3.5 ps of the top registers that they exchange data with, at
both corners, against +13 to +17 ps at FF in release 1.0. After the ECO (the ECO's record runs with the updated
kit's views) the slices lie within 3.9 ps at SS, but two exceed the limit at FF by a little:

.. code-block:: text

   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference +3.9 ps
   clock arrivals FF: FAIL, 2 of 8 slices differ from their top registers by more than 5 ps: u_slice_4 +5.2 ps, u_slice_5 +5.1 ps

The ECO resizes the top's banned buffers but keeps its clock tree, and the update's heavier
wires move the top's registers against the slices by about 2 ps at FF. The slice's own tree is 222 ps at SS
and 124 ps at FF, against 247 and 140 ps.

Flow against sign-off
---------------------

.. code-block:: text

   slack difference: level  kit     setup SS: flow  sign-off  flow-sign-off   hold FF: flow  sign-off  flow-sign-off
   slack difference: slice  frozen            16.5      20.1           -3.6            7.3       5.1           +2.2
   slack difference: top    frozen            47.6      23.2          +24.4           16.8      13.3           +3.5
   slack difference: slice  ECO               16.9      16.1           +0.8            7.6       5.5           +2.1
   slack difference: top    ECO               32.5       0.1          +32.4           16.6      12.7           +3.9

The top's flow now reads setup 24 to 32 ps better than sign-off, where release 1.0's read 6 to
9 ps worse. Power recovery spends every path's slack down to the flow's floor, so the paths
that sign-off reads worst are now those where the two extractions differ most, which are the
long nets between the slices and the top's logic. The top ECO's +0.1 ps (a path from
``u_slice_0/leaf_valid`` into ``u_leaf_merge``) is what this leaves after the ECO. By the
margin rule the next margins would be 62.5 ps of setup for the frozen top (15 ps, the 24.4 ps
read here and the ECO's loss of 23.1 ps) and 47.4 ps for the top ECO. They were not applied in
release 1.1.

Flat timing of the unit (``make check-flat-timing`` on the same runs): +23.0 ps setup at SS and
+5.1 ps hold at FF frozen, +9.6 ps and +5.5 ps after the ECO. The ECO's setup misses the
project's 15 ps floor on the same ``leaf_valid`` path.
