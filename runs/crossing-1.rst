Register crossing after a core reset
====================================

A register read that a minimum-length core reset cut just after the core had made it could be
made a second time. The host then saw ``csr_ack`` rise with ``csr_req`` low, or took the repeat's
acknowledge and data as the completion of its next read.

Cause
-----

The register file served requests again a fixed 16 ``clk`` cycles after the core left reset. The
front end kept ``request_level`` high for an access that it had already acknowledged until the
host's lowered ``csr_req`` had passed its input register, up to about three ``reg_clk`` edges after
``csr_ack`` rose, and the core saw the level two ``clk`` edges later. After a short reset the core
still saw that level, made the access again with whatever the held fields then held, and raised
its acknowledge. A longer hold-off counted in ``clk`` cycles would only move the case to a slower
``reg_clk``.

Fix
---

The front end now holds ``request_level`` only until it takes the core's acknowledge, and keeps
``csr_ack`` high until ``csr_req`` is low and the core's acknowledge has fallen. The hold-off
counter is gone. After a core reset the register file serves only once its serving flag has made
a round trip through the front end, first cleared and then set. The front end returns the flag
two flops behind its synchronizer, so the cleared flag comes back one ``reg_clk`` period after
any acknowledge sampled with it has lowered ``request_level``. An acknowledged access is therefore
never made again, at any ``reg_clk`` period longer than five ``clk`` periods, and an access that the
reset cut is made again once while ``csr_req`` stays high. The crossing gains two synchronizer
flops and two ``reg_clk`` flops in the front end and one ``clk`` flop and a synchronizer in the
register file, and loses the five-bit counter.

Tests
-----

``reset_core`` cuts a ``NODE_LEAD`` read with a core reset of exactly 16 cycles at three offsets a
``reg_clk`` period, at periods of 10, 40 and 13.1 ns. ``make bench-register-cut`` runs the
``register_cut`` case through every ``clk`` cycle of the read, with one and with two further reads
raised in the cycle after ``csr_ack`` falls. Each read must return its own register's value from
before or after the reset, ``csr_ack`` must rise once a request and never while ``csr_req`` is low,
and a read made again must not be made before the earliest edge that the interface document gives
(section Register timing).

On the RTL before the fix, at 40 ns, among other failures:

.. code-block:: text

   BENCH FAIL host: csr_ack rose with no request (reg cycle 2865, 36950.000 ns)
   BENCH FAIL read cut at 40.0 ns, offset 64: BATCH_TIMEOUT reads 0x00000010, expected 0x00000040 after the core reset (cycle 29656, 37070.000 ns)

At 10 and 13.1 ns the old RTL failed 25 times each on the earliest-edge check, because it made a
cut read again 16 cycles after the reset. After the fix every offset at the three periods passes,
and so do the twelve bench runs and the random-start run.

Late acknowledges
-----------------

The sweeps also show the other outcome of a cut access. When the reset asserts after the front
end has sampled the core's acknowledge for the first time, the access is not made again, and its
``csr_ack`` rises once, possibly after ``rst_n`` rises, with the value from before the reset: the
``NODE_LEAD`` read returns 0x5A at offsets 13 to 15 at 10 ns, 18 to 24 at 13.1 ns and 61 to 111 at
40 ns. A write cut the same way, tried in a copy of the bench that is not kept, was acknowledged up
to 62.75 ns after ``rst_n`` rose at 40 ns and had been undone by the reset. The interface document
(section Ordering and collisions) now says that a write in progress when a core reset asserts may
have been undone whenever its ``csr_ack`` rises.

Not run
-------

The periods tried are 10, 13.1 and 40 ns. No period between 6.25 and 10 ns ran, and no random
``reg_clk`` phase beyond what these periods give against ``clk``.
