Span hand-over
==============

A long shallow span held the lane for longer than the c + 1 cycles that the specification gives
(section Throughput). The ``span_spacing`` case shows it: one batch of 256 rays through a full
tree of four levels of internal nodes, every internal box hit by every ray, with empty leaf boxes
below, a node cache that answers 4 edges after each request and ``NODE_LEAD`` 16. Each response is
accepted 12 edges before its first filter result, so the spacing of one slice's ``node_rsp``
handshakes is the lane time of each span.

Cause
-----

``span_issue`` raised ``node_ready`` only once the next span's first ray record had been read.
The list reader keeps six records ahead of the lane, so that record is read while at most five
rays of the span ahead are still to enter. ``node_ready`` promised a start for a record seen on
``bcast_`` from four cycles after it, but the top registers ``node_ready``, then
``node_rsp_ready``, and the response passes the port register, ``node_convert`` and two spine
stages, so the record comes six cycles after ``node_ready`` at the earliest. The node therefore
arrived two cycles after the lane could have taken the next span's first ray.

With two leaf children each ray still to enter counts two leaf-queue entries, and the six rays
in the lane already hold twelve of the sixteen, so ``node_ready`` waited until one ray was left.

Fix
---

The first attempt kept eight records ahead of the lane. It met c + 1 for internal children and
gave 6,701 box tests per 1,000 cycles on the workload run, but it added 310 flops to each slice,
and scan stitching stopped:

.. code-block:: text

   Error: scan_stitch.tcl, 34 scan: 11261 flops need chains of 352, over the limit of 350

Each of the slice's 32 chains has its own pair of unit scan pins, so the reader stays at six
records. ``node_ready`` now promises a start for a record seen on ``bcast_`` from six cycles after
it, the top's shortest path, and may rise while up to seven rays ahead of the next span's first ray
still enter. The first record must be read, or its index must wait in the reader's word buffer with
at most one index of the span ahead still to be read. Those two reads then take two of the next
four read slots: an update in progress can block one slot in the cycle before its write, and while
``node_ready`` is high and the first record is not yet read, lane reads go before t-max reads. The
leaf-queue rule is unchanged. The ray store, the reader's depth and the T-max update timing of a
lane that waits for its node are unchanged, and no flop is added to the slice.

Results
-------

``span_spacing`` on the RTL before and after the fix, lane cycles of each shallow span of 256
rays:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Span
     - Before
     - After
     - Specification
   * - internal children (spans 2 to 5, 10, 11)
     - 259
     - 257
     - c + 1 = 257
   * - two leaf children (spans 6 to 9, 12 to 14)
     - 263
     - 263
     - c + 7 = 263
   * - root (deep case)
     - 277
     - 277
     - c + D

The failing lines before the fix:

.. code-block:: text

   [7076] span 2 (node 6, internal children): 259 cycles, limit 257
   BENCH FAIL span 2 (node 6, internal children) held the lane for 259 cycles, exactly 257 (cycle 7076, 8845.000 ns)

After the fix every bench run passes with node latency 12, and the workload run gives 6,662 box
tests per 1,000 cycles, against 6,633 before.

Spans with leaf children
------------------------

No fix is possible for them within the unit's rules. The top accepts a response only when its
slice can start it on arrival, and the node latency of at most 14 cycles relies on that. If
``node_ready`` rose with less leaf-queue room than every ray still to enter could need, and the
primitive tester then held ``leaf_ready`` low, those rays could not enter before the node
arrived. Reserving less room per ray would break the leaf queue's guarantee that no item is lost.
The specification now gives c + 7 for a span whose node has two leaf children and a full lane, and
the bench's ``span_spacing`` run holds such spans to it. ``make check-span-goal`` runs the same
case against c + 1 for every span and fails on the leaf-children spans. It stands in the pending
list as ``check-span-goal:leaf_children``.

Not run
-------

The fix was not tried against a leaf port that stalls during the hand-over in a directed case.
The ``backpressure`` run toggles ``leaf_ready`` with traffic and passes, with no assertion of
``span_issue`` firing.
