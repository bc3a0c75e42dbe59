First hand-off of both sets and the unit timing view check
============================================================

``make handoff-frozen``, ``make check-unit-liberty`` and ``make check-unit-liberty-bad`` ran from
commit 967a528 on the routed databases that ``build/slice`` and ``build/top`` held at the time, whose
DEF checksums (sha256) began with 88868c2c for the slice and 1a7ff3c5 for the top. ``make
handoff-eco`` ran as well.

.. code-block:: text

   handoff frozen: PASS, 25 files in build/handoff/frozen
   unit liberty view SS: PASS, 18 paths within 5.0 ps of flat timing
   unit liberty view SS: FAIL, hold ray_in_valid differs by -198.85 ps
   unit liberty bad: the check fails on the hold of ray_in_valid, as it must
   handoff eco: FAIL, missing inputs: build/eco/top/final.gds build/eco/top/final.v build/eco/top/final.def build/eco/top/final.odb

The frozen set took about a minute, with four threads a session: three sessions for the slice's
parasitics, three for its views and three for the unit's. The slice's views came out byte for
byte equal to those that the slice flow had written into ``build/slice``. The unit's clock
insertion delay, the mean over the top's registers, was 493.5 ps at SS, 354.7 ps at TT and
274.9 ps at FF.

The first try of the check read the slice's parasitics from the earlier hand-off, which had been
extracted before the slice was routed again. Flat timing then found 5,765 drivers without
parasitics, over its limit of 4,493, and failed. With parasitics from the same database as the
netlist, 124 drivers were left without them (tie cells and open outputs).

A first comparison, on the top as routed before, left the derates out on the view's side. The
setup and hold arcs still matched, but the late clock-to-output of ``leaf_valid`` came out 47.9 ps
shorter than in flat timing and the early one 37.3 ps longer. The view's setup and hold arcs hold the block's derates, and its
clock-to-output arcs take the derates of the session that reads it. The check now reads the same
constraints on both sides, and every figure agreed within 0.83 ps.

.. list-table:: Unit view against flat timing at SS, slack in ps
   :header-rows: 1

   * - Path
     - View
     - Flat
     - Difference
   * - setup at ray_in_valid
     - 1286.32
     - 1286.44
     - -0.12
   * - hold at ray_in_valid
     - -406.52
     - -406.43
     - -0.09
   * - hold at csr_req
     - -78.90
     - -79.52
     - +0.62
   * - late to node_req_valid
     - 202.56
     - 203.39
     - -0.83
   * - scaled hold arc at ray_in_valid
     - -605.27
     - -406.43
     - -198.85

The integration notes give all 16 paths (section Hand-off views). No path runs from an input
to an output without a register. Not checked: the unit's TT and FF views, the shift mode, and the
ECO set, whose top had no routed database yet.
