Top power recovery with a round on sign-off's parasitics
========================================================

The frozen top recovers power after routing on the flow's own extraction. Release 1.1 kept a
recovery margin of 50.4 ps for that, which was one path's difference between the flow's reading
and flat timing of the unit (signoff-make-4). This record covers the change that replaces the
margin with a repair round on sign-off's own parasitics of the recovered layout, as the top ECO's
second round does (``runs/eco-3.rst``), and its trial on release 1.1's routed top.

Cause
-----

The flow's extraction and sign-off's differ net by net, by up to 15% of a long net's
capacitance, and in both directions (eco-diag-1 in ``runs/eco-3.rst``). On release 1.1's routed
top, recovered with the routing repair's margin of 32.6 ps, the flow reads every path at 47.6 ps
or more. Read into the flow, sign-off's parasitics of the same layout put two endpoints under
25 ps, both behind one string of inverters from ``u_ray_dispatch.u_spine.out_data[124]`` across
the die to ``u_slice_7`` and ``u_slice_6``. The next endpoint reads +45.3 ps at sign-off:

.. code-block:: text

   recover: worst slack 47.6 ps, total negative slack 0.0 ps, worst hold slack 13.1 ps
   round: before, slow setup 3.2 ps, TNS 0.0 ps, hold 36.187 ps
   round: before, fast setup 319.8 ps, TNS 0.0 ps, hold 7.576 ps
   0.0030 u_ray_dispatch.u_spine.out_data[124]$_DFFE_PP_ u_slice_7     (sign-off, top-quick-2)
   0.0076 u_ray_dispatch.u_spine.out_data[124]$_DFFE_PP_ u_slice_6
   0.0453 u_ray_dispatch.u_spine.out_data[11]$_DFFE_PP_ u_slice_6
   flat timing func SS: FAIL, setup slack -2.8 ps

The difference sits on a few nets, so a margin over the whole top either misses them, as 32.6 ps
did, or holds back recovery on every other path, as 50.4 ps did. It is taken instead where it
arises, on sign-off's own extraction.

Change
------

Power recovery (``flow/top/recover.tcl``) keeps the routing repair's margin, as the slice does
(``recovery_margin`` is ``setup_margin`` less the 15 ps floor, 32.6 ps), and writes its layout to
``build/top/recovered``. ``make`` then runs sign-off's parasitics check alone on that layout
(``signoff run signoff/rtu.toml -D top=build/top/recovered --only parasitics``). The top's
configuration now takes its layout folder from the variable ``top``, which defaults to
``build/top``.

The round (``flow/top/round.tcl``) reads those SPEF files, one a corner. It repairs slew to
304 ps, then setup to 25 ps, which is the 15 ps floor plus ``round_setup_margin``. That margin of
10 ps covers what flat timing reads worse than the top with its slice views, 5.6 to 5.8 ps on
the worst path of signoff-make-4 and top-record-5, with up to 4.5 ps more where a slice's
registers are clocked later than its top registers (measure-4). Setup repair sizes and buffers but moves no
cell, so every other net keeps sign-off's wires. Hold is kept at the flow's margin of 15.6 ps,
or at the worst hold of the recovered layout where that is lower. The round bars the banned
cells, as recovery does. It finds the changed cells by comparing each cell's master and nets
before and after the repair, legalizes them with every other cell locked, routes their nets
again and fills. It stops if setup is left under the floor, if hold falls under its target or if
a port loses its own buffer. The script uses no coordinates. The setup repair without cell
moves is a router step of its own in ``tools/``.

Trial
-----

Release 1.1's frozen top (``routed.odb``, before recovery) was copied into a build of its own.
Recovery ran with the new margin (top-recover-4), sign-off's parasitics check ran on its layout,
and the round ran on those parasitics (top-round-1), each with the make rule's command line and
three threads. Sign-off's parasitics, slack and electrical checks ran on the recovered layout
(top-quick-2) and on the round's (top-quick-3), with ``-j 3``, and flat timing
(``make check-flat-timing``) ran on each with release 1.1's slice run. Sign-off's power check ran
on the round's layout (top-round-power-1), and ``checks/power_figures.py`` read it with release
1.1's slice run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top (margin 50.4 ps)
     - Recovered with 32.6 ps
     - After the round
   * - Cells moved to RVT, resized by recovery
     - 3,633, 2,410
     - 3,910, 2,463
     - 3,910, 2,463
   * - Flow's reading, setup SS
     - +55.0 ps
     - +47.6 ps
     - +46.4 ps
   * - Flow's reading, hold FF
     - +13.1 ps
     - +13.1 ps
     - +16.9 ps
   * - Round's reading on sign-off's parasitics, setup SS
     -
     - +3.2 ps
     - +45.5 ps (before routing)
   * - Round's reading, hold FF
     -
     - +7.6 ps
     - +16.7 ps (before routing)
   * - Sign-off setup SS, top with slice views
     - +32.4 ps (top-record-5)
     - +3.0 ps
     - +45.2 ps
   * - Sign-off hold FF
     - +10.3 ps
     - +10.1 ps
     - +9.9 ps
   * - Sign-off electrical
     - pass
     - pass
     - pass
   * - Flat timing, setup SS
     - +23.0 ps
     - -2.8 ps (fails)
     - +23.0 ps
   * - Flat timing, worst setup across a slice boundary
     - +26.8 ps
     - -2.8 ps
     - +48.3 ps
   * - Flat timing, hold FF
     - +5.1 ps
     - +5.1 ps
     - +5.1 ps
   * - Cells, cell area
     - 47,270, 6,741.3 um2
     - 47,270, 6,739.9 um2
     - 47,320, 6,745.9 um2
   * - Cell leakage at SS (flow)
     - 138.58 uW
     - 136.43 uW
     - 136.56 uW
   * - Top's cell power under the workload
     - 7.353 mW
     - not run
     - 7.352 mW
   * - Unit cell power under the workload
     - 64.303 mW
     - not run
     - 64.302 mW
   * - Router markers after fill
     - 0
     - 0
     - 0

Flat timing after the round is bound inside ``u_slice_6`` (+23.0 ps, as in release 1.1), and the
worst path that crosses a slice boundary reads +48.3 ps. The round changed 131 cells: one
inverter on the failing string (``rebuffer12351``, INVx1 to INVx2) lifted both endpoints under
the target, one resize and four buffers mended slew, and hold repair resized 79 buffers and
added 46. No cell moved in legalization, and 422 nets were routed again. The round's own
reading of hold at FF was 7.6 ps at ``tmax_ready``, where sign-off, which picks the port
budgets' reference register one corner at a time, read 10.1 ps. The setup repair then repaired
hold again and took it to 16.7 ps, although its hold target was 7.6 ps. Power
under the workload did not move (0.001 mW), and leakage at SS stays 2.02 uW under release
1.1's.

.. code-block:: text

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 126 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 46 hold buffers.
   round: repaired, slow setup 45.5 ps, TNS 0.0 ps, hold 36.187 ps
   round: repaired, fast setup 319.8 ps, TNS 0.0 ps, hold 16.719 ps
   round: 0 of 182 changed cells moved by legalization
   round: 0 router markers after fill
   figures: period_ns=1.25 setup_slack_ns=0.045155 hold_slack_ns=0.009941   (top-quick-3)
   flat timing func SS: PASS, setup 23.0 ps, hold 23.9 ps

The build (top-make-1)
----------------------

``make backend-top`` at commit 6be475a, in the same build with the slice of release 1.1 and three
threads (``TOP_THREADS=3 TOP_BACKEND_THREADS=3``), rebuilt the top from its floorplan, because
the settings changed, and took 11 min 23 s to GDS and picture. Its ``routed.odb`` equals release
1.1's byte for byte, and its ``recovered/final.odb``, ``final.def`` and ``final.v`` equal the
trial's. The new steps add about 4.5 minutes, of which sign-off's parasitics check takes 240 s
on one thread and the round 21 s. Recovery itself takes 58 s, as before.

Not checked
-----------

On the build's final top, ``make scan-shift-top`` passed (282 chains) and the floorplan check of
the final layouts passed the top, with the slice's listed utilization miss as before. No whole
sign-off ran on the new top, nor the DRC, LVS, IR drop, clock or record checks, and the GDS was
not compared. The top ECO, equivalence and the other frozen checks were not run on it. The ECO now starts from a top with 12.8 ps more sign-off setup and 0.4 ps less
hold than release 1.1's, and its own rounds were not rerun. ``make signoff`` from a clean clone
was not run. The round was tried on one layout only. On the smaller outline to come, the number
of paths that sign-off's extraction reads under the target may be larger, and each then costs
the round a repair that the 304 ps slew target and the 25 ps setup target bound, but that no
run has measured. The 0.2 ps fall of sign-off's hold at ``node_rsp_data[413]`` sits on a port
path whose budget the round reads from another reference register, and its cause was not traced.
