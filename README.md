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
| 1.4 | 0c5f844 | signoff-make-7 | SIGNOFF PASS at the four base configurations; the ECO design PASS in a second whole run on the same build, after its recorded power was corrected | 196,103.3 um2 | 64.44 and 64.91 mW (release 1.3's layouts); ECO design 64.92 mW | 393,691 and 401,139 (release 1.3's layouts); ECO design 401,149, with 10,811 spare and tie cells beside them |

Releases 1.0 to 1.3 stay buildable from their commits. Release 1.1 kept release 1.0's outline
and took back clock power, cells and hold buffers at their causes. Release 1.2 took back the area
that release 1.1 freed. Release 1.3 keeps release 1.2's function, RTL, macros, outline, unit pins,
port budgets, clock plan and testbench, and adds spare cells at both levels for late fixes in metal
only, with the hand-off items that release 1.2 left open. Release 1.4 keeps release 1.3's base
layouts byte for byte and ships the ECO design: release 1.3's ECO top with one register bit added in
metal only.

## Release 1.4

Release 1.4 is built by commit 0c5f844; later commits change CI's ECO design step, the name of the
equivalence check's RTL folder variable, the record of the
ECO design's sign-off power, documents and records. Its
clean `make signoff` (signoff-make-7, 167 minutes) gave SIGNOFF PASS for the slice, the top, the
slice ECO and the top ECO, rebuilt all four base layouts byte for byte equal to release 1.3's, and
passed every step of the project's own checks on all three designs. The ECO design's sign-off
failed there on one item, `record`, because its recorded power had come from a run that lacked the
slice ECO's run; with the record renewed, the ECO design's configuration ran whole again on the
same build and gave SIGNOFF PASS. `make handoff` and `make check-unit-liberty` on that build wrote
the three sets and passed on each. The figures below come from that build. Paths through the SRAMs, power and IR drop are estimates, because the SRAM views are
typical only.

Release 1.4 adds one register bit, `ERROR_STATUS[2]` (t-max update dropped), to the ECO design in
metal only, on the spare cells that release 1.3 placed. The bit is set on the edge on which
`DROPPED_TMAX` counts a dropped update, is cleared by writing 1 to it, and is cleared by a core
reset only, so a host driver that polls `ERROR_STATUS` once a frame sees a dropped update without
reading the counter (interface document, sections Register map and Register timing). The shipping
RTL is `rtl/` with the patch `eco/fix/rtl.patch` applied; `rtl/` itself, the flow and the four base
configurations stay release 1.3's, and `make check-base-identity` holds the rebuilt base layouts to
release 1.3's record, byte for byte (base-identity-1). `eco/fix_top.tcl` takes ten spares into use
on the routed ECO top, joins them by register and pin names, reroutes only the 33 nets that it
touches and stops on any changed cell (eco-fix-1). The ECO design has its own sign-off
configuration, `signoff/rtu_eco_fix.toml`, with a `[frozen]` table against the ECO top, and its
own hand-off set in `build/handoff/fix/`.

![The fix's region of the top](doc/images/rtu_eco_fix.png)

The fix's region of the top: the ten spares in use (flop cyan, gates green), the nets that the fix
changed (yellow) and the clock leaf that the new flop joined (magenta).

The testbench is no longer locked. Its `deep_order` run now fills every slice's stack and keeps
eight node requests outstanding, which catches the top's control mutants 97 and 98; every other
survivor of release 1.3's draw is traced in mutants-3. The new bit's checks are in the ECO design's
bench patch `eco/fix/bench.patch`, inside the `tmax`, `csr`, `reset_core` and `reset_reg` runs; on
release 1.3's RTL they fail in 4 runs, which is the reason for the RTL patch (eco-fix-function-1).

### Targets of release 1.4

The targets apply to the ECO design, the patched ECO top with the slice ECO unchanged. Release 1.3's
ECO design stands beside it.

| Target | Release 1.3 ECO | Release 1.4 ECO design | Run | Met |
|---|---|---|---|---|
| Frozen check against the ECO base: 0 cells added, removed, moved or resized; base_layers, ports, pins, pin_order and outline | | 0, 0, 0 and 0; all five kept; 33 nets rerouted | signoff-make-7 | yes |
| Equivalence and RTL check against the patched netlist and the patched RTL | pass against release 1.3's | pass | signoff-make-7 | yes |
| Gate-level runs pass on the patched netlist and the fixed layout's netlist | 24 of 24 | 24 of 24 on the patched bench | signoff-make-7 | yes |
| Setup at SS, func and shift, at least +15 ps at the top and flat | top +44.6, flat +25.0 ps | top +40.5 (shift +929.3), flat +25.0 (shift +929.3) ps | signoff-make-7 | yes |
| Hold at FF, func and shift, at least +5 ps at the top and flat | top +11.9, flat +7.4 ps | top +11.9, flat +7.4 ps in both modes | signoff-make-7 | yes |
| DRC, LVS, routing | 0, pass, pass | 0, pass, pass | signoff-make-7 | yes |
| IR drop within 2.2% in the top | 1.51% | 1.51% | signoff-make-7 | yes |
| Every slice within 5 ps of its partner top registers, SS and FF | -3.5 and +3.7 ps | -3.5 and +3.7 ps | signoff-make-7 (clock-arrivals-eco-fix) | yes |
| Unit views within 5 ps of flat timing on every arc | within 1.52 ps | within 1.52 ps; csr_ack -0.61 / +0.13 ps | signoff-make-7 hand-off | yes |
| Unit cell power at TT on the workload at most 66.02 mW | 64.91 mW | 64.92 mW | signoff-make-7 (check-power-eco-fix) | yes |
| Chains of at most 350 flops, shift simulated through the chain that gained the flop | 343 at most, shift simulated | chain 16 from 332 to 333 flops, 343 at most; shift simulated through all 282 top chains | signoff-make-7 | yes |
| The new checks pass; throughput 6,633 box tests per 1,000 cycles and node latency 12 | | new checks pass; 6,633 and 12 | signoff-make-7, eco-fix-function-1 | yes |
| Mutants kept or raised in both draws at each level, on the base and the ECO design; slice 5, slice 23 and top 97 caught; coverage at least 90% | 26 of 30 each; control 16 (slice) and 18 (top) of 20 | slice 26 and 16, top 26 and 20, ECO design 26 and 20; top 97 and 98 caught; slice 5 and 23 not caught, shown unreachable from the ports; lines and branches 99.7/99.7% slice, 99.5/99.2% top and ECO design | signoff-make-7, mutants-3 | figures yes; slice 5 and 23 no |
| The four base layouts equal to release 1.3's record | | 8 of 8 DEF and GDS equal | signoff-make-7 (check-base-identity) | yes |
| SIGNOFF PASS for all five configurations from one clean `make signoff`, then `make handoff` and `make check-unit-liberty` | four PASS | four PASS in the clean run; the ECO design failed only `record` on a wrong recorded power, and passed whole on the same build once the record was renewed; three hand-off sets written and checked | signoff-make-7 | four yes; the ECO design's PASS is from a second whole run on the clean build |

### Specification targets

| Target | Specification | Frozen design | ECO | ECO design (shipping) |
|---|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 38 ps uncertainty, 5% OCV | slice +21.9, top +52.7, flat +22.6 ps | slice +25.0, top +44.6, flat +25.0 ps | top +40.5, flat +25.0 ps |
| Hold at FF | 10 ps uncertainty | slice +5.7, top +12.8, flat +5.7 ps | slice +7.4 (+5.1 at SS), top +11.9, flat +7.4 ps | top +11.9, flat +7.4 ps |
| Static IR drop | 0.8% slice, 2.2% top | 0.62% and 1.51% | 0.62% and 1.51% | 0.62% and 1.51% |
| Banned cells of the late kit update | none left after the ECO | 2,027 slice, 5,341 top | 0 and 0 | 0 and 0 |
| Outline, macros, pins | unchanged by the ECO | release 1.2's outline and locked pins | unchanged at both levels | unchanged, base layers frozen |
| Slice utilization | 56% +- 2 | 56.0% of the core by the synthesized netlist | | |
| Die area goals | slice at most 19,750 um2, top at most 206,000 um2 | 18,961.2 and 196,103.3 um2 | the same | the same |
| SLVT share | at most 25% | 0% | 0% | 0% |
| Node latency | at most 14 core cycles | 12 | 12 | 12 |
| Throughput, workload run | at least 6,400 box tests per 1,000 cycles | 6,633 | 6,633 | 6,633 |
| Placed cells | corrected plan 451,500 with 4% for the ECO (469,560) | 8 x 43,341 + 46,963 = 393,691 | 8 x 44,077 + 48,523 = 401,139 | 8 x 44,077 + 48,533 = 401,149, the 10 spares in use counted |
| Spare cells | the specification's plan (section Spare cells) | 8 x 520 + 1,227 = 5,387, with 5,434 tie cells | the same cells at the same places | 10 of the top's 1,227 in use, 5,377 left |
| Scan shift | chains of at most 350 flops | 282 chains at the top and 32 a slice, longest 343, shift simulated | the same chains, shift simulated | chain 16 one flop longer (333), shift simulated |
| Power at TT, workload | | 57.39 mW a slice, 466.6 mW the unit | 57.44 mW a slice, 467.1 mW the unit | 57.44 mW a slice, 467.1 mW the unit |

## What is closed and what is open

Closed in release 1.4:

- The t-max error bit is in the interface document, with the edge on which a dropped update is
  counted and the edge on which a register write takes effect, and in the specification's
  register file (section Top units). The frozen and ECO base designs keep release 1.3's map.
- The new checks fail on release 1.3's RTL in the `tmax`, `csr`, `reset_core` and `reset_reg`
  runs and pass on the patched RTL, including a sweep of an update across a clear at the boundary
  that the interface gives, where a copy with the clear winning fails (eco-fix-function-1).
- The patched RTL is synthesized and remapped to the updated kit as the base is, and proved equal
  to it (`make eco-fix-synth`).
- The metal-only fix takes ten spares into use with no cell added, removed, moved or resized, and
  its own guard is seen to stop a patch that moves, resizes or adds a cell (`make eco-fix-bad`,
  eco-fix-1). The metal-only trial's guard, open since release 1.3, is the same code.
- The rebuilt base layouts equal release 1.3's record (`make check-base-identity`, which is seen
  to fail on a changed byte and a missing file; base-identity-1).
- The project's own checks run on the ECO design as well as on the base designs, the spare check
  with the fix's record, which is seen to fail on a used spare that the record does not list.
- The top's control mutants 97 and 98 are caught. Every survivor of release 1.3's draw is traced
  (mutants-3).
- The design review holds rows T1 to T5 for this release's order.
- The clean `make signoff` of 0c5f844 gave SIGNOFF PASS for the four base configurations with
  every own check passing on the frozen design, the ECO and the ECO design, and the base layouts
  equal to release 1.3's (signoff-make-7). `make handoff` and `make check-unit-liberty` passed on
  all three sets of that build.
- Local CI on a clean clone of efb624a with an empty HOME passed 19 steps with no listed miss in
  15 min 4 s.

Open, with their figures:

- The ECO design's SIGNOFF PASS comes from a second whole run on the clean run's build, not from
  the clean `make signoff` itself. That run failed the ECO design's `record` check alone, on a
  power figure recorded from a run without the slice ECO's run (7.57 mW against 467.09 mW). The
  record is renewed (signoff-make-7), but no second clean `make signoff` ran.
- The new flop's clock leaf gained 12.38 um of wire, against the 10 um of the specification's
  spare rule (section Spare cells, Connections). The nearest `clk` spare flop stands 11.4 um from
  the leaf's wires, and no other is nearer (eco-fix-1).
- Slice mutants 5 and 23 are not caught. Both lose an upper push in a stack entry's own register,
  which no run at the ports can read back before it is overwritten (mutants-3), so the release's
  target of catching them is not met. Top mutant 23 writes a free stack entry and no port shows
  it either. Slice 2, 29 and top 0, 15 and 26 are traced in mutants-3.
- With the ten spares in use left out, the spine's nearest spares of some kinds lie beyond the
  plan's distance: nand2 26.0 um and nor2 24.4 um against 15, and2 35.9, or2 37.2, aoi21 36.2 and
  dff 36.3 um against 30. These are reported, not enforced.
- The top's worst setup path starts at `tmax_drop_count[0]`, which drives one of the fix's gates,
  and lost 4.1 ps (+44.6 to +40.5 ps).
- The slice's global route ends 2 tracks over on 2 gcell edges, with no edge short of tracks,
  and detailed routing leaves no violation. The slice's base layers do not change in this release.
- The top carries spares in 2.6% of its cells, above the 1 to 2% expected, because only about 21%
  of its row area holds cells and the distance rule sets the count by area. Its central channel's
  15 `clk` flops and clock gates serve no register there yet.
- The slice ECO's hold is +5.1 ps at SS, its worst corner, and the frozen slice's +5.7 ps at FF, at
  an SRAM data input whose view is typical only (integration-1).
- The spine keeps release 1.1's 50.22 um. At 46.17 and 48.06 um the global route went a track over
  beside the north slices' pin edge.
- The frozen flow's repairs still use cells that the late kit update bans, which the ECO replaces.
- `make backend-top` and `make eco` run sign-off's parasitics check inside the flow, so the layout
  needs the sign-off command as well as the layout tools.
- Power recovery does not use the SRAM flavour, because the GDS merge, flat timing, the views and
  the scan shift simulation don't cover it (recover-1).
- The four base sign-off steps of `make signoff` run without the lock that keeps top-level runs
  one at a time; the ECO design's step takes it.

Checks that the sign-off command reported as not applicable, with the report's reason:

| Configuration | Check | Reason |
|---|---|---|
| slice, top, slice ECO, top ECO, ECO design | antenna | the kit has no antenna rules |
| slice, top | frozen | the configuration freezes nothing |
| slice, slice ECO | rebuilt | no [[rebuilt]] view is listed |
| slice, slice ECO | levels | no macro is a hardened block with a gds and no netlist |
| slice, top, slice ECO, top ECO, ECO design | faults | no [[fault]] is listed for this run |

RTL freeze is declared at commit f6b5ec5. The one RTL change after it, commit 6105bd4, gates
the rarely loaded register banks, with the report `runs/clock-gating-1.rst` as its reason.
Neither the ECO nor releases 1.2 to 1.4 changed `rtl/`. The shipping RTL of release 1.4 is `rtl/`
with `eco/fix/rtl.patch` applied, which `make eco-fix-rtl` writes to `build/eco_fix/rtl/`.

## Running it

You need the installed `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, and the ASAP7 platform under
`$FLOW_HOME`. Make `build/` a link to a folder with room for the databases before you start.

| Command | What it does |
|---|---|
| `make check` | the checks that CI runs: model self-check, lock, design, bench, mutants and coverage at both levels, slice flow through scan stitching, placed-design check, equivalence, early sign-off at both levels, floorplan checks; a step whose every failing rule has a row in `signoff/pending` is printed as FAILED and counted as a listed miss |
| `make bench` | the thirteen testbench runs and a random-start run, with a pass count |
| `make bench-register-cut` | a register read cut by a core reset of the minimum length in every `clk` cycle of the read, at `reg_clk` periods of 10, 40 and 13.1 ns |
| `make bench-span-goal` | the span spacing case against c + 1 cycles for every span, which spans with leaf children miss |
| `make backend-slice` | the slice from synthesis to GDS and its views for the top |
| `make backend-top` | the top from its floorplan to GDS |
| `make signoff` | both levels to GDS, their sign-off, the project's own checks, then the ECO of both levels, its sign-off and the same checks on it, then the checks' failing cases, the register cut sweep and the span goal (`doc/signoff.rst`) |
| `make signoff-checks` | the project's own checks alone, on what the last whole runs left |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and SDC by mode, of both levels, for the frozen design in `build/handoff/frozen/` and for the ECO in `build/handoff/eco/`, as the integration notes describe (section Hand-off views) |
| `make eco` | the late kit update (`build/kit_eco/`) and the ECO of both routed levels (`build/eco/`); the top's second round runs sign-off's parasitics check on the first round's layout |
| `make check-unit-liberty` | the unit's SS timing view of each hand-off set against flat timing of the routed unit, within 5 ps |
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
| `eco/` | the ECO's scripts and the metal-only trial; release 1.4's metal-only fix (`fix_top.tcl`, `fix_top.tsv`, `fix/`), which runs at commit ed700a8 |
| `designs/` | design file of the slice, and release 1.4's ECO design file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model; `tests/cases/` holds the cases it generates |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and power recovery scripts by level |
| `tools/` | tool versions, the make include with every tool command, the synthesis script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
