eco-fix-1: the t-max error bit in metal only
============================================

``make eco-fix`` ran ``eco/fix_top.tcl`` on a copy of release 1.3's routed ECO top (the integration
build, whose ECO top DEF equals signoff-make-6's, sha256 bb802856...), with the updated kit and four
threads. Each try took about 15 s. Sign-off's frozen and timing groups then ran on the result with
the trial configuration (``signoff/rtu_trial.toml -D trial=build/eco_fix/top``, out folder
``build/fix-so-1``), and the whole ECO design configuration ran with ``--record`` (out folder
``build/signoff/rtu_eco_fix``).

Connections
-----------

The script finds the register file's flops by name and walks from their pins to the nets that the
fix joins, checking each gate's master and the registers that feed each net:

::

   fix: write decode _31088_, data bit _12513_, core reset net6872
   fix: index 4 _25884_, global space _12503_, read terms _25985_

The sticky bits' next state is the inverse of an AO331 whose B2 input is the write decode of
``ERROR_STATUS`` and whose C input is the core reset. Bit 2 of the read data is built as a product
of terms, one for each register, so the new bit's term joins that product at the output of the
DROPPED_RESPONSES[2] term gate. The fix takes a spare flop and nine spare gates, nearest first in
the order of the cone. ``eco/fix_top.tsv`` lists all 35 pins moved.

Tries
-----

The first try put the flop into the chain link that added the least wire, ahead of
``g_slice[2].g_counter[1].count[3]``, one of the gated counters. The new link missed hold at FF by
9.8 ps, because the counter's gated clock arrives after the new flop's leaf:

::

   fix: spare_dff_spine_018/SI setup slack 1013.5 ps, hold slack -0.0 ps, worst of SS and FF
   fix: u_csr_registers.g_slice\[2\].g_counter\[1\].count\[3\]$_SDFF_PP0_/SI setup slack 1011.8 ps, hold slack -9.8 ps, worst of SS and FF

The script now takes only links between two flops on the new flop's own clock leaf. The second try
put it ahead of ``dropped_tmax[3]`` in chain 16, which grows from 332 to 333 flops:

::

   fix: scan chain 16 gains the flop ahead of u_csr_registers.dropped_tmax\[3\]$_SDFF_PP0_, 22.68 um of extra wire
   fix: spare_dff_spine_018/SI setup slack 1051.6 ps, hold slack 33.9 ps, worst of SS and FF
   fix: u_csr_registers.dropped_tmax\[3\]$_SDFF_PP0_/SI setup slack 1003.4 ps, hold slack 51.8 ps, worst of SS and FF
   fix: 0 router markers
   fix: 889946 cells, every one with its master, place and orientation

These slacks come from the router's extraction of the touched nets, in the func mode with the scan
enable free. Sign-off judged the shift mode itself.

``make eco-fix-bad`` ran the script with a bad patch of each kind. Each stopped at the guard:

::

   eco-fix-bad: move stopped: Error: fix_top.tcl, 449 fix: the base layers changed: 1 cells changed or removed, 889946 cells against 889946
   eco-fix-bad: resize stopped: Error: fix_top.tcl, 449 fix: the base layers changed: 1 cells changed or removed, 889946 cells against 889946
   eco-fix-bad: add stopped: Error: fix_top.tcl, 449 fix: the base layers changed: 0 cells changed or removed, 889947 cells against 889946

Clock leaf
----------

The nearest ``clk`` spare flop, ``spare_dff_spine_018``, stands 17.8 um from the two sticky bits
and 11.4 um from the nearest wire of ``clknet_leaf_49_clk_register_tap_2_clk``, the leaf of
``ERROR_STATUS[1]``. The leaf gained 12.38 um of wire, against the 10 um of the specification's
spare rule (section Spare cells, Connections). No nearer ``clk`` spare flop exists, since the
others are 30 um or more away and the front end's flops are on ``reg_clk``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO top, release 1.3
     - ECO design
   * - Setup at SS, func, top (sign-off)
     - +44.6 ps
     - +40.5 ps
   * - Hold at FF, top (sign-off)
     - +11.9 ps
     - +11.9 ps
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     -
     - 0, 0, 0, 0; 33 nets rerouted
   * - Router markers
     - 0
     - 0

The top's worst setup path now starts at ``tmax_drop_count[0]``, whose output net carries the new
NAND2 with 5.65 um more wire (4 loads, 4.55 fF), and ends in the ``DROPPED_TMAX`` adder. It lost
4.1 ps. Sign-off's equivalence check proved the patched layout's netlist equal to the patched RTL's
synthesized netlist.
