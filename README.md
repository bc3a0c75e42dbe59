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

## Targets and measured results

Figures come from the runs named in the last column, recorded in `runs/`. Slice figures are from
the whole sign-off run slice-signoff-1 (commit f641b94), top figures from the top's placement run
top-place-8 (commit 6da9490), unless the row says otherwise. Paths through the SRAMs are estimates,
because the SRAM timing views are typical only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns, 38 ps uncertainty, 5% OCV | slice +28.1 ps (routed, extracted) | slice-signoff-1 |
| | | top +50.5 ps (placed), +59.5 ps (global route) | top-place-8 |
| Hold at FF | 10 ps uncertainty | slice +5.4 ps | slice-signoff-1 |
| Register clock | 100 MHz, asynchronous, 300 ps uncertainty | top placed, met | top-place-8 |
| Scan shift | 100 MHz, chains of at most 350 flops | slice: 32 chains of 342 to 343, shift simulated on the routed netlist | slice-route-2 |
| SLVT share | at most 25% of cells | slice 0%, top 0% (placed) | slice-place-7, top-place-8 |
| Slice utilization and aspect | 56%, about 1:1 | 55.7% at the floorplan (cells from synthesis), 63.3% routed; 140.13 x 140.67 um | slice-signoff-1 |
| Channels between slices | at most 10 um | 9.918 um | top-place-8 |
| Static IR drop | 3% total: 0.8% slice, 2.2% top | slice 0.62% | slice-signoff-1 |
| Node latency, port to packing register | at most 14 core cycles | 12 | slice-signoff-1 (bench) |
| Throughput, workload run | at least 6,400 box tests per 1,000 cycles | 6,633 | slice-signoff-1 (bench) |
| Placed cells | about 223,000 in total | slice 50,067 routed, top 43,213 placed: about 443,700 | slice-signoff-1, top-place-8 |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 power | slice M2-M6 used, nothing above | slice-signoff-1 |

`LANES` stays at 1. The first synthesis gave 44,955 cells for a slice and 35,181 for the top, so
eight slices and the top come to about 395,000 synthesized cells at one lane, already above the
planned 223,000. Two lanes would add a second box lane (about 15,700 cells) and a wider filter in
every slice, moving further from the plan. The slice is within its ceiling of 52,000 cells, and
the top's own 35,181 synthesized cells are within the 1.5 times allowance on its planned 30,000.

## What is closed and what is open

Closed at slice level in slice-signoff-1: bench, gate-level simulation, coverage (99.3% of lines,
99.4% of branches), equivalence, structure, crossings, slack in both modes at SS, TT and FF,
clocks, electrical, placement, routing, grid, power and IR drop. DRC and LVS passed on the GDS
rebuilt with the cell LEFs (slice-decks-1).

Open (each is listed in `signoff/pending` with its figure):

- Mutants: the benches caught 20 of 30 mutants and 13 of 20 in control logic, against 85% and
  70%.
- The rtl check could not pair six re-encoded lane registers. They are now listed as re-encoded,
  because the equivalence target proves the routed netlist equal to the RTL; a new whole run has
  to confirm this.
- The top is placed and globally routed but has no clock tree, routing or GDS yet, and the top's
  own scan chains are not stitched, so no whole sign-off of the top has been run.
- The design is not signed off: no run has given SIGNOFF PASS at either level.

RTL freeze has not been declared.

## Running it

You need the installed `signoff` command (the project's sign-off), the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, and the ASAP7 platform under
`$FLOW_HOME`. Make `build/` a link to a folder with room for the databases before you start.

| Command | What it does |
|---|---|
| `make check` | the checks that CI runs: model self-check, lock, design and bench at both levels, slice flow through scan stitching, placed-design check, equivalence, early sign-off at both levels, floorplan checks |
| `make bench` | the twelve testbench runs and a random-start run, with a pass count |
| `make backend-slice` | the slice from synthesis to GDS and its views for the top |
| `make top` | the top through global route |
| `signoff run signoff/rtu_slice.toml` | the whole sign-off of the slice |

The test command is `make check`; CI runs it through `.ci/run`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtu_pkg.sv` holds `LANES` and the sizes |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model; `tests/cases/` holds the cases it generates |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level |
| `tools/` | tool versions, the make include with every tool command, the synthesis script |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |
