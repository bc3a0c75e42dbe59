Clock trim probes on the mended top
===================================

signoff-make-9 built the layouts of commit c3ff4ae, and its own check ``clock-arrivals-signoff``
failed on the frozen top: every slice stood 5.3 to 6.5 ps from its partner top registers at SS
and four stood 5.7 to 6.4 ps from them at FF, against the specification's 5 ps (section Clocks).
The top's clock trim stage (``eco/clock_trim.tcl``, frozen-trim-1) had already printed the miss:

.. code-block:: text

   trim: before SS slices from their partners +13.5 +13.4 +12.7 +13.5 +2.1 +2.1 +1.6 +1.5 ps
   trim: before FF slices from their partners +9.9 +9.9 +9.8 +10.5 +4.1 +4.1 +4.7 +4.7 ps
   trim: largest offset 6.5 ps and branches within 2.8 ps of each other predicted
   trim: after SS slices from their partners +6.3 +6.2 +5.3 +6.1 -5.8 -5.7 -6.4 -6.5 ps
   trim: after FF slices from their partners +5.9 +5.8 +5.8 +6.5 +0.4 +0.5 +1.0 +0.9 ps
   trim: MISS, the trim cells cannot bring every slice within 5 ps of its partners

The top ECO's trim, on the first round of the ECO, missed too (largest offset 5.7 ps after the
trim, from 6.3 ps before it).

Cause
-----

The route stage balanced each register branch against the slices within 2.5 ps on the flow's own
extraction. Sign-off's extraction reads the four west slices (columns 0 and 1) 11 to 12 ps later
against their partners than the four east slices. Their clock pins come 5.5 ps later (279.8 against
274.3 ps at SS), and their partners 7 ps earlier (540.4 against 547.3 ps at SS). The flow's
extraction read the pins 2 ps apart.

The partners of every slice lie on several columns: 30 and 56% of slice 0's on columns 0 and 1,
and 62% of slice 4's on columns 0 and 1 as well. The trim moves every branch by one common amount
and changes one trim buffer or tap of each, so it can move all slices against their partners but
not the west slices against the east ones. Release 1.5's layouts, with the same floorplan and
scripts, stood within 4.8 ps.

Probes
------

On the same build, copies of the trim were run by hand against the recovered top and sign-off's
parasitics of both levels, with the trim table written to a scratch file. None was taken into the
flow:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trim
     - Predicted
     - Measured, SS
     - Measured, FF
   * - Flow's trim: one common move, one change a branch
     - 6.5 ps
     - 6.5 ps
     - 6.5 ps
   * - Each branch its own changes, up to two, resizing only
     - 6.4 ps
     - 7.0 ps
     - 6.3 ps
   * - Also an added trim buffer ahead of each tap
     - 5.9 ps
     - 5.9 ps
     - 5.7 ps
   * - Also up to three changes a branch, and the sum beyond 3 ps as a second aim
     - 6.1 ps
     - 6.1 ps
     - 5.6 ps
   * - Also the column nodes' own buffers
     - 3.0 ps
     - 8.3 ps
     - 3.4 ps

An added buffer ahead of a tap moves its column by 15 to 36 ps at SS and 9 to 18 ps at FF, too
coarse to place one column against the others. Only the column nodes' buffers move a column's
slices against the rest, and there the prediction, the sum of the changes' moves measured one at a
time, missed the measured result by 5.3 ps: the node buffer of column 2 (BUFx16f_R to BUFx5_L) put
slices 4 and 5 at +8.2 ps.

Not run
-------

No trim that measures again after each chosen change, and no balance of the route stage against
sign-off's extraction, was tried. The layouts of signoff-make-10 keep the flow's trim, and the
clock arrival checks of the frozen design and of the ECO stand as failed steps of that run.
