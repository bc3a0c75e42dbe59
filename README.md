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
| 1.1 | 233b0f4 | signoff-make-3, top-signoff-7, top-eco-signoff-5 | SIGNOFF PASS for the slice and the slice ECO in make signoff; the top PASS and the top ECO OPEN (one listed slew) after the renewed record | 64.5 and 64.9 mW | 393,500 and 400,479 | 9,710 and 9,749 |

Release 1.0 stays buildable from its commit. Release 1.1 keeps the function, the outline, the
macros, the pins, the unit's port budgets and the testbench of release 1.0, and takes back clock
power, cells and hold buffers at their causes: clock gates on the register banks that the
workload loads rarely, a top clock tree balanced against the slices at both corners, scan chains
ordered by clock arrival, hold repaired to measured margins and no further, re-derived slice
input delays and a power recovery stage after routing. `runs/measure-1.rst` measured release 1.0
and `runs/measure-2.rst` measures release 1.1 the same way.

## Release 1.1

Release 1.1 is commit 233b0f4. `make signoff` from a clean checkout of that commit
(signoff-make-3, record `runs/signoff-make-3.rst`) gave SIGNOFF PASS for the slice and the slice ECO. The top failed only its record
check, on the power figure that an earlier record run had taken without the slices' power, and
the top ECO failed the same figure and has one slew miss open in `signoff/pending`. Every own
check passed but the slice's outline utilization, which fails at both levels of checks and is
listed. Whole sign-off runs of the top and the top ECO on the same build, after the power figure was renewed, gave SIGNOFF PASS (top-signoff-7) and SIGNOFF OPEN with only the listed slew open (top-eco-signoff-5). The figures below come
from that run, from the record runs on the same layouts (`runs/record-runs-1.rst`) and from the
measurement targets on them (measure-2). Paths through the SRAMs, power and IR drop are
estimates, because the SRAM views are typical only. The routed layouts are pictured in
`doc/images/` (`rtu_slice.png`, `rtu.png`, `rtu_slice_eco.png`, `rtu_eco.png`).

### Targets of release 1.1

The targets apply to the ECO design, which ships on the late kit update. The frozen design's
figures stand beside them.

| Target | Release 1.0 | Release 1.1 frozen | Release 1.1 ECO | Run | Met |
|---|---|---|---|---|---|
| Unit cell power at TT on the workload, at least 5% below release 1.0 | 100.23 mW frozen, 100.83 mW ECO | 64.50 mW (-35.6%) | 64.94 mW (-35.6%) | measure-1, measure-2 | yes |
| Placed cells of the unit, at least 3% below release 1.0 | 449,233 and 462,228 | 393,500 (-12.4%) | 400,479 (-13.4%) | record runs | yes |
| Hold buffers of the unit, at least 30% fewer | 28,837 and 34,077 | 9,710 (-66%) | 9,749 (-71%) | measure-1, measure-2 | yes |
| Each slice's mean register clock within 5 ps of its partner top registers, SS and FF | +4.2 ps at SS, +17.2 ps at FF | +3.4 ps at SS, +3.5 ps at FF | +3.9 ps at SS, +5.2 ps at FF | measure-1, measure-2 | frozen yes, ECO no at FF (two slices, by 0.1 and 0.2 ps) |
| Setup at SS at least +15 ps, each level and flat | | slice +20.1, top +23.2, flat +23.0 ps | slice +16.1, top +0.1, flat +9.6 ps | record runs, flat timing | frozen yes, ECO no |
| Hold at FF at least +5 ps, each level and flat | | slice +5.1, top +13.3, flat +5.1 ps | slice +5.5, top +12.7, flat +5.5 ps | record runs, flat timing | yes |
| Throughput and node latency unchanged or better | 6,633 box tests per 1,000 cycles, 12 cycles | 6,633, 12 | the same | record runs | yes |
| Scan chains of at most 350 flops, unchanged | longest 343 | longest 343 | the same chains | scan records | yes |
| Coverage unchanged or better | slice 99.7%, 99.7%; top 99.5%, 99.2% | the same | the same | clock-gating-1, local CI | yes |
| Mutants unchanged or better | slice 27 of 30, 15 of 20; top 27 of 30, 18 of 20 | slice 26 of 30, 16 of 20; top 26 of 30, 18 of 20 | the same | clock-gating-1, local CI | no: one mutant fewer of 30 at each level, control mutants equal or better |
| SIGNOFF PASS at all four configurations and every own check passing, from a clean `make signoff` | signoff-make-2 | slice PASS, top FAIL on its record alone (PASS in the rerun top-signoff-7) | slice PASS, top FAIL on its record, one slew open (OPEN in the rerun top-eco-signoff-5) | signoff-make-3 | no |

The ECO rows of the setup target miss. Power recovery spends the top's slack down to the flow's
floor, and on those paths the flow's extraction now reads setup 24 to 32 ps better than
sign-off's (measure-2), so the top ECO keeps only +0.1 ps on a path from a slice's `leaf_valid`
into the leaf merge, and +9.6 ps in flat timing. The margin rule gives 62.5 ps for the frozen top
and 47.4 ps for the top ECO from these figures, and they were not applied in this release.

### Specification targets

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 38 ps uncertainty, 5% OCV | slice +20.1 ps, top +23.2 ps, flat +23.0 ps | slice +16.1 ps, top +0.1 ps, flat +9.6 ps |
| Hold at FF | 10 ps uncertainty | slice +5.1 ps, top +13.3 ps, flat +5.1 ps | slice +5.5 ps, top +12.7 ps, flat +5.5 ps |
| Static IR drop | 0.8% slice, 2.2% top | slice 0.62%, top 1.54% | slice 0.62%, top 1.55% |
| Banned cells of the late kit update | none left after the ECO | 2,104 slice, 7,077 top | 0 and 0 |
| Outline, macros, pins | unchanged by the ECO, and in release 1.1 unchanged from release 1.0 | outline, macros and pins of release 1.0 | unchanged at both levels |
| Slice utilization | 56% | 53.8% of the core by the synthesized netlist (miss, see below) | |
| Die area goals | slice at most 19,750 um2, top at most 206,000 um2 | 19,712.1 and 205,206.9 um2 | 19,712.1 and 205,206.9 um2 |
| SLVT share | at most 25% | 0% | 0% |
| Node latency | at most 14 core cycles | 12 | 12 |
| Throughput, workload run | at least 6,400 box tests per 1,000 cycles | 6,633 | 6,633 |
| Placed cells | corrected plan 451,500 with 4% for the ECO (469,560) | 8 x 43,233 + 47,636 = 393,500 | 8 x 43,975 + 48,679 = 400,479 |
| Scan shift | chains of at most 350 flops | 282 chains, longest 343, shift simulated | the same chains, shift simulated |
| Power at TT, workload | | 57.39 mW a slice, 466.7 mW the unit | 57.43 mW a slice, 467.1 mW the unit |

The ECO's changes are in `runs/eco-2.rst`, the cell budget in the specification (section Cell
budget) and the late kit update in the specification (section Late kit update) and the
integration notes (section ECO onto the late kit update).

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
- The ECO is applied again (eco-2).
- The failing case of the command check and the equivalence targets take their tool names from
  `tools/`.
- The unit's pins stand where release 1.0 put them (`make check-unit-pins`).

Open, with their figures:

- The whole sign-off of the top and of the top ECO in signoff-make-3 failed the record check on
  `power_mw` alone. A whole run of the top counts the slices' power (466.67 and 467.11 mW), and
  the record runs before it had run without the levels check and recorded the top's own cells
  alone (7.55 and 7.64 mW). The figures were renewed afterwards by runs of the power and levels
  checks with `--record` on the same build (top-power-record-1, top-eco-power-record-1). Whole runs of both on the same build then gave SIGNOFF PASS for the top (top-signoff-7) and SIGNOFF OPEN for the top ECO, with only the listed slew open (top-eco-signoff-5). These reruns are not a clean `make signoff`.
- The slice's outline utilization is 53.8% of the core by the synthesized netlist, against the
  specification's 56% +- 2, because release 1.1 keeps the outline of release 1.0 while clock
  gating removed 4,218 synthesized cells (`signoff/pending`, row `check-floorplan-slice`).
  `make check-floorplan-slice` in CI and `check-floorplan-final` in `make signoff` fail on it.
- The top ECO fails one slew: 333.4 ps at a scan input of `u_node_broadcast` against 320 ps.
  The ECO resizes a banned BUFx2 on that long scan link to BUFx3 and routes it again, and its
  own extraction reads the pin under the 272 ps that its slew repair aims at
  (`signoff/pending`, row `rtu_eco:electrical:slew/*`).
- Setup of the ECO design misses the project's 15 ps floor, with +0.1 ps in the top ECO and
  +9.6 ps in its flat timing (see the targets above). One attempt was made (a setup margin of
  31.1 ps in the top ECO), not three.
- After the ECO two slices stand 5.1 and 5.2 ps from their top registers at FF, against the
  5 ps target (measure-2).
- Mutant scores fell by one of the 30 at each level (slice 26, top 26, against 27), with the
  control mutants at 16 of 20 in the slice (15 before) and 18 of 20 in the top. The draw moved
  with the new clock gates, and survivors 5 and 23 of the slice and 23, 97 and 98 of the top lie
  on them (clock-gating-1). No bench run fills or pops the span stack deeply in every slice, and
  the locked testbench can't take a new test.
- Hold at FF stays thin in the slice: +5.1 ps frozen and in flat timing, at an SRAM input, which
  rests on a typical-only SRAM view.
- The frozen flow's hold and setup repairs still use cells that the late kit update bans (BUFx2
  and four-input gates), so the ECO still resizes 1,367 buffers in the slice and 6,053 in the
  top. Only the new steps of release 1.1 avoid banned cells.
- Power recovery does not use the SRAM flavour, because the GDS merge, flat timing, the views
  and the scan shift simulation don't cover it (recover-1).
- The top's unit input ports still take 4,092 hold buffers, as far as their fixed budgets and
  the shorter insertion allow.
- `make handoff` was not run for release 1.1. The integration notes give release 1.0's
  hand-off figures.
- Local CI on a clean clone of commit fad6a92 with an empty HOME passed 15 of its 16 steps in
  25 minutes, while `make signoff` shared the machine. Its floorplan step fails on the slice's
  utilization above, and its time is over the 20-minute aim.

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
| `make check` | the checks that CI runs: model self-check, lock, design and bench at both levels, slice flow through scan stitching, placed-design check, equivalence, early sign-off at both levels, floorplan checks |
| `make bench` | the twelve testbench runs and a random-start run, with a pass count |
| `make backend-slice` | the slice from synthesis to GDS and its views for the top |
| `make backend-top` | the top from its floorplan to GDS |
| `make signoff` | both levels to GDS, their sign-off, the project's own checks, then the ECO of both levels, its sign-off and the same checks on it (`doc/signoff.rst`) |
| `make signoff-checks` | the project's own checks alone, on what the last whole runs left |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, and SDC by mode, of both levels, for the frozen design in `build/handoff/frozen/` and for the ECO in `build/handoff/eco/`, as the integration notes describe (section Hand-off views) |
| `make eco` | the late kit update (`build/kit_eco/`) and the ECO of both routed levels (`build/eco/`) |
| `make check-unit-liberty` | the unit's SS timing view against flat timing of the routed unit, within 5 ps |
| `make check-unit-pins` | the unit's pins against their committed places (`flow/top/unit_pins.tcl`), within 1 nm |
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
