Clock trim with the trunk cells, measured in rounds
=================================================

The top's clock trim (``eco/clock_trim.tcl``) was rewritten and run on the recovered top of
signoff-make-10's build (commit a31fda0), with sign-off's parasitics of both levels. Four runs
wrote their table to a scratch file. The flow's script (commit fb45823) is the fourth, with its
comments, a report of the clock slew at the sampled registers, and a mended last line, which in the
fourth run named the round's cap on changes (23) as the limit. ``make build/top/final.gds`` then
ran it in the build and chose the same 16 changes.

Before the trim, every run read the same offsets of the slices from their partner top registers:

.. code-block:: text

   trim: before SS slices from their partners +13.5 +13.4 +12.7 +13.5 +2.1 +2.1 +1.6 +1.5 ps
   trim: before FF slices from their partners +9.9 +9.9 +9.8 +10.5 +4.1 +4.1 +4.7 +4.7 ps
   trim: before, largest offset 13.5 ps, columns within 5.9 ps of each other, limit 8.0 ps

What changed
------------

- **Knobs.** Besides each branch's trim buffers and tap, the trim resizes the trunk cells below
  the split: ``clk_west_1``, ``clk_east_1`` and the four column nodes ``clk_columnK_1``. They move
  a column's slices and its register branch together, and the branch's own cells then take its
  registers back. The trunk cells keep a drive of 8 or more.
- **Rounds.** Each round measures every option (446: 22 masters on each of 17 branch cells, 12 on
  each of 6 trunk cells) one change at a time on the present masters, chooses on their sum, and
  measures the choice in full. A choice that measures no better than the present masters is chosen
  again with at most half as many changes. The next round starts from what was measured.
- **Aim.** Every slice within 2 ps of its partners at SS and FF, then the top's columns within
  4 ps of each other, and never beyond 8 ps (or the spread before the trim, where larger).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Choice within a round
     - Rounds, largest offset measured
     - Final largest offset
     - Columns within
   * - Single options taken one at a time while the sum gains, aim 3 ps
     - 5.7, 3.2, none
     - 3.2 ps
     - 7.4 ps
   * - The same, with common moves of all four branches as steps
     - 3.8, 3.6 (stopped in round 3)
     - 3.6 ps
     - 5.1 ps
   * - Annealing over the sum (fixed seed), aim 3 ps, no cap on changes
     - 5.3 (2.9 predicted), 3.2, 3.4 rejected
     - 3.2 ps
     - 4.7 ps
   * - Annealing, aim 2 ps, each change weighed, halved caps on a miss (the flow's)
     - 2.7 (2.2 predicted), 2.2 (2.2 predicted), none
     - 2.2 ps
     - 5.7 ps

Where many cells on one path change at once, the sum of single moves misses the measured result
by up to 2.4 ps, because a trunk cell's slew reaches every cell below it. The second round,
measured around the first round's masters, predicted its result within 0.1 ps.

The flow's trim in the build
----------------------------

.. code-block:: text

   trim: after SS slices from their partners -1.6 -1.7 -1.6 -0.8 -1.4 -1.3 -1.5 -1.6 ps
   trim: after FF slices from their partners +2.1 +2.1 +1.4 +2.1 +1.9 +1.9 +2.2 +2.1 ps
   trim: largest clock slew at SS over the sampled registers 43.2 ps before the trim and 43.2 ps after it
   trim: 16 cells changed, largest offset 2.2 ps against the limit of 5 ps, columns within 5.7 ps
   trim: done in 704 s

It changed ``clk_west_1`` (BUFx16f_R to BUFx12f_R), the four column nodes (to BUFx12_L, BUFx10_L,
BUFx8_L and BUFx8_L), and eleven trim buffers and taps. ``clk_east_1`` kept its master. The round
that applies them changed 24 cells, moved none in legalization, and left 0 router markers.

Routed result
-------------

Sign-off's parasitics of the routed top (``signoff run signoff/rtu.toml --only parasitics`` into
a scratch folder) and ``make clock-arrivals`` on them with the slice's sign-off run gave:

.. code-block:: text

   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference -3.3 ps
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +2.9 ps

At SS the slices stand -3.3 to +0.4 ps from their partners, at FF +0.3 to +2.9 ps. Routing the
changed nets moved slices 4 to 7 by up to 1.7 ps against the trim's reading.
