Unit timing view at csr_ack
===========================

``make check-unit-liberty`` times the unit's SS view against flat timing of the routed unit, with
every slice copy and its parasitics, on 18 arcs. In release 1.2 (handoff-3, on the build of
signoff-make-5) the two arcs of ``csr_ack`` differed by -7.45 ps (late) and +6.13 ps (early) on the
frozen set and by -7.94 ps and +6.50 ps on the ECO set, against the check's 5 ps. This record traces
the two arcs, keeps the register port's root and buffers at their pins, and gives the figures after
on both sets.

The views are written one corner a session, as they must be. ``flow/handoff.mk`` starts a layout
session for each corner and level, and each session reads only that corner's cells and the slice's
view of the same corner (10 Liberty files of the corner in each of ``views_SS.log``, ``views_TT.log``
and ``views_FF.log``). The FF view's first ``csr_ack`` entry is 171.6 ps against the SS view's
321.3 ps, so it does not carry the slow delays.

Trace
-----

Both arcs were reported with ``report_checks -to csr_ack -format full_clock_expanded`` on release
1.2's frozen set, in flat timing and in the view (unit-view-1a). The late path in flat timing, with
the constraints' driving cell on ``reg_clk``:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1   19.165   86.930   28.576   28.576 ^ reg_clk (in)
                    100.794   18.934   47.509 ^ reg_clk_root/A (BUFx16f_ASAP7_75t_R)
        1    5.962   17.897   53.044  100.553 ^ reg_clk_root/Y (BUFx16f_ASAP7_75t_R)
   ...
                     22.269    1.685  168.896 ^ reg_reset_pipe[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   ...
                     24.904    0.707  383.998 ^ output1125/A (BUFx3_ASAP7_75t_R)
        1   19.199  110.988   55.602  439.600 ^ output1125/Y (BUFx3_ASAP7_75t_R)
                    137.714   30.142  469.742 ^ csr_ack (out)

The same arc in the view:

.. code-block:: text

        1   19.165   77.118   36.591   36.591 ^ reg_clk (in)
                     77.118    0.000   36.591 ^ u_rtu/reg_clk (rtu)
        1   19.199  137.789  440.605  477.196 ^ u_rtu/csr_ack (rtu)

Both port nets are long. ``csr_ack``'s buffer stands 115 um from its pin (14.2 fF of wire), and
``reg_clk``'s root buffer stands 141 um from its pin (143 um of wire, 19.2 fF with the root's pin).
To tell the two apart, the arc was timed on both sides without derates, with the driver at
``reg_clk`` and the load at ``csr_ack`` varied (unit-view-1a):

=========================  =============  ===========  ===========  ===========
Edge at ``reg_clk``         ``csr_ack``    Late, view   Late, flat   View less
                            load (fF)      (ps)         (ps)         flat (ps)
=========================  =============  ===========  ===========  ===========
ideal (0 ps)               0              386.12       385.98       +0.14
ideal (0 ps)               5              401.14       401.23       -0.09
ideal (0 ps)               20             444.62       444.77       -0.15
80 ps ramp                 5              420.20       420.29       -0.09
BUFx4 driving cell         0              439.45       432.13       +7.32
BUFx4 driving cell         5              454.47       447.37       +7.10
BUFx4 driving cell         20             497.95       490.92       +7.03
=========================  =============  ===========  ===========  ===========

The early arc behaves the same way (-0.21 to 0.00 ps with an ideal edge, +6.45 to +6.66 ps with the
driving cell). The view follows the load at ``csr_ack`` within 0.2 ps, because its tables are
indexed by the total output net capacitance from the port wire's 14.2 fF up. The whole difference
appears with the driving cell at ``reg_clk``.

Cause
-----

The view holds the ``reg_clk`` port net as one pin load of 19.2 fF, so the driving cell sees all of
it (36.6 ps). In flat timing the same driver sees a 143 um RC net whose resistance shields part of the
load (28.6 ps at the pin, then 18.9 ps of wire to the root). The view's arcs were written from an
ideal edge at the pin, so the wire's own delay is already inside them, and the driver's share is
counted twice in part. Every arc that starts at ``reg_clk`` is affected, and ``csr_ack`` carries the
whole offset. At ``csr_req`` the clock side's offset cancelled most of the same kind of offset on the
data side, whose input buffer ``input13`` stands 94 um from its pin (+2.62 and -3.98 ps).

The clock tree stage adds ``reg_clk_root`` 2 um inside its port, which lies in the register front
end's fence (x 290.9 to 298.6 um, y 1.1 to 140.7 um). The placer keeps every cell that is not in the
fence's group out of it, and the legalization that follows moved the root to the nearest free site
outside, at the fence's north end (292.14, 140.67) in the spine. The register port's 79 buffers are
in the group, and global placement puts them beside the front end's logic, 93 to 115 um up the
channel.

Fix
---

The clock tree stage (``flow/top/cts.tcl``) now puts ``reg_clk_root`` into the fence's group, and
moves the register port's buffers to their pins at the fence's south end, before it legalizes the
trunks. The root stands at (291.01, 2.16) with a port wire of 2.9 um, and the view's ``reg_clk`` pin
load falls from 19.16 to 2.49 fF. The runs:

=============  ==========================================================================
Run            What ran
=============  ==========================================================================
unit-view-1a   the trace, on release 1.2's frozen and ECO sets (read-only)
unit-view-1b   root in the fence; top from the clock tree stage, frozen hand-off and check;
               the ECO's first round with its SS view and the check
unit-view-1c   root in the fence, and the buffers moved after global placement; stopped
unit-view-1d   root in the fence, and the buffers moved in the clock tree stage; top from
               the clock tree stage to power recovery, SS views and the check on it and
               on the ECO's first round from it
=============  ==========================================================================

unit-view-1c moved the buffers in the placement stage. Global routing then overflowed by one track
on one gcell edge in the spine at (212.0, 181.8) um, far from the register port, and the routing step
stopped before detailed routing, as it must. The move went to the clock tree stage instead.

Results
-------

=========================  ==========  ==========  ==========  ==========  ==========  ==========
Arc, view less flat (ps)   Frozen      Frozen      Frozen      ECO         ECO         ECO
                           handoff-3   1b          1d          handoff-3   1b          1d
=========================  ==========  ==========  ==========  ==========  ==========  ==========
setup ``ray_in_valid``     -0.49       -0.40       -0.37       -0.41       -0.57       -0.52
hold ``ray_in_valid``      +0.31       +0.28       +0.17       +0.25       +0.54       -0.19
setup ``node_rsp_data[0]`` +1.08       +1.03       +1.04       +1.06       +1.05       +1.06
hold ``node_rsp_data[0]``  -1.44       -1.38       -1.41       -1.44       -1.44       -1.43
setup ``tmax_valid``       +0.68       +0.64       +0.75       +0.72       +0.46       +0.63
hold ``tmax_valid``        -1.10       -1.05       -1.15       -1.15       -0.91       -1.05
setup ``csr_req``          +2.62       -3.52       +0.09       +2.75       -3.88       +0.09
hold ``csr_req``           -3.98       +3.34       -0.26       -4.02       +3.72       -0.25
late ``leaf_valid``        -1.63       -1.54       -1.57       -1.64       -1.56       -1.56
early ``leaf_valid``       +0.64       +0.55       +0.58       +0.65       +0.61       +0.60
late ``node_req_valid``    -1.57       -1.51       -1.74       -1.61       -1.53       -1.72
early ``node_req_valid``   +0.49       +0.55       +0.67       +0.54       +0.55       +0.76
late ``ray_in_ready``      -1.58       -1.58       -1.46       -1.60       -1.63       -1.52
early ``ray_in_ready``     +0.72       +0.49       +0.50       +0.73       +0.62       +0.64
late ``csr_ack``           -7.45       -0.11       -0.37       -7.94       -0.17       -0.37
early ``csr_ack``          +6.13       -0.10       +0.10       +6.50       -0.07       +0.10
=========================  ==========  ==========  ==========  ==========  ==========  ==========

The release 1.2 figures were read again from its read-only sets with the same check, and they equal
handoff-3's. The 1b frozen figures come from the whole flow, ``make handoff-frozen`` and the check.
The 1b ECO column and both 1d columns were measured before the sign-off parasitics step, whose
shared lock was held by other runs for over an hour. For them the unit's SS view was written by
``flow/top/views.tcl`` from an earlier layout, and the check's script compared it with flat timing of
that layout, with the hand-off's slice files of the same set. That layout is the first ECO round for
1b's ECO, the top after power recovery for 1d's frozen figures, and the first ECO round run on that
top for 1d's ECO figures. In 1b the round that follows power recovery changed 5 cells, and the same
measurement on 1b's recovered top gave all 18 of its final figures. unit-view-1d, frozen:

.. code-block:: text

   unit liberty view SS: setup csr_req            view  9665.21 ps, flat  9665.12 ps, difference  +0.09 ps (at most 5.0) ok, flat endpoint u_csr_frontend.req_reg$_SDFF_PP0_
   unit liberty view SS: hold csr_req             view   -42.51 ps, flat   -42.26 ps, difference  -0.26 ps (at most 5.0) ok, flat endpoint u_csr_frontend.req_reg$_SDFF_PP0_
   unit liberty view SS: late csr_ack             view  9244.03 ps, flat  9244.40 ps, difference  -0.37 ps (at most 5.0) ok, flat endpoint csr_ack
   unit liberty view SS: early csr_ack            view   341.68 ps, flat   341.57 ps, difference  +0.10 ps (at most 5.0) ok, flat endpoint csr_ack
   unit liberty view SS: PASS, 18 paths within 5.0 ps of flat timing

The top after the fix
---------------------

The tree builder builds the four register taps' trees and the ``reg_clk`` tree in one call, and with
the root moved it built the taps' trees differently. Hold repair after the tree then added about
4,720 buffers, where release 1.2 added 3,578, mostly at ``u_ray_port``'s registers where release 1.2
had put them ahead of the ray port's input buffers. In unit-view-1b the ``clk`` trunk from the root
down the channel was also routed on M5 where release 1.2 has it on M7, and the whole ``clk`` tree came
18 ps later at SS. unit-view-1d routes it on M7 again.

=============================================  ===============  ===============  ===============
After power recovery, flow's figures           Release 1.2      unit-view-1b     unit-view-1d
=============================================  ===============  ===============  ===============
hold buffers after the clock tree              3,578            4,722            4,724
cells                                          46,385           47,311           47,605
``clk`` insertion at SS                        493.1 ps         510.8 ps         491.3 ps
``reg_clk`` insertion at SS                    157.1 ps         113.6 ps         111.1 ps
worst setup slack                              +43.9 ps         +44.3 ps         +47.7 ps
worst hold slack                               +16.0 ps         +13.8 ps         +9.9 ps
power at SS                                    42.544 mW        42.697 mW        42.698 mW
=============================================  ===============  ===============  ===============

Not run
-------

unit-view-1d's whole flow, from sign-off's parasitics of the recovered top through the round, the GDS,
``make handoff`` and ``make check-unit-liberty`` on both sets, was waiting for sign-off's lock when
this record was written, so its figures above are those of the recovered top and of the ECO's first
round. Sign-off was not run on either rebuilt top. Unit cell power at TT, placed cell counts by
``make check-cells`` and the clock arrivals by ``make clock-arrivals`` were not measured. The added
hold buffers cost about 0.15 mW at SS on the flow's estimate, and release 1.2's ECO missed the unit
cell power target by 0.02 mW. Only the SS views are compared, as the check does.
