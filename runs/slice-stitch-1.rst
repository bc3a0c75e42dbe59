Slice scan chains by location
=============================

The placed slice has 10,952 SDFH flops on one clock, 4,096 of them behind the
256 tag-store clock gates. They are stitched into the 32 chains of the RTL's
``scan_in`` and ``scan_out`` ports after the first placement. The die is cut
into 32 strips of equal flop count from west to east, and each chain runs south
through the west half of its strip and back north through the east half, so
that both of its ends lie at the north edge. A windowed 2-opt pass then shortens
each chain with its two pins held in place. Chain 0 is the westmost strip, in
the same order as the pins.

.. code-block:: text

   scan: 10952 flops in 32 chains of 342 to 343
   scan: 16096 um of chain wire by Manhattan distance
   scan: removing _77903_, which fed only scan_out

The RTL drives ``scan_out`` through one tie cell and 32 buffers. The stitch
takes each buffer over for the last flop of its chain and removes the tie cell,
and each ``scan_in`` gets a buffer at its pin. SDFH has only QN, so a chain of
odd length inverts: chains 0 to 15 have 343 flops and invert, chains 16 to 31
have 342 and do not. ``build/slice/scan_chains.tsv`` records the length and the
inversion of each chain, and ``scan_order.tsv`` the order of its flops.

=================================  ===================
Ordering                           Chain wire, total
=================================  ===================
strips, halves sorted by y         17,511 um
strips, then 2-opt over 20 flops   16,418 um
=================================  ===================

Both figures are Manhattan lengths, pins included, on the placement of the
11,060-flop netlist before the last RTL change. Ordering each half as a
serpentine over bands of four rows (1.08 um) gave 18,721 um, so it was dropped.

Shift simulation
----------------

``make scan-shift-slice`` shifts a 0011 flush through every chain and then as
many random bits, with ``scan_en`` high and the functional inputs open, and
compares each ``scan_out`` with its input delayed by the chain's length and
inverted by its parity. ``make scan-shift-slice-cut`` opens the scan input of
flop 200 of chain 17 in a copy of the netlist and passes only if the test then
fails.

====================================  ======================================
Netlist                               Result
====================================  ======================================
stitched (``stitched.v``)             PASS, 32 chains, 686 bits each
routed (``final.v``)                  PASS, 32 chains, 686 bits each
routed, chain 17 cut at flop 200      FAIL, chain 17 wrong on all 686 bits
routed, ``scan_out[3]`` and ``[4]``   FAIL, chains 3 and 4 wrong on 169 of
swapped by hand                       the 343 random bits each
====================================  ======================================

.. code-block:: text

   scan shift: chain 17, cycle 342: scan_out is x, expected 0 (bit 0 of the input)
   scan shift: chain 17, 342 flops, parity 0, 686 bits checked, 686 wrong
   ERROR: tests/scan_shift/scan_shift_tb.sv:137: scan shift: FAIL, 1 of 32 chains broken

The flush part cannot tell two chains of equal length apart, because every
chain gets the same flush. The random part can. The simulation runs without
delays, so it checks the connections and not shift timing, which sign-off's
shift mode covers (hold slack 7.0 ps at FF on the routed slice).
