Frozen top clock trim against the slices
========================================

Each slice's registers must be clocked within 5 ps of the top registers that it exchanges data
with, at SS and at FF. The frozen top balances each register branch against the slices in its
route stage, on the flow's own extraction. Release 1.2's frozen design missed the target, with
six slices 5.9 to 7.9 ps after their partners at SS and four 6.0 to 7.6 ps after them at FF
(measure-6). This run applies the ECO's clock trim (eco-clock-1) in the frozen flow as well, so
that the frozen design and its ECO both stand within the target.

All runs used release 1.2's build (commit d0c9ca5) as the starting point: synthesis, the slice,
the top up to its recovered layout and sign-off's parasitics of it, and the ECO slice. The slice
is unchanged.

Cause
-----

The route stage trims each branch with its own extraction, and on that extraction the recovered
layout reads every slice within 1.8 ps of its partners. Sign-off's extraction reads the column
nets into the slices' clock pins later than the flow's does (``u_slice_4``'s pin at 266.8 ps
against 250.4 ps at SS), and the partner top registers later by less (measure-6). The round on
sign-off's parasitics repaired setup and hold, but left the clock tree as the route stage had
balanced it.

Fix
---

A new stage between sign-off's parasitics of the recovered layout and the round runs
``eco/clock_trim.tcl`` unchanged in behaviour, with the frozen kit: the recovered netlist with
sign-off's parasitics of the recovered layout, linked with eight copies of the routed slice and
sign-off's parasitics of the slice. The flow now makes the slice's parasitics itself
(``signoff run signoff/rtu_slice.toml --only parasitics``, 3 min). The trim writes
``build/top/clock_trim.tsv``, and the round (``flow/top/round.tcl``) applies those masters ahead
of its repairs, with the trim cells still held by dont_touch. The round then legalizes and routes
the trimmed cells with its own changes.

.. code-block:: text

   trim: before SS slices from their partners +6.2 +5.9 +3.5 +3.4 +7.9 +7.8 +6.7 +6.6 ps
   trim: before FF slices from their partners +3.5 +3.3 +1.3 +1.3 +7.6 +7.6 +6.2 +6.0 ps
   trim: largest offset 3.7 ps and branches within 4.7 ps of each other predicted
   trim: clk_register_tap_0 BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R
   trim: clk_trim_registers_1_2 BUFx6f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   trim: clk_register_tap_2 BUFx16f_ASAP7_75t_R to BUFx8_ASAP7_75t_L
   trim: clk_trim_registers_3_3 BUFx6f_ASAP7_75t_R to BUFx4_ASAP7_75t_L
   round: trimmed, slow setup 14.7 ps, TNS 0.0 ps, hold 26.376 ps
   round: trimmed, fast setup 324.2 ps, TNS 0.0 ps, hold 10.290 ps
   round: repaired, slow setup 50.0 ps, TNS 0.0 ps, hold 26.318 ps
   round: repaired, fast setup 324.2 ps, TNS 0.0 ps, hold 11.767 ps
   round: 38 cells new or changed, 0 removed, 91 nets on them
   round: 0 router markers after fill

No choice reached the trim's goal of 3 ps, so the trim took the one with the smallest largest
offset. The columns then move by 3.7 to 8.4 ps at SS and 3.3 to 5.8 ps at FF, 4.7 ps apart. The
trim lowered hold at FF from 11.6 to 10.3 ps, under the round's hold target of 11.6 ps, and the
round's hold repair added 14 buffers and resized 3 cells to restore it. Setup repair resized one
cell, and slew repair one more and one buffer, as in release 1.2.

Results
-------

``make backend-top`` rebuilt the top from the new trim stage in 7 min 40 s on six threads (the
slice's parasitics had been made just before): the trim took 312 s, the round, the GDS and the
picture the rest. Sign-off's timing groups then ran on the new top under the lock
(``signoff run signoff/rtu.toml -D top=build/top --only timing -j 4``, top-trim-timing-1, 15 min).
The arrivals were measured as measure-6 measured them, with ``make clock-arrivals`` on that run's
netlist and parasitics and on the slice's sign-off parasitics, and flat timing with
``make check-flat-timing`` on the same runs (flat-trim-1).

.. code-block:: text

   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference -4.1 ps
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference -3.7 ps

=========  ==========  ==========  ==========  ==========  ==========  ==========
Slice      SS before   SS trim     SS after    FF before   FF trim     FF after
=========  ==========  ==========  ==========  ==========  ==========  ==========
u_slice_0  +6.2 ps     -0.5 ps     -1.0 ps     +3.5 ps     -1.1 ps     -1.4 ps
u_slice_1  +5.9 ps     -0.8 ps     -1.3 ps     +3.3 ps     -1.4 ps     -1.7 ps
u_slice_2  +3.5 ps     -3.6 ps     -4.0 ps     +1.3 ps     -3.4 ps     -3.7 ps
u_slice_3  +3.4 ps     -3.7 ps     -4.1 ps     +1.3 ps     -3.5 ps     -3.7 ps
u_slice_4  +7.9 ps     +0.9 ps     +0.5 ps     +7.6 ps     +3.1 ps     +2.9 ps
u_slice_5  +7.8 ps     +0.8 ps     +0.5 ps     +7.6 ps     +3.0 ps     +2.8 ps
u_slice_6  +6.7 ps     +0.1 ps     -0.2 ps     +6.2 ps     +1.4 ps     +1.3 ps
u_slice_7  +6.6 ps     -0.1 ps     -0.4 ps     +6.0 ps     +1.3 ps     +1.1 ps
=========  ==========  ==========  ==========  ==========  ==========  ==========

Before is measure-6 (release 1.2, signoff-make-5's runs). The trim columns are the trim's own
prediction on the recovered layout, and after is the measurement of the final layout, which reads
every slice 0.2 to 0.5 ps earlier against its partners than predicted. The slices' own arrivals
did not move (``u_slice_4``'s registers at 508.4 ps at SS, before and after); their partners
moved later, from 495.7 to 502.8 ps for ``u_slice_0`` and from 500.5 to 507.8 ps for
``u_slice_4`` at SS.

=================================================  ==================  ==================
Figure                                             Release 1.2         After the trim
=================================================  ==================  ==================
sign-off setup at SS / hold at FF, top             +55.4 / +11.6 ps    +55.4 / +12.2 ps
flat timing setup at SS / hold at FF               +23.6 / +5.4 ps     +23.6 / +5.4 ps
flat setup across a slice boundary at SS           +65.9 ps            +65.3 ps
flat hold across a slice boundary at FF            +17.2 ps            +17.4 ps
top insertion delay at SS / FF (flat)              498.1 / 296.7 ps    504.7 / 301.3 ps
sign-off clock skew / port skew at SS              27.6 / 11.4 ps      25.8 / 11.4 ps
sign-off clock slew                                28.5 ps             28.5 ps
round's changed cells                              3                   38
placed cells of the top                            46,386              46,400
cell leakage at SS (flow)                          141.26 uW           141.35 uW
router markers after fill                          0                   0
=================================================  ==================  ==================

Every check of top-trim-timing-1 passed: parasitics, electrical, slack, corners, clocks,
exceptions, constrained and sdc. The worst setup is release 1.2's path inside ``ray_convert``
(``division_in[4][2][35]`` to ``division_in[5][2][34]``). The worst hold at FF moved from a
register file counter to ``u_ray_convert.out_record[43]`` into
``u_ray_dispatch.u_dispatch.spare_data[43]``. The flat timing's worst paths are release 1.2's,
inside the slices: the setup path in ``u_box_lane`` ties between the copies and is now reported in
``u_slice_6`` rather than ``u_slice_0``, and the hold path stays in ``u_slice_7``. Across a slice boundary, the worst setup at SS is
now a top register launching into ``u_slice_6``, where release 1.2's was ``u_slice_7`` launching
into the spine, because the top's registers are now clocked later.

The ECO
-------

The ECO's trim (``eco/clock_trim.tcl``) is unchanged in behaviour: the edit to it touches only
its title and one comment, which now name the frozen round as well. Its stamp includes the script,
so ``make`` runs the ECO's trim again, as it must on a new frozen top. The ECO was started again
from the new frozen top in the same build. The banned cells' slacks (``eco/before.tcl``) and the
first round ran, in 41 s:

.. code-block:: text

   eco: before 5489 banned instances
   eco: before slow setup WNS -7.0 ps, TNS -10.6 ps, hold WNS 37.5 ps, TNS 0.0 ps
   eco: 0 banned instances left
   eco: after slow setup WNS 32.5 ps, TNS 0.0 ps, hold WNS 28.1 ps, TNS 0.0 ps
   eco: after fast setup WNS 302.9 ps, TNS 0.0 ps, hold WNS 15.6 ps, TNS 0.0 ps

Release 1.2's first round read +33.0 ps and +15.7 ps here. Sign-off's parasitics of the first
round waited 50 minutes for the sign-off lock. They, the ECO's trim, the second round, sign-off's
parasitics, slack, electrical and corners checks of the result (eco-trim-timing-1, 4 min) and the
arrivals and flat timing (flat-trim-eco-1) then ran under the lock in one go, with the ECO
slice's sign-off parasitics and the updated kit, as measure-6 measured the ECO:

.. code-block:: text

   trim: before SS slices from their partners +0.2 +0.1 -1.4 -1.3 -3.5 -3.6 -4.4 -4.5 ps
   trim: before FF slices from their partners -0.6 -0.6 -1.5 -1.3 -0.6 -0.7 -2.5 -2.6 ps
   trim: largest offset 4.4 ps and branches within 0.4 ps of each other predicted
   trim: clk_trim_registers_1_1 BUFx6f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference -4.4 ps
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference -2.7 ps

=========  ==========  ==========  ==========  ==========
Slice      SS before   SS after    FF before   FF after
=========  ==========  ==========  ==========  ==========
u_slice_0  +3.4 ps     +0.4 ps     +3.7 ps     -0.7 ps
u_slice_1  +3.0 ps     +0.3 ps     +3.3 ps     -0.8 ps
u_slice_2  +2.6 ps     -0.4 ps     +2.5 ps     -1.2 ps
u_slice_3  +2.8 ps     -0.3 ps     +2.7 ps     -1.1 ps
u_slice_4  +0.3 ps     -3.4 ps     +3.1 ps     -0.7 ps
u_slice_5  +0.2 ps     -3.5 ps     +3.0 ps     -0.8 ps
u_slice_6  -2.1 ps     -4.3 ps     +1.1 ps     -2.6 ps
u_slice_7  -2.4 ps     -4.4 ps     +0.9 ps     -2.7 ps
=========  ==========  ==========  ==========  ==========

Before is release 1.2's ECO (measure-6). The ECO now stands within 5 ps at both corners, but with
0.6 ps to spare at SS, against 1.6 ps before. Against the frozen design, the update and the first
round move the slices of columns 0 and 1 later on their partners by 1.2 to 2.8 ps at SS and those
of columns 2 and 3 earlier by 4.0 to 4.1 ps, much as in release 1.2 (+1.3 to +2.6 and -4.3 to
-4.4 ps), and the cause was not traced. The ECO's trim moves every branch by one common amount,
so it cannot close the 4.9 ps spread between the slices. No choice reached its goal of 3 ps, and
it changed one cell.

=================================================  ==================  ==================
Figure                                             Release 1.2 ECO     After the trim
=================================================  ==================  ==================
sign-off setup at SS / hold at FF, top ECO         +32.5 / +9.1 ps     +34.7 / +11.0 ps
flat timing setup at SS / hold at FF               +24.7 / +5.5 ps     +24.7 / +5.5 ps
top insertion delay at SS / FF (flat)              not recorded        513.8 / 307.5 ps
second round's changed cells                       not recorded        1
router markers after fill                          0                   0
=================================================  ==================  ==================

Sign-off's parasitics, slack, electrical and corners checks passed on the ECO top. Its clocks,
sdc, constrained and exceptions checks were not run.

Not run
-------

No whole sign-off ran on the new frozen top or its ECO. Of sign-off, the timing groups ran on the
frozen top and four of them on the ECO, so DRC, LVS, routing, power, IR drop and the equivalence
and record checks were not run on either, and the unit's power was not measured. The ECO's GDS
and picture were not remade. The hand-off views, the unit view check at ``csr_ack``, the scan
shift simulation and the floorplan check were not run on either. ``make signoff`` from a clean clone was not run. TT and shift mode were not
measured by the clock arrival check.
