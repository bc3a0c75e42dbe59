Sign-off runs of the release 1.1 candidate
==========================================

Before the clean ``make signoff`` of release 1.1, sign-off ran on the candidate layouts in the
working build, to find what still failed and to renew the recorded figures in
``runs/signoff.csv`` (``--record``), which every change of this release moves by more than the
record check's 2%. Each run had an output folder of its own. The runs below are in the order in
which they ran, failed and stopped ones included.

First round, all four at once
-----------------------------

The four whole runs (slice-signoff-8, top-signoff-6, slice-eco-signoff-3, top-eco-signoff-3)
started together at 3 to 6 cores each. Both top runs were killed by the machine with exit status
137 when the four runs together ran out of memory, and the slice runs were stopped once their
timing had been read, because it already called for new margins:

=====================  =================  ============  =========================================
Run                    Setup at SS        Hold at FF    Finding
=====================  =================  ============  =========================================
slice-signoff-8        +22.0 ps           +3.6 ps       hold under the 5 ps floor, flow read +5.8
slice-eco-signoff-3    +16.1 ps           +3.8 ps       hold under the floor, flow read +6.1
top-eco-signoff-3      (timing written)   -5.4 ps       hold fails, flow read +5.2
top-signoff-6          killed             killed
=====================  =================  ============  =========================================

.. code-block:: text

   Startpoint: node_rsp_data[243] (input port clocked by clk)
   Endpoint: u_node_arbiter.response_node[243]$_DFF_P_
   ...
   0.2806 ^ u_csr_registers.g_slice[3].g_counter[2].count[10]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   ...
   0.3337 ^ u_node_arbiter.response_node[243]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Sign-off picks the reference register of the port budgets one corner at a time
(``g_slice[3].g_counter[2].count[10]`` at FF, ``g_slice[2].g_counter[2].count[12]`` at SS),
while the flow, with both corners in one session, picks one for both. Input ports into the
late gated branch of the node arbiter then read 10.6 ps less hold at sign-off than in the flow.
The hold margins were raised to the floor plus each measured difference (slice 7.2 ps, top
15.6 ps, ECO 7.3 ps in the slice and 15.6 ps in the top), and both levels and the ECO were
built again.

Record runs
-----------

The renewal then ran only the checks that give recorded figures (size, placement, routing,
power, slack, exceptions, constrained, clocks, electrical), with ``--record``, at most one top
run beside the two slice runs:

=====================  =======================  ==========  ==========  ===========  ==========
Run                    Result                   Setup SS    Hold FF     Cells        Power
=====================  =======================  ==========  ==========  ===========  ==========
slice-record-1         every check passed       +20.1 ps    +5.1 ps     43,233       57.39 mW
slice-eco-record-1     every check passed       +16.1 ps    +5.5 ps     43,975       57.43 mW
top-record-1           electrical failed        (stopped)
top-record-2           every check passed       +43.8 ps    +13.2 ps    47,255       7.43 mW
top-eco-record-1       electrical failed        (stopped)
top-eco-record-2       electrical failed        +13.0 ps    +10.0 ps    48,359       7.51 mW
top-eco-check-1        electrical, slack pass   +22.7 ps    +12.1 ps
=====================  =======================  ==========  ==========  ===========  ==========

The top's power leaves the slices out, since their timing views carry no power.

top-record-1 failed one slew, at the load of an inverter that power recovery had taken from
INVx3 to INVx1 on a 100 um net:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst rebuffer16395/A 0.331 ns (at most 0.32), rebuffer16394/Y 0.3269 ns (at most 0.32)

Recovery held changed cells' loads under 304 ps by the flow's reading, and sign-off read 9%
more. The top's recovery now holds them under 288 ps. top-eco-record-1 and -2 failed a slew at
a slice's scan input, driven over 143 um of M5 by a buffer that recovery had taken from BUFx8
to BUFx3, first with the ECO's limits as they were and then with the ECO repairing slew to
304 ps:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_slice_7/scan_in[25] 0.3304 ns (at most 0.3199), u_slice_1/scan_in[23] 0.3243 ns (at most 0.3199)

The frozen top read 315 ps at the same pin. The top ECO now repairs slew to 288 ps, and
top-eco-check-1 (electrical and slack only) passed on the rebuilt ECO.

Flat timing of the unit on top-record-2's layouts failed setup at SS by 8.3 ps, on an output
path that power recovery had slowed to the top's floor:

.. code-block:: text

   Startpoint: u_csr_registers.enable$_SDFFE_PP0P_
   Endpoint: ray_in_ready (output port clocked by clk)
   ...
   1692.2 ^ u_slice_5/u_batch_ctrl.held_record[84]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -680.0 1012.2   output external delay
   -8.3   slack (VIOLATED)

The top alone read +46.5 ps on the same path, against a reference register of its own.
Flat timing picks the reference among the slices' registers too. Recovery at the top now holds
the 15,742 cells on paths to and from the unit's ports, and flat timing of the rebuilt top
(with sign-off's extraction of it, run top-parasitics-2) passed:

.. code-block:: text

   flat timing func SS: PASS, setup 23.0 ps, hold 23.9 ps
   flat timing func FF: PASS, setup 307.4 ps, hold 5.1 ps

The recorded figures of the top and the top ECO come from top-record-2 and top-eco-record-2,
before these last two changes, which moved few cells. The clean ``make signoff``
(signoff-make-3) judges them against those rows.

The unit's pins, and the last round
-----------------------------------

A comparison of the routed top with release 1.0's then showed that 1,055 of the unit's 1,602
signal pins had moved, by up to 44 um, and 500 had changed layer, because the pin placer sets
them by the netlist. The flow now places every pin from ``flow/top/unit_pins.tcl``, generated
from release 1.0's routed top, and ``make check-unit-pins`` holds the frozen top and its ECO to
it within 1 nm (the odd-length pins' ends round by 1 nm). On the first build with these pins,
power recovery stopped with hold at 15.4 ps, under the 15.6 ps margin, on held port paths that
the new routes of resized cells had moved by 0.2 ps. The top's hold repair on extracted wires
now aims 1.1 ps above the margin.

=====================  =======================  ==========  ==========  ===========  ==========
Run                    Result                   Setup SS    Hold FF     Cells        Power
=====================  =======================  ==========  ==========  ===========  ==========
top-record-3           every check passed       +23.2 ps    +13.3 ps    47,636       7.55 mW
top-eco-record-3       electrical, slack failed -0.3 ps                              (stopped)
top-eco-record-4       electrical failed        +0.1 ps     +12.7 ps    48,679       7.64 mW
=====================  =======================  ==========  ==========  ===========  ==========

top-eco-record-3 failed setup by 0.3 ps on a path from ``u_slice_0/leaf_valid`` into
``u_leaf_merge``, where the ECO's own extraction read +15.8 ps, and slew at a scan input
(333.4 ps at ``u_node_broadcast.g_copy[0].second_record[103]$_DFF_P_/SI``). The ECO then took
a setup margin of 31.1 ps in the top and repaired slew to 272 ps. top-eco-record-4 passed
setup by only 0.1 ps, and the same scan input still read 333.4 ps. The ECO resizes the banned
BUFx2 slew buffer on that long scan link to BUFx3 and routes it again, and its own extraction
reads the pin under 272 ps, so its slew repair leaves it. That miss stands in
``signoff/pending``. The recorded figures of the top and the top ECO come from top-record-3 and
top-eco-record-4, on the layouts that signoff-make-3 rebuilds.
