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
| 1.3 | e6e5fe0 | signoff-make-6 | SIGNOFF PASS at all four configurations, every own check passing | 196,103.3 um2 | 64.44 and 64.91 mW | 393,691 and 401,139, with 10,821 spare and spare tie cells beside each |

Releases 1.0 to 1.2 stay buildable from their commits. Release 1.1 kept release 1.0's outline
and took back clock power, cells and hold buffers at their causes. Release 1.2 took back the area
that release 1.1 freed. Release 1.3 keeps release 1.2's function, RTL, macros, outline, unit pins,
port budgets, clock plan and testbench, and adds spare cells at both levels for late fixes in metal
only, with the hand-off items that release 1.2 left open.

## Release 1.3

Release 1.3 is built by commit e6e5fe0; later commits change only documents and records.
Its clean `make signoff` (signoff-make-6, 135 minutes) gave SIGNOFF PASS for the slice, the top, the slice ECO and the top ECO, and every step of the project's own checks passed. `make handoff` and `make check-unit-liberty` on the same build wrote both sets of views and passed on both (handoff-4). The figures below come from that run and from the measurements on its layouts
(measure-7). Paths through the SRAMs, power and IR drop are estimates, because the SRAM views are
typical only. The routed layouts and their spare cells are pictured in `doc/images/`.

![Spare cells of the slice](doc/images/rtu_slice_spares.png)

Both levels carry spare cells on a grid that the specification derives (section Spare cells):
NAND2, NOR2, an inverter and a buffer within 15 um of every standard cell, and AND2, OR2, AO22,
XOR2, AOI21, OAI21, scan flops, flops with an asynchronous reset and clock gates within 30 um, the
flops and clock gates of each clock within 30 um of that clock's registers. Every spare is RVT, of
a family that the late kit update keeps, with its inputs tied and its output open. A slice holds
520 spares and the top 1,227, 5,387 for the unit, in a stage of their own between scan stitching
and the clock tree. They keep their names and places through the clock tree, repair, power
recovery, routing, fill and the ECO, and `make check-spares` holds both levels, frozen and ECO, to
the plan (spares-1, integration-1). A metal-only trial took spares into use on the ECO layouts of
both levels, with every cell in place: sign-off's frozen check on the base layers, pins and outline
passed, with equivalence, timing, DRC and LVS (metal-trial-2). `eco/metal_trial.tcl` stays as the
method for the next metal-only change.

Three items of release 1.2 are closed with it. The unit's timing views were off flat timing at
`csr_ack` because the register clock's root buffer had been legalized 141 um from its port, outside
the register front end's fence. The root and the register port's buffers now stand at their pins,
and every arc agrees within 1.5 ps (unit-view-1). The frozen top now trims the buffers ahead of each
slice tap on sign-off's parasitics, as the ECO does, so both designs hold every slice within 5 ps of
its partner top registers (frozen-trim-1). The slice's clock tree grew a level of cluster drivers on
the smaller core, and capping its sink clusters at 32 takes the unit's cell power back under its
target (power-trace-1).

### Targets of release 1.3

The targets apply to the ECO design, which ships. The frozen design's figures stand beside them.

| Target | Release 1.2 (ECO) | Release 1.3 frozen | Release 1.3 ECO | Run | Met |
|---|---|---|---|---|---|
| Spares as planned, the project's spare check passing at both levels, distances met | no spares | 520 a slice, 1,227 in the top; largest distances 12.3 to 14.6 um against 15 um and 19.9 to 27.7 um against 30 um | the same spares, unchanged | signoff-make-6 (check-spares-levels, eco-check-spares-levels, check-spares-bad) | yes |
| Metal-only trial at both levels: frozen on base_layers, pins and outline, with equivalence, timing, DRC and LVS | | | 13 of 13 selected checks pass at each level; 0 cells added, moved or resized | metal-trial-2 | yes |
| Outline, macros and unit pins those of release 1.2, unit pin check passing | 196,103.3 um2, slice 18,961.2 um2 | the same | the same | signoff-make-6 (check-unit-pins, check-macros-eco) | yes |
| Slice utilization at 56% +- 2 by the floorplan check, placed utilization with spares beside it | 56.0% | 56.0%; placed 62.7% without spares, 63.1% with them | the same | signoff-make-6 (check-floorplan-final), integration-1 | yes |
| Global route with no overflow, no routing DRC at sign-off | top none, slice 4 tracks; 0 DRC | top no overflow, slice 2 tracks on 2 gcell edges; 0 DRC at both levels | 0 DRC at both levels | signoff-make-6 | top yes; the slice's global route ends 2 tracks over on 2 gcell edges (release 1.2: 4), which detailed routing clears |
| Setup at SS at least +15 ps, each level and flat | slice +22.4, top +32.5, flat +24.7 ps | slice +21.9, top +52.7, flat +22.6 ps | slice +25.0, top +44.6, flat +25.0 ps | signoff-make-6 | yes |
| Hold at FF at least +5 ps, each level and flat | slice +5.4, top +9.1, flat +5.5 ps | slice +5.7, top +12.8, flat +5.7 ps | slice +7.4 (+5.1 at SS), top +11.9, flat +7.4 ps | signoff-make-6 | yes |
| IR drop within 0.8% in the slice and 2.2% in the top | 0.62% and 1.51% | 0.62% and 1.51% | 0.62% and 1.51% | signoff-make-6 | yes |
| Unit cell power at TT on the workload at most 66.02 mW after the ECO, spares included | 66.04 mW | 64.44 mW | 64.91 mW; the spares' share about 0.4 uW | measure-7 | yes, 1.11 mW under |
| Placed cells of the unit at most 408,140 after the ECO, spares left out | 399,559 | 393,691, with 10,821 spare and tie cells | 401,139, with the same 10,821 | signoff-make-6 (check-cells) | yes |
| Each slice's mean register clock within 5 ps of its partner top registers, SS and FF | +3.4 and +3.7 ps (frozen +7.9 and +7.6) | -3.0 ps at SS, +3.0 ps at FF | -3.5 ps at SS, +3.7 ps at FF | measure-7 | yes, frozen and ECO |
| Unit timing views within 5 ps of flat timing on every arc (`make check-unit-liberty`) | csr_ack -7.94 / +6.50 ps | every arc within 1.5 ps; csr_ack -0.68 / +0.14 ps | every arc within 1.52 ps; csr_ack -0.61 / +0.13 ps | handoff-4 | yes |
| Throughput, node latency, chains of at most 350 flops, coverage and mutants unchanged | 6,633, 12, 343, 26 of 30 | 6,633, 12 cycles, 343, slice 99.7/99.7%, top 99.5/99.2%, mutants 26 of 30 each, control 16 and 18 of 20 | the same | signoff-make-6 | yes |
| SIGNOFF PASS at all four configurations and every own check, from one clean `make signoff`, then `make handoff` and `make check-unit-liberty` | yes, but the unit view missed | SIGNOFF PASS for slice and top, own checks pass | SIGNOFF PASS for slice ECO and top ECO, own checks pass; both hand-off sets written and checked | signoff-make-6, handoff-4 | yes |

### Specification targets

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 38 ps uncertainty, 5% OCV | slice +21.9, top +52.7, flat +22.6 ps | slice +25.0, top +44.6, flat +25.0 ps |
| Hold at FF | 10 ps uncertainty | slice +5.7, top +12.8, flat +5.7 ps | slice +7.4 (+5.1 at SS), top +11.9, flat +7.4 ps |
| Static IR drop | 0.8% slice, 2.2% top | 0.62% and 1.51% | 0.62% and 1.51% |
| Banned cells of the late kit update | none left after the ECO | 2,027 slice, 5,341 top | 0 and 0 |
| Outline, macros, pins | unchanged by the ECO | release 1.2's outline and locked pins | unchanged at both levels |
| Slice utilization | 56% +- 2 | 56.0% of the core by the synthesized netlist | |
| Die area goals | slice at most 19,750 um2, top at most 206,000 um2 | 18,961.2 and 196,103.3 um2 | the same |
| SLVT share | at most 25% | 0% | 0% |
| Node latency | at most 14 core cycles | 12 | 12 |
| Throughput, workload run | at least 6,400 box tests per 1,000 cycles | 6,633 | 6,633 |
| Placed cells | corrected plan 451,500 with 4% for the ECO (469,560) | 8 x 43,341 + 46,963 = 393,691 | 8 x 44,077 + 48,523 = 401,139 |
| Spare cells | the specification's plan (section Spare cells) | 8 x 520 + 1,227 = 5,387, with 5,434 tie cells | the same cells at the same places |
| Scan shift | chains of at most 350 flops | 282 chains at the top and 32 a slice, longest 343, shift simulated | the same chains, shift simulated |
| Power at TT, workload | | 57.39 mW a slice, 466.6 mW the unit | 57.44 mW a slice, 467.1 mW the unit |

## What is closed and what is open

Closed in release 1.3:

- Spare cells stand at both levels as the specification plans them, survive every stage and the
  ECO with the same names and places, and pass the project's spare check, which is seen to fail on
  a lost buffer, a floating input, a chained spare and a moved spare (spares-1, integration-1,
  signoff-make-6).
- A metal-only trial took two spare inverters and a spare gate into use at each level, with the
  base layers, pins and outline unchanged by sign-off's frozen check, and equivalence, timing, DRC
  and LVS passing (metal-trial-2).
- The unit's timing views agree with flat timing on every arc (unit-view-1, handoff-4).
- The frozen design's clock arrivals are within 5 ps (frozen-trim-1, measure-7).
- The unit's cell power is back under its target, at its cause in the slice's clock tree
  (power-trace-1, measure-7).
- The design review holds rows S1 to S5 for this release's order.
- The bump count that commit de4a0ba's message gives (140) is corrected to 148 in
  `runs/signoff-make-5.rst`.
- One clean `make signoff` of the build commit gave SIGNOFF PASS for all four configurations,
  with every own check passing (signoff-make-6), and `make handoff` and `make check-unit-liberty`
  passed on that build for both sets (handoff-4).
- Local CI on a clean clone of a29e137 with an empty HOME passed 17 steps with no listed miss in
  19 min 8 s. The later commits change the record of sign-off figures, three own checks' count of
  drivers without parasitics, the metal-only script and documents.

Open, with their figures:

- The slice's global route ends 2 tracks over on 2 gcell edges, with no edge short of tracks,
  and detailed routing leaves no violation (signoff-make-6). Release 1.2's slice ended 4 tracks
  over in the same way, which its README did not say. The top's global route has no overflow.
- The top carries spares in 2.6% of its cells, above the 1 to 2% expected, because only about 21%
  of its row area holds cells and the distance rule sets the count by area. Its central channel's
  15 `clk` flops and clock gates serve no register there yet.
- The slice ECO's hold is +5.1 ps at SS, its worst corner, and the frozen slice's +5.7 ps at FF, at
  an SRAM data input whose view is typical only. The flow reads that input 3.1 ps better than
  sign-off (integration-1).
- The metal-only script's own base-layer guard was not shown failing on a bad input; sign-off's
  frozen check was (metal-trial-1). The trial ran on the integration build, which the clean run
  rebuilt byte for byte.
- The spine keeps release 1.1's 50.22 um. At 46.17 and 48.06 um the global route went a track over
  beside the north slices' pin edge. The routing step keeps 70% of M2 for the top's global router.
- Mutant scores stay at release 1.1's: 26 of 30 at each level, control mutants 16 of 20 in the
  slice and 18 of 20 in the top. No bench run fills or pops the span stack deeply in every slice,
  and the locked testbench can't take a new test.
- The frozen flow's repairs still use cells that the late kit update bans, which the ECO replaces.
- `make backend-top` and `make eco` run sign-off's parasitics check inside the flow (the slice and
  the recovered top for the frozen clock trim, the ECO's first round and slice), so the layout needs
  the sign-off command as well as the layout tools.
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
Neither the ECO nor releases 1.2 and 1.3 changed the RTL.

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
| `make metal-trial-slice`, `make metal-trial-top` | a metal-only change on a copy of the routed ECO database, with every cell in place (`METAL_TRIAL_CHANGES`, `METAL_TRIAL_INVERTERS`, `METAL_TRIAL_GATE`); `make metal-trial-signoff-slice` and `make metal-trial-signoff-top` judge it with the trial configurations (`runs/metal-trial-2.rst`) |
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
