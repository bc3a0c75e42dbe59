make signoff of release 1.2
===========================

signoff-make-5 is a clean ``make signoff`` of commit d0c9ca5, release 1.2's build commit, in a new
clone with an empty build folder. It started at 18:03 and ran while measurements of the same
layouts shared the machine. Its layouts are byte for byte those of the build on which the
release was developed (the slice's and the top's final DEF files were compared).

Before it, the new layouts had these whole runs, whose figures were recorded into
``runs/signoff.csv``:

- slice-signoff-9, the slice: every check passed but ``record``, which still held release 1.1's
  area and wire length. ``--only placement,routing --record`` renewed them.
- top-signoff-8, the top: every check passed but ``ir`` and ``rebuilt``, which read release 1.1's
  bump list (the new list was committed while the run went on), and ``levels``, which reads
  slice-signoff-9's verdict. top-ir-1 then passed ``ir`` and ``rebuilt`` on the committed list,
  with a drop of 1.51%.

  The commit that took the new list, de4a0ba, gives 140 bumps in its message. The list holds the
  feed points of 148 bumps, 20 of them along the spine, as the grid step's log shows:

  .. code-block:: text

     pdn: 148 bumps in 8 columns at x 13.40 134.11 160.71 281.42 308.02 428.73 455.34 576.05, 390 VDD and 339 VSS feed points

- slice-eco-signoff-4, the slice ECO: SIGNOFF PASS.
- The top ECO's area and wire length were recorded with ``--only placement,routing,size``. Its
  whole run was stopped once the clock trim changed the layout.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rtu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_eco: 32 passed; not applicable: antenna, faults
   listed misses: none
   failed steps: none

Every step passed: the builds (slice 197 s, top 549 s, ECO 726 s), the four sign-offs (833,
1,800, 1,027 s and the top ECO's), the project's checks on the frozen design and on the ECO, and
the failing cases. The run took 117 minutes.

Figures
-------

=========================  ==========  ==========  ==========  ==========
Figure                     Slice       Top         Slice ECO   Top ECO
=========================  ==========  ==========  ==========  ==========
setup at SS                +20.3 ps    +55.4 ps    +22.4 ps    +32.5 ps
hold at FF                 +5.3 ps     +11.6 ps    +5.4 ps     +9.1 ps
flat setup                             +23.6 ps                +24.7 ps
flat hold                              +5.4 ps                 +5.5 ps
IR drop                    0.62%       1.51%       0.62%       1.51%
power at TT, workload      57.54 mW    467.7 mW    57.59 mW    468.2 mW
placed cells               43,237      46,386      44,001      47,551
DRC                        0           0           0           0
=========================  ==========  ==========  ==========  ==========

The top's power is the unit's, with the slices' runs. Flat timing is the unit with every slice
copy, in func mode; shift mode has more slack.

Hand-off
--------

``make handoff`` on this build wrote both sets, 25 files each, in 2 minutes (handoff-3).
``make check-unit-liberty`` compared the unit's SS view with flat timing of the routed unit. On
the frozen set 14 of the 16 port arcs agree within 0.8 ps, and the two of ``csr_ack`` differ by
-7.45 ps (late) and +6.13 ps (early), over the check's 5 ps:

.. code-block:: text

   unit liberty view SS: late csr_ack             view  9222.80 ps, flat  9230.26 ps, difference  -7.45 ps (at most 5.0) OUT, flat endpoint csr_ack
   unit liberty view SS: early csr_ack            view   354.32 ps, flat   348.20 ps, difference  +6.13 ps (at most 5.0) OUT, flat endpoint csr_ack
   unit liberty view SS: FAIL, late csr_ack differs by -7.45 ps; early csr_ack differs by +6.13 ps

On the ECO set the same two arcs differ by -7.94 ps and +6.50 ps.

Release 1.1's candidate had ``csr_req`` at 3.8 ps. The register port's pins moved with the new pin
placement, and ``csr_ack``'s output net is a lumped load in the view and an RC net in flat timing,
as handoff-2a found for a long port net. The cause was not traced further in this release.

Not run: CI on the build commit ran locally (17 steps passed, 0 listed misses, 17 min 42 s, with
this run sharing the machine); the landing's own CI is separate.
