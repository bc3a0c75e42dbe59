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
| 1.6 | a31fda0 | signoff-make-10 | SIGNOFF PASS at all four configurations; own checks failed on the clock arrivals of the frozen design and the ECO, and on the register cut sweep, which lacked its log folder and passed on the same build once mended | 196,103.3 um2 | 65.70 and 66.19 mW | 400,114 and 407,391, with 10,821 spare and spare tie cells beside each |
| 1.7 | fb45823 | signoff-make-11 | SIGNOFF PASS at all four configurations, every own check passing | 196,103.3 um2 | 65.69 and 66.18 mW | 400,114 and 407,385, with 10,821 spare and spare tie cells beside each |

Releases 1.0 to 1.6 stay buildable from their commits. Release 1.1 kept release 1.0's outline
and took back clock power, cells and hold buffers at their causes. Release 1.2 took back the area
that release 1.1 freed. Release 1.3 added spare cells at both levels for late fixes in metal only.
Release 1.4 added `ERROR_STATUS[2]` to the ECO top in metal only, on those spares. Release 1.5
mended the register crossing, took that bit into `rtl/`, and laid out both levels and the ECO
anew. Release 1.6 mends the span hand-over and lays out both levels and the ECO anew, each time
with release 1.3's floorplan, macros, pins, port budgets, clock plan and spare plan. Release 1.7
trims the top's clock on sign-off's parasitics with the trunk's buffers as well, so the top from
its clock trim on and the top ECO are laid out anew. Its RTL, slice and slice ECO are release 1.6's.

## Release 1.6

With spans issued back to back, every shallow span of c rays holds the lane for c + 1 cycles,
whatever its count and the kinds of its node's children, as the specification gives (section
Throughput). The node latency stays at 12 cycles, `node_ready` still promises that a record
which the top sends from six cycles after it starts on arrival, and no leaf item is lost.

- **List reader.** The reader fetches a list word also in the cycle that its front word is used
  up, so a list that ends in a word of one or two indices no longer delays the next span's first
  index. `node_ready` may rise on that index in the word buffer or in the word on its way there,
  with at most one index ahead of it unread.
- **Leaf queue.** The 16-entry leaf queue keeps one entry a ray. A ray with two leaf items writes
  one entry marked as a pair; its second item, child 1's for every ray of the span, is held once
  in one of two pair registers that the span takes with its first ray, and is sent in the cycle
  after the first. `node_ready` needs an entry for each ray in the lane and still to enter, one
  for the next span's first ray and a free pair register: 14 of the 16 entries at worst.

The slice has 11,068 flops in 32 scan chains of 345 and 346 (at most 350). The testbench's
`span_counts` case (every count modulo 8 behind internal and behind leaf children) and
`span_spacing` case hold every shallow span that follows another to exactly c + 1 cycles; both
fail on release 1.5's RTL (handover-2).

Release 1.4's metal-only fix (`eco/fix_top.tcl`, `eco/fix_top.tsv`, `eco/fix/`, `flow/eco_fix.mk`,
`flow/eco_fix_rtl.mk`, `signoff/rtu_eco_fix.toml`, `designs/rtu_eco_fix.json`) and its base
identity check (`checks/base_identity.py`, `flow/base_layouts.tsv`) are not built: the layouts
have the bit in their RTL. The files, with their tools' includes `tools/eco_fix.mk` and
`tools/layout_command.mk` and the fix's picture `doc/images/rtu_eco_fix.png`, stay in the tree
and run at commit ed700a8. The spare cells stay at both levels for later fixes in metal only.

### Targets of release 1.6

| Target | Release 1.5 | Release 1.6 | Run | Met |
|---|---|---|---|---|
| Shallow spans of 32 to 255 rays behind internal children, every count modulo 8: c + 1 cycles | c + 3 for c = 1 and c + 2 for c = 2 (mod 8), c + 1 for the rest | c + 1 for every span | handover-2, signoff-make-10 | yes |
| Shallow spans behind leaf children, 32 to 256 rays: c + 1 cycles | c + 7 (263 for 256 rays) | c + 1 (257 for 256 rays) | handover-2, signoff-make-10 | yes |
| The testbench's case for both, failing on release 1.5's RTL | none (the span spacing case allowed c + 7) | `span_counts` and `span_spacing`, in the sign-off lists of both levels | handover-2 | yes |
| Node latency, at most 14 cycles | 12 | 12 | signoff-make-10 | yes |
| Workload throughput, at least 6,400 box tests per 1,000 cycles | 6,662 | 6,794 | signoff-make-10 | yes |
| Scan chains of at most 350 flops | 343 | 346 (slice), 333 (top) | signoff-make-10 | yes |

## Release 1.7

Every slice now stands within the specification's 5 ps of its partner top registers at SS and FF
(section Clocks), in the frozen design and in the ECO. Sign-off's extraction reads the west
slices 11 to 12 ps later against their partners than the east ones, where the flow's own
extraction, on which the route stage balances, reads them within 2.5 ps. The partners of every
slice lie on several columns, so the taps' branches alone cannot part them. The top's clock trim,
which times the routed top flat on sign-off's parasitics of both levels, now also resizes the
trunk's buffers below the split (the buffer of each half of the H and the four column nodes), and
it trims in rounds that measure each choice in full (frozen-trim-3). The top ECO runs the same
trim on its first round.

Release 1.7 is built by commit fb45823. Its sign-off run, signoff-make-11, ran `make signoff` at
1373e27, which adds documents only, in a clean clone whose build folder held signoff-make-10's
synthesis, slice, slice ECO and top up to power recovery. `make build/top/final.gds` and `make eco`
had built the trimmed top and the top ECO from them at fb45823. The run built no database again,
and it wrote the ECO's two GDS files again from the same DEF files, whose inputs were newer in the
clone. It gave SIGNOFF PASS for the slice, the top, the slice ECO and the top ECO, and every own
check passed, the register cut sweep included, with no listed miss. `make handoff` wrote both sets and `make
check-unit-liberty` passed both on that build (handoff-4). The figures below come from that build.
Paths through the SRAMs, power and IR drop are estimates, because the SRAM views are typical only.

### Targets of release 1.7

| Target | Release 1.6 | Release 1.7 | Run | Met |
|---|---|---|---|---|
| Frozen design: every slice within 5 ps of its partner top registers at SS and FF | -6.5 to +6.2 ps at SS, up to +6.4 ps at FF | -3.3 to +0.4 ps at SS, +0.3 to +2.9 ps at FF | signoff-make-11 | yes |
| ECO: the same | -6.5 to +5.1 ps at SS, up to +7.0 ps at FF | -3.5 to -0.9 ps at SS, +0.9 to +2.7 ps at FF | signoff-make-11 | yes |
| One clean `make signoff`: SIGNOFF PASS at all four configurations, every own check passing with the register cut sweep, and both hand-off sets written and checked | four PASS; the clock arrivals and the register cut sweep failed | four PASS, every own check passing, no listed miss; both sets written and checked | signoff-make-11, handoff-4 | yes |
| RTL unchanged | | release 1.6's RTL | | yes |

### Specification targets

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 38 ps uncertainty, 5% OCV | slice +21.2, top +55.3, flat +22.0 ps | slice +17.7, top +40.8, flat +22.0 ps |
| Hold | 10 ps uncertainty | slice +11.8 (SS) and +7.0 (FF), top +4.7 (FF), flat +4.8 (FF) ps | slice +10.9 (SS) and +8.4 (FF), top +10.7 (FF), flat +8.4 (FF) ps |
| Static IR drop | 0.8% slice, 2.2% top | 0.62% and 1.51% | 0.62% and 1.52% |
| Banned cells of the late kit update | none left after the ECO | 2,104 slice, 8,931 top | 0 and 0 |
| Outline, macros, pins | unchanged by the ECO | release 1.2's outline and locked pins | unchanged at both levels |
| Slice utilization | 56% +- 2 | 55.7% of the core by the synthesized netlist | |
| Die area goals | slice at most 19,750 um2, top at most 206,000 um2 | 18,961.2 and 196,103.3 um2 | the same |
| SLVT share | at most 25% | 0% | 0% |
| Node latency | at most 14 core cycles | 12 | 12 |
| Throughput, workload run | at least 6,400 box tests per 1,000 cycles | 6,794 | 6,794 |
| Placed cells | corrected plan 451,500 with 4% for the ECO (469,560) | 8 x 43,591 + 51,386 = 400,114 | 8 x 44,358 + 52,521 = 407,385 |
| Spare cells | the specification's plan (section Spare cells) | 8 x 520 + 1,227 = 5,387, with 5,434 tie cells | the same cells at the same places |
| Scan shift | chains of at most 350 flops | 282 chains, longest 346 (slice) and 333 (top), shift simulated | the same chains, shift simulated |
| Clock arrivals | every slice within 5 ps of its partner top registers | -3.3 to +0.4 ps at SS, +0.3 to +2.9 ps at FF | -3.5 to -0.9 ps at SS, +0.9 to +2.7 ps at FF |
| Unit views against flat timing | within 5 ps | within 2.9 ps | within 2.9 ps |
| Power at TT, workload | | 57.56 mW a slice, 467.9 mW the unit, unit cell power 65.69 mW | 57.61 mW a slice, 468.4 mW the unit, unit cell power 66.18 mW |

## Testbench after release 1.7

The testbench's `leaf_share` run judges how the leaf port is shared among the slices: with all
eight offering items, each must get one item in every eight once the up to ten items held in the
merges have left, as the interface document gives (section Ordering and collisions). Before it, a
merge whose round-robin pointer falls back to input 0 after every pause, and so starves the even
slice of each column, passed every run. `make bench-merge-reset` plants that fault in a copy of
the RTL, and CI requires `leaf_share` to fail on it (leaf-share-1). The run is in the third entry
of sign-off's bench list, which keeps twelve entries.

The RTL and the layouts are release 1.7's, and the release's figures above come from
signoff-make-11 at 1373e27, whose bench did not have this run. At commit 4e23431 sign-off's lock,
design, bench, mutants and coverage checks passed at the top with it (leaf-share-1), with the same
four top survivors. Its gate-level runs have not run: no whole sign-off has run on this bench.
Local CI on a clean clone of 9b3a4b6 with an empty HOME passed 18 steps with no listed miss in
20 min 46 s, the planted merge fault among them.

## What is closed and what is open

Closed in release 1.7:

- Every slice stands within the specification's 5 ps of its partner top registers, at -3.3 to
  +0.4 ps at SS and +0.3 to +2.9 ps at FF in the frozen design, and at -3.5 to -0.9 ps at SS and
  +0.9 to +2.7 ps at FF in the ECO (signoff-make-11). The clock trim resizes the trunk's buffers below the split, the trim
  buffers and the taps on sign-off's parasitics (frozen-trim-3), and `clock-arrivals-signoff` and
  `eco-clock-arrivals-signoff` pass. The pending list is empty.
- The slice, the top, the slice ECO and the top ECO gave SIGNOFF PASS in one clean `make signoff`
  (signoff-make-11), and every own check passed, the register cut sweep included. `make handoff`
  wrote both sets and `make check-unit-liberty` passed both, within 2.9 ps (handoff-4).
- Local CI on a clean clone of 6640209 with an empty HOME passed 17 steps with no listed miss in
  18 min 42 s.

Closed in release 1.6:

- Every shallow span that follows another holds the lane for c + 1 cycles, whatever its count
  and the kinds of its node's children. The node latency stays at 12 cycles, `node_ready` keeps
  its promise that a record starts on arrival, no leaf item is lost, and the slice keeps 32 scan
  chains of at most 350 flops (handover-2). The testbench's `span_counts` and `span_spacing` cases
  fail on release 1.5's RTL and pass on release 1.6's. The specification (section Throughput), the
  design review (fault U2) and this README give c + 1.
- The interface document states that t-max updates for a batch apply until its end item leaves
  the slice, so an update sent before you take the end item may be dropped and counted; that
  `LANES` is 1, the only value that the RTL builds; and that chain 25 (`scan_in[25]` to
  `scan_out[25]`) is clocked by `reg_clk`.
- The slice ECO repairs slew to 304 ps, under the kit's 320 ps, because sign-off read one of its
  drivers at 320.2 ps in signoff-make-9.

Closed after release 1.7:

- The testbench judges the share of the leaf port among the slices (`leaf_share`), and fails on a
  merge whose round-robin pointer falls back to input 0 after every pause (leaf-share-1).

Open, with their figures:

- Sign-off's gate-level runs (synthesis and final netlists) have not run `leaf_share`, because no
  whole sign-off has run since it was added. The order of the node request merges is not judged
  by any run, and the slice's sign-off list does not run `leaf_share`.

- **Hold of the top at FF.** Sign-off reads +4.7 ps and flat timing +4.8 ps in the frozen design
  (signoff-make-11), against +9.0 and +7.0 ps in release 1.6 and under the flow's floor of 5 ps
  (specification, section Added cells and their checks). Sign-off's hold passes with its 10 ps of
  uncertainty. The worst path runs from `scan_in[1]` to a register on column 0, whose branch the
  trim left later than that of the port budget's reference register on column 1. The trim keeps
  the top's columns within 5.7 ps of each other at FF, where its aim is 4 ps, and the round that
  applies it read +7.2 ps before it routed the changed clock nets. The top ECO, trimmed again on its own first round, reads +10.7 ps in sign-off and +8.4 ps in flat timing.
- The clock trim takes 12 minutes on the frozen top and 16 on the ECO's first round, because it
  measures 446 options in each round.
- Slice mutants 2, 6, 25 and 31 and top mutants 0, 5, 15 and 23 survive, and so do slice control
  mutants 95, 96 and 110 (signoff-make-11). They were not analysed.
- The span timing cases hold long spans alone. Spans shorter than the round trip, a leaf port that
  stalls during a hand-over, and hits on leaf children are not in a directed timing case, and a
  pair register that an earlier span still holds at a hand-over is reached only under leaf-port
  stalls (handover-2).
- The top holds 6,190 hold buffers after its clock tree stage, and the unit has 400,114 placed
  cells against release 1.5's 393,161. The cause of the growth was not looked for.
- The top's global route ends 14 tracks over on 14 gcell edges and the slice's 1 track over on 1
  edge. Detailed routing leaves no violation at either level.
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
the rarely loaded register banks (clock-gating-1), the mends of release 1.5, commits 47f4528
and 6faf3e0 (crossing-1, handover-1), which also take in release 1.4's `ERROR_STATUS[2]`
(eco-fix-function-1), and the hand-over mend of release 1.6, commit 0165510 (handover-2).

## Running it

You need the installed `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, and the ASAP7 platform under
`$FLOW_HOME`. Make `build/` a link to a folder with room for the databases before you start.

| Command | What it does |
|---|---|
| `make check` | the checks that CI runs: model self-check, lock, design, bench, mutants and coverage at both levels, slice flow through scan stitching, placed-design check, equivalence, early sign-off at both levels, floorplan checks, and the leaf share run's failure on a planted merge fault; a step whose every failing rule has a row in `signoff/pending` is printed as FAILED and counted as a listed miss |
| `make bench` | the fifteen testbench runs and a random-start run, with a pass count |
| `make bench-merge-reset` | the bench on a copy of the RTL whose merges reset their round-robin pointer while `rst` is low; passes only when `leaf_share` fails on the share of the leaf port |
| `make bench-register-cut` | a register read cut by a core reset of the minimum length in every `clk` cycle of the read, at `reg_clk` periods of 10, 40 and 13.1 ns |
| `make backend-slice` | the slice from synthesis to GDS and its views for the top |
| `make backend-top` | the top from its floorplan to GDS |
| `make signoff` | both levels to GDS, their sign-off, the project's own checks, then the ECO of both levels, its sign-off and the same checks on it, then the checks' failing cases and the register cut sweep (`doc/signoff.rst`) |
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
