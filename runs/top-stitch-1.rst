Top scan chains by location
===========================

The top's own 8,435 flops are made scan flops after the power grid, as in the
slice, and placement now starts from them. The four flops of the two reset
synchronizers (``DFFASRHQN``) stay plain and off the chains, and the other
8,431 become ``SDFH`` of the same drive and flavour. Their ``SI`` pins stay open
until stitching, so that the placed design has no signal pin on the ground
net. ``scan_en`` is freed in placement, and repair builds its buffer tree.

.. code-block:: text

   scan: 8431 flops swapped, at least 25 chains of at most 350
   scan: 4 plain flops kept in the reset synchronizers
   scan: scan_en drives 8431 SDFH, 4 ICG, 8 slice through 500 buffers, 17 deep

After placement the flops are stitched into the 26 chains of ``scan_in[25:0]``
and ``scan_out[25:0]``. The 8,304 flops on ``clk`` are cut into 25 strips of
equal count from west to east, and the 127 flops of the register front end on
``reg_clk`` form chain 25, so that no chain mixes clocks. Each chain runs south
through the west half of its strip and back north through the east half, and a
windowed 2-opt pass shortens it, as in the slice. The RTL ties ``scan_out[25:0]``
low through buffers. Each buffer is taken over by the last flop of its chain,
and the four tie cells that are left with no load are removed.

Placement had put the top's scan pins before they were joined to anything:
every ``scan_in`` but ``scan_in[9]`` in the north-east corner, ``scan_in[9]`` in
the north-west corner and every ``scan_out`` at the middle of the north edge. The
stitch moves each pair onto free M5 tracks of the north edge over its own strip.

Neither synchronizer's first stage ends a chain.
``u_csr_registers.u_request_sync.meta`` is flop 149 of chain 18 and
``u_csr_frontend.u_ack_sync.meta`` is flop 126 of the 127 in chain 25.

Chains
------

SDFH has only ``QN``, so a chain of odd length inverts. The table is written
to ``build/top/scan_chains.tsv`` with the chain's clock in its last column, and
the order of the flops to ``build/top/scan_order.tsv``.

=====  =======  ======  ======  ==============  ================
Chain  Clock    Flops   Parity  Flops at x, um  Pins at x, um
=====  =======  ======  ======  ==============  ================
0      clk      333     1       2.6 to 11.5     4.1, 7.4
1      clk      333     1       11.5 to 24.9    18.0, 22.9
2      clk      333     1       24.9 to 36.5    27.0, 33.2
3      clk      333     1       36.5 to 44.6    38.6, 42.6
4      clk      332     0       44.6 to 54.3    46.7, 52.1
5      clk      332     0       54.3 to 66.0    56.5, 62.3
6      clk      332     0       66.0 to 79.8    68.9, 77.2
7      clk      332     0       79.8 to 90.4    82.7, 88.4
8      clk      332     0       90.4 to 102.6   94.3, 100.2
9      clk      332     0       102.6 to 113.2  105.2, 110.7
10     clk      332     0       113.2 to 123.2  115.9, 120.8
11     clk      332     0       123.3 to 136.1  126.6, 132.3
12     clk      332     0       136.3 to 169.1  141.1, 160.7
13     clk      332     0       169.2 to 253.4  179.3, 245.4
14     clk      332     0       253.6 to 266.4  256.3, 262.8
15     clk      332     0       266.6 to 282.1  270.2, 277.9
16     clk      332     0       282.2 to 293.6  285.8, 291.4
17     clk      332     0       293.7 to 303.3  296.1, 301.3
18     clk      332     0       303.3 to 313.9  306.0, 311.1
19     clk      332     0       314.0 to 325.8  317.0, 322.7
20     clk      332     0       325.9 to 339.4  328.8, 335.9
21     clk      332     0       339.4 to 385.3  343.2, 352.3
22     clk      332     0       385.3 to 436.5  396.3, 427.3
23     clk      332     0       436.8 to 508.2  445.7, 493.8
24     clk      332     0       508.2 to 596.7  575.4, 590.5
25     reg_clk  127     1       297.1 to 306.5  298.5, 302.6
=====  =======  ======  ======  ==============  ================

The chains hold 19,922 um of wire by Manhattan distance, pins included.

Scan outputs across the north row
---------------------------------

The first stitch repaired only slew and load, and missed by 419 ps. The last
flop of each chain now drives its ``scan_out`` pin across a north-row slice,
146 um of M7 with no rows under it, and repair had strung weak buffers along it:

.. code-block:: text

     2    2.5   53.7   89.8   89.8 ^ u_leaf_merge.g_column[3].u_merge.in_ready[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     1   19.8  107.8   71.6  161.4 ^ load_slew10467/Y (BUFx3_ASAP7_75t_R)
     ...
               243.3   50.7 1006.0 ^ scan_out[24] (out)
                           -419.0   slack (VIOLATED)

Setup repair now follows in the stitch step. The same netlist then met with
+0.5 ps, and with ``scan_en``'s own paths left untimed (next section) the
stitched design has +67.7 ps.

==========================  ============  ============  ============
Figure                      Placed         Stitched,     Stitched,
                                           slew repair   setup repair
==========================  ============  ============  ============
worst setup slack           +70.7 ps      -419.0 ps     +67.7 ps
top cells                   43,025        (not kept)    43,260
top cell area with taps     6,528 um2                   6,566 um2
==========================  ============  ============  ============

The middle column is from the first stitch, on the placement before the last
change to the constraints that the flow reads. Slack is at the slow corner with
ideal clocks.

Constraints in the flow
-----------------------

Sign-off holds ``scan_en`` in each mode, and the flow frees it so that the
shift paths through ``SI`` are timed and get hold repair. Freed, ``scan_en``'s
own paths reach every ``SE`` pin across the die within half a core cycle and
missed by 75 ps after the clock tree, so the flow leaves them untimed.

The constraints first gave every scan port to ``clk``. Chain 25's ports then
reached its ``reg_clk`` flops under the crossing's 1.25 ns bound, counted from
the core clock's mean arrival, and sign-off failed them in both modes:

.. code-block:: text

   fail setup/func/SS: -0.076149 ns (at least 0), scan_in[25] to reg_reset_pipe[0]$_DFF_P_/SI
   fail setup/shift/SS: -4.4512 ns (at least 0), scan_in[25] to reg_reset_pipe[0]$_DFF_P_/SI
   fail output_setup/shift/SS: -4.0555 ns (at least 0), u_csr_frontend.held_addr[2]$_DFFE_PP_/QN to scan_out[25]

``scan_in[25]`` and ``scan_out[25]`` now count from ``reg_clk`` with half its
period, and those paths meet.

Checks
------

``make check-floorplan-top`` run on ``final.def`` in place of ``placed.def``:

.. code-block:: text

   check_floorplan: PASS chains: 26 chains (declared 26), longest 333 flops from scan_in[0] (at most 350), 8431 of 8435 flops on chains

A trace of the routed netlist (``final.v``) from each ``scan_in`` through
``SI`` and ``QN`` found every chain ending at its own ``scan_out`` with the
recorded length, first flop and last flop. The trace was a one-off script and
is not part of the flow.

Not run: the scan shift simulation of the top, which ``tests/scan_shift`` does
not cover yet, and equivalence on the stitched top.
