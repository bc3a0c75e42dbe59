First whole sign-off of the routed slice
========================================

The first whole run of the sign-off command on the routed slice (commit f641b94, RTL of commit
f6b5ec5) took 16 minutes. Twenty-three checks passed, among them bench, gatesim, coverage, equiv,
slack, clocks, electrical, routing, grid, power and ir. Five failed.

.. code-block:: text

   FAIL  lvs      fail gds/cells: 303950 cells differ between the GDS and the database
   FAIL  drc      fail rule/M1.A.1: 31735 of 'Min. area of M1 : 504nm2' ...
   FAIL  rtl      fail registers: 6 of 10769 registers' next states differ from the RTL:
                  g_lane[0].u_box_lane.scale_infinite_1[0], ... out_hit[0] and 1 more
   FAIL  mutants  fail all: 66.667 % (at least 85), 20 of 30 caught
                  fail control: 65 % (at least 70), 13 of 20 caught
   FAIL  record   (no runs/signoff.csv yet)

The GDS merge read only the technology LEF with the DEF, so the reader did not know the size of
any cell and put every flipped cell (rows in FS) one row height below its place. Every cell then
differed from the database, and the overlapping cells broke the front-end rules. The merge now
reads the cell and SRAM LEFs too. A run of drc and lvs alone on the new GDS passed both
(``--only drc,lvs``, 2.7 minutes).

The rtl check could not pair six lane registers that synthesis re-encodes. The equivalence
target on the routed database (``make equivalence-slice-placed PLACED_DATABASE=build/slice/final.odb``)
proves the whole netlist equal to the RTL in 10 s, so the six registers are listed under
``[[retimed]]`` with that reason. The mutant survivors need better tests and stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +28.1 ps
   * - hold slack, FF
     - +5.4 ps
   * - clock skew, latency at SS
     - 23.5 ps, 250 ps
   * - placed cells, synthesized cells
     - 50,067, 43,932
   * - utilization (cells, taps and macros over the core)
     - 63.3%
   * - power, macro power
     - 61.4 mW, 50.3 mW
   * - static IR drop
     - 0.62% (limit 0.8%)
   * - lines and branches covered
     - 99.3%, 99.4%
   * - box tests per 1,000 cycles (workload run)
     - 6,633 (goal 6,400)
   * - node latency, worst
     - 12 cycles (limit 14)

Later runs
----------

slice-signoff-2 (22 minutes, from commit 3f76679 with the working tree's new tests) passed every
check but three, each failing only on a pending row under which nothing failed any more: mutants
(now caught), rtl (the re-encoded registers accepted) and record. The rows were removed.
slice-signoff-3 (21 minutes, from commit 725bd2d) passed 27 checks and failed only the record
check's item on the last stale row, ``rtu_slice:record``, which the run had read before the row was
removed. Its figures equal those above.

slice-signoff-4 (23 minutes with eight cores, from commit 0b3612e, the same RTL, layout and GDS)
is the first whole slice run to give SIGNOFF PASS, with ``--record``. Its figures equal those
above. Excerpt of its summary:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 45 of the die's 225 windows; --seed draws others
           note: 17226 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 3088 of 33122 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
