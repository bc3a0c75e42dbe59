Slice without budget-only hold padding
======================================

The slice's constraints gave every input a minimum delay of 0 ps, so hold repair padded the
input paths against a budget alone, although a top register beside the slice launches every
input. Flat timing at FF of the routed unit in signoff-make-1 (both modes, all eight slices)
put the earliest input 11.6 ps after the slice's mean register clock, at ``scan_in[24]`` of
``u_slice_1``, with the reset at 37.1 ps and every other input later. The constraints now
assume 10 ps (``make derive-slice-input-delay`` repeats the measurement), the sign-off port entry
allows 0.8% of the period, and flat timing holds the boundary. In the same change every repair
stage turns off the router's buffering against switching neighbours, which found no such net in
the slice.

The rebuild from commit f6c2860 took under two minutes from synthesis to the views. slice-
signoff-6 then ran the whole sign-off on it (26 minutes with six cores).

.. code-block:: text

   cts: worst slack 24.5 ps, total negative slack 0.0 ps, worst hold slack 6.1 ps
   route: worst slack 21.2 ps, total negative slack 0.0 ps, worst hold slack 5.8 ps
   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold repair after the clock tree found 778 failing endpoints and added 1,923 buffers, against
2,242 before. The repair on global routes added 721 against 732. The die-area goal of the locked
limits (at most 19,750 um2) is judged and met.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-5
     - slice-signoff-6
   * - placed cells
     - 50,067
     - 49,743
   * - hold buffers
     - 2,990
     - 2,666
   * - cell area
     - 8,106.6 um2
     - 8,075.2 um2
   * - setup slack, SS
     - +28.1 ps
     - +19.8 ps
   * - hold slack, FF
     - +5.4 ps
     - +5.4 ps
   * - power at TT, workload
     - 61.43 mW
     - 61.42 mW
   * - static IR drop
     - 0.62%
     - 0.62%
   * - die area
     - 19,712.1 um2
     - 19,712.1 um2

Sign-off's worst setup path now runs from the input port ``leaf_ready``, with its half-period
budget, to ``u_filter.leaf_free[3]``, and meets by 19.8 ps. The worst hold path runs between two
tag-store rows and meets by 5.4 ps. The control mutants stay at 14 of 20
(70%), on the bar. The flat timing of the unit with this slice is in the top's record.
