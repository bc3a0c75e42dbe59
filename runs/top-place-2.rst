Scan outputs across the north row, and the placed top
=====================================================

The first placement on the current slice abstract missed by 139 ps, and its
global route by 112 ps, all of it on scan outputs. The worst path runs from
slice 4 in the south row to its ``scan_out`` pin on the north edge:

.. code-block:: text

   -237.0 -237.0   clock network delay (ideal)
    463.6  226.5 ^ u_slice_4/scan_out[9] (rtu_slice)
     28.3  254.8 ^ output1266/Y (BUFx2_ASAP7_75t_L)          (416.6, 174.4)
    105.1  410.2 ^ rebuffer7032/Y (BUFx2_ASAP7_75t_L)        (405.4, 194.4)  50.8 fF
    243.7  653.9 ^ rebuffer7034/Y (BUFx2_ASAP7_75t_L)        (303.6, 339.9)  31.7 fF
     45.1  699.0 ^ scan_out[141] (out)                       (416.8, 341.8)
   -112.0   slack (VIOLATED)

The wire has to cross slice 5 on M7, 140 um, and the repair put its repeater
in the nearest rows beyond it, at the north end of the central channel, 113 um
west of the pin. The net ran 250 um further than it needed to. Every scan
wire crosses a north-row slice, because the scan pins stand on the north edge
and every slice's pins face the spine.
The scan ports have half the core period each way in functional mode, which
leaves these paths 360 ps after the slice's own 226 ps.

The fix gives the north and south margins rows along their whole width (11
rows each, 2.97 um), so that a repeater can stand right under its pin. The
repeater at the pin is no longer needed, and the same path now has 205 ps to
spare. The worst scan output has 115 ps.

After the fix the worst paths lie inside ``ray_convert``, from one division
stage's registers to the next, 33 cells of three restoring division steps:

.. code-block:: text

   u_ray_convert.division_in[5][0][26]$_DFFE_PP_/D   1181.97  1106.96   75.01 (MET)
   u_ray_convert.division_in[5][0][34]$_DFFE_PP_/D   1181.97  1105.50   76.47 (MET)
   u_ray_convert.division_in[4][1][28]$_DFFE_PP_/D   1203.33  1121.93   81.40 (MET)

The global route has no overflow. Its tightest gcell, 96% full, lies in the
north margin above slice 5, among the scan repeaters.

.. code-block:: text

   M2             1339070        213821           15.97%             0 /  0 /  0
   M4             1247364        332152           26.63%             0 /  0 /  0
   M6              820234        237364           28.94%             0 /  0 /  0
   M7             2810141        158658            5.65%             0 /  0 /  0
   Total          9044471       1269570           14.04%             0 /  0 /  0
   Tightest area (404.7, 334.0) (407.0, 336.3) um: 96% of what detailed routing can fill

The spine carries every horizontal top wire. The flow counts the nets that
cross it on the horizontal layers every 25 um and at each channel line, out of
the spine's 1,830 M4 and M6 tracks:

==========  =====  =====
x (um)      Nets   Share
==========  =====  =====
50          885    48%
100         1013   55%
150.1       925    51%
200         1009   55%
300.2       1081   59%
450.2       739    40%
500         484    26%
575         252    14%
==========  =====  =====

The busiest cut is the central channel line. Of its 1,081 nets, the node
broadcast to the east half takes 261, the ray load bus 161, the configuration
40, the east columns' node requests 68, column 1's leaf work 65 and the t-max
column buses 43, about 650 between them, close to the plan's 760. Most of the
rest, about 420, are ``u_csr_registers``' own nets. Its 48 event counters
(1,820 registers) are placed across the central channel, where the register
port enters, and their logic straddles the cut.

================  ===============  ==============  ==============
Figure            Run 5            Run 6           Run 7
                  (no margin rows)  (margin rows)  (M7 offset)
================  ===============  ==============  ==============
placed WNS        -139.4 ps        +81.6 ps        +81.6 ps
placed TNS        -2128.6 ps       0               0
routed WNS        -112.0 ps        +74.3 ps        +75.0 ps
routed TNS        -555.2 ps        0               0
hold, ideal       -3.7 ps          +2.4 ps         +3.8 ps
overflow          0                0               0
busiest cut       1181 nets        1100 nets       1081 nets
top cell area     5,902 um2        5,875 um2       5,924 um2
================  ===============  ==============  ==============

Run 7 only moved the M7 straps clear of the slice edges, which the floorplan
record describes. The area is that of the top's own cells and taps. Slack is at
the slow corner with 5% derates, 38 ps of setup uncertainty, ideal clocks and
the slice's slow view in all eight places, on wires estimated from the
placement and then from the global routes.

Run 8 is the same flow on the next top netlist and slice views. It keeps the
spine clear (no overflow, 1,076 nets at the busiest cut), and its setup slack
falls to +50.5 ps placed and +59.5 ps routed. The worst path is now the
carry of a 32-bit event counter in ``u_csr_registers``, from bit 0 of
``slice_counter[1][1]`` to bit 31, which the RTL increments in one cycle.

``build/top/placed.png`` and ``build/top/congestion.png`` show the placed top
and the router's overflowing gcells, of which there are none.

Not checked at this stage: hold repair, the clock tree, detailed routing,
DRC, IR drop, and flat timing through the slices. The top's own scan chains
are not stitched yet, and its ``scan_out[25:0]`` are tied low in the RTL.
