Span hand-over for every count and every kind of child
======================================================

After handover-1, two kinds of long shallow span still held the lane for longer than the c + 1
cycles that the specification gives (section Throughput): a span whose list ends in a word of
one or two indices, and a span whose node has leaf children. Two cases show them, each one batch
of 256 rays with a node cache that answers 4 edges after each request, ``NODE_LEAD`` 16 and the
leaf port always ready. Each response is accepted 12 edges before its first filter result, so
the spacing of one slice's ``node_rsp`` handshakes is the lane time of each span.

- ``span_spacing``: a full tree of four levels of internal nodes whose every box holds all 256
  rays, with empty leaf boxes below.
- ``span_counts``: rays at (0, i, 0) along +x, five levels of internal nodes whose boxes take runs
  of 32 or more of their parent's rays, and empty leaf boxes below. Its 29 judged spans run from
  32 to 210 rays and take every count modulo 8 behind internal children and behind leaf children.

The bench reads each span's count and reservation case from the model's ``spans.hex`` and holds
every span that the model follows in the shallow case to exactly c + 1.

Cause
-----

Lists are kept in whole words of eight indices. The list reader fetched the next list's first word
only into a free place of its two-word buffer, that is once the current list's last word had
moved to the front. A last word of one or two indices was used up before the next word arrived,
and ``node_ready``, which may rise on the next span's first index in the buffer, rose two or one
cycles late.

``node_ready`` also waited until the 16-entry leaf queue had room for a hit on each leaf child of
every ray in the lane and every ray still to enter ahead of the next span's first ray, and for
that ray. With two leaf children that is two entries a ray, and the six rays in the lane already
held twelve, so it rose with one ray left. The reservation itself is needed, because the top
accepts a response only when the slice can start it on arrival whatever the leaf port does, but
the two entries a ray are not: the second item of a ray is child 1's item, the same for every ray
of the span.

Fix
---

- The reader also fetches a list word in the cycle that the front word of the buffer is used up,
  and ``node_ready`` may also rise on the next span's first index in the word on its way to the
  buffer, with at most one index ahead of it unread. An assertion fires if a word ever arrives at
  a full buffer.
- The leaf queue keeps one entry a ray. A ray with two items writes one entry marked as a pair,
  and its second item (kind and node) is held once in one of two pair registers that the span
  takes with its first ray. The output register sends the pair's second item in the cycle after
  its first, as before. A pair register is freed once its span has passed the filter and its last
  pair has been sent. The lane reserves one entry a ray and one pair register a span, and
  ``node_ready`` needs an entry for each ray in the lane and still to enter, one for the first
  ray, and a free pair register: 14 of 16 entries at a hand-over with seven rays still to enter.

The slice gains 116 flops after synthesis (11,068 in 32 chains of 345 to 346) and has 808 fewer
cells after synthesis, because the queue writes one entry a cycle instead of two.

Results
-------

Lane cycles of the judged spans, on the RTL before the fix (bench at commit ab6d60f's testbench
with the RTL of 8ad66ad) and after it (sign-off's bench in the slice's record run at commit 7563067):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Spans
     - Before
     - After
     - Specification
   * - ``span_counts``, internal children, c = 1 mod 8 (137, 201 rays)
     - c + 3
     - c + 1
     - c + 1
   * - ``span_counts``, internal children, c = 2 mod 8 (98, 210 rays)
     - c + 2
     - c + 1
     - c + 1
   * - ``span_counts``, internal children, other counts (10 spans)
     - c + 1
     - c + 1
     - c + 1
   * - ``span_counts``, leaf children (15 spans of 32 to 80 rays)
     - c + 7
     - c + 1
     - c + 1
   * - ``span_spacing``, internal children (256 rays)
     - 257
     - 257
     - 257
   * - ``span_spacing``, leaf children (256 rays)
     - 263
     - 257
     - 257

Failing lines before the fix:

.. code-block:: text

   BENCH FAIL span 2 (node 28, 201 rays, internal children) held the lane for 204 cycles, c + 3, not c + 1
   BENCH FAIL span 3 (node 29, 210 rays, internal children) held the lane for 212 cycles, c + 2, not c + 1
   BENCH FAIL span 10 (node 9, 32 rays, leaf children) held the lane for 39 cycles, c + 7, not c + 1
   BENCH FAIL span 6 (node 0, 256 rays, leaf children) held the lane for 263 cycles, c + 7, not c + 1

After the fix every judged span of both cases takes exactly c + 1, every bench run passes with
node latency 12, and the workload run gives 6,794 box tests per 1,000 cycles, against 6,662
before. The slice's line and branch coverage and mutant scores are those of signoff-make-9.

Not run
-------

Spans shorter than the round trip, a leaf port that stalls during a hand-over in a directed case,
and leaf children that are hit in a span timing case are not run. The ``backpressure`` run toggles
``leaf_ready`` on the workload, whose rays put two items 176 times, and passes with node latency
12 and no assertion firing. The case of a pair register that is still held by an earlier span's
unsent items at a hand-over is reached only under leaf-port stalls and is not timed.
