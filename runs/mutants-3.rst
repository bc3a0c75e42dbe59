Mutant survivors after clock gating
===================================

Release 1.3 signed off with 26 of 30 mutants caught at each level, 16 of 20 in the slice's
control draw and 18 of 20 in the top's. The clock gates put one gate on each span stack entry
and each requester FIFO entry, so the gates' enables joined the draw, and clock-gating-1 left
ten survivors traced only in part. This run traces every survivor of release 1.3's draw
again from the RTL and the interface document, and adds tests for the two that the ports can
show. The RTL, the design files and the draw are unchanged.

The survivors were read from ``mutants.csv`` of release 1.3's clean sign-off build, in both
levels' ``mutants`` folders, with the default draw.

Two new checks
--------------

Top mutant 97 keeps the gate of span stack entry 9 in slice 2 shut, so that entry is never
written. A pop from a depth of 11 reads entry 9 as the new stack top, and the slice then takes a
span that was never pushed. No run took a batch deeper than 10 entries in slice 2. The
``deep_order`` case now sends its two batches four times with their own tags. Each batch is still
traversing when the next one closes, so the eight batches open on slices 0 to 7 in turn and every
slice fills its stack to 29 entries. The run fails if a slice takes none of them.

Top mutant 98 opens the gate of requester FIFO entry 4 in ``node_arbiter`` whenever the write
pointer stands at entry 4, push or not. While the FIFO holds fewer than eight requests that entry
is free and the extra write is lost. With eight outstanding, which the interface document allows
(Node request: at most eight are outstanding for the unit), the write pointer stands on the head
of the FIFO, so the extra write replaces the oldest request's slice and address. Its response
then matches nothing, is dropped, and the slice waits for its node forever. clock-gating-1 took
this entry for one that nobody reads before its next write, which holds only while the
FIFO is not full. No run had all eight slices waiting for a node at once. In ``deep_order`` the
node cache now holds its answers, once all eight batches traverse, until it owes eight requests,
then gives one answer and waits for the eighth request again. Each step adds one request, so eight
steps put the full FIFO's head on each of its eight entries. The run fails if the node cache
does not come to owe eight requests within 4,000 cycles.

With the mutants applied by hand to a copy of the RTL outside the repository and the new bench
built on it, ``deep_order`` passes without a mutant and fails with each of the two:

.. code-block:: text

   top 97:  BENCH FAIL batch 2 out of order at its item 174: reported leaf of ray 16, reference
            0x01925562, order.hex has leaf of ray 23, reference 0x6f264712 (cycle 3260, 4075.625 ns)
   top 98:  BENCH FAIL answers held: the node cache owes 7 requests after 4001 cycles, not 8
            BENCH FAIL deep_order: no progress for 20000 cycles

The node cache's new answer count keeps a response that it has offered until it is taken, so
the bench never withdraws ``node_rsp_valid`` before ``node_rsp_ready``.

Survivors that no port shows
----------------------------

Slice mutants 5 and 23, which clock-gating-1 put down to a bench gap, cannot be caught at
the ports. Both lose an upper push (child 0 of a span that pushes two) in the entry's own
register, while the top copy still takes it. The stack's array is read only when a pop without a
push takes the entry below the top. An upper push is then read from the array only if later
pushes land above it before it is popped. In the shallow case the next span is popped before the
current span pushes, and it is the previous span's upper child, so it leaves through the top
copy. In the deep case the span after the pushes is the top itself. Pushes land on an unpopped
upper child only when a span chosen in the shallow case at depth 15 pushes two children and the
stack reaches ``DEEP_THRESHOLD`` (16), so only entry 15 ever returns an upper push from the
array. Entry 30 (mutant 5) and entry 6 (mutant 23) never do. Mutant 23 also writes entry 6 when
no child is pushed, but only while entry 6 lies above the top. Note that ``r2_deep`` already
fills the stack to 32 entries, although clock-gating-1 said that no run fills it to 31.

A probe in the scratch copy of the RTL printed every array read of an entry whose last write was an
upper push, over all twelve runs without a mutant. It printed entry 15 at a depth of 17 once in
``r2_deep`` and once in each slice in ``deep_order``, and entry 31 at a depth of 1 five times in
``r2_deep``, where the last entry is popped, the index wraps and the stack is empty. With mutant 5
or 23 applied in the same copy, ``deep_order`` still passes.

Survivor table
--------------

"Before" is release 1.3's sign-off, and "after" the mutants check with this bench.

.. list-table::
   :header-rows: 1
   :widths: 6 7 5 16 18 38 5 5

   * - Level
     - Draw
     - No.
     - Site
     - Change
     - Trace
     - Before
     - After
   * - slice
     - all
     - 2
     - ``allocator.sv:86``
     - bit 2 of the word count inverted in the second child bank's bump at reservation
     - The span's end sets that bank's top to the trimmed child's end, and no reservation reads
       the top before it, because the next one waits for the span to end. Equal at the ports.
     - survived
     - survived
   * - slice
     - all
     - 5
     - ``span_stack.sv:61``
     - the gate of entry 30 ignores an upper push
     - An upper push at entry 30 leaves through the top copy and is never read from the array
       (above). Equal at the ports.
     - survived
     - survived
   * - slice
     - all
     - 23
     - ``span_stack.sv:57``
     - entry 6 takes an upper push when none is pushed, and not when two are
     - As for 5, at entry 6. The extra writes land while entry 6 lies above the top. Equal at
       the ports.
     - survived
     - survived
   * - slice
     - all
     - 29
     - ``box_lane.sv:48``
     - lane stage 3 valid loses its reset
     - Stage 2 clears on the first reset edge and stage 3 on the second. The slice's reset lasts
       at least two cycles. Equal under the reset rules.
     - survived
     - survived
   * - slice
     - control
     - 95
     - ``list_store.sv:47``
     - list bank 3 enabled in every cycle
     - The extra cycles are reads at the read address, and read data is taken only in the cycle
       after a granted read. Equal at the ports.
     - survived
     - survived
   * - slice
     - control
     - 96
     - ``batch_ctrl.sv:118``
     - a close starts a batch with no rays
     - The dispatcher sends a close only to the slice that took the batch's last ray. Equal at
       the ports.
     - survived
     - survived
   * - slice
     - control
     - 105
     - ``span_issue.sv:316``
     - ``refs_pending`` never set
     - A slice's next node arrives at least eight cycles after the previous one, and the filter
       takes the child references five cycles after arrival. Equal at the ports.
     - survived
     - survived
   * - slice
     - control
     - 110
     - ``span_issue.sv:293``
     - no idle lane cycle after a span's last ray
     - ``node_ready`` rises with at most five rays ahead of the next span, which then enter on
       consecutive cycles, and the node takes at least seven edges from ``node_ready`` to the
       slice, so it never arrives in the cycle after the last ray. Equal at the ports.
     - survived
     - survived
   * - top
     - all
     - 0
     - ``fp16_subtract.sv:78``
     - in slice 5, leading zeros 12 and 13 read as 14 and 15
     - A nonzero difference has at most 11 leading zeros. Equal at the ports.
     - survived
     - survived
   * - top
     - all
     - 15
     - ``span_retire.sv:83``
     - in slice 1, a child kept whenever its hit count is not 0
     - The filter counts only hits that it appends, and it appends only for an internal child of
       a split span. Equal at the ports.
     - survived
     - survived
   * - top
     - all
     - 23
     - ``span_stack.sv:56``
     - in slice 7, entry 0 written whenever it is the next free entry
     - The extra write lands on a free entry, or on entry 0 in the cycle that pops it. Every read
       of entry 0 follows a proper push. Equal at the ports.
     - survived
     - survived
   * - top
     - all
     - 26
     - ``csr_frontend.sv:87``
     - the acknowledge follows the synchronized level alone
     - The two differ only when the synchronized acknowledge is high with neither request nor
       acknowledge up, which needs a register reset shorter than the specification's minimum.
       Equal under the reset rules.
     - survived
     - survived
   * - top
     - control
     - 97
     - ``span_stack.sv:61``
     - in slice 2, the gate of entry 9 never opens
     - A pop from a depth of 11 reads a stale entry. Caught by ``deep_order``.
     - survived
     - caught
   * - top
     - control
     - 98
     - ``node_arbiter.sv:139``
     - requester FIFO entry 4 written whenever the write pointer stands on it
     - With eight requests outstanding the extra write replaces the head's record. Caught by
       ``deep_order``.
     - survived
     - caught

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Release 1.3
     - mutants-3
   * - slice
     - all
     - 26 of 30
     - 26 of 30
   * - slice
     - control
     - 16 of 20
     - 16 of 20
   * - top
     - all
     - 26 of 30
     - 26 of 30
   * - top
     - control
     - 18 of 20
     - 20 of 20

The slice's mutants check gave the same draw and verdicts as release 1.3, with mutant 12 and
control mutants 90 and 98 proved equivalent:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 444 s
   all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The top's check caught both new mutants in ``deep_order`` and set aside mutants 17 and 108,
which change only a RAM's pins, as release 1.3's did:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 863 s
   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   97,control,caught,test=deep_order,rtl/span_stack.sv:61: u_slice_2.u_span_stack.g_entry[9].u_gate.enable stuck at 0
   98,control,caught,test=deep_order,"rtl/node_arbiter.sv:139: u_node_arbiter.push stuck at 1 in
      'push && write_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(i)', in the logic of
      u_node_arbiter.g_entry[4].u_gate.enable"

Bench time
----------

Sign-off's bench check reports the wall time of all twelve runs together. The machine was
shared with other jobs, at a load of about 7 on 15 cores for the slice's two checks and below 2
for the top's, so only figures of one level compare:

=====  ===============  ===============  =====================  =====================
Level  Before (sum, s)  After (sum, s)   ``deep_order`` before  ``deep_order`` after
=====  ===============  ===============  =====================  =====================
slice  25.9             24.5             0.74 s                 1.49 s
top    20.7             21.3             0.59 s                 0.93 s
=====  ===============  ===============  =====================  =====================

Only ``deep_order`` changed. It now simulates 11 us instead of 7 us and takes about 0.3 to 0.7 s
more, which leaves both benches well within the 40 s that sign-off allows. The top's first check
before the change started while the new case files were written, and its ``deep_order`` ran the
old bench on the new case, so the top's "before" comes from a second check on a clean checkout of
the base commit. ``make bench`` passed all 13 runs.

Commands
--------

.. code-block:: text

   signoff run signoff/rtu_slice.toml --only bench -j 2 --out build/so-bench-slice-before
   signoff run signoff/rtu.toml --only bench -j 2 --out build/so-bench-top-before2
   python3 model/generate.py --case deep_order
   python3 model/check.py --case deep_order --fuzz 0 --pairs 0
   make bench
   signoff run signoff/rtu_slice.toml --only mutants -j 4 --out build/so-mutants-slice
   signoff run signoff/rtu.toml --only mutants -j 4 --out build/so-mutants-top
   signoff run signoff/rtu_slice.toml --only bench -j 2 --out build/so-bench-slice-after
   signoff run signoff/rtu.toml --only bench -j 2 --out build/so-bench-top-after

The top's runs took the sign-off lock. Both mutants checks read the layouts' netlists, which were
copied from release 1.3's build. The scratch copy of the RTL with the mutants and the probe was
built outside the repository and is not committed.

Not run and left open
---------------------

- Coverage was not run again. Only ``deep_order`` changed, and it now sends more of the same
  spans.
- The gate-level runs were not repeated with the new ``deep_order``, which now takes about
  half as long again on each netlist.
- The ECO design's configuration was not run. Its bench is this bench with the ECO's test patch,
  so the same two checks apply to it.
- Twelve survivors remain at the two levels, and every one of them is traced above to a change that
  the ports cannot show under the interface and reset rules. The span stack's gate
  enables stay in the draw, so another seed can again draw an entry's upper push that only the
  top copy carries.
