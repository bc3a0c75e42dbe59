# Botein-RTU

Botein-RTU is the ray-stream traversal unit of a ray-tracing accelerator, built on ASAP7 with an
800 MHz core clock. Eight identical hardened slices (`rtu_slice`) sit around a shared top (`rtu`).
The top converts FP32 rays and BVH nodes to an outward-rounded FP16 test format, loads batches of
up to 256 rays into the slices, arbitrates their node requests, broadcasts node records along a
central spine and merges their leaf work onto one port. Each slice walks the BVH for its batch as
a stream of spans (a node and a list of ray indices), testing one ray against both children of
the node every cycle and packing the hits into child lists in four list SRAMs.

![Routed slice](doc/images/rtu_slice.png)

The routed slice (140.1 x 140.7 um): list and ray SRAM columns on the west and east edges, every
signal pin on the north edge, which faces the top's spine.

## Releases

| Release | Commit | Sign-off run | Verdicts | Unit cell power at TT, frozen and ECO | Placed cells, frozen and ECO | Hold buffers, frozen and ECO |
|---|---|---|---|---|---|---|
| 1.0 | f46af27 | signoff-make-2 | SIGNOFF PASS at all four configurations | 100.2 and 100.8 mW | 449,233 and 462,228 | 28,837 and 34,077 |
| 1.1 | 6756b39 | whole runs on one build (see below) | SIGNOFF PASS at all four configurations, in whole runs; no clean `make signoff` of this commit | 64.30 and 64.73 mW | 393,134 and 400,137 | 9,957 and 10,012 |

Release 1.0 stays buildable from its commit. Release 1.1 keeps the function, the outline, the
macros, the pins, the unit's port budgets and the testbench of release 1.0, and takes back clock
power, cells and hold buffers at their causes: clock gates on the register banks that the
workload loads rarely, a top clock tree balanced against the slices at both corners, scan chains
ordered by clock arrival, hold repaired to measured margins and no further, re-derived slice
input delays and a power recovery stage after routing. The top's ECO repairs a second round on
sign-off's own parasitics. `runs/measure-1.rst` measured release 1.0, and `runs/measure-4.rst`
measures release 1.1 the same way.

Two earlier candidates of release 1.1 were replaced. Commit 233b0f4 (signoff-make-3) had unit
pins 1 nm off release 1.0's, 238 of them 1 nm outside the die, and its top ECO kept only +0.1 ps
of setup and failed one slew. Commit 2f6a4ec (signoff-make-4, stopped) failed flat timing of the
frozen unit by 2.8 ps, because power recovery had spent the top's slack on the flow's reading.

## Release 1.1

Release 1.1 is built by commit 6756b39; later commits change only documents and records. No clean
`make signoff` of that commit ran. The clean clone of the previous candidate, 2f6a4ec
(signoff-make-4), gave SIGNOFF PASS for the slice and the top and then failed flat timing of the
frozen unit, and was stopped. The top's recovery margin and the ECO's second round were then
changed, and the clean build of 233b0f4, brought to each commit with only the changed stages
rebuilt, was signed off by whole runs (`runs/signoff-make-4.rst`): SIGNOFF PASS for the top
(top-record-5) and the top ECO (top-eco-record-7). The slice and the slice ECO did not change
since their whole runs in signoff-make-4 and signoff-make-3, which gave SIGNOFF PASS. The
project's own checks ran on these runs: all passed but the listed slice utilization. The figures
below come from these runs and from the measurements on them (measure-4). Paths through the
SRAMs, power and IR drop are estimates, because the SRAM views are typical only. The routed
layouts are pictured in `doc/images/` (`rtu_slice.png`, `rtu.png`, `rtu_slice_eco.png`,
`rtu_eco.png`).

### Targets of release 1.1

The targets apply to the ECO design, which ships on the late kit update. The frozen design's
figures stand beside them.

| Target | Release 1.0 | Release 1.1 frozen | Release 1.1 ECO | Run | Met |
|---|---|---|---|---|---|
| Unit cell power at TT on the workload, at least 5% below release 1.0 | 100.23 mW frozen, 100.83 mW ECO | 64.30 mW (-35.8%) | 64.73 mW (-35.8%) | measure-1, measure-4 | yes |
| Placed cells of the unit, at least 3% below release 1.0 | 449,233 and 462,228 | 393,134 (-12.5%) | 400,137 (-13.4%) | record runs | yes |
| Hold buffers of the unit, at least 30% fewer | 28,837 and 34,077 | 9,957 (-65.5%) | 10,012 (-70.6%) | measure-1, measure-4 | yes |
| Each slice's mean register clock within 5 ps of its partner top registers, SS and FF | +4.2 ps at SS, +17.2 ps at FF | +4.5 ps at SS, +4.4 ps at FF | +6.9 ps at SS, +6.2 ps at FF | measure-1, measure-4 | frozen yes, ECO no (six slices at SS and four at FF over 5 ps) |
| Setup at SS at least +15 ps, each level and flat | | slice +20.1, top +32.4, flat +23.0 ps | slice +16.1, top +51.2, flat +21.9 ps | whole runs, flat timing | yes |
| Hold at FF at least +5 ps, each level and flat | | slice +5.1, top +10.3, flat +5.1 ps | slice +5.5, top +6.2, flat +5.5 ps | whole runs, flat timing | yes |
| Throughput and node latency unchanged or better | 6,633 box tests per 1,000 cycles, 12 cycles | 6,633, 12 | the same | record runs | yes |
| Scan chains of at most 350 flops, unchanged | longest 343 | longest 343 | the same chains | scan records | yes |
| Coverage unchanged or better | slice 99.7%, 99.7%; top 99.5%, 99.2% | the same | the same | clock-gating-1, record runs, local CI | yes |
| Mutants unchanged or better | slice 27 of 30, 15 of 20; top 27 of 30, 18 of 20 | slice 26 of 30, 16 of 20; top 26 of 30, 18 of 20 | the same | clock-gating-1, record runs | no: one mutant fewer of 30 at each level, control mutants equal or better |
| SIGNOFF PASS at all four configurations and every own check passing, from a clean `make signoff` | signoff-make-2 | SIGNOFF PASS for slice and top in whole runs; own checks pass but the listed utilization | SIGNOFF PASS for slice ECO and top ECO in whole runs; own checks pass but the listed utilization | signoff-make-3, signoff-make-4, top-record-5, top-eco-record-7 | no: whole runs on one build, not one clean `make signoff`, and the listed utilization |

The top ECO's setup was the target that release 1.1's first candidate missed (+0.1 ps). Three
attempts were made. A larger margin on the flow's extraction was the first. The second found the
cause: the flow's extraction and sign-off's differ net by net, by up to 15% of a long net's
capacitance, so no margin can stand for the difference; the ECO's second round repairs on
sign-off's own parasitics of the first round's layout (`runs/eco-3.rst`). The third let that
round buffer as well as size, after sizing alone left one path at +14.6 ps (`runs/signoff-make-4.rst`).

The frozen top's recovery margin was raised to 50.4 ps, the amount by which the flow had read a
path into `u_slice_7` better than flat timing of the unit, where flat timing had failed by 2.8 ps
(signoff-make-4).

### Specification targets

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 38 ps uncertainty, 5% OCV | slice +20.1 ps, top +32.4 ps, flat +23.0 ps | slice +16.1 ps, top +51.2 ps, flat +21.9 ps |
| Hold at FF | 10 ps uncertainty | slice +5.1 ps, top +10.3 ps, flat +5.1 ps | slice +5.5 ps, top +6.2 ps, flat +5.5 ps |
| Static IR drop | 0.8% slice, 2.2% top | slice 0.62%, top 1.57% | slice 0.62%, top 1.58% |
| Banned cells of the late kit update | none left after the ECO | 2,104 slice, 6,090 top | 0 and 0 |
| Outline, macros, pins | unchanged by the ECO, and in release 1.1 unchanged from release 1.0 | outline, macros and the exact pin boxes of release 1.0 | unchanged at both levels |
| Slice utilization | 56% | 53.8% of the core by the synthesized netlist (miss, see below) | |
| Die area goals | slice at most 19,750 um2, top at most 206,000 um2 | 19,712.1 and 205,206.9 um2 | 19,712.1 and 205,206.9 um2 |
| SLVT share | at most 25% | 0% | 0% |
| Node latency | at most 14 core cycles | 12 | 12 |
| Throughput, workload run | at least 6,400 box tests per 1,000 cycles | 6,633 | 6,633 |
| Placed cells | corrected plan 451,500 with 4% for the ECO (469,560) | 8 x 43,233 + 47,270 = 393,134 | 8 x 43,975 + 48,337 = 400,137 |
| Scan shift | chains of at most 350 flops | 282 chains, longest 343, shift simulated | the same chains, shift simulated |
| Power at TT, workload | | 57.39 mW a slice, 466.5 mW the unit | 57.43 mW a slice, 466.9 mW the unit |

The ECO's changes are in `runs/eco-2.rst`, `runs/eco-3.rst` and `runs/signoff-make-4.rst`, the cell budget in the
specification (section Cell budget) and the late kit update in the specification (section Late
kit update) and the integration notes (section ECO onto the late kit update).

## What is closed and what is open

Closed in release 1.1:

- The testbench is locked with the limits, and `signoff lock` passes.
- Release 1.0 is measured (measure-1).
- The register banks that the workload loads in under a quarter of cycles are gated
  (clock-gating-1). 68.4% of the slice's flops and 52.6% of the top's stand behind a gate.
- The top's tree hangs its registers and gates on the H's column nodes and is balanced against
  the slices at SS and FF in steps of 1 to 3 ps (top-cts-2, top-cts-3).
- The scan chains are ordered by clock arrival at both levels (slice-scan-order-1).
- Hold is repaired to its margin and no further, and every margin is the floor plus a measured
  difference (repair-margins-1).
- The slice's minimum input delays are re-derived (slice-input-delay-2).
- Power recovery runs after routing at both levels with no banned cell (recover-1).
- The ECO is applied again (eco-2), and the top's ECO repairs a second round on sign-off's own
  parasitics (eco-3, eco-5), which closed its setup floor and its slew.
- The top's power recovery keeps a margin measured against flat timing of the unit, and flat
  timing passes at both levels' floors for the frozen design.
- The failing case of the command check and the equivalence targets take their tool names from
  `tools/`.
- The unit's pins have the exact boxes of release 1.0 (`make check-unit-pins`, which compares
  the boxes exactly since commit 16ff050).
- `make handoff` wrote both sets for the candidate 2f6a4ec, and the unit's timing view lay
  within 3.8 ps of flat timing (handoff-2b); it was not run again on the final top.

Open, with their figures:

- The slice's outline utilization is 53.8% of the core by the synthesized netlist, against the
  specification's 56% +- 2, because release 1.1 keeps the outline of release 1.0 while clock
  gating removed 4,218 synthesized cells (`signoff/pending`, row
  `check-floorplan-slice:utilization`). The floorplan check still fails on it. CI and `make
  signoff` print that step as FAILED and count it as a listed miss, not as a pass, while that is
  its only failing rule (`tests/listed_miss.py`); any other failing rule fails them.
- No clean `make signoff` of the final commit ran; the last one (signoff-make-4, of 2f6a4ec)
  was stopped after flat timing failed. The verdicts come from whole runs on one build that was
  brought forward stage by stage (`runs/signoff-make-4.rst`).
- The frozen top's recovery margin rests on one path's difference between the flow and flat
  timing (50.4 ps). A round on sign-off's parasitics after power recovery, as in the ECO, would
  take the difference at its cause; it was not built.
- After the ECO six slices lie 5.3 to 6.9 ps after their top registers at SS and four lie 5.7 to
  6.2 ps after them at FF, against the 5 ps target; the frozen design keeps them within 4.5 ps
  (measure-4). The ECO does not touch the clock trees, and the cause was not traced further.
- Mutant scores fell by one of the 30 at each level (slice 26, top 26, against 27), with the
  control mutants at 16 of 20 in the slice (15 before) and 18 of 20 in the top. The draw moved
  with the new clock gates, and survivors 5 and 23 of the slice and 23, 97 and 98 of the top lie
  on them (clock-gating-1). No bench run fills or pops the span stack deeply in every slice, and
  the locked testbench can't take a new test.
- Hold at FF stays thin in the slice: +5.1 ps frozen, at an SRAM input, which rests on a
  typical-only SRAM view.
- The frozen flow's hold and setup repairs still use cells that the late kit update bans (BUFx2
  and four-input gates), so the ECO still resizes 1,367 buffers in the slice and 5,074 in the
  top. Only the new steps of release 1.1 avoid banned cells.
- The ECO's second round runs sign-off's parasitics check (`signoff run ... --only
  parasitics`) inside `make eco`, so the ECO needs the sign-off command as well as the layout
  tools. Its hold repair also runs again after its setup repair and resized 51 cells on the first
  candidate, although hold met the margin (eco-3).
- Power recovery does not use the SRAM flavour, because the GDS merge, flat timing, the views
  and the scan shift simulation don't cover it (recover-1).
- The top's unit input ports take about 4,440 hold buffers, as far as their fixed budgets and
  the shorter insertion allow (measure-4).
- `make handoff` was not run on the final top. On the candidate 2f6a4ec the unit's timing view
  lay within 3.8 ps of flat timing at `csr_req`, against the check's 5 ps; a long port net is a
  lumped load in the view and an RC net in flat timing, which on the first candidate cost 6.0 ps
  and failed the check (handoff-2a).
- Local CI on a clean clone of commit 6756b39 with an empty HOME passed 16 steps with one
  listed miss (the floorplan step) in 19 min 24 s, while a sign-off run shared the machine.

Checks that the sign-off command reported as not applicable, with the report's reason:

| Configuration | Check | Reason |
|---|---|---|
| slice, top, slice ECO, top ECO | antenna | the kit has no antenna rules |
| slice, top | frozen | the configuration freezes nothing |
| slice, slice ECO | rebuilt | no [[rebuilt]] view is listed |
| slice, slice ECO | levels | no macro is a hardened block with a gds and no netlist |
| slice, top, slice ECO, top ECO | faults | no [[fault]] is listed for this run |

RTL freeze is declared at commit f6b5ec5. The one RTL change after it, commit 6105bd4, gates
the rarely loaded register banks, with the report `runs/clock-gating-1.rst` as its reason. The
ECO changed no RTL.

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
| `make enable-activity` | the load activity of every register bank on the workload run, and the share behind clock gates |
| `make measure` | power by level with the clock split, hold buffers by class, hold before repair, flow against sign-off slack and clock arrivals of a routed build (`flow/measure.mk`) |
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
