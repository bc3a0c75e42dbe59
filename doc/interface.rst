Botein-RTU interface
====================

You drive Botein-RTU through five valid/ready ports on the core clock and one four-phase
register port on its own clock. Rays go in on the west edge, and the unit asks the node cache
for nodes on the same edge. Leaf work leaves on the east edge toward the primitive tester, which
can send smaller t-max values back. You program and observe the unit through the register port
on the south edge. The design behind the ports is in the Botein-RTU specification.

Ports
-----

An input arrives at its pin up to the external delay after the clock edge, and an output must be
valid at its pin the external delay before the next edge. Minimum delays are 0. Scan ports have
no external budget of their own and get half the clock period of the mode.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 11 9 14 26

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - External delay
     - Purpose
   * - ``clk``
     - in
     - 1
     -
     - north
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     -
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     -
     - register clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     -
     - register reset, active low
   * - ``ray_in_valid``
     - in
     - 1
     - clk
     - west
     - 680 ps
     - ray input
   * - ``ray_in_ready``
     - out
     - 1
     - clk
     - west
     - 680 ps
     -
   * - ``ray_in_data``
     - in
     - 256
     - clk
     - west
     - 680 ps
     -
   * - ``ray_in_tag``
     - in
     - 16
     - clk
     - west
     - 680 ps
     -
   * - ``node_req_valid``
     - out
     - 1
     - clk
     - west
     - 560 ps
     - node request
   * - ``node_req_ready``
     - in
     - 1
     - clk
     - west
     - 560 ps
     -
   * - ``node_req_addr``
     - out
     - 32
     - clk
     - west
     - 560 ps
     -
   * - ``node_rsp_valid``
     - in
     - 1
     - clk
     - west
     - 500 ps
     - node response
   * - ``node_rsp_ready``
     - out
     - 1
     - clk
     - west
     - 500 ps
     -
   * - ``node_rsp_data``
     - in
     - 512
     - clk
     - west
     - 500 ps
     -
   * - ``leaf_valid``
     - out
     - 1
     - clk
     - east
     - 500 ps
     - leaf work
   * - ``leaf_ready``
     - in
     - 1
     - clk
     - east
     - 500 ps
     -
   * - ``leaf_data``
     - out
     - 64
     - clk
     - east
     - 500 ps
     -
   * - ``tmax_valid``
     - in
     - 1
     - clk
     - east
     - 560 ps
     - t-max update
   * - ``tmax_ready``
     - out
     - 1
     - clk
     - east
     - 560 ps
     -
   * - ``tmax_data``
     - in
     - 64
     - clk
     - east
     - 560 ps
     -
   * - ``csr_req``
     - in
     - 1
     - reg_clk
     - south
     - 4 ns
     - register port
   * - ``csr_ack``
     - out
     - 1
     - reg_clk
     - south
     - 4 ns
     -
   * - ``csr_write``
     - in
     - 1
     - reg_clk
     - south
     - 4 ns
     -
   * - ``csr_addr``
     - in
     - 12
     - reg_clk
     - south
     - 4 ns
     -
   * - ``csr_wdata``
     - in
     - 32
     - reg_clk
     - south
     - 4 ns
     -
   * - ``csr_rdata``
     - out
     - 32
     - reg_clk
     - south
     - 4 ns
     -
   * - ``scan_en``
     - in
     - 1
     - clk
     - north
     - half period
     - scan shift enable
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - clk
     - north
     - half period
     - one bit a chain, every chain but 25
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - clk
     - north
     - half period
     - every chain but 25
   * - ``scan_in[25]``
     - in
     - 1
     - reg_clk
     - north
     - half period
     - register clock chain
   * - ``scan_out[25]``
     - out
     - 1
     - reg_clk
     - north
     - half period
     - register clock chain

``SCAN_CHAINS`` in ``rtu_pkg`` is the top's chains plus eight times the slice's. In func mode
``scan_en`` must be 0.

Word layouts
------------

Fields are listed from bit 0 up. All floating-point fields of the ports are IEEE binary32.

.. list-table:: ``ray_in_data`` (256)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0], [63:32], [95:64]
     - origin x, y, z
   * - [127:96], [159:128], [191:160]
     - direction x, y, z (need not be normalized)
   * - [223:192]
     - t-min
   * - [255:224]
     - t-max

The ray's tag goes separately on ``ray_in_tag``. The origin must lie in -65504 <= o < 65504 on
each axis and no field may be NaN. Direction, t-min and t-max may be infinite.

.. list-table:: ``node_rsp_data`` (512)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [191:0]
     - child 0 box: minimum x, y, z, then maximum x, y, z, 32 bits each
   * - [383:192]
     - child 1 box, in the same order
   * - [415:384]
     - child 0 reference
   * - [447:416]
     - child 1 reference
   * - [479:448]
     - reserved, ignored
   * - [511:480]
     - node address of the request that this response answers (echo)

A child reference with bit 31 set is a leaf, and bits 30:0 are then a leaf reference that the
unit passes on unchanged. With bit 31 clear, bits 30:0 are the child's node address. An empty
child may have a box with minimum +inf and maximum -inf.

.. list-table:: ``node_req_addr`` (32)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [30:0]
     - node address
   * - [31]
     - 0

.. list-table:: ``leaf_data`` (64)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [30:0]
     - reference
   * - [46:31]
     - ray tag
   * - [61:47]
     - ray handle
   * - [63:62]
     - kind: 0 leaf, 1 end, 2 overflow (3 is never sent)

.. list-table:: ``tmax_data`` (64)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - new t-max
   * - [46:32]
     - ray handle
   * - [62:47]
     - ray tag
   * - [63]
     - reserved, ignored

.. list-table:: Ray handle (15), within its field
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - slot, the ray's position in its batch
   * - [11:8]
     - batch generation
   * - [14:12]
     - slice

The three kinds of leaf item are filled as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 42

   * - Kind
     - Reference
     - Tag
     - Handle
   * - leaf
     - bits 30:0 of the leaf child's reference
     - the ray's tag
     - the ray's handle
   * - overflow
     - node address of the span whose children could not be placed
     - the ray's tag
     - the ray's handle
   * - end
     - ray count of the batch (1 to 256) in bits 8:0, other bits 0
     - 0
     - slot 0, generation and slice of the batch

An overflow item means that the ray's traversal below that node was abandoned because the stack
or the list space was full. Its other leaf items are correct, and you must trace the ray again
to find the leaves below that node.

Handshakes
----------

Valid/ready ports
~~~~~~~~~~~~~~~~~

A transfer takes place on a rising ``clk`` edge at which valid and ready are both high. Once the
sender raises valid, it must keep valid high and the data unchanged until the transfer. The unit
keeps this rule on its outputs, except that a reset withdraws them as described under Resets at
the ports. The receiver may raise and lower ready at any time.

- Ray input. A ray is accepted only while ``CONTROL.enable`` is 1. A ray reaches a slice only
  while a batch is open or a slice can take one, and until then the port buffer and the
  conversion pipeline keep taking rays until they are full, so ``ray_in_ready`` can stay high
  for a few rays while no slice is free. Rays go to one slice in batches, slot 0 first. A batch closes after 256 rays or
  when ``BATCH_TIMEOUT`` core cycles pass without a ray (a value of 0 acts as 1), and the next
  ray opens a batch on the lowest-numbered slice that is free. Tags should be unique among the
  rays in flight, because t-max updates are matched by tag. A ray is in flight until you have
  taken its batch's end item and sent every t-max update for it.
- Node request. Each slice has at most one request outstanding, so at most eight are outstanding
  for the unit. The node cache must answer in request order, one response a request, after any
  latency.
- Node response. The unit may hold ``node_rsp_ready`` low for as long as the slice that the
  oldest request belongs to cannot start the node on arrival.
- Leaf work. You may hold ``leaf_ready`` low for any time. Traversal then stops within a few
  cycles and no item is lost.
- T-max update. Send an update only for a ray whose handle you took from one of its leaf items.
  ``tmax_ready`` can stay low for the length of a span while the lane reads the ray's bank.
  When the new t-max takes effect is given under T-max update timing below. Updates for a batch
  apply until its end item leaves the slice, which can be before you take it from the leaf port,
  so an update sent before you take the end item may also be dropped and counted.

T-max update timing
~~~~~~~~~~~~~~~~~~~

An update changes the ray's record in its slice, and each box test uses the t-max that the
record holds when the lane reads it for that test. The lane reads a record once for every box
test of the ray. Edges here are rising ``clk`` edges counted from edge A, the handshake of the
update at the port. For an update that meets no other update in its slice:

- The slice reads the record on edge A + 4 and writes the smaller t-max on edge A + 7. A lane
  read granted on edge A + 7 or later returns the new t-max, and one granted on edge A + 5 or
  earlier returns the old one. No lane read is granted on edges A + 4 and A + 6.
- The read on edge A + 4 waits one edge for every lane read that goes first, and the later
  edges move with it. A lane read goes first while fewer than two read records wait for the
  lane, and while the slice holds ``node_ready`` high for a node whose first record is not yet
  read. The wait therefore lasts at most as long as the span in the lane.
- An update that arrives while the slice still handles an earlier one reads its record on edge
  A + 4 or four edges after the earlier one's read, whichever is later, and its later edges move
  with it.

The lane reads the records of a span in list order, one an edge, and keeps at most six read
records ahead of the lane. An update therefore takes effect from one box test of the ray on.
Every test read before the write uses the old t-max and every later test the new one, and
leaf items already sent are not withdrawn.

A slice whose lane waits idle for a node has already read the first six records of that
node's span. If that span has fewer than six rays and the span after it is already chosen (the
shallow case in the specification, section Traversal), the rest of the six are the first
records of that next span. If the response is accepted on edge R, the record at list position 6
(counting from 0) is read on edge R + 5 and each later position on the next edge that an update
leaves free, as long as the lane takes a ray every cycle. The lane also pauses while the
16-entry leaf queue lacks an entry for each ray in the lane that may put a leaf or overflow
item, or, at a span's first ray, while both pair registers are taken (specification, section
Slice units). The first
list position whose test uses the new t-max is then as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Update handshake
     - First list position with the new t-max
   * - A < R
     - 6
   * - A = R
     - 7
   * - A > R
     - A - R + 6

Positions 0 to 5 use the old t-max when the update's handshake comes after their records were
read.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request/acknowledge handshake on ``reg_clk``:

1. You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and, for a write, ``csr_wdata``, and
   hold them until ``csr_ack`` rises.
2. The unit performs the access in the core domain and raises ``csr_ack``. For a read,
   ``csr_rdata`` is valid from that edge until the next access acknowledges.
3. You lower ``csr_req``.
4. The unit lowers ``csr_ack`` once the core domain has lowered its own acknowledge. You may
   raise ``csr_req`` again in the next cycle.

``csr_ack`` never rises while ``csr_req`` is low, and once it has risen it stays high until you
lower ``csr_req``. An access takes a few ``reg_clk`` cycles, because the request and the
acknowledge each cross between the clocks through a two-flop synchronizer.

Register timing
~~~~~~~~~~~~~~~

A register access is made on one rising ``clk`` edge W. A write takes effect on edge W, and a
read returns the register's value from before it. If ``csr_ack`` rises on ``reg_clk`` edge K,
W is the fourth ``clk`` edge after ``reg_clk`` edge K - 3. A ``clk`` edge that falls within the
synchronizer's setup and hold window of edge K - 3 may or may not see the request, and W can then
be the fifth edge. An access that a core reset cut is made again at the earliest on the fourth
``clk`` edge after the fourth ``reg_clk`` edge that follows ``clk`` edge 5 after ``rst_n`` rises.
``reg_clk`` may have any period longer than five ``clk`` periods, in any phase to ``clk``, and
these edges hold for every such period.

Edges of counted events are given from edge A, the handshake of a t-max update at the port. An
update that is dropped because its handle names no batch in traversal (an idle slice, another
generation, a slot beyond the batch, or a batch that has ended) is counted on edge A + 7. An update that is dropped on
its tag is counted on edge A + 9, after the record read of edge A + 4, and both move with the
waits given under T-max update timing. To place an update against a write on edge W, you send an
update of the first kind with its handshake on edge W - 7 + n, and it is counted n edges after
the write.

Register map
------------

``csr_addr`` is a byte address and every access is a whole 32-bit word. An address whose low two
bits are not 0, or that the table does not list, is unmapped. A read of an unmapped address or
of an unused bit returns 0. Writes to read-only or unmapped addresses are ignored. Every register
holds its reset value after a core reset. A register reset leaves them all unchanged.

.. list-table::
   :header-rows: 1
   :widths: 13 22 8 12 45

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - [0] enable. See Resets at the ports.
   * - 0x004
     - ``ROOT_NODE``
     - RW
     - 0
     - [30:0] node address of the root
   * - 0x008
     - ``BATCH_TIMEOUT``
     - RW
     - 64
     - [15:0] core cycles without a ray after which an open batch closes
   * - 0x00C
     - ``NODE_LEAD``
     - RW
     - 16
     - [7:0] rays left in the testing span when the next span's node is requested
   * - 0x010
     - ``ERROR_STATUS``
     - RW1C
     - 0
     - [0] overflow, set when any slice sends an overflow item. [1] dropped node response.
       [2] t-max update dropped. Every bit is sticky. Writing 1 clears a bit, and an event in
       the same cycle wins over the clear.
   * - 0x014
     - ``DROPPED_RESPONSES``
     - RO
     - 0
     - node responses dropped because they matched no outstanding request
   * - 0x018
     - ``DROPPED_TMAX``
     - RO
     - 0
     - t-max updates dropped by the slices because they matched no ray
   * - 0x01C
     - ``NODE_LATENCY_MAX``
     - RO
     - 0
     - largest node latency since the core reset, in ``clk`` edges as the specification counts
       them (section Pipeline and node latency)
   * - 0x100 + 0x20 s
     - ``SLICE_RAYS``
     - RO
     - 0
     - rays loaded into slice s
   * - 0x104 + 0x20 s
     - ``SLICE_BOX_TESTS``
     - RO
     - 0
     - box tests of slice s, one a ray of each span
   * - 0x108 + 0x20 s
     - ``SLICE_SPANS``
     - RO
     - 0
     - spans started by slice s
   * - 0x10C + 0x20 s
     - ``SLICE_LEAF_ITEMS``
     - RO
     - 0
     - items of kind leaf sent by slice s
   * - 0x110 + 0x20 s
     - ``SLICE_OVERFLOW``
     - RO
     - 0
     - items of kind overflow sent by slice s
   * - 0x114 + 0x20 s
     - ``SLICE_BATCHES``
     - RO
     - 0
     - end items sent by slice s

Slices are numbered s = 0 to 7. Every counter is 32 bits wide and wraps. A span that could not
be split leaves the overflow bit alone when none of its rays hits an internal child, because no
ray is then abandoned.

``ERROR_STATUS[2]`` is set on the edge on which ``DROPPED_TMAX`` counts one or more dropped
updates. While enable is 0 no update is counted, so the bit keeps its value. A dropped update
means that a handle from the host named no ray in traversal (a stale generation, slot or tag, or
an update sent after its batch ended). A driver that polls ``ERROR_STATUS`` once a frame can
therefore read ``DROPPED_TMAX`` only when the bit is set.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. The table counts rising edges
of the port's clock after the reset input falls or rises. Because the reset asserts through two
ordinary flops behind its synchronizer, every output changes only on a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Ports
   * - ``rst_n`` falls, by edge 3
     - ``ray_in_ready``, ``node_rsp_ready``, ``tmax_ready``, ``node_req_valid`` and ``leaf_valid``
       are low and stay low until the core leaves reset.
   * - ``rst_n`` falls
     - ``csr_ack`` keeps to the handshake and is not withdrawn. Section Ordering and collisions
       gives what happens to the access.
   * - ``rst_n`` rises, from edge 5
     - ``node_rsp_ready`` and ``tmax_ready`` may rise. ``ray_in_ready`` stays low until you set
       ``CONTROL.enable``.
   * - ``reg_rst_n`` falls, by ``reg_clk`` edge 3
     - ``csr_ack`` is low and stays low until the register domain leaves reset.
   * - ``reg_rst_n`` rises, from ``reg_clk`` edge 5
     - A ``csr_req`` that is high starts an access.

A transfer in the first two cycles after ``rst_n`` falls may still be accepted, and is then lost
with the rest of the core's state. An item that the unit offers when its reset asserts is
withdrawn and lost. Hold each reset low for at least its minimum length, given in the
specification (section Resets).

After a core reset ``CONTROL.enable`` is 0. While it is 0 and the core is out of reset, the unit
refuses rays, accepts every node response and every t-max update and drops them without counting
them, and forgets every outstanding node request. The specification (section Resets) says when
you may set and clear it.

Ordering and collisions
-----------------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Leaf items of one slice
     - Sent in traversal order: spans in the order the slice handles them, the rays of a span in
       list order, and for one ray the item of child 0 before that of child 1. The end item
       follows the batch's last leaf or overflow item.
   * - Leaf items of two slices
     - The order between slices is free. Each column merges its two slices and the four columns
       share the port round robin, so no slice is starved. With all eight offering items, each
       gets one item in every eight once the up to ten items held in the merges have left.
   * - Node requests of several slices
     - Round robin between the two slices of a column, then among the four columns. With all
       eight requesting, each gets one grant in every eight.
   * - Node response that matches no request
     - With enable 1, a response whose echo differs from the oldest outstanding request's address,
       or that arrives with none outstanding, is accepted, dropped and counted in
       ``DROPPED_RESPONSES``, and sets ``ERROR_STATUS[1]``. The oldest request stays outstanding.
       With enable 0, every response is dropped and nothing is counted.
   * - T-max update and a lane read of the same ray
     - The lane uses the old t-max for a read before the update's write and the new one after
       it, as T-max update timing gives. Both are at or above the exact new value, so the test
       stays conservative, and leaf items already sent are not withdrawn.
   * - Two t-max updates to one ray
     - Applied in arrival order. The record keeps the minimum, so the result does not depend on
       the order.
   * - T-max update and a batch load on one ray bank
     - Cannot meet on a ray. An update matches only a ray of the batch in traversal, so updates
       that arrive while a slice is idle or loading are dropped and counted in ``DROPPED_TMAX``.
       A ray bank grants one access a cycle in the order batch load, lane read, t-max read, t-max
       write.
   * - T-max update that matches no ray
     - Dropped and counted in ``DROPPED_TMAX`` unless enable is 0. It matches only when the
       handle's slice, generation and slot name a ray of that slice's batch in traversal and the
       tag equals that ray's tag. It also sets ``ERROR_STATUS[2]``.
   * - Dropped t-max update and a write of 1 to ``ERROR_STATUS[2]``
     - An update counted on the write's edge W or later leaves the bit set, and one counted on
       edge W - 1 or earlier is cleared. Register timing gives both edges.
   * - Register write to a field in use
     - Takes effect at the field's next use: ``ROOT_NODE`` at the next batch close,
       ``NODE_LEAD`` at the next node-request decision and ``BATCH_TIMEOUT`` from the next idle
       cycle on, against the idle count already running.
   * - Register access during a register reset
     - Not acknowledged. An access in progress when ``reg_rst_n`` falls may or may not have been
       performed, and ``csr_rdata`` returns to 0.
   * - Register access during a core reset
     - Not performed while the core is in reset, nor before the earliest edge that Register
       timing gives. An access whose ``csr_ack`` has risen is complete and is never made again.
       An access in progress when the reset asserts gets exactly one ``csr_ack`` while you keep
       ``csr_req`` high. If the core made it before the reset and the front end had already
       sampled the core's acknowledge, that ``csr_ack`` can rise after ``rst_n`` rises and the
       access is not made again. Otherwise the access is made again once after the reset. Every
       rising ``csr_ack`` completes exactly the access that you requested, and its read data is
       that register's value from before or after the reset. A write in progress when the reset
       asserts may have been made before it and undone by it, whenever its ``csr_ack`` rises, so
       write it again after a core reset if it must hold.
