Botein-RTU integration
======================

Botein-RTU is placed as one hard block, ``rtu``, and the accelerator carries 24 of them. Each
unit holds eight copies of the hardened slice ``rtu_slice`` around the top's own logic, and each
slice holds eight SRAM macros. You place the unit, connect its pins, feed its M9 power mesh at
the bump points given below, and time it with its timing views and constraints. The ports and
their protocols are specified in the Botein-RTU interface document.

Every set of views is built from the same RTL, so the frozen design and its ECO onto the late
kit update have the same function and the register map of the Botein-RTU interface document
(section Register map), ``ERROR_STATUS[2]`` included.

The outline, the pins, the slice placement, the power straps and the bumps below are set by the
floorplan, pin and power grid scripts, so every layout of those scripts has them. They were read
from the routed DEF files with ``checks/pin_table.py`` and from the feed point list that the
power grid step writes. Every other figure names the run that measured it. Runs other than
signoff-make-11 measured earlier layouts of the same floorplan, and the present layouts' sign-off
figures are in signoff-make-11 and the README.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Quantity
     - Unit (``rtu``)
     - Slice (``rtu_slice``)
     - Specification's goal
   * - Outline
     - 589.536 x 332.640 um
     - 137.430 x 137.970 um
     -
   * - Area
     - 196,103 um2
     - 18,961 um2
     - at most 206,000 and 19,750 um2
   * - Pins
     - 1,604
     - 681
     -
   * - Signal routing
     - M1 to M7
     - M1 to M6
     - M1 to M7 and M1 to M6
   * - Power
     - M8 and M9 mesh, M9 pins
     - M6 pins
     - M8 and M9 at the top

In release 1.1 the unit was 600.336 x 341.820 um (205,207 um2) and the slice 140.130 x 140.670 um
(19,712 um2). The slice's core is now sized back to 56% utilization, and the top keeps fewer rows
in its north and south margins, so the unit's area is 4.4% smaller. The pin counts are unchanged.
Twenty-four units take 4.71 mm2 of outline, against 4.92 mm2 in release 1.1.

The origin of the unit is its lower left corner, and every position below is measured from it.
The unit's signals are routed up to M7 and its power mesh covers the whole outline on M8 and M9,
so leave no chip wire over the unit. The top routes over the slices on M7 only. Signal routing in
the release 1.2 build used M2 to M7 in the top and M2 to M6 in the slice, with M1 inside the
cells.

The unit's signal pins sit on all four edges. East and west pins lie in the band of the spine
(y 140.670 to 190.890 um) on every second track of the horizontal layers M4 and M6. Each interface
of these edges is spread over the whole band in its own order, between the pins of the other
interfaces of its edge. North and south pins use the vertical layers M5 and M7.

.. list-table:: Unit pins
   :header-rows: 1
   :widths: 28 10 10 16 36

   * - Interface
     - Pins
     - Edge
     - Layers
     - Pin centres along the edge
   * - ray input (``ray_in_``)
     - 274
     - west
     - M4, M6
     - y 140.816 to 190.716 um
   * - node request (``node_req_``)
     - 34
     - west
     - M4, M6
     - y 141.468 to 190.044 um
   * - node response (``node_rsp_``)
     - 514
     - west
     - M4, M6
     - y 140.796 to 190.736 um
   * - leaf work (``leaf_``)
     - 66
     - east
     - M4, M6
     - y 140.796 to 190.352 um
   * - t-max update (``tmax_``)
     - 66
     - east
     - M4, M6
     - y 141.180 to 190.736 um
   * - register port (``csr_``)
     - 79
     - south
     - M5, M7
     - x 290.412 to 299.244 um
   * - ``clk``
     - 1
     - north
     - M5
     - x 294.252 um
   * - ``rst_n``
     - 1
     - north
     - M5
     - x 295.212 um
   * - ``reg_clk``
     - 1
     - south
     - M7
     - x 290.192 um
   * - ``reg_rst_n``
     - 1
     - south
     - M5
     - x 290.316 um
   * - ``scan_en``
     - 1
     - north
     - M5
     - x 296.172 um
   * - ``scan_in``
     - 282
     - north
     - M5, M7
     - x 5.868 to 571.884 um
   * - ``scan_out``
     - 282
     - north
     - M5, M7
     - x 17.772 to 583.596 um
   * - ``VDD``, ``VSS``
     - 2
     - whole area
     - M9
     - see Power

Release 1.2's pins differ from release 1.1's in place and in layer, so you must take the new
abstract. They are placed on the release 1.2 floorplan by ``flow/top/pins.tcl``. The west and east
edges spread their interfaces over the spine's band as above, and the south edge spreads the
register port, ``reg_clk`` and ``reg_rst_n`` under the central channel. On the north edge ``clk``,
``rst_n`` and ``scan_en`` stand at the top of the central channel, where the clock trunk starts.
Each scan port stands over the slice scan pin that it serves, or, for a ``clk`` chain of the top's
own, over the strip of the top that the chain covers. The ports of the ``reg_clk`` chain (chain 25)
stand beside the clock pins. ``make unit-pins`` locks these places into ``flow/top/unit_pins.tcl``
(with ``flow/top/pin_lock.py``), and every later build and the ECO keep them. ``make
check-unit-pins`` holds the frozen top and its ECO to those boxes exactly. The routed top of the
release 1.2 build matches them on all 1,602 signal pins.

Inside the unit the slices stand in two rows of four on a column pitch of 147.312 um, with
channels of 9.882 um and a spine of 50.220 um. Release 1.1 had a pitch of 150.048 um, channels of
9.918 um and the same spine. The north row is mirrored about the x axis, so that every slice's pin
edge faces the spine.

.. list-table:: Slice placement in the unit
   :header-rows: 1
   :widths: 40 40 20

   * - Instances
     - Lower left corners (um)
     - Orientation
   * - ``u_slice_0``, ``u_slice_2``, ``u_slice_4``, ``u_slice_6``
     - (5.040, 2.700), (152.352, 2.700), (299.664, 2.700), (446.976, 2.700)
     - R0 (N in the DEF)
   * - ``u_slice_1``, ``u_slice_3``, ``u_slice_5``, ``u_slice_7``
     - (5.040, 190.890), (152.352, 190.890), (299.664, 190.890), (446.976, 190.890)
     - MX (FS in the DEF)

You need the slice's own pins only if you time or verify the unit flat. In the slice's master
orientation every signal pin is on the north edge, on M3 and M5, and the supply pins are
horizontal M6 straps.

.. list-table:: Slice pins, north edge, master orientation
   :header-rows: 1
   :widths: 40 15 45

   * - Interface
     - Pins
     - Pin centres
   * - batch load (``load_``)
     - 155
     - x 1.989 to 32.337 um
   * - node request (``node_req_``, ``node_ready``)
     - 35
     - x 32.556 to 39.228 um
   * - node broadcast (``bcast_``)
     - 260
     - x 39.465 to 90.492 um
   * - configuration and reset (``cfg_``, ``rst``)
     - 44
     - x 90.693 to 99.180 um
   * - event pulses (``stat_``)
     - 7
     - x 99.369 to 100.557 um
   * - scan (``scan_``)
     - 65
     - x 100.764 to 113.340 um
   * - t-max update (``tmax_``)
     - 46
     - x 113.553 to 122.412 um
   * - leaf work (``leaf_``)
     - 66
     - x 122.625 to 135.420 um
   * - ``clk`` (M5 only)
     - 1
     - x 68.700 um

Power
-----

The top feeds its own cells through M1 and M2 rails with M5 and M6 straps, lands M7 straps on
the slices' M6 supply pins, and carries everything through an M8 and M9 mesh. The M9 straps are
the unit's supply pins. The settings are in the top's power grid script and its layout settings,
and the positions below were read from the routed DEF of the release 1.2 build.

.. list-table:: Upper power grid of the unit
   :header-rows: 1
   :widths: 10 14 12 14 28 22

   * - Layer
     - Direction
     - Width
     - Pitch a net
     - First strap centre
     - Straps
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - VSS x 3.132, VDD x 5.832 um
     - 109 VSS, 108 VDD
   * - M8
     - horizontal
     - 1.6 um
     - 10.0 um
     - VSS y 6.080, VDD y 11.080 um
     - 33 VSS, 33 VDD
   * - M9
     - vertical
     - 1.6 um
     - 10.0 um
     - VSS x 6.080, VDD x 11.080 um
     - 59 VSS, 58 VDD

Widths and pitches are those of release 1.1, and only the offsets and counts follow the new
outline. The grid script chose the M7 offset (2.052 um from the core edge, 2.106 um in release 1.1)
so that no strap straddles a slice edge, and the straps clear every slice edge by 0.178 um. The
slice's own supply pins are 26 M6 straps a net, 0.288 um wide at a pitch of 5.4 um, VSS first at
y 0.782 um and VDD at y 1.166 um.

The grid is analysed with ideal supplies at 148 bumps of 16 um. There are 128 over the macro
columns, at x 13.40, 134.11, 160.71, 281.42, 308.02, 428.73, 455.34 and 576.05 um, one every
20 um along each column from y 20 to 320 um, VDD and VSS alternating so that each net has a bump
every 40 um. The other 20 stand in a row along the middle of the spine at y 165.78 um, between the
columns. Under each bump the feed points lie on every M9 strap of its net within the bump, three
along the strap 6 um apart. That gives 390 VDD and 339 VSS feed points on M9 (444 and 321 in
release 1.1), listed in ``signoff/rtu_bumps.toml``, which the power grid step writes and sign-off
compares with the committed copy. If your bump map feeds the unit elsewhere, its drop must be
analysed again.

The specification's limit on static IR drop is 3% of the supply on each rail, shared as 0.8%
inside the slice and 2.2% in the top, because the two levels' drops add. The two shares take the
whole limit, so none of it is left to the chip. The analysis holds the bump points at the nominal
supply, and any drop ahead of the bumps (package and chip supply network) comes on top of them.
The drops measured in release 1.0 leave part of the limit unspent.

.. list-table:: Static IR drop of release 1.0, slice-signoff-6 and top-signoff-5
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Slice (share 0.8%)
     - Top with the slices' current (share 2.2%)
     - Sum
     - Unspent of 3%
   * - VDD
     - 0.59% (4.16 mV)
     - 1.98% (13.8 mV)
     - 2.57%
     - 0.43%
   * - VSS
     - 0.62% (4.31 mV)
     - 1.57% (11.0 mV)
     - 2.18%
     - 0.82%

The sums are upper bounds, since the worst points of the two levels do not coincide.
The drop is an estimate, because the macros draw the fixed 3 mW (128x64) and 5 mW (256x64) that
the specification gives. Release 1.1 keeps the grid, the bumps and the macros' fixed power. In
its whole runs the slice drops 0.59% on VDD and 0.62% on VSS (signoff-make-3, the same slice
layout), and the top 1.57% (11.0 mV) on VDD and 1.27% (8.9 mV) on VSS, 1.58% and 1.28% after
the ECO (top-record-5, top-eco-record-7). Both sums stay under 2.2%. Release 1.2 keeps the grid's
layers, widths and pitches, the bump pattern and the macros' fixed power on its smaller outline.
In the whole runs of signoff-make-5 its slice drops 0.62% on its worst rail, as in release 1.1,
and its top 1.51% (10.6 mV) on VDD and 1.50% (10.5 mV) on VSS, so both sums stay under 2.2%. The
table above gives release 1.1's figures.

A slice draws 57.39 mW at TT on the testbench's workload in slice-record-1, of which 50.27 mW is
in the SRAMs and 7.12 mW in its cells. Release 1.0 drew 61.42 mW and 11.15 mW (measure-1). The
top's own cells draw 7.35 mW in top-record-5, so the unit draws 466.5 mW, of which 64.30 mW is
in cells, against 502.4 mW and 100.23 mW in release 1.0 (measure-4, measure-1). After the ECO the
unit draws 466.9 mW, 64.73 mW of it in cells. These figures are estimates for the same reason.

.. list-table:: Power at TT on the workload, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Slice, release 1.0
     - Slice, slice-record-1
     - Top, release 1.0
     - Top, top-record-5
   * - Total
     - 61.42
     - 57.39
     - 11.02
     - 7.35
   * - SRAMs
     - 50.27
     - 50.27
     - 0
     - 0
   * - Clock
     - 3.63
     - 2.67
     - 3.31
     - 2.56
   * - Sequential
     - 6.85
     - 3.77
     - 6.92
     - 4.04
   * - Combinational
     - 0.67
     - 0.68
     - 0.79
     - 0.76
   * - of which leakage, SRAMs included
     - 1.05
     - 1.04
     - 0.01
     - 0.01

The top's figures leave the slices out: the top times each slice by its timing view, which
carries no power, and sign-off's count of each slice copy with the slice's own run is taken out
again (measure-3, measure-4). Release 1.0's figures are those of measure-1. The saving is
in the clock and sequential groups, where clock gating acts (clock-gating-1). Power recovery
moved the workload's power by some hundredths of a mW (recover-1).

Clocks and resets
-----------------

``clk`` enters at the middle of the north edge and runs down the central channel, through one
repeater, to the middle of the spine. There it branches along the spine in an H to one node at
each of the four slice columns. Each node drives the clock pins of the column's two slices and a
tap for the top's registers and clock gates in that column. The trees below the taps are built
of LVT buffers, and trim buffers ahead of each tap balance its branch against the slices'
registers at SS and at FF, in steps of 1 to 3 ps. A last trim on sign-off's parasitics resizes
the trunk's buffers below the split, the trim buffers and the taps, so that each slice stands
within 5 ps of its partner top registers at both corners. You therefore see one clock pin and
one insertion delay, with the slices' registers and the top's clocked together at both corners.
``reg_clk`` enters at the south edge and serves only the register front end.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 18 16 12 16 26

   * - Clock
     - Pin
     - Func period
     - Shift period
     - Uncertainty, setup and hold
     - Mean arrival at the top's port registers, SS, TT, FF
   * - ``clk``
     - north, M5
     - 1.25 ns (800 MHz)
     - 10 ns
     - 38 ps, 10 ps
     - 511.6, 385.3, 310.9 ps
   * - ``reg_clk``
     - south, M7
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 300 ps, 10 ps
     - 138.3, 105.0, 86.2 ps

The arrivals are those of sign-off's clock check in top-record-5, which read at most 14.3 ps of
skew at the port registers of ``clk`` (limit 62.5 ps). Timed flat with every slice (``make
clock-arrivals``, measure-4), the top's 8,306 ``clk`` registers are clocked at 509.1 ps at SS and
309.3 ps at FF, and the registers of every slice lie within 4.5 ps at SS and 4.4 ps at FF of the top
registers that exchange data with that slice. In release 1.0 the slices came up to 4.2 ps from
them at SS and 17.2 ps at FF (measure-1). After the ECO six slices lie up to 6.9 ps from them at SS
and four up to 6.2 ps at FF (measure-4). Inside the unit a slice's own tree adds 222 ps at SS and 124 ps at FF to the arrival
at its clock pin. Timed alone, the slice gives a mean arrival of 245.9, 175.0 and 135.5 ps at SS,
TT and FF (slice-record-1). With the balance at both corners, the scan reorder, the hold repair to
its margin and the slice's new minimum input delays, the routed slice holds 624 hold buffers and
the top 4,965, 9,957 in the unit, against 28,837 in release 1.0 (``make hold-buffers``, measure-4
and measure-1).

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5% on-chip
variation on cells and wires. Clock gates (``rtu_clock_gate``) hold 68.4% of the slice's flops
and 52.6% of the top's (clock-gating-1). ``scan_en`` drives their test enable, so every gated
flop shifts in shift mode.

The two clocks meet only in the register port's crossing. Its request and acknowledge levels pass
through two-flop synchronizers (``rtu_sync``), and the words they qualify are held still. The
constraints bound every path between the clocks to 1.25 ns and check no hold on them. You need
no relation between the two clocks.

Both resets are active low, asserted asynchronously and released through a reset synchronizer
(``rtu_reset_sync``) in their own domain. You may assert and release them at any time, together or
alone. The constraints bound the wire from each reset pin to its synchronizer to one period of
its clock and check no hold on it. The synchronizers are outside the scan chains.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 12 20 22 32

   * - Reset
     - Pin
     - Minimum time low
     - Synchronizer
     - Out of reset after release
   * - ``rst_n``
     - north, M5
     - 16 ``clk`` cycles (20 ns)
     - ``u_core_reset_sync``
     - top after 4 ``clk`` cycles, slices after 6
   * - ``reg_rst_n``
     - south, M5
     - 16 ``reg_clk`` cycles (160 ns)
     - ``u_reg_reset_sync``
     - register front end after 4 ``reg_clk`` cycles

The minimum lengths and what each reset clears are derived in the Botein-RTU specification,
section Resets. A core reset also clears ``CONTROL.enable``, and the interface document (section
Resets at the ports) gives the port behaviour around each reset.

Port budgets
------------

The unit's constraints leave the budgets below to the logic outside it. An input arrives at its
pin up to its budget after the clock edge, and an output is valid at its pin its budget before
the next edge. Every minimum delay is 0. The budgets count from the clock at one of the unit's
registers near their mean arrival (the clock table above), not from the clock pin, so balance the
clock of your own flops at the unit's boundary with that arrival. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table:: External delays by interface, ``constraints/rtu.func.sdc`` and ``constraints/rtu.shift.sdc``
   :header-rows: 1
   :widths: 18 34 10 14 12 12

   * - Interface
     - Ports
     - Clock
     - Func, in and out
     - Shift, in and out
     - Driver and load
   * - ray input
     - ``ray_in_valid``, ``ray_in_data``, ``ray_in_tag`` in, ``ray_in_ready`` out
     - ``clk``
     - 680 ps
     - 5 ns
     - BUFx4, 5 fF
   * - node request
     - ``node_req_valid``, ``node_req_addr`` out, ``node_req_ready`` in
     - ``clk``
     - 560 ps
     - 5 ns
     - BUFx4, 5 fF
   * - node response
     - ``node_rsp_valid``, ``node_rsp_data`` in, ``node_rsp_ready`` out
     - ``clk``
     - 500 ps
     - 5 ns
     - BUFx4, 5 fF
   * - leaf work
     - ``leaf_valid``, ``leaf_data`` out, ``leaf_ready`` in
     - ``clk``
     - 500 ps
     - 5 ns
     - BUFx4, 5 fF
   * - t-max update
     - ``tmax_valid``, ``tmax_data`` in, ``tmax_ready`` out
     - ``clk``
     - 560 ps
     - 5 ns
     - BUFx4, 5 fF
   * - register port
     - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata`` in, ``csr_ack``, ``csr_rdata`` out
     - ``reg_clk``
     - 4 ns
     - 5 ns
     - BUFx4, 5 fF
   * - scan, core chains
     - ``scan_en``, ``scan_in`` and ``scan_out`` of every chain but 25
     - ``clk``
     - 625 ps
     - 5 ns
     - BUFx4, 5 fF
   * - scan, register chain
     - ``scan_in[25]``, ``scan_out[25]``
     - ``reg_clk``
     - 5 ns
     - 5 ns
     - BUFx4, 5 fF
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - own clock
     - max delay 1.25 ns and 10 ns
     - max delay 10 ns
     - BUFx4

In func mode ``scan_en`` is held at 0 by case analysis and in shift mode at 1. Note that the
register port's inputs are assumed to change no earlier than the reference clock.

The budgets count from a register near the mean arrival, and flat timing picks that register
among the slices' registers too. Power recovery in the top therefore keeps the 16,354 cells on
paths to and from the unit's ports as routing left them, because a port path that it had slowed
met its budget against the top's registers but read -8.3 ps in flat timing (at ``ray_in_ready``).
In top-record-5 every port budget passed, and the port registers lie within 14.3 ps of their
clock's mean arrival. Flat timing of the unit (``make check-flat-timing`` on top-record-5) gives
+23.0 ps of setup at SS and +5.1 ps of hold at FF; after the ECO it gives +21.9 ps
of setup and +5.5 ps of hold.

Slice boundary
~~~~~~~~~~~~~~

You need the slice's own budgets only if you time or verify the unit flat. The top registers every
slice port beside the slice, so the slice's constraints give half the period to the outside and
count it from the slice's mean register clock. The top's registers cannot launch an input earlier
than their clock-to-output delay and the spine wire allow, and the slice assumes that minimum, so
that it needs no hold buffers for earlier inputs. Release 1.1 derived the minimum again from flat
timing at FF of the routed unit, once the top's clock was balanced at both corners
(slice-input-delay-2). Release 1.0 assumed 10 ps for every input.

.. list-table:: Slice port budgets, ``constraints/rtu_slice.sdc``
   :header-rows: 1
   :widths: 28 20 22 30

   * - Ports
     - Maximum delay, func and shift
     - Minimum delay
     - Earliest input at FF, slice-input-delay-2
   * - functional inputs
     - 625 ps and 5 ns
     - 45 ps (3.6% of the core period)
     - 48.9 ps, ``tmax_slot[4]`` of ``u_slice_5``
   * - ``scan_in``, ``scan_en``
     - 625 ps and 5 ns
     - 12 ps (0.96%)
     - 13.7 ps, ``scan_in[22]`` of ``u_slice_1``
   * - outputs
     - 625 ps and 5 ns
     - 0
     -

The sign-off configurations of the slice and of its ECO state the same budgets. Only the scan
inputs come early, because the top passes them straight from its own chains. If logic of your own
drives a slice pin, it must not change that input earlier than these delays after the slice's mean
register clock, or the slice's hold is not covered. Flat timing of the unit checks the boundary.

Scan
----

The unit has 282 scan chains side by side, with one ``scan_in`` and one ``scan_out`` pin each,
all on the north edge. Chains 0 to 25 are the top's own and chains 26 to 281 pass through the
top to the slices. Chain c of slice s is chain 26 + 32 s + c. No chain mixes clocks, and each
holds at most 350 flops, as the specification requires. ``scan_en`` drives the test enable of
every clock gate as well, so gated flops shift.

.. list-table:: Chains, from the chain records of the layouts of signoff-make-9
   :header-rows: 1
   :widths: 28 12 16 22 22

   * - Chains
     - Clock
     - Flops a chain
     - Parity
     - Flops
   * - 0 to 2 (top)
     - ``clk``
     - 333
     - 1
     - 999
   * - 3 to 24 (top)
     - ``clk``
     - 332
     - 0
     - 7,304
   * - 25 (top)
     - ``reg_clk``
     - 131
     - 1
     - 131
   * - c = 0 to 27 of each slice
     - ``clk``
     - 346
     - 0
     - 8 x 9,688
   * - c = 28 to 31 of each slice
     - ``clk``
     - 345
     - 1
     - 8 x 1,380

That makes 96,978 scan flops, and a full load takes 346 shift cycles (3.46 us at 10 ns). Each
link of a chain is taken from the inverted output of the flop ahead, so the flops at odd
positions, counting from 0 at ``scan_in``, hold the complement of the bit shifted in, and a chain
of parity 1 returns its bits inverted at ``scan_out``.

The stitching step of each level links the flops by location after placement and writes the
chain records (``scan_chains.tsv``, with the ports, length, parity and first and last flop of
each chain) and the order as stitched (``stitch_order.tsv``). Once the clock tree is built, the
tree step reorders each chain by clock arrival. It keeps the chain's flops and its first and
last flop, and visits the flops from the latest clocked leaf of the tree to the earliest, so a
link between two leaves launches late and captures early and needs fewer hold buffers
(slice-scan-order-1). The tree step writes the final flop order (``scan_order.tsv``). The chain
records keep their meaning, because the ports, lengths, parities and ends of the chains do not
change. Both files are in each level's build folder. A shift through every chain of release
1.1's routed netlists is one of the checks of signoff-make-4, as the Sign-off document describes
(section Top scan shift). slice-scan-order-1 simulated it on the reordered slice.

Hand-off views
--------------

The unit is handed over as two sets of views: the frozen design and its ECO onto the late kit
update. ``make handoff`` writes them to ``build/handoff/frozen/`` and ``build/handoff/eco/``,
each with the views below for both levels. On the present layouts (signoff-make-11, handoff-4) the
unit's views carry a mean clock insertion delay of 524.9, 389.4 and 310.5 ps at SS, TT and FF, and
533.3, 396.0 and 315.9 ps in the ECO set. The unit's SS view lies within 2.9 ps of flat timing on
every tested path in both sets. The tables below that name handoff-1 come
from an earlier hand-off run, on the layouts that slice-signoff-6, top-signoff-5 and their ECO
runs judged.

Both sets carry the spare cells of both levels at their planned places, every one tied and
unused (section Spare cells). They stay in the layouts so that a later functional fix can be made
in metal only (section Metal-only changes). No port, pin or timing arc comes from a spare.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - View
     - Slice
     - Unit
     - Written at
   * - GDS
     - yes
     - yes, with the slice's GDS in its eight instances
     - The routed database, merged with the kit's cell layouts. The SRAM macros have no layout in
       the kit and stay empty cells, so you merge their layouts.
   * - DEF
     - yes
     - yes, with the slices as placed blocks
     - The routed database's final DEF.
   * - Netlist
     - yes
     - yes, module ``rtu`` only
     - The routed, scan-stitched netlist without filler and tap cells. The unit's netlist instantiates
       ``rtu_slice``, and the slice's instantiates the SRAM macros.
   * - LEF abstract
     - yes
     - yes
     - The slice's abstract is written at the end of its SS session, with M1 to M6 obstructed over
       the whole outline, so that the top routes over it on M7 only. The unit's abstract carries
       the outline and pins given under Outline and pins.
   * - Liberty
     - SS, TT, FF
     - SS, TT, FF
     - One session a corner, reading only that corner's kit Liberty, the routed database and the
       func constraints without their driving-cell lines, with the clocks propagated and the
       wires extracted. SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C.
   * - SPEF
     - SS, TT, FF
     - SS, TT, FF
     - Extracted from the routed database with the kit's extraction rules. The kit has one set of
       rules for every corner, so the three files of a set carry the same parasitics (45.74 pF of
       wire in the slice in slice-signoff-6 and 119.6 pF in the top in top-signoff-5). The ECO
       set carries the raised capacitance of the updated kit (49.41 pF in the slice in
       slice-eco-signoff-2, and 128.8 pF in the top in top-eco-signoff-2).
   * - SDC
     - func, shift
     - func, shift
     - A common file of each level and one file for each mode, as committed under
       ``constraints/``. Set ``block_views`` before reading them to leave the driving cells out.

Driving cells are left out of the Liberty sessions, because a timing view would otherwise count
the clock driver into every arc. The constraints read the port-budget procedures of the sign-off
installation (``/opt/signoff/sdc.tcl``), so you need that file, or you replace the lines that
source it and set the budgets' reference with your own clock reference.

``make handoff`` runs ``make handoff-frozen`` and ``make handoff-eco``. The frozen set reads
``build/slice`` and ``build/top`` with the installed kit. The ECO set reads ``build/eco/slice`` and
``build/eco/top`` with the updated kit in ``build/kit_eco``, whose Liberty, extraction rules and
layer RC the layout scripts take through ``KIT_LIB_DIR``, ``KIT_RULES`` and ``KIT_RC``. Each level
folder must hold ``final.gds``, ``final.v``, ``final.def`` and ``final.odb``. A target stops and
names every missing input, and it stops on a GDS that was not streamed from its level's DEF.
Neither target builds a layout. Both levels' LEF, Liberty and SPEF are written by the hand-off from
the routed databases, one corner a session, and the unit's timing view reads the slice's view of
the same corner. Each set has a ``README.txt`` that lists its views, corners and conditions, and
marks the figures that rest on the SRAM models as estimates, because the timing view writer takes
no comment of its own.

The unit's abstract obstructs every layer that the unit uses, M1 to M9, over its whole outline.
Its timing view leaves out the path exceptions that name ``-to`` points, so it is tighter than the
unit on the paths between ``clk`` and ``reg_clk``. The register clock's root buffer and the
register port's buffers stand at their pins, so the views agree with flat timing at ``csr_ack``
and ``csr_req``.

``make check-unit-liberty`` times the unit's SS view of each set against flat timing of the
routed unit, read from the same set with every slice copy and its own parasitics (``make
check-unit-liberty-frozen`` and ``-eco`` check one set). Both sides read the functional
constraints with their port drivers and derates, and each tested port's delay is set to 0 against
its clock. The check compares the slack of each port's worst path, late and early, and passes
within 5 ps. That is half the hold uncertainty, while the faults that it looks for cost tens of
picoseconds (a port driver counted into every arc can add about 25 ps). ``make check-unit-liberty-bad``
scales the hold arc of ``ray_in_valid`` by 1.5 in a copy of the view, and passes only if the check
then fails on that path. The slacks below are those of a port delay of 0, not of the port
budgets, so a negative hold slack only shows the unit's clock insertion delay. In run handoff-1
every path agreed within 0.83 ps:

.. list-table:: Unit view against flat timing at SS, slack in ps, handoff-1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - View
     - Flat
     - Difference
   * - setup at ``ray_in_valid``
     - 1286.32
     - 1286.44
     - -0.12
   * - hold at ``ray_in_valid``
     - -406.52
     - -406.43
     - -0.09
   * - setup at ``node_rsp_data[0]``
     - 1423.39
     - 1423.32
     - +0.08
   * - hold at ``node_rsp_data[0]``
     - -360.38
     - -360.18
     - -0.19
   * - setup at ``tmax_valid``
     - 1187.53
     - 1187.58
     - -0.05
   * - hold at ``tmax_valid``
     - -370.24
     - -370.14
     - -0.10
   * - setup at ``csr_req``
     - 9687.73
     - 9688.42
     - -0.69
   * - hold at ``csr_req``
     - -78.90
     - -79.52
     - +0.62
   * - late, from the clock to ``leaf_valid``
     - 253.51
     - 253.50
     - +0.01
   * - early, from the clock to ``leaf_valid``
     - 651.36
     - 651.46
     - -0.11
   * - late, from the clock to ``node_req_valid``
     - 202.56
     - 203.39
     - -0.83
   * - early, from the clock to ``node_req_valid``
     - 711.00
     - 711.02
     - -0.02
   * - late, from the clock to ``ray_in_ready``
     - 271.08
     - 271.49
     - -0.41
   * - early, from the clock to ``ray_in_ready``
     - 655.29
     - 655.29
     - +0.00
   * - late, from the clock to ``csr_ack``
     - 9225.73
     - 9225.79
     - -0.06
   * - early, from the clock to ``csr_ack``
     - 374.26
     - 374.50
     - -0.23

No path runs from an input to an output without a register, in the view or in flat timing. With
the scaled arc the hold of ``ray_in_valid`` differed by 198.85 ps and the check failed.

Estimates resting on the SRAM models
------------------------------------

The SRAM macros (fakeram7_128x64 and fakeram_256x64, 64 in the unit) have a typical timing view
only. The slice's constraints derate their own delays by 10% both ways (0.90 early, 1.10 late) at
every corner, and the unit's flat timing check applies the same derate, because the top's
constraints do not name them. Every figure that depends on these models is an estimate:

.. list-table:: Estimates, slice-record-1
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Worst setup slack at an SRAM input, SS
     - +77.3 ps (``ce_in`` of list bank 0)
   * - Worst hold slack at an SRAM input, FF
     - +5.1 ps (``wd_in[55]`` of ray bank 1)
   * - SRAM minimum period check
     - +1.093 ns
   * - Static IR drop and power
     - see Power

Paths that start at an SRAM's read data are estimates as well. Where one is the worst path to its
register, it has at least +753.8 ps at SS. The slice's worst setup path (+20.1 ps at SS, from
``leaf_ready``) touches no SRAM. Its worst hold path ends at an SRAM input, so the slice's hold
slack of +5.1 ps at FF, and the same figure in flat timing of the unit, are estimates. The next
worst hold path, at a scan input, has +6.9 ps and touches no SRAM. The slacks were read from
sign-off's endpoint slacks of that run. Release 1.0 had +324.4 ps and +17.3 ps at the SRAM inputs
(slice-signoff-6). The slice's timing views model its ports, which are registered on both sides of
the slice boundary, so no arc in them passes through an SRAM. The SRAM layouts are not part of the
GDS, as noted under Hand-off views.

ECO onto the late kit update
----------------------------

The foundry's late update is applied by script to the installed kit, and the routed slice and top
are changed by ECO to meet it. The update bans the weakest buffers and inverters (``BUFx2``,
``HB1xp67`` and ``INVxp33``) and the four-input AOI, OAI and compound gates in every flavour, as
listed in the Botein-RTU specification (section Late kit update). It raises wire capacitance by 8%
on M1 to M4 and by 5% on M5 to M7. The ECO replaces every banned instance and repairs timing under
the new capacitance. It keeps the outline, the macros and the pins, so the abstracts, the pin
tables and the supply pins in this document hold for both sets of views. The netlists, GDS, Liberty
and SPEF differ between the sets. Use the set that matches the kit that you build the chip with.

The frozen design's scripts stay as they are, so that ``make`` rebuilds its database, and the ECO
runs as a script on that routed database, with a sign-off configuration of its own under the same
limits. Both sets must pass sign-off at both levels. The ECO's scripts time each database with
the router's extraction, first with the frozen Liberty under the new capacitance and again after
the changes, while sign-off times the written views on its own extraction. The ECO repairs setup to a
margin of 15 ps in the slice and 31.1 ps in the top, and hold to 8.2 ps in the slice and 15.6 ps
in the top. Each margin is the specification's floor plus what the flow's extraction read better
than sign-off's on an earlier ECO (eco-2, power-trace-1). The top's ECO also repairs slew to
272 ps, under the kit's 320 ps, because sign-off reads up to 16% more slew than the ECO's own
extraction.

The top's ECO then runs a second round (``eco/top_round.tcl``, eco-3). The flow's extraction and
sign-off's differ net by net, by up to 15% of a long net's capacitance, so no margin on the first
kind can stand for the second. The second round therefore reads sign-off's own parasitics of the
first round's layout, from sign-off's parasitics check alone, which agree with sign-off's slack
within 0.4 ps. It repairs slew to 304 ps and setup to the 15 ps floor by sizing, and hold to the
5 ps floor. It then routes only the nets of the cells that it changed.

In release 1.1 the frozen slice holds 2,104 banned instances and the top 6,090 (eco-2, eco-3).
The slice ECO resized the 1,367 ``BUFx2`` and split the 737 four-input gates in two, and the
slice grew from 43,233 to 43,975 placed cells (slice-record-1, slice-eco-record-1). The top ECO's
first round resized 5,074 buffers and inverters and split 1,016 gates. On sign-off's parasitics
it left +14.6 ps of setup at SS at one path into ``u_slice_6``, and the second round buffered and
resized 91 cells for it, for slew and for hold. The top grew from 47,270 to 48,337 placed cells (top-record-5, top-eco-record-7). The table
gives release 1.1's figures, each with the run that produced it.

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 18

   * - Item
     - Frozen design, slice and top
     - After the ECO, slice and top
     - Rule
   * - Banned instances
     - 2,104 (1,367 ``BUFx2``, 605 ``OAI22x1``, 117 ``AOI22x1``, 15 ``AOI211x1``) and 6,090
       (5,074 buffers, 1,016 four-input gates), eco-2 and eco-3
     - 0 and 0, eco-2 and eco-3
     - none
   * - Wire capacitance
     - the installed kit's extraction rules
     - the updated kit's rules
     - 8% more on M1 to M4, 5% more on M5 to M7
   * - Setup slack, SS
     - +20.1 ps and +32.4 ps, slice-record-1 and top-record-5
     - +16.1 ps and +51.2 ps, slice-eco-record-1 and top-eco-record-7
     - at least 0
   * - Hold slack, FF
     - +5.1 ps and +10.3 ps, slice-record-1 and top-record-5
     - +5.5 ps and +6.2 ps, slice-eco-record-1 and top-eco-record-7
     - at least 0
   * - Slew
     - no pin over its limit, slice-record-1 and top-record-5
     - no pin over its limit, slice-eco-record-1 and top-eco-record-7
     - at most 320 ps
   * - Static IR drop
     - 0.62% (signoff-make-3) and 1.57%, top-record-5
     - 0.62% (signoff-make-3) and 1.58%, top-eco-record-7
     - at most 0.8% and 2.2%
   * - Placed cells
     - 43,233 and 47,270, slice-record-1 and top-record-5
     - 43,975 and 48,337, slice-eco-record-1 and top-eco-record-7
     -
   * - Outline and pins
     - release 1.1's 140.130 x 140.670 um and 600.336 x 341.820 um, 681 and 1,604 pins, routed
       DEF; the top's pins have release 1.0's exact boxes (``make check-unit-pins``)
     - the same outlines and pins; sign-off's frozen check passed in top-eco-record-7
     - unchanged
   * - Macros
     - 8 SRAMs a slice, 8 slices at the places above, routed DEF
     - ``make check-macros-eco`` in signoff-make-4
     - unchanged
   * - Sign-off
     - every check that slice-record-1 ran passed, and SIGNOFF PASS in top-record-5.
       signoff-make-4 gives the verdicts
     - every check that slice-eco-record-1 ran passed, and SIGNOFF PASS in top-eco-record-7.
       signoff-make-4 gives the verdicts
     - SIGNOFF PASS at both levels

In release 1.0 the ECO replaced 3,089 banned instances in the slice and 9,808 in the top, and
added 1,359 and 2,123 cells (eco-1).

Spare cells
-----------

Both levels carry spare cells, placed on a grid that the Botein-RTU specification derives (section
Spare cells), so that a late functional fix can be made in metal only, with the base layers and
every cell in place. The spares are RVT cells of families that the late kit update keeps, so the
frozen and the ECO layouts hold the same spares at the same places. Their inputs are tied through
tie cells of their own and their outputs are open, so they cost leakage only.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - Kind
     - Cell
     - Slice core
     - Top
     - Distance
   * - nand2, nor2, inv, buf
     - NAND2x1, NOR2x1, INVx2, BUFx4
     - 82 each
     - 201 each
     - 15 um
   * - and2, or2, ao22, xor2, aoi21, oai21
     - AND2x2, OR2x2, AO22x1, XOR2x1, AOI21x1, OAI21x1
     - 24 each
     - 47 each
     - 30 um
   * - dff, icg on ``clk``
     - SDFHx1, ICGx2
     - 24 each
     - 42 each
     - 30 um
   * - dffr on ``clk``
     - DFFASRHQNx1
     - none
     - 42
     - 30 um
   * - dff, dffr, icg on ``reg_clk``
     - SDFHx1, DFFASRHQNx1, ICGx2
     - none
     - 5 each, in the register front end's fence
     - 30 um

A spare is named ``spare_<kind>_<region>_<index>``, where the region is ``core`` in the slice and
``spine``, ``channel``, ``margin`` or ``front`` in the top, for example ``spare_nand2_spine_017``.
Its tie cells are named ``spare_tie_lo_...`` and ``spare_tie_hi_...`` after it. The distance is the
largest from a standard cell of the region, or from a register of the same clock for the flops and
clock gates, to the nearest spare of the kind. ``make check-spares`` holds the final layouts of
both levels, frozen and ECO, to the plan. A slice carries 520 spares and the top 1,227, 5,387 for
the unit. They stay out of the placed cell counts and the scan chains.

Metal-only changes
------------------

A fix in metal only is made on a copy of the routed ECO database by ``eco/metal_trial.tcl`` (``make
metal-trial-slice`` and ``make metal-trial-top``). The script reconnects the pins inside an
incremental global route, removes the wires of every net that it touched and routes those nets
again in detail, with every cell and filler in its place. It stops if any cell changed its master,
place or orientation. A spare taken into use loses its ``dont_touch``. The trial sign-off
configurations (``signoff/rtu_slice_trial.toml`` and ``signoff/rtu_trial.toml``) then judge the
result with sign-off's ``frozen`` check on the base layers, pins and outline against the ECO
layout, together with equivalence, timing, DRC and LVS. For a real fix, the netlist synthesized
from the changed RTL takes the place of the synthesized netlist in those configurations.
