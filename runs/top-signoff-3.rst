Top sign-off with the slices' current, and the spine bumps
==========================================================

top-signoff-3 was the first whole run of the routed top after the slice's first SIGNOFF PASS,
on the layout of commit 0b3612e. With a passing slice report beside it, the IR analysis now
counted each slice copy's own power, and the top's static drop failed its share. The run was
cut off by a machine restart in drc. By then lock, rebuilt, size, structure, design, equiv,
crossings, bench, coverage, macros, gatesim, parasitics, electrical, slack, corners, power, rtl
and lvs had passed, and ir had failed.

.. code-block:: text

   FAIL  ir  drop/VDD: 2.3307 % (at most 2.2), 16.3 mV at clkbuf_leaf_50_clk_register_tap_clk (58.104, 148.77)

The drop map put the worst VDD and VSS drops in the spine's west half (x 25 to 100 um, y 140 to
180 um). The bumps stood only over the macro-column pairs, so the spine's own logic lay 45 to
60 um from the nearest VDD bump. The power grid step now adds a row of twenty bumps along the
spine's middle (y 170.91 um), spaced evenly between adjacent columns at no more than the
columns' 20 um pitch and alternating VDD and VSS. The M8 and M9 mesh is unchanged, so the grid
DEF stayed byte for byte the same and no later stage reran. Only the feed point list changed,
from 673 to 766 points.

top-ir-1, a run of the ir check alone (``--only ir``, 14 minutes), gave 1.76% on VDD and 1.28%
on VSS. It started while the slice's whole run was still writing its folder, and its figure is
lower than the whole run's below. The difference was not traced further.

The machine was then replaced, and both levels were rebuilt from committed files (slice-route-4
and top-route-2). The routed figures equal those of slice-route-2 and top-route-1, and the
slice's synthesized netlist is byte for byte the same. slice-signoff-5 (24 minutes, from commit
668c0ba) gave SIGNOFF PASS with 27 checks and the figures of slice-signoff-4. top-signoff-4
(about an hour with eight cores, from commit 30a6f5c) is the first whole top run to give SIGNOFF
PASS, with ``--record``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 444 points of power.sources; VSS at the 321 points of power.sources
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 427 of the die's 2135 windows; --seed draws others
           note: 370784 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS rtu: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3
     - top-signoff-4
   * - static IR drop, VDD
     - 2.33%, 16.3 mV (FAIL)
     - 1.90%, 13.3 mV
   * - static IR drop, VSS
     - not recorded
     - 1.43%, 10.0 mV
   * - setup slack, func at SS
     - passed
     - +81.7 ps
   * - hold slack, func at FF
     - passed
     - +4.7 ps
   * - clock skew, latency at SS
     - passed
     - 38.6 ps, 521 ps
   * - lines and branches covered
     - passed
     - 99.5%, 99.2%
   * - mutants caught
     - not run
     - 90% of 30, 85% of 20 in control logic
   * - power on the workload at TT
     - passed
     - 502.6 mW, of which 491.4 mW in the slices
   * - placed cells of the top
     - 54,252
     - 54,252

The worst VDD drop is still at a clock buffer of the register tap in the spine's west, now
0.30 points inside the share. The drc deck ran on a fifth of the die's windows, as the command
draws them, so the other windows were not checked in this run.

The project's own checks then ran with ``make signoff-checks`` on these two runs' folders. All
passed but the placed-cell total (454,788 against the planned 223,000), which stays open.
