Leaf port share among the slices
================================

The reset of the round-robin pointer in ``stream_merge`` can be inverted (``if (rst)`` becomes
``if (!(rst))`` on the register ``last``) and every run of the testbench still passes. While
``rst`` is low the pointer is then held at input 0, so after every cycle in which a merge takes
nothing its next grant goes to input 1 first instead of to the input after the one it last served.
The leaf port is fed by four such merges of two slices and one of four columns. A column merge
waits for the port merge most of the time, so with the fault it gives the odd slice of its column
every grant while that slice has items, and the port merge, pausing whenever ``leaf_ready`` is
low, favours column 1. No leaf item is lost and the items of each slice keep their order, which is
all that the runs judged, so the fault showed only in how the port is shared. The node request
merges use the same module; the one outstanding request a slice leaves them nothing to starve, and
no run judges their order (testbench README, section Limits).

The interface document gives the share (section Ordering and collisions): the four columns share
the port round robin, so no slice is starved, and it now adds that with all eight slices offering
items each gets one item in every eight, which is what the two levels of round robin give.

The run
-------

``leaf_share`` runs the new case of the same name: eight batches of 64 rays on one node whose two
leaf children hold every ray, so each slice has 128 leaf items from its root span behind a single
node request. The leaf port stays closed until 400 cycles after the last ray is accepted, by which
time every slice holds items that it cannot send, and then opens half of the cycles. From the
opening to the first end item every slice has items to offer. The bench allows at most seven items
of other slices between two items of one slice and after a slice's last item in that window, and
seventeen before a slice's first item, because the merges' queues hold ten items at the opening
(two in the port merge and two in each column merge), which were taken while the port was closed.
Sign-off's bench list runs it in its third entry, after ``r1_sequence``, ``span_spacing`` and
``span_counts``, so the list keeps its twelve entries.

Results
-------

The bench at commit 4e23431, built with quick options in a scratch folder (no optimisation, output
split) on the RTL of that commit and on a copy with the fault at ``rtl/stream_merge.sv`` line 97:

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 12 30

   * - Plusargs
     - RTL
     - Before first
     - After first
     - Result
   * - ``+seed=1``
     - commit
     - 13
     - 7
     - BENCH PASS
   * - ``+seed=2``
     - commit
     - 13
     - 7
     - BENCH PASS
   * - ``+seed=3``
     - commit
     - 13
     - 7
     - BENCH PASS
   * - ``+seed=4 +leaf_ready=10``
     - commit
     - 13
     - 7
     - BENCH PASS
   * - ``+seed=5 +leaf_ready=100``
     - commit
     - 13
     - 7
     - BENCH PASS
   * - ``+seed=6 +leaf_ready=25``
     - commit
     - 13
     - 7
     - BENCH PASS
   * - ``+seed=7 +latency=30``
     - commit
     - 13
     - 7
     - BENCH PASS
   * - ``+seed=1``
     - with the fault
     - 31
     - 252
     - BENCH FAIL, 4 share failures
   * - ``+leaf_ready=100``
     - with the fault
     - 13
     - 515
     - BENCH FAIL, 4 share failures
   * - ``+seed=3 +leaf_ready=10``
     - with the fault
     - 142
     - 140
     - BENCH FAIL, 4 share failures

"Before first" is the largest number of other slices' items before a slice's first item in the
window (17 allowed), and "after first" the largest between two items of one slice or after its
last (7 allowed). The bench stops printing share failures after four. On the commit's RTL each
slice sent 125 to 128 of the 1,009 items before the first end item at seed 1. With the fault, at
seed 1 slice 3 sent 128 of the 256 items before the first end item and slices 2, 4 and 6 two
each. With the port always ready the port merge never pauses, and the odd slices sent 128 each and
the even ones 2 to 4 of 522. The port is ready half of the cycles where no ``+leaf_ready`` is
given, and ``+latency=30`` sets the node cache's latency. The failures at seed 1 with the fault:

.. code-block:: text

   BENCH FAIL leaf port share: 30 items of other slices before the first item of slice 7, at most 17 allowed (window item 30)
   BENCH FAIL leaf port share: 31 items of other slices before the first item of slice 1, at most 17 allowed (window item 31)
   BENCH FAIL leaf port share: 15 items of other slices between two items of slice 7, at most 7 allowed (window item 72)
   BENCH FAIL leaf port share: 31 items of other slices between two items of slice 1, at most 7 allowed (window item 84)
   [8196] leaf port share: 256 items before the first end item, by slice 4 19 2 128 2 66 2 33

``make bench-merge-reset`` repeats the faulty case: it plants the same edit in a copy of ``rtl/``,
builds the bench with the quick options and passes only when ``leaf_share`` fails on the share of
the leaf port. It took 2 min 17 s and passed (the run failed as above). CI runs it: local CI on a
clean clone of 9b3a4b6 with an empty HOME passed its 18 steps, this one among them, in 20 min 46 s.

Sign-off's checks of the function level ran on the top at the content of commit 4e23431
(``signoff run signoff/rtu.toml --only lock,design,bench,mutants,coverage``): lock, design, bench
(16 of 16 items) and coverage passed. The third entry's log prints, for ``leaf_share``, 1,009 items
before the first end item, 128 125 127 125 127 125 127 125 by slice, and at most 13 and 7. The
twelve runs' wall clocks add up to 34.6 s, the third entry's to 3.7 s; ``leaf_share`` alone took
1.9 s of wall clock for 10 us simulated. Mutants passed in 645 s with the same four survivors of the full draw as
signoff-make-11 (0, 5, 15 and 23). The verdict was SIGNOFF PARTIAL, as ``--only`` gives.

Not run
-------

- The gate-level runs of sign-off (every bench run on the synthesis netlist and the final netlist)
  were not run with the new run: the layouts of release 1.7 were not rebuilt in this build, and
  no whole sign-off has run on this bench.
- The slice's sign-off list is unchanged and does not run ``leaf_share``. The fault lies in the
  top's merges.
- ``make bench``, the four-state run and the random-start run were not run with the new run.
