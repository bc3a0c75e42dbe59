Slice scan order by clock arrival
=================================

The slice's chains are stitched after global placement, by location, before
the tree exists. The tree builder then splits neighbouring flops over
different leaves, so 4,665 of the 10,920 shift links joined two leaves, and in
2,367 of those the capturing flop was clocked later than the launching one.
Such a link has no logic between ``QN`` and ``SI``, and with the 10 ps hold
uncertainty and the flop's own hold time of about 17 ps a few picoseconds of
skew already make it fail. The tree step on the release 1.0 netlist found 778
hold endpoints, 627 of them scan inputs:

.. code-block:: text

   before: other 414 endpoints under 5 ps, worst -30.6 ps
   before: scan 627 endpoints under 5 ps, worst -28.9 ps
   before: sram 17 endpoints under 5 ps, worst -4.4 ps
   scanlinks: same leaf 6456 (under 5 ps: 0), different leaf 4464 (under 5 ps: 604), from port or other 32

No link within one leaf failed, so the fix is in the order. Once the tree is
built, ``flow/scan_reorder.tcl`` keeps each chain's flops, its first flop and
its last, groups the rest by clock leaf and visits the groups from the latest
clocked to the earliest, each group by nearest neighbour. A link that crosses
leaves then launches late and captures early. The chain record
(``scan_chains.tsv``) is unchanged, and the tree step writes the new order
record (``scan_order.tsv``), which the stitching step now writes as
``stitch_order.tsv``.

.. code-block:: text

   scan order: 4665 links crossed leaves as stitched, 2367 of them capturing later; after reordering 1559, 61 capturing later; 0 idle buffers removed

Both runs below are the release 1.0 netlist (commit f46af27) through the
slice flow, with only the order changed. Hold buffers are counted by name in
the routed DEF.

==========================================  ===========  ==========
Figure                                      Release 1.0  Reordered
==========================================  ===========  ==========
hold endpoints at the tree step             778          498
hold buffers at the tree step               1,923        1,479
hold buffers at global route                721          379
hold buffers, routed                        2,666        1,877
placed cells, routed                        49,751       48,752
worst setup, routed (flow's extraction)     +21.2 ps     +6.0 ps
worst hold, routed (flow's extraction)      +5.8 ps      +8.9 ps
==========================================  ===========  ==========

The shift simulation of the routed netlist passes on all 32 chains, and the
copy with one link cut fails, as it must. A first version of the script put
the flops of the first leaf group after the last flop whenever the first and
last flops shared a leaf, and the shift simulation failed on 16 chains; the
order now always ends on the chain's last flop.

The lower setup slack is not from the order. The repair at global route left
+7.7 ps on a path inside the box lane, because the flow repaired setup with no
margin. The repair margins are set from measured figures in a later change.
The scan input ports (chain heads) still need hold buffers, and so do the 412
functional input-port endpoints, which are paths between the levels.
