ECO design function
===================

eco-fix-function-1 adds ``ERROR_STATUS[2]`` (t-max update dropped) to the ECO design of release
1.4 as two patches, ``eco/fix/rtl.patch`` and ``eco/fix/bench.patch``, which ``make eco-fix-rtl``
and ``make eco-fix-bench`` apply to copies of ``rtl/`` and ``tb/`` in ``build/eco_fix``. The RTL
patch widens ``error_status`` in ``csr_registers`` to three bits. Bit 2 is set from the registered
``tmax_drop_count``, on the edge on which ``dropped_tmax`` adds it, and cleared by the existing
``write_error`` decode with ``access_wdata[2]``, with the event winning over the clear. It reads at
index 4 and is cleared by the core reset only. ``rtl/`` itself is release 1.3's.

Edges
-----

The edges in the interface document (section Register timing) were derived from the RTL and then
timed in a throwaway build of the first version of the patched bench with monitors on
``dut.u_csr_registers``, which is not kept. A dropped update is counted on edge A + 7 from its handshake A when its handle names no
batch in traversal. It passes seven registers, loaded on edges A to A + 6: two skid buffers in
``tmax_route``, the column buffer, the slice's update register, its drop flag, the register
file's event register and ``tmax_drop_count``. A write takes
effect on the fourth ``clk`` edge after ``reg_clk`` edge K - 3, where ``csr_ack`` rises on edge K.
On every step of the tmax run's sweep the monitors matched the bench's edges, for example:

.. code-block:: text

   PROBE drop counted on edge 13587, bench handshake 13580 + 7 = 13587
   PROBE error write on edge 13583
   PROBE csr_ack rose at 17005.000 ns
   PROBE bench write_edge 13583

An update dropped on its tag is counted on edge A + 9, two edges after a drop of the first kind,
because the slice reads the record first. A simulation of ``tmax_update`` alone showed the drop
flag two edges later for a tag mismatch than for a stale generation. The testbench has no
isolated tag drop, so this edge was not timed at the ports.

Patched bench on release 1.3's RTL
----------------------------------

``make eco-fix-bench-run ECO_FIX_BENCH_RTL=rtl`` builds the patched bench on ``rtl/``. Four runs
fail on the new checks and nowhere else (9 passed, 4 failed, ``reset_both`` from the random start
included):

.. code-block:: text

   run tmax
     BENCH FAIL update counted 0 edges from the clear: ERROR_STATUS 0x00000000, t-max bit should be 1 (cycle 14220, 17775.000 ns)
     BENCH FAIL update counted 1 edges from the clear: ERROR_STATUS 0x00000000, t-max bit should be 1 (cycle 14412, 18015.000 ns)
     BENCH FAIL update counted 2 edges from the clear: ERROR_STATUS 0x00000000, t-max bit should be 1 (cycle 14604, 18255.000 ns)
     BENCH FAIL after an update while disabled: ERROR_STATUS 0x00000000, t-max bit should be 1 (cycle 14972, 18715.000 ns)
     BENCH FAIL tmax: ERROR_STATUS 0x00000000, t-max bit should be 1 after 1 surely dropped updates (cycle 19548, 24435.000 ns)
   run csr
     BENCH FAIL after a dropped update to slice 0: ERROR_STATUS 0x00000000, t-max bit should be 1 (cycle 12308, 15385.000 ns)
     ... the same for slices 1 to 7
     BENCH FAIL after writing 0, 1, 2 and 3: ERROR_STATUS 0x00000000, t-max bit should be 1 (cycle 14036, 17545.000 ns)
     BENCH FAIL after the register reset: ERROR_STATUS 0x00000000, t-max bit should be 1 (cycle 20444, 25555.000 ns)
   run reset_core
     BENCH FAIL after the core reset: ERROR_STATUS 0x00000002, t-max bit should be 1 after 18 surely dropped updates (cycle 6132, 7665.000 ns)
     BENCH FAIL before the core resets: ERROR_STATUS 0x00000002, t-max bit should be 1 (cycle 6316, 7895.000 ns)
   run reset_reg
     BENCH FAIL after the register resets: ERROR_STATUS 0x00000000, t-max bit should be 1 (cycle 9716, 12145.000 ns)
     BENCH FAIL after the sweep: ERROR_STATUS 0x00000000, t-max bit should be 1 after 1 surely dropped updates (cycle 12628, 15785.000 ns)

Every expected 1 rests on an update to an idle slice or on the bench's count of surely dropped
updates, never on an update that raced its batch's end.

Patched bench on the patched RTL
--------------------------------

``make eco-fix-bench-run`` passes all twelve runs and ``reset_both`` from the random start (13
passed, 0 failed), with 6,633 box tests per 1,000 cycles and node latency 12 as before. The sweep
puts the count on both sides of the clear:

.. code-block:: text

   [14028] update counted -1 edges from the clear, t-max bit 0
   [14220] update counted 0 edges from the clear, t-max bit 1

A throwaway copy of the patched RTL in which the clear wins over the event fails the ``tmax`` run
at the boundary alone, so the sweep tells the two rules apart:

.. code-block:: text

   [14028] update counted -1 edges from the clear, t-max bit 0
   [14220] update counted 0 edges from the clear, t-max bit 0
   BENCH FAIL update counted 0 edges from the clear: ERROR_STATUS 0x00000000, t-max bit should be 1 (cycle 14220, 17775.000 ns)
   [14412] update counted 1 edges from the clear, t-max bit 1

The first sweep, over 8 to 14 edges from the request, never reached the boundary and failed on the
bench's own check for it. Fixed delays of 2 to 6 then hit it in Verilator but gave counts 10 to 6
edges before the clear in the four-state simulator, which first sees a request raised on a
``reg_clk`` edge one ``reg_clk`` cycle later. The sweep now times a plain clear from ``csr_req``
to its edge first and places the five updates from that, so both simulators count them from two
edges before the clear to two after. ``make bench-four-state`` with the patched bench passes
``tmax``, ``csr``, ``reset_core``, ``reset_reg`` and ``reset_both`` on the patched RTL, and fails
the first four on release 1.3's RTL with the same lines as above.

Netlist
-------

``make eco-fix-synth`` synthesizes the patched copy as the frozen top is synthesized (33,437
cells, 8,436 registers, one more than the base), remaps it to the updated kit with
``eco/synth_remap.py`` (26 buffers and inverters resized, 1,114 gates split) and proves
``build/eco_fix/synth/rtu.v`` equal to the patched RTL (EQUIVALENT, 5 s). The same netlist against
release 1.3's RTL is NOT-EQUIVALENT, with ``u_csr_registers.error_status[2]$_SDFF_PP0_`` left
without a partner. The new flop is that instance, a ``DFFHQNx1``. Its D input cone has four cells
that bits 0 and 1 do not share (``INVx1``, ``AO21x1``, ``AND5x1``, ``NOR2x1``), and its output
reaches ``read_data[2]`` through five cells of that bit's read select.

Bench time
----------

The twelve runs were timed in turn, each base run followed by the patched one, twice, on a shared
machine whose load rose from about 5 in the first round to more than that in the second.

Sign-off's bench check was then run on ``signoff/rtu.toml`` and on a configuration of the ECO
design kept outside the repository (``rtu_eco.toml`` with the ECO design's design file), one after
the other, each with ``--only bench``. Both pass 16 of 16 items.

============================================  ============  ==================
Runs                                          Base bench    ECO design's bench
============================================  ============  ==================
sign-off's ``rtl_simulation_s``               32.3 s        32.9 s
all twelve by hand, first round               34.6 s        35.5 s
all twelve by hand, second round              52.0 s        55.0 s
``tmax``, simulated                           23 us         25 us
``csr``, simulated                            26 us         29 us
all twelve, simulated                         238 us        243 us
============================================  ============  ==================

The base bench is that of the four existing configurations, which this change leaves alone. The
new checks add 2.1% of simulated time. Sign-off measured 37.8 s for ``rtu`` in signoff-make-6,
when the configurations ran together, so the same share would take the ECO design's bench to
about 38.6 s there against the limit of 40 s, before any other change to ``tb/``.

Not checked here: gate-level runs, mutants and coverage of the patched RTL, and the other seven
runs in the four-state simulator.
