Top ECO clock trim against the slices
=====================================

After the ECO onto the late kit update, measure-4 found six slices 5.3 to 6.9 ps after their
partner top registers at SS and four 5.7 to 6.2 ps after them at FF, against the target of 5 ps.
The frozen design keeps them within 4.5 ps. This run traces the offset to its cause and adds a
clock trim to the top ECO, which brings every slice within 2.2 ps at SS and 2.8 ps at FF.

All figures come from release 1.1's layouts (commit 6756b39): the frozen slice and top, the ECO
slice, the first round of the top ECO with its sign-off parasitics, and the whole sign-off runs of
the four configurations. They were copied into this branch's build, and the top ECO's second round
was run again there. Flat timing uses sign-off's parasitics of both levels, as
``make clock-arrivals`` does.

Cause
-----

``make clock-branches`` (``checks/clock_branches.tcl``) times the unit flat and splits each
slice's offset at the column nodes, the outputs of ``clk_column0_1`` to ``clk_column3_1``. A
slice's registers are reached from its column node through the column net into its clock pin and
its own tree. Its partners hang on the taps of several columns (402 of slice 0's 721 on column 1,
218 on column 0 and 101 on column 2), so their node is a mix of the columns' nodes. The table gives the
change from the frozen design to the ECO for one slice of each column.

=========  ======  =====  =============  ====================  =====================  ======
Slice      Corner  Node   Slice below    Partners below        Difference below node  Total
                   diff.  node (w + c)   node (w + c)
=========  ======  =====  =============  ====================  =====================  ======
u_slice_0  SS      +0.25  +1.49 + 3.13   +0.48 + 1.94          +2.20                  +2.44
u_slice_2  SS      -0.09  +1.52 + 3.15   +0.46 + 1.99          +2.22                  +2.14
u_slice_4  SS      -0.02  +1.47 + 3.12   +0.51 + 2.08          +2.00                  +1.98
u_slice_6  SS      -0.26  +1.47 + 3.11   +0.52 + 2.28          +1.78                  +1.54
u_slice_0  FF      +0.25  +1.42 + 1.30   +0.47 + 0.76          +1.49                  +1.75
u_slice_2  FF      -0.09  +1.45 + 1.30   +0.45 + 0.76          +1.54                  +1.45
u_slice_4  FF      +0.00  +1.40 + 1.29   +0.49 + 0.82          +1.38                  +1.38
u_slice_6  FF      -0.25  +1.41 + 1.28   +0.50 + 0.90          +1.29                  +1.04
=========  ======  =====  =============  ====================  =====================  ======

All figures are in ps, ECO less frozen, with wire (w) and cell (c) delay apart. The trunk and the
H are common, and the column nodes move by 2.4 to 3.0 ps at SS for both sides alike. The offset
grows below the nodes. The slice's side has 32 ps of wire below its node, which the update makes
4.7% slower. Of that, 13 ps are the column net into the slice's clock pin (+0.94 ps, 7%), and the
rest lies inside the slice, whose clock wiring runs 74% on M2 to M4 (capacitance +8%). The
partners' side has 18 ps of wire, which becomes 2.7% slower, on tap trees that run 51% on M2 to
M4 and the rest on M5 to M7 (+5%). The cells follow their loads: the slice's own tree slows by
1.5% at SS (204 ps of cells, +3.1 ps), the taps' branches and trees by 0.9% (214 ps, +1.9 ps). The
trim buffers themselves change by under 1 ps. The frozen design already leaves slice 0 at +4.5 ps,
because the frozen flow balances on its own extraction, against all the top's registers and with
the midpoint of the slice view's tree. On the same layout it read slice 0 at +2.2 ps from the
top's registers (``build/top/recover.log``). The update's 1.0 to 2.4 ps then took six slices over
the limit at SS and four at FF.

Fix
---

``eco/clock_trim.tcl`` runs between the first round and the second. It links the first round's
netlist with the eight copies of the ECO slice's netlist and reads sign-off's parasitics of both
levels at SS and FF, so it reads what ``make clock-arrivals`` reads. ``make`` therefore also runs
sign-off's parasitics check on the ECO slice. The script finds the column nodes as the drivers of
the slices' clock pins, follows each node's other load through single buffers to the tap, and
takes each slice's partners as the flat check does. Nothing is found by name or coordinate.

Each branch's options are measured once: every permitted buffer (the 22 masters from BUFx3 to
BUFx24 in RVT and LVT that the update does not ban) on each trim buffer and tap, one change at a
time, by the mean arrival of a sample of the column's registers and by the slices' clock pins.
The script then picks one option a branch. Of the choices predicted to bring every slice within
3 ps of its partners it takes the one whose branches move most nearly alike at each corner, and
where none reaches 3 ps, as here, the one with the smallest largest offset. Moving the branches
alike keeps the top's columns balanced with each other. The second round (``eco/top_round.tcl``) applies the
new masters to the routed database ahead of its repairs, keeps them held by dont_touch, and
legalizes and routes them with its own changes.

.. code-block:: text

   trim: before SS slices from their partners +6.9 +6.9 +6.3 +6.1 +5.6 +5.3 +2.4 +2.4 ps
   trim: before FF slices from their partners +6.2 +6.1 +5.9 +5.7 +4.4 +4.2 +3.1 +3.0 ps
   trim: largest offset 3.3 ps and branches within 1.2 ps of each other predicted
   trim: clk_column0_1/Y BUFx8_ASAP7_75t_R BUFx24_ASAP7_75t_R, column moved +4.8 ps at SS and +3.0 ps at FF
   trim: clk_column1_1/Y BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx24_ASAP7_75t_R, column moved +3.8 ps at SS and +2.9 ps at FF
   trim: clk_column2_1/Y BUFx8_ASAP7_75t_R BUFx24_ASAP7_75t_R, column moved +5.0 ps at SS and +3.1 ps at FF
   trim: clk_column3_1/Y BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx3_ASAP7_75t_L, column moved +4.4 ps at SS and +2.4 ps at FF
   trim: 4 cells changed, largest offset 3.3 ps against the limit of 5 ps

The four changes are ``clk_trim_registers_0_1`` and ``clk_trim_registers_2_1`` from BUFx3 to
BUFx8 (RVT), ``clk_register_tap_1`` from BUFx16f to BUFx24 (RVT) and ``clk_trim_registers_3_2``
from BUFx12f to BUFx10 (LVT). A BUFx8 is 5.5 ps slower than a BUFx3 at SS on these short nets.

Results
-------

Before is release 1.1's top ECO (measure-4 and top-eco-record-7). After is this branch's second
round on the same first round, timed with sign-off's parasitics of the result
(``--only parasitics,slack`` and ``--only parasitics,clocks,electrical``, 5 and 30 minutes on three
cores). The second round, run again here with an empty trim table, wrote release 1.1's top ECO
byte for byte, so the round's figures in the Before column are those of release 1.1.

=========  ==========  ==========  ==========  ==========
Slice      SS before   SS after    FF before   FF after
=========  ==========  ==========  ==========  ==========
u_slice_0  +6.9 ps     +2.2 ps     +6.2 ps     +2.8 ps
u_slice_1  +6.9 ps     +1.9 ps     +6.1 ps     +2.5 ps
u_slice_2  +6.3 ps     +1.8 ps     +5.9 ps     +2.7 ps
u_slice_3  +6.1 ps     +1.6 ps     +5.7 ps     +2.6 ps
u_slice_4  +5.6 ps     +1.2 ps     +4.4 ps     +1.4 ps
u_slice_5  +5.3 ps     +0.9 ps     +4.2 ps     +1.2 ps
u_slice_6  +2.4 ps     -2.0 ps     +3.1 ps     +0.2 ps
u_slice_7  +2.4 ps     -2.1 ps     +3.0 ps     +0.2 ps
=========  ==========  ==========  ==========  ==========

.. code-block:: text

   clock arrivals SS: PASS, every slice within 5 ps of its top registers, largest difference +2.2 ps
   clock arrivals FF: PASS, every slice within 5 ps of its top registers, largest difference +2.8 ps

=================================================  ==================  ==================
Figure                                             Before              After
=================================================  ==================  ==================
sign-off setup at SS / hold at FF, top ECO         +51.2 / +6.2 ps     +51.2 / +6.3 ps
flat timing setup at SS / hold at FF               +21.9 / +5.5 ps     +21.9 / +5.5 ps
second round's reading after repair, SS setup /    +48.5 / +15.6 ps    +48.5 / +15.6 ps
FF hold (sign-off's parasitics)
flow's extraction of the result, SS setup / FF     +34.5 / +7.0 ps     +34.5 / +5.0 ps
hold
cells changed by the second round                  91                  63
hold buffers and resized cells of its hold repair  20 and 49           16 and 38
top insertion delay at SS / FF (flat)              514.4 / 311.8 ps    519.0 / 314.9 ps
sign-off port skew at SS, worst port register      14.4 ps             14.8 ps
from the mean (at most 62.5 ps)
sign-off clock slew at TT (at most 60 ps)          28.8 ps             28.8 ps
=================================================  ==================  ==================

The worst hold at FF is the same input path in both, ``node_rsp_data[413]`` into
``u_node_arbiter.response_node[413]``, and the worst setup the same division path in
``ray_convert``. The flat timing's worst paths lie inside the slices and did not move. The
electrical and clocks checks passed, as before. The flow's extraction reads 2.0 ps less hold
than before, sign-off 0.1 ps more.

The trim step took 273 s on three threads, most of it measuring the 210 changes. Sign-off's
parasitics of the ECO slice took 6 min on one core while another run shared the machine. The
second round took 20 s, as before.

Attempts
--------

A first version took, one cell at a time, the change that lowered the largest offset most. It
changed one cell, ``clk_trim_registers_1_1`` from BUFx6f to BUFx24 (LVT), and predicted 2.6 ps.
But it moved column 1 alone, which holds 35% of the top's registers, against the other three, and
the second round then found 402 hold misses against 69, added 262 hold buffers and resized 139
cells. It was dropped.

A second version moved each branch into the band of common moves that would centre the slices,
one cell at a time, judged at the first cells below each tap. It changed four cells and predicted
3.5 ps, but the columns came 1.5 ps apart at FF. Sign-off's input budgets count from a register
of column 1, and the input path to ``u_node_arbiter.response_node[413]`` on column 0 lost 1.55 ps
of hold: +4.7 ps, under the floor of 5 ps. The present version measures each option at the
sampled registers of each column and chooses all four branches together, and the same path reads
+6.3 ps.

What was not run
----------------

The whole sign-off of the trimmed top ECO, its GDS, DRC, LVS, antennas and routing checks, the
equivalence, the unit's power and the hand-off views were not run. Of sign-off, only the
parasitics, slack, clocks and electrical checks were. The trim and the second round ran from
release 1.1's first round with ``make -o`` for the stages before them, not from a clean checkout,
and the README still gives measure-4's figures. The trim balances SS and FF only. TT and shift
mode were not measured by the clock arrival check.
