Botein-RTU specification
========================

Botein-RTU walks a bounding volume hierarchy (BVH) for a stream of rays and reports, for each
ray, the leaves whose boxes it may pass through. It is the ray-stream traversal unit of a
ray-tracing accelerator that carries 24 such units, built on ASAP7 with a core clock of
800 MHz. Each unit is eight identical slices around a shared top.

The top converts each incoming FP32 ray into a 128-bit FP16 test record and loads the rays
into one slice at a time, in batches of up to 256. It passes the slices' node requests to the
node cache, converts each returned node record to FP16 and broadcasts it along a central spine
to the slice that asked for it. It merges the slices' leaf work onto one port toward the
primitive tester, and routes the tester's t-max updates back to the rays.

A slice traverses its whole batch at once. Its unit of work is a span, which is one node and a
list of ray indices. Every ray of the span is tested against both children of the node, one
ray a cycle, and an order-preserving filter sorts the rays that hit into a list for each
child. The list of an internal child becomes a new span on the slice's span stack, and a hit
on a leaf child leaves the slice as a leaf item. The FP16 test is conservative. It may hit
boxes that the exact test misses, but it never misses a box that the exact FP32 slab test
hits, so the primitive tester receives every leaf that it must test.

The ports, their word layouts and the registers are specified in the Botein-RTU interface
document. This document covers the design behind them.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 28 38 24

   * - Level
     - Module and instances
     - Planned size
     - Routing layers
   * - slice
     - ``rtu_slice``, eight instances ``u_slice_0`` to ``u_slice_7``
     - 26,000 cells (estimate), four fakeram7_128x64 and four fakeram_256x64
     - M1 to M6
   * - top
     - ``rtu``
     - 15,000 cells (estimate) and the eight slices
     - M1 to M7 for signals, M8 and M9 for power only

The slice is hardened once and placed eight times. ``LANES`` in ``rtu_pkg`` sets the number of
box-test lanes in a slice. It is 1, the only value that the RTL builds, and the peak throughput is
8 x ``LANES`` box tests a core cycle. Every figure below assumes one lane.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func mode
     - Period in shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - 38 ps
     - 10 ps
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 300 ps
     - 10 ps

``reg_clk`` may have any period longer than five ``clk`` periods, in any phase to ``clk``.

The two modes are func and shift. In shift mode ``scan_en`` is held at 1. Setup is signed off
at SS (0.63 V, 100 C) with maximum RC and hold at SS and at FF with minimum RC, all with 5%
on-chip variation. At most 25% of the cells of each level may be SLVT.

Each pipeline stage is budgeted at about 1.0 ns of logic. A stage never holds an FP16 add
followed by a multiply, or a 256-way multiplexer followed by more logic.

Resets
------

The core reset ``rst_n`` and the register reset ``reg_rst_n`` are active low. Each is asserted
asynchronously into ``rtu_reset_sync`` in its own domain and released by it on the second edge.
Two ordinary flops follow each synchronizer, so that the reset also asserts on a clock edge and
no flop sees its reset input change between edges. Their output resets the top's flops in that
domain. Each slice receives a further two-flop copy of the core reset on its ``rst`` input and
has no synchronizer of its own.

Every other flop has a synchronous reset, because ASAP7's scan flops have no asynchronous one,
or holds data only and is qualified by a valid bit that resets. The synchronizers stay out of
the scan chains. A clock gate in front of flops that reset must be enabled while the reset is
asserted, or those flops keep their state.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the slices and the core side of the top. Batches in traversal, the span
stacks, list pointers, leaf queues and the requester FIFO are emptied, the register file returns
to its reset values and every counter to 0. The rays of those batches get no further items and
no end item, so you must send them again. The register front end keeps running. An access that
the reset cuts before the front end has sampled the core's acknowledge is performed again once
the register file serves again, as the interface document describes (section Ordering and
collisions).

The node cache and the primitive tester may still owe responses and t-max updates for work from
before the reset. The address echo and the generation check do not catch all of them. Generation
and tag restart from the same values, so an old update can match a new ray, and once you have
rebuilt the tree an old response for the root passes the address check. For this reason the
core reset also clears the enable bit (``CONTROL.enable``). While enable is 0 the top refuses
rays, accepts and drops every node response and every t-max update without counting them, and
discards the records of outstanding node requests. Set enable only after the node cache and the
primitive tester have delivered everything that they owed.

Clear enable only while every slice is idle, or together with a core reset. A slice whose node
response is dropped waits for it until the next core reset.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

A register reset clears the register front end and nothing else. The register file, the
counters and the traversal carry on. An access in progress when the reset asserts may or may not
have been performed.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be held long enough to reach every flop that it clears. The register reset must
also leave the register crossing idle. The synchronizer asserts at once and adds its two cycles
only to the release, so the count starts with the two ordinary flops. Both resets may be applied
together or overlap in any way, each for at least its own minimum length.

.. list-table:: Core reset, in ``clk`` cycles
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Two ordinary flops behind the synchronizer
     - 2
   * - Pipelined copy to each slice's ``rst``
     - 2
   * - Synchronous clear of the slice's flops
     - 1
   * - Clock gate latch in front of gated flops
     - 1
   * - Every core flop cleared
     - 6
   * - Margin
     - 10
   * - Minimum time ``rst_n`` is held low
     - 16

.. list-table:: Register reset, in ``reg_clk`` cycles
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Two ordinary flops behind the synchronizer
     - 2
   * - Synchronous clear of the front end, which lowers its request level
     - 1
   * - Core synchronizer and acknowledge flop, three ``clk`` cycles
     - 1
   * - Front-end synchronizer sees the acknowledge fall
     - 2
   * - Front end registers it and is idle
     - 1
   * - Register crossing idle
     - 7
   * - Margin
     - 9
   * - Minimum time ``reg_rst_n`` is held low
     - 16

On release the top leaves reset 4 ``clk`` cycles after ``rst_n`` rises and the slices 6 cycles
after it. The register domain leaves reset 4 ``reg_clk`` cycles after ``reg_rst_n`` rises.

After a core reset the register file serves again only once its serving flag, cleared by the
reset and then set, has made a round trip through the front end, where it passes two flops
behind the acknowledge's synchronizer. The front end may still take an acknowledge from before
the reset, and the round trip makes sure that this acknowledge has lowered the request level
before the core serves again, whatever the ``reg_clk`` period.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``ray_convert``
     - Converts one FP32 ray a cycle into the 128-bit test record, with the rounding given under
       Number formats.
   * - ``ray_dispatch``
     - Opens a batch on the lowest-numbered slice that can take one, numbers its rays from slot 0,
       and closes it after 256 rays or after ``BATCH_TIMEOUT`` cycles without a ray.
   * - ``node_arbiter``
     - Merges the two slices of each column and then the four columns round robin onto the node
       request port, and keeps an 8-entry in-order FIFO of requester and address. It holds
       ``node_rsp_ready`` low until the slice at the head of the FIFO reports ``node_ready``, and
       drops and counts a response whose echoed address differs from the head's.
   * - ``node_convert``
     - Converts the child boxes to FP16, minimum rounded down and maximum rounded up.
   * - ``node_broadcast``
     - Carries the converted record (256 bits and the 3-bit requester) along the spine through
       two repeater stages to all eight slices.
   * - ``leaf_merge``
     - Merges the leaf work of each column's two slices at the column, then the four column
       buses round robin onto the leaf port.
   * - ``tmax_route``
     - Rounds the new t-max up to FP16 and sends the update to the slice named in the handle.
   * - ``csr``
     - The register front end on ``reg_clk``, the four-phase crossing and the register file in
       the core domain. The front end holds its request level only until it takes the core's
       acknowledge, and then keeps ``csr_ack`` high until ``csr_req`` is low and the core's
       acknowledge has fallen. After a core reset the register file serves again only once its
       serving flag has made a round trip through the front end (section Resets). The register
       file sets ``ERROR_STATUS[2]`` from the registered count of dropped t-max updates, on the
       edge on which ``DROPPED_TMAX`` adds it.

Kit cells are used only inside the wrappers ``rtu_sync`` (two-flop synchronizer),
``rtu_reset_sync``, ``rtu_clock_gate`` (ICGx1 with its test enable on ``scan_en``),
``rtu_sram_128x64`` and ``rtu_sram_256x64``.

Slice units
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``ray_store``
     - Four 128x64 banks. An even slot keeps its record's low half in bank 0 and its high half in
       bank 1, an odd slot in banks 2 and 3, at row ``slot[7:1]``. A bank takes one access a
       cycle, in the priority batch load, lane read, t-max read, t-max write. A t-max read goes
       before a lane read while two or more read records wait for the lane, except while
       ``node_ready`` is high and the next span's first record is still to be read.
   * - ``tag_store``
     - 256 16-bit tags in flops, with a clock gate a row, and the batch generation.
   * - ``list_store``
     - Four 256x64 banks of ray-index lists, eight indices a word, with a bank arbiter for one read
       stream and two write streams.
   * - ``span_stack``
     - 32 entries of node (32 bits), bank (2), start word (8) and count (9), in flops, with a
       clock gate an entry. A pop reads the top and moves the pointer in one cycle.
   * - ``allocator``
     - One top-of-bank pointer in words for each list bank.
   * - ``span_issue``
     - Chooses the next span, sends its node request and pops it, following Traversal below, and
       reports ``node_ready`` to the top.
   * - ``list_reader``
     - Reads the next span's list and ray records ahead of the lane and keeps at most six read
       records waiting, so that the span's first ray is waiting when its node arrives.
   * - ``box_lane``
     - The FP16 slab test of one ray against both children a cycle, in five stages (subtract,
       multiply, per-axis order, interval reduce, hit).
   * - ``filter``
     - Packs the rays that hit into one packing register of eight indices for each child, in list
       order, and writes full words to the child lists. Leaf and overflow items go to the
       16-entry leaf queue instead, one entry a ray. A ray with two items marks its entry as a
       pair, and its second item, which is child 1's for every ray of the span, is held once in
       one of two pair registers that the span takes with its first ray.
   * - ``span_retire``
     - Trims and pushes the child spans and releases the parent's list.
   * - ``tmax_update``
     - Writes the smaller of the stored and the new t-max into the record when the update
       matches the slot, one update at a time from read to write.
   * - ``batch_ctrl``
     - Steps through idle, load, traverse and end, writes the root list during the load and sends
       the end item after the batch's last leaf item.

The slice's ports are registered on both sides of the slice boundary. The rules that the top
relies on are these:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Ports
     - Rule
   * - ``load_``
     - Valid/ready. ``load_close`` marks a close item without a ray, and ``ray_dispatch`` sends one
       after every batch, also after the 256th ray. ``load_ready`` is high only in the idle and
       load states, out of reset and while ``cfg_enable`` is 1.
   * - ``node_req_``
     - Valid/ready, with at most one request outstanding until its node has arrived.
   * - ``node_ready``
     - A flop output. High in cycle t, it promises that a record for the outstanding request seen
       on ``bcast_`` in any cycle from t + 6 on is started on arrival, with its first ray in the
       lane in the cycle after the slice input register, a leaf-queue entry for every ray then
       in the lane and a pair register for the new span. Once high it stays high until the record arrives.
   * - ``bcast_``
     - One record a cycle and no back-pressure. The slice takes a record only when
       ``bcast_slice`` equals ``cfg_slice``.
   * - ``tmax_``
     - Valid/ready, low in reset. The update is applied only when its generation is that of the
       batch in traversal, its tag equals the slot's tag and its slot is inside the batch.
       Otherwise it is dropped and ``stat_tmax_drop`` pulses.
   * - ``stat_``
     - One-cycle event pulses that the top counts. ``stat_first_result`` pulses in the cycle after
       the edge that writes a span's first filter decision, whether that ray hit or not.

Number formats
--------------

The slices test in IEEE binary16 (FP16) with subnormals and infinities. The test record and the
converted node are laid out as follows, bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Word
     - Bits
     - Field
   * - Test record (128)
     - [47:0]
     - origin x, y, z, 16 bits each, x lowest
   * -
     - [95:48]
     - inverse direction x, y, z (sign of the direction and magnitude of its reciprocal)
   * -
     - [111:96]
     - t-min
   * -
     - [127:112]
     - t-max
   * - Converted node (256)
     - [95:0]
     - child 0 box, minimum x, y, z then maximum x, y, z
   * -
     - [191:96]
     - child 1 box, in the same order
   * -
     - [223:192]
     - child 0 reference
   * -
     - [255:224]
     - child 1 reference
   * - List word (64)
     - [8i+7:8i]
     - slot index i, list order being word order and then i ascending

Each FP16 value is the directed rounding of the exact real result. RD rounds toward minus
infinity, RU toward plus infinity and RZ toward zero. Rounded down, a value above 65504 gives
65504 and a value below -65504 gives -inf. Rounded up, a value above 65504 gives +inf and a value
below -65504 gives -65504. RZ never turns a finite value into an infinity. These limits apply to
finite values. An infinite input to RD or RU converts to the infinity of its sign. The value
nextup(x) is the next FP16 value above x, with nextup(65504) = +inf and nextup(-inf) = -65504. The two
zeros compare equal everywhere.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Value
     - Rule
   * - origin ``o``
     - RD of the FP32 origin. The true origin lies in [o, nextup(o)].
   * - t-min, t-max
     - RD of t-min, RU of t-max.
   * - inverse direction
     - The sign is the sign of the direction component. The magnitude ``m`` is RZ(1/\|d\|), which
       is 65504 for every nonzero d whose reciprocal is larger. Only d = 0 gives +inf. The true
       \|1/d\| lies in [m, nextup(m)].
   * - box
     - RD of each minimum, RU of each maximum.
   * - t-max update
     - RU of the new t-max. The record keeps the smaller of the stored and the new value.

Note that a reciprocal above 65504 must not be mapped to +inf. The pair [+inf, +inf] would not
contain the true value, and the lane would then lose true hits on boxes far along that axis.

Box test
~~~~~~~~

The lane tests each child box against a ray with stored origin ``o``, ``ohi`` = nextup(o),
magnitude ``m``, ``mhi`` = nextup(m) and sign bit ``s``. On each axis it computes:

- ``aL = RD(bmin - ohi)`` and ``pL = RD(aL * (aL >= 0 ? m : mhi))``, a lower bound on the ray
  parameter at the minimum plane.
- ``aU = RU(bmax - o)`` and ``pU = RU(aU * (aU >= 0 ? mhi : m))``, an upper bound at the maximum
  plane.
- A product of a zero and an infinity gives ``pL = -inf`` and ``pU = +inf``.
- ``near = pL`` and ``far = pU`` when ``s`` is 0, ``near = -pU`` and ``far = -pL`` when ``s`` is 1.

Then ``t_enter`` = max(near x, y, z, t-min), ``t_exit`` = min(far x, y, z, t-max), and the box is
hit when ``t_enter <= t_exit``. A rounded origin and inverse direction stand for an interval one
FP16 step wide, and each operation takes the end of that interval that lowers the near value or
raises the far value. Using the rounded origin for both planes would lose hits, because rounding
the origin down moves a box's near plane away from the ray.

The exact test that the lane must never undercut uses the FP32 origin, direction and box in real
arithmetic, takes near and far on each axis by the sign of the direction, passes an axis with a
zero direction when the origin lies within the slab, and hits when
max(near, t-min) <= min(far, t-max).

Why no hit is lost
~~~~~~~~~~~~~~~~~~

Take one axis with true origin o\ :sub:`t`, direction d, u = \|1/d\| and FP32 slab
[B\ :sub:`0`, B\ :sub:`1`]. The conversions give o <= o\ :sub:`t` <= ohi, m <= u <= mhi,
bmin <= B\ :sub:`0` and bmax >= B\ :sub:`1`.

1. Each operand of bmin - ohi lies below its exact counterpart and RD only lowers the result, so
   aL <= B\ :sub:`0` - o\ :sub:`t`. In the same way aU >= B\ :sub:`1` - o\ :sub:`t`.
2. For any a <= x and u >= 0, a u <= x u. If a >= 0 then a m <= a u, and if a < 0 then
   a mhi <= a u, so the factor that the lane picks keeps the product at or below a u, and RD
   keeps it there. Hence pL <= (B\ :sub:`0` - o\ :sub:`t`) u and, by the mirror argument,
   pU >= (B\ :sub:`1` - o\ :sub:`t`) u. The zero-times-infinity rule gives the trivial bounds.
3. For d > 0 the exact near and far are (B\ :sub:`0` - o\ :sub:`t`) u and
   (B\ :sub:`1` - o\ :sub:`t`) u. For d < 0 they are -(B\ :sub:`1` - o\ :sub:`t`) u and
   -(B\ :sub:`0` - o\ :sub:`t`) u. Negation is exact, so in both cases the lane's near is at most
   the exact near and its far at least the exact far. For d = 0 with the origin inside the slab,
   aL <= 0 <= aU and m = mhi = +inf, so the lane gives near = -inf and far = +inf and passes the
   axis as the exact test does.
4. RD and RU keep t-min at or below and t-max at or above their exact values. A t-max update
   keeps the smaller of two values that are each at or above their exact counterparts, so the
   result is at or above the exact smaller one.
5. Max and min are exact on FP16 values and never decrease when an argument grows. So
   t_enter is at most the exact entry and t_exit at least the exact exit, and every exact hit,
   which has entry <= exit, is also a hit in the lane.

The argument needs finite origins inside the FP16 range (-65504 <= o < 65504) and no NaN input.
Within these limits no NaN arises in the lane. Direction, box and t values may be infinite, and a
box whose minimum is +inf and maximum is -inf is an empty box. The test stays conservative for
any coordinate, but far from the origin an FP16 step is coarse and extra hits become frequent.

Traversal
---------

Each slice follows the schedule below. The reference model replays it span by span, and the RTL
must agree with it exactly, because the order of a slice's leaf items depends on it.

Batch and root span
~~~~~~~~~~~~~~~~~~~

A batch holds slots 0 to n - 1 (n from 1 to 256) and a 4-bit generation. A slice's first batch
after a core reset has generation 0 and each later batch the next value, modulo 16. The
generation advances when the batch's end item leaves the slice, and t-max updates are applied
only while the batch traverses or waits to send its end item. During the
load, the slice writes each record and tag and builds the root list in bank 0 from word 0,
ceil(n/8) words long. The top-of-bank pointers are then tp[0] = ceil(n/8) and 0 for the other
banks. The root node is ``ROOT_NODE`` as sampled when the batch closes. The unused bytes of a
partly filled list word hold index 0, and the span's count says how many are valid.

A span is (node, bank, start word, count). The spans of a batch are handled strictly one after
another, S1, S2 and so on, with S1 = (root, 0, 0, n). The stack holds up to 32 spans.

Reservation and split
~~~~~~~~~~~~~~~~~~~~~

Each span S\ :sub:`k` reserves list space for its children at its reservation point, which comes
after S\ :sub:`k-1` has ended with its trims, releases and pushes, and at once for S1. At that
point let T be the stack top, if the stack is not empty, and let the depth be the number of
stack entries, T included.

- The eligible banks are the four banks less the bank of S\ :sub:`k` and, if the stack is not
  empty, the bank of T.
- Let w = ceil(count/8). S\ :sub:`k` is split when depth + 2 <= 32 and at least two eligible banks
  b have tp[b] + w <= 256. Child 0 then takes the lowest such bank b\ :sub:`0` and child 1 the
  next one b\ :sub:`1`. Each child list starts at tp[b] of its bank, and tp[b] grows by w.
- Otherwise S\ :sub:`k` is an overflow span. It reserves nothing, and each of its overflow
  items sets the sticky overflow error bit.

Every span reserves room for both children, whatever their kinds, so that the rule does not
depend on when the node arrives. A child list is never placed in its parent's bank.

Testing a span
~~~~~~~~~~~~~~

The rays of the span's list are tested in list order against both children. For each child c
that a ray hits, in the order child 0 then child 1:

- A leaf child (bit 31 of its reference set) sends a leaf item with the reference's bits 30:0.
- An internal child of a split span appends the ray to child list c, full words being written
  from the list's start word on.
- An internal child of an overflow span sends one overflow item for the ray, carrying the span's
  node address. A ray that hits both internal children still sends only one, in the place of its
  first internal hit.

A ray's items go out before those of the next ray.

End of a span
~~~~~~~~~~~~~

After the filter decision for the span's last ray, the partly filled words are flushed and
hits\ :sub:`c` is the number of rays appended to list c. Then, in this order:

1. Trim. For each child c, a leaf child or one with no hits releases its list
   (tp[b\ :sub:`c`] returns to its start), and any other child's list is cut to
   ceil(hits\ :sub:`c`/8) words.
2. Push child 1, then child 0, each only if it is internal and has hits, as (child node address,
   b\ :sub:`c`, start, hits\ :sub:`c`). Child 0 ends on top.
3. Release the span's own list, which must end exactly at its bank's top.

An overflow span only does step 3.

Next span, pop and node request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next span S\ :sub:`k+1` is chosen in one of two ways, depending on the stack at S\ :sub:`k`'s
reservation point.

- Shallow case: the stack is not empty and its depth is below ``DEEP_THRESHOLD`` (16). Then
  S\ :sub:`k+1` is T. It is popped at the later of the cycle in which S\ :sub:`k`'s last ray
  enters the lane and the cycle after S\ :sub:`k`'s reservation. Its node request is sent once
  S\ :sub:`k` has at most ``NODE_LEAD`` rays left to enter the lane, but not before S\ :sub:`k`'s
  reservation.
- Deep or empty case: otherwise S\ :sub:`k+1` is the stack top after S\ :sub:`k`'s pushes. It is
  popped after those pushes and its node is requested then. If the stack is still empty, the
  batch's traversal is over.

The pop never takes an entry before the pushes of the span ahead have landed. If it did, a short
span following another could take an older entry ahead of its predecessor's children, and
the lists would no longer leave their banks in the order they came. A pushed entry is seen by
the pop of the next cycle, never by a bypass in the same cycle.

The batch ends when no span is left, and its end item follows its last leaf item.

Why the lists stay in order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

List space is kept in whole 64-bit words, because the 256x64 macro has no write mask, and each
bank is a stack of lists. A list is allocated at its bank's top and can only be trimmed or
released there. Spans leave the stack last in, first out, except that in the shallow case the
next span is taken one step early, before the current span pushes its children. Keeping the
children out of that next span's bank is what keeps every bank in stack order. The reference
model checks every trim and release against its bank's top, and so does an assertion in the RTL.

Supported depth and list space
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Count tree levels from the root at level 0. In the shallow case a span's children are pushed
beneath the next span's own, so in the worst case, where every ray hits both children of every
node, the stack gains two entries a level and holds 2L entries at level L. Without the deep rule
the stack would be full at level 16. From a depth of 16 on, the next span is the newest child,
which is plain depth-first order and adds one entry a level. The worst case then holds L + 8
entries at level L from level 8 on. A span is split while its depth is at most 30, so every
node down to level 22 is split whatever the rays do, and a tree whose internal nodes lie at
levels 0 to 22 never overflows the stack. Plain depth-first order would reach level 30. The
price of the deep rule is the wait described under Throughput.

List space is the other limit. A list of c rays takes ceil(c/8) words, and no split is refused
for list space while all pending lists and the two new ones fit into one bank's 256 words. With
spans of 32 rays, 33 lists take 132 words. Batches whose rays mostly hit both children of every
node run out of list space before the stack, because the lowest-two rule sends most pushed
siblings to bank 3. The ``r2_deep`` test case shows both limits. The rays of a refused span leave
as overflow items, and the host traces them again.

Pipeline and node latency
-------------------------

Every accepted node response must reach the filter decision for its span's first ray within 14
core cycles. Latency counts rising edges of ``clk``, the edge of the ``node_rsp`` handshake being
the first and the edge that writes the first filter decision into the packing stage the last. The
pipeline uses 12 and keeps 2 in reserve.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 1
     - ``node_rsp`` port register (the handshake edge)
   * - 2
     - ``node_convert``
   * - 3 and 4
     - ``node_broadcast`` spine stages
   * - 5
     - slice input register
   * - 6 to 10
     - ``box_lane``: subtract, multiply, per-axis order, interval reduce, hit
   * - 11
     - filter select
   * - 12
     - packing register written

``rtu_pkg::LANE_LATENCY`` is 5. A lane stage may be split only if it cannot meet timing, which
raises it to 6 and leaves one cycle of reserve.

The limit holds under load because the top accepts a response only when its slice can start it
on arrival. A record reaches ``bcast_`` six cycles after the slice's ``node_ready`` rises at the
earliest, because the top registers ``node_ready`` and then ``node_rsp_ready``, and the response
passes the port register, ``node_convert`` and the two spine stages. ``node_ready`` rises once
the next span's first record is read, or once its index waits in the reader's word buffer, or in
the list word on its way there, with at most one index of the span ahead still to be read, and
once at most seven rays ahead of it are still to enter. The reader fetches a list word also in
the cycle that the buffer's front word is used up, so a list that ends in a word of one or two
indices does not delay the next list's first word. The leaf queue must then hold an entry for
each ray in the lane and each ray still to enter, and one for the first ray, with a pair
register free. Seven rays still to enter and about six in the lane leave two of the 16 entries
spare. The two reads left then take two of the next four read slots, which the lane gets
before t-max reads. The first ray therefore enters the lane in the cycle after the slice input
register, and the second node register holds the new node until the
previous span's last ray has left the lane's first stage.

The top measures the latency of every response. It stamps each accepted response with a
free-running count, one stamp a slice, and on that slice's ``stat_first_result`` stores the
largest latency seen in ``NODE_LATENCY_MAX``. The testbench reads it at the end of each run.

Throughput
----------

With spans issued back to back, a shallow span of c rays holds the lane for c + 1 cycles, one
cycle being the hand-over between spans, whatever the kinds of its node's children. Two delays limit how soon
the next span can start:

- E runs from a span's last ray entering the lane to the next span's reservation. It covers the
  5 lane stages, the filter select, the packing register and the trims and pushes, about 8
  cycles.
- R runs from a node request to its first ray entering the lane. It covers the slice and port
  registers, the node-cache latency and the 5 cycles of the response path, about 12 cycles with
  a node-cache latency of 4. The node-cache latency counts edges from the ``node_req`` handshake
  to the ``node_rsp`` handshake.

Both are estimates counted from the stages that they cover, and no run measures them alone. The
workload run measures the throughput that follows from them (section Expected figure). With
D = E + R, about 20 cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Span
     - Lane cycles
   * - shallow case
     - max(c + 1, D), because the next node is requested during the span
   * - deep or empty case
     - c + D, because the next span is known only after the pushes
   * - end of each batch
     - E, the drain after the last span

So a span wastes 1 cycle when it is shallow and longer than about 19 rays, D - c cycles when it is
shallow and shorter, and D cycles when it is deep or follows an empty stack. ``NODE_LEAD`` must be
at least R, or every long span waits R - ``NODE_LEAD`` cycles for its successor's node.
Its reset value is 16.

The unit's ports set further limits, since each carries one item a cycle for all eight slices.
At a rate of P box tests a cycle for the unit:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Port
     - Load
     - Limit at P = 6.4
   * - node response
     - P / c̄ spans a cycle, c̄ being the mean span
     - c̄ >= 6.4 rays
   * - leaf work
     - P x, x being leaf items a box test
     - x <= 0.156
   * - ray input
     - P / v rays a cycle, v being box tests a ray
     - v >= 6.4

Expected figure
~~~~~~~~~~~~~~~

The workload run measures box tests per 1,000 core cycles summed over the slices, from the cycle
in which every slice first holds a batch to the cycle in which the ray source runs dry. The goal
is 6,400, 80% of the one-lane peak of 8,000, and it is set for the workload case.

A slice traverses a batch of B box tests in K spans in T = B + K w̄ + E cycles, w̄ being the mean
waste a span from the table above. It then waits L cycles for its next batch to load, 256 for a
full batch at one ray a cycle. In steady state the unit reaches 8,000 B / (T + L), so the goal
requires

   K w̄ + E + L <= B / 4.

The workload has tile-coherent camera rays in batches of 256, a node-cache latency of 4, a mean
span c̄ of at least 32 rays and at most 0.1 leaf items a box test, so the port limits hold with a
wide margin (0.2 spans and 0.64 leaf items a cycle). With K = B / c̄ and B = 256 v the condition
becomes w̄ <= c̄ / 4 - (E + L) c̄ / B, which is 8 - 33 / v cycles at c̄ = 32. A workload of 10 box
tests a ray may thus waste up to 4.7 cycles a span, against the 1 cycle of a long shallow span,
so at most about one span in five can be short or deep. The workload's own statistics (rays,
spans, mean span, box tests a ray, leaf items a test, stack depth) and the figure that the
reference model's per-span cost model predicts from them are listed with the workload case in
Test cases, section Cases. With ``LANES`` at 2 the peak doubles but D and the ports do not, and
this derivation must be redone.

The cost model leaves out the lane's pauses while a span's leaf items come faster than the shared
leaf port takes them, and node responses that wait behind another slice's. Other workloads with
these properties can therefore come out lower than the model predicts.

Floorplan
---------

Slice
~~~~~

The slice is square, and its core is sized for 56% utilization by the floorplan check's own
measure: the synthesized netlist's cells and SRAMs, by their LEF outlines, over the core area.
The core is sized from a netlist whose cells and SRAMs take 10,572 um2 (measure-5). The synthesis
report's cell area is about 1% smaller than the LEF outlines and would give another width.

The width must also leave the top's M7 straps an offset that clears all eight slice edges (see
the power grid below). Of the widths near 56%, 2,535 to 2,537 sites leave none. The macro
columns are 2 x 42.0 + 2 x 21.6 = 127.2 um of banks with 0.096 um (two M4 pitches) between
stacked banks, because an abutted bank's lowest read-data pin sits too close to the M4
obstruction of the bank below. A column is thus 127.49 um tall and ends at y 127.78 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Synthesized cells and SRAMs of the sizing netlist, by LEF outline
     - 10,572 um2
   * - Core, rows x sites
     - 509 x 2,545
   * - Core
     - 137.43 x 137.43 um, 18,887 um2
   * - Utilization of the sizing netlist by the floorplan check
     - 56.0%
   * - Die, with one row above and below the core
     - 137.43 x 137.97 um, 18,961 um2
   * - Rows above the macro columns' halo
     - 32
   * - North-edge pin pitch, 679 pins
     - 0.197 um
   * - Clearance of the top's M7 straps from the slice edges
     - 0.178 um

The macros stand in two columns on the west and east edges, each column holding two list banks
and two ray banks, with their pins turned toward the logic between the columns. The ray banks
feed the lane and sit at the north end of each column, the low record halves (banks 0 and 2) in
the west and the high halves (banks 1 and 3, which t-max updates rewrite) in the east. List
banks 0 and 1 are in the west column and 2 and 3 in the east. Every signal pin is on the north
edge, which faces the spine, on M3 and M5, in interface groups from west to east: load, node
request, broadcast, configuration and reset, events, scan, t-max and leaf work. The clock pin is
at the middle of that edge. The lane and the node input register sit at the middle of the north
edge, the filter and packing registers between the list banks, and the span stack and allocator
in the centre.

Top
~~~

The top is two rows of four slices along a horizontal spine. Column j holds slice 2j in the
south row and slice 2j + 1 in the north row, which is mirrored (MX) so that every slice faces the
spine. The channels between columns are at most 10 um wide. The die follows from the slice
abstract, the channels, the spine (section Spine tracks) and the margins, which keep 5 um on the
west and east sides and rows for their repeaters on the north and south sides.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Column pitch and channel
     - 147.312 um, 9.882 um
   * - Spine
     - 50.22 um
   * - North margin: core inset, rows, slice halo
     - 1.08 + 6 x 0.27 + 1.08 um
   * - South margin
     - 1.08 + 2 x 0.27 + 1.08 um
   * - Die
     - 589.536 x 332.640 um
   * - Die area
     - 196,103.3 um2
   * - Aspect
     - 1.77

Cells of the top are placed in the spine, in the central channel between the second and third
columns, and in rows along the north and south margins. Every scan wire crosses a north-row slice
on M7, so the scan ports' repeaters stand in the north margin, right under their pins. A routed
top with eleven margin rows on each side (measure-5) held 505 cells (52 um2) in the north margin,
in four clusters, one over each column's slice chains, and 24 (4.3 um2) in the south margin. Six
rows in the north keep a cluster of about 150 repeaters, some 50 um of cell width over the 14 um
of its pins, under 60% of its rows, and two rows in the south hold the register port's few
cells. The west end
of the spine holds ``ray_convert``, ``ray_dispatch``, ``node_arbiter`` and ``node_convert``
beside the west-edge ports, and the east end holds ``leaf_merge`` and ``tmax_route`` beside the
east-edge ports. The register front end sits at the south edge in the central channel. The top
routes over the slices on M7 only.

The unit's pins are placed on the floorplan by ``flow/top/pins.tcl`` and locked into
``flow/top/unit_pins.tcl`` (``make unit-pins``), which every later build and the ECO keep. The
west and east ports lie in the spine's band on every second M4 and M6 track, in interface order
from south to north. The register port lies under the central channel on every second M5 and M7
track. On the north edge the clock, the core reset and the scan enable stand at the top of the
central channel, and each scan port stands over the scan pin of the slice that it serves, or over
its strip of the top's own chains, on every fourth M5 and M7 track.

Spine tracks
~~~~~~~~~~~~

M7 crosses the slices vertically, so every horizontal top wire runs in the spine on M2, M4 or M6.
Each column merges its two slices' leaf work and node requests before the spine. The spine's
power grid takes some of the tracks. On M4, the via stacks from the M2 rails up to the M5 straps
sit on every rail line in a column every 5.4 um, and a long wire cannot use the track that they
interrupt. The global router's own capacities count this, with the layer adjustment that keeps
part of each layer for detailed routing. A routed top with this spine gives these figures
(measure-5, at the routing step's adjustment of 0.2):

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - 50.22 um spine
     - M4
     - M6
     - Total
   * - Pitch
     - 48 nm
     - 64 nm
     -
   * - Tracks by pitch
     - 1,046
     - 784
     - 1,830
   * - Usable at the router's capacity, between strap columns
     - 779
     - 583
     - 1,362
   * - Usable at a strap column
     - 690
     - 583
     - 1,273
   * - Busiest cut (x 294.7 um)
     - 477 nets
     - 376 nets
     - 851 nets on 907 tracks

At a strap column the spine thus offers 25.3 usable M4 and M6 tracks per um, and the busiest cut
needs 35.8 um of it. The west edge's 822 ports (ray input, node request and node response) lie
in the spine's band on every second M4 and M6 track, 18.2 pins per um, and need 45.1 um. The
ports, not the cut, set the spine.

A narrower spine overflows where the node response bus meets the broadcast to the north slices,
at strap columns in the spine's north half. The placement's global route keeps 75% of the
tracks. With the ports in interface order, the node response's 514 ports fill the band's north
62%, and that route went a track over in 14, 7 and 12 gcells at spines of 46.17, 48.06 and
50.22 um. With each of the edge's interfaces spread over the whole band in its own order, two
gcells were a track over at 46.17 and at 48.06 um, and at 48.06 um the routing step's global
route after the clock tree still had one (outline-1). The spine is therefore 50.22 um (186 rows),
at which the placement's global route has no overflow. The routing step keeps 70% of M2 for the
global router, whose capacities leave out the cells' pin access there, and 80% of the other
layers. The rest of the die area comes from the slice and the margin rows.

Spare cells
-----------

Both levels carry spare cells, so that a late functional fix can be made in metal only, with the
base layers unchanged. A spare is placed, powered and filled around like any other cell. Its inputs
are tied and its output is open, and a fix connects it with new wires on M2 and above.

Mix
~~~

The kinds follow from the fixes that this design would most likely need: an enable inverted or
gated, a select changed, a sticky status bit or a counter bit added in the register file, and a
valid qualified in a slice's control. The kit has no multiplexer cell, so a select is built from an
AO22 and an inverter. Every spare is an RVT cell of a mid drive and of a family that the late kit
update keeps (section Late kit update), so the frozen and the ECO layouts carry the same spares and
the ECO's replacement of banned cells never touches one. ``BUFx2`` is banned, so the spare buffer
is ``BUFx4``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Kind
     - Cell
     - Used for
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - gating or qualifying an enable or a valid, and building the other kinds where a fix is
       timing-critical
   * - inv, buf
     - INVx2, BUFx4
     - inverting an enable, completing a select, rebuffering a net
   * - and2, or2
     - AND2x2, OR2x2
     - qualifying a valid, merging two conditions
   * - ao22
     - AO22x1
     - a two-way select, with an inverter on its select
   * - xor2
     - XOR2x1
     - a counter bit, a compare or a parity
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - a condition of three inputs
   * - dff
     - SDFHx1
     - a status or counter bit, as the design's own scan flops
   * - dffr
     - DFFASRHQNx1
     - a bit with an asynchronous reset, as the reset synchronizers of the top
   * - icg
     - ICGx2
     - a gated bank, as the register file's counters

Clocks
~~~~~~

The register file, its sticky error bits and its 48 gated counters run on ``clk``. Only the register
front end (``csr_frontend`` with the register reset's synchronizer and pipeline) runs on
``reg_clk``. The spare flops and clock gates of the spine and the central channel are therefore on
``clk`` like the register file's own registers. The ``reg_clk`` spares stand beside the front end
only and are sized for its flops. A ``reg_clk`` spare used for core logic would be an
unsynchronized crossing, so a fix takes its flops from the clock of the logic that it changes.

Amount and spacing
~~~~~~~~~~~~~~~~~~

A fix joins a spare with new wires on M2 to M4, about as long as the distance from the cells that
it changes to the spare. At SS such a wire adds R c L + r c L\ :sup:`2`/2, with the mean wire values
of M2 to M4 (r = 0.0343 kOhm/um, c = 0.176 fF/um) and a mid-drive driver (``INVx2``, 2.81 kOhm
at SS, the mean of rise and fall). That is 5.2 ps at 10 um, 8.1 ps at 15 um and 17.6 ps at 30 um.
A hook-up of 8 ps, about half of the setup floor of 15 ps, sets 15 um for the kinds that most
fixes need (nand2, nor2, inv and buf). The other kinds may lie 30 um away, because each
combinational one can be built from the first four within 15 um where a fix is timing-critical,
and a spare flop or clock gate starts a new register path, which is timed when it is taken into
use. One distance of 15 um for every kind would take about 3.5% of the top's cells.

The spares of a kind stand on a staggered grid, with rows a pitch apart, sites two pitches apart
along a row and every second row shifted by one pitch, which puts every point within one pitch of
a site. The 15 um kinds have a pitch of 12.96 um (48 cell rows) and the 30 um kinds 25.92 um,
which leaves 2 um or more for the spread of the kinds that share a site and for legalization. The top's
central channel and front end are 7.7 um wide and get one column each, with sites 20 um and 40 um
apart. A site on a macro or a slice moves beside it, and a site is added wherever a free point of
the region lies more than 2.5 um inside the distance from every site, so the counts follow from
the floorplan alone.

The distance is measured from every standard cell of a region to the nearest spare of each
combinational kind, and from every register of a clock to the nearest spare flop and clock gate of
that clock: the slice's logic, the top's spine and central channel for ``clk``, and the front end
for ``reg_clk``. The front end lies in the south half of the central channel, inside a fence that
keeps out every cell not of its group, so it takes combinational spares of its own on the channel's
pitches, and its cells count as the channel's as well. The margin rows hold repeaters and port cells but no
registers, about 164 um from the spine's clock taps, so they get the 15 um kinds only.

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - Region
     - nand2, nor2, inv, buf (15 um)
     - and2, or2, ao22, xor2, aoi21, oai21, dff, dffr, icg (30 um)
     - Spares
   * - Slice core
     - 82 each
     - 24 each, no dffr
     - 520
   * - Top spine
     - 117 each
     - 37 each
     - 801
   * - Top central channel, north half
     - 9 each
     - 5 each
     - 81
   * - Top margins
     - 61 each
     - none
     - 244
   * - Top front end (dff, dffr and icg on ``reg_clk``)
     - 14 each
     - 5 each
     - 101

The slice's 520 spares are about 1.2% of its placed cells, and the top's 1,227 about 2.6%
(integration-1). The top is above the 1 to 2% expected, because only about 21% of its row area
holds cells and a distance rule sets the count by area. The unit carries 5,387 spares, about 1.4%
of its placed cells. Each spare has a tie cell of its own,
and a ``dffr`` a second one, so the unit holds 10,821 spare and spare tie cells. Tied spares leak
about 0.4 uW for the unit at TT, by the kit's leakage tables.

Connections
~~~~~~~~~~~

Every input of a spare is tied through the kit's tie cells, and every output is open. The spare
flops and clock gates have their clock, data, scan, enable and reset pins tied as well, low except
for the reset and set of ``DFFASRHQNx1``, which are tied high. A flop clocked on the tree costs up
to about 1.5 uW at TT (clock-gating-1), so a thousand clocked spares would cost more than the power
target leaves, while a tied spare costs leakage alone.

The combinational spares are ``dont_touch``, which keeps them from repair, resizing, power recovery
and removal. The spare flops and clock gates are not, because a ``dont_touch`` flop stops the tree
builder. The flow's own sweeps, both scan stitchers, the top's tap assignment and the clock tree
stage, which deletes a buffer that drives nothing directly, skip every instance whose name begins
with ``spare_``.

When you take a spare flop or clock gate into use, clock it from a leaf net of its own clock, the
net of the clock buffer or clock gate that drives the registers it exchanges data with, and join
that net at its nearest point with at most 10 um of new wire on M2 to M4. With the clock pin
(0.45 fF for ``SDFHx1``) this adds about 2.2 fF to the leaf, which delays its registers by up to
3 ps at SS behind the slice's leaf drivers (0.70 to 1.36 kOhm). A clock gate's clock pin takes
2.06 fF, so a spare gate adds about 3.8 fF and up to 5 ps. The change is accepted when sign-off's timing of the changed layout meets the floors at SS
and FF and ``make clock-arrivals`` keeps every slice within 5 ps of its partner top registers.

Spare flops are in no scan chain, because their scan input and scan enable are tied. A flop taken
into use joins a chain of its own clock in the same metal change. Its scan enable goes to
``scan_en``, and its scan input and output are put between two neighbouring flops of the chain,
which grows by one. The slice's chains hold at most 346 flops and the top's at most 333, so every
chain has room under the limit of 350. The chain records gain the flop,
and the scan shift simulation through every chain (``make scan-shift-slice`` and ``make
scan-shift-top``) tests it.

Names
~~~~~

A spare is named ``spare_<kind>_<region>_<index>`` with the kind and region of the table above and
a three-digit index, for example ``spare_ao22_spine_012`` or ``spare_dffr_front_001``. Its tie cells
are named ``spare_tie_lo_<kind>_<region>_<index>`` and ``spare_tie_hi_<kind>_<region>_<index>``.
Sign-off's messages and the timing reports show these names as they are, and the project's own
checks that count flops or chains or fail on an unconstrained endpoint take the spares by their
prefix.

``make check-spares`` holds both levels, frozen and ECO, to the plan. It fails unless each kind has
its planned count in each region, every cell or register lies within the planned distance of a
spare of its kind, every spare input is driven by a spare tie cell alone, every spare output is
open, no spare is in a chain record or a DEF scan chain, and the ECO layouts hold every spare of the
frozen layouts with the same name, cell, flavour, place and orientation. It finds the registers of
each clock by tracing their clock pins through the tree to the ``clk`` and ``reg_clk`` ports.
``make check-spares-bad`` shows it failing on a spare buffer deleted as the clock tree stage deletes
one, a spare input left floating, a spare flop put into a chain and a spare moved in the ECO's
copy, each on its own rule.

Power grid and IR drop
----------------------

The slice grid has M1 and M2 rails and M5 and M6 straps, and its supply pins are its M6 straps.
The top gives its own cells in the spine and the central channel M1 and M2 rails with M5 and M6
straps, adds M7 straps that land on the slices' M6 pins, and feeds everything through an M8 and
M9 mesh from bump points on M9.

Static IR drop may be at most 3% of the supply on each rail, and since the drops of the two
levels add up, the budget is shared.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Share of the slice
     - 0.8%
   * - Share of the top
     - 2.2%
   * - Macro power, 4 x 3 mW (128x64) + 4 x 5 mW (256x64)
     - 32 mW a slice
   * - Density over the planned 130 um slice
     - about 2 W/mm2
   * - Density over the macro columns, 2 x 16.72 x 127.2 um
     - about 7.5 W/mm2
   * - Bumps
     - over each pair of macro columns that face each other across a channel, at most 40 um
       apart on each rail, and a row along the middle of the spine between the columns

The top's M7 straps land on the slices' M6 supply pins. They are 0.544 um wide, with VDD and VSS
2.7 um apart, and a strap that straddles a slice edge loses its M6-to-M7 vias there. The grid step
tries offsets in steps of 27 nm and takes the one with the widest clearance from all eight slice
edges. For about one slice width in four no offset clears them, and the step then stops with an
error (``make check-pdn-bad`` shows this at 2,536 sites). At the slice's 2,545 sites the straps
clear every slice edge by 0.178 um.

The slice, fed over its whole area through its M6 pins, needs little of its share. Most of the
drop is in the top, and the bumps over the macro columns carry the densest load the shortest way.
The spine's own logic lies up to 60 um from the nearest column, so a row of bumps along the
spine's middle, alternating VDD and VSS at the columns' pitch, feeds it from above.
The macro powers are fixed figures from the requirements rather than a model of the macros, so
the drop computed with them is an estimate.

Clocks
------

``clk`` enters at the middle of the north edge, runs down the central channel to the middle of
the spine, and branches along the spine in an H to one node at each column, which drives the
clock pins of the column's two slices at the middle of their spine edges. The top's own registers
take their clock from the same nodes. Each register and each clock gate hangs on a tap at the
column nearest to it. The trees behind the gates are built first, and the tree below each tap then
counts their delay, so that the registers behind a gate are clocked with the free ones. The trunk
and the H are thus common to the slices and the top, and the two differ only below a column: the
slice's own tree on one side, and the tap, its trim buffers and its tree on the other.

Each tap's branch is balanced against the slices' registers at SS and at FF. A slice register is
clocked at its clock pin's arrival plus the slice's own tree delay, which the slice's timing view
gives. Trim buffers ahead of each tap set the branch's delay by their count, drive and threshold
flavour, in steps of 1 to 3 ps. The trees below the taps are built of LVT buffers, which are
about 1.75 times slower at SS than at FF, as the slice's tree is. ``reg_clk`` enters at the south
edge and serves only the register front end in the central channel. In shift mode both clocks
run at 10 ns.

The route stage balances on the flow's own extraction, and sign-off's extraction of the same
layout reads the west slices later against their partner top registers than the east ones. The
partners of every slice lie on several columns, so the taps' branches alone cannot part them.
After power recovery the clock trim (``eco/clock_trim.tcl``) therefore times the routed top flat,
with sign-off's parasitics of both levels. It resizes the trunk cells below the split (the buffer
of each half of the H and each column node), the trim buffers and the taps, until each slice's
registers stand within 2 ps of its partner top registers at SS and FF where it can, and the
columns within 4 ps of each other. A round then applies the new masters to the routed database,
repairs around them and routes their nets again. The specification's limit is 5 ps
(``make clock-arrivals``).

Release 1.0 hung the top's registers on two taps at the middle of the spine, balanced at SS alone.
The H to the slice pins is mostly wire, whose delay is the same at both corners, while both trees
are mostly cells, so the slices' registers came about 3 ps before the top's at SS and 15 ps after
them at FF. With the taps at the columns and the balance at both corners, the slices lie within
4 ps of the top's registers at SS and within 5 ps at FF, routed (run top-cts-3). The top's insertion
delay, about 485 ps at SS, is set by the slices. Their clock pins are reached after about 237 ps
by the shortest trunk that was found, with one repeater in the channel, and their own tree adds
248 ps.

Clock gates are ``rtu_clock_gate`` instances with ``scan_en`` on the test enable, so every gated
flop shifts. A bank goes behind a gate when it has a load enable that is high in under a quarter
of the workload's cycles for each entry, so that the gate replaces the enable mux. The gate's
enable is the bank's load condition, and for a bank with a synchronous reset it includes the
reset. The gated banks are these:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Bank
     - Flops
     - Gates
   * - ``tag_store`` rows
     - 4,096
     - one a row (256)
   * - ``span_stack`` entries and top copy
     - 1,650
     - one an entry (32) and one for the top
   * - ``filter`` leaf queue entries
     - 944
     - one an entry (16)
   * - ``filter`` pair registers
     - 66
     - one a register (2)
   * - ``filter`` packing bytes, list words, references and leaf output register
     - 388
     - one a byte (14), one a child list (2), one each for the other two
   * - ``span_issue`` held node
     - 256
     - one
   * - ``batch_ctrl`` root list word
     - 72
     - one
   * - ``tmax_update`` accepted update and record write
     - 116
     - two
   * - ``csr_registers`` slice counters
     - 1,536
     - one a counter (48), also enabled by the reset
   * - spare registers of every skid buffer and stream merge in the top
     - 1,358
     - one a buffer (19)
   * - ``node_arbiter`` request FIFO entries and response registers
     - 764
     - one an entry (8) and one for the response
   * - ``node_broadcast`` spine registers
     - 777
     - one a register (3)

Synthesis removes the last packing byte of each child, with its gate, because a full word takes
its eighth index straight from the lane. Gates hold 7,588 of the slice's 11,068 flops (69%),
counted in the synthesized netlist of signoff-make-9, and 4,435 of the top's 8,435 (53%), as
measured by clock-gating-1.

The two clocks meet only in the register crossing. The request, the acknowledge and the register
file's serving flag cross as levels through ``rtu_sync``. The address, write data and read data
that the request and the acknowledge qualify are held still from before the level changes until
it is acknowledged. The timing exceptions are these:

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Paths
     - Exception
     - Reason
   * - between ``reg_clk`` and ``clk``, both ways
     - max delay 1.25 ns, no hold check
     - The held words must settle within one core cycle, before the synchronized level can be
       seen. Hold has no meaning between unrelated edges.
   * - from ``rst_n`` and ``reg_rst_n``
     - max delay of one period of their clock, no hold check
     - The reset synchronizers take an asynchronous assertion.

Scan
----

Every flop outside the reset synchronizers is a scan flop. A chain holds at most 350 flops and
never mixes clocks, so the ``reg_clk`` flops of the top have chains of their own. The planned
9,500 flops of a slice, 4,096 of them tags, give 28 chains. The chain count is fixed at first
synthesis, whose 10,644 flops in a slice need 31 chains of at most 350. One chain is kept in
reserve, so a slice has 32 chains (``SLICE_SCAN_CHAINS``), and the layout now stitches 11,068
flops into chains of 345 or 346. The top's own 8,434 flops, 131 of them on ``reg_clk``, need 25
chains, and the top declares 26 (``TOP_SCAN_CHAINS``). The scan ports of the top are the chains
of the top and of the eight slices, side by side, 282 in all.

Late kit update
---------------

After the first sign-off the foundry updated the kit. The frozen slice and top stay as they were
built with the installed kit, and the ECO on their routed databases takes the update. The update
bans the cells below in every flavour (``_R``, ``_L``, ``_SL`` and ``_SRAM``), and a netlist that
still holds one of them does not link against the updated Liberty. The clock inverters
(``CKINVDC``) have no weak drive and keep every drive.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Family
     - Banned cells
   * - Buffer
     - BUFx2, HB1xp67
   * - Inverter
     - INVxp33
   * - Four-input AOI
     - AOI22xp33, AOI22xp5, AOI22x1, AOI211xp5, AOI211x1, AOI31xp33, AOI31xp67
   * - Four-input OAI
     - OAI22xp33, OAI22xp5, OAI22x1, OAI211xp5, OAI31xp33, OAI31xp67
   * - Four-input compound
     - A2O1A1Ixp33, O2A1O1Ixp33, O2A1O1Ixp5

The update also raises the wire capacitance of the lower and middle layers. Resistance is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layers
     - Capacitance factor
     - Unit capacitance at minimum width and spacing
   * - M1 to M4
     - 1.08
     - 0.193 to 0.225 fF/um before, 0.209 to 0.243 after
   * - M5 to M7
     - 1.05
     - 0.228 to 0.290 fF/um before, 0.239 to 0.305 after
   * - M8 and M9
     - 1.00
     - 0.224 and 0.225 fF/um

The unit capacitances are those of the extraction rules for a wire over the layer below with a
neighbour on each side, as ``make kit-eco`` prints them for the installed kit. The kit has one set
of rules, which serves SS, TT and FF alike.

``make kit-eco`` applies the update to the installed kit by script and writes the updated views
to ``build/kit_eco``. The installed kit is read and never written. The ECO's flow and sign-off
read these views in place of the kit's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Update
   * - Liberty of the AO, INVBUF, OA, SEQ and SIMPLE groups, each flavour at SS, TT and FF
     - The banned cell groups are removed, 8 from each AO and OA file and 3 from each INVBUF
       file, 228 in all. The file names are kept.
   * - SRAM and other Liberty files of the kit
     - Copied unchanged, so that the folder is a complete library set
   * - Extraction rules
     - Coupling and fringe capacitance of every table are scaled by the factor of the table's
       conductor layer. Spacing and resistance are kept.
   * - Per-layer RC of the flow
     - The ``set_layer_rc`` capacitance of each layer is scaled by its factor. The two
       ``set_wire_rc`` estimates for signal and clock wires name no layer and are scaled by 1.08,
       so that they stay pessimistic.

The kit ships the fast RVT SIMPLE library under two names for one file. The update writes it once,
under the name that the flow reads. The script fails when a banned cell is missing from a flavour
and corner that ship its family, when a layer has no table in the extraction rules, or when a file
that it reads is missing. ``make kit-eco-bad`` shows the first two failures.

Two checks hold the ECO to the update. ``make check-banned NETLISTS=...`` counts the banned
instances by cell in netlists or DEFs and fails on any. It fails on the frozen netlists, whose
counts ``make check-banned-frozen-fails`` records. ``make check-macros FROZEN_DEF=... ECO_DEF=...``
fails when an SRAM of the slice or a slice instance of the top differs in master, placement
status, location or orientation, or is found on one side only. ``make check-macros-bad`` moves
one SRAM by a site to show that it fails.

The frozen layouts hold banned instances at both levels, most of them ``BUFx2`` and other weak
buffers and inverters, the rest four-input gates. The ECO resizes every banned buffer and inverter
to a permitted drive and splits every banned four-input gate into two gates, and none is left after
it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO repair
     - Slice
     - Top
   * - Setup margin at SS
     - 15 ps
     - 31.1 ps
   * - Hold margin at FF
     - 8.2 ps
     - 15.6 ps
   * - Slew, first round and second round
     - the kit's limit of 320 ps
     - 272 ps and 304 ps

Each margin is the floor plus what the flow's extraction read better than sign-off's on an
earlier ECO (eco-2, power-trace-1). The top's ECO repairs slew below the kit's limit, because
sign-off reads up to 16% more slew than the ECO's own extraction. The two extractions also differ
net by net, so no margin on the first can stand for the second. A top ECO repaired on its own
extraction alone passed sign-off's setup with only +0.1 ps on a path from
``u_slice_0/leaf_valid`` into ``u_leaf_merge``, flat timing of the unit read +9.6 ps on the same
path, under the floor of 15 ps, and sign-off read 333.4 ps of slew at one scan input, over its
limit of 320 ps (eco-3). The top ECO's second round therefore repairs on sign-off's own
parasitics of the first round's layout.

The update also moves the slices against their partner top registers. Below each column node the
slice's clock runs mostly on M2 to M4, whose capacitance rises by 8%, and the tap's branch runs
half on M5 to M7, whose capacitance rises by 5%. The slices therefore come later on their partners
than in the frozen design, by 1.0 to 2.4 ps in eco-clock-1. Before its second round the top ECO
runs the frozen top's clock trim (section Clocks) on the first round's layout, with sign-off's
parasitics of both levels in the updated kit and only the buffers that the update permits. The
second round applies the new masters to the routed database and repairs around them.


Cell budget
-----------

The plan sized the slice at 26,000 cells and the top at 15,000, 223,000 for the unit. The corrected
plan (section Corrected plan) gives 451,500, and the README gives the placed cells of the present
layouts. Clock gating removes most enable muxes (clock-gating-1), the hold repair pads to its
margin and no further (repair-margins-1), and the slice's minimum input delays are derived from the
top's launch (section Added cells and their checks). Taps, end caps and fillers are counted apart.
The tables below come from the frozen layouts of signoff-make-11, whose slice commit c3ff4ae
built and whose top commit fb45823 trimmed, with 43,591 routed cells a slice and 51,386 in the top. You can make the tables again with ``make cell-tables``, which reads the stage files
named in them. Set ``CELL_TABLES_BUILD`` to read a copy of those files instead of ``build``.

By unit
~~~~~~~

Each unit instantiated in ``rtu_slice`` and ``rtu`` is synthesized alone with the level's
synthesis settings, its instance's parameters and its level's clock, and its ports get half the
period (``make unit-cells``). The plan gives no figure for a unit, so each unit's plan share is the
level's plan in proportion to the unit's registers in the level netlist. Both levels are well over
their plans as a whole (1.50 and 2.24 times), so many units exceed 1.5 times their share. The
units above 1.5 times their share are these:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Cells / plan
     - Reason
   * - ``box_lane``
     - 4.35
     - Interval operands (design review R10, Number formats, section Box test). Each axis takes
       nextup of the origin and of the magnitude, and each of the twelve planes has its own
       subtract and multiply with directed rounding. The plan had one operand for each.
   * - ``list_store``, ``ray_store``
     - 102, 21
     - No function left out. Bank arbiters and 64-bit read and write multiplexers hold almost no
       registers, which a share by registers cannot cover (477 and 537 cells).
   * - ``allocator``
     - 5.71
     - Child placement in two banks that are neither the span's own nor the next span's, with the
       room and depth checks (R1, R2, Traversal, section Reservation and split).
   * - ``span_retire``
     - 2.71
     - Trims and releases in whole words at the bank's top (R1, R6, Traversal, section End of a
       span).
   * - ``list_reader``
     - 1.67
     - No function left out. Its read-ahead of list words and ray records is multiplexing more
       than storage.
   * - ``node_convert``
     - 4.58
     - No function left out. Twelve FP32 to FP16 conversions with directed rounding in one stage,
       with few registers.
   * - ``ray_convert``
     - 3.80
     - Three reciprocals by division steps over four stages and the outward rounding of origin
       and t interval (R10, Number formats). The plan listed the reciprocals but not their cost.
   * - ``csr_registers``
     - 2.48
     - A 32-bit counter for each event of each slice (Botein-RTU interface document, section
       Register map), the dropped response and update counters (R5), the enable bit (R12) and the
       serving flag with the synchronizer of its return, which holds the register file after a
       core reset until the front end has seen the flag (Resets).
   * - ``node_broadcast``
     - 2.25
     - The second spine stage is built twice, once for each half of the spine (R7, Floorplan).
   * - ``tmax_route``, ``ray_dispatch``, ``leaf_merge``
     - 2.02, 1.95, 1.85
     - No function left out. The plan underestimated the top as a whole.
   * - ``node_latency_monitor``
     - 2.11
     - Not in the plan's units. It measures every node response for ``NODE_LATENCY_MAX``, with
       two stamps a slice (R3, Pipeline and node latency).
   * - ``skid_buffer`` (``u_ray_port``)
     - 1.70
     - Not in the plan's units. The ray port's 272-bit skid buffer, which no finding names.
   * - ``csr_frontend``
     - 1.53
     - No function left out.

Clock gating removes the enable muxes of the gated banks, which keeps the span stack, the filter,
the t-max update and the node arbiter under 1.5 times their shares (1.12, 1.25, 1.08 and 1.41,
against 1.54, 1.66, 1.56 and 1.64 without the gates, clock-gating-1). The units synthesized alone
differ from the level netlists by -22 cells in the slice and +1,766 in the top. The difference
holds the level's own logic (43 and 20 registers with their multiplexers) and optimization across
unit boundaries, which the tables cannot assign to a unit.

By back-end step
~~~~~~~~~~~~~~~~

Each stage DEF is counted by class of instance name: numbered synthesis gates, registers and
clock gates by their RTL names, and the names that each repair gives its cells (``input`` and
``output`` port buffers, ``load_slew`` and ``max_length`` electrical repair, ``rebuffer`` and
``remap`` setup repair, ``hold``, clock buffers and scan input buffers). The route stage is split
by its log at the end of the repair on global routes. Resizing changes no count, so the tables do
not show it. The power recovery after routing only resizes cells and changes their threshold
flavour, so the final column counts the same cells as the routed design.

.. include:: cell_tables.rst

Added cells and their checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every class of cell that the back end adds serves a check or a function.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Check or function that needs it
   * - Port buffers
     - Sign-off's port check asks for a buffer of its own at every port that switches.
   * - Setup repair
     - Setup at SS with 38 ps of uncertainty and 5% OCV, repaired to the flow's margin of 16.6 ps
       in the slice and 47.6 ps in the top. Each margin is the floor of 15 ps plus what the ECO onto
       the late kit update lost at that level on an earlier layout (1.6 ps and 32.6 ps,
       measure-1), so that the ECO still closes. The flow's extraction reads setup 3.6 ps worse
       than sign-off's in the slice. In the top it reads 24.4 ps better (measure-2), because power
       recovery spends every path's slack down to the flow's floor, and the margin does not add
       that. Section Late kit update gives the ECO's own margins.
   * - Electrical repair
     - Slew, capacitance and fanout limits of the kit.
   * - Clock tree
     - Clock slew at the registers and skew, and the balance of the top's branches with the slices'
       own trees.
   * - Hold repair
     - Hold at FF with 10 ps of uncertainty, repaired to the flow's margin of 8.4 ps in the slice
       and 15.6 ps in the top and no further (repair-margins-1). Each margin covers the floor of
       5 ps and what the flow's extraction read better than sign-off's: 3.1 ps at an SRAM data
       input of the routed slice (integration-1), and 10.6 ps on the top's ECO, where sign-off
       picks the reference register of the input ports' budgets one corner at a time
       (top-eco-signoff-3). The top's repair on extracted wires aims 1.1 ps higher, because the new
       routes of power recovery moved held paths by 0.2 ps. In the top most hold buffers sit on
       paths from the unit's input ports, whose minimum delay of 0 ps is the unit's contract with
       the chip. The fakeram views ask 50 ps of hold at every SRAM input.
   * - Scan buffers
     - Chain links that cross the slice.

Two classes have no such reason and are kept out. The router's repair would buffer nets into and
over the hardened slices for sharper edges against switching neighbours (3,946 buffers on the top's
global routes, 710 at placement and 532 at stitching), which no limit of this specification asks
for, so the layout scripts turn that buffering off. The slice's inputs are not padded for hold
against a minimum input delay of 0 ps, because every input is launched by a top register beside the
slice. With the top's clock balanced at SS and FF, flat timing at FF of the routed unit shows no
functional input earlier than 48.9 ps after the slice's mean register clock and no scan input
earlier than 13.7 ps (slice-input-delay-2). The slice therefore assumes 45 ps and 12 ps, and flat
timing holds the boundary. This takes the routed slice's hold buffers from 1,429 to 599.

Corrected plan
~~~~~~~~~~~~~~

The first estimate of about 223,000 placed cells counted one operand a plane in the box lane and
none of the functions that the design review added, and it sized the top at 15,000 cells. A build
of the full design synthesized 43,932 cells a slice and 35,118 in the top, and its back end added
what the checks above need: 13% in the slice and 46% in the top, where hold padding on the unit's
input paths and setup repair on the spine's long wires dominate. The corrected plan is therefore
the following:

==========================  ===============  ================
Level                       First estimate   Corrected plan
==========================  ===============  ================
Slice, each                 26,000           50,000
Top                         15,000           51,500
Unit (eight slices, top)    223,000          451,500
==========================  ===============  ================

The corrected plan is 2.0 times the first estimate. The ECO onto the late kit update added 1.8% to
2.9% on earlier layouts (the two-input halves of split four-input gates and hold buffers, section
Late kit update, eco-1 and eco-2), so the placed total is held to the corrected plan with a 4%
allowance, 469,560 cells (``make check-cells``).

The build of the tables above stays well inside the plan, with 39,714 synthesized cells a slice and
33,657 in the top, to which the back end adds 9% in the slice and 42% in the top.
