First whole sign-off of the routed top
======================================

The first whole run of the sign-off command on the routed top (configuration of commit 6ede187 and
the working tree's testbench, with the slices as hardened blocks) took about 31 minutes, most of
it in drc. Twenty-six checks passed, among them bench, gatesim, coverage, equiv, rtl, slack in
both modes at SS, TT and FF, clocks, electrical, routing, grid, ir, drc and lvs.

.. code-block:: text

   FAIL  structure  fail unread_input: 34 unread inputs not listed under [[allow]]: csr_wdata[31],
                    node_rsp_data[448] ... and 29 more
   FAIL  crossings  fail unlisted/func: 82 crossings with no [[crossing]] entry: reg_rst_n ...,
                    rst_n ..., u_csr_frontend.held_addr[9] (reg_clk) to u_csr_registers.access_addr[9] (clk) ...
   FAIL  mutants    fail pending/*: nothing fails under the pending row rtu:mutants: remove the row
   FAIL  levels     fail rtu_slice: build/signoff/rtu_slice.decks/report.json says PARTIAL
   FAIL  record     (no runs/signoff.csv yet)

The unread inputs are the node response's reserved word, the t-max update's reserved bit and
bit 31 of the register write data. They are now listed under ``[[allow]]``. The crossings are the
register port's levels, its held fields and the two reset synchronizers, now listed with their
schemes. The mutants passed (90% of 30, 85% of 20 in control logic), so the pending row was
removed. The levels check found the slice's last report in the folder of a ``--only drc,lvs``
run, and needs a whole slice run. Note that the top's IR analysis counted no power for the
slices (``macro_power_mw`` 0) in this run, because no whole slice report was found, so its
1.89% drop leaves out the slices' own current.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +64.7 ps
   * - hold slack, FF
     - +9.7 ps
   * - clock skew, latency at SS
     - 35.1 ps, 517 ps
   * - placed cells of the top, synthesized cells
     - 54,996, 35,118
   * - static IR drop (slices' power left out)
     - 1.89% (limit 2.2%)
   * - lines and branches covered
     - 99.5%, 99.2%
   * - mutants caught
     - 90% of 30, 85% of 20 in control logic
