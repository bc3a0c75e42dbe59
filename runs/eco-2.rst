ECO of release 1.1 onto the late kit update
===========================================

The ECO onto the late kit update was applied again, with the same scripts as in release 1.0
(``make eco``, ``runs/eco-1.rst``), to the recovered frozen layouts of release 1.1. Only its
margins changed: setup 15 ps in the slice and 31.1 ps in the top, hold 7.3 ps in the slice and
15.6 ps in the top, each the floor plus what the flow read better than sign-off
(``runs/repair-margins-1.rst``, ``runs/record-runs-1.rst``), and the top's ECO repairs slew to
272 ps, because sign-off read up to 16% more slew than the ECO's own extraction.

The new repairs of release 1.1 (the clock trim buffers and power recovery) use no banned cell.
The frozen flow's hold and setup repairs still do, as in release 1.0, so the ECO still resizes
their buffers. Its banned instances fell because the gated netlist and the hold repair to the
margin put in fewer of them.

=========================================  ============  ============  ============  ============
Figure (ECO script's own extraction)       Slice 1.0     Slice 1.1     Top 1.0       Top 1.1
=========================================  ============  ============  ============  ============
banned instances before                    3,089         2,104         9,808         7,077
buffers and inverters resized              3,114         1,367         9,812         6,053
four-input gates split                     (in eco-1)    737           (in eco-1)    1,024
nets rerouted                              8,329         4,263         18,427        12,507
banned instances after                     0             0             0             0
setup at SS before                         +16.5 ps      -5.5 ps       +44.1 ps      -9.4 ps
setup at SS after                          +10.9 ps      +16.9 ps      +14.5 ps      +32.5 ps
hold at FF after                           +8.1 ps       +7.6 ps       +10.0 ps      +16.6 ps
slew and capacitance misses after          0             0             0             0
=========================================  ============  ============  ============  ============

"Before" is the frozen layout timed with the frozen Liberty under the update's wires. Release
1.1's frozen layouts come out of power recovery with their setup slack spent down to the
margin, so they start the ECO slightly negative under the update's wires, and the ECO's own
repair closes them. The release 1.0 figures are those of ``runs/eco-1.rst``.

Sign-off's figures of the ECO layouts are those of signoff-make-3 (``runs/signoff-make-3.rst``).
