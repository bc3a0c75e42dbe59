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

## Release 1.0

Release 1.0 is commit f46af27. `make signoff` from a clean checkout of that commit
(signoff-make-2) gave SIGNOFF PASS for all four configurations (the slice, the top, the slice
ECO and the top ECO), and every check of the project's own passed on the frozen design and on
the ECO onto the late kit update. The figures below come from that run. Its record is
`runs/signoff-make-2.rst`. Paths through the SRAMs, power and IR drop are estimates, because the
SRAM views are typical only. The routed layouts are pictured in `doc/images/` (`rtu_slice.png`,
`rtu.png`, `rtu_slice_eco.png`, `rtu_eco.png`).

## Targets and measured results

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Core clock, setup at SS | 1.25 ns, 38 ps uncertainty, 5% OCV | slice +19.8 ps, top +56.3 ps, flat +27.3 ps | slice +18.2 ps, top +23.7 ps, flat +16.2 ps |
| Hold at FF | 10 ps uncertainty | slice +5.4 ps, top +9.7 ps, flat +5.4 ps | slice +8.0 ps, top +9.9 ps, flat +8.0 ps |
| Static IR drop | 0.8% slice, 2.2% top | slice 0.62%, top 1.98% | slice 0.62%, top 1.97% |
| Banned cells of the late kit update | none left after the ECO | 3,089 slice, 9,808 top | 0 and 0 |
| Outline, macros, pins | unchanged by the ECO | | unchanged at both levels |
| Die area goals | slice at most 19,750 um2, top at most 206,000 um2 | 19,712.1 and 205,206.9 um2 | 19,712.1 and 205,206.9 um2 |
| SLVT share | at most 25% | 0% | 0% |
| Node latency | at most 14 core cycles | 12 | 12 |
| Throughput, workload run | at least 6,400 box tests per 1,000 cycles | 6,633 | 6,633 |
| Placed cells | first estimate about 223,000; corrected plan 451,500 with 4% for the ECO (469,560) | 8 x 49,743 + 51,289 = 449,233 | 8 x 51,102 + 53,412 = 462,228 |
| Scan shift | chains of at most 350 flops | 282 chains, longest 343, shift simulated | the same chains, shift simulated |
| Coverage | 90% of lines and branches | slice 99.7%, 99.7%; top 99.5%, 99.2% | the same |
| Mutants | 85% of all, 70% in control logic | slice 27 of 30, 15 of 20; top 27 of 30, 18 of 20 | the same |
| Power at TT, workload | | 61.42 mW a slice, 502.4 mW the unit | 61.48 mW a slice, 503.0 mW the unit |

The ECO's changes, its cells added and resized and its nets rerouted, are in `runs/eco-1.rst`.

The cell budget and the corrected plan are in the specification (section Cell budget). The late
kit update and its ECO are in the specification (section Late kit update), in the integration
notes (section ECO onto the late kit update) and in `runs/eco-1.rst`.

## What is closed and what is open

The design is signed off, frozen and ECO alike, and `signoff/pending` is empty.

Closed: the router's crosstalk buffering is off, the slice's minimum input delay is derived from
the top's launch, the router's own commands live in `tools/` (`make check-commands`), the cell
total passes against the corrected plan, the t-max rule is stated and checked exactly, slice
mutant 103 is caught, the late kit update is applied by script (`make kit-eco`), both levels
have an ECO with no banned cell left and their macros unchanged, and `make handoff` writes the
frozen and the ECO sets (the unit's view within 0.2 ps of flat timing at SS for both).

Open, and known weaknesses:

- Hold margins stay thin at FF, +5.4 ps in the frozen slice and in flat timing of the frozen
  unit.
- At FF the slices' registers are clocked 14 to 15 ps after the top's, because the top's clock
  branches are balanced at SS. Balancing them at FF was not tried, and could save hold buffers.
- Mutant survivors stay, each traced in `runs/mutants-1.rst` and `runs/mutants-2.rst`. The catch
  of slice mutant 103 rests on one seed of the second r2_pressure pass.
- The ECO's scripts time with the router's extraction, which reads the top ECO 9 ps worse in
  setup than sign-off does.

Checks that the sign-off command reported as not applicable, with the report's reason:

| Configuration | Check | Reason |
|---|---|---|
| slice, top, slice ECO, top ECO | antenna | the kit has no antenna rules |
| slice, top | frozen | the configuration freezes nothing |
| slice, slice ECO | rebuilt | no [[rebuilt]] view is listed |
| slice, slice ECO | levels | no macro is a hardened block with a gds and no netlist |
| slice, top, slice ECO, top ECO | faults | no [[fault]] is listed for this run |

RTL freeze is declared at commit f6b5ec5, the last commit that changed `rtl/`. After freeze
an RTL change needs a reason from a report, a review finding or a failing test, written in its
commit. The ECO changed no RTL.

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
