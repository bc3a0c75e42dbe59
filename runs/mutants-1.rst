Mutant survivors at both levels
===============================

The mutants check of the sign-off command passed its bars at both levels, with nine survivors
in the slice's draw and six in the top's (default draw, numbers from ``mutants.csv``). Each
survivor was traced through the RTL to see whether any port shows the change. One of them, a
t-max grant that can never be given, shows only as an update that waits until its batch ends.
The bench now fails when an offered t-max update waits 1,024 cycles, four times the longest
span. The other survivors stay. Most change no output under the interface rules, top mutant
111 changes only a timing of ``ray_in_ready`` that no rule fixes, and slice mutant 103 needs a
timing that no run reached.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - slice
     - all
     - 27 of 30
     - 27 of 30
   * - slice
     - control
     - 14 of 20
     - 14 of 20
   * - top
     - all
     - 27 of 30
     - 27 of 30
   * - top
     - control
     - 17 of 20
     - 18 of 20

Without a mutant the longest wait of an offered update is 230 cycles in the ``tmax`` run. With
top mutant 107 it is 1,509 cycles.

Slice survivors
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Place and change
     - Why no port shows it
   * - 2
     - ``allocator``, bit 2 of the span's word count inverted in the second child bank's
       bump at reservation
     - Nothing reads that bank's top between the reservation and the span's end, and the end
       overwrites it with the trimmed child's end. Reservation and retire never meet in one
       cycle.
   * - 16
     - ``span_stack``, the upper push never written into entry 2
     - An upper entry stays in the array only when the next span's children land on it, which
       happens at the deep-stack threshold (entry 15) and never at entry 2. Elsewhere the upper
       entry is popped from the top copy first.
   * - 28
     - ``box_lane``, stage 3 valid loses its reset
     - Stage 2 clears on the first reset edge, so stage 3 clears on the second. The slice's
       ``rst`` lasts at least two cycles even for a glitch on ``rst_n``, because of the
       synchronizer and the flops behind it.
   * - 90
     - ``tmax_update``, ``write_slot`` taken in every cycle but the compare
     - The slot register holds the update's slot from its acceptance to its write, so every
       capture gives the same value.
   * - 96
     - ``list_store``, list bank 3 enabled in every cycle
     - The extra cycles are reads at the read address. Their data is taken only in the cycle
       after a granted read.
   * - 97
     - ``batch_ctrl``, a close item starts a batch even with no rays
     - ``ray_dispatch`` sends a close only to the slice that its last ray went to, so a slice
       never sees a close without rays.
   * - 103
     - ``span_issue``, the lane's span number inverted, so that it toggles every cycle
     - The pop waits at most one cycle more, which matters only for a one-ray span whose node
       arrives two cycles after the previous span's last ray. The runs never came closer than
       four. The other effect, one leaf-queue entry too few for the second ray of a span that
       is then refused, needs that ray to enter exactly four cycles after the previous span's
       last ray with the queue one entry from full. No run reached it. Neither did seeds 2 to 9
       of ``r2_deep``, nor ``r6_short``, ``deep_order`` and ``r1_sequence`` with the leaf port
       ready 5% to 50% of cycles, ``NODE_LEAD`` of 8 and 255 and node-cache latencies of 0 to 6
       (64 trial runs in all).
   * - 106
     - ``span_issue``, ``refs_pending`` never set
     - The next node reaches the slice at least nine cycles after the previous one, through the
       request, the node cache and the five response stages. The filter copies the child
       references five cycles after the arrival.
   * - 111
     - ``span_issue``, no idle lane cycle after a span's last ray
     - ``node_ready`` rises only when at most five rays are ahead of the next span's first,
       and a node then takes at least six cycles through the top. The runs never saw a node
       arrive less than four cycles after the previous span's last ray.

Top survivors
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Place and change
     - Reason
   * - 0
     - ``fp16_subtract`` in slice 5, leading zeros 12 and 13 read as 14 and 15
     - A difference has at most 11 leading zeros unless it is zero. Operands one exponent
       apart leave a multiple of 4 in the aligned sum, and equal exponents a multiple of 8.
   * - 15
     - ``span_retire`` in slice 1, a child kept whenever its hit count is not 0
     - The filter counts only hits that it appends, and it appends only for an internal child
       of a split span.
   * - 25
     - ``csr_frontend``, the acknowledge follows the synchronized level alone
     - The two differ only when the synchronized acknowledge is high while the front end has
       neither its request nor its acknowledge up. A register reset clears both, and the core
       drops its acknowledge a few cycles after the request level falls, so the synchronized
       level is low again long before a reset of the minimum 16 cycles ends.
   * - 107
     - ``ray_store`` in slice 4, t-max read never granted
     - Caught now, by the ``tmax`` run. The update waits until its batch ends and is then
       dropped, and the top's buffers hold ``tmax_ready`` low behind it.
   * - 110
     - ``span_stack`` in slice 3, the upper push never written into entry 31
     - Entry 31 is read as the entry below the top only when the last entry is popped, and
       the stack is then empty.
   * - 111
     - ``ray_convert``, the pipeline advances only when its output is taken
     - Bubbles in the converter are no longer squeezed out while the dispatcher waits, so
       ``ray_in_ready`` is low in some cycles where it was high. The throughput figure stays at
       6,633, and no rule of the interface document fixes when a ray is taken while the
       dispatcher waits.

Both levels' design, bench and coverage checks still pass. The bench runs took 19.3 s of
simulation for the slice and 19.0 s for the top, against 40 s allowed. Coverage is 720 of 722
lines and 352 of 353 branches in the slice, and 1,152 of 1,158 lines and 529 of 533 branches in
the top. The two slice lines left out (``span_issue``, a span's first ray entering after its node has
waited a cycle) belong to the idle cycle of slice mutant 111, which no run reaches.

Commands
--------

.. code-block:: text

   signoff run signoff/rtu_slice.toml --only mutants -j 4 --out build/signoff/slice.mutants
   signoff run signoff/rtu.toml --only mutants -j 4 --out build/signoff/top.mutants
   signoff run signoff/rtu_slice.toml --only design,bench,coverage -j 4 --out build/signoff/slice.fn
   signoff run signoff/rtu.toml --only design,bench,coverage -j 4 --out build/signoff/top.fn

Weaknesses left open
--------------------

- The interface document said that a ray is accepted only while a batch is open or a slice can
  take one, but the port buffer and the converter take rays while no slice can. The document
  now says so. Because no rule fixes when ``ray_in_ready`` is high while the dispatcher waits,
  top mutant 111 cannot be caught from the document.
- T-max results are checked as bounds only. A check that an update is applied exactly would
  need the bench to assume when the lane reads its bank.
- The bench has twelve runs inside the 40 s that the sign-off command allows, so a new scenario
  must go into an existing run.
