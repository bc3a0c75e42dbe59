Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it and recomputing its budgets. R1 to R9 come from the first review, R10 to R14 from a
second review of the revised plan, and R15 from the top's first sign-off of static IR drop. Each
later order that changed the design was reviewed in the same way against the records of the release
before it. P1 to P5 come from the order for release 1.1's clock, hold and power recovery, Q1 to Q4
from the order for release 1.2's new outline, S1 to S5 from the order for release 1.3's spare
cells, and T1 to T5 from the order for release 1.4's metal-only fix of the t-max error bit. Every
finding held. R1 to R15, P1 to P5, Q1 to Q4, S1 to S5, T3 and T5 are fixed in the specification and
the design. The bit is now in ``rtl/``, so the metal-only design is no longer built, and T1, T2 and
T4, which concern it, are fixed at commit ed700a8, where its patches, scripts and checks run. U1
and U2 are faults of the RTL in the register crossing and in the span hand-over. U1 and the
internal-children case of U2 are fixed in the RTL, and the leaf-children case of U2 stays for the
reason given in its row. The last column names the testbench run, flow run or check that covers
each row. Flow runs are named as in their records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With child lists reserved at pop, a second span popped while the first tests puts its
       children above the first span's lists. These can then be neither trimmed nor released, and
       a span whose list never reaches its bank's top hangs the slice without an end item.
     - high
     - Spans issue back to back. Child lists are reserved after the span ahead has ended, in two
       banks other than the span's own and the next span's. A span that cannot be placed
       overflows.
     - |r1_sequence|, bank-top assertion in every run
   * - R2
     - At 31 entries two spans pop and split, then push four entries. The 33rd push is lost and a
       subtree disappears without an overflow item.
     - high
     - A span splits only when its depth at reservation plus two is at most 32. Otherwise its rays
       leave as overflow items and the sticky error bit is set.
     - |r2_deep|
   * - R3
     - A 120-ray span delays the next span's first filter result to about 119 cycles after its
       node's handshake, against 14, and the waiting node can overwrite the current one.
     - high
     - The next node is requested ``NODE_LEAD`` rays ahead. The top accepts it only when the slice's
       registered ``node_ready`` promises a start on arrival, and a second node register holds it.
     - ``NODE_LATENCY_MAX`` at most 14 in every run, |backpressure|
   * - R4
     - With a node round trip for every span, a 16-level tree reaches 8% to 17% of peak against
       80%. The node and leaf ports also need a mean span of at least 6.4 rays and at most 0.156
       leaf items a test.
     - high
     - Back-to-back spans with early node requests. The figure is tied to a stated workload and
       derived from a per-span cost model.
     - |workload| (box tests per 1,000 cycles at least 6,400)
   * - R5
     - A core reset while the node cache owes responses lets a late response answer a new request,
       and stale t-max updates shrink new rays' t-max.
     - medium
     - Responses echo their node address and are dropped and counted on a mismatch. A t-max
       update applies only when generation and tag match.
     - |reset_core|, |tmax|
   * - R6
     - The 256x64 macro has no write mask. A list trimmed to three indices shares word 0 with the
       next list, whose first write destroys them.
     - medium
     - Lists are allocated, trimmed and released in whole words, and the stack holds word
       addresses.
     - |r6_short|, bank-top assertion
   * - R7
     - In a 35 um spine about 958 wires meet about 957 usable tracks at the cut between the third
       and fourth columns, before straps and pin access.
     - medium
     - A 50 um spine, and leaf work and node requests merged in each column before the spine,
       leaving about 760 wires at the busiest cut.
     - global route of the placed top without overflow
   * - R8
     - The macros draw about 2 W/mm2 over the slice and 7.5 W/mm2 over the macro columns, and the
       top's drop comes to 1.6% to 2.0% against a 2% share.
     - medium
     - The 3% budget is split 0.8% for the slice and 2.2% for the top, with bumps over the
       macro-column pairs at most 40 um apart on each rail.
     - sign-off's ir check at both levels
   * - R9
     - The macro columns are 127.2 um tall, but the planned outline was a 126.5 um square.
     - medium
     - The slice is sized from the first synthesis's cell area at 56%, about 130 um square as
       planned.
     - floorplan check script
   * - R10
     - A ray from (1000.4, 0, 0) along (1, 1, 1) with t from 0 to 0.75 enters the box x 1001 to
       1002, y and z -10 to 10, at t = 0.6. With the origin stored as 1000.0 the lane computes
       t-near 1.0 and misses.
     - high
     - The stored origin and inverse direction stand for intervals one FP16 step wide, and the
       lane takes the end that lowers t-near or raises t-far, with directed rounding throughout.
     - |numeric|
   * - R11
     - The overlapped span order holds two stack entries a level and fills the 32-entry stack at
       level 16, where plain depth-first order reaches level 30. Retracing the overflowed rays
       overflows again.
     - medium
     - From a depth of 16 on, the next span is chosen after the testing span's pushes. Every node
       down to level 22 splits, and the waits are in the throughput model.
     - |deep_order|, |r2_deep|
   * - R12
     - After a core reset alone, an old t-max update matches a new ray because generation and tag
       restart from the same values, and an old root response passes the address check once the
       tree has been rebuilt.
     - medium
     - An enable bit, cleared by the core reset, refuses rays and discards responses and updates
       until the host sets it after the node cache and the primitive tester have drained.
     - |reset_core|
   * - R13
     - The reset synchronizer's output asserts asynchronously into the logic of flops with a
       synchronous reset, so a port output can go metastable toward a partner that is not in
       reset.
     - medium
     - Two ordinary flops follow each reset synchronizer, so assertion is synchronous too. Their
       cycles are counted in the minimum reset lengths. The port readies, valids and ``csr_ack``
       are gated by the pipelined reset, never by the synchronizer's output.
     - The reset fan-out check on the synthesized top (``make check-reset-paths``, which fails on
       a planted gate), |reset_core|, |reset_reg|, |reset_both|, sign-off's crossing check
   * - R14
     - A one-ray span S follows a span R. Popping when S's last ray enters the lane takes an older
       entry O before R's children are pushed, so S's child lists can land above O's list and O
       is released below its bank's top.
     - high
     - The next span is popped at the later of the testing span's last ray entering the lane and
       the cycle after its reservation.
     - |deep_order|, bank-top assertion
   * - R15
     - The bumps over the macro columns leave the spine's own logic 45 to 60 um from the nearest
       VDD bump, so the top's drop, with the slices' current counted, is 2.33% (16.3 mV at a
       clock buffer in the spine's west) against its 2.2% share.
     - medium
     - A row of bumps runs along the middle of the spine between the columns at the columns'
       pitch, alternating VDD and VSS, which brings the worst drop to 1.90%.
     - Sign-off's static IR drop check on the routed top
   * - P1
     - Halving the unit's 28,837 hold buffers needs 14,418 fewer, but 21,328 of them sit in the
       slices against the slice's own constraints, which no change at the top reaches. Downsizing
       and clock gating remove no cell, so a 5% cut of cells fails too.
     - high
     - Hold buffers are counted by endpoint class, and each class is fixed at its cause: clock
       balance, chain order, hold repair to its margin and no further, and re-derived slice input
       delays. The targets are 30% fewer hold buffers and 3% fewer cells.
     - ``checks/hold_buffers.tcl`` with the classes of ``checks/hold_classes.tcl``, measure-1 to
       measure-4, repair-margins-1
   * - P2
     - The routed top put the slices 9 to 12 ps before the top's registers at SS and 8 to 10.5 ps
       after them at FF, because the trunk is mostly wire and the trees mostly cells. A delay cell
       at the split moves both corners the same way, in steps of about 23 ps at SS.
     - high
     - A trunk repeated every 40 um narrowed the swing only from 20 to 16 ps and was dropped.
       The top's registers and gates hang on the H's column nodes through trees of LVT buffers,
       and trim buffers balance each column against its slices at SS and FF.
     - top-cts-2, top-cts-3, clock arrivals at SS and FF in measure-4 (frozen design, see Q2 for
       the ECO)
   * - P3
     - Downsizing lands on the cells that the late kit update bans (BUFx2, AOI22x1), and the ECO
       resizes them back. With release 1.0's ECO losses (11.1 ps flat, 32.6 ps at the top), a
       frozen design recovered to +15 ps ends near +4 ps after the ECO.
     - high
     - Power recovery and every new repair leave out the banned cells in every flavour. The
       targets apply to the ECO design, and each level's frozen setup margin covers its measured
       ECO loss.
     - recover-1, eco-2, eco-3
   * - P4
     - The flow read the slice 1.4 ps better than sign-off, the top 6 ps worse and the ECOs 7 to
       9 ps worse. A margin relieved by 9 ps everywhere fails the slice, and a hold margin set from
       a 0.4 ps difference leaves sign-off hold near +1 ps.
     - medium
     - Each repair margin is its floor plus the amount by which the flow reads better than
       sign-off, per level and kit. The two extractions also differ net by net, so the top ECO's
       second round repairs on sign-off's own parasitics.
     - ``checks/slack_difference.py``, repair-margins-1, eco-3, signoff-make-4
   * - P5
     - Sign-off adds the SRAMs' fixed estimates to their Liberty power, so 50.27 mW of the slice's
       61.42 mW is macro power. Taking off only the fixed 32 mW booked about 18 mW a slice of SRAM
       power as logic.
     - medium
     - Cell power is sign-off's ``power_mw`` less ``macro_power_mw`` at each level, split into
       clock, sequential and combinational power. At the top the slices' copies are taken out of
       the macro power.
     - ``checks/power_figures.py``, measure-4
   * - Q1
     - The busiest cut of release 1.1 (1,081 nets) asks for a 44.8 um spine at the global route's
       75% capacity. The 822 west-edge pins of ray input, node request and node response need at
       least 45.1 um at release 1.0's M4 and M6 pin pitch, and the floorplan check's spine window
       starts at 45 um.
     - high
     - The spine is the larger of the cut's need and the west pins' need, and the check's spine
       window follows the specification. The routing tries then kept release 1.1's 50.22 um,
       because narrower spines went a track over at the north slices' pin edge.
     - measure-5, outline-1, the spine window of ``flow/check_floorplan.py``
   * - Q2
     - After the ECO six slices at SS and four at FF lie 5.3 to 6.9 ps after their top registers.
       The trunk and the H feed both sides alike, so the offset arises below the column nodes,
       between the slice's tree and the top tap's branch with its trim buffers.
     - high
     - The ECO traces that branch and trims it again on sign-off's parasitics, with the trunk
       cells below the split, the trim buffers and the taps, and with outline, macros and pins
       unchanged.
     - eco-clock-1, clock arrivals of the ECO at SS and FF
   * - Q3
     - With the 5.4 um M7 pitch, about one slice width in four leaves no M7 strap offset clear of
       all eight slice edges. A strap on a slice edge loses its M6-to-M7 vias.
     - high
     - The slice is sized by the floorplan check's own utilization, to a width for which the
       offset search finds a positive clearance. The top's grid script stops with an error when
       it finds none.
     - the offset search of ``flow/top/pdn.tcl``, which ``make check-pdn-bad`` stops at 2,536
       sites, and sign-off's ir check on the top
   * - Q4
     - With gaps of two M4 pitches between its banks, a macro column is 127.49 um tall and ends
       at y 127.78 um, not 127.2 um. At about 509 rows that leaves about 32 rows above it.
     - low
     - The release 1.2 order takes the true height, and the slice's placement must show that the
       lane and the node input register fit in the strip above the columns.
     - outline-1 (slice placement)
   * - S1
     - The flow's own sweeps delete spare cells. The clock tree stage removes every buffer whose
       output drives nothing, directly, so dont_touch does not protect it. The top's stitch removes
       idle buffers and tie cells, both stitchers take every scan flop, a flop with a tied clock
       stops the top's stitch, and the tap assignment stops on a clock gate with an open output.
     - high
     - Spares and their tie cells take the prefix ``spare_``, which every sweep, both stitchers,
       the chain reorder and the tap assignment skip. The combinational spares and the tie cells
       are dont_touch, the flops and clock gates are not, and every spare is fixed in place.
     - spares-1, ``make check-spares`` on both levels, frozen and ECO, and ``make
       check-spares-bad`` (a spare buffer lost at the tree stage)
   * - S2
     - The register file, its sticky error bits and its 48 gated counters run on ``clk``. Only the
       register front end (131 flops) runs on ``reg_clk``, so a ``reg_clk`` spare used in the
       register file would be an unsynchronized crossing.
     - high
     - The register file's spares are ``clk`` flops and a ``clk`` clock gate. ``reg_clk`` spares
       stand in the front end's fence only, and the spare check measures each flop kind against
       the registers of its own clock, traced from the clock ports.
     - the clock rule of ``checks/spare_cells.py`` (``make check-spares``)
   * - S3
     - A spare flop on the clock tree costs up to about 1.5 uW at TT (clock-gating-1), so a
       thousand clocked spares would take more than the power target leaves.
     - medium
     - Spare flops and clock gates have every input tied, clock included, and cost leakage alone.
       The specification gives the rule by which a later change joins one to its clock's tree.
     - the tied rule of ``checks/spare_cells.py``, power-trace-1 and the unit power figures
   * - S4
     - A register behind ``csr_ack`` would change the RTL and the acknowledge timing that the
       interface description fixes, so the view's offset at ``csr_ack`` must be mended in the layout.
     - high
     - The offset came from the ``reg_clk`` port wire, 141 um to a root that legalization had
       moved out of the front end's fence. The root and the register port's buffers now stand at
       their pins, and the RTL is unchanged.
     - unit-view-1, ``make check-unit-liberty``
   * - S5
     - A distance rule that counts flops against every standard cell would put spare flops in the
       margin rows, which hold repeaters and port cells but no registers, about 164 um from the
       spine's clock taps.
     - medium
     - Flops and clock gates are measured against the registers of their own clock only, and the
       margin rows take gates, inverters and buffers alone.
     - the plan's margin rows and the distance rule of ``checks/spare_cells.py``
   * - T1
     - If ``rtl/`` took the new bit while the base synthesis stayed at release 1.3, ``make
       eco-synth`` would prove the base netlist against the new RTL and fail, so ``make eco`` and
       CI's equivalence step would stop. The flow also reads sign-off's parasitics through the
       base configurations, so re-aiming them at the fixed layout would move the base's clock trim.
     - high
     - The bit is in ``rtl/``, and both levels and the ECO are laid out anew from it, so the base
       synthesis and the RTL agree. At commit ed700a8, ``rtl/``, the flow and the four base
       configurations stay at release 1.3, the RTL and testbench changes are patches in
       ``eco/fix/`` that make applies to copies, and the fixed design has its own configuration
       with the same limits and a ``[frozen]`` table.
     - ``make check-base-identity``, sign-off of ``rtu_eco_fix``, both at commit ed700a8
   * - T2
     - The hand-off and the project's checks read ``build/top`` and ``build/eco/top``. A fix that
       writes its own folder would leave them passing on release 1.3's layouts, and a note that
       the top's views are unchanged would be wrong, because its GDS, DEF, netlist, SPEF and
       Liberty are reissued.
     - high
     - At commit ed700a8 the fix writes ``build/eco_fix/top`` with its own GDS stamp, the hand-off
       writes a third set for it, and every own check runs on it as well as on the base designs.
       The present hand-off writes the frozen and ECO sets from ``build/top`` and
       ``build/eco/top``, whose RTL holds the bit.
     - ``make handoff``, ``make check-unit-liberty`` and the own checks of ``make signoff``, at
       commit ed700a8 and on the present layouts
   * - T3
     - At 26 of 30 each level has four survivors. Top 23 and 98 write an entry that nobody reads
       before its next write, so no port shows them. Sign-off takes at most twelve bench runs,
       and the design file already lists twelve, so a new run fails the design check.
     - medium
     - Every survivor is listed with its trace. Slice 5, slice 23 and top 97 get tests inside
       existing runs, and top 23 and 98 are traced. The bench time is recorded before and after.
     - sign-off's mutants and bench checks, mutants-3
   * - T4
     - The base's byte identity had no record: signoff-make-6 compared the final DEF files with
       the integration build but kept no hash and compared no GDS.
     - medium
     - The hashes of release 1.3's final DEF and GDS at both levels, frozen and ECO, are recorded
       from a build of e6e5fe0, and ``make signoff`` at commit ed700a8 compares the base against
       the record. The present layouts are built from ``rtl/`` with the bit and are not compared.
     - ``make check-base-identity``, base-identity-1, at commit ed700a8
   * - T5
     - The interface gave neither the edge on which a dropped update is counted nor the core edge
       on which a register write takes effect. A drop passes three registers before the count,
       so a sweep of the update against the clear shows a boundary of the same shape whichever
       wins, and a mutant on the priority would survive.
     - medium
     - The rule is stated on the counting edge, the interface gives both edges in the manner of
       its t-max update timing, and the test sweeps across the boundary that they give, with
       expected values resting only on certain drops.
     - |tmax| and |csr| runs, sign-off's mutants on ``rtl/``
   * - U1
     - The core performs a register read, and a core reset of the minimum length follows just
       after it. The front end still holds its request level when the register file serves again,
       so the read gives a second ``csr_ack``, or the next read takes the old acknowledge and
       returns the previous read's data.
     - high
     - The front end holds its request level only until it takes the core's acknowledge. After a
       core reset the register file serves again only once its serving flag has made a round trip
       through the front end, in place of a fixed wait of 16 ``clk`` cycles, so an acknowledged
       access is never made again at any ``reg_clk`` period longer than five ``clk`` periods.
     - |reset_core| (a register read cut by a core reset, with ``reg_clk`` at 10 ns and at a
       slower period)
   * - U2
     - With spans issued back to back, a long shallow span of c rays holds the lane for more than
       the c + 1 cycles of the throughput model: c + 3 when its node has internal children,
       c + 3 or c + 2 when its list ends in a word of one or two indices, and c + 7 when its node
       has two leaf children.
     - medium
     - ``node_ready`` promises a start from t + 6, the top's shortest path from ``node_ready`` to
       ``bcast_``, and may rise while the next span's first index waits in the reader's word
       buffer, or in the list word on its way there, with one index ahead of it still to be read.
       The reader fetches a word also in the cycle that the front word is used up. Lane reads go
       before t-max reads until that record is read. The leaf queue keeps one entry a ray, and a
       ray with two items keeps its second item, which is child 1's for the whole span, in one of
       two pair registers that the span takes with its first ray, so the hand-over needs 14 of the
       16 entries in the worst case.
     - |span_spacing| on two cases (every count modulo 8 behind internal children, and leaf
       children)

.. testbench run names

.. |workload| replace:: ``workload``
.. |backpressure| replace:: ``backpressure``
.. |r1_sequence| replace:: ``r1_sequence``
.. |r2_deep| replace:: ``r2_deep``
.. |r6_short| replace:: ``r6_short``
.. |numeric| replace:: ``numeric``
.. |deep_order| replace:: ``deep_order``
.. |tmax| replace:: ``tmax``
.. |csr| replace:: ``csr``
.. |reset_core| replace:: ``reset_core``
.. |reset_reg| replace:: ``reset_reg``
.. |reset_both| replace:: ``reset_both``
.. |span_spacing| replace:: ``span_spacing``
