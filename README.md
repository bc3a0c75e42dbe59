# Botein-RTU

Botein-RTU is the ray-stream traversal unit of a ray-tracing accelerator, built on ASAP7 with an
800 MHz core clock. Eight identical hardened slices (`rtu_slice`) sit around a shared top (`rtu`).
The top converts FP32 rays and BVH nodes to an outward-rounded FP16 test format, loads batches of
up to 256 rays into the slices, arbitrates their node requests, broadcasts node records along a
central spine and merges their leaf work onto one port. Each slice walks the BVH for its batch as
a stream of spans (a node and a list of ray indices), testing one ray against both children of
the node every cycle and packing the hits into child lists in four list SRAMs.

![Routed slice](doc/images/rtu_slice.png)

The routed slice (137.4 x 138.0 um): list and ray SRAM columns on the west and east edges, every
signal pin on the north edge, which faces the top's spine.

## Releases

| Release | Commit | Sign-off run | Verdicts | Unit die area | Unit cell power at TT, frozen and ECO | Placed cells, frozen and ECO |
|---|---|---|---|---|---|---|
| 1.0 | f46af27 | signoff-make-2 | SIGNOFF PASS at all four configurations | 205,206.9 um2 | 100.2 and 100.8 mW | 449,233 and 462,228 |
| 1.1 | 6756b39 | whole runs on one build | SIGNOFF PASS at all four configurations, in whole runs; no clean `make signoff` of this commit | 205,206.9 um2 | 64.30 and 64.73 mW | 393,134 and 400,137 |
| 1.2 | d0c9ca5 | signoff-make-5 | SIGNOFF PASS at all four configurations, every own check passing | 196,103.3 um2 | 65.56 and 66.04 mW | 392,282 and 399,559 |

Releases 1.0 and 1.1 stay buildable from their commits. Release 1.1 kept release 1.0's outline
and took back clock power, cells and hold buffers at their causes. Release 1.2 keeps release
1.1's function, RTL, macros, port budgets, clock plan and testbench, and takes back the area that
release 1.1 freed: a slice sized for the specification's 56%, a smaller top, new unit pins, and
the ECO onto the late kit update applied again.

## Release 1.2

Release 1.2 is built by commit d0c9ca5; later commits change only documents and records.
Its clean `make signoff` (signoff-make-5) gave SIGNOFF PASS for the slice, the top, the slice ECO and the
top ECO, and every step of the project's own checks passed. `make handoff` on the same build wrote both
sets of views. The figures below come from that run and from the measurements on its layouts
(measure-6). Paths through the SRAMs, power and IR drop are estimates, because the SRAM views are
typical only. The routed layouts are pictured in `doc/images/`.

The outline is derived in the specification (section Floorplan) from the measurements of release
1.1's routed layouts (measure-5). The slice's core is 509 rows by 2,545 sites, 137.43 um square,
which the floorplan check fills to 56.0% with the synthesized cells and SRAMs, on a width that
leaves the top's M7 straps 0.178 um clear of every slice edge. The top keeps release 1.1's 50.22
um spine, takes six margin rows in the north and two in the south for the repeaters that they
hold, and places the unit's pins on the floorplan, each edge's interfaces spread over its span
(outline-1). Its die is 589.536 x 332.640 um.

Two open items of release 1.1 were taken with the new layout. The frozen top's power recovery
keeps the routing margin and is followed by a repair round on sign-off's own parasitics of the
recovered layout, in place of a margin taken from one path (recover-2). The top ECO times the
first round's layout flat on both levels' sign-off parasitics and re-trims the buffers ahead of
each tap, so that every slice stands within 5 ps of its partner top registers after the late
kit update (eco-clock-1).

### Targets of release 1.2

The targets apply to the ECO design, which ships. The frozen design's figures stand beside them.

| Target | Release 1.1 (ECO) | Release 1.2 frozen | Release 1.2 ECO | Run | Met |
|---|---|---|---|---|---|
| Slice utilization at the specification's 56% +- 2, by the floorplan check's measure | 53.8% (listed miss) | 56.0% | 56.0% | signoff-make-5 (check-floorplan-final) | yes; the pending row is removed |
| Unit die area at least 4% below 205,206.9 um2; slice at most 19,750 um2 and top at most 206,000 um2 | 205,206.9 um2 | 196,103.3 um2 (-4.44%); slice 18,961.2 um2 | the same | signoff-make-5 | yes |
| Channels at most 10 um, top about 2:1, slice about 1:1 | 9.918 um, 1.76, 1.00 | 9.882 um, 1.77, 1.00 | the same | signoff-make-5 (check-floorplan-final) | yes |
| Global route with no overflow, and no routing DRC at sign-off, at both levels | | no overflow; 0 DRC at both levels | 0 DRC at both levels | outline-1, signoff-make-5 | yes, with 70% of M2 kept for the top's global router |
| Setup at SS at least +15 ps, each level and flat | slice +16.1, top +51.2, flat +21.9 ps | slice +20.3, top +55.4, flat +23.6 ps | slice +22.4, top +32.5, flat +24.7 ps | signoff-make-5 | yes |
| Hold at FF at least +5 ps, each level and flat | slice +5.5, top +6.2, flat +5.5 ps | slice +5.3, top +11.6, flat +5.4 ps | slice +5.4, top +9.1, flat +5.5 ps | signoff-make-5 | yes |
| IR drop within 0.8% in the slice and 2.2% in the top | 0.62% and 1.58% | 0.62% and 1.51% | 0.62% and 1.51% | signoff-make-5 | yes |
| Unit cell power at TT on the workload at most 2% above 64.73 mW (66.02 mW) | 64.73 mW | 65.56 mW | 66.04 mW | measure-6 on signoff-make-5 | no: 0.02 mW over 66.02 mW |
| Placed cells of the unit at most 2% above 400,137 (408,140) | 400,137 | 392,282 | 399,559 | signoff-make-5 (check-cells) | yes |
| Each slice's mean register clock within 5 ps of its partner top registers, SS and FF | +6.9 and +6.2 ps | +7.9 ps at SS, +7.6 ps at FF | +3.4 ps at SS, +3.7 ps at FF | measure-6 on signoff-make-5 | ECO yes; frozen no (six slices at SS and four at FF over 5 ps) |
| Throughput, node latency, scan chains of at most 350 flops, coverage and mutants unchanged | 6,633, 12 cycles, 343, slice 99.7/99.7%, top 99.5/99.2%, mutants 26 of 30 each | 6,633, 12 cycles, 343, slice 99.7/99.7%, top 99.5/99.2%, mutants 26 of 30 each, control 16 and 18 of 20 | the same | signoff-make-5 | yes |
| SIGNOFF PASS at all four configurations and every own check passing, from one clean `make signoff`, and `make handoff` on that build | whole runs, no clean run | SIGNOFF PASS for slice and top, own checks pass; unit view 7.45 ps off flat timing at csr_ack | SIGNOFF PASS for slice ECO and top ECO, own checks pass; unit view 7.94 ps off at csr_ack | signoff-make-5, handoff-3 | yes for sign-off and own checks; no for the unit view's 5 ps at csr_ack |

### Specification targets

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 38 ps uncertainty, 5% OCV | slice +20.3 ps, top +55.4 ps, flat +23.6 ps | slice +22.4 ps, top +32.5 ps, flat +24.7 ps |
| Hold at FF | 10 ps uncertainty | slice +5.3 ps, top +11.6 ps, flat +5.4 ps | slice +5.4 ps, top +9.1 ps, flat +5.5 ps |
| Static IR drop | 0.8% slice, 2.2% top | slice 0.62%, top 1.51% | slice 0.62%, top 1.51% |
| Banned cells of the late kit update | none left after the ECO | 1,882 slice, 5,492 top | 0 and 0 |
| Outline, macros, pins | unchanged by the ECO | release 1.2's outline and locked pins | unchanged at both levels |
| Slice utilization | 56% +- 2 | 56.0% of the core by the synthesized netlist | |
| Die area goals | slice at most 19,750 um2, top at most 206,000 um2 | 18,961.2 and 196,103.3 um2 | the same |
| SLVT share | at most 25% | 0% | 0% |
| Node latency | at most 14 core cycles | 12 | 12 |
| Throughput, workload run | at least 6,400 box tests per 1,000 cycles | 6,633 | 6,633 |
| Placed cells | corrected plan 451,500 with 4% for the ECO (469,560) | 8 x 43,237 + 46,386 = 392,282 | 8 x 44,001 + 47,551 = 399,559 |
| Scan shift | chains of at most 350 flops | 282 chains, longest 343, shift simulated | the same chains, shift simulated |
| Power at TT, workload | | 57.54 mW a slice, 467.7 mW the unit | 57.59 mW a slice, 468.2 mW the unit |

## What is closed and what is open

Closed in release 1.2:

- The slice is sized for the specification's 56% by the floorplan check's own measure (56.0%),
  and the pending list is empty (outline-1).
- The unit's die is 196,103.3 um2, 4.44% under release 1.1's, with channels of 9.882 um, the top
  at 1.77:1 and the slice at 1:1. The margin rows are sized from the repeaters that release 1.1's
  margins held (measure-5).
- The unit's pins are placed on the floorplan (`flow/top/pins.tcl`) and locked with the exact-box
  generator and check (`make unit-pins`, `make check-unit-pins`), and the ECO keeps them.
- The top's power grid step stops where no M7 strap offset clears the slice edges, and
  `make check-pdn-bad` shows it stopping at 2,536 sites. At 2,545 sites the straps clear every
  slice edge by 0.178 um.
- Both levels route globally with no overflow and in detail with no violation. Spreading the west
  edge's interfaces over the spine's band took the top's overflow from 14 gcells to none (outline-1).
- The frozen top's power recovery is followed by a round on sign-off's own parasitics in place of
  a margin from one path (recover-2). On release 1.2 the round lifted setup on those parasitics
  from 18.0 to 43.9 ps with three cells.
- The top ECO re-trims the buffers ahead of each tap in flat timing of its first round, and after
  the ECO every slice stands within 3.4 ps at SS and 3.7 ps at FF of its partner top
  registers (eco-clock-1, measure-6).
- Release 1.1 is measured for the outline (measure-5), and the design review holds the rows of
  release 1.1's and release 1.2's orders.
- One clean `make signoff` of the build commit gave SIGNOFF PASS for all four configurations,
  with every own check passing (signoff-make-5), and `make handoff` wrote both sets on that build.
- Local CI on a clean clone of d0c9ca5 with an empty HOME passed 17 steps with no listed miss in
  17 min 42 s, while signoff-make-5 shared the machine.

Open, with their figures:

- The frozen design misses the clock target: six slices lie 5.9 to 7.9 ps after their partner
  top registers at SS and four 6.0 to 7.6 ps at FF (measure-6). The frozen top balances its tap
  branches on the flow's extraction, which reads them within 1.8 ps, while sign-off's extraction
  reads the column nets into the slices' clock pins up to 16 ps later. The ECO's trim, run by hand
  on the frozen layout, predicts every slice within 3.7 ps, but the frozen round does not apply it.
- The unit's SS timing view differs from flat timing at `csr_ack` by -7.45 ps (late) and +6.13 ps
  (early), over the check's 5 ps, on the frozen set (signoff-make-5); the other 14 port arcs agree
  within 1.6 ps. After the ECO the same arcs differ by -7.94 and +6.50 ps. The cause was not traced.
- Unit cell power rose to 65.56 mW frozen and 66.04 mW after the ECO, against release 1.1's
  64.30 and 64.73 mW and the target of at most 66.02 mW. The slice's wire grew by 4.3% and its
  clock power by 5% on the smaller core, and the cause was not traced (measure-6).
- The spine keeps release 1.1's 50.22 um. At 46.17 and 48.06 um the global route went a track over
  beside the north slices' pin edge, so the area comes from the slice and the margin rows alone.
  The routing step keeps 70% of M2 for the top's global router.
- Mutant scores stay at release 1.1's: 26 of 30 at each level, control mutants 16 of 20 in the
  slice and 18 of 20 in the top. No bench run fills or pops the span stack deeply in every slice,
  and the locked testbench can't take a new test.
- Hold at FF stays thin in the slice: +5.3 ps frozen and +5.4 ps after the ECO, at an SRAM
  input, which rests on a typical-only SRAM view.
- The frozen flow's repairs still use cells that the late kit update bans, so the ECO replaces
  1,882 instances in the slice and 5,492 in the top.
- `make backend-top` and `make eco` run sign-off's parasitics check inside the flow (recovered top,
  ECO first round, ECO slice), so the layout needs the sign-off command as well as the layout tools.
- Power recovery does not use the SRAM flavour, because the GDS merge, flat timing, the views and
  the scan shift simulation don't cover it (recover-1).

Checks that the sign-off command reported as not applicable, with the report's reason:

| Configuration | Check | Reason |
|---|---|---|
| slice, top, slice ECO, top ECO | antenna | the kit has no antenna rules |
| slice, top | frozen | the configuration freezes nothing |
| slice, slice ECO | rebuilt | no [[rebuilt]] view is listed |
| slice, slice ECO | levels | no macro is a hardened block with a gds and no netlist |
| slice, top, slice ECO, top ECO | faults | no [[fault]] is listed for this run |

RTL freeze is declared at commit f6b5ec5. The one RTL change after it, commit 6105bd4, gates
the rarely loaded register banks, with the report `runs/clock-gating-1.rst` as its reason.
Neither the ECO nor release 1.2 changed the RTL.

## Running it

You need the installed `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, and the ASAP7 platform under
`$FLOW_HOME`. Make `build/` a link to a folder with room for the databases before you start.

| Command | What it does |
|---|---|
| `make check` | the checks that CI runs: model self-check, lock, design and bench at both levels, slice flow through scan stitching, placed-design check, equivalence, early sign-off at both levels, floorplan checks; a step whose every failing rule has a row in `signoff/pending` is printed as FAILED and counted as a listed miss |
| `make bench` | the twelve testbench runs and a random-start run, with a pass count |
| `make backend-slice` | the slice from synthesis to GDS and its views for the top |
| `make backend-top` | the top from its floorplan to GDS |
| `make signoff` | both levels to GDS, their sign-off, the project's own checks, then the ECO of both levels, its sign-off and the same checks on it (`doc/signoff.rst`) |
| `make signoff-checks` | the project's own checks alone, on what the last whole runs left |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and SDC by mode, of both levels, for the frozen design in `build/handoff/frozen/` and for the ECO in `build/handoff/eco/`, as the integration notes describe (section Hand-off views) |
| `make eco` | the late kit update (`build/kit_eco/`) and the ECO of both routed levels (`build/eco/`); the top's second round runs sign-off's parasitics check on the first round's layout |
| `make check-unit-liberty` | the unit's SS timing view against flat timing of the routed unit, within 5 ps |
| `make check-unit-pins` | the unit's pins against their committed boxes (`flow/top/unit_pins.tcl`), exactly |
| `make check-spares` | the spare cells of both levels, frozen and ECO, against the plan (`flow/spare_plan.tsv`); `make check-spares-bad` shows it failing on four faults |
| `make unit-pins` | places the unit's pins on the top's floorplan and writes `flow/top/unit_pins.tcl`, which is committed |
| `make check-pdn-bad` | shows the top's power grid step stopping on a slice width whose M7 straps can't clear the slice edges |
| `make outline-figures` | the figures that size an outline, from a build's routed layouts (`runs/measure-5.rst`) |
| `make enable-activity` | the load activity of every register bank on the workload run, and the share behind clock gates |
| `make measure` | power by level with the clock split, hold buffers by class, hold before repair, flow against sign-off slack and clock arrivals of a routed build (`flow/measure.mk`); `make clock-branches` splits the clock arrivals at the column nodes |
| `make power-typical-slice` | power at TT of the routed slice with the timer's default activity (`power-typical-top` for the top, `POWER_DATABASE=` for another database) |
| `signoff run signoff/rtu_slice.toml` | the whole sign-off of the slice (`rtu.toml`, `rtu_slice_eco.toml` and `rtu_eco.toml` for the others) |

The test command is `make check`; CI runs it through `.ci/run`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtu_pkg.sv` holds `LANES` and the sizes |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model; `tests/cases/` holds the cases it generates |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and power recovery scripts by level |
| `tools/` | tool versions, the make include with every tool command, the synthesis script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
