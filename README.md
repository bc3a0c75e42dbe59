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
| 1.5 | 52677bd | signoff-make-8 | SIGNOFF PASS at the slice, the slice ECO and the top ECO; the top failed `record` alone (excepted endpoints) and passed whole on the same build once it was renewed | 196,103.3 um2 | 64.60 and 65.09 mW | 393,161 and 401,125, with 10,821 spare and spare tie cells beside each |

Releases 1.0 to 1.4 stay buildable from their commits. Release 1.1 kept release 1.0's outline
and took back clock power, cells and hold buffers at their causes. Release 1.2 took back the area
that release 1.1 freed. Release 1.3 added spare cells at both levels for late fixes in metal only.
Release 1.4 added `ERROR_STATUS[2]` to the ECO top in metal only, on those spares. Release 1.5
mends two faults of the RTL, takes that bit into `rtl/`, and lays out both levels and the ECO anew
with release 1.3's floorplan, macros, pins, port budgets, clock plan and spare plan.

## Release 1.5

Release 1.5 mends two faults of the RTL that were found at the unit's ports, and takes
`ERROR_STATUS[2]` (t-max update dropped), which release 1.4 added in metal only, into `rtl/`. Both
levels and the ECO onto the late kit update are laid out anew from this RTL with release 1.3's
floorplan, macros, pins, port budgets, clock plan and spare plan.

- **Register crossing.** After a core reset of the minimum length, a read that the core had made
  just before the reset could be made again. The host then saw `csr_ack` rise with `csr_req` low,
  or its next read returned the previous register's value. The front end now holds its request
  to the core only until it takes the core's acknowledge, and after a core reset the register
  file serves again only once its serving flag has made a round trip through the front end,
  instead of after a fixed 16 cycles. This holds at any `reg_clk` period longer than five `clk`
  periods (crossing-1).
- **Span hand-over.** A long shallow span of c rays with internal children held the lane for
  c + 3 cycles instead of c + 1. `node_ready` now promises a start for a record from six cycles
  after it, the top's shortest response path, and may rise while the next span's first index
  waits in the list reader's word buffer, with lane reads going before t-max reads until that
  record is read. Such spans now take c + 1 cycles (handover-1). A span whose node has two leaf
  children still takes c + 7, because `node_ready` must wait for leaf-queue room for every hit
  of the rays still to enter (see open items).
- The comment above `ray_open` in `rtu.sv` now says that the ports follow the pipelined reset.

Release 1.4's metal-only fix (`eco/fix_top.tcl`, `eco/fix_top.tsv`, `eco/fix/`, `flow/eco_fix.mk`,
`flow/eco_fix_rtl.mk`, `signoff/rtu_eco_fix.toml`, `designs/rtu_eco_fix.json`) and its base
identity check (`checks/base_identity.py`, `flow/base_layouts.tsv`) are no longer built: the new
layouts have the bit in their RTL. The files, with their tools' includes `tools/eco_fix.mk` and
`tools/layout_command.mk` and the fix's picture `doc/images/rtu_eco_fix.png`, stay in the tree
and run at commit ed700a8. The spare
cells stay at both levels for later fixes in metal only.

Release 1.5 is built by commit 52677bd. Later commits add the register cut sweep to `make signoff`
and the span spacing case to the slice's sign-off list, renew the recorded figures, and change
documents and records. Its clean sign-off run (signoff-make-8) built the layouts at commit e83e8e9
in a fresh clone and ran `make signoff` after moving the clone to 52677bd, which changes the
testbench, its cases and the recorded bench figures and leaves every layout stage as it was. The
slice, the slice ECO and the top ECO gave SIGNOFF PASS. The top failed `record` alone, on 336
excepted endpoints against the 328 recorded before the serving flag's crossing added eight. With
the figure renewed on the same build, the top's configuration ran whole again there and gave
SIGNOFF PASS. Every own check passed on the frozen design and on the ECO, the span goal stands as a
listed miss, and `make handoff` and `make check-unit-liberty` passed on both sets. The figures
below come from that build. Paths through the SRAMs, power and IR drop are estimates, because the
SRAM views are typical only.

### Targets of release 1.5

| Target | Release 1.4 (shipping ECO design) | Release 1.5 | Run | Met |
|---|---|---|---|---|
| A register read cut by a core reset of the minimum length in every `clk` cycle of the read, at `reg_clk` 10, 13.1 and 40 ns: one `csr_ack` a request, none while `csr_req` is low, each read its own register | `csr_ack` with no request and `BATCH_TIMEOUT` read as 0x10 at 40 ns; cut reads made again before the earliest edge at 10 and 13.1 ns | pass at all three periods (114, 148 and 450 steps) | crossing-1; on signoff-make-8's bench, by hand | yes |
| Shallow span of 256 rays with internal children: c + 1 = 257 cycles | 259 | 257 | handover-1, signoff-make-8 | yes |
| Shallow span of 256 rays with two leaf children: c + 1 = 257 cycles | 263 | 263 (the specification's c + 7) | handover-1 | no |
| Workload throughput, at least 6,400 box tests per 1,000 cycles | 6,633 | 6,662 | signoff-make-8 | yes |
| Node latency, at most 14 cycles | 12 | 12 | signoff-make-8 | yes |
| SIGNOFF PASS at all four configurations from one clean `make signoff`, every own check passing, `make handoff` and `make check-unit-liberty` | four base PASS, the ECO design's in a second run | three PASS in the clean run; the top failed `record` alone and passed whole on the same build once the figure was renewed; every own check passing, the span goal a listed miss; both hand-off sets written and checked | signoff-make-8 | three yes; the top's PASS is from a second whole run on the clean build |

### Specification targets

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 38 ps uncertainty, 5% OCV | slice +24.1, top +47.2, flat +23.4 ps | slice +26.6, top +45.2, flat +23.9 ps |
| Hold | 10 ps uncertainty | slice +4.6 (SS) and +7.0 (FF), top +12.8 (FF), flat +7.1 (FF) ps | slice +3.2 (SS) and +6.1 (FF), top +12.2 (FF), flat +6.9 (FF) ps |
| Static IR drop | 0.8% slice, 2.2% top | 0.62% and 1.51% | 0.62% and 1.51% |
| Banned cells of the late kit update | none left after the ECO | 2,065 slice, 6,205 top | 0 and 0 |
| Outline, macros, pins | unchanged by the ECO | release 1.2's outline and locked pins | unchanged at both levels |
| Slice utilization | 56% +- 2 | 56.0% of the core by the synthesized netlist | |
| Die area goals | slice at most 19,750 um2, top at most 206,000 um2 | 18,961.2 and 196,103.3 um2 | the same |
| SLVT share | at most 25% | 0% | 0% |
| Node latency | at most 14 core cycles | 12 | 12 |
| Throughput, workload run | at least 6,400 box tests per 1,000 cycles | 6,662 | 6,662 |
| Placed cells | corrected plan 451,500 with 4% for the ECO (469,560) | 8 x 43,173 + 47,777 = 393,161 | 8 x 44,025 + 48,925 = 401,125 |
| Spare cells | the specification's plan (section Spare cells) | 8 x 520 + 1,227 = 5,387, with 5,434 tie cells | the same cells at the same places |
| Scan shift | chains of at most 350 flops | 282 chains, longest 343 (slice) and 333 (top), shift simulated | the same chains, shift simulated |
| Clock arrivals | every slice within 5 ps of its partner top registers | -3.5 (SS) and +4.2 (FF) ps | -4.5 (SS) and +4.8 (FF) ps |
| Unit views against flat timing | within 5 ps | within 3.1 ps | within 3.3 ps |
| Power at TT, workload | | 57.41 mW a slice, 466.8 mW the unit, unit cell power 64.60 mW | 57.46 mW a slice, 467.3 mW the unit, unit cell power 65.09 mW |

## What is closed and what is open

Closed in release 1.5:

- A register access that the front end has acknowledged is never made again after a core reset,
  at any `reg_clk` period longer than five `clk` periods. The register cut sweep fails on the RTL
  before the mend and passes after it at 10, 13.1 and 40 ns (crossing-1).
- A long shallow span with internal children holds the lane for c + 1 cycles, with no flop added
  to the slice, the reader's depth, the node latency of 12 and the leaf queue's rule unchanged
  (handover-1).
- `ERROR_STATUS[2]` is in `rtl/`, in the frozen design and its ECO, and both are laid out from it.
  The interface document and the specification describe one register map.
- The interface document and the specification hold the statements that were false or missing:
  the read-ahead across spans, the lane's pause for leaf-queue room, the scope of the throughput
  goal, infinite inputs, the node-cache latency, the earliest edge of an access made again after
  a core reset, queued t-max updates, the `reg_clk` range, a lower `BATCH_TIMEOUT` and rays in
  flight. The design review holds rows U1 and U2 for the two faults.
- The slice's, the slice ECO's and the top ECO's sign-off passed in the clean run, with every own
  check passing on the frozen design and the ECO. `make handoff` wrote both sets and `make
  check-unit-liberty` passed both (signoff-make-8). The slice's sign-off list now runs the span
  spacing case too, which catches control mutant 105.
- Local CI on a clean clone with an empty HOME passed 17 steps with no listed miss: on 52677bd in
  24 min 45 s beside the clean run, and on 1d959af in 21 min 23 s.

Open, with their figures:

- A shallow span whose node has two leaf children holds the lane for c + 7 = 263 cycles, against
  the c + 1 that was asked. `node_ready` must wait until the leaf queue has room for a hit on each
  leaf child of every ray still to enter, or a stalled leaf port could hold those rays out of the
  lane after the node arrives. `check-span-goal` stands as the listed miss
  `check-span-goal:leaf_children` (handover-1).
- The top's SIGNOFF PASS comes from a second whole run on the clean run's build. The clean
  run failed the top's `record` check alone, on 336 excepted endpoints against a recorded 328: the
  serving flag's crossing adds eight endpoints to the register crossing's exceptions, and the
  record had been renewed for the bench figures only. No second clean `make signoff` ran.
- The slice ECO's hold is +3.2 ps at SS, from `bcast_node[84]` to the slice input register, and
  the frozen slice's +4.6 ps at SS, from `tmax_value[11]`, both inputs whose budget the top meets.
  Sign-off's floor is 0 after the 10 ps uncertainty; release 1.4's slices had +5.1 and +5.7 ps.
- Slice mutants 5 and 23 survive: both lose an upper push in a stack entry's own register, which
  no run at the ports can read back before it is overwritten (mutants-3). Slice 2 and 29 and top
  0, 15 and 23 survive as well. Slice control mutant 110 (the hand-over gap never set) survives
  the slice's list with the span spacing case. The new `node_ready` rule brings a node no
  earlier than two cycles after the span ahead's last ray, so the gap flag may no longer change
  anything at the ports; this is reasoned, not proved. Lines 265 and 266 of `span_issue.sv` (a
  node that waits for its first ray) are not covered, for the same reason.
- The register cut sweep joined `make signoff` after signoff-make-8's commit. It passed on that
  run's bench, run by hand.
- The slice's global route ends 2 tracks over on 2 gcell edges, with no edge short of tracks,
  and detailed routing leaves no violation.
- The top carries spares in 2.6% of its cells, above the 1 to 2% expected, because only about 21%
  of its row area holds cells and the distance rule sets the count by area.
- The spine keeps release 1.1's 50.22 um. At 46.17 and 48.06 um the global route went a track over
  beside the north slices' pin edge.
- The frozen flow's repairs still use cells that the late kit update bans, which the ECO replaces.
- `make backend-top` and `make eco` run sign-off's parasitics check inside the flow, so the layout
  needs the sign-off command as well as the layout tools.
- Power recovery does not use the SRAM flavour, because the GDS merge, flat timing, the views and
  the scan shift simulation don't cover it (recover-1).
- The four sign-off steps of `make signoff` run without the lock that keeps top-level runs one at
  a time.

Checks that the sign-off command reported as not applicable, with the report's reason:

| Configuration | Check | Reason |
|---|---|---|
| slice, top, slice ECO, top ECO | antenna | the kit has no antenna rules |
| slice, top | frozen | the configuration freezes nothing |
| slice, slice ECO | rebuilt | no [[rebuilt]] view is listed |
| slice, slice ECO | levels | no macro is a hardened block with a gds and no netlist |
| slice, top, slice ECO, top ECO | faults | no [[fault]] is listed for this run |

RTL freeze is declared at commit f6b5ec5. The RTL changes after it are commit 6105bd4, which gates
the rarely loaded register banks (clock-gating-1), and the mends of release 1.5, commits 47f4528
and 6faf3e0 (crossing-1, handover-1), which also take in release 1.4's `ERROR_STATUS[2]`
(eco-fix-function-1).

## Running it

You need the installed `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, and the ASAP7 platform under
`$FLOW_HOME`. Make `build/` a link to a folder with room for the databases before you start.

| Command | What it does |
|---|---|
| `make check` | the checks that CI runs: model self-check, lock, design, bench, mutants and coverage at both levels, slice flow through scan stitching, placed-design check, equivalence, early sign-off at both levels, floorplan checks; a step whose every failing rule has a row in `signoff/pending` is printed as FAILED and counted as a listed miss |
| `make bench` | the fourteen testbench runs and a random-start run, with a pass count |
| `make bench-register-cut` | a register read cut by a core reset of the minimum length in every `clk` cycle of the read, at `reg_clk` periods of 10, 40 and 13.1 ns |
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
