make signoff of release 1.3
===========================

signoff-make-6 is a clean ``make signoff`` of commit e6e5fe0, release 1.3's build commit, in a new
clone with an empty build folder. It started at 01:24 and took 135 minutes. Its layouts are byte
for byte those of the integration build (integration-1), on which metal-trial-2 ran: the final DEF
files of the slice, the top and both ECOs were compared.

A first clean run of commit 3840e98 was stopped after the frozen design's steps. Two steps had
failed there:

- The top's sign-off failed ``record`` alone: its cell area, 6,941.2 um2, lay 4.1% over release
  1.2's recorded 6,666.6 um2, against the check's 2%. The spare cells, their ties and the hold
  buffers that came with the register port's moved buffers account for it. ``--only
  placement,routing,size --record`` renewed the top's and both ECOs' cell area and wire length
  from release 1.3's layouts.
- ``check-flat-timing`` failed on its count of drivers without parasitics, 5,566 against its limit
  of 1% of the cells (4,045). 5,387 of them are the spares' open outputs, which have no net. The
  check now counts them apart, and 179 remain. The unit view check and the clock arrival
  measurement got the same change.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rtu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_eco: 32 passed; not applicable: antenna, faults
   listed misses: none
   failed steps: none

Every step passed: the builds (slice 188 s, top 839 s, ECO 870 s), the four sign-offs (1,043,
2,008, 998 and 1,892 s), the project's checks on the frozen design and on the ECO, the spare check
on both (``check-spares-levels``, ``eco-check-spares-levels``) and the failing cases, among them
``check-spares-bad``, which failed a lost spare buffer, a floating spare input, a chained spare
flop and a moved spare each on its own rule. The slice's global route ended 2 tracks over on 2
gcell edges with no edge short of tracks, and the detailed route left no violation; the top's
global route had no overflow after repair.

Figures
-------

=========================  ==========  ==========  ==========  ==========
Figure                     Slice       Top         Slice ECO   Top ECO
=========================  ==========  ==========  ==========  ==========
setup at SS                +21.9 ps    +52.7 ps    +25.0 ps    +44.6 ps
hold at FF                 +5.7 ps     +12.8 ps    +7.4 ps     +11.9 ps
worst hold, any corner     +5.7 ps     +12.8 ps    +5.1 ps     +11.9 ps
flat setup                             +22.6 ps                +25.0 ps
flat hold                              +5.7 ps                 +7.4 ps
IR drop                    0.62%       1.51%       0.62%       1.51%
power at TT, workload      57.39 mW    466.6 mW    57.44 mW    467.1 mW
placed cells and spares    44,381      49,464      45,117      51,024
DRC                        0           0           0           0
=========================  ==========  ==========  ==========  ==========

Placed cells here are sign-off's count, spares and their ties included; ``make check-cells``
leaves them out. The top's power is the unit's, with the slices' runs. Flat timing is the unit
with every slice copy, in func mode; shift mode has more slack. The slice ECO's worst hold lies at
SS, at the corner's own SRAM input.

Hand-off
--------

``make handoff`` on this build wrote both sets, 25 files each, in 78 seconds (handoff-4).
``make check-unit-liberty`` then compared each set's SS view of the unit with flat timing of the
routed unit, and both passed:

.. code-block:: text

   unit liberty view SS: late csr_ack             view  9254.55 ps, flat  9255.24 ps, difference  -0.68 ps (at most 5.0) ok, flat endpoint csr_ack
   unit liberty view SS: early csr_ack            view   351.38 ps, flat   351.24 ps, difference  +0.14 ps (at most 5.0) ok, flat endpoint csr_ack
   unit liberty view SS: PASS, 18 paths within 5.0 ps of flat timing

Every arc agrees within 1.5 ps on the frozen set and 1.52 ps on the ECO set, where ``csr_ack``
differs by -0.61 and +0.13 ps. Release 1.2 had -7.45 and +6.13 ps (unit-view-1 gives the cause).
The views ran from the checkout of de6a674, whose unit view check counts the spares' open outputs
apart; the layouts are this run's.

Not run: CI on the build commit itself. Local CI ran on a29e137, whose flow is the same, and passed.
